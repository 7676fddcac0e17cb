# Meissa-CCP chroma predictor, flat block: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 instances, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.12

# core clock, 1.45 GHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.0207]

# scan shift at 100 MHz on the core clock port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# register port, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port environment of every port in every mode: the neighbors' registered ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# reconstruction write-back, west edge
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

# conventional prediction in, east edge
[[timing.port]]
name = ["conv_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# final prediction out, east edge; pred_ready comes from the same registered neighbor side
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# commands, north edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 40]

# register port, 50% of its own period
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# static IR drop is judged with these macro powers
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.2 }

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# a 32x32 Cb and Cr pair in 512 cycles (8K120)
[[goal]]
figure = "bench_pair32_cycles"
max = 512

# start command to the first predicted chroma row
[[goal]]
figure = "bench_latency_cycles"
max = 34

# outline fixed at RTL freeze: 66% starting utilization, 1.2:1 wide
# (die 233.766 x 195.480 um)
[[goal]]
figure = "die_area_um2"
max = 45697
