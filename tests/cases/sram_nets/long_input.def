VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_input ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 2 ;
    - u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 700000 250000 ) N ;
END COMPONENTS
NETS 1 ;
    - n_din ( u_buf X ) ( u_sram A_DIN[0] )
      + ROUTED Metal2 ( 700000 250000 ) ( 700000 200000 )
      NEW Metal3 ( 700000 200000 ) ( 150000 200000 ) ;
END NETS
END DESIGN
