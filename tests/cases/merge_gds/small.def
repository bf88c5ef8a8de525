VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 3 ;
- inverter_low INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- inverter_super INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- memory fakeram_256x64 + FIXED ( 10000 2000 ) N ;
END COMPONENTS
END DESIGN
