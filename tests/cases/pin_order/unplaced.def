# Hand-made quadrant pins for the bad case of the pin order tables: three host pins on the south
# edge, three PHY pins on the north edge and a supply pin, with phy_rd_cw[1] left without placement.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -8000 ) ( 400 8000 )
        + FIXED ( 20080 15000 ) N ;
    - host_rd_ready + NET host_rd_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30284 42 ) N ;
    - host_wr_data[0] + NET host_wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10164 42 ) N ;
    - host_wr_data[1] + NET host_wr_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10452 42 ) N ;
    - phy_rd_cw[0] + NET phy_rd_cw[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40164 29958 ) N ;
    - phy_rd_cw[1] + NET phy_rd_cw[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 ) ;
    - phy_wr_cw[0] + NET phy_wr_cw[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20452 29958 ) S ;
END PINS
END DESIGN
