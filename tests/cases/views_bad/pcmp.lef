# Abstract of the small bad case: phs_valid has no pin, phs_ready is no port, met2 is obstructed over the
# keep-out and met3 not at all
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pcmp
  CLASS BLOCK ;
  SIZE 116.84 BY 81.6 ;
  PIN adc_a_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 19.85 0.8 20.15 ;
    END
  END adc_a_data[0]
  PIN adc_a_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 24.85 0.8 25.15 ;
    END
  END adc_a_data[1]
  PIN adc_a_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 29.85 0.8 30.15 ;
    END
  END adc_a_clk
  PIN adc_b_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 34.85 0.8 35.15 ;
    END
  END adc_b_data[0]
  PIN adc_b_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 39.85 0.8 40.15 ;
    END
  END adc_b_data[1]
  PIN adc_b_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 44.85 0.8 45.15 ;
    END
  END adc_b_clk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 29.93 80.8 30.07 81.6 ;
    END
  END core_clk
  PIN phs_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 116.04 9.85 116.84 10.15 ;
    END
  END phs_data[0]
  PIN phs_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 116.04 14.85 116.84 15.15 ;
    END
  END phs_data[1]
  PIN phs_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 116.04 19.85 116.84 20.15 ;
    END
  END phs_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 10 0 11.6 1.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 20 0 21.6 1.6 ;
    END
  END VSS
  OBS
    LAYER met1 ;
     RECT 0 0 116.84 29.92 ;
     RECT 0 29.92 66.7 81.6 ;
    LAYER met2 ;
     RECT 0 0 116.84 81.6 ;
    LAYER met4 ;
     RECT 0 0 116.84 29.92 ;
     RECT 0 29.92 66.7 81.6 ;
  END
END pcmp
END LIBRARY
