# -----------------------------------------------------------------------------
# check_lef.tcl  block abstract against the final database
# -----------------------------------------------------------------------------

read_db $::env(LEF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  puts "LEF miss: $message"
  incr ::misses
}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# Abstract as read: size, and each pin's direction, use, antenna and shapes
if {![file exists $::env(LEF_FILE)]} {
  puts "LEF CHECK: FAIL ($::env(LEF_FILE) is missing)"
  exit 1
}
set size {}
set pins [dict create]
set obstructions {}
set pin ""
set in_obs 0
set layer ""
set in [open $::env(LEF_FILE)]
foreach line [split [read $in] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN { set pin [lindex $words 1]; dict set pins $pin {direction "" use "" shapes {} gate 0 diffusion 0} }
    OBS { set in_obs 1 }
    DIRECTION { if {$pin ne ""} { dict set pins $pin direction [lindex $words 1] } }
    USE { if {$pin ne ""} { dict set pins $pin use [lindex $words 1] } }
    ANTENNAGATEAREA { if {$pin ne ""} { dict set pins $pin gate [lindex $words 1] } }
    ANTENNADIFFAREA { if {$pin ne ""} { dict set pins $pin diffusion [lindex $words 1] } }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [lmap value [lrange $words 1 4] { format %.3f $value }]
      if {$in_obs} {
        lappend obstructions [list $layer {*}$box]
      } elseif {$pin ne ""} {
        dict with pins $pin { lappend shapes [list $layer {*}$box] }
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" }
      if {$in_obs && [llength $words] == 1 && $layer ne ""} { set in_obs 0 }
    }
  }
}
close $in

# Die size
set die [$block getDieArea]
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  miss "size [join $size { by }] against the die's $width by $height um"
}

# Every port of the database, as a pin of the abstract
set checked 0
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    miss "pin $name is not in the abstract"
    continue
  }
  set entry [dict get $pins $name]
  set expected [dict get $directions [$bterm getIoType]]
  if {[dict get $entry direction] ne $expected} {
    miss "pin $name direction [dict get $entry direction], database $expected"
  }
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    if {[dict get $entry use] ne $type} { miss "pin $name use [dict get $entry use], database $type" }
    set layers [lsort -unique [lmap shape [dict get $entry shapes] { lindex $shape 0 }]]
    if {$layers ne "TopMetal1"} { miss "$name on [join $layers {, }], not TopMetal1 alone" }
    incr checked
    continue
  }

  # Signal pins: layer and position of each shape
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set found [lsort [dict get $entry shapes]]
  set shapes [lsort $shapes]
  if {[lsort -unique [lmap shape $found { lindex $shape 0 }]] ne [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]} {
    miss "pin $name layer [lsort -unique [lmap shape $found { lindex $shape 0 }]], database [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]"
  } elseif {$found ne $shapes} {
    miss "pin $name position [lrange [lindex $found 0] 1 end], database [lrange [lindex $shapes 0] 1 end]"
  }

  # Edge and layer: Metal2 on the north edge, Metal3 on the east and west
  foreach shape $found {
    lassign $shape layer x0 y0 x1 y1
    set edge [expr {abs($y1 - $height) < 0.001 ? "north" : abs($x1 - $width) < 0.001 ? "east" : abs($x0) < 0.001 ? "west" : "none"}]
    set wanted [dict get {north Metal2 east Metal3 west Metal3 none none} $edge]
    if {$layer ne $wanted} { miss "pin $name on $layer at the $edge edge, not $wanted" }
  }

  # Antenna areas: an input that reaches a gate has a gate area, an output a
  # diffusion area
  set loads [llength [[$bterm getNet] getITerms]]
  if {$expected eq "INPUT" && $loads && [dict get $entry gate] <= 0} { miss "pin $name has no ANTENNAGATEAREA" }
  if {$expected eq "OUTPUT" && [dict get $entry diffusion] <= 0} { miss "pin $name has no ANTENNADIFFAREA" }
  incr checked
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  miss "[dict size $pins] pins in the abstract, [llength [$block getBTerms]] ports in the database"
}

# Nothing on TopMetal2, obstructions on Metal1 to TopMetal1
foreach {name entry} $pins {
  foreach shape [dict get $entry shapes] {
    if {[lindex $shape 0] eq "TopMetal2"} { miss "$name on TopMetal2"; break }
  }
}
set covered [lsort -unique [lmap shape $obstructions { lindex $shape 0 }]]
if {"TopMetal2" in $covered} { miss "obstruction on TopMetal2" }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $covered} { miss "no obstruction on $layer" }
}

puts "LEF $::env(LEF_FILE): $width by $height um, $checked of [llength [$block getBTerms]] ports checked, obstructions on [join $covered {, }]"
if {$misses} {
  puts "LEF CHECK: FAIL ($misses misses)"
  exit 1
}
puts "LEF CHECK: PASS"
