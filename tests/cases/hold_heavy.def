# ----------------------------------------------------------------
# hold_heavy.def : 28 standard cells, six of them hold cells
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 37800 ) ;
COMPONENTS 31 ;
- u_logic0 sg13g2_nand2_1 ;
- u_logic1 sg13g2_nand2_1 ;
- u_logic2 sg13g2_nand2_1 ;
- u_logic3 sg13g2_nand2_1 ;
- u_logic4 sg13g2_nand2_1 ;
- u_logic5 sg13g2_nand2_1 ;
- u_logic6 sg13g2_nand2_1 ;
- u_logic7 sg13g2_nand2_1 ;
- u_logic8 sg13g2_nand2_1 ;
- u_logic9 sg13g2_nand2_1 ;
- u_logic10 sg13g2_nand2_1 ;
- u_logic11 sg13g2_nand2_1 ;
- u_logic12 sg13g2_nand2_1 ;
- u_logic13 sg13g2_nand2_1 ;
- u_logic14 sg13g2_nand2_1 ;
- u_logic15 sg13g2_nand2_1 ;
- u_flop0 sg13g2_sdfrbpq_1 ;
- u_flop1 sg13g2_sdfrbpq_1 ;
- u_flop2 sg13g2_sdfrbpq_1 ;
- u_flop3 sg13g2_sdfrbpq_1 ;
- u_flop4 sg13g2_sdfrbpq_1 ;
- u_flop5 sg13g2_sdfrbpq_1 ;
- hold1 sg13g2_dlygate4sd3_1 ;
- hold2 sg13g2_dlygate4sd3_1 ;
- hold3 sg13g2_dlygate4sd3_1 ;
- hold4 sg13g2_dlygate4sd3_1 ;
- hold5 sg13g2_dlygate4sd3_1 ;
- hold6 sg13g2_dlygate4sd3_1 ;
- FILLER_0 sg13g2_fill_8 ;
- FILLER_1 sg13g2_fill_8 ;
- DECAP_0 sg13g2_decap_8 ;
END COMPONENTS
END DESIGN
