========================
Tyrone-QDP design review
========================

The architecture plan was reviewed before design work by working concrete cases through it, and
only faults that a case could show were kept. Each finding below changed the plan as stated, and
R1 to R13 keep their numbers in the other documents. R14 to R17 were found in a second pass over
the plan after the design was built, and the design already covered R15 and R17. None of the four
changed the RTL. D1 to D7 are the changes found while designing. Testbench runs are named by their
``+test`` argument. Flow entries name the run in the run table that tested them.

T1 to T7 come from a review of the tapped top clock tree (``clock_taps.tcl``, the tap balance in
``partition_clock.tcl`` and the top's global routing settings) after it was built in the trials of
run 51, before any sign-off run of it. Nothing was run for this review. Each case was worked from
the scripts, the run record "Top clock tree by the taps" and the specification's clock budgets, so
the figures derived in these rows are estimates, and none of their fixes has been made yet. The
sampler port registers, ``reg_clk``, scan shift across tap groups, the balance at FF, clock gates
whose registers lie in the next region and the power of the delay stages were worked as well and
showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four links start a port row in the same cycle and all need egress group 0, but each SRAM
       has one write port. The port falls to a quarter of its rate (48 cycles a coarse sample).
     - serious
     - Link p writes group (t + p) mod 4 in cycle t, rows keep their start group and
       ``port_tx`` turns them back. ``link_tx`` sends port rows whole.
     - ``workload`` (all sub-cores start together), Murphi egress model (``make model``)
   * - R2
     - With the record order u0-u3, v0-v3, derivatives, the derivative words fall in the banks
       their partner lanes need, so coarse misses 12 cycles and fine writes about four words a
       cycle.
     - serious
     - Record orders and the bank write schedule designed together and given as cycle tables in
       the specification.
     - ``workload``, ``fine``, the model's schedule check (``model/tests``)
   * - R3
     - Explicit and array records fill whole rows, so both quads of a beat write the same banks
       and an explicit message takes 48 cycles.
     - minor
     - Odd records stored rotated by two banks and turned back in ``link_tx``. Rates of every
       kind given.
     - ``random`` seeds 1 and 2 (cycles per kind), schedule check
   * - R4
     - Five or six subtractors give no rate over four and overflow a fixed twelve-source
       crossbar.
     - minor
     - Crossbar sized from ``SUBTRACTORS``, which is set between 2 and 4 by size. The estimate is
       corrected rather than the design padded.
     - First synthesis record in ``runs/`` (run 1: 2, 3 and 4 subtractors counted, 4 kept)
   * - R5
     - The kit's Verilog SRAM views have other ports and OR each write into the old word, which
       corrupts a reused staging row.
     - minor
     - Own SRAM models with the LEF pins. No row is read in its write cycle.
     - SRAM model assertion in every run of ``tests/bench_assert.sh`` (CI, assertions enabled),
       bench on the synthesis and final netlists at sign-off (the gatesim check of ``signoff
       run``, passed on runs 31 and 32)
   * - R6
     - A core reset alone clears the register acknowledge while the request is high. The access
       is replayed and every later acknowledge answers the previous request.
     - serious
     - Core-side handshake flops reset by ``reg_rst_n`` synchronized into ``core_clk``. Register
       values return to reset.
     - ``core_reset_phases`` (a core reset in each of the four phases), ``registers``
   * - R7
     - A descriptor with every lane a helper gives a message with no rows, and ``port_tx`` waits
       for its first row forever.
     - serious
     - Header-only message of one beat, one staging row and one egress row.
     - ``random`` (all-helper warps), Murphi egress model
   * - R8
     - A descriptor held in a skid buffer, or a longer link from a western partition, delays
       ``issue_valid`` and sends a younger message first.
     - serious
     - Issue age is the handshake cycle at the top port. ``issue_valid`` takes the same stages
       from every partition, and ties go to the lower sub-core.
     - ``backpressure``, ordering check of the bench scoreboard
   * - R9
     - A core reset returns the credit count to 16 while the sampler still holds beats. The
       block overruns it and the count wraps when the old credits return.
     - serious
     - The sampler receiver shares ``core_rst_n``, stated in the interface document. The bench
       sampler flags a count above the reset value.
     - ``resets`` (core reset during credit starvation)
   * - R10
     - A double-width clock trunk is illegal on M6 and M7 (0.064 um breaks the deck), and no
       wider M7 wire fits between reserved tracks.
     - serious
     - M6 trunk 0.16 um wide with 0.072 um spacing. M7 taps and straps at minimum width on free
       tracks.
     - Top routing, DRC and rule report of runs 29, 32 and 40 (run table): routed with no
       router violation, but the rule report finds trunk shapes off M6-M7 (621 on 31 nets in
       run 40), and sign-off DRC finds V7.M7.EN.1 markers (480 in run 40) where the core grid's
       M7 straps end beside the partitions' straps; both open in the pending list
   * - R11
     - Nothing delays the top's registers to match the partitions' insertion, so link and
       configuration paths see 150 to 220 ps of skew against the 100 ps cap.
     - serious
     - Partition insertion mean given to the top tree at each partition clock pin, with budgets
       of 60 ps, 330 ps and 40 ps.
     - Flat timing script (``make flat-timing``) on runs 41 and 42: core_clk insertion 585.6 ps
       at SS, within 600 ps, and skew 188.9 ps, over the 100 ps limit; the spread lies among the
       top's own registers; open in the pending list
   * - R12
     - The partition outline of 88 x 105 um leaves out the 15% for buffers and reaches about 60%
       utilization instead of 54%.
     - serious
     - About 93 x 111 um, top about 478 x 159 um, recomputed from the first synthesis.
     - Floorplan check in CI (``scripts/check_floorplan.py``: outline, aspect and planned
       utilization of the placed databases), first synthesis record (run 1). Utilization after
       the tree and routing: 49.9% of cells and taps over the free core, 52.4% in the
       floorplan's form (run 25, ``make figures-part``)
   * - R13
     - Over the egress SRAMs only M6 runs east to west, and about 300 wires must cross each SRAM
       row against about 265 usable tracks.
     - serious
     - 5 um horizontal channels between the SRAM rows.
     - Top global route overflow: none in run 29, with the gap above the partitions blocked
   * - R14
     - A core reset cuts a coarse warp after its descriptor and three of its eight operand beats.
       A sender that is not reset holds beat 4 and then sends beats 4 to 8, which become the first
       beats of its next warp.
     - serious
     - The sub-core senders share ``core_rst_n`` and abandon a partly sent warp, so the first beat
       after the reset belongs to the first descriptor after it (interface document, section
       Resets). The bench checks every message against the beats its sender queued for it.
     - ``reset_mid_warp`` (three beats taken by a running partition, two held by a stalled
       ingress), its expected failure with ``+sender=keep`` in ``tests/bench_assert.sh``, reset
       tests of the model's stimulus reader
   * - R15
     - With twelve crossbar sources (eight lanes and one group of ``SUBTRACTORS`` words) no coarse
       record order reaches 12 cycles, because a u and a v derivative group can never be written
       in the same cycle.
     - serious
     - Already covered by D1.
     - Schedule check over every coarse record order with one queued group (14 cycles at best),
       ``workload`` (12.00 cycles with three groups)
   * - R16
     - A write made just before a short core reset is acknowledged only after the reset has
       ended, so the host sees a finished write while the register holds its reset value.
     - serious
     - ``core_rst_n`` stays low for at least 25 ns (five ``reg_clk`` periods), so ``reg_ack`` of
       every access made before the reset rises during it. A write is lost exactly when its
       ``reg_ack`` rises before ``core_rst_n`` does.
     - ``core_reset_phases`` with the reset at exactly 25 ns: the four phases, then the reset
       start stepped across the core-side access at eight phases of ``reg_clk``, its rising edge
       placed 1/16 to 15/16 of a core period after a ``core_clk`` edge (208 resets). In that run
       the ``reg_ack`` of every lost write rose at least 10.06 ns before ``core_rst_n``. The
       stepped resets must fail at 7.3 ns and at 14.6 ns in ``tests/bench_assert.sh``. At 14.6 ns the same run with ``reg_clk`` at its one fixed
       phase (``+reg_phase_steps=0``) passes, so only the phase steps catch it. The bench is
       zero-delay RTL, so the 3.0 ns output budget and the clock insertion of the argument in
       the interface document are not simulated
   * - R17
     - Turning every odd record by two banks overwrites data in 20- and 28-word records, whose odd
       records start in the second half of a row shared with the record before.
     - serious
     - Already covered. Only records of 16 and 24 words are rotated (specification, section
       Banks and rotation).
     - Placement tests of the schedule check (no shared place for any kind, half-row offsets,
       overwrite under the plan's rule), ``random`` seeds 1 and 2 (data of every fine-with-array
       and explicit-with-array message)
   * - D1
     - With one subtractor result register the schedule check found coarse at 13 to 16 cycles,
       because u and v derivative groups must meet to fill the banks.
     - serious
     - Derivative queue of three groups (result register and two holding entries), crossbar of
       8 + 3 x ``SUBTRACTORS`` sources.
     - Schedule check, ``workload``, ``latency``
   * - D2
     - Headers cannot ride in the 1,024-bit egress rows, so the plan had no place or flow
       control for them.
     - serious
     - Four-entry header FIFO per partition at the top, four header credits and the
       ``link_hdr_credit`` port.
     - Murphi egress model, ``random`` (credit starvation), ``workload``
   * - D3
     - The four-beat FIFO the plan put in ``link_rx`` for a beat after a pause has no use.
     - minor
     - FIFO removed. ``link_tx`` never pauses inside a port row and the link pipeline has one
       fixed depth.
     - Assertion in ``egress_buffer`` that the beats of a port row arrive back to back (every run
       of ``tests/bench_assert.sh`` in CI), Murphi egress model
   * - D4
     - The plan clock-gated the subtractor stages and the scheduler queue entries. A gate is
       clocked ahead of its registers by at least its own delay (about 100 ps at SS with the
       tree built), and the enables built from ``advance`` and ``queue_push`` had 31 to 93 ps of
       slack with ideal clocks.
     - serious
     - Those registers load through an enable mux. The other gates stay, split by the flow into
       clones of at most 16 registers (specification, section Clock plan).
     - Clock tree trials of runs 6 and 7 (run record "Clock gate trials and enable fix"), the
       partition's clock tree of runs 8 to 10 (gate enables met), all bench runs
   * - D5
     - The specification put B's lanes ahead of every queued group, while ``bank_scheduler`` lets
       the groups of older messages go first when B's beat carries no derivative group. With
       the lanes first, a full coarse message followed by a full explicit message is written in
       cycle 37 of the model instead of 13, after the explicit message.
     - minor
     - The specification states the design's order (section Pipeline), because explicit and
       layer beats must not hold back the message before. The RTL is unchanged.
     - Schedule check (a message followed by explicit beats is written as alone, and the
       lanes-first order fails that), ``latency`` (each row of four kinds leaves as alone with an
       explicit message behind, on every sub-core), ``make test-variants`` (the lanes-first order in a copy of the
       RTL fails ``latency``)
   * - D6
     - A partition's timing model carries one arc for each output at each corner, taken from the
       late path, also at FF. On run 60 the top's sign-off read hold at FF from the models as met
       (+3.7 ps), while flat timing of both netlists read -4.0 ps on partition link data into the
       top's link receivers (``link_data[237]`` leaves 184.0 ps after the clock pin on the late
       path, 176.7 ps on the early one).
     - serious
     - The integration notes ask a user of the models for about 5% of the output arc as hold
       margin. A 12% early derate of the partitions' arcs in the top's flow constraints was tried
       and taken out: the placement stage's hold repair then put buffers on the partitions'
       channel outputs beside their ports on the north edge, where no row stands, and detailed
       placement stopped (DPL-0036, run 64).
     - Flat timing of run 65: hold at FF +0.1 ps, met with no margin left
   * - D7
     - The ECO stage after routing repaired slew on pin loads alone and timed setup in the
       flow's constraints, where ``scan_en`` is free and its paths read about -140 ps at the core
       period. On run 60 it left the synchronized core reset's 190 um enable net to the port
       transmitter's output clock gate behind a ``BUFx2`` at 326 ps of slew against 320 ps at SS,
       and that path 23.3 ps short of setup in sign-off's functional mode.
     - serious
     - Slew repair on the global routes' wire estimate with the flow's slew margin, with drivers
       of nets still within that margin of their limit taken a size up; setup repair with
       ``scan_en`` and ``test_mode`` held at 0 as in sign-off's functional mode, then hold repair
       again with them free.
     - Run 65's top sign-off: max slew 317.9 ps at SS, passes. Setup on the same path is open at
       -2.41 ps (pending row ``qdp_top:slack:setup/func/SS``), with every cell of the path SLVT
   * - T1
     - The taps are balanced on placement estimates that take every clock wire at the minimum M6
       width, where each 115 um trunk stage carries about 14 ps of its own wire RC (1.36 kOhm and
       20.3 fF from the platform's M6 figures). The trunk routes 0.16 um wide with a fifth of that
       resistance. The east groups sit behind up to four trunk stages and the west groups behind
       delay stages, so once routed, the east column's gates, which set the target, can come tens
       of ps earlier than partition 0's registers. Trial 7 leaves 15.9 ps of the 100 ps skew limit
       and 30 ps of the 600 ps insertion limit. Run 40's tree read 138.1 ps of skew and 551.9 ps of
       insertion in the same estimate, and 188.9 and 585.6 ps in routed flat timing (runs 41 and
       42). Flat insertion is about the target plus the partition's spread less the top's lead
       (514.6 + 72.0 - 19.9 ps), so a partition rebuilt with a wider spread takes the rest one for
       one. Nothing reads or trims the taps again after routing.
     - serious
     - Estimate the trunk nets at the width of their rule in the tree stage. Read the tap arrivals
       again on the extracted top, trim the last delay stages in the ECO stage, and stop that stage
       when the taps still spread over twice the tolerance.
     - The tap arrivals read again on run 55's routed top at SS (run record "Partition setup
       margin, kept top tree, test ports"): the groups spread over about 95 ps, region 1's gate
       group 50 to 90 ps before the others because the setup repair had swapped its delay
       stages to SLVT (the tree's buffers are now kept from sizing), and the groups of region 3
       and the east column 20 to 40 ps after those of regions 0 and 2. Routed flat timing of
       the tapped tree with kept buffers (run 60, release 1.0, ``make flat-timing``): ``core_clk``
       skew 92.1 ps at SS and 95.3 ps at FF, insertion 576.2 ps at SS, within 100 and 600 ps, with
       8 ps and 24 ps to spare. Open: the estimate at the trunk rule's width and a trim after
       routing
   * - T2
     - In run 51 global routing of the tapped tree ended with 71 overflows after the stock 30
       iterations, on M6 and M7 in the corridor between partition 3 and the egress array (455 to
       482 um). The trunk's last stage stands in that corridor (460.1, 22.95 um), and its net,
       which feeds both taps of the east column, leaves it with the trunk rule (0.16 um wide,
       0.072 um spacing on M6). The 100 iterations of ``route.mk`` rest on run 55, which has no
       record and no row in the run table, and the record of run 51 still says that global routing
       stops. This OpenROAD's global router can also drop a net's non-default rule where congestion
       persists (it logs ``Disabled NDR (to reduce congestion) for net``). A trunk net that loses
       its rule is then either routed at the minimum width, with five times the planned resistance
       (finding R10), or routed 0.16 um wide by the detailed router in guides planned for one
       track. No script or report checks trunk widths, since the rule report checks layers and not
       widths.
     - serious
     - Record run 55 with its overflow by iteration. Stop the global routing stage on that log
       line, or check after routing that every trunk net keeps the rule and its 0.16 um on M6. Take
       the east column's tap feeds out of the corridor rather than rely on more iterations.
     - open: run 55's global routing log searched for that line, and the M6 widths of the trunk
       nets in its routed database
   * - T3
     - The trim tries each buffer size on every padded tap that is off by more than 3 ps at once,
       then gives each tap its best size, and that combination is never timed. On a tap with one
       delay stage the trimmed stage loads the trunk net, and first stages of ``BUFx4`` moved the
       other taps by up to 10 ps in trial 4. In trial 7, ``u_part3``'s single stage ended as a
       ``BUFx4`` 8.4 ps early, outside the 8 ps tolerance, and flat skew at SS rose from 74.5 to
       84.1 ps. The closing check passes any spread up to 16 ps.
     - minor
     - Trim only a stage that does not load the trunk (a one-stage tap gets a second stage), time
       the taps again once the sizes are set, and hold the closing check to the tolerance.
     - Tap table of trial 7 (run record "Top clock tree by the taps"). Open: the tree stage again
       with the changed trim
   * - T4
     - The partition groups are placed at the partition's earliest register plus the top's lead
       (175.5 ps) instead of its mean (185.4 ps at SS), because trial 6's hold repair put 546
       buffers in front of link receiver D pins. That repair read run 48's partition views, whose
       clock to output had no wire parasitics (``link_valid`` 249.4 ps against 327.2 ps with them),
       so the partitions' launches looked about 78 ps early at SS. The views written since read
       their SPEF, and the count no longer holds. The cost remains. Sign-off's port reference, a
       top register at the top's mean, comes 9.9 ps earlier against the partition registers at SS.
       The channel and scan inputs wired straight to partition pins, which the flow keeps from
       repair, lose that much hold (run 47 missed hold at FF by 3.1 ps from ``scan_in[4]`` to
       ``u_part0``), and partition outputs to top ports lose as much setup (``scan_out[25]`` at
       -180.0 ps in the flat timing of run 49).
     - minor
     - Place the partition groups at the partition's mean again (the specification's budget of pin
       plus mean within 40 ps). Repeat trials 6 and 7 on views that read their SPEF, and repair the
       link receiver hold that remains with buffers on the top's own nets.
     - open: the tree stage of trials 6 and 7 on the current partition views, with the hold buffers
       at the link receivers counted and hold at FF read on the channel and scan inputs (sign-off's
       timing check, both modes)
   * - T5
     - Two tap groups share only the trunk up to their feeding stage, and every delay stage lies on
       one group's branch alone. A register of region 0's register group and a gated register
       beside it in region 0's gate group each have about 470 ps of clock path that the other does
       not share at SS. The register group alone carries 17 stages (136.2 to 516.5 ps in trial 7).
       Under the 5% derates a path between them is charged about 47 ps at SS and 30 ps at FF on
       setup and on hold. Pessimism removal cannot take that back, and the 8 ps balance tolerance
       does not see it. In a tree that branches near its leaves, such neighbours share most of
       their path.
     - minor
     - Give each region one delay chain shared by its register and gate groups, and pad only the
       difference between the two kinds below the shared stage.
     - open: setup and hold with the derates at SS and FF on paths between the two groups of one
       region. The hold buffer counts (525 in trial 7, 524 on run 40's tree) both rest on views
       without wire parasitics
   * - T6
     - Every delay stage is placed on its tap buffer and left to the legalizer, so region 0's
       register tap has 17 ``BUFx12`` stages within a few um. Each stage's net feeds a buffer only,
       so it counts as a clock net above the leaf buffers. It takes the trunk rule in
       ``clock_trunk.tcl`` and the M6 to M7 clock layers, and a hop of a few um climbs from M1 to
       M6 and back. The 111 stages add 111 such nets and 222 via stacks beside the taps, where the
       routed trunks already showed short jogs off M6 and M7 (633 shapes on 31 nets in run 47).
     - minor
     - Space the delay stages along the feed from the trunk to the tap so that each hop is an M6 or
       M7 wire of its own, or take the delay in fewer, slower stages.
     - open: the rule report (``make rules-top``) of a routed top with the tapped tree, with the
       clock shapes off M6 and M7 counted on the delay stage nets
   * - T7
     - The specification (section Clock plan) and the integration notes (section Clocks) still
       describe the replaced tree, a partition trunk with one delay chain for the rest of the top,
       balanced to the views' mean of 138.8 ps. The budget table still asks for the top registers
       at pin plus partition mean. ``partition_insertion.tcl`` and ``route.mk`` say that the views'
       session leaves out the coupling capacitance and comes 53 ps short, which no longer holds
       since the views read their SPEF back (commit ``1b0e112``).
     - minor
     - Describe the trunk, taps, delay stages and trim in the specification, with the rule that
       places the partition groups and the budgets it meets. Correct both comments.
     - The specification's clock plan and the integration notes' clocks section now describe the
       trunk, taps, delay stages, trim and the rule that places the partition groups. Open: the
       budget table's results and the integration notes' arrivals, which rest on the replaced
       tree, and the two comments on the views' insertion
