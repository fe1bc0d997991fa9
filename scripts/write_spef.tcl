# Parasitics of a routed database with the kit's extraction rules (openroad)
read_db $::env(CHECK_DATABASE)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "write_spef: no routing in $::env(CHECK_DATABASE)"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_SPEF)
puts "wrote $::env(CHECK_SPEF) from $::env(CHECK_DATABASE) ($routed routed nets)"
