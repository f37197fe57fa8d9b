# ============================================================================
# clock_pins.tcl  --  the top's trunk on its routed wires
# ============================================================================
# Reports, at SS on the top's final database and its extracted parasitics,
# the arrival and slew at each trunk buffer and at each partition clock pin,
# and the spread of the partition pins. The tree stage's own report
# (reports/5_1_clock_structure.txt) gives the same pins on placement
# estimates. A report only: it judges no target, and it stops with an error
# when its database, parasitics or partitions are missing.
#
#   CLOCK_PINS_DB, CLOCK_PINS_SPEF, CLOCK_PINS_OUT, and the level's
#   environment (make clock-pins)

source flow/platform.tcl

foreach name {CLOCK_PINS_DB CLOCK_PINS_SPEF CLOCK_PINS_OUT} {
  if {![info exists ::env($name)]} {
    error "clock_pins: $name is not set"
  }
}
foreach name {CLOCK_PINS_DB CLOCK_PINS_SPEF} {
  if {![file exists $::env($name)]} {
    error "clock_pins: $::env($name) does not exist"
  }
}

set ::clock_tree_built 1
read_db $::env(CLOCK_PINS_DB)
read_sdc $::env(SDC)
read_spef $::env(CLOCK_PINS_SPEF)
report_wns -digits 1

set block [ord::get_db_block]
set lines {}

proc pin_figures {pin} {
  format "%8.1f %8.1f" [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]
}

# Trunk buffers, named by the tree stage (flow/cts_top.tcl)
lappend lines [format "%-28s %-22s %8s %8s %8s %8s %16s" buffer cell in_ps in_slew out_ps out_slew location_um]
set trunk_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_root* $name] && ![string match clock_centre* $name] &&
      ![string match clock_group_* $name]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [get_pins $name/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%-28s %-22s %s %s %16s" $name [[$inst getMaster] getName] \
                   [pin_figures $input] [pin_figures $output] \
                   [format "(%.1f, %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  incr trunk_count
}
if {$trunk_count == 0} {
  error "clock_pins: no trunk buffers (clock_root*, clock_centre*, clock_group_*)"
}

# Partition clock pins
lappend lines ""
lappend lines [format "%-12s %-10s %8s %8s" instance level pin_ps slew_ps]
set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  lappend arrivals [get_property $pin arrival_max_rise]
  lappend lines [format "%-12s %-10s %s" [$inst getName] [[$inst getMaster] getName] [pin_figures $pin]]
}
if {[llength $arrivals] == 0} {
  error "clock_pins: no partition instances"
}
lappend lines [format "pin_spread_ps %.1f" \
                 [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

set report [open $::env(CLOCK_PINS_OUT) w]
puts $report "# make clock-pins: SS, [file tail $::env(CLOCK_PINS_DB)] with [file tail $::env(CLOCK_PINS_SPEF)]"
puts $report [join $lines \n]
close $report
puts [join $lines \n]
