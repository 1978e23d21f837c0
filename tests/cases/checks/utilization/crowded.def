VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN odc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 210 BY 1 STEP 480 0 ;
COMPONENTS 48 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 67200 0 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 84000 0 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 16800 3780 ) FS ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) FS ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) FS ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 67200 3780 ) FS ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 84000 3780 ) FS ;
    - flop_12 sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - flop_13 sg13g2_sdfrbpq_1 + PLACED ( 16800 7560 ) N ;
    - flop_14 sg13g2_sdfrbpq_1 + PLACED ( 33600 7560 ) N ;
    - flop_15 sg13g2_sdfrbpq_1 + PLACED ( 50400 7560 ) N ;
    - flop_16 sg13g2_sdfrbpq_1 + PLACED ( 67200 7560 ) N ;
    - flop_17 sg13g2_sdfrbpq_1 + PLACED ( 84000 7560 ) N ;
    - flop_18 sg13g2_sdfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - flop_19 sg13g2_sdfrbpq_1 + PLACED ( 16800 11340 ) FS ;
    - flop_20 sg13g2_sdfrbpq_1 + PLACED ( 33600 11340 ) FS ;
    - flop_21 sg13g2_sdfrbpq_1 + PLACED ( 50400 11340 ) FS ;
    - flop_22 sg13g2_sdfrbpq_1 + PLACED ( 67200 11340 ) FS ;
    - flop_23 sg13g2_sdfrbpq_1 + PLACED ( 84000 11340 ) FS ;
    - flop_24 sg13g2_sdfrbpq_1 + PLACED ( 0 15120 ) N ;
    - flop_25 sg13g2_sdfrbpq_1 + PLACED ( 16800 15120 ) N ;
    - flop_26 sg13g2_sdfrbpq_1 + PLACED ( 33600 15120 ) N ;
    - flop_27 sg13g2_sdfrbpq_1 + PLACED ( 50400 15120 ) N ;
    - flop_28 sg13g2_sdfrbpq_1 + PLACED ( 67200 15120 ) N ;
    - flop_29 sg13g2_sdfrbpq_1 + PLACED ( 84000 15120 ) N ;
    - flop_30 sg13g2_sdfrbpq_1 + PLACED ( 0 18900 ) FS ;
    - flop_31 sg13g2_sdfrbpq_1 + PLACED ( 16800 18900 ) FS ;
    - flop_32 sg13g2_sdfrbpq_1 + PLACED ( 33600 18900 ) FS ;
    - flop_33 sg13g2_sdfrbpq_1 + PLACED ( 50400 18900 ) FS ;
    - flop_34 sg13g2_sdfrbpq_1 + PLACED ( 67200 18900 ) FS ;
    - flop_35 sg13g2_sdfrbpq_1 + PLACED ( 84000 18900 ) FS ;
    - flop_36 sg13g2_sdfrbpq_1 + PLACED ( 0 22680 ) N ;
    - flop_37 sg13g2_sdfrbpq_1 + PLACED ( 16800 22680 ) N ;
    - flop_38 sg13g2_sdfrbpq_1 + PLACED ( 33600 22680 ) N ;
    - flop_39 sg13g2_sdfrbpq_1 + PLACED ( 50400 22680 ) N ;
    - flop_40 sg13g2_sdfrbpq_1 + PLACED ( 67200 22680 ) N ;
    - flop_41 sg13g2_sdfrbpq_1 + PLACED ( 84000 22680 ) N ;
    - flop_42 sg13g2_sdfrbpq_1 + PLACED ( 0 26460 ) FS ;
    - flop_43 sg13g2_sdfrbpq_1 + PLACED ( 16800 26460 ) FS ;
    - flop_44 sg13g2_sdfrbpq_1 + PLACED ( 33600 26460 ) FS ;
    - flop_45 sg13g2_sdfrbpq_1 + PLACED ( 50400 26460 ) FS ;
    - flop_46 sg13g2_sdfrbpq_1 + PLACED ( 67200 26460 ) FS ;
    - flop_47 sg13g2_sdfrbpq_1 + PLACED ( 84000 26460 ) FS ;
END COMPONENTS
END DESIGN
