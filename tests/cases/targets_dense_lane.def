VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trace_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 37800 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 92 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 92 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 92 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 92 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_store.bits_reg[0] sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - u_store.bits_reg[1] sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) N ;
    - u_store.bits_reg[2] sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - u_store.bits_reg[3] sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
    - u_store.bits_reg[4] sg13g2_sdfrbpq_1 + PLACED ( 10080 18900 ) N ;
    - u_store.bits_reg[5] sg13g2_sdfrbpq_1 + PLACED ( 26880 18900 ) N ;
    - u_store.bits_reg[6] sg13g2_sdfrbpq_1 + PLACED ( 10080 22680 ) N ;
    - u_store.bits_reg[7] sg13g2_sdfrbpq_1 + PLACED ( 26880 22680 ) N ;
    - clkbuf_0_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 43680 11340 ) N ;
    - output3 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 43680 15120 ) N ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43680 18900 ) N ;
    - FILLER_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47520 18900 ) N ;
    - FILLER_2 sg13g2_fill_8 + SOURCE DIST + PLACED ( 51360 18900 ) N ;
    - FILLER_3 sg13g2_fill_8 + SOURCE DIST + PLACED ( 55200 18900 ) N ;
END COMPONENTS
PINS 17 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_store.bits_reg[0] CLK ) ( u_store.bits_reg[1] CLK ) ( u_store.bits_reg[2] CLK ) ( u_store.bits_reg[3] CLK ) ( u_store.bits_reg[4] CLK ) ( u_store.bits_reg[5] CLK ) ( u_store.bits_reg[6] CLK ) ( u_store.bits_reg[7] CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_store.bits_reg[0] SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_store.bits_reg[0] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_store.bits_reg[1] SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_store.bits_reg[1] Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_store.bits_reg[2] SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_store.bits_reg[2] Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_store.bits_reg[3] SCD ) + USE SIGNAL ;
    - bits[3] ( u_store.bits_reg[3] Q ) ( output3 A ) + USE SIGNAL ;
    - scan_out[3] ( output3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_store.bits_reg[4] SCD ) + USE SIGNAL ;
    - scan_out[4] ( u_store.bits_reg[4] Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_store.bits_reg[5] SCD ) + USE SIGNAL ;
    - scan_out[5] ( u_store.bits_reg[5] Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_store.bits_reg[6] SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_store.bits_reg[6] Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_store.bits_reg[7] SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_store.bits_reg[7] Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
