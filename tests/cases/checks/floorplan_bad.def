VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itp_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145044 42120 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2686 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2686 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_bank\[0\].u_sram.u_macro fakeram7_128x64 + FIXED ( 15228 0 ) N ;
    - g_bank\[1\].u_sram.u_macro fakeram7_128x64 + FIXED ( 40588 0 ) N ;
    - g_bank\[2\].u_sram.u_macro fakeram7_128x64 + FIXED ( 87750 5000 ) FN ;
    - g_bank\[3\].u_sram.u_macro fakeram7_128x64 + FIXED ( 113110 0 ) N ;
    - fold_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32500 10000 ) N ;
    - fold_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -108 ) ( 9 108 )
        + PLACED ( 60009 42012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + PLACED ( 60012 42012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -108 ) ( 12 108 )
        + PLACED ( 108 20000 ) N ;
    - rs_ready + NET rs_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -108 ) ( 9 108 )
        + PLACED ( 80009 42012 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( fold_q\[0\]$_DFF_P_ CLK ) ( fold_q\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( fold_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0 ( fold_q\[0\]$_DFF_P_ QN ) ( PIN rs_ready ) + USE SIGNAL ;
    - chain_1 ( fold_q\[1\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
