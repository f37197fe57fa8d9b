# ============================================================================
# eco.tcl  --  timing and electrical repair on the routed database
# ============================================================================

source flow/platform.tcl
source flow/clock_procs.tcl

set step       $::env(ECO_STEP)
set report_dir $level_dir/reports
file mkdir $report_dir

# The repair runs in three rounds. The changed nets are timed on placement
# estimates until they are routed, and each round sees the wires that the
# one before extracted. The third is its own stage (5_5_eco): in run 20 the
# second round's gate step and hold buffers left 15 hold endpoints on the
# routed wires (-6.7 ps at SS, -2.8 ps at FF), against +5.5 ps and +5.0 ps
# on its estimates. A round that changes nothing keeps its input's routing.
set round  $::env(ECO_ROUND)
set prefix 5_4_eco_$round
set input  [lindex {5_3_detail_route 5_4_eco_1 5_4_eco} [expr {$round - 1}]]
set output [lindex {5_4_eco_1 5_4_eco 5_5_eco} [expr {$round - 1}]]

set ::clock_tree_built 1

# Reports and figures, before and after the repair
proc write_reports {prefix} {
  global report_dir
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
}

proc timing_figures {} {
  global corners
  set figures [dict create]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set figures hold_wns_${corner}_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  dict set figures setup_tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set figures hold_tns_ps      [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict set figures setup_endpoints  [sta::endpoint_violation_count max]
  dict set figures hold_endpoints   [sta::endpoint_violation_count min]
  dict set figures slew_pins        [sta::max_slew_violation_count]
  dict set figures capacitance_pins [sta::max_capacitance_violation_count]
  return $figures
}

# Terminals of a net, to find the nets that the repair changed
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

# Nets of a timing path after its startpoint, each with the cells on it
# and their masters, to tell whether a repair changed the path
proc path_nets {path} {
  set nets [dict create]
  foreach point [lrange [get_property $path points] 1 end] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      dict set nets [$net getName] [net_cells $net]
    }
  }
  return $nets
}

proc net_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]
  }
  return [lsort $cells]
}

# Whether every net of a path_nets record is still as recorded
proc path_unchanged {block nets} {
  dict for {name cells} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_cells $net] ne $cells} {
      return 0
    }
  }
  return 1
}

# Master name without its threshold voltage
proc footprint {inst} {
  regsub {_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

# Delay cells taken out ahead of late port registers
# The tree stage (flow/cts_top.tcl) sets delay cells ahead of early port
# registers on placement estimates. With routed wires the tree's long nets
# come out faster than estimated and the delay cells do not, so in run 17
# the registers behind them arrived up to 56.6 ps after the port registers'
# mean, against a limit of 5% of the period (47.2 ps). Each round takes out
# the delay cell that drives a leaf net with a register more than WINDOW ps
# after the mean. One BUFx2 with its wire is about 50 ps at SS on placement
# estimates (the receive pin flops of wgr_top after global routing, run
# 19), so a window of 35 ps leaves a register inside the limit on either
# side. The cell that takes over the loads keeps its size in this round:
# a swap of cell here, with nets estimated, stops the next repair command
# (EST-0104), and the next round sizes it on extracted wires
# (slow_delay_cells_upsized).
# A delay cell's loads moved to its input net, and the cell and its output
# net deleted. remove_buffers is not used here: inside the incremental global
# route it merges the two nets' routes, and on run 22's top it stopped with
# GRT-0703 at a leaf net whose route had no segment at the cell's pin.
# Both nets' wires go with the changed nets below, since the input net's
# terminals change.
proc delay_cell_bypassed {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: delay cell $name not found"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    error "eco: delay cell $name is not between two internal nets"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc late_port_registers_advanced {port_pins window rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [port_arrivals $port_pins]
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set late [dict create]
    dict for {name arrival} $arrivals {
      if {$arrival > $port_mean + $window} {
        set driver [[[sta::sta_to_db_pin [dict get $port_pins $name]] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clock_port_delay* [[$driver getInst] getName]]} {
          dict lappend late [[$driver getInst] getName] $name
        }
      }
    }
    if {[dict size $late] == 0} {
      break
    }
    foreach name [dict keys $late] {
      delay_cell_bypassed $name
    }
    puts [format "port registers: late round %d, mean %.1f ps, %d delay cells taken out" \
            $round $port_mean [dict size $late]]
  }
  return $round
}

# Clock-pin slew behind delay cells
# Sign-off holds the clock-pin slew to 60 ps at TT, and this stage times SS
# and FF only. On run 18's global-routed top, 14 receive pin flops behind
# BUFx2 delay cells had more than 60 ps at TT (up to 69.7 ps, six flops and
# one further delay cell on one net), from the wire more than the load
# count, against about 100 ps at SS (a ratio of about 0.7). A delay cell
# whose loads see more than LIMIT ps at SS takes the next stronger cell, up
# to BUFx12f; 80 ps leaves about 56 ps at TT. On that database the step
# took two steps up and left at most 47.0 ps at TT (run 19's trial).
proc slow_delay_cells_upsized {limit} {
  set upsized 0
  foreach cell [get_cells -quiet clock_port_delay*] {
    for {set step 0} {$step < 3} {incr step} {
      set inst  [sta::sta_to_db_inst $cell]
      set net   [[$inst findITerm Y] getNet]
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      set master [[$inst getMaster] getName]
      if {$worst <= $limit || ![regexp {^BUFx(2|4f|6f)_(.*)$} $master -> size rest]} {
        break
      }
      replace_cell $cell BUFx[dict get {2 4f 4f 6f 6f 12f} $size]_$rest
      incr upsized
    }
  }
  puts "eco: $upsized steps up in delay cells for clock-pin slew"
  return $upsized
}

# ============================================================================
# Repair, placement and global route of the changed nets
# ============================================================================
if {$step eq "repair"} {
  open_stage $input.odb
  set block [ord::get_db_block]

  # Routed parasitics
  # Extraction drops the router's patches from the database, which this
  # stage writes again, so the SPEF written with the input is read instead.
  # The constraints are read once more after it, because the port budgets
  # take their reference register from the clock arrivals, and sign-off
  # picks that register with extracted parasitics too.
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$input.spef
  }
  read_sdc $::env(SDC)

  write_reports ${prefix}_before
  set figures_before [timing_figures]

  # Groups behind clock gates
  # The tree stage balanced them on estimated wires. Here, with the routed
  # wires, a group still later than the gated mean by ECO_GATE_LVT_PS takes
  # its gate and buffers in LVT, which keeps every footprint and wire.
  set clock_gates_procs_only 1
  source flow/clock_gates.tcl
  set gate_groups [gate_groups]
  if {[dict size $gate_groups] > 0} {
    gates_late_to_lvt $gate_groups $::env(ECO_GATE_LVT_PS)
  }

  # Routed state
  # The routed cells and the terminals of every net are recorded, so that
  # only new and resized cells move and only changed nets are routed again.
  # A cell swapped to another threshold voltage keeps its footprint and
  # pins, so it counts as unchanged.
  remove_fillers
  global_route -start_incremental

  set routed_footprints [dict create]
  foreach inst [$block getInsts] {
    dict set routed_footprints [$inst getName] [footprint $inst]
  }
  set routed_terminals [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set routed_terminals [$net getName] [net_terminals $net]
    }
  }

  # Delay cells with a slow clock edge are sized up ahead of the port steps
  # below, since that moves their registers. A swap of cell while nets are
  # estimated leaves parasitics pending that stop the next repair command
  # (EST-0104), so it comes before the estimates are switched on.
  slow_delay_cells_upsized 80.0

  # A net that the repair changes is estimated from its placement, and every
  # other net keeps its extracted parasitics.
  est::set_parasitics_src placement

  # --------------------------------------------------------------------------
  # Port registers
  # --------------------------------------------------------------------------
  # The tree stage placed the port registers near their mean on estimated
  # wires. With the routed wires, a leaf net whose port registers arrive more
  # than ECO_PORT_WINDOW_PS before the port registers' mean gets a delay cell
  # ahead of them, in up to six rounds. A leaf net whose port registers
  # arrive more than ECO_PORT_LATE_PS after the mean, behind a delay cell of
  # the tree stage, loses that cell first, in up to three rounds. Late
  # registers in gated groups are left to the gate step above, and delay
  # cells with a slow clock edge were sized up just above.
  if {[llength [get_clocks -quiet clk]] > 0} {
    set vt_tag [string map {VT ""} [lindex $::env(VT) 0]]
    set port_pins [port_register_clock_pins clk]
    late_port_registers_advanced $port_pins $::env(ECO_PORT_LATE_PS) 3
    early_port_registers_delayed $port_pins $::env(ECO_PORT_WINDOW_PS) 6 BUFx2_ASAP7_75t_$vt_tag {}
  }

  # --------------------------------------------------------------------------
  # Slew and capacitance
  # --------------------------------------------------------------------------
  repair_design -slew_margin 10 -cap_margin 10

  # --------------------------------------------------------------------------
  # Clock gate enables
  # --------------------------------------------------------------------------
  # Clock gates are barred from repair, so a gate whose enable misses setup
  # is swapped by hand to the LVT cell of its size, whose setup time is
  # about 14 ps shorter at SS. The swap also moves its gated clock, so it
  # comes ahead of hold repair.
  foreach gate [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R"] {
    set enable [get_pins [get_full_name $gate]/ENA]
    if {[get_property $enable slack_max] < $::env(ECO_SETUP_MARGIN)} {
      replace_cell $gate [string map {_75t_R _75t_L} [get_property $gate ref_name]]
    }
  }

  # --------------------------------------------------------------------------
  # Hold at every corner, setup held
  # --------------------------------------------------------------------------
  # The hold misses ahead of the hold repair, on the routed wires with the
  # clock changes above, each with the nets of its path
  set routed_misses [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    dict set routed_misses [get_property $path endpoint] [path_nets $path]
  }

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

  # repair_timing can leave a few endpoints that it gives up on (RSZ-0064).
  # One whose setup slack has room for a buffer (about 20 ps at SS) beside
  # the setup margin gets a buffer of its own in front of its pin. The
  # others stay in the reports, since a buffer there trades hold for setup.
  # The endpoints are listed first, since an inserted buffer invalidates the
  # remaining path objects (a crash in run 12's copy otherwise).
  set hold_endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend hold_endpoints [get_property $path endpoint]
  }
  # A miss whose path the repair left unchanged, every net with the same
  # cells and masters, keeps that slack on the routed wires, whatever the
  # estimate now reads, and joins them. The repair times a net whose
  # parasitics it has dropped on its placement estimate, which need not be
  # the routed wire's: in run 20 the scan hop u_d2d_adapter.rx_stage_flit[50]
  # QN to rx_pin_flit[91] SI read +11.4 ps at FF after each round's repair,
  # its 79 um QN net loading the flop with 15.3 fF against 9.6 fF before,
  # and -2.8 ps on the routed wires after all three rounds, though no cell
  # of its path had changed.
  set unchanged_misses 0
  dict for {endpoint nets} $routed_misses {
    if {$endpoint ni $hold_endpoints && [path_unchanged $block $nets]} {
      lappend hold_endpoints $endpoint
      puts "eco: hold miss on a path that the repair left unchanged: [get_full_name $endpoint]"
      incr unchanged_misses
    }
  }
  puts "eco: [dict size $routed_misses] hold misses ahead of the hold repair, $unchanged_misses of them on paths that it left unchanged"
  set hold_index 0
  foreach endpoint $hold_endpoints {
    if {[get_property $endpoint slack_max] > $::env(ECO_SETUP_MARGIN) + 30} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint \
        -buffer_name eco${round}_hold_buffer_$hold_index -net_name eco${round}_hold_net_$hold_index
      incr hold_index
    }
  }

  # --------------------------------------------------------------------------
  # Remaining setup
  # --------------------------------------------------------------------------
  # Buffers are kept. Removing one joins two routed nets, and the repair
  # stops (RSZ-0074) when it weighs that on a routed net whose wire it
  # cannot trace to every pin.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

  set figures_repaired [timing_figures]

  # --------------------------------------------------------------------------
  # Placement of new and resized cells
  # --------------------------------------------------------------------------
  set locked_insts  {}
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_footprints $name] && [dict get $routed_footprints $name] eq [footprint $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_insts $inst
      }
    } else {
      lappend changed_insts $inst
    }
  }

  detailed_placement

  foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
  }

  # Fill
  # Decap cells go in ahead of the router, as in the first detailed route,
  # since it must see their M1 shapes.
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

  # --------------------------------------------------------------------------
  # Changed nets
  # --------------------------------------------------------------------------
  # A net loses its wires where its terminals changed or one of its cells
  # is new, resized or moved. Every other wire is kept.
  set changed_nets [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $routed_terminals $name] || [dict get $routed_terminals $name] ne [net_terminals $net]} {
      dict set changed_nets $name $net
    }
  }
  # The cells that abut a new, resized or moved cell lose their nets' wires
  # too: the router stopped with DRT-1231 (a pin without an access point) on
  # a kept scan net of a flop beside new hold buffers (run 15).
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set neighbours {}
  foreach inst $changed_insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max other
      if {$x_max >= [$box xMin] && $x_min <= [$box xMax] && $other ne $inst} {
        lappend neighbours $other
      }
    }
  }
  foreach inst [concat $changed_insts $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  global_route -end_incremental

  write_db $level_dir/${prefix}_repair.odb

  # Summary, with figures on estimated parasitics for the changed nets
  set summary [open $report_dir/${prefix}_repair_summary.txt w]
  puts $summary [format "%-18s %10s %10s" "" before repaired]
  dict for {name before} $figures_before {
    puts $summary [format "%-18s %10s %10s" $name $before [dict get $figures_repaired $name]]
  }
  puts $summary [format "%-18s %10s %10d" changed_cells "" [llength $changed_insts]]
  puts $summary [format "%-18s %10s %10d" changed_nets "" [dict size $changed_nets]]
  close $summary
  puts [exec cat $report_dir/${prefix}_repair_summary.txt]
}

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

# Nets held through the route
# The router reads a kept wire at its layer's default width, not at the
# width of the net's non-default rule, and from its fourth iteration on it
# rips up and routes again any net near a violation. In run 19 the first
# round's route rerouted the trunk's centre net (rule clock_trunk, three
# widths) and left it open: the south slice pair's group buffer and the
# top's register tree were cut off from the centre buffer, and the router
# reported no violation. The router routes no special net and takes its
# special wires as fixed metal at their drawn size, and its write-back
# destroys every wire attached to a net. So each net with a non-default
# rule whose wire was kept is held as a special net for the route: its
# shapes are copied to special wires, its wire is detached and its guides
# are taken off. After the route the wire is attached again, unchanged, and
# the special wires go.
# The held nets' pins also lose their preferred access points. The router
# gives a pin of a special net none of its own, and where it recomputes the
# pin access of that pin's cell it left the old one dangling: its
# write-back then stopped with signal 11 in dbITerm::setAccessPoint, after
# a route with no violation (run 20's first attempt; pin_access alone on
# the repair database crashes the same way, and not once they are cleared).

# Shapes of a routed wire: segments and vias from its paths, and the
# router's patches, which the path iterator leaves out, from the wire's
# codes (a patch is a rectangle relative to the last point).
proc wire_shapes {wire} {
  set shapes {}
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] \
                          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # Decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias,
  # 8 a patch, 12 the end.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {0 0}
  while {[set code [$decoder next]] != 12} {
    switch -- $code {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 {
        set point [$decoder getPoint]
      }
      5 {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      6 - 7 {
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      8 {
        set index [$decoder getJunctionId]
        lassign $point x y
        lappend shapes [list rect $layer \
                          [expr {$x + [$wire getData $index]}] \
                          [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                          [expr {$x + [$wire getData [expr {$index + 2}]]}] \
                          [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      }
    }
  }
  return $shapes
}

proc held_nets {block} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape - layer x1 y1 x2 y2
        # The router reads an undirected special wire as a path along its
        # longer side, or along the side of odd length, and cannot read one
        # that is odd both ways.
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          error "eco: shape of [$net getName] on [$layer getName] is odd in both directions"
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire $guides]
  }
  return $held
}

proc released_nets {held} {
  dict for {name entry} $held {
    lassign $entry net wire swire guides
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wrote a wire for the held net $name"
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
}
# The router sweeps the whole block and needs about 16 GiB on the slice,
# so it runs in a session of its own, free of the repair session's
# parasitics.
if {$step eq "route"} {
  open_stage ${prefix}_repair.odb

  # Pins without an access point
  # The router can stop with DRT-1231 on a pin of a net whose wires were
  # kept (run 15, a scan input beside new hold buffers). flow/eco_route.sh
  # then runs this step again with those pins in ECO_REROUTE_PINS, and
  # their nets lose their wires and are routed globally again first.
  if {[info exists ::env(ECO_REROUTE_PINS)] && $::env(ECO_REROUTE_PINS) ne ""} {
    set block [ord::get_db_block]
    global_route -start_incremental
    # The names keep the router's escapes, so the list is split on spaces
    # and not parsed as Tcl.
    foreach pin_name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
      set inst_name [file dirname $pin_name]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin_name"
      }
      set net [[$inst findITerm [file tail $pin_name]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] of $pin_name routed again"
    }
    global_route -end_incremental
  }

  # A round that changed nothing keeps the routing of its input, which was
  # written free of violations.
  set drc_count 0
  if {![design_is_routed]} {
    # The thread count is pinned, because the router's result depends on it.
    set_thread_count $::env(ECO_ROUTE_THREADS)

    set held [held_nets [ord::get_db_block]]
    puts "eco: [dict size $held] nets with a non-default rule held for the route"

    detailed_route \
      -output_drc           $report_dir/${prefix}_drc.rpt \
      -drc_report_iter_step 10 \
      -verbose              1

    set drc_count [drt::detailed_route_num_drvs]
    released_nets $held
  }

  check_antennas -report_file $report_dir/${prefix}_antennas.rpt

  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  if {$drc_count > 0} {
    write_db $level_dir/${output}_failed.odb
  } else {
    write_db $level_dir/$output.odb
  }

  # Reports
  # Extraction follows the write, since it drops the router's patches.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/$output.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$output.spef
  }
  read_sdc $::env(SDC)

  write_reports $prefix
  set figures_after [timing_figures]

  set figures_before [dict create]
  set source [open $report_dir/${prefix}_repair_summary.txt]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 3} {
      dict set figures_before [lindex $line 0] [lindex $line 1]
    }
  }
  close $source

  set summary [open $report_dir/${prefix}_summary.txt w]
  puts $summary [format "%-18s %10s %10s" "round $round" before after]
  dict for {name after} $figures_after {
    puts $summary [format "%-18s %10s %10s" $name [dict get $figures_before $name] $after]
  }
  puts $summary [format "%-18s %10s %10d" drc_count "" $drc_count]
  close $summary
  puts [exec cat $report_dir/${prefix}_summary.txt]

  if {$drc_count > 0} {
    error "eco: $drc_count violations left, see $report_dir/${prefix}_drc.rpt"
  }
}
