# ==============================================================================
# legalize.tcl
# Legal copy of the global placement for the CI checks
# ==============================================================================
# CI stops at global placement, where cells may still sit in a macro's
# keep-out. The same legalization as the detailed placement stage gives the
# floorplan check a legal database without the repair stage's run time.

source $::env(PROJECT_ROOT)/flow/detail_place.tcl
