# ============================================================================
# eco_top.tcl  --  the top's repair rounds, with its clocks aligned on the
#                  routed wires
# ============================================================================
# The top runs flow/eco.tcl as every level does, and in each repair round it
# first aligns its clocks again on that round's extracted wires
# (specification 8.2): the slices' mean LEAD ps after the mean of the top's
# registers, and the port registers around that mean. The tree stage
# (flow/cts_top.tcl) aligned them on placement estimates, which time every
# clock wire at M5's resistance, while the global router takes the leaf
# nets on M2 and M3 (46 and 36 ohm/um against M5's 19). The same
# procedures serve both stages (flow/clock_top.tcl).
#
# eco.tcl switches the parasitics of changed nets to placement estimates
# once it has recorded the routed state and sized the port delay cells
# (est::set_parasitics_src). The alignment runs around that command, by an
# execution trace: threshold swaps just before it, since a swap of cell on
# estimated nets stops the next repair command (EST-0104, see eco.tcl), and
# new or removed cells just after it, so that eco.tcl places them, routes
# their nets and times them as its own. repair_timing calls the same
# command itself where it finds the database routed (the third round of
# run 29), so the alignment runs at the first call only. A repair round in
# which it did not run fails.

source flow/clock_top.tcl

set top_clocks_aligned 0

proc top_clocks_aligned_at {command_string args} {
  global top_clocks_aligned clock_lead_ps port_window_ps port_late_ps
  if {$top_clocks_aligned} {
    return
  }
  set op [lindex $args end]
  if {$op eq "enter"} {
    late_port_groups_to_lvt [port_register_clock_pins clk] $port_window_ps {}
    return
  }
  set vt_tag [string map {VT ""} [lindex $::env(VT) 0]]
  set block_mean [block_means]
  partition_delay_aligned $block_mean $clock_lead_ps BUFx16f_ASAP7_75t_L 17.5 1 {}
  set port_pins [port_register_clock_pins clk]
  late_port_delays_removed $port_pins $port_late_ps {}
  early_port_registers_to_mean $port_pins $port_window_ps 6 BUFx2_ASAP7_75t_$vt_tag {}
  set top_clocks_aligned 1
}

if {$::env(ECO_STEP) eq "repair"} {
  trace add execution ::est::set_parasitics_src {enter leave} top_clocks_aligned_at
}

source flow/eco.tcl

if {$::env(ECO_STEP) eq "repair" && !$top_clocks_aligned} {
  error "eco_top: the clock alignment did not run in this repair round"
}
