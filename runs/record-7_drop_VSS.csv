point,x,y,drop_mV,bump_and_M8/M9_mesh_mV,via_stacks_mV,straps_mV,rails_mV,macro_pins_mV
clk_root,169.614,192.240,3.46,0.26,0.47,0.28,2.44,0.00
clk_root_repeater1,149.958,157.680,2.97,1.01,1.03,0.23,0.70,0.00
clk_root_repeater2,110.322,124.200,7.28,0.62,3.06,0.27,3.34,0.00
clk_side_10,196.560,75.060,1.92,0.47,0.36,0.03,1.06,0.00
clk_side_11,179.280,125.280,3.62,0.51,0.74,0.17,2.19,0.00
clk_side_12,183.816,169.020,4.16,1.12,0.68,0.16,2.20,0.00
clk_side_5,7.236,58.320,10.06,0.87,1.88,0.25,7.06,0.00
clk_side_6,68.040,46.440,4.04,0.55,2.27,0.50,0.72,0.00
clk_side_7,31.752,144.180,3.99,0.90,1.12,0.40,1.57,0.00
clk_side_8,104.706,150.120,6.17,0.71,3.09,0.53,1.84,0.00
clk_side_9,182.790,37.260,3.75,1.08,0.41,0.04,2.21,0.00
clk_tap_0,5.778,22.140,3.94,1.15,1.42,0.24,1.14,0.00
clk_tap_1,6.372,90.720,2.28,0.80,0.48,0.07,0.94,0.00
clk_tap_10,172.800,56.700,2.66,0.76,0.53,0.14,1.23,0.00
clk_tap_11,174.906,90.180,2.17,0.20,0.63,0.04,1.30,0.00
clk_tap_12,176.688,138.240,2.32,0.70,0.81,0.19,0.63,0.00
clk_tap_13,179.766,177.660,1.86,0.97,0.47,0.00,0.42,0.00
clk_tap_14,191.754,24.300,0.76,0.01,0.31,0.05,0.39,0.00
clk_tap_15,201.852,46.980,3.39,0.98,1.30,0.37,0.74,0.00
clk_tap_16,201.636,103.140,1.91,0.30,0.57,0.15,0.89,0.00
clk_tap_17,200.340,132.300,2.34,0.71,0.79,0.24,0.59,0.00
clk_tap_18,197.910,169.020,0.95,0.02,0.79,0.08,0.07,0.00
clk_tap_19,224.586,36.720,2.09,1.24,0.48,0.01,0.35,0.00
clk_tap_2,5.805,110.700,8.50,0.91,2.20,0.60,4.79,0.00
clk_tap_20,222.858,63.180,2.33,0.88,0.51,0.08,0.86,0.00
clk_tap_21,224.370,97.200,1.80,0.63,0.43,0.07,0.66,0.00
clk_tap_22,220.968,125.820,2.59,0.92,0.57,0.18,0.92,0.00
clk_tap_23,215.730,171.720,1.19,0.63,0.19,0.02,0.35,0.00
clk_tap_24,32.940,23.220,1.17,0.23,0.42,0.07,0.45,0.00
clk_tap_25,32.940,62.100,1.93,0.96,0.40,0.07,0.49,0.00
clk_tap_26,70.308,21.060,1.65,0.75,0.50,0.00,0.39,0.00
clk_tap_27,70.794,64.260,1.11,0.43,0.44,0.00,0.24,0.00
clk_tap_28,107.244,26.460,2.60,0.80,1.17,0.08,0.54,0.00
clk_tap_29,108.000,60.480,5.84,0.62,2.44,0.75,2.02,0.00
clk_tap_3,5.292,174.960,4.28,1.19,1.47,0.49,1.14,0.00
clk_tap_30,152.874,23.220,2.15,1.05,0.58,0.16,0.35,0.00
clk_tap_31,153.090,66.960,2.72,0.66,0.24,0.12,1.71,0.00
clk_tap_32,33.372,128.520,1.75,0.85,0.19,0.12,0.60,0.00
clk_tap_33,32.940,164.700,1.20,0.17,0.55,0.12,0.36,0.00
clk_tap_34,70.740,132.840,2.22,0.42,0.76,0.19,0.84,0.00
clk_tap_35,69.714,179.280,2.13,0.75,0.72,0.32,0.34,0.00
clk_tap_36,107.460,130.680,5.35,0.62,2.85,0.62,1.26,0.00
clk_tap_37,106.920,171.720,4.48,0.88,2.38,0.24,0.98,0.00
clk_tap_38,153.630,130.140,2.66,0.57,0.91,0.24,0.94,0.00
clk_tap_39,152.766,173.340,3.40,1.25,1.16,0.27,0.72,0.00
clk_tap_4,26.946,97.740,1.35,0.19,0.44,0.07,0.65,0.00
clk_tap_5,61.236,98.280,1.32,0.05,0.28,0.08,0.91,0.00
clk_tap_6,90.558,98.280,2.14,0.03,1.22,0.39,0.51,0.00
clk_tap_7,108.648,97.740,3.96,0.14,1.54,0.21,2.08,0.00
clk_tap_8,159.894,97.740,1.84,0.10,0.57,0.05,1.11,0.00
clk_tap_9,177.336,21.060,1.58,0.01,0.49,0.14,0.93,0.00
clk_trunk_0,93.582,89.640,3.23,0.01,0.96,0.27,1.98,0.00
clk_trunk_1_1,30.186,45.360,2.35,1.00,0.89,0.20,0.27,0.00
clk_trunk_1_1_repeater1,67.068,67.500,2.65,0.41,1.07,0.27,0.89,0.00
clk_trunk_1_2,69.012,149.040,2.70,0.56,1.15,0.38,0.61,0.00
clk_trunk_1_2_repeater1,73.224,120.420,1.83,0.31,0.58,0.11,0.83,0.00
clk_trunk_1_3,182.952,65.880,1.97,0.68,0.18,0.23,0.88,0.00
clk_trunk_1_3_repeater1,137.808,89.100,1.70,0.02,0.42,0.16,1.10,0.00
clk_trunk_1_4,178.470,144.180,3.27,0.80,0.79,0.20,1.47,0.00
clk_trunk_1_4_repeater1,135.972,106.380,2.02,0.15,0.44,0.14,1.30,0.00
clk_trunk_2_10,196.074,73.980,2.91,0.47,0.40,0.10,1.94,0.00
clk_trunk_2_11,178.848,124.200,3.36,0.51,0.70,0.08,2.07,0.00
clk_trunk_2_12,184.464,168.480,4.05,0.73,1.21,0.26,1.85,0.00
clk_trunk_2_5,7.236,57.240,9.07,0.87,1.70,0.35,6.14,0.00
clk_trunk_2_6,67.122,45.360,4.87,0.55,1.71,0.52,2.09,0.00
clk_trunk_2_7,31.428,143.100,3.54,0.90,1.12,0.43,1.09,0.00
clk_trunk_2_8,104.814,149.580,7.01,0.71,3.47,0.72,2.11,0.00
clk_trunk_2_9,182.682,35.640,2.86,1.08,0.35,0.05,1.37,0.00
