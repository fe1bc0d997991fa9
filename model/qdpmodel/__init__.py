"""Reference model of Tyrone-QDP."""

from .arith import QUIET_NAN, bits_float, float_bits, fp32_sub, layer_convert
from .message import (
    COARSE, DEFAULT, EXPLICIT, FINE, RECORD_ORDERS, Descriptor, Layout, layout_of,
    link_beats, link_header, message_words, port_header,
)
from .port import Issue, PortBeat, issue_order, port_stream
from .stimulus import StimulusError, format_issue, parse
