Runs r59 to r75: release 1.3, revision 2 in metal
===================================================

Release 1.3 adds the ``REALM_FAULT`` register and reads revision 2 in the ID
register. It is made in metal on the release 1.2 database with the spare
cells of that release. ``make eco-base`` rebuilt the release 1.2 database
from the checkout, and its SHA-256 digest (ab5378f7...) equals the release
1.2 manifest's, so the change started from the database of the four copies.

The change
----------

``eco/change.txt`` writes the change as 73 spare gates and 7 spare flops.
``make eco-change`` mapped them onto 80 spare cells of 17 groups and moved
the data inputs of 8 read-data flops (``u_regs.core_rdata`` bits 0, 1 and 8
to 13) onto spare outputs. 136 nets changed: 80 new nets, the tie nets of the
used groups, the nets that now also feed a spare input, the nets that the
moved pins left and the clock leaves that the new flops joined. No cell was
added, removed, moved or resized. Each used spare, its group and its new
connections are listed in ``runs/r72_change.txt``, which the stage wrote.

==================  ==================================  =====================================
Spare flop          Register                            Clock leaf (drives registers only)
==================  ==================================  =====================================
spare_g01_01_dff_0  ``u_regs.realm_fault`` (FAULT)      as listed in ``runs/r72_change.txt``
spare_g02_01_dff_0  ``u_regs.fault_realm[0]``
spare_g03_01_dff_0  ``u_regs.fault_realm[1]``
spare_g02_02_dff_0  ``u_regs.fault_realm[2]``
spare_g03_02_dff_0  ``u_regs.fault_realm[3]``
spare_g02_03_dff_0  ``u_regs.fault_realm[4]``
spare_g03_03_dff_0  ``u_regs.fault_realm[5]``
==================  ==================================  =====================================

The changed nets were routed alone on M2 to M4 (r72): 70.0 um on M2, 1,860.9
um on M3 and 1,842.3 um on M4, with 564 V1, 804 V2 and 2,112 V3 vias, and no
violation in the router, on the changed nets or in the read-back of the
final DEF. Every other net, the components, the pins and the special nets of
the DEF are byte for byte those of release 1.2.

Hold and slew fixes were made in spare cells and by placement alone. The
disabled-verdict strobe crosses the 190 um from the lookup's last stage to
the register map through three spare buffers. Each REALM bit reaches the
read-data merge through a spare buffer, which with the register leaves of
the new flops (340 to 360 ps at SS) keeps hold into the gated read-data
register at +8.6 ps or more (r65 to r72; r61 to r63 missed hold by up to
5.1 ps into ``core_rdata[9]`` and ``[8]`` from flops on earlier leaves).
Loads were split over copies of the load enable (three) and of the FAULT
read term (two). Two slew misses of 1.3 and 4.4 ps remain.

Frozen figures and masks
------------------------

=========================================  ===================  ======================
Figure (run r73, ``[frozen]``)             Measured             Target
=========================================  ===================  ======================
cells added, removed, moved, resized       0, 0, 0, 0           0
nets rerouted                              136                  the changed nets (136)
base layers, pins, pin order, outline      unchanged            unchanged
layers V4 to Pad                           unchanged            unchanged
=========================================  ===================  ======================

The per-layer XOR of the GDS against release 1.2's (``make eco-xor``)
differs on 6 of 45 layers: V1, M2, V2, M3, V3 and M4. M1 is unchanged: the
new V1 vias land inside the cells' M1 pins. The change thus costs six masks.

Trials
------

The first mapping (r59) took the nearest spare of each kind gate by gate and
routed on M2 and M3. Setup at SS missed by 818 ps: the decode hopped between
groups 30 to 60 um apart, every hop through an x1 gate, and M2 and M3 alone
staircased the long nets (4,220 V2 vias). Routing on M4 too (r60) was refused
by the splice: 17 new shapes lay 24 nm from clock wires whose rule asks 48,
because a held clock net loses its rule as special wiring. The scratch
session now widens each held clock wire by its extra spacing, and counts only
the violations that touch a changed net, while the read-back of the final DEF
checks every net with its true shapes.

The later trials each moved one cause:

===  ===========================================================  ==========  ===========  ===========
Run  Change                                                       Setup SS    Hold FF      Slew pins
                                                                  (ps)        (ps)         over
===  ===========================================================  ==========  ===========  ===========
r59  nearest spare per gate, M2 and M3                            -818        +4.1         28
r60  M2 to M4                                                     refused by the splice
r61  weighted wire length, three buffered legs for the strobe     -290        -5.1         17
r62  balanced decode tree                                         -224        -3.4         7
r63  the register map's own execute and address terms            -129        -0.7         0
r64  decode from the registers, without the slow shared terms     -173        +0.4         7
r65  clock leaves that drive registers only (arrive 340 to        -173        +6.7         7
     360 ps at SS, not 236 ps), merges pinned beside the
     read-data register
r66  decode pinned beside the command registers                   -270        +6.5         4
r67  wire weights on the critical nets: stopped, the route went   not run
     to another folder after a variable was renamed
r68  REALM bits east beside the lookup's realm copies, merges     -166        +8.6         3
     local, annealing in the mapper
r69  copies of a signal charged 40 um per buffer level,           -227        +8.6         1
     weights 8 and 6
r70  sign-off of the r69 weights without that charge              -264        +8.6         0
r71  as r69, with the frozen list corrected                       -227        +8.6         1
r72  weights 4, copies charged by depth (the release layout)      -172.7      +8.6         2
===  ===========================================================  ==========  ===========  ===========

r70 was the first whole sign-off of the change. It failed ``frozen`` on all
six layers of the change because the configuration listed them as the ones
to freeze. The list now names the layers outside the change, V4 to Pad. M1
stays off it, because the check counts a new V1 via as an M1 change, and the
XOR above shows M1 unchanged.

The remaining miss is the read data register. Its bits 0, 1 and 8 to 13 had
about 100 ps at SS in release 1.2, and each now passes two more gates; the
address and state decode of REALM_FAULT adds five to seven gates before them.
The eight spare groups within 35 um of the register map hold 72 gates, and
the change needs 80 cells, so the decode hops 25 to 45 um between x1 gates,
at 60 to 140 ps a hop. r72's worst path (``u_regs.core_state[1]`` to
``u_regs.core_rdata[10]``) reaches the data pin at 1.152 ns against 0.979 ns
required. The REALM flops miss by up to 109 ps on the clear path from
``u_regs.command_addr[3]``. Sixteen endpoints miss, by 878 ps in all, and all
are on paths of the change.

Sign-off
--------

``make signoff-eco-record`` on the r72 layout (r73) gave SIGNOFF OPEN for
``tce-eco1``: 27 checks passed, and slack and electrical are open and listed
in ``signoff/pending``. The record check had no row before this run; the run
wrote the 15 figures of ``tce-eco1`` into ``runs/signoff.csv``.

::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst spare_g01_01_aoi21_0/B 0.3244 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.17267 ns (at least 0), u_regs.core_state[1]$_SDFFE_PP0P_/QN to
            u_regs.core_rdata[10]$_DFFE_PP_/D; 16 of 29477 endpoints miss, by 0.8781 ns in all
    SIGNOFF OPEN tce-eco1 (not signed off): 27 passed; open: slack, electrical

=====================================  =================  =================  ==================
Figure                                 Release 1.2 (r52)  Release 1.3 (r73)  Target
=====================================  =================  =================  ==================
setup SS, TT, FF (func)                +2.3, +102.8,      -172.7, +87.3,     >= 0
                                       +155.5 ps          +155.5 ps
worst setup path of each group, SS     clk +2.3, path     clk -172.7 (the
                                       +515.4, reg_clk    change), path
                                       +2298.1 ps         +513.5, reg_clk
                                                          +2297.9 ps
hold, worst (FF)                       +8.6 ps            +8.6 ps, the same  >= 0, within 1 ps
                                                          path
shift setup SS                         +7,264.4 ps        +7,265.0 ps        >= 0
registers behind a clock gate          13,203 of 13,853   13,203 of 13,860   at least 95%
                                                          (95.3%)
power, workload, TT                    36.72 mW           36.75 mW           no bound
IR drop                                0.62%              0.62%              at most 3%
mutants all, control                   28 of 30, 16 of    29 of 30, 18 of    85%, 70%
                                       20                 20
coverage, lines and branches           100%, 100%         100%, 100%         at least 90%
=====================================  =================  =================  ==================

A timing probe outside the repository (OpenSTA on the sign-off command's
own databases and parasitics of a slack run of ``tce`` and of r73) read the
release 1.2 worst setup path (``s_mrd_id[0]`` into the line-buffer gate of
the fill unit) at +2.34 ps in release 1.2, as the sign-off command does, and
at -0.82 ps in the changed layout: its input budget is set against the flop
nearest the mean clock arrival, and the new flops and the rerouted leaves
moved that reference. The sign-off run does not list it among its misses,
and the two readings were not reconciled. The worst path of the CDC group
moved from +515.4 to +513.5 ps, through the new load on
``command_wdata[0]``. The target of 1 ps is missed on both.

The same probe compared the clock arrival at every register at SS. Outside
the five touched leaves, 5,489 of 14,108 sinks moved by more than 0.1 ps and
455 by more than 0.5 ps, by 1.5 ps at most, all later; the 52 sinks of the
touched leaves moved by 1.6 to 11.8 ps. The unchanged leaves keep their
wiring byte for byte, which points to the capacitance of new wires beside
the tree in the extraction; the cause was not traced further. The target of
unchanged arrivals is missed.

The project's own steps on the r72 layout:

=============================  =========================================================
Step                           Result
=============================  =========================================================
make eco-base                  digest equal to release 1.2's
make eco-spares                13 passed; 80 spares listed, every input off its tie
                               net, 0 groups empty
make eco-equivalence-layout    EQUIVALENT against the variant RTL, in 29 s
make eco-equivalence-fault     a wrong connection planted in the read merge of bit 0:
                               not proved (INCONCLUSIVE after 811 s on a loaded
                               machine; NOT-EQUIVALENT in 201 s in r75)
make eco-proof                 EQUIVALENT both ways, with the reads of 0x000 and 0x060
                               masked
make eco-xor                   6 of 45 layers differ: V1, M2, V2, M3, V3, M4
make eco-scan-shift            16 chains, 13,843 flops, 0 mismatches
make eco-reset-x               PASS
make eco-views                 written from the changed database
make eco-check-views           85 passed
make eco-check-pins            1,292 pins equal to release 1.2's
make eco-faults                the splice and XOR refuse their bad inputs
=============================  =========================================================

CI
--

The CI script passed 32 of 32 steps in 24 minutes on a fresh clone of commit
22ce118 with an empty HOME (run r74). Its flow rebuilt the release 1.2
database with the SHA-256 digest ab5378f7..., so ``make eco-base`` let the
change go on, and the change gave the r72 DEF byte for byte.

::

    ci: signoff-eco-front     70 s  passed
    ci: eco-layout           45 s  passed
    ci: eco-spares            6 s  passed
    ci: eco-equivalence-layout     41 s  passed
    32 passed, 0 failed

Whole run from a clean checkout
-------------------------------

``make signoff`` on the CI clone, pulled to commit 2de1650 (run r75), passed
43 of 43 steps in 70 minutes. ``tce`` gave SIGNOFF PASS (28 passed, record
17 of 17), so the split of the sign-off configuration and the register-file
model's new counter leave release 1.2's sign-off as it was. ``tce-eco1`` gave
SIGNOFF OPEN with the figures of r73 (27 passed, record 17 of 17; slack and
electrical open). The changed database has the digest of r73 (0b5a857c...),
and the manifest of its views names commit 2de1650. ``make
eco-equivalence-fault`` ended NOT-EQUIVALENT there in 201 s; the same case
had ended undecided after 811 s while other runs loaded the machine.

::

    ci: signoff-full       1364 s  passed
    ci: eco-proof-fault     248 s  passed
    ci: signoff-eco        1373 s  passed
    ci: eco-equivalence-fault    201 s  passed
    ci: eco-check-pins        0 s  passed
    43 passed, 0 failed

What failed or went unchecked
-----------------------------

* Setup at SS misses by 172.7 ps on 16 endpoints, and two spare pins exceed
  the slew limit by 1.3 and 4.4 ps (``tce-eco1:slack``,
  ``tce-eco1:electrical``).
* The release 1.2 worst setup path reads 3.2 ps worse by the timing probe,
  and the CDC group's worst path 1.9 ps worse, above the 1 ps target; the
  sign-off command does not report the first as a miss.
* Clock arrivals outside the touched leaves moved by up to 1.5 ps (455
  sinks by more than 0.5 ps). The probe that measured this and the path
  above is not a committed check.
* The project's equivalence left a planted wrong connection undecided after
  13 to 15 minutes twice on a loaded machine, and disproved it in 201 s in
  r75; its time budget decides which.
* Seven new flops are outside the scan chains (spare flops have no scan), so
  17 of the 13,860 registers (0.12%) are outside the chains.
* The splice reports clock-rule margins of -18 nm on M3 for new shapes
  below M4, where release 1.2 itself has 193 such shapes.
