tests/unit/cache_tb.sv
rtl/tce_cache.sv
rtl/tce_ingress.sv
rtl/tce_pending.sv
rtl/tce_tag_lookup.sv
rtl/tce_tag_fill.sv
rtl/tce_check.sv
rtl/tce_mem_port.sv
rtl/tce_sram_256x64.sv
rtl/tce_sram_64x28.sv
rtl/tce_rf_64x64.sv
rtl/tce_clock_gate.sv
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_64x28.v
sim/macros/fakeregfile_64x64.v
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/ICGx4_ASAP7_75t_L.v
sim/cells/ICGx5_ASAP7_75t_L.v
