"""Cycle model of the partition write schedule into the four staging banks."""

from collections import namedtuple
from dataclasses import dataclass, field

from .message import BANKS, Layout, operand_registers, word_source

QUEUE_GROUPS = 3

Word = namedtuple("Word", "message quad name row bank half")


@dataclass
class Beat:
    message: int
    register: str
    index: int
    lanes: list
    groups: list


@dataclass
class Write:
    bank: int
    row: int
    words: list


@dataclass
class Cycle:
    number: int
    beat: Beat = None
    issued: list = None
    writes: list = field(default_factory=list)


class Deadlock(RuntimeError):
    pass


def message_beats(layout, message, base_row, subtractors):
    """Operand beats of one message with the words each one writes."""
    record = {quad: r for r, quad in enumerate(layout.live_quads)}
    beats = []

    for register in operand_registers(layout.kind, layout.array):
        for index in range(4):
            lanes = []
            derivatives = []

            for quad in (2 * index, 2 * index + 1):
                if quad not in record:
                    continue
                for offset, name in enumerate(layout.order):
                    source = word_source(layout.kind, name)
                    if source[1] != register:
                        continue
                    row, bank, half = layout.position(record[quad], offset)
                    word = Word(message, quad, name, base_row + row, bank, half)
                    if source[0] == "lane":
                        lanes.append((quad, source[2], word))
                    else:
                        derivatives.append(word)

            lanes = [word for _, _, word in sorted(lanes)]
            groups = [derivatives[i:i + subtractors] for i in range(0, len(derivatives), subtractors)]
            beats.append(Beat(message, register, index, lanes, groups))

    return beats


class Schedule:
    """The write schedule of one partition.

    With older_first (the design's rule) a beat that carries no derivative group lets the queued
    groups of older messages take their banks ahead of its lanes. Without it B's lanes always go
    first, which is kept only to show what the rule changes.
    """

    def __init__(self, depth=3, subtractors=4, queue_groups=QUEUE_GROUPS, older_first=True):
        self.depth = depth
        self.subtractors = subtractors
        self.queue_groups = queue_groups
        self.older_first = older_first

    def run(self, layouts, watchdog=64):
        beats = []
        base_row = 0
        self.words = {}
        for message, layout in enumerate(layouts):
            message_beat_list = message_beats(layout, message, base_row, self.subtractors)
            for beat in message_beat_list:
                for word in beat.lanes + [w for group in beat.groups for w in group]:
                    self.words[word] = None
            beats += message_beat_list
            base_row += layout.staging_rows

        self.cycles = []
        self.starts = {}
        self.completions = {}
        outstanding = {m: 0 for m in range(len(layouts))}
        for word in self.words:
            outstanding[word.message] += 1

        pipeline = [None] * self.depth
        queue = []
        beat = None
        pending = []
        groups = []
        next_beat = 0
        idle = 0
        number = 0

        while True:
            if beat is None and next_beat < len(beats):
                beat = beats[next_beat]
                next_beat += 1
                pending = list(beat.lanes)
                groups = list(beat.groups)
                self.starts.setdefault(beat.message, number)

            if beat is None and not queue and not any(pipeline):
                break

            cycle = Cycle(number, beat)

            # Each bank takes the row of the first word in this order. A beat without
            # derivative groups lets the groups of older messages go first, so that they are not
            # held back behind a stream of explicit or layer beats.
            queued = [word for group in queue for word in group]
            if self.older_first and beat is not None and not beat.groups:
                older = [word for word in queued if word.message != beat.message]
                candidates = older + pending + queued
            else:
                candidates = pending + queued
            chosen = {}
            for word in candidates:
                chosen.setdefault(word.bank, word.row)

            # write every word that meets its bank row
            for bank in range(BANKS):
                if bank not in chosen:
                    continue
                row = chosen[bank]
                written = [w for w in pending if w.bank == bank and w.row == row]
                for group in queue:
                    written += [w for w in group if w.bank == bank and w.row == row]
                cycle.writes.append(Write(bank, row, written))

            done = {w for write in cycle.writes for w in write.words}
            for word in done:
                self.words[word] = number
                outstanding[word.message] -= 1
                if outstanding[word.message] == 0:
                    self.completions[word.message] = number
            pending = [w for w in pending if w not in done]
            queue = [[w for w in group if w not in done] for group in queue]

            # A group written out in this cycle frees its queue entry for the stall
            # decision in the same cycle, which coarse needs to reach 12 cycles.
            queue = [group for group in queue if group]
            advance = pipeline[-1] is None or len(queue) < self.queue_groups
            if advance:
                if pipeline[-1] is not None:
                    queue.append(pipeline[-1])
                issued = groups.pop(0) if groups else None
                pipeline = [issued] + pipeline[:-1]
                cycle.issued = issued

            if beat is not None and not pending and not groups:
                beat = None

            progress = done or (advance and any(pipeline)) or beat is None
            idle = 0 if progress else idle + 1
            if idle > watchdog:
                raise Deadlock(f"no progress for {watchdog} cycles at cycle {number}")

            self.cycles.append(cycle)
            number += 1

        return self

    def check(self):
        """One row address per bank and cycle, and every word written exactly once."""
        count = dict.fromkeys(self.words, 0)
        for cycle in self.cycles:
            banks = [write.bank for write in cycle.writes]
            if len(banks) != len(set(banks)):
                raise AssertionError(f"cycle {cycle.number}: a bank is written twice")
            for write in cycle.writes:
                rows = {w.row for w in write.words}
                halves = [w.half for w in write.words]
                banks_of_words = {w.bank for w in write.words}
                if rows != {write.row} or banks_of_words != {write.bank} or len(halves) != len(set(halves)):
                    raise AssertionError(f"cycle {cycle.number}: bank {write.bank} write is not one row")
                for word in write.words:
                    if word not in count:
                        raise AssertionError(f"cycle {cycle.number}: {word} belongs to no message")
                    count[word] += 1

        wrong = [word for word, times in count.items() if times != 1]
        if wrong:
            raise AssertionError(f"{len(wrong)} words not written exactly once, first {wrong[0]}")
        return self

    def interval(self, first, last):
        """Mean cycles between completions of messages first..last."""
        return (self.completions[last] - self.completions[first]) / (last - first)


def sustained_cycles(layout, depth=3, subtractors=4, messages=24):
    """Cycles per message with identical messages back to back, away from both ends."""
    schedule = Schedule(depth, subtractors).run([layout] * messages).check()
    return schedule.interval(messages // 4, 3 * messages // 4)


def full_layout(kind, array):
    return Layout(kind, array, tuple(range(8)))
