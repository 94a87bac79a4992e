# ======================================================================
# scan_map_check.tcl  Hand-off scan map against the hand-off netlist
# ======================================================================
# Run by check_views.tcl. Prints one PASS or FAIL line.

set memories {u_buf.u_bank_a0 u_buf.u_bank_a1 u_buf.u_bank_a2 u_buf.u_bank_b0 u_buf.u_bank_b1 u_buf.u_bank_b2 u_cstore.u_sram}
set chain_count 8

proc verdict {passed detail} {
  puts [format "%-6s%-30s%s" [expr {$passed ? "PASS" : "FAIL"}] scan_flags $detail]
  exit [expr {$passed ? 0 : 1}]
}

proc read_rows {path columns} {
  if {![file exists $path] || [file size $path] == 0} {
    verdict 0 "cannot run: $path not found"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne [join $columns "\t"]} {
    verdict 0 "cannot run: $path does not begin with the header [join $columns {, }]"
  }
  return [lmap line [lrange $lines 1 end] {split $line "\t"}]
}

# ---------------------------------------------------------------- scan map
set chain_rows [read_rows $::env(VIEWS_SCAN_CHAINS) {chain position instance}]
set flag_rows  [read_rows $::env(VIEWS_SCAN_FLAGS) {flag memory instance chain position unload_shift}]

set mapped [dict create]
set lengths [dict create]
foreach row $chain_rows {
  lassign $row chain position instance
  dict set mapped [regsub -all {\\(.)} $instance {\1}] [list $chain $position]
  dict incr lengths $chain
}

# ---------------------------------------------------------------- chains in the netlist
# Scan inputs (SCD) of scan registers, and inputs of the buffers and
# delay cells that a hop may pass through, by the net that drives them
set handle [open $::env(VIEWS_NETLIST)]
set text [read $handle]
close $handle
set scan_loads [dict create]
set buffer_loads [dict create]
set outputs [dict create]
set identifier {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_(?:sdf\w*|buf_\w+|dlygate\w+))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  set name [string trimleft $name "\\"]
  set pins [dict create]
  foreach {all pin net} [regexp -all -inline "\\.(\\w+)\\s*\\(\\s*($identifier)\\s*\\)" $body] {
    dict set pins $pin [string trimleft $net "\\"]
  }
  if {[string match sg13g2_sdf* $master]} {
    if {[dict exists $pins SCD]} {
      dict lappend scan_loads [dict get $pins SCD] $name
    }
    if {[dict exists $pins Q]} {
      dict set outputs $name [dict get $pins Q]
    }
  } elseif {[dict exists $pins A] && [dict exists $pins X]} {
    dict lappend buffer_loads [dict get $pins A] [dict get $pins X]
  }
}
if {![dict size $scan_loads]} {
  verdict 0 "cannot run: no scan register in $::env(VIEWS_NETLIST)"
}

# The scan registers reached from a net, through buffers and delay cells
proc next_registers {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict exists $::scan_loads $net]} {
      lappend found {*}[dict get $::scan_loads $net]
    }
    if {[dict exists $::buffer_loads $net]} {
      lappend pending {*}[dict get $::buffer_loads $net]
    }
  }
  return $found
}

set traced [dict create]
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set position 0
  while {1} {
    set registers [next_registers $net]
    if {![llength $registers]} break
    if {[llength $registers] > 1} {
      lappend problems "chain $chain forks after $position registers"
      break
    }
    set register [lindex $registers 0]
    if {[dict exists $traced $register]} {
      lappend problems "chain $chain loops at $register"
      break
    }
    dict set traced $register [list $chain $position]
    incr position
    if {![dict exists $outputs $register]} {
      lappend problems "chain $chain breaks at $register"
      break
    }
    set net [dict get $outputs $register]
  }
}

# every register of the chain map where the netlist has it
set misplaced {}
dict for {name place} $mapped {
  if {![dict exists $traced $name] || [dict get $traced $name] ne $place} {
    lappend misplaced $name
  }
}
if {[llength $misplaced] || [dict size $traced] != [dict size $mapped]} {
  lappend problems "chain map against the netlist: [llength $misplaced] of [dict size $mapped] registers misplaced, [dict size $traced] traced"
}

# ---------------------------------------------------------------- flags
set listed {}
set summary {}
foreach row $flag_rows {
  lassign $row flag memory instance chain position unload_shift
  set name [regsub -all {\\(.)} $instance {\1}]
  lappend listed $memory
  if {[lindex $memories $flag] ne $memory} {
    lappend problems "flag $flag is $memory, [lindex $memories $flag] in the sequencer's order"
  }
  if {![string match "$memory.fail_q*" $name]} {
    lappend problems "$name is not the fail flag of $memory"
  }
  if {![dict exists $mapped $name]} {
    lappend problems "$name not in the scan chain map"
  } elseif {[dict get $mapped $name] ne [list $chain $position]} {
    lappend problems "$name at [dict get $mapped $name] in the chain map, $chain $position in the flag map"
  }
  if {![dict exists $traced $name]} {
    lappend problems "$name on no chain of the netlist"
  } elseif {[dict get $traced $name] ne [list $chain $position]} {
    lappend problems "$name at chain [lindex [dict get $traced $name] 0] position [lindex [dict get $traced $name] 1] in the netlist, $chain $position in the map"
  }
  if {![dict exists $lengths $chain] || $unload_shift != [dict get $lengths $chain] - 1 - $position} {
    lappend problems "$name unload shift $unload_shift does not match its chain's length"
  }
  lappend summary "[lindex [split $memory .] end] $chain/$position"
}
if {[lsort $listed] ne [lsort $memories]} {
  lappend problems "the flag map names [lsort $listed]"
}

verdict [expr {![llength $problems]}] \
  [format "%d fail flags, chain/position as traced in %s (%d scan registers): %s%s" [llength $flag_rows] \
    [file tail $::env(VIEWS_NETLIST)] [dict size $traced] [join $summary {, }] [expr {[llength $problems] ? "; [llength $problems] wrong: [join [lrange $problems 0 3] {, }]" : ""}]]
