# ----------------------------------------------------------------
# slice_crowded.def : a slice core at 77% utilization
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280320 151200 ) ;
ROW ROW_0 CoreSite 0 0 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 60480 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 64260 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 68040 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 71820 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 75600 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 79380 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 83160 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 86940 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 90720 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 94500 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 98280 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 102060 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 105840 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 109620 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 113400 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 117180 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 0 120960 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 0 124740 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 0 128520 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 0 132300 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 0 136080 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 0 139860 FS DO 584 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 0 143640 N DO 584 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 0 147420 FS DO 584 BY 1 STEP 480 0 ;
COMPONENTS 73 ;
- u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10000 10080 ) N ;
- u_flop0 sg13g2_sdfrbp_2 ;
- u_flop1 sg13g2_sdfrbp_2 ;
- u_flop2 sg13g2_sdfrbp_2 ;
- u_flop3 sg13g2_sdfrbp_2 ;
- u_flop4 sg13g2_sdfrbp_2 ;
- u_flop5 sg13g2_sdfrbp_2 ;
- u_flop6 sg13g2_sdfrbp_2 ;
- u_flop7 sg13g2_sdfrbp_2 ;
- u_flop8 sg13g2_sdfrbp_2 ;
- u_flop9 sg13g2_sdfrbp_2 ;
- u_flop10 sg13g2_sdfrbp_2 ;
- u_flop11 sg13g2_sdfrbp_2 ;
- u_flop12 sg13g2_sdfrbp_2 ;
- u_flop13 sg13g2_sdfrbp_2 ;
- u_flop14 sg13g2_sdfrbp_2 ;
- u_flop15 sg13g2_sdfrbp_2 ;
- u_flop16 sg13g2_sdfrbp_2 ;
- u_flop17 sg13g2_sdfrbp_2 ;
- u_flop18 sg13g2_sdfrbp_2 ;
- u_flop19 sg13g2_sdfrbp_2 ;
- u_flop20 sg13g2_sdfrbp_2 ;
- u_flop21 sg13g2_sdfrbp_2 ;
- u_flop22 sg13g2_sdfrbp_2 ;
- u_flop23 sg13g2_sdfrbp_2 ;
- u_flop24 sg13g2_sdfrbp_2 ;
- u_flop25 sg13g2_sdfrbp_2 ;
- u_flop26 sg13g2_sdfrbp_2 ;
- u_flop27 sg13g2_sdfrbp_2 ;
- u_flop28 sg13g2_sdfrbp_2 ;
- u_flop29 sg13g2_sdfrbp_2 ;
- u_flop30 sg13g2_sdfrbp_2 ;
- u_flop31 sg13g2_sdfrbp_2 ;
- u_flop32 sg13g2_sdfrbp_2 ;
- u_flop33 sg13g2_sdfrbp_2 ;
- u_flop34 sg13g2_sdfrbp_2 ;
- u_flop35 sg13g2_sdfrbp_2 ;
- u_flop36 sg13g2_sdfrbp_2 ;
- u_flop37 sg13g2_sdfrbp_2 ;
- u_flop38 sg13g2_sdfrbp_2 ;
- u_flop39 sg13g2_sdfrbp_2 ;
- u_flop40 sg13g2_sdfrbp_2 ;
- u_flop41 sg13g2_sdfrbp_2 ;
- u_flop42 sg13g2_sdfrbp_2 ;
- u_flop43 sg13g2_sdfrbp_2 ;
- u_flop44 sg13g2_sdfrbp_2 ;
- u_flop45 sg13g2_sdfrbp_2 ;
- u_flop46 sg13g2_sdfrbp_2 ;
- u_flop47 sg13g2_sdfrbp_2 ;
- u_flop48 sg13g2_sdfrbp_2 ;
- u_flop49 sg13g2_sdfrbp_2 ;
- u_flop50 sg13g2_sdfrbp_2 ;
- u_flop51 sg13g2_sdfrbp_2 ;
- u_flop52 sg13g2_sdfrbp_2 ;
- u_flop53 sg13g2_sdfrbp_2 ;
- u_flop54 sg13g2_sdfrbp_2 ;
- u_flop55 sg13g2_sdfrbp_2 ;
- u_flop56 sg13g2_sdfrbp_2 ;
- u_flop57 sg13g2_sdfrbp_2 ;
- u_flop58 sg13g2_sdfrbp_2 ;
- u_flop59 sg13g2_sdfrbp_2 ;
- u_flop60 sg13g2_sdfrbp_2 ;
- u_flop61 sg13g2_sdfrbp_2 ;
- u_flop62 sg13g2_sdfrbp_2 ;
- u_flop63 sg13g2_sdfrbp_2 ;
- u_flop64 sg13g2_sdfrbp_2 ;
- u_flop65 sg13g2_sdfrbp_2 ;
- u_flop66 sg13g2_sdfrbp_2 ;
- u_flop67 sg13g2_sdfrbp_2 ;
- u_flop68 sg13g2_sdfrbp_2 ;
- u_flop69 sg13g2_sdfrbp_2 ;
- u_flop70 sg13g2_sdfrbp_2 ;
- u_flop71 sg13g2_sdfrbp_2 ;
END COMPONENTS
END DESIGN
