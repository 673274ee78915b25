Runs r91 to r98: release 1.5, revision 2 on a new layout
==========================================================

Release 1.5 builds revision 2 from ``rtl/`` with four repairs and lays it out
anew on the release 1.2 floorplan. ``rtl/`` started as the release 1.4
variant byte for byte (commit 48be9bc against ``make eco-rtl`` at commit
59977eb), and ``tb/`` is the locked bench of release 1.4.

Tag order in a retry burst
--------------------------

A miss queued behind the retry list while it held an ID, but a hit did not.
When a slot freed, the retry list moved to the burst list and replayed; a
replayed miss with no slot went back to the retry list, and a later replay
of the same line could then hit and leave ahead of an older tag store that
waited there. The fill unit now keeps a 64-bit mask of the sets with an ID
in the retry list, cleared when a burst takes the whole list, and a lookup
of a marked set sees no valid way, so it joins the list as a miss does. A
slot's own replays never wait, because every ID in the list is younger than
every slot waiter; an assertion requires each slot replay to hit. The first
form of the mask (r91) put the masked hit behind the tag compare and cost
13.7 ps at sign-off, so the mask moved beside the valid row (r92).

``make top-order`` plays five tag lines of one set with every slot and way
busy and the last four requests in every order that starts with the write
to the fifth line, over 1,440 timings each:

==============================  ==========================  =================
Order of the last four          Cases failing, commit       Cases failing,
                                48be9bc (before)            release 1.5
==============================  ==========================  =================
W4, store, read L, write L      184 of 1,440                0
W4, store, write L, read L      188 of 1,440                0
W4, read L, store, write L      184 of 1,440                0
W4, write L, store, read L      188 of 1,440                0
W4, read L, write L, store      0 of 1,440                  0
W4, write L, read L, store      0 of 1,440                  0
==============================  ==========================  =================

Every failure before the repair has the last four accepted back to back
ahead of the burst; the first is a read of L answered with verdict 0 and the
tweak over tags 3333 where verdict 1 over 9999 is due.

Rate at the read-return bound
-----------------------------

With every data read answered a fixed time after its request, the rate holds
while both beats return within 136 cycles of acceptance and falls beyond it,
because a read holds its ID through its return, its wait for admission and
the tweak, and all 64 IDs stay pending (63.2 on average):

==========================  ==================  ===============
Answer after the request    Largest return      Cycles per line
                            from acceptance
==========================  ==================  ===============
125 cycles (32,000-cycle    136 cycles          2.000
window)
135 cycles                  146 cycles          2.032
==========================  ==================  ===============

The project's own workload draws returns of 20 to 143 cycles, about 81 on
average, which is why its 2.000 never reached the bound that the interface
stated. The ID count is fixed by the 6-bit request ID, so the miss is listed
(``release15/read-return-rate``) and the interface states 136 cycles.

Closing the layout
------------------

=====  =======================================  ==========  ===========================
Run    Change                                   Final WNS   Worst paths
=====  =======================================  ==========  ===========================
r91    first layout of the repair               -16.7 ps    tag-store mask gate and the
                                                            new retry-set gate, behind
                                                            the masked hit
r92    mask beside the valid row                -184.8 ps   ``s_mrd_valid`` into the
                                                            line-buffer gates, through
                                                            logic placed beside the
                                                            slot phases at the west end
r93    fetch-phase copy for those gates         -24.5 ps    miss decision into the fill
                                                            lists; every repair stopped
                                                            on the price of area
r94    speed priced at 10 % of area a 1 %       -14.9 ps    fill lists, from the address
                                                            tags across the die
r95    high repair effort                       +2.1 ps     -
=====  =======================================  ==========  ===========================

Each repair of r93 stopped where 1 % of the period cost about 2.8 % of cell
area, with the clock missed by about 2 %. With the price raised the routed
layout still missed by 14.9 ps; with high effort as well the tree stage
closed (+2.2 ps) and the ECO step took the routed layout from -14.4 to
+1.1 ps. A trial that marked the retry set one edge late (r96) gave a tree
stage of -180.5 ps and was stopped. r97 is r95 rebuilt in the main build
folder, with the same figures.

The whole sign-off run on r97 (run r98, ``make signoff-record``):

::

  PASS  slack        45 of 45 items passed, 187 s
  PASS  electrical   13 of 13 items passed, 182 s
  PASS  sdc          21 of 21 items passed, 916 s
  PASS  mutants      2 of 2 items passed, 1042 s
        note: survivor 30 (all): rtl/tce_ingress.sv:240: u_cache.u_ingress.s0_kept stuck at 0
        note: survivor 90 (control): rtl/tce_regs.sv:268: 'core_state == CORE_FLUSH' stuck at 1
        note: survivor 105 (control): rtl/tce_tag_fill.sv:695: u_regs.flush_req inverted in
              '(flush_state == FLUSH_IDLE) & flush_req', in the logic of u_cache.u_fill.flush_start
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup func SS  +2.4 ps  n_req_valid to u_cache.u_ingress.s0_tag_we[3]
  hold  func FF  +8.7 ps

==============================  ====================  ====================
Figure                          Release 1.2 (r51,     Release 1.5 (r97,
                                r52)                  r98)
==============================  ====================  ====================
setup SS (TT, FF)               +2.3 (+102.8,         +2.4 (+104.2,
                                +155.5) ps            +157.4) ps
hold, worst                     +8.6 ps               +8.7 ps
clk SS skew, insertion          106.9, 371.7 ps       91.5, 336.4 ps
clk FF skew, insertion          69.8, 230.0 ps        56.0, 208.4 ps
placed cells, cell area         84,127, 11,982 um2    84,628, 12,131 um2
hold buffers                    4,491                 4,169
global-route overflow           39 tracks             66 tracks
power at TT, IR drop VDD        36.72 mW, 0.62%       36.79 mW, 0.62%
coverage, lines and branches    1,002 and 454, 100%   1,036 and 466, 100%
mutants, all and control        28/30, 16/20          29/30, 18/20
==============================  ====================  ====================

Shift-mode resets and the views
-------------------------------

The shift constraints give both resets input delays on ``clk`` in place of
the hold false path. The flow's hold repair found no reset path to mend (no
port-class hold buffer in ``make hold-classes``); a timing probe of r97 with
the views' parasitics reads +19.4 ps at FF at the core reset synchronizer
and +78.4 ps into data.

The views now extract in OpenROAD from the final DEF, as the sign-off
command does. On the release 1.2 layout the router's extraction read
135.99 pF of wire capacitance against 124.21 pF with the same rules file and
via resistances, and none of its options moved it; with the new extraction
the release 1.2 model's ``clk`` period is 687.73 ps (689.90 before) and
release 1.4's 685.64 ps (709.44 before). The r97 models give ``clk``
684.5 ps at SS, 556.9 at TT and 506.0 at FF, and ``make check-views``
passes 93 items.

CI on a fresh clone
-------------------

The CI script ran on fresh clones with an empty HOME. On commit b101e3a
(run r99, 18 minutes) it rebuilt the r97 layout byte for byte (final DEF,
database e15cb52a..., GDS and every view equal to the main build's), and 29
of its 31 steps passed: ``check-placed`` read -17.4 ps of setup with ideal
clocks, which is now listed (``placed/setup/func``), and ``gate-faults``
missed three faults only because their expected messages named release
1.2's chain sizes and shift cycles, which the cases now take from the
netlist under test. On commit ed454d2 (run r100, 19 minutes) all 31 steps
passed, with ``top-rate`` open as listed, and the same final DEF.

``make signoff`` on the r100 clone (run r101) passed its 32 steps in 29
minutes, ``top-rate`` open as listed: the flow stages were current, and the
whole ``signoff run`` gave SIGNOFF PASS with 28 passed and the record check
17 of 17 (the clone lies apart from the lock, so the lock check had nothing
to compare). ``signoff run --release`` in the working build (run r102) gave
SIGNOFF PASS with 29 passed, the lock compared (3 of 3) and the record 17 of
17.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The pins were not held: 1,098 of the 1,290 signal pins of the r97 layout lie
elsewhere than in release 1.4, by up to 105.8 um (a comparison with the final
DEF of release 1.2 rebuilt at commit 59977eb, whose pins release 1.4 keeps). Six DRC draws (the record run's and seeds 2 to 6, run r103, each clean) cover
214 of the 370 die windows of this layout; the 156 left all hold cells or
routing, 50 of them wholly inside macro outlines, and the last two seeds
still added 17 and 13 windows. The
router's own final report and ECO step still use its own extraction. The
reset hold figures are a probe, not a committed check.
