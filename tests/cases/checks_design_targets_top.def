VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tss_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 220000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 4074 BY 1 STEP 54 0 ;
ROW ROW_813 asap7sc7p5t 0 219510 FS DO 4074 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_inverter INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- u_nand NAND2xp33_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
