# ======================================================================
# Makefile  Build targets of Mummichog-EQ
# ======================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/flow
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/mummichog_eq/base
ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD   = openroad -no_init -no_splash -threads 8 -exit

.PHONY: bench function cases drc-extra ci cts route final signoff check-routed eco-replay eco-resume eco-final scan-shift reset-xcheck sram-reset mbist-netlist mbist-power bist-timing clock-report hold-report cts-timing sram-libs rtl-hashes redo-floorplan redo-place synth synth-units floorplan place placed-timing unit-cells check-placed check-constraints layout-image early ci-place clean-flow

# ---------------------------------------------------------------- SRAM views
# Run-time copies of the SRAM Liberty files with a usable A_DOUT load
# limit (see flow/config.mk). Nothing of the kit enters the repository.
KIT_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS = $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
              $(WORK_HOME)/sram_lib/$(m)_slow_1p08V_125C.lib $(WORK_HOME)/sram_lib/$(m)_fast_1p32V_m55C.lib)

$(WORK_HOME)/sram_lib/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

sram-libs: $(SRAM_LIBS)

# ---------------------------------------------------------------- RTL content
# Synthesis restarts when a source's content changes, whatever its date.
rtl-hashes: $(SRAM_LIBS)
	mkdir -p $(WORK_HOME)
	sha256sum $(RTL_FILES) > $(WORK_HOME)/rtl.sha256.new
	if ! cmp -s $(WORK_HOME)/rtl.sha256.new $(WORK_HOME)/rtl.sha256; then \
	  $(ORFS) clean_synth; mv $(WORK_HOME)/rtl.sha256.new $(WORK_HOME)/rtl.sha256; \
	else \
	  rm $(WORK_HOME)/rtl.sha256.new; \
	fi

# ---------------------------------------------------------------- flow
synth: rtl-hashes
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Each stage restarts from the database that the stage before it saved.
FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
              3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
              4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
STAGE_COPIES = 3_5_place_dp:do-3_place,do-3_place.sdc 4_1_cts:do-4_cts \
               5_3_fillcell:do-5_route,do-5_route.sdc \
               6_1_fill:do-6_1_fill.sdc,do-6_final.sdc,do-6_report,do-gds
.PHONY: $(addprefix redo-,$(FLOW_STAGES))
$(addprefix redo-,$(FLOW_STAGES)): redo-%: $(SRAM_LIBS)
	$(ORFS) do-$* $(subst $(comma), ,$(patsubst $*:%,%,$(filter $*:%,$(STAGE_COPIES))))

comma := ,

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish gds

redo-floorplan: $(SRAM_LIBS)
	$(ORFS) do-floorplan

redo-place: $(SRAM_LIBS)
	$(ORFS) do-place

# ---------------------------------------------------------------- reports and checks
placed-timing:
	for mode in func shift; do \
	  TIMING_MODE=$$mode RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/placed_timing.tcl \
	    > $(WORK_HOME)/placed_timing_$$mode.log 2>&1 || exit 1; \
	  cat $(RESULTS)/placed_timing_$$mode.rpt; \
	done

cts-timing:
	for mode in func shift; do \
	  TIMING_MODE=$$mode TIMING_STAGE=cts TIMING_ODB=$(RESULTS)/4_cts.odb RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/placed_timing.tcl > $(WORK_HOME)/cts_timing_$$mode.log 2>&1 || exit 1; \
	  cat $(RESULTS)/cts_timing_$$mode.rpt; \
	done

synth-units: $(SRAM_LIBS)
	mkdir -p $(WORK_HOME)
	SYNTH_UNITS_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS))" \
	SYNTH_UNITS_FILES="$(RTL_FILES)" SYNTH_UNITS_REPORT=$(WORK_HOME)/synth_units.rpt FLOW_HOME=$(FLOW_HOME) \
	TMPDIR=/tmp yosys -c flow/synth_units.tcl > $(WORK_HOME)/synth_units.log 2>&1

unit-cells:
	RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/unit_cells.tcl 2>&1 | tee $(WORK_HOME)/unit_cells.log

# LAYOUT_ODB and LAYOUT_IMAGE choose another database and picture
LAYOUT_ODB   ?= $(RESULTS)/3_place.odb
LAYOUT_IMAGE ?= build/layout_placed.png

layout-image:
	RESULTS_DIR=$(RESULTS) LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_BOXES=$(WORK_HOME)/layout_boxes.txt $(OPENROAD) flow/layout_image.tcl
	LAYOUT_BOXES=$(WORK_HOME)/layout_boxes.txt LAYOUT_IMAGE=$(LAYOUT_IMAGE) \
	  klayout -zz -r flow/layout_image.py

check-placed:
	RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/check_placed.tcl

check-constraints:
	RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) tclsh flow/check_constraints.tcl

# Routed design: floorplan, slices, layers and clock;
# CHECK_ROUTED_ITEMS="diodes ..." judges only those items
check-routed:
	RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) SRAM_LIB_DIR=$(WORK_HOME)/sram_lib \
	  $(if $(CHECK_ROUTED_ITEMS),CHECK_ROUTED_ITEMS="$(CHECK_ROUTED_ITEMS)") $(OPENROAD) flow/check_routed.tcl

# Route-step ECO replayed on the database that it saved before its changes
# (5_2_route_pre_eco.odb), up to the detailed router
ECO_SCRIPT ?= flow/drt_eco.tcl
eco-replay: $(SRAM_LIBS)
	EQ_ECO_SCRIPT=$(ECO_SCRIPT) $(ORFS) run RUN_SCRIPT=flow/eco_replay.tcl RUN_LOG_NAME_STEM=eco_replay
	grep -q "ECO replay PASS" $(WORK_HOME)/logs/ihp-sg13g2/mummichog_eq/base/eco_replay.log

# Worst memory test paths per class, mode func, with the hand-off parasitics
bist-timing:
	RESULTS_DIR=$(RESULTS) HANDOFF_DIR=$(WORK_HOME)/handoff FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/bist_timing.tcl \
	  > $(WORK_HOME)/bist_timing.log 2>&1 || { tail -5 $(WORK_HOME)/bist_timing.log; exit 1; }
	grep '^BIST-TIMING' $(WORK_HOME)/bist_timing.log

# Route step resumed at its ECO from the database saved before it, after
# a crash of the router there
eco-resume: $(SRAM_LIBS)
	$(ORFS) run RUN_SCRIPT=flow/eco_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume

# Last scripted ECO on the finished layout (flow/eco_final.tcl), then its
# report and GDS again; where it has nothing to change, nothing is redone
eco-final: $(SRAM_LIBS)
	$(ORFS) run RUN_SCRIPT=flow/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final
	if [ $(RESULTS)/6_1_fill.odb -nt $(RESULTS)/6_final.odb ]; then $(ORFS) do-6_report do-gds; fi

# Clock tree by level and kind, hold-repair cells by path class
clock-report:
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_CELLS=$(WORK_HOME)/clock_cells.tsv $(OPENROAD) flow/clock_report.tcl \
	  > $(WORK_HOME)/clock_report.log 2>&1 || { tail -5 $(WORK_HOME)/clock_report.log; exit 1; }
	grep '^CLOCK-TREE' $(WORK_HOME)/clock_report.log
	python3 flow/clock_power.py build/signoff_full/power/instances.tsv $(WORK_HOME)/clock_cells.tsv

hold-report:
	RESULTS_DIR=$(RESULTS) HOLD_REPORT_TSV=$(WORK_HOME)/hold_report.tsv $(OPENROAD) flow/hold_report.tcl \
	  > $(WORK_HOME)/hold_report.log 2>&1 || { tail -5 $(WORK_HOME)/hold_report.log; exit 1; }
	grep '^HOLD-REPAIR' $(WORK_HOME)/hold_report.log

# Final netlist in Icarus: shift through every chain, and controls after reset
FINAL_NETLIST ?= $(RESULTS)/6_final.v

scan-shift:
	bash flow/netlist_sim.sh scan $(FINAL_NETLIST) $(RESULTS)/scan_chains.tsv

reset-xcheck:
	bash flow/netlist_sim.sh reset $(FINAL_NETLIST)

# No SRAM input reached from rst_n through a register cleared at once
sram-reset: $(SRAM_LIBS)
	EQ_NETLIST=$(FINAL_NETLIST) FLOW_HOME=$(FLOW_HOME) SRAM_LIB_DIR=$(WORK_HOME)/sram_lib \
	  sta -no_init -no_splash -exit flow/sram_reset_paths.tcl > $(WORK_HOME)/sram_reset.log 2>&1 \
	  || { tail -5 $(WORK_HOME)/sram_reset.log; exit 1; }
	grep '^SRAM-RESET' $(WORK_HOME)/sram_reset.log | tail -3
	grep -q '^SRAM-RESET PASS' $(WORK_HOME)/sram_reset.log

# Memory test on the final netlist, fail flags unloaded through the chains
mbist-netlist:
	bash flow/netlist_sim.sh mbist $(FINAL_NETLIST) $(RESULTS)/scan_chains.tsv

early:
	signoff run signoff/mummichog_eq.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

ci-place:
	bash flow/ci_place.sh

clean-flow:
	rm -rf $(WORK_HOME)

# ---------------------------------------------------------------- function and CI
SIGNOFF_CONFIG = signoff/mummichog_eq.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_function

cases:
	python3 tests/cases/gen_cases.py

# Power and static IR drop with the activity of a clean memory test run
mbist-power:
	signoff run signoff/mummichog_eq_mbist_power.toml --only power,ir -j 8 --out build/signoff_mbist_power

# The kit's extra rule decks, once on the release GDS; about an hour
drc-extra:
	signoff run signoff/mummichog_eq_extra.toml --only drc -j 8 --out build/signoff_extra_drc

ci: function ci-place

# ---------------------------------------------------------------- sign-off
# The layout is rebuilt as far as it is out of date, then the hand-off
# views, which sign-off compares with the committed ones. Every check
# runs, and the target fails if any of them fails.
signoff: final eco-final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff_full || status=1; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory sram-reset || status=1; \
	$(MAKE) --no-print-directory mbist-netlist || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory hold-report || status=1; \
	exit $$status
include flow/handoff.mk
