VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
COMPONENTS 5 ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_inverter sg13g2_inv_1 + PLACED ( 0 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 9600 3780 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 14400 3780 ) N ;
    - fill1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 14400 0 ) N ;
END COMPONENTS
END DESIGN
