# ============================================================================
# wgr_slice_func.sdc  --  engine slice constraints, functional mode
# ============================================================================

set sdc_mode func

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/wgr_slice.sdc
