# Slow corner for setup and the fast corner for hold, each with the macros' views
define_corners $slow_corner $fast_corner
foreach lib $::env(LIB_FILES) { read_liberty -corner $slow_corner $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner $fast_corner $lib }
