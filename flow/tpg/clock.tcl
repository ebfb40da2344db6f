# Top clock: the H tree from the north centre to the partitions' clock pins is not built yet

# Wiring rule of the tree from the root to each partition's clock pin
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
