# mismi_sae: ORFS synthesis, then one OpenROAD script a stage, each saving its own database

TOP_ROOT := $(CURDIR)
TOP_BUILD ?= build/mismi_sae
TOP_THREADS := 4

# Placement density of the spine
# At 0.65 the list packed into 100 x 40 um, and its gcells overflowed up to
# 23 tracks over capacity on M2 at global routing. At 0.45 the worst is 8.
export TOP_PLACE_DENSITY := 0.45
TOP_PACKAGE_LANES := $(shell sed -n 's/^`define MISMI_LANES \([0-9]*\).*/\1/p' rtl/mismi_pkg.sv)
TOP_LANES ?= $(TOP_PACKAGE_LANES)
TOP_VIEWS ?= build/token_slice$(if $(filter-out $(TOP_PACKAGE_LANES),$(TOP_LANES)),/lanes$(TOP_LANES))/views
TOP_SLICE_LEF ?= $(TOP_VIEWS)/token_slice.lef
TOP_SLICE_LIB_SS ?= $(TOP_VIEWS)/token_slice_ss.lib
TOP_SLICE_LIB_TT ?= $(TOP_VIEWS)/token_slice_tt.lib
TOP_SLICE_LIB_FF ?= $(TOP_VIEWS)/token_slice_ff.lib

# The spine's RTL with the packages first, and the slice as a black box
TOP_PACKAGES := rtl/mismi_pkg.sv rtl/spine_pkg.sv
TOP_SLICE_RTL := $(addprefix rtl/,token_slice.sv slice_seq.sv kv_bank.sv score_lanes.sv \
  exp2_unit.sv value_mac.sv importance_unit.sv sram_256x64.sv sram_256x128.sv sram_64x28.sv)
TOP_RTL ?= $(TOP_PACKAGES) \
  $(filter-out $(TOP_PACKAGES) $(TOP_SLICE_RTL),$(sort $(wildcard rtl/*.sv)))

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/mismi_sae/config.mk \
  WORK_HOME=$(TOP_ROOT)/$(TOP_BUILD)/orfs FLOW_VARIANT=lanes$(TOP_LANES) \
  VERILOG_DEFINES=-DMISMI_LANES=$(TOP_LANES) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_ROOT=$(TOP_ROOT) \
  TOP_RTL="$(addprefix $(TOP_ROOT)/,$(TOP_RTL))" \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_LIB_SS=$(abspath $(TOP_SLICE_LIB_SS))
TOP_SYNTH_DIR = $(TOP_BUILD)/orfs/results/asap7/mismi_sae/lanes$(TOP_LANES)

export TOP_BUILD TOP_THREADS TOP_LANES TOP_SLICE_LEF TOP_SLICE_LIB_SS TOP_SLICE_LIB_TT TOP_SLICE_LIB_FF

TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)
HELP_TARGETS += mismi_sae-synth mismi_sae-floorplan mismi_sae-slices mismi_sae-pins mismi_sae-pdn \
  mismi_sae-taps mismi_sae-spares mismi_sae-scan mismi_sae-place mismi_sae-report mismi_sae-check \
  mismi_sae-check-test mismi_sae-cts mismi_sae-global_route mismi_sae-route mismi_sae-eco mismi_sae-fill \
  mismi_sae-final mismi_sae-gds

# A stage's key holds the hashes of its inputs and is rewritten only when they change, so a
# fresh checkout with new dates rebuilds nothing that is up to date.
define top_key
$(TOP_BUILD)/$(1).key: mismi_sae-force $(3)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@sha1sum $(2) > $$@.new 2>/dev/null || true
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# Synthesis
$(eval $(call top_key,synth_lanes$(TOP_LANES),$(TOP_RTL) flow/mismi_sae/config.mk flow/mismi_sae/canonicalize.tcl \
  constraints/mismi_sae.func.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS)))
$(TOP_BUILD)/1_synth_lanes$(TOP_LANES).v: $(TOP_BUILD)/synth_lanes$(TOP_LANES).key
	rm -rf $(TOP_BUILD)/orfs/*/asap7/mismi_sae/lanes$(TOP_LANES)
	$(TOP_ORFS) synth > $(TOP_BUILD)/logs/synth_lanes$(TOP_LANES).log 2>&1
	cp $(TOP_SYNTH_DIR)/1_2_yosys.v $@
	cp $(TOP_SYNTH_DIR)/1_synth.odb $(TOP_BUILD)/1_synth_lanes$(TOP_LANES).odb
	awk '/design hierarchy/ { found = 1 } found && $$3 == "mismi_sae" { total = $$1 } \
	  found && $$3 == "token_slice" { slices = $$1 } \
	  END { print "mismi_sae at $(TOP_LANES) lanes:", total - slices, "cells without the slices" }' \
	  $(TOP_BUILD)/orfs/reports/asap7/mismi_sae/lanes$(TOP_LANES)/synth_stat.txt

mismi_sae-synth: $(TOP_BUILD)/1_synth_lanes$(TOP_LANES).v

# Placement stages, each from the database of the one before
TOP_STAGES := 2_1_floorplan 2_2_slices 2_3_pins 2_4_pdn 2_5_taps 2_6_spares 2_7_scan 3_place
TOP_SCRIPT_2_1_floorplan := floorplan
TOP_SCRIPT_2_2_slices := slices
TOP_SCRIPT_2_3_pins := pins
TOP_SCRIPT_2_4_pdn := pdn
TOP_SCRIPT_2_5_taps := taps
TOP_SCRIPT_2_6_spares := spares
TOP_SCRIPT_2_7_scan := scan
TOP_SCRIPT_3_place := place
TOP_INPUT_2_1_floorplan := $(TOP_BUILD)/1_synth_lanes$(TOP_LANES).v
TOP_INPUT_2_2_slices := $(TOP_BUILD)/2_1_floorplan.odb
TOP_INPUT_2_3_pins := $(TOP_BUILD)/2_2_slices.odb
TOP_INPUT_2_4_pdn := $(TOP_BUILD)/2_3_pins.odb
TOP_INPUT_2_5_taps := $(TOP_BUILD)/2_4_pdn.odb
TOP_INPUT_2_6_spares := $(TOP_BUILD)/2_5_taps.odb
TOP_INPUT_2_7_scan := $(TOP_BUILD)/2_6_spares.odb
TOP_INPUT_3_place := $(TOP_BUILD)/2_7_scan.odb
TOP_EXTRA_2_1_floorplan := $(TOP_SLICE_LEF)
TOP_EXTRA_3_place := constraints/mismi_sae.func.sdc $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)

# Each stage adds its run time in seconds to logs/times.txt
define top_stage
$(eval $(call top_key,$(1),$(TOP_INPUT_$(1)) flow/mismi_sae/$(TOP_SCRIPT_$(1)).tcl \
  flow/mismi_sae/settings.tcl $(TOP_EXTRA_$(1)),$(TOP_INPUT_$(1))))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).key
	@start=$$$$(date +%s); \
	$$(TOP_OPENROAD) flow/mismi_sae/$(TOP_SCRIPT_$(1)).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" >> $(TOP_BUILD)/logs/times.txt
mismi_sae-$(TOP_SCRIPT_$(1)): $(TOP_BUILD)/$(1).odb
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# Clock tree, routing and fill
# From the tree on, every stage reads the flow constraints and both slice views
TOP_BACKEND := flow/mismi_sae/backend.tcl flow/mismi_sae/flow.sdc constraints/mismi_sae.func.sdc \
  flow/common/area.tcl flow/common/report.tcl $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)
TOP_LATE_STAGES := 4_cts 5_1_global_route 5_2_route 5_3_fill
TOP_SCRIPT_4_cts := cts
TOP_SCRIPT_5_1_global_route := global_route
TOP_SCRIPT_5_2_route := route
TOP_SCRIPT_5_3_fill := fill
TOP_INPUT_4_cts := $(TOP_BUILD)/3_place.odb
TOP_INPUT_5_1_global_route := $(TOP_BUILD)/4_cts.odb
TOP_INPUT_5_2_route := $(TOP_BUILD)/5_1_global_route.odb
TOP_INPUT_5_3_fill := $(TOP_BUILD)/5_2_eco.odb

# Slice views from the ECO on
# The ECO, fill and final stages and the GDS read TOP_FINAL_VIEWS, which are
# the views of TOP_VIEWS unless given. A top placed and routed against the
# slice's clock-tree views (make token_slice-views-cts) thus repairs,
# reports and streams against the routed slice's views, and the stages
# before keep their keys.
TOP_FINAL_VIEWS ?= $(TOP_VIEWS)
TOP_FINAL_LEF := $(TOP_FINAL_VIEWS)/token_slice.lef
TOP_FINAL_LIBS := $(foreach corner,ss tt ff,$(TOP_FINAL_VIEWS)/token_slice_$(corner).lib)
TOP_BACKEND_FINAL := $(filter-out $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF),$(TOP_BACKEND)) \
  $(TOP_FINAL_LEF) $(TOP_FINAL_LIBS)
$(foreach stage,4_cts 5_1_global_route 5_2_route,$(eval TOP_EXTRA_$(stage) := $(TOP_BACKEND)))
TOP_EXTRA_5_3_fill := $(TOP_BACKEND_FINAL)
$(foreach stage,$(TOP_LATE_STAGES),$(eval $(call top_stage,$(stage))))

# Extraction and timing ECO
# Extraction runs in a session of its own, since it rewrites the wires in
# memory and drops the router's patches. The ECO runs one session a corner.
$(eval $(call top_key,5_2_extract,$(TOP_BUILD)/5_2_route.odb flow/mismi_sae/extract.tcl flow/mismi_sae/settings.tcl,$(TOP_BUILD)/5_2_route.odb))
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_extract.key
	$(TOP_OPENROAD) flow/mismi_sae/extract.tcl > $(TOP_BUILD)/logs/5_2_extract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_2_extract.log; exit 1; }

# The electrical step rewires spare cells and routes the changed nets again;
# the setup and hold steps then run once more on the rerouted top, from its
# own extraction.
$(eval $(call top_key,5_2_eco,$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/mismi_sae/eco.tcl \
  flow/mismi_sae/eco_electrical.tcl flow/mismi_sae/eco_hold.pins flow/mismi_sae/extract.tcl flow/mismi_sae/settings.tcl \
  $(TOP_BACKEND_FINAL),$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef))
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_2_eco.key
	@start=$$(date +%s); \
	for step in clock_ss clock setup hold; do \
	  ECO_STEP=$$step $(TOP_OPENROAD) flow/mismi_sae/eco.tcl > $(TOP_BUILD)/logs/5_2_eco_$$step.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/5_2_eco_$$step.log; exit 1; }; \
	done; \
	$(TOP_OPENROAD) flow/mismi_sae/eco_electrical.tcl > $(TOP_BUILD)/logs/5_2_eco_electrical.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_2_eco_electrical.log; exit 1; }; \
	EXTRACT_STAGE=5_2_eco_routed $(TOP_OPENROAD) flow/mismi_sae/extract.tcl > $(TOP_BUILD)/logs/5_2_eco_extract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_2_eco_extract.log; exit 1; }; \
	for step in resetup rehold; do \
	  ECO_STEP=$$step $(TOP_OPENROAD) flow/mismi_sae/eco.tcl > $(TOP_BUILD)/logs/5_2_eco_$$step.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/5_2_eco_$$step.log; exit 1; }; \
	done; \
	echo "5_2_eco $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/logs/times.txt
mismi_sae-eco: $(TOP_BUILD)/5_2_eco.odb

TOP_FINAL_TARGETS := $(TOP_BUILD)/5_2_eco.odb $(TOP_BUILD)/5_3_fill.odb $(TOP_BUILD)/6_final.odb
$(TOP_FINAL_TARGETS): private TOP_SLICE_LEF := $(TOP_FINAL_LEF)
$(TOP_FINAL_TARGETS): private TOP_SLICE_LIB_SS := $(TOP_FINAL_VIEWS)/token_slice_ss.lib
$(TOP_FINAL_TARGETS): private TOP_SLICE_LIB_TT := $(TOP_FINAL_VIEWS)/token_slice_tt.lib
$(TOP_FINAL_TARGETS): private TOP_SLICE_LIB_FF := $(TOP_FINAL_VIEWS)/token_slice_ff.lib

# Pin access and detailed routing are most of the run time, so these
# stages have thread counts of their own. Detailed routing and the ECO,
# which routes again, run alone on the machine and take 14 of its 15 cores.
TOP_ROUTE_THREADS := 8
TOP_DETAIL_THREADS := 14
$(TOP_BUILD)/5_1_global_route.odb: private TOP_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_eco.odb: private TOP_THREADS := $(TOP_DETAIL_THREADS)

# Final database, DEF, netlist and parasitics, with the reports at all three corners
$(eval $(call top_key,6_final,$(TOP_BUILD)/5_3_fill.odb flow/mismi_sae/final.tcl flow/mismi_sae/settings.tcl \
  $(TOP_BACKEND_FINAL),$(TOP_BUILD)/5_3_fill.odb))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.key
	@start=$$(date +%s); \
	$(TOP_OPENROAD) flow/mismi_sae/final.tcl > $(TOP_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_final.log; exit 1; }; \
	echo "6_final $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/logs/times.txt

mismi_sae-final: $(TOP_BUILD)/6_final.odb

# GDS
# The platform's KLayout stream with the slice's own GDS merged in, and a
# technology file whose LEF paths count from the DEF's folder. The slice's
# SRAMs have no layout and stay empty. With TOP_SLICE_GDS empty the slices
# stay empty too.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_SLICE_GDS ?= build/token_slice/final.gds
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_FINAL_LEF)
TOP_GDS = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)
TOP_ALLOW_EMPTY = fakeram.*$(if $(TOP_SLICE_GDS),,|token_slice)
PYTHON_EXE ?= python3

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_SLICE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)' klayout -zz -rd design_name=mismi_sae -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS)" -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.new.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/logs/times.txt
	mv $(TOP_BUILD)/6_final.new.gds $@

mismi_sae-gds: $(TOP_BUILD)/6_final.gds

# Placed timing in both modes
mismi_sae-report: $(TOP_BUILD)/3_place.odb
	for mode in func shift; do \
	  TOP_MODE=$$mode $(TOP_OPENROAD) flow/mismi_sae/report.tcl > $(TOP_BUILD)/logs/3_report_$$mode.log 2>&1 \
	    || exit 1; grep -E "^(mode|max|min) |^Net  |^Percentage" $(TOP_BUILD)/logs/3_report_$$mode.log; done

# The placed layout against the plan, and that check's own test
mismi_sae-check: $(TOP_BUILD)/3_place.odb
	CHECK_DB=$(TOP_BUILD)/3_place.odb CHECK_SETTINGS=flow/mismi_sae/settings.tcl \
	  $(TOP_OPENROAD) scripts/check_floorplan.tcl

mismi_sae-check-test: $(TOP_BUILD)/3_place.odb
	scripts/test_check_floorplan.sh $(TOP_BUILD)/3_place.odb flow/mismi_sae/settings.tcl $(TOP_BUILD)/check_test

.PHONY: mismi_sae-force mismi_sae-synth mismi_sae-report mismi_sae-check mismi_sae-check-test \
  mismi_sae-final mismi_sae-gds $(foreach stage,$(TOP_STAGES) $(TOP_LATE_STAGES),mismi_sae-$(TOP_SCRIPT_$(stage))) mismi_sae-eco
