# token_slice from RTL to the placed views

# Lanes as the package sets them, unless given
TS_PACKAGE_LANES := $(shell sed -n 's/^`define MISMI_LANES \([0-9]*\).*/\1/p' rtl/mismi_pkg.sv)
TS_LANES ?= $(TS_PACKAGE_LANES)
TS_THREADS := 8
TS_BUILD := build/token_slice$(if $(filter-out 8,$(TS_LANES)),/lanes$(TS_LANES))
TS_FLOW := flow/token_slice
TS_FUNC_SDC := constraints/token_slice.func.sdc
TS_SHIFT_SDC := constraints/token_slice.shift.sdc
TS_UNITS := token_slice slice_seq kv_bank score_lanes exp2_unit value_mac importance_unit clock_gate
TS_RTL ?= rtl/mismi_pkg.sv $(TS_UNITS:%=rtl/%.sv) $(sort $(wildcard rtl/sram_*.sv))

OPENROAD ?= openroad
HELP_TARGETS += token_slice-synth token_slice-place token_slice-views token_slice-timing token_slice-clean

# Stamps
# A stage rebuilds when its inputs change in content, not in date. Its stamp
# holds the hashes of its scripts and constraints and is rewritten only when
# they differ, so a fresh checkout rebuilds nothing.
# $(call ts_stamp,FILES,TEXT) hashes the files and the text into the target.
define ts_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Records how long a stage took, in seconds
define ts_timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(TS_BUILD)/logs/times.txt; exit $$status
endef

# Synthesis
TS_ORFS := $(TS_BUILD)/orfs
TS_ORFS_RESULTS := $(TS_ORFS)/results/asap7/token_slice/base
TS_ORFS_REPORTS := $(TS_ORFS)/reports/asap7/token_slice/base
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 is the only flop without a scan twin.
TS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TS_ORFS_ARGS = DESIGN_CONFIG=$(abspath $(TS_FLOW)/config.mk) WORK_HOME=$(abspath $(TS_ORFS)) \
  NUM_CORES=$(TS_THREADS) TS_LANES=$(TS_LANES) TS_RTL="$(abspath $(TS_RTL))" \
  TS_FUNC_SDC=$(abspath $(TS_FUNC_SDC)) DONT_USE_CELLS="$(TS_DONT_USE)"

$(TS_BUILD)/stamps/synth.sum: FORCE
	$(call ts_stamp,$(TS_RTL) $(TS_FLOW)/config.mk $(TS_FUNC_SDC),$(TS_LANES) $(TS_THREADS) $(TS_RTL) $(TS_DONT_USE))

$(TS_BUILD)/1_synth.v: $(TS_BUILD)/stamps/synth.sum
	@mkdir -p $(TS_BUILD)/logs $(TS_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) $(TS_ORFS_ARGS) clean_synth
	$(call ts_timed,$(MAKE) -C $(FLOW_HOME) $(TS_ORFS_ARGS) synth,synth)
	cp $(TS_ORFS_REPORTS)/synth_stat.txt $(TS_BUILD)/reports/synth_stat.txt
	cp $(TS_ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: token_slice-synth
token_slice-synth: $(TS_BUILD)/1_synth.v

# Stages
# Every stage reads the previous database and writes its own, in one
# OpenROAD session at a fixed thread count.
TS_SETUP := $(TS_FLOW)/setup.tcl flow/common/asap7.tcl flow/common/area.tcl $(TS_FUNC_SDC)
TS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_COMMON=flow/common TS_FLOW=$(TS_FLOW) THREADS=$(TS_THREADS) LANES=$(TS_LANES) \
  FUNC_SDC=$(TS_FUNC_SDC) SHIFT_SDC=$(TS_SHIFT_SDC) SYNTH_NETLIST=$(TS_BUILD)/1_synth.v \
  REPORTS=$(TS_BUILD)/reports FLOW_SDC=$(TS_FLOW)/flow.sdc
TS_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(TS_THREADS) -exit

# $(call ts_stage,NAME,NUMBER,INPUT,EXTRA_FILES)
define ts_stage
$(TS_BUILD)/stamps/$(1).sum: FORCE
	$$(call ts_stamp,$(TS_FLOW)/$(1).tcl $(TS_SETUP) $(4),$(TS_THREADS))

$(TS_BUILD)/$(2)_$(1).odb: $(3) $(TS_BUILD)/stamps/$(1).sum
	@mkdir -p $(TS_BUILD)/logs $(TS_BUILD)/reports
	$$(call ts_timed,$(TS_ENV) STAGE_IN=$(3) STAGE_OUT=$$@.new $(TS_OPENROAD) $(TS_FLOW)/$(1).tcl \
	  > $(TS_BUILD)/logs/$(2)_$(1).log 2>&1 || { tail -5 $(TS_BUILD)/logs/$(2)_$(1).log; false; },$(1))
	mv $$@.new $$@

.PHONY: token_slice-$(1)
token_slice-$(1): $(TS_BUILD)/$(2)_$(1).odb
HELP_TARGETS += token_slice-$(1)
endef

$(eval $(call ts_stage,floorplan,2,$(TS_BUILD)/1_synth.v))
$(eval $(call ts_stage,macros,3,$(TS_BUILD)/2_floorplan.odb))
$(eval $(call ts_stage,pins,4,$(TS_BUILD)/3_macros.odb))
$(eval $(call ts_stage,pdn,5,$(TS_BUILD)/4_pins.odb))
$(eval $(call ts_stage,taps,6,$(TS_BUILD)/5_pdn.odb))
$(eval $(call ts_stage,scan,7,$(TS_BUILD)/6_taps.odb,flow/common/scan.tcl))
$(eval $(call ts_stage,global_place,8,$(TS_BUILD)/7_scan.odb,flow/common/scan.tcl))
$(eval $(call ts_stage,spares,9,$(TS_BUILD)/8_global_place.odb,flow/common/units.tcl))
$(eval $(call ts_stage,place,10,$(TS_BUILD)/9_spares.odb,$(TS_FLOW)/timing.tcl flow/common/report.tcl flow/common/scan.tcl flow/common/units.tcl))

# From the clock tree on, every stage reads the flow constraints
TS_BACKEND := $(TS_FLOW)/backend.tcl $(TS_FLOW)/flow.sdc flow/common/report.tcl
$(eval $(call ts_stage,cts,11,$(TS_BUILD)/10_place.odb,$(TS_BACKEND)))
$(eval $(call ts_stage,global_route,12,$(TS_BUILD)/11_cts.odb,$(TS_BACKEND)))
$(eval $(call ts_stage,route,13,$(TS_BUILD)/12_global_route.odb,$(TS_BACKEND)))
$(eval $(call ts_stage,fill,14,$(TS_BUILD)/13_route.odb,$(TS_BACKEND)))

# Final database
# The database, DEF and netlist are written before extraction, which drops
# the router's patches. The SPEF serves the reports and the views.
$(TS_BUILD)/stamps/final.sum: FORCE
	$(call ts_stamp,$(TS_FLOW)/final.tcl $(TS_SETUP) $(TS_BACKEND),$(TS_THREADS))

$(TS_BUILD)/final.odb: $(TS_BUILD)/14_fill.odb $(TS_BUILD)/stamps/final.sum
	$(call ts_timed,$(TS_ENV) STAGE_IN=$< STAGE_OUT=$(TS_BUILD)/final $(TS_OPENROAD) $(TS_FLOW)/final.tcl \
	  > $(TS_BUILD)/logs/final.log 2>&1 || { tail -5 $(TS_BUILD)/logs/final.log; false; },final)

.PHONY: token_slice-final
token_slice-final: $(TS_BUILD)/final.odb
HELP_TARGETS += token_slice-final

# GDS
# The platform's KLayout stream, with a technology file whose LEF paths
# count from the DEF's folder. The SRAMs have no layout and stay empty.
TS_PLATFORM := $(FLOW_HOME)/platforms/asap7
TS_LEFS := $(TS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(TS_PLATFORM)/lef/$(name).lef)
TS_GDS := $(foreach vt,L R SL,$(TS_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(TS_BUILD)/final.gds: $(TS_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TS_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TS_BUILD)/klayout.lyt --lef-files $(TS_LEFS) --reference-dir $(TS_BUILD)
	$(call ts_timed,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=token_slice -rd in_def=$(TS_BUILD)/final.def \
	  -rd in_files="$(TS_GDS)" -rd seal_file= -rd out_file=$(TS_BUILD)/final.new.gds -rd tech_file=$(TS_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TS_BUILD)/logs/gds.log 2>&1 || { tail -5 $(TS_BUILD)/logs/gds.log; false; },gds)
	mv $(TS_BUILD)/final.new.gds $@

.PHONY: token_slice-gds
token_slice-gds: $(TS_BUILD)/final.gds
HELP_TARGETS += token_slice-gds

# Timing reports of the placed slice in both modes, at any time
.PHONY: token_slice-timing
token_slice-timing: $(TS_BUILD)/10_place.odb
	for mode in func shift; do \
	  $(TS_ENV) STAGE_IN=$< MODE=$$mode $(TS_OPENROAD) $(TS_FLOW)/timing.tcl \
	    > $(TS_BUILD)/logs/timing_$$mode.log 2>&1 || { tail -5 $(TS_BUILD)/logs/timing_$$mode.log; exit 1; }; \
	  cat $(TS_BUILD)/reports/timing_$$mode.txt; \
	done

# Views for the top level
# write_timing_model counts the driving cell of the clock port into every
# arc, so the views read a copy of the constraints without set_driving_cell.
TS_VIEWS := $(TS_BUILD)/views
TS_CORNERS := ss tt ff

# They come from the final database and its SPEF, or with
# TS_VIEWS_SOURCE=place from the placed database, as in CI. The choice was
# once made by whether final.odb existed when make started, so that on an
# empty build folder 'make token_slice-gds token_slice-views' wrote the
# views from the placed database, with the clock pin loaded by every
# register (669 fF at SS) and no tree, while the top took them for the
# routed slice's.
TS_VIEWS_SOURCE ?= final
ifeq ($(TS_VIEWS_SOURCE),final)
TS_VIEWS_ODB := $(TS_BUILD)/final.odb
TS_VIEWS_SPEF := $(TS_BUILD)/final.spef
else ifeq ($(TS_VIEWS_SOURCE),place)
TS_VIEWS_ODB := $(TS_BUILD)/10_place.odb
TS_VIEWS_SPEF :=
else
$(error TS_VIEWS_SOURCE is final or place, not '$(TS_VIEWS_SOURCE)')
endif

$(TS_BUILD)/stamps/views.sum: FORCE
	$(call ts_stamp,$(TS_FLOW)/views.tcl $(TS_SETUP),$(TS_THREADS) $(TS_CORNERS) $(TS_VIEWS_SOURCE))

$(TS_VIEWS)/token_slice_%.lib: $(TS_VIEWS_ODB) $(TS_BUILD)/stamps/views.sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TS_FUNC_SDC) > $(TS_VIEWS)/token_slice_$*.sdc
	$(call ts_timed,$(TS_ENV) STAGE_IN=$< SPEF=$(TS_VIEWS_SPEF) CORNERS=$* VIEWS=$(TS_VIEWS) VIEWS_SDC=$(TS_VIEWS)/token_slice_$*.sdc \
	  $(TS_OPENROAD) $(TS_FLOW)/views.tcl > $(TS_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -5 $(TS_BUILD)/logs/views_$*.log; false; },views_$*)

# One corner at a time, even under make -j, to stay at the thread count
$(TS_VIEWS)/token_slice_tt.lib: | $(TS_VIEWS)/token_slice_ss.lib
$(TS_VIEWS)/token_slice_ff.lib: | $(TS_VIEWS)/token_slice_tt.lib

$(TS_VIEWS)/token_slice.lef: $(TS_VIEWS)/token_slice_tt.lib
	@test -f $@

.PHONY: token_slice-views
token_slice-views: $(TS_CORNERS:%=$(TS_VIEWS)/token_slice_%.lib) $(TS_VIEWS)/token_slice.lef

# Early views from the clock-tree stage, in a folder of their own, so that
# the top can be placed and routed while the slice routes. Their clock
# latency is the tree's estimate at placement parasitics; the top's
# sign-off reads the final views.
TS_VIEWS_CTS := $(TS_BUILD)/views_cts

$(TS_VIEWS_CTS)/token_slice_%.lib: $(TS_BUILD)/11_cts.odb $(TS_BUILD)/stamps/views.sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TS_FUNC_SDC) > $(TS_VIEWS_CTS)/token_slice_$*.sdc
	$(call ts_timed,$(TS_ENV) STAGE_IN=$< CLOCK_TREE=1 CORNERS=$* VIEWS=$(TS_VIEWS_CTS) VIEWS_SDC=$(TS_VIEWS_CTS)/token_slice_$*.sdc \
	  $(TS_OPENROAD) $(TS_FLOW)/views.tcl > $(TS_BUILD)/logs/views_cts_$*.log 2>&1 \
	  || { tail -5 $(TS_BUILD)/logs/views_cts_$*.log; false; },views_cts_$*)

$(TS_VIEWS_CTS)/token_slice_tt.lib: | $(TS_VIEWS_CTS)/token_slice_ss.lib
$(TS_VIEWS_CTS)/token_slice_ff.lib: | $(TS_VIEWS_CTS)/token_slice_tt.lib

$(TS_VIEWS_CTS)/token_slice.lef: $(TS_VIEWS_CTS)/token_slice_tt.lib
	@test -f $@

.PHONY: token_slice-views-cts
token_slice-views-cts: $(TS_CORNERS:%=$(TS_VIEWS_CTS)/token_slice_%.lib) $(TS_VIEWS_CTS)/token_slice.lef
HELP_TARGETS += token_slice-views-cts

.PHONY: token_slice-clean
token_slice-clean:
	rm -rf $(TS_BUILD)
