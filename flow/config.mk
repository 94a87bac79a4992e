# ======================================================================
# config.mk  OpenROAD-flow-scripts settings of Mummichog-EQ
# ======================================================================
# Read by $(FLOW_HOME)/Makefile from the repository root, so every path
# below is relative to the root.

export DESIGN_NAME     = mummichog_eq
export DESIGN_NICKNAME = mummichog_eq
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT   ?= base
# Every stage runs on 14 threads, the route step's extraction included, so
# that a run repeats exactly
export NUM_CORES       = 14

KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# ---------------------------------------------------------------- sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = constraints/func.sdc

# The flow times scan_en and test_mode free, so that shift paths get
# hold repair; sign-off holds them by case analysis in each mode.
export EQ_TEST_PINS_FREE = 1

# ---------------------------------------------------------------- libraries and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(KIT_DIR)/gds/$(m).gds)
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which no
# load meets and which stops repair_design (RSZ-0169). The flow reads
# run-time copies with 0.064 pF (64 fF), made by the root Makefile.
SRAM_LIB_DIR = $(WORK_HOME)/sram_lib
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where the clock is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export ABC_CLOCK_PERIOD_IN_PS = 8700

# On this kit the stock ABC script gives slower logic than the area
# script, which maps for delay as well.
export ABC_AREA = 1

# ABC leaves about one buffer per logic cell here. They are removed at
# the floorplan, and repair rebuffers only where it is needed.
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------- floorplan
# Core outline fixed at RTL freeze (specification, section 9): 4,929 sites
# by 391 rows. outline.tcl adds the margins and reports the utilization
# that the synthesized area gives against the 52% target.
export CORE_WIDTH              = 2365.92
export CORE_HEIGHT             = 1477.98
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT_TARGET      = 1.6
# Growth from synthesis (scan included) to the clock-tree database: 1.12
# at placement and 6.3% more for the tree and hold buffers (r09).
export PLACEMENT_GROWTH        = 1.19

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export MAKE_TRACKS         = flow/tracks.tcl
export FASTROUTE_TCL       = flow/routing_layers.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export TAPCELL_TCL         = flow/rows.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/slice_place.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------- placement
# The memory test sequencer and the collar registers that drive SRAM pins
# are fixed beside their pins for both global placements (mbist_place.tcl)
# and released after the second (legalize.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = flow/mbist_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/mbist_place.tcl
export POST_GLOBAL_PLACE_TCL         = flow/legalize.tcl
export POST_DETAIL_PLACE_TCL         = flow/repair_placed.tcl

# The kit's slew and load limits (2.5 ns, 0.3 pF) let repair_design
# leave 1.5 ns edges on the sample and reset trees; these margins hold
# the flow to about 1.0 ns and 0.15 pF.
export SLEW_MARGIN = 60
export CAP_MARGIN  = 50

# Routability-driven placement moves logic out of the SRAM pair bands,
# whose nets otherwise crossed the macros in global routing (r10).
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62

export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------- clock tree
# The Liberty fanout limit of 8 binds the tree too, hence clusters of 8
# and tree buffers 100 um apart: at 200 um the builder left the first
# level of 17 tree nets unbuffered, with up to 32 loads on one buffer
# (trials r22t-c to r22t-e, run r22). Clock gates are clustered like
# registers, within 120 um: left to the builder's default they went in
# fours up to 1,569 um apart (trial r22t-a). Levels are balanced across
# the gates. At the tree stage the spread fell from 1.114 ns (r19) to
# 0.632 ns (trial r22t-b). Left to itself the builder made every clock
# buffer sg13g2_buf_16 (r06), though no net of the tree has more than 8
# sinks; sg13g2_buf_8 has half the area.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 120 \
                  -balance_levels -distance_between_buffers 100 \
                  -buf_list sg13g2_buf_8

# The SRAM clock pins leave the net before the tree is built, and each
# gets a branch of its own after it, timed EQ_SRAM_CLOCK_LEAD ns ahead of
# the registers that the SRAM talks to (sram_clock.tcl, from r14).
export PRE_CTS_TCL        = flow/cts_prepare.tcl
export EQ_SRAM_CLOCK_LEAD ?= 0.80

# Each placed group of a clock gate's registers gets a copy of the gate
# beside it (gate_split.tcl): groups linked within EQ_SPLIT_LINK um and
# no wider than EQ_SPLIT_SPAN um.
export EQ_GATE_SPLIT ?= 1
export EQ_SPLIT_LINK ?= 120
export EQ_SPLIT_SPAN ?= 300

# Leaf buffers and repeaters on every load of a net that needs them, then
# the builder's balancing buffers off the late end of the tree
# (cts_repair.tcl, clock_trim.tcl, from r14u)
export EQ_LEAF_UNIFORM ?= 1
export EQ_CLOCK_TRIM   ?= 1
# Trial, off by default: EQ_CLOCK_LIFT = 0.20 moves far branches of the
# tree that arrive over 0.20 ns after the register mean one level up,
# within their clock gate (cts_repair.tcl, clock_lift.tcl). Run r21 from
# an empty folder with it on: its route-step ECO ended at -1.230 ns setup
# with nets over their slew limit (runs/r21_closure.rst). The gate
# copies of gate_split.tcl meet the band at its cause instead.
export EQ_CLOCK_LIFT   ?=

# Repair waits for the POST_CTS_TCL hook, which first re-reads the SDC
# so that the port budgets follow the built tree. The tree builder puts
# the SRAMs and clock gates on one tree and the ungated registers on
# another, and balances them within about 0.55 ns at the slow corner.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_repair.tcl
export EQ_FUNC_SDC            = constraints/func.sdc

# The SRAM inputs need up to 1.11 ns of hold at the slow corner. They are
# mended with delay cells; 60 ps are kept in hand for the extraction.
export HOLD_SLACK_MARGIN  = 0.06
export SETUP_SLACK_MARGIN = 0.0
# rst_n's recovery bound is held this much tighter in the shift hold
# round, for the routed wire (cts_repair.tcl, reset_delay.tcl; from r26)
export EQ_RESET_RECOVERY_MARGIN ?= 0.40

# ---------------------------------------------------------------- routing and finishing
export PRE_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl
# Second setup round at global route: margin for the detours that
# detailed routing adds (r11: 0.59 ns on the worst path; grt_repair.tcl).
# r12a was routed with 0.25, r12b and later with 0.40.
export EQ_GRT_SETUP_MARGIN ?= 0.40

# Trial after r12b, off by default (runs/r12_grt_rounds.rst): EQ_GRT_FINAL
# = 1 adds a last repair round after the flow's antenna step
# (grt_final.tcl) and a global router that gives the worst-slack nets
# first choice when it clears congestion (r12d).
# EQ_CTS_SRAM_HOLD_MARGIN = 0.45 adds a hold round at the SRAM inputs to
# the clock-tree stage (cts_repair.tcl, r13)
export EQ_CTS_SRAM_HOLD_MARGIN ?=
EQ_GRT_FINAL ?= 0
ifeq ($(EQ_GRT_FINAL),1)
export POST_GLOBAL_ROUTE_TCL = flow/grt_final.tcl
export EQ_GRT_FINAL_MARGIN ?= 0.10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -critical_nets_percentage 10 -verbose
endif

# Timing ECO at the end of the route step, on extracted parasitics
# (drt_eco.tcl, from r12e); EQ_DRT_ECO = 0 leaves it out
EQ_DRT_ECO ?= 1
ifeq ($(EQ_DRT_ECO),1)
export POST_DETAIL_ROUTE_TCL   = flow/drt_eco.tcl
export EQ_ECO_SETUP_MARGIN    ?= 0.10
export EQ_ECO_HOLD_MARGIN     ?= 0.10
export EQ_ECO_RESET_RECOVERY_MARGIN ?= 0.15
# Delay buffers of the tree builder that pad only late registers on the
# routed tree are removed at the start of the ECO (clock_band_trim.tcl,
# from r23); EQ_CLOCK_BAND_TRIM = 0 leaves them
export EQ_CLOCK_BAND_TRIM     ?= 1
endif

# Decap cells go into the free sites at the end of the route step, where
# the router can still clear its wires round them (decap_fill.tcl); this
# stage fills whatever is left with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
