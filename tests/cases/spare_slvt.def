VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- spare_0_0_NAND2xp5 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
- spare_0_1_INVx1 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- u_logic.gate1 NAND2xp33_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- u_logic.gate2 INVx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
