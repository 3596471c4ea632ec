# Checks that sign-off does not run, and the full sign-off of both levels

# The scan checks read the placed databases as they stand, so place first
.PHONY: check-scan check-scan-slice check-scan-top check-scan-test check-reset check-reset-test
HELP_TARGETS += check-scan check-scan-slice check-scan-top check-scan-test check-reset check-reset-test

check-scan: check-scan-slice check-scan-top

check-scan-slice:
	bash scripts/scan_shift.sh check slice

check-scan-top:
	bash scripts/scan_shift.sh check top

# Passes only when every broken copy of the netlists fails the check
check-scan-test:
	bash scripts/scan_shift.sh test slice
	bash scripts/scan_shift.sh test top

check-reset:
	bash scripts/reset_x.sh check

# Passes only when every broken RTL copy fails the check in the power-up orders it names
check-reset-test:
	bash scripts/reset_x.sh test

# Flat timing and clock skew across the two levels, on the final netlists and parasitics
.PHONY: check-flat-timing check-flat-timing-test check-clock-skew
HELP_TARGETS += check-flat-timing check-flat-timing-test check-clock-skew

check-flat-timing:
	bash scripts/flat_timing.sh timing

check-clock-skew:
	bash scripts/flat_timing.sh skew

# Passes only when every broken input fails the flat checks
check-flat-timing-test:
	bash scripts/test_flat_timing.sh full

# Cell mix of each level, and the check's own broken copies of the placed slice
# Only free spares count towards the spare share and reach, so the check
# also shows what an ECO leaves.
.PHONY: check-cells check-cells-slice check-cells-top check-cells-revision-b check-cells-test
HELP_TARGETS += check-cells check-cells-slice check-cells-top check-cells-revision-b check-cells-test
CHECK_CELLS_SLICE_DB ?= build/token_slice/final.odb
CHECK_CELLS_TOP_DB ?= build/mismi_sae/6_final.odb

check-cells: check-cells-slice check-cells-top

check-cells-slice:
	CHECK_DB=$(CHECK_CELLS_SLICE_DB) openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl

check-cells-top:
	CHECK_DB=$(CHECK_CELLS_TOP_DB) openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl

# Revision B slice
# Not part of check-cells. It reads what token_slice-revision-b wrote at the
# same REVB_BUILD, or CHECK_CELLS_REVB_DB, and fails while there is none.
CHECK_CELLS_REVB_DB ?= $(REVB_BUILD)/revision_b.odb

check-cells-revision-b:
	CHECK_DB=$(CHECK_CELLS_REVB_DB) openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl

check-cells-test:
	bash scripts/test_check_cells.sh build/token_slice/10_place.odb

# Congestion report names: each one the flow gives the global router is
# held for the session (flow/common/report.tcl), since the router keeps a
# pointer to it
.PHONY: check-report-names check-report-names-test
HELP_TARGETS += check-report-names check-report-names-test

check-report-names:
	python3 scripts/check_report_names.py flow eco

# Passes only when the flow's scripts pass and every broken copy fails
check-report-names-test:
	bash scripts/test_check_report_names.sh

# IR drop of each level from its sign-off report
.PHONY: check-ir check-ir-test
HELP_TARGETS += check-ir check-ir-test

check-ir:
	python3 scripts/check_ir.py build/signoff/token_slice/report.json build/signoff/mismi_sae/report.json

check-ir-test:
	bash scripts/test_check_ir.sh

# Full sign-off
# scripts/release.sh builds both levels from the committed files, runs each
# level's sign-off run with --release and every own check, side by side
# within the machine's cores and memory, and ends with a table of the jobs
# and the flows' stage times.
.PHONY: signoff
HELP_TARGETS += signoff

signoff:
	bash scripts/release.sh

# Base-layer XOR of a metal-only revision: every layer below M1 of revision B
# must match revision A. Both GDS and the top cell must be given, for example
# XOR_GDS_A=build/token_slice/final.gds XOR_GDS_B=<revision B GDS> XOR_TOP=token_slice
.PHONY: check-xor check-xor-test
HELP_TARGETS += check-xor check-xor-test
XOR_GDS_A ?=
XOR_GDS_B ?=
XOR_TOP ?=
XOR_THREADS ?= 2
XOR_TEST_DIR ?= build/own_checks/xor_base_test

check-xor:
	@test -n '$(and $(XOR_GDS_A),$(XOR_GDS_B),$(XOR_TOP))' || \
	  { echo "check-xor: give XOR_GDS_A, XOR_GDS_B and XOR_TOP (now '$(XOR_GDS_A)', '$(XOR_GDS_B)', '$(XOR_TOP)')"; exit 1; }
	$(PYTHON_EXE) scripts/xor_base.py '$(XOR_GDS_A)' '$(XOR_GDS_B)' '$(XOR_TOP)' --threads $(XOR_THREADS)

# Passes only when the slice and a metal-only copy pass and every broken copy fails
check-xor-test:
	PYTHON_EXE=$(PYTHON_EXE) bash scripts/test_xor_base.sh $(XOR_TEST_DIR) build/token_slice/final.gds $(XOR_THREADS)
