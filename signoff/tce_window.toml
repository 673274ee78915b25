include = "signoff/tce.toml"

# the workload's measured window, while the bench's measure_on is high (cycles 8306 to 14068 at 0.69 ns)
# The bench prints no time for it, so the times were taken from its workload run on the RTL in Verilator, the sign-off
# command's simulator, with a probe bound to measure_on. The project's simulator starts the window 267 cycles earlier,
# so new times must come from Verilator.
[power]
from_ns = 5730.795
to_ns = 9706.575
