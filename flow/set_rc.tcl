# Binner wire parasitics

# Layer values for the global-route estimate, in ohm and fF per um of wire.
# They are fitted to the extraction of the routed run route-8 (sign-off's
# rules) against each net's routed length by layer, and the capacitance is
# raised by 2.5%, which brought the estimated WNS and TNS of route-8 to the
# extracted ones (run record Global-route estimate against extraction). No signal wire runs on Metal1, so its
# values come from the technology LEF.
set binner_layer_rc {
  Metal1 0.844 0.069
  Metal2 0.439 0.1422
  Metal3 0.441 0.1739
  Metal4 0.434 0.1449
  Metal5 0.439 0.1637
}

# Scale the capacitance by corner as sign-off does
foreach corner [sta::scenes] {
  set scale 1.0
  if {[string match slow* $corner]} {
    set scale 1.12
  } elseif {[string match fast* $corner]} {
    set scale 0.88
  }
  foreach {layer ohms farads} $binner_layer_rc {
    set_layer_rc -layer $layer -corner $corner -resistance [expr {$ohms * 1e-3}] \
      -capacitance [expr {$farads * $scale * 1e-3}]
  }
}

# Cut resistances of the technology LEF, which sign-off also uses. The
# platform's file sets a tenth of them and writes that into the database.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}

# Placement estimates keep the platform's values, since this fit covers
# global route only
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
