# ============================================================================
# wgr_top.mk  --  router top flow settings
# ============================================================================

wgr_top.DESIGN             = design.json
wgr_top.SDC                = constraints/wgr_top.sdc

# Libraries
wgr_top.VT                 = RVT LVT
# The partitions' views come from their routed databases.
wgr_top.BLOCK_LEFS         = $(FLOW_DIR)/wgr_slice/views/wgr_slice.lef $(FLOW_DIR)/wgr_xbar/views/wgr_xbar.lef
wgr_top.BLOCK_LIBS         = $(FLOW_DIR)/wgr_slice/views/wgr_slice_CORNER.lib \
                             $(FLOW_DIR)/wgr_xbar/views/wgr_xbar_CORNER.lib
wgr_top.BLOCK_GDS          = $(FLOW_DIR)/wgr_slice/6_final.gds $(FLOW_DIR)/wgr_xbar/6_final.gds
wgr_top.ROUTING_LAYERS     = M2-M7
wgr_top.CLOCK_LAYERS       = M4-M7

# Synthesis
# The partitions' RTL names the SRAMs before the partitions become black
# boxes, so their views are read here too.
wgr_top.SYNTH_MACROS       = fakeram_256x128 fakeram7_256x32
wgr_top.SYNTH_BLACKBOX     = wgr_slice wgr_xbar
wgr_top.SYNTH_CLOCK_PS     = 943

# Scan
wgr_top.SCAN_CHAINS        = clk:0-7:u_xbar pclk:8
wgr_top.SCAN_BAND          = 10.8

# Floorplan
wgr_top.FLOORPLAN_SCRIPT   = flow/floorplan_top.tcl
wgr_top.FLOORPLAN_MARGIN   = 1.08
wgr_top.TOP_EDGE_STRIP     = 8.0
wgr_top.TOP_CHANNEL        = 12.0
wgr_top.MACRO_HALO         = 2.0
wgr_top.MACRO_CHANNEL      = 0

# Power grid
wgr_top.PDN_SCRIPT         = flow/pdn_top.tcl

# Placement
wgr_top.PLACE_DENSITY      = 0.35
wgr_top.PLACE_PAD          = 1
wgr_top.PLACE_MAX_FANOUT   = 16
wgr_top.PLACE_SETUP_MARGIN = 0

# Clock tree
# The tree stage and each repair round align the top's clocks with the
# procedures of flow/clock_top.tcl (specification 8.2).
wgr_top.CTS_SCRIPT         = flow/cts_top.tcl
wgr_top.SCRIPT_INCLUDES    = flow/clock_top.tcl

# Routing
# The partitions fill M1 to M6 over their outlines, so the top's signals
# cross them on M7 and keep M2 to M6 for the channels.
wgr_top.ROUTE_ADJUSTMENTS  = M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2

# Repair on the routed database
wgr_top.ECO_SCRIPT         = flow/eco_top.tcl

# Sign-off holds the port registers to 5% of the period (47.2 ps) around the
# mean of all registers of clk. flow/eco_top.tcl aligns them against that
# mean in each round, ahead of eco.tcl's own port steps, which count from
# the port registers' own mean; at 40 ps these leave the aligned registers
# alone unless that mean lies more than 5 ps ahead of or 20 ps after the
# mean of all registers.
wgr_top.ECO_PORT_WINDOW_PS = 40
wgr_top.ECO_PORT_LATE_PS   = 40

# At the default hold margin of 5 ps, one scan hop of the D2D FIFO came out of
# routing 0.8 ps short of hold at FF (run 25's second repair: +0.7 ps after
# the third round's repair, -0.8 ps on the final wires; the first repair lost
# 4.7 ps the same way), so the top repairs hold to 10 ps.
wgr_top.ECO_HOLD_MARGIN    = 10
