# ============================================================================
# wgr_top.mk  --  router top flow settings
# ============================================================================

wgr_top.DESIGN             = design.json
wgr_top.SDC                = constraints/wgr_top.sdc

# Libraries
wgr_top.VT                 = RVT LVT
wgr_top.BLOCK_LEFS         = $(FLOW_DIR)/wgr_slice/wgr_slice.lef $(FLOW_DIR)/wgr_xbar/wgr_xbar.lef
wgr_top.BLOCK_LIBS         = $(FLOW_DIR)/wgr_slice/wgr_slice_CORNER.lib $(FLOW_DIR)/wgr_xbar/wgr_xbar_CORNER.lib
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
wgr_top.PLACE_DENSITY      = 0.60
wgr_top.PLACE_PAD          = 1
wgr_top.PLACE_MAX_FANOUT   = 16
wgr_top.PLACE_SETUP_MARGIN = 0
