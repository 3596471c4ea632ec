# Revision B trial: the routed slice rewired in spare cells

# The input is a routed database with its netlist and SPEF beside it, the
# final stage unless given
REVB_INPUT ?= $(TS_BUILD)/final
REVB_BUILD ?= $(TS_BUILD)/revision_b
REVB_THREADS ?= $(TS_THREADS)
REVB_DETAILED ?= 1
REVB_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REVB_FILES := eco/revision_b.tcl eco/spare_eco.tcl eco/revision_b.gates eco/revision_b.reroute eco/trace_taps.py eco/check_revision_b.py
REVB_ENV = $(TS_ENV) THREADS=$(REVB_THREADS) REPORTS=$(REVB_BUILD)/reports \
  GATES=eco/revision_b.gates REROUTE=eco/revision_b.reroute TAPS=$(REVB_BUILD)/taps.txt SPEF_IN=$(REVB_INPUT).spef \
  DETAILED_ROUTE=$(REVB_DETAILED)

# The shifter nets that the rounding taps are found first, by function
$(REVB_BUILD)/revision_b.odb: $(REVB_INPUT).odb $(REVB_INPUT).v $(REVB_INPUT).spef $(REVB_FILES) $(TS_SETUP) $(TS_BACKEND)
	@mkdir -p $(REVB_BUILD)/logs $(REVB_BUILD)/reports
	python3 eco/trace_taps.py $(REVB_INPUT).v --libs $(REVB_LIBS) > $(REVB_BUILD)/taps.txt
	$(REVB_ENV) STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -no_init -no_splash -threads $(REVB_THREADS) -exit \
	  eco/revision_b.tcl > $(REVB_BUILD)/logs/revision_b.log 2>&1 || { tail -5 $(REVB_BUILD)/logs/revision_b.log; false; }
	cat $(REVB_BUILD)/reports/revision_b.txt

.PHONY: token_slice-revision-b
token_slice-revision-b: $(REVB_BUILD)/revision_b.odb
HELP_TARGETS += token_slice-revision-b

# Checks of the rewired netlist: the changed registers' inputs against the
# arithmetic (and broken copies that must fail), then the top-level
# testbench on the revision B cases with the netlist as the slice
.PHONY: token_slice-revision-b-check
token_slice-revision-b-check: $(REVB_BUILD)/revision_b.odb
	python3 eco/check_revision_b.py --before $(REVB_INPUT).v --after $(REVB_BUILD)/revision_b.v \
	  --libs $(REVB_LIBS) --test
	BENCH_JOBS=$(REVB_THREADS) bash eco/bench_revision_b.sh $(REVB_BUILD)/revision_b.v $(REVB_BUILD)/bench
HELP_TARGETS += token_slice-revision-b-check
