# revision 2 in spare gates, with the command compared at the latch edge
# kind output inputs, in the pin order of the spare cell (nand2, nor2: A B; inv, buf: A;
# aoi21, oai21: A1 A2 B; dff: D, with the output on QN), then an optional @GROUP or @GROUP,GROUP,...
# that limits where it goes
# an input is a new net, or an existing signal:
#   tree:INSTANCE/PIN+  the value on that pin, from the net nearest the gate among the buffer and
#   tree:INSTANCE/PIN-  inverter copies of it (- takes its complement)
#   old:INSTANCE/PIN    the net that a moved pin leaves
# move INSTANCE/PIN NET puts an existing load on a new net
# =REGISTER after a flop names the register of the RTL that it holds, for the equivalence; its D is
# the register's next value, and QN its complement
# groups NAME GROUP,GROUP,... names a set of groups for @NAME
# A gate with its inputs joined serves as an inverter (nand2, nor2, oai21) or a NOR (aoi21 with
# A1 = A2) where a group has no free cell of the plain kind.

tap_weight 4
groups read    spare_g00_00,spare_g00_01,spare_g00_02
groups west    spare_g01_00,spare_g01_01,spare_g01_02
groups east    spare_g02_01,spare_g03_01,spare_g03_02
groups fault   spare_g01_03,spare_g02_03,spare_g03_03
groups compare spare_g00_00,spare_g00_01,spare_g00_02,spare_g00_03,spare_g01_00,spare_g01_01,spare_g01_02,spare_g01_03,spare_g02_01,spare_g02_02,spare_g02_03

# held access compared at the latch edge
# the held registers are stable for the whole latch cycle, and the crossing bounds the compare at
# 690 ps of data path, so it takes four levels in the groups west of the lookup that the read data
# leaves free
nand2 held_98_any  tree:u_regs.held_addr[9]$_DFFE_PP_/QN+ tree:u_regs.held_addr[8]$_DFFE_PP_/QN+ @compare
nand2 held_76_any  tree:u_regs.held_addr[7]$_DFFE_PP_/QN+ tree:u_regs.held_addr[6]$_DFFE_PP_/QN+ @compare
nand2 held_52_any  tree:u_regs.held_addr[5]$_DFFE_PP_/QN+ tree:u_regs.held_addr[2]$_DFFE_PP_/QN+ @compare
nand2 held_10_any  tree:u_regs.held_addr[1]$_DFFE_PP_/QN+ tree:u_regs.held_addr[0]$_DFFE_PP_/QN+ @compare
nor2  held_high_zero held_98_any held_76_any @compare
nor2  held_low_zero  held_52_any held_10_any @compare
nand2 held_other     held_high_zero held_low_zero @compare
nand2 held_43_any    tree:u_regs.held_addr[4]$_DFFE_PP_/QN+ tree:u_regs.held_addr[3]$_DFFE_PP_/QN+ @compare
nand2 held_43_set_n  tree:u_regs.held_addr[4]$_DFFE_PP_/QN- tree:u_regs.held_addr[3]$_DFFE_PP_/QN- @compare
nor2  held_write_one tree:u_regs.held_write$_DFFE_PP_/QN+ tree:u_regs.held_wdata[0]$_DFFE_PP_/QN+ @compare

# latch edge, and the core reset last, since it arrives latest; the command gate's enable is not
# used, because it is also open in reset
# the reset is taken from a leaf of its tree beside the register map, so that the taps load no path
# of release 1.2 that has little slack
nand2 latch_write_n  tree:u_regs._1208_/Y+ held_write_one @compare
nor2  id_latch       held_43_any tree:u_regs._1208_/Y- @compare
nor2  fault_latch    held_43_set_n tree:u_regs._1208_/Y- @compare
nor2  clear_latch    held_43_set_n latch_write_n @compare
nand2 id_term_n      id_latch tree:max_cap21167/Y+ @compare
nand2 fault_term_n   fault_latch tree:max_cap21167/Y+ @compare
nand2 clear_term_n   clear_latch tree:max_cap21167/Y+ @compare
nor2  id_next        held_other id_term_n @compare
nor2  fault_exec_next held_other fault_term_n @fault
nor2  clear_next     held_other clear_term_n @fault
dff   id_exec_n      id_next         @read =u_regs.id_execute
dff   fault_exec_n   fault_exec_next @fault =u_regs.realm_fault_execute
dff   clear_n        clear_next      @fault =u_regs.clear_realm_fault

# disabled verdict at the end of a lookup
# the lookup's last stage lies about 190 um east of the register map, so the strobe crosses in
# three buffered legs to stay inside the slew limit at the slow corner
nor2  disabled_east   tree:u_cache.u_lookup.s2_done$_SDFF_PP0_/QN+ tree:u_cache.u_lookup.s2_disabled$_DFF_P_/QN+ @spare_g07_01
buf   disabled_leg_1  disabled_east @spare_g07_01
buf   disabled_leg_2  disabled_leg_1 @spare_g04_01
buf   disabled        disabled_leg_2 @spare_g02_02
inv   disabled_n      disabled @spare_g02_02

# FAULT: kept unless cleared, set wins over the clear, and the core reset clears it
# FAULT, its reads and the end of the strobe's leg take the group in the middle of the REALM groups,
# the predecoded flops of 0x060 the groups north of it, and the reset reaches FAULT from the register
# map by a buffered leg
buf   reset_far       tree:max_cap21167/Y+ @spare_g00_01
inv   reset_far_n     reset_far @spare_g02_02
inv   fault           fault_n @spare_g02_02
nand2 keep_n          fault clear_n @spare_g02_02
aoi21 fault_next      disabled_n keep_n reset_far_n @spare_g02_02
dff   fault_n         fault_next @spare_g02_02 =u_regs.realm_fault

# REALM loads on a set while FAULT is clear or being cleared; each bit takes a group of its own
# beside the lookup's realm registers, and each bit or pair of neighbouring bits its own load enable
nand2 load_04_n       disabled keep_n
nand2 load_2_n        disabled keep_n
nand2 load_15_n       disabled keep_n
nand2 load_3_n        disabled keep_n
nor2  realm_0_new     load_04_n tree:u_cache.u_lookup.s2_realm[0]$_DFF_P_/QN- @spare_g01_01
aoi21 realm_0_next    load_04_n realm_0_q_n realm_0_new @spare_g01_01
dff   realm_0_q_n     realm_0_next @spare_g01_01 =u_regs.fault_realm[0]
nor2  realm_1_new     load_15_n tree:u_cache.u_lookup.s2_realm[1]$_DFF_P_/QN- @spare_g02_01
aoi21 realm_1_next    load_15_n realm_1_q_n realm_1_new @spare_g02_01
dff   realm_1_q_n     realm_1_next @spare_g02_01 =u_regs.fault_realm[1]
nor2  realm_2_new     load_2_n tree:u_cache.u_lookup.s2_realm[2]$_DFF_P_/QN- @spare_g01_02
aoi21 realm_2_next    load_2_n realm_2_q_n realm_2_new @spare_g01_02
dff   realm_2_q_n     realm_2_next @spare_g01_02 =u_regs.fault_realm[2]
nor2  realm_3_new     load_3_n tree:u_cache.u_lookup.s2_realm[3]$_DFF_P_/QN- @spare_g03_02
aoi21 realm_3_next    load_3_n realm_3_q_n realm_3_new @spare_g03_02
dff   realm_3_q_n     realm_3_next @spare_g03_02 =u_regs.fault_realm[3]
nor2  realm_4_new     load_04_n tree:u_cache.u_lookup.s2_realm[4]$_DFF_P_/QN- @spare_g01_00
aoi21 realm_4_next    load_04_n realm_4_q_n realm_4_new @spare_g01_00
dff   realm_4_q_n     realm_4_next @spare_g01_00 =u_regs.fault_realm[4]
nor2  realm_5_new     load_15_n tree:u_cache.u_lookup.s2_realm[5]$_DFF_P_/QN- @spare_g03_01
aoi21 realm_5_next    load_15_n realm_5_q_n realm_5_new @spare_g03_01
dff   realm_5_q_n     realm_5_next @spare_g03_01 =u_regs.fault_realm[5]

# read terms, each one or two gates from flops
# a REALM term is formed beside its flop and driven to the read data register by the group's buffer;
# bit 0 and each column of REALM groups have their own copy of the FAULT read term, so that no x1
# gate drives both ends
nor2  fault_read      fault_exec_n fault_n
nor2  fault_read_west fault_exec_n fault_n @spare_g02_02
nor2  fault_read_east fault_exec_n fault_n @spare_g02_02
inv   fault_read_west_n fault_read_west @west
inv   fault_read_east_n fault_read_east @east
nor2  realm_0_term    fault_read_west_n realm_0_q_n @spare_g01_01
buf   realm_0_far     realm_0_term @spare_g01_01
nor2  realm_1_term    fault_read_east_n realm_1_q_n @spare_g02_01
buf   realm_1_far     realm_1_term @spare_g02_01
nor2  realm_2_term    fault_read_west_n realm_2_q_n @spare_g01_02
buf   realm_2_far     realm_2_term @spare_g01_02
nor2  realm_3_term    fault_read_east_n realm_3_q_n @spare_g03_02
buf   realm_3_far     realm_3_term @spare_g03_02
nor2  realm_4_term    fault_read_west_n realm_4_q_n @spare_g01_00
buf   realm_4_far     realm_4_term @spare_g01_00
nor2  realm_5_term    fault_read_east_n realm_5_q_n @spare_g03_01
buf   realm_5_far     realm_5_term @spare_g03_01

# read data: the release 1.2 D of each bit, then the new term, in the three groups beside the
# read data register
# bit 0 drops the revision 1 ID bit and takes FAULT, bit 1 takes the revision 2 ID bit
aoi21 read_0_n        old:u_regs.core_rdata[0]$_DFFE_PP_/D id_exec_n fault_read @read
inv   read_0          read_0_n @read
move  u_regs.core_rdata[0]$_DFFE_PP_/D read_0

inv   read_1_old_n    old:u_regs.core_rdata[1]$_DFFE_PP_/D @read
nand2 read_1          read_1_old_n id_exec_n @read
move  u_regs.core_rdata[1]$_DFFE_PP_/D read_1

nor2  read_8_n        old:u_regs.core_rdata[8]$_DFFE_PP_/D realm_0_far @read
nand2 read_8          read_8_n read_8_n @read
move  u_regs.core_rdata[8]$_DFFE_PP_/D read_8

nor2  read_9_n        old:u_regs.core_rdata[9]$_DFFE_PP_/D realm_1_far @read
oai21 read_9          read_9_n read_9_n read_9_n @read
move  u_regs.core_rdata[9]$_DFFE_PP_/D read_9

nor2  read_10_n       old:u_regs.core_rdata[10]$_DFFE_PP_/D realm_2_far @read
inv   read_10         read_10_n @read
move  u_regs.core_rdata[10]$_DFFE_PP_/D read_10

nor2  read_11_n       old:u_regs.core_rdata[11]$_DFFE_PP_/D realm_3_far @read
inv   read_11         read_11_n @read
move  u_regs.core_rdata[11]$_DFFE_PP_/D read_11

nor2  read_12_n       old:u_regs.core_rdata[12]$_DFFE_PP_/D realm_4_far @read
inv   read_12         read_12_n @read
move  u_regs.core_rdata[12]$_DFFE_PP_/D read_12

nor2  read_13_n       old:u_regs.core_rdata[13]$_DFFE_PP_/D realm_5_far @spare_g00_01
nand2 read_13         read_13_n read_13_n @spare_g00_01
move  u_regs.core_rdata[13]$_DFFE_PP_/D read_13

# the old read data and the merged bits weigh most in the placement, then the read terms
weight 8 read_0_n read_0 read_1_old_n read_1 read_8_n read_8 read_9_n read_9 read_10_n read_10
weight 8 read_11_n read_11 read_12_n read_12 read_13_n read_13
weight 6 fault_exec_n fault_n fault_read fault_read_west fault_read_east fault_read_west_n fault_read_east_n
weight 3 id_exec_n keep_n clear_n fault
