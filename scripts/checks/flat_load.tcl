# Flat view of the top with the partitions' netlists linked in, at one corner and in one mode
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)

# Corner views, the cells' from the flow platform's copy of the kit as in the layout flow
switch -- $corner {
  slow    { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  typical { set cells typ_1p20V_25C;   set srams typ_1p20V_25C }
  default { error "flat: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach sram $env(CHECK_SRAMS) {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
}

# Netlists, partition first
if {$env(CHECK_LINK_NETLIST) ne ""} {
  read_verilog $env(CHECK_LINK_NETLIST)
}
read_verilog $env(CHECK_TOP_NETLIST)
link_design $env(CHECK_TOP)

# Parasitics, the top's own and one copy of the partition's for each instance
read_spef $env(CHECK_TOP_SPEF)
foreach instance $env(CHECK_PARTITIONS) {
  read_spef -path $instance $env(CHECK_LINK_SPEF)
}

# Constraints of the mode, read as sign-off reads them for this corner
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $env(CHECK_TREE_BUILT)
read_sdc $env(CHECK_SDC)
