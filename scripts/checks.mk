# Own sign-off checks

SHELL := /bin/bash
BUILD ?= build/dts
CHECK_DIR ?= build/owncheck
CHECK_THREADS ?= 4
CHECK_PYTHON = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -python

# Databases and netlists judged
SCAN_DATABASE ?= $(BUILD)/6_final.odb
FOUR_STATE_DESIGN ?= $(BUILD)/6_final.v
SLVT_DATABASE ?= $(BUILD)/6_final.odb
UTILIZATION_DATABASE ?= $(BUILD)/6_final.odb
SKEW_DATABASE ?= $(BUILD)/6_final.odb

OWN_CHECKS = check-scan check-four-state check-slvt check-utilization check-port-skew
OWN_CHECK_TESTS = tests/test_scan_shift.sh tests/test_four_state.sh tests/test_slvt_share.sh \
	tests/test_utilization.sh tests/test_port_clock_skew.sh tests/test_check_views.sh

.PHONY: own-checks own-checks-test $(OWN_CHECKS)

# Run every check, and fail at the end if one failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

check-scan:
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/scan_shift.py $(SCAN_DATABASE) --threads $(CHECK_THREADS) \
		2>&1 | tee $(CHECK_DIR)/scan_shift.log; test $${PIPESTATUS[0]} -eq 0

check-four-state:
	mkdir -p $(CHECK_DIR)
	python3 scripts/four_state.py $(FOUR_STATE_DESIGN) --threads $(CHECK_THREADS) \
		2>&1 | tee $(CHECK_DIR)/four_state.log; test $${PIPESTATUS[0]} -eq 0

check-slvt:
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/slvt_share.py $(SLVT_DATABASE) \
		2>&1 | tee $(CHECK_DIR)/slvt_share.log; test $${PIPESTATUS[0]} -eq 0

# Judge the floorplan against the starting target, then the later database against the floorplan
check-utilization:
	mkdir -p $(CHECK_DIR)
	{ $(CHECK_PYTHON) scripts/utilization.py $(BUILD)/2_floorplan.odb && \
	  $(CHECK_PYTHON) scripts/utilization.py $(UTILIZATION_DATABASE) --floorplan $(BUILD)/2_floorplan.odb; } \
		2>&1 | tee $(CHECK_DIR)/utilization.log; test $${PIPESTATUS[0]} -eq 0

check-port-skew:
	mkdir -p $(CHECK_DIR)
	SKEW_DATABASE=$(SKEW_DATABASE) DTS_BUILD=$(BUILD) \
		openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/port_clock_skew.tcl \
		2>&1 | tee $(CHECK_DIR)/port_clock_skew.log; test $${PIPESTATUS[0]} -eq 0

# Show each check failing on bad inputs
own-checks-test:
	@failed=""; \
	for test in $(OWN_CHECK_TESTS); do \
	  DTS_BUILD=$(BUILD) bash $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own check tests failed:$$failed"; exit 1; fi; \
	echo "Own check tests passed"
