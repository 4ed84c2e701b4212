# ------------------------------------------------------------------------------
# lane.lef  Small lane abstract with one bit of each converter bus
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
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 0 2.012 0.288 ;
    END
  END adc_data[1]
  PIN clk_hi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 0 4.012 0.288 ;
    END
  END clk_hi
  PIN clk_lo
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 0 5.012 0.288 ;
    END
  END clk_lo
  PIN adc_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.988 0 7.012 0.288 ;
    END
  END adc_index[0]
  PIN adc_trim[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.988 0 8.012 0.288 ;
    END
  END adc_trim[0]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 19.712 5.012 20 ;
    END
  END out_valid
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
