# ============================================================================
# wgr_slice.sdc  --  engine slice timing constraints
# ============================================================================

source constraints/budgets.tcl
source /opt/signoff/sdc.tcl

# The flow reads this file alone, with the scan controls free. The sign-off
# mode files set sdc_mode and the case analysis before sourcing it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set period $core_period
if {$sdc_mode eq "shift"} {
  set period $shift_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# Derates
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late  $derate_late  -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late  $derate_late  -net_delay

# SRAM views are typical only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early $sram_derate_early -cell_delay $sram_cells
set_timing_derate -late  $sram_derate_late  -cell_delay $sram_cells

# Drivers and loads
# Timing views are written without drivers: write_timing_model would count
# the clock port's driver into every arc, and flow/view_checks.tcl sets the
# input slew at which it measures each setup and hold arc.
if {![info exists writing_views]} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The groups come from the budget version in use. Each port is delayed by
# the first group of this mode that names it, and later groups leave it
# out, because sdc.tcl can't replace a delay that has a reference pin.
set budget_mode [expr {$sdc_mode eq "shift" ? "shift" : "func"}]
set budgeted_patterns {}
foreach budget_group $slice_port_groups {
  lassign $budget_group group_name input_max input_min output_max output_min group_mode group_patterns
  if {$group_mode ni [list both $budget_mode]} {
    continue
  }
  set budget_ports [get_ports $group_patterns]
  if {[llength $budgeted_patterns]} {
    set budget_ports [delete_from_list $budget_ports [get_ports $budgeted_patterns]]
  }
  lappend budgeted_patterns {*}$group_patterns

  if {$input_max ne "-"} {
    set budget_inputs [delete_from_list $budget_ports [all_outputs]]
    set_input_delay  -max $input_max  {*}$outside $budget_inputs
    set_input_delay  -min $input_min  {*}$outside $budget_inputs
  }
  if {$output_max ne "-"} {
    set budget_outputs [delete_from_list $budget_ports [all_inputs]]
    set_output_delay -max $output_max {*}$outside $budget_outputs
    set_output_delay -min $output_min {*}$outside $budget_outputs
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en changes only in scan shift, where every clock runs at 10 ns, and
# is held low in functional operation. The flow alone, with one 943 ps clock
# and the scan controls free, times its paths over the shift period; the
# sign-off modes hold scan_en by case analysis instead. Proof that this is
# no looser than sign-off: in func scan_en is constant 0, so it starts no
# path, and in shift a scan_en path has one 10 ns period, at least the
# multicycle's whole number of 943 ps periods.
if {$sdc_mode eq "flow"} {
  set setup_cycles [expr {$shift_period / $core_period}]
  set hold_cycles  [expr {$setup_cycles - 1}]
  set_multicycle_path -setup $setup_cycles -from [get_ports scan_en]
  set_multicycle_path -hold  $hold_cycles  -from [get_ports scan_en]
}
