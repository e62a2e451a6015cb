# -----------------------------------------------------------------------------
# layout_checks_bad.def : layout that breaks every layout target
# -----------------------------------------------------------------------------
# The outline is 1.5:1 and nearly empty, three of four cells are SLVT, an
# inverter sits in the keep-out, an M2 wire, a via and an M1 rail cross it,
# and the clock port drives the flop directly.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN balkhash_fle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197570 FS DO 5480 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_hot INVx1_ASAP7_75t_SL + PLACED ( 105000 100080 ) N ;
    - u_first NAND2xp5_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - u_second NOR2xp33_ASAP7_75t_SL + PLACED ( 40000 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300000 100000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 98000 97000 ) ( 118000 121000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 2160 109080 ) ( 297840 109080 ) ;
END SPECIALNETS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) + USE CLOCK ;
    - hot_net ( u_hot Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 90000 100080 ) ( 125000 * )
      NEW M1 ( 105000 100080 ) VIA12 ;
END NETS
END DESIGN
