VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u1 NAND2xp5_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
