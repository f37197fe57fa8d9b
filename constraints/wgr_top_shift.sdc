# ============================================================================
# wgr_top_shift.sdc  --  router top constraints, scan shift mode
# ============================================================================

set sdc_mode shift

# Scan shift holds both scan controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/wgr_top.sdc
