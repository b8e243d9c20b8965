# =============================================================================
# cells_slvt_heavy.def : bank layout with 4 SLVT cells in 9
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 10 ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast_1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- fast_2 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- fast_3 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- normal_0 INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
- normal_1 INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
- normal_2 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- normal_3 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
- normal_4 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 4860 0 ) N ;
END COMPONENTS
END DESIGN
