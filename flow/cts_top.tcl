# ============================================================================
# cts_top.tcl  --  top clock trunk, register trees and branch delay
# ============================================================================

source flow/platform.tcl
source flow/clock_procs.tcl
source flow/clock_top.tcl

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
# D2D pin stage
# ----------------------------------------------------------------------------
# Global placement can leave flops of the D2D pin stage far from the east
# edge, and the transmit gate's branch then spreads and delays the whole
# register tree. Each flop that a d2d port reaches through buffers and at
# most one gate is therefore moved beside its pin before the tree is built,
# and so are the cells between them, since an inverter left behind would
# route the port's path out to it and back.
proc port_centre {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Returns the flops and the cells passed on the way to them.
proc pin_stage_cells {port} {
  set flops {}
  set cells {}
  if {[$port getIoType] eq "INPUT"} {
    set pending [list [list [$port getNet] 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net gates
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
          continue
        }
        set next [expr {[single_input $inst] eq "" ? $gates + 1 : $gates}]
        if {$next <= 1} {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $next]
            }
          }
        }
      }
    }
  } else {
    set path {}
    set driver [[$port getNet] getFirstOutput]
    while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
        set cells $path
        break
      }
      set input [single_input $inst]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      lappend path $inst
      set driver [[$input getNet] getFirstOutput]
    }
  }
  return [list $flops $cells]
}

set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set pin_stage 0
foreach port [$block getBTerms] {
  if {![string match d2d_* [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set y [lindex [port_centre $port] 1]
  lassign [pin_stage_cells $port] flops cells
  if {[llength $flops] == 0} {
    continue
  }
  foreach inst [concat $flops $cells] {
    set x [expr {$core_east - [ord::dbu_to_microns [[$inst getMaster] getWidth]] - 2.0}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  incr pin_stage [llength $flops]
}
detailed_placement
puts "cts: $pin_stage D2D pin-stage flops moved beside their pins"

# ----------------------------------------------------------------------------
# Trunk points
# ----------------------------------------------------------------------------
# The slice clock pins lie in pairs north and south of the crossbar, and
# the crossbar's own pin on its west edge. The trunk's centre stands in the
# channel west of the crossbar, level with the clock port.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_point {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_point [port_centre $clock_port]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wgr_xbar"} {
    set crossbar_box [$inst getBBox]
  }
}
set crossbar_west   [ord::dbu_to_microns [$crossbar_box xMin]]
set crossbar_middle [ord::dbu_to_microns [expr {([$crossbar_box yMin] + [$crossbar_box yMax]) / 2}]]
set centre_point    [list [expr {$crossbar_west - 3.0}] [lindex $port_point 1]]
set root_point      [list [expr {[lindex $port_point 0] + 2.0}] [lindex $port_point 1]]

# The trunk takes the fastest flavour that the top loads.
set trunk_cell  BUFx16f_ASAP7_75t_L
set group_cell  BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The partition pins are held off the net while the tree builder works, so
# that it sees only the top's registers. A head buffer at the trunk's
# centre, between the register block to the west and the D2D adapter to
# the east, roots their tree there, which keeps it shallow.
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
foreach iterm $partition_pins {
  $iterm disconnect
}
puts "cts: [llength $partition_pins] partition clock pins held off the tree"

set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_ahead $trunk_cell $register_loads $centre_point clock_registers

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
  -repair_clock_nets

# With the tree built from the centre, the head buffer and any repeater
# ahead of it have served: the trunk's centre buffer drives the tree's
# first buffer itself.
set clock_net [$clock_port getNet]
while {1} {
  set ahead {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        ![string match clkbuf_* [$inst getName]]} {
      lappend ahead [$inst getName]
    }
  }
  if {![llength $ahead]} {
    break
  }
  remove_buffers {*}$ahead
}

# Far sinks
# The D2D adapter's pin-stage flops stand along the east edge strip, over
# most of the die's height, and the builder hung some of them on leaves up
# to 100 um away (202 ps of clock slew at TT in the development run). Sinks
# more than half a cluster diameter from their leaf buffer are grouped by
# place, and each group gets a leaf buffer of its own at its centre.
set leaf_cell  BUFx8_ASAP7_75t_$vt_tag
set reach      [expr {$::env(CTS_CLUSTER_DIAMETER) / 2.0}]
set far_groups 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance > $reach} {
      lappend far [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
                     [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed_x seed_y
    set group  {}
    set points {}
    set rest   {}
    foreach sink $far {
      lassign $sink x y pin
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $pin
        lappend points [list $x $y]
      } else {
        lappend rest $sink
      }
    }
    insert_ahead $leaf_cell $group [mean_point $points] clock_leaf
    incr far_groups
    set far $rest
  }
}
puts "cts: $far_groups leaf buffers for far sinks"

detailed_placement

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# A root buffer at the clock port drives the centre buffer, which drives
# the registers' tree and one buffer for each group of partition pins
# (north slices, south slices, crossbar), placed between its pins. Every
# partition pin sees the same stages.
set branch_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branch_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
foreach iterm $partition_pins {
  $iterm connect $clock_net
}

set group_loads  [dict create]
set group_points [dict create]
foreach iterm $partition_pins {
  set point [pin_centre $iterm]
  if {[[[$iterm getInst] getMaster] getName] eq "wgr_xbar"} {
    set group crossbar
  } elseif {[lindex $point 1] > $crossbar_middle} {
    set group north
  } else {
    set group south
  }
  dict lappend group_loads $group [get_pins [[$iterm getInst] getName]/clk]
  dict lappend group_points $group $point
}

set group_inputs {}
foreach group [dict keys $group_loads] {
  set group_buffer [insert_ahead $group_cell [dict get $group_loads $group] \
                      [mean_point [dict get $group_points $group]] clock_group_$group]
  lappend group_inputs [input_of $group_buffer]
}

set centre [insert_ahead $trunk_cell [concat $group_inputs $branch_loads] $centre_point clock_centre]
insert_ahead $trunk_cell [input_of $centre] $root_point clock_root

detailed_placement

# ----------------------------------------------------------------------------
# Late gated groups
# ----------------------------------------------------------------------------
# The tree builder leaves the gated groups tens of picoseconds apart, and
# sign-off holds every port register within 5% of the period of the mean
# of all the top's registers. A group that holds a port register and
# arrives more than 20 ps after that mean takes its gate and the buffers
# below it in LVT (same footprints, so nothing moves). The transmit pin
# stage, whose flops line the east edge, is such a group.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set clock_gates_procs_only 1
source flow/clock_gates.tcl
late_port_groups_to_lvt [port_register_clock_pins clk] $port_window_ps {estimate_parasitics -placement}

# Partition means
# The partitions' means are their pin arrival plus their own tree's mean
# from the hand-off views.
set block_mean [block_means]

# The trunk's nets from the root to the group buffers are few and long, so
# they take triple width and double spacing. The deck forbids an even
# multiple of the minimum width on M4 and M5 (run 14's double width broke
# M4.W.3 and M5.W.3 at the partition pins), and a triple-width wire into a
# slice's minimum-width clock pin left six Rect Only markers on M5 that the
# router could not clear (run 16). The group nets, which end on partition
# pins, therefore keep the default rule.
create_ndr -name clock_trunk -spacing {*2} -width {*3}
set trunk_nets [list [[sta::sta_to_db_pin [input_of $centre]] getNet] [[sta::sta_to_db_pin $centre] getNet]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Group balance
# A group whose pins load its buffer less arrives early, and the pins must
# meet within 10 ps. Such a group's buffer is taken down a size at a time,
# which changes no stage count, until its pins come within 4 ps of the
# latest group.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc group_arrival {group_input} {
  set buffer [[sta::sta_to_db_pin $group_input] getInst]
  set latest 0.0
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
      }
    }
  }
  return $latest
}

set group_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set latest_group 0.0
foreach group_input $group_inputs {
  set latest_group [expr {max($latest_group, [group_arrival $group_input])}]
}
foreach group_input $group_inputs {
  set buffer [[sta::sta_to_db_pin $group_input] getInst]
  set flavour [lindex [split [[$buffer getMaster] getName] _] end]
  foreach size [lrange $group_sizes 1 end] {
    if {[group_arrival $group_input] >= $latest_group - 4.0} {
      break
    }
    set before [[$buffer getMaster] getName]
    replace_cell [$buffer getName] ${size}_ASAP7_75t_$flavour
    estimate_parasitics -placement
    if {[group_arrival $group_input] > $latest_group + 4.0} {
      replace_cell [$buffer getName] $before
      estimate_parasitics -placement
      break
    }
  }
  puts [format "cts: %s %s, pins at %.1f ps, latest group %.1f ps" [$buffer getName] \
          [[$buffer getMaster] getName] [group_arrival $group_input] $latest_group]
}

# ----------------------------------------------------------------------------
# Branch delay
# ----------------------------------------------------------------------------
# The budgets count from each level's mean flop arrival. An engine port's
# path into a slice is one buffer at the top, counted from the registers'
# mean and captured at the slice's clock pin with its early derate, so the
# top's registers are held 20 ps ahead of the slices' mean. Where the
# register tree comes out earlier than that, delay cells at the head of its
# branch bring it there, and no partition pin waits for them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set lead   $clock_lead_ps
set target [expr {[slice_mean $block_mean] - $lead}]

# The branch's first cell drives the registers' whole tree, so the delay
# cells are strong buffers of about 35 ps at SS, added while the gap is
# over half of one.
set delay_cell  BUFx12f_ASAP7_75t_$vt_tag
set delay_limit 40
for {set count 0} {$count < $delay_limit} {incr count} {
  set gap [expr {$target - [mean_flop_arrival clk]}]
  if {$gap < 17.5} {
    break
  }
  set branch_loads [input_of [insert_ahead $delay_cell $branch_loads $centre_point clock_branch_delay]]
  estimate_parasitics -placement
}
puts [format "cts: %d delay cells at the register branch, mean %.1f ps against %.1f ps" \
        $count [mean_flop_arrival clk] $target]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the port registers within 5% of the period of the mean of
# all the top's registers. The D2D receive pin stage hangs from the
# ungated tree and arrives ahead of that mean, so the port registers of
# each leaf net that arrives more than 20 ps early get a delay cell, in up
# to twelve rounds.
set port_pins [port_register_clock_pins clk]
puts "cts: [dict size $port_pins] port registers on clk"
early_port_registers_to_mean $port_pins $port_window_ps 12 BUFx2_ASAP7_75t_$vt_tag {estimate_parasitics -placement}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition delay
# ----------------------------------------------------------------------------
# Where the register tree comes out later, delay cells between the centre
# buffer and the group buffers bring the slices' mean to 20 ps after the
# registers' mean instead. Every partition pin passes the same
# cells, so the pins keep their spread. The first cell goes in for a gap of
# 17.5 ps, half a strong buffer's delay at SS, and each further one while
# the gap is at least half of what the cell before took. The cells' nets
# take the trunk's rule.
partition_delay_aligned $block_mean $lead $trunk_cell 17.5 0 {estimate_parasitics -placement}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock structure report
# ----------------------------------------------------------------------------
set report_dir $level_dir/reports
file mkdir $report_dir
set report [open $report_dir/5_1_clock_structure.txt w]
puts $report [format "%-12s %-10s %10s %12s" instance level pin_ps mean_flop_ps]
set pin_arrivals {}
dict for {name entry} [partition_means $block_mean] {
  lassign $entry pin_arrival flop_mean level
  lappend pin_arrivals $pin_arrival
  puts $report [format "%-12s %-10s %10.1f %12.1f" $name $level $pin_arrival $flop_mean]
}
puts $report [format "%-12s %-10s %10s %12.1f" top registers - [mean_flop_arrival clk]]
puts $report [format "pin_spread_ps %.1f" \
                [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]
close $report
puts [exec cat $report_dir/5_1_clock_structure.txt]

source flow/cts_repair.tcl
