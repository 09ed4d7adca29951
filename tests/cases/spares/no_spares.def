VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skylark_iqc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2111520 1508220 ) ;
COMPONENTS 3 ;
    - u_fix_inv sg13g2_inv_1 + PLACED ( 600000 105840 ) N ;
    - u_fix_tie sg13g2_tielo + PLACED ( 601440 105840 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 603360 105840 ) N ;
END COMPONENTS
END DESIGN
