# =============================================================================
# cells_bank_small.def : bank layout of 8 placed cells
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 9 ;
- cell_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_1 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- cell_2 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- cell_3 INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
- cell_4 INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
- cell_5 INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
- cell_6 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- cell_7 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 4860 0 ) N ;
END COMPONENTS
END DESIGN
