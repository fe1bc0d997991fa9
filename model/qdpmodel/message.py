"""Descriptors, quad records and the messages a partition sends on its link."""

from dataclasses import dataclass

from .arith import fp32_sub, layer_convert

COARSE = 0
FINE = 1
EXPLICIT = 2
DEFAULT = 3

KIND_NAMES = {COARSE: "coarse", FINE: "fine", EXPLICIT: "explicit"}

QUADS = 8
WORDS_PER_BEAT = 8
BEATS_PER_ROW = 4
BANKS = 4

# Per-lane words are named register plus lane (u0, dvdy3, L2), derivatives by their operands.
DERIVATIVES = {
    COARSE: {
        "dudx": ("u", 1, 0), "dudy": ("u", 2, 0),
        "dvdx": ("v", 1, 0), "dvdy": ("v", 2, 0),
    },
    FINE: {
        "dudx_top": ("u", 1, 0), "dudx_bot": ("u", 3, 2),
        "dudy_left": ("u", 2, 0), "dudy_right": ("u", 3, 1),
        "dvdx_top": ("v", 1, 0), "dvdx_bot": ("v", 3, 2),
        "dvdy_left": ("v", 2, 0), "dvdy_right": ("v", 3, 1),
    },
    EXPLICIT: {},
}

# Lane pairs and derivative pairs alternate, so u and v lanes always fall in banks 0
# and 2 and every derivative group in banks 1 and 3. A beat then writes two lane pairs
# beside one queued group in each cycle whatever the subtractor depth, which fine with
# array needs to reach 20 cycles.
FINE_ARRAY_ORDER = (
    "u0 u1 dudx_top dudx_bot u2 u3 dudy_left dudy_right "
    "v0 v1 dvdx_top dvdx_bot v2 v3 dvdy_left dvdy_right L0 L1 L2 L3"
).split()


def lanes(register):
    return [f"{register}{i}" for i in range(4)]


RECORD_ORDERS = {
    (COARSE, False): lanes("u") + ["dudx", "dudy"] + lanes("v") + ["dvdx", "dvdy"],
    (FINE, False): lanes("u") + ["dudx_top", "dudx_bot", "dudy_left", "dudy_right"]
    + lanes("v") + ["dvdx_top", "dvdx_bot", "dvdy_left", "dvdy_right"],
    (EXPLICIT, False): lanes("u") + lanes("v") + lanes("dudx") + lanes("dudy")
    + lanes("dvdx") + lanes("dvdy"),
}
RECORD_ORDERS[(COARSE, True)] = RECORD_ORDERS[(COARSE, False)] + lanes("L")
RECORD_ORDERS[(FINE, True)] = FINE_ARRAY_ORDER
RECORD_ORDERS[(EXPLICIT, True)] = RECORD_ORDERS[(EXPLICIT, False)] + lanes("L")


def operand_registers(kind, array):
    registers = ["u", "v"]
    if kind == EXPLICIT:
        registers += ["dudx", "dudy", "dvdx", "dvdy"]
    if array:
        registers.append("L")
    return registers


def word_source(kind, name):
    """Return ("lane", register, lane) or ("derivative", register, minuend lane, subtrahend lane)."""
    if name in DERIVATIVES[kind]:
        register, minuend, subtrahend = DERIVATIVES[kind][name]
        return ("derivative", register, minuend, subtrahend)
    return ("lane", name[:-1], int(name[-1]))


@dataclass(frozen=True)
class Descriptor:
    helper_mask: int
    kind: int
    array: bool = False
    texture: int = 0
    sampler: int = 0
    warp: int = 0

    @classmethod
    def decode(cls, bits):
        return cls(
            helper_mask=bits & 0xFFFFFFFF,
            kind=(bits >> 32) & 3,
            array=bool((bits >> 34) & 1),
            texture=(bits >> 36) & 0xFFF,
            sampler=(bits >> 48) & 0xF,
            warp=(bits >> 52) & 0x3F,
        )

    def encode(self):
        return (
            self.helper_mask
            | self.kind << 32
            | int(self.array) << 34
            | self.texture << 36
            | self.sampler << 48
            | self.warp << 52
        )

    def resolved_kind(self, default_fine=False):
        if self.kind == DEFAULT:
            return FINE if default_fine else COARSE
        return self.kind

    @property
    def live_mask(self):
        return ~self.helper_mask & 0xFFFFFFFF

    def live_quads(self):
        return [q for q in range(QUADS) if (self.live_mask >> (4 * q)) & 0xF]

    def operand_beats(self, default_fine=False):
        return 4 * len(operand_registers(self.resolved_kind(default_fine), self.array))


@dataclass(frozen=True)
class Layout:
    kind: int
    array: bool
    live_quads: tuple

    @property
    def order(self):
        return RECORD_ORDERS[(self.kind, self.array)]

    @property
    def record_words(self):
        return len(self.order)

    @property
    def data_beats(self):
        return -(-len(self.live_quads) * self.record_words // WORDS_PER_BEAT)

    @property
    def port_rows(self):
        return max(1, -(-self.data_beats // BEATS_PER_ROW))

    @property
    def staging_rows(self):
        return max(self.data_beats, 1)

    def position(self, record, offset):
        """Staging row (message beat), bank and half of one record word."""
        word = record * self.record_words + offset
        beat, place = divmod(word, WORDS_PER_BEAT)

        rotation = 0
        if self.record_words % WORDS_PER_BEAT == 0:
            if (beat // (self.record_words // WORDS_PER_BEAT)) % 2:
                rotation = 2
        bank = (place // 2 + rotation) % BANKS
        return beat, bank, place % 2


def layout_of(descriptor, default_fine=False):
    return Layout(
        descriptor.resolved_kind(default_fine),
        descriptor.array,
        tuple(descriptor.live_quads()),
    )


def link_header(descriptor, default_fine=False):
    layout = layout_of(descriptor, default_fine)
    return (
        descriptor.live_mask
        | layout.kind << 32
        | int(descriptor.array) << 34
        | layout.port_rows << 35
        | descriptor.texture << 38
        | descriptor.sampler << 50
        | descriptor.warp << 54
    )


def port_header(link, subcore, hdr_tag):
    return hdr_tag << 64 | subcore << 60 | (link & ((1 << 60) - 1))


def split_beats(beats, registers):
    """Register-major operand beats to a dict of 32 lane values per register."""
    values = {}
    for index, register in enumerate(registers):
        words = []
        for beat in beats[4 * index:4 * index + 4]:
            words += [(beat >> (32 * i)) & 0xFFFFFFFF for i in range(WORDS_PER_BEAT)]
        values[register] = words
    return values


def record_words(layout, quad, values, live_mask):
    words = []
    for name in layout.order:
        source = word_source(layout.kind, name)

        if source[0] == "derivative":
            _, register, minuend, subtrahend = source
            base = 4 * quad
            words.append(fp32_sub(values[register][base + minuend], values[register][base + subtrahend]))
            continue

        _, register, lane_in_quad = source
        lane = 4 * quad + lane_in_quad
        if not (live_mask >> lane) & 1:
            words.append(0)
        elif register == "L":
            words.append(layer_convert(values[register][lane]))
        else:
            words.append(values[register][lane])
    return words


def message_words(descriptor, beats, default_fine=False):
    layout = layout_of(descriptor, default_fine)
    registers = operand_registers(layout.kind, descriptor.array)
    if len(beats) != 4 * len(registers):
        raise ValueError(f"descriptor needs {4 * len(registers)} operand beats, got {len(beats)}")

    values = split_beats(beats, registers)
    words = []
    for quad in layout.live_quads:
        words += record_words(layout, quad, values, descriptor.live_mask)
    return words


def link_beats(descriptor, beats, default_fine=False):
    layout = layout_of(descriptor, default_fine)
    words = message_words(descriptor, beats, default_fine)

    total = layout.port_rows * BEATS_PER_ROW * WORDS_PER_BEAT
    words += [0] * (total - len(words))

    result = []
    for b in range(layout.port_rows * BEATS_PER_ROW):
        chunk = words[WORDS_PER_BEAT * b:WORDS_PER_BEAT * (b + 1)]
        result.append(sum(word << (32 * p) for p, word in enumerate(chunk)))
    return result
