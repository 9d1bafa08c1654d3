VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_place ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 90000 ) ;
COMPONENTS 6 ;
  - bank_0 fakeram_256x128 + PLACED ( 2160 2160 ) FN ;
  - state_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
  - state_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 21600 2430 ) FS ;
  - state_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 22680 2700 ) N ;
  - state_reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 2970 ) FS ;
  - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 25000 2160 ) N ;
END COMPONENTS
END DESIGN
