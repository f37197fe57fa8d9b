# ============================================================================
# backend.mk  --  clock tree, routing and finishing of every level
# ============================================================================

BACKEND_LEVELS := wgr_slice wgr_xbar wgr_top

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# A level's own .mk file may set any of these first.

# Clock tree
# The top's engine and die-to-die inputs need hold buffers against its
# 1.1 ns tree, and a fifth of its instances left flop paths unrepaired in
# run 10's first pass.
wgr_top.CTS_HOLD_BUFFER_PERCENT   ?= 60

# Routing
# Detailed routing of the slice took 94 minutes on 4 threads (run 08), and
# the top's first pass alone 34 minutes. Sign-off's own extraction read the
# crossbar's hold 2 ps worse than the flow's final one, so its repair after
# global routing keeps 10 ps.
# The top routes after both partitions, beside at most their sign-off runs
# (four checks each), so it takes twelve of the fifteen cores. The top's
# routes (about 2 h 10 min in run 17) decide when a clean make signoff ends,
# and run 18's slice took 6,285 s for its detailed route against run 17's
# 2,276 s on a machine of slower cores (2.0 GHz).
wgr_slice.ROUTE_THREADS           ?= 8
wgr_top.ROUTE_THREADS             ?= 12
wgr_xbar.ROUTE_HOLD_MARGIN        ?= 10

# The repair stage's router sweeps the slice in about 40 minutes on four
# threads (run 09's copy), so the slice takes eight, within its 17.1 GiB,
# and the top, whose first detailed route took 33 minutes on eight, too.
wgr_slice.ECO_ROUTE_THREADS       ?= 8
wgr_top.ECO_ROUTE_THREADS         ?= 12

define backend_settings
# Clock tree
$(1).CTS_BUFFER_SIZES        ?= 4 8 12
$(1).CTS_CLUSTER_SIZE        ?= 20
$(1).CTS_CLUSTER_DIAMETER    ?= 50
$(1).CTS_INSERTION_DELAY     ?= 1
$(1).CTS_GATE_TREE_MIN       ?= 0
$(1).CTS_GATE_LVT_PS         ?= 10
$(1).CTS_GATE_OFFSET_PS      ?= 30
$(1).CTS_SETUP_MARGIN        ?= 10
$(1).CTS_HOLD_MARGIN         ?= 5
$(1).CTS_HOLD_BUFFER_PERCENT ?= 20

# Routing
$(1).ROUTE_ADJUSTMENTS       ?= M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2
$(1).ROUTE_SETUP_MARGIN      ?= 10
$(1).ROUTE_HOLD_MARGIN       ?= 5
$(1).ROUTE_THREADS           ?= 4

# Repair on the routed database
# Its router sweeps the whole block again. On the slice that peaked at
# 16.1 GiB with four threads, and passed 17.1 GiB with eight.
$(1).ECO_SETUP_MARGIN        ?= 10
$(1).ECO_HOLD_MARGIN         ?= 5
$(1).ECO_GATE_LVT_PS         ?= 20
$(1).ECO_PORT_WINDOW_PS      ?= 25
$(1).ECO_PORT_LATE_PS        ?= 35
$(1).ECO_ROUTE_THREADS       ?= 4
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_settings,$(level))))

CTS_SETTINGS    := $(LIBRARY_SETTINGS) CTS_SCRIPT CTS_BUFFER_SIZES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                   CTS_INSERTION_DELAY CTS_GATE_TREE_MIN CTS_GATE_LVT_PS CTS_GATE_OFFSET_PS CTS_SETUP_MARGIN CTS_HOLD_MARGIN \
                   CTS_HOLD_BUFFER_PERCENT CTS_TARGET_LEVEL
ROUTE_SETTINGS  := $(LIBRARY_SETTINGS) ROUTE_ADJUSTMENTS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN \
                   ROUTE_THREADS
ECO_SETTINGS    := $(LIBRARY_SETTINGS) ECO_SCRIPT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_GATE_LVT_PS \
                   ECO_PORT_WINDOW_PS ECO_PORT_LATE_PS ECO_ROUTE_THREADS
FINISH_SETTINGS := $(LIBRARY_SETTINGS) BLOCK_GDS
ALL_SETTINGS    += $(filter-out $(LIBRARY_SETTINGS),$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) \
                   $(FINISH_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A level's own stage scripts (CTS_SCRIPT, ECO_SCRIPT) may source further
# files of its own, named in its SCRIPT_INCLUDES, which its stages hash too.
cts_script = $(or $($(1).CTS_SCRIPT),flow/cts.tcl)
eco_script = $(or $($(1).ECO_SCRIPT),flow/eco.tcl)

# Clock tree, repair against propagated clocks
block_clocks = $(foreach lef,$($(1).BLOCK_LEFS),$(basename $(lef))_slow_clock.txt)

# A level with CTS_TARGET_LEVEL matches its mean flop arrival to that
# level's, read from the other level's tree report.
target_clock = $(if $($(1).CTS_TARGET_LEVEL),$(FLOW_DIR)/$($(1).CTS_TARGET_LEVEL)/reports/5_1_cts_summary.txt)

$(FLOW_DIR)/%/5_1_cts.stamp: $(FLOW_DIR)/%/4_5_timing.odb \
  $$(if $$($$*.CTS_TARGET_LEVEL),$(FLOW_DIR)/$$($$*.CTS_TARGET_LEVEL)/5_1_cts.odb) FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/4_5_timing.odb $(call cts_script,$*) flow/cts_repair.tcl \
	  flow/clock_procs.tcl flow/clock_gates.tcl flow/clock_target.tcl $(call target_clock,$*) $(call block_clocks,$*) \
	  $(call timing_files,$*) $($*.SCRIPT_INCLUDES),$(CTS_SETTINGS))

$(FLOW_DIR)/%/5_1_cts.odb: $(FLOW_DIR)/%/5_1_cts.stamp
	$(call run,$*,5_1_cts,$(OPENROAD) $(call cts_script,$*))

# Global route and repair
$(FLOW_DIR)/%/5_2_global_route.stamp: $(FLOW_DIR)/%/5_1_cts.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/5_1_cts.odb flow/global_route.tcl $(call timing_files,$*),$(ROUTE_SETTINGS))

$(FLOW_DIR)/%/5_2_global_route.odb: $(FLOW_DIR)/%/5_2_global_route.stamp
	$(call run,$*,5_2_global_route,$(OPENROAD) flow/global_route.tcl)

# Fill and detailed route
$(FLOW_DIR)/%/5_3_detail_route.stamp: $(FLOW_DIR)/%/5_2_global_route.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/5_2_global_route.odb flow/detail_route.tcl $(call timing_files,$*),$(ROUTE_SETTINGS))

$(FLOW_DIR)/%/5_3_detail_route.odb: $(FLOW_DIR)/%/5_3_detail_route.stamp
	$(call run,$*,5_3_detail_route,$(OPENROAD) flow/detail_route.tcl)

# Repair on the routed database, with its parasitics
$(FLOW_DIR)/%/5_4_eco.stamp: $(FLOW_DIR)/%/5_3_detail_route.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/5_3_detail_route.odb $(FLOW_DIR)/$*/5_3_detail_route.spef flow/eco.tcl flow/eco_route.sh flow/clock_gates.tcl \
	  flow/clock_procs.tcl \
	  $(call timing_files,$*) $($*.ECO_SCRIPT) $(if $($*.ECO_SCRIPT),$($*.SCRIPT_INCLUDES)),$(ECO_SETTINGS))

$(FLOW_DIR)/%/5_4_eco.odb: $(FLOW_DIR)/%/5_4_eco.stamp
	$(call run,$*,5_4_eco_1_repair,env ECO_STEP=repair ECO_ROUND=1 $(OPENROAD) $(call eco_script,$*))
	$(call run,$*,5_4_eco_1_route,sh flow/eco_route.sh 1)
	$(call run,$*,5_4_eco_2_repair,env ECO_STEP=repair ECO_ROUND=2 $(OPENROAD) $(call eco_script,$*))
	$(call run,$*,5_4_eco_2_route,sh flow/eco_route.sh 2)

# Third repair round, on the second round's extracted wires
$(FLOW_DIR)/%/5_5_eco.stamp: $(FLOW_DIR)/%/5_4_eco.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/5_4_eco.odb $(FLOW_DIR)/$*/5_4_eco.spef flow/eco.tcl flow/eco_route.sh flow/clock_gates.tcl \
	  flow/clock_procs.tcl \
	  $(call timing_files,$*) $($*.ECO_SCRIPT) $(if $($*.ECO_SCRIPT),$($*.SCRIPT_INCLUDES)),$(ECO_SETTINGS))

$(FLOW_DIR)/%/5_5_eco.odb: $(FLOW_DIR)/%/5_5_eco.stamp
	$(call run,$*,5_4_eco_3_repair,env ECO_STEP=repair ECO_ROUND=3 $(OPENROAD) $(call eco_script,$*))
	$(call run,$*,5_4_eco_3_route,sh flow/eco_route.sh 3)

# Final database, netlist and parasitics
$(FLOW_DIR)/%/6_final.stamp: $(FLOW_DIR)/%/5_5_eco.odb FORCE
	$(call stamp,$*,$(FLOW_DIR)/$*/5_5_eco.odb flow/finish.tcl flow/view_checks.tcl $(call timing_files,$*),$(FINISH_SETTINGS))

$(FLOW_DIR)/%/6_final.odb: $(FLOW_DIR)/%/6_final.stamp
	$(call run,$*,6_final,env FINISH_STEP=final $(OPENROAD) flow/finish.tcl)

$(FLOW_DIR)/%/6_final.def $(FLOW_DIR)/%/6_final.v $(FLOW_DIR)/%/6_final.spef $(FLOW_DIR)/%/6_final.sdc: \
  $(FLOW_DIR)/%/6_final.odb
	@test -f $@

# GDS, with the partitions' own layouts at the top
$(FLOW_DIR)/%/6_final.gds: $(FLOW_DIR)/%/6_final.odb $$($$*.BLOCK_GDS)
	$(call run,$*,6_gds,env FINISH_STEP=gds $(OPENROAD) flow/finish.tcl)

# Hand-off views, one corner a session
define view_rules
$(FLOW_DIR)/$(1)/views/$(1).lef: $(FLOW_DIR)/$(1)/6_final.odb
	$$(call run,$(1),6_views_slow,env FINISH_STEP=views VIEW_CORNER=slow $$(OPENROAD) flow/finish.tcl)
	$$(call run,$(1),6_views_typical,env FINISH_STEP=views VIEW_CORNER=typical $$(OPENROAD) flow/finish.tcl)
	$$(call run,$(1),6_views_fast,env FINISH_STEP=views VIEW_CORNER=fast $$(OPENROAD) flow/finish.tcl)

$(FLOW_DIR)/$(1)/views/$(1)_slow.lib $(FLOW_DIR)/$(1)/views/$(1)_typical.lib \
$(FLOW_DIR)/$(1)/views/$(1)_fast.lib: $(FLOW_DIR)/$(1)/views/$(1).lef
	@test -f $$@
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call view_rules,$(level))))

.SECONDARY: $(foreach level,$(BACKEND_LEVELS),$(addprefix $(FLOW_DIR)/$(level)/, \
  5_1_cts.stamp 5_1_cts.odb 5_2_global_route.stamp 5_2_global_route.odb 5_3_detail_route.stamp \
  5_3_detail_route.odb 5_4_eco.stamp 5_4_eco.odb 5_5_eco.stamp 5_5_eco.odb 6_final.stamp 6_final.odb 6_final.def 6_final.v \
  6_final.spef 6_final.sdc 6_final.gds views/$(level).lef views/$(level)_slow.lib \
  views/$(level)_typical.lib views/$(level)_fast.lib))

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
cts-%: $(FLOW_DIR)/%/5_1_cts.odb
	@cat $(FLOW_DIR)/$*/reports/5_1_cts_summary.txt

global-route-%: $(FLOW_DIR)/%/5_2_global_route.odb
	@cat $(FLOW_DIR)/$*/reports/5_2_global_route_summary.txt

route-%: $(FLOW_DIR)/%/5_3_detail_route.odb
	@cat $(FLOW_DIR)/$*/reports/5_3_detail_route_summary.txt

eco-%: $(FLOW_DIR)/%/5_5_eco.odb
	@cat $(FLOW_DIR)/$*/reports/5_4_eco_1_summary.txt $(FLOW_DIR)/$*/reports/5_4_eco_2_summary.txt \
	  $(FLOW_DIR)/$*/reports/5_4_eco_3_summary.txt

final-%: $(FLOW_DIR)/%/6_final.odb
	@cat $(FLOW_DIR)/$*/reports/6_final_summary.txt

gds-%: $(FLOW_DIR)/%/6_final.gds ;

views-%: $(FLOW_DIR)/%/views/$$*.lef ;

# Netlist, parasitics, constraints, layout and views for integration, with
# the stand-alone constraints that an integrator reads (Makefile)
handoff-%: $(addprefix $(FLOW_DIR)/%/,6_final.v 6_final.spef 6_final.sdc 6_final.gds) \
           $(FLOW_DIR)/%/views/$$*.lef
	$(MAKE) handoff-sdc-$* THREADS=$(THREADS)
