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
  SIZE 2692.32 BY 1795.5 ;
  PIN ant0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  873.45 0 873.75 1 ;
    END
  END ant0_clk
  PIN ant0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  854.25 0 854.55 1 ;
    END
  END ant0_data[0]
  PIN ant0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  859.05 0 859.35 1 ;
    END
  END ant0_data[1]
  PIN ant0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  863.85 0 864.15 1 ;
    END
  END ant0_data[2]
  PIN ant0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  868.65 0 868.95 1 ;
    END
  END ant0_data[3]
  PIN ant0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  878.25 0 878.55 1 ;
    END
  END ant0_data[4]
  PIN ant0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  883.05 0 883.35 1 ;
    END
  END ant0_data[5]
  PIN ant0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  887.85 0 888.15 1 ;
    END
  END ant0_data[6]
  PIN ant0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  892.65 0 892.95 1 ;
    END
  END ant0_data[7]
  PIN ant0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  844.65 0 844.95 1 ;
    END
  END ant0_rst_n
  PIN ant0_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  849.45 0 849.75 1 ;
    END
  END ant0_scan_in
  PIN ant0_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  897.45 0 897.75 1 ;
    END
  END ant0_scan_out
  PIN ant1_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1190.25 0 1190.55 1 ;
    END
  END ant1_clk
  PIN ant1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1171.05 0 1171.35 1 ;
    END
  END ant1_data[0]
  PIN ant1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1175.85 0 1176.15 1 ;
    END
  END ant1_data[1]
  PIN ant1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1180.65 0 1180.95 1 ;
    END
  END ant1_data[2]
  PIN ant1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1185.45 0 1185.75 1 ;
    END
  END ant1_data[3]
  PIN ant1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1195.05 0 1195.35 1 ;
    END
  END ant1_data[4]
  PIN ant1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1199.85 0 1200.15 1 ;
    END
  END ant1_data[5]
  PIN ant1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1204.65 0 1204.95 1 ;
    END
  END ant1_data[6]
  PIN ant1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1209.45 0 1209.75 1 ;
    END
  END ant1_data[7]
  PIN ant1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1161.45 0 1161.75 1 ;
    END
  END ant1_rst_n
  PIN ant1_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1166.25 0 1166.55 1 ;
    END
  END ant1_scan_in
  PIN ant1_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1214.25 0 1214.55 1 ;
    END
  END ant1_scan_out
  PIN ant2_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1506.57 0 1506.87 1 ;
    END
  END ant2_clk
  PIN ant2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1487.37 0 1487.67 1 ;
    END
  END ant2_data[0]
  PIN ant2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1492.17 0 1492.47 1 ;
    END
  END ant2_data[1]
  PIN ant2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1496.97 0 1497.27 1 ;
    END
  END ant2_data[2]
  PIN ant2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1501.77 0 1502.07 1 ;
    END
  END ant2_data[3]
  PIN ant2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1511.37 0 1511.67 1 ;
    END
  END ant2_data[4]
  PIN ant2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1516.17 0 1516.47 1 ;
    END
  END ant2_data[5]
  PIN ant2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1520.97 0 1521.27 1 ;
    END
  END ant2_data[6]
  PIN ant2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1525.77 0 1526.07 1 ;
    END
  END ant2_data[7]
  PIN ant2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1477.77 0 1478.07 1 ;
    END
  END ant2_rst_n
  PIN ant2_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1482.57 0 1482.87 1 ;
    END
  END ant2_scan_in
  PIN ant2_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1530.57 0 1530.87 1 ;
    END
  END ant2_scan_out
  PIN ant3_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1823.37 0 1823.67 1 ;
    END
  END ant3_clk
  PIN ant3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1804.17 0 1804.47 1 ;
    END
  END ant3_data[0]
  PIN ant3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1808.97 0 1809.27 1 ;
    END
  END ant3_data[1]
  PIN ant3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1813.77 0 1814.07 1 ;
    END
  END ant3_data[2]
  PIN ant3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1818.57 0 1818.87 1 ;
    END
  END ant3_data[3]
  PIN ant3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1828.17 0 1828.47 1 ;
    END
  END ant3_data[4]
  PIN ant3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1832.97 0 1833.27 1 ;
    END
  END ant3_data[5]
  PIN ant3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1837.77 0 1838.07 1 ;
    END
  END ant3_data[6]
  PIN ant3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1842.57 0 1842.87 1 ;
    END
  END ant3_data[7]
  PIN ant3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1794.57 0 1794.87 1 ;
    END
  END ant3_rst_n
  PIN ant3_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1799.37 0 1799.67 1 ;
    END
  END ant3_scan_in
  PIN ant3_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1847.37 0 1847.67 1 ;
    END
  END ant3_scan_out
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1346.25 1794.5 1346.55 1795.5 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1341.45 1794.5 1341.75 1795.5 ;
    END
  END core_rst_n
  PIN core_scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2585.13 1794.5 2585.43 1795.5 ;
    END
  END core_scan_in[0]
  PIN core_scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2589.93 1794.5 2590.23 1795.5 ;
    END
  END core_scan_in[1]
  PIN core_scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2594.73 1794.5 2595.03 1795.5 ;
    END
  END core_scan_in[2]
  PIN core_scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2599.53 1794.5 2599.83 1795.5 ;
    END
  END core_scan_in[3]
  PIN core_scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2604.33 1794.5 2604.63 1795.5 ;
    END
  END core_scan_in[4]
  PIN core_scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2609.13 1794.5 2609.43 1795.5 ;
    END
  END core_scan_in[5]
  PIN core_scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2613.93 1794.5 2614.23 1795.5 ;
    END
  END core_scan_in[6]
  PIN core_scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2618.73 1794.5 2619.03 1795.5 ;
    END
  END core_scan_in[7]
  PIN core_scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2623.53 1794.5 2623.83 1795.5 ;
    END
  END core_scan_out[0]
  PIN core_scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2628.33 1794.5 2628.63 1795.5 ;
    END
  END core_scan_out[1]
  PIN core_scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2633.13 1794.5 2633.43 1795.5 ;
    END
  END core_scan_out[2]
  PIN core_scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2637.93 1794.5 2638.23 1795.5 ;
    END
  END core_scan_out[3]
  PIN core_scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2642.73 1794.5 2643.03 1795.5 ;
    END
  END core_scan_out[4]
  PIN core_scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2647.53 1794.5 2647.83 1795.5 ;
    END
  END core_scan_out[5]
  PIN core_scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2652.33 1794.5 2652.63 1795.5 ;
    END
  END core_scan_out[6]
  PIN core_scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2657.13 1794.5 2657.43 1795.5 ;
    END
  END core_scan_out[7]
  PIN mac_cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1545.93 1794.5 1546.23 1795.5 ;
    END
  END mac_cfg_data[0]
  PIN mac_cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1550.73 1794.5 1551.03 1795.5 ;
    END
  END mac_cfg_data[1]
  PIN mac_cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1555.53 1794.5 1555.83 1795.5 ;
    END
  END mac_cfg_data[2]
  PIN mac_cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1560.33 1794.5 1560.63 1795.5 ;
    END
  END mac_cfg_data[3]
  PIN mac_cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1565.13 1794.5 1565.43 1795.5 ;
    END
  END mac_cfg_data[4]
  PIN mac_cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1569.93 1794.5 1570.23 1795.5 ;
    END
  END mac_cfg_data[5]
  PIN mac_cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1574.73 1794.5 1575.03 1795.5 ;
    END
  END mac_cfg_data[6]
  PIN mac_cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1579.53 1794.5 1579.83 1795.5 ;
    END
  END mac_cfg_data[7]
  PIN mac_cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1589.13 1794.5 1589.43 1795.5 ;
    END
  END mac_cfg_ready
  PIN mac_cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1584.33 1794.5 1584.63 1795.5 ;
    END
  END mac_cfg_valid
  PIN mac_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1096.17 1794.5 1096.47 1795.5 ;
    END
  END mac_rx_data[0]
  PIN mac_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1100.97 1794.5 1101.27 1795.5 ;
    END
  END mac_rx_data[1]
  PIN mac_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1105.77 1794.5 1106.07 1795.5 ;
    END
  END mac_rx_data[2]
  PIN mac_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1110.57 1794.5 1110.87 1795.5 ;
    END
  END mac_rx_data[3]
  PIN mac_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1115.37 1794.5 1115.67 1795.5 ;
    END
  END mac_rx_data[4]
  PIN mac_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1120.17 1794.5 1120.47 1795.5 ;
    END
  END mac_rx_data[5]
  PIN mac_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1124.97 1794.5 1125.27 1795.5 ;
    END
  END mac_rx_data[6]
  PIN mac_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1129.77 1794.5 1130.07 1795.5 ;
    END
  END mac_rx_data[7]
  PIN mac_rx_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1139.37 1794.5 1139.67 1795.5 ;
    END
  END mac_rx_first
  PIN mac_rx_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1144.17 1794.5 1144.47 1795.5 ;
    END
  END mac_rx_last
  PIN mac_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1134.57 1794.5 1134.87 1795.5 ;
    END
  END mac_rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2575.53 1794.5 2575.83 1795.5 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2580.33 1794.5 2580.63 1795.5 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2668.58 11.12 2670.78 1784.38 ;
        RECT  2592.98 11.12 2595.18 1784.38 ;
        RECT  2517.38 11.12 2519.58 1784.38 ;
        RECT  2441.78 11.12 2443.98 1784.38 ;
        RECT  2366.18 11.12 2368.38 1784.38 ;
        RECT  2290.58 11.12 2292.78 1784.38 ;
        RECT  2214.98 11.12 2217.18 1784.38 ;
        RECT  2139.38 11.12 2141.58 1784.38 ;
        RECT  2063.78 11.12 2065.98 1784.38 ;
        RECT  1988.18 11.12 1990.38 1784.38 ;
        RECT  1912.58 10.71 1914.78 1784.38 ;
        RECT  1836.98 10.71 1839.18 1784.38 ;
        RECT  1761.38 10.71 1763.58 1784.38 ;
        RECT  1685.78 10.71 1687.98 1784.38 ;
        RECT  1610.18 10.71 1612.38 1784.38 ;
        RECT  1534.58 10.71 1536.78 1784.38 ;
        RECT  1458.98 10.71 1461.18 1784.38 ;
        RECT  1383.38 10.71 1385.58 1784.38 ;
        RECT  1307.78 10.71 1309.98 1784.38 ;
        RECT  1232.18 10.71 1234.38 1784.38 ;
        RECT  1156.58 10.71 1158.78 1784.38 ;
        RECT  1080.98 10.71 1083.18 1784.38 ;
        RECT  1005.38 10.71 1007.58 1784.38 ;
        RECT  929.78 10.71 931.98 1784.38 ;
        RECT  854.18 10.71 856.38 1784.38 ;
        RECT  778.58 10.71 780.78 1784.38 ;
        RECT  702.98 11.12 705.18 1784.38 ;
        RECT  627.38 11.12 629.58 1784.38 ;
        RECT  551.78 11.12 553.98 1784.38 ;
        RECT  476.18 11.12 478.38 1784.38 ;
        RECT  400.58 11.12 402.78 1784.38 ;
        RECT  324.98 11.12 327.18 1784.38 ;
        RECT  249.38 11.12 251.58 1784.38 ;
        RECT  173.78 11.12 175.98 1784.38 ;
        RECT  98.18 11.12 100.38 1784.38 ;
        RECT  22.58 11.12 24.78 1784.38 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2674.78 11.12 2676.98 1784.79 ;
        RECT  2599.18 11.12 2601.38 1784.79 ;
        RECT  2523.58 11.12 2525.78 1784.79 ;
        RECT  2447.98 11.12 2450.18 1784.79 ;
        RECT  2372.38 11.12 2374.58 1784.79 ;
        RECT  2296.78 11.12 2298.98 1784.79 ;
        RECT  2221.18 11.12 2223.38 1784.79 ;
        RECT  2145.58 11.12 2147.78 1784.79 ;
        RECT  2069.98 11.12 2072.18 1784.79 ;
        RECT  1994.38 11.12 1996.58 1784.79 ;
        RECT  1918.78 11.12 1920.98 1784.79 ;
        RECT  1843.18 11.12 1845.38 1784.79 ;
        RECT  1767.58 11.12 1769.78 1784.79 ;
        RECT  1691.98 11.12 1694.18 1784.79 ;
        RECT  1616.38 11.12 1618.58 1784.79 ;
        RECT  1540.78 11.12 1542.98 1784.79 ;
        RECT  1465.18 11.12 1467.38 1784.79 ;
        RECT  1389.58 11.12 1391.78 1784.79 ;
        RECT  1313.98 11.12 1316.18 1784.79 ;
        RECT  1238.38 11.12 1240.58 1784.79 ;
        RECT  1162.78 11.12 1164.98 1784.79 ;
        RECT  1087.18 11.12 1089.38 1784.79 ;
        RECT  1011.58 11.12 1013.78 1784.79 ;
        RECT  935.98 11.12 938.18 1784.79 ;
        RECT  860.38 11.12 862.58 1784.79 ;
        RECT  784.78 11.12 786.98 1784.79 ;
        RECT  709.18 11.12 711.38 1784.79 ;
        RECT  633.58 11.12 635.78 1784.79 ;
        RECT  557.98 11.12 560.18 1784.79 ;
        RECT  482.38 11.12 484.58 1784.79 ;
        RECT  406.78 11.12 408.98 1784.79 ;
        RECT  331.18 11.12 333.38 1784.79 ;
        RECT  255.58 11.12 257.78 1784.79 ;
        RECT  179.98 11.12 182.18 1784.79 ;
        RECT  104.38 11.12 106.58 1784.79 ;
        RECT  28.78 11.12 30.98 1784.79 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1.775 0 2682.24 1795.5 ;
    LAYER Metal2 ;
     RECT  1.775 0 2682.24 1795.5 ;
    LAYER Metal3 ;
     RECT  1.775 0 2682.24 1795.5 ;
    LAYER Metal4 ;
     RECT  1.775 0 2682.24 1795.5 ;
    LAYER Metal5 ;
     RECT  1.775 0 2682.24 1795.5 ;
  END
END drx
END LIBRARY
