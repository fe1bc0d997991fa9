"""Issue order and port beats at the sampler."""

from dataclasses import dataclass

from .message import BEATS_PER_ROW, Descriptor, link_beats, link_header, port_header

SUBCORES = 4
DERIV_CTRL = 0x01
HDR_TAG = 0x02


@dataclass(frozen=True)
class PortBeat:
    first: bool
    last: bool
    header: int
    data: int

    def hex(self):
        return f"{int(self.first)} {int(self.last)} {self.header:024x} {self.data:0256x}"


@dataclass
class Issue:
    cycle: int
    subcore: int
    descriptor: Descriptor
    beats: list
    default_fine: bool = False
    hdr_tag: int = 0

    def port_beats(self):
        link = link_header(self.descriptor, self.default_fine)
        header = port_header(link, self.subcore, self.hdr_tag)
        row_beats = link_beats(self.descriptor, self.beats, self.default_fine)

        rows = len(row_beats) // BEATS_PER_ROW
        result = []
        for row in range(rows):
            quarters = row_beats[BEATS_PER_ROW * row:BEATS_PER_ROW * (row + 1)]
            data = sum(beat << (256 * j) for j, beat in enumerate(quarters))
            result.append(PortBeat(row == 0, row == rows - 1, header, data))
        return result


def issue_order(issues):
    """Acceptance cycle first, then the lower sub-core."""
    seen = set()
    for issue in issues:
        key = (issue.cycle, issue.subcore)
        if key in seen:
            raise ValueError(f"sub-core {issue.subcore} accepts two descriptors in cycle {issue.cycle}")
        seen.add(key)
    return sorted(issues, key=lambda issue: (issue.cycle, issue.subcore))


def port_stream(issues):
    beats = []
    for issue in issue_order(issues):
        beats += issue.port_beats()
    return beats
