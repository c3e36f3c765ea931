# written by flow/tss_bank/abstract.tcl (make bank-abstract), copied by make views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tss_bank
  FOREIGN tss_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 70.416 BY 43.74 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.504 0 39.528 0.192 ;
    END
  END clk
  PIN in_core[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.256 0 26.28 0.192 ;
    END
  END in_core[0]
  PIN in_core[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 0 26.472 0.192 ;
    END
  END in_core[1]
  PIN in_core[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.64 0 26.664 0.192 ;
    END
  END in_core[2]
  PIN in_core[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.832 0 26.856 0.192 ;
    END
  END in_core[3]
  PIN in_core[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 0 27.048 0.192 ;
    END
  END in_core[4]
  PIN in_core[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.216 0 27.24 0.192 ;
    END
  END in_core[5]
  PIN in_desc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.408 0 27.432 0.192 ;
    END
  END in_desc[0]
  PIN in_desc[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 0 27.624 0.192 ;
    END
  END in_desc[1]
  PIN in_desc[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.792 0 27.816 0.192 ;
    END
  END in_desc[2]
  PIN in_desc[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.192 ;
    END
  END in_desc[3]
  PIN in_desc[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 0 28.2 0.192 ;
    END
  END in_desc[4]
  PIN in_desc[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.368 0 28.392 0.192 ;
    END
  END in_desc[5]
  PIN in_desc[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.56 0 28.584 0.192 ;
    END
  END in_desc[6]
  PIN in_desc[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 0 28.776 0.192 ;
    END
  END in_desc[7]
  PIN in_desc[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.944 0 28.968 0.192 ;
    END
  END in_desc[8]
  PIN in_flag
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.136 0 29.16 0.192 ;
    END
  END in_flag
  PIN in_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.328 0 29.352 0.192 ;
    END
  END in_id[0]
  PIN in_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 0 29.544 0.192 ;
    END
  END in_id[1]
  PIN in_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 0 29.736 0.192 ;
    END
  END in_id[2]
  PIN in_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 0 29.928 0.192 ;
    END
  END in_id[3]
  PIN in_id[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.096 0 30.12 0.192 ;
    END
  END in_id[4]
  PIN in_id[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 0 30.312 0.192 ;
    END
  END in_id[5]
  PIN in_inject
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 0 30.504 0.192 ;
    END
  END in_inject
  PIN in_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 0 30.696 0.192 ;
    END
  END in_op[0]
  PIN in_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.864 0 30.888 0.192 ;
    END
  END in_op[1]
  PIN in_set[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 0 31.08 0.192 ;
    END
  END in_set[0]
  PIN in_set[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.248 0 31.272 0.192 ;
    END
  END in_set[1]
  PIN in_set[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.44 0 31.464 0.192 ;
    END
  END in_set[2]
  PIN in_set[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.632 0 31.656 0.192 ;
    END
  END in_set[3]
  PIN in_set[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 0 31.848 0.192 ;
    END
  END in_set[4]
  PIN in_set[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.016 0 32.04 0.192 ;
    END
  END in_set[5]
  PIN in_set[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.208 0 32.232 0.192 ;
    END
  END in_set[6]
  PIN in_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 0 32.424 0.192 ;
    END
  END in_tag[0]
  PIN in_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 0 32.616 0.192 ;
    END
  END in_tag[10]
  PIN in_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 0 32.808 0.192 ;
    END
  END in_tag[11]
  PIN in_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 0 33 0.192 ;
    END
  END in_tag[12]
  PIN in_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.168 0 33.192 0.192 ;
    END
  END in_tag[13]
  PIN in_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 0 33.384 0.192 ;
    END
  END in_tag[14]
  PIN in_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.552 0 33.576 0.192 ;
    END
  END in_tag[15]
  PIN in_tag[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.744 0 33.768 0.192 ;
    END
  END in_tag[16]
  PIN in_tag[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 0 33.96 0.192 ;
    END
  END in_tag[17]
  PIN in_tag[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.128 0 34.152 0.192 ;
    END
  END in_tag[18]
  PIN in_tag[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.32 0 34.344 0.192 ;
    END
  END in_tag[19]
  PIN in_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.512 0 34.536 0.192 ;
    END
  END in_tag[1]
  PIN in_tag[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 0 34.728 0.192 ;
    END
  END in_tag[20]
  PIN in_tag[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.896 0 34.92 0.192 ;
    END
  END in_tag[21]
  PIN in_tag[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.088 0 35.112 0.192 ;
    END
  END in_tag[22]
  PIN in_tag[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.28 0 35.304 0.192 ;
    END
  END in_tag[23]
  PIN in_tag[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.472 0 35.496 0.192 ;
    END
  END in_tag[24]
  PIN in_tag[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.664 0 35.688 0.192 ;
    END
  END in_tag[25]
  PIN in_tag[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.856 0 35.88 0.192 ;
    END
  END in_tag[26]
  PIN in_tag[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.048 0 36.072 0.192 ;
    END
  END in_tag[27]
  PIN in_tag[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.24 0 36.264 0.192 ;
    END
  END in_tag[28]
  PIN in_tag[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 0 36.456 0.192 ;
    END
  END in_tag[29]
  PIN in_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.624 0 36.648 0.192 ;
    END
  END in_tag[2]
  PIN in_tag[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.816 0 36.84 0.192 ;
    END
  END in_tag[30]
  PIN in_tag[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 0 37.032 0.192 ;
    END
  END in_tag[31]
  PIN in_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.2 0 37.224 0.192 ;
    END
  END in_tag[3]
  PIN in_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 0 37.416 0.192 ;
    END
  END in_tag[4]
  PIN in_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 0 37.608 0.192 ;
    END
  END in_tag[5]
  PIN in_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 0 37.8 0.192 ;
    END
  END in_tag[6]
  PIN in_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.968 0 37.992 0.192 ;
    END
  END in_tag[7]
  PIN in_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.16 0 38.184 0.192 ;
    END
  END in_tag[8]
  PIN in_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.352 0 38.376 0.192 ;
    END
  END in_tag[9]
  PIN in_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.544 0 38.568 0.192 ;
    END
  END in_type
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.736 0 38.76 0.192 ;
    END
  END in_valid
  PIN out_desc[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 0 39.72 0.192 ;
    END
  END out_desc[0]
  PIN out_desc[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 0 39.912 0.192 ;
    END
  END out_desc[1]
  PIN out_desc[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.08 0 40.104 0.192 ;
    END
  END out_desc[2]
  PIN out_desc[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.272 0 40.296 0.192 ;
    END
  END out_desc[3]
  PIN out_desc[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.464 0 40.488 0.192 ;
    END
  END out_desc[4]
  PIN out_desc[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.656 0 40.68 0.192 ;
    END
  END out_desc[5]
  PIN out_desc[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 0 40.872 0.192 ;
    END
  END out_desc[6]
  PIN out_desc[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 0 41.064 0.192 ;
    END
  END out_desc[7]
  PIN out_desc[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 0 41.256 0.192 ;
    END
  END out_desc[8]
  PIN out_flag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 0 41.448 0.192 ;
    END
  END out_flag
  PIN out_id[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.616 0 41.64 0.192 ;
    END
  END out_id[0]
  PIN out_id[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 0 41.832 0.192 ;
    END
  END out_id[1]
  PIN out_id[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42 0 42.024 0.192 ;
    END
  END out_id[2]
  PIN out_id[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.192 ;
    END
  END out_id[3]
  PIN out_id[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 0 42.408 0.192 ;
    END
  END out_id[4]
  PIN out_id[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.576 0 42.6 0.192 ;
    END
  END out_id[5]
  PIN out_status[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.768 0 42.792 0.192 ;
    END
  END out_status[0]
  PIN out_status[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 0 42.984 0.192 ;
    END
  END out_status[1]
  PIN out_status[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 0 43.176 0.192 ;
    END
  END out_status[2]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 0 43.368 0.192 ;
    END
  END out_valid
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.928 0 38.952 0.192 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 0 39.144 0.192 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.312 0 39.336 0.192 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.192 ;
    END
  END scan_out
  PIN stat_full
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.192 ;
    END
  END stat_full
  PIN stat_parity
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.192 ;
    END
  END stat_parity
  PIN stat_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.112 0 44.136 0.192 ;
    END
  END stat_ready
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  70.384 38.709 70.416 38.997 ;
        RECT  0 38.709 0.032 38.997 ;
        RECT  0 38.709 70.416 38.997 ;
        RECT  70.384 33.309 70.416 33.597 ;
        RECT  0 33.309 0.032 33.597 ;
        RECT  0 33.309 70.416 33.597 ;
        RECT  70.384 27.909 70.416 28.197 ;
        RECT  0 27.909 0.032 28.197 ;
        RECT  0 27.909 70.416 28.197 ;
        RECT  70.384 22.509 70.416 22.797 ;
        RECT  0 22.509 0.032 22.797 ;
        RECT  0 22.509 70.416 22.797 ;
        RECT  70.384 17.109 70.416 17.397 ;
        RECT  0 17.109 0.032 17.397 ;
        RECT  0 17.109 70.416 17.397 ;
        RECT  70.384 11.709 70.416 11.997 ;
        RECT  0 11.709 0.032 11.997 ;
        RECT  0 11.709 70.416 11.997 ;
        RECT  70.384 6.309 70.416 6.597 ;
        RECT  0 6.309 0.032 6.597 ;
        RECT  0 6.309 70.416 6.597 ;
        RECT  70.384 0.909 70.416 1.197 ;
        RECT  0 0.909 0.032 1.197 ;
        RECT  0 0.909 70.416 1.197 ;
      LAYER M2 ;
        RECT  70.398 43.191 70.416 43.209 ;
        RECT  70.398 42.651 70.416 42.669 ;
        RECT  70.398 42.111 70.416 42.129 ;
        RECT  70.398 41.571 70.416 41.589 ;
        RECT  70.398 41.031 70.416 41.049 ;
        RECT  70.398 40.491 70.416 40.509 ;
        RECT  70.398 39.951 70.416 39.969 ;
        RECT  70.398 39.411 70.416 39.429 ;
        RECT  70.398 38.871 70.416 38.889 ;
        RECT  70.398 38.331 70.416 38.349 ;
        RECT  70.398 37.791 70.416 37.809 ;
        RECT  70.398 37.251 70.416 37.269 ;
        RECT  70.398 36.711 70.416 36.729 ;
        RECT  70.398 36.171 70.416 36.189 ;
        RECT  70.398 35.631 70.416 35.649 ;
        RECT  70.398 35.091 70.416 35.109 ;
        RECT  70.398 34.551 70.416 34.569 ;
        RECT  70.398 34.011 70.416 34.029 ;
        RECT  70.398 33.471 70.416 33.489 ;
        RECT  70.398 32.931 70.416 32.949 ;
        RECT  70.398 32.391 70.416 32.409 ;
        RECT  70.398 31.851 70.416 31.869 ;
        RECT  70.398 31.311 70.416 31.329 ;
        RECT  70.398 30.771 70.416 30.789 ;
        RECT  70.398 30.231 70.416 30.249 ;
        RECT  70.398 29.691 70.416 29.709 ;
        RECT  70.398 29.151 70.416 29.169 ;
        RECT  70.398 28.611 70.416 28.629 ;
        RECT  70.398 28.071 70.416 28.089 ;
        RECT  70.398 27.531 70.416 27.549 ;
        RECT  70.398 26.991 70.416 27.009 ;
        RECT  70.398 26.451 70.416 26.469 ;
        RECT  70.398 25.911 70.416 25.929 ;
        RECT  70.398 25.371 70.416 25.389 ;
        RECT  70.398 24.831 70.416 24.849 ;
        RECT  70.398 24.291 70.416 24.309 ;
        RECT  70.398 23.751 70.416 23.769 ;
        RECT  70.398 23.211 70.416 23.229 ;
        RECT  70.398 22.671 70.416 22.689 ;
        RECT  70.398 22.131 70.416 22.149 ;
        RECT  70.398 21.591 70.416 21.609 ;
        RECT  70.398 21.051 70.416 21.069 ;
        RECT  70.398 20.511 70.416 20.529 ;
        RECT  70.398 19.971 70.416 19.989 ;
        RECT  70.398 19.431 70.416 19.449 ;
        RECT  70.398 18.891 70.416 18.909 ;
        RECT  70.398 18.351 70.416 18.369 ;
        RECT  70.398 17.811 70.416 17.829 ;
        RECT  70.398 17.271 70.416 17.289 ;
        RECT  70.398 16.731 70.416 16.749 ;
        RECT  70.398 16.191 70.416 16.209 ;
        RECT  70.398 15.651 70.416 15.669 ;
        RECT  70.398 15.111 70.416 15.129 ;
        RECT  70.398 14.571 70.416 14.589 ;
        RECT  70.398 14.031 70.416 14.049 ;
        RECT  70.398 13.491 70.416 13.509 ;
        RECT  70.398 12.951 70.416 12.969 ;
        RECT  70.398 12.411 70.416 12.429 ;
        RECT  70.398 11.871 70.416 11.889 ;
        RECT  70.398 11.331 70.416 11.349 ;
        RECT  70.398 10.791 70.416 10.809 ;
        RECT  70.398 10.251 70.416 10.269 ;
        RECT  70.398 9.711 70.416 9.729 ;
        RECT  70.398 9.171 70.416 9.189 ;
        RECT  70.398 8.631 70.416 8.649 ;
        RECT  0 43.191 0.018 43.209 ;
        RECT  0 42.651 0.018 42.669 ;
        RECT  0 42.111 0.018 42.129 ;
        RECT  0 41.571 0.018 41.589 ;
        RECT  0 41.031 0.018 41.049 ;
        RECT  0 40.491 0.018 40.509 ;
        RECT  0 39.951 0.018 39.969 ;
        RECT  0 39.411 0.018 39.429 ;
        RECT  0 38.871 0.018 38.889 ;
        RECT  0 38.331 0.018 38.349 ;
        RECT  0 37.791 0.018 37.809 ;
        RECT  0 37.251 0.018 37.269 ;
        RECT  0 36.711 0.018 36.729 ;
        RECT  0 36.171 0.018 36.189 ;
        RECT  0 35.631 0.018 35.649 ;
        RECT  0 35.091 0.018 35.109 ;
        RECT  0 34.551 0.018 34.569 ;
        RECT  0 34.011 0.018 34.029 ;
        RECT  0 33.471 0.018 33.489 ;
        RECT  0 32.931 0.018 32.949 ;
        RECT  0 32.391 0.018 32.409 ;
        RECT  0 31.851 0.018 31.869 ;
        RECT  0 31.311 0.018 31.329 ;
        RECT  0 30.771 0.018 30.789 ;
        RECT  0 30.231 0.018 30.249 ;
        RECT  0 29.691 0.018 29.709 ;
        RECT  0 29.151 0.018 29.169 ;
        RECT  0 28.611 0.018 28.629 ;
        RECT  0 28.071 0.018 28.089 ;
        RECT  0 27.531 0.018 27.549 ;
        RECT  0 26.991 0.018 27.009 ;
        RECT  0 26.451 0.018 26.469 ;
        RECT  0 25.911 0.018 25.929 ;
        RECT  0 25.371 0.018 25.389 ;
        RECT  0 24.831 0.018 24.849 ;
        RECT  0 24.291 0.018 24.309 ;
        RECT  0 23.751 0.018 23.769 ;
        RECT  0 23.211 0.018 23.229 ;
        RECT  0 22.671 0.018 22.689 ;
        RECT  0 22.131 0.018 22.149 ;
        RECT  0 21.591 0.018 21.609 ;
        RECT  0 21.051 0.018 21.069 ;
        RECT  0 20.511 0.018 20.529 ;
        RECT  0 19.971 0.018 19.989 ;
        RECT  0 19.431 0.018 19.449 ;
        RECT  0 18.891 0.018 18.909 ;
        RECT  0 18.351 0.018 18.369 ;
        RECT  0 17.811 0.018 17.829 ;
        RECT  0 17.271 0.018 17.289 ;
        RECT  0 16.731 0.018 16.749 ;
        RECT  0 16.191 0.018 16.209 ;
        RECT  0 15.651 0.018 15.669 ;
        RECT  0 15.111 0.018 15.129 ;
        RECT  0 14.571 0.018 14.589 ;
        RECT  0 14.031 0.018 14.049 ;
        RECT  0 13.491 0.018 13.509 ;
        RECT  0 12.951 0.018 12.969 ;
        RECT  0 12.411 0.018 12.429 ;
        RECT  0 11.871 0.018 11.889 ;
        RECT  0 11.331 0.018 11.349 ;
        RECT  0 10.791 0.018 10.809 ;
        RECT  0 10.251 0.018 10.269 ;
        RECT  0 9.711 0.018 9.729 ;
        RECT  0 9.171 0.018 9.189 ;
        RECT  0 8.631 0.018 8.649 ;
        RECT  70.398 8.091 70.416 8.109 ;
        RECT  0 8.091 0.018 8.109 ;
        RECT  70.398 7.551 70.416 7.569 ;
        RECT  0 7.551 0.018 7.569 ;
        RECT  70.398 7.011 70.416 7.029 ;
        RECT  0 7.011 0.018 7.029 ;
        RECT  70.398 6.471 70.416 6.489 ;
        RECT  0 6.471 0.018 6.489 ;
        RECT  70.398 5.931 70.416 5.949 ;
        RECT  0 5.931 0.018 5.949 ;
        RECT  70.398 5.391 70.416 5.409 ;
        RECT  0 5.391 0.018 5.409 ;
        RECT  70.398 4.851 70.416 4.869 ;
        RECT  0 4.851 0.018 4.869 ;
        RECT  70.398 4.311 70.416 4.329 ;
        RECT  0 4.311 0.018 4.329 ;
        RECT  70.398 3.771 70.416 3.789 ;
        RECT  0 3.771 0.018 3.789 ;
        RECT  70.398 3.231 70.416 3.249 ;
        RECT  0 3.231 0.018 3.249 ;
        RECT  70.398 2.691 70.416 2.709 ;
        RECT  0 2.691 0.018 2.709 ;
        RECT  70.398 2.151 70.416 2.169 ;
        RECT  0 2.151 0.018 2.169 ;
        RECT  70.398 1.611 70.416 1.629 ;
        RECT  0 1.611 0.018 1.629 ;
        RECT  70.398 1.071 70.416 1.089 ;
        RECT  0 1.071 0.018 1.089 ;
        RECT  70.398 0.531 70.416 0.549 ;
        RECT  0 0.531 0.018 0.549 ;
      LAYER M1 ;
        RECT  70.398 43.191 70.416 43.209 ;
        RECT  70.398 42.651 70.416 42.669 ;
        RECT  70.398 42.111 70.416 42.129 ;
        RECT  70.398 41.571 70.416 41.589 ;
        RECT  70.398 41.031 70.416 41.049 ;
        RECT  70.398 40.491 70.416 40.509 ;
        RECT  70.398 39.951 70.416 39.969 ;
        RECT  70.398 39.411 70.416 39.429 ;
        RECT  70.398 38.871 70.416 38.889 ;
        RECT  70.398 38.331 70.416 38.349 ;
        RECT  70.398 37.791 70.416 37.809 ;
        RECT  70.398 37.251 70.416 37.269 ;
        RECT  70.398 36.711 70.416 36.729 ;
        RECT  70.398 36.171 70.416 36.189 ;
        RECT  70.398 35.631 70.416 35.649 ;
        RECT  70.398 35.091 70.416 35.109 ;
        RECT  70.398 34.551 70.416 34.569 ;
        RECT  70.398 34.011 70.416 34.029 ;
        RECT  70.398 33.471 70.416 33.489 ;
        RECT  70.398 32.931 70.416 32.949 ;
        RECT  70.398 32.391 70.416 32.409 ;
        RECT  70.398 31.851 70.416 31.869 ;
        RECT  70.398 31.311 70.416 31.329 ;
        RECT  70.398 30.771 70.416 30.789 ;
        RECT  70.398 30.231 70.416 30.249 ;
        RECT  70.398 29.691 70.416 29.709 ;
        RECT  70.398 29.151 70.416 29.169 ;
        RECT  70.398 28.611 70.416 28.629 ;
        RECT  70.398 28.071 70.416 28.089 ;
        RECT  70.398 27.531 70.416 27.549 ;
        RECT  70.398 26.991 70.416 27.009 ;
        RECT  70.398 26.451 70.416 26.469 ;
        RECT  70.398 25.911 70.416 25.929 ;
        RECT  70.398 25.371 70.416 25.389 ;
        RECT  70.398 24.831 70.416 24.849 ;
        RECT  70.398 24.291 70.416 24.309 ;
        RECT  70.398 23.751 70.416 23.769 ;
        RECT  70.398 23.211 70.416 23.229 ;
        RECT  70.398 22.671 70.416 22.689 ;
        RECT  70.398 22.131 70.416 22.149 ;
        RECT  70.398 21.591 70.416 21.609 ;
        RECT  70.398 21.051 70.416 21.069 ;
        RECT  70.398 20.511 70.416 20.529 ;
        RECT  70.398 19.971 70.416 19.989 ;
        RECT  70.398 19.431 70.416 19.449 ;
        RECT  70.398 18.891 70.416 18.909 ;
        RECT  70.398 18.351 70.416 18.369 ;
        RECT  70.398 17.811 70.416 17.829 ;
        RECT  70.398 17.271 70.416 17.289 ;
        RECT  70.398 16.731 70.416 16.749 ;
        RECT  70.398 16.191 70.416 16.209 ;
        RECT  70.398 15.651 70.416 15.669 ;
        RECT  70.398 15.111 70.416 15.129 ;
        RECT  70.398 14.571 70.416 14.589 ;
        RECT  70.398 14.031 70.416 14.049 ;
        RECT  70.398 13.491 70.416 13.509 ;
        RECT  70.398 12.951 70.416 12.969 ;
        RECT  70.398 12.411 70.416 12.429 ;
        RECT  70.398 11.871 70.416 11.889 ;
        RECT  70.398 11.331 70.416 11.349 ;
        RECT  70.398 10.791 70.416 10.809 ;
        RECT  70.398 10.251 70.416 10.269 ;
        RECT  70.398 9.711 70.416 9.729 ;
        RECT  70.398 9.171 70.416 9.189 ;
        RECT  70.398 8.631 70.416 8.649 ;
        RECT  0 43.191 0.018 43.209 ;
        RECT  0 42.651 0.018 42.669 ;
        RECT  0 42.111 0.018 42.129 ;
        RECT  0 41.571 0.018 41.589 ;
        RECT  0 41.031 0.018 41.049 ;
        RECT  0 40.491 0.018 40.509 ;
        RECT  0 39.951 0.018 39.969 ;
        RECT  0 39.411 0.018 39.429 ;
        RECT  0 38.871 0.018 38.889 ;
        RECT  0 38.331 0.018 38.349 ;
        RECT  0 37.791 0.018 37.809 ;
        RECT  0 37.251 0.018 37.269 ;
        RECT  0 36.711 0.018 36.729 ;
        RECT  0 36.171 0.018 36.189 ;
        RECT  0 35.631 0.018 35.649 ;
        RECT  0 35.091 0.018 35.109 ;
        RECT  0 34.551 0.018 34.569 ;
        RECT  0 34.011 0.018 34.029 ;
        RECT  0 33.471 0.018 33.489 ;
        RECT  0 32.931 0.018 32.949 ;
        RECT  0 32.391 0.018 32.409 ;
        RECT  0 31.851 0.018 31.869 ;
        RECT  0 31.311 0.018 31.329 ;
        RECT  0 30.771 0.018 30.789 ;
        RECT  0 30.231 0.018 30.249 ;
        RECT  0 29.691 0.018 29.709 ;
        RECT  0 29.151 0.018 29.169 ;
        RECT  0 28.611 0.018 28.629 ;
        RECT  0 28.071 0.018 28.089 ;
        RECT  0 27.531 0.018 27.549 ;
        RECT  0 26.991 0.018 27.009 ;
        RECT  0 26.451 0.018 26.469 ;
        RECT  0 25.911 0.018 25.929 ;
        RECT  0 25.371 0.018 25.389 ;
        RECT  0 24.831 0.018 24.849 ;
        RECT  0 24.291 0.018 24.309 ;
        RECT  0 23.751 0.018 23.769 ;
        RECT  0 23.211 0.018 23.229 ;
        RECT  0 22.671 0.018 22.689 ;
        RECT  0 22.131 0.018 22.149 ;
        RECT  0 21.591 0.018 21.609 ;
        RECT  0 21.051 0.018 21.069 ;
        RECT  0 20.511 0.018 20.529 ;
        RECT  0 19.971 0.018 19.989 ;
        RECT  0 19.431 0.018 19.449 ;
        RECT  0 18.891 0.018 18.909 ;
        RECT  0 18.351 0.018 18.369 ;
        RECT  0 17.811 0.018 17.829 ;
        RECT  0 17.271 0.018 17.289 ;
        RECT  0 16.731 0.018 16.749 ;
        RECT  0 16.191 0.018 16.209 ;
        RECT  0 15.651 0.018 15.669 ;
        RECT  0 15.111 0.018 15.129 ;
        RECT  0 14.571 0.018 14.589 ;
        RECT  0 14.031 0.018 14.049 ;
        RECT  0 13.491 0.018 13.509 ;
        RECT  0 12.951 0.018 12.969 ;
        RECT  0 12.411 0.018 12.429 ;
        RECT  0 11.871 0.018 11.889 ;
        RECT  0 11.331 0.018 11.349 ;
        RECT  0 10.791 0.018 10.809 ;
        RECT  0 10.251 0.018 10.269 ;
        RECT  0 9.711 0.018 9.729 ;
        RECT  0 9.171 0.018 9.189 ;
        RECT  0 8.631 0.018 8.649 ;
        RECT  70.398 8.091 70.416 8.109 ;
        RECT  0 8.091 0.018 8.109 ;
        RECT  70.398 7.551 70.416 7.569 ;
        RECT  0 7.551 0.018 7.569 ;
        RECT  70.398 7.011 70.416 7.029 ;
        RECT  0 7.011 0.018 7.029 ;
        RECT  70.398 6.471 70.416 6.489 ;
        RECT  0 6.471 0.018 6.489 ;
        RECT  70.398 5.931 70.416 5.949 ;
        RECT  0 5.931 0.018 5.949 ;
        RECT  70.398 5.391 70.416 5.409 ;
        RECT  0 5.391 0.018 5.409 ;
        RECT  70.398 4.851 70.416 4.869 ;
        RECT  0 4.851 0.018 4.869 ;
        RECT  70.398 4.311 70.416 4.329 ;
        RECT  0 4.311 0.018 4.329 ;
        RECT  70.398 3.771 70.416 3.789 ;
        RECT  0 3.771 0.018 3.789 ;
        RECT  70.398 3.231 70.416 3.249 ;
        RECT  0 3.231 0.018 3.249 ;
        RECT  70.398 2.691 70.416 2.709 ;
        RECT  0 2.691 0.018 2.709 ;
        RECT  70.398 2.151 70.416 2.169 ;
        RECT  0 2.151 0.018 2.169 ;
        RECT  70.398 1.611 70.416 1.629 ;
        RECT  0 1.611 0.018 1.629 ;
        RECT  70.398 1.071 70.416 1.089 ;
        RECT  0 1.071 0.018 1.089 ;
        RECT  70.398 0.531 70.416 0.549 ;
        RECT  0 0.531 0.018 0.549 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  70.384 39.093 70.416 39.381 ;
        RECT  0 39.093 0.032 39.381 ;
        RECT  0 39.093 70.416 39.381 ;
        RECT  70.384 33.693 70.416 33.981 ;
        RECT  0 33.693 0.032 33.981 ;
        RECT  0 33.693 70.416 33.981 ;
        RECT  70.384 28.293 70.416 28.581 ;
        RECT  0 28.293 0.032 28.581 ;
        RECT  0 28.293 70.416 28.581 ;
        RECT  70.384 22.893 70.416 23.181 ;
        RECT  0 22.893 0.032 23.181 ;
        RECT  0 22.893 70.416 23.181 ;
        RECT  70.384 17.493 70.416 17.781 ;
        RECT  0 17.493 0.032 17.781 ;
        RECT  0 17.493 70.416 17.781 ;
        RECT  70.384 12.093 70.416 12.381 ;
        RECT  0 12.093 0.032 12.381 ;
        RECT  0 12.093 70.416 12.381 ;
        RECT  70.384 6.693 70.416 6.981 ;
        RECT  0 6.693 0.032 6.981 ;
        RECT  0 6.693 70.416 6.981 ;
        RECT  70.384 1.293 70.416 1.581 ;
        RECT  0 1.293 0.032 1.581 ;
        RECT  0 1.293 70.416 1.581 ;
      LAYER M2 ;
        RECT  70.398 42.921 70.416 42.939 ;
        RECT  70.398 42.381 70.416 42.399 ;
        RECT  70.398 41.841 70.416 41.859 ;
        RECT  70.398 41.301 70.416 41.319 ;
        RECT  70.398 40.761 70.416 40.779 ;
        RECT  70.398 40.221 70.416 40.239 ;
        RECT  70.398 39.681 70.416 39.699 ;
        RECT  70.398 39.141 70.416 39.159 ;
        RECT  70.398 38.601 70.416 38.619 ;
        RECT  70.398 38.061 70.416 38.079 ;
        RECT  70.398 37.521 70.416 37.539 ;
        RECT  70.398 36.981 70.416 36.999 ;
        RECT  70.398 36.441 70.416 36.459 ;
        RECT  70.398 35.901 70.416 35.919 ;
        RECT  70.398 35.361 70.416 35.379 ;
        RECT  70.398 34.821 70.416 34.839 ;
        RECT  70.398 34.281 70.416 34.299 ;
        RECT  70.398 33.741 70.416 33.759 ;
        RECT  70.398 33.201 70.416 33.219 ;
        RECT  70.398 32.661 70.416 32.679 ;
        RECT  70.398 32.121 70.416 32.139 ;
        RECT  70.398 31.581 70.416 31.599 ;
        RECT  70.398 31.041 70.416 31.059 ;
        RECT  70.398 30.501 70.416 30.519 ;
        RECT  70.398 29.961 70.416 29.979 ;
        RECT  70.398 29.421 70.416 29.439 ;
        RECT  70.398 28.881 70.416 28.899 ;
        RECT  70.398 28.341 70.416 28.359 ;
        RECT  70.398 27.801 70.416 27.819 ;
        RECT  70.398 27.261 70.416 27.279 ;
        RECT  70.398 26.721 70.416 26.739 ;
        RECT  70.398 26.181 70.416 26.199 ;
        RECT  70.398 25.641 70.416 25.659 ;
        RECT  70.398 25.101 70.416 25.119 ;
        RECT  70.398 24.561 70.416 24.579 ;
        RECT  70.398 24.021 70.416 24.039 ;
        RECT  70.398 23.481 70.416 23.499 ;
        RECT  70.398 22.941 70.416 22.959 ;
        RECT  70.398 22.401 70.416 22.419 ;
        RECT  70.398 21.861 70.416 21.879 ;
        RECT  70.398 21.321 70.416 21.339 ;
        RECT  70.398 20.781 70.416 20.799 ;
        RECT  70.398 20.241 70.416 20.259 ;
        RECT  70.398 19.701 70.416 19.719 ;
        RECT  70.398 19.161 70.416 19.179 ;
        RECT  70.398 18.621 70.416 18.639 ;
        RECT  70.398 18.081 70.416 18.099 ;
        RECT  70.398 17.541 70.416 17.559 ;
        RECT  70.398 17.001 70.416 17.019 ;
        RECT  70.398 16.461 70.416 16.479 ;
        RECT  70.398 15.921 70.416 15.939 ;
        RECT  70.398 15.381 70.416 15.399 ;
        RECT  70.398 14.841 70.416 14.859 ;
        RECT  70.398 14.301 70.416 14.319 ;
        RECT  70.398 13.761 70.416 13.779 ;
        RECT  70.398 13.221 70.416 13.239 ;
        RECT  70.398 12.681 70.416 12.699 ;
        RECT  70.398 12.141 70.416 12.159 ;
        RECT  70.398 11.601 70.416 11.619 ;
        RECT  70.398 11.061 70.416 11.079 ;
        RECT  70.398 10.521 70.416 10.539 ;
        RECT  70.398 9.981 70.416 9.999 ;
        RECT  70.398 9.441 70.416 9.459 ;
        RECT  70.398 8.901 70.416 8.919 ;
        RECT  0 42.921 0.018 42.939 ;
        RECT  0 42.381 0.018 42.399 ;
        RECT  0 41.841 0.018 41.859 ;
        RECT  0 41.301 0.018 41.319 ;
        RECT  0 40.761 0.018 40.779 ;
        RECT  0 40.221 0.018 40.239 ;
        RECT  0 39.681 0.018 39.699 ;
        RECT  0 39.141 0.018 39.159 ;
        RECT  0 38.601 0.018 38.619 ;
        RECT  0 38.061 0.018 38.079 ;
        RECT  0 37.521 0.018 37.539 ;
        RECT  0 36.981 0.018 36.999 ;
        RECT  0 36.441 0.018 36.459 ;
        RECT  0 35.901 0.018 35.919 ;
        RECT  0 35.361 0.018 35.379 ;
        RECT  0 34.821 0.018 34.839 ;
        RECT  0 34.281 0.018 34.299 ;
        RECT  0 33.741 0.018 33.759 ;
        RECT  0 33.201 0.018 33.219 ;
        RECT  0 32.661 0.018 32.679 ;
        RECT  0 32.121 0.018 32.139 ;
        RECT  0 31.581 0.018 31.599 ;
        RECT  0 31.041 0.018 31.059 ;
        RECT  0 30.501 0.018 30.519 ;
        RECT  0 29.961 0.018 29.979 ;
        RECT  0 29.421 0.018 29.439 ;
        RECT  0 28.881 0.018 28.899 ;
        RECT  0 28.341 0.018 28.359 ;
        RECT  0 27.801 0.018 27.819 ;
        RECT  0 27.261 0.018 27.279 ;
        RECT  0 26.721 0.018 26.739 ;
        RECT  0 26.181 0.018 26.199 ;
        RECT  0 25.641 0.018 25.659 ;
        RECT  0 25.101 0.018 25.119 ;
        RECT  0 24.561 0.018 24.579 ;
        RECT  0 24.021 0.018 24.039 ;
        RECT  0 23.481 0.018 23.499 ;
        RECT  0 22.941 0.018 22.959 ;
        RECT  0 22.401 0.018 22.419 ;
        RECT  0 21.861 0.018 21.879 ;
        RECT  0 21.321 0.018 21.339 ;
        RECT  0 20.781 0.018 20.799 ;
        RECT  0 20.241 0.018 20.259 ;
        RECT  0 19.701 0.018 19.719 ;
        RECT  0 19.161 0.018 19.179 ;
        RECT  0 18.621 0.018 18.639 ;
        RECT  0 18.081 0.018 18.099 ;
        RECT  0 17.541 0.018 17.559 ;
        RECT  0 17.001 0.018 17.019 ;
        RECT  0 16.461 0.018 16.479 ;
        RECT  0 15.921 0.018 15.939 ;
        RECT  0 15.381 0.018 15.399 ;
        RECT  0 14.841 0.018 14.859 ;
        RECT  0 14.301 0.018 14.319 ;
        RECT  0 13.761 0.018 13.779 ;
        RECT  0 13.221 0.018 13.239 ;
        RECT  0 12.681 0.018 12.699 ;
        RECT  0 12.141 0.018 12.159 ;
        RECT  0 11.601 0.018 11.619 ;
        RECT  0 11.061 0.018 11.079 ;
        RECT  0 10.521 0.018 10.539 ;
        RECT  0 9.981 0.018 9.999 ;
        RECT  0 9.441 0.018 9.459 ;
        RECT  0 8.901 0.018 8.919 ;
        RECT  70.398 8.361 70.416 8.379 ;
        RECT  0 8.361 0.018 8.379 ;
        RECT  70.398 7.821 70.416 7.839 ;
        RECT  0 7.821 0.018 7.839 ;
        RECT  70.398 7.281 70.416 7.299 ;
        RECT  0 7.281 0.018 7.299 ;
        RECT  70.398 6.741 70.416 6.759 ;
        RECT  0 6.741 0.018 6.759 ;
        RECT  70.398 6.201 70.416 6.219 ;
        RECT  0 6.201 0.018 6.219 ;
        RECT  70.398 5.661 70.416 5.679 ;
        RECT  0 5.661 0.018 5.679 ;
        RECT  70.398 5.121 70.416 5.139 ;
        RECT  0 5.121 0.018 5.139 ;
        RECT  70.398 4.581 70.416 4.599 ;
        RECT  0 4.581 0.018 4.599 ;
        RECT  70.398 4.041 70.416 4.059 ;
        RECT  0 4.041 0.018 4.059 ;
        RECT  70.398 3.501 70.416 3.519 ;
        RECT  0 3.501 0.018 3.519 ;
        RECT  70.398 2.961 70.416 2.979 ;
        RECT  0 2.961 0.018 2.979 ;
        RECT  70.398 2.421 70.416 2.439 ;
        RECT  0 2.421 0.018 2.439 ;
        RECT  70.398 1.881 70.416 1.899 ;
        RECT  0 1.881 0.018 1.899 ;
        RECT  70.398 1.341 70.416 1.359 ;
        RECT  0 1.341 0.018 1.359 ;
        RECT  70.398 0.801 70.416 0.819 ;
        RECT  0 0.801 0.018 0.819 ;
      LAYER M1 ;
        RECT  70.398 42.921 70.416 42.939 ;
        RECT  70.398 42.381 70.416 42.399 ;
        RECT  70.398 41.841 70.416 41.859 ;
        RECT  70.398 41.301 70.416 41.319 ;
        RECT  70.398 40.761 70.416 40.779 ;
        RECT  70.398 40.221 70.416 40.239 ;
        RECT  70.398 39.681 70.416 39.699 ;
        RECT  70.398 39.141 70.416 39.159 ;
        RECT  70.398 38.601 70.416 38.619 ;
        RECT  70.398 38.061 70.416 38.079 ;
        RECT  70.398 37.521 70.416 37.539 ;
        RECT  70.398 36.981 70.416 36.999 ;
        RECT  70.398 36.441 70.416 36.459 ;
        RECT  70.398 35.901 70.416 35.919 ;
        RECT  70.398 35.361 70.416 35.379 ;
        RECT  70.398 34.821 70.416 34.839 ;
        RECT  70.398 34.281 70.416 34.299 ;
        RECT  70.398 33.741 70.416 33.759 ;
        RECT  70.398 33.201 70.416 33.219 ;
        RECT  70.398 32.661 70.416 32.679 ;
        RECT  70.398 32.121 70.416 32.139 ;
        RECT  70.398 31.581 70.416 31.599 ;
        RECT  70.398 31.041 70.416 31.059 ;
        RECT  70.398 30.501 70.416 30.519 ;
        RECT  70.398 29.961 70.416 29.979 ;
        RECT  70.398 29.421 70.416 29.439 ;
        RECT  70.398 28.881 70.416 28.899 ;
        RECT  70.398 28.341 70.416 28.359 ;
        RECT  70.398 27.801 70.416 27.819 ;
        RECT  70.398 27.261 70.416 27.279 ;
        RECT  70.398 26.721 70.416 26.739 ;
        RECT  70.398 26.181 70.416 26.199 ;
        RECT  70.398 25.641 70.416 25.659 ;
        RECT  70.398 25.101 70.416 25.119 ;
        RECT  70.398 24.561 70.416 24.579 ;
        RECT  70.398 24.021 70.416 24.039 ;
        RECT  70.398 23.481 70.416 23.499 ;
        RECT  70.398 22.941 70.416 22.959 ;
        RECT  70.398 22.401 70.416 22.419 ;
        RECT  70.398 21.861 70.416 21.879 ;
        RECT  70.398 21.321 70.416 21.339 ;
        RECT  70.398 20.781 70.416 20.799 ;
        RECT  70.398 20.241 70.416 20.259 ;
        RECT  70.398 19.701 70.416 19.719 ;
        RECT  70.398 19.161 70.416 19.179 ;
        RECT  70.398 18.621 70.416 18.639 ;
        RECT  70.398 18.081 70.416 18.099 ;
        RECT  70.398 17.541 70.416 17.559 ;
        RECT  70.398 17.001 70.416 17.019 ;
        RECT  70.398 16.461 70.416 16.479 ;
        RECT  70.398 15.921 70.416 15.939 ;
        RECT  70.398 15.381 70.416 15.399 ;
        RECT  70.398 14.841 70.416 14.859 ;
        RECT  70.398 14.301 70.416 14.319 ;
        RECT  70.398 13.761 70.416 13.779 ;
        RECT  70.398 13.221 70.416 13.239 ;
        RECT  70.398 12.681 70.416 12.699 ;
        RECT  70.398 12.141 70.416 12.159 ;
        RECT  70.398 11.601 70.416 11.619 ;
        RECT  70.398 11.061 70.416 11.079 ;
        RECT  70.398 10.521 70.416 10.539 ;
        RECT  70.398 9.981 70.416 9.999 ;
        RECT  70.398 9.441 70.416 9.459 ;
        RECT  70.398 8.901 70.416 8.919 ;
        RECT  0 42.921 0.018 42.939 ;
        RECT  0 42.381 0.018 42.399 ;
        RECT  0 41.841 0.018 41.859 ;
        RECT  0 41.301 0.018 41.319 ;
        RECT  0 40.761 0.018 40.779 ;
        RECT  0 40.221 0.018 40.239 ;
        RECT  0 39.681 0.018 39.699 ;
        RECT  0 39.141 0.018 39.159 ;
        RECT  0 38.601 0.018 38.619 ;
        RECT  0 38.061 0.018 38.079 ;
        RECT  0 37.521 0.018 37.539 ;
        RECT  0 36.981 0.018 36.999 ;
        RECT  0 36.441 0.018 36.459 ;
        RECT  0 35.901 0.018 35.919 ;
        RECT  0 35.361 0.018 35.379 ;
        RECT  0 34.821 0.018 34.839 ;
        RECT  0 34.281 0.018 34.299 ;
        RECT  0 33.741 0.018 33.759 ;
        RECT  0 33.201 0.018 33.219 ;
        RECT  0 32.661 0.018 32.679 ;
        RECT  0 32.121 0.018 32.139 ;
        RECT  0 31.581 0.018 31.599 ;
        RECT  0 31.041 0.018 31.059 ;
        RECT  0 30.501 0.018 30.519 ;
        RECT  0 29.961 0.018 29.979 ;
        RECT  0 29.421 0.018 29.439 ;
        RECT  0 28.881 0.018 28.899 ;
        RECT  0 28.341 0.018 28.359 ;
        RECT  0 27.801 0.018 27.819 ;
        RECT  0 27.261 0.018 27.279 ;
        RECT  0 26.721 0.018 26.739 ;
        RECT  0 26.181 0.018 26.199 ;
        RECT  0 25.641 0.018 25.659 ;
        RECT  0 25.101 0.018 25.119 ;
        RECT  0 24.561 0.018 24.579 ;
        RECT  0 24.021 0.018 24.039 ;
        RECT  0 23.481 0.018 23.499 ;
        RECT  0 22.941 0.018 22.959 ;
        RECT  0 22.401 0.018 22.419 ;
        RECT  0 21.861 0.018 21.879 ;
        RECT  0 21.321 0.018 21.339 ;
        RECT  0 20.781 0.018 20.799 ;
        RECT  0 20.241 0.018 20.259 ;
        RECT  0 19.701 0.018 19.719 ;
        RECT  0 19.161 0.018 19.179 ;
        RECT  0 18.621 0.018 18.639 ;
        RECT  0 18.081 0.018 18.099 ;
        RECT  0 17.541 0.018 17.559 ;
        RECT  0 17.001 0.018 17.019 ;
        RECT  0 16.461 0.018 16.479 ;
        RECT  0 15.921 0.018 15.939 ;
        RECT  0 15.381 0.018 15.399 ;
        RECT  0 14.841 0.018 14.859 ;
        RECT  0 14.301 0.018 14.319 ;
        RECT  0 13.761 0.018 13.779 ;
        RECT  0 13.221 0.018 13.239 ;
        RECT  0 12.681 0.018 12.699 ;
        RECT  0 12.141 0.018 12.159 ;
        RECT  0 11.601 0.018 11.619 ;
        RECT  0 11.061 0.018 11.079 ;
        RECT  0 10.521 0.018 10.539 ;
        RECT  0 9.981 0.018 9.999 ;
        RECT  0 9.441 0.018 9.459 ;
        RECT  0 8.901 0.018 8.919 ;
        RECT  70.398 8.361 70.416 8.379 ;
        RECT  0 8.361 0.018 8.379 ;
        RECT  70.398 7.821 70.416 7.839 ;
        RECT  0 7.821 0.018 7.839 ;
        RECT  70.398 7.281 70.416 7.299 ;
        RECT  0 7.281 0.018 7.299 ;
        RECT  70.398 6.741 70.416 6.759 ;
        RECT  0 6.741 0.018 6.759 ;
        RECT  70.398 6.201 70.416 6.219 ;
        RECT  0 6.201 0.018 6.219 ;
        RECT  70.398 5.661 70.416 5.679 ;
        RECT  0 5.661 0.018 5.679 ;
        RECT  70.398 5.121 70.416 5.139 ;
        RECT  0 5.121 0.018 5.139 ;
        RECT  70.398 4.581 70.416 4.599 ;
        RECT  0 4.581 0.018 4.599 ;
        RECT  70.398 4.041 70.416 4.059 ;
        RECT  0 4.041 0.018 4.059 ;
        RECT  70.398 3.501 70.416 3.519 ;
        RECT  0 3.501 0.018 3.519 ;
        RECT  70.398 2.961 70.416 2.979 ;
        RECT  0 2.961 0.018 2.979 ;
        RECT  70.398 2.421 70.416 2.439 ;
        RECT  0 2.421 0.018 2.439 ;
        RECT  70.398 1.881 70.416 1.899 ;
        RECT  0 1.881 0.018 1.899 ;
        RECT  70.398 1.341 70.416 1.359 ;
        RECT  0 1.341 0.018 1.359 ;
        RECT  70.398 0.801 70.416 0.819 ;
        RECT  0 0.801 0.018 0.819 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 70.416 43.223 ;
    LAYER LVTP ;
     RECT  0 0 70.416 43.223 ;
    LAYER RVTN ;
     RECT  0 0 70.416 43.223 ;
    LAYER RVTP ;
     RECT  0 0 70.416 43.223 ;
    LAYER M1 ;
     RECT  0 0 70.416 43.223 ;
    LAYER M2 ;
     RECT  0 0 70.416 43.223 ;
    LAYER M3 ;
     RECT  0 0 70.416 43.223 ;
    LAYER M4 ;
     RECT  0 0 70.416 43.223 ;
    LAYER M5 ;
     RECT  0 0 70.416 43.223 ;
    LAYER M6 ;
     RECT  0.000 0.000 70.416 2.650 ;
     RECT  0.000 4.448 70.416 8.050 ;
     RECT  0.000 9.848 70.416 13.450 ;
     RECT  0.000 15.248 70.416 18.850 ;
     RECT  0.000 20.648 70.416 24.250 ;
     RECT  0.000 26.048 70.416 29.650 ;
     RECT  0.000 31.448 70.416 35.050 ;
     RECT  0.000 36.848 70.416 40.450 ;
     RECT  0.000 42.248 70.416 43.740 ;
  END
END tss_bank
END LIBRARY
