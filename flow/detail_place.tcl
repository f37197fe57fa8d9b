# ============================================================================
# detail_place.tcl  --  legal placement
# ============================================================================

source flow/platform.tcl

open_stage 4_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $level_dir/4_4_detail.odb
