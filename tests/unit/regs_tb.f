tests/unit/regs_tb.sv
rtl/tce_regs.sv
rtl/tce_clock_gate.sv
rtl/tce_sync.sv
rtl/tce_reset_sync.sv
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/ICGx4_ASAP7_75t_L.v
sim/cells/ICGx5_ASAP7_75t_L.v
sim/cells/INVx2_ASAP7_75t_L.v
sim/cells/AO22x2_ASAP7_75t_L.v
