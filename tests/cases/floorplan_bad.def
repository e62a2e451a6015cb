# -----------------------------------------------------------------------------
# floorplan_bad.def : floorplan that breaks the plan, for check_floorplan.py
# -----------------------------------------------------------------------------
# A cell sits in the keep-out, which has no blockage, a shadow macro faces
# the wrong way and is not flush with the core, a command pin is on the west
# edge, a miss pin on the north edge, and no scan chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN balkhash_fle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 262000 218000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4771 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 215460 N DO 4771 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_keep_out_cell INVx1_ASAP7_75t_R + PLACED ( 105000 100000 ) N ;
    - g_bank\[1\].u_bank.u_shadow.u_macro fakeram7_256x256 + FIXED ( 119794 120000 ) N ;
    - u_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 150000 ) N ;
    - miss_valid + NET miss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 218000 ) N ;
END PINS
NETS 2 ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
    - miss_valid ( PIN miss_valid ) + USE SIGNAL ;
END NETS
END DESIGN
