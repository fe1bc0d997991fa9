==========================================
Top trials on the partition's early views
==========================================

Runs 21 to 24 took the top from synthesis through the clock tree, and the last two on through
global routing, in a scratch worktree at four threads (three for run 24's tree), while the
partition of run 20 was being routed. They read views written from run 20's clock tree database
(``4_cts``) with placement parasitics, one corner a session: mean register insertion 234.1 ps at
SS, 158.7 ps at FF and 186.0 ps at TT, against 139.7, 82.2 and 103.0 ps extracted on run 16's
routed partition. Their timing is therefore pessimistic inside the partition and at the
partition's inputs at FF. They judged the egress floorplan of commit ``e2c8488`` (rows spread
over the die height, 8 um pin channels) and the top's clock tree hook.

Run 21: egress SRAMs clocked 400 ps late
========================================

Commit ``30cdb1f``. The shared hook hung each egress SRAM clock pin on the leaf net of the
nearest register or clock gate, which the pin channels now keep 5 to 56 um away::

    u_egress_buffer.g_group\[3\].g_slice\[0\].u_sram.regfile/wclk on clknet_5_30__leaf_core_clk, 56.3 um from its leaf pin

Five leaf nets took the 64 SRAM clock pins, and the SRAMs were clocked 883 to 934 ps at SS,
while the registers that write them were at about 445 ps::

     445.23 source latency u_port_tx.credit_available$_SDFF_PN1_/CLK ^
    -934.18 target latency u_egress_buffer.g_group[3].g_slice[3].u_sram.regfile/rclk ^
    -533.12 hold skew

Setup was -1,587.7 ps and hold -286.5 ps (3,724 endpoints, worst on SRAM write data) before
repair. Hold repair's buffers could not be legalized (DPL-0036, 2,390 cells), and the tree stage
stopped. Fix (commit ``03c494e``): each egress SRAM gets a BUFx4 of its own at its clock pins,
fed from the net above the nearest leaf buffer (``sram_clock_buffers.tcl``).

Run 22: channel inputs
======================

Commit ``03c494e``. The SRAM buffers took the worst hold to -87.6 ps before repair. Hold repair
then gave 2,484 endpoints 5,957 buffers, most on the sub-core channel inputs (worst
``u_part0/opnd_valid``), whose nets run 2.16 um from a top port to a partition pin with no row
near; 2,777 of them could not be legalized (DPL-0036). Those nets lose their buffers before
global routing anyway (``channel_ports.tcl``). Fix (commit ``613bde8``): the 1,296 channel port
nets are kept from repair (``cts_top.tcl``, dbNet do-not-touch). Their hold at FF is the open
balance of the partition clock against the top's tree.

Run 23: the tree passes, a gate enable does not
===============================================

Commit ``613bde8``. The tree stage passed with 1,758 hold buffers, setup -378.8 ps (TNS
-96,752 ps) in the flow's constraints and hold -41.0 ps at the channel inputs. Global routing
ended with no overflow, the first time at the top::

    Total          5501742       1374738           24.99%             0 /  0 /  0

Read again with the functional constraints and test ports held (``scripts/func_paths.tcl``,
placement parasitics), setup was -323.7 ps (TNS -25,185 ps), every miss at the enables of the sampler
port's output clock gate clones::

     70  185.0   31.8   20.7 1046.4 v _39709_/Y (CKINVDCx20_ASAP7_75t_SL)
              1229.3  409.3 1455.7 v u_port_tx.u_gate_output.gate_clone30/ENA (ICGx8DC_ASAP7_75t_L)

The clones split before the tree share their gate's enable net, so one inverter drove 70
clones over the egress column, and design repair had run before the split. Fix (commit
``c1df7c1``): design repair of slew, capacitance and fanout in ``cts_top.tcl``, ahead of timing
repair. Run 23 was stopped in the repair after global routing.

Run 24: repaired enables
========================

Commit ``c1df7c1``, from run 23's placement. The tree stage took 8 minutes instead of 26, and
left setup at -190.6 ps (TNS -1,843 ps) in the flow's constraints and hold at -36.5 ps, with
1,754 hold buffers. With the functional constraints (``scripts/func_paths.tcl``), setup was -83.9 ps
(TNS -501 ps), worst at ``scan_out[24]`` behind the partition's scan output, whose arc in the
early view is 465 ps, and hold -18.5 ps (TNS -3,508 ps).

Run 24 went on into detailed routing at four threads: 39,724 violations after the first
iteration and 28,182 after the second, about 40 minutes an iteration. It was stopped there;
the egress SRAMs still stood off the M4 pitch in it.

Run 26: egress SRAMs on the M4 pitch
====================================

Commit ``827b6de``, three threads, from the floorplan, with the egress rows at 3.264, 50.496,
97.776 and 145.008 um. The first try of the tree stage (commit ``650558b``) stopped in the
placement check on one tap (``TAP_TAPCELL_ROW_8_1_7864``, DPL-0004): the bottom SRAM row now
enters row 8 off the row grid, and the detailed placement hook had moved only the taps whose row
lies wholly beside an SRAM; it now moves every tap whose row overlaps one. The tree then gave
the partition pins 333.4 ps after one lead stage and the top registers 560.2 ps; repair left
setup at -275.5 ps in the flow's constraints and hold at -35.9 ps (1,934 hold buffers). Global
routing needed all 30 extra iterations of its first pass, dropped the clock rule of
``clknet_2_3_0_core_clk`` (GRT-0273), and was in the extra iterations of its second pass when
the session closed, so its overflow is not known.
