# ------------------------------------------------------------------------------
# lane.lef  Small lane abstract with one pin of each kind
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiadc_lane
  FOREIGN tiadc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.988 0 1.012 0.288 ;
    END
  END adc_data[0]
  PIN clk_hi
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  2.988 0 3.012 0.288 ;
    END
  END clk_hi
  PIN rate_lo
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.988 19.712 1.012 20 ;
    END
  END rate_lo
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 19.712 3.012 20 ;
    END
  END out_data[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 19.712 5.012 20 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 10 10 10.288 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 20 ;
    LAYER M5 ;
     RECT  0 0 10 20 ;
  END
END tiadc_lane

END LIBRARY
