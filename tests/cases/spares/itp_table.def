VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itp_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 N DO 1091 BY 1 STEP 54 0 ;
COMPONENTS 72 ;
    - spare_itp_table_queue_0 AO222x2_ASAP7_75t_R + PLACED ( 13986 4860 ) FS ;
    - spare_itp_table_queue_0_tie_A1 TIELOx1_ASAP7_75t_R + PLACED ( 11988 4860 ) FS ;
    - spare_itp_table_queue_0_tie_A2 TIELOx1_ASAP7_75t_R + PLACED ( 12312 4860 ) FS ;
    - spare_itp_table_queue_0_tie_B1 TIELOx1_ASAP7_75t_R + PLACED ( 12636 4860 ) FS ;
    - spare_itp_table_queue_0_tie_B2 TIELOx1_ASAP7_75t_R + PLACED ( 12960 4860 ) FS ;
    - spare_itp_table_queue_0_tie_C1 TIELOx1_ASAP7_75t_R + PLACED ( 13284 4860 ) FS ;
    - spare_itp_table_queue_0_tie_C2 TIELOx1_ASAP7_75t_R + PLACED ( 13608 4860 ) FS ;
    - spare_itp_table_queue_1 AO222x2_ASAP7_75t_R + PLACED ( 13986 5130 ) N ;
    - spare_itp_table_queue_1_tie_A1 TIELOx1_ASAP7_75t_R + PLACED ( 11988 5130 ) N ;
    - spare_itp_table_queue_1_tie_A2 TIELOx1_ASAP7_75t_R + PLACED ( 12312 5130 ) N ;
    - spare_itp_table_queue_1_tie_B1 TIELOx1_ASAP7_75t_R + PLACED ( 12636 5130 ) N ;
    - spare_itp_table_queue_1_tie_B2 TIELOx1_ASAP7_75t_R + PLACED ( 12960 5130 ) N ;
    - spare_itp_table_queue_1_tie_C1 TIELOx1_ASAP7_75t_R + PLACED ( 13284 5130 ) N ;
    - spare_itp_table_queue_1_tie_C2 TIELOx1_ASAP7_75t_R + PLACED ( 13608 5130 ) N ;
    - spare_itp_table_queue_2 AO222x2_ASAP7_75t_R + PLACED ( 13986 5400 ) FS ;
    - spare_itp_table_queue_2_tie_A1 TIELOx1_ASAP7_75t_R + PLACED ( 11988 5400 ) FS ;
    - spare_itp_table_queue_2_tie_A2 TIELOx1_ASAP7_75t_R + PLACED ( 12312 5400 ) FS ;
    - spare_itp_table_queue_2_tie_B1 TIELOx1_ASAP7_75t_R + PLACED ( 12636 5400 ) FS ;
    - spare_itp_table_queue_2_tie_B2 TIELOx1_ASAP7_75t_R + PLACED ( 12960 5400 ) FS ;
    - spare_itp_table_queue_2_tie_C1 TIELOx1_ASAP7_75t_R + PLACED ( 13284 5400 ) FS ;
    - spare_itp_table_queue_2_tie_C2 TIELOx1_ASAP7_75t_R + PLACED ( 13608 5400 ) FS ;
    - spare_itp_table_queue_3 AND4x1_ASAP7_75t_SL + PLACED ( 13986 5670 ) N ;
    - spare_itp_table_queue_3_tie_A TIEHIx1_ASAP7_75t_R + PLACED ( 11988 5670 ) N ;
    - spare_itp_table_queue_3_tie_B TIEHIx1_ASAP7_75t_R + PLACED ( 12312 5670 ) N ;
    - spare_itp_table_queue_3_tie_C TIEHIx1_ASAP7_75t_R + PLACED ( 12636 5670 ) N ;
    - spare_itp_table_queue_3_tie_D TIEHIx1_ASAP7_75t_R + PLACED ( 12960 5670 ) N ;
    - spare_itp_table_queue_4 AND2x4_ASAP7_75t_R + PLACED ( 13986 5940 ) FS ;
    - spare_itp_table_queue_4_tie_A TIEHIx1_ASAP7_75t_R + PLACED ( 11988 5940 ) FS ;
    - spare_itp_table_queue_4_tie_B TIEHIx1_ASAP7_75t_R + PLACED ( 12312 5940 ) FS ;
    - spare_itp_table_queue_5 SDFHx1_ASAP7_75t_R + PLACED ( 15984 6210 ) N ;
    - spare_itp_table_queue_5_tie_D TIELOx1_ASAP7_75t_R + PLACED ( 13986 6210 ) N ;
    - spare_itp_table_queue_6 SDFHx1_ASAP7_75t_R + PLACED ( 15984 6480 ) FS ;
    - spare_itp_table_queue_6_tie_D TIELOx1_ASAP7_75t_R + PLACED ( 13986 6480 ) FS ;
    - spare_itp_table_fold_0 AO222x2_ASAP7_75t_R + PLACED ( 44010 4860 ) FS ;
    - spare_itp_table_fold_0_tie_A1 TIELOx1_ASAP7_75t_R + PLACED ( 42012 4860 ) FS ;
    - spare_itp_table_fold_0_tie_A2 TIELOx1_ASAP7_75t_R + PLACED ( 42336 4860 ) FS ;
    - spare_itp_table_fold_0_tie_B1 TIELOx1_ASAP7_75t_R + PLACED ( 42660 4860 ) FS ;
    - spare_itp_table_fold_0_tie_B2 TIELOx1_ASAP7_75t_R + PLACED ( 42984 4860 ) FS ;
    - spare_itp_table_fold_0_tie_C1 TIELOx1_ASAP7_75t_R + PLACED ( 43308 4860 ) FS ;
    - spare_itp_table_fold_0_tie_C2 TIELOx1_ASAP7_75t_R + PLACED ( 43632 4860 ) FS ;
    - spare_itp_table_fold_1 AO222x2_ASAP7_75t_R + PLACED ( 44010 5130 ) N ;
    - spare_itp_table_fold_1_tie_A1 TIELOx1_ASAP7_75t_R + PLACED ( 42012 5130 ) N ;
    - spare_itp_table_fold_1_tie_A2 TIELOx1_ASAP7_75t_R + PLACED ( 42336 5130 ) N ;
    - spare_itp_table_fold_1_tie_B1 TIELOx1_ASAP7_75t_R + PLACED ( 42660 5130 ) N ;
    - spare_itp_table_fold_1_tie_B2 TIELOx1_ASAP7_75t_R + PLACED ( 42984 5130 ) N ;
    - spare_itp_table_fold_1_tie_C1 TIELOx1_ASAP7_75t_R + PLACED ( 43308 5130 ) N ;
    - spare_itp_table_fold_1_tie_C2 TIELOx1_ASAP7_75t_R + PLACED ( 43632 5130 ) N ;
    - spare_itp_table_fold_2 AO222x2_ASAP7_75t_R + PLACED ( 44010 5400 ) FS ;
    - spare_itp_table_fold_2_tie_A1 TIELOx1_ASAP7_75t_R + PLACED ( 42012 5400 ) FS ;
    - spare_itp_table_fold_2_tie_A2 TIELOx1_ASAP7_75t_R + PLACED ( 42336 5400 ) FS ;
    - spare_itp_table_fold_2_tie_B1 TIELOx1_ASAP7_75t_R + PLACED ( 42660 5400 ) FS ;
    - spare_itp_table_fold_2_tie_B2 TIELOx1_ASAP7_75t_R + PLACED ( 42984 5400 ) FS ;
    - spare_itp_table_fold_2_tie_C1 TIELOx1_ASAP7_75t_R + PLACED ( 43308 5400 ) FS ;
    - spare_itp_table_fold_2_tie_C2 TIELOx1_ASAP7_75t_R + PLACED ( 43632 5400 ) FS ;
    - spare_itp_table_fold_3 AND4x1_ASAP7_75t_SL + PLACED ( 44010 5670 ) N ;
    - spare_itp_table_fold_3_tie_A TIEHIx1_ASAP7_75t_R + PLACED ( 42012 5670 ) N ;
    - spare_itp_table_fold_3_tie_B TIEHIx1_ASAP7_75t_R + PLACED ( 42336 5670 ) N ;
    - spare_itp_table_fold_3_tie_C TIEHIx1_ASAP7_75t_R + PLACED ( 42660 5670 ) N ;
    - spare_itp_table_fold_3_tie_D TIEHIx1_ASAP7_75t_R + PLACED ( 42984 5670 ) N ;
    - spare_itp_table_fold_4 AND2x4_ASAP7_75t_R + PLACED ( 44010 5940 ) FS ;
    - spare_itp_table_fold_4_tie_A TIEHIx1_ASAP7_75t_R + PLACED ( 42012 5940 ) FS ;
    - spare_itp_table_fold_4_tie_B TIEHIx1_ASAP7_75t_R + PLACED ( 42336 5940 ) FS ;
    - spare_itp_table_fold_5 SDFHx1_ASAP7_75t_R + PLACED ( 46008 6210 ) N ;
    - spare_itp_table_fold_5_tie_D TIELOx1_ASAP7_75t_R + PLACED ( 44010 6210 ) N ;
    - spare_itp_table_fold_6 SDFHx1_ASAP7_75t_R + PLACED ( 46008 6480 ) FS ;
    - spare_itp_table_fold_6_tie_D TIELOx1_ASAP7_75t_R + PLACED ( 44010 6480 ) FS ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) FS ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 55998 1080 ) FS ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 30024 1080 ) FS ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 30024 3240 ) FS ;
    - se_buf BUFx2_ASAP7_75t_R + PLACED ( 30024 8640 ) FS ;
    - chain_buf BUFx2_ASAP7_75t_R + PLACED ( 30024 5940 ) FS ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 10800 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 21000 10800 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 22000 10800 ) S ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 23000 10800 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 24000 10800 ) S ;
END PINS
NETS 66 ;
    - spare_itp_table_queue_0_A1 ( spare_itp_table_queue_0_tie_A1 L ) ( spare_itp_table_queue_0 A1 ) + USE SIGNAL ;
    - spare_itp_table_queue_0_A2 ( spare_itp_table_queue_0_tie_A2 L ) ( spare_itp_table_queue_0 A2 ) + USE SIGNAL ;
    - spare_itp_table_queue_0_B1 ( spare_itp_table_queue_0_tie_B1 L ) ( spare_itp_table_queue_0 B1 ) + USE SIGNAL ;
    - spare_itp_table_queue_0_B2 ( spare_itp_table_queue_0_tie_B2 L ) ( spare_itp_table_queue_0 B2 ) + USE SIGNAL ;
    - spare_itp_table_queue_0_C1 ( spare_itp_table_queue_0_tie_C1 L ) ( spare_itp_table_queue_0 C1 ) + USE SIGNAL ;
    - spare_itp_table_queue_0_C2 ( spare_itp_table_queue_0_tie_C2 L ) ( spare_itp_table_queue_0 C2 ) + USE SIGNAL ;
    - spare_itp_table_queue_1_A1 ( spare_itp_table_queue_1_tie_A1 L ) ( spare_itp_table_queue_1 A1 ) + USE SIGNAL ;
    - spare_itp_table_queue_1_A2 ( spare_itp_table_queue_1_tie_A2 L ) ( spare_itp_table_queue_1 A2 ) + USE SIGNAL ;
    - spare_itp_table_queue_1_B1 ( spare_itp_table_queue_1_tie_B1 L ) ( spare_itp_table_queue_1 B1 ) + USE SIGNAL ;
    - spare_itp_table_queue_1_B2 ( spare_itp_table_queue_1_tie_B2 L ) ( spare_itp_table_queue_1 B2 ) + USE SIGNAL ;
    - spare_itp_table_queue_1_C1 ( spare_itp_table_queue_1_tie_C1 L ) ( spare_itp_table_queue_1 C1 ) + USE SIGNAL ;
    - spare_itp_table_queue_1_C2 ( spare_itp_table_queue_1_tie_C2 L ) ( spare_itp_table_queue_1 C2 ) + USE SIGNAL ;
    - spare_itp_table_queue_2_A1 ( spare_itp_table_queue_2_tie_A1 L ) ( spare_itp_table_queue_2 A1 ) + USE SIGNAL ;
    - spare_itp_table_queue_2_A2 ( spare_itp_table_queue_2_tie_A2 L ) ( spare_itp_table_queue_2 A2 ) + USE SIGNAL ;
    - spare_itp_table_queue_2_B1 ( spare_itp_table_queue_2_tie_B1 L ) ( spare_itp_table_queue_2 B1 ) + USE SIGNAL ;
    - spare_itp_table_queue_2_B2 ( spare_itp_table_queue_2_tie_B2 L ) ( spare_itp_table_queue_2 B2 ) + USE SIGNAL ;
    - spare_itp_table_queue_2_C1 ( spare_itp_table_queue_2_tie_C1 L ) ( spare_itp_table_queue_2 C1 ) + USE SIGNAL ;
    - spare_itp_table_queue_2_C2 ( spare_itp_table_queue_2_tie_C2 L ) ( spare_itp_table_queue_2 C2 ) + USE SIGNAL ;
    - spare_itp_table_queue_3_A ( spare_itp_table_queue_3_tie_A H ) ( spare_itp_table_queue_3 A ) + USE SIGNAL ;
    - spare_itp_table_queue_3_B ( spare_itp_table_queue_3_tie_B H ) ( spare_itp_table_queue_3 B ) + USE SIGNAL ;
    - spare_itp_table_queue_3_C ( spare_itp_table_queue_3_tie_C H ) ( spare_itp_table_queue_3 C ) + USE SIGNAL ;
    - spare_itp_table_queue_3_D ( spare_itp_table_queue_3_tie_D H ) ( spare_itp_table_queue_3 D ) + USE SIGNAL ;
    - spare_itp_table_queue_4_A ( spare_itp_table_queue_4_tie_A H ) ( spare_itp_table_queue_4 A ) + USE SIGNAL ;
    - spare_itp_table_queue_4_B ( spare_itp_table_queue_4_tie_B H ) ( spare_itp_table_queue_4 B ) + USE SIGNAL ;
    - spare_itp_table_queue_5_D ( spare_itp_table_queue_5_tie_D L ) ( spare_itp_table_queue_5 D ) + USE SIGNAL ;
    - spare_itp_table_queue_6_D ( spare_itp_table_queue_6_tie_D L ) ( spare_itp_table_queue_6 D ) + USE SIGNAL ;
    - spare_itp_table_fold_0_A1 ( spare_itp_table_fold_0_tie_A1 L ) ( spare_itp_table_fold_0 A1 ) + USE SIGNAL ;
    - spare_itp_table_fold_0_A2 ( spare_itp_table_fold_0_tie_A2 L ) ( spare_itp_table_fold_0 A2 ) + USE SIGNAL ;
    - spare_itp_table_fold_0_B1 ( spare_itp_table_fold_0_tie_B1 L ) ( spare_itp_table_fold_0 B1 ) + USE SIGNAL ;
    - spare_itp_table_fold_0_B2 ( spare_itp_table_fold_0_tie_B2 L ) ( spare_itp_table_fold_0 B2 ) + USE SIGNAL ;
    - spare_itp_table_fold_0_C1 ( spare_itp_table_fold_0_tie_C1 L ) ( spare_itp_table_fold_0 C1 ) + USE SIGNAL ;
    - spare_itp_table_fold_0_C2 ( spare_itp_table_fold_0_tie_C2 L ) ( spare_itp_table_fold_0 C2 ) + USE SIGNAL ;
    - spare_itp_table_fold_1_A1 ( spare_itp_table_fold_1_tie_A1 L ) ( spare_itp_table_fold_1 A1 ) + USE SIGNAL ;
    - spare_itp_table_fold_1_A2 ( spare_itp_table_fold_1_tie_A2 L ) ( spare_itp_table_fold_1 A2 ) + USE SIGNAL ;
    - spare_itp_table_fold_1_B1 ( spare_itp_table_fold_1_tie_B1 L ) ( spare_itp_table_fold_1 B1 ) + USE SIGNAL ;
    - spare_itp_table_fold_1_B2 ( spare_itp_table_fold_1_tie_B2 L ) ( spare_itp_table_fold_1 B2 ) + USE SIGNAL ;
    - spare_itp_table_fold_1_C1 ( spare_itp_table_fold_1_tie_C1 L ) ( spare_itp_table_fold_1 C1 ) + USE SIGNAL ;
    - spare_itp_table_fold_1_C2 ( spare_itp_table_fold_1_tie_C2 L ) ( spare_itp_table_fold_1 C2 ) + USE SIGNAL ;
    - spare_itp_table_fold_2_A1 ( spare_itp_table_fold_2_tie_A1 L ) ( spare_itp_table_fold_2 A1 ) + USE SIGNAL ;
    - spare_itp_table_fold_2_A2 ( spare_itp_table_fold_2_tie_A2 L ) ( spare_itp_table_fold_2 A2 ) + USE SIGNAL ;
    - spare_itp_table_fold_2_B1 ( spare_itp_table_fold_2_tie_B1 L ) ( spare_itp_table_fold_2 B1 ) + USE SIGNAL ;
    - spare_itp_table_fold_2_B2 ( spare_itp_table_fold_2_tie_B2 L ) ( spare_itp_table_fold_2 B2 ) + USE SIGNAL ;
    - spare_itp_table_fold_2_C1 ( spare_itp_table_fold_2_tie_C1 L ) ( spare_itp_table_fold_2 C1 ) + USE SIGNAL ;
    - spare_itp_table_fold_2_C2 ( spare_itp_table_fold_2_tie_C2 L ) ( spare_itp_table_fold_2 C2 ) + USE SIGNAL ;
    - spare_itp_table_fold_3_A ( spare_itp_table_fold_3_tie_A H ) ( spare_itp_table_fold_3 A ) + USE SIGNAL ;
    - spare_itp_table_fold_3_B ( spare_itp_table_fold_3_tie_B H ) ( spare_itp_table_fold_3 B ) + USE SIGNAL ;
    - spare_itp_table_fold_3_C ( spare_itp_table_fold_3_tie_C H ) ( spare_itp_table_fold_3 C ) + USE SIGNAL ;
    - spare_itp_table_fold_3_D ( spare_itp_table_fold_3_tie_D H ) ( spare_itp_table_fold_3 D ) + USE SIGNAL ;
    - spare_itp_table_fold_4_A ( spare_itp_table_fold_4_tie_A H ) ( spare_itp_table_fold_4 A ) + USE SIGNAL ;
    - spare_itp_table_fold_4_B ( spare_itp_table_fold_4_tie_B H ) ( spare_itp_table_fold_4 B ) + USE SIGNAL ;
    - spare_itp_table_fold_5_D ( spare_itp_table_fold_5_tie_D L ) ( spare_itp_table_fold_5 D ) + USE SIGNAL ;
    - spare_itp_table_fold_6_D ( spare_itp_table_fold_6_tie_D L ) ( spare_itp_table_fold_6 D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( f0 CLK ) ( spare_itp_table_queue_5 CLK ) ( spare_itp_table_queue_6 CLK ) ( spare_itp_table_fold_5 CLK ) ( spare_itp_table_fold_6 CLK ) ( f1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( se_buf A ) + USE SIGNAL ;
    - se_net ( se_buf Y ) ( f0 SE ) ( spare_itp_table_queue_5 SE ) ( spare_itp_table_queue_6 SE ) ( spare_itp_table_fold_5 SE ) ( spare_itp_table_fold_6 SE ) ( f1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - lk_valid ( PIN lk_valid ) ( f0 D ) + USE SIGNAL ;
    - f0_q ( f0 QN ) ( inv0 A ) ( spare_itp_table_queue_5 SI ) + USE SIGNAL ;
    - chain_spare_itp_table_queue_5 ( spare_itp_table_queue_5 QN ) ( spare_itp_table_queue_6 SI ) + USE SIGNAL ;
    - chain_spare_itp_table_queue_6 ( spare_itp_table_queue_6 QN ) ( chain_buf A ) + USE SIGNAL ;
    - chain_buf_out ( chain_buf Y ) ( spare_itp_table_fold_5 SI ) + USE SIGNAL ;
    - chain_spare_itp_table_fold_5 ( spare_itp_table_fold_5 QN ) ( spare_itp_table_fold_6 SI ) + USE SIGNAL ;
    - chain_spare_itp_table_fold_6 ( spare_itp_table_fold_6 QN ) ( f1 SI ) + USE SIGNAL ;
    - f1_d ( inv0 Y ) ( f1 D ) + USE SIGNAL ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
