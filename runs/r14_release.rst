Release 1.0: runs r14 and r15
=============================

Run r14 is ``signoff run signoff/tce.toml -j 8 --release`` on commit 911c4dc,
in the working checkout whose layout run r13 had judged and recorded (final
database md5 3a91a3c0fa2dfda269ca29d832488349). It took 25 minutes on 8
cores and passed with nothing open. Run r15 is ``make signoff`` from a fresh
clone of the same commit, with an empty HOME and an empty build folder.
Picture: ``pictures/r13_final.png``, the routed layout of both runs.

Report lines of run r14
-----------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 46 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 128 s
  PASS  lvs          7 of 7 items passed, 252 s
  PASS  parasitics   3 of 3 items passed, 318 s
  PASS  electrical   13 of 13 items passed, 318 s
  PASS  slack        42 of 42 items passed, 322 s
  PASS  corners      11 of 11 items passed, 323 s
  PASS  rtl          6 of 6 items passed, 452 s
  PASS  crossings    9 of 9 items passed, 498 s
  PASS  bench        16 of 16 items passed, 838 s
  PASS  routing      5 of 5 items passed, 883 s
  PASS  coverage     3 of 3 items passed, 930 s
  PASS  gatesim      24 of 24 items passed, 1180 s
  PASS  power        4 of 4 items passed, 1183 s
  PASS  macros       19 of 19 items passed, 1211 s
  PASS  exceptions   3 of 3 items passed, 1311 s
  PASS  constrained  19 of 19 items passed, 1312 s
  PASS  clocks       13 of 13 items passed, 1312 s
  PASS  sdc          21 of 21 items passed, 1313 s
  PASS  ir           2 of 2 items passed, 1348 s
          note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 34 pin shapes on M9
  PASS  drc          3 of 3 items passed, 1357 s
          note: the deck ran on 74 of the die's 370 windows; --seed draws others
          note: 46906 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1473 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_line=2 bench_write_hit_latency=4 synth_cells=72324 die_area_um2=33696 core_area_um2=32715 cell_area_um2=11961 wire_length_um=6.6971e+05 power_mw=121.19 period_ns=0.69 setup_slack_ns=0.019633 hold_slack_ns=0.006372 timed_endpoints=74085 exceptions=14 excepted_endpoints=3852 max_delays_ns=15.69
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the workload's cycles per line (2, at most 2), the write-hit
verdict latency (4, at most 5) and the die area (33,696 um2, at most 33,700).
The record check compared 17 figures with those that run r13 wrote.

================================  ==========================================
Figure (run r14)                  Value
================================  ==========================================
func setup SS, TT, FF             +19.6, +116.6, +167.9 ps
func hold SS, TT, FF              +19.8, +10.8, +6.4 ps
shift setup SS, TT, FF            +7,370.8, +7,473.6, +7,529.6 ps
shift hold SS, TT, FF             +19.8, +10.8, +6.4 ps
clk latency SS, skew, port skew   257.1 ps, 34.5 ps, 20.4 ps
clock slew, typical               40.9 ps (limit 60)
IR drop VDD, VSS                  2.05% (14.4 mV), 2.02% (14.1 mV)
power, typical, workload          121.2 mW, of which 100.7 mW in the SRAMs
cells, cell area, utilization     87,457, 11,961 um2, 66.8%
wire length, vias                 669,711 um, 963,773
mutants, all and control          29 of 30, 18 of 20
================================  ==========================================

Worst paths
-----------

``make worst-paths SIGNOFF_OUT=<run folder>`` times each group on the
layout, parasitics and constraints of the run's folder. Setup is at SS and
hold at FF, in ps. Launch and capture are the clock arrivals at the two
ends.

=========================  =====  =====  ========================================  ================================================
Group                      Slack  Depth  Start and end                             Cause
=========================  =====  =====  ========================================  ================================================
from the south inputs      19.6   7      ``s_mreq_ready`` to                       310 ps of input budget, then an increment
                                         ``u_mem_port.tag_count[1]``               through two full adders (71.3 and 40.4 ps);
                                                                                   capture clock 241.8 ps
out of the macros          24.4   14     ``g_tag[0]`` address-tag macro to         the macro's 239.8 ps clock to output, then 13
                                         ``u_fill.slot_phase[1][1]``               cells of hit logic; capture clock 57 ps before
                                                                                   the macro's
core register to register  27.9   18     ``u_mem_port.tag_head[2]`` to             17 cells of address arithmetic, and a capture
                                         ``u_mem_port.s_mreq_addr[28]``            clock 46.7 ps before the launch clock
into the macros            30.0   16     ``u_return.flight_beat`` to the first     12 cells of bank select and a 50 ps setup time
                                         holding-buffer bank
from the north inputs      32.0   12     ``n_req_valid`` to                        280 ps of input budget and a five-buffer fan-out
                                         ``u_ingress.s0_addr[17]``                 tree
to the outputs             103.8  2      ``u_fill.g_wb_chunk[1].chunk[85]`` to     310 ps of output budget; the flop and one
                                         ``s_mwd_data[213]``                       buffer
crossing reg_clk to clk    256.6  1      ``u_regs.reg_rdata[25]`` to               a bounded crossing, 690 ps max delay
                                         ``scan_out[1]``
crossing clk to reg_clk    545.2  2      ``u_regs.core_rdata[25]`` to              a bounded crossing, 690 ps max delay
                                         ``u_regs.reg_rdata[25]``
hold, any path (FF)        6.4    0      ``u_fill.list_head[3][0]`` to             a scan shift path from Q to SI of the next
                                         ``u_fill.list_head[3][2]`` (SI)           flop, with no cell between them
=========================  =====  =====  ========================================  ================================================

What would be tried next on the worst three, none of which is run yet: for
the south input, the two full adders of the count as SLVT cells (one is LVT)
and the count registers placed against the ``s_mreq`` pins; for the macro
output, the hit logic of ``u_fill`` placed next to the address-tag column,
and a later clock at ``slot_phase`` by a buffer on its leaf net; for the core
path, a later clock at the ``s_mreq_addr`` registers the same way, since the
tree gives them their clock 46.7 ps before that of ``tag_head``.

Views
-----

``make views`` wrote these from the final database of commit 911c4dc
(sha256 dcb84c6bd7082f94b2eb5e5cf1af7713168af38b0bbd02dcbab248e7f20cbfea,
stage key 0695da9861e1...). ``make check-views`` passed 79 of 79 and ``make
check-abstract`` 5 of 5 on them (1,290 signal pins, each with router access
and each over its pin shape and label in the GDS)::

  tce.gds               151605306  acf25330535393a47ab0250e9b63716b3f7dd4cbec2c40111161fbb10fdfd255
  tce.lef                  207023  54fa7dd1d68d90d70f6f8689df76d49b29d1abc51410370e39e0f4bb23852f27
  tce.v                  18890217  e63a69dfbd07daef1a24b4da6afff7abb3e065d899d0078aa2a4f2e024e05d68
  tce_slow.spef         112836760  7aacbff9645b790af875955f7af433f25ca4a6d12e9960e3dbf804a32ea1e7ad
  tce_typical.spef      112836760  7aacbff9645b790af875955f7af433f25ca4a6d12e9960e3dbf804a32ea1e7ad
  tce_fast.spef         112836760  7aacbff9645b790af875955f7af433f25ca4a6d12e9960e3dbf804a32ea1e7ad
  tce_slow.lib            3339647  88ea3495ce15319e99443fc1742a312637ddc35e973e8ba70961a4fa9a9eba5b
  tce_typical.lib         3309732  45ecbbb6b54b03ef2c2de3ce99f10a2f0d7e8daf6e44b75d0300db13d9b9e747
  tce_fast.lib            3422623  f2323ef6bfcf1ff11264d366486c8e70aa4cd7124e8e083a7ce842624340e4f9
  tce_shift_slow.lib      3359635  e8cf505f8695b069ae2c0e45a7f45325a5e2359a264ec806f50269e792b18dd8
  tce_shift_typical.lib    3323828  345d4169a0391cbde8ce7beb28d32c33e41d5c23405e2491cd5e0a3ea18463da
  tce_shift_fast.lib      3441470  e9c3424fd6ba413c2281ee58b4ae3fb74b31285b70d6ed0432088dd2ce913e0e
  tce_func.sdc               4205  89fdf55f2d0587dc431690022cc23bb7e6732ca76ad441339ea8dca1d693c394
  tce_shift.sdc              2922  b8ce505a7e35ab44c1120611358f5af8d86fcb6de5e6bfc1ef41a5f571ee6286
  setup_platform.py          4711  02f56a7c99586dc9f83df7ae3af7eff9e07ace16358ee2cdad21f2ea25891abf

The three parasitic files are one extraction. The manifest's commit line
names the checkout that wrote it.

Run r15: make signoff from a fresh clone
----------------------------------------

``git clone`` of the repository, ``git checkout 911c4dc``, then ``make signoff``
with HOME set to an empty folder and no build folder. The flow took 4.3
minutes to the GDS, the whole sign-off 25 minutes, and every step passed::

  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_line=2 bench_write_hit_latency=4 synth_cells=72324 die_area_um2=33696 core_area_um2=32715 cell_area_um2=11961 wire_length_um=6.6971e+05 power_mw=121.19 period_ns=0.69 setup_slack_ns=0.019633 hold_slack_ns=0.006372 timed_endpoints=74085 exceptions=14 excepted_endpoints=3852 max_delays_ns=15.69
  SIGNOFF PASS tce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  23 passed, 0 failed

The figures line equals that of run r14. The final database (md5
3a91a3c0fa2dfda269ca29d832488349) and DEF are byte for byte those of runs
r13 and r14. The GDS differs only in the dates of its library and structure
headers, record for record, so every view has the digest given above except
``tce.gds`` (2bab969c5bfd611d03be7ae65cc2229b5adfcec28f488598b68600e7ac8655fe
in that clone). The lock check is not applicable in a clone, where the
specification's lock folder is absent; it passed in runs r13 and r14.

The project's own steps in that run:

==========================  =====================================================
Step                        Result
==========================  =====================================================
``check-routed``            0 router violations in the route and in the ECO's
                            route, every scene met (10 of 10)
``check-final``             16 of 16: SLVT 7,457 of 87,457 cells (8.5%), clk
                            insertion 310.5 ps and skew 84.3 ps (SS), 190.9 and
                            51.7 ps (FF), reg_clk 97.1 and 16.1 ps (SS)
``check-placed``            4 of 4, hold before the tree -12.0 ps as a figure
``equivalence-final``       the final netlist EQUIVALENT to the RTL
``scan-shift``              16 chains of 865 or 866 flops, 30,797 bits, 0
                            mismatches
``reset-x``                 7 handshake outputs, none unknown after reset
``check-views``             79 of 79
``check-abstract``          5 of 5
``check-faults``            16 of 16 bad inputs caught
``gate-faults``             8 faults caught, and both clean netlists pass
``view-faults``             17 of 17
==========================  =====================================================

DRC samples
-----------

The sign-off command runs its DRC deck on 74 of the 370 windows of 10 um,
drawn by the seed. Beside the default draw of runs r13 to r15, ``make
drc-seed`` drew seeds 2 to 12, 17 to 20 and 22 to 24 on the same layout
(commit 911c4dc), each with ``--only drc`` and a folder of its own. All 18
passed with no violation, with 46,591 to 51,273 markers in the stock rule
classes each. No sample holds a marker of V2.M3.AUX.2 or GATE.ACTIVE.S.4.
``make drc-windows`` on the 19 folders::

  (drc folder of run r14): 74 of 370 windows, 74 not in the folders before it
  build/so/drc_seed2/drc: 74 of 370 windows, 58 not in the folders before it
  build/so/drc_seed3/drc: 74 of 370 windows, 30 not in the folders before it
  ...
  build/so/drc_seed23/drc: 74 of 370 windows, 0 not in the folders before it
  build/so/drc_seed24/drc: 74 of 370 windows, 1 not in the folders before it
  covered: 276 of 370 windows (74.6% of the die)

The script names a clip's window by the span of the clip's shapes, since
the command does not print the windows. In every folder the 74 clips named
74 distinct windows. Of the 94 windows that no draw reached, 48 lie wholly
over SRAM macros and 44 partly, mostly the bottom and top windows of the
macro row. The SRAMs are empty cells in the GDS, so only the grid and the
wires above them are unchecked there. Of the 208 windows with no macro in
them, 206 were checked. The two that were not are the north-west corner of
the die (x 0 to 9.8 um, y 83.4 to 92.6 um) and x 98.3 to 108.2 um at the
south edge (y 0 to 9.3 um). The last four draws added three new windows
between them, so further seeds were not run.

Weaknesses found
----------------

* The don't-use list of the flow names every ``*xp*`` cell, and synthesis
  honours it (none in the synthesized netlist), but the placement stage's
  repair brought such cells in: 9,807 INVxp33 and 434 HB1xp67 in the placed
  layout, 9,663 and 1,594 in the released one (the ECO's hold buffers among
  the latter). No requirement or limit names these cells, and the sign-off
  passes with them. Which call of the layout tool's repair ignores the list
  was not found.
* The GATE.ACTIVE.S.4 marker of the r08 sample lies inside the one AO211x2
  cell of that layout, where the cell's second gate stands 5 nm from its own
  n-type active against 9 nm in the kit's design rule manual. The cell's
  west neighbour has no active shape, and 134 other SLVT cells with the same
  kind of neighbour in the same sample have no marker, so the cell's own
  layout gives it, not its placement. The released layout has no AO211x2,
  and the marker does not appear in its samples.
* The flow's extraction and the sign-off command's differ by a few
  picoseconds of hold (4.0 ps at an address-tag macro input in run r12).
