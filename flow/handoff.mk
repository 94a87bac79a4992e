# ======================================================================
# handoff.mk  Hand-off views of the routed block
# ======================================================================
# Included at the end of the root Makefile, so FLOW_HOME, WORK_HOME,
# RESULTS and KIT_LIB are set there.

HANDOFF_DIR     ?= $(WORK_HOME)/handoff
HANDOFF_ODB     ?= $(RESULTS)/6_final.odb
VIEWS           ?= views
HANDOFF_THREADS ?= 3
HANDOFF_RUN      = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
KIT_CDL          = $(FLOW_HOME)/platforms/ihp-sg13g2/cdl
# Run whose database is handed off, named in every view's header
HANDOFF_LABEL   ?= r28

.PHONY: handoff handoff-lef handoff-timing handoff-files check-views views-refresh integration-tables

# ---------------------------------------------------------------- corners
# Name, standard-cell Liberty, SRAM Liberty suffix and wire-capacitance
# scale of the extraction. The scales are sign-off's (flow/rc_signoff.tcl).
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift

cell_lib_slow_1p08V_125C  = sg13g2_stdcell_slow_1p08V_125C
cell_lib_typ_1p20V_25C    = sg13g2_stdcell_typ_1p20V_25C
cell_lib_fast_1p32V_m40C  = sg13g2_stdcell_fast_1p32V_m40C
sram_lib_slow_1p08V_125C  = slow_1p08V_125C
sram_lib_typ_1p20V_25C    = typ_1p20V_25C
sram_lib_fast_1p32V_m40C  = fast_1p32V_m55C
cap_scale_slow_1p08V_125C = 1.12
cap_scale_typ_1p20V_25C   = 1
cap_scale_fast_1p32V_m40C = 0.88

HANDOFF_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
handoff_libs  = $(KIT_LIB)/$(cell_lib_$(1)).lib \
                $(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_DIR)/work/sram_lib/$(m)_$(sram_lib_$(1)).lib)

# ---------------------------------------------------------------- SRAM views
# Run-time copies with the usable A_DOUT load limit, as for the flow
$(HANDOFF_DIR)/work/sram_lib/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# ---------------------------------------------------------------- views
# Each step waits for the one before: one heavy session at a time.
handoff: handoff-files

handoff-lef:
	test -s $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR)/views $(HANDOFF_DIR)/work
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LABEL=$(HANDOFF_LABEL) HANDOFF_CDL_DIR=$(KIT_CDL) \
	  $(HANDOFF_RUN) flow/handoff/abstract.tcl > $(HANDOFF_DIR)/work/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/abstract.log; exit 1; }

# Parasitics once, in a process of its own, then one file a corner
handoff-spef: handoff-lef
	test -s $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR)/work
	EQ_ECO_ODB=$(HANDOFF_ODB) EQ_ECO_SPEF=$(HANDOFF_DIR)/work/extracted.spef \
	  $(HANDOFF_RUN) flow/eco_extract.tcl > $(HANDOFF_DIR)/work/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/extract.log; exit 1; }
	$(foreach c,$(HANDOFF_CORNERS),bash flow/handoff/spef_corner.sh $(HANDOFF_DIR)/work/extracted.spef \
	  $(cap_scale_$(c)) $(HANDOFF_DIR)/mummichog_eq_$(c).spef &&) true

# One session a corner for each model, and one a corner and mode for
# each constraint file: several corners in one session mix their delays.
# Each corner waits for the one before, so that one session runs at a time.
define handoff_corner
handoff-timing-$(1): handoff-spef $(call handoff_libs,$(1)) $(2)
	mkdir -p $$(HANDOFF_DIR)/views $$(HANDOFF_DIR)/work
	for job in model $$(HANDOFF_MODES); do \
	  HANDOFF_JOB=$$$$job HANDOFF_CORNER=$(1) HANDOFF_LABEL=$$(HANDOFF_LABEL) HANDOFF_ODB=$$(HANDOFF_ODB) HANDOFF_DIR=$$(HANDOFF_DIR) \
	  HANDOFF_SPEF=$$(HANDOFF_DIR)/mummichog_eq_$(1).spef HANDOFF_LIBS="$(call handoff_libs,$(1))" \
	    $$(HANDOFF_RUN) flow/handoff/timing.tcl > $$(HANDOFF_DIR)/work/timing_$$$${job}_$(1).log 2>&1 \
	    || { tail -20 $$(HANDOFF_DIR)/work/timing_$$$${job}_$(1).log; exit 1; }; \
	done
endef
$(eval $(call handoff_corner,slow_1p08V_125C,))
$(eval $(call handoff_corner,typ_1p20V_25C,handoff-timing-slow_1p08V_125C))
$(eval $(call handoff_corner,fast_1p32V_m40C,handoff-timing-typ_1p20V_25C))
.PHONY: handoff-spef $(addprefix handoff-timing-,$(HANDOFF_CORNERS))

handoff-timing: $(addprefix handoff-timing-,$(HANDOFF_CORNERS))

# GDS, slice sites, scan chains and the manifest
handoff-files: handoff-timing
	HANDOFF_DIR=$(HANDOFF_DIR) RESULTS=$(RESULTS) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LABEL=$(HANDOFF_LABEL) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" bash flow/handoff/files.sh

# ---------------------------------------------------------------- own check
# Liberty models, LEF and netlists against the layout, for what sign-off
# leaves out; CHECK_VIEWS_DIR and CHECK_NETLIST_DIR name another set of
# views or netlists to judge.
CHECK_VIEWS_CORNERS ?= $(HANDOFF_CORNERS)
check-views: $(foreach c,$(HANDOFF_CORNERS),$(call handoff_libs,$(c)))
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) $(if $(CHECK_VIEWS_DIR),VIEWS_DIR=$(CHECK_VIEWS_DIR)) \
	  $(if $(CHECK_NETLIST_DIR),NETLIST_DIR=$(CHECK_NETLIST_DIR)) $(if $(CHECK_SCAN_FLAGS),SCAN_FLAGS_FILE=$(CHECK_SCAN_FLAGS)) \
	  VIEWS_CDL_DIR=$(KIT_CDL) VIEWS_THREADS=$(HANDOFF_THREADS) \
	  VIEWS_CORNERS="$(foreach c,$(CHECK_VIEWS_CORNERS),$(c) {$(call handoff_libs,$(c))})" \
	  tclsh flow/check_views.tcl

# ---------------------------------------------------------------- integration notes
# Tables of doc/integration.rst, from the views of HANDOFF_LABEL's run
integration-tables:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LABEL=$(HANDOFF_LABEL) python3 flow/handoff/notes_tables.py doc/integration.rst

# ---------------------------------------------------------------- committed copies
# The small text views are kept in the repository; sign-off compares
# them with a fresh build ([[rebuilt]] in signoff/mummichog_eq.toml).
views-refresh:
	test -s $(HANDOFF_DIR)/views/mummichog_eq.manifest
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/mummichog_eq*
	cp $(HANDOFF_DIR)/views/mummichog_eq* $(VIEWS)/

# ---------------------------------------------------------------- sign-off
# The committed views are compared with these, so they are built first.
signoff: handoff
