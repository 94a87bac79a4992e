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
if {![llength $change]} {
  utl::info FLW 1092 "ECO final: [llength $cells] delay cells on rst_n to the synchronizer, all $target; nothing to change"
  exit
}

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
global_connect
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1095 "ECO final: [llength $change] cells changed, $fills filler cells, [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] {, }]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_final_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
if {[check_antennas]} {
  utl::error FLW 1096 "ECO final: antenna violations after the route"
}
if {![design_is_routed]} {
  utl::error FLW 1097 "ECO final: unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
