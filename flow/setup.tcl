# ============================================================================
# setup.tcl : cell restrictions and parasitics of a loaded design
# ============================================================================

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells -quiet $pattern]
}

source $::env(RC_TCL)

# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# M5 is the clock layer, at 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

set_thread_count $::env(THREADS)
