Integration notes
=================

The chip places four copies of ``tce``, one beside each memory controller.
Every copy is built from the same layout and views. This document lists what
the chip's integration needs beyond the interface specification.

Outline and pins
----------------

The block is a 4:1 strip with the interconnect to the north and the memory
controller to the south. Until RTL freeze the floorplan script derives the
core from the scan netlist's cell area and the 9,783 um2 of macros at 63%
utilization, with a 1.08 um margin to the die on every side. The placement of
run r03 gave a core of about 358 x 90 um.

=========  ==============================================================
Edge       Pins
=========  ==============================================================
north      ``n_req_*`` toward the west, ``n_wv_*``, ``clk`` and ``rst_n`` at
           the middle, ``n_wt_*``, and ``n_rd_*`` at the east end
south      ``s_mreq_*`` toward the west, ``s_mwd_*``, and ``s_mrd_*`` at the
           east end below the holding buffer
west       ``reg_*`` in the lower part, ``scan_*`` and ``test_mode`` above
=========  ==============================================================

Signals use M1 to M7. The supply pins are on the M8 and M9 mesh, so the
chip's grid joins the block from M9 and above.

Clocks and resets
-----------------

``clk`` must reach the block at 690 ps with at most 20 ps of setup and 8 ps of
hold uncertainty. ``reg_clk`` runs at 5 ns and has no phase relation to
``clk``. The port budgets assume 280 ps of outside delay on north ports,
310 ps on south ports and 2.25 ns on the register port, each counted from the
mean clock arrival at the block's registers.

``rst_n`` must be asserted together with the resets of the interconnect port
and the memory-controller port that face the block, and held for at least 8
``clk`` cycles. ``reg_rst_n`` may be asserted alone and must be held for at
least 4 ``reg_clk`` cycles.

Test
----

Scan uses 16 chains on ``clk`` at 10 ns with ``test_mode`` at 1. In test mode
the register-port logic is clocked from ``clk`` and both reset synchronizers
are bypassed, so the tester controls both resets from their pins. The chains
start at ``scan_in[15:0]`` and end at ``scan_out[15:0]`` on the west edge.

Power
-----

Static IR drop is held within 3% of the supply on each rail inside the block,
with each SRAM taken at 1.2 mW. The chip's own grid adds its drop to the
block's, so the chip's budget for the path from the bumps to the block's M9
pins is what remains of its total after the block's share.

Platform set-up
---------------

The new memory release withdrew the ``fakeram_256x128`` shape.
``scripts/setup_platform.py`` builds the project's view of the ASAP7 platform
in the build folder without it, and the integration flow should use the same
script, so that any view that still names the shape fails to build.
