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
  SIZE 2698.56 BY 1799.28 ;
  PIN ant0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  874.41 0 874.71 1 ;
    END
  END ant0_clk
  PIN ant0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  855.21 0 855.51 1 ;
    END
  END ant0_data[0]
  PIN ant0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  860.01 0 860.31 1 ;
    END
  END ant0_data[1]
  PIN ant0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  864.81 0 865.11 1 ;
    END
  END ant0_data[2]
  PIN ant0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  869.61 0 869.91 1 ;
    END
  END ant0_data[3]
  PIN ant0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  879.21 0 879.51 1 ;
    END
  END ant0_data[4]
  PIN ant0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  884.01 0 884.31 1 ;
    END
  END ant0_data[5]
  PIN ant0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  888.81 0 889.11 1 ;
    END
  END ant0_data[6]
  PIN ant0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  893.61 0 893.91 1 ;
    END
  END ant0_data[7]
  PIN ant0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  845.61 0 845.91 1 ;
    END
  END ant0_rst_n
  PIN ant0_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  850.41 0 850.71 1 ;
    END
  END ant0_scan_in
  PIN ant0_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  898.41 0 898.71 1 ;
    END
  END ant0_scan_out
  PIN ant1_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1192.65 0 1192.95 1 ;
    END
  END ant1_clk
  PIN ant1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1173.45 0 1173.75 1 ;
    END
  END ant1_data[0]
  PIN ant1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1178.25 0 1178.55 1 ;
    END
  END ant1_data[1]
  PIN ant1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1183.05 0 1183.35 1 ;
    END
  END ant1_data[2]
  PIN ant1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1187.85 0 1188.15 1 ;
    END
  END ant1_data[3]
  PIN ant1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1197.45 0 1197.75 1 ;
    END
  END ant1_data[4]
  PIN ant1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1202.25 0 1202.55 1 ;
    END
  END ant1_data[5]
  PIN ant1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1207.05 0 1207.35 1 ;
    END
  END ant1_data[6]
  PIN ant1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1211.85 0 1212.15 1 ;
    END
  END ant1_data[7]
  PIN ant1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1163.85 0 1164.15 1 ;
    END
  END ant1_rst_n
  PIN ant1_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1168.65 0 1168.95 1 ;
    END
  END ant1_scan_in
  PIN ant1_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1216.65 0 1216.95 1 ;
    END
  END ant1_scan_out
  PIN ant2_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1510.41 0 1510.71 1 ;
    END
  END ant2_clk
  PIN ant2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1491.21 0 1491.51 1 ;
    END
  END ant2_data[0]
  PIN ant2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1496.01 0 1496.31 1 ;
    END
  END ant2_data[1]
  PIN ant2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1500.81 0 1501.11 1 ;
    END
  END ant2_data[2]
  PIN ant2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1505.61 0 1505.91 1 ;
    END
  END ant2_data[3]
  PIN ant2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1515.21 0 1515.51 1 ;
    END
  END ant2_data[4]
  PIN ant2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1520.01 0 1520.31 1 ;
    END
  END ant2_data[5]
  PIN ant2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1524.81 0 1525.11 1 ;
    END
  END ant2_data[6]
  PIN ant2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1529.61 0 1529.91 1 ;
    END
  END ant2_data[7]
  PIN ant2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1481.61 0 1481.91 1 ;
    END
  END ant2_rst_n
  PIN ant2_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1486.41 0 1486.71 1 ;
    END
  END ant2_scan_in
  PIN ant2_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1534.41 0 1534.71 1 ;
    END
  END ant2_scan_out
  PIN ant3_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1828.65 0 1828.95 1 ;
    END
  END ant3_clk
  PIN ant3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1809.45 0 1809.75 1 ;
    END
  END ant3_data[0]
  PIN ant3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1814.25 0 1814.55 1 ;
    END
  END ant3_data[1]
  PIN ant3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1819.05 0 1819.35 1 ;
    END
  END ant3_data[2]
  PIN ant3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1823.85 0 1824.15 1 ;
    END
  END ant3_data[3]
  PIN ant3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1833.45 0 1833.75 1 ;
    END
  END ant3_data[4]
  PIN ant3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1838.25 0 1838.55 1 ;
    END
  END ant3_data[5]
  PIN ant3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1843.05 0 1843.35 1 ;
    END
  END ant3_data[6]
  PIN ant3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1847.85 0 1848.15 1 ;
    END
  END ant3_data[7]
  PIN ant3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1799.85 0 1800.15 1 ;
    END
  END ant3_rst_n
  PIN ant3_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1804.65 0 1804.95 1 ;
    END
  END ant3_scan_in
  PIN ant3_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1852.65 0 1852.95 1 ;
    END
  END ant3_scan_out
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1349.13 1798.28 1349.43 1799.28 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1344.33 1798.28 1344.63 1799.28 ;
    END
  END core_rst_n
  PIN core_scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2591.37 1798.28 2591.67 1799.28 ;
    END
  END core_scan_in[0]
  PIN core_scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2596.17 1798.28 2596.47 1799.28 ;
    END
  END core_scan_in[1]
  PIN core_scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2600.97 1798.28 2601.27 1799.28 ;
    END
  END core_scan_in[2]
  PIN core_scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2605.77 1798.28 2606.07 1799.28 ;
    END
  END core_scan_in[3]
  PIN core_scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2610.57 1798.28 2610.87 1799.28 ;
    END
  END core_scan_in[4]
  PIN core_scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2615.37 1798.28 2615.67 1799.28 ;
    END
  END core_scan_in[5]
  PIN core_scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2620.17 1798.28 2620.47 1799.28 ;
    END
  END core_scan_in[6]
  PIN core_scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2624.97 1798.28 2625.27 1799.28 ;
    END
  END core_scan_in[7]
  PIN core_scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2629.77 1798.28 2630.07 1799.28 ;
    END
  END core_scan_out[0]
  PIN core_scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2634.57 1798.28 2634.87 1799.28 ;
    END
  END core_scan_out[1]
  PIN core_scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2639.37 1798.28 2639.67 1799.28 ;
    END
  END core_scan_out[2]
  PIN core_scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2644.17 1798.28 2644.47 1799.28 ;
    END
  END core_scan_out[3]
  PIN core_scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2648.97 1798.28 2649.27 1799.28 ;
    END
  END core_scan_out[4]
  PIN core_scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2653.77 1798.28 2654.07 1799.28 ;
    END
  END core_scan_out[5]
  PIN core_scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2658.57 1798.28 2658.87 1799.28 ;
    END
  END core_scan_out[6]
  PIN core_scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2663.37 1798.28 2663.67 1799.28 ;
    END
  END core_scan_out[7]
  PIN mac_cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1549.29 1798.28 1549.59 1799.28 ;
    END
  END mac_cfg_data[0]
  PIN mac_cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1554.09 1798.28 1554.39 1799.28 ;
    END
  END mac_cfg_data[1]
  PIN mac_cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1558.89 1798.28 1559.19 1799.28 ;
    END
  END mac_cfg_data[2]
  PIN mac_cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1563.69 1798.28 1563.99 1799.28 ;
    END
  END mac_cfg_data[3]
  PIN mac_cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1568.49 1798.28 1568.79 1799.28 ;
    END
  END mac_cfg_data[4]
  PIN mac_cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1573.29 1798.28 1573.59 1799.28 ;
    END
  END mac_cfg_data[5]
  PIN mac_cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1578.09 1798.28 1578.39 1799.28 ;
    END
  END mac_cfg_data[6]
  PIN mac_cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1582.89 1798.28 1583.19 1799.28 ;
    END
  END mac_cfg_data[7]
  PIN mac_cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1592.49 1798.28 1592.79 1799.28 ;
    END
  END mac_cfg_ready
  PIN mac_cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1587.69 1798.28 1587.99 1799.28 ;
    END
  END mac_cfg_valid
  PIN mac_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1099.05 1798.28 1099.35 1799.28 ;
    END
  END mac_rx_data[0]
  PIN mac_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1103.85 1798.28 1104.15 1799.28 ;
    END
  END mac_rx_data[1]
  PIN mac_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1108.65 1798.28 1108.95 1799.28 ;
    END
  END mac_rx_data[2]
  PIN mac_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1113.45 1798.28 1113.75 1799.28 ;
    END
  END mac_rx_data[3]
  PIN mac_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1118.25 1798.28 1118.55 1799.28 ;
    END
  END mac_rx_data[4]
  PIN mac_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1123.05 1798.28 1123.35 1799.28 ;
    END
  END mac_rx_data[5]
  PIN mac_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1127.85 1798.28 1128.15 1799.28 ;
    END
  END mac_rx_data[6]
  PIN mac_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1132.65 1798.28 1132.95 1799.28 ;
    END
  END mac_rx_data[7]
  PIN mac_rx_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1142.25 1798.28 1142.55 1799.28 ;
    END
  END mac_rx_first
  PIN mac_rx_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1147.05 1798.28 1147.35 1799.28 ;
    END
  END mac_rx_last
  PIN mac_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1137.45 1798.28 1137.75 1799.28 ;
    END
  END mac_rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2581.77 1798.28 2582.07 1799.28 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2586.57 1798.28 2586.87 1799.28 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2668.58 11.12 2670.78 1788.57 ;
        RECT  2592.98 11.12 2595.18 1788.57 ;
        RECT  2517.38 11.12 2519.58 1788.57 ;
        RECT  2441.78 11.12 2443.98 1788.57 ;
        RECT  2366.18 11.12 2368.38 1788.57 ;
        RECT  2290.58 11.12 2292.78 1788.57 ;
        RECT  2214.98 11.12 2217.18 1788.57 ;
        RECT  2139.38 11.12 2141.58 1788.57 ;
        RECT  2063.78 11.12 2065.98 1788.57 ;
        RECT  1988.18 11.12 1990.38 1788.57 ;
        RECT  1912.58 10.71 1914.78 1788.57 ;
        RECT  1836.98 10.71 1839.18 1788.57 ;
        RECT  1761.38 10.71 1763.58 1788.57 ;
        RECT  1685.78 10.71 1687.98 1788.57 ;
        RECT  1610.18 10.71 1612.38 1788.57 ;
        RECT  1534.58 10.71 1536.78 1788.57 ;
        RECT  1458.98 10.71 1461.18 1788.57 ;
        RECT  1383.38 10.71 1385.58 1788.57 ;
        RECT  1307.78 10.71 1309.98 1788.57 ;
        RECT  1232.18 10.71 1234.38 1788.57 ;
        RECT  1156.58 10.71 1158.78 1788.57 ;
        RECT  1080.98 10.71 1083.18 1788.57 ;
        RECT  1005.38 10.71 1007.58 1788.57 ;
        RECT  929.78 10.71 931.98 1788.57 ;
        RECT  854.18 10.71 856.38 1788.57 ;
        RECT  778.58 10.71 780.78 1788.57 ;
        RECT  702.98 11.12 705.18 1788.57 ;
        RECT  627.38 11.12 629.58 1788.57 ;
        RECT  551.78 11.12 553.98 1788.57 ;
        RECT  476.18 11.12 478.38 1788.57 ;
        RECT  400.58 11.12 402.78 1788.57 ;
        RECT  324.98 11.12 327.18 1788.57 ;
        RECT  249.38 11.12 251.58 1788.57 ;
        RECT  173.78 11.12 175.98 1788.57 ;
        RECT  98.18 11.12 100.38 1788.57 ;
        RECT  22.58 11.12 24.78 1788.57 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2674.78 11.12 2676.98 1788.16 ;
        RECT  2599.18 11.12 2601.38 1788.16 ;
        RECT  2523.58 11.12 2525.78 1788.16 ;
        RECT  2447.98 11.12 2450.18 1788.16 ;
        RECT  2372.38 11.12 2374.58 1788.16 ;
        RECT  2296.78 11.12 2298.98 1788.16 ;
        RECT  2221.18 11.12 2223.38 1788.16 ;
        RECT  2145.58 11.12 2147.78 1788.16 ;
        RECT  2069.98 11.12 2072.18 1788.16 ;
        RECT  1994.38 11.12 1996.58 1788.16 ;
        RECT  1918.78 11.12 1920.98 1788.16 ;
        RECT  1843.18 11.12 1845.38 1788.16 ;
        RECT  1767.58 11.12 1769.78 1788.16 ;
        RECT  1691.98 11.12 1694.18 1788.16 ;
        RECT  1616.38 11.12 1618.58 1788.16 ;
        RECT  1540.78 11.12 1542.98 1788.16 ;
        RECT  1465.18 11.12 1467.38 1788.16 ;
        RECT  1389.58 11.12 1391.78 1788.16 ;
        RECT  1313.98 11.12 1316.18 1788.16 ;
        RECT  1238.38 11.12 1240.58 1788.16 ;
        RECT  1162.78 11.12 1164.98 1788.16 ;
        RECT  1087.18 11.12 1089.38 1788.16 ;
        RECT  1011.58 11.12 1013.78 1788.16 ;
        RECT  935.98 11.12 938.18 1788.16 ;
        RECT  860.38 11.12 862.58 1788.16 ;
        RECT  784.78 11.12 786.98 1788.16 ;
        RECT  709.18 11.12 711.38 1788.16 ;
        RECT  633.58 11.12 635.78 1788.16 ;
        RECT  557.98 11.12 560.18 1788.16 ;
        RECT  482.38 11.12 484.58 1788.16 ;
        RECT  406.78 11.12 408.98 1788.16 ;
        RECT  331.18 11.12 333.38 1788.16 ;
        RECT  255.58 11.12 257.78 1788.16 ;
        RECT  179.98 11.12 182.18 1788.16 ;
        RECT  104.38 11.12 106.58 1788.16 ;
        RECT  28.78 11.12 30.98 1788.16 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1.775 0 2688.48 1799.28 ;
    LAYER Metal2 ;
     RECT  1.775 0 2688.48 1799.28 ;
    LAYER Metal3 ;
     RECT  1.775 0 2688.48 1799.28 ;
    LAYER Metal4 ;
     RECT  1.775 0 2688.48 1799.28 ;
    LAYER Metal5 ;
     RECT  1.775 0 2688.48 1799.28 ;
  END
END drx
END LIBRARY
