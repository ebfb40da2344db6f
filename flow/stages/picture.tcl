# Layout picture of a placed level, from its DEF
source flow/lib/flow.tcl

flow_read_lef
read_def $flow_dir/7_place.def

save_image -width 300 $env(FLOW_PICTURE_OUT)
