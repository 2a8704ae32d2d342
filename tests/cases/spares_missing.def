# One group of spare cells with spare_nor2_1 taken out, as a repair that swept an unloaded gate would leave it
# made: 8
# fails with: 7 spare cells, 8 made
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_missing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 11340 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - spare_inv_0 sg13g2_inv_1 + PLACED ( 0 3780 ) N ;
    - spare_tie_0 sg13g2_tielo + PLACED ( 1440 3780 ) N ;
    - spare_inv_1 sg13g2_inv_1 + PLACED ( 3360 3780 ) N ;
    - spare_nand2_0 sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - spare_nand2_1 sg13g2_nand2_1 + PLACED ( 6720 3780 ) N ;
    - spare_nor2_0 sg13g2_nor2_1 + PLACED ( 8640 3780 ) N ;
    - spare_tie_1 sg13g2_tielo + PLACED ( 12480 3780 ) N ;
    - spare_mux2_0 sg13g2_mux2_1 + PLACED ( 14400 3780 ) N ;
    - spare_flop_0 sg13g2_dfrbpq_1 + PLACED ( 19200 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_low_0 ( spare_tie_0 L_LO ) ( spare_inv_0 A ) ( spare_inv_1 A ) ( spare_nand2_0 A ) ( spare_nand2_0 B )
      ( spare_nand2_1 A ) ( spare_nand2_1 B ) ( spare_nor2_0 A ) ( spare_nor2_0 B ) ;
    - spare_low_1 ( spare_tie_1 L_LO ) ( spare_mux2_0 A0 ) ( spare_mux2_0 A1 ) ( spare_mux2_0 S )
      ( spare_flop_0 D ) ( spare_flop_0 RESET_B ) ( spare_flop_0 CLK ) ;
END NETS
END DESIGN
