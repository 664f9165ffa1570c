VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 28650 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sram fakeram_256x128 + FIXED ( 2000 2000 ) E ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 28650 ) FS ;
    - near SDFHx1_ASAP7_75t_R + PLACED ( 38000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clu_in_tvalid + NET clu_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -9 ) ( 72 9 )
        + PLACED ( 0 15000 ) N ;
    - e2r_valid + NET e2r_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -72 -9 ) ( 72 9 )
        + PLACED ( 40000 15000 ) N ;
    - ft_i2r_in[0] + NET ft_i2r_in[0] + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 20000 15000 ) N ;
END PINS
END DESIGN
