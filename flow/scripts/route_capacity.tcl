# Cell padding
source [file join [file dirname [info script]] padding.tcl]

# Global routing capacity
# At the floorplan's 0.25 above M1, the partition overflowed on 76 edges in the gap between its
# SRAM pairs once their pin channels had been cleared of cells. The placement was made with 0.25,
# and only global routing takes 0.15.
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.15

# V1 keep-outs of the clock gates
source [file join [file dirname [info script]] gate_vias.tcl]
