VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tss_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40500 40500 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 750 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 750 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
- hold3 BUFx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
- u_inverter INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- u_nand NAND2xp33_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
