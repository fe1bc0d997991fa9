# Top detailed placement: cell padding, and the sub-core channel ports wired straight to their
# partition pins before their port buffers are legalized (they have no row near the ports).
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] channel_ports.tcl]
