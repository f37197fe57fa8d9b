# ============================================================================
# clock_top.tcl  --  the top's clock alignment, at its tree stage and repair
# ============================================================================
# The budgets count from each level's mean flop arrival (specification 8.2).
# These procedures hold the slices' mean LEAD ps after the mean of the top's
# registers, and the top's port registers within a window of that mean.
# flow/cts_top.tcl uses them on placement estimates, flow/eco_top.tcl on the
# routed wires of each repair round. Both source flow/clock_procs.tcl first.

# An engine port's path into a slice is one buffer at the top, counted from
# the registers' mean and captured at the slice's clock pin with its early
# derate, so the top's registers are held 20 ps ahead of the slices' mean.
set clock_lead_ps 20.0

# Sign-off holds the port registers within 5% of the period (47.15 ps) of
# the mean of all the top's registers. A port register more than 20 ps
# ahead of it gets a delay cell (a BUFx2 and its wire is about 50 ps at SS),
# and one more than 35 ps after it loses its delay cell, so that neither
# step undoes the other.
set port_window_ps 20.0
set port_late_ps   35.0

# ----------------------------------------------------------------------------
# Partition means
# ----------------------------------------------------------------------------
# A partition's mean is its pin arrival plus its own tree's mean from the
# hand-off views (the slow corner's, as the top's setup is timed there).
proc block_means {} {
  set block_mean [dict create]
  foreach lef $::env(BLOCK_LEFS) {
    set name [file rootname [file tail $lef]]
    set source [open [file dirname $lef]/${name}_slow_clock.txt]
    set found [regexp {mean_clock_arrival_ps\s+([0-9.]+)} [read $source] -> mean]
    close $source
    if {!$found} {
      error "clock_top: no mean_clock_arrival_ps in [file dirname $lef]/${name}_slow_clock.txt"
    }
    dict set block_mean $name $mean
  }
  return $block_mean
}

proc partition_means {block_mean} {
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      dict set means [$inst getName] [list $pin_arrival \
        [expr {$pin_arrival + [dict get $block_mean [$master getName]]}] [$master getName]]
    }
  }
  return $means
}

proc slice_mean {block_mean} {
  set slice_sum 0.0
  set slice_count 0
  dict for {name entry} [partition_means $block_mean] {
    if {[lindex $entry 2] eq "wgr_slice"} {
      set slice_sum [expr {$slice_sum + [lindex $entry 1]}]
      incr slice_count
    }
  }
  return [expr {$slice_sum / $slice_count}]
}

# ----------------------------------------------------------------------------
# Partition delay
# ----------------------------------------------------------------------------
# Every partition pin hangs from one of the group buffers (north and south
# slices, crossbar), and the group buffers' inputs share one net, driven by
# the chain of partition delay cells or, without any, by the trunk's centre
# buffer.
proc partition_group_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set input  [input_of [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {[get_full_name $input] ni [lmap pin $inputs {get_full_name $pin}]} {
      lappend inputs $input
    }
  }
  return $inputs
}

# The partition delay cells, from the centre buffer towards the groups
proc partition_delay_chain {} {
  set chain {}
  set net [[sta::sta_to_db_pin [lindex [partition_group_inputs] 0]] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_partition_delay* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Delay cells go in while the slices' mean lies at least a threshold ahead
# of LEAD ps after the registers' mean, and with REMOVE set, cells come out
# while it lies that much behind it. The threshold is half the delay of the
# chain's last cell, or FIRST ps without a chain, and then half of what the
# last change moved, 5 ps at least. A new cell goes in at the input of
# the chain's last cell where the chain has one, so that the long nets to the
# groups and from the centre buffer keep their pins, and a cell comes out of
# the chain's inside for the same reason; the nets between the cells are a
# few microns long. New output nets take the trunk's rule. UPDATE (a script)
# runs after each change. Returns the number of cells added (negative where
# removed).
proc partition_delay_aligned {block_mean lead trunk_cell first remove update} {
  set threshold $first
  set chain [partition_delay_chain]
  if {[llength $chain] > 0} {
    set cell [lindex $chain end]
    set delay [expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise] -
                     [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
    set threshold [expr {max(5.0, $delay / 2.0)}]
  }
  set changed 0
  set direction 0
  for {set step 0} {$step < 16} {incr step} {
    set gap [expr {[mean_flop_arrival clk] + $lead - [slice_mean $block_mean]}]
    set chain [partition_delay_chain]
    if {$gap >= $threshold && $direction >= 0} {
      if {[llength $chain] >= 2} {
        set loads [list [get_pins [[lindex $chain end] getName]/A]]
      } else {
        set loads [partition_group_inputs]
      }
      set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set output [insert_ahead $trunk_cell $loads \
                    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] clock_partition_delay]
      assign_ndr -ndr clock_trunk -net [[[sta::sta_to_db_pin $output] getNet] getName]
      set direction 1
      incr changed
    } elseif {$remove && -$gap >= $threshold && $direction <= 0 && [llength $chain] > 0} {
      set middle [expr {[llength $chain] >= 3 ? [llength $chain] / 2 : [llength $chain] - 1}]
      delay_cell_bypassed [[lindex $chain $middle] getName]
      set direction -1
      incr changed -1
    } else {
      break
    }
    uplevel #0 $update
    set moved [expr {abs($gap - ([mean_flop_arrival clk] + $lead - [slice_mean $block_mean]))}]
    set threshold [expr {max(5.0, $moved / 2.0)}]
  }
  puts [format "clock_top: %+d partition delay cells, %d in the chain, slices' mean %.1f ps, registers' %.1f ps" \
          $changed [llength [partition_delay_chain]] [slice_mean $block_mean] [mean_flop_arrival clk]]
  return $changed
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the port registers within 5% of the period of the mean of
# all the top's registers.

# A gated group that holds a port register and arrives more than LAG ps
# after the mean takes its gate and the buffers below it in LVT (same
# footprints, so nothing moves). Needs clock_gates.tcl's procedures.
proc late_port_groups_to_lvt {port_pins lag update} {
  set block [ord::get_db_block]
  set port_flops [dict keys $port_pins]
  set swapped 0
  dict for {gate group} [gate_groups] {
    set holds_port 0
    foreach pin [lindex $group 1] {
      if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $port_flops} {
        set holds_port 1
        break
      }
    }
    set late [expr {[mean_arrival [lindex $group 1]] - [mean_flop_arrival clk]}]
    if {!$holds_port || $late <= $lag} {
      continue
    }
    set cells 0
    foreach inst [list [$block findInst $gate] {*}[lindex $group 0]] {
      set master [[$inst getMaster] getName]
      if {[string match *_75t_R $master]} {
        replace_cell [get_cells [$inst getName]] [string map {_75t_R _75t_L} $master]
        incr cells
      }
    }
    if {$cells > 0} {
      uplevel #0 $update
      incr swapped
      puts [format "clock_top: %s, %.1f ps after the registers' mean, in LVT" $gate $late]
    }
  }
  return $swapped
}

# Port registers more than WINDOW ps after the mean behind a port delay cell
# lose that cell, in up to three rounds. Needs eco.tcl's delay_cell_bypassed.
proc late_port_delays_removed {port_pins window update} {
  for {set round 0} {$round < 3} {incr round} {
    set reference [mean_flop_arrival clk]
    set late [dict create]
    dict for {name arrival} [port_arrivals $port_pins] {
      if {$arrival > $reference + $window} {
        set driver [[[sta::sta_to_db_pin [dict get $port_pins $name]] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clock_port_delay* [[$driver getInst] getName]]} {
          dict set late [[$driver getInst] getName] 1
        }
      }
    }
    if {[dict size $late] == 0} {
      break
    }
    foreach name [dict keys $late] {
      delay_cell_bypassed $name
    }
    uplevel #0 $update
    puts [format "clock_top: late port registers, round %d, mean %.1f ps, %d delay cells taken out" \
            $round $reference [dict size $late]]
  }
}

# The port registers of each leaf net that arrives more than WINDOW ps before
# the mean get a delay cell, in up to ROUNDS rounds.
proc early_port_registers_to_mean {port_pins window rounds delay_cell update} {
  for {set round 0} {$round < $rounds} {incr round} {
    set reference [mean_flop_arrival clk]
    set early [dict create]
    dict for {name arrival} [port_arrivals $port_pins] {
      if {$arrival < $reference - $window} {
        set pin [dict get $port_pins $name]
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name pins} $early {
      set first [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
      lassign [$first getLocation] x y
      insert_ahead [delay_cell_for $delay_cell [llength $pins]] $pins \
        [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] clock_port_delay
    }
    uplevel #0 $update
  }
  set arrivals [dict values [port_arrivals $port_pins]]
  puts [format "clock_top: port registers %.1f to %.1f ps after %d rounds, registers' mean %.1f ps" \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $round [mean_flop_arrival clk]]
  return $round
}
