# ============================================================================
# budgets_v1.tcl  --  clock and port budgets, version 1
# ============================================================================

# Times in ps, loads in fF

# Clocks
set core_period            943
set apb_period             10000
set shift_period           10000
set setup_uncertainty      30
set hold_uncertainty       8
set crossing_delay         943

# Derates
set derate_early           0.95
set derate_late            1.05
set sram_derate_early      0.90
set sram_derate_late       1.10

# Drivers and loads
set port_driver            BUFx4_ASAP7_75t_R
set port_load              4

# Top ports
set top_engine_delay       424
set top_d2d_delay          472
set top_apb_delay          5000
set top_control_delay      472

# Slice ports
# The slice's engine ports take the top's 424 ps plus the top's port buffer
# (BUFx4 at SS, about 22 ps) and up to 10 um of M5 and M7 to the slice edge
# (about 8 ps), so 30 ps are added.
set slice_engine_delay     454
set slice_crossbar_delay   613
set slice_control_delay    472

# Crossbar ports
set crossbar_input_delay   380
set crossbar_output_delay  360
set crossbar_control_delay 472
