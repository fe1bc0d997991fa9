=======================
Top clock tree trials
=======================

Run 14 took the top's placed database of run 13 through the clock tree again and again, at four
threads, while the partition of run 12 was in detailed routing. Each trial stopped once the tree
and its arrivals had been read, except trial g, which went on through repair and global routing.
Arrivals are rising-edge arrivals at SS with placement parasitics and the tree's wires estimated
on M5, so they are estimates.

Partition views
===============

The first trial read the partition views written from run 12's placed database. Their clock pin
carried the whole unbuffered clock net::

    pin("core_clk") {
      capacitance : 1518.1471;

and the partition pins came 1,231 ps after the port. The views were written again from run 12's
global-routed database (clock pin 13.1 fF, mean register insertion 237.7 ps at SS, 160.2 ps at
FF), which took a fix in the view writer: the clock pin's cell is found with
``get_cells -of_objects``, since a pin has no ``instance`` property (commit ``b9d8307``). The
trials below use those views.

Trials
======

=====  ==============================================  ==========  ===========  ===========  ==========
Trial  Change                                          Partition   Ungated      Gated        SRAM pins
                                                       pins (ps)   regs (ps)    regs (ps)    (ps)
=====  ==============================================  ==========  ===========  ===========  ==========
b      commit ``b9d8307``, trunk stages 60 um apart    358.4       428 (one)    not read     1,009 (one)
c      trunk stages 120 um; SRAM pins on the leaf net  346.8       532-1,514    not read     2,354-3,508
       of the nearest ungated register
d      SRAM pins on the leaf net of the nearest        346.8       532-612      515-830      577-748
       ungated register or clock gate; all registers
       balanced against the partition pins
e      d, and ``-macro_clustering_max_diameter 20      346.9       508-588      475-1,054    611-992
       -macro_clustering_size 6``
f      d, and gates later than the registers' mean     346.9       508-2,627    491-4,723    539-4,088
       moved one buffer level up
g      d, with repair and global routing               346.8       as d         as d         as d
h      d, and ``-no_insertion_delay``                  346.9       510-551      516-706      566-651
=====  ==============================================  ==========  ===========  ===========  ==========

Trial b hung each SRAM clock pin on a buffer of its own under the net that feeds the nearest
ungated register's leaf buffer. Around the egress SRAMs every register is behind a clock gate, so
all 32 buffers went under one net::

    u_egress_buffer.g_group\[0\].g_slice\[0\].u_sram.regfile/rclk on core_clk_sram_31 from clknet_2_2__leaf_core_clk_regs
    1008.83 source latency u_egress_buffer.g_group[3].g_slice[1].u_sram.regfile/rclk ^
    -428.54 target latency u_port_tx.smp_data[337]$_SDFF_PN0_/CLK ^
    worst slack max -1477.10
    worst slack min -416.70

In trial c the nearest ungated register lay 138 to 181 um from the SRAM pins. Trial d takes the
nearest ungated register or clock gate, whose leaf nets reach the SRAMs (commit ``28d9062``).

The path to a partition pin in trial d::

     Fanout    Cap   Slew  Delay   Time   Description
          2   29.2   91.4   73.2         v core_clk (in)
          1   20.9   31.9   66.8         v clkbuf_part_trunk_1/Y (BUFx12_ASAP7_75t_L)
          2   42.5   46.9   81.0         v clkbuf_part_trunk_2/Y (BUFx12_ASAP7_75t_L)
          2   22.5   33.6   82.6         v clkbuf_part_west/Y (BUFx12_ASAP7_75t_L)
          1   13.8   22.8   52.1         v clkbuf_tap_u_part0/Y (BUFx12_ASAP7_75t_L)

The trunk already runs the Manhattan distance from the port to the farthest partition pin
(about 450 um); the buffers' own delay sets its time. Stages 120 um apart instead of 60 saved
11 ps (commit ``ddd6374``). The pins stay over the plan's 330 ps in this estimate.

The tree builder put the clock gates on a tree of their own (``Clock net "core_clk" for macros
has 203 sinks``) meant to run ahead of the registers by each gate's delay. The gates' own delays
were 31 to 98 ps, their registers within 15 um of them, but the leaf nets of that tree ran far::

    u_port_tx.u_gate_output.gate_clone5   ICGx4_ASAP7_75t_L    470.3  65.2 arr 827.5 fanout 26
    clkbuf_leaf_8_core_clk                BUFx12_ASAP7_75t_L   352.0  80.6 arr 516.2 fanout 7

so the sampler port's gates were clocked up to 735 ps against about 530 for the rest. Trials e
and f changed that tree blindly or by moving gates onto far nets and made it worse; neither is
kept. With the gates' insertion delay ignored (trial h) the gates join the register tree's
clusters, and the spread of the core clock's registers at the top fell from 315 to 196 ps
(commit ``723e80e``). It is still over the plan's 100 ps.

Trial g (the settings of trial d) repaired setup to -83.3 ps (29 endpoints, all on the
partitions' ``scan_en`` pins, which the flow times from the clock edge) and hold to -161.2 ps,
on scan inputs of the sampler port's late registers::

    final |   18 |   686 |   110 |   6 |   5 | +0.0% | -83.218 | -312.6 | -542.9 | 29 | u_part3/scan_en
    final |    0 |   273 |     0 | +0.3% | -161.094 | -2607.694 | u_port_tx.smp_data[49]$_SDFF_PN0_/SI

Its global routing went into extra iterations to remove overflow.
