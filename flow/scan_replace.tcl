# ======================================================================
# scan_replace.tcl  Swap every register for its scan twin
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# The reset synchronizer stages stay plain and never join a chain
set excluded {u_reset_sync.*}

# ---------------------------------------------------------------- scan enable net
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# ---------------------------------------------------------------- replacement
set replaced 0
set kept     {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $old_master]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  # dbInst::swapMaster needs equal pin lists, so the twin is a new instance
  set new_master [$db findMaster [dict get $scan_twin $old_master]]
  $inst rename "${name}.unscanned"
  set twin [odb::dbInst_create $block $new_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_enable_net
  incr replaced
}

# ---------------------------------------------------------------- leftovers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![regexp {^sg13g2_(sdf|s?lgcp)} [$master getName]]
      && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::warn FLW 904 "[$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 902 "Scan replacement: $replaced registers, kept [llength $kept]: $kept"
if {$replaced == 0} {
  utl::error FLW 903 "no register was scan replaced"
}
