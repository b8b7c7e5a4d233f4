# wire parasitics for the flow's estimates
# per-layer values fitted to sign-off's extraction of run pass_1 (19,422 routed nets, make rc-fit): sign-off
# extracts at nominal and scales capacitance by 1.12 at slow and 0.88 at fast, with 20 ohm a cut on Via1 to
# Via4; the stock values put Metal5 at half its capacitance and every layer at five times its resistance
set nominal {
  Metal1 0.446e-3 0.125e-3
  Metal2 0.446e-3 0.125e-3
  Metal3 0.443e-3 0.168e-3
  Metal4 0.435e-3 0.150e-3
  Metal5 0.441e-3 0.185e-3
}

# the global-route estimate lumps each guide's load and read the worst 20 endpoints of pass_1 about a quarter
# short of sign-off with the fit alone, so capacitance at slow carries another 10%
# a session with one corner loaded (the ECO's fast rounds) sets that corner alone
foreach {corner scale} {slow 1.232 fast 0.88} {
  if {[info exists ::env(CORNERS)] && $corner ni $::env(CORNERS)} continue
  foreach {layer resistance capacitance} $nominal {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 0.020
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.004
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.0022

  # placement estimates, the length-weighted mean of Metal2 to Metal5
  set_wire_rc -corner $corner -signal -resistance 0.442e-3 -capacitance [expr {0.157e-3 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 0.442e-3 -capacitance [expr {0.157e-3 * $scale}]
}
