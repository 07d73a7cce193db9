# ============================================================================
# tdsensor.lef: abstract of the thermal and droop sensor
# ============================================================================
# M4 is open only over each pin and 72 nm above and below it, the spacing
# that M4 asks next to wide metal, so a top wire can reach a pin on the
# pin's own track alone.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdsensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tdsensor 0 0 ;
  SIZE 22.000 BY 16.000 ;
  SYMMETRY X Y ;
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.208 1.000 14.616 ;
    END
  END VDD_SNS
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.864 0.240 12.888 ;
    END
  END trim[5]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.288 0.240 12.312 ;
    END
  END trim[4]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.712 0.240 11.736 ;
    END
  END trim[3]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.136 0.240 11.160 ;
    END
  END trim[2]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.560 0.240 10.584 ;
    END
  END trim[1]
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.984 0.240 10.008 ;
    END
  END trim[0]
  PIN sample_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.408 0.240 9.432 ;
    END
  END sample_req
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.832 0.240 8.856 ;
    END
  END clk
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.256 0.240 8.280 ;
    END
  END code_valid
  PIN droop_alert
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.680 0.240 7.704 ;
    END
  END droop_alert
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.104 0.240 7.128 ;
    END
  END temp_code[7]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.528 0.240 6.552 ;
    END
  END temp_code[6]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.952 0.240 5.976 ;
    END
  END temp_code[5]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.376 0.240 5.400 ;
    END
  END temp_code[4]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.800 0.240 4.824 ;
    END
  END temp_code[3]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.224 0.240 4.248 ;
    END
  END temp_code[2]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.648 0.240 3.672 ;
    END
  END temp_code[1]
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.072 0.240 3.096 ;
    END
  END temp_code[0]
  PIN VSS_SNS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.392 1.000 1.800 ;
    END
  END VSS_SNS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 22.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 22.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 22.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 22.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 22.000 1.320 ;
      RECT 1.000 1.320 22.000 1.872 ;
      RECT 0.000 1.872 22.000 3.000 ;
      RECT 0.240 3.000 22.000 3.168 ;
      RECT 0.000 3.168 22.000 3.576 ;
      RECT 0.240 3.576 22.000 3.744 ;
      RECT 0.000 3.744 22.000 4.152 ;
      RECT 0.240 4.152 22.000 4.320 ;
      RECT 0.000 4.320 22.000 4.728 ;
      RECT 0.240 4.728 22.000 4.896 ;
      RECT 0.000 4.896 22.000 5.304 ;
      RECT 0.240 5.304 22.000 5.472 ;
      RECT 0.000 5.472 22.000 5.880 ;
      RECT 0.240 5.880 22.000 6.048 ;
      RECT 0.000 6.048 22.000 6.456 ;
      RECT 0.240 6.456 22.000 6.624 ;
      RECT 0.000 6.624 22.000 7.032 ;
      RECT 0.240 7.032 22.000 7.200 ;
      RECT 0.000 7.200 22.000 7.608 ;
      RECT 0.240 7.608 22.000 7.776 ;
      RECT 0.000 7.776 22.000 8.184 ;
      RECT 0.240 8.184 22.000 8.352 ;
      RECT 0.000 8.352 22.000 8.760 ;
      RECT 0.240 8.760 22.000 8.928 ;
      RECT 0.000 8.928 22.000 9.336 ;
      RECT 0.240 9.336 22.000 9.504 ;
      RECT 0.000 9.504 22.000 9.912 ;
      RECT 0.240 9.912 22.000 10.080 ;
      RECT 0.000 10.080 22.000 10.488 ;
      RECT 0.240 10.488 22.000 10.656 ;
      RECT 0.000 10.656 22.000 11.064 ;
      RECT 0.240 11.064 22.000 11.232 ;
      RECT 0.000 11.232 22.000 11.640 ;
      RECT 0.240 11.640 22.000 11.808 ;
      RECT 0.000 11.808 22.000 12.216 ;
      RECT 0.240 12.216 22.000 12.384 ;
      RECT 0.000 12.384 22.000 12.792 ;
      RECT 0.240 12.792 22.000 12.960 ;
      RECT 0.000 12.960 22.000 14.136 ;
      RECT 1.000 14.136 22.000 14.688 ;
      RECT 0.000 14.688 22.000 16.000 ;
  END
END tdsensor

END LIBRARY
