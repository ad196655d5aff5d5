# spare cells of release 1.3; every length in um

# reach: longest Manhattan distance from a logic cell to the nearest spare of each kind
reach 50.0

# cells of no unit, which the reach leaves out: the tree, port buffers and repair buffers on long nets
unitless ^(clkbuf|clkload|input_buffer|output_buffer|load_slew|rebuffer|wire|split)

# kinds: name, cell, count per island, pins tied high (others low)
kind sdff SDFHx1_ASAP7_75t_R 8 -
kind rdff DFFASRHQNx1_ASAP7_75t_R 2 SETN,RESETN
kind xor2 XOR2x1_ASAP7_75t_R 15 -
kind nand2 NAND2x1_ASAP7_75t_R 9 -
kind nor2 NOR2x1_ASAP7_75t_R 18 -
kind aoi22 AOI22x1_ASAP7_75t_R 2 -
kind oai22 OAI22x1_ASAP7_75t_R 2 -
kind inv INVx1_ASAP7_75t_R 4 -
kind buf BUFx4_ASAP7_75t_R 2 -

# tie cells: low or high, cell, most spare inputs on one
tie low TIELOx1_ASAP7_75t_R 24
tie high TIEHIx1_ASAP7_75t_R 24

# pin escapes that no spare may cover: level, x0 y0 x1 y1
keepout mre_slice 0.0 0.0 130.44 8.0
keepout mre_slice 65.22 87.31 130.44 95.31
keepout mre_top 0.0 0.0 553.8 0.27
keepout mre_top 0.0 2.97 553.8 3.24

# islands: level, name, centre x y, half width, half height
island mre_slice i00 16.300 16.000 5.0 5.0
island mre_slice i01 48.900 16.000 5.0 5.0
island mre_slice i02 81.500 16.000 6.0 6.0
island mre_slice i03 114.100 16.000 6.0 6.0
island mre_slice i04 16.300 80.000 5.0 5.0
island mre_slice i05 48.900 80.000 5.0 5.0
island mre_slice i06 81.500 80.000 5.0 5.0
island mre_slice i07 114.100 80.000 6.0 6.0
island mre_top i00 105.000 116.000 5.0 5.0
island mre_top i01 146.000 116.000 5.0 5.0
island mre_top i02 187.000 116.000 5.0 5.0
island mre_top i03 187.000 149.000 5.0 5.0
island mre_top i04 187.000 182.000 5.0 5.0
island mre_top i05 218.000 116.000 5.0 5.0
island mre_top i06 228.000 149.000 5.0 5.0
island mre_top i07 228.000 182.000 5.0 5.0
island mre_top i08 270.000 110.000 9.0 7.0
island mre_top i09 276.912 149.000 5.0 8.0
island mre_top i10 276.912 182.000 5.0 5.0
island mre_top i11 304.000 116.000 7.0 7.0
island mre_top i12 304.000 149.000 7.0 7.0
island mre_top i13 303.000 182.000 5.0 5.0
island mre_top i14 345.000 116.000 5.0 5.0
island mre_top i15 345.000 149.000 6.0 6.0
island mre_top i16 345.000 182.000 5.0 5.0
island mre_top i17 391.000 116.000 5.0 5.0
island mre_top i18 391.000 149.000 5.0 5.0
island mre_top i19 437.000 116.000 5.0 5.0
island mre_top i20 483.000 116.000 5.0 5.0
island mre_top i21 46.000 1.620 8.0 1.35
island mre_top i22 123.000 1.620 8.0 1.35
island mre_top i23 200.000 1.620 8.0 1.35
island mre_top i24 277.000 1.620 8.0 1.35
island mre_top i25 354.000 1.620 8.0 1.35
island mre_top i26 431.000 1.620 8.0 1.35
island mre_top i27 508.000 1.620 8.0 1.35
