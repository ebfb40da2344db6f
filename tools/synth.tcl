# Synthesis of one level, driven by the variables that flow.mk sets

set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT_DIR)
set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $env(FLOW_THREADS)

# Libraries, slow corner: cells from the flow platform's copy of the kit, as sign-off reads them
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Technology LEF, so wires come from the metal stack and no wire-load model is used
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(SYNTH_MACROS) {
  read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# Scan flops come in at layout, clock gates only through the wrapper, and delay cells only from
# hold repair. The kit's one flop with a set pin is a scan flop that its Liberty bars, so a
# register that presets holds its complement in a flop with a clear pin.
set_dont_use {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_buf_16 sg13g2_inv_16
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# Units that the floorplan places by name keep their borders, so every cell carries its unit's path
if {$env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $env(SYNTH_KEEP)
}

# Register policy for the sign-off register check and the equivalence proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The constraints source their shared files from the project root and the sign-off helper
set env(DESIGN_HOME) [pwd]
foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# An instantiated clock gate that is always enabled would otherwise be swept
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Inferred clock gates, on the kit's gate with a test enable so that scan can open them
set_clock_gating -cells sg13g2_slgcp_1

synthesize -stages $out_dir/stages_raw
write_hints $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -digits 3 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $env(SYNTH_NETLIST)
