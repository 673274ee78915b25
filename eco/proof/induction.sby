# k-induction in place of the equivalence checker, which gave no answer (exit 2) on this pair in every
# mode tried: in mode reset after 215 s, because the three predecoded flops have no partner and the
# clocks need not tick in step at first, and with the reset counted in rounds of each clock and in
# modes replace, twoway and settled, because it found no relation between the registers. Its job keeps
# the list of runs.
#
# Both clocks are free inputs of the miter (multiclock on), so their edges come in any order and may
# coincide, and the clock gates are the latch models of the simulation cells.

[tasks]
predecode
planted

[options]
mode prove
depth 20
timeout 1200
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top regs_miter tce_sync.sv tce_clock_gate.sv icg_x2.v icg_x4.v icg_x5.v reference.sv predecode.sv regs_miter.sv
prep -top regs_miter
flatten
setundef -undriven -anyseq

[files]
regs_miter.sv eco/proof/regs_miter.sv
tce_sync.sv build/eco1/rtl/tce_sync.sv
tce_clock_gate.sv build/eco1/rtl/tce_clock_gate.sv
icg_x2.v sim/cells/ICGx2_ASAP7_75t_L.v
icg_x4.v sim/cells/ICGx4_ASAP7_75t_L.v
icg_x5.v sim/cells/ICGx5_ASAP7_75t_L.v
reference.sv build/eco1/induction/sources/reference.sv
predecode: predecode.sv build/eco1/induction/sources/predecode.sv
planted: predecode.sv build/eco1/induction/sources/planted.sv
