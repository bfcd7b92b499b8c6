# Bad input of the spare checks. spare_g0 is complete: every gate kind and
# the flop tied low, the flop on a clock buffer's output and on chain 0.
# spare_g1 lacks an XOR2, leaves spare_g1_NAND2x1_0/B open and puts its
# flop on the clk port although the tree is built, with SI and QN open.
# u_far lies 80 um from spare_g0. OA22x2 is the kit's only OA22.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147000 205740 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2682 BY 1 STEP 54 0 ;
ROW ROW_753 asap7sc7p5t 1080 204390 N DO 2682 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- spare_g0_tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
- spare_g0_tie_lo_0 TIELOx1_ASAP7_75t_L + PLACED ( 20500 20000 ) N ;
- spare_g0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 21000 20000 ) N ;
- spare_g0_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 22000 20000 ) N ;
- spare_g0_INVx1_2 INVx1_ASAP7_75t_L + PLACED ( 23000 20000 ) N ;
- spare_g0_AO22x1_3 AO22x1_ASAP7_75t_L + PLACED ( 24000 20000 ) N ;
- spare_g0_OA22x2_4 OA22x2_ASAP7_75t_L + PLACED ( 25000 20000 ) N ;
- spare_g0_XOR2x1_5 XOR2x1_ASAP7_75t_L + PLACED ( 26000 20000 ) N ;
- spare_g0_BUFx2_6 BUFx2_ASAP7_75t_L + PLACED ( 27000 20000 ) N ;
- spare_g0_flop_clk SDFHx1_ASAP7_75t_L + PLACED ( 20000 20270 ) N ;
- clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 22000 20270 ) N ;
- spare_g1_tie_lo_0 TIELOx1_ASAP7_75t_L + PLACED ( 20000 60000 ) N ;
- spare_g1_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 21000 60000 ) N ;
- spare_g1_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 22000 60000 ) N ;
- spare_g1_INVx1_2 INVx1_ASAP7_75t_L + PLACED ( 23000 60000 ) N ;
- spare_g1_AO22x1_3 AO22x1_ASAP7_75t_L + PLACED ( 24000 60000 ) N ;
- spare_g1_OA22x2_4 OA22x2_ASAP7_75t_L + PLACED ( 25000 60000 ) N ;
- spare_g1_BUFx2_6 BUFx2_ASAP7_75t_L + PLACED ( 27000 60000 ) N ;
- spare_g1_flop_clk SDFHx1_ASAP7_75t_L + PLACED ( 20000 60270 ) N ;
- u_near INVx1_ASAP7_75t_L + PLACED ( 25000 25000 ) N ;
- u_far INVx1_ASAP7_75t_L + PLACED ( 20000 100000 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 73500 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 60000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 62000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 64000 0 ) N ;
END PINS
NETS 7 ;
- spare_g0_tie_lo_0 ( spare_g0_tie_lo_0 L ) ( spare_g0_NAND2x1_0 A ) ( spare_g0_NAND2x1_0 B ) ( spare_g0_NOR2x1_1 A ) ( spare_g0_NOR2x1_1 B ) ( spare_g0_INVx1_2 A ) ( spare_g0_AO22x1_3 A1 ) ( spare_g0_AO22x1_3 A2 ) ( spare_g0_AO22x1_3 B1 ) ( spare_g0_AO22x1_3 B2 ) ( spare_g0_OA22x2_4 A1 ) ( spare_g0_OA22x2_4 A2 ) ( spare_g0_OA22x2_4 B1 ) ( spare_g0_OA22x2_4 B2 ) ( spare_g0_XOR2x1_5 A ) ( spare_g0_XOR2x1_5 B ) ( spare_g0_BUFx2_6 A ) ( spare_g0_flop_clk D ) ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) ( spare_g1_flop_clk CLK ) ;
- clknet_0_clk ( clkbuf_0_clk Y ) ( spare_g0_flop_clk CLK ) ;
- scan_en ( PIN scan_en ) ( spare_g0_flop_clk SE ) ( spare_g1_flop_clk SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( spare_g0_flop_clk SI ) ;
- scan_out[0] ( spare_g0_flop_clk QN ) ( PIN scan_out[0] ) ;
- spare_g1_tie_lo_0 ( spare_g1_tie_lo_0 L ) ( spare_g1_NAND2x1_0 A ) ( spare_g1_NOR2x1_1 A ) ( spare_g1_NOR2x1_1 B ) ( spare_g1_INVx1_2 A ) ( spare_g1_AO22x1_3 A1 ) ( spare_g1_AO22x1_3 A2 ) ( spare_g1_AO22x1_3 B1 ) ( spare_g1_AO22x1_3 B2 ) ( spare_g1_OA22x2_4 A1 ) ( spare_g1_OA22x2_4 A2 ) ( spare_g1_OA22x2_4 B1 ) ( spare_g1_OA22x2_4 B2 ) ( spare_g1_BUFx2_6 A ) ( spare_g1_flop_clk D ) ;
END NETS
END DESIGN
