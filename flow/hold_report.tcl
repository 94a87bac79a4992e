# ======================================================================
# hold_report.tcl  Hold-repair cells by path class
# ======================================================================
# Hold cells are the instances that repair_timing -hold names hold<N>
# and every delay cell (sg13g2_dlygate*) whatever its name. Each one is
# traced forward through buffers, delay cells and logic to the first
# register, clock-gate, macro or port pins (its endpoints), and back
# the same way to register, macro or port outputs (its starts). Tie
# cells are not starts. The first rule that matches names the class:
#
#   scan hop        an endpoint is the SCD pin of a scan register
#                   (sg13g2_sdf*) or a scan_out port
#   BIST interface  an endpoint is a test input of an SRAM macro
#                   (A_BIST_*), or a start is an SRAM output and an
#                   endpoint a register of the memory test collar
#                   around it (in the SRAM wrapper, beside u_macro)
#   SRAM interface  an endpoint is an input of an SRAM macro
#                   (RM_IHPSG13_*), or a start is one of its outputs
#   centroid copy   an endpoint is the D pin of a centroid register
#                   (u_bmu_fwd.centroids[N], u_bmu_bwd.centroids[N])
#   other           anything else, scan enable and reset pins too
#
# Each endpoint gets the class of its own rule, and an SRAM start turns
# the collar endpoints of its cell into BIST interface ones and its
# other endpoints into SRAM interface ones. A cell with endpoints of
# several classes is counted once, in the first, and the mixes are
# summed below the table. Scan chains are taken from the SCD
# connections in the database.

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/mummichog_eq/base"}]
if {[info exists ::env(HOLD_ODB)]} {
  read_db $::env(HOLD_ODB)
} elseif {[ord::get_db_block] eq "NULL"} {
  read_db $results/6_final.odb
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- cell kinds
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} $name]} { return register }
  if {[regexp {^sg13g2_(tie|antenna|fill|decap)} $name]} { return passive }
  return logic
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

# ---------------------------------------------------------------- cones
# Endpoints as instance/pin or port:name, starts likewise
proc forward_ends {net} {
  set ends {}
  set seen [dict create]
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends "port:[$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      switch [cell_kind [$inst getMaster]] {
        passive { continue }
        logic {
          if {[dict exists $seen [$inst getId]]} { continue }
          dict set seen [$inst getId] 1
          foreach out [signal_terms $inst out] {
            if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        }
        default { lappend ends "[$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  return [lsort -unique $ends]
}

proc backward_starts {net} {
  set starts {}
  set seen [dict create]
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend starts "port:[$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      switch [cell_kind [$inst getMaster]] {
        passive { continue }
        logic {
          if {[dict exists $seen [$inst getId]]} { continue }
          dict set seen [$inst getId] 1
          foreach in [signal_terms $inst in] {
            if {[$in getNet] ne "NULL"} { lappend queue [$in getNet] }
          }
        }
        default { lappend starts "[$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  return [lsort -unique $starts]
}

# ---------------------------------------------------------------- classes
# Collar registers: every register of an SRAM wrapper (the macro's own
# pins are classed before this is asked)
proc collar_register {end} {
  return [regexp {^(u_buf[.]u_bank_[ab][0-2]|u_cstore[.]u_sram)[.]} $end]
}

proc end_class {block end} {
  if {[regexp {^port:scan_out} $end]} { return "scan hop" }
  if {![regexp {^(.*)/([^/]+)$} $end -> name pin]} { return other }
  set master [[$block findInst $name] getMaster]
  set master_name [$master getName]
  if {$pin eq "SCD" && [string match sg13g2_sdf* $master_name]} { return "scan hop" }
  if {[$master isBlock] && [string match RM_IHPSG13_* $master_name]} {
    return [expr {[string match A_BIST_* $pin] ? "BIST interface" : "SRAM interface"}]
  }
  if {$pin eq "D" && [regexp {^u_bmu_(fwd|bwd)[.]centroids\\?\[[0-9]+\\?\]} $name]} { return "centroid copy" }
  return other
}

proc matched_classes {block starts ends} {
  set from_sram 0
  foreach start $starts {
    if {[regexp {^(.*)/([^/]+)$} $start -> name pin]} {
      set master [[$block findInst $name] getMaster]
      if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} { set from_sram 1 }
    }
  }
  set classes {}
  foreach end $ends {
    set class [end_class $block $end]
    if {$from_sram && $class eq "other"} {
      set class [expr {[collar_register $end] ? "BIST interface" : "SRAM interface"}]
    }
    lappend classes $class
  }
  return [lsort -unique $classes]
}

set class_order {"scan hop" "BIST interface" "SRAM interface" "centroid copy" "other"}

# ---------------------------------------------------------------- hold cells
set hold_cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* $master_name]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  utl::error FLW 1021 "hold report: no hold cells (hold<N> or sg13g2_dlygate*) in [$block getName]"
}

# ---------------------------------------------------------------- trace
set count [dict create]
set multiple [dict create]
set rows {}
foreach inst $hold_cells {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set column [expr {[string match sg13g2_dlygate* $master] ? "delay" : "buffer"}]

  set inputs  [signal_terms $inst in]
  set outputs [signal_terms $inst out]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    utl::error FLW 1022 "hold report: $name ($master) is not a one-input, one-output cell"
  }
  set in_net  [[lindex $inputs 0] getNet]
  set out_net [[lindex $outputs 0] getNet]
  if {$out_net eq "NULL"} {
    utl::error FLW 1023 "hold report: output of $name ($master) is not connected"
  }
  if {$in_net eq "NULL"} {
    utl::error FLW 1024 "hold report: input of $name ($master) is not connected"
  }

  set ends [forward_ends $out_net]
  if {![llength $ends]} {
    utl::error FLW 1025 "hold report: $name ($master) reaches no register, macro or port through net [$out_net getName]"
  }
  set starts [backward_starts $in_net]
  if {![llength $starts]} {
    utl::error FLW 1026 "hold report: $name ($master) is driven from no register, macro or port through net [$in_net getName]"
  }

  set classes [matched_classes $block $starts $ends]
  foreach class $class_order {
    if {$class in $classes} { break }
  }
  dict incr count "$class,$column"
  if {[llength $classes] > 1} {
    set mix {}
    foreach item $class_order {
      if {$item in $classes} { lappend mix $item }
    }
    dict incr multiple [join $mix " + "]
  }
  lappend rows [list $name $master $class [join $classes ,] [llength $starts] [llength $ends] \
                     [join [lrange $starts 0 3] " "] [join [lrange $ends 0 3] " "]]
}

# ---------------------------------------------------------------- table
proc count_of {count key} {
  return [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
}

puts [format "HOLD-REPAIR %-16s %12s %12s %8s" class "delay cells" "hold buffers" total]
set delay_total 0
set buffer_total 0
foreach class $class_order {
  set delays  [count_of $count "$class,delay"]
  set buffers [count_of $count "$class,buffer"]
  incr delay_total $delays
  incr buffer_total $buffers
  puts [format "HOLD-REPAIR %-16s %12d %12d %8d" $class $delays $buffers [expr {$delays + $buffers}]]
}
puts [format "HOLD-REPAIR %-16s %12d %12d %8d" total $delay_total $buffer_total [expr {$delay_total + $buffer_total}]]
dict for {classes cells} $multiple {
  puts "HOLD-REPAIR more than one class: $classes  $cells cells"
}

if {[info exists ::env(HOLD_REPORT_TSV)]} {
  set file [open $::env(HOLD_REPORT_TSV) w]
  puts $file [join {instance master class matched starts endpoints first_starts first_endpoints} "\t"]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}
