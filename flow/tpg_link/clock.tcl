# Partition clock for the placement pass: clocks stay ideal, the tree comes later

# Wiring rule of the trunk in the side lane and of its branches in the channels
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
