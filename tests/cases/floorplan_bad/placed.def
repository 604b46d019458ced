VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orxeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 97740 FS DO 1780 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_capture/u_bank0/u_ram0 fakeram7_128x64 + PLACED ( 70000 10000 ) W ;
    - u_regs/flag DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - eq_i[0] + NET eq_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 99988 ) N ;
END PINS
NETS 2 ;
    - eq_i[0] ( PIN eq_i[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
