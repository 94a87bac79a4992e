# ======================================================================
# eco.tcl  Timing and clock ECO on the routed database
# ======================================================================
# Reads the routed and filled database of the base flow (ECO_IN_ODB),
# extracts it with the kit's OpenRCX rules at the corners' capacitance
# scales, mends what extraction shows, routes the changed nets again and
# writes 6_1_fill.odb/.sdc into ECO_OUT_DIR, from which the flow's
# final report and GDS steps make the ECO variant's 6_final.
#
#   1. far clock sinks behind buffers of their own (clock_leaves.tcl),
#   2. slew and load repair with the test pins free,
#   3. setup repair with func held, hold repair with the test pins free,
#      and hold in shift mode (as in cts_repair.tcl),
#   4. detailed placement of new and resized cells only,
#   5. every net whose pins changed or moved loses its wires and is
#      routed again (incremental global route, then detailed route),
#      antennas repaired, fill placed again.

set in_odb   $::env(ECO_IN_ODB)
set out_dir  $::env(ECO_OUT_DIR)
set kit      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(SRAM_LIB_DIR)
file mkdir $out_dir

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach m {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/${m}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/${m}_fast_1p32V_m55C.lib
}
read_db $in_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ::clock_tree_built 1
read_sdc $::env(EQ_FUNC_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
source flow/rc_signoff.tcl
# the platform's list: clock gates, the hold cell and one flop
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc eco_report {tag} {
  puts "ECO timing $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ---------------------------------------------------------------- extraction
# The kit's OpenRCX rules with 20 ohm a cut on Via1 to Via4 (22 on Cont,
# 4 and 2.2 on the top vias), the cut resistances that sign-off uses; the
# technology's own values are put back before the database is written.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cut_saved {}
dict for {layer ohms} $cut_ohms {
  set l [$tech findLayer $layer]
  lappend cut_saved $layer [$l getResistance]
  $l setResistance $ohms
}
proc eco_extract {tag} {
  global out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out_dir/$tag.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $out_dir/$tag.spef]
    set out [open $out_dir/${tag}_$corner.spef w]
    set seen 0
    while {[gets $in line] >= 0} {
      if {!$seen && [regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
        set seen 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$seen} { error "ECO: no *C_UNIT 1 PF line in $out_dir/$tag.spef" }
    read_spef -corner $corner $out_dir/${tag}_$corner.spef
  }
}
eco_extract eco_in

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
eco_report before
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ---------------------------------------------------------------- snapshot
proc eco_snapshot {} {
  set snap {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
    }
    dict set snap [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $snap
}

# ---------------------------------------------------------------- edits on the extracted design
# Repair reads the extracted parasitics. Mixing them with global-route
# estimates stopped repair_design with EST-0104 (inconsistent parasitics
# state) on r10, so the global route is made after the edits (below).
remove_fillers
set before [eco_snapshot]

# ---------------------------------------------------------------- clock leaves
set ::eq_leaf_span 250.0
set ::eq_leaf_diameter 70.0
set ::eq_leaf_reach 60.0
set ::eq_trunk_reach 250.0
source flow/clock_leaves.tcl

# ---------------------------------------------------------------- repair
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports rst_n]
repair_timing -hold -hold_margin 0.03
unset_case_analysis [get_ports test_mode]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- placement of the changes
set after_repair [eco_snapshot]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---------------------------------------------------------------- nets to route again
set after [eco_snapshot]
set touched {}
dict for {name info} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $info 0 1]
      || [lsort [lindex [dict get $before $name] 2]] ne [lsort [lindex $info 2]]} {
    foreach net [lindex $info 2] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 2] { dict set touched $net 1 }
    }
  }
}
dict for {name info} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $info 2] { dict set touched $net 1 }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
# The detailed router does not read back its own wires to the SRAM pins
# and the ports, which end off the track grid: on r10 it stopped with
# DRT-1010 (non-orthogonal wire) on such nets. They are routed again too.
set pin_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} { continue }
  set edge [expr {[llength [$net getBTerms]] > 0}]
  if {!$edge} {
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} { set edge 1; break }
    }
  }
  if {$edge} {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
    incr pin_nets
  }
}
utl::info FLW 972 "ECO: $pin_nets nets on SRAM pins or ports to be routed again"

# Any other wire with a diagonal step is removed too, since the detailed
# router rejects it.
proc eco_diagonal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} { return 0 }
    if {$op <= 3} { set last {}; continue }
    if {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      set last $point
    }
  }
}
set diagonal 0
foreach net [$block getNets] {
  if {[eco_diagonal $net]} {
    utl::info FLW 971 "ECO: diagonal wire on [$net getName] ([expr {[dict exists $touched [$net getName]] ? {touched} : {untouched}}]) removed"
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
    incr diagonal
  }
}
utl::info FLW 970 "ECO: [dict size $touched] nets touched, $destroyed wires removed, $diagonal diagonal wires removed"

# ---------------------------------------------------------------- global route
# The detailed router takes up every net whose guides disagree with its
# wires (717,961 violations in its first pass on r10 after a new global
# route of all nets), and routes through the wires of nets that have no
# guides (721,321 with those guides dropped). So the flow's own guides of
# every unchanged net are kept: they are saved, a global route of all nets
# gives the changed nets new guides, and the saved ones are put back.
set saved_guides {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} { lappend saved_guides $net $guides }
}
source flow/routing_layers.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/eco_congestion.rpt
set restored 0
foreach {net guides} $saved_guides {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::Rect x {*}$box] $congested]
    if {$to_term} { $new setIsConnectedToTerm 1 }
  }
  incr restored
}
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
utl::info FLW 973 "ECO: guides of $restored unchanged nets kept; $unguided nets to route have no guide"

# A detailed route in a new session does not take up the wires that it
# reads from the database: on r10 and r11 its first pass routed the nets
# again beside their old wires (over 200,000 shorts and spacing misses).
# Every signal wire is therefore removed, and the detailed route runs on
# the kept and the new guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 974 "ECO: wires of $cleared nets removed for the detailed route"
write_db $out_dir/eco_pre_route.odb

# ---------------------------------------------------------------- detailed route
set drt_args [list -output_drc $out_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$drt_args
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $out_dir/eco_antennas.log
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- timing after the ECO
eco_extract eco_out
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
eco_report after

dict for {layer ohms} $cut_saved { [$tech findLayer $layer] setResistance $ohms }
foreach f {eco_in eco_in_slow eco_in_fast eco_out eco_out_slow eco_out_fast} {
  file delete $out_dir/$f.spef
}
file delete $out_dir/eco_pre_route.odb
write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
file copy -force $out_dir/6_1_fill.sdc $out_dir/6_final.sdc
