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
