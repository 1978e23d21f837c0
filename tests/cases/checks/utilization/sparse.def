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
COMPONENTS 12 ;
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
END COMPONENTS
END DESIGN
