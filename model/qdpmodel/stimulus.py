"""Plain text stimulus for the model and the testbench."""

from .message import Descriptor
from .port import DERIV_CTRL, HDR_TAG, SUBCORES, Issue

REGISTERS = {"DERIV_CTRL": DERIV_CTRL, "HDR_TAG": HDR_TAG}


class StimulusError(ValueError):
    pass


def parse(lines):
    """Read write, desc and opnd lines into issues with their register values.

    write CYCLE REGISTER VALUE   reg_ack of a register write rises in CYCLE
    desc CYCLE SUBCORE HEX       descriptor handshake of a sub-core in CYCLE
    opnd SUBCORE HEX             next operand beat of that sub-core
    """
    writes = []
    descriptors = {k: [] for k in range(SUBCORES)}
    operands = {k: [] for k in range(SUBCORES)}

    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue

        try:
            if fields[0] == "write" and len(fields) == 4:
                register = REGISTERS.get(fields[2].upper())
                if register is None:
                    register = int(fields[2], 0)
                writes.append((int(fields[1]), register, int(fields[3], 16)))
            elif fields[0] == "desc" and len(fields) == 4:
                cycle, subcore = int(fields[1]), int(fields[2])
                descriptors[subcore].append((cycle, int(fields[3], 16)))
            elif fields[0] == "opnd" and len(fields) == 3:
                operands[int(fields[1])].append(int(fields[2], 16))
            else:
                raise StimulusError(f"line {number}: cannot read {line.strip()!r}")
        except (KeyError, ValueError) as error:
            raise StimulusError(f"line {number}: {error}") from error

    # A descriptor takes the register values acknowledged before its handshake cycle.
    writes.sort(key=lambda write: write[0])
    issues = []
    for subcore in range(SUBCORES):
        beats = operands[subcore]
        for cycle, bits in descriptors[subcore]:
            deriv_ctrl = 0
            hdr_tag = 0
            for write_cycle, register, value in writes:
                if write_cycle >= cycle:
                    break
                if register == DERIV_CTRL:
                    deriv_ctrl = value & 1
                elif register == HDR_TAG:
                    hdr_tag = value & 0xFFFFFFFF

            descriptor = Descriptor.decode(bits)
            count = descriptor.operand_beats(bool(deriv_ctrl))
            if len(beats) < count:
                raise StimulusError(f"sub-core {subcore}: descriptor in cycle {cycle} lacks operand beats")
            issues.append(Issue(cycle, subcore, descriptor, beats[:count], bool(deriv_ctrl), hdr_tag))
            beats = beats[count:]

        if beats:
            raise StimulusError(f"sub-core {subcore}: {len(beats)} operand beats left over")
    return issues


def format_issue(issue):
    lines = [f"desc {issue.cycle} {issue.subcore} {issue.descriptor.encode():016x}"]
    lines += [f"opnd {issue.subcore} {beat:064x}" for beat in issue.beats]
    return lines
