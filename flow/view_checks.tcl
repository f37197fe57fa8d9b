# ============================================================================
# view_checks.tcl  --  derated setup and hold arcs of a partition's view
# ============================================================================
# write_timing_model moves the derating factors aside while it builds the
# model (OpenSTA, MakeTimingModel::saveSdc), so its setup and hold arcs
# carry nominal delays: the 5% late derate on the data path and the 5%
# early derate on the clock path inside the partition are lost, and the
# top's timing, which derates only its own cells and the arcs' delays,
# never sees them. Its setup arcs also hold only at the input slew of the
# session. These procedures measure each input's setup and hold margins
# again with the constraints' derates, at a stated input slew, and write
# them over the model's values, in the same form:
#   setup = data arrival - capture clock latency + setup time
#   hold  = capture clock latency - data arrival + hold time
# taken as the largest over the input's register endpoints, with the data
# launched at the clock edge from the pin.

# Largest margin over the register checks of one clock from one input pin
# and edge
proc view_check_margin {port edge side clock} {
  set worst ""
  set ends [find_timing_paths -${edge}_from $port -path_delay $side \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    if {[$end is_unconstrained] || [$end is_output_delay]
        || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set check   [$end margin]
    if {$side eq "max"} {
      set margin [expr {$arrival - $latency + $check}]
    } else {
      set margin [expr {$latency - $arrival + $check}]
    }
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# Measure the margins of every clocked input and rewrite the Liberty file.
# Inputs that get a setup arc also get a max_transition of setup_slew,
# the slew at which their setup arcs were measured. The scan controls are
# held constant in functional operation and have hundreds of picoseconds
# to spare at the shift period, so they get no limit of their own: their
# setup arcs are measured at free_slew, the top's limit for every net.
proc write_view_checks {lib_file setup_slew hold_slew free_ports free_slew} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel

  # The clocks of each pin's setup and hold arcs in the model
  set checked [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line]} {
      dict set checked $pin $related 1
    }
  }
  set clocks [dict create]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      dict set clocks [get_full_name [get_property $clock sources]] [get_name $clock]
    }
  }

  set margins [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $checked $name]} {
      continue
    }
    set port_setup_slew [expr {$name in $free_ports ? $free_slew : $setup_slew}]
    # The data leaves the pin at the clock's edge, with no reference pin.
    # The budget's own delay is replaced first: a delay with a reference pin
    # can be replaced only by one on its own clock (sdc.tcl). Any other
    # clock's delay is then added beside that zero delay.
    set order {}
    foreach clock_port [dict keys [dict get $checked $name]] {
      if {![dict exists $clocks $clock_port]} {
        error "view_checks: $lib_file: $name has arcs to $clock_port, which no clock enters"
      }
      if {![llength $order]
          && ![catch {set_input_delay 0 -clock [dict get $clocks $clock_port] $port}]} {
        set order [list $clock_port]
      }
    }
    if {![llength $order]} {
      error "view_checks: $lib_file: the input delay of $name can't be replaced"
    }
    foreach clock_port [dict keys [dict get $checked $name]] {
      if {$clock_port ni $order} {
        set_input_delay 0 -clock [dict get $clocks $clock_port] -add_delay $port
        lappend order $clock_port
      }
    }
    foreach clock_port $order {
      set clock [dict get $clocks $clock_port]
      foreach {side slew} [list max $port_setup_slew min $hold_slew] {
        set_input_transition $slew $port
        foreach edge {rise fall} {
          set margin [view_check_margin $port $edge $side $clock]
          if {$margin ne ""} {
            dict set margins $name $clock_port $side $edge [sta::time_sta_ui $margin]
          }
        }
      }
    }
  }

  # The model writes one pin group a line at a time: pin("NAME") opens it,
  # each timing group names its clock pin and check, and the rise and fall
  # constraints follow.
  set out {}
  set pin ""
  set related ""
  set side ""
  set edge ""
  set replaced 0
  set limited 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set side ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      set side ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set side ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$side ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      if {![dict exists $margins $pin $related $side $edge]} {
        error "view_checks: $lib_file: no $side margin for $pin ($edge) at $related, which the model gives an arc"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $margins $pin $related $side $edge]]
      incr replaced
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent]
              && [dict exists $margins $pin] && $pin ni $free_ports} {
      lappend out $line
      set line [format {%smax_transition : %.5f;} $indent $setup_slew]
      incr limited
    }
    lappend out $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  if {!$replaced} {
    error "view_checks: $lib_file: no setup or hold arc found"
  }
  puts "view_checks: $lib_file: $replaced check values derated, $limited inputs limited to $setup_slew ps"
}
