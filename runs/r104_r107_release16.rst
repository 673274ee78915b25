Runs r104 to r107: release 1.6, the release 1.5 repairs on one layout
======================================================================

Release 1.6 takes three repairs of release 1.5 into one new layout of
revision 2 and signs it off once. Only the fill unit's RTL and the testbench
change, and the flow gains one step in the clock tree.

Verdicts beside the retry list
------------------------------

Release 1.5 kept a 64-bit mask of the sets with an ID in the retry list and
took every hit of a marked set for a miss, whatever its line. ``n_req_ready``
comes from a register, so up to three requests accepted after the first
append still looked up. A write or tag store among them that hit another,
cached line of the set joined the retry list behind the miss and waited for a
fill slot. The order rule needs the wait only for burst replays, because a
fill can complete between an older replay of a line and a newer one in the
same burst. A new request never meets that case: a fill holds
``n_req_ready`` low from its first write and writes the address tag last, so
no fill completes before the tag compare of a request accepted while
``n_req_ready`` was high. The mask now applies to burst replays alone, and
``n_req_ready`` stays low while burst replays are in the ingress plan, stage
0 or stage 1, so no new request looks up beside them (commit 8110c0f).

``make top-hit`` fills all four slots with 300-cycle tag fetches, sends a
read of an uncached tag line of set 9 to the retry list, and follows it with
a write or tag store of a cached line of the set:

======================  ===========================  ======================
Request after the miss  Verdict after acceptance,    Verdict after
                        commit 2e56a97 (release      acceptance, release 1.6
                        1.5)
======================  ===========================  ======================
write, 1 cycle          325 cycles, fails            edge 4
write, 2 cycles         324 cycles, fails            edge 4
write, 3 cycles         323 cycles, fails            edge 4
tag store, 1 cycle      325 cycles, fails            edge 4
tag store, 2 cycles     324 cycles, fails            edge 4
tag store, 3 cycles     323 cycles, fails            edge 4
======================  ===========================  ======================

``make top-order`` still fails none of its 8,640 cases, now with 592
distinct timings in each order (594 before, since ``n_req_ready`` now stays
low until the last burst replay has passed its tag compare).

Rate at the read-return bound
-----------------------------

The rate test answered every data read a fixed time after its data read on
``s_mreq``, so most reads came back well inside the bound. It now books each
read's second beat on the last free ``s_mrd`` cycle within the bound of the
read's acceptance on ``n_req``, and its first beat 0 to 2 cycles ahead, and
fails when a read comes back late:

=====  =================  ==================
Bound  Cycles per line,   Cycles per line,
       8,000 cycles       32,000 cycles
=====  =================  ==================
120    2.000              2.000
128    2.000              2.000
130    2.001              2.000
132    2.002              2.001
134    2.005              2.004
136    2.010              2.011
=====  =================  ==================

These are seed 1. At 128 cycles seeds 1 to 3 give 2.000 in both windows
(1.999 for seed 2 over 8,000 cycles), so the interface now states 128
cycles. The run at 136 cycles, the bound that release 1.5 stated, stays as
``make top-rate`` and fails as listed (``release15/read-return-rate``). With
every freed ID refilled at once, the mean hold is 126 to 127 ID cycles a line
at every bound, against the 128 that 64 IDs allow; a read leaves at least 31
cycles after its second beat, and its wait for admission to the tweak is
what shrinks as the bound grows (21.9 cycles at 120, 7.0 at 136).

Core resets in the testbench
----------------------------

The locked testbench now holds every core reset for 12 cycles. The design
and bench checks of the sign-off command passed 14 of 14 and 16 of 16 on the
new RTL before the layout. The second top-level bench also pulls the core
reset low after time 0, since from time 0 the reset synchronizer saw no
edge and the register block warned once a run of a unique case with no
match.

Closing the layout
------------------

=====  ==================================  ==========  ===========  ==========================
Run    Change                              Final WNS   Sign-off     Cause found
                                           (flow)
=====  ==================================  ==========  ===========  ==========================
r104   new RTL, flow of release 1.5        +3.7 ps     FAIL (r105)  port registers 39.0 ps
                                                                    after the mean at SS
r106   late port drivers lifted one level  +6.5 ps     PASS (r107)  -
=====  ==================================  ==========  ===========  ==========================

r104 met setup and hold in the flow and passed every sign-off check but one:

::

  FAIL  clocks       12 of 13 items passed, 845 s
        fail port_skew/func/SS/clk: 0.039034 ns (at most 0.0345), u_cache.u_mem_port.read_count[3]$_SDFF_PP0_/CLK
             at 0.3157, mean 0.2766; 22 of 3575 port registers over

The 22 were the 20 request address registers behind the memory port's
request gate, which the tree builder hung on a leaf buffer, and two read
counts on a late leaf. A probe of the flow's own databases showed them
38.6 ps after the mean already after the tree, and 41.1 ps in the final
extraction, where release 1.5's latest port register read under 25 ps. The
tree step now lifts the driver of every port register more than 20 ps after
the mean one level up the tree: in r106 the request gate and one leaf
buffer moved, and the latest port register came to 25.8 ps at sign-off.

The whole sign-off run on r106 (run r107, ``make signoff-record`` at commit
ccac283):

::

  PASS  electrical   13 of 13 items passed, 267 s
  PASS  slack        45 of 45 items passed, 268 s
  PASS  clocks       13 of 13 items passed, 711 s
  PASS  sdc          21 of 21 items passed, 712 s
  PASS  mutants      2 of 2 items passed, 907 s
        note: survivor 4 (all): rtl/tce_tag_fill.sv:250: 'retry_append && line[5:0] == 6'(set)' inverted,
              in the logic of u_cache.u_fill.retry_sets
        note: survivor 30 (all): rtl/tce_ingress.sv:240: u_cache.u_ingress.s0_kept stuck at 0
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup func SS  +7.2 ps  u_cache.u_mem_port.tag_head[0] to u_cache.u_mem_port.s_mreq_addr[4]
  hold  func FF  +8.3 ps  u_cache.u_fill.next_id[154] to u_cache.u_fill.next_write[32] (scan input)

The new survivor inverts the set-mask update, which the locked runs never
reach; the cache unit bench fails it with 25 errors.

==============================  ====================  ====================
Figure                          Release 1.5 (r97,     Release 1.6 (r106,
                                r98)                  r107)
==============================  ====================  ====================
setup SS (TT, FF)               +2.4 (+104.2,         +7.2 (+107.4,
                                +157.4) ps            +160.3) ps
hold, worst                     +8.7 ps               +8.3 ps
port registers from the mean,   passed                25.8 ps
SS
clk SS skew, insertion          91.5, 336.4 ps        108.9, 348.0 ps
clk FF skew, insertion          56.0, 208.4 ps        63.5, 212.6 ps
placed cells, cell area         84,628, 12,131 um2    83,547, 12,035 um2
hold buffers                    4,169                 3,980
global-route overflow           66 tracks             115 tracks
power at TT, IR drop VDD        36.79 mW, 0.62%       36.92 mW, 0.62%
coverage, lines and branches    1,036 and 466, 100%   1,042 and 466, 100%
mutants, all and control        29/30, 18/20          28/30, 18/20
views, clk minimum period SS    684.5 ps              682.9 ps
==============================  ====================  ====================

Placement now meets setup with ideal clocks (+13.6 ps in ``make
check-placed``), so its pending row went. Skew grew from 91.5 to 108.9 ps at
SS, mostly from the late memory-port region, and stays listed; the lift
takes one stage off the port registers but leaves the rest of that region
as the builder made it.

CI, DRC draws and the release run
---------------------------------

The CI script ran on a fresh clone of commit df8f46f with an empty HOME (run
r108) and passed its 32 steps in 19 minutes, ``top-rate`` open as listed. It
rebuilt r106 byte for byte: the final DEF (80d2a1f6...), the database
(793577eb...) and every view equal those of the main build. On commit
9caef91, whose later changes are documents only, it passed its 32 steps again
in 18 minutes with the same database (run r111).

Five more DRC draws of r106 (seeds 2 to 6, run r109) were each clean. With
the record run's draw they cover 214 of the 370 die windows; the seeds added
56, 31, 25, 18 and 10 windows in turn.

``signoff run --release`` in the main build at commit 1344e4e (run r110),
with the pending rows of the next commit, gave SIGNOFF PASS with 29 checks
passed, the lock compared and the record 17 of 17:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The pins were not held: 1,189 of the 1,290 signal pins of r106 lie
elsewhere than in release 1.5, by up to 106.4 um. The 156 die windows that no DRC draw reached all hold
cells or routing (50 wholly inside macro outlines, 74 partly over macros, 32
over logic alone). The lift of late
port drivers was judged on one layout; a layout whose late port registers
need more than one stage would still fail the port skew.
