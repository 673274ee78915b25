Round unit: full round or half-round stages
===========================================

The plan lets the trial placement decide whether one AES round with its key
step fits 690 ps at the slow corner, and splits each round unit into two
half-round stages if it does not. The same RTL was placed with both settings
(runs r01 and r02 at commit 1d26e03, r02 with ``HALF_ROUND`` forced to 0 in a
copy of the RTL), then with the chosen setting and the deeper release queue
that it needs (r03).

Synthesis put one full round with its key step at 576 ps and one half-round
stage at 397 ps. After placement the full round met with 0.3 ps to spare,
and only by taking 19% SLVT cells, while the pending counter missed by 2.9 ps.

From the placement report of r02::

  u_cache.u_pending.pending_count[6]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)  649.30  652.22   -2.92 (VIOLATED)
  u_tweak.g_unit[4].u_round.g_full.state[99]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  644.61  644.35    0.26 (MET)

and of r03::

  u_cache.u_pending.pending_count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  651.07  629.86   21.21 (MET)
  u_tweak.g_unit[0].u_round.g_half.first_key[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  644.51  613.52   30.99 (MET)

A round that meets by 0.3 ps before the clock tree, with a fifth of the cells
already SLVT, leaves no room for clock skew, routed wires and hold repair. The
half-round stages were kept. They hold two lines interleaved, so the rate is
unchanged and the latency doubles, and a read now holds its release slot for
about 28 cycles. The unit bench of the tweak pipeline measured 2.14 to 2.19
cycles a line at two reads in three with 10 release slots and 2.000 with 16,
so the release queue was deepened to 16 lines.

=====================  =======  ======  ======  ======
Figure                 r01      r02     r03     Unit
=====================  =======  ======  ======  ======
round mode             half     full    half
release slots          10       10      16
synthesized cells      70,329   n/a     71,582
placed cells           75,847   76,298  77,415
flip-flops             13,035   11,533  13,853
clk WNS                +6.7     -2.9    +21.2   ps
SLVT share             8.4      19.0    7.6     %
utilization            64.1     64.2    64.1    %
=====================  =======  ======  ======  ======

Not measured here: the clock tree, routing, hold and the shift mode. The
synthesized cell count of r02 was not recorded.

.. image:: pictures/r03_place.png
