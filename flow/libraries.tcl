# Kit views for every layout session
foreach lib $::env(LIB_FILES) { read_liberty $lib }
