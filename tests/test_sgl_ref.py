import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import sgl_ref  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def pattern(runs):
    data = bytearray()
    for address, length in runs:
        start = int(address, 0)
        data += bytes(a & 0xFF for a in range(start, start + length))
    return bytes(data)


def read_rows(reads):
    return [[r.address, r.length, r.tag, r.error] for r in reads]


def expected_rows(rows):
    return [[int(a, 0), n, int(t, 0), bool(rest[0]) if rest else False]
            for a, n, t, *rest in rows]


@pytest.fixture(params=CASES, ids=[c.stem for c in CASES])
def case(request):
    data = json.loads(request.param.read_text())
    return data, sgl_ref.run_case(data)


def test_reads(case):
    data, engine = case
    expected = data["expected"]["reads"]
    for lane, reads in engine.reads.items():
        assert read_rows(reads) == expected_rows(expected.get(str(lane), [])), f"lane {lane}"


def test_table_reads(case):
    data, engine = case
    assert read_rows(engine.table_reads) == expected_rows(data["expected"]["table_reads"])


def test_packets(case):
    data, engine = case
    expected = data["expected"]["packets"]
    for lane, packets in engine.packets.items():
        rows = expected.get(str(lane), [])
        assert len(packets) == len(rows), f"lane {lane}"
        for packet, row in zip(packets, rows):
            beats = packet.beats()
            assert (packet.wqe_id, packet.qp) == (row["wqe"], row["qp"])
            assert [b["bytes"] for b in beats] == row["beats"]
            assert beats[-1]["eom"] == row["eom"]
            assert beats[-1]["err"] == row["err"]
            assert all(not b["eop"] and not b["eom"] and not b["err"] for b in beats[:-1])
            assert beats[0]["sop"] and beats[-1]["eop"]
            if "data" in row:
                assert bytes(packet.data) == pattern(row["data"])


def test_statuses(case):
    data, engine = case
    expected = data["expected"]["statuses"]
    for lane, statuses in engine.statuses.items():
        rows = [[s.wqe_id, s.qp, s.code, s.length] for s in statuses]
        assert rows == expected.get(str(lane), []), f"lane {lane}"


def test_requests_stay_inside_pages():
    for path in CASES:
        engine = sgl_ref.run_case(json.loads(path.read_text()))
        for reads in list(engine.reads.values()) + [engine.table_reads]:
            for read in reads:
                assert 1 <= read.length <= sgl_ref.PAGE
                assert read.address // sgl_ref.PAGE == (read.address + read.length - 1) // sgl_ref.PAGE
