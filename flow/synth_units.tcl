# ======================================================================
# synth_units.tcl  Cell count per unit, synthesized with hierarchy
# ======================================================================

yosys -import

set kit      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set scripts  $::env(FLOW_HOME)/scripts
set liberty  $::env(SYNTH_UNITS_LIBS)
set sources  $::env(SYNTH_UNITS_FILES)
set report   $::env(SYNTH_UNITS_REPORT)

# ---------------------------------------------------------------- read
foreach lib $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set cells {}
foreach lib $liberty {
  foreach line [split [exec grep -o {^\s*cell\s*(\s*"\?[A-Za-z0-9_]*} $lib] "\n"] {
    regexp {cell\s*\(\s*"?(\w+)} $line -> cell
    lappend cells $cell
  }
}
set blackboxes {}
foreach cell [lsort -unique $cells] {
  lappend blackboxes --blackboxed-module $cell
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top mummichog_eq {*}$blackboxes {*}$sources $kit/cells_clkgate.v
setattr -unset init
hierarchy -check -top mummichog_eq

# ---------------------------------------------------------------- map, hierarchy kept
# Constants that cross a unit boundary are not propagated here, so a unit
# can read a little larger than in the flat netlist.
synth -top mummichog_eq -run :fine
synth -top mummichog_eq -run fine:
opt -purge
techmap -map $kit/cells_latch.v
foreach lib $liberty {
  if {[string match *stdcell* $lib]} {
    set cell_lib $lib
  }
}
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -script $scripts/abc_area.script -liberty $cell_lib -D 8700 \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ---------------------------------------------------------------- report
tee -o $report stat -top mummichog_eq {*}[concat {*}[lmap lib $liberty {list -liberty $lib}]]
