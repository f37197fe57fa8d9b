# ============================================================================
# abstract.tcl  --  LEF and Liberty views of a placed partition
# ============================================================================

source flow/platform.tcl

# The constraints leave the clock port undriven for the views.
set writing_views 1
open_stage 4_5_timing.odb

# The views are estimates from placement: ideal clocks and placement
# parasitics, until the partition is routed.
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner $level_dir/$::env(TOP)_$corner.lib
