# Netlist of a database for the flat timing run, without its physical-only cells (openroad)
read_db $::env(CHECK_DATABASE)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "wrote $::env(CHECK_NETLIST) from $::env(CHECK_DATABASE) ([llength $physical] physical-only masters left out)"
