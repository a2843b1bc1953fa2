VERSION 5.8 ;
DESIGN vaf ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - regular_inverter INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - regular_register SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - fill_cell FILLER_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
