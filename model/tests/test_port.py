import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

from qdpmodel import (
    COARSE, DEFAULT, EXPLICIT, FINE, Descriptor, Issue, StimulusError, format_issue, issue_order,
    parse, port_stream,
)

MODEL = Path(__file__).resolve().parents[1]


def issue(cycle, subcore, kind=COARSE, helpers=0, array=False, seed=0):
    descriptor = Descriptor(helpers, kind, array, warp=cycle & 0x3F)
    rng = random.Random(seed)
    beats = [rng.getrandbits(256) for _ in range(descriptor.operand_beats())]
    return Issue(cycle, subcore, descriptor, beats)


def test_order_by_acceptance_cycle():
    issues = [issue(7, 0), issue(3, 2), issue(5, 1), issue(4, 3)]
    assert [(i.cycle, i.subcore) for i in issue_order(issues)] == [(3, 2), (4, 3), (5, 1), (7, 0)]


def test_ties_go_to_the_lower_subcore():
    issues = [issue(9, 3), issue(9, 1), issue(8, 2), issue(9, 0), issue(9, 2)]
    assert [(i.cycle, i.subcore) for i in issue_order(issues)] == [(8, 2), (9, 0), (9, 1), (9, 2), (9, 3)]


def test_one_descriptor_per_subcore_and_cycle():
    with pytest.raises(ValueError):
        issue_order([issue(4, 1), issue(4, 1, seed=1)])


def test_messages_are_not_interleaved():
    issues = [issue(2, 1, FINE), issue(2, 0, EXPLICIT, array=True), issue(3, 2, helpers=0xFFFFFFFF)]
    beats = port_stream(issues)
    assert len(beats) == 7 + 4 + 1

    subcores = [(b.header >> 60) & 3 for b in beats]
    assert subcores == [0] * 7 + [1] * 4 + [2]
    assert [b.first for b in beats] == [True] + [False] * 6 + [True, False, False, False, True]
    assert [b.last for b in beats] == [False] * 6 + [True] + [False] * 3 + [True, True]


def write_stimulus(path, issues, writes=()):
    lines = [f"write {cycle} {name} {value:x}" for cycle, name, value in writes]
    for item in issues:
        lines += format_issue(item)
    path.write_text("\n".join(lines) + "\n")


def test_stimulus_round_trip(tmp_path):
    issues = [issue(1, 0), issue(1, 3, FINE, array=True), issue(6, 0, EXPLICIT, helpers=0xF0F0F0F0)]
    write_stimulus(tmp_path / "case.txt", issues)
    parsed = parse((tmp_path / "case.txt").read_text().splitlines())
    assert port_stream(parsed) == port_stream(issues)


def test_register_writes_apply_after_their_cycle():
    lines = [
        "write 10 HDR_TAG 1234abcd",
        "write 20 DERIV_CTRL 1",
        "desc 10 0 " + f"{Descriptor(0, DEFAULT).encode():016x}",
        "desc 11 0 " + f"{Descriptor(0, DEFAULT).encode():016x}",
        "desc 21 0 " + f"{Descriptor(0, DEFAULT).encode():016x}",
    ]
    lines += ["opnd 0 0"] * 24
    issues = parse(lines)
    assert [i.hdr_tag for i in issues] == [0, 0x1234ABCD, 0x1234ABCD]
    assert [i.default_fine for i in issues] == [False, False, True]
    assert [(i.port_beats()[0].header >> 32) & 3 for i in issues] == [COARSE, COARSE, FINE]


def test_reset_drops_a_partly_sent_warp():
    cut = issue(5, 0, seed=1)
    after = issue(45, 0, FINE, seed=2)
    lines = format_issue(cut)[:1 + 3] + ["reset 40"] + format_issue(after)
    issues = parse(lines)
    assert [(i.cycle, i.beats) for i in issues] == [(45, after.beats)]
    assert port_stream(issues) == port_stream([after])


def test_write_acknowledged_before_the_reset_ends_is_lost():
    lines = [
        "write 10 HDR_TAG 1111",
        "write 40 DERIV_CTRL 1",
        "reset 40",
        "write 41 HDR_TAG 2222",
        "desc 50 0 " + f"{Descriptor(0, DEFAULT).encode():016x}",
    ]
    lines += ["opnd 0 0"] * 8
    issues = parse(lines)
    assert [(i.hdr_tag, i.default_fine) for i in issues] == [(0x2222, False)]


@pytest.mark.parametrize("lines", [
    ["desc 0 0 0"],
    ["desc 0 0 0"] + ["opnd 0 0"] * 9,
    ["opnd 1 0"],
    ["desc 0 4 0"],
    ["desc 0 0 xyz"],
    ["beat 0 0"],
    ["write 0 STATUS 1"],
    ["reset 40", "desc 40 0 0"] + ["opnd 0 0"] * 8,
    ["reset 40", "reset 30"],
    ["desc 50 0 0", "reset 40"] + ["opnd 0 0"] * 8,
])
def test_bad_stimulus(lines):
    with pytest.raises(StimulusError):
        parse(lines)


def run_model(*arguments):
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    return subprocess.run([sys.executable, "-m", "qdpmodel", *arguments], capture_output=True,
                          text=True, env=environment, timeout=60)


def test_command_line(tmp_path):
    issues = [issue(3, 1, FINE, helpers=0x00FF0000), issue(3, 0, helpers=0xFFFFFFFF), issue(5, 2, EXPLICIT)]
    write_stimulus(tmp_path / "case.txt", issues, [(0, "HDR_TAG", 0x55AA)])

    result = run_model(str(tmp_path / "case.txt"), "-o", str(tmp_path / "expected.txt"))
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "expected.txt").read_text().splitlines()
    assert len(lines) == 1 + 3 + 6

    first, last, header, data = lines[0].split()
    assert (first, last) == ("1", "1")
    assert len(header) == 24 and len(data) == 256
    assert int(header, 16) >> 64 == 0x55AA
    assert int(data, 16) == 0

    fields = lines[1].split()
    assert fields[:2] == ["1", "0"]
    assert (int(fields[2], 16) >> 60) & 3 == 1


def test_command_line_rejects_bad_stimulus(tmp_path):
    (tmp_path / "bad.txt").write_text("desc 0 0 0\nopnd 0 0\n")
    result = run_model(str(tmp_path / "bad.txt"))
    assert result.returncode != 0
    assert "lacks operand beats" in result.stderr

    result = run_model(str(tmp_path / "missing.txt"))
    assert result.returncode != 0
