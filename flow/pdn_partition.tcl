# ============================================================================
# pdn_partition.tcl  --  taps and power grid of a partition, up to M6
# ============================================================================

source flow/platform.tcl

open_stage 3_3_pins.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut around each macro by its halo, and taps stand every 25 um,
# inside the 30 um that sign-off allows to a tap.
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(VT) 0]]
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on the rows, M5 straps every 5.4 um and sparse M6 straps
# every 10.8 um, which leave M6 free for the east-west signals over the
# SRAMs. The M6 straps are the partition's supply pins.
define_pdn_grid -name core -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 stripes across the macro, so the core's M5
# straps that cross them take vias down to M4.
define_pdn_grid -name sram -macro -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply shape and pin must join its net.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net is not connected throughout"
  }
}

write_db $level_dir/3_4_pdn.odb
