# ============================================================================
# timing.tcl  --  setup repair after placement, timing at SS
# ============================================================================

source flow/platform.tcl

open_stage 4_4_detail.odb

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $level_dir/4_5_timing.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $level_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/4_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $report_dir/4_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/4_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_electrical.rpt
check_setup -verbose > $report_dir/4_check_setup.rpt

# Summary
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_count 0
set cell_area  0.0
set macro_area 0.0
set vt_counts  [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}

set summary [open $report_dir/4_summary.txt w]
puts $summary [format "cells            %d"   $cell_count]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
  puts $summary [format "%-16s %.1f" "vt_${vt}_pct" [expr {100.0 * $count / max($cell_count, 1)}]]
}
puts $summary [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $report_dir/4_summary.txt]
