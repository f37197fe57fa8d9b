# ============================================================================
# wgr_slice.sdc  --  engine slice timing constraints
# ============================================================================

source constraints/budgets_v1.tcl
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
# Timing views are written without a driver on the clock port, because
# write_timing_model would count its delay into every arc.
set driven_inputs [all_inputs]
if {[info exists writing_views]} {
  set driven_inputs [delete_from_list [all_inputs] [get_ports clk]]
}
set_driving_cell -lib_cell $port_driver -pin Y $driven_inputs
set_load $port_load [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Engine interface
# ----------------------------------------------------------------------------
set engine_inputs  [get_ports {eng_in_valid eng_in_flit[*] eng_out_ready}]
set engine_outputs [get_ports {eng_in_ready eng_out_valid eng_out_flit[*]}]

set_input_delay  -max $slice_engine_delay {*}$outside $engine_inputs
set_input_delay  -min 0                   {*}$outside $engine_inputs
set_output_delay -max $slice_engine_delay {*}$outside $engine_outputs
set_output_delay -min 0                   {*}$outside $engine_outputs

# ----------------------------------------------------------------------------
# Crossbar interface
# ----------------------------------------------------------------------------
set crossbar_inputs  [get_ports {xb_tx_credit xb_rx_valid xb_rx_flit[*]}]
set crossbar_outputs [get_ports {xb_tx_valid xb_tx_dest[*] xb_tx_peer[*] xb_tx_flit[*] xb_rx_credit}]

set_input_delay  -max $slice_crossbar_delay {*}$outside $crossbar_inputs
set_input_delay  -min 0                     {*}$outside $crossbar_inputs
set_output_delay -max $slice_crossbar_delay {*}$outside $crossbar_outputs
set_output_delay -min 0                     {*}$outside $crossbar_outputs

# ----------------------------------------------------------------------------
# Configuration, pressure, reset and scan
# ----------------------------------------------------------------------------
set control_inputs  [get_ports {rst_n slice_id[*] cfg_req_* cfg_enable cfg_threshold[*]
                                prs_pressure[*] prs_d2d_up scan_en scan_mode scan_in[*]}]
set control_outputs [get_ports {cfg_rsp_* cfg_clear_done cfg_idle prs_occupancy[*] scan_out[*]}]

set_input_delay  -max $slice_control_delay {*}$outside $control_inputs
set_input_delay  -min 0                    {*}$outside $control_inputs
set_output_delay -max $slice_control_delay {*}$outside $control_outputs
set_output_delay -min 0                    {*}$outside $control_outputs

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
