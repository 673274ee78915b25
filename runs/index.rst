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
fresh clone (``r14_release``). The figures of r11 are the flow's own final
report, not the sign-off command's. Runs r12 to r15 are whole runs of the
sign-off command. Run r13 wrote ``signoff.csv``, and r14 and r15 passed the
record check against it.
