Runs r12 and r13: a hold miss at an address-tag macro, and the new baseline
==========================================================================

Run r12 was the first whole ``signoff run signoff/tce.toml --record`` on the r11
layout (commit 26cadb3, final database md5 cf2084025c1ab4812c4208cb09cc48ff).
It failed one check, at the fast corner of both modes::

  FAIL  slack        40 of 42 items passed, 532 s
          fail hold/func/FF: -0.002406 ns (at least 0), u_cache.u_ingress.s0_tag_ce[3]$_SDFF_PP0_/QN to u_cache.u_lookup.g_tag[3].u_tag.u_macro/ce_in; 1 of 29140 endpoints miss, by 0.002406 ns in all
          fail hold/shift/FF: -0.002406 ns (at least 0), ... 1 of 43091 endpoints miss, by 0.002406 ns in all
  SIGNOFF FAIL tce (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record that this failing run wrote was not kept. Every other check passed,
the die-area goal among them (33,696 um2, at most 33,700).

Cause
-----

The path is one flop and one inverter into the chip enable of the fourth
address-tag macro, whose hold time is 50 ps. The flow's ECO stage and final
report timed it at +1.6 ps with their own extraction, and so left it alone.
The sign-off command extracts the layout again and read it 4.0 ps worse:

=============================  ==============  ==============
Point (FF, func, ps)           flow's timing   sign-off
=============================  ==============  ==============
launch clock at the flop       149.8           152.0
data at ``ce_in``              226.5           225.4
capture clock at the macro     174.2           177.2
slack                          +1.6            -2.4
=============================  ==============  ==============

The difference lies in the wires of both clock branches and of the data net,
not in the cells, so it is a property of the two extractions rather than of
this path. The macro inputs are the ends where it shows first, because their
50 ps hold time leaves them the thinnest margin after repair. The next two
ends in the sign-off report were also tag-macro inputs (+3.8 and +4.0 ps).

Fix
---

The ECO stage now gives every macro input with under 6 ps of hold slack at
the fast corner, in either mode, a buffer ahead of it (``TCE_ECO_MACRO_HOLD_MARGIN``
and ``TCE_ECO_HOLD_BUFFER`` in the flow settings). That is the 4.0 ps gap plus
the flow's own 2 ps hold margin. Once the stage has an edit to make, its
repair also pads the ends that meet hold narrowly. ``check-routed`` now
holds the ECO's detailed route to zero violations as well. From the ECO log
of commit 1dc2409::

  eco: repair in ; 3 macro inputs under 6 ps of hold
  eco: hold buffer before u_cache.u_lookup.g_tag[3].u_tag.u_macro/ce_in
  eco: hold buffer before u_cache.u_lookup.g_tag[3].u_tag.u_macro/wd_in[19]
  eco: hold buffer before u_cache.u_lookup.g_tag[2].u_tag.u_macro/wd_in[19]
  [INFO RSZ-0132] Resized 604 instances.
  [INFO RSZ-0032] Inserted 1059 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

Run r13 is the whole ``make signoff-record`` on that layout (final database
md5 3a91a3c0fa2dfda269ca29d832488349). It passed and wrote the baseline
that later runs are judged against (commit 911c4dc)::

  PASS  slack        42 of 42 items passed, 384 s
  PASS  ir           2 of 2 items passed, 1328 s
  PASS  drc          3 of 3 items passed, 1392 s
          note: the deck ran on 74 of the die's 370 windows; --seed draws others
          note: 46906 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... cell_area_um2=11961 wire_length_um=6.6971e+05 power_mw=121.19 period_ns=0.69 setup_slack_ns=0.019633 hold_slack_ns=0.006372 ...
  SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The r08 column is the last signed-off layout before the overflow and grid
work of run r11. All figures are the sign-off command's.

============================  =======================  =======================  =======================
Figure                        r08                      r12 (r11 layout)         r13
============================  =======================  =======================  =======================
func setup SS, TT, FF (ps)    +12.4, +100.5, +150.2    +21.1 (SS)               +19.6, +116.6, +167.9
func hold SS, TT, FF (ps)     +17.6, +8.8, +3.6        -2.4 (FF)                +19.8, +10.8, +6.4
shift setup SS (ps)           +7,087.9                 not read                 +7,370.8
global-route overflow         58                       16                       16
router violations             0                        0                        0
cells, cell area              87,484, 11,978 um2       86,395, 11,905 um2       87,457, 11,961 um2
wire length                   671,802 um               669,010 um               669,711 um
IR drop VDD, VSS              2.10%, 1.98%             not read                 2.05%, 2.02%
power                         121.3 mW                 121.2 mW                 121.2 mW
clock skew, port skew (ps)    26.4, 16.0               not read                 34.5, 20.4
clock slew, typical           30.0 ps                  not read                 40.9 ps
die area (goal 33,700 um2)    not a goal               33,696 um2               33,696 um2
V2.M3.AUX.2 markers           32,984 (seed 1)          not read                 0 (default seed)
stock DRC markers             78,780                   46,904                   46,906
============================  =======================  =======================  =======================

"Not read" marks a figure that the run printed only to its folder, which the
next run emptied. The drop is worst at the second and third address-tag
macros (14.4 mV on VDD at x 69.7 um). The stock markers of r13 are, by rule:
V7.M8.AUX.2 17,136, V5.M6.AUX.2 12,205, V6.M7.AUX.2 6,634, M1.S.2 3,556,
LIG.S.4-5 3,491, M4.S.5 3,087, M5.S.5 577, and 220 in eight other rules. None
is of V2.M3.AUX.2 or GATE.ACTIVE.S.4.

Trials that were dropped
------------------------

A macro row lifted by 2.16 um in place of 1.08 um, to give the write-back
data a wider strip under the tag-data macros, raised the global-route
overflow from 16 to 75 tracks (M2 33, M4 19, M6 20) and took setup at global
route from -3.3 to -10.6 ps. The narrower rows moved the logic north, and the
channel mouths filled instead.

Still open
----------

* 16 tracks of global-route overflow remain, each one track over the
  adjusted capacity with free tracks beneath it: ten on the gcell column at
  x 188.67 um just inside the east pin edge of the fifth tag-data macro (y 0
  to 20 um, the write-back data on M6 and under the row), five in the
  holding-buffer channel at x 311.22 and 322.62 um (y 22 to 34 um, where the r11
  layout has 162 BUFx2 cells in a 4 x 13 um strip), and one at x 155.61 um.
  Detailed routing cleared them with no violation.
* The flow's extraction and the sign-off's differ by a few picoseconds of
  hold at the macro inputs. The ECO margin covers the 4.0 ps seen here; a
  larger gap elsewhere would show only in the sign-off command.
