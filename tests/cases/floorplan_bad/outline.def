VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orxeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191520 136800 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 3506 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 133560 FS DO 3506 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_regs/flag DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 1 ;
    - eq_i[0] + NET eq_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 191508 40000 ) N ;
END PINS
NETS 1 ;
    - eq_i[0] ( PIN eq_i[0] ) ;
END NETS
END DESIGN
