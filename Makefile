# ============================================================================
# Makefile  --  Crawfish-WGR build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
LEVELS  := wgr_slice wgr_xbar wgr_top
THREADS ?= 4

.PHONY: all ci test model signoff clean xcheck xcheck-bad designs scan-shift-bad scan-shift-top \
        bumps bumps-check bumps-check-bad drop-maps \
        scan-shift-top-bad picture pictures flat-timing flat-timing-bad clock-pins clock-pins-bad \
        apb-crossing apb-crossing-bad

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
# own checks, and fails if any of them fails. The crossbar and the slice
# build side by side (the crossbar's tree waits for the slice's), each
# level's sign-off run starts when its views are written, and the top starts
# its tree once both partitions have theirs. A failed step is listed in
# build/signoff_failed.txt and the steps that do not need it go on.
SIGNOFF_JOBS   ?= 3
SIGNOFF_FAILED := build/signoff_failed.txt

.PHONY: signoff-steps signoff-flat signoff-scan-top signoff-own

signoff:
	@mkdir -p build; rm -f $(SIGNOFF_FAILED)
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-steps THREADS=$(THREADS) || echo "make signoff-steps" >> $(SIGNOFF_FAILED)
	@if test -s $(SIGNOFF_FAILED); then echo "make signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff: every step passed"

# Every stage is a prerequisite in this one make, so that no stage is built
# twice at once. A sign-off run that fails is listed and the steps after it
# go on; a level that does not reach its views stops the steps that read it.
signoff-steps: signoff-own signoff-flat signoff-scan-top signoff-scan-wgr_xbar signoff-scan-wgr_slice

# The partitions' runs take four checks at a time beside the other levels'
# flows; the top's runs at the end and takes eight.
signoff_jobs = $(if $(filter wgr_top,$(1)),8,4)

# Each run records its figures in runs/signoff.csv, so that the record check
# reads this run's figures; RELEASE=1 adds the release bars. The runs share
# that file, so they take turns: the slice after the crossbar, and the top,
# whose levels check reads both partitions' runs, after both.
RELEASE          ?=
SIGNOFF_RUN_ARGS ?= --record $(if $(RELEASE),--release)

signoff-level-%: handoff-%
	signoff run signoff/$*.toml -j $(call signoff_jobs,$*) $(SIGNOFF_RUN_ARGS) --out build/signoff/$* || \
	  echo "signoff run signoff/$*.toml $(SIGNOFF_RUN_ARGS)" >> $(SIGNOFF_FAILED)

signoff-level-wgr_slice: | signoff-level-wgr_xbar
signoff-level-wgr_top: | signoff-level-wgr_slice signoff-level-wgr_xbar

signoff-flat: $(foreach level,$(LEVELS),signoff-level-$(level))
	$(MAKE) flat-timing flat-timing-bad || echo "make flat-timing flat-timing-bad" >> $(SIGNOFF_FAILED)

signoff-scan-%: handoff-%
	$(MAKE) scan-shift-$* || echo "make scan-shift-$*" >> $(SIGNOFF_FAILED)

signoff-scan-top: handoff-wgr_top handoff-wgr_slice handoff-wgr_xbar
	$(MAKE) scan-shift-bad scan-shift-top scan-shift-top-bad bumps-check bumps-check-bad THREADS=$(THREADS) || \
	  echo "make scan-shift-bad scan-shift-top scan-shift-top-bad bumps-check bumps-check-bad" >> $(SIGNOFF_FAILED)

signoff-own:
	$(MAKE) xcheck xcheck-bad || echo "make xcheck xcheck-bad" >> $(SIGNOFF_FAILED)
	$(MAKE) apb-crossing apb-crossing-bad || echo "make apb-crossing apb-crossing-bad" >> $(SIGNOFF_FAILED)

# ----------------------------------------------------------------------------
# Supply bumps of the top
# ----------------------------------------------------------------------------
# signoff/wgr_top_power.toml holds the feed points under the top's bumps,
# written from its power grid.
BUMPS := openroad -python -no_init -no_splash -exit scripts/bumps.py

bumps: build/flow/wgr_top/3_4_pdn.odb
	$(BUMPS)

bumps-check: build/flow/wgr_top/3_4_pdn.odb
	$(BUMPS) --check

# Must fail: a partition's grid has no M9 straps to put bumps on
bumps-check-bad: build/flow/wgr_xbar/3_4_pdn.odb
	$(BUMPS) --check --odb build/flow/wgr_xbar/3_4_pdn.odb 2>&1 | tee build/bumps_bad.log; \
	test $${PIPESTATUS[0]} -ne 0 && grep -q "^bumps: no M9 straps on VDD" build/bumps_bad.log

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------
# Pictures of each level's static drop from its last sign-off run, scaled to
# the level's own share of the IR budget.
DROP_MAP := openroad -python -no_init -no_splash -exit scripts/drop_map.py

doc/images/%_ir_vdd.png: build/signoff/%/ir/VDD.voltage.csv scripts/drop_map.py
	$(DROP_MAP) $* VDD $@

doc/images/%_ir_vss.png: build/signoff/%/ir/VSS.voltage.csv scripts/drop_map.py
	$(DROP_MAP) $* VSS $@

drop-maps: $(foreach level,$(LEVELS),doc/images/$(level)_ir_vdd.png doc/images/$(level)_ir_vss.png)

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
# APB crossing with skewed synchronizers
# ----------------------------------------------------------------------------
# The APB test runs with a synchronizer model whose input delay is random per
# change, so that the request and its echo can cross on different clk edges.
APB_CROSSING_SEEDS ?= 8
APB_CROSSING_JOBS  ?= 6

apb-crossing:
	python3 scripts/apb_crossing.py --out build/apb_crossing --seeds $(APB_CROSSING_SEEDS) --jobs $(APB_CROSSING_JOBS)

# Must fail: core_active rises after one low sample of the echo
apb-crossing-bad:
	python3 scripts/apb_crossing.py --out build/apb_crossing_bad --seeds $(APB_CROSSING_SEEDS) --jobs $(APB_CROSSING_JOBS) \
	  --patch tests/cases/regs_echo_one_edge.patch; \
	test $$? -eq 1

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# FLAT_TIMING_ARGS may name other run folders, such as
# --run wgr_slice=build/signoff-wgr_slice.
FLAT_TIMING_ARGS ?=

flat-timing:
	python3 scripts/flat_timing.py --out build/flat_timing $(FLAT_TIMING_ARGS)

# Must fail: one slice copy read with a SPEF cut short after one net
flat-timing-bad:
	output=$$(python3 scripts/flat_timing.py --out build/flat_timing_bad --corners SS --modes func \
	            --spef u_slice2=tests/cases/flat_timing_one_net.spef $(FLAT_TIMING_ARGS)); \
	status=$$?; \
	echo "$$output"; \
	test $$status -eq 1 && \
	  echo "$$output" | tail -n 1 | grep -q "^FLAT TIMING FAIL .*nets without parasitics, by driver: u_slice2 [0-9]"

# ----------------------------------------------------------------------------
# Slice port slack by budget version
# ----------------------------------------------------------------------------
# Each version is VERSION RUN FILE. Version 1 is run 20's flat timing, kept
# in runs/ as written by scripts/flat_timing.py.
BUDGET_V1 ?= 1 20 runs/flat_timing_run20.csv
BUDGET_V2 ?= 2 23 runs/flat_timing_run23.csv

.PHONY: budget-table budget-table-bad

budget-table:
	python3 scripts/budget_table.py --csv $(BUDGET_V1) $(if $(BUDGET_V2),--csv $(BUDGET_V2)) \
	  --out doc/budget_slack.rst

# Must fail: one line cut short, and no rows of the MX placement
budget-table-bad:
	rm -rf build/budget_table_bad
	python3 scripts/budget_table.py --csv 1 10 tests/cases/budget_table_cut_no_mx.csv \
	  --out build/budget_table_bad/budget_slack.rst 2>&1 | tee build/budget_table_bad.log; \
	test $${PIPESTATUS[0]} -eq 1 && test ! -e build/budget_table_bad/budget_slack.rst && \
	  grep -q "budget_table_cut_no_mx.csv line 16: cannot read" build/budget_table_bad.log && \
	  grep -q "no port rows for u_slice2 (MX)" build/budget_table_bad.log

# ----------------------------------------------------------------------------
# Port budgets, version 2
# ----------------------------------------------------------------------------
# Derived once from one flat-timing run: FLAT is its folder or its
# flat_timing.csv, PORTS its partition_ports.csv (default beside FLAT), and
# RUN its number. Version 2 came from run 20's tables as committed:
#   make budgets-v2 FLAT=runs/flat_timing_run20.csv PORTS=runs/partition_ports_run20.csv.gz RUN=20
FLAT  ?=
PORTS ?=
RUN   ?=

.PHONY: budgets-v2 budgets-v2-bad

budgets-v2:
	@test -n "$(FLAT)" -a -n "$(RUN)" || { echo "budgets-v2: give FLAT=<csv or folder> RUN=<n>"; exit 1; }
	python3 scripts/derive_budgets.py --flat $(FLAT) $(if $(PORTS),--ports $(PORTS)) --run $(RUN) \
	  --out constraints/budgets_v2.tcl --details build/budgets_v2/real_delays.csv

# Must fail: no rows of the R180 placement, and one port of MY missing
budgets-v2-bad:
	rm -rf build/budgets_v2_bad
	mkdir -p build/budgets_v2_bad
	python3 scripts/derive_budgets.py --flat tests/cases/budgets_v2_flat_no_r180.csv --run bad \
	  --out build/budgets_v2_bad/budgets_v2.tcl 2>&1 | tee build/budgets_v2_bad/derive.log; \
	test $${PIPESTATUS[0]} -eq 1 && test ! -e build/budgets_v2_bad/budgets_v2.tcl && \
	  grep -q "no port rows for u_slice3 (R180)" build/budgets_v2_bad/derive.log && \
	  grep -q "no row for u_slice1 (MY) eng_out_ready in shift FF" build/budgets_v2_bad/derive.log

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

# The partitions are black boxes in the top's database, so the assembled
# chains take each partition's routed netlist beside it. Icarus keeps four
# states and takes about half an hour here. Verilator takes ten minutes on
# four cores and counts a bit as unknown where two runs from different
# random values disagree.
SCAN_TOP_DB         ?= build/flow/wgr_top/6_final.odb
SCAN_SLICE_NETLIST  ?= build/flow/wgr_slice/6_final.v
SCAN_XBAR_NETLIST   ?= build/flow/wgr_xbar/6_final.v
SCAN_SIMULATOR      ?= icarus
SCAN_TOP            = python3 scripts/scan_shift.py wgr_top $(SCAN_TOP_DB) --simulator $(SCAN_SIMULATOR) \
                      --jobs $(THREADS) --block wgr_slice=$(SCAN_SLICE_NETLIST)

scan-shift-top:
	$(SCAN_TOP) --block wgr_xbar=$(SCAN_XBAR_NETLIST) --out build/scan/top

# Must fail on exactly one chain: one crossbar scan flop's enable tied low
scan-shift-top-bad:
	mkdir -p build/scan/top_bad
	python3 tests/cases/scan_top_break_enable.py $(SCAN_XBAR_NETLIST) build/scan/top_bad/wgr_xbar.v
	$(SCAN_TOP) --block wgr_xbar=build/scan/top_bad/wgr_xbar.v --out build/scan/top_bad/run \
	  | tee build/scan/top_bad/verdict.log; \
	test $${PIPESTATUS[0]} -eq 1 && grep -q "^SCAN FAIL 1 of " build/scan/top_bad/verdict.log

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# The func and shift SDC of a level with every budget and reference pin
# resolved on its final database, then its LEF, Liberty and SDC read back
# as an integrator reads them, in build/flow/LEVEL/handoff/.
.PHONY: handoff-sdc-bad

handoff-sdc-%:
	env $(call level_env,$*) python3 scripts/handoff_sdc.py $* --threads $(THREADS)

# Must fail: the crossbar's reference pin misspelt in its func SDC
HANDOFF_BAD := build/handoff_bad

handoff-sdc-bad:
	env $(call level_env,wgr_xbar) python3 scripts/handoff_sdc.py wgr_xbar --modes func --out $(HANDOFF_BAD)
	sed 's/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_misspelt}]/' \
	  $(HANDOFF_BAD)/wgr_xbar_func.sdc > $(HANDOFF_BAD)/misspelt_func.sdc
	env $(call level_env,wgr_xbar) python3 scripts/handoff_sdc.py wgr_xbar --modes func --out $(HANDOFF_BAD) \
	  --sdc func=$(HANDOFF_BAD)/misspelt_func.sdc | tee $(HANDOFF_BAD)/verdict.log; \
	test $${PIPESTATUS[0]} -eq 1 && grep -q "^netlist_func: constraint matches nothing" $(HANDOFF_BAD)/verdict.log

# ----------------------------------------------------------------------------
# Routed cells by kind
# ----------------------------------------------------------------------------
# The top's column of the whole router counts each partition once for every
# placement.
.PHONY: cell-breakdown cell-breakdown-bad

CELL_BREAKDOWN := $(ODB_PYTHON) scripts/cell_breakdown.py

# The top's trunk and partition clock pins on the routed wires, at SS
clock-pins: $(FLOW_DIR)/wgr_top/6_final.odb $(FLOW_DIR)/wgr_top/6_final.spef
	mkdir -p build/reports
	env $(call level_env,wgr_top) CLOCK_PINS_DB=$(FLOW_DIR)/wgr_top/6_final.odb \
	  CLOCK_PINS_SPEF=$(FLOW_DIR)/wgr_top/6_final.spef CLOCK_PINS_OUT=build/reports/clock_pins_top.txt \
	  $(OPENROAD) scripts/clock_pins.tcl

# Must fail: the parasitics missing, so the report cannot time the wires
clock-pins-bad: $(FLOW_DIR)/wgr_top/6_final.odb
	mkdir -p build/reports
	env $(call level_env,wgr_top) CLOCK_PINS_DB=$(FLOW_DIR)/wgr_top/6_final.odb \
	  CLOCK_PINS_SPEF=build/reports/no_such.spef CLOCK_PINS_OUT=build/reports/clock_pins_bad.txt \
	  $(OPENROAD) scripts/clock_pins.tcl > build/reports/clock_pins_bad.log 2>&1; \
	test $$? -ne 0 && test ! -e build/reports/clock_pins_bad.txt && \
	  grep -q "clock_pins: build/reports/no_such.spef does not exist" build/reports/clock_pins_bad.log
cell-breakdown:
	$(CELL_BREAKDOWN) $(foreach level,wgr_top wgr_slice wgr_xbar,$(FLOW_DIR)/$(level)/6_final.odb) --rules

# Must fail: the timing repair rules left out, so the crossbar's repair
# buffers are unclassified
cell-breakdown-bad:
	mkdir -p build/cell_breakdown_bad
	$(CELL_BREAKDOWN) $(FLOW_DIR)/wgr_xbar/6_final.odb --without repair 2>&1 | tee build/cell_breakdown_bad/verdict.log; \
	test $${PIPESTATUS[0]} -eq 1 && \
	  grep -q "^cell_breakdown: wgr_xbar has .* unclassified, more than 0.5%" build/cell_breakdown_bad/verdict.log

# ----------------------------------------------------------------------------
# Layout pictures of the documents
# ----------------------------------------------------------------------------
PICTURE := $(ODB_PYTHON) scripts/layout_picture.py

# Floorplan of the routed top, with the partitions' SRAMs and pins
doc/images/wgr_top_floorplan.png: $(FLOW_DIR)/wgr_top/6_final.odb $(FLOW_DIR)/wgr_slice/6_final.odb \
                                  $(FLOW_DIR)/wgr_xbar/6_final.odb scripts/layout_picture.py rtl/wgr_top.sv
	$(PICTURE) floorplan $< $@ --rtl rtl --width 1000 \
	  --partition wgr_slice=$(FLOW_DIR)/wgr_slice/6_final.odb --partition wgr_xbar=$(FLOW_DIR)/wgr_xbar/6_final.odb

picture: doc/images/wgr_top_floorplan.png

# Placed top, coloured by unit
doc/images/wgr_top_placed.png: build/flow/wgr_top/4_5_timing.odb build/flow/wgr_slice/4_5_timing.odb \
                               build/flow/wgr_xbar/4_5_timing.odb scripts/placement_dump.py scripts/placement_picture.py
	mkdir -p build/picture
	openroad -python -no_init -no_splash -exit scripts/placement_dump.py $< build/picture/top.boxes \
	  wgr_slice=build/flow/wgr_slice/4_5_timing.odb wgr_xbar=build/flow/wgr_xbar/4_5_timing.odb
	klayout -zz -r scripts/placement_picture.py -rd boxes=build/picture/top.boxes -rd out=$@ -rd width=720

# Routed layouts, drawn from each level's GDS with M2 to M9 shown
doc/images/%_routed.png: $(FLOW_DIR)/%/6_final.gds scripts/layout_picture.py
	$(PICTURE) routed $< $@ --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --width 600

pictures: picture doc/images/wgr_top_placed.png $(foreach level,$(LEVELS),doc/images/$(level)_routed.png)

clean:
	rm -rf build/*
