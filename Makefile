# ============================================================================
# Makefile  --  Crawfish-WGR build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
LEVELS  := wgr_slice wgr_xbar wgr_top
THREADS ?= 4

.PHONY: all ci test model signoff clean xcheck xcheck-bad designs scan-shift-bad picture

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
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Runs every level to GDS and the sign-off command on it, then the project's
# own checks, and fails if any of them fails.
signoff:
	status=0; \
	for level in wgr_xbar wgr_slice wgr_top; do \
	  $(MAKE) gds-$$level THREADS=$(THREADS) && \
	    signoff run signoff/$$level.toml -j 8 --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) xcheck xcheck-bad scan-shift-bad || status=1; \
	for level in wgr_xbar wgr_slice; do \
	  $(MAKE) scan-shift-$$level || status=1; \
	done; \
	exit $$status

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

# ----------------------------------------------------------------------------
# Layout picture of the documents
# ----------------------------------------------------------------------------
doc/images/wgr_top_placed.png: build/flow/wgr_top/4_5_timing.odb build/flow/wgr_slice/4_5_timing.odb \
                               build/flow/wgr_xbar/4_5_timing.odb scripts/placement_dump.py scripts/placement_picture.py
	mkdir -p build/picture
	openroad -python -no_init -no_splash -exit scripts/placement_dump.py $< build/picture/top.boxes \
	  wgr_slice=build/flow/wgr_slice/4_5_timing.odb wgr_xbar=build/flow/wgr_xbar/4_5_timing.odb
	klayout -zz -r scripts/placement_picture.py -rd boxes=build/picture/top.boxes -rd out=$@ -rd width=720

picture: doc/images/wgr_top_placed.png

clean:
	rm -rf build/*
