# ======================================================================
# legalize.tcl  Output buffers at their ports, then legal positions
# ======================================================================

# The buffer that the flow puts on each output port (buffer_ports) is
# placed by the global placer near the logic that drives it, which for
# status_len_error and status_cfg_error was about 1.3 mm from their
# north pins (r16: 0.5 pF on the port net). A chip that times the block
# from its Liberty model then sees a clock-to-output that depends on a
# long wire inside the block (views check, r16: 26 to 40 ps beyond its
# tolerance). Each output buffer is moved here to beside its pin; the
# long wire moves to the inside of the block, where placement repair
# buffers and times it against the port budget.
set eq_block [ord::get_db_block]
set eq_dbu   [$eq_block getDbUnitsPerMicron]
set eq_core  [$eq_block getCoreArea]
set eq_moved 0
foreach bterm [$eq_block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver isFixed] || [$driver getPlacementStatus] eq "FIRM"} { continue }
  if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} { continue }
  lassign [$bterm getFirstPinLocation] ok px py
  if {!$ok} { utl::error FLW 945 "[$bterm getName]: pin not placed" }
  # 4 um inside the core from the pin, on the pin's side
  set x [expr {min(max($px, [$eq_core xMin] + 4 * $eq_dbu), [$eq_core xMax] - 4 * $eq_dbu)}]
  set y [expr {min(max($py, [$eq_core yMin] + 4 * $eq_dbu), [$eq_core yMax] - 4 * $eq_dbu)}]
  set master [$driver getMaster]
  $driver setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
                      [expr {round($y - [$master getHeight] / 2.0)}]
  incr eq_moved
}
utl::info FLW 946 "Output buffers moved beside their pins: $eq_moved"

# ---------------------------------------------------------------- memory test registers
# The sequencer and collar registers were fixed only to guide global
# placement (mbist_place.tcl). Packed side by side, they overlapped once
# repair sized them up, so from here they are placed like other cells.
set eq_released 0
foreach inst [$eq_block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && [regexp {^(u_mbist|u_buf[.]u_bank_[ab][0-2]|u_cstore[.]u_sram)[.]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr eq_released
  }
}
utl::info FLW 947 "Memory test registers released after global placement: $eq_released"

# Global placement leaves some cells inside the keep-out. Legalizing
# here lets repair_design build its buffer trees from real positions.
detailed_placement
