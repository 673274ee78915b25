Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, ideal clocks before the clock tree, scan flops swapped in, 20 ps
setup uncertainty and 5% derates. Area is standard-cell area after placement
(macros add 9,783 um2), blank where it was not recorded. Hold, overflow and DRC are blank where the run stopped
before the stage that measures them.

=====  ==========  ==============================  ============  =======  =======  =======  ========  ====  =======  ========
Run    Commit      Change                          Stage         WNS ps   TNS ps   Hold ps  Overflow  DRC   Cells    Area um2
=====  ==========  ==============================  ============  =======  =======  =======  ========  ====  =======  ========
r01    1d26e03     first full-size placement,      placement     +6.7     0.0                               75,847
                   half-round units, 10 release
                   slots
r02    1d26e03     full-round units (experiment)   placement     -2.9     -2.9                              76,298   10,364
r03    077e3d9     half-round units, 16 release    placement     +21.2    0.0                               77,415   11,191
                   slots
r04    7757617     reset bypass built from kit     placement     +16.0    0.0                               78,996   11,286
                   cells
r05    09c7afe     clock tree, hold repair,        global route  -34.9    -228.3   +10.0    49,554          87,471
                   global route
r06    d12cb3f     no fill region, pin-side        final         +20.8    0.0      +3.3     26        0     88,292   12,075
                   blockages, shift timed with
                   wires, ECO and GDS
r07    afbe608     whole sign-off of the r06       sign-off      +20.8    0.0      +3.3     26        0     88,292   12,075
                   layout: IR drop 4.35%, fails
r08    8a30221     M5 straps 0.216 um at 2.7 um;   sign-off      +12.4    0.0      +3.6     58        0     87,484   11,978
                   IR drop 2.10%, SIGNOFF PASS
r09    a672575     make signoff from a clean       sign-off      +12.4    0.0      +3.6     58        0     87,484   11,978
                   checkout; equal to r08
r10    5fde2f1     make signoff on a replaced      sign-off      +12.4    0.0      +3.6     58        0     87,484   11,978
                   machine; equal to r08; DRC
                   seeds 2 to 4
r11    2b00c95     split M3 via pads, channels     final         +15.2    0.0      +1.6     16        0     86,395   11,905
                   by pins, lifted macro row,
                   global route without timing
r12    26cadb3     whole sign-off of the r11       sign-off      +21.1    0.0      -2.4     16        0     86,395   11,905
                   layout: hold at a tag macro
                   input, fails
r13    1dc2409     ECO buffers at thin macro       sign-off      +19.6    0.0      +6.4     16        0     87,457   11,961
                   inputs; SIGNOFF PASS, new
                   record (commit 911c4dc)
r14    911c4dc     release run (--release),        sign-off      +19.6    0.0      +6.4     16        0     87,457   11,961
                   record passes; release 1.0
r15    911c4dc     make signoff from a fresh       sign-off      +19.6    0.0      +6.4     16        0     87,457   11,961
                   clone; equal to r14
r16    work tree   don't-use list kept, scan       final report  +20.4    0.0      +3.5     25              83,698   11,886
                   chains in clock-tree order
r17    work tree   with BUFx12f on each SRAM       final report  +13.7    0.0      +5.1                     83,720   11,872
                   clock pin
r18    work tree   with no trial buffers kept in   final report  +8.9     0.0      +9.8     39              82,205   11,791
                   placement (second folder)
r19    work tree   with trunk nets kept as laid    final report  +7.5     0.0      +1.0     25              81,163   11,688
r20    work tree   with builder skew bound 15 ps,  final report
                   the same figures as r18 and
                   r19 in their folders
r21    work tree   with early leaves delayed       final report  +11.3    0.0      +9.6     36              80,905   11,668
r22    work tree   with late leaves lifted         final report  +3.5     0.0      +1.3                     81,774   11,748
                   (dropped, skew 133.5 ps)
r23    0b24346     r21 without trial switches      final report  +11.3    0.0      +9.6     36              80,905   11,668
r24    work tree   with power recovery after the   final report  +12.9    0.0      +10.1                    81,545   11,743
                   tree (dropped)
r25    work tree   with no non-default rule on     final report  +11.0    0.0      +8.2     36              81,129   11,683
                   clock nets (dropped)
r26    work tree   r23 without the new scan        global route                             47
                   order (diagnostic)
r27    work tree   with placement setup margin 8   final report  +4.7     0.0      +7.4                     82,203   11,773
                   ps (dropped)
r28    work tree   with BUFx16f in the tree's      final report  -0.5     -0.5     +8.7                     83,525   11,880
                   list (dropped)
r29    work tree   with RTL clock gates on three   final report  -107.0   -8290.8  +10.5                    84,241   11,946
                   arrays (dropped)
r30    work tree   with RTL clock gates on two     final report  -105.3   -4427.0  +8.1                     86,471   12,009
                   arrays (dropped)
r31    bd61b27     r23 rebuilt, the release 1.1    final report  +11.3    0.0      +9.6     36              80,905   11,668
                   layout
r32    bd61b27     make signoff-record on r31:     sign-off      +20.0    0.0      +8.6     36        0     80,905   11,668
                   fails crossings alone
r33    work tree   with pin escapes as hard        placement
                   blockages (stopped)
r34    work tree   with gated late leaves lifted   final report  +17.8    0.0      +7.8                     82,208   11,787
                   onto their gate (dropped)
r35    work tree   with read-data delay at the     final report  +19.3    0.0      +8.9                     81,664   11,737
                   ports (dropped)
r36    588a25a     make signoff-record on r31:     sign-off      +20.0    0.0      +8.6     36        0     80,905   11,668
                   SIGNOFF PASS, new record
                   (commit 7ad48b8)
r37    7ad48b8     make signoff from a fresh       sign-off      +20.0    0.0      +8.6     36        0     80,905   11,668
                   clone: PASS, check-views fails
r38    cd708f8     release run (--release),        sign-off      +20.0    0.0      +8.6     36        0     80,905   11,668
                   record passes; release 1.1
r39    1c442e5     make signoff from a fresh       sign-off      +20.0    0.0      +8.6     36        0     80,905   11,668
                   clone: PASS, 24 of 24 steps
r40    work tree   fill-unit gates, SRAM pins on   global route  -70.7    -12,909  +18.9    115             81,602   11,717
                   the tree (partial RTL)
r41    work tree   SRAM gates; gates drive their   global route  -149.5   -62,318  +15.8    35              80,940   11,653
                   flops without the builder's
                   buffers (skew 326 ps)
r42    work tree   gates sized x4 and x5, compact  global route  -188.5   -71,503  +21.3    66              82,063   11,783
                   groups only (skew 228 ps)
r43    work tree   SRAM gates beside their pins    global route  -158.0   -54,883  +24.1    99              81,449   11,747
                   (skew 111 ps)
r44    work tree   gate clock points by arrival    after tree    -150.6   -43,511  +4.3                     80,681   11,652
                   (skew 103 ps)
r45    work tree   whole RTL (skew 285 ps, 25      global route  -192.2   -74,855  +5.6     74              97,843   13,055
                   gates on one net)
r46    work tree   at most two gates a net (skew   global route  -318.3   -80,354  -128.9   81              94,691   12,799
                   470 ps), dropped
r47    work tree   builder's gated branches,       global route  -103.3   -24,584  +18.4    46              86,999   12,137
                   packed write queue
r48    work tree   SRAM clocks aimed 25 ps early   global route  -80.3    -22,391  +25.9    71              86,517   12,101
r49    work tree   slot phases ungated, slot and   final report  -1.8     -1.8     +8.5     39        0     84,127   11,982
                   next-pointer gates on lookups
r50    work tree   SRAM clocks aimed 10 ps early   final report  -9.3     -57.9    +9.9     41        0     84,466   12,012
                   (dropped)
r51    4ce358c     the r49 flow, release layout    final report  -1.8     -1.8     +8.5     39        0     84,127   11,982
r52    9e7c977     make signoff-record on r51:     sign-off      +2.3     0.0      +8.6     39        0     84,127   11,982
                   SIGNOFF PASS, new record
r53    cd708f8     power of the measured window    power
                   on the release 1.1 layout
                   (run before r40): 121.2 mW
                   whole run, 160.9 mW window
r54    9e7c977     power of the measured window    power
                   on the r51 layout: 36.7 mW
                   whole run, 106.2 mW window
r55    9e7c977     make signoff from a fresh       sign-off      +2.3     0.0      +8.6     39        0     84,127   11,982
                   clone: PASS, 24 of 25 steps
                   (check-faults)
r56    9e7c977     release run (--release):        sign-off      +2.3     0.0      +8.6     39        0     84,127   11,982
                   PASS, nothing open
r57    be1631f     further DRC draws on the r51    DRC                                                0
                   layout: seeds 2 to 10, 244
                   of 370 windows covered
r58    be1631f     make signoff from a fresh       sign-off      +2.3     0.0      +8.6     39        0     84,127   11,982
                   clone: PASS, 25 of 25 steps
r59    work tree   revision 2 in spares: nearest   sign-off      -817.5   -8,139   +4.1               0     84,127   11,982
                   spare per gate, M2 and M3
r60    work tree   routed on M2 to M4: refused by  route
                   the splice (clock spacing)
r61    work tree   weighted mapping, buffered      sign-off      -290.0   -2,624   -5.1               0     84,127   11,982
                   strobe legs
r62    work tree   balanced decode tree            sign-off      -223.7   -1,502   -3.4               0     84,127   11,982
r63    work tree   register map's own terms        sign-off      -129.0   -583     -0.7               0     84,127   11,982
r64    work tree   decode from the registers       sign-off      -173.0   -1,096   +0.4               0     84,127   11,982
r65    work tree   leaves that drive registers     sign-off      -173.0   -1,026   +6.7               0     84,127   11,982
                   only
r66    work tree   decode pinned                   sign-off      -270.5   -1,479   +6.5               0     84,127   11,982
r67    work tree   wire weights: stopped, route    route
                   sent to another folder
r68    work tree   REALM bits east, annealing      sign-off      -166.2   -1,296   +8.6               0     84,127   11,982
r69    work tree   copies charged by depth,        sign-off      -226.7   -1,412   +8.6               0     84,127   11,982
                   weights 8 and 6
r70    work tree   make signoff-eco: FAIL (slack,  sign-off      -264.4   -1,722   +8.6               0     84,127   11,982
                   frozen list, record)
r71    work tree   r69 with the frozen list        sign-off      -226.7   -1,412   +8.6               0     84,127   11,982
                   corrected
r72    cbdd3ee     weights 4, copies charged by    sign-off      -172.7   -878     +8.6               0     84,127   11,982
                   depth: release 1.3 layout
r73    cbdd3ee     make signoff-eco-record on      sign-off      -172.7   -878     +8.6               0     84,127   11,982
                   r72: OPEN (slack, electrical)
r74    22ce118     CI script on a fresh clone:     CI                                                 0     84,127   11,982
                   32 of 32 steps, same databases
r75    2de1650     make signoff on that clone: 43  sign-off      -172.7   -878     +8.6               0     84,127   11,982
                   of 43 steps, tce PASS,
                   tce-eco1 OPEN
r76    work tree   release 1.4: predecode at the   sign-off      -108.8   -467     +8.6               0     84,127   11,982
                   latch, read terms from flops
r77    work tree   taps kept short, reset from a   sign-off      -90.6    -160     +8.6               0     84,127   11,982
                   leaf beside the register map
r78    work tree   FAULT reads split per column    sign-off      -0.3     -0.3     +8.6               0     84,127   11,982
                   of REALM groups
r79    work tree   reset last in the predecode,    sign-off      -15.9    -15.9    +6.6               0     84,127   11,982
                   wires a track off clocks (M3+)
r80    work tree   also off release 1.2's worst    comparison                                         0     84,127   11,982
                   paths: clocks 0.247 ps
r81    work tree   two tracks off clocks: clocks   sign-off      -2.6     -2.6     +6.7               0     84,127   11,982
                   0.254 ps, dropped
r82    0cbc474     FAULT in the middle group,      sign-off      +2.2     0.0      +6.5               0     84,127   11,982
                   layer values of release 1.2
r83    work tree   free cell kept by annealing:    sign-off      -1.8     -1.8     +6.5               0     84,127   11,982
                   read merges moved, dropped
r84    d3c714b     free cell kept by moving one    sign-off      +0.9     0.0      +6.6               0     84,127   11,982
                   gate: release 1.4 layout
r85    d3c714b     make signoff-eco-record on      sign-off      +0.9     0.0      +6.6               0     84,127   11,982
                   r84: tce-eco1 PASS, 29 passed
r86    5e4951b     M2 clock wires also a track     sign-off      +0.9     0.0      +6.5               0     84,127   11,982
                   off, away from pins: 0.283 ps
r87    8d121fa     second mutant draw (seed 2) on  sign-off                                           0     84,127   11,982
                   the final bench: 29/30, 19/20
r88    84f0a5b     CI script on a fresh clone:     CI                                                 0     84,127   11,982
                   39 passed, 1 open, 0 failed
r89    4a80c6e     make signoff on that clone: 54  sign-off      +0.9     0.0      +6.6               0     84,127   11,982
                   passed, 1 open, both PASS
r90    3e83f66     signoff run --release for tce   sign-off      +0.9     0.0      +6.6               0     84,127   11,982
                   and tce-eco1: both PASS
r91    522f127     hit to the retry list while     final         -16.7    -472.7   +10.1              0     87,565   12,196
                   its set has an ID there;
                   shift resets timed; sign-off
                   -13.7
r92    bdc502e     hit masked beside the valid     final         -184.8   -5907.3                     0     89,297   12,332
                   row, retry-set gate on every
                   lookup
r93    2756a45     fetch-phase copy for the        final         -24.5    -687.7   +9.4     94        0     84,198   12,042
                   line-buffer gates
r94    be77aad     repairs price 1 % of period     final         -14.9    -437.6   +9.6     100       0     84,567   12,123
                   at 10 % of area
r95    be77aad     and high repair effort          final         +2.1     0.0      +9.0     66        0     84,628   12,131
r96    bdc502e     retry-set mark one edge late    post-CTS      -180.5   -7929.7
                   (trial, stopped)
r97    be77aad     r95 in the main build folder;   sign-off      +2.4     0.0      +8.7     66        0     84,628   12,131
                   release 1.5 layout
r98    ffce9ba     make signoff-record: SIGNOFF    sign-off      +2.4     0.0      +8.7     66        0     84,628   12,131
                   PASS, 28 passed
r99    b101e3a     CI script on a fresh clone:     CI                                       66        0     84,628   12,131
                   29 of 31 steps, check-placed
                   and gate-faults failed
r100   ed454d2     CI script on a fresh clone:     CI                                       66        0     84,628   12,131
                   31 of 31, top-rate open
r101   ed454d2     make signoff on that clone:     sign-off      +2.4     0.0      +8.7     66        0     84,628   12,131
                   32 of 32, top-rate open
r102   ce63f29     signoff run --release: PASS,    sign-off      +2.4     0.0      +8.7     66        0     84,628   12,131
                   29 passed, lock compared
r103   56e05bf     DRC draws seeds 2 to 6, all     drc                                                0     84,628   12,131
                   clean: 214 of 370 windows
r104   8110c0f     release 1.6 RTL: only burst     final         +3.7     0.0      +9.4               0     83,646   12,041
                   replays wait on the retry
                   list's sets
r105   ad95692     make signoff-record on r104:    sign-off      +8.1     0.0      +8.5               0     83,646   12,041
                   FAIL, port registers 39.0 ps
                   after the mean at SS
r106   ccac283     late port drivers lifted one    final         +6.5     0.0      +8.9     115       0     83,547   12,035
                   level up the tree
r107   ccac283     make signoff-record on r106:    sign-off      +7.2     0.0      +8.3     115       0     83,547   12,035
                   SIGNOFF PASS, 28 passed
r108   df8f46f     CI script on a fresh clone:     CI                                       115       0     83,547   12,035
                   32 of 32, top-rate open
r109   1344e4e     DRC draws seeds 2 to 6, all     drc                                                0     83,547   12,035
                   clean: 214 of 370 windows
r110   1344e4e     signoff run --release: PASS,    sign-off      +7.2     0.0      +8.3     115       0     83,547   12,035
                   29 passed, lock compared
r111   9caef91     CI script on a fresh clone:     CI                                       115       0     83,547   12,035
                   32 of 32, top-rate open
=====  ==========  ==============================  ============  =======  =======  =======  ========  ====  =======  ========

Runs r05 and r06 are timed with propagated clocks after the tree and repair,
so their slack is not comparable with the placement runs before them. The
figures of r06 are the sign-off command's, on the final layout with extracted
parasitics, and its overflow is that of global routing before detailed
routing cleared it.

Runs r07 to r10 are whole runs of the sign-off command. The figures of r08,
which r09 and r10 repeated exactly, stood in ``signoff.csv`` until run r13
replaced them. ``signoff run --record`` writes that file (``make
signoff-record``), and every later whole run without ``--record`` is compared
with it.

Records: the first placement and the round-unit decision (``r01_r03_round_unit``),
the first clock tree and global route (``r05_global_route``), the first
routed layout (``r06_routed``), the first whole sign-off and its IR drop
(``r07_first_signoff``), the denser M5 grid that passed sign-off
(``r08_signoff_pass``), the sign-off from a clean checkout
(``r09_make_signoff``), and its repeat on a replaced machine with three more
DRC samples (``r10_new_machine``), the overflow and via-marker fixes
(``r11_congestion_grid``), the hold miss of the r11 layout and the ECO that
closed it (``r12_r13_hold_eco``), and release 1.0 with its repeat from a
fresh clone (``r14_release``), and release 1.1 with its layout trials and
whole runs (``r16_r38_release11``). The figures of r11 and of the layout
trials r16 to r35 are the flow's own final report (setup at SS and hold at
FF, with the router's extraction), and the overflow is that of global
routing after its repairs. The figures of r11 are the flow's own final
report, not the sign-off command's. Runs r12 to r15 are whole runs of the
sign-off command. Run r13 wrote ``signoff.csv``, and r14 and r15 passed the
record check against it.

Release 1.2 has its layout trials and whole runs in ``r40_r58_release12``.
The figures of r40 to r48 are the flow's own, at the stage named (after the
tree: the repair that follows it), and their overflow is that of the first
global-route pass; those of r49 to r51 are the flow's final report with the
overflow after the repairs. The skew named in a row is the flow's figure at
SS after the tree.

Release 1.3 has its change trials and whole runs in ``r59_r75_release13``.
Runs r59 to r73 are runs of the sign-off command on the changed layout of
``tce-eco1``: r70 and r73 whole, the others its slack, electrical and, from
r71, frozen checks. Their overflow is blank because the change routes
without global-route overflow figures of its own, and their cells and area
are the release 1.2 layout's, which the change keeps.

Release 1.4 has its change trials and whole runs in ``r76_r90_release14``.
Runs r76 to r84 and r86 are the sign-off command's slack and electrical
checks on the changed layout of ``tce-eco1`` (r80 ran only the comparison
with the null change, whose clock figure the change column gives), and r85
is its whole run. Cells and area are the release 1.2 layout's.

Release 1.5 has its layout trials, whole runs and CI trials in
``r91_r98_release15``.
Runs r91 to r96 are the flow's own final report (r96 its tree stage, where
it was stopped), each from the commit named with the change of that row
still uncommitted where the run came first; r91's sign-off reading was
-13.7 ps. Runs r97 and r98 are the sign-off command's figures, and the
overflow is that of global routing after its repairs.

Release 1.6 has its layout runs, whole runs and CI trials in
``r104_r107_release16``. Runs r104 and r106 are the flow's own final report,
built from the inputs of the commit named, and r105 and r107 the sign-off command's
figures. The global-route overflow of r104 was not kept.
