# Hand-made bump pins for the bad case of the bump comparison: five bumps of the quadrant's array,
# each landed on two M9 straps under its 16 um pad, in the PINS syntax of the routed DEF.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135000 90000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -2820 -8000 ) ( -2020 8000 )
        + LAYER M9 ( 4380 -8000 ) ( 5180 8000 )
        + FIXED ( 22500 22500 ) N
      + PORT
        + LAYER M9 ( -2820 -8000 ) ( -2020 8000 )
        + LAYER M9 ( 4380 -8000 ) ( 5180 8000 )
        + FIXED ( 112500 22500 ) N
      + PORT
        + LAYER M9 ( -4620 -8000 ) ( -3820 8000 )
        + LAYER M9 ( 2580 -8000 ) ( 3380 8000 )
        + FIXED ( 67500 67500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1020 -8000 ) ( -220 8000 )
        + LAYER M9 ( 6180 -8000 ) ( 6980 8000 )
        + FIXED ( 67500 22500 ) N
      + PORT
        + LAYER M9 ( -6420 -8000 ) ( -5620 8000 )
        + LAYER M9 ( 780 -8000 ) ( 1580 8000 )
        + FIXED ( 22500 67500 ) N ;
    - host_rd_ready + NET host_rd_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40284 42 ) N ;
END PINS
END DESIGN
