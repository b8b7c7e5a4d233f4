VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fwdmod
  FOREIGN fwdmod 0 0 ;
  CLASS BLOCK ;
  SIZE 1507.68 BY 2105.46 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  0 1052.84 0.72 1053.04 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT  150.14 2104.74 150.34 2105.46 ;
    END
  END clk_ring
  PIN epoch_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  270.14 2104.74 270.34 2105.46 ;
    END
  END epoch_strobe
  PIN out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1337.18 0.72 1337.38 ;
    END
  END out_i[0]
  PIN out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1437.14 0.72 1437.34 ;
    END
  END out_i[10]
  PIN out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1447.22 0.72 1447.42 ;
    END
  END out_i[11]
  PIN out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1457.3 0.72 1457.5 ;
    END
  END out_i[12]
  PIN out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1467.38 0.72 1467.58 ;
    END
  END out_i[13]
  PIN out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1477.04 0.72 1477.24 ;
    END
  END out_i[14]
  PIN out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1487.12 0.72 1487.32 ;
    END
  END out_i[15]
  PIN out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1347.26 0.72 1347.46 ;
    END
  END out_i[1]
  PIN out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1357.34 0.72 1357.54 ;
    END
  END out_i[2]
  PIN out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1367.42 0.72 1367.62 ;
    END
  END out_i[3]
  PIN out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1377.08 0.72 1377.28 ;
    END
  END out_i[4]
  PIN out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1387.16 0.72 1387.36 ;
    END
  END out_i[5]
  PIN out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1397.24 0.72 1397.44 ;
    END
  END out_i[6]
  PIN out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1407.32 0.72 1407.52 ;
    END
  END out_i[7]
  PIN out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1417.4 0.72 1417.6 ;
    END
  END out_i[8]
  PIN out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1427.06 0.72 1427.26 ;
    END
  END out_i[9]
  PIN out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1497.2 0.72 1497.4 ;
    END
  END out_q[0]
  PIN out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1597.16 0.72 1597.36 ;
    END
  END out_q[10]
  PIN out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1607.24 0.72 1607.44 ;
    END
  END out_q[11]
  PIN out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1617.32 0.72 1617.52 ;
    END
  END out_q[12]
  PIN out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1627.4 0.72 1627.6 ;
    END
  END out_q[13]
  PIN out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1637.06 0.72 1637.26 ;
    END
  END out_q[14]
  PIN out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1647.14 0.72 1647.34 ;
    END
  END out_q[15]
  PIN out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1507.28 0.72 1507.48 ;
    END
  END out_q[1]
  PIN out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1517.36 0.72 1517.56 ;
    END
  END out_q[2]
  PIN out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1527.02 0.72 1527.22 ;
    END
  END out_q[3]
  PIN out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1537.1 0.72 1537.3 ;
    END
  END out_q[4]
  PIN out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1547.18 0.72 1547.38 ;
    END
  END out_q[5]
  PIN out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1557.26 0.72 1557.46 ;
    END
  END out_q[6]
  PIN out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1567.34 0.72 1567.54 ;
    END
  END out_q[7]
  PIN out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1577.42 0.72 1577.62 ;
    END
  END out_q[8]
  PIN out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1587.08 0.72 1587.28 ;
    END
  END out_q[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1657.22 0.72 1657.42 ;
    END
  END out_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.82 2104.74 50.02 2105.46 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  59.9 2104.74 60.1 2105.46 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  69.98 2104.74 70.18 2105.46 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  80.06 2104.74 80.26 2105.46 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  90.14 2104.74 90.34 2105.46 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.74 2104.74 99.94 2105.46 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  109.82 2104.74 110.02 2105.46 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  119.9 2104.74 120.1 2105.46 ;
    END
  END ring_in_data[7]
  PIN ring_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  129.98 2104.74 130.18 2105.46 ;
    END
  END ring_in_first
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  140.06 2104.74 140.26 2105.46 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  169.82 2104.74 170.02 2105.46 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  179.9 2104.74 180.1 2105.46 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  189.98 2104.74 190.18 2105.46 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.06 2104.74 200.26 2105.46 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  210.14 2104.74 210.34 2105.46 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  219.74 2104.74 219.94 2105.46 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  229.82 2104.74 230.02 2105.46 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  239.9 2104.74 240.1 2105.46 ;
    END
  END ring_out_data[7]
  PIN ring_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  249.98 2104.74 250.18 2105.46 ;
    END
  END ring_out_first
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  260.06 2104.74 260.26 2105.46 ;
    END
  END ring_out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1062.5 0.72 1062.7 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  159.74 2104.74 159.94 2105.46 ;
    END
  END rst_ring_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  210.14 0 210.34 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.82 0 50.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  69.98 0 70.18 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  90.14 0 90.34 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  109.82 0 110.02 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  129.98 0 130.18 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  150.14 0 150.34 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  169.82 0 170.02 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  189.98 0 190.18 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  59.9 0 60.1 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  80.06 0 80.26 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.74 0 99.94 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  119.9 0 120.1 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  140.06 0 140.26 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  159.74 0 159.94 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  179.9 0 180.1 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.06 0 200.26 0.72 ;
    END
  END scan_out[7]
  PIN sym_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 142.7 0.72 142.9 ;
    END
  END sym_data[0]
  PIN sym_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 242.66 0.72 242.86 ;
    END
  END sym_data[10]
  PIN sym_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 252.74 0.72 252.94 ;
    END
  END sym_data[11]
  PIN sym_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 262.82 0.72 263.02 ;
    END
  END sym_data[12]
  PIN sym_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 272.9 0.72 273.1 ;
    END
  END sym_data[13]
  PIN sym_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.98 0.72 283.18 ;
    END
  END sym_data[14]
  PIN sym_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 292.64 0.72 292.84 ;
    END
  END sym_data[15]
  PIN sym_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 0.72 302.92 ;
    END
  END sym_data[16]
  PIN sym_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 312.8 0.72 313 ;
    END
  END sym_data[17]
  PIN sym_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.88 0.72 323.08 ;
    END
  END sym_data[18]
  PIN sym_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 332.96 0.72 333.16 ;
    END
  END sym_data[19]
  PIN sym_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 152.78 0.72 152.98 ;
    END
  END sym_data[1]
  PIN sym_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 342.62 0.72 342.82 ;
    END
  END sym_data[20]
  PIN sym_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 352.7 0.72 352.9 ;
    END
  END sym_data[21]
  PIN sym_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 362.78 0.72 362.98 ;
    END
  END sym_data[22]
  PIN sym_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 372.86 0.72 373.06 ;
    END
  END sym_data[23]
  PIN sym_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.94 0.72 383.14 ;
    END
  END sym_data[24]
  PIN sym_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 392.6 0.72 392.8 ;
    END
  END sym_data[25]
  PIN sym_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 402.68 0.72 402.88 ;
    END
  END sym_data[26]
  PIN sym_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 412.76 0.72 412.96 ;
    END
  END sym_data[27]
  PIN sym_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422.84 0.72 423.04 ;
    END
  END sym_data[28]
  PIN sym_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 432.92 0.72 433.12 ;
    END
  END sym_data[29]
  PIN sym_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 162.86 0.72 163.06 ;
    END
  END sym_data[2]
  PIN sym_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 443 0.72 443.2 ;
    END
  END sym_data[30]
  PIN sym_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 452.66 0.72 452.86 ;
    END
  END sym_data[31]
  PIN sym_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.94 0.72 173.14 ;
    END
  END sym_data[3]
  PIN sym_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.6 0.72 182.8 ;
    END
  END sym_data[4]
  PIN sym_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 192.68 0.72 192.88 ;
    END
  END sym_data[5]
  PIN sym_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 202.76 0.72 202.96 ;
    END
  END sym_data[6]
  PIN sym_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 212.84 0.72 213.04 ;
    END
  END sym_data[7]
  PIN sym_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.92 0.72 223.12 ;
    END
  END sym_data[8]
  PIN sym_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233 0.72 233.2 ;
    END
  END sym_data[9]
  PIN sym_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.8 0.72 523 ;
    END
  END sym_ready
  PIN sym_user[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 462.74 0.72 462.94 ;
    END
  END sym_user[0]
  PIN sym_user[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 472.82 0.72 473.02 ;
    END
  END sym_user[1]
  PIN sym_user[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 482.9 0.72 483.1 ;
    END
  END sym_user[2]
  PIN sym_user[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.98 0.72 493.18 ;
    END
  END sym_user[3]
  PIN sym_user[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 502.64 0.72 502.84 ;
    END
  END sym_user[4]
  PIN sym_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 512.72 0.72 512.92 ;
    END
  END sym_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  219.74 0 219.94 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1432.08 11.12 1438.08 2094.75 ;
        RECT  1332.08 11.12 1338.08 2094.75 ;
        RECT  1232.08 11.12 1238.08 2094.75 ;
        RECT  1132.08 11.12 1138.08 2094.75 ;
        RECT  1032.08 11.12 1038.08 2094.75 ;
        RECT  932.08 11.12 938.08 2094.75 ;
        RECT  832.08 11.12 838.08 2094.75 ;
        RECT  732.08 11.12 738.08 2094.75 ;
        RECT  632.08 11.12 638.08 2094.75 ;
        RECT  532.08 11.12 538.08 2094.75 ;
        RECT  432.08 11.12 438.08 2094.75 ;
        RECT  332.08 11.12 338.08 2094.75 ;
        RECT  232.08 11.12 238.08 2094.75 ;
        RECT  132.08 11.12 138.08 2094.75 ;
        RECT  32.08 11.12 38.08 2094.75 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1482.08 11.12 1488.08 2094.34 ;
        RECT  1382.08 11.12 1388.08 2094.34 ;
        RECT  1282.08 11.12 1288.08 2094.34 ;
        RECT  1182.08 11.12 1188.08 2094.34 ;
        RECT  1082.08 11.12 1088.08 2094.34 ;
        RECT  982.08 11.12 988.08 2094.34 ;
        RECT  882.08 11.12 888.08 2094.34 ;
        RECT  782.08 10.71 788.08 2094.34 ;
        RECT  682.08 10.71 688.08 2094.34 ;
        RECT  582.08 10.71 588.08 2094.34 ;
        RECT  482.08 10.71 488.08 2094.34 ;
        RECT  382.08 10.71 388.08 2094.34 ;
        RECT  282.08 10.71 288.08 2094.34 ;
        RECT  182.08 10.71 188.08 2094.34 ;
        RECT  82.08 10.71 88.08 2094.34 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1503.025 2105.46 ;
    LAYER Metal2 ;
     RECT  0 0 1503.025 2105.46 ;
    LAYER Metal3 ;
     RECT  0 0 1503.025 2105.46 ;
    LAYER Metal4 ;
     RECT  0 0 1503.025 2105.46 ;
    LAYER Metal5 ;
     RECT  0 0 1503.025 2105.46 ;
    LAYER TopMetal1 ;
     RECT  0.000 0.000 30.440 2105.460 ;
     RECT  30.440 0.000 39.720 9.480 ;
     RECT  30.440 2096.390 39.720 2105.460 ;
     RECT  39.720 0.000 80.440 2105.460 ;
     RECT  80.440 0.000 89.720 9.070 ;
     RECT  80.440 2095.980 89.720 2105.460 ;
     RECT  89.720 0.000 130.440 2105.460 ;
     RECT  130.440 0.000 139.720 9.480 ;
     RECT  130.440 2096.390 139.720 2105.460 ;
     RECT  139.720 0.000 180.440 2105.460 ;
     RECT  180.440 0.000 189.720 9.070 ;
     RECT  180.440 2095.980 189.720 2105.460 ;
     RECT  189.720 0.000 230.440 2105.460 ;
     RECT  230.440 0.000 239.720 9.480 ;
     RECT  230.440 2096.390 239.720 2105.460 ;
     RECT  239.720 0.000 280.440 2105.460 ;
     RECT  280.440 0.000 289.720 9.070 ;
     RECT  280.440 2095.980 289.720 2105.460 ;
     RECT  289.720 0.000 330.440 2105.460 ;
     RECT  330.440 0.000 339.720 9.480 ;
     RECT  330.440 2096.390 339.720 2105.460 ;
     RECT  339.720 0.000 380.440 2105.460 ;
     RECT  380.440 0.000 389.720 9.070 ;
     RECT  380.440 2095.980 389.720 2105.460 ;
     RECT  389.720 0.000 430.440 2105.460 ;
     RECT  430.440 0.000 439.720 9.480 ;
     RECT  430.440 2096.390 439.720 2105.460 ;
     RECT  439.720 0.000 480.440 2105.460 ;
     RECT  480.440 0.000 489.720 9.070 ;
     RECT  480.440 2095.980 489.720 2105.460 ;
     RECT  489.720 0.000 530.440 2105.460 ;
     RECT  530.440 0.000 539.720 9.480 ;
     RECT  530.440 2096.390 539.720 2105.460 ;
     RECT  539.720 0.000 580.440 2105.460 ;
     RECT  580.440 0.000 589.720 9.070 ;
     RECT  580.440 2095.980 589.720 2105.460 ;
     RECT  589.720 0.000 630.440 2105.460 ;
     RECT  630.440 0.000 639.720 9.480 ;
     RECT  630.440 2096.390 639.720 2105.460 ;
     RECT  639.720 0.000 680.440 2105.460 ;
     RECT  680.440 0.000 689.720 9.070 ;
     RECT  680.440 2095.980 689.720 2105.460 ;
     RECT  689.720 0.000 730.440 2105.460 ;
     RECT  730.440 0.000 739.720 9.480 ;
     RECT  730.440 2096.390 739.720 2105.460 ;
     RECT  739.720 0.000 780.440 2105.460 ;
     RECT  780.440 0.000 789.720 9.070 ;
     RECT  780.440 2095.980 789.720 2105.460 ;
     RECT  789.720 0.000 830.440 2105.460 ;
     RECT  830.440 0.000 839.720 9.480 ;
     RECT  830.440 2096.390 839.720 2105.460 ;
     RECT  839.720 0.000 880.440 2105.460 ;
     RECT  880.440 0.000 889.720 9.480 ;
     RECT  880.440 2095.980 889.720 2105.460 ;
     RECT  889.720 0.000 930.440 2105.460 ;
     RECT  930.440 0.000 939.720 9.480 ;
     RECT  930.440 2096.390 939.720 2105.460 ;
     RECT  939.720 0.000 980.440 2105.460 ;
     RECT  980.440 0.000 989.720 9.480 ;
     RECT  980.440 2095.980 989.720 2105.460 ;
     RECT  989.720 0.000 1030.440 2105.460 ;
     RECT  1030.440 0.000 1039.720 9.480 ;
     RECT  1030.440 2096.390 1039.720 2105.460 ;
     RECT  1039.720 0.000 1080.440 2105.460 ;
     RECT  1080.440 0.000 1089.720 9.480 ;
     RECT  1080.440 2095.980 1089.720 2105.460 ;
     RECT  1089.720 0.000 1130.440 2105.460 ;
     RECT  1130.440 0.000 1139.720 9.480 ;
     RECT  1130.440 2096.390 1139.720 2105.460 ;
     RECT  1139.720 0.000 1180.440 2105.460 ;
     RECT  1180.440 0.000 1189.720 9.480 ;
     RECT  1180.440 2095.980 1189.720 2105.460 ;
     RECT  1189.720 0.000 1230.440 2105.460 ;
     RECT  1230.440 0.000 1239.720 9.480 ;
     RECT  1230.440 2096.390 1239.720 2105.460 ;
     RECT  1239.720 0.000 1280.440 2105.460 ;
     RECT  1280.440 0.000 1289.720 9.480 ;
     RECT  1280.440 2095.980 1289.720 2105.460 ;
     RECT  1289.720 0.000 1330.440 2105.460 ;
     RECT  1330.440 0.000 1339.720 9.480 ;
     RECT  1330.440 2096.390 1339.720 2105.460 ;
     RECT  1339.720 0.000 1380.440 2105.460 ;
     RECT  1380.440 0.000 1389.720 9.480 ;
     RECT  1380.440 2095.980 1389.720 2105.460 ;
     RECT  1389.720 0.000 1430.440 2105.460 ;
     RECT  1430.440 0.000 1439.720 9.480 ;
     RECT  1430.440 2096.390 1439.720 2105.460 ;
     RECT  1439.720 0.000 1480.440 2105.460 ;
     RECT  1480.440 0.000 1489.720 9.480 ;
     RECT  1480.440 2095.980 1489.720 2105.460 ;
     RECT  1489.720 0.000 1503.025 2105.460 ;
  END
END fwdmod
END LIBRARY
