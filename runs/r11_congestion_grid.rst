Run r11: global-route overflow and the grid's via markers
=========================================================

Run r11 is the layout of commit 2b00c95 (picture ``pictures/r11_final.png``), built by ``make gds``, with the
layout trials that led to it. The whole sign-off has not been run on it yet,
so the record check, the goals and the release are still to be judged.

Cause
-----

The congestion reports of the r08 layout put the overflow at the pin edges
of the middle tag-data pair (x 160 to 194 um), in the die margin below it and
on M6 over it, and in the holding-buffer channel (x 316 to 323 um, y 21 to
29 um). The nets at the first spot are the write-back data: the way-select
multiplexers of the eight tag-data macros sit low in two channels and feed
the write-back registers next to the ``s_mwd`` pins, so 60 or more wires
cross the middle pair at the south edge, where the macros leave only the die
margin and M6. The holding-buffer channel had the same 17.39 um as the others
but faces 1,046 macro pins against 282 for a tag-data pair.

The V2.M3.AUX.2 markers come from the grid's M2-to-M5 stacks. Each stack
drew one M3 pad across the whole strap width (0.198 um), so every V2 cut under
it was narrower than its M3 and broke the rule (six cuts a stack, 30,538
stacks).

Fixes
-----

* The M2-to-M5 connection splits its cuts on M3 at 0.072 um
  (``-split_cuts``), so each V2 cut has its own M3 pad of its width.
* The channels share the free width by the square root of the pins that face
  them: 27.86 um for the holding buffers, 14.36 um for each tag-data pair.
  Shares by the pin count itself left 11.12 um tag-data channels whose pin
  edges overflowed (trial 3 below).
* The macro row stands 1.08 um above the core edge over an empty strip.
* Global routing runs without timing (``-critical_nets_percentage 0``).
  With timing, the critical nets kept their direct paths over the macro pin
  edges. A trial that routed these nets alone, without timing, left 17
  tracks where the flow's timing-driven route left 59.

A trial that blocked M2, M4 and M6 in the die margin made things worse (116
tracks, mostly M6, and 182 router violations) and was dropped.

Figures
-------

Overflow is from global routing before the repairs and from the route that
detailed routing starts on. Slack, hold and cells are the flow's final
report, extracted, at 8 threads.

==========================  =============  ===============  ==============  =============
Figure                      r08 layout     pdn split only   + channels,     r11 (+ global
                                           (trial 1)        lift (trial 4)  route w/o timing)
==========================  =============  ===============  ==============  =============
overflow, first route       58             64               59              16
by layer M2/M4/M6           31 / 3 / 22    27 / 6 / 26      22 / 13 / 22    8 / 3 / 5
overflow, final route       43             46               34              16
setup SS, final (ps)        +10.2          +6.5             +29.3           +15.2
hold FF, final (ps)         +3.6           +4.6             +3.7            +1.6
hold buffers at route       1,641                           1,584           1,743
wire length, global (um)    849,226                         844,763         847,975
cells                       87,484         88,622           86,388          86,395
router violations           0              0                0               0
static IR drop, VDD         2.10% (r08)                     2.05%
==========================  =============  ===============  ==============  =============

The IR drop of 2.05% (14.4 mV at an address-tag macro; VSS 2.02%) was taken
by ``signoff run --only ir`` on the trial-4 layout, which has the same grid
as r11 but not the same cells. It has not been taken on r11 itself.

``signoff run --only drc`` on the trial-1 layout (default seed) found no
V2.M3.AUX.2 marker, where the r08 layout had 32,984 in the sample of the same
seed. Thirteen markers of V4.M5.AUX.2 appeared, a stock class. The grid's
other via classes, V5.M6.AUX.2 (10,411), V6.M7.AUX.2 (6,711) and V7.M8.AUX.2
(17,682), come from the kit's wide via rules and the generated arrays and
were not changed. The GATE.ACTIVE.S.4 marker of r08 was not in that sample,
and its cells were not identified. DRC has not been run on r11.

Own checks on r11: ``check-routed`` 9 of 9, ``check-final`` 16 of 16 (clk
skew 84.3 ps at SS), ``check-floorplan`` all passed, ``check-views`` 79 of
79 and ``check-abstract`` 5 of 5.

Still open
----------

* 16 tracks of overflow remain, over the east pin edge of the fifth
  tag-data macro (x 188.7 um, y 0 to 20 um, M6 and the die margin) and in the
  holding-buffer channel. Detailed routing cleared them.
* Hold at the fast corner is thinner than in r08 (+1.6 ps in the flow's
  report against +3.6 ps).
* The whole sign-off, the record check, the die-area goal, the DRC samples of
  other seeds and the release run have not been run on this layout.
