VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ibadan_cfr
  FOREIGN ibadan_cfr 0 0 ;
  CLASS BLOCK ;
  SIZE 169.344 BY 105.84 ;
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.448 105.6 44.472 105.84 ;
    END
  END apb_clk
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.368 105.6 46.392 105.84 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 105.6 50.232 105.84 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 105.6 50.616 105.84 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 105.6 51 105.84 ;
    END
  END apb_paddr[12]
  PIN apb_paddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 105.6 51.384 105.84 ;
    END
  END apb_paddr[13]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 105.6 46.776 105.84 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 105.6 47.16 105.84 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 105.6 47.544 105.84 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 105.6 47.928 105.84 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 105.6 48.312 105.84 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.672 105.6 48.696 105.84 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 105.6 49.08 105.84 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 105.6 49.464 105.84 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 105.6 49.848 105.84 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.6 105.6 45.624 105.84 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.128 105.6 52.152 105.84 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.808 105.6 59.832 105.84 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 105.6 60.6 105.84 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 105.6 61.368 105.84 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 105.6 62.136 105.84 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 105.6 62.904 105.84 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.648 105.6 63.672 105.84 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 105.6 64.44 105.84 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 105.6 65.208 105.84 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.952 105.6 65.976 105.84 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.72 105.6 66.744 105.84 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.896 105.6 52.92 105.84 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.488 105.6 67.512 105.84 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 105.6 68.28 105.84 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 105.6 69.048 105.84 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.792 105.6 69.816 105.84 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.56 105.6 70.584 105.84 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.328 105.6 71.352 105.84 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.096 105.6 72.12 105.84 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.864 105.6 72.888 105.84 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.632 105.6 73.656 105.84 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 105.6 74.424 105.84 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 105.6 53.688 105.84 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 105.6 75.192 105.84 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.936 105.6 75.96 105.84 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 105.6 54.456 105.84 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 105.6 55.224 105.84 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 105.6 55.992 105.84 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 105.6 56.76 105.84 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.504 105.6 57.528 105.84 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 105.6 58.296 105.84 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 105.6 59.064 105.84 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 105.6 76.344 105.84 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 105.6 45.24 105.84 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.704 105.6 76.728 105.84 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 105.6 51.768 105.84 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 105.6 59.448 105.84 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.192 105.6 60.216 105.84 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 105.6 60.984 105.84 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 105.6 61.752 105.84 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.496 105.6 62.52 105.84 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.264 105.6 63.288 105.84 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 105.6 64.056 105.84 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 105.6 64.824 105.84 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.568 105.6 65.592 105.84 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 105.6 66.36 105.84 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 105.6 52.536 105.84 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.104 105.6 67.128 105.84 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.872 105.6 67.896 105.84 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.64 105.6 68.664 105.84 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 105.6 69.432 105.84 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.176 105.6 70.2 105.84 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.944 105.6 70.968 105.84 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 105.6 71.736 105.84 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.48 105.6 72.504 105.84 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 105.6 73.272 105.84 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.016 105.6 74.04 105.84 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 105.6 53.304 105.84 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.784 105.6 74.808 105.84 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.552 105.6 75.576 105.84 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 105.6 54.072 105.84 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 105.6 54.84 105.84 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 105.6 55.608 105.84 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 105.6 56.376 105.84 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 105.6 57.144 105.84 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 105.6 57.912 105.84 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.656 105.6 58.68 105.84 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 105.6 46.008 105.84 ;
    END
  END apb_pwrite
  PIN apb_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.832 105.6 44.856 105.84 ;
    END
  END apb_rst_n
  PIN dsp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.72 0 84.744 0.24 ;
    END
  END dsp_clk
  PIN dsp_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.24 ;
    END
  END dsp_rst_n
  PIN in_b0_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.24 53.88 ;
    END
  END in_b0_i[0]
  PIN in_b0_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.24 61.56 ;
    END
  END in_b0_i[10]
  PIN in_b0_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.24 62.328 ;
    END
  END in_b0_i[11]
  PIN in_b0_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.24 63.096 ;
    END
  END in_b0_i[12]
  PIN in_b0_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.24 63.864 ;
    END
  END in_b0_i[13]
  PIN in_b0_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.608 0.24 64.632 ;
    END
  END in_b0_i[14]
  PIN in_b0_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.376 0.24 65.4 ;
    END
  END in_b0_i[15]
  PIN in_b0_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.24 54.648 ;
    END
  END in_b0_i[1]
  PIN in_b0_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.24 55.416 ;
    END
  END in_b0_i[2]
  PIN in_b0_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.24 56.184 ;
    END
  END in_b0_i[3]
  PIN in_b0_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.24 56.952 ;
    END
  END in_b0_i[4]
  PIN in_b0_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.24 57.72 ;
    END
  END in_b0_i[5]
  PIN in_b0_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.24 58.488 ;
    END
  END in_b0_i[6]
  PIN in_b0_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.24 59.256 ;
    END
  END in_b0_i[7]
  PIN in_b0_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.24 60.024 ;
    END
  END in_b0_i[8]
  PIN in_b0_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.24 60.792 ;
    END
  END in_b0_i[9]
  PIN in_b0_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.24 54.264 ;
    END
  END in_b0_q[0]
  PIN in_b0_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.92 0.24 61.944 ;
    END
  END in_b0_q[10]
  PIN in_b0_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.24 62.712 ;
    END
  END in_b0_q[11]
  PIN in_b0_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.456 0.24 63.48 ;
    END
  END in_b0_q[12]
  PIN in_b0_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.224 0.24 64.248 ;
    END
  END in_b0_q[13]
  PIN in_b0_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.24 65.016 ;
    END
  END in_b0_q[14]
  PIN in_b0_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.76 0.24 65.784 ;
    END
  END in_b0_q[15]
  PIN in_b0_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.24 55.032 ;
    END
  END in_b0_q[1]
  PIN in_b0_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.24 55.8 ;
    END
  END in_b0_q[2]
  PIN in_b0_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.24 56.568 ;
    END
  END in_b0_q[3]
  PIN in_b0_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.24 57.336 ;
    END
  END in_b0_q[4]
  PIN in_b0_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.24 58.104 ;
    END
  END in_b0_q[5]
  PIN in_b0_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.848 0.24 58.872 ;
    END
  END in_b0_q[6]
  PIN in_b0_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.616 0.24 59.64 ;
    END
  END in_b0_q[7]
  PIN in_b0_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.384 0.24 60.408 ;
    END
  END in_b0_q[8]
  PIN in_b0_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.24 61.176 ;
    END
  END in_b0_q[9]
  PIN in_b0_sym
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.24 53.496 ;
    END
  END in_b0_sym
  PIN in_b0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.24 53.112 ;
    END
  END in_b0_valid
  PIN in_b1_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.24 51.96 ;
    END
  END in_b1_i[0]
  PIN in_b1_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.256 0.24 44.28 ;
    END
  END in_b1_i[10]
  PIN in_b1_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.24 43.512 ;
    END
  END in_b1_i[11]
  PIN in_b1_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.72 0.24 42.744 ;
    END
  END in_b1_i[12]
  PIN in_b1_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.952 0.24 41.976 ;
    END
  END in_b1_i[13]
  PIN in_b1_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.184 0.24 41.208 ;
    END
  END in_b1_i[14]
  PIN in_b1_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.416 0.24 40.44 ;
    END
  END in_b1_i[15]
  PIN in_b1_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.24 51.192 ;
    END
  END in_b1_i[1]
  PIN in_b1_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.24 50.424 ;
    END
  END in_b1_i[2]
  PIN in_b1_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.24 49.656 ;
    END
  END in_b1_i[3]
  PIN in_b1_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.864 0.24 48.888 ;
    END
  END in_b1_i[4]
  PIN in_b1_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.096 0.24 48.12 ;
    END
  END in_b1_i[5]
  PIN in_b1_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.328 0.24 47.352 ;
    END
  END in_b1_i[6]
  PIN in_b1_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.56 0.24 46.584 ;
    END
  END in_b1_i[7]
  PIN in_b1_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.24 45.816 ;
    END
  END in_b1_i[8]
  PIN in_b1_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.024 0.24 45.048 ;
    END
  END in_b1_i[9]
  PIN in_b1_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.24 51.576 ;
    END
  END in_b1_q[0]
  PIN in_b1_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.872 0.24 43.896 ;
    END
  END in_b1_q[10]
  PIN in_b1_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.104 0.24 43.128 ;
    END
  END in_b1_q[11]
  PIN in_b1_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.336 0.24 42.36 ;
    END
  END in_b1_q[12]
  PIN in_b1_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.24 41.592 ;
    END
  END in_b1_q[13]
  PIN in_b1_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.8 0.24 40.824 ;
    END
  END in_b1_q[14]
  PIN in_b1_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.032 0.24 40.056 ;
    END
  END in_b1_q[15]
  PIN in_b1_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.784 0.24 50.808 ;
    END
  END in_b1_q[1]
  PIN in_b1_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.016 0.24 50.04 ;
    END
  END in_b1_q[2]
  PIN in_b1_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.248 0.24 49.272 ;
    END
  END in_b1_q[3]
  PIN in_b1_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.48 0.24 48.504 ;
    END
  END in_b1_q[4]
  PIN in_b1_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.712 0.24 47.736 ;
    END
  END in_b1_q[5]
  PIN in_b1_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.24 46.968 ;
    END
  END in_b1_q[6]
  PIN in_b1_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.176 0.24 46.2 ;
    END
  END in_b1_q[7]
  PIN in_b1_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.408 0.24 45.432 ;
    END
  END in_b1_q[8]
  PIN in_b1_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.24 44.664 ;
    END
  END in_b1_q[9]
  PIN in_b1_sym
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.24 52.344 ;
    END
  END in_b1_sym
  PIN in_b1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.24 52.728 ;
    END
  END in_b1_valid
  PIN out_b0_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 53.376 169.344 53.4 ;
    END
  END out_b0_i[0]
  PIN out_b0_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 57.216 169.344 57.24 ;
    END
  END out_b0_i[10]
  PIN out_b0_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 57.6 169.344 57.624 ;
    END
  END out_b0_i[11]
  PIN out_b0_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 57.984 169.344 58.008 ;
    END
  END out_b0_i[12]
  PIN out_b0_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 58.368 169.344 58.392 ;
    END
  END out_b0_i[13]
  PIN out_b0_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 58.752 169.344 58.776 ;
    END
  END out_b0_i[14]
  PIN out_b0_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 59.136 169.344 59.16 ;
    END
  END out_b0_i[15]
  PIN out_b0_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 53.76 169.344 53.784 ;
    END
  END out_b0_i[1]
  PIN out_b0_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 54.144 169.344 54.168 ;
    END
  END out_b0_i[2]
  PIN out_b0_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 54.528 169.344 54.552 ;
    END
  END out_b0_i[3]
  PIN out_b0_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 54.912 169.344 54.936 ;
    END
  END out_b0_i[4]
  PIN out_b0_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 55.296 169.344 55.32 ;
    END
  END out_b0_i[5]
  PIN out_b0_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 55.68 169.344 55.704 ;
    END
  END out_b0_i[6]
  PIN out_b0_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 56.064 169.344 56.088 ;
    END
  END out_b0_i[7]
  PIN out_b0_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 56.448 169.344 56.472 ;
    END
  END out_b0_i[8]
  PIN out_b0_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 56.832 169.344 56.856 ;
    END
  END out_b0_i[9]
  PIN out_b0_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 53.568 169.344 53.592 ;
    END
  END out_b0_q[0]
  PIN out_b0_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 57.408 169.344 57.432 ;
    END
  END out_b0_q[10]
  PIN out_b0_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 57.792 169.344 57.816 ;
    END
  END out_b0_q[11]
  PIN out_b0_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 58.176 169.344 58.2 ;
    END
  END out_b0_q[12]
  PIN out_b0_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 58.56 169.344 58.584 ;
    END
  END out_b0_q[13]
  PIN out_b0_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 58.944 169.344 58.968 ;
    END
  END out_b0_q[14]
  PIN out_b0_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 59.328 169.344 59.352 ;
    END
  END out_b0_q[15]
  PIN out_b0_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 53.952 169.344 53.976 ;
    END
  END out_b0_q[1]
  PIN out_b0_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 54.336 169.344 54.36 ;
    END
  END out_b0_q[2]
  PIN out_b0_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 54.72 169.344 54.744 ;
    END
  END out_b0_q[3]
  PIN out_b0_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 55.104 169.344 55.128 ;
    END
  END out_b0_q[4]
  PIN out_b0_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 55.488 169.344 55.512 ;
    END
  END out_b0_q[5]
  PIN out_b0_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 55.872 169.344 55.896 ;
    END
  END out_b0_q[6]
  PIN out_b0_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 56.256 169.344 56.28 ;
    END
  END out_b0_q[7]
  PIN out_b0_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 56.64 169.344 56.664 ;
    END
  END out_b0_q[8]
  PIN out_b0_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 57.024 169.344 57.048 ;
    END
  END out_b0_q[9]
  PIN out_b0_sym
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 53.184 169.344 53.208 ;
    END
  END out_b0_sym
  PIN out_b0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 52.992 169.344 53.016 ;
    END
  END out_b0_valid
  PIN out_b1_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 52.416 169.344 52.44 ;
    END
  END out_b1_i[0]
  PIN out_b1_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 48.576 169.344 48.6 ;
    END
  END out_b1_i[10]
  PIN out_b1_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 48.192 169.344 48.216 ;
    END
  END out_b1_i[11]
  PIN out_b1_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 47.808 169.344 47.832 ;
    END
  END out_b1_i[12]
  PIN out_b1_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 47.424 169.344 47.448 ;
    END
  END out_b1_i[13]
  PIN out_b1_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 47.04 169.344 47.064 ;
    END
  END out_b1_i[14]
  PIN out_b1_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 46.656 169.344 46.68 ;
    END
  END out_b1_i[15]
  PIN out_b1_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 52.032 169.344 52.056 ;
    END
  END out_b1_i[1]
  PIN out_b1_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 51.648 169.344 51.672 ;
    END
  END out_b1_i[2]
  PIN out_b1_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 51.264 169.344 51.288 ;
    END
  END out_b1_i[3]
  PIN out_b1_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 50.88 169.344 50.904 ;
    END
  END out_b1_i[4]
  PIN out_b1_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 50.496 169.344 50.52 ;
    END
  END out_b1_i[5]
  PIN out_b1_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 50.112 169.344 50.136 ;
    END
  END out_b1_i[6]
  PIN out_b1_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 49.728 169.344 49.752 ;
    END
  END out_b1_i[7]
  PIN out_b1_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 49.344 169.344 49.368 ;
    END
  END out_b1_i[8]
  PIN out_b1_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 48.96 169.344 48.984 ;
    END
  END out_b1_i[9]
  PIN out_b1_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 52.224 169.344 52.248 ;
    END
  END out_b1_q[0]
  PIN out_b1_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 48.384 169.344 48.408 ;
    END
  END out_b1_q[10]
  PIN out_b1_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 48 169.344 48.024 ;
    END
  END out_b1_q[11]
  PIN out_b1_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 47.616 169.344 47.64 ;
    END
  END out_b1_q[12]
  PIN out_b1_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 47.232 169.344 47.256 ;
    END
  END out_b1_q[13]
  PIN out_b1_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 46.848 169.344 46.872 ;
    END
  END out_b1_q[14]
  PIN out_b1_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 46.464 169.344 46.488 ;
    END
  END out_b1_q[15]
  PIN out_b1_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 51.84 169.344 51.864 ;
    END
  END out_b1_q[1]
  PIN out_b1_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 51.456 169.344 51.48 ;
    END
  END out_b1_q[2]
  PIN out_b1_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 51.072 169.344 51.096 ;
    END
  END out_b1_q[3]
  PIN out_b1_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 50.688 169.344 50.712 ;
    END
  END out_b1_q[4]
  PIN out_b1_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 50.304 169.344 50.328 ;
    END
  END out_b1_q[5]
  PIN out_b1_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 49.92 169.344 49.944 ;
    END
  END out_b1_q[6]
  PIN out_b1_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 49.536 169.344 49.56 ;
    END
  END out_b1_q[7]
  PIN out_b1_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 49.152 169.344 49.176 ;
    END
  END out_b1_q[8]
  PIN out_b1_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 48.768 169.344 48.792 ;
    END
  END out_b1_q[9]
  PIN out_b1_sym
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 52.608 169.344 52.632 ;
    END
  END out_b1_sym
  PIN out_b1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  169.104 52.8 169.344 52.824 ;
    END
  END out_b1_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 105.6 77.112 105.84 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.856 105.6 77.88 105.84 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 105.6 85.56 105.84 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 105.6 86.328 105.84 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 105.6 87.096 105.84 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 105.6 87.864 105.84 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 105.6 88.632 105.84 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.376 105.6 89.4 105.84 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 105.6 78.648 105.84 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 105.6 79.416 105.84 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 105.6 80.184 105.84 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 105.6 80.952 105.84 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 105.6 81.72 105.84 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 105.6 82.488 105.84 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.232 105.6 83.256 105.84 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 105.6 84.024 105.84 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 105.6 84.792 105.84 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.472 105.6 77.496 105.84 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 105.6 78.264 105.84 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 105.6 85.944 105.84 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 105.6 86.712 105.84 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.456 105.6 87.48 105.84 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 105.6 88.248 105.84 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 105.6 89.016 105.84 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 105.6 89.784 105.84 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 105.6 79.032 105.84 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 105.6 79.8 105.84 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 105.6 80.568 105.84 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 105.6 81.336 105.84 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 105.6 82.104 105.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.848 105.6 82.872 105.84 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 105.6 83.64 105.84 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 105.6 84.408 105.84 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 105.6 85.176 105.84 ;
    END
  END scan_out[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  3.508 5.68 166.052 7.28 ;
    END
    PORT
      LAYER M8 ;
        RECT  3.508 27.28 166.052 28.88 ;
    END
    PORT
      LAYER M8 ;
        RECT  3.508 48.88 166.052 50.48 ;
    END
    PORT
      LAYER M8 ;
        RECT  3.508 70.48 166.052 72.08 ;
    END
    PORT
      LAYER M8 ;
        RECT  3.508 92.08 166.052 93.68 ;
    END
    PORT
      LAYER M9 ;
        RECT  156.88 1.071 158.48 104.769 ;
        RECT  135.28 1.071 136.88 104.769 ;
        RECT  113.68 1.071 115.28 104.769 ;
        RECT  92.08 1.071 93.68 104.769 ;
        RECT  70.48 1.071 72.08 104.769 ;
        RECT  48.88 1.071 50.48 104.769 ;
        RECT  27.28 1.071 28.88 104.769 ;
        RECT  5.68 1.071 7.28 104.769 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  4.596 8.88 167.14 10.48 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.596 30.48 167.14 32.08 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.596 52.08 167.14 53.68 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.596 73.68 167.14 75.28 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.596 95.28 167.14 96.88 ;
    END
    PORT
      LAYER M9 ;
        RECT  160.08 1.071 161.68 104.769 ;
        RECT  138.48 1.071 140.08 104.769 ;
        RECT  116.88 1.071 118.48 104.769 ;
        RECT  95.28 1.071 96.88 104.769 ;
        RECT  73.68 1.071 75.28 104.769 ;
        RECT  52.08 1.071 53.68 104.769 ;
        RECT  30.48 1.071 32.08 104.769 ;
        RECT  8.88 1.071 10.48 104.769 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 169.344 105.84 ;
    LAYER LVTP ;
     RECT  0 0 169.344 105.84 ;
    LAYER RVTN ;
     RECT  0 0 169.344 105.84 ;
    LAYER RVTP ;
     RECT  0 0 169.344 105.84 ;
    LAYER SLVTN ;
     RECT  0 0 169.344 105.84 ;
    LAYER SLVTP ;
     RECT  0 0 169.344 105.84 ;
    LAYER M1 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M2 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M3 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M4 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M5 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M6 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M7 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M8 ;
     RECT  0 0 169.344 105.84 ;
    LAYER M9 ;
     RECT  0 0 169.344 105.84 ;
  END
END ibadan_cfr
END LIBRARY
