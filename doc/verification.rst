Verification
============

The block is verified by a self-checking top-level testbench written from the
interface specification, by a unit bench for each cluster, and by the
reference and protocol models described in the specification. The testbench
keeps the architectural granule tags of every line in acceptance order, an
AES-128 model checked against the examples of the Advanced Encryption
Standard (FIPS 197, Appendices B and C.1) and against the reference model's
vectors, and a memory-controller model that returns beats out of order with
bounded latency. Every verdict, tweak and data beat is checked, and so is
every rule of the interface on order, IDs and resets.

The testbench also bounds the macro enables, because an SRAM enabled
without an access wastes power and need not change any port. Each macro
model adds its enabled cycles (chip enable, or the enable of a register-file
port, high at a clock edge) to a counter of its shape, held in a package in
the model's own file. The bench reads these counters and nothing inside
``dut``, so the check runs in the same form in RTL simulation, on both
netlists and in the mutant runs. It compares the counts over a window
between two quiet points with the accesses that it drove and saw at the
ports in that window. A quiet point lies at least eight cycles after the
last accepted request, response or memory request, with no ID pending, no
tag fetch outstanding and no register write in progress. A core reset ends
a window unchecked, so runs with core resets in mid-traffic are checked only
between them. After a register-port reset no window ends until an access has
completed. Every run must check at least one window.

======================  ===============================================================================
Macros                  Bound on the enabled cycles in a window
======================  ===============================================================================
address tags            at most 4 x lookups + fills + read-outs, at least 4 x lookups + fills
tag data                at most the address-tag count + 7 x fills + 8 x read-outs + tag stores
holding buffer          at most beats in + beats out + 2 x cycles in which ``n_rd`` stalls
register-file reads     at most 3 x reads + 2 x writes + the replays that the address-tag count allows
register-file writes    at most all handshakes on ``n_req`` + 2 x key commits
======================  ===============================================================================

A lookup reads all four address-tag macros and four tag-data macros, and
the lookups are the handshakes on ``n_req`` (those dropped for a busy ID or
type 3 included) and the replays. A fill, counted by its tag fetch, writes
eight tag-data words and one address tag. A victim read-out, counted by its
tag write-back, reads eight tag-data words and at most one address tag. A
tag store writes one tag-data word. Reads, writes and tag stores count only
when accepted and not dropped. Each admitted line reads both key macros, and
a read also reads its pending-table word. Replays are not seen
at the ports, so the bench takes them as the register-file reads left over
after the admissions, and the address-tag count then bounds the
register-file reads from both sides. A holding-buffer read dropped at a full
output register is read again, and cancels the read issued behind it, so
each stalled cycle allows two reads more.

Testbench runs
--------------

===================  ======================================================================
Run                  Contents
===================  ======================================================================
workload             sustained traffic at the limits of the interface section Throughput;
                     prints ``cycles_per_line`` and ``write_hit_latency``; sweeps the key
                     steps of the last round units after its figures are taken
fips                 the FIPS 197 key through the tweak, and keys built backwards from
                     chosen round keys so that every byte value passes every lane of the
                     first key steps
miss                 misses, fills, dirty write-backs, replays, joining a fill, more tag
                     lines missing than there are fill slots
tagstore             tag stores beside lookups and misses of the same set and word, the
                     recolor 0xA to 0x5 with the neighbouring lines checked, back-to-back
                     tag stores on one word, write hits around a dirty eviction, four tag
                     lines filled into one set behind tag stores in other sets
writes               back-to-back write hits and replayed writes, in realms below and
                     above 31
reads                read bursts, ready gaps, out-of-order and interleaved returns
backpressure         random ``s_mreq_ready`` and ``s_mwd_ready``, then dirty victims back
                     to back under a slow request channel
regs                 every register, key and base changes in mid-traffic, realm enables,
                     ID reuse and type 3
core_reset           the core reset alone in mid-traffic for 12 cycles, a register access
                     during it, and a core reset at each step of a realm-enable write
reg_reset            the register-port reset in each phase of an access and during a
                     drain, both resets together, swept over one whole access
random (two seeds)   a random mix with moderate back-pressure
===================  ======================================================================

All twelve runs pass in Verilator and in the project's simulator. The
workload gives 2.000 cycles a line and a write-hit latency of 4 cycles. The
testbench is locked, and every core reset in it lasts at least 12 cycles, the
minimum of the interface (section Resets).

Top-level tests
---------------

A second top-level bench (``tests/top``) holds the cases that the locked
testbench cannot take. It drives the block through its ports alone, with its
own memory model and the testbench's AES package for the expected tweaks.

===================  ======================================================================
Run                  Contents
===================  ======================================================================
``make top-order``   five tag lines of one set with every fill slot and way busy, a read
                     sent to the retry list, then a write to the fifth line, a tag store,
                     a read and a write of one line in every order that begins with the
                     write; 1,440 timings of each order (tag returns of 98 to 113 cycles,
                     six cycles for the read that fills the list, five gap patterns),
                     592 of them distinct by acceptance and answer cycles; each verdict
                     and tweak against the last tag store accepted before it, and the
                     run fails with fewer than 32 distinct timings in an order
``make top-hit``     every fill slot busy and a read of an uncached tag line sent to the
                     retry list, then a write or a tag store that hits another tag line of
                     the set, accepted one, two or three cycles after the read; the verdict
                     must be sampled at edge 4 (tag lines answered 300 cycles after their
                     fetch, data 20 cycles after its read), and a case fails when an
                     acceptance leaves its planned cycle
``make top-rate``    the interface's sustained workload with the second beat of every
                     data read on the last free ``s_mrd`` cycle within 136 cycles of the
                     read's acceptance, over a window of 8,000 cycles; fails above one
                     line every two cycles or with a read back later than the bound
``make top-rate-``   the same at 128 cycles, over a window of 32,000 cycles
``bound``
===================  ======================================================================

The order test fails 744 of its 8,640 cases on the RTL before the retry-list
rule for burst replays (commit 48be9bc), all with the last four requests accepted back
to back ahead of the retry burst, and passes all of them after it.

The rate test answers each data read against its acceptance on ``n_req``, so
nearly every read returns exactly at the bound. The second beat is booked
on the last ``s_mrd`` cycle within the bound that no other beat holds, and the
first beat 0 to 2 cycles ahead of it. Tag lines return 40 to 90 cycles after
their fetch, and a tag beat moves a data beat booked on its cycle to an
earlier free one. The run fails when a read's second beat comes later than
the bound or when the cycles per line, printed to three decimals, exceed
2.000. It also checks every read's data, every verdict and tweak, and that
each request leaves once.

========  ==========================  ==========================
Bound     Cycles per line, 8,000      Cycles per line, 32,000
========  ==========================  ==========================
120       2.000                       2.000
124       2.000                       2.000
126       2.000                       2.000
128       2.000                       2.000
130       2.001                       2.000
132       2.002                       2.001
134       2.005                       2.004
136       2.010                       2.011
========  ==========================  ==========================

The figures are those of seed 1. At 128 cycles both windows give 2.000 with
seeds 1, 2 and 3 (1.999 with seed 2 over 8,000 cycles), so the interface
states 128 cycles. At 130 cycles the 32,000-cycle window still gives 2.000
with all three seeds, but the 8,000-cycle window gives 2.001 with seeds 1
and 3, because a few lost admission slots already show there. The run at 136
cycles fails and is listed as a miss (``release15/read-return-rate``).

The IDs set the limit. The requester refills every freed ID at once, so the
IDs stay in use and the mean hold comes to 126.3 to 127.0 ID cycles a line at
every bound, against the 128 that 64 IDs allow at two cycles a line. Only the
split of the read's hold moves with the bound:

=====  ==============  ==============  ==============  ==============  ==============
Bound  Read, return    Read, leave     Read, total     Write           Tag store
=====  ==============  ==============  ==============  ==============  ==============
120    120.0           52.9            172.9           32.2            4.0
130    130.0           42.8            172.7           32.6            4.0
136    136.0           38.0            174.0           32.2            4.0
=====  ==============  ==============  ==============  ==============  ==============

The hold times are means in cycles over the 32,000-cycle window, seed 1,
from acceptance to the ID's release on ``n_rd``, ``n_wt`` or ``n_wv``. A
read leaves no sooner than 31 cycles after its second beat, because the
tweak unit admits a read only once both beats are in the holding buffer. A
write leaves no sooner than 30 cycles after its acceptance. The part of the
read's leave time above 31 cycles is the wait for admission, and it shrinks
from 21.9 cycles at 120 to 7.0 at 136. From about 12 cycles of wait down,
at 130 cycles and above, some admission slots find no line ready, and the
rate drops. ``s_mrd`` is busy in 68% of the cycles at every bound, and the
holding buffer has an entry for every ID, so neither binds.

Mutants and coverage
--------------------

The mutation check of the sign-off command catches 28 of 30 mutants over all
modules and 18 of 20 in control logic in release 1.6 (run r107). The
survivors are the realm-judgement flag below, the flush-state term of the
base switch, ``flush_req`` inverted in the flush start, and the set-mask
update of the retry list inverted (release 1.5: 29 of 30 and 18 of 20, run
r98; release 1.2: 28 of 30 and 16 of 20, runs r52 and r56). The testbench
is locked, so no survivor gets a better test in it, and the survivors of
each release stay listed:

* the retry list's set-mask update inverted, which marks every set but the
  appended one on each lookup. No locked run has a burst replay that hits
  while the list holds an older request of its line, but the cache unit
  bench (``make unit``) fails it with 25 errors in 2 of its 18 cases: write
  verdicts against stale tags, a tag line fetched twice and the assertion
  that at most one way hits,

* the flag that keeps a request's realm judgement for its replay stuck at 0,
  which only enabled requests read, since a request in a disabled realm never
  misses,
* the flush-state term of the base switch stuck at 1, because the flush-done
  pulse that it guards comes only in the flush state,
* a PLRU bit stuck at 1, which changes only the victim choice,
* the write-clock enable of the pending table stuck at 1, which opens the gate
  in idle cycles and changes only power,
* the ``target_busy`` condition of one list's ``head_write`` stuck at 0, which
  the RTL assertion on the write-queue credits catches in Verilator but the
  mutation runs, which carry no assertions, do not,
* ``flush_req`` inverted in the flush start, which the prover did not settle
  in its time.

Arrays that several clock gates write are packed, because the mutation
prover cannot model a memory with several write clocks; written unpacked, the
tweak unit's write queue left every survivor untried.

The coverage check of the sign-off command reaches 100% of the RTL's 1,042
lines and 466 branches on the twelve testbench runs (run r107; release 1.2:
1,002 and 454, run r52). The RTL switches no coverage off, so there is no
exclusion to give a reason for. The command itself leaves out 58 points in
constant functions and in code that parameters switch off. Coverage is part of the front-end sign-off in CI from
RTL freeze on.

Netlist simulation
------------------

The sign-off command runs every testbench run on the synthesized and on the
final netlist, from three random start states and from all ones, and all of
them pass (run r07). Two simulations of the project's own run on the final
netlist with the kit's cell models, in four states and without delays:

======================  ======================================================================
Run                     Contents
======================  ======================================================================
``make scan-shift``     traces the 16 chains from ``scan_in`` to ``scan_out`` through the
                        hold buffers and checks that each holds 870 or 871 flops and
                        inverts an even number of times between flops, then holds
                        ``test_mode`` and ``scan_en`` high and shifts 2,805 cycles of
                        walking and random bits through all chains at once, and compares
                        every ``scan_out`` bit once the chain is flushed
``make reset-x``        starts with every register unknown, asserts both resets for their
                        minimum length with every input idle, and fails when a valid,
                        ready or acknowledge output is unknown in the 50 core cycles after
                        the synchronized release
======================  ======================================================================

Both pass on the final netlist of run r97 (30,956 bits compared, no
mismatch, no unknown, and the seven handshake outputs known from the first
cycle). ``make gate-faults`` plants eight faults in copies of the netlist (a
scan input tied low, two swapped scan inputs, an extra inverter, a stuck scan
enable, a clock gate without its test enable, and three outputs whose flops
lose their reset) and each of them makes its check fail.

Their limits: the runs have no delays, so shift timing is left to the timing
checks; the expected scan stream is derived from the same netlist, so a
reordering that keeps every chain length would pass; only shift is simulated,
not capture; and the reset run checks that outputs are known, not their
values. The data outputs ``s_mreq_write`` and ``scan_out`` stay unknown after
reset in functional mode, which the interface allows, since they are read
only under ``s_mreq_valid`` and in test mode.

Routed check
------------

``make check-routed`` reads the flow's logs. It fails on a router violation
left by detailed routing or by the ECO stage's own detailed route, on an ECO
log that gives neither a violation count nor the verdict that the routed
design stands, and on negative setup or hold slack in any mode and corner of
the final report, which times the extracted layout. Its bad inputs in
``make check-faults`` are a hold miss, a routing log without a count, an ECO
route that ends with violations and an ECO log without a verdict.

The flow's extraction is not the sign-off command's. On the r11 layout they
differed by 4.0 ps of hold at an address-tag macro input (run r12), so a
layout that passes this check can still fail at sign-off by that much. The
ECO stage keeps 6 ps at the macro inputs for that reason, as derived in the
specification's section Hold margins.

Don't-use check
---------------

``make check-dont-use`` reads the components of the final layout and of the
floorplan stage's layout, which holds the netlist as the scan swap left it.
A final cell whose master matches a pattern of the flow's don't-use list
fails unless the floorplan layout holds the same instance with the same
master. Two kinds of listed cells pass that way and are meant to: the scan
flops (SDFHx1, SDFHx2 and SDFHx3), which the scan swap puts in place of each
plain flop by name, and the clock gates (ICGx2) that the RTL instantiates. A
scan flop that a repair later resizes fails, because the list bars every
repair's choice. The cells of the flow's fill list are left out, since the
fill stage takes no don't-use list and needs FILLERxp5, which the list names,
for gaps of one site. The check also fails on a missing layout, a layout
without a COMPONENTS section, a component that it cannot read and an empty
list or fill list.

The release 1.0 layout (run r14) fails it with 20,137 cells chosen after the
floorplan, 19,312 logic cells and 825 resized scan flops. Of these, 3,819 were
added after the floorplan and 16,318 were resized from another master. The
13,062 scan flops and clock gates kept from the scan netlist pass.

=================  =======  ===================================================
Pattern            Cells    Largest masters (both threshold voltages)
=================  =======  ===================================================
``*x1p*_ASAP7*``   8        NAND2x1p5 5, NOR2x1p5 3
``*xp*_ASAP7*``    19,304   INVxp33 9,737, INVxp67 2,267, HB1xp67 1,810
``SDF*``           825      SDFHx2 388, SDFHx1 354, SDFHx4 77, SDFHx3 6
``ICG*``           0
``DFFHQx4*``       0
=================  =======  ===================================================

Its bad inputs in ``make check-faults`` are copies of the placed layout with a
logic cell turned into INVxp33, with a scan flop resized from SDFHx1 to
SDFHx4, without the COMPONENTS section and with a component cut short, each
judged against the unchanged placed layout, and a run without a list, fill
cells or floorplan layout.

DRC sample coverage
-------------------

The sign-off command runs its DRC deck on 74 of the die's 370 windows of
10 um, drawn by the seed. ``make drc-seed DRC_SEED=N`` draws another sample
into a folder of its own, and ``make drc-windows`` maps the window clips of
every DRC folder in the build to their windows and prints their union. The
command does not print its windows, so the script names a clip's window by
the span of the clip's shapes, and fails when two clips of one folder name
the same window. It also fails on a folder without clips and on a clip with
no shape, which ``make check-faults`` shows. With the final DEF and its LEFs
it also sorts each uncovered window by what it holds (over macros only, cells
or routing, or empty outside the macros) and fails while a window with cells
or routing is uncovered. The draws of release 1.0 and release 1.2 are counted
in their records; on the release 1.2 layout ten draws cover 244 of 370
windows (run r57), and the target stays open.

Placement check
---------------

``make check-placed`` times the placed layout in both modes with parasitics
estimated from placement. It judges setup at the slow corner, the macros
(placed, inside the core, on the manufacturing grid and apart) and that every
supply pin is on a supply net of its kind. Hold at the fast corner is printed
as a figure and not judged, because hold with ideal clocks before the clock tree
is not repaired by design. Hold is judged from the clock tree on, by the routed
check (``make check-routed``), the final checks and the sign-off command.

Release 1.1 missed setup in this check by 49.4 ps at the slow corner (run
r23 layout). The release 1.2 placed layout meets it (r51 layout), and the row
is gone.

Hold classes
------------

``make hold-classes`` counts the hold buffers of the final layout (cells named
by the hold repair) by the ends they feed: scan inputs alone, flop data
inputs, macro inputs, output ports, and those that the ECO stage added, which
the stage lists by name. It sorts the flop-to-flop buffers by the modules of
their two ends and by whether the two flops share a leaf buffer, a parent
buffer or neither, and it does the same for every scan hop. It reports and
judges nothing. The release 1.1 figures are in the run record of runs r16 to
r38.

Register power
--------------

``make register-power`` traces the clock of every register of the final
netlist back to its clock gate or clock port, and reads the workload activity
and the per-instance power of the last whole sign-off run. It gives each gate
with its registers, the share of cycles in which it is enabled and their
power, and each ungated register with the share of cycles in which its value
changes. It stops on a register whose clock it cannot trace, and on a
register missing from the activity or power file. A truncated activity file,
a missing power row and a register clocked from a data input were each seen
to stop it.
Registers whose clock pin sits on a tie cell (the spare flops) are counted
apart.

Clock gating
------------

``make equivalence-frozen`` proves the RTL of the working tree equal to the
frozen RTL of commit 2e691cd. The four SRAM wrappers are black boxes in both
and are compared at their pins, with their clock-enable and test pins left
out, and the clock gates are proved as the enables of their flops. Release
1.2 is EQUIVALENT. ``make equivalence-frozen-fault`` plants one changed enable
in a copy of the RTL and must end NOT-EQUIVALENT.

``make wrapper-proof`` proves each gated wrapper against its frozen self
with a two-word model of the macro in which read data is free after a cycle
without a read. Memory words are compared always and read data only in the
cycle after a read. A planted wrapper whose gate opens on the write enable
alone must fail, and does. The same target proves, for each of the 17
instances, that every access meets its gate open, and a planted pending-table
gate opened by reset alone must fail.

Each gated array that reset or the flush clears has an assertion in the RTL
that it is clear in the cycle after, and each consumer of macro read data
has an assertion on the ungated clock that the data is used only in the
cycle after its read. ``make check-late-read`` runs the locked testbench on a
copy that skips the key read when the realm repeats; the bench's own checks
pass that copy, and the read-data assertion must stop it, and does.

Spare cells
-----------

``make check-spares`` reads the final and placed layouts and lists each
spare group with its cells and places. It fails on a spare output with a
load, a spare input not on a tie cell, a group that the placed layout had and
the final one lacks, a barred or unfixed spare cell, spares over 1% of the
standard-cell area, and a logic cell more than 25 um from every group. Its
nine bad inputs are in ``make check-faults``.

Window power
------------

``make power-window`` runs the power check of the sign-off command over the
workload's measured window alone (``signoff/tce_window.toml``) and prints the
power by group beside the last whole run's. It stops on a missing report,
figure or group, on groups that do not add up to the total, and on runs of
different layouts, constraints or bench.


Revision 2
----------

This section gives the checks of the metal change of releases 1.3 and 1.4,
whose make files lie in ``eco/make`` and run at commit 59977eb. Release 1.5
holds revision 2 in ``rtl/`` and ``tb/`` and runs none of them.

The testbench of revision 2 is the release 1.2 testbench with
``eco/tb.patch`` applied to a copy (``make eco-bench``). The expected ID
comes from the define ``TCE_ID`` of the variant's design description, and
no existing test changes. The twelve runs stay, and the new tests run inside
them:

==============  ==========================================================================
Run             REALM_FAULT tests
==============  ==========================================================================
regs            a set by a read, a write and a tag store in a disabled realm; no set by
                enabled realms, a bad type or a reused ID; REALM held from the first
                request while later ones arrive; writes of 0 and of other bits change
                nothing, a write of 1 clears; a clear one cycle before, in the same cycle
                as and after a set, the same-cycle case keeping FAULT and taking the new
                realm; unused bits read 0 under all-ones write data; ID 0x54434502
core_reset      the core reset in mid-traffic clears FAULT, also in the cycle after a
                disabled request was accepted
workload,       a background reader compares REALM_FAULT with the bench's model while
random          traffic runs, and the random runs also clear it
==============  ==========================================================================

FAULT is set at the third rising edge of ``clk`` after acceptance, and the
bench checks that edge exactly. With traffic running the model accepts any
realm that may have been disabled at the time, so the workload and random
runs check a superset there.

The survivors of release 1.2 that change the function got tests: the PLRU
bit of every set (tagstore run, through the dirty victim's write-back), and
the ``target_busy`` term of a list's ``head_write`` (miss run, a read and a
joining write on each fill slot and the retry list). The pending table's
write-clock enable stuck open changes only power, so the bench bounds the
pulses of that gated clock by the lookups and key commits of a window, and
the mutant fails it. Three mutants survive the revision 2 bench and stay
listed, each passing all twelve runs when applied by hand: ``s0_kept`` stuck
at 0 changes ``n_wv_verdict`` only while ``n_wv_valid`` is low (a disabled
request never misses, so it is never replayed); the flush compare of
``switch_base`` stuck at 1 changes nothing because ``flush_done`` pulses only
in the flush state; and ``flush_req`` inverted in ``flush_start`` changes only
the gate's power because the flush line is already 0 while the flush machine
is idle. The sign-off mutation check of ``tce-eco1`` caught 29 of 30 and 18
of 20 in release 1.3 (run r73) and again in release 1.4 (run r85), where
coverage is 100% of 1,018 lines and 460 branches. The second draw's
survivors are analysed below.

``make eco-proof`` proves, in both directions, that the revision 2 RTL equals
the release 1.2 RTL once the read data of addresses 0x000 and 0x060 is masked
to 0 in copies of both. The checker compares free registers, not register by
register, because the variant's seven new registers have no partner, and
``scan_en`` and ``test_mode`` are left free. ``make eco-proof-fault`` swaps
the two ERROR flags in the read of a copy and must end NOT-EQUIVALENT in both
directions, and does.

``make eco-equivalence-layout`` proves the changed database against the
revision 2 RTL, with the used spare cells kept and the spare flops named after
the registers that they hold (EQUIVALENT, run r73). ``make
eco-equivalence-fault`` plants a wrong connection into a copy of the change
(the sed expression ``ECO_FAULT_PLANT``, by default the predecoded clear flop
in place of the predecoded ID flop in the read merge of bit 0) and rebuilds its
database. The whole-design check of that copy ended NOT-EQUIVALENT in 201 s in
run r75, but undecided after 13 to 15 minutes twice on a loaded machine, so
the target compares the change and the planted copy only over the fan-in cones
of the registers, macros and outputs that their spare cells reach. The
registers that end the cones become inputs of both designs, and a register is
taken whole as the RTL holds it. The change must be proved equal over its
cones, because a difference that the cut alone creates would otherwise pass
for the planted one, and the planted copy must be shown to differ. Any other
verdict, a failed step or a time-out after ``ECO_FAULT_BUDGET`` seconds fails
the target.
Release 1.4 builds revision 2 in the form of its metal change, with three
predecoded flops (Tulear-TCE specification, section Revision 2). The release
1.3 variant stays the functional reference: ``make eco-proof`` still holds it
against release 1.2, and ``make eco-bench-reference`` runs every run of the
variant bench on it with the simulator. ``make eco-induction`` proves the
register block of the release 1.4 variant equal to that of the release 1.3
variant by k-induction from the reset. The two blocks are renamed into one
miter whose assertions keep every shared register equal, each predecoded
flop equal to the execute state and its compare of the command registers,
and the outputs equal. Both clocks are free inputs, so their edges come in
any order or together, and the resets are held until each clock has risen
twice. The new flops power up unknown and clear only at the first reset
edge, when the read-data register already loads, so the read-data register
is compared from the first command on and ``reg_rdata`` from the first
acknowledge; neither is read before then. The other sources of the two
variants are checked byte for byte equal first. The equivalence checker gave
no answer on this pair in modes reset, replace, twoway and settled (the
three flops have no partner), so SymbiYosys stands in for this step. ``make
eco-induction-fault`` compares the ID flop with 0x004 in a copy and must end
in a counterexample.

The core-reset run lands a core reset on the latch edge of a read and of a
write of 1 to 0x000 and to 0x060, and then checks the ID and that FAULT is
clear. ``make eco-bench-predecode`` runs the variant bench on the release 1.4
variant with the define ``TCE_PREDECODE``, which binds a checker of the
invariant into the register block; the define stays out of the design
description, because the sign-off command refuses a bench that reaches
inside the design. A copy with the ID flop compared to another address fails
5 of the 12 runs, and one without the reset in its D fails all 12.

A second mutant draw (seed 2) on the release 1.4 variant left eight
survivors in logic outside the change (26 of 30 and 16 of 20 caught); with
the tests below it catches 29 of 30 and 19 of 20 (run r87). Five got tests in
``eco/tb_tests.patch``, applied after the variant bench's own patch: the
victim choice of a miss right behind a hit (``ahead_set`` and the PLRU touch,
tagstore run), the list links and write flags of every ID with heads and
joiners from different halves of the IDs (miss run, where a read replayed as
a write eats a write credit until the block stops), a write raced against a
KEY3 commit at eight clock offsets (regs run, the drain wait), and no
register-file clock edge in a cycle without a due access (every run, the
read gate of the key memory). Two are equivalent: a slot in REPLAY taken as
free only matters on a miss, and no miss reaches the tag stage while a slot
replays; and the retry list's busy bit in ``burst_start`` matters only when
``kick`` is high with the retry list empty, which happens two edges after the
pop that emptied a slot's list, when a lookup is already in flight. The
gating bound for ``flush_req`` inverted in ``flush_start`` needs a counting
model of the clock-gate cell in the sign-off's simulation, which would
replace the library's model in every sign-off simulation, so it stays a
listed survivor: in a scratch copy with such a model the mutant failed 4 of
the 12 runs.

``make eco-compare-timing`` times the changed database against a null change,
the release 1.2 DEF through the same splice and read-back, one mode and
corner a session (integration notes, section Spare cells). ``make
eco-compare-fault`` puts a spare input on a clock leaf outside the change and
must see the comparison fail, and it does.

``make check-spares`` with ``USED_SPARES`` counts the listed spares as logic
and fails on a listed spare with an input on its tie net or floating, and on
an unlisted spare that changed; five bad inputs are in ``make check-faults``.
