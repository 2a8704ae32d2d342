VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trace_compressor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3411360 2132120 ) ;
COMPONENTS 11 ;
    - u_lane0 trace_lane + PLACED ( 10080 1085060 ) N ;
    - u_lane1 trace_lane + PLACED ( 10080 11340 ) N ;
    - u_lane2 trace_lane + PLACED ( 2491200 11340 ) FN ;
    - u_lane3 trace_lane + PLACED ( 2491200 1085060 ) FN ;
    - u_merge.entry_reg[0] sg13g2_nand2_1 + PLACED ( 980160 511340 ) N ;
    - u_slave.data_reg[0] sg13g2_nand2_1 + PLACED ( 2451280 511340 ) N ;
    - u_merge.ring_reg[0] sg13g2_nand2_1 + PLACED ( 1030160 511340 ) N ;
    - u_merge.entry_reg[1] sg13g2_nand2_1 + PLACED ( 980160 1185060 ) N ;
    - u_slave.data_reg[1] sg13g2_nand2_1 + PLACED ( 2451280 1185060 ) N ;
    - u_merge.ring_reg[1] sg13g2_nand2_1 + PLACED ( 1030160 1185060 ) N ;
    - rebuffer7 sg13g2_buf_1 + PLACED ( 925160 211340 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 920160 1085060 ) ( 980160 2120780 ) ;
    - PLACEMENT + SOFT RECT ( 2453280 1085060 ) ( 2491200 2120780 ) ;
END BLOCKAGES
END DESIGN
