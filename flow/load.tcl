# ============================================================================
# load.tcl : corners and Liberty views for OpenROAD
# ============================================================================

suppress_message STA 1212

# Sign-off judges the slow, typical and fast corners, so every repair sees all three. The
# macros have a typical view only, which serves each corner.
define_corners slow typical fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
