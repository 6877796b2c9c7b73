VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_changes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - bank fakeram7_64x256 + FIXED ( 20000 5000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - gate_0 NAND2x2_ASAP7_75t_R + PLACED ( 6000 1080 ) FS ;
    - gate_1 AO21x1_ASAP7_75t_L + PLACED ( 6324 1080 ) FS ;
    - gate_2 NAND2x1_ASAP7_75t_R + PLACED ( 6648 1080 ) FS ;
    - gate_3 AO21x1_ASAP7_75t_L + PLACED ( 7188 2160 ) N ;
    - gate_4 NAND2x1_ASAP7_75t_R + PLACED ( 7296 1080 ) FS ;
    - gate_5 AO21x1_ASAP7_75t_L + PLACED ( 7620 1080 ) FS ;
    - gate_6 NAND2x1_ASAP7_75t_R + PLACED ( 7944 1080 ) FS ;
    - gate_7 AO21x1_ASAP7_75t_L + PLACED ( 8268 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 12000 2160 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 1080 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9054 1080 ) N ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9108 1080 ) N ;
    - FILLER_1_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9162 1080 ) N ;
    - FILLER_1_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9216 1080 ) N ;
    - FILLER_1_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9270 1080 ) N ;
    - hold_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 2160 ) N ;
END COMPONENTS
END DESIGN
