# Revision B: the RTL patches, the changes on the routed slice in spare
# cells, and their checks

# Changes, applied in this order whatever order they are named in
REVB_ORDER := rounding spared
REVB_CHANGES ?= rounding spared
ifneq ($(filter-out $(REVB_ORDER),$(REVB_CHANGES)),)
$(error REVB_CHANGES may name only $(REVB_ORDER))
endif
REVB_SELECTED := $(filter $(REVB_CHANGES),$(REVB_ORDER))
ifeq ($(REVB_SELECTED),)
$(error REVB_CHANGES names no change)
endif

# The input is a routed database with its netlist and SPEF beside it, the
# final stage unless given
REVB_INPUT ?= $(TS_BUILD)/final
REVB_BUILD ?= $(TS_BUILD)/revision_b
# Revision B runs on 4 threads beside the top's flow; its stamps hold the
# count, so every target that reaches it (the top's revision B GDS and the
# hand-off too) must use the same one or rebuild it
REVB_THREADS ?= 4
REVB_DETAILED ?= 1
REVB_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REVB_FILES := eco/revision_b.tcl eco/spare_eco.tcl eco/trace_taps.py eco/check_revision_b.py

# Steps
# Each change is a stage on the output of the change before it. A step's
# folder is named by the changes made so far (rounding, rounding-spared,
# spared), so that every order of inputs keeps its own outputs.
revb_empty :=
revb_space := $(revb_empty) $(revb_empty)
revb_prefix = $(subst $(revb_space),-,$(wordlist 1,$(1),$(REVB_SELECTED)))
REVB_INDICES := $(shell seq $(words $(REVB_SELECTED)))
REVB_STEPS := $(foreach k,$(REVB_INDICES),$(call revb_prefix,$(k)))
REVB_LAST := $(lastword $(REVB_STEPS))
REVB_OUTPUT := $(REVB_BUILD)/$(REVB_LAST)/$(lastword $(REVB_SELECTED))

# $(call revb_step,STEP,CHANGE,INPUT): the gate list of CHANGE on INPUT. A
# gate list with tap: signals first has its shifter nets found by function.
# The step's stamp hashes its scripts and lists (ts_stamp), so that a fresh
# checkout with new dates does not change the routed slice again.
define revb_step
$(REVB_BUILD)/$(1)/stamps/$(2).sum: FORCE
	$$(call ts_stamp,eco/$(2).gates $(wildcard eco/$(2).reroute) $(REVB_FILES) $(TS_SETUP) $(TS_BACKEND),$(REVB_THREADS) $(REVB_DETAILED))

$(REVB_BUILD)/$(1)/$(2).odb: $(3).odb $(3).v $(3).spef $(REVB_BUILD)/$(1)/stamps/$(2).sum
	@mkdir -p $(REVB_BUILD)/$(1)/logs $(REVB_BUILD)/$(1)/reports
	taps=; if grep -q 'tap:' eco/$(2).gates; then \
	  python3 eco/trace_taps.py $(3).v --libs $(REVB_LIBS) > $(REVB_BUILD)/$(1)/taps.txt || exit 1; \
	  taps=TAPS=$(REVB_BUILD)/$(1)/taps.txt; fi; \
	$(TS_ENV) THREADS=$(REVB_THREADS) REPORTS=$(REVB_BUILD)/$(1)/reports DETAILED_ROUTE=$(REVB_DETAILED) \
	  CHANGE=$(2) GATES=eco/$(2).gates $(if $(wildcard eco/$(2).reroute),REROUTE=eco/$(2).reroute) \
	  STAGE_IN=$(3).odb SPEF_IN=$(3).spef STAGE_OUT=$$@ env $$$$taps \
	  $(OPENROAD) -no_init -no_splash -threads $(REVB_THREADS) -exit eco/revision_b.tcl \
	  > $(REVB_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -5 $(REVB_BUILD)/$(1)/logs/$(2).log; false; }
	cat $(REVB_BUILD)/$(1)/reports/$(2).txt

$(REVB_BUILD)/$(1)/$(2).v $(REVB_BUILD)/$(1)/$(2).spef: $(REVB_BUILD)/$(1)/$(2).odb ;

# Each change is checked against the netlist it started from
.PHONY: revb-check-$(1)
revb-check-$(1): $(REVB_BUILD)/$(1)/$(2).odb
	python3 eco/check_revision_b.py --changes $(2) --before $(3).v --after $(REVB_BUILD)/$(1)/$(2).v \
	  --libs $(REVB_LIBS) --test
endef

# Step k reads REVB_INPUT if it is the first, else the output of step k - 1
revb_before = $(shell expr $(1) - 1)
revb_input = $(if $(filter 1,$(1)),$(REVB_INPUT),$(REVB_BUILD)/$(call revb_prefix,$(call revb_before,$(1)))/$(word $(call revb_before,$(1)),$(REVB_SELECTED)))
$(foreach k,$(REVB_INDICES),$(eval $(call revb_step,$(call revb_prefix,$(k)),$(word $(k),$(REVB_SELECTED)),$(call revb_input,$(k)))))

.PHONY: token_slice-revision-b
token_slice-revision-b: $(REVB_OUTPUT).odb
HELP_TARGETS += token_slice-revision-b

# Revision B RTL in source/rtl of the step folder, with the patches of
# REVB_CHANGES
.PHONY: revision-b-rtl
revision-b-rtl:
	bash eco/apply_revision_b.sh $(REVB_BUILD)/$(REVB_LAST)/source $(REVB_SELECTED)
HELP_TARGETS += revision-b-rtl

# The top-level testbench on the revision B cases of REVB_CHANGES, with the
# patched RTL (every case must pass, and every broken copy fail) and with
# revision A's RTL (every case must fail)
.PHONY: revision-b-bench
revision-b-bench:
	BENCH_JOBS=$(REVB_THREADS) bash eco/bench_revision_b.sh --changes "$(REVB_SELECTED)" --rtl --test \
	  $(REVB_BUILD)/$(REVB_LAST)/bench_rtl
	BENCH_JOBS=$(REVB_THREADS) bash eco/bench_revision_b.sh --changes "$(REVB_SELECTED)" --rtl --revision-a \
	  $(REVB_BUILD)/$(REVB_LAST)/bench_revision_a
HELP_TARGETS += revision-b-bench

# Checks of the rewired netlist: each change's registers against the
# arithmetic (with broken copies that must fail), all changes against the
# input, then the testbench with the netlist as the slice
.PHONY: token_slice-revision-b-check
token_slice-revision-b-check: $(REVB_STEPS:%=revb-check-%)
	python3 eco/check_revision_b.py --changes $(REVB_SELECTED) --before $(REVB_INPUT).v --after $(REVB_OUTPUT).v \
	  --libs $(REVB_LIBS)
	BENCH_JOBS=$(REVB_THREADS) bash eco/bench_revision_b.sh --changes "$(REVB_SELECTED)" --netlist $(REVB_OUTPUT).v \
	  $(REVB_BUILD)/$(REVB_LAST)/bench_netlist
HELP_TARGETS += token_slice-revision-b-check
