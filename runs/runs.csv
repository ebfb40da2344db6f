run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
partition_placement: ports floating in global placement,tpg_link,placed,-2.589,-51.743,-0.657,-,-,370038
partition_placement: timing-driven placement,tpg_link,placed,0.000,0.000,-0.650,-,-,368488
partition_placement: platform views,tpg_link,placed,-3.800,-45.886,-0.677,-,-,-
partition_placement: reset and scan-enable trees,tpg_link,placed,-0.476,-2.380,-0.632,-,-,-
partition_placement: fences through repair,tpg_link,placed,-1.126,-3.706,-0.613,-,-,-
partition_placement,tpg_link,placed,0.000,0.000,-0.600,-,-,380810
top_placement: guides not held,tpg,placed,-3.226,-183.879,0.198,-,-,554967
top_placement: fenced units,tpg,placed,-0.747,-0.761,0.277,-,-,-
top_placement: repair on legal places,tpg,placed,0.000,0.000,0.278,-,-,-
top_placement,tpg,placed,0.000,0.000,0.205,-,-,538376
flow_ci,tpg_link,global,-,-,-,-,-,-
outline: trees held through limit repair,tpg_link,placed,0.000,0.000,-0.582,-,-,378711
outline: rows beside the outer partitions,tpg,grid,-,-,-,-,-,-
outline,tpg_link,placed,0.000,0.000,-0.582,-,-,380273
outline: committed merge,tpg,placed,0.000,0.000,0.207,-,-,537725
outline,tpg,placed,0.000,0.000,0.207,-,-,550790
partition_route: trees per net,tpg_link,clock,0.000,0.000,0.100,-,-,495103
partition_route: first global route,tpg_link,global route,-0.371,-4.763,-0.174,3780,-,484243
partition_route: lane keeps its Metal2,tpg_link,global route,-0.223,-0.223,-0.186,1188,-,484791
partition_route: placement repeaters on the trees,tpg_link,routed,0.000,0.000,0.026,4,0,495925
partition_route: new RTL with the same trees,tpg_link,routed,-0.619,-0.701,0.060,-,0,495681
partition_route: tree repeaters rebuilt,tpg_link,routed,0.000,0.000,0.066,3,0,493626
partition_route: port buffers and one repair round,tpg_link,routed,0.000,0.000,0.077,-,0,515088
partition_route: gate buffers and three repair rounds,tpg_link,routed,0.000,0.000,0.104,3,0,500693
partition_route: 910 um outline,tpg_link,routed,0.000,0.000,0.102,3,0,504421
partition_route,tpg_link,routed,0.000,0.000,0.102,0,0,503837
outline_44: old outline at the final RTL,tpg_link,placed,0.000,0.000,-0.598,-,-,443352
outline_44,tpg_link,placed,0.000,0.000,-0.599,-,-,445909
outline_44,tpg,placed,0.000,0.000,0.383,-,-,638945
idle_power,tpg_link,placed,0.000,0.000,-0.600,-,-,451025
idle_power,tpg,placed,0.000,0.000,0.381,-,-,644747
top_route: first tree,tpg,routed,0.000,0.000,0.052,-,0,720553
top_route: 200 um between tree buffers,tpg,routed,0.000,0.000,-,-,0,774279
top_route: tap split and band balanced on extraction,tpg,routed,0.000,0.000,0.098,-,0,-
top_route: gated RTL with one pass below the gates,tpg,routed,0.000,0.000,0.103,-,0,716124
top_route: gated RTL with one pass below the gates,tpg_link,routed,0.000,0.000,0.103,-,0,-
top_route: trees by gate level,tpg,routed,0.000,0.000,0.103,-,0,721770
top_route: clock nets split on extraction,tpg_link,routed,0.000,0.000,0.103,0,0,509318
top_route,tpg,routed,0.000,0.000,0.102,0,0,722989
closure: tie cells copied beside their loads,tpg,routed,0.000,0.000,0.041,-,0,697270
closure: tie cells copied beside their loads,tpg,eco,0.000,0.000,0.039,-,0,698774
closure: halfway split and gates balanced,tpg,routed,0.000,0.000,0.110,-,-,703085
closure: partition taps six delay buffers deeper,tpg_link,routed,0.000,0.000,0.095,-,0,509797
closure: band repeaters every 600 um and scan margin,tpg,routed,0.000,0.000,0.107,-,0,713809
closure,tpg,eco,0.000,0.000,0.107,-,0,715741
trunk_route: trunk drawn before global route,tpg_link,groute,0.000,0.000,0.024,-,-,512601
trunk_route: trunk drawn before detailed route,tpg_link,routed,0.000,0.000,0.104,-,0,509344
trunk_route: gate's registers behind one buffer,tpg,groute,0.000,0.000,0.047,-,-,718098
trunk_route: jog one pitch beside its tooth,tpg,routed,0.000,0.000,0.096,-,0,719099
trunk_route,tpg_link,routed,0.000,0.000,0.102,2,0,508907
trunk_route,tpg,routed,0.000,0.000,0.098,1039,0,719059
closure_gates: first build of the gated RTL,tpg,clock,-8.863,-8.863,0.090,-,-,516248
closure_gates: link_freed constrained nominal route repair,tpg_link,signoff,-0.490,-4.791,0.086,-,-,551850
closure_gates: first ECO at 0.05 ns and 20%,tpg_link,signoff,-0.053,-0.053,-,-,-,-
closure_gates: ECO with a 40% limit margin,tpg_link,eco,-0.449,-11.902,0.105,-,-,-
closure_gates: route repair on scaled wires and ECO at 0.1 ns,tpg_link,signoff,-0.121,-0.121,0.086,1619,0,562152
release: first try at commit 6e60628 (link_freed port register),tpg_link,signoff,0.114,0.000,0.102,-,0,554170
release: first try at commit 6e60628,tpg,signoff,-0.001,-0.001,0.103,-,0,592788
release: release build at commit 64cc7a9 (ECO antenna rounds and 0.1 ns at the top),tpg_link,signoff,0.113,0.000,0.102,-,0,554170
release: release build at commit 64cc7a9,tpg,signoff,0.030,0.000,0.104,-,0,594454
repairs: trial build on the repaired RTL (flow's own parasitics),tpg_link,routed,0.556,0.000,0.098,-,-,566318
repairs: trial build on the repaired RTL (top's extraction refused: escaped names),tpg,routed,0.313,0.000,0.100,-,-,609395
repairs: make signoff at 3f2b6ac again on its own folder (ECO on a stale extraction; electrical 2 pins),tpg_link,signoff,-,-,-,-,-,-
repairs: clean clone at a6f7e2f (electrical 2 pins below a tie cell),tpg_link,signoff,-,-,-,-,-,-
repairs: release build at e1e2abe (tie trees sized in the ECO),tpg_link,signoff,0.126,0.000,0.102,-,0,566329
repairs: top's whole run at 7f79fa2 on the layouts of the release build,tpg,signoff,0.028,0.000,0.103,-,0,-
rounds: make signoff in a clean clone at 1cc5b23,tpg_link,signoff,0.126,0.000,0.102,-,0,566329
rounds: make signoff in a clean clone at 1cc5b23 (clock check 0.773 ns over 0.7),tpg,signoff,0.186,0.000,0.108,-,0,622673
rounds: top laid out again at 8f44504 (whole run stopped: partition GDS written again),tpg,signoff,0.143,0.000,0.099,-,-,626832
rounds: partition's whole run at 8f44504 on its kept layout,tpg_link,signoff,0.126,0.000,0.102,-,0,566329
rounds: top's whole run at 8f44504 on the release build,tpg,signoff,0.143,0.000,0.099,-,0,626832
one_end: make signoff in a clean clone (layouts at 9af49b8; whole run at 3883ea4),tpg_link,signoff,0.126,0.000,0.102,-,0,566329
one_end: make signoff in a clean clone (layouts at 9af49b8; whole run at 3883ea4),tpg,signoff,0.391,0.000,0.105,-,0,609479
slowest_leave: make signoff in a clean clone (layouts at 361723f; whole run at 8ff27c0),tpg_link,signoff,0.126,0.000,0.102,-,0,566329
slowest_leave: make signoff in a clean clone (layouts at 361723f; whole run at 8ff27c0),tpg,signoff,0.247,0.000,0.115,-,0,603812
fastest_lost_twice: make signoff in a clean clone (layouts at d0f3559; whole run at c7244bc),tpg_link,signoff,0.126,0.000,0.102,-,0,566329
fastest_lost_twice: make signoff in a clean clone (layouts at d0f3559; whole run at c7244bc),tpg,signoff,0.247,0.000,0.115,-,0,603812
skew_max_leave: make signoff in a clean clone (layouts at 9efde74; whole run at 59dbdfb),tpg_link,signoff,0.126,0.000,0.102,-,0,566329
skew_max_leave: make signoff in a clean clone (layouts at 9efde74; whole run at 59dbdfb),tpg,signoff,0.372,0.000,0.106,-,0,616994
