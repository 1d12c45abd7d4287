# written by make views (flow/scripts/views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO drx
  FOREIGN drx 0 0 ;
  CLASS BLOCK ;
  SIZE 2738.4 BY 1825.74 ;
  PIN ant0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  879.21 0 879.51 1 ;
    END
  END ant0_clk
  PIN ant0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  860.01 0 860.31 1 ;
    END
  END ant0_data[0]
  PIN ant0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  864.81 0 865.11 1 ;
    END
  END ant0_data[1]
  PIN ant0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  869.61 0 869.91 1 ;
    END
  END ant0_data[2]
  PIN ant0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  874.41 0 874.71 1 ;
    END
  END ant0_data[3]
  PIN ant0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  884.01 0 884.31 1 ;
    END
  END ant0_data[4]
  PIN ant0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  888.81 0 889.11 1 ;
    END
  END ant0_data[5]
  PIN ant0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  893.61 0 893.91 1 ;
    END
  END ant0_data[6]
  PIN ant0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  898.41 0 898.71 1 ;
    END
  END ant0_data[7]
  PIN ant0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  850.41 0 850.71 1 ;
    END
  END ant0_rst_n
  PIN ant0_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  855.21 0 855.51 1 ;
    END
  END ant0_scan_in
  PIN ant0_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  903.21 0 903.51 1 ;
    END
  END ant0_scan_out
  PIN ant1_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1207.53 0 1207.83 1 ;
    END
  END ant1_clk
  PIN ant1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1188.33 0 1188.63 1 ;
    END
  END ant1_data[0]
  PIN ant1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1193.13 0 1193.43 1 ;
    END
  END ant1_data[1]
  PIN ant1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1197.93 0 1198.23 1 ;
    END
  END ant1_data[2]
  PIN ant1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1202.73 0 1203.03 1 ;
    END
  END ant1_data[3]
  PIN ant1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1212.33 0 1212.63 1 ;
    END
  END ant1_data[4]
  PIN ant1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1217.13 0 1217.43 1 ;
    END
  END ant1_data[5]
  PIN ant1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1221.93 0 1222.23 1 ;
    END
  END ant1_data[6]
  PIN ant1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1226.73 0 1227.03 1 ;
    END
  END ant1_data[7]
  PIN ant1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1178.73 0 1179.03 1 ;
    END
  END ant1_rst_n
  PIN ant1_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1183.53 0 1183.83 1 ;
    END
  END ant1_scan_in
  PIN ant1_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1231.53 0 1231.83 1 ;
    END
  END ant1_scan_out
  PIN ant2_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1535.37 0 1535.67 1 ;
    END
  END ant2_clk
  PIN ant2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1516.17 0 1516.47 1 ;
    END
  END ant2_data[0]
  PIN ant2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1520.97 0 1521.27 1 ;
    END
  END ant2_data[1]
  PIN ant2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1525.77 0 1526.07 1 ;
    END
  END ant2_data[2]
  PIN ant2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1530.57 0 1530.87 1 ;
    END
  END ant2_data[3]
  PIN ant2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1540.17 0 1540.47 1 ;
    END
  END ant2_data[4]
  PIN ant2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1544.97 0 1545.27 1 ;
    END
  END ant2_data[5]
  PIN ant2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1549.77 0 1550.07 1 ;
    END
  END ant2_data[6]
  PIN ant2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1554.57 0 1554.87 1 ;
    END
  END ant2_data[7]
  PIN ant2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1506.57 0 1506.87 1 ;
    END
  END ant2_rst_n
  PIN ant2_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1511.37 0 1511.67 1 ;
    END
  END ant2_scan_in
  PIN ant2_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1559.37 0 1559.67 1 ;
    END
  END ant2_scan_out
  PIN ant3_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1863.69 0 1863.99 1 ;
    END
  END ant3_clk
  PIN ant3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1844.49 0 1844.79 1 ;
    END
  END ant3_data[0]
  PIN ant3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1849.29 0 1849.59 1 ;
    END
  END ant3_data[1]
  PIN ant3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1854.09 0 1854.39 1 ;
    END
  END ant3_data[2]
  PIN ant3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1858.89 0 1859.19 1 ;
    END
  END ant3_data[3]
  PIN ant3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1868.49 0 1868.79 1 ;
    END
  END ant3_data[4]
  PIN ant3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1873.29 0 1873.59 1 ;
    END
  END ant3_data[5]
  PIN ant3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1878.09 0 1878.39 1 ;
    END
  END ant3_data[6]
  PIN ant3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1882.89 0 1883.19 1 ;
    END
  END ant3_data[7]
  PIN ant3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1834.89 0 1835.19 1 ;
    END
  END ant3_rst_n
  PIN ant3_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1839.69 0 1839.99 1 ;
    END
  END ant3_scan_in
  PIN ant3_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1887.69 0 1887.99 1 ;
    END
  END ant3_scan_out
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1369.29 1824.74 1369.59 1825.74 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1364.49 1824.74 1364.79 1825.74 ;
    END
  END core_rst_n
  PIN core_scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2631.21 1824.74 2631.51 1825.74 ;
    END
  END core_scan_in[0]
  PIN core_scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2636.01 1824.74 2636.31 1825.74 ;
    END
  END core_scan_in[1]
  PIN core_scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2640.81 1824.74 2641.11 1825.74 ;
    END
  END core_scan_in[2]
  PIN core_scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2645.61 1824.74 2645.91 1825.74 ;
    END
  END core_scan_in[3]
  PIN core_scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2650.41 1824.74 2650.71 1825.74 ;
    END
  END core_scan_in[4]
  PIN core_scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2655.21 1824.74 2655.51 1825.74 ;
    END
  END core_scan_in[5]
  PIN core_scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2660.01 1824.74 2660.31 1825.74 ;
    END
  END core_scan_in[6]
  PIN core_scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2664.81 1824.74 2665.11 1825.74 ;
    END
  END core_scan_in[7]
  PIN core_scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2669.61 1824.74 2669.91 1825.74 ;
    END
  END core_scan_out[0]
  PIN core_scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2674.41 1824.74 2674.71 1825.74 ;
    END
  END core_scan_out[1]
  PIN core_scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2679.21 1824.74 2679.51 1825.74 ;
    END
  END core_scan_out[2]
  PIN core_scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2684.01 1824.74 2684.31 1825.74 ;
    END
  END core_scan_out[3]
  PIN core_scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2688.81 1824.74 2689.11 1825.74 ;
    END
  END core_scan_out[4]
  PIN core_scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2693.61 1824.74 2693.91 1825.74 ;
    END
  END core_scan_out[5]
  PIN core_scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2698.41 1824.74 2698.71 1825.74 ;
    END
  END core_scan_out[6]
  PIN core_scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2703.21 1824.74 2703.51 1825.74 ;
    END
  END core_scan_out[7]
  PIN mac_cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1568.97 1824.74 1569.27 1825.74 ;
    END
  END mac_cfg_data[0]
  PIN mac_cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1573.77 1824.74 1574.07 1825.74 ;
    END
  END mac_cfg_data[1]
  PIN mac_cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1578.57 1824.74 1578.87 1825.74 ;
    END
  END mac_cfg_data[2]
  PIN mac_cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1583.37 1824.74 1583.67 1825.74 ;
    END
  END mac_cfg_data[3]
  PIN mac_cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1588.17 1824.74 1588.47 1825.74 ;
    END
  END mac_cfg_data[4]
  PIN mac_cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1592.97 1824.74 1593.27 1825.74 ;
    END
  END mac_cfg_data[5]
  PIN mac_cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1597.77 1824.74 1598.07 1825.74 ;
    END
  END mac_cfg_data[6]
  PIN mac_cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1602.57 1824.74 1602.87 1825.74 ;
    END
  END mac_cfg_data[7]
  PIN mac_cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1612.17 1824.74 1612.47 1825.74 ;
    END
  END mac_cfg_ready
  PIN mac_cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1607.37 1824.74 1607.67 1825.74 ;
    END
  END mac_cfg_valid
  PIN mac_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1119.21 1824.74 1119.51 1825.74 ;
    END
  END mac_rx_data[0]
  PIN mac_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1124.01 1824.74 1124.31 1825.74 ;
    END
  END mac_rx_data[1]
  PIN mac_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1128.81 1824.74 1129.11 1825.74 ;
    END
  END mac_rx_data[2]
  PIN mac_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1133.61 1824.74 1133.91 1825.74 ;
    END
  END mac_rx_data[3]
  PIN mac_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1138.41 1824.74 1138.71 1825.74 ;
    END
  END mac_rx_data[4]
  PIN mac_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1143.21 1824.74 1143.51 1825.74 ;
    END
  END mac_rx_data[5]
  PIN mac_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1148.01 1824.74 1148.31 1825.74 ;
    END
  END mac_rx_data[6]
  PIN mac_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1152.81 1824.74 1153.11 1825.74 ;
    END
  END mac_rx_data[7]
  PIN mac_rx_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1162.41 1824.74 1162.71 1825.74 ;
    END
  END mac_rx_first
  PIN mac_rx_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1167.21 1824.74 1167.51 1825.74 ;
    END
  END mac_rx_last
  PIN mac_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1157.61 1824.74 1157.91 1825.74 ;
    END
  END mac_rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2621.61 1824.74 2621.91 1825.74 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2626.41 1824.74 2626.71 1825.74 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2668.58 11.12 2670.78 1814.62 ;
        RECT  2592.98 11.12 2595.18 1814.62 ;
        RECT  2517.38 11.12 2519.58 1814.62 ;
        RECT  2441.78 11.12 2443.98 1814.62 ;
        RECT  2366.18 11.12 2368.38 1814.62 ;
        RECT  2290.58 11.12 2292.78 1814.62 ;
        RECT  2214.98 11.12 2217.18 1814.62 ;
        RECT  2139.38 11.12 2141.58 1814.62 ;
        RECT  2063.78 11.12 2065.98 1814.62 ;
        RECT  1988.18 10.71 1990.38 1814.62 ;
        RECT  1912.58 10.71 1914.78 1814.62 ;
        RECT  1836.98 10.71 1839.18 1814.62 ;
        RECT  1761.38 10.71 1763.58 1814.62 ;
        RECT  1685.78 10.71 1687.98 1814.62 ;
        RECT  1610.18 10.71 1612.38 1814.62 ;
        RECT  1534.58 10.71 1536.78 1814.62 ;
        RECT  1458.98 10.71 1461.18 1814.62 ;
        RECT  1383.38 10.71 1385.58 1814.62 ;
        RECT  1307.78 10.71 1309.98 1814.62 ;
        RECT  1232.18 10.71 1234.38 1814.62 ;
        RECT  1156.58 10.71 1158.78 1814.62 ;
        RECT  1080.98 10.71 1083.18 1814.62 ;
        RECT  1005.38 10.71 1007.58 1814.62 ;
        RECT  929.78 10.71 931.98 1814.62 ;
        RECT  854.18 10.71 856.38 1814.62 ;
        RECT  778.58 10.71 780.78 1814.62 ;
        RECT  702.98 11.12 705.18 1814.62 ;
        RECT  627.38 11.12 629.58 1814.62 ;
        RECT  551.78 11.12 553.98 1814.62 ;
        RECT  476.18 11.12 478.38 1814.62 ;
        RECT  400.58 11.12 402.78 1814.62 ;
        RECT  324.98 11.12 327.18 1814.62 ;
        RECT  249.38 11.12 251.58 1814.62 ;
        RECT  173.78 11.12 175.98 1814.62 ;
        RECT  98.18 11.12 100.38 1814.62 ;
        RECT  22.58 11.12 24.78 1814.62 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2674.78 11.12 2676.98 1815.03 ;
        RECT  2599.18 11.12 2601.38 1815.03 ;
        RECT  2523.58 11.12 2525.78 1815.03 ;
        RECT  2447.98 11.12 2450.18 1815.03 ;
        RECT  2372.38 11.12 2374.58 1815.03 ;
        RECT  2296.78 11.12 2298.98 1815.03 ;
        RECT  2221.18 11.12 2223.38 1815.03 ;
        RECT  2145.58 11.12 2147.78 1815.03 ;
        RECT  2069.98 11.12 2072.18 1815.03 ;
        RECT  1994.38 11.12 1996.58 1815.03 ;
        RECT  1918.78 11.12 1920.98 1815.03 ;
        RECT  1843.18 11.12 1845.38 1815.03 ;
        RECT  1767.58 11.12 1769.78 1815.03 ;
        RECT  1691.98 11.12 1694.18 1815.03 ;
        RECT  1616.38 11.12 1618.58 1815.03 ;
        RECT  1540.78 11.12 1542.98 1815.03 ;
        RECT  1465.18 11.12 1467.38 1815.03 ;
        RECT  1389.58 11.12 1391.78 1815.03 ;
        RECT  1313.98 11.12 1316.18 1815.03 ;
        RECT  1238.38 11.12 1240.58 1815.03 ;
        RECT  1162.78 11.12 1164.98 1815.03 ;
        RECT  1087.18 11.12 1089.38 1815.03 ;
        RECT  1011.58 11.12 1013.78 1815.03 ;
        RECT  935.98 11.12 938.18 1815.03 ;
        RECT  860.38 11.12 862.58 1815.03 ;
        RECT  784.78 11.12 786.98 1815.03 ;
        RECT  709.18 11.12 711.38 1815.03 ;
        RECT  633.58 11.12 635.78 1815.03 ;
        RECT  557.98 11.12 560.18 1815.03 ;
        RECT  482.38 11.12 484.58 1815.03 ;
        RECT  406.78 11.12 408.98 1815.03 ;
        RECT  331.18 11.12 333.38 1815.03 ;
        RECT  255.58 11.12 257.78 1815.03 ;
        RECT  179.98 11.12 182.18 1815.03 ;
        RECT  104.38 11.12 106.58 1815.03 ;
        RECT  28.78 11.12 30.98 1815.03 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1.775 0 2731.825 1825.74 ;
    LAYER Metal2 ;
     RECT  1.775 0 2731.825 1825.74 ;
    LAYER Metal3 ;
     RECT  1.775 0 2731.825 1825.74 ;
    LAYER Metal4 ;
     RECT  1.775 0 2731.825 1825.74 ;
    LAYER Metal5 ;
     RECT  1.775 0 2731.825 1825.74 ;
  END
END drx
END LIBRARY
