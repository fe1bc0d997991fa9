=================================
Clock gate trials and enable fix
=================================

Run 5 left the partition's clock gates clocked 100 to 170 ps ahead of their registers. Two more
clock tree trials were made on the same placed database (commit ``636d97c``, four threads),
each stopped once the tree and the timing before repair had been read.

Run 6 split every gate into clones of at most 32 registers, grouped by location, and left the
tree builder to build the gated nets. It still gave each clone two buffer levels and a dummy
load, and clocked the clones on a macro tree of 150 sinks::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 150 sinks.
    290.27 source latency u_scheduler.queue_pending[6]$_SDFF_PN0_/CLK ^
   -144.85 target latency u_deriv.data_gate.gate_clone18/CLK ^
    worst slack max -434.34     (u_deriv.data_gate.gate_clone9/ENA)

Run 7 used ICGx4 clones of at most 24 registers, built the tree on ``core_clk`` alone
(``-clk_nets``), so the gated nets got no buffers, and still found the clones clocked about
100 ps early, because the builder allows for the gate's own delay into its registers::

    256.00 source latency u_scheduler.beat_pair_bank[12]$_SDFF_PP0_/CLK ^
   -153.66 target latency u_scheduler.g_entry[1].u_entry_gate.gate_clone2/CLK ^
    worst slack max -368.57     (u_deriv.data_gate.gate/ENA)

So a gate is clocked early by at least its own delay, whatever the tree. With ideal clocks the
enables of seven gates had less slack than that, all of them built from ``advance`` or
``queue_push``, which settle late in the cycle:

=======================================  ===============  ==========
Gate                                     Registers        ENA slack
=======================================  ===============  ==========
``u_deriv.data_gate``                    584              31 ps
``u_scheduler.g_entry[0..2]``            186 each         49-78 ps
``u_deriv.tag_gates[0..2]``              54 each          66-93 ps
``u_link.g_slot[*]`` (16)                99 each          121-200 ps
ingress, beat and plan gates (6)         57-461           156-307 ps
=======================================  ===============  ==========

Fix (commit ``d217604``): the derivative stages and the scheduler queue entries load by enable
instead of through a clock gate. The bench passed unchanged with assertions on. The other gates
stay, split into ICGx4 clones of at most 24 registers with unbuffered gated nets, and the tree
is built on the port clocks alone. Judged at the next clock tree run of the full flow.
