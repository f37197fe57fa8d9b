# ============================================================================
# platform.tcl  --  ASAP7 Liberty, corners, layers and parasitics
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set nldm_dir     $platform_dir/lib/NLDM
set level_dir    $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# The kit's SS and FF views of the XOR cells differ in their arcs, which
# OpenSTA reports for every cell at every read.
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# Setup is timed at SS (0.63 V, 100 C), hold also at FF (0.77 V, 25 C).
# A session that writes timing views loads one corner only, because with
# several loaded every view gets the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners

set cell_groups {
  AO      211120
  INVBUF  220122
  OA      211120
  SIMPLE  211120
  SEQ     220123
}
foreach {corner process} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt $::env(VT) {
    foreach {group date} $cell_groups {
      read_liberty -corner $corner [glob $nldm_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  foreach macro $::env(SYNTH_MACROS) {
    read_liberty -corner $corner $nldm_dir/$macro.lib
  }
  foreach view $::env(BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc open_stage {database} {
  global platform_dir level_dir
  read_db $level_dir/$database
  read_sdc $::env(SDC)

  # A stage stops on an unclocked register, a port without a delay, an
  # unconstrained endpoint or a combinational loop.
  if {![check_setup -verbose]} {
    error "constraints leave timing unchecked, see check_setup above"
  }

  # Scan flops may be resized, but no other flop or latch may come in, and
  # the platform bars the *xp* and *x1p* cells for routability.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

  source $platform_dir/setRC.tcl

  # The platform's clock wire estimate is 51 ohm/um; M5 has 19.
  set_wire_rc -clock -layer M5

  # Layers need tracks, which exist from the floorplan on.
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  }
}
