# ============================================================================
# pin_map_inside.def
# Two-pin die with one pin off every edge
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hda_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 355320 318060 ) ;
PINS 2 ;
    - rq_tready + NET rq_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 355128 152172 ) N ;
    - rq_tvalid + NET rq_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 354936 152076 ) N ;
END PINS
END DESIGN
