# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

# Extraction drops the router's patches from the loaded block, so it runs in a session
# of its own that writes nothing but the SPEF.
read_db $::env(EXTRACT_DB)

set spef $::env(EXTRACT_SPEF)
file delete $spef
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

if {![file exists $spef]} {
  error "extraction found no routed net"
}
