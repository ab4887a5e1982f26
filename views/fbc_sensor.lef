# written by the project from the sensor figures of the requirements
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fbc_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fbc_sensor 0 0 ;
  SIZE 24.000 BY 18.000 ;
  SYMMETRY X Y ;
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 3.008 0.000 3.040 0.256 ;
    END
  END enable
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 4.288 0.000 4.320 0.256 ;
    END
  END start
  PIN channel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 5.568 0.000 5.600 0.256 ;
    END
  END channel
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 6.848 0.000 6.880 0.256 ;
    END
  END clk
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.128 0.000 8.160 0.256 ;
    END
  END done
  PIN value[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.408 0.000 9.440 0.256 ;
    END
  END value[0]
  PIN value[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.688 0.000 10.720 0.256 ;
    END
  END value[1]
  PIN value[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.968 0.000 12.000 0.256 ;
    END
  END value[2]
  PIN value[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 13.248 0.000 13.280 0.256 ;
    END
  END value[3]
  PIN value[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 14.528 0.000 14.560 0.256 ;
    END
  END value[4]
  PIN value[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.808 0.000 15.840 0.256 ;
    END
  END value[5]
  PIN value[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 17.088 0.000 17.120 0.256 ;
    END
  END value[6]
  PIN value[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 18.368 0.000 18.400 0.256 ;
    END
  END value[7]
  PIN value[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 19.648 0.000 19.680 0.256 ;
    END
  END value[8]
  PIN value[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 20.928 0.000 20.960 0.256 ;
    END
  END value[9]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 3.728 23.500 4.272 ;
        RECT 0.500 7.728 23.500 8.272 ;
        RECT 0.500 11.728 23.500 12.272 ;
        RECT 0.500 15.728 23.500 16.272 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 1.728 23.500 2.272 ;
        RECT 0.500 5.728 23.500 6.272 ;
        RECT 0.500 9.728 23.500 10.272 ;
        RECT 0.500 13.728 23.500 14.272 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 18.000 ;
  END
END fbc_sensor

END LIBRARY
