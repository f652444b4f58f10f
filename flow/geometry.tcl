# Floorplan figures shared by both levels, in microns.
# Rows are 3.78 um high and sites 0.48 um wide, so every edge below sits on that grid.

# Die, 4:1
# The measured areas at RTL freeze (partition cells 728,430 um2, top cells 129,168 um2, SRAMs 1,291,438 um2)
# need a core of 4.133 mm2 at 52% utilization. 8,548 sites by 272 rows give a die of 4103.04 x 1028.16 um,
# aspect 3.991. At 271 rows the north macros' pin edge fell exactly on a line of CUGR's 7.2 um gcell grid,
# and global routing left 873 units of overflow in the gcell row below it. One row more puts the edge
# 3.78 um into a gcell, as the south row's edge lies 1.98 um into one, and goes to the north channel.
set die_width 4103.04
set die_height 1028.16
set core_margin 5.04

# Macro rows: group A north (R0), group B south (MX), pin edges facing the centre
set macro_height 191.34
set codeword_width 784.48
set count_width 236.80
set macro_side_gap 10.08
set macro_gap 10.08
set pin_gap 40.32
set south_row_y [expr {$core_margin}]
set north_row_y [expr {$die_height - $core_margin - $macro_height}]

# Top-level channels along each row's pin edge
set channel_height 68.04

# Partition band, between the channels, from the west edge to the east block
set partition_x 10.08
set partition_y 264.60
set partition_width 3754.56
set partition_height 495.18

# East block: ring, settings crossing, power controller, memory BIST
# The gap between them is the only way north and south at the east end of the band, and at 10.08 um it
# left global routing 2 units of overflow on Metal4.
set east_block_x [expr {$partition_x + $partition_width + 30.24}]
