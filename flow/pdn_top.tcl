# ============================================================================
# pdn_top.tcl  --  taps and power grid of the top, up to M9
# ============================================================================

source flow/platform.tcl

open_stage 3_3_pins.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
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
# The top's own rows take M1 and M2 rails with M5 and M6 straps, as in the
# partitions. Sparse M7 straps cross the partitions and meet their M6
# straps; M8 and M9 carry power only and take the bumps on M9.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing on V6 (45 nm) and
# between M8 and M9, so both connections get their cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, reached from the M7 straps.
define_pdn_grid -name partitions -macro -cells {wgr_slice wgr_xbar} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Every supply shape and pin must join its net.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid: $net is not connected throughout"
  }
}

write_db $level_dir/3_4_pdn.odb
