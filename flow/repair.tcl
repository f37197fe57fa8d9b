# ============================================================================
# repair.tcl  --  port buffers and electrical repair after placement
# ============================================================================

source flow/platform.tcl

open_stage 4_2_chains.odb

buffer_ports -inputs -outputs

# A fanout limit makes repair build trees on the scan enable, reset and
# select nets, where slew repair alone strings buffers in series.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $level_dir/4_3_repair.odb
