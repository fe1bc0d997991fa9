import random

import pytest

from qdpmodel import (
    COARSE, DEFAULT, EXPLICIT, FINE, RECORD_ORDERS, Descriptor, Issue, float_bits, fp32_sub,
    layer_convert, layout_of, link_beats, link_header, message_words, port_header,
)
from qdpmodel.message import operand_registers

SIZES = [
    (COARSE, False, 12, 3),
    (FINE, False, 16, 4),
    (COARSE, True, 16, 4),
    (FINE, True, 20, 5),
    (EXPLICIT, False, 24, 6),
    (EXPLICIT, True, 28, 7),
]


def quad_mask(quads):
    """Helper mask with every lane of the given quads live."""
    live = sum(0xF << (4 * q) for q in quads)
    return ~live & 0xFFFFFFFF


def operand_values(kind, array, rng):
    return {register: [rng.getrandbits(32) for _ in range(32)] for register in operand_registers(kind, array)}


def pack(values, kind, array):
    beats = []
    for register in operand_registers(kind, array):
        lanes = values[register]
        for j in range(4):
            beats.append(sum(lanes[8 * j + i] << (32 * i) for i in range(8)))
    return beats


def float_values(kind, array, rng):
    return {
        register: [float_bits(rng.uniform(-100.0, 100.0)) for _ in range(32)]
        for register in operand_registers(kind, array)
    }


@pytest.mark.parametrize("kind, array, record, rows", SIZES)
def test_full_warp_size(kind, array, record, rows):
    descriptor = Descriptor(0, kind, array)
    layout = layout_of(descriptor)
    assert len(layout.order) == record
    assert len(set(layout.order)) == record
    assert layout.data_beats == record
    assert layout.port_rows == rows


@pytest.mark.parametrize("kind, array, record, rows", SIZES)
@pytest.mark.parametrize("live", range(9))
def test_size_per_live_quads(kind, array, record, rows, live):
    rng = random.Random(live)
    quads = sorted(rng.sample(range(8), live))
    descriptor = Descriptor(quad_mask(quads), kind, array)
    beats = pack(operand_values(kind, array, rng), kind, array)

    layout = layout_of(descriptor)
    words = message_words(descriptor, beats)
    assert len(words) == live * record
    assert layout.data_beats == -(-live * record // 8)
    assert layout.port_rows == max(1, -(-layout.data_beats // 4))
    assert len(link_beats(descriptor, beats)) == 4 * layout.port_rows
    assert (link_header(descriptor) >> 35) & 7 == layout.port_rows


def test_one_live_lane_keeps_its_quad():
    descriptor = Descriptor(~(1 << 13) & 0xFFFFFFFF, COARSE)
    assert layout_of(descriptor).live_quads == (3,)
    assert layout_of(descriptor).data_beats == 2


def test_coarse_record():
    rng = random.Random(1)
    values = float_values(COARSE, False, rng)
    descriptor = Descriptor(0, COARSE)
    words = message_words(descriptor, pack(values, COARSE, False))

    u = values["u"]
    v = values["v"]
    q = 5
    base = 4 * q
    expected = u[base:base + 4] + [fp32_sub(u[base + 1], u[base]), fp32_sub(u[base + 2], u[base])]
    expected += v[base:base + 4] + [fp32_sub(v[base + 1], v[base]), fp32_sub(v[base + 2], v[base])]
    assert words[12 * q:12 * q + 12] == expected


def test_fine_record():
    rng = random.Random(2)
    values = float_values(FINE, False, rng)
    words = message_words(Descriptor(0, FINE), pack(values, FINE, False))

    u = values["u"][8:12]
    v = values["v"][8:12]
    expected = u + [fp32_sub(u[1], u[0]), fp32_sub(u[3], u[2]), fp32_sub(u[2], u[0]), fp32_sub(u[3], u[1])]
    expected += v + [fp32_sub(v[1], v[0]), fp32_sub(v[3], v[2]), fp32_sub(v[2], v[0]), fp32_sub(v[3], v[1])]
    assert words[32:48] == expected


def test_explicit_array_record():
    rng = random.Random(3)
    values = float_values(EXPLICIT, True, rng)
    words = message_words(Descriptor(0, EXPLICIT, True), pack(values, EXPLICIT, True))

    expected = []
    for register in ("u", "v", "dudx", "dudy", "dvdx", "dvdy"):
        expected += values[register][28:32]
    expected += [layer_convert(x) for x in values["L"][28:32]]
    assert words[7 * 28:8 * 28] == expected


def test_every_record_order_is_complete():
    for (kind, array), order in RECORD_ORDERS.items():
        lane_words = {f"{register}{i}" for register in operand_registers(kind, array) for i in range(4)}
        derivatives = set(order) - lane_words
        assert lane_words <= set(order)
        assert len(order) == len(lane_words) + len(derivatives)
        assert len(derivatives) == {COARSE: 4, FINE: 8, EXPLICIT: 0}[kind]


def test_helper_lanes_are_zero_but_feed_derivatives():
    rng = random.Random(4)
    values = float_values(FINE, True, rng)
    helpers = 0b1001 << 8
    words = message_words(Descriptor(helpers, FINE, True), pack(values, FINE, True))

    order = RECORD_ORDERS[(FINE, True)]
    record = dict(zip(order, words[40:60]))
    u = values["u"][8:12]
    assert record["u0"] == 0 and record["u3"] == 0 and record["L0"] == 0 and record["L3"] == 0
    assert record["u1"] == u[1] and record["u2"] == u[2]
    assert record["L1"] == layer_convert(values["L"][9])
    assert record["dudx_top"] == fp32_sub(u[1], u[0])
    assert record["dudy_right"] == fp32_sub(u[3], u[1])


def test_dead_quads_are_dropped():
    rng = random.Random(5)
    values = float_values(COARSE, False, rng)
    words = message_words(Descriptor(quad_mask([6, 7]), COARSE), pack(values, COARSE, False))
    assert len(words) == 24
    assert words[0:4] == values["u"][24:28]
    assert words[12:16] == values["u"][28:32]


def test_layer_words_are_converted():
    values = {register: [float_bits(1.0)] * 32 for register in ("u", "v", "L")}
    values["L"] = [float_bits(x) for x in [2.5, 3.5, -0.0, 70000.0] * 8]
    words = message_words(Descriptor(0, COARSE, True), pack(values, COARSE, True))
    assert words[12:16] == [2, 4, 0, 65535]


def test_header_only_message():
    descriptor = Descriptor(0xFFFFFFFF, FINE, True, texture=0x123, sampler=5, warp=9)
    beats = [random.Random(6).getrandbits(256) for _ in range(12)]
    issue = Issue(10, 2, descriptor, beats, hdr_tag=0xCAFE0001)

    port = issue.port_beats()
    assert len(port) == 1
    assert port[0].first and port[0].last
    assert port[0].data == 0
    assert port[0].header & 0xFFFFFFFF == 0
    assert (port[0].header >> 35) & 7 == 1
    assert link_beats(descriptor, beats) == [0, 0, 0, 0]


def test_link_header_fields():
    descriptor = Descriptor(0x0000FF0F, EXPLICIT, True, texture=0xABC, sampler=0xD, warp=0x2A)
    header = link_header(descriptor)
    assert header & 0xFFFFFFFF == 0xFFFF00F0
    assert (header >> 32) & 3 == EXPLICIT
    assert (header >> 34) & 1 == 1
    assert (header >> 35) & 7 == 5
    assert (header >> 38) & 0xFFF == 0xABC
    assert (header >> 50) & 0xF == 0xD
    assert (header >> 54) & 0x3F == 0x2A
    assert header >> 60 == 0


def test_port_header_fields():
    link = link_header(Descriptor(0, COARSE, warp=0x3F))
    header = port_header(link, 3, 0x89ABCDEF)
    assert header >> 64 == 0x89ABCDEF
    assert (header >> 62) & 3 == 0
    assert (header >> 60) & 3 == 3
    assert header & ((1 << 60) - 1) == link


@pytest.mark.parametrize("default_fine, resolved", [(False, COARSE), (True, FINE)])
def test_default_kind(default_fine, resolved):
    descriptor = Descriptor(0, DEFAULT)
    assert (link_header(descriptor, default_fine) >> 32) & 3 == resolved
    assert layout_of(descriptor, default_fine).kind == resolved


def test_descriptor_fields_round_trip():
    bits = 0x3 << 62 | 0x15 << 52 | 0x9 << 48 | 0x7F1 << 36 | 1 << 35 | 1 << 34 | 2 << 32 | 0x12345678
    descriptor = Descriptor.decode(bits)
    assert (descriptor.helper_mask, descriptor.kind, descriptor.array) == (0x12345678, EXPLICIT, True)
    assert (descriptor.texture, descriptor.sampler, descriptor.warp) == (0x7F1, 0x9, 0x15)
    assert descriptor.encode() == bits & ~(1 << 35 | 0x3F << 58)


def test_port_rows_hold_link_beats_in_order():
    rng = random.Random(8)
    values = operand_values(FINE, False, rng)
    descriptor = Descriptor(0, FINE)
    beats = pack(values, FINE, False)
    issue = Issue(0, 0, descriptor, beats)

    link = link_beats(descriptor, beats)
    port = issue.port_beats()
    assert [(p.first, p.last) for p in port] == [(True, False), (False, False), (False, False), (False, True)]
    for row, beat in enumerate(port):
        for j in range(4):
            assert (beat.data >> (256 * j)) & ((1 << 256) - 1) == link[4 * row + j]

    # first word of the message in bits [31:0], word 8 in bits [287:256]
    words = message_words(descriptor, beats)
    assert port[0].data & 0xFFFFFFFF == words[0] == values["u"][0]
    assert (port[0].data >> 256) & 0xFFFFFFFF == words[8] == values["v"][0]
    assert len({p.header for p in port}) == 1


def test_last_row_padding_is_zero():
    rng = random.Random(9)
    descriptor = Descriptor(quad_mask([0, 3, 4]), COARSE)
    beats = pack(operand_values(COARSE, False, rng), COARSE, False)
    link = link_beats(descriptor, beats)
    assert len(link) == 8
    assert link[4] >> 128 == 0
    assert link[5:] == [0, 0, 0]


def test_operand_beats_must_match():
    with pytest.raises(ValueError):
        message_words(Descriptor(0, EXPLICIT), [0] * 8)
