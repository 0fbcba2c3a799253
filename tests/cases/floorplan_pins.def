VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118800 203040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 200610 N DO 2120 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 2160 116760 ) S ;
    - u_stage_a.u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 50000 60000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 12000 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - scan_out[0] + NET first_scan + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61000 ) N ;
END PINS
NETS 3 ;
    - fill_data[0] ( PIN fill_data[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_scan ( first QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
