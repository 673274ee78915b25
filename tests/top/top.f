sim/macros/fakeram_256x64.v
sim/macros/fakeram7_64x28.v
sim/macros/fakeram7_64x256.v
sim/macros/fakeregfile_64x64.v
sim/cells/AO22x2_ASAP7_75t_L.v
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/ICGx4_ASAP7_75t_L.v
sim/cells/ICGx5_ASAP7_75t_L.v
sim/cells/INVx2_ASAP7_75t_L.v
rtl/tce_aes_pkg.sv
rtl/tce.sv
rtl/tce_cache.sv
rtl/tce_check.sv
rtl/tce_clock_gate.sv
rtl/tce_clock_mux.sv
rtl/tce_ingress.sv
rtl/tce_mem_port.sv
rtl/tce_pending.sv
rtl/tce_regs.sv
rtl/tce_reset_sync.sv
rtl/tce_return.sv
rtl/tce_rf_64x64.sv
rtl/tce_round_unit.sv
rtl/tce_sram_256x64.sv
rtl/tce_sram_64x256.sv
rtl/tce_sram_64x28.sv
rtl/tce_sync.sv
rtl/tce_tag_fill.sv
rtl/tce_tag_lookup.sv
rtl/tce_tweak.sv
tb/tce_tb_aes_pkg.sv
tests/top/tce_top_tb.sv
