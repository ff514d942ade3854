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


# one lane's long element at MTU 256 B and a table of 132 one-byte elements
def window_engine(window):
    key = 7
    base = 0x100000
    length = 600 * 256
    keys = {key: (base, length)}
    pages = {base // sgl_ref.PAGE + n: 0x200 + n for n in range(length // sgl_ref.PAGE + 1)}
    entries = [(base + 16 * n, 1, key) for n in range(132)]
    memory = sgl_ref.HostMemory()
    memory.write(0x8000, sgl_ref.encode_table(entries))
    wqes = [sgl_ref.encode_wqe(1, 1, 0, elements=[(base, length, key)]),
            sgl_ref.encode_wqe(2, 3, 0, table=(0x8000, len(entries)))]
    return sgl_ref.Engine(memory, keys, pages, 2, window).run(wqes)


@pytest.mark.parametrize("window", [sgl_ref.RELEASE, sgl_ref.DEEP], ids=["release", "deep"])
def test_window_tags(window):
    engine = window_engine(window)
    shift = window.sequence_bits
    lane_tags = [r.tag for r in engine.reads[1]]
    assert len(lane_tags) == 600 + 132
    assert lane_tags == [1 << shift | n % window.reads for n in range(len(lane_tags))]
    assert all(tag < 1 << window.tag_width for tag in lane_tags)
    table_tags = [r.tag for r in engine.table_reads]
    assert len(table_tags) == 33
    assert table_tags == [4 << shift | n % 32 for n in range(33)]


def test_table_reads_stop_at_lines():
    engine = window_engine(sgl_ref.DEEP)
    for read in engine.table_reads:
        assert read.length == 64
        assert read.address % 64 == 0
    assert engine.statuses[1][-1].code == sgl_ref.OK
