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
  REPORTS=$(TS_BUILD)/reports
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

$(TS_BUILD)/stamps/views.sum: FORCE
	$(call ts_stamp,$(TS_FLOW)/views.tcl $(TS_SETUP),$(TS_THREADS) $(TS_CORNERS))

$(TS_VIEWS)/token_slice_%.lib: $(TS_BUILD)/10_place.odb $(TS_BUILD)/stamps/views.sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TS_FUNC_SDC) > $(TS_VIEWS)/token_slice_$*.sdc
	$(call ts_timed,$(TS_ENV) STAGE_IN=$< CORNERS=$* VIEWS=$(TS_VIEWS) VIEWS_SDC=$(TS_VIEWS)/token_slice_$*.sdc \
	  $(TS_OPENROAD) $(TS_FLOW)/views.tcl > $(TS_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -5 $(TS_BUILD)/logs/views_$*.log; false; },views_$*)

# One corner at a time, even under make -j, to stay at the thread count
$(TS_VIEWS)/token_slice_tt.lib: | $(TS_VIEWS)/token_slice_ss.lib
$(TS_VIEWS)/token_slice_ff.lib: | $(TS_VIEWS)/token_slice_tt.lib

$(TS_VIEWS)/token_slice.lef: $(TS_VIEWS)/token_slice_tt.lib
	@test -f $@

.PHONY: token_slice-views
token_slice-views: $(TS_CORNERS:%=$(TS_VIEWS)/token_slice_%.lib) $(TS_VIEWS)/token_slice.lef

.PHONY: token_slice-clean
token_slice-clean:
	rm -rf $(TS_BUILD)
