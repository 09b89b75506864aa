VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 N DO 166 BY 1 STEP 480 0 ;
COMPONENTS 40 ;
    - flop0 sg13g2_dfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - flop1 sg13g2_dfrbpq_1 + PLACED ( 22960 10000 ) N ;
    - flop2 sg13g2_dfrbpq_1 + PLACED ( 35920 10000 ) N ;
    - flop3 sg13g2_dfrbpq_1 + PLACED ( 48880 10000 ) N ;
    - flop4 sg13g2_dfrbpq_1 + PLACED ( 61840 10000 ) N ;
    - flop5 sg13g2_dfrbpq_1 + PLACED ( 74800 10000 ) N ;
    - flop6 sg13g2_dfrbpq_1 + PLACED ( 10000 13780 ) N ;
    - flop7 sg13g2_dfrbpq_1 + PLACED ( 22960 13780 ) N ;
    - flop8 sg13g2_dfrbpq_1 + PLACED ( 35920 13780 ) N ;
    - flop9 sg13g2_dfrbpq_1 + PLACED ( 48880 13780 ) N ;
    - flop10 sg13g2_dfrbpq_1 + PLACED ( 61840 13780 ) N ;
    - flop11 sg13g2_dfrbpq_1 + PLACED ( 74800 13780 ) N ;
    - flop12 sg13g2_dfrbpq_1 + PLACED ( 10000 17560 ) N ;
    - flop13 sg13g2_dfrbpq_1 + PLACED ( 22960 17560 ) N ;
    - flop14 sg13g2_dfrbpq_1 + PLACED ( 35920 17560 ) N ;
    - flop15 sg13g2_dfrbpq_1 + PLACED ( 48880 17560 ) N ;
    - flop16 sg13g2_dfrbpq_1 + PLACED ( 61840 17560 ) N ;
    - flop17 sg13g2_dfrbpq_1 + PLACED ( 74800 17560 ) N ;
    - flop18 sg13g2_dfrbpq_1 + PLACED ( 10000 21340 ) N ;
    - flop19 sg13g2_dfrbpq_1 + PLACED ( 22960 21340 ) N ;
    - flop20 sg13g2_dfrbpq_1 + PLACED ( 35920 21340 ) N ;
    - flop21 sg13g2_dfrbpq_1 + PLACED ( 48880 21340 ) N ;
    - flop22 sg13g2_dfrbpq_1 + PLACED ( 61840 21340 ) N ;
    - flop23 sg13g2_dfrbpq_1 + PLACED ( 74800 21340 ) N ;
    - flop24 sg13g2_dfrbpq_1 + PLACED ( 10000 25120 ) N ;
    - flop25 sg13g2_dfrbpq_1 + PLACED ( 22960 25120 ) N ;
    - flop26 sg13g2_dfrbpq_1 + PLACED ( 35920 25120 ) N ;
    - flop27 sg13g2_dfrbpq_1 + PLACED ( 48880 25120 ) N ;
    - flop28 sg13g2_dfrbpq_1 + PLACED ( 61840 25120 ) N ;
    - flop29 sg13g2_dfrbpq_1 + PLACED ( 74800 25120 ) N ;
    - flop30 sg13g2_dfrbpq_1 + PLACED ( 10000 28900 ) N ;
    - flop31 sg13g2_dfrbpq_1 + PLACED ( 22960 28900 ) N ;
    - flop32 sg13g2_dfrbpq_1 + PLACED ( 35920 28900 ) N ;
    - flop33 sg13g2_dfrbpq_1 + PLACED ( 48880 28900 ) N ;
    - flop34 sg13g2_dfrbpq_1 + PLACED ( 61840 28900 ) N ;
    - flop35 sg13g2_dfrbpq_1 + PLACED ( 74800 28900 ) N ;
    - flop36 sg13g2_dfrbpq_1 + PLACED ( 10000 32680 ) N ;
    - flop37 sg13g2_dfrbpq_1 + PLACED ( 22960 32680 ) N ;
    - flop38 sg13g2_dfrbpq_1 + PLACED ( 35920 32680 ) N ;
    - flop39 sg13g2_dfrbpq_1 + PLACED ( 48880 32680 ) N ;
END COMPONENTS
END DESIGN
