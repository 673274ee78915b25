Integration notes
=================

The chip places four copies of ``tce``, one beside each memory controller.
Every copy is the same hard block with one layout and one set of views. The
present layout is that of release 1.2, run r51, built by the flow of commit
4ce358c from the RTL of commit c9f00f9 and recorded at commit 9e7c977 by
sign-off run r52. A figure marked with a run, such as "run r52", is taken
from the records of that run. Run r54 is the sign-off power check on the r51
layout over the measured window of the workload. A figure marked "r51
layout" was measured on the built files of that layout with the project's
constraints and scripts. Figures of release 1.1 (the r31 layout and sign-off
run r36) are kept only for comparison and are marked as such. The ports and
the behaviour seen at them are specified in the Tulear-TCE interface, and
the construction of the block in the Tulear-TCE specification.

Outline and pins
----------------

The die is 363.852 x 92.610 um (33,696 um2). The core lies 1.08 um inside
every edge. The abstract obstructs M1 to M9 over the whole outline, so chip
wiring cannot cross a copy on any layer below Pad, and it reaches the block
only at the pins.

Signal pins sit on three edges, grouped by their neighbour. Every pin is
0.024 um wide and reaches 0.084 um into the block. Pin centres lie on the M4
and M5 tracks, 0.012 um off a 0.048 um grid from the block origin.

=====  =====  ======  =======================  ========================================
Edge   Layer  Pins    Span (um, r106 layout)   Ports, west to east or bottom to top
=====  =====  ======  =======================  ========================================
north  M5     607     x 21.900 to 329.580      ``n_req_*``, ``n_wv_*``, ``clk`` at
                                               x 183.468 and ``rst_n`` at x 185.484,
                                               ``n_wt_*``, ``n_rd_*``
south  M5     568     x 50.316 to 355.404      ``s_mreq_*``, ``s_mwd_*``, ``s_mrd_*``
west   M4     115     y 32.172 to 89.676       ``reg_*`` (with ``reg_clk`` and
                                               ``reg_rst_n``), then ``scan_*`` and
                                               ``test_mode``
east   none
=====  =====  ======  =======================  ========================================

The flow places the pins within the stretch of their group in every run.
Every layout keeps the edges, layers and order of groups of release 1.0, but
the pins within a group move: 1,189 of the 1,290 signal pins of the r106
layout (release 1.6) lie elsewhere than in release 1.5, by up to 106.4 um. A
chip wired to the abstract of release 1.5 must therefore be wired again to
that of release 1.6.

Orientation
-----------

The pins are grouped by edge, with the interconnect to the north and the
memory controller to the south. A copy may therefore be mirrored about its
vertical axis but never flipped about its horizontal one.

===========  =======  ===============================================================
Orientation  Allowed  Effect
===========  =======  ===============================================================
R0           yes      as built
MY           yes      north and south pins keep their edges in mirrored order, and the
                      west pins (register port, scan, ``test_mode``) move to the east
                      edge
MX, R180     no       the north pins would face the memory controller
R90, R270    no       the rows and the preferred directions of the layers turn
===========  =======  ===============================================================

Timing does not depend on the orientation. The abstract states no
``SYMMETRY``, and a placer that honours it keeps the copies in R0. An MY copy
is placed with its orientation given explicitly, or with ``SYMMETRY Y`` in the
chip's copy of the abstract.

Placement grid
--------------

The grid below assumes that the chip's tracks are made with the platform's
track settings from the chip's die origin, so that they have the same offsets
as the block's. A copy must keep its pins on those tracks and its rows, sites
and supply straps on the chip's grid.

=======================  ==============  ===================================
Grid                     Pitch (um)      Position in the block (um)
=======================  ==============  ===================================
placement site           0.054           core from x 1.08
rows                     0.27            first row at y 1.08, orientation
                                         N, then alternating, with a
                                         period of 0.54
M5 tracks (x)            0.048           first at 0.012
M4 tracks (y)            0.048           first at 0.012
M8 and M9 supply straps  10.8            VSS centred at 3.78, VDD at 6.38
=======================  ==============  ===================================

For an R0 copy the pins stay on track when the origin is a multiple of 0.048
um in both axes. With the site and the row pair the smallest steps become
0.432 um in x and 2.16 um in y. The strap pitch of 10.8 um is 25 and 5 times
these. An R0 copy is therefore placed with its origin at multiples of 10.8 um
in x and y.

An MY copy placed at (X, Y) takes a block point at x to X + 363.852 - x.
The width is 7,580.25 track pitches of M5, so the mirror moves the pins off
the chip's tracks unless X is 0.012 um more than a multiple of 0.048 um.
Together with the sites this gives X = 0.108 + 0.432 i. An MY copy is
therefore placed at X = 10.8 i + 0.108 um and Y = 10.8 j um.

================  ===================  ===========  ========================
Copy              Origin (um)          M9 VSS at    M9 VDD at
                                       (mod 10.8)   (mod 10.8)
================  ===================  ===========  ========================
R0                10.8 i, 10.8 j       3.78         6.38
MY                10.8 i + 0.108,      3.78         1.18
                  10.8 j
================  ===================  ===========  ========================

The mirror keeps the M8 straps where they were and the M9 VSS straps on one
phase, but it puts each M9 VDD strap on the other side of its VSS strap. A
chip M9 mesh that continues the block's straps can thus serve only one
orientation. The chip's grid therefore lands on the block from Pad, whose
straps run horizontally across all M9 straps of a copy in either
orientation.

Supply
------

The M8 and M9 mesh of the block is its supply pins. The grid below it
(rails on M1 and M2, straps on M5, M6 and M7) is given in the Tulear-TCE
specification, section Power grid and clock.

=====  ==========  ==========  ==========  ========================  ========================  ====================
Layer  Direction   Width (um)  Pitch (um)  VSS centres (um)          VDD centres (um)          Extent (um)
=====  ==========  ==========  ==========  ========================  ========================  ====================
M9     vertical    1.6         10.8        x = 3.78 + 10.8 k,        x = 6.38 + 10.8 k,        y 1.071 to 91.539
                                           34 straps to 360.18       33 straps to 351.98
M8     horizontal  1.6         10.8        y = 3.78 + 10.8 k,        y = 6.38 + 10.8 k,        x 1.080 to 362.772
                                           9 straps to 90.18         8 straps to 81.98
=====  ==========  ==========  ==========  ========================  ========================  ====================

The VSS and VDD straps of a pair are 1.0 um apart. The drop inside the block
was computed with each M9 pin shape held at the ideal supply. The chip's
grid must therefore reach all M9 straps of both nets. The chip's drop from the
bumps to the M9 straps adds to the block's, and must fit in what remains of
the chip's total budget. The abstract has not been tried in a chip-level grid
or route.

The power corner is the typical one (TT, 0.70 V, 25 °C), because the SRAMs
have views at that corner only. The power is that of the functional mode at
690 ps on the testbench's workload run, averaged over the whole run. The
measured window is the part of that run in which the workload sustains one
line every two cycles (5,730.8 to 9,706.6 ns).

====================================  ===============================  ========================
Figure                                Value                            Source
====================================  ===============================  ========================
power of one copy, whole run          36.72 mW                         run r52
of which the 17 SRAMs                 26.51 mW                         run r52
supply current of one copy            52.5 mA (36.72 mW at 0.70 V)     run r52
supply current of four copies         210 mA                           run r52
even share per M9 strap               1.6 mA (VDD), 1.5 mA (VSS)       run r52
static drop inside the block          0.62% (4.33 mV) on VDD,          run r52, limit 3%
                                      0.61% (4.25 mV) on VSS
power of one copy, measured window    106.2 mW                         run r54
of which the 17 SRAMs                 55.7 mW                          run r54
supply current in the window          151.7 mA a copy, 607 mA for      run r54
                                      four copies
====================================  ===============================  ========================

The power counts each SRAM at its Liberty power plus 1.2 mW, which holds
20.4 mW of margin for the memories. The worst drop lies at the address-tag
macros. Every SRAM clock is gated in release 1.2, so a memory's clock pin
toggles only in the cycles that its gate enables. The block therefore takes
2.9 times its whole-run average in the measured window, against 1.3 times in
release 1.1, and the chip's grid must be sized for the window figures. The
static drop was computed at the whole-run power only, and the drop at the
window's power has not been computed.

For comparison, release 1.1 took 121.2 mW over the whole run (run r36) and
160.9 mW in the measured window (run r53), with its SRAM clocks running
free, and dropped 2.05% on VDD (run r36).

Clocks
------

===========  ==========  ======  =============  =========================================
Clock        Mode        Period  Uncertainty    Source and relation
                                 (setup, hold)
===========  ==========  ======  =============  =========================================
``clk``      functional  690 ps  20 ps, 8 ps    core clock, north edge
``reg_clk``  functional  5 ns    20 ps, 8 ps    register port, west edge, asynchronous
                                                to ``clk``
``clk``      shift       10 ns   20 ps, 8 ps    clocks the register port too, through
                                                the test clock mux
===========  ==========  ======  =============  =========================================

The chip must meet the port budgets below. Each is the delay outside the
block, counted from the mean clock arrival at the block's registers. The
block was closed with a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF
on each output.

=============================================  ===========  ===========  ===========
Ports                                          Clock        Outside      Outside
                                                            delay, at    delay, at
                                                            most         least
=============================================  ===========  ===========  ===========
``n_*``                                        ``clk``      280 ps       0
``s_*``                                        ``clk``      310 ps       0
``reg_*`` but ``reg_clk`` and ``reg_rst_n``    ``reg_clk``  2.25 ns      0
                                               (``clk`` in
                                               shift)
``scan_in``, ``scan_out``                      ``clk``      280 ps       0
``scan_en``, in shift only                     ``clk``      280 ps       0
``rst_n``, in shift only                       ``clk``      280 ps       0
``reg_rst_n``, in shift only                   ``clk``      2.25 ns      0
=============================================  ===========  ===========  ===========

The registers at the ports of ``clk`` arrive within 25.8 ps of the mean at the
slow corner, against the sign-off limit of 34.5 ps (run r107). The worst setup
path from an input runs from ``s_mreq_ready`` into the request address
registers of the memory port and has 9.6 ps of slack at SS (run r107), so
``s_mreq_ready`` fails inside the block if it exceeds its budget by more than
that.

The chip's tree balances the clock at the neighbouring flops against the mean
register arrival of each copy, given below with the range over all clock
pins of registers, clock gates and macros. Derates are included. The latest
``clk`` sinks are a lookup address flop, ``u_cache.u_lookup.s1_addr[31]``, at
SS and the clock pin of an address-tag macro at FF.

=================  ======  =====================  ===================  ========================
Clock, mode        Corner  Earliest sink (ps)     Latest sink (ps)     Mean register arrival
                                                                       (ps)
=================  ======  =====================  ===================  ========================
``clk``, func      SS      239.1                  348.0                277.2
``clk``, func      TT      not measured           not measured         212.0
``clk``, func      FF      149.1                  212.6                175.9
``reg_clk``, func  SS      77.6                   103.5                88.6
``reg_clk``, func  TT      not measured           not measured         65.5
``reg_clk``, func  FF      46.6                   58.9                 52.8
``clk``, shift     SS      239.1                  348.0                277.2
``clk``, shift     TT      not measured           not measured         212.0
``clk``, shift     FF      149.1                  212.6                175.8
=================  ======  =====================  ===================  ========================

The earliest and latest sinks are those that ``make final-figures`` reports on
the r106 layout, and the mean register arrivals are the sign-off command's
figures of run r107. The typical corner's extremes were not measured. At SS the
mean arrival of ``clk`` is 39.3 ps earlier than in release 1.2 (316.5 ps, run
r52), and that of ``reg_clk`` 32.0 ps earlier (120.6 ps), so a chip tree
balanced to release 1.2 must be balanced again. The timing models carry the
same trees as clock-tree-path arcs on ``clk`` and ``reg_clk``. The insertion
delay and skew of each tree are bounded in the Tulear-TCE specification,
section Clock budgets. Release 1.6 meets both insertion bounds of ``clk`` and
exceeds its skew bound at the slow and the fast corner.

Clock gating
~~~~~~~~~~~~

The clocks are gated inside the block. The r106 layout holds 308 clock
gates, and 13,267 of its 13,934 registers (95.2%) stand behind one. Each of the 20 SRAM clock pins stands behind a gate in its
wrapper, with a ``BUFx12f_ASAP7_75t_L`` of its own between the gate and the
pin. The macro clocks therefore carry the delay of a gate as well as that of
the tree. The layout hangs each SRAM gate on the tree net that brings its
macro pin nearest to 25 ps ahead of the mean register arrival at SS.

The gates and their enables lie wholly inside the block, and their
clock-gating checks are timed and closed there with the rest of the block
(run r52). The chip needs no clock-gating constraint of its own and sees the
gates only through the port budgets and the clock-tree arcs of the models.
Every gate opens while ``scan_en`` is high, so every gated flop shifts, and
while its domain is in reset, which is one more reason that both clocks must
run while the resets are low. The gated groups, their enables and the SRAM
gates are given in the Tulear-TCE specification, sections Clock gating and
SRAM clocks.

Resets
------

Each reset is asserted asynchronously and released inside the block by a
two-stage synchronizer on its own clock, so both clocks must run while the
resets are low.

=============  ===========  =====================  =========================================
Reset          Domain       Low for at least       Asserted
=============  ===========  =====================  =========================================
``rst_n``      ``clk``      12 ``clk`` cycles      together with the resets of the
                                                   interconnect port and the memory
                                                   controller that face the copy
``reg_rst_n``  ``reg_clk``  4 ``reg_clk`` cycles   with ``rst_n``, or alone
=============  ===========  =====================  =========================================

At power-up both resets are asserted with both clocks running and may be
released in either order. A register access that arrives during a core reset
waits until the core has left reset. A register-port reset alone leaves the
core running with its configuration. The outputs during and after a reset,
and what software must write again after a core reset, are given in the
Tulear-TCE interface, section Resets.

In test mode both synchronizers are bypassed, so each reset reaches the d
logic of every register and the enable of every clock gate as a data input of
``clk``. The tester drives both like its other inputs, within the budgets of
section Clocks, and the block holds them for hold from 0 ps after the mean
clock arrival.

Registers
---------

The register map, the four-phase access on ``reg_clk`` and the commits of a
key or a carve-out base are given in the Tulear-TCE interface, section
Register port. Every register lies in the core domain and is cleared by
``rst_n``.

Test
----

In functional operation ``test_mode`` and ``scan_en`` must be held at 0, and
``scan_out`` is undefined. With ``test_mode`` at 1 the whole block runs on
``clk``, so no chain changes clock and no lock-up latch is needed.

=====================  ===================================================================
Item                   Value
=====================  ===================================================================
chains                 16, chain i from ``scan_in[i]`` to ``scan_out[i]``, on the west edge
length                 865 flops, 866 in chains 2, 7 and 13, 13,843 in all (r51 layout)
order                  stitched after the clock tree, leaf buffer by leaf buffer in the
                       tree's order, and cut into equal lengths. Chain 0 begins on a
                       core-clock flop ahead of 79 register-port flops (r51 layout).
shift clock            ``clk`` at 10 ns (100 MHz), ``test_mode`` at 1
shift enable           ``scan_en``, high to shift, which also opens every clock gate
polarity               each flop shifts from the inverted output of the one before it, and
                       the data inverts at each stage
outside the chains     the ten flops of the five synchronizers and the 41 spare flops; in
                       revision 2 seven of the spare flops hold REALM_FAULT, so 17 of its
                       13,860 registers (0.12%) are outside the chains
=====================  ===================================================================

The order of the flops in each chain is held in the netlist only. No scan
description file is handed off.

Spare cells
-----------

The layout holds 41 groups of spare cells for metal-only changes. They are
created right after global placement, on a grid of 13 columns and 4 rows
laid evenly over the core, with a pitch of 27.82 um in x and 22.61 um in y.
Each group is placed on the legal stretch of a row nearest its grid point,
outside the macros and their halos, the pin escapes, the blockage under the
macro row and the tap cells. Grid points that fall on a macro thus move into
the channel beside it or onto the rows above it. A point whose group would
land within half the nominal pitch (15 um) of a group already placed gets
none, which leaves out 11 of the 52 points. The step fails when any point of
a row lies more than 23 um from a group centre, so each logic cell has a
group within 25 um.

A group lies in one row with its cells abutted, 4.0 um wide. It is named
``spare_gCC_RR`` after the column and row of its grid point, counted from
the south-west corner, and its cells carry that name as a prefix.

====================  =========================  =====  ===========================
Cell                  Master                     Count  Instance
====================  =========================  =====  ===========================
tie low               ``TIELOx1_ASAP7_75t_L``    1      ``spare_gCC_RR_tielo``
2-input NAND          ``NAND2x1_ASAP7_75t_L``    2      ``spare_gCC_RR_nand2_0``, 1
2-input NOR           ``NOR2x1_ASAP7_75t_L``     2      ``spare_gCC_RR_nor2_0``, 1
inverter              ``INVx1_ASAP7_75t_L``      2      ``spare_gCC_RR_inv_0``, 1
AND-OR-invert         ``AOI21x1_ASAP7_75t_L``    1      ``spare_gCC_RR_aoi21_0``
OR-AND-invert         ``OAI21x1_ASAP7_75t_L``    1      ``spare_gCC_RR_oai21_0``
buffer                ``BUFx2_ASAP7_75t_L``      1      ``spare_gCC_RR_buf_0``
flip-flop, no scan    ``DFFHQNx1_ASAP7_75t_L``   1      ``spare_gCC_RR_dff_0``
====================  =========================  =====  ===========================

A group takes 1.08 um2, and the 41 groups hold 451 cells and 44.2 um2, which
is 0.37% of the standard-cell area of 11,982.3 um2 (r51 layout). The logic
cell farthest from a group centre lies 22.1 um from it (r51 layout). No
master of a group is on the don't-use list.

Every input of a group, the flop's ``D`` and ``CLK`` included, is on the
group's tie net ``spare_gCC_RR_low``, driven by its ``TIELOx1``. The outputs
have no net. The cells are fixed and marked dont_touch, as are the tie nets,
so the repairs, the clock-tree builder, the ECO stage and the fill stage leave
them as placed. No clock reaches a spare flop, because its ``CLK`` is on the
tie net. The spare flops have no scan input and are outside the scan swap
and the chains.

The project's equivalence run removes the spare cells and their tie nets
from the netlist that it compares. The sign-off's own equivalence and RTL
checks read the final netlist with the spare cells in it. Their compare
points are the outputs, registers and macro inputs of the synthesized
netlist, so the spare cells, which reach none of them, are not compared.

``make check-spares`` reads the final DEF with the placed DEF beside it and
writes the groups, their centres and each cell's master and place to
``build/so/spare_cells.txt``. It fails on a spare output with a net that
reaches another pin, a spare input that is not on the net of a tie cell, a
group of the placed layout that is missing or holds no gate or flop, a
spare cell that is not fixed or whose master is on the don't-use list or is
not a NAND, NOR, inverter, AOI, OAI, multiplexer, buffer or plain flip-flop,
a logic cell farther than 25 um from every group centre, spare cells above
1% of the standard-cell area, and a DEF that it cannot read.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spare cells alters signal wiring and vias on V1 to M4
only. The cells' own layers, M1, every layer from V4 up, the supply grid, the
clock trunk, the pins and every placement stay as built. Revision 2 (releases
1.3 and 1.4) was made this way on the release 1.2 layout, and its stage is the
pattern for later changes. Its make files now lie in ``eco/make`` and run at
commit 59977eb; releases 1.5 and 1.6 build revision 2 from the RTL on a
layout of their own, whose spare cells are placed as before:

1. ``make eco-base`` rebuilds the release 1.2 database and stops unless its
   SHA-256 digest equals the one in ``eco/base.sha256``.
2. The change is written as a small gate netlist in spare kinds
   (``eco/change.txt``). Its inputs name pins of the design, and a reference
   may take the nearest buffer or inverter copy of a signal. ``make
   eco-change`` maps each gate onto a free spare cell, nearest its
   neighbours, and writes the edits: spare inputs move from the tie net to
   the new nets, the loads of changed nets move to spare outputs, and each
   new flop takes its ``CLK`` from the nearest leaf net of ``clk`` that
   drives only registers. Used spares keep their names. The stage writes
   the list of used spares, the register that each spare flop holds, and
   the list of changed nets, whose wires it removes.
3. ``make eco-layout`` routes the changed nets alone, in a session read from
   the DEF in which every other net is held as special wiring, on M2 to M4.
   The held clock wires are widened there by their extra spacing, so that
   new wires keep the tree's spacing rule from them, and on M3 and M4 every
   held clock wire and every wire of release 1.2's worst paths
   (``eco/base_path_nets.txt``) is widened by a track, so that no new wire
   runs beside them. The new wiring is spliced into the DEF, which is
   streamed to GDS without header dates, and the database and netlist of the
   change are read back from that DEF with the layer values of the release
   1.2 database, so that unchanged nets extract as in release 1.2.
4. ``make eco-spares``, ``make eco-equivalence-layout``, ``make eco-xor``
   and the sign-off of ``signoff/tce-eco1.toml`` then judge the change. The
   configuration's ``[frozen]`` table holds the base layers, the pins and
   their order, the outline and every layer outside V1 to M4 to release 1.2.

A gate of the change may take a spare of another kind with its inputs joined
(an AOI21 with A1 = A2 as a NOR2, an OAI21 with A1 = A2 as a NAND2, a NAND2
or NOR2 with both inputs joined as an inverter), and every group keeps at
least one free gate or flop for a later change. A tap on a design net counts
four times its wire in the mapping, so that no release 1.2 net gains a long
stub.

``make eco-null`` runs the release 1.2 DEF through the same splice and
read-back with nothing changed, and ``make eco-compare-timing`` compares the
changed database with it at every corner and in both modes: the clock
arrival at every sink, release 1.2's own worst setup and hold path of each
path group by its start and end points (``eco/base_paths.txt``), and every
path through a cell of the change against zero. A port's budget counts from
the register nearest the mean clock arrival, which new clock sinks can move,
so port paths are judged with the null change's register held and the raw
step is printed beside it. ``make eco-new-paths`` times the change's paths
in the parasitics of a sign-off run.

Release 1.3 made revision 2 with 80 spare cells of 17 groups and missed
setup at SS by 172.7 ps (Tulear-TCE overview, section Release 1.3). Release
1.4 makes it with 89 spare cells of 15 groups, three of the flops holding the
command compared at the latch edge, and passes sign-off (run r85). Its GDS
differs from release 1.2 on V1, M2, V2, M3, V3 and M4 only (``make eco-xor``),
so a chip that holds release 1.2 masks takes revision 2 with those six
masks. The LEF pins equal those of release 1.2 (``make eco-check-pins``), and
the timing models are written from the changed database by ``make
eco-views``, whose manifest a clean rebuild repeats (``make
eco-check-manifest`` against ``eco/views_manifest.txt``).

A group whose gates and flop have all been used fails ``make check-spares``
as empty. With ``USED_SPARES`` the check counts the listed spares as logic
and fails on a listed spare with an input still on its tie net.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final
database, with ``manifest.txt`` giving the size and SHA-256 digest of each
file and the digest and stage key of that database. It stops when the final
database was built from another checkout, unless ``ALLOW_STALE_FINAL=1`` is
given. The views of release 1.2 are those that the release run writes from
the r51 layout, and their digests are those of that run, given in the
Tulear-TCE overview, section Release 1.2.

=====================================  ==============================================================
View                                   Contents
=====================================  ==============================================================
``tce.gds``                            the final layout
``tce.lef``                            the abstract: signal pins on M4 and M5, supply pins on M8 and
                                       M9, M1 to M9 obstructed over the outline
``tce.v``                              the final netlist, without supply connections
``tce_{slow,typical,fast}.lib``        functional timing models, one per corner
``tce_{slow,typical,fast}.spef``       the parasitics of the one extraction, equal for all corners
``tce_func.sdc``, ``tce_shift.sdc``    the constraints of the two modes
``setup_platform.py``                  the platform set-up script
=====================================  ==============================================================

=======================  ===========================================================
Target                   Action
=======================  ===========================================================
``make setup``           builds the project's view of the platform
``make views``           writes the views and the manifest
``make check-views``     holds the views to the final layout and to each other
``make view-faults``     shows that check failing on views with planted faults
=======================  ===========================================================

Both SDC files source the SDC procedures of the sign-off command
(``/opt/signoff/sdc.tcl``), which set each port budget against the mean
clock arrival of the built tree. A chip flow that reads them needs that file.

Platform set-up
---------------

The memory release in use withdrew the ``fakeram_256x128`` shape.
``setup_platform.py`` copies the ASAP7 platform of the flow installation and
deletes that shape's LEF, Liberty and Verilog model, then drops every line
that names it and fails if any file still does. A netlist that instantiates
the shape then fails to link, because no master of that name exists, and
``make check-views`` fails on any view that names it. The chip flow must use
a platform built the same way.

From the project, ``make setup`` runs it into ``build/platform/asap7``. The
chip runs the copy from the views with a target of its choice and then points
``PLATFORM_DIR`` at that target::

  python3 setup_platform.py --source $FLOW_HOME/platforms/asap7 --target build/platform/asap7

A stamp beside the target holds the digest of the source platform and of the
script, and a run with an unchanged digest does nothing. ``--force`` rebuilds
regardless, and ``--digest`` prints the digest and stops. The script fails
when the source holds no views of the withdrawn shape, because it was then
written for another release, and when a binary file names the shape.

SRAM layout
-----------

The kit gives the SRAM shapes as abstracts, Liberty and Verilog models only,
with no layout. ``tce.gds`` therefore holds an empty cell for each shape.
KLayout on the final GDS of the r51 layout found none of these cells with a
shape or a child cell.

=====================  =========  =================
Cell                   Copies     In ``tce.gds``
=====================  =========  =================
``fakeram_256x64``     8          empty cell
``fakeram7_64x28``     4          empty cell
``fakeram7_64x256``    2          empty cell
``fakeregfile_64x64``  3          empty cell
=====================  =========  =================

The standard cells are in ``tce.gds`` with the kit's layout and under the
kit's names. Pins are drawn on datatype 251 of each metal with labels on
datatype 2, and the outline is on layer 235.

The chip merges ``tce.gds`` as a further GDS file beside the kit's cell
libraries. Its merge must allow the four names above to stay empty (the
pattern ``fake.*``), as the block's merge does. The chip's GDS then holds
the memories as empty cells too. The standard cells in ``tce.gds`` must come
from the same kit release as the chip's. DRC and LVS of the memories and of
the wiring that meets their pins cannot be checked without their layout.

Parasitics and estimates
------------------------

The kit's extraction rules hold one model, so the block is extracted once
and the three SPEF files are the same file under three names. The slow and
fast models differ from the typical one in their cell libraries only, and no
RC corner is covered.

OpenROAD extracts the final DEF with the kit's rules and the via resistances
of the platform's ``setRC.tcl``, as the sign-off command does, so the SPEF
files hold the parasitics that sign-off times. The router's own extraction
read 9.5% more wire capacitance, which put the slow model's minimum period of
``clk`` at 689.9 ps in release 1.2 and 709.4 ps in release 1.4, against 687.7
and 685.6 ps from the sign-off parasitics. The release 1.6 models (layout
r106) give ``clk`` 682.9 ps at SS, 562.5 ps at TT and 511.6 ps at FF, and
``reg_clk`` 521.9 ps at SS.

The SRAM views are typical-only (0.70 V, 25 °C). The figures below rest on
them and are estimates.

====================================  ==========================================================
Figure                                Basis
====================================  ==========================================================
power                                 typical Liberty power of each SRAM plus 1.2 mW
static drop                           that power
SRAM arcs of the slow and fast model  the typical arcs, with early and late derates of 0.90 and
                                      1.10, twice those of the standard cells
====================================  ==========================================================

Timing models
-------------

Each functional model is written in a session with only its corner loaded,
from the functional constraints without their ``set_driving_cell`` lines,
with the built trees propagated and the parasitics of the one extraction.

=====================  =======================  ================
Model                  Cell corner              SRAM views
=====================  =======================  ================
``tce_slow.lib``       SS, 0.63 V, 100 °C       typical
``tce_typical.lib``    TT, 0.70 V, 25 °C        typical
``tce_fast.lib``       FF, 0.77 V, 0 °C         typical
=====================  =======================  ================

Every port is registered inside the block, so a model holds setup and hold
arcs at the inputs, clock-to-output arcs at the outputs and no arc from port
to port. ``scan_en``, ``test_mode`` and the ignored bits
(``n_req_data[5:0]``, ``n_req_data[63:58]`` and ``reg_addr[1:0]``) have no
arc.

The model writer leaves out path exceptions with ``-through`` or ``-to``. The
table gives the exceptions of the functional constraints and how a model
written from the r13 layout holds them.

+-----------------------------------------------+------------------------------------------------+
| Constraint                                    | In the model                                   |
+===============================================+================================================+
| ``set_max_delay 690 -ignore_clock_latency``   | left out, because they name ``-to``. Inside    |
| and ``set_false_path -hold``, from            | the block they cover only the handshake        |
| ``reg_clk`` to ``clk`` and from ``clk`` to    | crossings, which no model holds. At the ports  |
| ``reg_clk``                                   | they touch no output, because no chain ends on |
|                                               | a register-port flop since the chains follow   |
|                                               | the clock tree (release 1.1). The chip must    |
|                                               | treat ``clk`` and ``reg_clk`` as asynchronous. |
|                                               |                                                |
|                                               |                                                |
+-----------------------------------------------+------------------------------------------------+
| ``set_max_delay -ignore_clock_latency`` from  | held as a setup arc to ``clk`` and to          |
| ``rst_n`` (690 ps) and ``reg_rst_n`` (5 ns)   | ``reg_clk``, counted with the block's clock    |
|                                               | latency instead of as a delay bound            |
+-----------------------------------------------+------------------------------------------------+
| ``set_false_path -hold`` from ``rst_n`` and   | held, as no hold arc on either reset           |
| ``reg_rst_n``                                 |                                                |
+-----------------------------------------------+------------------------------------------------+
| ``set_case_analysis 0`` on ``test_mode`` and  | fixed in the model, which covers the           |
| ``scan_en``, and the disabled test clock arc  | functional mode only                           |
| of the clock mux                              |                                                |
+-----------------------------------------------+------------------------------------------------+

Shift-mode models
~~~~~~~~~~~~~~~~~

``tce_shift_slow.lib``, ``tce_shift_typical.lib`` and ``tce_shift_fast.lib``
are written beside the functional models, one per corner in a session of its
own, from the shift constraints without ``set_driving_cell``. They are valid
only with ``test_mode`` held at 1. ``reg_clk`` gets no arcs there, and
``scan_en``, ``rst_n`` and ``reg_rst_n`` are timed to ``clk`` with setup and
hold arcs, as every other input is. The models also add pass-through arcs from
``rst_n`` to ``n_rd_valid`` and ``n_wt_valid``, and from ``reg_rst_n`` to
``reg_ack``.

Neither model carries the timing derates of the constraints, so the chip must
derate the arcs itself, and the doubled derate of the SRAMs inside the block
is then lost. ``make check-views`` holds each model's clock-to-output of
``n_rd_valid`` to flat timing of the final layout without derates within 5 ps
and 1%, and each model's minimum period of a clock to that clock's period in
the constraints of its mode. The model's table is read at the sample load plus
the pin capacitance that the model gives the output, because that capacitance
holds the block's own wire to the port and a timer adds it to the load. Read
so, the release 1.6 models lie within 0.5 ps of flat timing at every corner
and in both modes (layout r106), where flat timing starts at the registers,
since in shift mode the reset's pass-through arc is a path of its own. The
models of each release are written and checked by its release run, and their
figures and digests are those of that run, given in the Tulear-TCE overview,
section of that release.

The abstract of releases 1.0 and 1.1, whose pins are the same, has been read
by the router in an empty test floorplan (``make check-abstract``): every one
of the 1,290 signal pins has an access point and lies on a track, and every
LEF pin matches the GDS shape and label of its name. The abstract of release
1.2, whose pins have moved, goes through the same check in the release run.
No abstract has been tried in a chip-level route or at another placement.
