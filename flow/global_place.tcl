# ============================================================================
# global_place.tcl  --  routability- and timing-driven global placement
# ============================================================================

source flow/platform.tcl

open_stage 3_4_pdn.odb

# Synthesis buffers are removed, so placement and repair size the nets anew.
remove_buffers

# The placer's own trial repairs are dropped (overflow 0), so that repair
# starts from the plain netlist with fanout limits set.
global_placement \
  -density                    $::env(PLACE_DENSITY) \
  -routability_driven \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -pad_left                   $::env(PLACE_PAD) \
  -pad_right                  $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $level_dir/4_1_global.odb
