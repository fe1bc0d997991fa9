import random
import subprocess
import sys
from pathlib import Path

import pytest

from qdpmodel import COARSE, EXPLICIT, FINE, Descriptor, Layout, layout_of
from qdpmodel import message
from qdpmodel.schedule import Deadlock, Schedule, full_layout, message_beats, sustained_cycles

MODEL = Path(__file__).resolve().parents[1]
DEPTHS = [2, 3, 4, 5]

RATES = {
    (COARSE, False): 12,
    (FINE, False): 16,
    (COARSE, True): 16,
    (FINE, True): 20,
    (EXPLICIT, False): 24,
    (EXPLICIT, True): 28,
}

# Fewer subtractors take more cycles per beat.
RATES_BY_SUBTRACTORS = {
    3: {(COARSE, False): 16, (FINE, False): 24, (COARSE, True): 21, (FINE, True): 28,
        (EXPLICIT, False): 24, (EXPLICIT, True): 28},
    2: {(COARSE, False): 16, (FINE, False): 32, (FINE, True): 36,
        (EXPLICIT, False): 24, (EXPLICIT, True): 28},
}


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("kind, array", list(RATES))
def test_eight_words_a_cycle(kind, array, depth):
    assert sustained_cycles(full_layout(kind, array), depth) == RATES[(kind, array)]


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("subtractors", [2, 3])
def test_fewer_subtractors(subtractors, depth):
    for (kind, array), cycles in RATES_BY_SUBTRACTORS[subtractors].items():
        assert sustained_cycles(full_layout(kind, array), depth, subtractors) == cycles


def test_two_group_queue_misses_coarse():
    layout = full_layout(COARSE, False)
    assert [Schedule(depth, 4, 2).run([layout] * 24).interval(6, 18) for depth in DEPTHS] == [14] * 4


def test_fine_array_with_u_lanes_together_misses_the_rate(monkeypatch):
    together = (message.lanes("u") + ["dudx_top", "dudx_bot", "dudy_left", "dudy_right"] + message.lanes("L")
                + message.lanes("v") + ["dvdx_top", "dvdx_bot", "dvdy_left", "dvdy_right"])
    monkeypatch.setitem(message.RECORD_ORDERS, (FINE, True), together)
    assert min(sustained_cycles(full_layout(FINE, True), depth) for depth in DEPTHS) > 20


def test_unrotated_explicit_writes_at_half_rate(monkeypatch):
    monkeypatch.setattr(Layout, "position", unrotated_position)
    assert sustained_cycles(full_layout(EXPLICIT, False)) == 48


def unrotated_position(self, record, offset):
    beat, place = divmod(record * self.record_words + offset, 8)
    return beat, place // 2, place % 2


@pytest.mark.parametrize("kind, array", list(RATES))
def test_layout_matches_link_words(kind, array):
    layout = full_layout(kind, array)
    for record in range(8):
        for offset in range(layout.record_words):
            beat, bank, half = layout.position(record, offset)
            word = record * layout.record_words + offset
            rotation = 2 if layout.record_words % 8 == 0 and (beat // (layout.record_words // 8)) % 2 else 0
            assert beat == word // 8
            assert 2 * ((bank - rotation) % 4) + half == word % 8


@pytest.mark.parametrize("kind, array", list(RATES))
def test_beat_words_have_distinct_places(kind, array):
    layout = full_layout(kind, array)
    for beat in message_beats(layout, 0, 0, 4):
        places = [(w.bank, w.row, w.half) for w in beat.lanes]
        assert len(places) == len(set(places))
        for group in beat.groups:
            assert len(group) <= 4


def random_layouts(rng, count):
    layouts = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.15:
            helpers = 0xFFFFFFFF
        elif choice < 0.55:
            helpers = rng.getrandbits(32)
        elif choice < 0.75:
            helpers = rng.getrandbits(32) | rng.getrandbits(32)
        else:
            helpers = 0
        descriptor = Descriptor(helpers, rng.choice([COARSE, FINE, EXPLICIT]), rng.random() < 0.5)
        layouts.append(layout_of(descriptor))
    return layouts


@pytest.mark.parametrize("subtractors", [2, 3, 4, 5, 6])
@pytest.mark.parametrize("depth", DEPTHS)
def test_mixed_sequences_finish(depth, subtractors):
    rng = random.Random(depth * 10 + subtractors)
    for _ in range(40):
        layouts = random_layouts(rng, rng.randint(1, 10))
        schedule = Schedule(depth, subtractors).run(layouts).check()

        beats = sum(len(message_beats(layout, 0, 0, subtractors)) for layout in layouts)
        assert len(schedule.cycles) >= beats
        assert all(when is not None for when in schedule.words.values())
        written = [w for cycle in schedule.cycles for write in cycle.writes for w in write.words]
        assert len(written) == len(set(written)) == len(schedule.words)


@pytest.mark.parametrize("depth", DEPTHS)
def test_explicit_beats_let_older_derivatives_pass(depth):
    layouts = [full_layout(COARSE, False), full_layout(EXPLICIT, False)]
    schedule = Schedule(depth, 4).run(layouts).check()
    assert schedule.completions[0] == 13
    assert schedule.completions[0] < schedule.completions[1]


def test_queue_without_room_deadlocks():
    with pytest.raises(Deadlock):
        Schedule(3, 4, 0).run([full_layout(COARSE, False)])


def test_bank_check_catches_a_second_row():
    schedule = Schedule(3, 4).run([full_layout(FINE, False)] * 3).check()
    cycle = schedule.cycles[5]
    cycle.writes[0].words.append(cycle.writes[1].words[0])
    with pytest.raises(AssertionError):
        schedule.check()


def test_tables_are_printed():
    result = subprocess.run([sys.executable, str(MODEL / "schedule_table.py")], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert "Coarse message, all 32 lanes live, SUBTRACTORS 4, pipeline depth 3: 12 cycles" in result.stdout
    assert "Fine message, all 32 lanes live, SUBTRACTORS 4, pipeline depth 3: 16 cycles" in result.stdout
    assert result.stdout.count("\n0 ") == 2


def test_exactly_once_check_catches_a_lost_word():
    schedule = Schedule(3, 4).run([full_layout(COARSE, True)] * 2).check()
    schedule.cycles[4].writes[2].words.pop()
    with pytest.raises(AssertionError, match="exactly once"):
        schedule.check()
