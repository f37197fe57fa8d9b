# ============================================================================
# detail_route.tcl  --  fill and detailed routing
# ============================================================================

source flow/platform.tcl

set ::clock_tree_built 1
open_stage 5_2_global_route.odb

if {![grt::have_routes]} {
  error "detailed route: the database holds no global routes"
}

set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells carry M1 shapes besides their rails, so the rows are filled
# ahead of the router, which then keeps its wires clear of them. Plain
# fillers go in the same pass, because the filler placer stops on any gap
# that its cells can't fill. Each threshold voltage takes its own fill.
set fill_cells {}
foreach vt $::env(VT) {
  set vt_tag [dict get {RVT R LVT L SLVT SL} $vt]
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt_tag
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
}
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The thread count is pinned, because the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)

# The routing layers are those that open_stage set.
detailed_route \
  -output_drc           $report_dir/5_3_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

set drc_count [drt::detailed_route_num_drvs]

check_antennas -report_file $report_dir/5_3_antennas.rpt

if {![design_is_routed]} {
  error "detailed route: nets are left unrouted"
}

# A routed database with violations is kept under its own name to look at.
if {$drc_count > 0} {
  write_db $level_dir/5_3_detail_route_failed.odb
} else {
  write_db $level_dir/5_3_detail_route.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it follows
# the write. The kit has one set of RC rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_3_detail_route.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/5_3_detail_route.spef
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_3_detail_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/5_3_detail_route_hold.rpt

set summary [open $report_dir/5_3_detail_route_summary.txt w]
puts $summary [format "drc_count        %d"   $drc_count]
puts $summary [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [exec cat $report_dir/5_3_detail_route_summary.txt]

if {$drc_count > 0} {
  error "detailed route: $drc_count violations left, see $report_dir/5_3_drc.rpt"
}
