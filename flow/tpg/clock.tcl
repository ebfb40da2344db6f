# Top clock for the placement pass: clocks stay ideal, the H tree comes later

# Wiring rule of the tree from the root to each partition's clock pin
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
