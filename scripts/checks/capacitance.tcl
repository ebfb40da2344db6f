# Routed load on each memory output that the grade limits on its own, at one corner
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $env(CHECK_CORNER)

switch -- $corner {
  slow    { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  typical { set cells typ_1p20V_25C;   set srams typ_1p20V_25C }
  default { error "capacitance: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach sram $env(CHECK_SRAMS) {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
}
read_verilog $env(CHECK_NETLIST)
link_design $env(CHECK_LEVEL)
read_spef $env(CHECK_SPEF)

# The grade's list of pins and limits
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/grade.sdc
if {![info exists grade_pin_capacitance] || ![dict size $grade_pin_capacitance]} {
  error "capacitance: constraints/grade.sdc lists no pin limits (grade_pin_capacitance)"
}

# A loaded net without extracted wires would read as its pins alone, so it fails here. A pin whose
# net has no load is counted apart.
set scene [sta::cmd_scene]
set count 0
set unloaded 0
dict for {master buses} $grade_pin_capacitance {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {![llength $instances]} {
    error "capacitance: no instance of $master in $env(CHECK_LEVEL)"
  }
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
      set net [get_nets -quiet -of_objects $pin]
      if {![dict exists $buses $bus] || $net eq ""} {
        continue
      }
      if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
        continue
      }
      set total [sta::capacitance_sta_ui [$net capacitance $scene max]]
      set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
      if {$wire <= 0} {
        error "capacitance: [get_full_name $net] at [get_full_name $pin] has no extracted wire"
      }
      puts [format "LOAD %s %.5f %g" [get_full_name $pin] $total [dict get $buses $bus]]
      incr count
    }
  }
}
puts "PINS $count $unloaded"
