Release 1.1: runs r16 to r39
============================

Release 1.1 recovers area and power from the release 1.0 layout (commit
911c4dc, runs r13 to r15) without a change of RTL, constraints or outline.
Runs r16 to r35 are layout runs of the flow, each judged at the end of the
flow by its own final report and by ``make hold-classes``. Runs r32, r36 and
r38 are whole runs of the sign-off command, and r37 and r39 are ``make
signoff`` from a fresh clone. Picture: ``pictures/r31_final.png``, the routed layout of run
r31, which runs r32 to r38 judged.

Before and after
----------------

Release 1.0 figures are those of runs r14 and r15, the hold classes and the
don't-use count were measured on the built files of the release 1.0 layout
with the scripts of this release. Release 1.1 figures are those of run r31
(the flow and its scripts) and run r36 (the sign-off command).

=====================================  ==========================  ==========================
Figure                                 Release 1.0                 Release 1.1
=====================================  ==========================  ==========================
cells the don't-use list names         19,312 (and 825 resized     0
(fill and scan swap aside)             scan flops)
hold buffers, all                      9,168                       2,682
on scan paths (feeding SI alone)       6,295                       45
flop to flop                           2,437                       2,468
into macros                            436                         164
into output ports                      0                           5
standard cells                         87,457                      80,905
standard-cell area                     11,961 um2                  11,668 um2 (-2.4%)
logic power, workload, TT              20.51 mW                    20.54 mW
  registers                            11.23                       11.07
  clock network                        5.50                        5.53
  other logic                          3.78                        3.95
clk at SS, insertion and skew          226.2 to 310.5, 84.3 ps     224.7 to 292.5, 67.8 ps
clk at FF, insertion and skew          139.1 to 190.9, 51.7 ps     135.6 to 184.3, 48.7 ps
setup SS (sign-off)                    +19.6 ps                    +20.0 ps
hold FF (sign-off)                     +6.4 ps                     +8.6 ps
TNS                                    0                           0
global-route overflow                  16 tracks                   36 tracks
router violations                      0                           0
DRC, default draw                      0 (46,906 stock markers)    0 (50,106 stock markers)
wire length (sign-off)                 669,711 um                  714,090 um
static IR drop, VDD                    2.05%                       2.05% (VSS 2.02%)
=====================================  ==========================  ==========================

The logic power is the sign-off command's, split by its sequential, clock and
combinational figures, on the release 1.0 layout (run r15's folder) and on
the r23 layout (``signoff run --only power``, the same layout as r31).

Don't-use list
--------------

The flow states the list ``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*``,
and synthesis kept it. The layout flow's detailed placement step and the
project's ECO session set no don't-use list, so the repairs that run there
chose freely. In release 1.0 the placement repair's setup pass resized 52,976
gates and brought in 18,508 listed cells (INVxp33 9,663, INVxp67 2,164 and so
on), mostly by sizing cells down, and the ECO stage's hold repair another
1,662 (HB1xp67 and HB2xp67). The same repair sized 825 scan flops to SDFHx2,
SDFHx3 and SDFHx4, which the list bars as well. Both hooks now set the list
before they repair.

The names tell the other repairs apart. The 4,052 ``rebuffer`` cells of
release 1.0 were kept from the trial buffering of the timing-driven global
placement (4,439 at global placement, 352 um2), which no limit asked for. The
placement now keeps none of them (``GPL_KEEP_OVERFLOW = 0``), and the repair
after placement then buffered 790 nets for Liberty's slew and load limits
(1,672 buffers, 771 slew and 136 load violations). The 1,715 ``remap`` cells
are cones that the setup repair rebuilt. The layout tool's repair reported one
net ahead of a reset pin or into a macro that switching neighbours could flip,
and no further crosstalk cure.

``make check-dont-use`` fails on any listed cell of the final layout that the
scan netlist does not already hold with the same master. It fails on the
release 1.0 layout with 20,137 cells and passes on r31 with none.

Scan-path hold
--------------

In release 1.0 the chains were stitched by location after global placement,
before the tree. ``make hold-classes`` on that layout sorts each scan hop by
the clock leaves of its two flops:

=====================  =========  ==================  ==================  =========
Hop                    Hops       Release 1.0 hops    Release 1.1 hops    buffered
                       (1.0)      with repeaters      (r31)               (r31)
=====================  =========  ==================  ==================  =========
one leaf buffer        5,868      61                  13,160              96
sibling leaves         1,584      120                 351                 14
other leaves           6,375      5,191 (6,226)       328                 37
from a scan port       16         16 (86)             4                   4
=====================  =========  ==================  ==================  =========

Hops within one leaf need no hold delay (the quickest has 24 ps of slack with
no buffer), while hops between leaves that share no parent pay the nominal
skew and the derate spread of the whole non-common tree. ``flow/scan_order.tcl``
now stitches the chains after the tree, leaf by leaf in the tree's order, and
cuts them into 16 chains of 865 or 866. The repeaters counted above include
the slew buffers of shared QN nets. The hold buffers that feed SI pins alone
fell from 6,295 to 45. The scan ports stay on the west edge, the
synchronizers stay out of the chains, and the scan-shift simulation shifts
30,797 bits through the new order with no mismatch.

Clock tree
----------

The budgets are derived in the specification's section Clock budgets: 362 ps
insertion and 69 ps skew at SS, 221 and 42 ps at FF for ``clk``. Three causes
were found in the release 1.0 tree and the first trials:

* One BUFx8 drove both clock pins of each SRAM (50 fF), which clocked the
  macros up to 40 ps after their flops. Each pin now has a BUFx12f (r17).
* The tree builder buffered the hand-placed trunk again, one half a stage
  deeper than the other, and the order of the quarters' arrivals then turned
  between the corners. The trunk nets are kept as laid (r19), which cut the
  hold buffers from 3,435 to 2,576.
* The leaves of the second trunk tap, its smallest quarter, arrived up to 29
  ps ahead of the mean at SS. A leaf more than 15 ps ahead now gets one more
  buffer at its input (r21, eight leaves).

The slow-corner budget is met (67.8 ps). At the fast corner the skew stays at
48.7 ps against 42 ps: the leaves behind the fill buffers' clock gates arrive
about 10 ps after the mean at both corners on long wires, and the round
units' leaves 10 ps before it. Tried and dropped: a builder skew bound of 15
ps (no change, r20), lifting late leaves one level (133.5 ps at SS, r22),
BUFx16f in the builder's list (78.9 ps, r28) and lifting the gated late leaves
onto their gate (120.7 ps, r34). The miss stays in ``signoff/pending``.

Functional hold
---------------

With the above in, the flop-to-flop class is the largest (2,468 of 2,682).
Its worst groups are the read-data inputs into the first fill line buffer
(760 buffers, up to three on one register input), paths inside the return
unit between leaves that share no parent (550), and the read data into the
return capture (192). The inputs' budgets refer to the register nearest the
mean clock arrival, with a minimum input delay of 0, and the fill line
buffers are clocked after it on gated leaves, so their inputs need up to 40
ps of delay at FF. Putting that delay once behind each input's port buffer,
ahead of its fan-out (r35), saved 344 hold buffers but cost 512 delay
buffers and 69 um2, and was dropped. The ECO stage keeps its macro-input
margin of 6 ps. It found nothing to repair on r31.

Register power
--------------

``make register-power`` on the release 1.0 layout found 8,577 registers
behind the 44 clock gates (1.82 mW) and 5,276 ungated registers (9.40 mW), of
which 5,268 change value in under 10% of the workload's cycles. Three arrays
take 3.5 mW and already have a write enable in the RTL: ``result_tags`` and
``result_verdict`` of ``tce_check`` (written in 5.6% of cycles), the write
queue of ``tce_tweak`` (2.3%) and the links ``next_id`` and ``next_write`` of
``tce_tag_fill`` (6.3%).

Runs r29 and r30 put them behind gates of their own, with the write condition
as the gate's enable. The locked testbench passed (16 of 16), coverage stayed
at 100% of lines and branches, mutants at 29 of 30 and 18 of 20, and the
synthesized netlist was equivalent to the frozen RTL with ``scan_en`` and
``test_mode`` at 0. The layout did not close: the tree builder gave the new
gated branches up to 240 ps more insertion than the rest, and the tree came
out at 402 ps and 237 ps of skew at SS with -107 ps of setup (r29), and at
393 ps and 174 ps with the two smaller gates alone (r30). The RTL stays as
frozen, and the register power stays open with the report as its reason.

Overflow
--------

Global routing leaves 36 tracks over the adjusted capacity on r31 (41 before
the repairs after routing), against 16 in release 1.0. They lie at the east
pin edge of the first holding-buffer SRAM (x 306 to 311 um, y 20 to 40 um) and
at the east pin edge of the fifth tag-data macro (x 188 um, y 0 to 10 um),
where the nets of the return unit and the fill buffers' clock leaves cross
the SRAMs' M4 pin exits. Every edge has free tracks beneath it and detailed
routing clears them with no violation. Without the new scan order the count
was 47 (r26), and clock nets without their non-default rule gave 36 (r25), so
neither is the cause. Making the pin escape strips hard placement blockages
(r33) stopped the detailed placer on the tap cells under them. The overflow
stays open.

Runs
----

====  ==============================================================  ===========  =======  =======
Run   Change                                                          Cell area    Skew SS  Skew FF
====  ==============================================================  ===========  =======  =======
r16   don't-use list in the hooks, scan order after the tree          11,886.0     87.9     51.5
r17   with a BUFx12f on each SRAM clock pin                           11,871.6     74.6     48.7
r18   with no trial buffers kept by the timing-driven placement       11,790.9     66.9     42.4
r19   with trunk nets kept as laid                                    11,688.4     83.0     56.8
r20   with builder skew bound 15 ps, in both folders: as r18 and r19
r21   with early leaves delayed                                       11,668.4     67.8     48.7
r22   with late leaves lifted one level (dropped)                     11,747.5     133.5    77.5
r23   r21 with the trial switches taken out (commit 0b24346)          11,668.4     67.8     48.7
r24   with power recovery after the tree (dropped)                    11,743.2     69.4     49.1
r25   with no non-default rule on clock nets (dropped)                11,683.3     70.8     48.6
r26   r23 without the new scan order (overflow 47, diagnostic)
r27   with placement setup margin 8 ps (dropped)                      11,772.7     85.1     56.6
r28   with BUFx16f in the tree's list (dropped, setup -0.5 ps)        11,879.7     78.9     56.1
r29   with RTL gates on three arrays (dropped, setup -107 ps)         11,945.6     237.2    150.3
r30   with RTL gates on two arrays (dropped, setup -105 ps)           12,009.4     173.8    118.6
r31   r23 rebuilt, the released layout                                11,668.4     67.8     48.7
r32   make signoff-record on r31: SIGNOFF FAIL, crossings only        11,668.4     67.8     48.7
r33   with pin escapes as hard blockages (placement stopped)          none
r34   with gated late leaves lifted onto their gate (dropped)         11,786.6     120.7    69.5
r35   with read-data delay at the ports (dropped)                     11,737.0     68.4     50.2
r36   make signoff-record on r31: SIGNOFF PASS, 28 passed             11,668.4     67.8     48.7
r37   make signoff in a fresh clone: SIGNOFF PASS, check-views fails
r38   signoff run --release: SIGNOFF PASS, 29 passed, nothing open
r39   make signoff in a fresh clone of 1c442e5: PASS, 24 of 24 steps
====  ==============================================================  ===========  =======  =======

Runs r18, r20 (second folder), r24 to r28 and r33 to r35 ran in a second
build folder with 4 or 8 threads. The layout flow gave the same result at 6
and 8 threads in r18. Run r32 failed the crossings check because the
configuration still listed the register-port flops that ended three chains
in release 1.0. With the new order no chain ends on one, so the entry matched
nothing. It was removed, and r36 repeated the run.

Whole runs
----------

Run r36 is ``make signoff-record`` on the r31 layout, final database md5
fb81c48c5e2db2b8678809417a9c9251, in 23 minutes on 8 threads. Its record is
commit 7ad48b8. A short excerpt::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  crossings    8 of 8 items passed, 130 s
  PASS  lvs          7 of 7 items passed, 319 s
  PASS  slack        42 of 42 items passed, 360 s
  PASS  coverage     3 of 3 items passed, 361 s
  PASS  bench        16 of 16 items passed, 612 s
  PASS  power        4 of 4 items passed, 920 s
  PASS  ir           2 of 2 items passed, 1099 s
  PASS  gatesim      24 of 24 items passed, 1152 s
  PASS  clocks       13 of 13 items passed, 1200 s
  PASS  drc          3 of 3 items passed, 1287 s
          note: the deck ran on 74 of the die's 370 windows; --seed draws others
          note: 50106 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1399 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_line=2 bench_write_hit_latency=4 synth_cells=72324 die_area_um2=33696 core_area_um2=32715 cell_area_um2=11668 wire_length_um=7.1409e+05 power_mw=121.22 period_ns=0.69 setup_slack_ns=0.020004 hold_slack_ns=0.008649 timed_endpoints=74085 exceptions=14 excepted_endpoints=3720 max_delays_ns=15.69
  SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of run r36: setup at SS, TT and FF +20.0, +122.4 and +167.4 ps;
hold at FF +9.8 ps (func) and +8.6 ps (shift); shift setup at SS +7,330.3
ps; static drop 2.05% (14.4 mV) on VDD and 2.02% (14.1 mV) on VSS at the
address-tag macros; clock skew 26.1 ps, port skew 15.0 ps and clock slew 40.7
ps (the sign-off command's measures); mean register arrival of ``clk`` 257.2,
194.1 and 159.0 ps at SS, TT and FF; 969,437 vias.

Run r37 is ``make signoff`` in a fresh clone of commit 7ad48b8, with an empty
HOME and an empty build folder. The sign-off command gave SIGNOFF PASS with
the record check at 17 of 17 against r36, the same figures line, and the same
final database (the manifest's database digest ca2c16f6... equals that of
the working build). Of the 24 steps, 23 passed and check-views failed on the
sample path alone (6 items, below), which commit cd708f8 lists as open.

Run r39 is ``make signoff`` in a fresh clone of commit 1c442e5 (release 1.1
with its documents), with an empty HOME and an empty build folder: SIGNOFF
PASS, the record check at 17 of 17, the same final database (sha256
ca2c16f6...) and all 24 steps passed, check-views among them with its six
open items. A trial of the CI script in a fresh clone of commit 7217ed1
passed 25 of 25 steps.

Run r38 is ``signoff run signoff/tce.toml -j 8 --release`` in the working
checkout: SIGNOFF PASS with nothing open, 29 passed, the record
check at 17 of 17 against r36 and the lock at 3 of 3, in 29 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran on commit cd708f8, whose layout flow, configuration and checks are
those of release 1.1; the later commits add documents only.

Worst paths
-----------

``make worst-paths`` on the folder of run r36:

======================  ========  =====  ====  ==================================================
Group                   Slack ps  Depth  Bufs  Start and end
======================  ========  =====  ====  ==================================================
core register           +20.0     15     0     ``u_tweak.key_value[13]`` to a round key register
to register
from the north inputs   +32.3     11     1     ``n_rd_ready`` to ``u_cache.u_pending.pending_count[6]``
from the south inputs   +34.2     9      3     ``s_mreq_ready`` to ``u_cache.u_mem_port.tag_count[2]``
to the outputs          +66.8     4      2     a fill line buffer flop to ``scan_out[12]``
into the macros         +28.6     12     1     ``u_cache.u_ingress.s0_fill`` to a tag-data macro
out of the macros       +20.2     17     1     an address-tag macro to ``u_cache.u_fill.slot_phase[1][1]``
crossings               +499.9    2      0     ``reg_clk`` to ``clk``, and +553.8 ps the other way
hold, any path          +9.8      3      2     ``n_req_data[31]`` to ``u_cache.u_ingress.s0_addr[31]``
======================  ========  =====  ====  ==================================================

The worst output path is now a scan output, whose chain ends far from the
west edge (see Scan-path hold). It has 66.8 ps to spare.

Views
-----

``make views`` on the r31 layout (manifest database sha256 ca2c16f6...,
the same in the fresh clone of run r37):

=====================  ==================================================================
View                   sha256
=====================  ==================================================================
tce.gds                245a8046d6ee43dbecaecc5acee1f87ad820d1767972a64680e2163b03601908
tce.lef                54fa7dd1d68d90d70f6f8689df76d49b29d1abc51410370e39e0f4bb23852f27
tce.v                  10510e63a44d02c2e3bfdbc6adfdd740ee615cfee7b89bd1120daccca544a030
tce_*.spef             6e68e8a718e85b700a735104ca0049f958923e42c8779574c39813dcd652eade
tce_slow.lib           a6173356dc8ca4d12849df2f1351d93f388b967e206abf7503946c6865212e06
tce_typical.lib        30845bc28e0ad93db04b04433b4c1659ed95ca15b847818212d6499b3c1bff09
tce_fast.lib           818e4a73a12c7af186c5a20f7d592d29e9c2123dfa7f9323901bb26676587d8c
tce_shift_slow.lib     43ac6c9d4bbfbbe3bff251803ace5e6ada579e3cac4194d1909ba7a192f2ff7a
tce_shift_typical.lib  67245f9c8192382dac217ec8246985fad41af2cf082529998f3ecb790cd3dd15
tce_shift_fast.lib     d816121fa57f4b550f4489a7dc65af4966e01157eea791866895b8d4f8f678c9
tce_func.sdc           89fdf55f2d0587dc431690022cc23bb7e6732ca76ad441339ea8dca1d693c394
tce_shift.sdc          b8ce505a7e35ab44c1120611358f5af8d86fcb6de5e6bfc1ef41a5f571ee6286
setup_platform.py      02f56a7c99586dc9f83df7ae3af7eff9e07ace16358ee2cdad21f2ea25891abf
=====================  ==================================================================

The LEF is that of release 1.0, since the outline and pins did not change.
``make check-views`` passes 79 items with 6 open, the comparison of each
model's ``clk`` to ``n_rd_valid`` with flat timing::

  OPEN  views/flat/func/slow  clk to n_rd_valid: early model 403.0, flat 415.5 (derated 394.7); late model 487.6, flat 502.7 (derated 527.9) ps; early and late apart by more than 5 ps + 1%

The models give that output earlier than flat timing at every corner and in
both modes (7.9 to 15.7 ps). Release 1.0's were within 3 ps. The early launch
flop of the sample, ``u_return.out_full``, now sits on a leaf that the
early-leaf rule delays, and the trunk nets are no longer buffered by the
builder, but the cause inside the model writer was not traced. The outer
bound of 20 ps + 3% passes at every corner.

Own steps
---------

On the r31 layout: check-floorplan 17 of 17, check-placed 3 passed and 1 open
(setup after placement), check-routed 10 of 10, check-final 14 passed and 2
open (skew at FF), check-dont-use 10 of 10, equivalence-final EQUIVALENT,
scan-shift 16 chains and 30,797 bits with no mismatch, reset-x 7 outputs
known, check-abstract 5 of 5, check-faults 21 of 21, gate-faults 10 of 10,
view-faults 17 of 17, and the early sign-off on the placed layout passed.

Not checked
-----------

* DRC was drawn only with the default seed on this layout (74 of 370
  windows, in r32, r36, r37 and r38 alike), not with the further seeds that
  covered 276 windows of the release 1.0 layout.
* The typical corner's clock extremes were not measured, and the integration
  notes give only its mean register arrival.
* The register power of the RTL clock gates (runs r29 and r30) was not
  measured, since their layouts failed timing.

