# wire resistance and capacitance of the ECO's new nets
# New nets route round 1.0's wires. At the route stage of the session's trial (the timing stage's output routed and
# extracted by sign-off), the wire capacitance of 1,856 new nets was 1.27 times their placement estimate under
# flow/wire_rc.tcl at the median and 1.40 at the upper quartile, and a path that the estimates put at +0.453 ns
# read -0.760 ns. The signal wires of the ECO's estimates therefore take 1.3 times the resistance and capacitance
# that flow/wire_rc.tcl gives them (the mean of Metal2 to Metal4, as set_wire_rc -layers takes it). Nets with
# sign-off's parasitics keep those, since every ECO stage reads them after its estimates.
source flow/wire_rc.tcl
set eco1_wire_scale 1.3
foreach corner [sta::scenes] {
  set scale [expr {[string match fast* $corner] ? 0.88 : 1.12}]
  set resistance 0.0
  set capacitance 0.0
  foreach layer {Metal2 Metal3 Metal4} {
    set resistance [expr {$resistance + [dict get $unit_resistance $layer] / 3.0}]
    set capacitance [expr {$capacitance + [dict get $nominal_capacitance $layer] * $scale / 3.0}]
  }
  set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $eco1_wire_scale * 1e-3}] \
    -capacitance [expr {$capacitance * $eco1_wire_scale * 1e-3}]
}
