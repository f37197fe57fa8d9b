# ============================================================================
# global_route.tcl  --  global routing and repair on its parasitics
# ============================================================================

source flow/platform.tcl

set ::clock_tree_built 1
open_stage 5_1_cts.odb

set report_dir $level_dir/reports
file mkdir $report_dir

# The router prints its congestion table with -verbose, and the table's last
# row holds the total overflow, so each routing call is captured for it.
proc route_overflow {args} {
  tee -variable routing_log [concat $args -verbose]
  if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $routing_log -> overflow]} {
    error "global route: no congestion table in the router's output"
  }
  return $overflow
}

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set overflow [route_overflow global_route \
  -congestion_iterations  50 \
  -congestion_report_file $report_dir/5_2_congestion.rpt \
  -allow_congestion]

if {$overflow > 0} {
  write_db $level_dir/5_2_global_route_failed.odb
  error "global route: overflow $overflow, see $report_dir/5_2_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold  -hold_margin  $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
global_route -start_incremental
detailed_placement
set overflow [route_overflow global_route -end_incremental]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# there, and is kept for a kit or a macro view that states them.
repair_antennas -iterations 3
check_antennas -report_file $report_dir/5_2_antennas.rpt
check_placement -verbose

if {$overflow > 0} {
  write_db $level_dir/5_2_global_route_failed.odb
  error "global route: overflow $overflow after repair"
}

write_db $level_dir/5_2_global_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_2_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/5_2_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_2_global_route_electrical.rpt

set summary [open $report_dir/5_2_global_route_summary.txt w]
puts $summary [format "overflow         %d"   $overflow]
puts $summary [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [exec cat $report_dir/5_2_global_route_summary.txt]
