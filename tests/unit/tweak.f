tests/unit/tweak_tb.sv
rtl/tce_aes_pkg.sv
rtl/tce_round_unit.sv
rtl/tce_tweak.sv
rtl/tce_rf_64x64.sv
rtl/tce_clock_gate.sv
sim/macros/fakeregfile_64x64.v
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/ICGx4_ASAP7_75t_L.v
sim/cells/ICGx5_ASAP7_75t_L.v
