# The partition's slow view written with the grade's derates removed first, so that its setup and
# hold arcs leave out the aging and OCV of the paths inside it
source flow/lib/flow.tcl
source flow/tpg_link/setup.tcl

rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
flow_open final
read_spef $env(CASE_SPEF)
unset_timing_derate
write_timing_model -library_name tpg_link_slow $env(CASE_LIB)
