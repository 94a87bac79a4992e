# ======================================================================
# sram_clock.tcl  SRAM clock branches, ahead of their registers
# ======================================================================

# Each SRAM's clock pins (A_CLK and A_BIST_CLK), left off the tree by
# sram_clock_off.tcl, get a branch of their own from a root buffer beside
# the clock port: one net for both pins at the end of a chain of
# buffers along the way to the pin, lengthened or shortened until the
# clock arrives $::eq_sram_clock_lead ns ahead of the mean clock arrival
# of the registers that launch into the SRAM and capture its read data
# (slow corner, placement parasitics), and as far ahead of the earliest
# register of the SRAM's memory-test collar where that is earlier. The
# lead stands in for most of the SRAM input hold time (0.85 to 1.05 ns at the slow corner), so that
# those inputs need few delay cells, and it is added to every read path.
# The write paths give it up, and had over 4 ns to spare.

if {![info exists ::eq_sram_clock_lead]} { set ::eq_sram_clock_lead 0.80 }
set ::eq_sram_clock_step      200.0
set ::eq_sram_clock_tolerance 0.06

namespace eval ::eq_sram_clock {
  variable block  [ord::get_db_block]
  variable dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  variable master [[ord::get_db] findMaster sg13g2_buf_8]
  variable count  0
  variable obstacles {}
  variable walls {}

  # macros and hard placement blockages, in um, 3 um wider all round
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] / $dbu - 3}] [expr {[$box yMin] / $dbu - 3}] \
                              [expr {[$box xMax] / $dbu + 3}] [expr {[$box yMax] / $dbu + 3}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set wall [list [expr {[$box xMin] / $dbu - 3}] [expr {[$box yMin] / $dbu - 3}] \
                   [expr {[$box xMax] / $dbu + 3}] [expr {[$box yMax] / $dbu + 3}]]
    lappend obstacles $wall
    # the keep-out (the only hard blockage wider than 100 um) is also
    # a wall that no branch may cross: its layers are closed to routing
    if {[lindex $wall 2] - [lindex $wall 0] > 100} {
      lappend walls $wall
    }
  }

  # does the straight segment cross a wall? (sampled every 1 um)
  proc crosses {x0 y0 x1 y1} {
    variable walls
    set n [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0))))}]
    foreach box $walls {
      lassign $box bx0 by0 bx1 by1
      for {set i 0} {$i <= $n} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($n)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($n)}]
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          return 1
        }
      }
    }
    return 0
  }

  # way points from (x0, y0) to (x1, y1): none if the straight line is
  # clear, else the wall corner (2 um further out) that gives the
  # shortest path of two clear legs
  proc way {x0 y0 x1 y1} {
    variable walls
    if {![crosses $x0 $y0 $x1 $y1]} {
      return {}
    }
    set best {}
    foreach box $walls {
      lassign $box bx0 by0 bx1 by1
      foreach corner [list [list [expr {$bx0 - 2}] [expr {$by0 - 2}]] [list [expr {$bx1 + 2}] [expr {$by0 - 2}]] \
                           [list [expr {$bx0 - 2}] [expr {$by1 + 2}]] [list [expr {$bx1 + 2}] [expr {$by1 + 2}]]] {
        lassign $corner cx cy
        if {[crosses $x0 $y0 $cx $cy] || [crosses $cx $cy $x1 $y1]} {
          continue
        }
        set length [expr {abs($cx - $x0) + abs($cy - $y0) + abs($x1 - $cx) + abs($y1 - $cy)}]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $cx $cy]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 974 "No clear way round the keep-out from ($x0, $y0) to ($x1, $y1)"
    }
    return [list [lrange $best 1 2]]
  }

  # a point moved out of any obstacle, to its nearest edge
  proc clear {x y} {
    variable obstacles
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
  }

  # a new buffer at a point in um
  proc buffer {x y} {
    variable block
    variable dbu
    variable master
    variable count
    lassign [clear $x $y] x y
    set inst [odb::dbInst_create $block $master sramclk_$count]
    set net [odb::dbNet_create $block sramclk_${count}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    incr count
    return $inst
  }

  proc output_net {inst} {
    [$inst findITerm X] getNet
  }

  # both clock pins of an SRAM move together
  proc connect_pins {pins net} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
  }

  proc location {iterm} {
    variable dbu
    lassign [$iterm getAvgXY] ok x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }

  proc arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
  }

  proc path_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
  }

  # buffers of a chain at equal steps along the way, the last at its end
  proc spread {chain points} {
    variable dbu
    variable master
    set total [path_length $points]
    set count [llength $chain]
    for {set i 1} {$i <= $count} {incr i} {
      set left [expr {$total * $i / $count}]
      for {set leg 1} {$leg < [llength $points]} {incr leg} {
        lassign [lindex $points [expr {$leg - 1}]] x0 y0
        lassign [lindex $points $leg] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$left <= $length || $leg == [llength $points] - 1} { break }
        set left [expr {$left - $length}]
      }
      set fraction [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
      lassign [clear [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] x y
      [lindex $chain [expr {$i - 1}]] setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                                                  [expr {round($y * $dbu - [$master getHeight] / 2)}]
    }
  }

  proc mean {values} {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    expr {$sum / [llength $values]}
  }
}

# ---------------------------------------------------------------- root beside the clock port
set eq_block [ord::get_db_block]
set eq_clock_port [$eq_block findBTerm clk]
set eq_clock_net  [$eq_clock_port getNet]
set eq_core [$eq_block getCoreArea]
set eq_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eq_port_box [$eq_clock_port getBBox]
set eq_root_x [expr {([$eq_port_box xMin] + [$eq_port_box xMax]) / 2.0 / $eq_dbu}]
set eq_root_y [expr {[$eq_core yMax] / double($eq_dbu) - 10.0}]
set eq_root [::eq_sram_clock::buffer $eq_root_x $eq_root_y]
[$eq_root findITerm A] connect $eq_clock_net

# ---------------------------------------------------------------- one branch for each SRAM
set eq_srams {}
foreach inst [$eq_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_free [expr {[[$inst findITerm A_CLK] getNet] eq "NULL"}]
  set bist_free  [expr {[[$inst findITerm A_BIST_CLK] getNet] eq "NULL"}]
  if {$clock_free != $bist_free} {
    utl::error FLW 991 "[$inst getName]: only one of A_CLK and A_BIST_CLK is off the tree"
  }
  if {$clock_free} {
    lappend eq_srams $inst
  }
}
estimate_parasitics -placement
foreach sram $eq_srams {
  set name [$sram getName]
  set clock_pin [$sram findITerm A_CLK]
  set clock_pins [list $clock_pin [$sram findITerm A_BIST_CLK]]

  # registers that talk to the SRAM
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins $name/A_DOUT*]
  set registers {}
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock ne ""} {
      lappend registers [get_full_name $clock]
    }
  }
  if {![llength $registers]} {
    utl::error FLW 972 "$name: no register found at its inputs or outputs"
  }
  set arrivals [lmap pin $registers { ::eq_sram_clock::arrival $pin }]
  set target [expr {[::eq_sram_clock::mean $arrivals] - $::eq_sram_clock_lead}]
  # The collar's registers (the wrapper's own, beside the macro, on the
  # collar's clock gate) take the read data through the 8-bit compare.
  # In r25 the tree clocked them 0.2 to 0.5 ns before the mean of all
  # registers, so the lead over them was 0.12 to 0.45 ns and the compare
  # missed setup by 0.053 ns. The lead is kept over the earliest of them.
  set wrapper [string range $name 0 [string last . $name]]
  set collar {}
  foreach pin $registers arrival $arrivals {
    if {[string first $wrapper $pin] == 0} { lappend collar $arrival }
  }
  set collar_note ""
  if {[llength $collar]} {
    set earliest [tcl::mathfunc::min {*}$collar]
    set collar_note [format ", collar %d registers from %.3f ns" [llength $collar] $earliest]
    set target [expr {min($target, $earliest - $::eq_sram_clock_lead)}]
  }

  # first chain: one buffer for every step of the way, spread evenly
  # along straight legs that go round the keep-out
  lassign [::eq_sram_clock::location $clock_pin] pin_x pin_y
  set points [concat [list [list $eq_root_x $eq_root_y]] \
                     [::eq_sram_clock::way $eq_root_x $eq_root_y $pin_x $pin_y] \
                     [list [list $pin_x $pin_y]]]
  if {[llength $points] > 2} {
    utl::info FLW 975 [format "%s: branch round the keep-out by (%.1f, %.1f)" $name {*}[lindex $points 1]]
  }
  set stages [expr {max(1, int(ceil([::eq_sram_clock::path_length $points] / $::eq_sram_clock_step)))}]
  set chain {}
  set driver_net [::eq_sram_clock::output_net $eq_root]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [::eq_sram_clock::buffer $pin_x $pin_y]
    [$inst findITerm A] connect $driver_net
    set driver_net [::eq_sram_clock::output_net $inst]
    lappend chain $inst
  }
  ::eq_sram_clock::spread $chain $points
  ::eq_sram_clock::connect_pins $clock_pins $driver_net

  # buffers added beside the pin while the clock is early; while it is
  # late, the chain loses its last buffer and the others are spread
  # along the way again, so that no stage drives more than its share of
  # the wire (a chain cut short at its end left 766 um of wire on the
  # last buffer in trial r22t-c). Where one buffer more overshoots, the
  # earlier clock is kept.
  set last_step none
  set extra {}
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set now [::eq_sram_clock::arrival $name/A_CLK]
    if {abs($now - $target) <= $::eq_sram_clock_tolerance} {
      break
    }
    set all [concat $chain $extra]
    set last [lindex $all end]
    if {$now < $target && $last_step ne "removed"} {
      set inst [::eq_sram_clock::buffer $pin_x $pin_y]
      [$inst findITerm A] connect [::eq_sram_clock::output_net $last]
      ::eq_sram_clock::connect_pins $clock_pins [::eq_sram_clock::output_net $inst]
      lappend extra $inst
      set last_step added
    } elseif {$now > $target && [llength $all] > 1} {
      set net [::eq_sram_clock::output_net $last]
      ::eq_sram_clock::connect_pins $clock_pins [::eq_sram_clock::output_net [lindex $all end-1]]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $net
      if {[llength $extra]} {
        set extra [lrange $extra 0 end-1]
      } else {
        set chain [lrange $chain 0 end-1]
        ::eq_sram_clock::spread $chain $points
      }
      if {$last_step eq "added"} {
        estimate_parasitics -placement
        break
      }
      set last_step removed
    } else {
      break
    }
  }
  set chain [concat $chain $extra]
  set now [::eq_sram_clock::arrival $name/A_CLK]
  set bist_now [::eq_sram_clock::arrival $name/A_BIST_CLK]
  utl::info FLW 973 [format "%s: clock at %.3f ns (A_BIST_CLK %.3f ns) through %d buffers, target %.3f ns (%d registers at %.3f ns mean%s, lead %.2f ns)" \
                       $name $now $bist_now [llength $chain] $target [llength $registers] \
                       [::eq_sram_clock::mean $arrivals] $collar_note $::eq_sram_clock_lead]
}
