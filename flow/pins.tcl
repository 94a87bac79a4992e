# ======================================================================
# pins.tcl  Pin sides and ranges
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macro_box {name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [[$block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The keep-out is the only area with obstructions
set keepout_top [expr {[[[lindex [$block getObstructions] 0] getBBox] yMax] / double($dbu)}]
lassign [macro_box u_buf.u_bank_b0.u_macro]   - bank_b0_bottom - -
lassign [macro_box u_buf.u_bank_a1.u_macro]   - - - bank_a1_top
lassign [macro_box u_buf.u_bank_b2.u_macro]   - bank_b2_bottom - -
lassign [macro_box u_buf.u_bank_a0.u_macro]   - - west_column -
lassign [macro_box u_buf.u_bank_a2.u_macro]   east_column - - -

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# ---------------------------------------------------------------- west: input stream
# At the height of the forward cluster
set west [ports {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdata[*]}]
set_io_pin_constraint -pin_names $west -group -order \
  -region [format "left:%.2f-%.2f" $keepout_top $bank_b0_bottom]

# ---------------------------------------------------------------- east: LLR stream
# Between the two east pairs, beside the combiner
set east [ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*] m_axis_tdata[*]}]
set_io_pin_constraint -pin_names $east -group -order \
  -region [format "right:%.2f-%.2f" $bank_a1_top $bank_b2_bottom]

# ---------------------------------------------------------------- north: clock, reset, scan, status
# Over the middle column, clock in the centre
set north [ports {scan_in[*] scan_en test_mode rst_n clk status_* scan_out[*]}]
set_io_pin_constraint -pin_names $north -group -order \
  -region [format "top:%.2f-%.2f" $west_column $east_column]

utl::info FLW 940 "Pins: [llength $west] west, [llength $east] east, [llength $north] north"
