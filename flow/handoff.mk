# Hand-off views of the token slice and the top, for revision A or B

HELP_TARGETS += handoff handoff-check
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff

# Revision A inputs, the signed-off slice
HANDOFF_REVA_ODB ?= $(TS_BUILD)/final.odb
HANDOFF_REVA_NETLIST ?= $(TS_BUILD)/final.v
HANDOFF_REVA_SPEF ?= $(TS_BUILD)/final.spef
HANDOFF_REVA_GDS ?= $(TS_BUILD)/final.gds

# Revision B inputs, the output of the revision B change
HANDOFF_REVB_ODB ?= $(if $(REVB_OUTPUT),$(REVB_OUTPUT).odb)
HANDOFF_REVB_NETLIST ?= $(if $(REVB_OUTPUT),$(REVB_OUTPUT).v)
HANDOFF_REVB_SPEF ?= $(if $(REVB_OUTPUT),$(REVB_OUTPUT).spef)
HANDOFF_REVB_GDS ?= $(if $(REVB_OUTPUT),$(REVB_OUTPUT).gds)

# Top inputs
# The slices are black boxes in the top's database, netlist and SPEF, so
# both revisions share them. Only the GDS and the timing models change.
HANDOFF_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
HANDOFF_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
HANDOFF_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
HANDOFF_TOP_DEF ?= $(TOP_BUILD)/6_final.def

HANDOFF_REV := $(subst a,A,$(subst b,B,$(REVISION)))
HANDOFF_SLICE_INPUTS := $(foreach kind,ODB NETLIST SPEF GDS,HANDOFF_REV$(HANDOFF_REV)_$(kind))
HANDOFF_TOP_INPUTS := HANDOFF_TOP_ODB HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF HANDOFF_TOP_DEF
HANDOFF_SLICE_ODB = $(HANDOFF_REV$(HANDOFF_REV)_ODB)
HANDOFF_SLICE_NETLIST = $(HANDOFF_REV$(HANDOFF_REV)_NETLIST)
HANDOFF_SLICE_SPEF = $(HANDOFF_REV$(HANDOFF_REV)_SPEF)
HANDOFF_SLICE_GDS = $(HANDOFF_REV$(HANDOFF_REV)_GDS)

# Every input must be there before anything is written
ifneq ($(filter handoff handoff-check,$(MAKECMDGOALS)),)
ifeq ($(filter a b,$(REVISION)),)
$(error the hand-off needs REVISION=a or REVISION=b)
endif
endif
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff_missing := $(strip $(foreach name,$(HANDOFF_SLICE_INPUTS) $(HANDOFF_TOP_INPUTS),$(if $(wildcard $($(name))),,$(name))))
ifneq ($(handoff_missing),)
$(foreach name,$(handoff_missing),$(info missing input $(name) = $(or $($(name)),(not set))))
ifeq ($(REVISION),b)
$(info The revision B slice is the output of make token_slice-revision-b (REVB_OUTPUT = $(or $(REVB_OUTPUT),not set)), \
  with its GDS beside it. Each input can also be given by its variable.)
endif
$(error the hand-off of revision $(REVISION) lacks $(words $(handoff_missing)) of its inputs)
endif
endif

# Folders
HANDOFF_OUT := $(HANDOFF_DIR)/$(REVISION)
HANDOFF_SLICE := $(HANDOFF_OUT)/token_slice
HANDOFF_TOP := $(HANDOFF_OUT)/mismi_sae
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = FLOW_COMMON=flow/common THREADS=$(HANDOFF_THREADS)
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Inputs are named by their absolute paths in the prerequisites, so that
# make takes them as they are and never runs the flow's or the change's
# rules on them. The hand-off follows the signed-off data and rebuilds none.
handoff_input = $(abspath $(1))

# $(call handoff_run,LOG,COMMAND) runs a session into its log, with the
# log's tail on failure and its time in work/logs/times.txt
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	start=$$(date +%s); $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(HANDOFF_LOGS)/times.txt
endef

# Copies and parasitics of one level
# The kit has one set of extraction rules, so one extraction serves every
# corner. Each corner's SPEF is that extraction under the corner's name,
# with a comment line that says so.
# $(call handoff_level,LEVEL,FOLDER,NETLIST,SPEF)
define handoff_level
$(2)/$(1).v: $(call handoff_input,$(3))
	@mkdir -p $$(@D)
	cp $(3) $$@

$(2)/$(1)_%.spef: $(call handoff_input,$(4))
	@mkdir -p $$(@D)
	{ echo '// $(1) at $$*, from the single extraction of the ASAP7 rules, which serves every corner'; cat $(4); } > $$@.new
	mv $$@.new $$@

$(2)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# write_timing_model counts the driving cell of the clock port into every
# arc, so the models read a copy of the functional constraints without it.
$(HANDOFF_WORK)/$(1).model.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -Ev '^[[:space:]]*set_driving_cell' $$< > $$@.new
	! grep -q set_driving_cell $$@.new
	mv $$@.new $$@
endef

$(eval $(call handoff_level,token_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_NETLIST),$(HANDOFF_SLICE_SPEF)))
$(eval $(call handoff_level,mismi_sae,$(HANDOFF_TOP),$(HANDOFF_TOP_NETLIST),$(HANDOFF_TOP_SPEF)))

# Slice GDS, as the flow or the change streamed it
$(HANDOFF_SLICE)/token_slice.gds: $(call handoff_input,$(HANDOFF_SLICE_GDS))
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_GDS) $@

# Slice views
# The slice's own view script, one corner a session, since with several
# corners loaded the fast model gets the slow clock-to-output. The TT
# session also writes the abstract.
$(HANDOFF_SLICE)/token_slice_%.lib: $(call handoff_input,$(HANDOFF_SLICE_ODB)) $(call handoff_input,$(HANDOFF_SLICE_SPEF)) \
    $(HANDOFF_WORK)/token_slice.model.sdc flow/token_slice/views.tcl flow/token_slice/setup.tcl flow/common/asap7.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/token_slice_$*
	$(call handoff_run,token_slice_$*,$(HANDOFF_ENV) TS_FLOW=flow/token_slice CORNERS=$* \
	  STAGE_IN=$(HANDOFF_SLICE_ODB) SPEF=$(HANDOFF_SLICE_SPEF) VIEWS=$(HANDOFF_WORK)/token_slice_$* \
	  VIEWS_SDC=$(HANDOFF_WORK)/token_slice.model.sdc $(HANDOFF_OPENROAD) flow/token_slice/views.tcl)
	$(if $(filter tt,$*),mv $(HANDOFF_WORK)/token_slice_$*/token_slice.lef $(HANDOFF_SLICE)/token_slice.lef)
	mv $(HANDOFF_WORK)/token_slice_$*/token_slice_$*.lib $@

$(HANDOFF_SLICE)/token_slice_tt.lib: | $(HANDOFF_SLICE)/token_slice_ss.lib
$(HANDOFF_SLICE)/token_slice_ff.lib: | $(HANDOFF_SLICE)/token_slice_tt.lib

$(HANDOFF_SLICE)/token_slice.lef: $(HANDOFF_SLICE)/token_slice_tt.lib
	@test -f $@

# Top abstract
$(HANDOFF_TOP)/mismi_sae.lef: $(call handoff_input,$(HANDOFF_TOP_ODB)) flow/handoff/top_abstract.tcl
	@mkdir -p $(@D)
	$(call handoff_run,mismi_sae_lef,$(HANDOFF_ENV) TOP_ODB=$(HANDOFF_TOP_ODB) LEF_OUT=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl)
	mv $@.new $@

# Top timing models
# One corner a session, each with the slice views of its corner, the top's
# extraction and the functional constraints without the driving cell.
$(HANDOFF_TOP)/mismi_sae_%.lib: $(call handoff_input,$(HANDOFF_TOP_ODB)) $(call handoff_input,$(HANDOFF_TOP_SPEF)) \
    $(HANDOFF_SLICE)/token_slice_%.lib $(HANDOFF_WORK)/mismi_sae.model.sdc flow/handoff/top_model.tcl flow/common/asap7.tcl
	@mkdir -p $(@D)
	$(call handoff_run,mismi_sae_$*,$(HANDOFF_ENV) CORNER=$* TOP_ODB=$(HANDOFF_TOP_ODB) TOP_SPEF=$(HANDOFF_TOP_SPEF) \
	  SLICE_LIB=$(HANDOFF_SLICE)/token_slice_$*.lib MODEL_SDC=$(HANDOFF_WORK)/mismi_sae.model.sdc LIB_OUT=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/top_model.tcl)
	mv $@.new $@

$(HANDOFF_TOP)/mismi_sae_tt.lib: | $(HANDOFF_TOP)/mismi_sae_ss.lib
$(HANDOFF_TOP)/mismi_sae_ff.lib: | $(HANDOFF_TOP)/mismi_sae_tt.lib

# Top GDS
# The top's DEF streamed with the kit's cells and this revision's slice
# merged in. Only the SRAMs inside the slice may stay empty, and a technology
# file whose LEF paths count from the DEF's folder reads the DEF.
HANDOFF_TOP_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HANDOFF_SLICE)/token_slice.lef
HANDOFF_TOP_GDS = $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(HANDOFF_SLICE)/token_slice.gds

$(HANDOFF_TOP)/mismi_sae.gds: $(call handoff_input,$(HANDOFF_TOP_DEF)) $(HANDOFF_SLICE)/token_slice.gds $(HANDOFF_SLICE)/token_slice.lef
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HANDOFF_PLATFORM)/KLayout/asap7.lyt \
	  --output $(HANDOFF_WORK)/klayout.lyt --lef-files $(HANDOFF_TOP_LEFS) --reference-dir $(dir $(HANDOFF_TOP_DEF))
	$(call handoff_run,mismi_sae_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mismi_sae \
	  -rd in_def=$(HANDOFF_TOP_DEF) -rd in_files="$(HANDOFF_TOP_GDS)" -rd seal_file= \
	  -rd out_file=$(HANDOFF_TOP)/mismi_sae.new.gds -rd tech_file=$(HANDOFF_WORK)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	mv $(HANDOFF_TOP)/mismi_sae.new.gds $@

# Read-me of each folder
# $(call handoff_readme,LEVEL,LINES) writes the folder's read-me from lines
# of file name and source.
HANDOFF_TITLE_a := revision A
HANDOFF_TITLE_b := revision B
define handoff_readme
	{ printf '%s\n' '$(1), $(HANDOFF_TITLE_$(REVISION))' '' \
	  'These views were written by make handoff REVISION=$(REVISION) from the files named below.' \
	  'They are generated at build time and are not kept under version control.' '' \
	  'The Liberty models were each written by write_timing_model in an OpenROAD session with only' \
	  'their own corner loaded, from the functional constraints without set_driving_cell. They list' \
	  'VDD and VSS as plain input pins without timing, as write_timing_model writes them.' \
	  'The ASAP7 kit has one set of extraction rules, so one extraction serves every corner. The three' \
	  'SPEF files hold the same parasitics, each under its corner name with a comment line that says so.' \
	  'Both constraint files read /opt/signoff/sdc.tcl for at_mean_arrival.' ''; \
	  printf '%-24s %s\n' File Source $(2); } > $@
endef

HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,token_slice.gds token_slice.lef token_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),token_slice_$(corner).lib token_slice_$(corner).spef) \
  token_slice.func.sdc token_slice.shift.sdc)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,mismi_sae.gds mismi_sae.lef mismi_sae.v \
  $(foreach corner,$(HANDOFF_CORNERS),mismi_sae_$(corner).lib mismi_sae_$(corner).spef) \
  mismi_sae.func.sdc mismi_sae.shift.sdc)

$(HANDOFF_SLICE)/README.txt: $(HANDOFF_SLICE_FILES) flow/handoff.mk
	$(call handoff_readme,token_slice, \
	  token_slice.gds $(HANDOFF_SLICE_GDS) \
	  token_slice.lef 'write_abstract_lef on $(HANDOFF_SLICE_ODB)' \
	  token_slice.v $(HANDOFF_SLICE_NETLIST) \
	  $(foreach corner,$(HANDOFF_CORNERS),token_slice_$(corner).lib \
	    'write_timing_model on $(HANDOFF_SLICE_ODB) with $(HANDOFF_SLICE_SPEF)') \
	  $(foreach corner,$(HANDOFF_CORNERS),token_slice_$(corner).spef $(HANDOFF_SLICE_SPEF)) \
	  token_slice.func.sdc constraints/token_slice.func.sdc \
	  token_slice.shift.sdc constraints/token_slice.shift.sdc)

$(HANDOFF_TOP)/README.txt: $(HANDOFF_TOP_FILES) flow/handoff.mk
	$(call handoff_readme,mismi_sae, \
	  mismi_sae.gds '$(HANDOFF_TOP_DEF) with the kit cells and ../token_slice/token_slice.gds' \
	  mismi_sae.lef 'write_abstract_lef on $(HANDOFF_TOP_ODB)' \
	  mismi_sae.v $(HANDOFF_TOP_NETLIST) \
	  $(foreach corner,$(HANDOFF_CORNERS),mismi_sae_$(corner).lib \
	    'write_timing_model on $(HANDOFF_TOP_ODB) with $(HANDOFF_TOP_SPEF) and ../token_slice/token_slice_$(corner).lib') \
	  $(foreach corner,$(HANDOFF_CORNERS),mismi_sae_$(corner).spef $(HANDOFF_TOP_SPEF)) \
	  mismi_sae.func.sdc constraints/mismi_sae.func.sdc \
	  mismi_sae.shift.sdc constraints/mismi_sae.shift.sdc)

# Checks
# Each folder is read back: the netlist links, every Liberty model and the
# abstract have the netlist's ports, the models are ordered SS, TT, FF in
# clock-to-output, the SPEF and both modes' constraints read without a
# warning, and the GDS has the level as its only top cell with no empty
# cell but the SRAMs.
HANDOFF_GDS_CHECK := import sys, klayout.db as db; \
  path, top, needed = sys.argv[1], sys.argv[2], sys.argv[3:]; layout = db.Layout(); layout.read(path); \
  tops = [cell.name for cell in layout.top_cells()]; \
  empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")); \
  absent = [name for name in needed if not layout.has_cell(name)]; \
  ok = tops == [top] and not empty and not absent; \
  print("check" if ok else "FAIL", path, "top cells", tops, "empty", empty, "absent", absent); sys.exit(0 if ok else 1)

define handoff_check
	$(call handoff_run,check_token_slice,$(HANDOFF_ENV) LEVEL=token_slice FOLDER=$(HANDOFF_SLICE) \
	  KIT_MACROS="fakeram_256x64 fakeram_256x128 fakeram7_64x28" LINK_LEFS= LINK_LIBS= \
	  $(HANDOFF_OPENROAD) flow/handoff/check.tcl)
	@grep -E '^(check|FAIL) ' $(HANDOFF_LOGS)/check_token_slice.log
	$(call handoff_run,check_mismi_sae,$(HANDOFF_ENV) LEVEL=mismi_sae FOLDER=$(HANDOFF_TOP) KIT_MACROS= \
	  LINK_LEFS=$(HANDOFF_SLICE)/token_slice.lef LINK_LIBS=$(HANDOFF_SLICE)/token_slice_tt.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/check.tcl)
	@grep -E '^(check|FAIL) ' $(HANDOFF_LOGS)/check_mismi_sae.log
	@$(PYTHON_EXE) -c '$(HANDOFF_GDS_CHECK)' $(HANDOFF_SLICE)/token_slice.gds token_slice
	@$(PYTHON_EXE) -c '$(HANDOFF_GDS_CHECK)' $(HANDOFF_TOP)/mismi_sae.gds mismi_sae token_slice
endef

.PHONY: handoff handoff-check
handoff: $(HANDOFF_SLICE)/README.txt $(HANDOFF_TOP)/README.txt
	$(handoff_check)
	@echo "hand-off of $(HANDOFF_TITLE_$(REVISION)) in $(HANDOFF_OUT)"

handoff-check:
	$(handoff_check)
