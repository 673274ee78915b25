tests/unit/return_tb.sv
rtl/tce_return.sv
rtl/tce_clock_gate.sv
rtl/tce_sram_64x256.sv
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/ICGx4_ASAP7_75t_L.v
sim/cells/ICGx5_ASAP7_75t_L.v
sim/macros/fakeram7_64x256.v
