"""Plain text stimulus for the model and the testbench."""

from .message import Descriptor
from .port import DERIV_CTRL, HDR_TAG, SUBCORES, Issue

REGISTERS = {"DERIV_CTRL": DERIV_CTRL, "HDR_TAG": HDR_TAG}


class StimulusError(ValueError):
    pass


def parse(lines):
    """Read write, desc, opnd and reset lines into issues with their register values.

    write CYCLE REGISTER VALUE   reg_ack of a register write rises in CYCLE
    desc CYCLE SUBCORE HEX       descriptor handshake of a sub-core in CYCLE
    opnd SUBCORE HEX             next operand beat of that sub-core
    reset CYCLE                  core_rst_n rises in CYCLE

    The issues start after the last core reset. A message accepted before it may have left whole
    or been dropped, so it is not predicted. Descriptors and beats listed before the reset line
    are dropped, among them the rest of a partly sent warp, and a write acknowledged in or before
    the reset cycle is lost.
    """
    writes = []
    descriptors = {k: [] for k in range(SUBCORES)}
    operands = {k: [] for k in range(SUBCORES)}
    reset_cycle = None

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
            elif fields[0] == "reset" and len(fields) == 2:
                cycle = int(fields[1])
                if reset_cycle is not None and cycle <= reset_cycle:
                    raise StimulusError(f"line {number}: reset in cycle {cycle} is not after the one before")
                reset_cycle = cycle
                descriptors = {k: [] for k in range(SUBCORES)}
                operands = {k: [] for k in range(SUBCORES)}
            else:
                raise StimulusError(f"line {number}: cannot read {line.strip()!r}")
        except (KeyError, ValueError) as error:
            raise StimulusError(f"line {number}: {error}") from error

    if reset_cycle is not None:
        writes = [write for write in writes if write[0] > reset_cycle]
        for subcore in range(SUBCORES):
            for cycle, _ in descriptors[subcore]:
                if cycle <= reset_cycle:
                    raise StimulusError(f"sub-core {subcore}: descriptor in cycle {cycle} listed after the "
                                        f"reset ending in cycle {reset_cycle}")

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
