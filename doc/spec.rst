========================
Tyrone-QDP specification
========================

Design
======

Tyrone-QDP is the quad derivative and gradient packing unit of the shader core. The GPU has 96
shader cores, and each holds one Tyrone-QDP between the register-read stages of its four
sub-cores and the texture sampler. A sub-core sends a sample instruction as a 64-bit descriptor
followed by register-major operand beats (eight FP32 lanes per 256-bit beat). The block computes
the screen-space derivatives of u and v, converts array layers to integers, passes explicit
gradients through, and reorders the lanes into quad-major records. Each warp instruction becomes
one sampler message, and messages leave on a 1,024-bit credit-controlled port in the
order their descriptors were accepted.

Every sub-core owns one partition (``qdp_part``), placed four times. A partition does all the
arithmetic and packing for its sub-core and stages whole messages in four 128x64 SRAMs. The top
(``qdp_top``) collects the four 256-bit partition links into a sixteen-SRAM egress buffer, merges
them in issue order onto the sampler port, and holds a small register file behind an
asynchronous request/acknowledge port. The block runs at 1.1 GHz (909 ps) on ASAP7.

Levels and units
================

=========  ============  ========================================  ==================  ============  ============================================
Level      Module        Instances                                 Cells (synthesis)   Cell ceiling  Macros
=========  ============  ========================================  ==================  ============  ============================================
Partition  ``qdp_part``  ``u_part0`` to ``u_part3``, west to east  32,926              50,000        4 x ``fakeregfile_128x64``
Top        ``qdp_top``   1                                         24,105 own          30,000        16 x ``fakeregfile_64x64``, 4 x ``qdp_part``
=========  ============  ========================================  ==================  ============  ============================================

The plan estimated 25,000 cells a partition and 15,000 at the top. The first synthesis (run 1 in
``runs/``) gave 26,036, 29,787 and 33,175 partition cells for 2, 3 and 4 subtractors. Two would
come nearest the estimate, but with 2 or 3 subtractors coarse takes 16 cycles and fine 24 or 32,
which misses the specification's goals of 12 and 16. So ``SUBTRACTORS`` stays at 4 (legal 2 to 6)
and the estimates are corrected to the synthesized counts above. The design is not padded or
cut to meet an estimate. The rates in this document assume ``SUBTRACTORS`` = 4.

Data flows north to south in a partition. Each unit below is one module file.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Function
   * - ``part_ingress``
     - Descriptor and operand input registers, each followed by a one-entry skid buffer. Ready
       comes from flops. Reports each descriptor handshake as ``issue_valid`` one cycle later.
   * - ``part_sequencer``
     - Decodes the descriptor, resolves the default kind, computes the live mask, the record
       count and the row counts, reserves a message slot and staging rows, builds the link
       header and steps through the operand beats.
   * - ``layer_convert``
     - FP32 array layer to unsigned integer, eight lanes per beat.
   * - ``deriv_unit``
     - ``SUBTRACTORS`` three-stage FP32 subtractors (``fp32_sub``) fed from the beat register.
   * - ``lane_xbar``
     - Selects the eight 32-bit bank write slots from the eight lanes of the beat register and
       the three groups of the derivative queue (8 + 3 x ``SUBTRACTORS`` = 20 sources).
   * - ``bank_scheduler``
     - Places each word at its bank, half and row, writes at most one row per bank each
       cycle, and tracks completed rows in message order.
   * - ``staging_buffer``
     - Four ``sram_128x64`` wrappers (bank b is SRAM b), a 128-row ring of at most 16 messages
       (10.7 full coarse messages).
   * - ``link_tx``
     - Reads completed rows in order and sends each port row as four back-to-back link beats,
       under row and header credits from the top.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
   * - ``link_rx`` (x4)
     - Two register stages on each link signal and on ``issue_valid``, a four-entry header
       FIFO, and two register stages on the credits back to the partition.
   * - ``issue_order``
     - 128-entry FIFO of partition numbers in descriptor acceptance order.
   * - ``egress_buffer``
     - Sixteen ``sram_64x64`` wrappers in four groups of four. Each group holds one 256-bit
       quarter of a port row. Partition p owns rows 16p to 16p+15 as a ring, and a row is free
       once read. An SRAM holds its read word on the read port until the next read.
   * - ``port_tx``
     - Reads the head message of ``issue_order`` from the egress buffer row by row, turns each
       row back to link order and sends it under sampler credits.
   * - ``reg_port``
     - ``reg_clk`` front end, four-phase crossing, register file in ``core_clk``.
   * - ``cfg_fanout``
     - Two register stages carrying the derivative default to the partitions.

Clocks, resets and modes
========================

============  ==========================  ========  =====  =====================================================
Clock         Source                      Function  Shift  Domain
============  ==========================  ========  =====  =====================================================
``core_clk``  top port, southwest corner  0.909 ns  10 ns  everything except the register port front end
``reg_clk``   top port, west edge         5.0 ns    10 ns  register port front end, asynchronous to ``core_clk``
============  ==========================  ========  =====  =====================================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF. The timing modes are functional and scan shift
(``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz). There is no capture mode in
sign-off.

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the top ports. Each passes a
two-flop synchronizer (``qdp_reset_sync``) in its own domain, and all logic behind it uses
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. In test mode the
synchronizer is bypassed so that scan controls the reset. The synchronized core reset drives the
top's core logic and the ``rst_n`` pin of each partition, which registers it once more at its
south edge. ``reg_rst_n`` is synchronized a second time into ``core_clk`` for the core-side
handshake flops of ``reg_port`` (review finding R6). What a reset of one domain alone does at
the ports is specified in the interface document, section Resets.

Message layout
==============

Records
-------

A message is a sequence of quad records in quad order. Quad q holds lanes 4q to 4q+3 (top-left,
top-right, bottom-left, bottom-right). A quad is live when any of its lanes is live, and only
live quads get a record. Helper lanes in a live quad carry zero in every per-lane word, but
their operand values still feed the derivatives. Word names use the lane in the quad (u0 is
the top-left u).

.. list-table:: Record word order
   :header-rows: 1

   * - Kind
     - Words (S)
     - Word order
   * - Coarse
     - 12
     - u0 u1 u2 u3 dudx dudy v0 v1 v2 v3 dvdx dvdy
   * - Fine
     - 16
     - u0 u1 u2 u3 dudx_top dudx_bot dudy_left dudy_right v0 v1 v2 v3 dvdx_top dvdx_bot
       dvdy_left dvdy_right
   * - Coarse with array
     - 16
     - Coarse order, then L0 L1 L2 L3
   * - Fine with array
     - 20
     - u0 u1 dudx_top dudx_bot u2 u3 dudy_left dudy_right v0 v1 dvdx_top dvdx_bot v2 v3
       dvdy_left dvdy_right L0 L1 L2 L3
   * - Explicit
     - 24
     - u0-u3, v0-v3, dudx0-dudx3, dudy0-dudy3, dvdx0-dvdx3, dvdy0-dvdy3
   * - Explicit with array
     - 28
     - Explicit order, then L0 L1 L2 L3

The fine-with-array order interleaves the derivatives with the lanes because the plain order
does not reach 20 cycles. The schedule check of the reference model chose it, so the model owns it
and the RTL takes it from there.

Arithmetic
----------

Coarse derivatives are dudx = u1 - u0 and dudy = u2 - u0. Fine derivatives are
dudx_top = u1 - u0, dudx_bot = u3 - u2, dudy_left = u2 - u0 and dudy_right = u3 - u1. The v
derivatives follow the same pattern. Every subtraction uses the raw operands of all four lanes,
helpers included.

Subtraction is IEEE binary32 with round to nearest even, with three exceptions that keep the
subtractor small. Denormal inputs are flushed to zero with their sign kept before subtracting,
a denormal result is flushed to zero with its sign kept, and every NaN result (a NaN input, or
infinity minus infinity) is the single quiet NaN 0x7FC0_0000. Exact zero results follow the
IEEE rules, so x - x is +0 and (-0) - (+0) is -0.

The array layer becomes an unsigned integer in the low 16 bits of its word, rounded to nearest
even, and bits 31:16 are zero. NaN, every negative value (-0 included) and every denormal give 0,
and values above 65,535 (+infinity included) give 65,535. For example, 2.5 gives 2, 3.5 gives 4
and 70,000.0 gives 65,535. The reference model matches these rules bit for bit.

Words, beats and rows
---------------------

Records are numbered r = 0, 1, 2 in the order of the live quads. Word W = r x S + offset of
the message is placed in message beat b = W / 8 at position p = W mod 8 (bits 32p+31 to 32p of
the 256-bit beat). A message beat is one staging row and one link beat. For n live quads the
message has D = ceil(n x S / 8) data beats and R = max(1, ceil(D / 4)) port rows, and the link
carries 4R beats. Words after the last record and beats D to 4R-1 are zero.

Full messages (32 lanes live):

=======================  =====  ==========  =========
Kind                     Words  Data beats  Port rows
=======================  =====  ==========  =========
Coarse                   96     12          3
Fine, coarse with array  128    16          4
Fine with array          160    20          5
Explicit                 192    24          6
Explicit with array      224    28          7
=======================  =====  ==========  =========

Banks and rotation
------------------

A staging row is 256 bits across four 64-bit banks. Position p goes to bank (p / 2 + rot) mod 4
and to half p mod 2 (half 0 is bits 31 to 0 of the bank word). The rotation rot is 2 when S is a
multiple of 8 (fine, coarse with array, explicit) and the record of the row, b / (S / 8), is odd.
Otherwise rot is 0. ``link_tx`` undoes the rotation when it reads the row, so the link always
carries position order. Records of 20 and 28 words are never rotated. An odd one starts in the
second half of a row it shares with the record before, and turning it by two banks would put its
first four words on the last four of that record.

The rotation matters because a record of 16 or 24 words fills whole rows. Without it, both
quads of an operand beat would put their lanes in the same two banks on different rows. For
example, the u beat of quads 0 and 1 in an explicit message would write u0-u3 of record 0 to
banks 0 and 1 of row 0, and u0-u3 of record 1 to banks 0 and 1 of row 3. That takes two cycles
per beat, so an explicit message would take 48 cycles (review finding R3). With the rotation,
record 1 lands in banks 2 and 3 and the beat writes in one cycle.

Write schedule
==============

Pipeline
--------

The sequencer pops a descriptor when a message slot (16 per partition) and max(D, 1) staging
rows of the 128-row ring are free. It then feeds the operand beats, one at a time, into the beat
register B, after layer conversion and helper zeroing. A beat holds two quads (beat j of a
register carries quads 2j and 2j+1). Its lane words go straight from B to the banks, while its
derivative words are issued to the subtractors as groups of ``SUBTRACTORS`` words, one group a
cycle, in quad order and, inside a quad, in record order. Dead quads are skipped.

Three cycles after issue a group appears in the subtractor result register. The result register
and two holding entries behind it form the derivative queue of three groups. All three are
sources of the crossbar, so a group can be written in the cycle its result appears. When the
pipeline advances, a partly written result moves into a free holding entry. The subtractors
stall as a whole when the result register is occupied and both holding entries are full.

Every cycle each bank picks one row. When the beat in B carries derivative groups, B's pending
lanes come first, then the queue groups, oldest first. When it carries none (an explicit gradient
beat, an array layer beat, or a beat whose quads are both dead), the queued groups of older
messages come first in the banks they need, then B's lanes, then the queued groups of B's own
message. The bank then writes all pending words of B and of the queue that belongs to that row,
both halves together when both are pending. B is released once all its lanes are written and all
its groups are issued, and the next beat loads on the same edge. A staging row is complete when
every word of it is written. The scheduler reports completed rows to ``link_tx`` in order.

The second order exists so that explicit and layer beats cannot hold back the completion of the
message before. An explicit beat fills all four banks in its one cycle, so with B's lanes always
first the groups still queued from an older message would wait until the whole explicit message
had passed. A message followed by beats without derivative groups is therefore written exactly as
it would be alone, and each of its port rows leaves in the same cycle. For example, the last word
of a full coarse message is written in cycle 13 of the model at depth 2 (cycle 0 holds its first
beat in B), alone or with a full explicit message right behind it. With B's lanes always first it
would be written in cycle 37, after the explicit message, which would finish in cycle 34.

Steady state
------------

The two tables below show one period of a stream of identical full messages, starting in the
first cycle in which the u beat of quads 0 and 1 is in B. The issued column names the
group taken by the subtractors in that cycle. Each bank cell gives the staging row, counted from
the first row of the message, then the quad and the words written. Negative rows belong to the
message before. The tables are printed by ``python3 model/schedule_table.py --depth 2``. The
model counts the subtractor stages before the queue, and our third stage is the first entry
of the queue, hence depth 2. Every beat of these messages carries derivative groups, so B's lanes
always come first here.

Coarse, 12 cycles per message:

=====  ======  =======  ===============  ===============  ===============  ===============
cycle  beat    issued   bank 0           bank 1           bank 2           bank 3
=====  ======  =======  ===============  ===============  ===============  ===============
0      u q0,1  du q0,1   0 q0 u0 u1       0 q0 u2 u3       1 q1 u0 u1       1 q1 u2 u3
1      u q2,3  -         3 q2 u0 u1       3 q2 u2 u3       4 q3 u0 u1       4 q3 u2 u3
2      u q2,3  du q2,3  -1 q7 dudx dudy  -8 q2 dvdx dvdy  -3 q6 dudx dudy  -7 q3 dvdx dvdy
3      u q4,5  du q4,5   6 q4 u0 u1       6 q4 u2 u3       7 q5 u0 u1       7 q5 u2 u3
4      u q6,7  -         9 q6 u0 u1       9 q6 u2 u3      10 q7 u0 u1      10 q7 u2 u3
5      u q6,7  du q6,7   2 q1 dudx dudy  -5 q4 dvdx dvdy   0 q0 dudx dudy  -4 q5 dvdx dvdy
6      v q0,1  dv q0,1   1 q0 v2 v3       2 q1 v0 v1       2 q1 v2 v3       0 q0 v0 v1
7      v q2,3  -         4 q2 v2 v3       5 q3 v0 v1       5 q3 v2 v3       3 q2 v0 v1
8      v q2,3  dv q2,3   5 q3 dudx dudy  -2 q6 dvdx dvdy   3 q2 dudx dudy  -1 q7 dvdx dvdy
9      v q4,5  dv q4,5   7 q4 v2 v3       8 q5 v0 v1       8 q5 v2 v3       6 q4 v0 v1
10     v q6,7  -        10 q6 v2 v3      11 q7 v0 v1      11 q7 v2 v3       9 q6 v0 v1
11     v q6,7  dv q6,7   8 q5 dudx dudy   1 q0 dvdx dvdy   6 q4 dudx dudy   2 q1 dvdx dvdy
=====  ======  =======  ===============  ===============  ===============  ===============

Every operand beat fills all four banks, so the derivatives can only be written in the cycles
where B waits for the subtractors. The u derivatives of a pair of quads use banks 0 and 2 and
the v derivatives use banks 1 and 3, so one u group and one v group fill the banks together.
The queue has to hold enough groups that such a pair is always present. In steady state the u
derivatives of one message pair with the v derivatives of the message before it.

Fine, 16 cycles per message:

=====  ======  ======  =======================  ==========================  =======================  ==========================
cycle  beat    issued  bank 0                   bank 1                      bank 2                   bank 3
=====  ======  ======  =======================  ==========================  =======================  ==========================
0      u q0,1  du q0    0 q0 u0 u1               0 q0 u2 u3                  2 q1 u0 u1               2 q1 u2 u3
1      u q0,1  du q1   -5 q5 dvdx_top dvdx_bot  -5 q5 dvdy_left dvdy_right  -3 q6 dvdx_top dvdx_bot  -3 q6 dvdy_left dvdy_right
2      u q2,3  du q2    4 q2 u0 u1               4 q2 u2 u3                  6 q3 u0 u1               6 q3 u2 u3
3      u q2,3  du q3   -1 q7 dvdx_top dvdx_bot  -1 q7 dvdy_left dvdy_right   0 q0 dudx_top dudx_bot   0 q0 dudy_left dudy_right
4      u q4,5  du q4    8 q4 u0 u1               8 q4 u2 u3                 10 q5 u0 u1              10 q5 u2 u3
5      u q4,5  du q5    2 q1 dudx_top dudx_bot   2 q1 dudy_left dudy_right   4 q2 dudx_top dudx_bot   4 q2 dudy_left dudy_right
6      u q6,7  du q6   12 q6 u0 u1              12 q6 u2 u3                 14 q7 u0 u1              14 q7 u2 u3
7      u q6,7  du q7    6 q3 dudx_top dudx_bot   6 q3 dudy_left dudy_right   8 q4 dudx_top dudx_bot   8 q4 dudy_left dudy_right
8      v q0,1  dv q0    1 q0 v0 v1               1 q0 v2 v3                  3 q1 v0 v1               3 q1 v2 v3
9      v q0,1  dv q1   10 q5 dudx_top dudx_bot  10 q5 dudy_left dudy_right  12 q6 dudx_top dudx_bot  12 q6 dudy_left dudy_right
10     v q2,3  dv q2    5 q2 v0 v1               5 q2 v2 v3                  7 q3 v0 v1               7 q3 v2 v3
11     v q2,3  dv q3   14 q7 dudx_top dudx_bot  14 q7 dudy_left dudy_right   1 q0 dvdx_top dvdx_bot   1 q0 dvdy_left dvdy_right
12     v q4,5  dv q4    9 q4 v0 v1               9 q4 v2 v3                 11 q5 v0 v1              11 q5 v2 v3
13     v q4,5  dv q5    3 q1 dvdx_top dvdx_bot   3 q1 dvdy_left dvdy_right   5 q2 dvdx_top dvdx_bot   5 q2 dvdy_left dvdy_right
14     v q6,7  dv q6   13 q6 v0 v1              13 q6 v2 v3                 15 q7 v0 v1              15 q7 v2 v3
15     v q6,7  dv q7    7 q3 dvdx_top dvdx_bot   7 q3 dvdy_left dvdy_right   9 q4 dvdx_top dvdx_bot   9 q4 dvdy_left dvdy_right
=====  ======  ======  =======================  ==========================  =======================  ==========================

A fine beat needs two cycles, one for its lanes and one for its eight derivatives. Because odd
records are rotated, one quad's four derivative words sit in banks 0 and 1 and the next quad's
in banks 2 and 3, so the derivative cycle is always full. This works for any subtractor depth.

Rates
-----

Four banks of 64 bits take eight 32-bit words a cycle, and each message word is written once,
so a message cannot leave a partition faster than its word count divided by eight. The
schedule reaches that bound for all six kinds.

Cycles per message with all lanes live, in a stream of one kind (the rate of a stream that
changes kind is not specified):

===================  =====  =============  ==================
Kind                 Words  Operand beats  Cycles per message
===================  =====  =============  ==================
Coarse               96     8              12
Fine                 128    8              16
Coarse with array    128    12             16
Fine with array      160    12             20
Explicit             192    24             24
Explicit with array  224    28             28
===================  =====  =============  ==================

The rest of the path is matched to the same figure. A link carries 256 bits (eight words) a
cycle, and the sampler port takes four partitions at 256 bits each. So at these rates each
kind fills its link and, with all four sub-cores busy, the sampler port completely. With two
subtractors a coarse beat needs two issue cycles and a fine beat four, which gives 16 and 32
cycles. Five or six subtractors add area but no rate, because one beat has at most eight
subtractions.

Link and egress
===============

Link
----

``link_tx`` sends the port rows of a message in order, each as soon as its four staging rows are
complete (beats past D are zero and need no row). The four link beats of a port row always go
out in four consecutive cycles. Between rows the link may idle, either to wait for the next row
or for a credit. Every message starts a new port row, the header travels on
``link_header`` with the first beat, and ``link_last`` marks beat 4R-1.

``link_tx`` holds two credit counts from the top. It takes a row credit (16 after reset, one per
egress ring row) at the first beat of each port row, and a header credit (4 after reset, one per
header FIFO entry) at the first beat of each message. A row stays in the staging ring until its
link beat has left, and the message slot is freed after its last link beat.

Egress write slots
------------------

Each egress SRAM has one write port, and each link writes a 256-bit quarter row into one group
of four SRAMs. To keep the four links from meeting on a group, a free-running two-bit slot
counter t (reset 0) gives link p group (t + p) mod 4 in each cycle. Beat 0 of a port row is
written to its slot group s, and the row keeps s (two bits for each of the 64 rows). Because the
four beats of a row arrive in consecutive cycles, beat j always lands in group (s + j) mod 4,
which is its slot in that cycle. ``port_tx`` reads a complete row from all four groups at once and
turns it back so that quarter j of ``smp_data`` comes from group (s + j) mod 4.

As an example, take four coarse messages whose first beats reach the egress in the same cycle,
with t = 0 in that cycle. Without the slot rule all four would need group 0 at once, and the port
would fall to a quarter of its rate (48 cycles a coarse sample, review finding R1). With it:

=====  ===========  ===========  ===========  ===========
Cycle  Link 0       Link 1       Link 2       Link 3
=====  ===========  ===========  ===========  ===========
t = 0  beat 0 -> 0  beat 0 -> 1  beat 0 -> 2  beat 0 -> 3
t = 1  beat 1 -> 1  beat 1 -> 2  beat 1 -> 3  beat 1 -> 0
t = 2  beat 2 -> 2  beat 2 -> 3  beat 2 -> 0  beat 2 -> 1
t = 3  beat 3 -> 3  beat 3 -> 0  beat 3 -> 1  beat 3 -> 2
=====  ===========  ===========  ===========  ===========

The rows start in groups 0, 1, 2 and 3. When partition 2's row is sent, quarter 0 is read from
group 2, quarter 1 from group 3, quarter 2 from group 0 and quarter 3 from group 1. A row that
starts in any other cycle simply takes the slot of that cycle as its s. Two links cannot share a
group in one cycle, because their slots differ by p.

Issue order
-----------

The issue age of a message is the cycle of its descriptor handshake at the top port. Ties go to
the lower sub-core. Each partition raises ``issue_valid`` one cycle after each descriptor
handshake, straight from its ingress register, and ``link_rx`` passes it through the same two
register stages for every partition. So each handshake reaches ``issue_order`` three
cycles after it happened, whatever the partition or its backpressure (review finding R8).
``issue_order`` accepts up to four pushes a cycle in sub-core order and is popped when
``port_tx`` reads the first row of a message.

``port_tx`` sends the head message of ``issue_order`` row by row and does not interleave
messages. It reads each row from the egress buffer as soon as the row is complete and its read
stage is free, before a sampler credit is held. The row then waits on the SRAMs' read port and
leaves as a beat in the cycle after one in which a credit is held, where a credit registered at
the input in that cycle counts. It must sustain one row per cycle across message boundaries,
since a coarse workload on all four sub-cores needs the full port. For each row read it returns a
row credit to the partition, and with the first row of a message it takes the header from the
header FIFO of that partition and returns a header credit.

A head message can always complete. Its older messages from the same partition have been read,
so its rows are the oldest in the ring of its partition, and the longest message (seven rows)
fits in the sixteen rows of the ring.

``issue_order`` holds at most the descriptors of one partition that are ahead of its message
slots (five: the ingress input register and skid entry, then the sequencer's decode, count and
ready registers), in its message slots (16) and past ``link_tx`` but with no row read by
``port_tx`` (bounded by the four header credits). That is 25 per partition and 100 in all, which
the 128 entries cover.

Headers
-------

The header cannot share the egress rows, because a row holds just the 1,024 data bits of a port
beat. ``link_rx`` therefore pushes the header of each first beat into a four-entry FIFO per
partition, and the four header credits keep that FIFO from overflowing. On the port the header
is ``{HDR_TAG, 2'b0, sub-core, link header[59:0]}`` and is repeated on each beat of the message.
The field layout is in the interface document, section Headers.

Header-only messages
--------------------

A descriptor whose 32 lanes are all helpers still gives one message, so that ``issue_order``
stays in step. It has D = 0 and R = 1. It reserves one staging row and one message slot, sends
four zero link beats with one row credit and one header credit, and fills one egress row. At the
sampler it is one beat with ``smp_first`` and ``smp_last`` both set and zero data. Without this
rule ``port_tx`` would wait for a first row that never comes (review finding R7).

Latency
=======

Latency runs from the cycle in which the last operand beat of a warp is taken at
``sc{k}_opnd_valid`` and ``sc{k}_opnd_ready`` (cycle 0) to the first cycle with ``smp_valid``
for that message. With no other traffic it is at most 18 cycles. The worst case is a fine
message whose only live quads are 6 and 7, because its only records come from the last beat and
that beat carries two derivative groups.

The budget splits at the partition's south pins. The partition takes 10 cycles from the last
operand beat to the first link beat of the port row that needs it, and the top takes 8 more.

==============================================================================  ======
Step                                                                            Cycles
==============================================================================  ======
Ingress register, beat register and derivative issue                            2
Three subtractor stages and the derivative queue                                3
Crossbar into the SRAM write register and staging write                         2
Port-row completion check (registered twice), staging read, link register       3
Link beats 1 to 3 after the first beat                                          3
Two ``link_rx`` stages                                                          2
Egress row readable the cycle after its fourth beat, SRAM read                  2
Port output register (``smp_valid``)                                            1
Total                                                                           18
==============================================================================  ======

The testbench measures 18 cycles for a fine message with quads 6 and 7 live and for a full
coarse warp on sub-cores 0 and 3, and 11 to 17 cycles for the other kinds.

Two rules of the design hold this budget. First, the result register is part of the derivative
queue, and a separate queue stage would add a cycle (19). Second, ``link_tx`` sends a port row as soon as its
rows are complete. If it waited for the whole message, a full fine message would take 21 cycles
or more, because its sixteen cycles of bank writes start long before the last beat and end well
after it. Latency under contention (other messages ahead at the port, or held credits) is not
bounded by this figure.

Egress protocol model
=====================

The egress merge is a link ordering protocol, so it is modelled in Murphi (``make model``, outside
CI) with the write slot rule, row and header credits, sampler credits, header-only messages and
core reset. The model is cut down to two partitions, rings of two rows, two header and two sampler
credits, two message slots and messages of one or two port rows, which is the smallest size at
which links collide on a group and a head message waits for credits. It leaves out message
contents, the partition pipeline before ``link_tx`` and the ``reg_clk`` domain, and treats a core
reset as one step that clears the partitions, the top and the sampler together. It checks issue
order, that each port row carries the four beats of one row of its message, credit conservation
and freedom from deadlock. Each counterexample it finds becomes a testbench case.

Departures from the plan
========================

Three changes to the architecture plan were found while designing. The design review table lists
them with the tests that cover them.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Derivative queue of three groups (the result register and two holding entries), and a
       crossbar of 8 + 3 x ``SUBTRACTORS`` sources instead of 8 + ``SUBTRACTORS``
     - With a single result register the schedule check found coarse at 13 to 16
       cycles, because the u and v derivative groups must meet in the banks to fill them.
       No coarse record order reaches 12 that way (14 at best at the design's depth, 16 with
       the order used). Three groups give 12.
   * - Header credits, a four-entry header FIFO per partition at the top and the
       ``link_hdr_credit`` partition port
     - Headers cannot ride in the 1,024-bit egress rows, so they need their own storage and
       flow control.
   * - No four-beat FIFO in ``link_rx``
     - ``link_tx`` never pauses inside a port row and the link pipeline has the same fixed depth
       for all partitions, so each beat arrives in its slot. An assertion in ``egress_buffer``
       checks that the beats of a port row arrive back to back.

Floorplan
=========

Partition
---------

The partition is 106.704 x 127.980 um (13,656 um2, 1:1.20), a core of 104.544 x 125.820 um inside
a 1.08 um margin. ``flow/floorplan.py`` derived it from the synthesized netlist at RTL freeze and
now keeps that core for every netlist, so that the partition pins and the macro sites on which
the top is built stay where they are. It still prints the width that it would derive. The
derivation, for the netlist of run 39 (also used by run 48):

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Basis
     - Area (um2)
   * - Standard cells
     - 36,298 cells, flops counted as ``SDFHx1``
     - 5,153
   * - Tree, repair and hold buffers
     - 15% of the cells
     - 773
   * - SRAMs
     - 4 x 8.36 x 33.6 um
     - 1,124
   * - Core at 54% utilization
     - sum / 0.54
     - 13,055
   * - Core as built
     - 104.544 x 125.820 um
     - 13,154

At 1:1.2 and on the 0.432 um grid the derived core is 104.544 um wide, which is the frozen
width, and the core as built gives a planned utilization of 53.6%. The cells and their 15% take
49% of the free core, and the placement density is set 5 points above that (0.55). Padding is not
counted in utilization, but every scan flop, clock gate and wide cell (five or more signal pins)
gets one site of 0.054 x 0.27 um on each side, which that margin allows for.

The four staging SRAMs stand in one row on the core's south edge at y = 1.104 um, the first
multiple of the 0.048 um M4 track pitch above the margin, so that their M4 pins lie on tracks (at
1.080 um every pin stood half a pitch between two tracks and the router left violations at the
pin columns). They form two pairs at x = 23.436, 34.128, 64.476 and 75.168 um. Banks 1 and 3 are
mirrored, so the two SRAMs of a pair stand back to back with 2.16 um between them and each pin
column faces about 22 um of logic. An R0 SRAM stands 0.108 um past the 0.432 um grid, the offset
whose pins the router reached. A placement blockage keeps each pin channel free of cells from
1.7 to 4.0 um off the pin edge.

The north pins (the descriptor and operand channels, 324 pins on M5 at a 0.288 um pitch) stand
directly below their top ports. The south pins carry the link, credits, reset and test ports on
M5 on both sides of ``core_clk``, which stands in the middle of the edge. Signals route on M1 to
M6, and the placer, which is timing driven, places all the logic.

Top
---

The four partitions stand R0 against the north edge in sub-core order, 2.16 um from the die
edge and 10.368 um apart (the limit is 12 um), at x = 2.160, 119.232, 236.304 and 353.376 um.
The top can cross a partition only on vertical M7, so all its east-west wiring runs in the strip
of 45.9 um below them. The strip carries the four links east, the ``link_rx`` stages,
``issue_order``, and at its west end the register port and the reset synchronizers. At its east
end the links take about 62% of its horizontal tracks, which set the strip's height.

The egress buffer is a 4 x 4 array of SRAMs (8.36 x 28 um each, R0, pins facing west) east of
partition 3. Its columns start at x = 478.764 um with 8 um pin channels, and its rows spread
over the die's height with channels of 19.17 um, at y = 3.264, 50.496, 97.776 and 145.008 um.
Rows 5 um apart overflowed global routing where the links meet the array's southwest corner
(review finding R13). ``port_tx`` stands in a column against the east edge, where the 1,124
sampler port pins spread over the whole height on M4 and M6 in turn.

.. list-table:: Top outline
   :header-rows: 1

   * - Direction
     - Basis
     - um
   * - Width
     - 2.16 + 4 x 106.704 + 4 x 10.368 (channels, the last west of the egress array), then four
       SRAM columns behind 8 um pin channels to x = 535.940, the ``port_tx`` column (8.208) and
       2.16, on the 0.432 um grid
     - 546.480
   * - Height
     - 2.16 + 127.980 (partitions) + 45.9 (strip), on a grid of two rows
     - 176.040

That is 3.10:1 against the required 3:1, and 96,202 um2 against the die area goal of 98,000 um2.
Routed (run 40), the cells and macros cover 66.2% of the core.

Clock plan
==========

``core_clk`` enters on the west edge at y = 2.028 um and ``reg_clk`` beside it at y = 2.988 um,
both on M4. Each level builds its tree from ``BUFx12`` buffers with sink clustering, and only on
its port clocks: before the tree, every clock gate is split into clones of at most 16 registers
grouped by location (``ICGx8DC`` in the partition, ``ICGx5`` at the top, where a group whose
width and height add up to more than 30 um is split again), and each clone drives its registers
with no tree of its own. A clone of 24 registers gave 90 ps of clock slew at TT (run 16), over
the 60 ps limit. The SRAM clock pins leave the tree before it is built, and each SRAM then gets a
``BUFx12`` of its own at its clock pins, fed from the net above the nearest leaf buffer, so that
it is clocked like a leaf. The tree's wire estimate takes the resistance of the level's trunk
layer (M5 in the partition, M6 at the top), under half the platform's figure.

At the top, ``core_clk`` runs on one trunk of ``BUFx12`` stages at most 120 um apart, from the
port along the strip under the partitions to the east column (``clock_taps.tcl``). Each partition
clock pin, and each group of the top's own sinks, hangs on a tap buffer of its own, fed from the
last trunk stage at or before it. A group is the registers or the clock gate clones of one
region: the strip under each partition, and the east column. Each group gets a subtree of its
own, built by bisection with leaves of at most 16 registers or 6 gate clones. Delay stages
(``BUFx12``) then go ahead of each tap until every group arrives within 8 ps of the latest, and
the last stage of a tap still off by more than 3 ps takes the buffer size that brings it nearest
(``partition_clock.tcl``). A top group arrives at the mean of its registers, behind the clock
gates for a gate group. A partition group arrives at its clock pin plus the partition's earliest
register plus the largest lead of a top register before its group's mean, read on the routed
partition's parasitics at SS (``partition_insertion.tcl``), so that the top's earliest registers
come with the partition's earliest. The tree's buffers are then kept from sizing, since a setup
repair that swapped one tap's delay stages to SLVT brought its group about 80 ps early once
routed (run 55). The tree builder builds only ``reg_clk``. Trunk nets get a rule of their own
before global routing: 0.16 um wide with 0.072 um spacing on M6, since the width table of ASAP7
has no double-width wire, and the minimum width on M7, the only width that fits between the
reserved tracks.

.. list-table:: Clock budgets and results at SS
   :header-rows: 1

   * - Quantity
     - Budget
     - Result
   * - Top port to each partition clock pin
     - 330 ps
     - 339.1 to 351.5 ps (hand-off, run 47)
   * - Partition clock pin to its registers (mean)
     - 220 ps
     - 194.6 ps (hand-off, run 48)
   * - Spread of register arrivals inside a partition
     - 60 ps
     - 75.7 ps (hand-off, run 48)
   * - Top registers from the port
     - partition pin plus partition mean, within 40 ps
     - mean 463.4 ps against about 540 ps, spread 147.9 ps (hand-off, run 47)
   * - Total insertion
     - 550 ps (limit 600 ps)
     - 585.6 ps (flat timing, runs 41 and 42)
   * - Skew across both levels, SRAM clock pins included
     - 100 ps
     - 188.9 ps (flat timing, runs 41 and 42)

The partition tree delays its registers by its own insertion, and nothing would delay the top's
registers to match (review finding R11), which is why the top's tree waits for the partition's
mean. The balance is open: the top took the mean from views without wire parasitics, which put
the partition's registers about 76 ps after the top's own at SS in run 47, and the top's own
registers spread over 147.9 ps.

Power plan
==========

In a partition M1 and M2 carry the follow-pins (0.018 um). M5 carries vertical straps of 0.12 um
at 0.072 um spacing, one pair every 2.16 um, over the rows and over each SRAM, whose supply pins
are on M4. M6 carries horizontal straps of 0.288 um at 0.096 um spacing, one pair every 4.32 um,
which are the partition's supply pins.

The top has the same grid in its own rows. M7 straps of the minimum width (0.032 um) stand on
track 2 of each group of four, the only track with no reserved neighbour, VDD and VSS in turn, a
pair every 2.048 um over the core and every 0.512 um over each partition, where they reach down to
its M6 pins. The M6 to M7 vias take a cut pitch of 0.34 by 0.08 um, since the deck wants V6 cuts
45 nm apart. M8 (horizontal) and M9 (vertical) carry a mesh of 1.6 um straps at 1.6 um spacing,
each rail every 10 um, joined by V8 at a cut pitch of 0.114 um, and the M9 straps are the top's
supply pins. The partitions' grids keep a 1.08 um halo to the south, whose strip under each
partition the core grid's M5 and M6 straps do not reach. After pdngen, each M7 strap end at a V7
array is extended 16 nm past the array, and straps of one net less than 0.2 um apart on one track
are joined (commit ``de924b4``, not yet under a routed top).

The 3% static IR limit is shared out because the drops of the two levels add. The partition gets
1.0%, measured from its M6 pins, and the top gets 2.0%, from its M9 straps down to the partition
pins. Sign-off feeds the top over every M9 strap, standing in for the shader core's bumps. The
top takes the larger share because its grid carries all four partitions' current and its own
SRAMs. For the analysis each 128x64 SRAM counts 4 mW and each 64x64 SRAM 3 mW, and the logic
takes the activity of the sustained workload run of the testbench. Run 48's partition drops
0.37%. Run 47's top drops 9.0% on VSS, at the last row under a partition, whose rail lies in the
partition grid's south halo and reaches a strap only along M1 and M2.

Manufacturability rules
=======================

The flow applies three rules by scripts that find objects by query. Clock nets above the leaf
buffers route on M5 and M6 in a partition and on M6 and M7 at the top. Every master with five or
more signal pins, and every clock-gate master, gets one site of placement padding on each side
before every legalization. At the top every fourth M7 track over the whole die is blocked for
routing and power, counting from the first M7 track of the die grid (x = 0.016 um) as track 0.
The rule report of each level reads the routed database and lists reserved-track metal, unpadded
listed cells and clock wires outside their layers (pin access excepted).

Scan, clock gating and Vt
=========================

Clock gates are inferred as ``ICGx1`` behind ``qdp_clock_gate``, with SE tied to ``scan_en``.
They gate the wide registers that load rarely and whose enables settle early in the cycle (beat
and plan registers, ingress buffers, link slots, egress data registers, port data register,
header FIFOs, register file). A gate is clocked ahead of its registers by at least its own delay,
about 100 ps at SS once the tree is built, and its enable loses that much of the cycle. The
subtractor stages, their tags and the scheduler queue entries take enables built from
``advance`` and ``queue_push``, which settle late, so they load through an enable mux instead.
Before the tree is built, the flow splits every gate into clones (section Clock plan). Flops
become ``SDFHx1`` after floorplan and are stitched by location after global placement, using QN,
so the chains invert. Each partition has 8 chains. The top adds seven ``core_clk`` chains and
one ``reg_clk`` chain of its own, and no chain mixes domains. Each chain takes a slab of its
domain's flops from west to east. A top chain then ends on the flop of its domain nearest its
``scan_out`` port, so that the long wire from a far slab lies between two flops, timed at the
shift clock, and not between the last flop and the port.

Flops and clock buffers are LVT. RVT and SLVT are allowed in repair, with SLVT at most 35% of the
cells at each level.
