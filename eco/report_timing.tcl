# ============================================================================
# report_timing.tcl : slack of an ECO database after extraction
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl

# The SDC picks its port reference registers from the arrivals, so it follows the parasitics.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source $::env(ECO_SCRIPTS)/timing_summary.tcl
check_mon_period
timing_summary [file rootname [file tail $::env(ECO_DB)]] $::env(ECO_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $::env(ECO_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $::env(ECO_REPORT)
