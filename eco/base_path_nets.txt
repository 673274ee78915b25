# nets of release 1.2's worst paths, kept a track away from the change's wiring by its router
# written by scripts/eco_compare.py reference from the timing sessions of make eco-compare-reference
_1524_
_1527_
_1583_
_2570_
net1179
net20578
net27256
net27586
net30764
net30765
net30867
net30868
net30869
net30870
net321
net322
net32765
net32787
net33712
net33754
net356
net615
net620
reg_ack
reg_req
reg_rst_n
rst_n
s_mrd_id[1]
s_mrd_id[6]
u_cache.u_fill._01383_
u_cache.u_fill._01387_
u_cache.u_fill._01956_
u_cache.u_fill._01959_
u_cache.u_fill.g_buffer[0].g_half[1].u_gate._01_
u_cache.u_fill.g_buffer[1].g_half[1].u_gate._01_
u_cache.u_mem_port._0345_
u_regs._0011_
u_regs._0511_
u_regs._0610_
u_regs._0611_
u_regs._0615_
u_regs._0698_
u_regs._0763_
