# Written by flow/views.tcl (make views) from the final database of the flow
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO avs2_inverse_transform
  FOREIGN avs2_inverse_transform 0 0 ;
  CLASS BLOCK ;
  SIZE 196.992 BY 123.12 ;
  PIN coeff_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.824 0.3 13.848 ;
    END
  END coeff_data[0]
  PIN coeff_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.992 0.3 29.016 ;
    END
  END coeff_data[10]
  PIN coeff_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.48 0.3 30.504 ;
    END
  END coeff_data[11]
  PIN coeff_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.016 0.3 32.04 ;
    END
  END coeff_data[12]
  PIN coeff_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.504 0.3 33.528 ;
    END
  END coeff_data[13]
  PIN coeff_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.04 0.3 35.064 ;
    END
  END coeff_data[14]
  PIN coeff_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.528 0.3 36.552 ;
    END
  END coeff_data[15]
  PIN coeff_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.064 0.3 38.088 ;
    END
  END coeff_data[16]
  PIN coeff_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.6 0.3 39.624 ;
    END
  END coeff_data[17]
  PIN coeff_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.088 0.3 41.112 ;
    END
  END coeff_data[18]
  PIN coeff_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.624 0.3 42.648 ;
    END
  END coeff_data[19]
  PIN coeff_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.312 0.3 15.336 ;
    END
  END coeff_data[1]
  PIN coeff_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.112 0.3 44.136 ;
    END
  END coeff_data[20]
  PIN coeff_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.3 45.672 ;
    END
  END coeff_data[21]
  PIN coeff_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.136 0.3 47.16 ;
    END
  END coeff_data[22]
  PIN coeff_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.672 0.3 48.696 ;
    END
  END coeff_data[23]
  PIN coeff_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.16 0.3 50.184 ;
    END
  END coeff_data[24]
  PIN coeff_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.696 0.3 51.72 ;
    END
  END coeff_data[25]
  PIN coeff_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.232 0.3 53.256 ;
    END
  END coeff_data[26]
  PIN coeff_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.3 54.744 ;
    END
  END coeff_data[27]
  PIN coeff_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.3 56.28 ;
    END
  END coeff_data[28]
  PIN coeff_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.3 57.768 ;
    END
  END coeff_data[29]
  PIN coeff_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.848 0.3 16.872 ;
    END
  END coeff_data[2]
  PIN coeff_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.28 0.3 59.304 ;
    END
  END coeff_data[30]
  PIN coeff_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.3 60.792 ;
    END
  END coeff_data[31]
  PIN coeff_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.3 62.328 ;
    END
  END coeff_data[32]
  PIN coeff_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.3 63.864 ;
    END
  END coeff_data[33]
  PIN coeff_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.328 0.3 65.352 ;
    END
  END coeff_data[34]
  PIN coeff_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.864 0.3 66.888 ;
    END
  END coeff_data[35]
  PIN coeff_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.352 0.3 68.376 ;
    END
  END coeff_data[36]
  PIN coeff_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.3 69.912 ;
    END
  END coeff_data[37]
  PIN coeff_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.376 0.3 71.4 ;
    END
  END coeff_data[38]
  PIN coeff_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.3 72.936 ;
    END
  END coeff_data[39]
  PIN coeff_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.384 0.3 18.408 ;
    END
  END coeff_data[3]
  PIN coeff_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.448 0.3 74.472 ;
    END
  END coeff_data[40]
  PIN coeff_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.3 75.96 ;
    END
  END coeff_data[41]
  PIN coeff_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.3 77.496 ;
    END
  END coeff_data[42]
  PIN coeff_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.3 78.984 ;
    END
  END coeff_data[43]
  PIN coeff_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.496 0.3 80.52 ;
    END
  END coeff_data[44]
  PIN coeff_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.984 0.3 82.008 ;
    END
  END coeff_data[45]
  PIN coeff_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.52 0.3 83.544 ;
    END
  END coeff_data[46]
  PIN coeff_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.056 0.3 85.08 ;
    END
  END coeff_data[47]
  PIN coeff_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.544 0.3 86.568 ;
    END
  END coeff_data[48]
  PIN coeff_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.08 0.3 88.104 ;
    END
  END coeff_data[49]
  PIN coeff_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.3 19.896 ;
    END
  END coeff_data[4]
  PIN coeff_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.568 0.3 89.592 ;
    END
  END coeff_data[50]
  PIN coeff_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.104 0.3 91.128 ;
    END
  END coeff_data[51]
  PIN coeff_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.592 0.3 92.616 ;
    END
  END coeff_data[52]
  PIN coeff_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.128 0.3 94.152 ;
    END
  END coeff_data[53]
  PIN coeff_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.664 0.3 95.688 ;
    END
  END coeff_data[54]
  PIN coeff_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.152 0.3 97.176 ;
    END
  END coeff_data[55]
  PIN coeff_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.688 0.3 98.712 ;
    END
  END coeff_data[56]
  PIN coeff_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.176 0.3 100.2 ;
    END
  END coeff_data[57]
  PIN coeff_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.712 0.3 101.736 ;
    END
  END coeff_data[58]
  PIN coeff_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.2 0.3 103.224 ;
    END
  END coeff_data[59]
  PIN coeff_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.408 0.3 21.432 ;
    END
  END coeff_data[5]
  PIN coeff_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.736 0.3 104.76 ;
    END
  END coeff_data[60]
  PIN coeff_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.272 0.3 106.296 ;
    END
  END coeff_data[61]
  PIN coeff_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.76 0.3 107.784 ;
    END
  END coeff_data[62]
  PIN coeff_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.296 0.3 109.32 ;
    END
  END coeff_data[63]
  PIN coeff_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.896 0.3 22.92 ;
    END
  END coeff_data[6]
  PIN coeff_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.432 0.3 24.456 ;
    END
  END coeff_data[7]
  PIN coeff_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.92 0.3 25.944 ;
    END
  END coeff_data[8]
  PIN coeff_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.456 0.3 27.48 ;
    END
  END coeff_data[9]
  PIN coeff_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.784 0.3 110.808 ;
    END
  END coeff_ready
  PIN coeff_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.288 0.3 12.312 ;
    END
  END coeff_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.592 122.82 92.616 123.12 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.528 122.82 96.552 123.12 ;
    END
  END core_rst_n
  PIN residual_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 26.256 196.992 26.28 ;
    END
  END residual_data[0]
  PIN residual_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 42.672 196.992 42.696 ;
    END
  END residual_data[10]
  PIN residual_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 44.304 196.992 44.328 ;
    END
  END residual_data[11]
  PIN residual_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 45.936 196.992 45.96 ;
    END
  END residual_data[12]
  PIN residual_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 47.616 196.992 47.64 ;
    END
  END residual_data[13]
  PIN residual_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 49.248 196.992 49.272 ;
    END
  END residual_data[14]
  PIN residual_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 50.88 196.992 50.904 ;
    END
  END residual_data[15]
  PIN residual_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 52.512 196.992 52.536 ;
    END
  END residual_data[16]
  PIN residual_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 54.144 196.992 54.168 ;
    END
  END residual_data[17]
  PIN residual_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 55.824 196.992 55.848 ;
    END
  END residual_data[18]
  PIN residual_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 57.456 196.992 57.48 ;
    END
  END residual_data[19]
  PIN residual_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 27.888 196.992 27.912 ;
    END
  END residual_data[1]
  PIN residual_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 59.088 196.992 59.112 ;
    END
  END residual_data[20]
  PIN residual_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 60.72 196.992 60.744 ;
    END
  END residual_data[21]
  PIN residual_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 62.352 196.992 62.376 ;
    END
  END residual_data[22]
  PIN residual_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 64.032 196.992 64.056 ;
    END
  END residual_data[23]
  PIN residual_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 65.664 196.992 65.688 ;
    END
  END residual_data[24]
  PIN residual_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 67.296 196.992 67.32 ;
    END
  END residual_data[25]
  PIN residual_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 68.928 196.992 68.952 ;
    END
  END residual_data[26]
  PIN residual_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 70.56 196.992 70.584 ;
    END
  END residual_data[27]
  PIN residual_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 72.24 196.992 72.264 ;
    END
  END residual_data[28]
  PIN residual_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 73.872 196.992 73.896 ;
    END
  END residual_data[29]
  PIN residual_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 29.52 196.992 29.544 ;
    END
  END residual_data[2]
  PIN residual_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 75.504 196.992 75.528 ;
    END
  END residual_data[30]
  PIN residual_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 77.136 196.992 77.16 ;
    END
  END residual_data[31]
  PIN residual_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 78.768 196.992 78.792 ;
    END
  END residual_data[32]
  PIN residual_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 80.448 196.992 80.472 ;
    END
  END residual_data[33]
  PIN residual_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 82.08 196.992 82.104 ;
    END
  END residual_data[34]
  PIN residual_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 83.712 196.992 83.736 ;
    END
  END residual_data[35]
  PIN residual_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 85.344 196.992 85.368 ;
    END
  END residual_data[36]
  PIN residual_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 86.976 196.992 87 ;
    END
  END residual_data[37]
  PIN residual_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 88.656 196.992 88.68 ;
    END
  END residual_data[38]
  PIN residual_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 90.288 196.992 90.312 ;
    END
  END residual_data[39]
  PIN residual_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 31.2 196.992 31.224 ;
    END
  END residual_data[3]
  PIN residual_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 91.92 196.992 91.944 ;
    END
  END residual_data[40]
  PIN residual_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 93.552 196.992 93.576 ;
    END
  END residual_data[41]
  PIN residual_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 95.184 196.992 95.208 ;
    END
  END residual_data[42]
  PIN residual_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 96.864 196.992 96.888 ;
    END
  END residual_data[43]
  PIN residual_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 32.832 196.992 32.856 ;
    END
  END residual_data[4]
  PIN residual_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 34.464 196.992 34.488 ;
    END
  END residual_data[5]
  PIN residual_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 36.096 196.992 36.12 ;
    END
  END residual_data[6]
  PIN residual_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 37.728 196.992 37.752 ;
    END
  END residual_data[7]
  PIN residual_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 39.408 196.992 39.432 ;
    END
  END residual_data[8]
  PIN residual_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 41.04 196.992 41.064 ;
    END
  END residual_data[9]
  PIN residual_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 98.496 196.992 98.52 ;
    END
  END residual_ready
  PIN residual_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  196.692 24.624 196.992 24.648 ;
    END
  END residual_valid
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 0 98.52 0.3 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.176 0 4.2 0.3 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 0 127.32 0.3 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 0 139.608 0.3 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.92 0 151.944 0.3 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.208 0 164.232 0.3 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.544 0 176.568 0.3 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.832 0 188.856 0.3 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.464 0 16.488 0.3 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 0 28.824 0.3 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.088 0 41.112 0.3 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 0 53.448 0.3 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.712 0 65.736 0.3 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.048 0 78.072 0.3 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 0 90.36 0.3 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 0 102.696 0.3 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.96 0 114.984 0.3 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 0 8.136 0.3 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 0 131.256 0.3 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.568 0 143.592 0.3 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.856 0 155.88 0.3 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.192 0 168.216 0.3 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.48 0 180.504 0.3 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.816 0 192.84 0.3 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 0 20.472 0.3 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.736 0 32.76 0.3 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 0 45.096 0.3 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 0 57.384 0.3 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.696 0 69.72 0.3 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.3 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 0 94.344 0.3 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.608 0 106.632 0.3 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 0 118.968 0.3 ;
    END
  END scan_out[9]
  PIN status_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 122.82 104.424 123.12 ;
    END
  END status_error
  PIN status_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.464 122.82 100.488 123.12 ;
    END
  END status_idle
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  188.956 123.08 190.556 123.12 ;
        RECT  188.956 0 190.556 0.04 ;
        RECT  188.956 0 190.556 123.12 ;
        RECT  178.156 123.08 179.756 123.12 ;
        RECT  178.156 0 179.756 0.04 ;
        RECT  178.156 0 179.756 123.12 ;
        RECT  167.356 123.08 168.956 123.12 ;
        RECT  167.356 0 168.956 0.04 ;
        RECT  167.356 0 168.956 123.12 ;
        RECT  156.556 123.08 158.156 123.12 ;
        RECT  156.556 0 158.156 0.04 ;
        RECT  156.556 0 158.156 123.12 ;
        RECT  145.756 123.08 147.356 123.12 ;
        RECT  145.756 0 147.356 0.04 ;
        RECT  145.756 0 147.356 123.12 ;
        RECT  134.956 123.08 136.556 123.12 ;
        RECT  134.956 0 136.556 0.04 ;
        RECT  134.956 0 136.556 123.12 ;
        RECT  124.156 123.08 125.756 123.12 ;
        RECT  124.156 0 125.756 0.04 ;
        RECT  124.156 0 125.756 123.12 ;
        RECT  113.356 123.08 114.956 123.12 ;
        RECT  113.356 0 114.956 0.04 ;
        RECT  113.356 0 114.956 123.12 ;
        RECT  102.556 123.08 104.156 123.12 ;
        RECT  102.556 0 104.156 0.04 ;
        RECT  102.556 0 104.156 123.12 ;
        RECT  91.756 123.08 93.356 123.12 ;
        RECT  91.756 0 93.356 0.04 ;
        RECT  91.756 0 93.356 123.12 ;
        RECT  80.956 123.08 82.556 123.12 ;
        RECT  80.956 0 82.556 0.04 ;
        RECT  80.956 0 82.556 123.12 ;
        RECT  70.156 123.08 71.756 123.12 ;
        RECT  70.156 0 71.756 0.04 ;
        RECT  70.156 0 71.756 123.12 ;
        RECT  59.356 123.08 60.956 123.12 ;
        RECT  59.356 0 60.956 0.04 ;
        RECT  59.356 0 60.956 123.12 ;
        RECT  48.556 123.08 50.156 123.12 ;
        RECT  48.556 0 50.156 0.04 ;
        RECT  48.556 0 50.156 123.12 ;
        RECT  37.756 123.08 39.356 123.12 ;
        RECT  37.756 0 39.356 0.04 ;
        RECT  37.756 0 39.356 123.12 ;
        RECT  26.956 123.08 28.556 123.12 ;
        RECT  26.956 0 28.556 0.04 ;
        RECT  26.956 0 28.556 123.12 ;
        RECT  16.156 123.08 17.756 123.12 ;
        RECT  16.156 0 17.756 0.04 ;
        RECT  16.156 0 17.756 123.12 ;
        RECT  5.356 123.08 6.956 123.12 ;
        RECT  5.356 0 6.956 0.04 ;
        RECT  5.356 0 6.956 123.12 ;
      LAYER M8 ;
        RECT  196.952 112.06 196.992 113.66 ;
        RECT  0 112.06 0.04 113.66 ;
        RECT  196.952 101.26 196.992 102.86 ;
        RECT  0 101.26 0.04 102.86 ;
        RECT  196.952 90.46 196.992 92.06 ;
        RECT  0 90.46 0.04 92.06 ;
        RECT  196.952 79.66 196.992 81.26 ;
        RECT  0 79.66 0.04 81.26 ;
        RECT  196.952 68.86 196.992 70.46 ;
        RECT  0 68.86 0.04 70.46 ;
        RECT  196.952 58.06 196.992 59.66 ;
        RECT  0 58.06 0.04 59.66 ;
        RECT  196.952 47.26 196.992 48.86 ;
        RECT  0 47.26 0.04 48.86 ;
        RECT  196.952 36.46 196.992 38.06 ;
        RECT  0 36.46 0.04 38.06 ;
        RECT  196.952 25.66 196.992 27.26 ;
        RECT  0 25.66 0.04 27.26 ;
        RECT  196.952 14.86 196.992 16.46 ;
        RECT  0 14.86 0.04 16.46 ;
        RECT  196.952 4.06 196.992 5.66 ;
        RECT  0 4.06 0.04 5.66 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  183.556 123.08 185.156 123.12 ;
        RECT  183.556 0 185.156 0.04 ;
        RECT  183.556 0 185.156 123.12 ;
        RECT  172.756 123.08 174.356 123.12 ;
        RECT  172.756 0 174.356 0.04 ;
        RECT  172.756 0 174.356 123.12 ;
        RECT  161.956 123.08 163.556 123.12 ;
        RECT  161.956 0 163.556 0.04 ;
        RECT  161.956 0 163.556 123.12 ;
        RECT  151.156 123.08 152.756 123.12 ;
        RECT  151.156 0 152.756 0.04 ;
        RECT  151.156 0 152.756 123.12 ;
        RECT  140.356 123.08 141.956 123.12 ;
        RECT  140.356 0 141.956 0.04 ;
        RECT  140.356 0 141.956 123.12 ;
        RECT  129.556 123.08 131.156 123.12 ;
        RECT  129.556 0 131.156 0.04 ;
        RECT  129.556 0 131.156 123.12 ;
        RECT  118.756 123.08 120.356 123.12 ;
        RECT  118.756 0 120.356 0.04 ;
        RECT  118.756 0 120.356 123.12 ;
        RECT  107.956 123.08 109.556 123.12 ;
        RECT  107.956 0 109.556 0.04 ;
        RECT  107.956 0 109.556 123.12 ;
        RECT  97.156 123.08 98.756 123.12 ;
        RECT  97.156 0 98.756 0.04 ;
        RECT  97.156 0 98.756 123.12 ;
        RECT  86.356 123.08 87.956 123.12 ;
        RECT  86.356 0 87.956 0.04 ;
        RECT  86.356 0 87.956 123.12 ;
        RECT  75.556 123.08 77.156 123.12 ;
        RECT  75.556 0 77.156 0.04 ;
        RECT  75.556 0 77.156 123.12 ;
        RECT  64.756 123.08 66.356 123.12 ;
        RECT  64.756 0 66.356 0.04 ;
        RECT  64.756 0 66.356 123.12 ;
        RECT  53.956 123.08 55.556 123.12 ;
        RECT  53.956 0 55.556 0.04 ;
        RECT  53.956 0 55.556 123.12 ;
        RECT  43.156 123.08 44.756 123.12 ;
        RECT  43.156 0 44.756 0.04 ;
        RECT  43.156 0 44.756 123.12 ;
        RECT  32.356 123.08 33.956 123.12 ;
        RECT  32.356 0 33.956 0.04 ;
        RECT  32.356 0 33.956 123.12 ;
        RECT  21.556 123.08 23.156 123.12 ;
        RECT  21.556 0 23.156 0.04 ;
        RECT  21.556 0 23.156 123.12 ;
        RECT  10.756 123.08 12.356 123.12 ;
        RECT  10.756 0 12.356 0.04 ;
        RECT  10.756 0 12.356 123.12 ;
      LAYER M8 ;
        RECT  196.952 117.46 196.992 119.06 ;
        RECT  0 117.46 0.04 119.06 ;
        RECT  196.952 106.66 196.992 108.26 ;
        RECT  0 106.66 0.04 108.26 ;
        RECT  196.952 95.86 196.992 97.46 ;
        RECT  0 95.86 0.04 97.46 ;
        RECT  196.952 85.06 196.992 86.66 ;
        RECT  0 85.06 0.04 86.66 ;
        RECT  196.952 74.26 196.992 75.86 ;
        RECT  0 74.26 0.04 75.86 ;
        RECT  196.952 63.46 196.992 65.06 ;
        RECT  0 63.46 0.04 65.06 ;
        RECT  196.952 52.66 196.992 54.26 ;
        RECT  0 52.66 0.04 54.26 ;
        RECT  196.952 41.86 196.992 43.46 ;
        RECT  0 41.86 0.04 43.46 ;
        RECT  196.952 31.06 196.992 32.66 ;
        RECT  0 31.06 0.04 32.66 ;
        RECT  196.952 20.26 196.992 21.86 ;
        RECT  0 20.26 0.04 21.86 ;
        RECT  196.952 9.46 196.992 11.06 ;
        RECT  0 9.46 0.04 11.06 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 196.992 123.12 ;
    LAYER M2 ;
     RECT  0 0 196.992 123.12 ;
    LAYER M3 ;
     RECT  0 0 196.992 123.12 ;
    LAYER M4 ;
     RECT  0 0 196.992 123.12 ;
    LAYER M5 ;
     RECT  0 0 196.992 123.12 ;
    LAYER M6 ;
     RECT  0 0 196.992 123.12 ;
    LAYER M7 ;
     RECT  0 0 196.992 123.12 ;
  END
END avs2_inverse_transform
END LIBRARY
