# The partition instances are hardened blocks at this level. They lose their parameter values
# (localparams included), which the netlist reader of OpenROAD cannot take on a cell; the top
# never overrides them.
set cells [tee -q -s result.string dump t:qdp_part]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
  setparam -unset $name t:qdp_part
}
