VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lrx_lane
  FOREIGN lrx_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 1412.16 BY 695.52 ;
  PIN cfg_code[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 328.24 1412.16 328.64 ;
    END
  END cfg_code[0]
  PIN cfg_code[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 311.44 1412.16 311.84 ;
    END
  END cfg_code[10]
  PIN cfg_code[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 309.76 1412.16 310.16 ;
    END
  END cfg_code[11]
  PIN cfg_code[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 308.08 1412.16 308.48 ;
    END
  END cfg_code[12]
  PIN cfg_code[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 306.4 1412.16 306.8 ;
    END
  END cfg_code[13]
  PIN cfg_code[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 304.72 1412.16 305.12 ;
    END
  END cfg_code[14]
  PIN cfg_code[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 303.04 1412.16 303.44 ;
    END
  END cfg_code[15]
  PIN cfg_code[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 326.56 1412.16 326.96 ;
    END
  END cfg_code[1]
  PIN cfg_code[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 324.88 1412.16 325.28 ;
    END
  END cfg_code[2]
  PIN cfg_code[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 323.2 1412.16 323.6 ;
    END
  END cfg_code[3]
  PIN cfg_code[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 321.52 1412.16 321.92 ;
    END
  END cfg_code[4]
  PIN cfg_code[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 319.84 1412.16 320.24 ;
    END
  END cfg_code[5]
  PIN cfg_code[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 318.16 1412.16 318.56 ;
    END
  END cfg_code[6]
  PIN cfg_code[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 316.48 1412.16 316.88 ;
    END
  END cfg_code[7]
  PIN cfg_code[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 314.8 1412.16 315.2 ;
    END
  END cfg_code[8]
  PIN cfg_code[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 313.12 1412.16 313.52 ;
    END
  END cfg_code[9]
  PIN cfg_lane[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 301.36 1412.16 301.76 ;
    END
  END cfg_lane[0]
  PIN cfg_lane[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 299.68 1412.16 300.08 ;
    END
  END cfg_lane[1]
  PIN cfg_pre_words[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 298 1412.16 298.4 ;
    END
  END cfg_pre_words[0]
  PIN cfg_pre_words[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 296.32 1412.16 296.72 ;
    END
  END cfg_pre_words[1]
  PIN cfg_pre_words[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 294.64 1412.16 295.04 ;
    END
  END cfg_pre_words[2]
  PIN cfg_shot_seq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 292.96 1412.16 293.36 ;
    END
  END cfg_shot_seq[0]
  PIN cfg_shot_seq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 291.28 1412.16 291.68 ;
    END
  END cfg_shot_seq[1]
  PIN cfg_shot_seq[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 289.6 1412.16 290 ;
    END
  END cfg_shot_seq[2]
  PIN cfg_shot_seq[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 287.92 1412.16 288.32 ;
    END
  END cfg_shot_seq[3]
  PIN cfg_shot_seq[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 286.24 1412.16 286.64 ;
    END
  END cfg_shot_seq[4]
  PIN cfg_shot_seq[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 284.56 1412.16 284.96 ;
    END
  END cfg_shot_seq[5]
  PIN cfg_shot_seq[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 282.88 1412.16 283.28 ;
    END
  END cfg_shot_seq[6]
  PIN cfg_shot_seq[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 281.2 1412.16 281.6 ;
    END
  END cfg_shot_seq[7]
  PIN cfg_shot_words[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 279.52 1412.16 279.92 ;
    END
  END cfg_shot_words[0]
  PIN cfg_shot_words[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 262.72 1412.16 263.12 ;
    END
  END cfg_shot_words[10]
  PIN cfg_shot_words[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 261.04 1412.16 261.44 ;
    END
  END cfg_shot_words[11]
  PIN cfg_shot_words[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 259.36 1412.16 259.76 ;
    END
  END cfg_shot_words[12]
  PIN cfg_shot_words[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 277.84 1412.16 278.24 ;
    END
  END cfg_shot_words[1]
  PIN cfg_shot_words[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 276.16 1412.16 276.56 ;
    END
  END cfg_shot_words[2]
  PIN cfg_shot_words[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 274.48 1412.16 274.88 ;
    END
  END cfg_shot_words[3]
  PIN cfg_shot_words[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 272.8 1412.16 273.2 ;
    END
  END cfg_shot_words[4]
  PIN cfg_shot_words[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 271.12 1412.16 271.52 ;
    END
  END cfg_shot_words[5]
  PIN cfg_shot_words[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 269.44 1412.16 269.84 ;
    END
  END cfg_shot_words[6]
  PIN cfg_shot_words[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 267.76 1412.16 268.16 ;
    END
  END cfg_shot_words[7]
  PIN cfg_shot_words[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 266.08 1412.16 266.48 ;
    END
  END cfg_shot_words[8]
  PIN cfg_shot_words[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 264.4 1412.16 264.8 ;
    END
  END cfg_shot_words[9]
  PIN cfg_thr_offset[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 257.68 1412.16 258.08 ;
    END
  END cfg_thr_offset[0]
  PIN cfg_thr_offset[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 240.88 1412.16 241.28 ;
    END
  END cfg_thr_offset[10]
  PIN cfg_thr_offset[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 239.2 1412.16 239.6 ;
    END
  END cfg_thr_offset[11]
  PIN cfg_thr_offset[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 237.52 1412.16 237.92 ;
    END
  END cfg_thr_offset[12]
  PIN cfg_thr_offset[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 235.84 1412.16 236.24 ;
    END
  END cfg_thr_offset[13]
  PIN cfg_thr_offset[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 234.16 1412.16 234.56 ;
    END
  END cfg_thr_offset[14]
  PIN cfg_thr_offset[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 232.48 1412.16 232.88 ;
    END
  END cfg_thr_offset[15]
  PIN cfg_thr_offset[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 256 1412.16 256.4 ;
    END
  END cfg_thr_offset[1]
  PIN cfg_thr_offset[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 254.32 1412.16 254.72 ;
    END
  END cfg_thr_offset[2]
  PIN cfg_thr_offset[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 252.64 1412.16 253.04 ;
    END
  END cfg_thr_offset[3]
  PIN cfg_thr_offset[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 250.96 1412.16 251.36 ;
    END
  END cfg_thr_offset[4]
  PIN cfg_thr_offset[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 249.28 1412.16 249.68 ;
    END
  END cfg_thr_offset[5]
  PIN cfg_thr_offset[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 247.6 1412.16 248 ;
    END
  END cfg_thr_offset[6]
  PIN cfg_thr_offset[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 245.92 1412.16 246.32 ;
    END
  END cfg_thr_offset[7]
  PIN cfg_thr_offset[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 244.24 1412.16 244.64 ;
    END
  END cfg_thr_offset[8]
  PIN cfg_thr_offset[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 242.56 1412.16 242.96 ;
    END
  END cfg_thr_offset[9]
  PIN cfg_thr_scale[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 230.8 1412.16 231.2 ;
    END
  END cfg_thr_scale[0]
  PIN cfg_thr_scale[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 229.12 1412.16 229.52 ;
    END
  END cfg_thr_scale[1]
  PIN cfg_thr_scale[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 227.44 1412.16 227.84 ;
    END
  END cfg_thr_scale[2]
  PIN cfg_thr_scale[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 225.76 1412.16 226.16 ;
    END
  END cfg_thr_scale[3]
  PIN cfg_thr_scale[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 224.08 1412.16 224.48 ;
    END
  END cfg_thr_scale[4]
  PIN cfg_thr_scale[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 222.4 1412.16 222.8 ;
    END
  END cfg_thr_scale[5]
  PIN cfg_thr_scale[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 220.72 1412.16 221.12 ;
    END
  END cfg_thr_scale[6]
  PIN cfg_thr_scale[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 219.04 1412.16 219.44 ;
    END
  END cfg_thr_scale[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 336.64 1412.16 337.04 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 334.96 1412.16 335.36 ;
    END
  END core_rst_n
  PIN mark_drop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 333.28 1412.16 333.68 ;
    END
  END mark_drop
  PIN mark_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 331.6 1412.16 332 ;
    END
  END mark_ready
  PIN mark_release
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 329.92 1412.16 330.32 ;
    END
  END mark_release
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 342.52 1 342.92 ;
    END
  END rx_clk
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 409.72 1 410.12 ;
    END
  END rx_data[0]
  PIN rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 376.12 1 376.52 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 372.76 1 373.16 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 369.4 1 369.8 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.04 1 366.44 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 362.68 1 363.08 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 359.32 1 359.72 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 355.96 1 356.36 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 352.6 1 353 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 349.24 1 349.64 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 345.88 1 346.28 ;
    END
  END rx_data[19]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.36 1 406.76 ;
    END
  END rx_data[1]
  PIN rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 339.16 1 339.56 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 335.8 1 336.2 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 332.44 1 332.84 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 329.08 1 329.48 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 325.72 1 326.12 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.36 1 322.76 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 319 1 319.4 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 315.64 1 316.04 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 312.28 1 312.68 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 308.92 1 309.32 ;
    END
  END rx_data[29]
  PIN rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 403 1 403.4 ;
    END
  END rx_data[2]
  PIN rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 305.56 1 305.96 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.2 1 302.6 ;
    END
  END rx_data[31]
  PIN rx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 298.84 1 299.24 ;
    END
  END rx_data[32]
  PIN rx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.48 1 295.88 ;
    END
  END rx_data[33]
  PIN rx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 292.12 1 292.52 ;
    END
  END rx_data[34]
  PIN rx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 288.76 1 289.16 ;
    END
  END rx_data[35]
  PIN rx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.4 1 285.8 ;
    END
  END rx_data[36]
  PIN rx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.04 1 282.44 ;
    END
  END rx_data[37]
  PIN rx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 278.68 1 279.08 ;
    END
  END rx_data[38]
  PIN rx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 275.32 1 275.72 ;
    END
  END rx_data[39]
  PIN rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 399.64 1 400.04 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 396.28 1 396.68 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 392.92 1 393.32 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 389.56 1 389.96 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 386.2 1 386.6 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.84 1 383.24 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.48 1 379.88 ;
    END
  END rx_data[9]
  PIN rx_marker
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 413.08 1 413.48 ;
    END
  END rx_marker
  PIN rx_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 419.8 1 420.2 ;
    END
  END rx_rst_n
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.44 1 416.84 ;
    END
  END rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 476.08 1412.16 476.48 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 472.72 1412.16 473.12 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 471.04 1412.16 471.44 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 469.36 1412.16 469.76 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 467.68 1412.16 468.08 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 466 1412.16 466.4 ;
    END
  END scan_in[4]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 464.32 1412.16 464.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 462.64 1412.16 463.04 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 460.96 1412.16 461.36 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 459.28 1412.16 459.68 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 457.6 1412.16 458 ;
    END
  END scan_out[4]
  PIN stat_abort
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 455.92 1412.16 456.32 ;
    END
  END stat_abort
  PIN stat_drop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 454.24 1412.16 454.64 ;
    END
  END stat_drop
  PIN stat_short
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 452.56 1412.16 452.96 ;
    END
  END stat_short
  PIN stat_slip
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 450.88 1412.16 451.28 ;
    END
  END stat_slip
  PIN stat_window
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 449.2 1412.16 449.6 ;
    END
  END stat_window
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 474.4 1412.16 474.8 ;
    END
  END test_mode
  PIN win_bank_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 447.52 1412.16 447.92 ;
    END
  END win_bank_ready
  PIN win_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 445.84 1412.16 446.24 ;
    END
  END win_count[0]
  PIN win_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 444.16 1412.16 444.56 ;
    END
  END win_count[1]
  PIN win_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 442.48 1412.16 442.88 ;
    END
  END win_count[2]
  PIN win_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 440.8 1412.16 441.2 ;
    END
  END win_count[3]
  PIN win_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 439.12 1412.16 439.52 ;
    END
  END win_count[4]
  PIN win_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 437.44 1412.16 437.84 ;
    END
  END win_count[5]
  PIN win_free
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 435.76 1412.16 436.16 ;
    END
  END win_free
  PIN win_rd_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 434.08 1412.16 434.48 ;
    END
  END win_rd_addr[0]
  PIN win_rd_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 432.4 1412.16 432.8 ;
    END
  END win_rd_addr[1]
  PIN win_rd_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 430.72 1412.16 431.12 ;
    END
  END win_rd_addr[2]
  PIN win_rd_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 429.04 1412.16 429.44 ;
    END
  END win_rd_addr[3]
  PIN win_rd_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 427.36 1412.16 427.76 ;
    END
  END win_rd_addr[4]
  PIN win_rd_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 425.68 1412.16 426.08 ;
    END
  END win_rd_addr[5]
  PIN win_rd_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 424 1412.16 424.4 ;
    END
  END win_rd_addr[6]
  PIN win_rd_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 422.32 1412.16 422.72 ;
    END
  END win_rd_addr[7]
  PIN win_rd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 420.64 1412.16 421.04 ;
    END
  END win_rd_data[0]
  PIN win_rd_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 403.84 1412.16 404.24 ;
    END
  END win_rd_data[10]
  PIN win_rd_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 402.16 1412.16 402.56 ;
    END
  END win_rd_data[11]
  PIN win_rd_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 400.48 1412.16 400.88 ;
    END
  END win_rd_data[12]
  PIN win_rd_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 398.8 1412.16 399.2 ;
    END
  END win_rd_data[13]
  PIN win_rd_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 397.12 1412.16 397.52 ;
    END
  END win_rd_data[14]
  PIN win_rd_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 395.44 1412.16 395.84 ;
    END
  END win_rd_data[15]
  PIN win_rd_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 393.76 1412.16 394.16 ;
    END
  END win_rd_data[16]
  PIN win_rd_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 392.08 1412.16 392.48 ;
    END
  END win_rd_data[17]
  PIN win_rd_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 390.4 1412.16 390.8 ;
    END
  END win_rd_data[18]
  PIN win_rd_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 388.72 1412.16 389.12 ;
    END
  END win_rd_data[19]
  PIN win_rd_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 418.96 1412.16 419.36 ;
    END
  END win_rd_data[1]
  PIN win_rd_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 387.04 1412.16 387.44 ;
    END
  END win_rd_data[20]
  PIN win_rd_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 385.36 1412.16 385.76 ;
    END
  END win_rd_data[21]
  PIN win_rd_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 383.68 1412.16 384.08 ;
    END
  END win_rd_data[22]
  PIN win_rd_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 382 1412.16 382.4 ;
    END
  END win_rd_data[23]
  PIN win_rd_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 380.32 1412.16 380.72 ;
    END
  END win_rd_data[24]
  PIN win_rd_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 378.64 1412.16 379.04 ;
    END
  END win_rd_data[25]
  PIN win_rd_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 376.96 1412.16 377.36 ;
    END
  END win_rd_data[26]
  PIN win_rd_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 375.28 1412.16 375.68 ;
    END
  END win_rd_data[27]
  PIN win_rd_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 373.6 1412.16 374 ;
    END
  END win_rd_data[28]
  PIN win_rd_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 371.92 1412.16 372.32 ;
    END
  END win_rd_data[29]
  PIN win_rd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 417.28 1412.16 417.68 ;
    END
  END win_rd_data[2]
  PIN win_rd_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 370.24 1412.16 370.64 ;
    END
  END win_rd_data[30]
  PIN win_rd_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 368.56 1412.16 368.96 ;
    END
  END win_rd_data[31]
  PIN win_rd_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 366.88 1412.16 367.28 ;
    END
  END win_rd_data[32]
  PIN win_rd_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 365.2 1412.16 365.6 ;
    END
  END win_rd_data[33]
  PIN win_rd_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 363.52 1412.16 363.92 ;
    END
  END win_rd_data[34]
  PIN win_rd_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 361.84 1412.16 362.24 ;
    END
  END win_rd_data[35]
  PIN win_rd_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 360.16 1412.16 360.56 ;
    END
  END win_rd_data[36]
  PIN win_rd_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 358.48 1412.16 358.88 ;
    END
  END win_rd_data[37]
  PIN win_rd_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 356.8 1412.16 357.2 ;
    END
  END win_rd_data[38]
  PIN win_rd_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 355.12 1412.16 355.52 ;
    END
  END win_rd_data[39]
  PIN win_rd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 415.6 1412.16 416 ;
    END
  END win_rd_data[3]
  PIN win_rd_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 353.44 1412.16 353.84 ;
    END
  END win_rd_data[40]
  PIN win_rd_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 351.76 1412.16 352.16 ;
    END
  END win_rd_data[41]
  PIN win_rd_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 350.08 1412.16 350.48 ;
    END
  END win_rd_data[42]
  PIN win_rd_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 348.4 1412.16 348.8 ;
    END
  END win_rd_data[43]
  PIN win_rd_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 346.72 1412.16 347.12 ;
    END
  END win_rd_data[44]
  PIN win_rd_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 345.04 1412.16 345.44 ;
    END
  END win_rd_data[45]
  PIN win_rd_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 343.36 1412.16 343.76 ;
    END
  END win_rd_data[46]
  PIN win_rd_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 341.68 1412.16 342.08 ;
    END
  END win_rd_data[47]
  PIN win_rd_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 413.92 1412.16 414.32 ;
    END
  END win_rd_data[4]
  PIN win_rd_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 412.24 1412.16 412.64 ;
    END
  END win_rd_data[5]
  PIN win_rd_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 410.56 1412.16 410.96 ;
    END
  END win_rd_data[6]
  PIN win_rd_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 408.88 1412.16 409.28 ;
    END
  END win_rd_data[7]
  PIN win_rd_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 407.2 1412.16 407.6 ;
    END
  END win_rd_data[8]
  PIN win_rd_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 405.52 1412.16 405.92 ;
    END
  END win_rd_data[9]
  PIN win_rd_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 340 1412.16 340.4 ;
    END
  END win_rd_req
  PIN win_rd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1411.16 338.32 1412.16 338.72 ;
    END
  END win_rd_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1374.26 693.88 1376.46 695.52 ;
        RECT  1374.26 0 1376.46 1.64 ;
        RECT  1374.26 0 1376.46 695.52 ;
        RECT  1298.66 693.88 1300.86 695.52 ;
        RECT  1298.66 0 1300.86 1.64 ;
        RECT  1298.66 0 1300.86 695.52 ;
        RECT  1223.06 693.88 1225.26 695.52 ;
        RECT  1223.06 0 1225.26 1.64 ;
        RECT  1223.06 0 1225.26 695.52 ;
        RECT  1147.46 693.88 1149.66 695.52 ;
        RECT  1147.46 0 1149.66 1.64 ;
        RECT  1147.46 0 1149.66 695.52 ;
        RECT  1071.86 693.88 1074.06 695.52 ;
        RECT  1071.86 0 1074.06 1.64 ;
        RECT  1071.86 0 1074.06 695.52 ;
        RECT  996.26 693.88 998.46 695.52 ;
        RECT  996.26 0 998.46 1.64 ;
        RECT  996.26 0 998.46 695.52 ;
        RECT  920.66 693.88 922.86 695.52 ;
        RECT  920.66 0 922.86 1.64 ;
        RECT  920.66 0 922.86 695.52 ;
        RECT  845.06 693.88 847.26 695.52 ;
        RECT  845.06 0 847.26 1.64 ;
        RECT  845.06 0 847.26 695.52 ;
        RECT  769.46 693.88 771.66 695.52 ;
        RECT  769.46 0 771.66 1.64 ;
        RECT  769.46 0 771.66 695.52 ;
        RECT  693.86 693.88 696.06 695.52 ;
        RECT  693.86 0 696.06 1.64 ;
        RECT  693.86 0 696.06 695.52 ;
        RECT  618.26 693.88 620.46 695.52 ;
        RECT  618.26 0 620.46 1.64 ;
        RECT  618.26 0 620.46 695.52 ;
        RECT  542.66 693.88 544.86 695.52 ;
        RECT  542.66 0 544.86 1.64 ;
        RECT  542.66 0 544.86 695.52 ;
        RECT  467.06 693.88 469.26 695.52 ;
        RECT  467.06 0 469.26 1.64 ;
        RECT  467.06 0 469.26 695.52 ;
        RECT  391.46 693.88 393.66 695.52 ;
        RECT  391.46 0 393.66 1.64 ;
        RECT  391.46 0 393.66 695.52 ;
        RECT  315.86 693.88 318.06 695.52 ;
        RECT  315.86 0 318.06 1.64 ;
        RECT  315.86 0 318.06 695.52 ;
        RECT  240.26 693.88 242.46 695.52 ;
        RECT  240.26 0 242.46 1.64 ;
        RECT  240.26 0 242.46 695.52 ;
        RECT  164.66 693.88 166.86 695.52 ;
        RECT  164.66 0 166.86 1.64 ;
        RECT  164.66 0 166.86 695.52 ;
        RECT  89.06 693.88 91.26 695.52 ;
        RECT  89.06 0 91.26 1.64 ;
        RECT  89.06 0 91.26 695.52 ;
        RECT  13.46 693.88 15.66 695.52 ;
        RECT  13.46 0 15.66 1.64 ;
        RECT  13.46 0 15.66 695.52 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1336.46 693.88 1338.66 695.52 ;
        RECT  1336.46 0 1338.66 1.64 ;
        RECT  1336.46 0 1338.66 695.52 ;
        RECT  1260.86 693.88 1263.06 695.52 ;
        RECT  1260.86 0 1263.06 1.64 ;
        RECT  1260.86 0 1263.06 695.52 ;
        RECT  1185.26 693.88 1187.46 695.52 ;
        RECT  1185.26 0 1187.46 1.64 ;
        RECT  1185.26 0 1187.46 695.52 ;
        RECT  1109.66 693.88 1111.86 695.52 ;
        RECT  1109.66 0 1111.86 1.64 ;
        RECT  1109.66 0 1111.86 695.52 ;
        RECT  1034.06 693.88 1036.26 695.52 ;
        RECT  1034.06 0 1036.26 1.64 ;
        RECT  1034.06 0 1036.26 695.52 ;
        RECT  958.46 693.88 960.66 695.52 ;
        RECT  958.46 0 960.66 1.64 ;
        RECT  958.46 0 960.66 695.52 ;
        RECT  882.86 693.88 885.06 695.52 ;
        RECT  882.86 0 885.06 1.64 ;
        RECT  882.86 0 885.06 695.52 ;
        RECT  807.26 693.88 809.46 695.52 ;
        RECT  807.26 0 809.46 1.64 ;
        RECT  807.26 0 809.46 695.52 ;
        RECT  731.66 693.88 733.86 695.52 ;
        RECT  731.66 0 733.86 1.64 ;
        RECT  731.66 0 733.86 695.52 ;
        RECT  656.06 693.88 658.26 695.52 ;
        RECT  656.06 0 658.26 1.64 ;
        RECT  656.06 0 658.26 695.52 ;
        RECT  580.46 693.88 582.66 695.52 ;
        RECT  580.46 0 582.66 1.64 ;
        RECT  580.46 0 582.66 695.52 ;
        RECT  504.86 693.88 507.06 695.52 ;
        RECT  504.86 0 507.06 1.64 ;
        RECT  504.86 0 507.06 695.52 ;
        RECT  429.26 693.88 431.46 695.52 ;
        RECT  429.26 0 431.46 1.64 ;
        RECT  429.26 0 431.46 695.52 ;
        RECT  353.66 693.88 355.86 695.52 ;
        RECT  353.66 0 355.86 1.64 ;
        RECT  353.66 0 355.86 695.52 ;
        RECT  278.06 693.88 280.26 695.52 ;
        RECT  278.06 0 280.26 1.64 ;
        RECT  278.06 0 280.26 695.52 ;
        RECT  202.46 693.88 204.66 695.52 ;
        RECT  202.46 0 204.66 1.64 ;
        RECT  202.46 0 204.66 695.52 ;
        RECT  126.86 693.88 129.06 695.52 ;
        RECT  126.86 0 129.06 1.64 ;
        RECT  126.86 0 129.06 695.52 ;
        RECT  51.26 693.88 53.46 695.52 ;
        RECT  51.26 0 53.46 1.64 ;
        RECT  51.26 0 53.46 695.52 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1412.16 695.52 ;
    LAYER Metal2 ;
     RECT  0 0 1412.16 695.52 ;
    LAYER Metal3 ;
     RECT  0 0 1412.16 695.52 ;
    LAYER Metal4 ;
     RECT  0 0 1412.16 695.52 ;
    LAYER Metal5 ;
     RECT  0 0 1412.16 695.52 ;
    LAYER TopMetal1 ;
     RECT  0 0 1412.16 695.52 ;
  END
END lrx_lane
END LIBRARY
