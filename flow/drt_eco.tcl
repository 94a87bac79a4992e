# ======================================================================
# drt_eco.tcl  Timing ECO on the routed design, inside the route step
# ======================================================================

# A detailed router that reads a routed database back in a new session
# routes every net again beside its stored wires (r11, and r12b with the
# router's incremental mode: 836,325 violations in the first pass), so
# the last timing misses are mended here, while the router still holds
# its own wires. Only new nets and nets whose pins changed are routed
# again; the others keep their wires.

set eco_block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(EQ_FUNC_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- extraction
# The kit's OpenRCX rules with the cut resistances that sign-off uses
# (20 ohm a cut on Via1 to Via4), and wire capacitance scaled by 1.12 at
# the slow corner and 0.88 at the fast one, as sign-off's SPEF files are.
# Extraction runs on a saved copy in a process of its own, because
# extract_parasitics drops the router's patch wires (r12e lost them and
# failed 8,274 minimum-area rules at sign-off).
proc eco_extract {tag {keep 0}} {
  set dir $::env(RESULTS_DIR)
  set odb $dir/5_2_route_$tag.odb
  if {![file exists $odb]} { write_db $odb }
  set ::env(EQ_ECO_ODB)  $odb
  set ::env(EQ_ECO_SPEF) $dir/$tag.spef
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >& $::env(LOG_DIR)/5_2_route_$tag.log
  eco_read_spef $tag {}
  if {!$keep} { file delete $dir/$tag.spef }
}

# Reads an extraction at both corners, leaving out the nets named in
# exclude, which then get a placement estimate each. Reading a SPEF file
# drops every estimate made before it (flow/eco_replay.tcl), so that a
# net left out and not estimated again would carry no wire at all.
proc eco_read_spef {tag exclude} {
  set dir $::env(RESULTS_DIR)
  set drop [dict create]
  foreach name $exclude { dict set drop [string map {\\ {}} $name] 1 }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $dir/$tag.spef]
    set out [open $dir/${tag}_$corner.spef w]
    set seen 0
    set indices [dict create]
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
      if {!$seen && [regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
        set seen 1
      }
      if {[dict size $drop]} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]
            && [dict exists $drop [string map {\\ {}} $name]]} {
          dict set indices $index 1
        } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
          set skip [expr {[dict exists $indices $index] || [dict exists $drop [string map {\\ {}} $index]]}]
          if {$skip} { incr dropped }
        }
        if {$skip} {
          if {[string match {\*END*} $line]} { set skip 0 }
          continue
        }
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$seen} { error "ECO: no *C_UNIT 1 PF line in $dir/$tag.spef" }
    if {$dropped != [dict size $drop]} {
      utl::warn FLW 1055 "ECO: $dropped of [dict size $drop] nets left out of $tag.spef at $corner"
    }
    read_spef -corner $corner $dir/${tag}_$corner.spef
    file delete $dir/${tag}_$corner.spef
  }
  set estimated 0
  foreach name $exclude {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  if {[llength $exclude]} {
    utl::info FLW 1056 "ECO: $estimated nets left out of $tag.spef given a placement estimate"
  }
}

proc eco_report {tag} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  puts "ECO timing $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

# Placement is made the source of parasitics before the extraction is
# read, so that the routed nets keep their extraction and every net that
# the repairs make or change gets a placement estimate. Without a source
# the resizer took new nets as bare pins (EST-0027): r21 left
# sg13g2_buf_1 buffers on enable nets with loads 1.1 mm apart.
estimate_parasitics -placement
eco_extract pre_eco 1
eco_report before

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

# ---------------------------------------------------------------- repair
# Repair reads the extracted parasitics of every net that it leaves
# alone, and a placement estimate on every net that it makes or changes.
# Buffer removal is left out, since with extracted parasitics it crashed
# (signal 11 in the unbuffer move on r12b).
source flow/routing_layers.tcl
global_route -start_incremental -allow_congestion
set before [eco_snapshot]

# ---------------------------------------------------------------- clock band
# Delay buffers that the routed arrivals show to pad only late registers
# are removed first (clock_band_trim.tcl), so that the repairs below work
# on the clock that sign-off will see.
source flow/clock_band.tcl
source flow/clock_band_trim.tcl
if {![info exists ::env(EQ_CLOCK_BAND_TRIM)] || $::env(EQ_CLOCK_BAND_TRIM) eq "1"} {
  eq_clock_band eco_routed
  eq_clock_band_trim pre_eco
  eq_clock_band eco_trimmed
}
file delete $::env(RESULTS_DIR)/pre_eco.spef

set setup_margin [expr {[info exists ::env(EQ_ECO_SETUP_MARGIN)] ? $::env(EQ_ECO_SETUP_MARGIN) : 0.10}]
set hold_margin  [expr {[info exists ::env(EQ_ECO_HOLD_MARGIN)]  ? $::env(EQ_ECO_HOLD_MARGIN)  : 0.10}]

proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set terms {}
    foreach term [$net getITerms] { lappend terms [[$term getInst] getName]/[[$term getMTerm] getName] }
    foreach term [$net getBTerms] { lappend terms [$term getName] }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# A net is held out of a repair by its dont-touch flag in the database
# and released after it. A net that was dont-touch before stays so.
proc eco_hold {nets} {
  set held {}
  foreach net $nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc eco_release {held} {
  foreach net $held { $net setDoNotTouch 0 }
}

# The resizer counts antenna diodes as loads, whereas sign-off holds the
# fanout limit of Liberty without them. A net over the limit by its diodes
# alone is kept out of the repair: in r21 it split 22 such nets, each
# within the limit by its gates, with sg13g2_buf_1 buffers. The load and
# slew check below still covers these nets.
set report $::env(REPORTS_DIR)/5_route_eco_fanout.rpt
report_check_types -max_fanout -violators > $report
set diode_fanout {}
set in [open $report]
while {[gets $in line] >= 0} {
  if {![string match "*(VIOLATED)*" $line]} { continue }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> name limit fanout]} {
    close $in
    error "ECO: unread line in $report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    close $in
    error "ECO: no pin $name ($report)"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set gates 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr gates }
  }
  if {$gates <= $limit} { lappend diode_fanout $net }
}
close $in
utl::info FLW 995 "ECO: [llength $diode_fanout] nets over the fanout limit by their antenna diodes alone kept out of repair_design"

# Slew and load limits first, on extracted parasitics: r16's route left
# a scan hop of 0.46 pF on a flip-flop output (limit 0.30 pF) and 3.02 ns
# of slew at its far end (limit 2.51 ns), which the global route's repair
# had judged on shorter estimated wires.
set pins_before [eco_net_pins]
set held [eco_hold $diode_fanout]
repair_design -slew_margin 10 -cap_margin 10
eco_release $held

# The nets that repair_design made or changed carry a placement estimate,
# which falls short of the routed wire on this floorplan: on r21's route,
# nets reaching over 300 um had 1.34 times the estimated capacitance in
# the median and 2.1 times at the 90th percentile. They are repaired again
# to the flow's placement margins, with every other net held.
set others {}
set estimated 0
dict for {name terms} [eco_net_pins] {
  set net [$eco_block findNet $name]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    lappend others $net
  } elseif {[$net getSigType] eq "SIGNAL"} {
    incr estimated
  }
}
utl::info FLW 996 "ECO: $estimated nets made or changed by repair_design repaired to SLEW_MARGIN $::env(SLEW_MARGIN) and CAP_MARGIN $::env(CAP_MARGIN) on their estimate"
if {$estimated > 0} {
  set held [eco_hold $others]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  eco_release $held
}

# Nets that repair_design leaves over a slew or load limit: in r18 two
# single-load nets of about 0.6 pF on their routed wires (drivers
# _119459_, a nor2_2 with a 0.30 pF limit, and _156072_, a nand2_2 with
# 0.60 pF) were left as they were, since repair judged them by the
# Steiner length between their pins (about 0.55 mm), not by the routed
# wire. Each such net gets a strong buffer beside its driver, which
# then takes the whole wire (sg13g2_buf_8: 2.4 pF limit).
proc eco_overloaded_nets {} {
  set report $::env(REPORTS_DIR)/5_route_eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set violated 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} { continue }
    incr violated
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      close $in
      error "ECO: unread line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      close $in
      error "ECO: no pin $name ($report)"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
  close $in
  return $nets
}
# The buffer goes in after the driver by insert_buffer, so that the routed
# net keeps its name and is now driven by the buffer, while the driver
# gets a new net of a few microns. Both nets then carry a placement
# estimate, like every net that the ECO changes (a buffer put in by odb
# alone left the estimator out of step, EST-0104 in the timing repair).
set eco_strong 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name sta_net} [eco_overloaded_nets] {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { continue }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_drive -net_name eco_drive_net
  incr eco_strong
}
utl::info FLW 979 "ECO: $eco_strong nets over a slew or load limit after repair given a buffer beside the driver"

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
# shift: rst_n's removal at the synchronizer, with the recovery bound
# held tighter during the round and the shortest sufficient delay cell
# kept (reset_delay.tcl; r25 missed recovery by 0.109 ns)
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports rst_n]
set_max_delay [expr {8.70 - $::env(EQ_ECO_RESET_RECOVERY_MARGIN)}] -ignore_clock_latency -from [get_ports rst_n]
repair_timing -hold -hold_margin $hold_margin
source flow/reset_delay.tcl
set ::eq_reset_removal_margin $hold_margin
eq_reset_delay
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n]
unset_case_analysis [get_ports test_mode]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- input diodes
# Hold repair puts buffers on input ports' nets (16 in r16), which then
# stand without the diode beside the first gate.
source flow/input_diodes.tcl

# ---------------------------------------------------------------- placement of the changes
# A resized slice register (FIRM) may move to the nearest legal site; in
# r16b an upsized u_acs_bwd.metric_q[46] kept its place and overlapped a
# locked neighbour (DPL-0033).
set locked {}
set firm {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
  if {$same && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $firm { $inst setPlacementStatus FIRM }
source flow/input_diodes_fix.tcl
check_placement -verbose

# ---------------------------------------------------------------- nets to route again
set after [eco_snapshot]
set touched {}
set added 0
set changed 0
set removed 0
dict for {name info} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net [lindex $info 2] { dict set touched $net 1 }
  }
}
dict for {name info} $after {
  if {![dict exists $before $name]} {
    incr added
    foreach net [lindex $info 2] { dict set touched $net 1 }
  } elseif {[lrange [dict get $before $name] 0 1] ne [lrange $info 0 1]
      || [lsort [lindex [dict get $before $name] 2]] ne [lsort [lindex $info 2]]} {
    incr changed
    foreach net [lindex $info 2] { dict set touched $net 1 }
    foreach net [lindex [dict get $before $name] 2] { dict set touched $net 1 }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$eco_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 970 "ECO: $added cells added, $removed removed, $changed changed or moved; [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---------------------------------------------------------------- route and antennas
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$eco_route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$eco_route_args
  incr rounds
}

# ---------------------------------------------------------------- decoupling cells
source flow/decap_fill.tcl

# ---------------------------------------------------------------- timing after the ECO
eco_extract post_eco
eco_report after
file delete $::env(RESULTS_DIR)/5_2_route_post_eco.odb
