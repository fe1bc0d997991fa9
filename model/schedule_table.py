"""Print the steady-state bank write tables of a coarse and a fine message."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from qdpmodel.message import COARSE, FINE, KIND_NAMES
from qdpmodel.schedule import Schedule, full_layout

MESSAGES = 6
SHOWN = 3


def words_text(words):
    quads = sorted({w.quad for w in words})
    names = " ".join(w.name for w in sorted(words, key=lambda w: w.half))
    return f"q{','.join(map(str, quads))} {names}"


def beat_text(beat):
    if beat is None:
        return "-"
    return f"{beat.register} q{2 * beat.index},{2 * beat.index + 1}"


def group_text(group):
    if not group:
        return "-"
    quads = sorted({w.quad for w in group})
    return f"{group[0].name[:2]} q{','.join(map(str, quads))}"


def table(kind, depth, subtractors):
    layout = full_layout(kind, False)
    schedule = Schedule(depth, subtractors).run([layout] * MESSAGES).check()

    base_row = SHOWN * layout.staging_rows
    first = schedule.starts[SHOWN]
    last = schedule.starts[SHOWN + 1]

    header = ["cycle", "beat", "issued"] + [f"bank {b}" for b in range(4)]
    lines = []
    for cycle in schedule.cycles[first:last]:
        cells = ["-"] * 4
        for write in cycle.writes:
            cells[write.bank] = f"{write.row - base_row:>2} {words_text(write.words)}"
        lines.append([str(cycle.number - first), beat_text(cycle.beat), group_text(cycle.issued)] + cells)

    widths = [max(len(row[i]) for row in lines + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in lines]
    text.append(rule)

    title = (f"{KIND_NAMES[kind].capitalize()} message, all 32 lanes live, SUBTRACTORS {subtractors}, "
             f"pipeline depth {depth}: {last - first} cycles. Cycle 0 has the first operand beat "
             f"in the beat register. Rows count from the message's first staging row, so negative "
             f"rows belong to the message before it.")
    return "\n".join([title, ""] + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=3, help="subtractor pipeline stages")
    parser.add_argument("--subtractors", type=int, default=4)
    arguments = parser.parse_args()

    print(table(COARSE, arguments.depth, arguments.subtractors))
    print()
    print(table(FINE, arguments.depth, arguments.subtractors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
