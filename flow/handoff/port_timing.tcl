# ======================================================================
# port_timing.tcl  Port timing of the layout or its model
# ======================================================================
# Run by check_views.tcl: in openroad on the routed database with its
# parasitics (role layout), or in sta on the Liberty model behind a
# top module with the same ports (role model).

set role   $::env(VIEWS_ROLE)
set period $::env(VIEWS_PERIOD)
set slew   $::env(VIEWS_SLEW)
set load   $::env(VIEWS_LOAD)

# ---------------------------------------------------------------- design
if {$role eq "layout"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_TOP)
  link_design views_top
}

# ---------------------------------------------------------------- constraints
# Ideal edges at the ports, no budgets, derates or uncertainty: what is
# left is the block's own timing.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# ---------------------------------------------------------------- figures
# Setup and hold that an input asks of the clock edge at clk, and the
# latest and earliest clock-to-output at each output, in ns.
# find_timing_paths gives one path for each path group: on the layout an
# input such as rst_n or test_mode has one in the asynchronous group
# (recovery at a reset pin) and one in clk (r25: setup of an SRAM's
# A_MEN), and the worst of them is the figure. The first alone read
# 0.85 ns short of the model's at the slow corner on r25.
proc figure {port side} {
  if {[get_property $port direction] eq "input"} {
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay $side] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
      return none
    }
    return [format "%.4f" [expr {$side eq "max" ? $::period - $worst : -$worst}]]
  }
  set extreme ""
  foreach path_end [find_timing_paths -to $port -path_delay $side] {
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$extreme eq "" || ($side eq "max" ? $arrival > $extreme : $arrival < $extreme)} { set extreme $arrival }
  }
  if {$extreme eq ""} {
    return none
  }
  return [format "%.4f" $extreme]
}

set handle [open $::env(VIEWS_OUT) w]
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach side {max min} {
    puts $handle "$port\t$direction\t$side\t[figure $object $side]"
  }
}
close $handle
