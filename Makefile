# ============================================================================
# Makefile  --  Crawfish-WGR build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
LEVELS  := wgr_slice wgr_xbar wgr_top
THREADS ?= 4

.PHONY: all ci test model signoff clean xcheck xcheck-bad designs scan-shift-bad

all: ci

# ----------------------------------------------------------------------------
# Flow and models
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk
-include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	python3 scripts/run_ci.py

test:
	python3 -m pytest -q tests

designs:
	python3 scripts/write_designs.py

# ----------------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------------
xcheck:
	python3 scripts/xcheck.py --out build/xcheck

# Must fail: a control register without its reset
xcheck-bad:
	python3 scripts/xcheck.py --out build/xcheck_bad --patch tests/cases/xcheck_down_count_no_reset.patch; \
	test $$? -eq 1

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-shift-%:
	python3 scripts/scan_shift.py $* build/flow/$*/4_5_timing.odb --out build/scan/$*

# Must fail: one scan flop's enable tied low
scan-shift-bad:
	mkdir -p build/scan/bad
	SCAN_DB=build/flow/wgr_slice/4_5_timing.odb SCAN_BROKEN_DB=build/scan/bad/broken.odb \
	  openroad -python -no_init -no_splash -exit tests/cases/scan_break_enable.py
	python3 scripts/scan_shift.py wgr_slice build/scan/bad/broken.odb --out build/scan/bad/run; \
	test $$? -eq 1

clean:
	rm -rf build/*
