# ============================================================================
# cts.tcl  --  clock tree and repair against propagated clocks
# ============================================================================

source flow/platform.tcl

open_stage 4_5_timing.odb

set block  [ord::get_db_block]
set vt_tag [string map {VT ""} [lindex $::env(VT) 0]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of their flops and cost hold buffers at every SRAM input. The
# SRAM clock pins are taken off before the tree and hung on its nearest
# register leaf after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
repair_clock_inverters

set cts_buffers {}
foreach size $::env(CTS_BUFFER_SIZES) {
  lappend cts_buffers BUFx${size}_ASAP7_75t_$vt_tag
}

# The tree builder hangs clock gates on its macro tree, which it clusters
# by fours over up to 176 um by default, so gates are clustered as flops
# are.
set cts_options [list \
  -buf_list                      $cts_buffers \
  -root_buf                      [lindex $cts_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size          $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter  $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]

# The builder also pads the flops' tree to the delay behind each gate. With
# many gates of a few flops each, that clocked gates up to 400 ps ahead of
# the flops that drive their enables. Such a level builds without padding,
# and a tree behind a gate only where the gate drives more than
# CTS_GATE_TREE_MIN flops; the gate drives a smaller group itself.
if {!$::env(CTS_INSERTION_DELAY)} {
  lappend cts_options -no_insertion_delay
}
if {$::env(CTS_GATE_TREE_MIN) > 0} {
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[llength [$gated_net getITerms]] - 1 > $::env(CTS_GATE_TREE_MIN)} {
      lappend clock_nets [$gated_net getName]
    }
  }
  puts "cts: trees on [llength $clock_nets] clock nets"
  lappend cts_options -clk_nets [join $clock_nets " "]
}

clock_tree_synthesis {*}$cts_options

detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins onto the tree
# ----------------------------------------------------------------------------
# Each pin joins the leaf net, below its former net, whose buffer stands
# nearest and which clocks flops directly, so the SRAM is clocked with the
# flops around it. The walk passes through buffers and inverters (cells
# with one input: tree, delay and dummy-load buffers), and stops at clock
# gates, which are no flops.
foreach {iterm root_net} $sram_pins {
  set pin_box   [$iterm getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net  $root_net
  set best_dist inf
  set pending   [list $root_net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf    0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set inputs    0
      set outputs   {}
      foreach term [$load_inst getITerms] {
        if {[$term isInputSignal]} {
          incr inputs
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      if {$inputs == 1} {
        lappend pending {*}$outputs
      } elseif {![string match ICG* [[$load_inst getMaster] getName]]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$leaf || $driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set dist [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best_net  $net
    }
  }
  $iterm connect $best_net
  puts [format "cts: %s on %s, buffer %.1f um away" [$iterm getName] [$best_net getName] \
          [ord::dbu_to_microns [expr {$best_dist eq "inf" ? 0 : $best_dist}]]]
}

source flow/cts_repair.tcl
