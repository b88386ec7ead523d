# twelve inverters, eight of them SLVT, in a 4:1 core at 11% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdnp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) FS ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) FS ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 2000 270 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 0 540 ) FS ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 1000 540 ) FS ;
    - cell_8 INVx1_ASAP7_75t_R + PLACED ( 2000 540 ) FS ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - cell_10 INVx1_ASAP7_75t_R + PLACED ( 1000 810 ) N ;
    - cell_11 INVx1_ASAP7_75t_R + PLACED ( 2000 810 ) N ;
END COMPONENTS
END DESIGN
