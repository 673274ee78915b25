kind = "block"
kit = "asap7"
# planned size 80,000 cells; twice that as the ceiling, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM taken at 1.2 mW for static IR drop
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x28 = 1.2
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_64x256 = 1.2

# core clock, 1.45 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690

# core clock pin in scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

# register port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.020]

# north edge: interconnect side
[[timing.port]]
name = "n_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# south edge: memory controller side
[[timing.port]]
name = "s_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# west edge: register port
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# sustained workload: one line every two cycles, reads and writes together
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# write hit verdict within 5 cycles of acceptance
[[goal]]
figure = "bench_write_hit_latency"
max = 5

# outline fixed at RTL freeze: a 4:1 strip at 63% starting utilization,
# core 361.692 x 90.450 um inside a 1.08 um margin, die 363.852 x 92.610 um
[[goal]]
figure = "die_area_um2"
max = 33700
