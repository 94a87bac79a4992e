# ======================================================================
# eco_final.tcl  Last scripted ECO on the finished database
# ======================================================================

# Sign-off on run r26 met setup and hold and missed recovery at the slow
# corner by 0.130 ns, from rst_n to the reset synchronizer's two
# RESET_B pins behind the delay cell that the route step's ECO had put
# there for the shift mode's removal check (rst_delay_0,
# sg13g2_dlygate4sd3_1: 0.743 ns at the slow corner, 0.280 ns at the
# fast one; removal +0.229 ns at the fast corner). The route step judged
# that cell with the input delay that its SDC took from the register
# clock mean at the clock-tree stage; sign-off takes it from the routed
# tree, 0.28 ns later, and the cell's recovery margin was gone.
#
# Here every delay cell on that wire takes the master
# EQ_RESET_DELAY_MASTER (default sg13g2_dlygate4sd2_1). By the kit's
# tables at the cell's load (about 20 fF) and slew, that cell is about
# 0.33 ns shorter at the slow corner and 0.10 ns shorter at the fast one
# than sg13g2_dlygate4sd3_1, which puts recovery near +0.20 ns and
# removal near +0.12 ns on r26's sign-off figures; sign-off judges the
# result. The cell keeps its origin, the width it frees gets filler
# cells, and only the nets on its pins are routed again. A database
# whose cells already have that master is left as it is.
#
# The same run's routed check found 61 register clock pins over 0.50 ns
# before the mean (bar 0.50 ns): the memory-test collar of SRAM u_bank_b1
# (29 registers) and one split read-capture gate of the same macro (32),
# both clocked from clkbuf_leaf_44_clk, 0.55 ns before the mean on the
# flow's extraction. Every clock gate whose registers include one earlier
# than $::eq_final_early ns before the mean gets buffers (sg13g2_buf_2,
# each in the place of a decap cell near the gate, with a filler beside
# it) in front of its clock pin, one at a time, until its earliest
# register is within $::eq_final_target ns of the mean or its latest would
# pass $::eq_final_target ns after it (slow corner, 6_final.spef, as the
# routed check reads it). Sign-off on r26 gave the paths into those
# registers at least 0.99 ns of hold at the fast corner and those out of
# them at least 4.4 ns of setup at the slow one.
#
# Run by make eco-final on RESULTS_DIR/6_final.odb; it writes
# 6_1_fill.odb, from which make eco-final then reports and streams the
# layout again (do-6_report, do-gds).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block  [ord::get_db_block]
set target [expr {[info exists ::env(EQ_RESET_DELAY_MASTER)] && $::env(EQ_RESET_DELAY_MASTER) ne ""
                  ? $::env(EQ_RESET_DELAY_MASTER) : "sg13g2_dlygate4sd2_1"}]
set new_master [[ord::get_db] findMaster $target]
if {$new_master eq "NULL"} {
  utl::error FLW 1090 "ECO final: no master $target"
}

# ---------------------------------------------------------------- delay cells on rst_n to the synchronizer
set pins 0
set cells {}
foreach inst [$block getInsts] {
  if {![string match u_reset_sync.stage* [$inst getName]]} { continue }
  set term [$inst findITerm RESET_B]
  if {$term eq "NULL"} { continue }
  incr pins
  set net [$term getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_dlygate4sd* [[$driver getMaster] getName]]} { break }
    if {$driver ni $cells} { lappend cells $driver }
    set net [[$driver findITerm A] getNet]
  }
}
if {$pins != 2} {
  utl::error FLW 1091 "ECO final: $pins RESET_B pins of the reset synchronizer found, 2 expected"
}
set change {}
foreach inst $cells {
  if {[[$inst getMaster] getName] ne $target} { lappend change $inst }
}
utl::info FLW 1092 "ECO final: [llength $cells] delay cells on rst_n to the synchronizer, [llength $change] to change to $target"

# ---------------------------------------------------------------- early clock gates
if {![info exists ::eq_final_early]}  { set ::eq_final_early 0.45 }
if {![info exists ::eq_final_target]} { set ::eq_final_target 0.40 }
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

namespace eval ::eq_final {
  proc driver {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
  }
  # the clock gate above a register's clock pin, through tree buffers
  proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
      set inst [driver $net]
      if {$inst eq ""} { return "" }
      if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { return $inst }
      set in [$inst findITerm A]
      if {$in eq "NULL"} { return "" }
      set net [$in getNet]
    }
    return ""
  }
  # register clock pins (no macros) and their latest arrival, ns
  # name -> {arrival sta-pin}
  proc arrivals {} {
    set result [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} { continue }
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value]} { continue }
      dict set result [$inst getName] [list $value $pin]
    }
    return $result
  }
  proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    expr {$sum / [llength $values]}
  }
}

set arrivals [::eq_final::arrivals]
set mean [::eq_final::mean [lmap entry [dict values $arrivals] {lindex $entry 0}]]
set gates [dict create]
dict for {name entry} $arrivals {
  set value [lindex $entry 0]
  if {$value >= $mean - $::eq_final_early} { continue }
  set gate [::eq_final::gate_of [[$block findInst $name] findITerm CLK]]
  if {$gate eq ""} {
    utl::warn FLW 1098 "ECO final: $name clocked [format %.3f [expr {$mean - $value}]] ns before the mean, under no clock gate; left"
    continue
  }
  dict set gates [$gate getName] $gate
}
# every register of each such gate
set members [dict create]
if {[dict size $gates]} {
  dict for {name entry} $arrivals {
    set gate [::eq_final::gate_of [[$block findInst $name] findITerm CLK]]
    if {$gate ne "" && [dict exists $gates [$gate getName]]} { dict lappend members [$gate getName] [lindex $entry 1] }
  }
}
utl::info FLW 1099 [format "ECO final: register clock mean %.3f ns, %d clock gates with a register over %.2f ns before it" $mean [dict size $gates] $::eq_final_early]

# ---------------------------------------------------------------- swap, fill, route again
source flow/routing_layers.tcl
global_route -start_incremental -allow_congestion
set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
set nets {}
set fills 0
foreach inst $change {
  set old [$inst getMaster]
  set old_name [$old getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} { lappend nets $net }
  }
  if {![$inst swapMaster $new_master]} {
    utl::error FLW 1093 "ECO final: [$inst getName] cannot take $target"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  # the width it gives up gets filler cells of one site each
  set free [expr {[$old getWidth] - [$new_master getWidth]}]
  set at [expr {$x + [$new_master getWidth]}]
  while {$free >= [$fill_master getWidth]} {
    set fill [odb::dbInst_create $block $fill_master eco_final_fill_$fills]
    $fill setOrient $orient
    $fill setLocation $at $y
    $fill setPlacementStatus PLACED
    set at [expr {$at + [$fill_master getWidth]}]
    set free [expr {$free - [$fill_master getWidth]}]
    incr fills
  }
  utl::info FLW 1094 "ECO final: [$inst getName] $old_name -> $target at ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}]) um"
}

# ---------------------------------------------------------------- slice registers back on their sites
# The route step's ECO may upsize a slice register, and its legalization
# then moves it to the nearest free space: in run r28
# u_acs_bwd.metric_q[55] became sg13g2_sdfrbpq_2 and moved 22 um and four
# rows, beyond the slice bar (5 um, 2 rows). Such a register goes back to
# its site in slice_sites.tsv, in its own master if that fits between the
# logic cells of the row and otherwise in the drive-1 master of its
# function. The decap and filler cells on that span make way, and the
# gaps left on both rows get filler cells of one site.
proc ::eq_final::row_cells {y x0 x1} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] != $y || [$box xMax] <= $x0 || [$box xMin] >= $x1} { continue }
    lappend found $inst
  }
  return $found
}
proc ::eq_final::is_spare {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_decap_* $name] || [string match sg13g2_fill_* $name]}
}
proc ::eq_final::fill_gaps {y x0 x1 orient} {
  set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
  set step [$fill_master getWidth]
  set spans {}
  foreach inst [::eq_final::row_cells $y $x0 $x1] {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set made 0
  for {set x $x0} {$x + $step <= $x1} {incr x $step} {
    set taken 0
    foreach span $spans {
      if {[lindex $span 0] < $x + $step && [lindex $span 1] > $x} { set taken 1; break }
    }
    if {$taken} { continue }
    set fill [odb::dbInst_create [ord::get_db_block] $fill_master eco_final_slicefill_${y}_$x]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr made
  }
  return $made
}

set dbu [$block getDbUnitsPerMicron]
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv]
gets $sites
set restored 0
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name - - - - x_um y_um orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 1109 "ECO final: slice register $name not found" }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  lassign [$inst getLocation] ox oy
  if {$ox == $x && $oy == $y} { continue }

  set old [$inst getMaster]
  set candidates [list $old [[ord::get_db] findMaster [regsub {_[0-9]+$} [$old getName] _1]]]
  set chosen ""
  foreach master $candidates {
    if {$master eq "NULL"} { continue }
    set fits 1
    foreach other [::eq_final::row_cells $y $x [expr {$x + [$master getWidth]}]] {
      if {$other ne $inst && ![::eq_final::is_spare $other]} { set fits 0; break }
    }
    if {$fits} { set chosen $master; break }
  }
  if {$chosen eq ""} {
    utl::error FLW 1110 "ECO final: no room on the site of slice register $name"
  }

  set span_low $x
  set span_high [expr {$x + [$chosen getWidth]}]
  foreach other [::eq_final::row_cells $y $x $span_high] {
    if {$other eq $inst} { continue }
    set box [$other getBBox]
    set span_low [expr {min($span_low, [$box xMin])}]
    set span_high [expr {max($span_high, [$box xMax])}]
    odb::dbInst_destroy $other
  }
  set old_width [$old getWidth]
  set old_orient [$inst getOrient]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} { lappend nets $net }
  }
  $inst setPlacementStatus PLACED
  if {$chosen ne $old && ![$inst swapMaster $chosen]} {
    utl::error FLW 1111 "ECO final: $name cannot take [$chosen getName]"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set fills [expr {$fills + [::eq_final::fill_gaps $oy $ox [expr {$ox + $old_width}] $old_orient]}]
  set fills [expr {$fills + [::eq_final::fill_gaps $y $span_low $span_high $orient]}]
  incr restored
  utl::info FLW 1112 [format "ECO final: slice register %s from (%.2f, %.2f) back to its site (%.2f, %.2f) um, %s -> %s" \
                        $name [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] $x_um $y_um [$old getName] [$chosen getName]]
}
close $sites
utl::info FLW 1113 "ECO final: $restored slice registers back on their sites"

# clock buffers in front of the early gates, each where a decap cell was
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set decap_master  [[ord::get_db] findMaster sg13g2_decap_8]
set fill2_master  [[ord::get_db] findMaster sg13g2_fill_2]
set added 0
proc ::eq_final::nearest_decap {gate master} {
  set block [ord::get_db_block]
  lassign [$gate getLocation] gx gy
  set best {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} { continue }
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $inst] }
  }
  lindex $best 1
}
dict for {gate_name gate} $gates {
  set regs [dict get $members $gate_name]
  set clock_pin [$gate findITerm CLK]
  for {set count 0} {$count < 4} {incr count} {
    set now [lmap pin $regs { get_property $pin arrival_max_rise }]
    set low [tcl::mathfunc::min {*}$now]
    set high [tcl::mathfunc::max {*}$now]
    if {$low >= $mean - $::eq_final_target} { break }
    if {$count > 0 && $high > $mean + $::eq_final_target - 0.08} { break }
    set decap [::eq_final::nearest_decap $gate $decap_master]
    if {$decap eq ""} { utl::error FLW 1100 "ECO final: no decap cell to make room near $gate_name" }
    lassign [$decap getLocation] x y
    set orient [$decap getOrient]
    odb::dbInst_destroy $decap
    set buffer [odb::dbInst_create $block $buffer_master eco_final_clkbuf_$added]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set fill [odb::dbInst_create $block $fill2_master eco_final_clkfill_$added]
    $fill setOrient $orient
    $fill setLocation [expr {$x + [$buffer_master getWidth]}] $y
    $fill setPlacementStatus PLACED
    set old_net [$clock_pin getNet]
    set new_net [odb::dbNet_create $block eco_final_clkbuf_${added}_net]
    $new_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $new_net
    $clock_pin connect $new_net
    if {$old_net ni $nets} { lappend nets $old_net }
    lappend nets $new_net
    incr added
    utl::info FLW 1101 [format "ECO final: %s: registers %.3f to %.3f ns, mean %.3f ns; buffer %d in front of its clock pin" \
                          $gate_name $low $high $mean $count]
  }
  set now [lmap pin $regs { get_property $pin arrival_max_rise }]
  utl::info FLW 1102 [format "ECO final: %s: %d registers now %.3f to %.3f ns (mean %.3f ns, before the new wires)" \
                        $gate_name [llength $regs] [tcl::mathfunc::min {*}$now] [tcl::mathfunc::max {*}$now] $mean]
}
# the layout as sign-off extracts it: the kit's OpenRCX rules with
# sign-off's cut resistances (flow/eco_extract.tcl, in a process of its
# own), wire capacitance scaled by 1.12 at the slow corner and 0.88 at
# the fast one, as in the route step's ECO (flow/drt_eco.tcl). It reads
# 6_final.odb as stored, so the clock buffers above carry no wire here.
set ::env(EQ_ECO_ODB)  $::env(RESULTS_DIR)/6_final.odb
set ::env(EQ_ECO_SPEF) $::env(RESULTS_DIR)/6_eco_final.spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >& $::env(LOG_DIR)/6_eco_final_extract.log
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $::env(EQ_ECO_SPEF)]
  set text [read $in]
  close $in
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 1108 "ECO final: no *C_UNIT 1 PF line in $::env(EQ_ECO_SPEF)"
  }
  set out [open $::env(RESULTS_DIR)/6_eco_final_$corner.spef w]
  puts -nonewline $out $text
  close $out
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_final_$corner.spef
  file delete $::env(RESULTS_DIR)/6_eco_final_$corner.spef
}
file delete $::env(EQ_ECO_SPEF)

# ---------------------------------------------------------------- setup misses
# Run r27 (this flow from an empty build folder) missed setup at the slow
# corner by 0.077 ns, on the flow's extraction and on sign-off's alike,
# from u_acs_bwd.metric_q[37] to u_acs_bwd.metric_q[11]: the path's last
# gate, a sg13g2_nand2b_1, drove the 143 fF wire to the register alone
# (1.24 ns, slew 1.33 ns at D, 0.64 ns of setup time). For every
# endpoint under $::eq_final_setup_margin ns of setup slack (func, as
# 6_final.sdc holds it), the stage of its worst path with the longest
# delay from a logic gate of drive 1 to the next gate's input (wire
# included), of at least 0.25 ns and on a net without ports, gets a
# sg13g2_buf_2 in the place of the decap cell nearest the gate, with a
# filler beside it; the net's loads move to the buffer's output. The
# gate then drives only the short wire to the buffer. Sign-off judges
# the result; the flow's figures are logged before the change. This
# extraction read r27's miss within 1 ps of sign-off's, so the margin
# is small: a trial on r27 with 0.05 ns also took metric_q[15]
# (+0.018 ns), whose longest stage was a sg13g2_buf_2.
if {![info exists ::eq_final_setup_margin]} { set ::eq_final_setup_margin 0.01 }
if {![info exists ::eq_final_setup_limit]}  { set ::eq_final_setup_limit 16 }
proc ::eq_final::late {pin} {
  set worst ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} { set worst $value }
  }
  return $worst
}
proc ::eq_final::is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set name [$master getName]
  # registers, latches and clock gates of the kit
  if {[regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|decap|fill|tie)} $name]} { return 0 }
  return 1
}
set setup_nets [dict create]
set setup_paths [find_timing_paths -path_delay max -group_path_count $::eq_final_setup_limit \
                   -endpoint_path_count 1 -slack_max $::eq_final_setup_margin]
# the paths' slacks and pins are read before any other timing query,
# which may free the path objects (a crash in the first trial on r27)
set setup_ends {}
foreach path_end $setup_paths {
  lappend setup_ends [list [get_property $path_end slack] [lreverse [[$path_end path] pins]]]
}
set setup_count [llength $setup_paths]
unset setup_paths
foreach setup_end $setup_ends {
  lassign $setup_end slack pins
  set best {}
  for {set i 1} {$i + 1 < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin direction] ne "output"} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { continue }
    set inst [$iterm getInst]
    if {![::eq_final::is_logic $inst]} { continue }
    # only the kit's weakest drive; a sg13g2_buf_2 after a gate of drive
    # 2 or more adds a stage for little gain
    if {![regexp {_1$} [[$inst getMaster] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
    set before [::eq_final::late [lindex $pins [expr {$i - 1}]]]
    set after  [::eq_final::late [lindex $pins [expr {$i + 1}]]]
    if {$before eq "" || $after eq ""} { continue }
    set delay [expr {$after - $before}]
    if {$delay >= 0.25 && ($best eq "" || $delay > [lindex $best 0])} {
      set best [list $delay $net $inst]
    }
  }
  set endpoint [get_full_name [lindex $pins end]]
  if {$best eq ""} {
    utl::warn FLW 1103 [format "ECO final: setup %.3f ns at %s, no stage of 0.25 ns or more on a logic gate; left" $slack $endpoint]
    continue
  }
  lassign $best delay net inst
  if {![dict exists $setup_nets [$net getName]]} {
    dict set setup_nets [$net getName] [list $net $inst]
    utl::info FLW 1104 [format "ECO final: setup %.3f ns at %s; %s (%s) to its next gate %.3f ns on net %s, %d loads" \
                          $slack $endpoint [$inst getName] [[$inst getMaster] getName] $delay [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  }
}
utl::info FLW 1105 [format "ECO final: %d endpoints under %.2f ns of setup slack, %d nets to buffer" \
                      $setup_count $::eq_final_setup_margin [dict size $setup_nets]]

if {![llength $change] && ![dict size $gates] && ![dict size $setup_nets] && !$restored} {
  utl::info FLW 1092 "ECO final: nothing to change"
  exit
}

# buffers after the gates of the setup stages, each where a decap cell was
set setup_added 0
dict for {name entry} $setup_nets {
  lassign $entry net inst
  set decap [::eq_final::nearest_decap $inst $decap_master]
  if {$decap eq ""} { utl::error FLW 1106 "ECO final: no decap cell to make room near [$inst getName]" }
  lassign [$decap getLocation] x y
  set orient [$decap getOrient]
  odb::dbInst_destroy $decap
  set buffer [odb::dbInst_create $block $buffer_master eco_final_setupbuf_$setup_added]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set fill [odb::dbInst_create $block $fill2_master eco_final_setupfill_$setup_added]
  $fill setOrient $orient
  $fill setLocation [expr {$x + [$buffer_master getWidth]}] $y
  $fill setPlacementStatus PLACED
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { lappend loads $term }
  }
  set new_net [odb::dbNet_create $block eco_final_setupbuf_${setup_added}_net]
  $new_net setSigType SIGNAL
  foreach term $loads {
    $term disconnect
    $term connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  if {$net ni $nets} { lappend nets $net }
  lappend nets $new_net
  lassign [$inst getLocation] gx gy
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 1107 [format "ECO final: eco_final_setupbuf_%d after %s on %s, %.1f um from the gate, %d loads moved" \
                        $setup_added [$inst getName] [$net getName] \
                        [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}] [llength $loads]]
  incr setup_added
}

global_connect
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1095 "ECO final: [llength $change] cells changed, $restored slice registers moved back, $added clock buffers, $setup_added setup buffers, $fills filler cells, [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"
global_route -end_incremental -allow_congestion
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_final_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$eco_route_args

# Rerouted nets can break antenna rules (in run r28 one net after the
# slice register's move). Diodes need free sites, so the fill leaves and
# returns around each repair, as in the route step's decap pass.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$eco_route_args
  incr rounds
}
utl::info FLW 1114 "ECO final: $rounds antenna repair rounds"
check_placement -verbose
if {[check_antennas]} {
  utl::error FLW 1096 "ECO final: antenna violations after the route"
}
if {![design_is_routed]} {
  utl::error FLW 1097 "ECO final: unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
