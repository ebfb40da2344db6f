# Global route of the clocked level, with diodes at its input pins
source flow/lib/flow.tcl
source flow/$env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
flow_open_scenes 10_clock

# A diode beside every input pin. The level's abstract has no antenna figures, so the wires of
# the level above reach the gates behind these pins unseen by its antenna check. The clock pin
# has none, so that its net stays a short drop to the root buffer. A net held against repair is
# let go for the connection alone.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
proc diode_beside {block diode net x y name} {
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $diode $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  $inst setPlacementStatus PLACED
}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" \
      || [$bterm getName] eq $clock_pin} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  diode_beside $block $diode [$bterm getNet] $x $y "port_diode_[incr count]"
}

# A hardened partition's view tells the antenna check little of the wires and gates behind its
# edge. Its inputs get a diode beside each pin, and every gate that one of its outputs drives
# gets one beside that gate. The trunk's nets get none, so that their drawn wires reach only the
# tree's own pins. The wire onto a partition's clock pin is a Metal4 tooth of under 20 um, and
# the abstract gives that pin's gate area, so the antenna check sees it.
set trunk_names [flow_trunk_nets $clock_drawn_nets]
set edge_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $env(FLOW_BLOCKS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in $trunk_names} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      diode_beside $block $diode $net $x $y "edge_diode_[incr edge_count]"
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          diode_beside $block $diode $net [$box xMax] [$box yMin] "edge_diode_[incr edge_count]"
        }
      }
    }
  }
}

global_connect
detailed_placement
puts "groute: $count diodes at the input pins, $edge_count at the partitions' edges"

set tech [ord::get_db_tech]
foreach box [route_blockages] {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach {region layer adjustment} [route_region_adjustments] {
  set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
}
global_route -congestion_report_file [flow_report 11_congestion_first.rpt] -congestion_iterations $route_congestion_iterations -allow_congestion

flow_save 11_global
