# ============================================================================
# bad.def : an instance of a master that no rule knows
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN count_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 3 ;
    - ff_data DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - mystery0 MYSTERYx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS

NETS 2 ;
    - ff_data_qn ( ff_data QN ) ( mystery0 A ) ;
    - net10 ( mystery0 Y ) ( _10_ A ) ;
END NETS

END DESIGN
