sim/cells/AO22x2_ASAP7_75t_L.v
sim/cells/ICGx2_ASAP7_75t_L.v
sim/cells/ICGx4_ASAP7_75t_L.v
sim/cells/ICGx5_ASAP7_75t_L.v
sim/cells/INVx2_ASAP7_75t_L.v
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_64x28.v
sim/macros/fakeram7_64x256.v
sim/macros/fakeregfile_64x64.v
