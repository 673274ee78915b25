# revision 2 in spare gates
# kind output inputs, in the pin order of the spare cell (nand2, nor2: A B; inv, buf: A;
# aoi21, oai21: A1 A2 B; dff: D, with the output on QN), then an optional @GROUP that places it
# an input is a new net, or an existing signal:
#   tree:INSTANCE/PIN+  the value on that pin, from the net nearest the gate among the buffer and
#   tree:INSTANCE/PIN-  inverter copies of it (- takes its complement)
#   old:INSTANCE/PIN    the net that a moved pin leaves
# move INSTANCE/PIN NET puts an existing load on a new net
# =REGISTER after a flop names the register of the RTL that it holds, for the equivalence
# The clear of FAULT sets the longest path, from the command registers on their gated clock to the
# REALM flops, so it is decoded straight from the register outputs in a balanced tree, and enters
# the REALM multiplexers three gates before their flops.

# word address 0x018 (REALM_FAULT) with the command executing, and a write of 1 to it
nand2 addr_98_any tree:u_regs.command_addr[9]$_DFFE_PP_/QN+ tree:u_regs.command_addr[8]$_DFFE_PP_/QN+
nand2 addr_76_any tree:u_regs.command_addr[7]$_DFFE_PP_/QN+ tree:u_regs.command_addr[6]$_DFFE_PP_/QN+
nand2 addr_52_any tree:u_regs.command_addr[5]$_DFFE_PP_/QN+ tree:u_regs.command_addr[2]$_DFFE_PP_/QN+
nand2 addr_10_any tree:u_regs.command_addr[1]$_DFFE_PP_/QN+ tree:u_regs.command_addr[0]$_DFFE_PP_/QN+
nor2 addr_43_set tree:u_regs.command_addr[4]$_DFFE_PP_/QN+ tree:u_regs.command_addr[3]$_DFFE_PP_/QN+
nor2 write_one tree:u_regs.command_write$_DFFE_PP_/QN+ tree:u_regs.command_wdata[0]$_DFFE_PP_/QN+
nand2 state_12_any tree:u_regs.core_state[1]$_SDFFE_PP0P_/QN+ tree:u_regs.core_state[2]$_SDFFE_PP0P_/QN+
nor2 execute tree:u_regs.core_state[0]$_SDFFE_PP0P_/QN+ state_12_any
nor2 addr_high_zero addr_98_any addr_76_any
nor2 addr_low_zero addr_52_any addr_10_any
nand2 write_fault_n write_one addr_43_set
nand2 addr_other addr_high_zero addr_low_zero
inv write_fault write_fault_n
nand2 clear_rest_n execute write_fault

# the paths of the clear and of the read data weigh more in the placement of the gates than the ID
# decode, which has time to spare
weight 4 addr_98_any addr_76_any addr_52_any addr_10_any addr_43_set write_one state_12_any execute
weight 4 addr_high_zero addr_low_zero write_fault_n addr_other write_fault clear_rest_n keep_n
weight 4 load_bottom_n load_middle_n load_top_n fault_exec_n fault_sel fault_read_top_n fault_read_top
weight 4 fault_read_bottom_n fault_read_bottom realm_1_q realm_2_q realm_4_q

# disabled verdict at the end of a lookup
# the lookup's last stage lies about 190 um east of the register map, so the strobe crosses in
# three buffered legs to stay inside the slew limit at the slow corner
nor2  disabled_east   tree:u_cache.u_lookup.s2_done$_SDFF_PP0_/QN+ tree:u_cache.u_lookup.s2_disabled$_DFF_P_/QN+ @spare_g07_01
buf   disabled_leg_1  disabled_east @spare_g07_01
buf   disabled_leg_2  disabled_leg_1 @spare_g04_01
buf   disabled        disabled_leg_2
inv   disabled_n      disabled

# FAULT: kept unless cleared, set wins over the clear, and the core reset clears it
inv   fault           fault_n @spare_g01_01
oai21 keep_n          addr_other clear_rest_n fault @spare_g01_01
aoi21 fault_next      disabled_n keep_n tree:u_core_reset.u_select/Y- @spare_g01_01
dff   fault_n         fault_next @spare_g01_01 =u_regs.realm_fault

# REALM loads on a set while FAULT is clear or being cleared
# a bit takes a group of its own east of the register map, beside the lookup's realm copies, and
# each pair of bits has its own copy of the load enable
nand2 load_bottom_n   disabled keep_n
nand2 load_middle_n   disabled keep_n
nand2 load_top_n      disabled keep_n
nor2  realm_0_new     load_bottom_n tree:u_cache.u_lookup.s2_realm[0]$_DFF_P_/QN- @spare_g02_01
aoi21 realm_0_next    load_bottom_n realm_0_q_n realm_0_new @spare_g02_01
dff   realm_0_q_n     realm_0_next @spare_g02_01 =u_regs.fault_realm[0]
nor2  realm_1_new     load_bottom_n tree:u_cache.u_lookup.s2_realm[1]$_DFF_P_/QN- @spare_g03_01
aoi21 realm_1_next    load_bottom_n realm_1_q_n realm_1_new @spare_g03_01
dff   realm_1_q_n     realm_1_next @spare_g03_01 =u_regs.fault_realm[1]
nor2  realm_2_new     load_middle_n tree:u_cache.u_lookup.s2_realm[2]$_DFF_P_/QN- @spare_g02_02
aoi21 realm_2_next    load_middle_n realm_2_q_n realm_2_new @spare_g02_02
dff   realm_2_q_n     realm_2_next @spare_g02_02 =u_regs.fault_realm[2]
nor2  realm_3_new     load_middle_n tree:u_cache.u_lookup.s2_realm[3]$_DFF_P_/QN- @spare_g03_02
aoi21 realm_3_next    load_middle_n realm_3_q_n realm_3_new @spare_g03_02
dff   realm_3_q_n     realm_3_next @spare_g03_02 =u_regs.fault_realm[3]
nor2  realm_4_new     load_top_n tree:u_cache.u_lookup.s2_realm[4]$_DFF_P_/QN- @spare_g02_03
aoi21 realm_4_next    load_top_n realm_4_q_n realm_4_new @spare_g02_03
dff   realm_4_q_n     realm_4_next @spare_g02_03 =u_regs.fault_realm[4]
nor2  realm_5_new     load_top_n tree:u_cache.u_lookup.s2_realm[5]$_DFF_P_/QN- @spare_g03_03
aoi21 realm_5_next    load_top_n realm_5_q_n realm_5_new @spare_g03_03
dff   realm_5_q_n     realm_5_next @spare_g03_03 =u_regs.fault_realm[5]

# read data: FAULT and REALM at 0x060, revision 2 at 0x000
# the read multiplexer leaves about 100 ps on these bits, so each bit is merged in two gates of the
# three groups beside the read data register (a two-input gate with both inputs joined serves as an
# inverter where the group's inverters are taken), and only terms of the new registers come from
# further away
nand2 fault_exec_n    addr_43_set execute
nor2  fault_sel       addr_other fault_exec_n
nand2 fault_read_top_n    fault_sel fault
nand2 fault_read_bottom_n fault_sel fault
inv   fault_read_top      fault_read_top_n
inv   fault_read_bottom   fault_read_bottom_n
# address bits 0, 1, 8 and 9 zero, and bits 4 to 7 zero, are the register map's own terms
nand2 addr_all_zero_n tree:u_regs._1348_/Y+ tree:u_regs._1349_/Y+
nand2 addr_23_any     tree:u_regs.command_addr[2]$_DFFE_PP_/QN+ tree:u_regs.command_addr[3]$_DFFE_PP_/QN+
nor2  id_addr         addr_all_zero_n addr_23_any
nand2 id_sel_n        id_addr execute

aoi21 read_0_n        old:u_regs.core_rdata[0]$_DFFE_PP_/D id_sel_n fault_read_top @spare_g00_01
inv   read_0          read_0_n @spare_g00_01
move  u_regs.core_rdata[0]$_DFFE_PP_/D read_0

inv   read_1_old_n    old:u_regs.core_rdata[1]$_DFFE_PP_/D @spare_g00_01
nand2 read_1          read_1_old_n id_sel_n @spare_g00_01
move  u_regs.core_rdata[1]$_DFFE_PP_/D read_1

buf   realm_0_late_n  realm_0_q_n @spare_g02_01
inv   read_8_old_n    old:u_regs.core_rdata[8]$_DFFE_PP_/D @spare_g00_02
oai21 read_8          fault_read_top_n realm_0_late_n read_8_old_n @spare_g00_02
move  u_regs.core_rdata[8]$_DFFE_PP_/D read_8

buf   realm_1_far_n   realm_1_q_n @spare_g03_01
inv   realm_1_q       realm_1_far_n
aoi21 read_9_n        fault_read_bottom realm_1_q old:u_regs.core_rdata[9]$_DFFE_PP_/D @spare_g00_00
inv   read_9          read_9_n @spare_g00_00
move  u_regs.core_rdata[9]$_DFFE_PP_/D read_9

buf   realm_2_far_n   realm_2_q_n @spare_g02_02
inv   realm_2_q       realm_2_far_n
aoi21 read_10_n       fault_read_top realm_2_q old:u_regs.core_rdata[10]$_DFFE_PP_/D @spare_g00_02
inv   read_10         read_10_n @spare_g00_02
move  u_regs.core_rdata[10]$_DFFE_PP_/D read_10

buf   realm_3_late_n  realm_3_q_n @spare_g03_02
inv   read_11_old_n   old:u_regs.core_rdata[11]$_DFFE_PP_/D @spare_g00_00
oai21 read_11         fault_read_bottom_n realm_3_late_n read_11_old_n @spare_g00_00
move  u_regs.core_rdata[11]$_DFFE_PP_/D read_11

buf   realm_4_far_n   realm_4_q_n @spare_g02_03
inv   realm_4_q       realm_4_far_n
nand2 read_12_term_n  fault_read_bottom realm_4_q @spare_g00_00
nor2  read_12_old_n   old:u_regs.core_rdata[12]$_DFFE_PP_/D old:u_regs.core_rdata[12]$_DFFE_PP_/D @spare_g00_01
nand2 read_12         read_12_old_n read_12_term_n @spare_g00_01
move  u_regs.core_rdata[12]$_DFFE_PP_/D read_12

buf   realm_5_late_n  realm_5_q_n @spare_g03_03
nor2  read_13_old_n   old:u_regs.core_rdata[13]$_DFFE_PP_/D old:u_regs.core_rdata[13]$_DFFE_PP_/D @spare_g00_01
oai21 read_13         fault_read_top_n realm_5_late_n read_13_old_n @spare_g00_01
move  u_regs.core_rdata[13]$_DFFE_PP_/D read_13
