# ============================================================================
# finish.tcl  --  final database, GDS and hand-off views
# ============================================================================

source flow/platform.tcl

set step     $::env(FINISH_STEP)
set vt_tags  {RVT R LVT L SLVT SL}
set view_dir $level_dir/views

# The constraints leave the ports undriven for the views, because
# write_timing_model counts the clock port's driver into every arc.
# view_checks.tcl measures the setup arcs again at the highest slew that the
# view then allows at an input pin, and the hold arcs at the lowest slew
# that the top gives one.
if {$step eq "views"} {
  set writing_views 1
  source flow/view_checks.tcl
  set view_setup_slew 80
  set view_hold_slew  10
  set view_free_slew  320
}
set ::clock_tree_built 1

# ============================================================================
# Final database, netlist and parasitics
# ============================================================================
if {$step eq "final"} {
  open_stage 5_5_eco.odb

  # Fill check
  # The rows were filled ahead of the router, since the decap cells' M1
  # shapes must be known to it, so here the placement is only checked.
  check_placement -verbose
  global_connect

  # Database, layout and netlist
  # The database and the DEF are written ahead of extraction, which drops
  # the router's patches.
  write_db  $level_dir/6_final.odb
  write_def $level_dir/6_final.def

  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $level_dir/6_final.v
  write_sdc $level_dir/6_final.sdc

  # Parasitics
  # The kit has one set of RC rules, so one SPEF serves both corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/6_final.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/6_final.spef
  }

  # Reports
  set report_dir $level_dir/reports
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_final_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/6_final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
  report_clock_skew -setup -digits 1 > $report_dir/6_final_skew.rpt
  report_power -scene slow > $report_dir/6_final_power.rpt

  set block      [ord::get_db_block]
  set cell_count 0
  set cell_area  0.0
  set vt_counts  [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_masters} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }

  set summary [open $report_dir/6_final_summary.txt w]
  puts $summary [format "%-18s %d"   cells $cell_count]
  puts $summary [format "%-18s %.1f" cell_area_um2 $cell_area]
  dict for {vt count} $vt_counts {
    puts $summary [format "%-18s %.1f" "vt_${vt}_pct" [expr {100.0 * $count / max($cell_count, 1)}]]
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-18s %.1f" setup_wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-18s %.1f" hold_wns_${corner}_ps  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $summary [format "%-18s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "%-18s %.1f" hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $summary
  puts [exec cat $report_dir/6_final_summary.txt]
}

# ============================================================================
# GDS
# ============================================================================
if {$step eq "gds"} {
  # Run-time technology
  # The platform's .lyt names its LEF files relative to a DEF folder of its
  # own flow and its layer properties relative to itself, so a copy names
  # both by absolute path.
  set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $::env(VT) {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach macro $::env(SYNTH_MACROS) {
    lappend lef_files $platform_dir/lef/$macro.lef
  }
  lappend lef_files {*}$::env(BLOCK_LEFS)

  set lef_entries ""
  foreach lef $lef_files {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
  }

  set source [open $platform_dir/KLayout/asap7.lyt]
  set technology [read $source]
  close $source
  regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
  regsub {<layer-properties_file>.*?</layer-properties_file>} $technology \
    "<layer-properties_file>[file normalize $platform_dir/KLayout/asap7.lyp]</layer-properties_file>" \
    technology
  set target [open $level_dir/klayout.lyt w]
  puts -nonewline $target $technology
  close $target

  # Stream
  # The SRAMs have no layout in the kit and stay empty cells, which
  # sign-off reads as black boxes.
  set gds_files {}
  foreach vt $::env(VT) {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
  }
  if {[info exists ::env(BLOCK_GDS)]} {
    foreach block_gds $::env(BLOCK_GDS) {
      lappend gds_files [file normalize $block_gds]
    }
  }
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  file delete $level_dir/6_final.gds
  exec klayout -zz \
    -rd design_name=$::env(TOP) \
    -rd in_def=$level_dir/6_final.def \
    -rd in_files=[join $gds_files] \
    -rd layer_map= \
    -rd seal_file= \
    -rd out_file=$level_dir/6_final.gds \
    -rd tech_file=$level_dir/klayout.lyt \
    -rm [file dirname [file dirname $platform_dir]]/util/def2stream.py >@ stdout 2>@ stderr
  if {![file exists $level_dir/6_final.gds]} {
    error "gds: KLayout wrote no $level_dir/6_final.gds"
  }
}

# ============================================================================
# Hand-off views, one corner a session
# ============================================================================
# With several corners loaded, every view gets the slow clock-to-output.
if {$step eq "views"} {
  set corner $::env(VIEW_CORNER)

  # Typical Liberty
  # The flow's stages time SS and FF only, so the TT views are read here.
  if {$corner eq "typical"} {
    foreach vt $::env(VT) {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $nldm_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
      }
    }
    foreach macro $::env(SYNTH_MACROS) {
      read_liberty $nldm_dir/$macro.lib
    }
    foreach view $::env(BLOCK_LIBS) {
      read_liberty [string map {CORNER typical} $view]
    }
  }

  open_stage 6_final.odb
  read_spef $level_dir/6_final.spef

  file mkdir $view_dir
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
  }
  write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib
  write_view_checks $view_dir/$::env(TOP)_$corner.lib $view_setup_slew $view_hold_slew \
    {scan_en scan_mode} $view_free_slew

  # Mean flop clock arrival
  # The timing model gives only the earliest and latest arrival inside the
  # block, and the top balances the block's mean flop arrival against its
  # own, from which the port budgets count.
  set arrival_sum   0.0
  set arrival_count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
    incr arrival_count
  }
  set latency [open $view_dir/$::env(TOP)_${corner}_clock.txt w]
  puts $latency [format "mean_clock_arrival_ps %.1f" [expr {$arrival_sum / $arrival_count}]]
  puts $latency [format "registers             %d"   $arrival_count]
  close $latency
}
