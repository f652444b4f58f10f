# Written by eco/spare/spares.tcl from build/spare/top/final.odb (make spare-check spare-records)
name,cell,x_um,y_um,orientation,domain,module
spare_00_a21oi_0,sg13g2_a21oi_1,434.400,230.580,MX,VDD_AON,00
spare_00_buf_0,sg13g2_buf_2,452.160,234.360,R0,VDD_AON,00
spare_00_buf_1,sg13g2_buf_4,453.600,230.580,MX,VDD_AON,00
spare_00_inv_0,sg13g2_inv_1,431.040,230.580,MX,VDD_AON,00
spare_00_inv_1,sg13g2_inv_1,436.320,226.800,R0,VDD_AON,00
spare_00_mux2_0,sg13g2_mux2_1,448.800,230.580,MX,VDD_AON,00
spare_00_nand2_0,sg13g2_nand2_1,425.280,234.360,R0,VDD_AON,00
spare_00_nand2_1,sg13g2_nand2_1,427.680,226.800,R0,VDD_AON,00
spare_00_nor2_0,sg13g2_nor2_1,433.920,226.800,R0,VDD_AON,00
spare_00_nor2_1,sg13g2_nor2_1,432.480,230.580,MX,VDD_AON,00
spare_00_o21ai_0,sg13g2_o21ai_1,436.800,230.580,MX,VDD_AON,00
spare_00_sdfrbpq_0,sg13g2_sdfrbpq_1,457.440,234.360,R0,VDD_AON,00
spare_00_sdfrbpq_1,sg13g2_sdfrbpq_1,427.200,234.360,R0,VDD_AON,00
spare_00_tie_0,sg13g2_tielo,444.000,238.140,MX,VDD_AON,00
spare_00_tie_1,sg13g2_tielo,445.920,238.140,MX,VDD_AON,00
spare_00_tie_2,sg13g2_tielo,444.960,234.360,R0,VDD_AON,00
spare_00_tie_3,sg13g2_tielo,449.760,238.140,MX,VDD_AON,00
spare_00_tie_4,sg13g2_tielo,454.560,234.360,R0,VDD_AON,00
spare_00_xor2_0,sg13g2_xor2_1,448.320,234.360,R0,VDD_AON,00
spare_01_a21oi_0,sg13g2_a21oi_1,1299.360,234.360,R0,VDD_AON,01
spare_01_buf_0,sg13g2_buf_2,1312.800,226.800,R0,VDD_AON,01
spare_01_buf_1,sg13g2_buf_4,1315.200,234.360,R0,VDD_AON,01
spare_01_inv_0,sg13g2_inv_1,1295.520,219.240,R0,VDD_AON,01
spare_01_inv_1,sg13g2_inv_1,1299.360,219.240,R0,VDD_AON,01
spare_01_mux2_0,sg13g2_mux2_1,1307.520,230.580,MX,VDD_AON,01
spare_01_nand2_0,sg13g2_nand2_1,1288.800,234.360,R0,VDD_AON,01
spare_01_nand2_1,sg13g2_nand2_1,1290.720,234.360,R0,VDD_AON,01
spare_01_nor2_0,sg13g2_nor2_1,1292.640,234.360,R0,VDD_AON,01
spare_01_nor2_1,sg13g2_nor2_1,1294.560,234.360,R0,VDD_AON,01
spare_01_o21ai_0,sg13g2_o21ai_1,1301.760,234.360,R0,VDD_AON,01
spare_01_sdfrbpq_0,sg13g2_sdfrbpq_1,1313.760,230.580,MX,VDD_AON,01
spare_01_sdfrbpq_1,sg13g2_sdfrbpq_1,1288.800,238.140,MX,VDD_AON,01
spare_01_tie_0,sg13g2_tielo,1305.600,238.140,MX,VDD_AON,01
spare_01_tie_1,sg13g2_tielo,1305.120,234.360,R0,VDD_AON,01
spare_01_tie_2,sg13g2_tielo,1307.040,234.360,R0,VDD_AON,01
spare_01_tie_3,sg13g2_tielo,1311.360,238.140,MX,VDD_AON,01
spare_01_tie_4,sg13g2_tielo,1313.280,234.360,R0,VDD_AON,01
spare_01_xor2_0,sg13g2_xor2_1,1308.960,234.360,R0,VDD_AON,01
spare_02_a21oi_0,sg13g2_a21oi_1,2160.480,230.580,MX,VDD_AON,02
spare_02_buf_0,sg13g2_buf_2,2171.520,234.360,R0,VDD_AON,02
spare_02_buf_1,sg13g2_buf_4,2180.160,230.580,MX,VDD_AON,02
spare_02_inv_0,sg13g2_inv_1,2152.320,230.580,MX,VDD_AON,02
spare_02_inv_1,sg13g2_inv_1,2162.880,230.580,MX,VDD_AON,02
spare_02_mux2_0,sg13g2_mux2_1,2166.720,234.360,R0,VDD_AON,02
spare_02_nand2_0,sg13g2_nand2_1,2146.560,230.580,MX,VDD_AON,02
spare_02_nand2_1,sg13g2_nand2_1,2155.200,230.580,MX,VDD_AON,02
spare_02_nor2_0,sg13g2_nor2_1,2153.760,238.140,MX,VDD_AON,02
spare_02_nor2_1,sg13g2_nor2_1,2155.680,238.140,MX,VDD_AON,02
spare_02_o21ai_0,sg13g2_o21ai_1,2158.080,230.580,MX,VDD_AON,02
spare_02_sdfrbpq_0,sg13g2_sdfrbpq_1,2180.160,234.360,R0,VDD_AON,02
spare_02_sdfrbpq_1,sg13g2_sdfrbpq_1,2149.920,234.360,R0,VDD_AON,02
spare_02_tie_0,sg13g2_tielo,2166.720,238.140,MX,VDD_AON,02
spare_02_tie_1,sg13g2_tielo,2168.640,241.920,R0,VDD_AON,02
spare_02_tie_2,sg13g2_tielo,2173.920,238.140,MX,VDD_AON,02
spare_02_tie_3,sg13g2_tielo,2177.760,234.360,R0,VDD_AON,02
spare_02_tie_4,sg13g2_tielo,2175.840,238.140,MX,VDD_AON,02
spare_02_xor2_0,sg13g2_xor2_1,2170.080,238.140,MX,VDD_AON,02
spare_03_a21oi_0,sg13g2_a21oi_1,3022.080,238.140,MX,VDD_AON,03
spare_03_buf_0,sg13g2_buf_2,3037.440,230.580,MX,VDD_AON,03
spare_03_buf_1,sg13g2_buf_4,3037.920,234.360,R0,VDD_AON,03
spare_03_inv_0,sg13g2_inv_1,3019.200,238.140,MX,VDD_AON,03
spare_03_inv_1,sg13g2_inv_1,3020.640,238.140,MX,VDD_AON,03
spare_03_mux2_0,sg13g2_mux2_1,3028.800,230.580,MX,VDD_AON,03
spare_03_nand2_0,sg13g2_nand2_1,3009.600,234.360,R0,VDD_AON,03
spare_03_nand2_1,sg13g2_nand2_1,3013.440,238.140,MX,VDD_AON,03
spare_03_nor2_0,sg13g2_nor2_1,3015.360,238.140,MX,VDD_AON,03
spare_03_nor2_1,sg13g2_nor2_1,3017.280,238.140,MX,VDD_AON,03
spare_03_o21ai_0,sg13g2_o21ai_1,3024.480,223.020,MX,VDD_AON,03
spare_03_sdfrbpq_0,sg13g2_sdfrbpq_1,3040.800,230.580,MX,VDD_AON,03
spare_03_sdfrbpq_1,sg13g2_sdfrbpq_1,3011.520,234.360,R0,VDD_AON,03
spare_03_tie_0,sg13g2_tielo,3028.320,234.360,R0,VDD_AON,03
spare_03_tie_1,sg13g2_tielo,3030.240,234.360,R0,VDD_AON,03
spare_03_tie_2,sg13g2_tielo,3032.160,234.360,R0,VDD_AON,03
spare_03_tie_3,sg13g2_tielo,3034.080,234.360,R0,VDD_AON,03
spare_03_tie_4,sg13g2_tielo,3036.000,234.360,R0,VDD_AON,03
spare_03_xor2_0,sg13g2_xor2_1,3033.600,230.580,MX,VDD_AON,03
spare_04_a21oi_0,sg13g2_a21oi_1,434.400,797.580,MX,VDD_AON,04
spare_04_buf_0,sg13g2_buf_2,444.000,797.580,MX,VDD_AON,04
spare_04_buf_1,sg13g2_buf_4,453.600,801.360,R0,VDD_AON,04
spare_04_inv_0,sg13g2_inv_1,433.920,793.800,R0,VDD_AON,04
spare_04_inv_1,sg13g2_inv_1,435.360,793.800,R0,VDD_AON,04
spare_04_mux2_0,sg13g2_mux2_1,442.560,805.140,MX,VDD_AON,04
spare_04_nand2_0,sg13g2_nand2_1,427.200,793.800,R0,VDD_AON,04
spare_04_nand2_1,sg13g2_nand2_1,429.120,793.800,R0,VDD_AON,04
spare_04_nor2_0,sg13g2_nor2_1,430.560,797.580,MX,VDD_AON,04
spare_04_nor2_1,sg13g2_nor2_1,432.480,797.580,MX,VDD_AON,04
spare_04_o21ai_0,sg13g2_o21ai_1,436.800,797.580,MX,VDD_AON,04
spare_04_sdfrbpq_0,sg13g2_sdfrbpq_1,457.440,805.140,MX,VDD_AON,04
spare_04_sdfrbpq_1,sg13g2_sdfrbpq_1,427.200,801.360,R0,VDD_AON,04
spare_04_tie_0,sg13g2_tielo,440.640,805.140,MX,VDD_AON,04
spare_04_tie_1,sg13g2_tielo,447.360,805.140,MX,VDD_AON,04
spare_04_tie_2,sg13g2_tielo,444.960,801.360,R0,VDD_AON,04
spare_04_tie_3,sg13g2_tielo,449.760,805.140,MX,VDD_AON,04
spare_04_tie_4,sg13g2_tielo,451.680,805.140,MX,VDD_AON,04
spare_04_xor2_0,sg13g2_xor2_1,448.320,801.360,R0,VDD_AON,04
spare_05_a21oi_0,sg13g2_a21oi_1,1292.640,797.580,MX,VDD_AON,05
spare_05_buf_0,sg13g2_buf_2,1309.920,801.360,R0,VDD_AON,05
spare_05_buf_1,sg13g2_buf_4,1314.240,797.580,MX,VDD_AON,05
spare_05_inv_0,sg13g2_inv_1,1294.080,790.020,MX,VDD_AON,05
spare_05_inv_1,sg13g2_inv_1,1295.520,790.020,MX,VDD_AON,05
spare_05_mux2_0,sg13g2_mux2_1,1304.160,793.800,R0,VDD_AON,05
spare_05_nand2_0,sg13g2_nand2_1,1292.160,790.020,MX,VDD_AON,05
spare_05_nand2_1,sg13g2_nand2_1,1291.680,801.360,R0,VDD_AON,05
spare_05_nor2_0,sg13g2_nor2_1,1288.800,797.580,MX,VDD_AON,05
spare_05_nor2_1,sg13g2_nor2_1,1290.720,797.580,MX,VDD_AON,05
spare_05_o21ai_0,sg13g2_o21ai_1,1299.840,793.800,R0,VDD_AON,05
spare_05_sdfrbpq_0,sg13g2_sdfrbpq_1,1319.040,790.020,MX,VDD_AON,05
spare_05_sdfrbpq_1,sg13g2_sdfrbpq_1,1288.800,805.140,MX,VDD_AON,05
spare_05_tie_0,sg13g2_tielo,1305.600,805.140,MX,VDD_AON,05
spare_05_tie_1,sg13g2_tielo,1307.520,805.140,MX,VDD_AON,05
spare_05_tie_2,sg13g2_tielo,1309.440,805.140,MX,VDD_AON,05
spare_05_tie_3,sg13g2_tielo,1311.360,805.140,MX,VDD_AON,05
spare_05_tie_4,sg13g2_tielo,1313.760,801.360,R0,VDD_AON,05
spare_05_xor2_0,sg13g2_xor2_1,1308.960,790.020,MX,VDD_AON,05
spare_06_a21oi_0,sg13g2_a21oi_1,2157.120,797.580,MX,VDD_AON,06
spare_06_buf_0,sg13g2_buf_2,2173.920,786.240,R0,VDD_AON,06
spare_06_buf_1,sg13g2_buf_4,2178.720,797.580,MX,VDD_AON,06
spare_06_inv_0,sg13g2_inv_1,2155.680,797.580,MX,VDD_AON,06
spare_06_inv_1,sg13g2_inv_1,2159.040,801.360,R0,VDD_AON,06
spare_06_mux2_0,sg13g2_mux2_1,2165.280,801.360,R0,VDD_AON,06
spare_06_nand2_0,sg13g2_nand2_1,2149.920,797.580,MX,VDD_AON,06
spare_06_nand2_1,sg13g2_nand2_1,2151.840,801.360,R0,VDD_AON,06
spare_06_nor2_0,sg13g2_nor2_1,2155.200,801.360,R0,VDD_AON,06
spare_06_nor2_1,sg13g2_nor2_1,2157.120,801.360,R0,VDD_AON,06
spare_06_o21ai_0,sg13g2_o21ai_1,2162.880,801.360,R0,VDD_AON,06
spare_06_sdfrbpq_0,sg13g2_sdfrbpq_1,2180.160,786.240,R0,VDD_AON,06
spare_06_sdfrbpq_1,sg13g2_sdfrbpq_1,2149.920,805.140,MX,VDD_AON,06
spare_06_tie_0,sg13g2_tielo,2166.720,805.140,MX,VDD_AON,06
spare_06_tie_1,sg13g2_tielo,2168.640,805.140,MX,VDD_AON,06
spare_06_tie_2,sg13g2_tielo,2170.560,808.920,R0,VDD_AON,06
spare_06_tie_3,sg13g2_tielo,2174.880,805.140,MX,VDD_AON,06
spare_06_tie_4,sg13g2_tielo,2174.400,808.920,R0,VDD_AON,06
spare_06_xor2_0,sg13g2_xor2_1,2170.080,790.020,MX,VDD_AON,06
spare_07_a21oi_0,sg13g2_a21oi_1,3002.400,805.140,MX,VDD_AON,07
spare_07_buf_0,sg13g2_buf_2,3037.920,820.260,MX,VDD_AON,07
spare_07_buf_1,sg13g2_buf_4,3045.120,820.260,MX,VDD_AON,07
spare_07_inv_0,sg13g2_inv_1,2999.040,805.140,MX,VDD_AON,07
spare_07_inv_1,sg13g2_inv_1,2995.200,801.360,R0,VDD_AON,07
spare_07_mux2_0,sg13g2_mux2_1,2996.640,801.360,R0,VDD_AON,07
spare_07_nand2_0,sg13g2_nand2_1,3000.480,805.140,MX,VDD_AON,07
spare_07_nand2_1,sg13g2_nand2_1,3012.960,816.480,R0,VDD_AON,07
spare_07_nor2_0,sg13g2_nor2_1,3011.040,816.480,R0,VDD_AON,07
spare_07_nor2_1,sg13g2_nor2_1,3006.720,782.460,MX,VDD_AON,07
spare_07_o21ai_0,sg13g2_o21ai_1,3020.640,824.040,R0,VDD_AON,07
spare_07_sdfrbpq_0,sg13g2_sdfrbpq_1,2992.320,808.920,R0,VDD_AON,07
spare_07_sdfrbpq_1,sg13g2_sdfrbpq_1,3006.720,820.260,MX,VDD_AON,07
spare_07_tie_0,sg13g2_tielo,3040.800,812.700,MX,VDD_AON,07
spare_07_tie_1,sg13g2_tielo,3018.720,824.040,R0,VDD_AON,07
spare_07_tie_2,sg13g2_tielo,3041.760,824.040,R0,VDD_AON,07
spare_07_tie_3,sg13g2_tielo,3043.680,824.040,R0,VDD_AON,07
spare_07_tie_4,sg13g2_tielo,3048.960,820.260,MX,VDD_AON,07
spare_07_xor2_0,sg13g2_xor2_1,3037.920,824.040,R0,VDD_AON,07
spare_08_a21oi_0,sg13g2_a21oi_1,3938.400,389.340,MX,VDD_AON,08
spare_08_buf_0,sg13g2_buf_2,3951.840,389.340,MX,VDD_AON,08
spare_08_buf_1,sg13g2_buf_4,3954.240,389.340,MX,VDD_AON,08
spare_08_inv_0,sg13g2_inv_1,3935.520,389.340,MX,VDD_AON,08
spare_08_inv_1,sg13g2_inv_1,3936.960,389.340,MX,VDD_AON,08
spare_08_mux2_0,sg13g2_mux2_1,3943.200,389.340,MX,VDD_AON,08
spare_08_nand2_0,sg13g2_nand2_1,3927.840,389.340,MX,VDD_AON,08
spare_08_nand2_1,sg13g2_nand2_1,3929.760,389.340,MX,VDD_AON,08
spare_08_nor2_0,sg13g2_nor2_1,3931.680,389.340,MX,VDD_AON,08
spare_08_nor2_1,sg13g2_nor2_1,3933.600,389.340,MX,VDD_AON,08
spare_08_o21ai_0,sg13g2_o21ai_1,3940.800,389.340,MX,VDD_AON,08
spare_08_sdfrbpq_0,sg13g2_sdfrbpq_1,3958.080,389.340,MX,VDD_AON,08
spare_08_sdfrbpq_1,sg13g2_sdfrbpq_1,3927.840,393.120,R0,VDD_AON,08
spare_08_tie_0,sg13g2_tielo,3944.640,393.120,R0,VDD_AON,08
spare_08_tie_1,sg13g2_tielo,3946.560,393.120,R0,VDD_AON,08
spare_08_tie_2,sg13g2_tielo,3948.480,393.120,R0,VDD_AON,08
spare_08_tie_3,sg13g2_tielo,3950.400,393.120,R0,VDD_AON,08
spare_08_tie_4,sg13g2_tielo,3952.320,393.120,R0,VDD_AON,08
spare_08_xor2_0,sg13g2_xor2_1,3948.000,389.340,MX,VDD_AON,08
spare_09_a21oi_0,sg13g2_a21oi_1,3940.320,631.260,MX,VDD_AON,09
spare_09_buf_0,sg13g2_buf_2,3951.840,635.040,R0,VDD_AON,09
spare_09_buf_1,sg13g2_buf_4,3954.240,635.040,R0,VDD_AON,09
spare_09_inv_0,sg13g2_inv_1,3935.520,627.480,R0,VDD_AON,09
spare_09_inv_1,sg13g2_inv_1,3936.960,627.480,R0,VDD_AON,09
spare_09_mux2_0,sg13g2_mux2_1,3943.200,635.040,R0,VDD_AON,09
spare_09_nand2_0,sg13g2_nand2_1,3924.480,635.040,R0,VDD_AON,09
spare_09_nand2_1,sg13g2_nand2_1,3922.560,635.040,R0,VDD_AON,09
spare_09_nor2_0,sg13g2_nor2_1,3931.680,642.600,R0,VDD_AON,09
spare_09_nor2_1,sg13g2_nor2_1,3933.600,642.600,R0,VDD_AON,09
spare_09_o21ai_0,sg13g2_o21ai_1,3942.720,631.260,MX,VDD_AON,09
spare_09_sdfrbpq_0,sg13g2_sdfrbpq_1,3958.080,635.040,R0,VDD_AON,09
spare_09_sdfrbpq_1,sg13g2_sdfrbpq_1,3933.120,638.820,MX,VDD_AON,09
spare_09_tie_0,sg13g2_tielo,3944.640,642.600,R0,VDD_AON,09
spare_09_tie_1,sg13g2_tielo,3949.920,638.820,MX,VDD_AON,09
spare_09_tie_2,sg13g2_tielo,3951.840,638.820,MX,VDD_AON,09
spare_09_tie_3,sg13g2_tielo,3953.760,638.820,MX,VDD_AON,09
spare_09_tie_4,sg13g2_tielo,3955.680,638.820,MX,VDD_AON,09
spare_09_xor2_0,sg13g2_xor2_1,3948.000,635.040,R0,VDD_AON,09
