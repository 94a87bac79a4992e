# ======================================================================
# check_views.tcl  Hand-off views against the routed block
# ======================================================================
# Run by make check-views in tclsh. Prints one PASS or FAIL line per
# item and exits 1 on any failure or on anything it cannot read.

set handoff  $::env(HANDOFF_DIR)
set views    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$handoff/views"}]
set netlists [expr {[info exists ::env(NETLIST_DIR)] ? $::env(NETLIST_DIR) : $handoff}]
set odb      $::env(HANDOFF_ODB)
set corners  $::env(VIEWS_CORNERS)
set threads  [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 3}]
set work     $handoff/work/check
file mkdir $work

# Model against layout, in ps. The model is written from the same
# database, parasitics and input slew. Its setup and hold figures are
# single values, so only rounding (10 fs in the file) separates them
# from the layout: 2 ps. Clock-to-output is a table over seven loads,
# and the load includes the port's own net (0.5 pF on the status
# outputs), which puts the point between entries 0.29 pF apart, where
# linear interpolation of the wire's delay errs by up to 22 ps on r12f.
# 25 ps is under 0.3% of the period.
set tolerance(input)  2.0
set tolerance(output) 25.0
set slew   0.10
set load   0.025
set period 8.70

set failures 0
proc verdict {item passed detail} {
  puts [format "%-6s%-30s%s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  flush stdout
  if {!$passed} {
    incr ::failures
  }
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

# ---------------------------------------------------------------- inputs
set netlist    $netlists/mummichog_eq.v
set netlist_pg $netlists/mummichog_eq_pg.v
foreach file [list $odb $netlist $netlist_pg $views/mummichog_eq.lef] {
  if {![file exists $file] || [file size $file] == 0} {
    verdict inputs 0 "$file not found"
    exit 1
  }
}

# ---------------------------------------------------------------- top for the model
# Same ports as the block, one instance of the Liberty cell
set declarations {}
set ports {}
set connections {}
set in_module 0
foreach line [read_lines $netlist] {
  if {[regexp {^module mummichog_eq\M} $line]} {
    set in_module 1
    continue
  }
  if {!$in_module} continue
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend ports $name
    lappend connections ".$name\($name\)"
    continue
  }
  if {[regexp {^\s*(wire|sg13g2_|RM_|endmodule)} $line]} break
}
if {![llength $ports]} {
  verdict inputs 0 "$netlist: no ports of module mummichog_eq"
  exit 1
}
set top $work/views_top.v
set handle [open $top w]
puts $handle "module views_top ([join $ports {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  mummichog_eq u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# ---------------------------------------------------------------- port timing
proc run_tool {log args} {
  if {[catch {exec {*}$args > $log 2>@1} message]} {
    return "[lindex $args 0] failed, see $log"
  }
  return ""
}

proc read_figures {path} {
  set figures {}
  foreach line [read_lines $path] {
    set fields [split $line "\t"]
    if {[llength $fields] != 4 || [lindex $fields 1] ni {input output} || [lindex $fields 2] ni {max min}
        || ([lindex $fields 3] ne "none" && ![string is double -strict [lindex $fields 3]])} {
      error "$path: line not understood: $line"
    }
    lassign $fields port direction side value
    dict set figures [list $port $side] [list $direction $value]
  }
  if {![dict size $figures]} {
    error "$path: no figures"
  }
  return $figures
}

set ::env(VIEWS_PERIOD) $period
set ::env(VIEWS_SLEW)   $slew
set ::env(VIEWS_LOAD)   $load
set ::env(VIEWS_ODB)    $odb
set ::env(VIEWS_TOP)    $top

foreach {corner libs} $corners {
  set model $views/mummichog_eq_$corner.lib
  set spef  $handoff/mummichog_eq_$corner.spef
  set items [list "$corner setup" "$corner hold" "$corner output late" "$corner output early"]
  set missing [lmap file [concat $libs [list $model $spef]] {expr {[file exists $file] && [file size $file] ? [continue] : $file}}]
  if {[llength $missing]} {
    foreach item $items {
      verdict $item 0 "cannot run: [join $missing {, }] not found"
    }
    continue
  }

  set ::env(VIEWS_LIBS)  $libs
  set ::env(VIEWS_SPEF)  $spef
  set ::env(VIEWS_MODEL) $model
  set ::env(VIEWS_ROLE)  layout
  set ::env(VIEWS_OUT)   $work/layout_$corner.tsv
  file delete $::env(VIEWS_OUT)
  set error [run_tool $work/layout_$corner.log openroad -no_init -no_splash -threads $threads -exit flow/handoff/port_timing.tcl]
  if {$error eq ""} {
    set ::env(VIEWS_ROLE) model
    set ::env(VIEWS_OUT)  $work/model_$corner.tsv
    file delete $::env(VIEWS_OUT)
    set error [run_tool $work/model_$corner.log sta -no_init -no_splash -exit flow/handoff/port_timing.tcl]
  }
  if {$error eq "" && [catch {
    set layout [read_figures $work/layout_$corner.tsv]
    set modelled [read_figures $work/model_$corner.tsv]
  } message]} {
    set error $message
  }
  if {$error ne ""} {
    foreach item $items {
      verdict $item 0 "cannot run: $error"
    }
    continue
  }

  # One item for each kind of figure, judged over every port
  foreach item $items direction {input input output output} side {max min max min} {
    set count 0
    set worst 0.0
    set worst_port ""
    set problems {}
    dict for {key entry} $layout {
      lassign $key port key_side
      lassign $entry port_direction value
      if {$port_direction ne $direction || $key_side ne $side} continue
      if {![dict exists $modelled $key]} {
        lappend problems "$port not in the model's top"
        continue
      }
      set other [lindex [dict get $modelled $key] 1]
      if {$value eq "none" && $other eq "none"} continue
      if {$value eq "none" || $other eq "none"} {
        lappend problems "$port: layout $value, model $other"
        continue
      }
      incr count
      set difference [expr {1000.0 * ($other - $value)}]
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_port [format "%s (layout %.3f, model %.3f ns)" $port $value $other]
      }
      if {abs($difference) > $tolerance($direction)} {
        lappend problems [format "%s %+.1f ps" $port $difference]
      }
    }
    verdict $item [expr {![llength $problems] && $count > 0}] \
      [format "%d ports, worst %+.1f ps at %s, tolerance %.0f ps%s" $count $worst $worst_port $tolerance($direction) \
        [expr {[llength $problems] ? "; [llength $problems] over: [join [lrange $problems 0 4] {, }]" : ""}]]
  }
}

# ---------------------------------------------------------------- layout checks
# Each prints its own PASS and FAIL lines
proc run_check {name script count} {
  set log $::work/${name}_check.log
  set status [catch {exec openroad -no_init -no_splash -threads $::threads -exit $script > $log 2>@1}]
  set lines [lsearch -all -inline -regexp [read_lines $log] {^(PASS|FAIL)  }]
  set failed 0
  foreach line $lines {
    puts $line
    if {[string match FAIL* $line]} {
      incr failed
    }
  }
  incr ::failures $failed
  if {[llength $lines] < $count} {
    verdict $name 0 "cannot run: [llength $lines] of $count items printed, see $log"
  } elseif {$status && !$failed} {
    verdict $name 0 "cannot run: the $name check ended with an error, see $log"
  }
}

set ::env(VIEWS_LEF) $views/mummichog_eq.lef
run_check lef flow/handoff/lef_check.tcl 7

# Instances and masters against the database's cells with a device
set ::env(VIEWS_NETLIST)    $netlist
set ::env(VIEWS_NETLIST_PG) $netlist_pg
set ::env(VIEWS_WORK)       $work
run_check netlist flow/handoff/netlist_check.tcl 2

# Chain and position of each memory test fail flag, as the hand-off scan
# map gives them, against the chains traced in the netlist
set ::env(VIEWS_SCAN_CHAINS) $handoff/scan_chains.tsv
set ::env(VIEWS_SCAN_FLAGS)  [expr {[info exists ::env(SCAN_FLAGS_FILE)] ? $::env(SCAN_FLAGS_FILE) : "$handoff/scan_flags.tsv"}]
run_check scan_flags flow/handoff/scan_map_check.tcl 1

puts [expr {$failures ? "CHECK FAILED: $failures items" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
