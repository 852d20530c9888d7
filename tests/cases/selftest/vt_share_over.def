VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_over ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - gate_0 ICGx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1512 270 ) FS ;
    - adder_0 FAx1_ASAP7_75t_SL + PLACED ( 2160 270 ) FS ;
    - adder_1 FAx1_ASAP7_75t_SL + PLACED ( 3240 270 ) FS ;
    - memory_0 fakeram_256x64 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
