=================================
Partition clock tree trial
=================================

A first clock tree and global route of the partition were tried from the placed database of
run 3, with the settings in ``flow/qdp_part/route.mk`` (a BUFx12 tree, clock wires estimated on
M5, the staging SRAM clock pins taken off the tree before it is built and hung on the nearest
register leaf after it, the constraints read again once the tree is built, then repair). The
trial is not yet part of the Makefile. It did not reach a clean global route.

Tree before repair, ``report_clock_skew`` and slack from the tree stage::

    252.15 setup skew   (source u_scheduler.same_row[110]$_DFFE_PP_/CLK 364.76, target u_deriv.data_gate.gate/CLK 139.61)
   worst slack max -254.83   tns max -8981.85   worst slack min -49.67   tns min -18014.95

=========================  ======================  ======================
Clock arrival              SS                      FF
=========================  ======================  ======================
Registers (5,659)          mean about 325 ps,      mean about 186 ps,
                           spread 94 ps            spread 59 ps
Clock gates (29)           mean 202 ps             mean 116 ps
SRAM clock pins (8)        mean 391 ps             mean 225 ps
=========================  ======================  ======================

The tree builder put the 29 clock gates on a macro tree of their own (``CTS-0011: "core_clk"
for macros has 29 sinks``), so the gates are clocked 100 to 170 ps ahead of the registers, and
the enable paths from the bank scheduler, which already used most of the cycle with ideal
clocks, lose that much. All eight worst setup endpoints are clock-gate enables (worst
``u_deriv.data_gate.gate/ENA``, -255.5 ps). The register insertion of about 325 ps and the
spread of 94 ps are over the partition's budget of 220 ps and 60 ps. Hold at FF missed on 1,600
endpoints, most of them scan inputs of location-stitched chains and SRAM inputs.

``repair_timing`` went from -254.8 to -104.6 ps in 140 iterations and was stopped, still on its
first endpoint. A global route of the unrepaired tree ended with 22 overflows under the SRAM
row, where the macros stand only 4.3 um above the core edge::

   M2 2/0/3  M4 2/0/2  M5 1/0/2  M6 1/0/15   Total 6 / 0 / 22
   [ERROR GRT-0116] Global routing finished with congestion.

Next: hang the clock gates on the register tree (or build the tree from the register nets only),
consider registering the two widest gate enables in the RTL, give each SRAM its own leaf buffer,
try SLVT clock buffers for insertion, and leave more room under the SRAM row. Judge each at
global route before any detailed routing.
