#!/usr/bin/env python3
"""Sorts the completion port's lost cycles in a testbench log run with +trace."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--stretches", action="store_true", help="print each run of lost cycles")
    parser.add_argument("--tag-bits", type=int, default=8, help="completion tag width, 12 in the derivative")
    args = parser.parse_args()

    text = args.log.read_text()
    summary = re.search(r"completion port: (\d+) of (\d+) cycles with a beat ready carried one, window (\d+)", text)
    if not summary:
        sys.exit(f"{args.log}: no completion port summary, so not a tables run with this testbench")
    used, ready, window = (int(value) for value in summary.groups())
    # the destination is the tag's top three bits
    shift = args.tag_bits - 3

    requested = {}
    returned = {}
    beats = {}
    idle = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) < 4 or words[0] != "trace":
            continue
        cycle = int(words[1])
        if words[2] == "req":
            requested.setdefault(int(words[4], 16), []).append(cycle)
        elif words[2] == "cpl" and words[3] == "tag" and words[6] == "0":
            returned.setdefault(int(words[4], 16), []).append(cycle)
        elif words[2] == "pl":
            lane = int(words[4][:2], 16) % args.lanes
            beats[cycle] = (lane, words[8] == "1", words[10] == "1")
        elif words[2] == "cpl" and words[3] == "idle" and words[5] == "1":
            idle[cycle] = [int(item.split(":")[0]) for item in words[7:]]

    # the lane inside a packet at each cycle, from its sop to its eop
    holder = {}
    open_lane = None
    for cycle in range(min(beats, default=0), max(beats, default=0) + 1):
        if cycle in beats:
            lane, sop, eop = beats[cycle]
            if sop:
                open_lane = lane
            holder[cycle] = lane
            if eop:
                open_lane = None
        else:
            holder[cycle] = open_lane

    stretches = []
    for cycle in sorted(idle):
        if stretches and stretches[-1]["end"] == cycle - 1:
            stretches[-1]["end"] = cycle
            stretches[-1]["waiting"] |= set(idle[cycle])
        else:
            stretches.append({"start": cycle, "end": cycle, "waiting": set(idle[cycle])})

    # a lost cycle in which the lane inside a packet sends nothing, and has no beat waiting either
    stalled = {cycle for cycle in idle
               if holder.get(cycle) is not None and cycle not in beats and holder[cycle] not in idle[cycle]}
    held = len(stalled)
    for stretch in stretches:
        inside = [cycle for cycle in range(stretch["start"], stretch["end"] + 1) if cycle in stalled]
        lane = holder[inside[0]] if inside else None
        stretch["stalled"] = bool(inside)
        if args.stretches:
            length = stretch["end"] - stretch["start"] + 1
            waiting = ",".join(str(d) for d in sorted(stretch["waiting"]))
            state = "bus free or moving"
            if stretch["stalled"]:
                sop = max((c for c, (l, first, _) in beats.items() if l == lane and first and c <= inside[0]),
                          default=None)
                back = min(((c, tag) for tag, cycles in returned.items() if tag >> shift == lane
                            for c in cycles if c > inside[0]), default=(None, None))
                asked = max((c for c in requested.get(back[1], []) if back[0] and c < back[0]), default=None)
                state = (f"{len(inside)} with lane {lane} stalled mid-packet (sop at {sop}, its next read "
                         f"requested at {asked}, first beat at {back[0]})")
            tables = [c for tag, cycles in returned.items() if tag >> shift == 4 for c in cycles
                      if stretch["start"] - 20 <= c <= stretch["end"]]
            table_note = f", table beats at {','.join(str(c) for c in sorted(tables))}" if tables else ""
            print(f"cycles {stretch['start']} to {stretch['end']} ({length}): beats waiting for {waiting}, "
                  f"{state}{table_note}")

    table_reads = sum(len(cycles) for tag, cycles in requested.items() if tag >> shift == 4)
    lane_reads = sum(len(cycles) for tag, cycles in requested.items() if tag >> shift < 4)
    print(f"window {window} cycles, beat ready {ready} ({100.0 * ready / window:.1f}%), "
          f"carried {used} ({100.0 * used / window:.1f}% of the window)")
    print(f"lost {ready - used} cycles in {len(stretches)} runs, {held} of them while another lane "
          f"held the bus mid-packet")
    print(f"requests in the whole run: {lane_reads} data reads, {table_reads} table reads")
    print(f"cpl_use_pct {100.0 * used / ready:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
