# ============================================================================
# budgets.tcl  --  port budget version in use
# ============================================================================

# A session may set budget_version before this file to time an earlier
# version. The sign-off port limits follow the version set here
# (scripts/derive_budgets.py --port-limits).
if {![info exists budget_version]} {
  set budget_version 2
}
source constraints/budgets_v$budget_version.tcl
