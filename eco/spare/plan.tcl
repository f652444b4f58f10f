# Spare plan of release 1.3, as the specification gives it under Spare cells

# One module: role, kit cell, count
set spare_module {
    nand2   sg13g2_nand2_1   2
    nor2    sg13g2_nor2_1    2
    inv     sg13g2_inv_1     2
    a21oi   sg13g2_a21oi_1   1
    o21ai   sg13g2_o21ai_1   1
    mux2    sg13g2_mux2_1    1
    xor2    sg13g2_xor2_1    1
    buf     sg13g2_buf_2     1
    buf     sg13g2_buf_4     1
    sdfrbpq sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Partition: a grid over the core area, module centres in the middle of each grid cell
set spare_core_columns 23
set spare_core_rows 3

# Top: four modules along each channel beside the macro rows, at the middle of each quarter of the row, and two
# in the east block at a quarter and three quarters of its height. Channels and the east block are found
# from the macros and the partition in the database.
set spare_top_channel_modules 4
set spare_top_east_modules 2
