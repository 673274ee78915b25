# worst setup (max) and hold (min) path of each path group of release 1.2, by start and end point
# written by scripts/eco_compare.py reference from the timing sessions of make eco-compare-reference
# database 6_final.odb sha256 ab5378f7ff259acaa7af1c414c52a4dc998bc915d3c88866e4288b2055a2a063
# one session per mode and corner, parasitics of the views' extraction, slack in ps
# mode corner check slack start end group
func slow max 667.659 rst_n u_core_reset.stages[1]$_DFF_PN0_/RESETN asynchronous
func slow max -3.903 s_mrd_id[1] u_cache.u_fill.g_buffer[0].g_half[1].u_gate.g_x2.u_icg/ENA clk
func slow max 511.866 u_regs.held_wdata[10]$_DFFE_PP_/QN u_regs.command_wdata[10]$_DFFE_PP_/D path delay
func slow max 2293.835 reg_req u_regs.held_wdata[11]$_DFFE_PP_/D reg_clk
func slow min 28.395 u_cache.u_mem_port.tag_wb[1]$_DFFE_PP_/QN u_cache.u_mem_port.tag_wb[4]$_DFFE_PP_/SI clk
func slow min 31.582 u_regs.reg_rdata[16]$_DFFE_PP_/QN u_regs.held_addr[6]$_DFFE_PP_/SI reg_clk
func typical max 675.768 rst_n u_core_reset.stages[1]$_DFF_PN0_/RESETN asynchronous
func typical max 101.463 s_mrd_id[6] u_cache.u_fill.g_buffer[1].g_half[1].u_gate.g_x2.u_icg/ENA clk
func typical max 567.490 u_regs.held_wdata[10]$_DFFE_PP_/QN u_regs.command_wdata[10]$_DFFE_PP_/D path delay
func typical max 2422.955 reg_req u_regs.held_wdata[20]$_DFFE_PP_/D reg_clk
func typical min 16.326 u_return.n_rd_tweak[2]$_DFF_P_/QN u_return.n_rd_tweak[97]$_DFF_P_/SI clk
func typical min 20.977 u_regs.reg_rdata[16]$_DFFE_PP_/QN u_regs.held_addr[6]$_DFFE_PP_/SI reg_clk
func fast max 677.469 rst_n u_core_reset.stages[1]$_DFF_PN0_/RESETN asynchronous
func fast max 154.150 s_mrd_id[6] u_cache.u_fill.g_buffer[1].g_half[1].u_gate.g_x2.u_icg/ENA clk
func fast max 597.897 u_regs.held_wdata[10]$_DFFE_PP_/QN u_regs.command_wdata[10]$_DFFE_PP_/D path delay
func fast max 2491.918 reg_req u_regs.held_wdata[20]$_DFFE_PP_/D reg_clk
func fast min 8.537 u_return.n_rd_tweak[2]$_DFF_P_/QN u_return.n_rd_tweak[97]$_DFF_P_/SI clk
func fast min 13.962 u_regs.reg_rdata[19]$_DFFE_PP_/QN u_regs.reg_rdata[12]$_DFFE_PP_/SI reg_clk
shift slow max 9977.659 rst_n u_core_reset.stages[1]$_DFF_PN0_/RESETN asynchronous
shift slow max 7260.123 reg_req u_regs.held_wdata[11]$_DFFE_PP_/D clk
shift slow max 7597.265 reg_rst_n reg_ack path delay
shift slow min 28.395 u_cache.u_mem_port.tag_wb[1]$_DFFE_PP_/QN u_cache.u_mem_port.tag_wb[4]$_DFFE_PP_/SI clk
shift typical max 9985.768 rst_n u_core_reset.stages[1]$_DFF_PN0_/RESETN asynchronous
shift typical max 7398.757 reg_req u_regs.held_wdata[20]$_DFFE_PP_/D clk
shift typical max 7643.340 reg_rst_n reg_ack path delay
shift typical min 16.326 u_return.n_rd_tweak[2]$_DFF_P_/QN u_return.n_rd_tweak[97]$_DFF_P_/SI clk
shift fast max 9987.470 rst_n u_core_reset.stages[1]$_DFF_PN0_/RESETN asynchronous
shift fast max 7472.312 reg_req u_regs.held_wdata[20]$_DFFE_PP_/D clk
shift fast max 7669.345 reg_rst_n reg_ack path delay
shift fast min 8.537 u_return.n_rd_tweak[2]$_DFF_P_/QN u_return.n_rd_tweak[97]$_DFF_P_/SI clk
