# ----------------------------------------------------------------
# top_wide_channel.def : four slices with a 45 um channel
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5320600 1030000 ) ;
COMPONENTS 4 ;
- u_slice0 imw_slice + FIXED ( 25000 0 ) N ;
- u_slice1 imw_slice + FIXED ( 1195120 0 ) N ;
- u_slice2 imw_slice + FIXED ( 2985240 0 ) FN ;
- u_slice3 imw_slice + FIXED ( 4140360 0 ) FN ;
END COMPONENTS
END DESIGN
