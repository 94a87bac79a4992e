# ======================================================================
# rc_signoff.tcl  Wire and via parasitics of the flow, per corner
# ======================================================================

# The platform's estimates (setRC.tcl) give every corner the same layer
# capacitance and 2 ohm a via cut. Sign-off extracts the routed layout
# with the kit's OpenRCX rules, 20 ohm a cut on Via1 to Via4, and scales
# wire capacitance by 1.12 at the slow corner and 0.88 at the fast one
# (the SPEF's C_UNIT). On r10, extracted wire capacitance at typical
# averaged 0.183 fF/um over 912 sampled nets, 6% above the platform's
# signal-wire figure (0.173). The estimates used for repair after the
# clock tree and at global route are scaled to match, so that repair
# sees the slews and delays that sign-off will see.
set eq_rc_layers {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {eq_corner eq_scale} {slow 1.19 fast 0.93} {
  foreach {layer res cap} $eq_rc_layers {
    set_layer_rc -corner $eq_corner -layer $layer -resistance $res \
      -capacitance [expr {$cap * $eq_scale}]
  }
  set_wire_rc -corner $eq_corner -signal -resistance 2.07259E-03 \
    -capacitance [expr {1.73072E-04 * $eq_scale}]
  set_wire_rc -corner $eq_corner -clock -resistance 2.48603E-03 \
    -capacitance [expr {1.44812E-04 * $eq_scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $eq_corner -via $via -resistance 0.020
  }
  set_layer_rc -corner $eq_corner -via TopVia1 -resistance 0.004
  set_layer_rc -corner $eq_corner -via TopVia2 -resistance 0.0022
}
