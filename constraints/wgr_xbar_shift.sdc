# ============================================================================
# wgr_xbar_shift.sdc  --  crossbar constraints, scan shift mode
# ============================================================================

set sdc_mode shift

# Scan shift holds both scan controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/wgr_xbar.sdc
