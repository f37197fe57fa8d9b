# ============================================================================
# abstract.tcl  --  LEF and Liberty views of a placed partition
# ============================================================================

source flow/platform.tcl

# The constraints leave the ports undriven for the views, and
# view_checks.tcl measures the setup and hold arcs, as in finish.tcl.
set writing_views 1
source flow/view_checks.tcl
open_stage 4_5_timing.odb

# The views are estimates from placement: ideal clocks and placement
# parasitics, until the partition is routed.
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner $level_dir/$::env(TOP)_$corner.lib
write_view_checks $level_dir/$::env(TOP)_$corner.lib 80 10 {scan_en scan_mode} 320
