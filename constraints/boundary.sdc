# Drive and load at every port

# Clock ports get the same driver, so the root's slew is the one the chip will see.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
