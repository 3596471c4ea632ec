# Checks that sign-off does not run: scan shift of the placed netlists and four-state reset of the RTL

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

# Passes only when the RTL copy without the o_valid reset fails the check
check-reset-test:
	bash scripts/reset_x.sh test
