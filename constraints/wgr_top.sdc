# ============================================================================
# wgr_top.sdc  --  router top timing constraints
# ============================================================================

source constraints/budgets_v1.tcl
source /opt/signoff/sdc.tcl

# The flow reads this file alone, with the scan controls free. The sign-off
# mode files set sdc_mode and the case analysis before sourcing it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_clock_period $core_period
set apb_clock_period  $apb_period
if {$sdc_mode eq "shift"} {
  set core_clock_period $shift_period
  set apb_clock_period  $shift_period
}
create_clock -name clk  -period $core_clock_period [get_ports clk]
create_clock -name pclk -period $apb_clock_period  [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk pclk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk pclk}]

# Derates
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late  $derate_late  -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late  $derate_late  -net_delay

# Drivers and loads
# Timing views are written without drivers: write_timing_model would count
# the clock ports' drivers into every arc, and flow/view_checks.tcl sets the
# input slew at which it measures each setup and hold arc.
if {![info exists writing_views]} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# The partitions' timing views limit their inputs to the slew at which
# their setup arcs were measured (80 ps, scan controls aside), and the
# kit's 320 ps is set for every other net.
set_max_transition 320 [current_design]

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# APB requests and core responses cross through two-flop synchronizers with
# the data held in registers, so each crossing is bounded by one core period
# and has no hold relation.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The resets assert at any time and enter only their reset synchronizers,
# so each is bounded by one core period and has no hold relation.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Engine ports
# ----------------------------------------------------------------------------
set engine_inputs  [get_ports {eng*_in_valid eng*_in_flit[*] eng*_out_ready}]
set engine_outputs [get_ports {eng*_in_ready eng*_out_valid eng*_out_flit[*]}]

set_input_delay  -max $top_engine_delay {*}$core_outside $engine_inputs
set_input_delay  -min 0                 {*}$core_outside $engine_inputs
set_output_delay -max $top_engine_delay {*}$core_outside $engine_outputs
set_output_delay -min 0                 {*}$core_outside $engine_outputs

# ----------------------------------------------------------------------------
# Die-to-die port
# ----------------------------------------------------------------------------
set d2d_inputs  [get_ports {d2d_tx_credit d2d_rx_valid d2d_rx_dest[*] d2d_rx_flit[*] d2d_peer_up}]
set d2d_outputs [get_ports {d2d_tx_valid d2d_tx_dest[*] d2d_tx_flit[*] d2d_rx_credit d2d_link_up}]

set_input_delay  -max $top_d2d_delay {*}$core_outside $d2d_inputs
set_input_delay  -min 0              {*}$core_outside $d2d_inputs
set_output_delay -max $top_d2d_delay {*}$core_outside $d2d_outputs
set_output_delay -min 0              {*}$core_outside $d2d_outputs

# ----------------------------------------------------------------------------
# APB port
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  -max $top_apb_delay {*}$apb_outside $apb_inputs
set_input_delay  -min 0              {*}$apb_outside $apb_inputs
set_output_delay -max $top_apb_delay {*}$apb_outside $apb_outputs
set_output_delay -min 0              {*}$apb_outside $apb_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 7 run through the partitions on clk, chain 8 through the APB
# registers on pclk.
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  -max $top_control_delay {*}$core_outside $core_scan_inputs
set_input_delay  -min 0                  {*}$core_outside $core_scan_inputs
set_output_delay -max $top_control_delay {*}$core_outside $core_scan_outputs
set_output_delay -min 0                  {*}$core_outside $core_scan_outputs

set_input_delay  -max $top_control_delay {*}$apb_outside [get_ports {scan_in[8]}]
set_input_delay  -min 0                  {*}$apb_outside [get_ports {scan_in[8]}]
set_output_delay -max $top_control_delay {*}$apb_outside [get_ports {scan_out[8]}]
set_output_delay -min 0                  {*}$apb_outside [get_ports {scan_out[8]}]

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

  # The crossing's 943 ps limit would otherwise take scan_en into the pclk
  # registers' scan enables, counted from the core tree's mean arrival.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------
# The partitions' timing views time scan_in against clk whatever scan_en
# holds, and the core scan_out ports carry the last chain flop's Q in every
# mode. Proof that these exceptions are safe: a partition's scan_out is
# driven by its chain's last flop and loads only the next partition's
# scan_in or a top chain flop's SI, and scan_in reaches only SI pins. With
# scan_en at 0 every scan flop takes D, so in func nothing is captured
# through these pins, and the tester strobes scan_out only in shift. In
# shift every clock runs at the 10 ns shift period, which the shift mode
# times in full, so the other modes time these paths over that period and
# keep the hold check at the launch edge.
set partition_scan_pins [get_pins {u_slice*/scan_in[*] u_xbar/scan_in[*]}]
if {$sdc_mode ne "shift"} {
  set scan_cycles [expr {$shift_period / $core_period}]
  set_multicycle_path -setup $scan_cycles                -through $partition_scan_pins
  set_multicycle_path -hold  [expr {$scan_cycles - 1}]   -through $partition_scan_pins
  set_multicycle_path -setup $scan_cycles                -to      $core_scan_outputs
  set_multicycle_path -hold  [expr {$scan_cycles - 1}]   -to      $core_scan_outputs
}
