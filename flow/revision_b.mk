# Revision B for sign-off: the patched RTL synthesized, the slice's GDS and
# views, and the top's GDS with revision B slices

REVB_FOLDER := $(REVB_BUILD)/$(REVB_LAST)
REVB_RTL := $(REVB_FOLDER)/rtl
HELP_TARGETS += token_slice-revision-b-synth token_slice-revision-b-gds token_slice-revision-b-views \
  mismi_sae-revision-b-gds

# Patched RTL
# revision-b-rtl always rewrites the copy; this rule only when the content
# of a patch or of the RTL changes (ts_stamp), so that synthesis does not
# rerun for nothing. The stamps lie beside the copy, which the script
# removes first.
$(REVB_FOLDER)/stamps/rtl.sum: FORCE
	$(call ts_stamp,$(REVB_SELECTED:%=eco/%.patch) eco/apply_revision_b.sh $(wildcard rtl/*.sv),$(REVB_SELECTED))

$(REVB_RTL)/changes.txt: $(REVB_FOLDER)/stamps/rtl.sum
	bash eco/apply_revision_b.sh $(REVB_RTL) $(REVB_SELECTED)

# Synthesis
# The slice's own ORFS synthesis with its configuration and exclusions,
# only the RTL files taken from the patched copy
REVB_SYNTH := $(REVB_FOLDER)/synth
REVB_SYNTH_RTL = $(patsubst rtl/%,$(REVB_RTL)/rtl/%,$(TS_RTL))
REVB_ORFS_ARGS = DESIGN_CONFIG=$(abspath $(TS_FLOW)/config.mk) WORK_HOME=$(abspath $(REVB_SYNTH)/orfs) \
  NUM_CORES=$(REVB_THREADS) TS_LANES=$(TS_LANES) TS_RTL="$(abspath $(REVB_SYNTH_RTL))" \
  TS_FUNC_SDC=$(abspath $(TS_FUNC_SDC)) DONT_USE_CELLS="$(TS_DONT_USE)"

# The stamp hashes the slice's files of the patched copy, so that a change
# of the spine alone does not synthesize the slice again.
$(REVB_FOLDER)/stamps/synth.sum: $(REVB_RTL)/changes.txt FORCE
	$(call ts_stamp,$(REVB_SYNTH_RTL) $(TS_FLOW)/config.mk $(TS_FUNC_SDC),$(REVB_THREADS) $(TS_LANES) $(TS_DONT_USE))

$(REVB_SYNTH)/1_synth.v: $(REVB_FOLDER)/stamps/synth.sum
	@mkdir -p $(REVB_SYNTH)/logs $(REVB_SYNTH)/reports
	$(MAKE) -C $(FLOW_HOME) $(REVB_ORFS_ARGS) clean_synth > $(REVB_SYNTH)/logs/synth.log 2>&1
	$(MAKE) -C $(FLOW_HOME) $(REVB_ORFS_ARGS) synth >> $(REVB_SYNTH)/logs/synth.log 2>&1 \
	  || { tail -20 $(REVB_SYNTH)/logs/synth.log; false; }
	cp $(REVB_SYNTH)/orfs/reports/asap7/token_slice/base/synth_stat.txt $(REVB_SYNTH)/reports/synth_stat.txt
	cp $(REVB_SYNTH)/orfs/results/asap7/token_slice/base/1_2_yosys.v $@

.PHONY: token_slice-revision-b-synth
token_slice-revision-b-synth: $(REVB_SYNTH)/1_synth.v

# Slice GDS
# Streamed from the last change's DEF as the slice's final.gds is, with
# the same LEFs and kit GDS and the SRAMs empty
$(REVB_OUTPUT).def: $(REVB_OUTPUT).odb ;

$(REVB_OUTPUT).gds: $(REVB_OUTPUT).def
	@mkdir -p $(REVB_FOLDER)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TS_PLATFORM)/KLayout/asap7.lyt \
	  --output $(REVB_FOLDER)/klayout.lyt --lef-files $(TS_LEFS) --reference-dir $(REVB_FOLDER)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=token_slice -rd in_def=$< \
	  -rd in_files="$(TS_GDS)" -rd seal_file= -rd out_file=$(REVB_OUTPUT).new.gds \
	  -rd tech_file=$(REVB_FOLDER)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(REVB_FOLDER)/logs/gds.log 2>&1 || { tail -5 $(REVB_FOLDER)/logs/gds.log; false; }
	mv $(REVB_OUTPUT).new.gds $@

.PHONY: token_slice-revision-b-gds
token_slice-revision-b-gds: $(REVB_OUTPUT).gds

# Slice views
# One session a corner from the last change's database and SPEF, as the
# slice's own views, with the constraints copied without set_driving_cell
REVB_VIEWS := $(REVB_FOLDER)/views
REVB_VIEWS_ENV = $(TS_ENV) THREADS=$(REVB_THREADS) REPORTS=$(REVB_FOLDER)/reports

$(REVB_FOLDER)/stamps/views.sum: FORCE
	$(call ts_stamp,$(TS_FLOW)/views.tcl $(TS_SETUP),$(REVB_THREADS))

$(REVB_VIEWS)/token_slice_%.lib: $(REVB_OUTPUT).odb $(REVB_FOLDER)/stamps/views.sum
	@mkdir -p $(@D) $(REVB_FOLDER)/logs $(REVB_FOLDER)/reports
	grep -v '^set_driving_cell' $(TS_FUNC_SDC) > $(REVB_VIEWS)/token_slice_$*.sdc
	$(REVB_VIEWS_ENV) STAGE_IN=$< SPEF=$(REVB_OUTPUT).spef CORNERS=$* VIEWS=$(REVB_VIEWS) \
	  VIEWS_SDC=$(REVB_VIEWS)/token_slice_$*.sdc \
	  $(OPENROAD) -no_init -no_splash -threads $(REVB_THREADS) -exit $(TS_FLOW)/views.tcl \
	  > $(REVB_FOLDER)/logs/views_$*.log 2>&1 || { tail -5 $(REVB_FOLDER)/logs/views_$*.log; false; }

$(REVB_VIEWS)/token_slice_tt.lib: | $(REVB_VIEWS)/token_slice_ss.lib
$(REVB_VIEWS)/token_slice_ff.lib: | $(REVB_VIEWS)/token_slice_tt.lib

$(REVB_VIEWS)/token_slice.lef: $(REVB_VIEWS)/token_slice_tt.lib
	@test -f $@

.PHONY: token_slice-revision-b-views
token_slice-revision-b-views: $(TS_CORNERS:%=$(REVB_VIEWS)/token_slice_%.lib) $(REVB_VIEWS)/token_slice.lef

# Top GDS with revision B slices
# The top's database is revision A's, so its DEF is streamed again with the
# revision B slice GDS and LEF into a file of its own beside 6_final.gds.
# The rule reads the DEF that mismi_sae-final wrote and does not depend on
# 6_final.odb, so that it never starts the top's stages again.
REVB_TOP_LEFS = $(filter-out $(TOP_FINAL_LEF),$(TOP_LEFS)) $(REVB_VIEWS)/token_slice.lef
REVB_TOP_GDS = $(filter-out $(TOP_SLICE_GDS),$(TOP_GDS)) $(REVB_OUTPUT).gds

$(TOP_BUILD)/6_final_revb.gds: $(TOP_BUILD)/6_final.def $(REVB_OUTPUT).gds $(REVB_VIEWS)/token_slice.lef
	@mkdir -p $(TOP_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout_revb.lyt --lef-files $(REVB_TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mismi_sae -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(REVB_TOP_GDS)" -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final_revb.new.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout_revb.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_BUILD)/logs/gds_revb.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds_revb.log; false; }
	mv $(TOP_BUILD)/6_final_revb.new.gds $@

.PHONY: mismi_sae-revision-b-gds
mismi_sae-revision-b-gds: $(TOP_BUILD)/6_final_revb.gds
