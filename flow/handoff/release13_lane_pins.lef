# Generated from the abstract of the lane of release 1.3 (commit 004e727, make lane-views) by
# python3 flow/handoff/lef_compare.py --write-pins build/trace_lane/trace_lane.lef --out flow/handoff/release13_lane_pins.lef --source 'the lane of release 1.3 (commit 004e727, make lane-views)'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO trace_lane
  FOREIGN trace_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 1344.96 BY 710.64 ;
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 147.32 1344.96 147.52 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 164.12 1344.96 164.32 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 155.72 1344.96 155.92 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 157.4 1344.96 157.6 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 156.56 1344.96 156.76 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 164.96 1344.96 165.16 ;
    END
  END bist_addr[5]
  PIN bist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 162.44 1344.96 162.64 ;
    END
  END bist_addr[6]
  PIN bist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 171.68 1344.96 171.88 ;
    END
  END bist_addr[7]
  PIN bist_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 173.36 1344.96 173.56 ;
    END
  END bist_clear
  PIN bist_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 148.16 1344.96 148.36 ;
    END
  END bist_data
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 166.64 1344.96 166.84 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 180.92 1344.96 181.12 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 174.2 1344.96 174.4 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 172.52 1344.96 172.72 ;
    END
  END bist_fail[2]
  PIN bist_men
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 163.28 1344.96 163.48 ;
    END
  END bist_men
  PIN bist_ren
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 165.8 1344.96 166 ;
    END
  END bist_ren
  PIN bist_wen
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 167.48 1344.96 167.68 ;
    END
  END bist_wen
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 593.36 1344.96 593.56 ;
    END
  END clk
  PIN drop_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 616.04 1344.96 616.24 ;
    END
  END drop_strobe
  PIN lane_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 631.16 1344.96 631.36 ;
    END
  END lane_enable
  PIN lane_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 558.08 1344.96 558.28 ;
    END
  END lane_idle
  PIN lane_restart
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 629.48 1344.96 629.68 ;
    END
  END lane_restart
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 248.96 1344.96 249.16 ;
    END
  END rec_data[0]
  PIN rec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 249.8 1344.96 250 ;
    END
  END rec_data[10]
  PIN rec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 250.64 1344.96 250.84 ;
    END
  END rec_data[11]
  PIN rec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 311.12 1344.96 311.32 ;
    END
  END rec_data[12]
  PIN rec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 305.24 1344.96 305.44 ;
    END
  END rec_data[13]
  PIN rec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 326.24 1344.96 326.44 ;
    END
  END rec_data[14]
  PIN rec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 307.76 1344.96 307.96 ;
    END
  END rec_data[15]
  PIN rec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 321.2 1344.96 321.4 ;
    END
  END rec_data[16]
  PIN rec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 319.52 1344.96 319.72 ;
    END
  END rec_data[17]
  PIN rec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 306.92 1344.96 307.12 ;
    END
  END rec_data[18]
  PIN rec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 251.48 1344.96 251.68 ;
    END
  END rec_data[19]
  PIN rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 252.32 1344.96 252.52 ;
    END
  END rec_data[1]
  PIN rec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 308.6 1344.96 308.8 ;
    END
  END rec_data[20]
  PIN rec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 312.8 1344.96 313 ;
    END
  END rec_data[21]
  PIN rec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 309.44 1344.96 309.64 ;
    END
  END rec_data[22]
  PIN rec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 327.08 1344.96 327.28 ;
    END
  END rec_data[23]
  PIN rec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 315.32 1344.96 315.52 ;
    END
  END rec_data[24]
  PIN rec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 317.84 1344.96 318.04 ;
    END
  END rec_data[25]
  PIN rec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 300.2 1344.96 300.4 ;
    END
  END rec_data[26]
  PIN rec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 316.16 1344.96 316.36 ;
    END
  END rec_data[27]
  PIN rec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 302.72 1344.96 302.92 ;
    END
  END rec_data[28]
  PIN rec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 253.16 1344.96 253.36 ;
    END
  END rec_data[29]
  PIN rec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 254 1344.96 254.2 ;
    END
  END rec_data[2]
  PIN rec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 254.84 1344.96 255.04 ;
    END
  END rec_data[30]
  PIN rec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 317 1344.96 317.2 ;
    END
  END rec_data[31]
  PIN rec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 318.68 1344.96 318.88 ;
    END
  END rec_data[32]
  PIN rec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 255.68 1344.96 255.88 ;
    END
  END rec_data[33]
  PIN rec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 256.52 1344.96 256.72 ;
    END
  END rec_data[34]
  PIN rec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 310.28 1344.96 310.48 ;
    END
  END rec_data[35]
  PIN rec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 257.36 1344.96 257.56 ;
    END
  END rec_data[36]
  PIN rec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 258.2 1344.96 258.4 ;
    END
  END rec_data[37]
  PIN rec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 259.04 1344.96 259.24 ;
    END
  END rec_data[38]
  PIN rec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 259.88 1344.96 260.08 ;
    END
  END rec_data[39]
  PIN rec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 260.72 1344.96 260.92 ;
    END
  END rec_data[3]
  PIN rec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 261.56 1344.96 261.76 ;
    END
  END rec_data[40]
  PIN rec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 262.4 1344.96 262.6 ;
    END
  END rec_data[41]
  PIN rec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 263.24 1344.96 263.44 ;
    END
  END rec_data[42]
  PIN rec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 264.08 1344.96 264.28 ;
    END
  END rec_data[43]
  PIN rec_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 264.92 1344.96 265.12 ;
    END
  END rec_data[44]
  PIN rec_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 265.76 1344.96 265.96 ;
    END
  END rec_data[45]
  PIN rec_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 291.8 1344.96 292 ;
    END
  END rec_data[46]
  PIN rec_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 266.6 1344.96 266.8 ;
    END
  END rec_data[47]
  PIN rec_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 267.44 1344.96 267.64 ;
    END
  END rec_data[48]
  PIN rec_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 268.28 1344.96 268.48 ;
    END
  END rec_data[49]
  PIN rec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 269.12 1344.96 269.32 ;
    END
  END rec_data[4]
  PIN rec_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 269.96 1344.96 270.16 ;
    END
  END rec_data[50]
  PIN rec_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 290.96 1344.96 291.16 ;
    END
  END rec_data[51]
  PIN rec_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 270.8 1344.96 271 ;
    END
  END rec_data[52]
  PIN rec_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 271.64 1344.96 271.84 ;
    END
  END rec_data[53]
  PIN rec_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 272.48 1344.96 272.68 ;
    END
  END rec_data[54]
  PIN rec_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 303.56 1344.96 303.76 ;
    END
  END rec_data[55]
  PIN rec_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 273.32 1344.96 273.52 ;
    END
  END rec_data[56]
  PIN rec_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 274.16 1344.96 274.36 ;
    END
  END rec_data[57]
  PIN rec_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 275 1344.96 275.2 ;
    END
  END rec_data[58]
  PIN rec_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 275.84 1344.96 276.04 ;
    END
  END rec_data[59]
  PIN rec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 276.68 1344.96 276.88 ;
    END
  END rec_data[5]
  PIN rec_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 277.52 1344.96 277.72 ;
    END
  END rec_data[60]
  PIN rec_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 278.36 1344.96 278.56 ;
    END
  END rec_data[61]
  PIN rec_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 279.2 1344.96 279.4 ;
    END
  END rec_data[62]
  PIN rec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 280.04 1344.96 280.24 ;
    END
  END rec_data[63]
  PIN rec_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 280.88 1344.96 281.08 ;
    END
  END rec_data[64]
  PIN rec_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 281.72 1344.96 281.92 ;
    END
  END rec_data[65]
  PIN rec_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 282.56 1344.96 282.76 ;
    END
  END rec_data[66]
  PIN rec_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 283.4 1344.96 283.6 ;
    END
  END rec_data[67]
  PIN rec_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 284.24 1344.96 284.44 ;
    END
  END rec_data[68]
  PIN rec_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 285.08 1344.96 285.28 ;
    END
  END rec_data[69]
  PIN rec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 285.92 1344.96 286.12 ;
    END
  END rec_data[6]
  PIN rec_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 286.76 1344.96 286.96 ;
    END
  END rec_data[70]
  PIN rec_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 287.6 1344.96 287.8 ;
    END
  END rec_data[71]
  PIN rec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 288.44 1344.96 288.64 ;
    END
  END rec_data[7]
  PIN rec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 289.28 1344.96 289.48 ;
    END
  END rec_data[8]
  PIN rec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 290.12 1344.96 290.32 ;
    END
  END rec_data[9]
  PIN rec_delta[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 292.64 1344.96 292.84 ;
    END
  END rec_delta[0]
  PIN rec_delta[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 328.76 1344.96 328.96 ;
    END
  END rec_delta[10]
  PIN rec_delta[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 304.4 1344.96 304.6 ;
    END
  END rec_delta[11]
  PIN rec_delta[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 293.48 1344.96 293.68 ;
    END
  END rec_delta[12]
  PIN rec_delta[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 311.96 1344.96 312.16 ;
    END
  END rec_delta[13]
  PIN rec_delta[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 313.64 1344.96 313.84 ;
    END
  END rec_delta[14]
  PIN rec_delta[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 294.32 1344.96 294.52 ;
    END
  END rec_delta[15]
  PIN rec_delta[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 295.16 1344.96 295.36 ;
    END
  END rec_delta[1]
  PIN rec_delta[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 296 1344.96 296.2 ;
    END
  END rec_delta[2]
  PIN rec_delta[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 296.84 1344.96 297.04 ;
    END
  END rec_delta[3]
  PIN rec_delta[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 297.68 1344.96 297.88 ;
    END
  END rec_delta[4]
  PIN rec_delta[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 298.52 1344.96 298.72 ;
    END
  END rec_delta[5]
  PIN rec_delta[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 299.36 1344.96 299.56 ;
    END
  END rec_delta[6]
  PIN rec_delta[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 301.04 1344.96 301.24 ;
    END
  END rec_delta[7]
  PIN rec_delta[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 301.88 1344.96 302.08 ;
    END
  END rec_delta[8]
  PIN rec_delta[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 322.04 1344.96 322.24 ;
    END
  END rec_delta[9]
  PIN rec_len[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 306.08 1344.96 306.28 ;
    END
  END rec_len[0]
  PIN rec_len[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 314.48 1344.96 314.68 ;
    END
  END rec_len[1]
  PIN rec_len[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 320.36 1344.96 320.56 ;
    END
  END rec_len[2]
  PIN rec_len[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 322.88 1344.96 323.08 ;
    END
  END rec_len[3]
  PIN rec_len[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 323.72 1344.96 323.92 ;
    END
  END rec_len[4]
  PIN rec_len[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 324.56 1344.96 324.76 ;
    END
  END rec_len[5]
  PIN rec_len[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 325.4 1344.96 325.6 ;
    END
  END rec_len[6]
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 327.92 1344.96 328.12 ;
    END
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 329.6 1344.96 329.8 ;
    END
  END rec_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 377.48 1344.96 377.68 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 81.8 1344.96 82 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 35.6 1344.96 35.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 36.44 1344.96 36.64 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 238.88 1344.96 239.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 239.72 1344.96 239.92 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 245.6 1344.96 245.8 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 246.44 1344.96 246.64 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 247.28 1344.96 247.48 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 248.12 1344.96 248.32 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 180.08 1344.96 180.28 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 186.8 1344.96 187 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 196.04 1344.96 196.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 204.44 1344.96 204.64 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 206.12 1344.96 206.32 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 213.68 1344.96 213.88 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 216.2 1344.96 216.4 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 242.24 1344.96 242.44 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1344.24 189.32 1344.96 189.52 ;
    END
  END test_mode
  PIN trace_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1068.86 709.92 1069.06 710.64 ;
    END
  END trace_addr[0]
  PIN trace_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1045.82 709.92 1046.02 710.64 ;
    END
  END trace_addr[10]
  PIN trace_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1046.78 709.92 1046.98 710.64 ;
    END
  END trace_addr[11]
  PIN trace_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1063.1 709.92 1063.3 710.64 ;
    END
  END trace_addr[12]
  PIN trace_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1047.74 709.92 1047.94 710.64 ;
    END
  END trace_addr[13]
  PIN trace_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1048.7 709.92 1048.9 710.64 ;
    END
  END trace_addr[14]
  PIN trace_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1049.66 709.92 1049.86 710.64 ;
    END
  END trace_addr[15]
  PIN trace_addr[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1050.62 709.92 1050.82 710.64 ;
    END
  END trace_addr[16]
  PIN trace_addr[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1051.58 709.92 1051.78 710.64 ;
    END
  END trace_addr[17]
  PIN trace_addr[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1052.54 709.92 1052.74 710.64 ;
    END
  END trace_addr[18]
  PIN trace_addr[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1062.14 709.92 1062.34 710.64 ;
    END
  END trace_addr[19]
  PIN trace_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1069.82 709.92 1070.02 710.64 ;
    END
  END trace_addr[1]
  PIN trace_addr[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1053.5 709.92 1053.7 710.64 ;
    END
  END trace_addr[20]
  PIN trace_addr[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1054.46 709.92 1054.66 710.64 ;
    END
  END trace_addr[21]
  PIN trace_addr[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1055.42 709.92 1055.62 710.64 ;
    END
  END trace_addr[22]
  PIN trace_addr[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1064.06 709.92 1064.26 710.64 ;
    END
  END trace_addr[23]
  PIN trace_addr[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1077.5 709.92 1077.7 710.64 ;
    END
  END trace_addr[24]
  PIN trace_addr[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1056.38 709.92 1056.58 710.64 ;
    END
  END trace_addr[25]
  PIN trace_addr[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1057.34 709.92 1057.54 710.64 ;
    END
  END trace_addr[26]
  PIN trace_addr[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1061.18 709.92 1061.38 710.64 ;
    END
  END trace_addr[27]
  PIN trace_addr[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1065.02 709.92 1065.22 710.64 ;
    END
  END trace_addr[28]
  PIN trace_addr[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1065.98 709.92 1066.18 710.64 ;
    END
  END trace_addr[29]
  PIN trace_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1058.3 709.92 1058.5 710.64 ;
    END
  END trace_addr[2]
  PIN trace_addr[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1066.94 709.92 1067.14 710.64 ;
    END
  END trace_addr[30]
  PIN trace_addr[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1059.26 709.92 1059.46 710.64 ;
    END
  END trace_addr[31]
  PIN trace_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1060.22 709.92 1060.42 710.64 ;
    END
  END trace_addr[3]
  PIN trace_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1067.9 709.92 1068.1 710.64 ;
    END
  END trace_addr[4]
  PIN trace_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1070.78 709.92 1070.98 710.64 ;
    END
  END trace_addr[5]
  PIN trace_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1071.74 709.92 1071.94 710.64 ;
    END
  END trace_addr[6]
  PIN trace_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1072.7 709.92 1072.9 710.64 ;
    END
  END trace_addr[7]
  PIN trace_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1073.66 709.92 1073.86 710.64 ;
    END
  END trace_addr[8]
  PIN trace_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1074.62 709.92 1074.82 710.64 ;
    END
  END trace_addr[9]
  PIN trace_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1094.78 709.92 1094.98 710.64 ;
    END
  END trace_data[0]
  PIN trace_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1126.46 709.92 1126.66 710.64 ;
    END
  END trace_data[10]
  PIN trace_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1087.1 709.92 1087.3 710.64 ;
    END
  END trace_data[11]
  PIN trace_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1096.7 709.92 1096.9 710.64 ;
    END
  END trace_data[12]
  PIN trace_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1118.78 709.92 1118.98 710.64 ;
    END
  END trace_data[13]
  PIN trace_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1108.22 709.92 1108.42 710.64 ;
    END
  END trace_data[14]
  PIN trace_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1091.9 709.92 1092.1 710.64 ;
    END
  END trace_data[15]
  PIN trace_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1137.02 709.92 1137.22 710.64 ;
    END
  END trace_data[16]
  PIN trace_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1153.34 709.92 1153.54 710.64 ;
    END
  END trace_data[17]
  PIN trace_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1161.02 709.92 1161.22 710.64 ;
    END
  END trace_data[18]
  PIN trace_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1163.9 709.92 1164.1 710.64 ;
    END
  END trace_data[19]
  PIN trace_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1082.3 709.92 1082.5 710.64 ;
    END
  END trace_data[1]
  PIN trace_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1158.14 709.92 1158.34 710.64 ;
    END
  END trace_data[20]
  PIN trace_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1164.86 709.92 1165.06 710.64 ;
    END
  END trace_data[21]
  PIN trace_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1160.06 709.92 1160.26 710.64 ;
    END
  END trace_data[22]
  PIN trace_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1172.54 709.92 1172.74 710.64 ;
    END
  END trace_data[23]
  PIN trace_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1177.34 709.92 1177.54 710.64 ;
    END
  END trace_data[24]
  PIN trace_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1183.1 709.92 1183.3 710.64 ;
    END
  END trace_data[25]
  PIN trace_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1192.7 709.92 1192.9 710.64 ;
    END
  END trace_data[26]
  PIN trace_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1204.22 709.92 1204.42 710.64 ;
    END
  END trace_data[27]
  PIN trace_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1198.46 709.92 1198.66 710.64 ;
    END
  END trace_data[28]
  PIN trace_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1201.34 709.92 1201.54 710.64 ;
    END
  END trace_data[29]
  PIN trace_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1080.38 709.92 1080.58 710.64 ;
    END
  END trace_data[2]
  PIN trace_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1178.3 709.92 1178.5 710.64 ;
    END
  END trace_data[30]
  PIN trace_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1179.26 709.92 1179.46 710.64 ;
    END
  END trace_data[31]
  PIN trace_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1085.18 709.92 1085.38 710.64 ;
    END
  END trace_data[3]
  PIN trace_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1075.58 709.92 1075.78 710.64 ;
    END
  END trace_data[4]
  PIN trace_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1111.1 709.92 1111.3 710.64 ;
    END
  END trace_data[5]
  PIN trace_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1120.7 709.92 1120.9 710.64 ;
    END
  END trace_data[6]
  PIN trace_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1098.62 709.92 1098.82 710.64 ;
    END
  END trace_data[7]
  PIN trace_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1110.14 709.92 1110.34 710.64 ;
    END
  END trace_data[8]
  PIN trace_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1102.46 709.92 1102.66 710.64 ;
    END
  END trace_data[9]
  PIN trace_pc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1324.22 709.92 1324.42 710.64 ;
    END
  END trace_pc[0]
  PIN trace_pc[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1239.74 709.92 1239.94 710.64 ;
    END
  END trace_pc[10]
  PIN trace_pc[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1250.3 709.92 1250.5 710.64 ;
    END
  END trace_pc[11]
  PIN trace_pc[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1278.14 709.92 1278.34 710.64 ;
    END
  END trace_pc[12]
  PIN trace_pc[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1185.02 709.92 1185.22 710.64 ;
    END
  END trace_pc[13]
  PIN trace_pc[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1281.02 709.92 1281.22 710.64 ;
    END
  END trace_pc[14]
  PIN trace_pc[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1225.34 709.92 1225.54 710.64 ;
    END
  END trace_pc[15]
  PIN trace_pc[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1199.42 709.92 1199.62 710.64 ;
    END
  END trace_pc[16]
  PIN trace_pc[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1217.66 709.92 1217.86 710.64 ;
    END
  END trace_pc[17]
  PIN trace_pc[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1240.7 709.92 1240.9 710.64 ;
    END
  END trace_pc[18]
  PIN trace_pc[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1256.06 709.92 1256.26 710.64 ;
    END
  END trace_pc[19]
  PIN trace_pc[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1323.26 709.92 1323.46 710.64 ;
    END
  END trace_pc[1]
  PIN trace_pc[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1298.3 709.92 1298.5 710.64 ;
    END
  END trace_pc[20]
  PIN trace_pc[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1208.06 709.92 1208.26 710.64 ;
    END
  END trace_pc[21]
  PIN trace_pc[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1261.82 709.92 1262.02 710.64 ;
    END
  END trace_pc[22]
  PIN trace_pc[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1227.26 709.92 1227.46 710.64 ;
    END
  END trace_pc[23]
  PIN trace_pc[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1174.46 709.92 1174.66 710.64 ;
    END
  END trace_pc[24]
  PIN trace_pc[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1197.5 709.92 1197.7 710.64 ;
    END
  END trace_pc[25]
  PIN trace_pc[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1234.94 709.92 1235.14 710.64 ;
    END
  END trace_pc[26]
  PIN trace_pc[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1257.02 709.92 1257.22 710.64 ;
    END
  END trace_pc[27]
  PIN trace_pc[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1296.38 709.92 1296.58 710.64 ;
    END
  END trace_pc[28]
  PIN trace_pc[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1209.02 709.92 1209.22 710.64 ;
    END
  END trace_pc[29]
  PIN trace_pc[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1238.78 709.92 1238.98 710.64 ;
    END
  END trace_pc[2]
  PIN trace_pc[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1262.78 709.92 1262.98 710.64 ;
    END
  END trace_pc[30]
  PIN trace_pc[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1228.22 709.92 1228.42 710.64 ;
    END
  END trace_pc[31]
  PIN trace_pc[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1249.34 709.92 1249.54 710.64 ;
    END
  END trace_pc[3]
  PIN trace_pc[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1277.18 709.92 1277.38 710.64 ;
    END
  END trace_pc[4]
  PIN trace_pc[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1185.98 709.92 1186.18 710.64 ;
    END
  END trace_pc[5]
  PIN trace_pc[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1281.98 709.92 1282.18 710.64 ;
    END
  END trace_pc[6]
  PIN trace_pc[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1229.18 709.92 1229.38 710.64 ;
    END
  END trace_pc[7]
  PIN trace_pc[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1200.38 709.92 1200.58 710.64 ;
    END
  END trace_pc[8]
  PIN trace_pc[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1218.62 709.92 1218.82 710.64 ;
    END
  END trace_pc[9]
  PIN trace_size[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1139.9 709.92 1140.1 710.64 ;
    END
  END trace_size[0]
  PIN trace_size[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1142.78 709.92 1142.98 710.64 ;
    END
  END trace_size[1]
  PIN trace_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1149.5 709.92 1149.7 710.64 ;
    END
  END trace_valid
  PIN trace_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1148.54 709.92 1148.74 710.64 ;
    END
  END trace_write
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 1323.08 11.12 1325.28 699.52 ;
        RECT 1285.28 11.12 1287.48 699.52 ;
        RECT 1247.48 11.12 1249.68 699.52 ;
        RECT 1209.68 11.12 1211.88 699.52 ;
        RECT 1171.88 11.12 1174.08 699.52 ;
        RECT 1134.08 11.12 1136.28 699.52 ;
        RECT 1096.28 11.12 1098.48 699.52 ;
        RECT 1058.48 11.12 1060.68 699.52 ;
        RECT 1020.68 11.12 1022.88 699.52 ;
        RECT 982.88 11.12 985.08 699.52 ;
        RECT 945.08 11.12 947.28 699.52 ;
        RECT 907.28 11.12 909.48 699.52 ;
        RECT 869.48 11.12 871.68 699.52 ;
        RECT 831.68 11.12 833.88 699.52 ;
        RECT 793.88 11.12 796.08 699.52 ;
        RECT 756.08 11.12 758.28 699.52 ;
        RECT 718.28 11.12 720.48 699.52 ;
        RECT 680.48 11.12 682.68 699.52 ;
        RECT 642.68 11.12 644.88 699.52 ;
        RECT 604.88 11.12 607.08 699.52 ;
        RECT 567.08 11.12 569.28 699.52 ;
        RECT 529.28 11.12 531.48 699.52 ;
        RECT 491.48 11.12 493.68 699.52 ;
        RECT 453.68 11.12 455.88 699.52 ;
        RECT 415.88 11.12 418.08 699.52 ;
        RECT 378.08 11.12 380.28 699.52 ;
        RECT 340.28 11.12 342.48 699.52 ;
        RECT 302.48 11.12 304.68 699.52 ;
        RECT 264.68 11.12 266.88 699.52 ;
        RECT 226.88 11.12 229.08 699.52 ;
        RECT 189.08 11.12 191.28 699.52 ;
        RECT 151.28 11.12 153.48 699.52 ;
        RECT 113.48 11.12 115.68 699.52 ;
        RECT 75.68 11.12 77.88 699.52 ;
        RECT 37.88 11.12 40.08 699.52 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 1304.18 10.71 1306.38 699.93 ;
        RECT 1266.38 10.71 1268.58 699.93 ;
        RECT 1228.58 10.71 1230.78 699.93 ;
        RECT 1190.78 10.71 1192.98 699.93 ;
        RECT 1152.98 10.71 1155.18 699.93 ;
        RECT 1115.18 10.71 1117.38 699.93 ;
        RECT 1077.38 10.71 1079.58 699.93 ;
        RECT 1039.58 10.71 1041.78 699.93 ;
        RECT 1001.78 10.71 1003.98 699.93 ;
        RECT 963.98 10.71 966.18 699.93 ;
        RECT 926.18 10.71 928.38 699.93 ;
        RECT 888.38 10.71 890.58 699.93 ;
        RECT 850.58 10.71 852.78 699.93 ;
        RECT 812.78 10.71 814.98 699.93 ;
        RECT 774.98 11.12 777.18 699.93 ;
        RECT 737.18 11.12 739.38 699.93 ;
        RECT 699.38 11.12 701.58 699.93 ;
        RECT 661.58 11.12 663.78 699.93 ;
        RECT 623.78 11.12 625.98 699.93 ;
        RECT 585.98 11.12 588.18 699.93 ;
        RECT 548.18 11.12 550.38 699.93 ;
        RECT 510.38 11.12 512.58 699.93 ;
        RECT 472.58 11.12 474.78 699.93 ;
        RECT 434.78 11.12 436.98 699.93 ;
        RECT 396.98 11.12 399.18 699.93 ;
        RECT 359.18 11.12 361.38 699.93 ;
        RECT 321.38 11.12 323.58 699.93 ;
        RECT 283.58 11.12 285.78 699.93 ;
        RECT 245.78 11.12 247.98 699.93 ;
        RECT 207.98 11.12 210.18 699.93 ;
        RECT 170.18 11.12 172.38 699.93 ;
        RECT 132.38 11.12 134.58 699.93 ;
        RECT 94.58 11.12 96.78 699.93 ;
        RECT 56.78 11.12 58.98 699.93 ;
        RECT 18.98 11.12 21.18 699.93 ;
    END
  END VSS
END trace_lane
END LIBRARY
