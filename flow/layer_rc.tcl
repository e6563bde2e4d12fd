# Wire and via parasitics for the flow's estimates, per corner, in the
# libraries' units (kohm and pF per um)
#
# The platform's table (a correlation on small designs) gives Metal5 0.086 fF
# per um and the vias 2 ohm a cut. Sign-off's extraction of route6 read
# 0.19 fF per um on Metal5 and 20 ohm a cut, and scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one. Long nets go to Metal4 and
# Metal5, so the flow saw them with half their capacitance: route6 met setup
# at global route and missed it by 3.75 ns on the extracted wires, on nets of
# 0.3 to 0.6 pF that repair had left to one- and two-drive cells.
#
# The figures below are a least-squares fit over the 41,120 routed signal
# nets of route6: sign-off's typical-corner SPEF against each net's routed
# length per layer and its via count (scripts/rc_fit.tcl writes the lengths,
# scripts/rc_fit.py fits). Per um, at the typical corner: Metal2 0.138 fF,
# Metal3 0.162, Metal4 0.184, Metal5 0.188, and 0.18 fF a via; 0.44 ohm on
# each of Metal2 to Metal5 (they share one thickness), and 20.1 ohm a via.
# A via's capacitance is spread over the wire here as 0.005 fF per um.
#
# set_wire_rc serves the estimates before global routing: the typical
# 0.180 fF per um of nets over 200 um, vias included, and 0.44 ohm per um
# plus the 0.023 vias of 20 ohm per um of nets over 500 um. Clock nets are
# short and take the 0.074 vias per um of all nets: 1.9 ohm per um.
#
# Metal1 carries pin access only (routing starts on Metal2) and takes the
# Metal2 figures. TopMetal1 and TopMetal2 hold no signal wires.

set ::fsa_rc_scale {slow 1.12 fast 0.88 typ 1.0}
set ::fsa_rc_typ {
  Metal1 0.143e-3 Metal2 0.143e-3 Metal3 0.167e-3 Metal4 0.189e-3 Metal5 0.193e-3
}

proc ::fsa_set_rc {args} {
  global fsa_rc_typ
  set scale [lindex $args end]
  set corner [lrange $args 0 end-1]
  foreach {layer cap} $fsa_rc_typ {
    set_layer_rc {*}$corner -layer $layer -resistance 0.44e-3 -capacitance [expr {$cap * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner -via $via -resistance 20.0e-3
  }
  set_layer_rc {*}$corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc {*}$corner -via TopVia2 -resistance 2.2e-3
  set_wire_rc {*}$corner -signal -resistance 0.90e-3 -capacitance [expr {0.180e-3 * $scale}]
  set_wire_rc {*}$corner -clock -resistance 1.9e-3 -capacitance [expr {0.193e-3 * $scale}]
}

# With the flow's two corners, each gets its own scale; a single-corner
# session (synthesis, the finish step's reports) takes the typical figures
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  foreach corner $::env(CORNERS) {
    fsa_set_rc -corner $corner [dict get $::fsa_rc_scale $corner]
  }
} else {
  fsa_set_rc 1.0
}
