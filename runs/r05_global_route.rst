First clock tree and global route
=================================

Run r05 took the placement of commit 09c7afe through the clock tree, hold
repair in both modes and global routing. Global routing stopped with
overflow, so detailed routing was not started.

The tree has a hand-placed trunk from the ``clk`` pin at the middle of the
north edge along the long axis, with four taps, and the tree builder balanced
the whole network under it with a skew bound of 40 ps (it reported 55.1 ps).
Insertion delay at the slow corner was 305 to 413 ps.

=======================================  ===============  ==============
Figure                                   after the tree   after repair
=======================================  ===============  ==============
func setup WNS / TNS, slow (ps)          -52.2 / -498.2   -34.9 / -228.3
func hold WNS, slow / fast (ps)          -35.8 / -34.7    +15.9 / +10.0
shift hold WNS, slow / fast (ps)         -57.6 / -41.6    +15.9 / +10.0
largest clock-pin slew, slow (ps)        69.6             71.8
cells                                    78,879           87,471
utilization                              64.4%            66.5%
=======================================  ===============  ==============

The router's summary is kept with the tool's log excerpts (``tools/logs/r05_global_route.txt``). It gave a total overflow of 49,554 and 1,148,514 um of wire.

The worst cell was 282% full at (190.4, 38.8) um. The overflow is horizontal, in a band from x = 180 to 220 um over the whole
height of the die. It peaks at the east edge of the placement region that
held the fill slots' line buffers over the middle of the tag data, and in the
channel between the fifth and sixth tag-data macros. 328 cache nets cross the
band, almost all of them read data of the eastern tag-data macros and the
``s_mrd`` beats from the east pins, both running into the line buffers. The
region packed the 2,048 buffer bits into a narrow window that every one of
those wires had to enter from its east edge.

The worst setup paths are clock-gate enables fed from input ports
(``s_mrd_valid`` into the gate of the return path's capture register). The
gate sits high in the tree, so its clock arrives about 190 ps before the mean
arrival at the registers that the port budget counts from. Hold repair added
8,543 buffers, which also added to the congestion.

The next run drops or widens the region, places the line buffers between the
tag data and the ``s_mrd`` pins, and checks where the hold buffers go before
accepting them.
