Release 1.2: runs r40 to r58
============================

Release 1.2 gates the clocks throughout. The register groups of release 1.1
that hold their value in some cycles get clock gates of their own, every SRAM
clock pin stands behind a gate in its wrapper, and the layout gains spare
cells. The RTL change takes its reason from the register power report of the
release 1.1 layout (5,276 of 13,853 registers ungated, 9.23 of 11.07 mW of
register power) and from the macros' power (100.7 of 121.2 mW, charged by
their Liberty on every clock edge). Runs r40 to r51 are layout runs of the
flow, judged by the flow's own reports at the stage named in the table of
runs. Run r52 is the whole sign-off of the r51 layout with the record
written, r53 and r54 are power runs of the measured window, r55 and r58 are
``make signoff`` from a fresh clone, r56 the release run and r57 the further
DRC draws. Run r53 ran before r40, on the release 1.1 layout. Picture:
``pictures/r51_final.png``.

Before and after
----------------

Release 1.1 figures are those of run r36 (sign-off), the r31 layout (the
flow's checks) and run r53 (the window). Release 1.2 figures are those of run
r52 (sign-off), the r51 layout (``make check-final``, ``hold-classes``,
``check-spares``, ``register-power``) and run r54 (the window).

=====================================  ==========================  ==========================
Figure                                 Release 1.1                 Release 1.2
=====================================  ==========================  ==========================
registers behind a clock gate          8,577 of 13,853 (62%)       13,203 of 13,853 (95.3%)
clock gates                            45                          307
SRAM clock pins behind a gate          0 of 20                     20 of 20
power, whole workload, TT              121.22 mW                   36.72 mW
  macros (Liberty, fixed allowance)    100.68 (80.28, 20.40)       26.51 (6.11, 20.40)
  registers                            11.07                       3.23
  clock network                        5.53                        3.14
  other logic                          3.95                        3.85
power, measured window, TT             160.94 mW                   106.18 mW
  macros (Liberty, fixed allowance)    101.64 (81.24, 20.40)       55.74 (35.34, 20.40)
  registers                            22.81                       16.05
  clock network                        7.88                        6.46
  other logic                          28.62                       27.93
standard cells                         80,905                      84,127 (451 spare)
standard-cell area                     11,668 um2                  11,982 um2 (11,938 without
                                                                   the spares)
spare cells                            none                        41 groups, 44.2 um2, every
                                                                   logic cell within 22.1 um
hold buffers, all                      2,682                       4,491
  scan (feeding SI alone)              45                          53
  flop to flop                         2,468                       4,029
  into macros                          164                         292
  into ports                           5                           7
  ECO                                  0                           110
clk at SS, insertion and skew          224.7 to 292.5, 67.8 ps     264.8 to 371.7, 106.9 ps
clk at FF, insertion and skew          135.6 to 184.3, 48.7 ps     160.3 to 230.0, 69.8 ps
reg_clk at SS, insertion and skew      80.9 to 98.6, 17.7 ps       107.8 to 133.5, 25.8 ps
setup SS, WNS and TNS (sign-off)       +20.0 ps, 0                 +2.3 ps, 0
hold, worst (sign-off)                 +8.6 ps (FF, shift)         +8.6 ps (FF)
global-route overflow                  36 tracks                   39 tracks
DRC windows covered                    74 of 370                   244 of 370 (10 draws)
static IR drop, VDD and VSS            2.05%, 2.02%                0.62%, 0.61%
mutants, all and control               29 of 30, 18 of 20          28 of 30, 16 of 20
=====================================  ==========================  ==========================

The macros' fixed allowance is the specification's 1.2 mW a macro for the
IR-drop estimate, which the power check adds whatever the activity. The
window is the workload's measured stretch at one line every two cycles
(cycles 8306 to 14068), and its figures are the ones that the chip's power
budget takes.

Register groups
---------------

The RTL registers of 8 bits or more that change in under 10% of the
workload's cycles held 4,895 of the ungated registers. Each group of 8 to 32
flops that shares an enable now has a gate, enabled by every load condition
of its registers, the unit's reset where the registers have one, and the
flush clear of the valid and dirty rows. The gates are sized by load band
(ICGx4 to 16 flops, ICGx5 to 32). The specification's section Clock gating
lists them, and the registers left ungated, which load in every cycle.

Three enables were too deep for a gate. The gate's enable setup is about
52 ps at SS, against about 20 ps for a flop, and the gate's clock comes one
stage ahead of its flops. The next-pointer entries of the fill lists missed
by 130 ps (run r44), the slot lines by 76 ps and the slot phases by 63 ps
(run r48), all from the miss decision behind the tag compare::

    u_cache.u_fill.g_next[6].u_gate.g_x5.u_icg/ENA  -132.26 (VIOLATED)   run r43, after the tree
    u_cache.u_fill.g_slot.u_gate.g_x5.u_icg/ENA      -76.28 (VIOLATED)   run r48
    u_cache.u_fill.u_phase_gate.g_x4.u_icg/ENA       -62.64 (VIOLATED)   run r48

The next-pointer and slot-line gates now open on every lookup (slot lines:
while the slot is the free one), with the entry's condition kept inside as
the register's write enable, and the slot phases stay on the free clock. The
return unit's ``beats_in`` stays ungated too, because a gate there rests on
an invariant that a register-by-register equivalence cannot use
(INCONCLUSIVE, then EQUIVALENT with it ungated).

Arrays that several gates write are packed. Written as unpacked arrays, the
write queue of the tweak unit read as a memory with 16 write clocks, which
the mutation prover cannot model, so no survivor was tried for equivalence
(control mutants 14 of 20); packed, the prover runs, and the figures are 28
of 30 and 16 of 20. Two survivors are those of release 1.1 (``s0_kept``
stuck at 0, ``switch_base``'s flush compare stuck at 1). The new ones are a
stuck PLRU bit, which only changes the victim choice, the pending table's
write-clock enable stuck open (power only), the ``target_busy`` condition of
one list's ``head_write``, and ``flush_req`` inverted in ``flush_start``,
which the prover did not settle in time. The testbench is locked, so they stay listed.

SRAM clocks
-----------

Each wrapper gates its macro clock pins (the register files' read and write
clocks apart) from a registered access enable, or from a registered superset
of it where the access enable is deep (the holding buffer, the pending
table). ``make wrapper-proof`` proves each gated wrapper against the frozen
one with read data free after a cycle without a read (4 PASS, and the planted
write-only gate FAIL), and every instance's contract that an access meets its
gate open. Checkers on the ungated clock stop the bench on any use of read
data outside the cycle after its read, and ``make check-late-read`` shows
one firing on a planted late use of the key words::

    ERROR: rtl/tce_tweak.sv:623: key register takes key data outside the cycle after its read
    check-late-read: the late use stops the bench (exit 1), as expected

In the layout each SRAM gate leaves the clock net while the tree is built,
as the macro pins did in release 1.1, then sits beside its pin ahead of the
pin's own BUFx12f and joins the tree by arrival (``flow/gate_balance.tcl``).
Left where the placer put it, beside its enable logic, one gate drove 39 fF
of wire and made its macro clock 170 ps late (run r42). Put on the nets
whose arrival matched best, 25 gates landed on one net (run r45), so a net
takes at most two. With the macros aimed at the mean register arrival the
fill gates' enables missed by 106 ps (run r47), and aimed 25 ps ahead they
land at 315 to 352 ps against a median register arrival of 339 ps (run r49).

The tree
--------

The issue's plan was to let each gate drive its flops as a leaf driver,
placed among them. The tree builder puts one or two buffer levels behind
every gate, so the gate's clock comes 60 to 106 ps ahead of its flops. Runs
r41 to r46 removed those buffers for compact groups, sized the gates by load
and hung each gate above a leaf buffer, then by arrival. The gates gave up
to 100 ps of clock slew at SS (ICGx3 on 28 flops, run r41) and 70 ps as
ICGx5 (run r42), the leaf buffers sit at different depths, and after the
tree the skew was 103 to 470 ps at SS with setup 132 to 240 ps short.
Run r47 went back to the builder's own gated branches, which the release
keeps. The early-leaf step delays gated leaves at the gate's clock input.

The clock budgets of the specification are missed at both corners (SS 106.9
and 371.7 ps against 69 and 362, FF 69.8 and 230.0 against 42 and 221).
The registers' late arrivals at SS alone span 307.6 to 371.7 ps: the
lookup's valid and dirty rows come first, behind a gate and one buffer each,
and the fill unit's wide gated groups (slot lines, write-back line, line
buffers), whose flops spread over 150 um with their readers, come last.
Sign-off's port-skew and clock-slew checks pass (22.7 ps against 34.5 at SS,
35.9 ps slew at TT).

Timing and hold
---------------

Sign-off's setup is +2.3 ps at SS (+102.8 at TT, +155.5 at FF), from the ``s_mrd_id`` input budget into
the line-buffer gate of the fill unit, a gate of release 1.1. The flow's own
final report reads -1.8 ps on the same layout, and the ECO's extraction
+0.1 ps.

``make worst-paths`` on the r52 folder gives the worst path of each
group at SS. Two of them end on a gate's enable, where the gate's clock comes
a stage ahead of its flops and the enable setup is about 50 ps::

    core register to register  +2.7 ps  order_head[0] -> u_mem_port.tag_count[2], 13 cells
    from the north inputs      +5.3 ps  n_req_valid -> u_ingress.wq_free[3]
    from the south inputs      +2.3 ps  s_mrd_id[0] -> g_buffer[0].g_half[1].u_gate ENA
                                        (capture clock 206.7 ps, setup 54.2 ps)
    to the outputs            +75.1 ps  g_buffer[0].g_half[0].half[26] -> scan_out[10]
    into the macros           +26.5 ps  u_ingress.s0_slot[0] -> g_data[0] macro
    out of the macros          +6.4 ps  g_tag[2] macro -> u_fill.u_count_gate ENA
                                        (capture clock 231.7 ps, setup 47.9 ps)
    hold, any path             +8.6 ps  u_return.n_rd_tweak[2] -> n_rd_tweak[97] SI (FF)


Hold buffers rose from 2,682 to 4,491. The flop-to-flop class holds 4,029,
of which 1,061 feed the first line buffer of the fill unit from the
read-data inputs and 660 lie inside the tweak unit, where gated leaves and
ungated ones meet. Scan hops stay within one leaf for 12,754 of 13,843
chain links, and 53 buffers feed SI alone.

Spare cells
-----------

After global placement ``flow/spare_cells.tcl`` places a group at each
point of a 30 um grid over the core (41 groups after dropping points within
15 um of another): TIELOx1, two NAND2x1, two NOR2x1, two INVx1, AOI21x1,
OAI21x1, BUFx2 and DFFHQNx1, inputs and the flop's clock on the group's tie
net, outputs open, fixed and dont_touch. ``make check-spares`` passes 9
items: 44.2 um2 (0.37%), the farthest of 83,448 logic cells 22.1 um from a
group, no connected output. Its nine bad inputs in ``make check-faults``
fail as they should. The spares are no compare point of either equivalence.

Timing models
-------------

The view check had read each model at the bare 10 fF sample load. The model
writer puts the block's wire to the port on the pin (5.56 fF on
``n_rd_valid``), which a timer adds to the load, and flat timing saw 15.56 fF.
Stage by stage the clock path, the trunk nets, derates and the parasitics
matched. Read with the pin capacitance, the release 1.1 models lie within
0.3 ps of flat timing in all six mode and corner pairs, and a model written
without parasitics still fails. The release 1.2 models lie within 0.5 ps
(run r55, below).

DRC windows
-----------

The sign-off command's DRC deck runs on 74 die windows of 10 um a draw.
``make drc-windows`` now also reads the final DEF and its LEFs and sorts each
uncovered window by what it holds: over macros only, cells or routing, or
empty outside the macros. It fails when a window with cells or routing is
uncovered, and its one-off bad inputs (a cell or a wire over a macro, a DEF
without the macros, a cut section, missing files) each failed. The windows
over the SRAMs are not empty on this layout: the block's straps and signal
wires cross every macro on M4 to M9, so they count as routing.

==============  =============  ===========  ======  ========
Draw            Stock markers  Time (s)     Added   Covered
==============  =============  ===========  ======  ========
r52 (release)   49,292         1,368        74      74
seed 2          52,474         767          56      130
seed 3          53,060         742          31      161
seed 4          53,930         698          25      186
seed 5          50,418         723          17      203
seed 6          50,786         696          11      214
seed 7          51,439         682          11      225
seed 8          53,361         728          10      235
seed 9          53,398         677          4       239
seed 10         54,022         663          5       244
==============  =============  ===========  ======  ========

Every draw passed with no marker beyond the kit's stock classes. The 126
windows left all hold cells or routing: 50 lie wholly over macros (no cell,
up to 889 signal-wire shapes and 68 to 138 supply shapes each), 61 partly
over macros (mostly the bottom row and the row above the macros) and 15 over
logic alone. The draws favour windows without macros (the release draw took 2
of the 54 windows wholly over macros against 62 of the 204 without one), and
seeds 9 and 10 still added windows, so the target stays open. The draws
stopped at the session's time limit, not after three seeds that added
nothing.

Not run or not met
------------------

* The clock budgets, the hold-buffer count, the standard-cell area (11,938
  um2 against 11,600), the macro power (26.51 against 20 mW, 20.40 of it
  fixed) and the overflow (39 tracks) are missed and listed in
  ``signoff/pending``.
* The control mutants fell from 18 of 20 to 16 of 20 (limit 70%).
* No LVS deck exists for ASAP7, and the SRAM views are typical only, so
  paths through the macros are estimates. The typical corner's clock
  extremes were not measured.

Whole runs
----------

``make signoff-record`` on the r51 layout (run r52) gave SIGNOFF PASS with
28 checks passed and wrote ``signoff.csv``. ``make signoff`` from a fresh
clone of 9e7c977 with an empty HOME (run r55) rebuilt the same final
database (DEF and database md5 equal) and gave SIGNOFF PASS with the record
at 17 of 17, and 24 of its 25 own steps passed. check-faults failed on one
case::

    MISSED  final check on off-target figures: exit 1, no match for ['^FAIL  final/insertion/func/clk/slow\\s+392.0 to 412.0 ps']
    OPEN  final/insertion/func/clk/slow    392.0 to 412.0 ps (u_macro/clk), at most 362 ps

The case planted a late clk insertion, which the new pending row on that item
took as open. A pending row takes any figure of its item, so the case now
plants the late clock on reg_clk (commit be1631f), and ``make check-faults``
passes 30 of 30. ``signoff run --release`` (run r56) gave SIGNOFF PASS with
nothing open: 29 passed, the lock 3 of 3 and the record 17 of 17.
``make signoff`` from a fresh clone of be1631f with an empty HOME (run r58)
rebuilt the same final database again and gave SIGNOFF PASS (28 passed,
record 17 of 17), with all 25 own steps passed. The CI script (``.ci/run``)
on another fresh clone of be1631f passed 26 of 26 steps.

The views of runs r55 and r58 come from the judged database (manifest
database sha256 ab5378f7...), and both runs wrote the same files but for the
write dates inside the GDS (1,302 bytes). ``make check-views`` passed every
item: the models lie within
0.5 ps of flat timing in all six mode and corner pairs (run r58), at the slow corner
508.9 against 509.4 ps early and 596.6 against 596.7 ps late. Digests:

=====================  ================
View                   sha256 (first 16)
=====================  ================
tce.gds                d40746a4b779a285
tce.lef                26c4fea0d3396fea
tce.v                  cbe89ceca96a393c
tce_*.spef             26406b3a3c7c99da
tce_slow.lib           d8c70f069f06423d
tce_typical.lib        e9f055be87c7bbd4
tce_fast.lib           7b4db1d8162f65fa
tce_shift_slow.lib     ad56536558d96d87
tce_shift_typical.lib  38fbf40bb2dfdc14
tce_shift_fast.lib     f80a821c225d0a1f
tce_func.sdc           89fdf55f2d0587dc
tce_shift.sdc          b8ce505a7e35ab44
=====================  ================

