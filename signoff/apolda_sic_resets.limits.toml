# Apolda-SIC 1.2 GHz speed grade, release 1.4 with its reset and APB response repairs: the limits of the speed grade
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's 3 mW per macro at 1.0625 GHz, scaled to 1.2 GHz and rounded up
[power.macro_mw]
fakeram7_256x32 = 3.4
fakeram_256x64 = 3.4

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# ports in functional mode
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "pready", "prdata*", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads in every mode, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# one output beat per four cycles under sustained input
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# receive pin to cancelled output pin, port registers included
[[goal]]
figure = "bench_latency_cycles"
max = 8

# solve time from set closed to taps reseeded, scaled to 16 taps
[[goal]]
figure = "solve_cycles_at_16_taps"
value = "bench_solve_cycles * 256.0 / (bench_taps * bench_taps)"
max = 45000

# outline frozen at RTL freeze: bounding box 274.32 um x 137.16 um
[[goal]]
figure = "die_area_um2"
min = 37625
max = 37626

# a repair of release 1.4 that takes its slot: the top level keeps the ports, pins, outline and
# supply straps
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the repaired block replaces release 1.4 in the same slot of the top level, so its ports, pin shapes, pin order, outline and M9 supply straps stay as they are"
