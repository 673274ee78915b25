Runs r76 to r90: release 1.4, revision 2 closed in metal
=========================================================

Release 1.4 is revision 2 of the block on the release 1.2 database and its
spare cells, as release 1.3 was, with the same function and the same cycle
at every port. Release 1.3 missed setup at SS by 172.7 ps because every term
of the change decoded the command address, state and write bit in the cycle
that used it. Release 1.4 compares the held access as the core latches it,
into three spare flops, so that each term of the execute cycle is one or two
gates from a flop. ``make eco-base`` rebuilt the release 1.2 database with
the digest of the release 1.2 manifest (ab5378f7...) before every run.

The predecode and its proof
---------------------------

``eco/predecode.patch`` rewrites the release 1.3 variant in the form of the
change. Three flops on the free-running clock load at the latch edge, each
with the core reset in its D:

=========================  ===========================================  ====================
Flop                       Set through the execute cycle of             Spare flop
=========================  ===========================================  ====================
``id_execute``             a command to 0x000                           spare_g00_02_dff_0
``realm_fault_execute``    a command to 0x060                           spare_g02_03_dff_0
``clear_realm_fault``      a write to 0x060 with ``wdata[0]`` set       spare_g01_03_dff_0
=========================  ===========================================  ====================

The read-data register keeps the release 1.2 read value and hold in front of
its D. Bit 0 is that value with the ID term cleared, ORed with the FAULT
term, bit 1 is the value ORed with the ID term, and bits 8 to 13 are the
value ORed with the REALM terms. The clear of FAULT is the clear flop.

``make eco-proof`` still proves the release 1.3 variant against release 1.2
with the reads of 0x000 and 0x060 masked, both ways. ``make eco-induction``
proves the register block of the release 1.4 variant equal to that of the
release 1.3 variant by k-induction from the reset, with every shared register
equal and each predecoded flop equal to the execute state and its compare of
the command as assertions (PASS in 44 s). The equivalence checker gave no
answer on this pair in modes reset, replace, twoway and settled, because the
three flops have no partner, so the open tool stands in. ``make
eco-induction-fault`` compares the ID flop with 0x004 in a copy and ends in a
counterexample at step 16 (29 s). The core-reset run of the variant bench
lands a reset on the latch edge of a read and of a write of 1 to 0x000 and to
0x060, and ``make eco-bench-predecode`` runs every bench run on the release
1.4 variant with a checker of the three flops bound into the register block
(12 of 12). The checker stays out of the sign-off bench, which refuses a
bench that reaches inside the design.

The change
----------

``eco/change.txt`` writes the change as 79 gates and 10 flops: 19 NAND2, 31
NOR2, 10 inverters, 10 buffers, 8 AOI21, 1 OAI21 and 10 flops, against 82
free NAND2, NOR2 and inverters and 41 of each other kind. The count by kind
and by named group stands in the change report before the mapping.
``make eco-change`` mapped them onto 89 spare cells of 15 groups. Ten gates
took a spare of another kind with their inputs joined (an AOI21 with A1 = A2
as a NOR2, an OAI21 with A1 = A2 as a NAND2, a NAND2 or NOR2 with both inputs
joined as an inverter), so the spares used are 15 NAND2, 27 NOR2, 9
inverters, 10 buffers, 12 AOI21, 6 OAI21 and 10 flops. The data inputs of 8
read-data flops moved onto spare outputs, and 145 nets changed. No cell was
added, removed, moved or resized. ``runs/r84_r85_reports.txt`` holds excerpts of the reports, and ``runs/r84_change.txt`` lists each spare
cell, its group and its new connections, as the stage wrote them.

The groups were chosen before the mapping. The eight read merges take the
three groups beside the read-data register. Each REALM bit takes a group of
its own beside the lookup's realm registers, with its flop, its load gate and
its read term, and drives the term to the read-data register through the
group's buffer. FAULT, its two read terms and the end of the strobe's leg
take the group in the middle of the REALM groups. The compare sits in the
groups west of the lookup that the read data leaves free. The mapper keeps a
free cell in every group, as ``make check-spares`` asks, by moving the
cheapest gate out of a group that the annealing filled (r84: ``load_2_n``
out of spare_g02_02).

==================  ==============================  ====================================
Spare flop          Register                        Clock leaf
==================  ==============================  ====================================
spare_g00_02_dff_0  ``u_regs.id_execute``           clknet_leaf_38_clk_trunk_tap_0_net
spare_g02_03_dff_0  ``u_regs.realm_fault_execute``  clknet_leaf_23_clk_trunk_tap_0_net
spare_g01_03_dff_0  ``u_regs.clear_realm_fault``    clknet_leaf_33_clk_trunk_tap_0_net
spare_g02_02_dff_0  ``u_regs.realm_fault``          clknet_leaf_23_clk_trunk_tap_0_net
spare_g01_01_dff_0  ``u_regs.fault_realm[0]``       clknet_leaf_31_clk_trunk_tap_0_net
spare_g02_01_dff_0  ``u_regs.fault_realm[1]``       clknet_leaf_20_clk_trunk_tap_0_net
spare_g01_02_dff_0  ``u_regs.fault_realm[2]``       clknet_leaf_33_clk_trunk_tap_0_net
spare_g03_02_dff_0  ``u_regs.fault_realm[3]``       clknet_leaf_22_clk_trunk_tap_1_net
spare_g01_00_dff_0  ``u_regs.fault_realm[4]``       clknet_leaf_26_clk_trunk_tap_0_net
spare_g03_01_dff_0  ``u_regs.fault_realm[5]``       clknet_leaf_19_clk_trunk_tap_1_net
==================  ==============================  ====================================

The changed nets were routed alone on M2 to M4 (r84): 77.3 um on M2, 1,862.6
um on M3 and 1,718.4 um on M4, with 578 V1, 899 V2 and 2,328 V3 vias, and no
violation in the router, on the changed nets or in the read-back of the
final DEF. On M3 and M4 the held clock wires and the nets of release 1.2's
worst paths (``eco/base_path_nets.txt``, 43 nets) were grown by a track in
the routing session, so that no changed net runs beside them.

Hold and slew
-------------

The disabled-verdict strobe keeps the three buffered legs of release 1.3.
Each REALM term leaves its group through the group's BUFx2, the longest leg
130.3 um. The reset reaches FAULT from a leaf of the reset tree beside the
register map through a spare buffer, and the predecode takes the reset last,
because it arrives latest. Taps on design nets count four times their wire
length in the mapping, so that no release 1.2 net gains a long stub: in r76
the latch inverter's tap dragged a 60 um wire and the reset tap slowed the
release 1.2 path into a line-buffer gate to -43 ps. No hold buffer was
needed: the change's paths have +41.0 ps of hold at SS and +15.5 ps at FF
(into the REALM flop of bit 1), and the block's worst hold is +6.6 ps at FF
on a scan path into ``u_pending.idle``, whose leaf (leaf 33) also clocks two
new flops (release 1.2: +8.6 ps on another path, which stays +8.6 ps).
Electrical passes with no pin over the slew limit.

Trials
------

====  ===========================================  ==========  ===========================
Run   Change against the run before                Setup SS    Result
====  ===========================================  ==========  ===========================
r76   predecode, read terms from flops             -108.8 ps   7 slew pins over, taps long
r77   short taps, reset from a leaf                -90.6 ps    slew met
r78   FAULT's read term once a column              -0.3 ps     reset into the predecode
r79   reset last; a track off clock wires          -15.9 ps    clocks 0.267 ps
r80   also off release 1.2's worst-path nets       (none)      clocks 0.247 ps, paths met
r81   two tracks off clock wires                   -2.6 ps     clocks 0.254 ps, dropped
r82   FAULT in the middle group, layer values      +2.2 ps     a group filled
r83   free cell kept inside the annealing          -1.8 ps     read merges moved, dropped
r84   free cell kept by moving one gate            +0.9 ps     release layout
r86   M2 clock wires a track off, not at pins      +0.9 ps     clocks 0.283 ps, dropped
====  ===========================================  ==========  ===========================

Setup is the sign-off command's slack and electrical checks on each layout
(``signoff run --only slack,electrical``), except r80, which ran the
comparison alone. Clocks is the largest move of a clock arrival outside the
touched leaves at SS in ``make eco-compare-timing``. The worst setup path of
r82 and r84 is release 1.2's own path into a line-buffer gate of the fill
unit (release 1.2: +2.3 ps), whose input budget counts from the register
nearest the mean clock arrival, which the ten new sinks move.

Null change and comparison
--------------------------

``make eco-null`` runs the release 1.2 DEF through the splice and the
read-back with nothing changed. From r82 the read-back takes the layer
values of the release 1.2 database (``flow/eco_layer_rc.tcl``), and the null
change then times exactly as release 1.2 on every compared path (null minus
1.2 is 0.000 ps), where before it read up to 7.3 ps apart. The views of the
change therefore keep release 1.2's timing on unchanged paths.

Run r86 tried the fourth clearance on r84 in a build of its own: held clock
wires on M2 grown by a track too, except within 1 um of a pin of a changed
net. It routed clean and signed off the same slack, and the clock figure
fell only to 0.283 ps at SS with 540 sinks over 0.1 ps, so it was dropped. An
extraction of r84 with every coupling kept, and again with the changed nets'
wiring of one layer removed, showed why: the changed M2 wiring adds at most
0.011 fF to any clock net, most of the rest comes from changed M3 wires two
tracks from clock M3 and from changed M3 and M4 wires crossing clock wires
on the next layer, and about 2.3 ps per fF along a gated branch at SS means
that 0.1 ps allows about 0.04 fF on a whole branch.

``make eco-compare-timing`` on r84 (one session per mode and corner, the
views' extraction):

=====================================  ==========================  ===========
Figure                                 r84 against the null        Target
=====================================  ==========================  ===========
clock arrivals outside touched leaves  0.304 / 0.192 / 0.141 ps    0.1 ps
(SS / TT / FF), largest move           (488 sinks over at SS)
release 1.2 worst path of each group   0.295 ps at most            1 ps
new paths                              listed, see below           0
=====================================  ==========================  ===========

A port's budget counts from the register nearest the mean clock arrival.
When the new flops move that choice (every clk session), the comparison
judges the port paths with the null's register held, from the changed
layout's arrivals at both registers; the raw step is printed beside it (at
most 1.822 ps). The moved clock sinks hang on gated leaves of the register
map and the tweak unit, whose nets gained 0.03 to 0.1 fF from crossings and
from M2 runs of the change. Three attempts are in the trials above; growing
the held clock wires on M2 as well shut cell pins in, and the router stopped
with no access point. ``make eco-compare-fault`` puts a spare input on one
clock leaf outside the change and sees the comparison fail.

New paths
---------

``make eco-new-paths`` times every path through a cell of the change, worst
per endpoint, in the parasitics of the sign-off run, with the project's
constraints and the place-and-route tool's timer. At SS in the func mode:

=====================================  =========  =========
Endpoint                               Setup ps   Hold ps
=====================================  =========  =========
predecoded ID flop                     +17.5      +350.5
predecoded 0x060 and clear flops       +167.1     +277.1
FAULT flop                             +204.7     +150.9
REALM flops                            +22.6      +41.0
read data bits 0 and 1                 +101.8     +90.0
read data bits 8 to 13                 +18.0      +101.8
=====================================  =========  =========

Each figure is the worst of its group; ``build/eco1/new_paths/report.txt``
gives every endpoint at every corner and mode (TT setup +208.3 ps, FF hold
+15.5 ps at worst). On the same path this timer reads up to 17 ps worse
than the sign-off command (r83, ``core_rdata[8]``: -19.0 against -1.8 ps),
and the views' extraction of the comparison reads the ID flop's path at
-19.4 ps, so the sign-off command's slack (+0.9 ps, no path of the change
among the worst) is the figure of record.

Mutants
-------

The sign-off mutation check of r85 caught 29 of 30 and 18 of 20 (release
1.3: 29 of 30 and 18 of 20). The same check with the second draw (``--seed
2``, run r87) on the final bench caught 29 of 30 and 19 of 20, where the
bench without ``eco/tb_tests.patch`` caught 26 of 30 and 16 of 20. Its two
survivors, a slot in REPLAY taken as free and the retry list's busy bit in
``burst_start`` stuck at 1, are equivalent for the reasons in the
Tulear-TCE verification, section Revision 2. The first draw's three survivors
stay as in release 1.3.

Clean rebuilds
--------------

The CI script on a fresh clone of commit 84f0a5b with an empty HOME (run r88)
ran 40 steps in 28 minutes: 39 passed, one stood open as listed
(``eco-compare-timing``, on the clock arrivals), and none failed. It rebuilt the release 1.2
database with the digest of the release 1.2 manifest, made the changed DEF
of r84 byte for byte, proved it equal to the release 1.4 variant (162 s),
decided the planted connection in 56 s, and its views repeated every digest
of ``eco/views_manifest.txt``.

``make signoff`` on that clone, pulled to commit 4a80c6e (run r89), ran 55
steps in 68 minutes: 54 passed, ``eco-compare-timing`` stood open as in CI,
and none failed. The sign-off command gave SIGNOFF PASS for ``tce`` (28
passed, record 17 of 17) and for ``tce-eco1`` (29 passed, record 17 of 17)
with the figures of r85. ``make eco-proof`` was EQUIVALENT both ways (12 and
22 s) and its planted case NOT-EQUIVALENT both ways, the induction passed
and its planted case failed, the project's equivalence of the changed
database passed in 141 s, the XOR listed V1, M2, V2, M3, V3 and M4, and the
views of the change repeated the committed manifest a second time.

``signoff run --release`` in the working build at commit 3e83f66 (run r90)
passed for both configurations with nothing open and the lock compared:
SIGNOFF PASS for ``tce`` with 29 checks passed and for ``tce-eco1`` with 30.

What failed or went unchecked
-----------------------------

* Clock arrivals outside the touched leaves stay 0.304 ps from the null
  change at SS against 0.1 ps (``release14/clock-arrivals``), so ``make
  eco-compare-timing`` fails and stands open in CI
  (``ci/eco-compare-timing``).
* The flush gate's bound for the surviving mutant ``flush_req`` inverted in
  ``flush_start`` needs a counting model of the clock-gate cell in the
  sign-off's simulation, which would replace the library's model in every
  sign-off simulation; it was tried in a scratch copy (the mutant fails 4 of
  12 runs) and not adopted.
* The induction covers the register block alone; the other sources are
  checked byte for byte equal between the two variants.
* The change is not written into the base database net by net; the database
  is read back from the spliced DEF with release 1.2's layer values.
