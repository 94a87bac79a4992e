# ======================================================================
# sram_clock_off.tcl  SRAM clock pins off the clock net
# ======================================================================

# Left on the net, each SRAM clock pin is balanced against the registers
# by a chain of up to 14 delay buffers (r12a), which clocks the SRAM about
# 0.85 ns after the registers that launch into it. The pins leave the net
# before the tree is built and get a branch of their own after it
# (sram_clock.tcl).
#
# The macro's Liberty times A_DOUT from A_CLK and the BIST inputs from
# A_BIST_CLK, while its model clocks a test access from A_BIST_CLK. Both
# pins must therefore stay on one net with one arrival: both leave here
# and both go on the same branch.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm A_CLK]
  set bist_pin [$inst findITerm A_BIST_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 966 "$name/A_CLK has no net before the clock tree"
  }
  if {$bist_pin eq "NULL" || [$bist_pin getNet] ne $net} {
    utl::error FLW 968 "$name/A_BIST_CLK is not on the net of A_CLK ([$net getName])"
  }
  $pin disconnect
  $bist_pin disconnect
  utl::info FLW 967 "$name/A_CLK and A_BIST_CLK taken off [$net getName] for the tree"
}
