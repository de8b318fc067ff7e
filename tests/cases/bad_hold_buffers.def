# Hold buffers far above their share of the cell area, and an inverter under a hold name
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN puw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - u_out.valid_reg sg13g2_dfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 30240 7560 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 33600 7560 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 40320 7560 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 44160 7560 ) N ;
    - hold3 sg13g2_inv_1 + PLACED ( 48000 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 60000 7560 ) N ;
END COMPONENTS
END DESIGN
