# ============================================================================
# load.tcl : corners and Liberty views for OpenROAD
# ============================================================================

suppress_message STA 1212

# The macros have a typical view only, so it serves both corners.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
