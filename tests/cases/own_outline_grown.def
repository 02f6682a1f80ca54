# ============================================================================
# own_outline_grown.def : partition grown past its outline, nearly empty
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1852 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 1852 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 1852 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 1852 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 1852 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 1852 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 1852 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 1852 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 1852 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 1852 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 1852 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 1852 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 1852 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 1852 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 1852 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 1852 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 1852 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 1852 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 1852 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - cell_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
END COMPONENTS
END DESIGN
