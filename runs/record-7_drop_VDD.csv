point,x,y,drop_mV,bump_and_M8/M9_mesh_mV,via_stacks_mV,straps_mV,rails_mV,macro_pins_mV
clk_root,169.614,192.510,7.10,2.84,0.82,0.20,3.24,0.00
clk_root_repeater1,149.958,157.950,6.72,2.25,2.46,0.51,1.50,0.00
clk_root_repeater2,110.322,124.470,5.25,1.92,1.72,0.56,1.05,0.00
clk_side_10,196.560,75.330,2.68,0.77,0.14,0.04,1.73,0.00
clk_side_11,179.280,125.010,3.89,1.43,0.92,0.27,1.27,0.00
clk_side_12,183.816,169.290,4.46,2.08,0.92,0.11,1.35,0.00
clk_side_5,7.236,58.050,4.62,0.50,1.37,0.67,2.09,0.00
clk_side_6,68.040,46.170,9.08,0.10,2.52,0.37,6.10,0.00
clk_side_7,31.752,144.450,5.70,0.99,1.92,0.72,2.07,0.00
clk_side_8,104.706,150.390,5.12,0.25,1.81,0.76,2.31,0.00
clk_side_9,182.790,36.990,4.37,1.24,0.62,0.26,2.25,0.00
clk_tap_0,5.778,21.870,3.59,1.50,1.43,0.44,0.23,0.00
clk_tap_1,6.372,90.990,1.54,0.19,0.92,0.25,0.18,0.00
clk_tap_10,172.800,56.430,2.05,0.03,0.87,0.15,1.01,0.00
clk_tap_11,174.906,89.910,2.74,0.69,0.68,0.32,1.04,0.00
clk_tap_12,176.688,138.510,3.52,0.90,1.01,0.16,1.45,0.00
clk_tap_13,179.766,177.930,3.49,2.66,0.30,0.17,0.37,0.00
clk_tap_14,191.754,24.570,2.15,1.48,0.27,0.04,0.36,0.00
clk_tap_15,201.852,47.250,3.09,0.55,1.18,0.27,1.10,0.00
clk_tap_16,201.636,103.410,2.39,0.08,0.71,0.20,1.40,0.00
clk_tap_17,200.340,132.570,2.34,1.19,0.85,0.14,0.16,0.00
clk_tap_18,197.910,168.750,2.82,1.65,0.49,0.05,0.64,0.00
clk_tap_19,224.586,36.990,1.85,0.41,0.75,0.22,0.46,0.00
clk_tap_2,5.805,110.970,1.74,0.51,1.04,0.11,0.07,0.00
clk_tap_20,222.858,62.910,1.91,0.29,1.07,0.29,0.26,0.00
clk_tap_21,224.370,97.470,1.98,0.14,0.84,0.23,0.76,0.00
clk_tap_22,220.968,126.090,3.69,0.75,1.34,0.12,1.47,0.00
clk_tap_23,215.730,171.990,1.68,1.05,0.22,0.14,0.26,0.00
clk_tap_24,32.940,22.950,2.48,1.74,0.53,0.12,0.08,0.00
clk_tap_25,32.940,61.830,2.41,0.94,1.06,0.14,0.27,0.00
clk_tap_26,70.308,21.330,3.26,1.90,0.75,0.33,0.28,0.00
clk_tap_27,70.794,63.990,1.85,0.69,0.71,0.37,0.08,0.00
clk_tap_28,107.244,26.730,3.41,1.86,0.74,0.38,0.43,0.00
clk_tap_29,108.000,60.750,3.59,1.03,1.65,0.26,0.65,0.00
clk_tap_3,5.292,175.230,3.99,1.72,1.57,0.11,0.59,0.00
clk_tap_30,152.874,22.950,4.21,2.56,1.09,0.26,0.30,0.00
clk_tap_31,153.090,67.230,3.23,1.42,1.21,0.04,0.57,0.00
clk_tap_32,33.372,128.250,2.30,1.16,0.88,0.22,0.06,0.00
clk_tap_33,32.940,164.970,2.30,1.49,0.60,0.13,0.08,0.00
clk_tap_34,70.740,132.570,3.11,1.29,1.39,0.19,0.24,0.00
clk_tap_35,69.714,179.010,4.63,2.27,1.22,0.64,0.48,0.00
clk_tap_36,107.460,130.950,4.23,1.71,1.51,0.36,0.66,0.00
clk_tap_37,106.920,171.450,4.95,2.56,0.84,0.28,1.27,0.00
clk_tap_38,153.630,129.870,3.93,1.68,1.05,0.28,0.92,0.00
clk_tap_39,152.766,173.070,6.09,3.08,1.93,0.53,0.56,0.00
clk_tap_4,26.946,97.470,1.28,0.59,0.32,0.08,0.29,0.00
clk_tap_5,61.236,98.010,1.36,0.45,0.31,0.06,0.54,0.00
clk_tap_6,90.558,98.010,3.78,1.31,1.15,0.48,0.84,0.00
clk_tap_7,108.648,98.010,2.76,0.28,1.78,0.54,0.16,0.00
clk_tap_8,159.894,97.470,2.51,0.10,1.10,0.54,0.78,0.00
clk_tap_9,177.336,20.790,3.00,1.48,0.13,0.11,1.28,0.00
clk_trunk_0,93.582,89.910,3.67,1.28,0.65,0.26,1.49,0.00
clk_trunk_1_1,30.186,45.090,5.18,0.91,1.48,0.14,2.65,0.00
clk_trunk_1_1_repeater1,67.068,67.770,5.57,1.02,1.39,0.17,3.00,0.00
clk_trunk_1_2,69.012,149.310,4.44,0.03,2.15,0.41,1.84,0.00
clk_trunk_1_2_repeater1,73.224,120.150,4.88,1.43,1.41,0.24,1.81,0.00
clk_trunk_1_3,182.952,66.150,2.24,0.77,0.54,0.19,0.74,0.00
clk_trunk_1_3_repeater1,137.808,89.370,2.96,1.30,0.28,0.10,1.29,0.00
clk_trunk_1_4,178.470,143.910,3.32,0.08,1.19,0.32,1.73,0.00
clk_trunk_1_4_repeater1,135.972,106.650,2.65,1.45,0.40,0.13,0.67,0.00
clk_trunk_2_10,196.074,74.250,2.75,0.74,0.99,0.28,0.73,0.00
clk_trunk_2_11,178.848,123.930,3.88,1.43,0.92,0.36,1.16,0.00
clk_trunk_2_12,184.464,168.210,3.99,2.08,0.82,0.18,0.91,0.00
clk_trunk_2_5,7.236,56.970,3.47,0.22,1.76,0.29,1.20,0.00
clk_trunk_2_6,67.122,45.090,9.76,0.10,2.39,0.20,7.08,0.00
clk_trunk_2_7,31.428,143.370,6.16,1.01,2.14,0.31,2.70,0.00
clk_trunk_2_8,104.814,149.310,5.37,0.25,1.96,0.63,2.53,0.00
clk_trunk_2_9,182.682,35.910,3.89,1.24,0.51,0.22,1.92,0.00
