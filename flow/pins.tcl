# ======================================================================
# pins.tcl  Pin positions, fixed by script
#
# Every signal pin is placed here at a fixed position, in name order
# (lsort -dictionary) on its group's side, one routing track apart, so
# that a run from an empty build folder puts each pin where the last one
# did.  The pin placer that the flow runs afterwards (place_pins) finds
# every pin already placed and moves none; io_placement's check below
# stops the stage if any pin is left unplaced or off its position.
#
# Positions follow the fixed outline of the specification (section 9):
# die 2386.08 x 1500.66 um.  Group anchors:
#   west  (input stream, Metal3):  first pin at y = 786.66 um, up
#   east  (LLR stream, Metal3):    first pin at y = 496.86 um, up
#   north (clock, reset, scan, status, Metal2): first pin x = 1101.60 um
# These are the places that the pin placer chose inside the former
# side ranges (run r16), kept so that the floorplan is unchanged.  The
# memory test ports follow the north group at its east end.
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Metal3 tracks (horizontal) 0.84 um apart, Metal2 (vertical) 0.96 um
set m3_pitch 0.84
set m2_pitch 0.96

set west  [ports {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdata[*]}]
set east  [ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*] m_axis_tdata[*]}]
set north [ports {scan_in[*] scan_en test_mode rst_n clk status_* scan_out[*] mbist_start mbist_done mbist_fail}]

set placed {}
set i 0
foreach name $west {
  set y [expr {786.66 + $i * $m3_pitch}]
  place_pin -pin_name $name -layer Metal3 -location [list 0.36 $y] -force_to_die_boundary
  lappend placed [list $name 0.36 $y]
  incr i
}
set i 0
foreach name $east {
  set y [expr {496.86 + $i * $m3_pitch}]
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_w - 0.36}] $y] -force_to_die_boundary
  lappend placed [list $name [expr {$die_w - 0.36}] $y]
  incr i
}
set i 0
foreach name $north {
  set x [expr {1101.60 + $i * $m2_pitch}]
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$die_h - 0.36}]] -force_to_die_boundary
  lappend placed [list $name $x [expr {$die_h - 0.36}]]
  incr i
}

# Check: every block terminal is placed, at its position within 0.01 um
set all [llength [$block getBTerms]]
set power 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { incr power }
}
set bad 0
foreach entry $placed {
  lassign $entry name x y
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] ok px py
  set px [expr {$px / double($dbu)}]
  set py [expr {$py / double($dbu)}]
  if {!$ok || abs($px - $x) > 0.01 || abs($py - $y) > 0.01} {
    utl::warn FLW 941 "Pin $name at ($px, $py), expected ($x, $y)"
    incr bad
  }
}
if {$bad || [llength $placed] != $all - $power} {
  utl::error FLW 942 "Pins: $bad off position, [llength $placed] placed of [expr {$all - $power}] signal terminals"
}
utl::info FLW 940 "Pins fixed: [llength $west] west, [llength $east] east, [llength $north] north"
