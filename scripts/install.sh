#!/usr/bin/env bash
set -euo pipefail

python3 -m pip install --quiet --disable-pip-version-check pytest

# patch applies ECO 1's RTL and bench to a copy
command -v patch > /dev/null || { apt-get update -qq && apt-get install -y -qq patch; }
