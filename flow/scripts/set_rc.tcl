# -----------------------------------------------------------------------------
# set_rc.tcl  wire and via RC fitted to sign-off extraction
# -----------------------------------------------------------------------------

# The values are fitted to the typical extraction of the routed block, as
# seen by the estimate that uses them. Layers are fitted against global-route
# lengths, which count Metal2 about 60% longer than it is routed, so Metal2
# carries a low capacitance. Metal1 is not routed and keeps Metal2's
# extracted capacitance with its own sheet resistance.

# Layers: resistance (ohm/um), capacitance (fF/um) at the typical corner
set ::toe_layer_rc {
  Metal1   0.72   0.143
  Metal2   0.49   0.108
  Metal3   0.42   0.161
  Metal4   0.47   0.154
  Metal5   0.48   0.181
}

# Vias: resistance (ohm)
set ::toe_via_rc {
  Via1     16
  Via2     16
  Via3     16
  Via4     16
  TopVia1  4.0
  TopVia2  2.2
}

# Placement estimate: resistance (ohm/um), capacitance (fF/um)
set ::toe_signal_rc {0.49 0.184}
set ::toe_clock_rc  {0.48 0.175}

# Corners
# The extraction scales capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, and keeps resistance. A corner that is not named fast takes
# the slow scale, so that a session with one corner stays pessimistic.
foreach corner [get_scenes] {
  set scale [expr {[string match fast* $corner] ? 0.88 : 1.12}]
  foreach {layer resistance capacitance} $::toe_layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * 1e-3}] \
      -capacitance [expr {$capacitance * $scale * 1e-3}]
  }
  foreach {via resistance} $::toe_via_rc {
    set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * 1e-3}]
  }
  lassign $::toe_signal_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance [expr {$resistance * 1e-3}] \
    -capacitance [expr {$capacitance * $scale * 1e-3}]
  lassign $::toe_clock_rc resistance capacitance
  set_wire_rc -corner $corner -clock -resistance [expr {$resistance * 1e-3}] \
    -capacitance [expr {$capacitance * $scale * 1e-3}]
}
