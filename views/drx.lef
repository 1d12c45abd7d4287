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
  SIZE 2735.04 BY 1821.96 ;
  PIN ant0_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  878.73 0 879.03 1 ;
    END
  END ant0_clk
  PIN ant0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  859.53 0 859.83 1 ;
    END
  END ant0_data[0]
  PIN ant0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  864.33 0 864.63 1 ;
    END
  END ant0_data[1]
  PIN ant0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  869.13 0 869.43 1 ;
    END
  END ant0_data[2]
  PIN ant0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  873.93 0 874.23 1 ;
    END
  END ant0_data[3]
  PIN ant0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  883.53 0 883.83 1 ;
    END
  END ant0_data[4]
  PIN ant0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  888.33 0 888.63 1 ;
    END
  END ant0_data[5]
  PIN ant0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  893.13 0 893.43 1 ;
    END
  END ant0_data[6]
  PIN ant0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  897.93 0 898.23 1 ;
    END
  END ant0_data[7]
  PIN ant0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  849.93 0 850.23 1 ;
    END
  END ant0_rst_n
  PIN ant0_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  854.73 0 855.03 1 ;
    END
  END ant0_scan_in
  PIN ant0_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  902.73 0 903.03 1 ;
    END
  END ant0_scan_out
  PIN ant1_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1206.09 0 1206.39 1 ;
    END
  END ant1_clk
  PIN ant1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1186.89 0 1187.19 1 ;
    END
  END ant1_data[0]
  PIN ant1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1191.69 0 1191.99 1 ;
    END
  END ant1_data[1]
  PIN ant1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1196.49 0 1196.79 1 ;
    END
  END ant1_data[2]
  PIN ant1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1201.29 0 1201.59 1 ;
    END
  END ant1_data[3]
  PIN ant1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1210.89 0 1211.19 1 ;
    END
  END ant1_data[4]
  PIN ant1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1215.69 0 1215.99 1 ;
    END
  END ant1_data[5]
  PIN ant1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1220.49 0 1220.79 1 ;
    END
  END ant1_data[6]
  PIN ant1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1225.29 0 1225.59 1 ;
    END
  END ant1_data[7]
  PIN ant1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1177.29 0 1177.59 1 ;
    END
  END ant1_rst_n
  PIN ant1_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1182.09 0 1182.39 1 ;
    END
  END ant1_scan_in
  PIN ant1_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1230.09 0 1230.39 1 ;
    END
  END ant1_scan_out
  PIN ant2_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1533.45 0 1533.75 1 ;
    END
  END ant2_clk
  PIN ant2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1514.25 0 1514.55 1 ;
    END
  END ant2_data[0]
  PIN ant2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1519.05 0 1519.35 1 ;
    END
  END ant2_data[1]
  PIN ant2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1523.85 0 1524.15 1 ;
    END
  END ant2_data[2]
  PIN ant2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1528.65 0 1528.95 1 ;
    END
  END ant2_data[3]
  PIN ant2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1538.25 0 1538.55 1 ;
    END
  END ant2_data[4]
  PIN ant2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1543.05 0 1543.35 1 ;
    END
  END ant2_data[5]
  PIN ant2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1547.85 0 1548.15 1 ;
    END
  END ant2_data[6]
  PIN ant2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1552.65 0 1552.95 1 ;
    END
  END ant2_data[7]
  PIN ant2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1504.65 0 1504.95 1 ;
    END
  END ant2_rst_n
  PIN ant2_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1509.45 0 1509.75 1 ;
    END
  END ant2_scan_in
  PIN ant2_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1557.45 0 1557.75 1 ;
    END
  END ant2_scan_out
  PIN ant3_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1860.81 0 1861.11 1 ;
    END
  END ant3_clk
  PIN ant3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1841.61 0 1841.91 1 ;
    END
  END ant3_data[0]
  PIN ant3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1846.41 0 1846.71 1 ;
    END
  END ant3_data[1]
  PIN ant3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1851.21 0 1851.51 1 ;
    END
  END ant3_data[2]
  PIN ant3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1856.01 0 1856.31 1 ;
    END
  END ant3_data[3]
  PIN ant3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1865.61 0 1865.91 1 ;
    END
  END ant3_data[4]
  PIN ant3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1870.41 0 1870.71 1 ;
    END
  END ant3_data[5]
  PIN ant3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1875.21 0 1875.51 1 ;
    END
  END ant3_data[6]
  PIN ant3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1880.01 0 1880.31 1 ;
    END
  END ant3_data[7]
  PIN ant3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1832.01 0 1832.31 1 ;
    END
  END ant3_rst_n
  PIN ant3_scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1836.81 0 1837.11 1 ;
    END
  END ant3_scan_in
  PIN ant3_scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1884.81 0 1885.11 1 ;
    END
  END ant3_scan_out
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1367.37 1820.96 1367.67 1821.96 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1362.57 1820.96 1362.87 1821.96 ;
    END
  END core_rst_n
  PIN core_scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2627.85 1820.96 2628.15 1821.96 ;
    END
  END core_scan_in[0]
  PIN core_scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2632.65 1820.96 2632.95 1821.96 ;
    END
  END core_scan_in[1]
  PIN core_scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2637.45 1820.96 2637.75 1821.96 ;
    END
  END core_scan_in[2]
  PIN core_scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2642.25 1820.96 2642.55 1821.96 ;
    END
  END core_scan_in[3]
  PIN core_scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2647.05 1820.96 2647.35 1821.96 ;
    END
  END core_scan_in[4]
  PIN core_scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2651.85 1820.96 2652.15 1821.96 ;
    END
  END core_scan_in[5]
  PIN core_scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2656.65 1820.96 2656.95 1821.96 ;
    END
  END core_scan_in[6]
  PIN core_scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2661.45 1820.96 2661.75 1821.96 ;
    END
  END core_scan_in[7]
  PIN core_scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2666.25 1820.96 2666.55 1821.96 ;
    END
  END core_scan_out[0]
  PIN core_scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2671.05 1820.96 2671.35 1821.96 ;
    END
  END core_scan_out[1]
  PIN core_scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2675.85 1820.96 2676.15 1821.96 ;
    END
  END core_scan_out[2]
  PIN core_scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2680.65 1820.96 2680.95 1821.96 ;
    END
  END core_scan_out[3]
  PIN core_scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2685.45 1820.96 2685.75 1821.96 ;
    END
  END core_scan_out[4]
  PIN core_scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2690.25 1820.96 2690.55 1821.96 ;
    END
  END core_scan_out[5]
  PIN core_scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2695.05 1820.96 2695.35 1821.96 ;
    END
  END core_scan_out[6]
  PIN core_scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2699.85 1820.96 2700.15 1821.96 ;
    END
  END core_scan_out[7]
  PIN mac_cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1567.53 1820.96 1567.83 1821.96 ;
    END
  END mac_cfg_data[0]
  PIN mac_cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1572.33 1820.96 1572.63 1821.96 ;
    END
  END mac_cfg_data[1]
  PIN mac_cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1577.13 1820.96 1577.43 1821.96 ;
    END
  END mac_cfg_data[2]
  PIN mac_cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1581.93 1820.96 1582.23 1821.96 ;
    END
  END mac_cfg_data[3]
  PIN mac_cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1586.73 1820.96 1587.03 1821.96 ;
    END
  END mac_cfg_data[4]
  PIN mac_cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1591.53 1820.96 1591.83 1821.96 ;
    END
  END mac_cfg_data[5]
  PIN mac_cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1596.33 1820.96 1596.63 1821.96 ;
    END
  END mac_cfg_data[6]
  PIN mac_cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1601.13 1820.96 1601.43 1821.96 ;
    END
  END mac_cfg_data[7]
  PIN mac_cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1610.73 1820.96 1611.03 1821.96 ;
    END
  END mac_cfg_ready
  PIN mac_cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1605.93 1820.96 1606.23 1821.96 ;
    END
  END mac_cfg_valid
  PIN mac_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1117.29 1820.96 1117.59 1821.96 ;
    END
  END mac_rx_data[0]
  PIN mac_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1122.09 1820.96 1122.39 1821.96 ;
    END
  END mac_rx_data[1]
  PIN mac_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1126.89 1820.96 1127.19 1821.96 ;
    END
  END mac_rx_data[2]
  PIN mac_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1131.69 1820.96 1131.99 1821.96 ;
    END
  END mac_rx_data[3]
  PIN mac_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1136.49 1820.96 1136.79 1821.96 ;
    END
  END mac_rx_data[4]
  PIN mac_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1141.29 1820.96 1141.59 1821.96 ;
    END
  END mac_rx_data[5]
  PIN mac_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1146.09 1820.96 1146.39 1821.96 ;
    END
  END mac_rx_data[6]
  PIN mac_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1150.89 1820.96 1151.19 1821.96 ;
    END
  END mac_rx_data[7]
  PIN mac_rx_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1160.49 1820.96 1160.79 1821.96 ;
    END
  END mac_rx_first
  PIN mac_rx_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1165.29 1820.96 1165.59 1821.96 ;
    END
  END mac_rx_last
  PIN mac_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1155.69 1820.96 1155.99 1821.96 ;
    END
  END mac_rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2618.25 1820.96 2618.55 1821.96 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2623.05 1820.96 2623.35 1821.96 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2668.58 11.12 2670.78 1811.25 ;
        RECT  2592.98 11.12 2595.18 1811.25 ;
        RECT  2517.38 11.12 2519.58 1811.25 ;
        RECT  2441.78 11.12 2443.98 1811.25 ;
        RECT  2366.18 11.12 2368.38 1811.25 ;
        RECT  2290.58 11.12 2292.78 1811.25 ;
        RECT  2214.98 11.12 2217.18 1811.25 ;
        RECT  2139.38 11.12 2141.58 1811.25 ;
        RECT  2063.78 11.12 2065.98 1811.25 ;
        RECT  1988.18 10.71 1990.38 1811.25 ;
        RECT  1912.58 10.71 1914.78 1811.25 ;
        RECT  1836.98 10.71 1839.18 1811.25 ;
        RECT  1761.38 10.71 1763.58 1811.25 ;
        RECT  1685.78 10.71 1687.98 1811.25 ;
        RECT  1610.18 10.71 1612.38 1811.25 ;
        RECT  1534.58 10.71 1536.78 1811.25 ;
        RECT  1458.98 10.71 1461.18 1811.25 ;
        RECT  1383.38 10.71 1385.58 1811.25 ;
        RECT  1307.78 10.71 1309.98 1811.25 ;
        RECT  1232.18 10.71 1234.38 1811.25 ;
        RECT  1156.58 10.71 1158.78 1811.25 ;
        RECT  1080.98 10.71 1083.18 1811.25 ;
        RECT  1005.38 10.71 1007.58 1811.25 ;
        RECT  929.78 10.71 931.98 1811.25 ;
        RECT  854.18 10.71 856.38 1811.25 ;
        RECT  778.58 10.71 780.78 1811.25 ;
        RECT  702.98 11.12 705.18 1811.25 ;
        RECT  627.38 11.12 629.58 1811.25 ;
        RECT  551.78 11.12 553.98 1811.25 ;
        RECT  476.18 11.12 478.38 1811.25 ;
        RECT  400.58 11.12 402.78 1811.25 ;
        RECT  324.98 11.12 327.18 1811.25 ;
        RECT  249.38 11.12 251.58 1811.25 ;
        RECT  173.78 11.12 175.98 1811.25 ;
        RECT  98.18 11.12 100.38 1811.25 ;
        RECT  22.58 11.12 24.78 1811.25 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2674.78 11.12 2676.98 1810.84 ;
        RECT  2599.18 11.12 2601.38 1810.84 ;
        RECT  2523.58 11.12 2525.78 1810.84 ;
        RECT  2447.98 11.12 2450.18 1810.84 ;
        RECT  2372.38 11.12 2374.58 1810.84 ;
        RECT  2296.78 11.12 2298.98 1810.84 ;
        RECT  2221.18 11.12 2223.38 1810.84 ;
        RECT  2145.58 11.12 2147.78 1810.84 ;
        RECT  2069.98 11.12 2072.18 1810.84 ;
        RECT  1994.38 11.12 1996.58 1810.84 ;
        RECT  1918.78 11.12 1920.98 1810.84 ;
        RECT  1843.18 11.12 1845.38 1810.84 ;
        RECT  1767.58 11.12 1769.78 1810.84 ;
        RECT  1691.98 11.12 1694.18 1810.84 ;
        RECT  1616.38 11.12 1618.58 1810.84 ;
        RECT  1540.78 11.12 1542.98 1810.84 ;
        RECT  1465.18 11.12 1467.38 1810.84 ;
        RECT  1389.58 11.12 1391.78 1810.84 ;
        RECT  1313.98 11.12 1316.18 1810.84 ;
        RECT  1238.38 11.12 1240.58 1810.84 ;
        RECT  1162.78 11.12 1164.98 1810.84 ;
        RECT  1087.18 11.12 1089.38 1810.84 ;
        RECT  1011.58 11.12 1013.78 1810.84 ;
        RECT  935.98 11.12 938.18 1810.84 ;
        RECT  860.38 11.12 862.58 1810.84 ;
        RECT  784.78 11.12 786.98 1810.84 ;
        RECT  709.18 11.12 711.38 1810.84 ;
        RECT  633.58 11.12 635.78 1810.84 ;
        RECT  557.98 11.12 560.18 1810.84 ;
        RECT  482.38 11.12 484.58 1810.84 ;
        RECT  406.78 11.12 408.98 1810.84 ;
        RECT  331.18 11.12 333.38 1810.84 ;
        RECT  255.58 11.12 257.78 1810.84 ;
        RECT  179.98 11.12 182.18 1810.84 ;
        RECT  104.38 11.12 106.58 1810.84 ;
        RECT  28.78 11.12 30.98 1810.84 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1.295 0 2726.065 1821.96 ;
    LAYER Metal2 ;
     RECT  1.295 0 2726.065 1821.96 ;
    LAYER Metal3 ;
     RECT  1.295 0 2726.065 1821.96 ;
    LAYER Metal4 ;
     RECT  1.295 0 2726.065 1821.96 ;
    LAYER Metal5 ;
     RECT  1.295 0 2726.065 1821.96 ;
  END
END drx
END LIBRARY
