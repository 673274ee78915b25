First routed layout
===================

Run r06 took commit d12cb3f from RTL to GDS: placement, clock tree, hold
repair in both modes, global and detailed routing, the ECO stage (which found
nothing to repair) and the final database. The sign-off command then ran its
placement, routing, electrical, slack and clock checks on the final layout.
They all passed. No whole sign-off run has been made yet.

Cause and fix of the overflow of r05. The placement region of the fill slots
held their 2,048 line-buffer bits at x = 145 to 209 um, while the placer put
the lookup logic that reads them just east of it, so 3,814 nets crossed
x = 210 um against a usual 1,000 to 1,500. Without the region the fill logic
settled between the tag data and the ``s_mrd`` pins, global overflow fell to
131, and the port-fed clock-gate enables of the fill buffers met. Soft
blockages 3 um wide along the macro pin edges, a 0.27 um gap between the
stacked address-tag macros (their lowest M4 pins sat on the shared edge) and
global-route layer adjustments (0.45 on M2, 0.30 on M3, 0.25 on M4, 0.15
above) took the overflow to 26 tracks of the router's reduced capacity, which
detailed routing cleared with no violation.

Two more faults were found on the way. Three scan chains began on
register-port flops behind the test clock mux and missed shift-mode hold from
``scan_in`` by 30 ps, so every chain now begins on a core-clock flop. The ECO
stage read the extracted parasitics for the functional scenes only, timed the
shift mode without wires, and saw 909 hold misses that did not exist; it now
reads them for every scene.

From the sign-off command (placement, routing, electrical, slack, clocks)::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  routing      5 of 5 items passed, 508 s
  PASS  electrical   13 of 13 items passed, 510 s
  PASS  slack        42 of 42 items passed, 511 s
  PASS  clocks       13 of 13 items passed, 1267 s
  figures: die_area_um2=33696 core_area_um2=32715 cell_area_um2=12075 wire_length_um=6.7038e+05 period_ns=0.69 setup_slack_ns=0.020754 hold_slack_ns=0.003302

A second partial run on the same layout (size, structure, crossings, macros,
grid, antenna, corners, parasitics, sdc, constrained, exceptions)::

  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  grid         7 of 7 items passed, 63 s
  FAIL  crossings    6 of 8 items passed, 111 s
  PASS  macros       19 of 19 items passed, 300 s
  PASS  parasitics   3 of 3 items passed, 467 s
  PASS  corners      11 of 11 items passed, 467 s
  PASS  constrained  19 of 19 items passed, 1259 s
  PASS  exceptions   3 of 3 items passed, 1259 s
  PASS  sdc          21 of 21 items passed, 1260 s

Antenna is not applicable, since the kit has no antenna rules. The crossing
check failed because two scan chains end on register-port flops, whose
outputs reach ``scan_out`` ports timed against ``clk``. Those outputs carry
data only in test mode, where the register port runs on ``clk``, so they are
now listed as a test-only crossing (commit b811aab), after which the crossing
check passes 9 of 9 items on this layout.

==========================  ========  ========  ========  ======
Slack (ps)                  SS        TT        FF
==========================  ========  ========  ========  ======
func setup                  +20.8     +113.1    +162.3
func hold                   +13.9     +10.0     +3.3
shift setup                 +7,131.5  +7,306.3  +7,402.8
shift hold                  +13.6     +10.0     +3.3
==========================  ========  ========  ========  ======

==================================  ==========  ==========
Figure                              r05         r06
==================================  ==========  ==========
global-route overflow               49,554      26
router violations                   not routed  0
cells                               87,471      88,292
utilization (sign-off)              66.5%       67.2%
clock latency, slow (ps)            305-413     305 mean
clock skew (sign-off, ps)                       55.6
clock-pin slew, typical (ps)                    32.1
wire length (um)                                670,378
==================================  ==========  ==========

Hold repair inserted 9,584 buffers, about 4,950 of them on scan shift inputs,
which sign-off times in both modes. The kit's hold-delay cells, which the
dont-use list bars, and re-stitching the chains by clock leaf after the tree
are untried. The largest setup risk left is the clock gate of the fill
buffers, whose enable comes from ``s_mrd_valid`` and which sits about 170 ps
ahead of the mean register arrival. Not run: drc, lvs, power, IR drop,
gate-level simulation, the equivalence and RTL checks of the sign-off command,
and a whole sign-off run.

.. image:: pictures/r06_final.png
