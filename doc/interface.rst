====================
Tyrone-QDP interface
====================

Tyrone-QDP is seen from outside through four sub-core input ports on its north edge, the sampler
port on its east edge, and the register port, clocks and resets on its west edge. Each sub-core
hands over a descriptor and its operand beats on valid/ready channels, and the block answers
with one sampler message per descriptor, in descriptor acceptance order, under credits
from the sampler. This document gives everything that can be seen at those ports and at the
ports of the partition, fully enough to verify the block from.

Top ports
=========

Budgets are input and output delays in the functional mode, taken from the mean clock arrival at
the registers. Every input is driven by ``BUFx4_ASAP7_75t_R``. Every output has a 4 fF load,
the sampler port 8 fF. In shift mode every port is held to 4.0 ns in and out. k runs from 0 to
3, and sub-core k sits above partition k (west to east).

==========================================  ======  ===  ========================  ============  ===============
Port                                        Width   Dir  Edge                      Clock         Budget
==========================================  ======  ===  ========================  ============  ===============
``sc{k}_desc_valid``                        1       in   north, above partition k  ``core_clk``  410 ps
``sc{k}_desc_data``                         64      in   north                     ``core_clk``  410 ps
``sc{k}_desc_ready``                        1       out  north                     ``core_clk``  455 ps
``sc{k}_opnd_valid``                        1       in   north                     ``core_clk``  410 ps
``sc{k}_opnd_data``                         256     in   north                     ``core_clk``  410 ps
``sc{k}_opnd_ready``                        1       out  north                     ``core_clk``  455 ps
``smp_valid``, ``smp_first``, ``smp_last``  1 each  out  east                      ``core_clk``  455 ps
``smp_header``                              96      out  east                      ``core_clk``  455 ps
``smp_data``                                1024    out  east                      ``core_clk``  455 ps
``smp_credit``                              1       in   east                      ``core_clk``  410 ps
``reg_req``, ``reg_write``                  1 each  in   west                      ``reg_clk``   2.0 ns
``reg_addr``                                6       in   west                      ``reg_clk``   2.0 ns
``reg_wdata``                               32      in   west                      ``reg_clk``   2.0 ns
``reg_ack``                                 1       out  west                      ``reg_clk``   2.0 ns
``reg_rdata``                               32      out  west                      ``reg_clk``   2.0 ns
``core_clk``                                1       in   southwest corner
``reg_clk``                                 1       in   west
``core_rst_n``, ``reg_rst_n``               1 each  in   west                      asynchronous
``scan_en``, ``test_mode``                  1 each  in   south, west half          static        4.0 ns in shift
``scan_in``                                 40      in   south, west half          shift         4.0 ns
``scan_out``                                40      out  south, west half          shift         4.0 ns
==========================================  ======  ===  ========================  ============  ===============

In the functional mode ``scan_in`` and ``scan_out`` take the budgets of the other ports of their
chain's clock, 410 ps in and 455 ps out on the ``core_clk`` chains and 2.0 ns on chain 39 in
``reg_clk``.

``qdp_top`` has one parameter, ``SMP_CREDITS`` (default 16), the sampler credit count after
reset. The ready outputs have no budget of their own in the requirements, so they take the
sampler port's 455 ps.

Partition ports
===============

Budgets are taken from the mean clock arrival at the partition's registers, and every minimum
delay is 0 unless the table gives one. In shift mode every port is held to 4.0 ns in and out. The
channel pins stand directly below their top ports and take the top budgets plus 30 ps for the
drop between the pins. Their inputs keep hold margin for the 40 ps spread of the top's registers
around the mean, since the top repairs no hold on those wires. The link outputs and
``issue_valid`` leave the top's first ``link_rx`` stage 60 ps of setup, 30 ps of wire, 40 ps of
spread and 120 ps for hold buffers. The credit and configuration inputs come from top registers
beside the edge with 50 ps of clock to output, 30 ps of wire, 40 ps of spread and 80 ps for
repair. ``rst_n`` crosses up to about 420 um of repeated wire from the top's reset synchronizer,
and the scan ports take 410 ps in and 455 ps out plus up to 190 ps of wire from the west half of
the top's south edge.

=============================================  ======  =======  =============  ============  =================
Port                                           Width   Dir      Edge           Clock         Budget
=============================================  ======  =======  =============  ============  =================
``core_clk``                                   1       in       south, middle
``rst_n``                                      1       in       south          ``core_clk``  350 ps
``desc_valid``, ``desc_data``                  1, 64   in       north          ``core_clk``  440 ps, min -40 ps
``desc_ready``                                 1       out      north          ``core_clk``  485 ps
``opnd_valid``, ``opnd_data``                  1, 256  in       north          ``core_clk``  440 ps, min -40 ps
``opnd_ready``                                 1       out      north          ``core_clk``  485 ps
``link_valid``, ``link_first``, ``link_last``  1 each  out      south          ``core_clk``  250 ps
``link_header``                                64      out      south          ``core_clk``  250 ps
``link_data``                                  256     out      south          ``core_clk``  250 ps
``issue_valid``                                1       out      south          ``core_clk``  250 ps
``link_credit``, ``link_hdr_credit``           1 each  in       south          ``core_clk``  200 ps
``cfg_default_fine``                           1       in       south          ``core_clk``  200 ps
``scan_en``, ``test_mode``                     1 each  in       south          static        4.0 ns in shift
``scan_in``                                    8       in       south          ``core_clk``  600 ps
``scan_out``                                   8       out      south          ``core_clk``  645 ps
=============================================  ======  =======  =============  ============  =================

``qdp_part`` has one parameter, ``SUBTRACTORS`` (default 4, legal 2 to 6), which the top does not
override. ``cfg_default_fine`` is static configuration and changes only after a register write.
A descriptor accepted in the cycle in which it changes, or later, is resolved with the new value,
and one accepted earlier may take either.

Descriptor
==========

.. list-table:: ``sc{k}_desc_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Helper mask. Bit i set means lane i is a helper lane.
   * - 33:32
     - Kind (0 coarse, 1 fine, 2 explicit, 3 default, which is fine when DERIV_CTRL.default_fine
       is 1 and coarse otherwise)
   * - 34
     - Array. A layer operand follows the other operands.
   * - 35
     - Reserved, ignored
   * - 47:36
     - Texture
   * - 51:48
     - Sampler
   * - 57:52
     - Warp
   * - 63:58
     - Reserved, ignored

Operand beats
=============

Operands are register-major. Beat j (0 to 3) of a register carries lanes 8j to 8j+7, with lane
8j+i in bits 32i+31 to 32i, so beat j holds quads 2j and 2j+1. A message takes its registers in
this order, four beats each.

.. list-table::
   :header-rows: 1

   * - Kind
     - Registers
     - Beats
   * - Coarse, fine, default
     - u, v
     - 8
   * - Explicit
     - u, v, dudx, dudy, dvdx, dvdy
     - 24
   * - Any kind with array
     - as above, then the layer
     - +4

Operand beats belong to descriptors in acceptance order, counted afresh after each core reset
(section Resets). A descriptor with every lane a helper still takes all its operand beats, and
their values are dropped. The descriptor and operand channels are independent. A sender offers
each descriptor without waiting for its operand beats to be taken, and the partition takes at
most two beats ahead of their descriptor.

Headers
=======

.. list-table:: Link header (``link_header``) and ``smp_header[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Live lane mask (the inverse of the helper mask)
   * - 33:32
     - Resolved kind (0 coarse, 1 fine, 2 explicit)
   * - 34
     - Array
   * - 37:35
     - Port rows R of the message (1 to 7)
   * - 49:38
     - Texture
   * - 53:50
     - Sampler
   * - 59:54
     - Warp
   * - 63:60
     - Zero on the link. At the port, bits 61:60 carry the sub-core number and bits 63:62 are
       zero.

``smp_header[95:64]`` carries HDR_TAG. ``link_header`` is valid on the first beat of a message
and zero on the others. ``smp_header`` is the same on all beats of a message.

Message data
============

Message word W (counted as in the specification, section Message layout) is carried in port
beat W / 32 at bits 32m+31 to 32m of ``smp_data``, where m = W mod 32. On the link, port row k is
link beats 4k to 4k+3, and link beat j of a row is ``smp_data[256j+255:256j]``. Helper lanes in a
live quad carry zero, dead quads have no record, and everything after the last record is zero.

Sub-core ports
==============

Both channels use valid/ready. A beat or descriptor is transferred in each cycle where valid
and ready are both high. Ready comes straight from flops and may be low in any cycle. Once valid
is raised, it and the data must stay until the transfer. The partition takes up to five
descriptors ahead of its 16 message slots (the input register and one skid entry, then three
decode stages) and stalls the operand channel while it works through a message at its rate.

Sampler port
============

``port_tx`` sends one port beat per cycle at most. ``smp_first`` marks the first beat of a
message and ``smp_last`` its last, and both are set on a message of one row. Beats of one message
are not interleaved with another's, but the port may idle between the beats of a message.
In every cycle without ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_header`` and ``smp_data``
are zero. Messages leave in issue order, which is the cycle of the descriptor handshake at the
top port, the lower sub-core first on a tie.

Credits count port beats. The block holds ``SMP_CREDITS`` (16) after a core reset and takes one
per beat. Each cycle with ``smp_credit`` high returns one credit, which can carry a beat two
cycles later, and a return in the same cycle as a beat is counted too. The sampler must not return
more credits than it has received beats, so the count stays at or below its reset value. The port
runs at full rate when the sampler returns each credit within about 14 cycles of the beat, since
the input and output registers of the block take the other two cycles of the loop.

A descriptor whose lanes are all helpers gives a header-only message. It is one beat with
``smp_first`` and ``smp_last`` set, live mask zero, R = 1 and zero data.

Partition link
==============

The link carries beats from ``link_tx`` to ``link_rx`` with no ready signal. A message is 4R
beats, ``link_first`` set on beat 0 together with the header, ``link_last`` on beat 4R-1. The
four beats of a port row are always sent in consecutive cycles, and an assertion in the top's
egress buffer checks that ``link_valid`` stays high inside a row. Between rows the link may idle.
``link_first``, ``link_last``, ``link_header`` and ``link_data`` are free while ``link_valid`` is
low.

``link_tx`` holds 16 row credits and 4 header credits after reset. It takes a row credit at the
first beat of each port row and a header credit at the first beat of each message, and it
starts a row or a message only while it holds the credit. One ``link_credit`` pulse returns one
row, sent by ``port_tx`` when it reads that row from the egress buffer, which can be before a
sampler credit is held. One ``link_hdr_credit`` pulse returns one header, sent when ``port_tx``
reads the first row of the message and takes its header. Both pass two register stages in
``link_rx``.

``issue_valid`` is a one-cycle pulse in the cycle after each descriptor handshake at
``desc_valid`` and ``desc_ready``, whatever the partition is doing.

Register port
=============

The register port runs on ``reg_clk`` with a four-phase handshake, and each handshake makes
one access.

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid, and
   holds them until ``reg_ack`` rises.
#. The block makes the access in the core domain and raises ``reg_ack``. For a read,
   ``reg_rdata`` carries the value while ``reg_ack`` is high. For a write its value has no
   meaning.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may then start the next handshake.

``reg_rdata`` is zero whenever ``reg_ack`` is low. Outside a reset, ``reg_ack`` rises within 8
``reg_clk`` cycles of ``reg_req`` and falls within 8 cycles of ``reg_req`` falling. The request
crosses into ``core_clk`` through a two-flop synchronizer and the acknowledge returns the same
way. Address, write data and read data cross as held data, which is stable whenever the
synchronized control samples it. The read data register belongs to the handshake, so a core
reset does not clear it.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5144_5001
     - Identification
   * - 0x01
     - DERIV_CTRL
     - RW
     - 0x0000_0000
     - Bit 0 default_fine. Other bits read 0.
   * - 0x02
     - HDR_TAG
     - RW
     - 0x0000_0000
     - Copied into ``smp_header[95:64]``
   * - 0x03 to 0x3F
     - none
     - RO
     - 0x0000_0000
     - Writes are ignored

A write to ID is ignored. DERIV_CTRL reaches the partitions through two register stages of
``cfg_fanout``, and HDR_TAG is sampled by ``port_tx`` when it reads the first row of a message.

Resets
======

While a domain is in reset, no port behind it accepts a transfer. ``sc{k}_desc_ready``,
``sc{k}_opnd_ready`` and ``smp_valid`` are low, no new ``reg_ack`` is given, and credits are
ignored. After ``core_rst_n`` falls, the ready outputs can be high at the first four ``core_clk``
edges and ``smp_valid`` at the first three, and transfers at those edges are lost with the rest.
``reg_ack`` falls by the third ``reg_clk`` edge after ``reg_rst_n`` falls.

A core reset alone (``core_rst_n`` low) clears both levels of the core domain. Every message not
yet fully sent is dropped, ``issue_order`` and the egress buffer empty, the link credit counts
return to 16 and 4, and the sampler credit count returns to ``SMP_CREDITS``. DERIV_CTRL and
HDR_TAG return to their reset values, so a write whose ``reg_ack`` rises before ``core_rst_n``
rises again is lost, and a write whose ``reg_ack`` rises later is kept.
The receiver in the sampler shares ``core_rst_n``. Its buffer empties in the same reset and it
returns no credit for a beat received before the reset (review finding R9). The ready outputs
of all four sub-cores rise together, in the same cycle, within 8 ``core_clk`` cycles after
``core_rst_n`` rises. A sub-core that raises valid in the first cycle after the reset holds it
until ready, and that transfer is handled normally.

The senders in the sub-cores share ``core_rst_n`` as well. A warp that is partly sent when the
reset starts is abandoned. The sender drops its valid and every descriptor and operand beat it
has not yet handed over, including a beat it was holding against a low ready. The first operand
beat after the reset belongs to the first descriptor accepted after the reset. A sender that
resumed the warp instead would have its remaining beats taken as the first beats of its next
warp. For example, if the descriptor and three of the eight beats of a coarse warp were taken
before the reset, beats 4 to 8 would become beats 1 to 5 of the next warp.

``core_rst_n`` must stay low for at least 25 ns (five ``reg_clk`` periods, 28 ``core_clk``
cycles) and ``reg_rst_n`` for at least 30 ns (six ``reg_clk`` periods). ``core_rst_n`` has no
minimum high time. Two things set the minimum of ``core_rst_n``:

* The reset is synchronized at the top and registered once more in each partition, so it
  reaches the partitions one cycle after the top's own logic. Below 3 ``core_clk`` cycles a link
  beat sent in the partition's last cycle before reset could reach a top that has already left
  it.
* A register access made by the core side in the last cycle before the synchronized reset
  reaches the registers is at most 2 ``core_clk`` cycles after ``core_rst_n`` falls. Its
  acknowledge then passes two synchronizer flops and the ``reg_ack`` register, at most 3
  ``reg_clk`` periods, and reaches the port within 3.0 ns of its ``reg_clk`` edge (the 2.0 ns
  budget). That is 1.8 + 15.0 + 3.0 = 19.8 ns, or about 20.4 ns with the clock insertion delay,
  so four ``reg_clk`` periods would not be enough. With five, ``reg_ack`` of every access made
  before the reset rises while ``core_rst_n`` is still low, which the rule for writes above
  needs.
  The phase of ``reg_clk`` against ``core_clk`` is free. The three ``reg_clk`` periods above
  are its worst phase, so the minimum holds for every phase.

Three ``reg_clk`` periods would cover the synchronizers of ``reg_rst_n`` and the reset of the
front end, and the testbench holds it low for the six periods given.

The core-side handshake flops of the register port are reset by ``reg_rst_n`` synchronized into
``core_clk``, never by ``core_rst_n`` (review finding R6). So a core reset cannot replay a
request or leave an acknowledge answering the previous request. The outcome depends on the
phase of the handshake at the port when the reset starts.

.. list-table:: Core reset during a register handshake
   :header-rows: 1

   * - Phase at the port
     - Outcome
   * - ``reg_req`` low, ``reg_ack`` low
     - Nothing is pending. A request raised during the reset is acknowledged after it ends, and
       its access is made then.
   * - ``reg_req`` high, ``reg_ack`` low
     - The request is acknowledged exactly once. If the core side made the access before the
       reset, ``reg_ack`` rises while ``core_rst_n`` is still low, a write is lost and a read
       returns the old value. Otherwise the access is made after the reset ends and ``reg_ack``
       rises after ``core_rst_n``, so a write stays and a read returns the reset value. Which one
       happens depends on how far the request had crossed.
   * - ``reg_req`` high, ``reg_ack`` high
     - The handshake completes normally. A write is lost.
   * - ``reg_req`` low, ``reg_ack`` high
     - ``reg_ack`` falls normally.

A register reset alone (``reg_rst_n`` low) drops ``reg_ack`` and clears the handshake state on
both sides of the crossing. The register values and all core traffic are kept. A write in a
handshake cut by the reset may or may not have been made. A request raised in the first
``reg_clk`` cycle after ``reg_rst_n`` rises is held by the host until ``reg_ack`` and is handled
normally, and a request held through the reset is handled as one raised in that cycle.

Concurrent requests
===================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Register write and descriptors in flight
     - A descriptor accepted after ``reg_ack`` of a DERIV_CTRL write has risen at the port is
       resolved with the new value, and one accepted before may be resolved with either. The
       descriptors of one sub-core are resolved in acceptance order. A message whose descriptor
       was accepted after ``reg_ack`` of an HDR_TAG write carries the new tag, and a message that
       started at the port before ``reg_req`` rose carries the old tag. Between those points the
       tag is free.
   * - Two or more sub-cores hand over descriptors in the same cycle
     - The messages have the same issue age and leave the port in sub-core order, the lower
       first.
   * - A write and a read of one register
     - Cannot meet, since every handshake makes one access and handshakes follow one another.
   * - Two writes to one register
     - The later handshake wins.
   * - ``smp_credit`` in the same cycle as a port beat
     - Both count, so the credit count is unchanged.
   * - Credit pulses (``smp_credit``, ``link_credit``, ``link_hdr_credit``) during a core reset
     - Ignored. The counts hold their reset values.
   * - Core reset during a register handshake
     - As in the table of section Resets.

Scan and modes
==============

The functional mode has ``scan_en`` = 0 and ``test_mode`` = 0. In shift mode both are 1, both
clocks run at 100 MHz, every port is held to 4.0 ns in and out, and ``test_mode`` bypasses the
reset synchronizers and the reset register of the partition, so the reset ports act directly.
Clock gates pass the clock while ``scan_en`` is 1.

.. list-table:: Scan chains of ``qdp_top``
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 31
     - ``core_clk``
     - Chains 8k to 8k+7 are ``scan_in[7:0]`` and ``scan_out[7:0]`` of partition k
   * - 32 to 38
     - ``core_clk``
     - Core flops of the top
   * - 39
     - ``reg_clk``
     - The register port front end

The scan ports are declared in the RTL with ``scan_out`` tied low, and the chains are stitched by
location after global placement. Stitching uses QN, so the chains invert, and the scan shift
simulation accounts for that. No chain mixes clock domains.
