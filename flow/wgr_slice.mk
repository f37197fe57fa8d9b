# ============================================================================
# wgr_slice.mk  --  engine slice flow settings
# ============================================================================

wgr_slice.DESIGN           = designs/wgr_slice.json
wgr_slice.SDC              = constraints/wgr_slice.sdc

# Libraries
wgr_slice.VT               = RVT LVT
wgr_slice.BLOCK_LEFS       =
wgr_slice.BLOCK_LIBS       =
wgr_slice.ROUTING_LAYERS   = M2-M6
wgr_slice.CLOCK_LAYERS     = M4-M6

# Synthesis
wgr_slice.SYNTH_MACROS     = fakeram_256x128 fakeram7_256x32
wgr_slice.SYNTH_BLACKBOX   =
wgr_slice.SYNTH_CLOCK_PS   = 943

# Scan
wgr_slice.SCAN_CHAINS      = clk:0-7
wgr_slice.SCAN_BAND        = 10.8

# Floorplan
wgr_slice.FLOORPLAN_SCRIPT = flow/floorplan.tcl
wgr_slice.FLOORPLAN_UTIL   = 54
wgr_slice.FLOORPLAN_ASPECT = 2
# The outline is held at that of run 08 (203.04 x 101.52 um), on which the
# top's floorplan and channels are built.
wgr_slice.FLOORPLAN_HEIGHT = 101.52
wgr_slice.FLOORPLAN_MARGIN = 1.08
wgr_slice.MACRO_HALO       = 2.0
wgr_slice.MACRO_CHANNEL    = 10.0

# Power grid
wgr_slice.PDN_SCRIPT       = flow/pdn_partition.tcl

# Placement
wgr_slice.PLACE_DENSITY    = 0.68
wgr_slice.PLACE_PAD        = 1
wgr_slice.PLACE_MAX_FANOUT = 16
wgr_slice.PLACE_SETUP_MARGIN= 0
