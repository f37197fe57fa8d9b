# ============================================================================
# cts_top.tcl  --  top clock trees to partitions and registers
# ============================================================================

source flow/platform.tcl

open_stage 4_5_timing.odb

set block  [ord::get_db_block]
set vt_tag [string map {VT ""} [lindex $::env(VT) 0]]

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole top, whose nets
# then cross the die to the partitions' slice_id and strap pins (1 ns of
# transition in run 10's first pass), so each load gets a tie cell beside it.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$vt_tag/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$vt_tag/L

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The partitions' clock pins are macro sinks whose Liberty views carry their
# own tree's insertion delay, so the builder drives them that much earlier
# than the top's registers. pclk clocks top registers only.
repair_clock_inverters

set cts_buffers {}
foreach size $::env(CTS_BUFFER_SIZES) {
  lappend cts_buffers BUFx${size}_ASAP7_75t_$vt_tag
}

clock_tree_synthesis \
  -buf_list                      $cts_buffers \
  -root_buf                      [lindex $cts_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size          $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter  $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

detailed_placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The builder balances each partition pin to the latest flop inside, while
# the budgets count from each level's mean flop arrival. Buffers ahead of a
# partition pin bring the partition's mean, from its hand-off views, to the
# top's own mean.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set arrival_sum   0.0
set arrival_count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  incr arrival_count
}
set top_mean [expr {$arrival_sum / $arrival_count}]

set block_mean [dict create]
foreach lef $::env(BLOCK_LEFS) {
  set name [file rootname [file tail $lef]]
  set source [open [file dirname $lef]/${name}_slow_clock.txt]
  regexp {mean_clock_arrival_ps\s+([0-9.]+)} [read $source] -> mean
  close $source
  dict set block_mean $name $mean
}

set delay_cell  BUFx4_ASAP7_75t_$vt_tag
set delay_limit 16
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/clk]
  set pin_box   [[$inst findITerm clk] getBBox]
  set location  [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  for {set count 0} {$count <= $delay_limit} {incr count} {
    set early [expr {$top_mean - [get_property $clock_pin arrival_max_rise] - \
                     [dict get $block_mean [$master getName]]}]
    if {$early < 10.0 || $count == $delay_limit} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -location $location \
      -buffer_name clock_delay_[$inst getName]_$count -net_name clock_delay_[$inst getName]_$count
  }
  puts [format "cts: %s %d delay buffers, mean flop arrival %.1f ps before the top's %.1f ps" \
          [$inst getName] $count $early $top_mean]
}

detailed_placement

source flow/cts_repair.tcl
