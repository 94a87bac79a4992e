# ======================================================================
# sram_clock_off.tcl  SRAM clock pins off the clock net
# ======================================================================

# Left on the net, each SRAM clock pin is balanced against the registers
# by a chain of up to 14 delay buffers (r12a), which clocks the SRAM about
# 0.85 ns after the registers that launch into it. The pins leave the net
# before the tree is built and get a branch of their own after it
# (sram_clock.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 966 "[$inst getName]/A_CLK has no net before the clock tree"
  }
  $pin disconnect
  utl::info FLW 967 "[$inst getName]/A_CLK taken off [$net getName] for the tree"
}
