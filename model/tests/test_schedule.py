import itertools
import random
import subprocess
import sys
from collections import Counter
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


def coarse_orders():
    """Every coarse record order, taking the two words of a bank pair as one choice.

    A bank writes both halves of its row together, so swapping the words of a pair changes no
    write.
    """
    names = {"u": message.lanes("u"), "v": message.lanes("v"), "du": ["dudx", "dudy"], "dv": ["dvdx", "dvdy"]}
    pairs = list(itertools.combinations_with_replacement(names, 2))

    def extend(chosen, left):
        if len(chosen) == 6:
            used = {kind: iter(words) for kind, words in names.items()}
            yield [next(used[kind]) for pair in chosen for kind in pair]
            return
        for pair in pairs:
            need = Counter(pair)
            if all(left[kind] >= count for kind, count in need.items()):
                yield from extend(chosen + [pair], left - need)

    yield from extend([], Counter({"u": 4, "v": 4, "du": 2, "dv": 2}))


def fits_one_write(layout, names):
    """The words of two neighbouring quads fit the four banks in one cycle."""
    rows = {}
    halves = set()
    for record in (0, 1):
        for offset, name in enumerate(layout.order):
            if name in names:
                row, bank, half = layout.position(record, offset)
                rows.setdefault(bank, set()).add(row)
                halves.add((bank, half))
    return all(len(used) == 1 for used in rows.values()) and len(halves) == 2 * len(names)


# With one queued group the crossbar has 8 + SUBTRACTORS sources. Twelve cycles leave no cycle
# short of eight words. B holds one beat at a time, so four beats of the eight must write their
# lanes in one cycle, and all beats of a register share one layout. The 32 derivative words then
# fill the other eight cycles four at a time, so each group must be written whole. Orders that
# cannot meet both are counted out before the schedule is run.
def test_one_queued_group_misses_coarse_for_every_order(monkeypatch):
    derivatives = {"u": {"dudx", "dudy"}, "v": {"dvdx", "dvdy"}}
    chosen = tuple(message.RECORD_ORDERS[(COARSE, False)])
    rates = {}
    for order in coarse_orders():
        monkeypatch.setitem(message.RECORD_ORDERS, (COARSE, False), order)
        layout = full_layout(COARSE, False)
        lanes = [fits_one_write(layout, set(message.lanes(register))) for register in "uv"]
        groups = [fits_one_write(layout, names) for names in derivatives.values()]
        if any(lanes) and all(groups):
            rates[tuple(order)] = Schedule(2, 4, 1).run([layout] * 8).check().interval(2, 6)

    assert chosen in rates
    assert len(rates) == 684
    assert min(rates.values()) == 14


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
def test_records_never_share_a_place(kind, array):
    layout = full_layout(kind, array)
    places = [layout.position(record, offset) for record in range(8) for offset in range(layout.record_words)]
    assert len(set(places)) == len(places)


@pytest.mark.parametrize("kind, array", [(FINE, True), (EXPLICIT, True)])
def test_half_row_records_keep_their_offset(kind, array):
    layout = full_layout(kind, array)
    for record in range(8):
        assert layout.position(record, 0) == (record * layout.record_words // 8, 2 * (record % 2), 0)


def rotate_every_odd_record(self, record, offset):
    beat, place = divmod(record * self.record_words + offset, 8)
    return beat, (place // 2 + 2 * (record % 2)) % 4, place % 2


# An odd 20- or 28-word record starts in the second half of a row it shares with the record
# before, so turning it by two banks lands its first words on that record's last ones.
@pytest.mark.parametrize("kind, array", [(FINE, True), (EXPLICIT, True)])
def test_rotating_half_row_records_overwrites_words(monkeypatch, kind, array):
    monkeypatch.setattr(Layout, "position", rotate_every_odd_record)
    layout = full_layout(kind, array)
    places = [layout.position(record, offset) for record in range(8) for offset in range(layout.record_words)]
    assert len(set(places)) < len(places)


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


def first_message_writes(layouts, depth, older_first=True):
    schedule = Schedule(depth, 4, older_first=older_first).run(layouts).check()
    return {word: cycle for word, cycle in schedule.words.items() if word.message == 0}


FOLLOWING = [((COARSE, False), (EXPLICIT, False)), ((FINE, False), (EXPLICIT, True)),
             ((COARSE, True), (EXPLICIT, False)), ((FINE, True), (EXPLICIT, True))]


# Explicit beats carry no derivative group, so the queued groups of the message before take their
# banks first and that message is written exactly as it would be alone.
@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("first, second", FOLLOWING)
def test_beats_without_groups_leave_the_message_before_alone(first, second, depth):
    layouts = [full_layout(*first), full_layout(*second)]
    assert first_message_writes(layouts, depth) == first_message_writes(layouts[:1], depth)


# With B's lanes always first, the explicit beats take all four banks in every cycle, the older
# groups wait for the whole message and the two messages complete in the other order.
@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("first, second", FOLLOWING)
def test_lanes_first_holds_back_the_message_before(first, second, depth):
    layouts = [full_layout(*first), full_layout(*second)]
    assert first_message_writes(layouts, depth, False) != first_message_writes(layouts[:1], depth, False)
    schedule = Schedule(depth, 4, older_first=False).run(layouts).check()
    assert schedule.completions[1] < schedule.completions[0]


def test_coarse_then_explicit_write_order():
    layouts = [full_layout(COARSE, False), full_layout(EXPLICIT, False)]
    older = Schedule(2, 4).run(layouts).check()
    lanes = Schedule(2, 4, older_first=False).run(layouts).check()
    assert (older.completions, lanes.completions) == ({0: 13, 1: 37}, {0: 37, 1: 34})


# A derivative word pair shares one bank word. It is split between two groups only at the last
# slot of one and slot 0 of the next, and slot 0 and slot 3 of a group never share a bank. The
# scheduler's terms for slot 1, and slot 3 behind slot 0, therefore never decide a grant.
@pytest.mark.parametrize("subtractors", [2, 3, 4, 5, 6])
def test_derivative_pairs_and_slots(subtractors):
    split = set()
    for kind, array in RATES:
        for live in range(1, 256):
            layout = Layout(kind, array, tuple(q for q in range(8) if live >> q & 1))
            for beat in message_beats(layout, 0, 0, subtractors):
                words = [(g, s, w) for g, group in enumerate(beat.groups) for s, w in enumerate(group)]
                for (g1, s1, w1), (g2, s2, w2) in itertools.combinations(words, 2):
                    if (w1.bank, w1.row) == (w2.bank, w2.row) and g1 != g2:
                        split.add((s1, s2))
                for group in beat.groups:
                    if len(group) > 3:
                        assert group[0].bank != group[3].bank
                paired = {(w.bank, w.row) for w in beat.lanes}
                for g, s, w in words:
                    partners = [x for _, _, x in words if x != w and (x.bank, x.row) == (w.bank, w.row)]
                    assert len(partners) == 1 and (w.bank, w.row) not in paired
    assert split == ({(subtractors - 1, 0)} if subtractors in (3, 5) else set())
