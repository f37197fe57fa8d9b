# ============================================================================
# flow.mk  --  implementation stages of every level
# ============================================================================

FLOW_DIR     ?= build/flow
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(FLOW_DIR)/lib
FLOW_LEVELS  := wgr_slice wgr_xbar wgr_top

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON   := openroad -python -no_init -no_splash -exit -threads $(THREADS)

include $(foreach level,$(FLOW_LEVELS),flow/$(level).mk)

# ----------------------------------------------------------------------------
# Settings each stage reads
# ----------------------------------------------------------------------------
LIBRARY_SETTINGS   := VT SYNTH_MACROS BLOCK_LEFS BLOCK_LIBS ROUTING_LAYERS CLOCK_LAYERS
SYNTH_SETTINGS     := DESIGN VT SYNTH_MACROS SYNTH_BLACKBOX SYNTH_CLOCK_PS
SCAN_SETTINGS      := $(LIBRARY_SETTINGS) SCAN_CHAINS SCAN_BAND
FLOORPLAN_SETTINGS := $(LIBRARY_SETTINGS) SDC FLOORPLAN_SCRIPT FLOORPLAN_UTIL FLOORPLAN_ASPECT \
                      FLOORPLAN_MARGIN TOP_EDGE_STRIP TOP_CHANNEL FLOORPLAN_HEIGHT
MACRO_SETTINGS     := MACRO_HALO MACRO_CHANNEL TOP_CHANNEL
PDN_SETTINGS       := $(LIBRARY_SETTINGS) PDN_SCRIPT MACRO_HALO
PLACE_SETTINGS     := $(LIBRARY_SETTINGS) SDC PLACE_DENSITY PLACE_PAD PLACE_MAX_FANOUT PLACE_SETUP_MARGIN
ALL_SETTINGS       := $(sort $(SYNTH_SETTINGS) $(SCAN_SETTINGS) $(FLOORPLAN_SETTINGS) \
                      $(MACRO_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS))

# Files that every timing stage reads besides its database
timing_files = $($(1).SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl flow/platform.tcl \
               $(subst CORNER,slow,$($(1).BLOCK_LIBS)) $(subst CORNER,fast,$($(1).BLOCK_LIBS))

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $($(1).DESIGN))

level_env = LEVEL=$(1) TOP=$(1) LEVEL_DIR=$(FLOW_DIR)/$(1) LIB_DIR=$(LIB_DIR) \
            PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_FILES="$(call rtl_files,$(1))" \
            $(foreach setting,$(ALL_SETTINGS),$(setting)="$($(1).$(setting))")

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hash of its input files and settings, and is
# rewritten only when that hash changes, so a stage runs again when the
# content of an input changes and never for a date alone. Paths stay out
# of the hash, so that a copy of a level under another FLOW_DIR carries its
# stages over.
# A setting named in OPTIONAL_SETTINGS enters the hash only where a level
# sets it, so that adding one leaves the other levels' stamps as they were.
# $(call stamp,LEVEL,FILES,SETTINGS)
OPTIONAL_SETTINGS := FLOORPLAN_HEIGHT CTS_SCRIPT ECO_SCRIPT BLOCK_GDS CTS_TARGET_LEVEL
setting_text = $(if $(filter $(OPTIONAL_SETTINGS),$(2)),$(if $($(1).$(2)),$(2)=$($(1).$(2))),$(2)=$($(1).$(2)))

define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(2) | cut -d" " -f1; echo '$(subst $(FLOW_DIR)/,,$(strip $(foreach setting,$(3),$(call setting_text,$(1),$(setting)))))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# OpenSTA only warns of a constraint whose name matches nothing (instance,
# clock, library, net, pin, port, empty -from), so a stage that logs one fails.
UNMATCHED := STA-0349|STA-0351|STA-0352|STA-0353|STA-0361|STA-0363|STA-0366|STA-0471

# $(call run,LEVEL,STAGE,COMMAND)
define run
@mkdir -p $(FLOW_DIR)/$(1)/logs
@echo "$(1): $(2)"
@start=$$(date +%s); \
log=$(FLOW_DIR)/$(1)/logs/$(2).log; \
if env $(call level_env,$(1)) $(3) > $$log 2>&1 && ! grep -E "$(UNMATCHED)" $$log; then \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/$(1)/logs/runtime.txt; \
else \
  tail -n 30 $$log; rm -f $@; exit 1; \
fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Yosys and ABC read plain Liberty, so the SS views are unpacked at run time.
$(LIB_DIR)/unpacked.stamp:
	@mkdir -p $(LIB_DIR)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(LIB_DIR)/$$name ;; *) cp $$lib $(LIB_DIR)/$$name ;; esac; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.SECONDEXPANSION:

# Synthesis
$(FLOW_DIR)/%/1_synth.stamp: FORCE
	$(call stamp,$*,$(call rtl_files,$*) $($*.DESIGN) $(patsubst %,designs/%.json,$($*.SYNTH_BLACKBOX)) \
	  flow/synth.tcl,$(SYNTH_SETTINGS))

$(FLOW_DIR)/%/1_synth.v: $(FLOW_DIR)/%/1_synth.stamp | $(LIB_DIR)/unpacked.stamp
	$(call run,$*,1_synth,yosys -c flow/synth.tcl)

# Scan flop swap, chains in name order
$(FLOW_DIR)/%/2_scan.stamp: $(FLOW_DIR)/%/1_synth.v $$($$*.BLOCK_LEFS) FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/1_synth.v $($*.BLOCK_LEFS) flow/scan.py,$(SCAN_SETTINGS))

$(FLOW_DIR)/%/2_scan.odb: $(FLOW_DIR)/%/2_scan.stamp
	$(call run,$*,2_scan,env SCAN_STEP=swap $(ODB_PYTHON) flow/scan.py)

# Outline, rows and tracks
$(FLOW_DIR)/%/3_1_floorplan.stamp: $(FLOW_DIR)/%/2_scan.odb $$($$*.FLOORPLAN_SCRIPT) FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/2_scan.odb $($*.FLOORPLAN_SCRIPT) $(call timing_files,$*),$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/%/3_1_floorplan.odb: $(FLOW_DIR)/%/3_1_floorplan.stamp
	$(call run,$*,3_1_floorplan,$(OPENROAD) $($*.FLOORPLAN_SCRIPT))

# Macros
$(FLOW_DIR)/%/3_2_macros.stamp: $(FLOW_DIR)/%/3_1_floorplan.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/3_1_floorplan.odb flow/macros.py,$(MACRO_SETTINGS))

$(FLOW_DIR)/%/3_2_macros.odb: $(FLOW_DIR)/%/3_2_macros.stamp
	$(call run,$*,3_2_macros,$(ODB_PYTHON) flow/macros.py)

# Pins
$(FLOW_DIR)/%/3_3_pins.stamp: $(FLOW_DIR)/%/3_2_macros.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/3_2_macros.odb flow/pins.py,)

$(FLOW_DIR)/%/3_3_pins.odb: $(FLOW_DIR)/%/3_3_pins.stamp
	$(call run,$*,3_3_pins,$(ODB_PYTHON) flow/pins.py)

# Taps and power grid
$(FLOW_DIR)/%/3_4_pdn.stamp: $(FLOW_DIR)/%/3_3_pins.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/3_3_pins.odb $($*.PDN_SCRIPT) flow/platform.tcl,$(PDN_SETTINGS))

$(FLOW_DIR)/%/3_4_pdn.odb: $(FLOW_DIR)/%/3_4_pdn.stamp
	$(call run,$*,3_4_pdn,$(OPENROAD) $($*.PDN_SCRIPT))

# Global placement
$(FLOW_DIR)/%/4_1_global.stamp: $(FLOW_DIR)/%/3_4_pdn.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/3_4_pdn.odb flow/global_place.tcl $(call timing_files,$*),$(PLACE_SETTINGS))

$(FLOW_DIR)/%/4_1_global.odb: $(FLOW_DIR)/%/4_1_global.stamp
	$(call run,$*,4_1_global,$(OPENROAD) flow/global_place.tcl)

# Scan chains in placement order
$(FLOW_DIR)/%/4_2_chains.stamp: $(FLOW_DIR)/%/4_1_global.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/4_1_global.odb flow/scan.py,$(SCAN_SETTINGS))

$(FLOW_DIR)/%/4_2_chains.odb: $(FLOW_DIR)/%/4_2_chains.stamp
	$(call run,$*,4_2_chains,env SCAN_STEP=order $(ODB_PYTHON) flow/scan.py)

# Port buffers and electrical repair
$(FLOW_DIR)/%/4_3_repair.stamp: $(FLOW_DIR)/%/4_2_chains.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/4_2_chains.odb flow/repair.tcl $(call timing_files,$*),$(PLACE_SETTINGS))

$(FLOW_DIR)/%/4_3_repair.odb: $(FLOW_DIR)/%/4_3_repair.stamp
	$(call run,$*,4_3_repair,$(OPENROAD) flow/repair.tcl)

# Legal placement
$(FLOW_DIR)/%/4_4_detail.stamp: $(FLOW_DIR)/%/4_3_repair.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/4_3_repair.odb flow/detail_place.tcl $(call timing_files,$*),$(PLACE_SETTINGS))

$(FLOW_DIR)/%/4_4_detail.odb: $(FLOW_DIR)/%/4_4_detail.stamp
	$(call run,$*,4_4_detail,$(OPENROAD) flow/detail_place.tcl)

# Setup repair and timing at SS
$(FLOW_DIR)/%/4_5_timing.stamp: $(FLOW_DIR)/%/4_4_detail.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/4_4_detail.odb flow/timing.tcl $(call timing_files,$*),$(PLACE_SETTINGS))

$(FLOW_DIR)/%/4_5_timing.odb: $(FLOW_DIR)/%/4_5_timing.stamp
	$(call run,$*,4_5_timing,$(OPENROAD) flow/timing.tcl)

# Abstract views of a placed partition for the top, named after the level
# because OpenDB takes a LEF file's name as its library's
$(FLOW_DIR)/%/5_abstract.stamp: $(FLOW_DIR)/%/4_5_timing.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/4_5_timing.odb flow/abstract.tcl flow/view_checks.tcl $(call timing_files,$*),$(LIBRARY_SETTINGS))

define abstract_rules
$(FLOW_DIR)/$(1)/$(1).lef: $(FLOW_DIR)/$(1)/5_abstract.stamp
	$$(call run,$(1),5_abstract_slow,env VIEW_CORNER=slow $$(OPENROAD) flow/abstract.tcl)
	$$(call run,$(1),5_abstract_fast,env VIEW_CORNER=fast $$(OPENROAD) flow/abstract.tcl)

$(FLOW_DIR)/$(1)/$(1)_slow.lib $(FLOW_DIR)/$(1)/$(1)_fast.lib: $(FLOW_DIR)/$(1)/$(1).lef
	@test -f $$@
endef
$(foreach level,wgr_slice wgr_xbar,$(eval $(call abstract_rules,$(level))))

# Intermediate results are kept.
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(addprefix $(FLOW_DIR)/$(level)/, \
  1_synth.stamp 1_synth.v 2_scan.stamp 2_scan.odb 3_1_floorplan.stamp 3_1_floorplan.odb \
  3_2_macros.stamp 3_2_macros.odb 3_3_pins.stamp 3_3_pins.odb 3_4_pdn.stamp 3_4_pdn.odb \
  4_1_global.stamp 4_1_global.odb 4_2_chains.stamp 4_2_chains.odb 4_3_repair.stamp \
  4_3_repair.odb 4_4_detail.stamp 4_4_detail.odb 4_5_timing.stamp 4_5_timing.odb 5_abstract.stamp \
  $(level).lef $(level)_slow.lib $(level)_fast.lib))

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
synth-%:     $(FLOW_DIR)/%/1_synth.v ;
scan-%:      $(FLOW_DIR)/%/2_scan.odb ;
floorplan-%: $(FLOW_DIR)/%/3_3_pins.odb ;
pdn-%:       $(FLOW_DIR)/%/3_4_pdn.odb ;
global-%:    $(FLOW_DIR)/%/4_1_global.odb ;
place-%:     $(FLOW_DIR)/%/4_5_timing.odb
	@cat $(FLOW_DIR)/$*/reports/4_summary.txt
abstract-%:  $(FLOW_DIR)/%/$$*.lef ;

# Constraints and taps of a placed level against its limits
early-%: $(FLOW_DIR)/%/4_5_timing.odb
	signoff run signoff/$*.toml --early $(FLOW_DIR)/$*/4_5_timing.odb --out build/signoff-early-$*

# Floorplan and scan targets of a placed level
check-floorplan-%: $(FLOW_DIR)/%/4_5_timing.odb
	env $(call level_env,$*) $(ODB_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/$*/4_5_timing.odb

# The check must reject a placed slice whose floorplan breaks its targets.
test-check-floorplan:
	@mkdir -p $(FLOW_DIR)
	@if env $(call level_env,wgr_slice) $(ODB_PYTHON) scripts/check_floorplan.py \
	      tests/cases/bad_floorplan.def > $(FLOW_DIR)/test-check-floorplan.log 2>&1; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  grep "check_floorplan: wgr_slice FAIL" $(FLOW_DIR)/test-check-floorplan.log; \
	fi
