Tulear-TCE specification
========================

Tulear-TCE is the memory-tag check and tweak engine of one memory controller.
It holds every read and write in a pending table, checks the pointer tag
against the line's granule tags in a four-way tag cache, and encrypts the line
address, granule tags and realm under the realm's key to give the tweak that
the cipher lanes use. The chip places four copies. The block is implemented
flat in ASAP7 as the level ``tce`` at 690 ps. The ports, registers and the
behaviour seen at them are specified in the interface document. This document
specifies how the block is built.

Units
-----

================  ============================================================================
Module            Contents
================  ============================================================================
tce               ports, reset synchronizers, register clock mux, unit instances
tce_cache         the lookup side: groups the six units below
tce_ingress       request register, ID check, macro-cycle arbiter, ``n_req_ready``
tce_pending       pending table (1R1W 64x64) and per-ID pending bits
tce_tag_lookup    address tags, tag data, valid and dirty bits, compare, pseudo-LRU,
                  tag-store merge and forwarding
tce_tag_fill      four fill slots with line buffers, write-back buffer, victim read-out,
                  waiting lists and replay, retry list, flush for a base change
tce_check         check lanes, verdict register, ``n_wv``, result array, write-queue push
tce_mem_port      data-read queue, tag request queue, ``s_mreq`` arbiter, ``s_mwd``
tce_tweak         write queue, read admission, key macros, round units, ``n_wt``
tce_round_unit    one AES round with its key step, iterated ceil(10/ROUND_UNITS) times
tce_return        holding buffer, bank arbiter, release queue, output register, ``n_rd``
tce_regs          register-port handshake, crossing to the core, register map, commits
================  ============================================================================

Wrappers stand between the logic and every macro or special cell.

=================  ===============================  ====================================
Wrapper            Contents                          Ports
=================  ===============================  ====================================
tce_sram_256x64    one fakeram_256x64               clk, ce, we, addr[7:0], wdata[63:0],
                                                    rdata[63:0]
tce_sram_64x28     one fakeram7_64x28               clk, ce, we, addr[5:0], wdata[27:0],
                                                    rdata[27:0]
tce_sram_64x256    one fakeram7_64x256              clk, ce, we, addr[5:0], wdata[255:0],
                                                    rdata[255:0]
tce_rf_64x64       one fakeregfile_64x64, 1R1W      clk, re, raddr[5:0], rdata[63:0], we,
                                                    waddr[5:0], wdata[63:0]
tce_clock_gate     ASAP7 ICG cell                   clk, enable, test_enable, gated_clk
tce_clock_mux      test clock select                clk_func, clk_test, test_mode, clk_out
tce_sync           two-flop synchronizer            clk, rst_n, d, q
tce_reset_sync     reset synchronizer with bypass    clk, arst_n, test_mode, rst_n
=================  ===============================  ====================================

A macro's read data is valid only in the cycle after a read (``ce`` high,
``we`` low), so the logic registers what it needs. A write overwrites the word.
Read data after a write cycle, and a read and write of one address of the
register file in one cycle, are undefined, and the logic never uses them.

Every clock gate is enabled while its domain is in reset, and its
``test_enable`` is ``scan_en``.

Internal resets are synchronous and active low (``rst_n`` on every unit). The
core units get the synchronized ``rst_n`` and the register-port half of
``tce_regs`` gets the synchronized ``reg_rst_n``.

Lookup pipeline
---------------

The ingress register is the single owner of the twelve cache macros. In each
cycle it holds one operation: a new request, a replay, a fill write, a victim
read-out, a tag-store write or nothing. The arbiter reserves a cycle for
anything but a new request two edges ahead by registering ``n_req_ready`` low,
so no new request is captured into that cycle and an accepted lookup never
waits.

======  ======================================================================
Edge    Action of a lookup accepted at edge 0
======  ======================================================================
0       request captured in the ingress register; ID check against the pending
        bits
1       pending-table write at the ID; reads of the four address-tag macros at
        set address[16:11] and of the four tag-data macros that address[8]
        selects at word {address[16:11], address[10:9]}; a read pushed to the
        data-read queue
2       hit way from the four 23-bit compares of address[39:17] with the valid
        bits; the 16-bit slot that address[7:6] selects registered beside each
        tag-data macro; for a tag store the four whole words too; on a miss the
        victim chosen and its valid bit cleared, the slot allocated or joined
3       way select, check lanes and verdict registered; ``n_wv`` driven from
        this register; a tag store writes its merged word; a write pushed to the
        write queue; a read's result written to the result array
4       a write hit's verdict sampled by the receiver
======  ======================================================================

The address-tag read and its 23-bit compare stay in one cycle.

A tag store keeps the whole word of its hit way, merges its color into the
slot and writes the word back at edge 3 in a cycle that the arbiter reserved,
so a tag store costs one ingress cycle. The lookup one cycle behind it that
reads the same word takes the merged word by forwarding. A tag store's way
cannot be evicted between its compare and its write: an eviction registered
before its compare reaches the compare through the bypass of the valid bits,
so the store misses, and a later miss never picks the way of a tag store at
its write. An assertion holds the way valid at every tag-store write.

The pseudo-LRU state and the valid and dirty bits are written one edge after
the compare that changes them, to keep the compare path short. The next two
lookups take the new values by bypass.

The valid and dirty bits of the 256 cache lines are flops. The address-tag
macros hold only the 23-bit tags and are written only by fills.

Misses and fills
~~~~~~~~~~~~~~~~

A miss joins the fill slot that already fetches its tag line, or allocates a
free slot. The victim is chosen by tree pseudo-LRU among the ways of the set
that have no fill in flight and are not the way of a tag store at its write.
Its valid bit is cleared at edge 2. A dirty victim is read out in four cycles
into the write-back buffer, and its write-back request is issued before the
fetch of the new tag line. The fill writes the tag data first and the address
tag last, sets the valid bit, and then replays the IDs that wait on the slot in
acceptance order, ahead of new requests. ``n_req_ready`` stays low from the
fill's first write until the last replay of that slot has entered the ingress
register.

A miss that can neither join nor allocate a slot, and every miss accepted after
it while it waits, goes to the retry list in acceptance order. While the retry
list holds an ID, ``n_req_ready`` is low. When a slot frees, the retry list is
replayed in a burst, ahead of new requests. A fill can complete during a
burst, so a burst replay that hits also goes back to the list while the list
holds an ID of its set. A 64-bit mask marks the sets that have an ID in the
list and clears when a burst takes the whole list. ``n_req_ready`` stays low
until the last burst replay has passed its tag compare, so no new request is
looked up beside a burst replay.

Other lookups never wait on the mask, so a hit keeps its verdict at edge 4.
A slot's own replays are older than every ID in the retry list. A new request
accepted before ``n_req_ready`` falls can meet an older request of its line in
the list only on a line that is not cached, and no fill completes before its
tag compare, because the fill holds ``n_req_ready`` low from its first write
and writes the address tag last.

A slot issues its fetch only after every write-back of the same tag line has
been requested, and tag requests leave in the order in which their slots were
allocated, so a re-fetch never overtakes the write-back of a dirty victim of
the same tag line. No retry replay is scheduled while a slot is filling or
replaying, so a request from the retry list never overtakes an older request
that waits on a slot for the same line.

Replays read their request word from the pending table. The tweak admission
has priority on the pending table's read port. A replay that loses the port in
its reserved cycle leaves that ingress cycle empty and tries again.

Write queue and back-pressure
-----------------------------

Eight entries hold writes between the verdict stage and the tweak admission. A
write takes a reservation before its lookup starts, whether new or replayed,
and a write that misses gives it back. ``n_req_ready`` is registered, and it is
high only while the free entries cover every write that can be accepted before
it falls. A replay of a write waits while no entry is free. The write queue
therefore never overflows.

``n_req_ready`` is low during a core reset and two cycles after it, in a cycle
reserved for another operation, while a commit drains the block, while the
retry list or a replay burst runs, or while the data-read queue or the write
queue cannot take one more request, and high in every other cycle.

Tweak
-----

Admission alternates between the write queue and the reads that are ready
(lookup done and both beats in the holding buffer) when both wait. Among ready
reads it picks by round robin. A read is admitted only with a free slot in the
release queue, so a stalled read return holds reads back at admission and never
blocks writes. A read's address and realm come from the pending table, and its
granule tags and verdict from the result array.

The realm's key is read from the two key macros (low and high halves). The
first AddRoundKey is applied at admission. ``ROUND_UNITS`` round units follow,
each performing ceil(10/ROUND_UNITS) cycles of one round with its key step, and
the unit that performs round 10 skips MixColumns there. Each unit holds the
state of the round in progress and the round key of the next round, so the key
step runs beside the round and not in front of it. A unit accepts a new line
every ceil(10/ROUND_UNITS) cycles, and the pipeline never stalls. With five
units the pipeline admits one line every two cycles.

One round with its key step took 576 ps in synthesis at the slow corner and
left 0.3 ps after placement with 19% SLVT cells, which leaves no room for the
clock tree and routing. Each unit is therefore split into two half-round
stages (``HALF_ROUND`` = 1). The state is cut after ShiftRows and the key
after the S-box of its last word, each half takes at most 400 ps, and a unit
holds two lines interleaved. Lines enter in pairs on consecutive cycles, so the
rate stays one line every two cycles and the latency from admission to the
tweak doubles to 24 cycles.

A write's tweak leaves on ``n_wt`` from a register. A read's tweak and verdict
go to the release queue, in admission order. A line with verdict 2 gets an
all-zero tweak.

Return path
-----------

Each data beat from ``s_mrd`` (``s_mrd_id[6]`` low) is written into bank
``s_mrd_beat`` of the holding buffer at entry ``s_mrd_id[5:0]``. Tag-line beats
(``s_mrd_id[6]`` high) go to the fill slot. A return always wins its bank. The
head of the release queue reads its beats from the bank that the return leaves
free in that cycle, so the two beats leave in either order. A beat leaves from a
256-bit output register that holds it while ``n_rd_ready`` is low. A read that
lands while the register is still full is dropped and read again. The ID of a
read is free after its second beat leaves, and so is its release slot.

The release queue holds ceil(occupancy / 2) + 2 lines, where occupancy is the
number of cycles from admission to the second beat leaving. That is about 28
cycles with half-round stages, so the queue holds 16 lines (``RELEASE_DEPTH``).

Register port
-------------

The register-port half of ``tce_regs`` captures an access into held registers
and raises a request level that crosses to the core through a two-flop
synchronizer. The core half latches the command on the request's rising edge,
performs it and raises an acknowledge level, which crosses back. The register
port then raises ``reg_ack``, waits for ``reg_req`` to fall, and drops its
request level. The core drops its acknowledge when it sees the request fall.

The core half also drives a busy level, high from latching a command until its
acknowledge has fallen. After a register-port reset the register port raises no
new request until the synchronized busy and acknowledge levels are both low, and
it never acknowledges a command that was issued before the reset.

Revision 2
----------

Revision 2 (release 1.3) adds the ``REALM_FAULT`` register of the interface
description and reads 0x54434502 as its ID. It is the same design as revision 1
in every other respect, and it was made in metal on the release 1.2 layout.
``rtl/`` holds revision 2 in the form of the release 1.4 metal change. The patches in ``eco/`` give the release 1.3 and 1.4 changes on
the release 1.2 RTL and run at commit 59977eb.
``tce_check`` drives two more outputs, ``disabled_seen`` (a lookup ends in
stage 2 with the disabled verdict, ``s2_done`` and ``s2_disabled``) and
``disabled_realm`` (``s2_realm``), which ``tce_cache`` and the top carry to
``tce_regs``. There the flag and its realm are seven flops on the free-running
clock, like the error flags, with a synchronous clear by the core reset on the
flag only. The realm needs no reset, because it is read only while the flag is
set. The flag is set on ``disabled_seen``, kept until a write of 1 to bit 0
while no set comes in the same cycle, and the realm loads on ``disabled_seen``
while the flag is clear or being cleared.

Release 1.4 builds the same revision in the form of its metal change, given
by a second patch (``eco/predecode.patch``) applied over the first. Three
more flops on the free-running clock compare the held access as the core
latches it, each with the core reset in its D: ``id_execute`` for a command to
0x000, ``realm_fault_execute`` for a command to 0x060, and
``clear_realm_fault`` for a write to 0x060 with ``wdata[0]`` set. Each is set
through the execute cycle of its command and equals the execute state and its
compare of the command registers in every reachable state, so the clear of
the flag is a flop. The read-data register keeps the release 1.2 read value
and hold in front of its D, and revision 2 is applied after it: bit 0 drops
the revision 1 ID bit and takes the flag, bit 1 takes the revision 2 ID bit,
and bits 8 to 13 take the realm while the flag is set. The release 1.3 form
stays the functional reference, and the two forms are proved equal (Tulear-TCE
verification, section Revision 2).

Internal signals between the clusters
-------------------------------------

The top connects four clusters: ``tce_cache``, ``tce_tweak``, ``tce_return``
and ``tce_regs``. A signal marked *reg* is a flop output. Widths are in bits.

From ``tce_cache`` to ``tce_tweak``:

=================  =====  ==================================================================
Signal             Width  Meaning
=================  =====  ==================================================================
wq_push            1      a write enters the write queue (never when full)
wq_id              6      its ID
wq_line_addr       34     address[39:6]
wq_tags            16     the four granule tags that its check used
wq_realm           6      realm
wq_verdict         2      verdict (0, 1 or 2)
lookup_done        64     reg; read IDs whose lookup is done and that are not yet admitted
res_rd_tags        16     granule tags of the read ``res_rd_id``, from flops, same cycle
res_rd_verdict     2      verdict of the read ``res_rd_id``, same cycle
pt_rd_data         64     pending-table word, valid in the cycle after ``pt_rd_req``
=================  =====  ==================================================================

From ``tce_tweak`` to ``tce_cache``:

=================  =====  ==================================================================
Signal             Width  Meaning
=================  =====  ==================================================================
wq_pop             1      a write leaves the write queue for the round units
res_rd_id          6      ID whose result is read
pt_rd_req          1      reg; pending-table read, has priority, always served
pt_rd_id           6      reg; its ID
rd_admit           1      a read is admitted; clears its ``lookup_done`` bit
rd_admit_id        6      its ID
wt_free            1      a write's ``n_wt`` transfer; its ID is free
wt_free_id         6      its ID
=================  =====  ==================================================================

Between ``tce_tweak`` and ``tce_return``:

=================  =====  ====  ==============================================================
Signal             Width  Dir   Meaning
=================  =====  ====  ==============================================================
beats_in           64     r->t  reg; both beats of the read are in the holding buffer
rel_push           1      t->r  a read's tweak enters the release queue
rel_id             6      t->r  its ID
rel_tweak          128    t->r  its tweak
rel_verdict        2      t->r  its verdict
rel_credit         1      r->t  a release slot is free again (second beat left)
=================  =====  ====  ==============================================================

From ``tce_return`` to ``tce_cache``: ``rd_free`` and ``rd_free_id`` [6], a
read's second beat has left and its ID is free.

Between ``tce_regs`` and the core clusters:

=================  =====  ====================================================================
Signal             Width  Meaning
=================  =====  ====================================================================
realm_enable       64     reg; REALM_EN and KEY_VALID, to ``tce_cache``
carve_base         34     reg; carve-out base line address, to ``tce_cache``
drain_req          1      reg; hold ``n_req_ready`` low for a commit, to ``tce_cache``
idle               1      no ID pending, from ``tce_cache``
flush_req          1      reg; write back every dirty line and invalidate, to ``tce_cache``
flush_done         1      pulse; the flush has finished, every write-back has sent its data
pending_count      7      number of pending IDs, from ``tce_cache``
err_id_reuse       1      pulse, from ``tce_cache``
err_bad_type       1      pulse, from ``tce_cache``
key_we             1      pulse; write the key, to ``tce_tweak``
key_wr_realm       6      its realm
key_wr_data        128    the key
disabled_seen      1      revision 2: a lookup ended with the disabled verdict, from ``tce_cache``
disabled_realm     6      revision 2: its realm
=================  =====  ====================================================================

``tce_cache`` also has the ``n_req``, ``n_wv``, ``s_mreq`` and ``s_mwd`` ports and
reads ``s_mrd``. ``tce_tweak`` has the ``n_wt`` ports. ``tce_return`` has the
``n_rd`` ports and reads ``s_mrd``. ``tce_regs`` has the register ports. Every
cluster has ``clk``, ``rst_n`` and ``scan_en``. The release-queue depth
``RELEASE_DEPTH`` (16), ``ROUND_UNITS`` (5) and ``HALF_ROUND`` (1) are
parameters of the top that it passes down.

Clocks, resets and test
-----------------------

``clk`` (690 ps) clocks every unit but the register-port half of ``tce_regs``,
which runs on ``reg_clk`` (5 ns, asynchronous). The only signals that cross
between the two are the request, acknowledge and busy levels of the register
handshake, each through a two-flop synchronizer, and the held access and read
data, which the receiving side samples only while the synchronized level says
that they are stable.

Each reset input is asserted asynchronously into a two-stage synchronizer and
released on the second edge of its own clock. Every other register uses the
synchronized reset synchronously, so every other flop can be a scan flop. The
core reset must be at least 12 ``clk`` cycles long, which covers the
synchronizer, the open-forcing of every clock gate (the gate's latch follows
its enable while the clock is low) and one more edge to clear the registers
behind it. The register-port reset must be at least 4 ``reg_clk`` cycles long
for the same reasons. The core reset's length also keeps the read data of an
access that it cuts stable until the register port takes it. The port loads
``reg_rdata`` two ``reg_clk`` edges (10 ns) after its synchronizer catches the
acknowledge, and a core reset of L cycles that falls just after that catch lets
the core perform the read again and rewrite the held read data no sooner than
(L + 5) x 690 ps after the catch, 11.73 ns at 12 cycles.

In test mode (``test_mode`` = 1) a clock mux behind ``tce_clock_mux`` clocks
the register-port half from ``clk``, both reset synchronizers pass their reset
input straight through, and the 16 scan chains shift on ``clk`` at 10 ns. The
``shift`` mode holds only ``test_mode`` at 1 and leaves ``scan_en`` free, so
that the capture paths between the two halves of ``tce_regs`` are timed and
hold-repaired on the one clock. Both resets then reach every other register's
D logic and every clock gate's enable as data inputs of ``clk``, so the shift
constraints give them input delays and their hold is checked and repaired.

Every scan flop shifts on ``clk`` in test mode, so no chain changes clock and
no lock-up latch is needed. The chains are stitched once the clock tree is
built. The flops are taken leaf buffer by leaf buffer in the tree's own order,
depth first and west to east at each level, and cut into 16 chains of 870 or
871 flops (run r97), each of which begins on a core-clock flop. A chain therefore leaves
a leaf only for the next one in the tree, and nearly every shift hop runs
between flops on one leaf buffer, which need no hold delay. The scan ports stay
on the west edge, so a chain in the east of the die reaches them over a long
wire at each end. The ten flops of the five synchronizers (two reset and three
handshake synchronizers) stay out of the chains, so no chain ends on a
synchronizer's first stage. ``scan_en`` reaches the flops and clock gates
through a buffer tree that the layout repair builds, with three buffers on the
port's own net.

Clock gating
~~~~~~~~~~~~

Every register group of 8 bits or more that holds its value in some cycles
stands behind a clock gate (``tce_clock_gate``, the kit's ICG cell). A gate's
enable is every load condition of its registers: each write port, the reset of
the unit where the registers have one, and every broadcast clear (the flush
invalidate of the valid and dirty bits). Its test enable is ``scan_en``, so
every gated register shifts. Where the registers of a group have no reset, the
gate also opens in reset and the register keeps its own write condition, so
that reset leaves it as it is. The gate takes a drive strength by load band:
ICGx2 for a gate that drives a subtree or one macro clock buffer, ICGx4 for 8
to 16 flops and ICGx5 for 17 to 32. No gate drives fewer than 8 flops.

.. list-table:: Register gates
   :header-rows: 1
   :widths: 30 8 34 28

   * - Gates
     - Flops each
     - Enable
     - Registers
   * - ``u_cache.u_check.g_result[0..63]``
     - 18
     - result write of that ID, reset
     - ``result_tags``, ``result_verdict`` of one entry
   * - ``u_cache.u_check.g_done[0..3]``
     - 16
     - a set or clear in that block of 16 IDs, reset
     - ``lookup_done``
   * - ``u_cache.u_lookup.g_row[0..63]``
     - 11
     - fill, eviction, tag store or touch of that set, flush invalidate, reset
     - ``valid``, ``dirty`` and ``plru`` of one set
   * - ``u_cache.u_lookup.g_words[0..3].g_half[0..1]``
     - 32
     - tag-store lookup, reset
     - ``s2_words``, one half word
   * - ``u_cache.u_lookup.u_store_mask_gate``
     - 8
     - a store, or a mask bit to clear, reset
     - ``s2_store_mask``
   * - ``u_cache.u_ingress.u_mask_gate``
     - 24
     - a lookup, fill or read-out plan, or an enable to clear, reset
     - ``s0_data_ce``, ``s0_data_we``, ``s0_tag_ce``, ``s0_tag_we``
   * - ``u_cache.u_fill.g_next[0..15]``
     - 28
     - every lookup
     - ``next_id``, ``next_write`` of four entries
   * - ``u_cache.u_fill.g_list[0..5]``
     - 14
     - append, pop or burst of that list, reset
     - ``list_head``, ``list_tail``, ``head_write``, ``list_busy``
   * - ``u_cache.u_fill.g_slot[0..3]``
     - 32
     - eviction into that slot
     - ``slot_line``, ``slot_way``, ``slot_wb``
   * - ``u_cache.u_fill`` order, write-back line, phase, count and flush-line gates
     - 8 to 29
     - eviction; read-out of word 0; a phase step or reset; allocation, beat
       or word grant; flush start or step, reset
     - ``order_slot``, ``wb_line``, ``slot_phase``, ``slot_beats`` and
       ``slot_word``, ``flush_line``
   * - ``u_cache.u_mem_port.g_read_entry[0..7]`` (two gates each)
     - 20
     - push into that read entry
     - ``read_id``, ``read_addr``
   * - ``u_cache.u_mem_port`` tag and request gates
     - 15 to 22
     - tag push; tag or read pop
     - ``tag_wb``, ``tag_slot``, ``s_mreq_*``
   * - ``u_cache.u_pending.g_quarter[0..3]``
     - 16 to 23
     - a set or free in that quarter of the IDs, reset
     - ``pending``, ``pending_count``
   * - ``u_tweak.g_queue[0..7].g_word[0..1]``
     - 32
     - push into that entry, reset
     - ``queue``, one word of an entry
   * - ``u_tweak`` fetch, plaintext, key and result gates (15 gates)
     - 8 to 32
     - the stage's valid, reset
     - ``fetch_*``, ``plain_*``, ``key_plain``, ``key_value``,
       ``result_id``, ``result_verdict``, ``result_tweak``
   * - ``u_return.g_arrival[0..3].g_beat[0..1]``
     - 16
     - a beat or a free in that block of 16 IDs, reset
     - ``arrived``
   * - ``u_regs`` command, held-access and read-data gates (6 gates)
     - 11 to 32
     - command latch or execute; port start or done, with the register-port
       reset behind ``u_reg_clock_mux``
     - ``command_*``, ``core_rdata``, ``held_*``, ``reg_rdata``

The gates of release 1.1 stay: one on each round unit, the fill-slot line
buffers, the write-back buffer, the release queue entries and the register
banks. Each gated array that reset or the flush clears has an assertion in the
RTL that it is clear in the cycle after.

The registers of 8 bits or more left ungated load in every cycle, so a gate
would change what they hold.

.. list-table:: Registers of 8 bits or more on the free clock
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Bits
     - Load
   * - ``u_cache.u_check.wq_line_addr``, ``wq_tags``
     - 34, 16
     - ``s2_addr`` and the tags, every cycle
   * - ``u_cache.u_lookup.s1_addr``, ``s2_addr``, ``s2_slots``
     - 34, 34, 64
     - the stage before, every cycle
   * - ``u_cache.u_ingress.s0_addr``
     - 34
     - the next word or plan address, every cycle; bits 16 to 9 address the
       macros in idle cycles too
   * - ``u_tweak.admit_write``
     - 64
     - the queue head, every cycle, which keeps the admission decision off its
       enables
   * - ``u_return.beats_in``
     - 64
     - both arrival flags, every cycle; a gate would rest on an invariant that
       the equivalence with the frozen RTL cannot use

The next-pointer gates of the fill lists open on every lookup. The entry that
a lookup writes comes from the list pointer, about 600 ps deep from the slot
compare, and it missed the gate's enable setup (52 ps at SS) by 130 ps (run
r44), so the entry choice stays inside the gate as the register's write
condition.

SRAM clocks
~~~~~~~~~~~

Each macro clock pin stands behind a gate in its SRAM wrapper, one level above
the pin's own clock buffer, which the layout adds. The register files have one
gate for the read clock and one for the write clock. Each enable is a register
or a short cone of registers that is high in every cycle with an access.

.. list-table:: SRAM clock gates
   :header-rows: 1
   :widths: 32 40 28

   * - Wrappers
     - Enable
     - Source
   * - ``u_cache.u_lookup.g_data[0..7]``
     - ``s0_data_ce`` or ``s2_store_mask`` of that macro, reset
     - registers, 2 levels
   * - ``u_cache.u_lookup.g_tag[0..3]``
     - ``s0_tag_ce`` of that way, reset
     - register, 2 levels
   * - ``u_return.g_bank[0..1]``
     - a write, or a queued line with the output free, reset
     - registers, 4 levels
   * - ``u_cache.u_pending.u_table``
     - read: a pending-table read or a replay that may be granted; write: a
       lookup at stage 0; reset
     - registers, 7 and 2 levels
   * - ``u_tweak.u_key_low``, ``u_key_high``
     - read: the fetch stage valid; write: the key write; reset
     - registers, 2 levels

The saving is the macro model's. Its Liberty charges the clock pin's energy on
every edge, whatever the access enable, so a gated clock removes that energy
in idle cycles. A macro that gates its own clock inside would save less.

The wrappers keep the model rule that read data is valid only in the cycle
after a read. Assertions on the ungated clock in each consumer (``tce_tag_lookup``,
``tce_return``, ``tce_tweak`` and ``tce_cache``) stop the simulation on any use
of read data outside that cycle.

Throughput
----------

The tweak pipeline admits one line every two cycles, so the block's rate is
set by whether admission always has a line when its slot comes. Three limits
follow from the interface's conditions.

* ``s_mrd`` carries one beat a cycle. At 0.5 lines a cycle with two thirds
  reads, data takes 2/3 of the cycles and each miss 2 beats, so misses must
  stay below one line in three.
* The ingress register has two cycles for each line. A lookup takes one, a
  tag store one more, a fill four, each replay one and a dirty victim four.
  With one tag store in sixteen requests and half the victims dirty, misses
  must stay below one line in seven. The interface states one in 64.
* A read holds its ID from acceptance until its second beat leaves, and a
  write until its tweak. At 0.5 lines a cycle the 64 IDs give each line 128
  cycles on average. Two thirds of the lines are reads, and each holds its ID
  for its return time, its wait for admission and the tweak's latency, so the
  IDs run out first. A read leaves no sooner than 31 cycles after its second
  beat, because the tweak unit admits it only once both beats are in. The
  top-level rate test returns every read's second beat at the bound after its
  acceptance. The rate holds with reads back within 128 cycles, and at 136
  cycles it falls to one line every 2.010 cycles, because the lines ready for
  admission run out.

Memories
--------

==================  =================  =====  =============================================
Function            Macro              Count  Mapping
==================  =================  =====  =============================================
tag data            fakeram_256x64     8      way w in macros 2w and 2w+1 by address[8],
                                              word {address[16:11], address[10:9]}, four
                                              16-bit slots a word by address[7:6]
address tags        fakeram7_64x28     4      one per way, entry address[16:11], 23-bit
                                              tag address[39:17] in bits [22:0]
pending table       fakeregfile_64x64  1      accepted request word at its ID
holding buffer      fakeram7_64x256    2      bank by beat, entry by ID
realm keys          fakeregfile_64x64  2      key[63:0] and key[127:64], entry by realm
==================  =================  =====  =============================================

The new memory release withdrew the 256x128 shape on which the tag data was
first planned as four macros. Eight 256x64 macros hold the same 16 KB. Each
lookup reads one macro of each way, chosen by ``address[8]``, so the hit
latency is unchanged. The set-up script builds the project's view of the
platform without the withdrawn shape, so any reference to it fails.

The macros together take 9,783 um2: 8 x 702 (tag data), 4 x 88 (address
tags), 3 x 234 (register files) and 2 x 1,556 (holding buffer).

Size
----

``ROUND_UNITS`` is 5, because the whole block synthesizes to far fewer than
the 110,000 cells that sign-off fits in one level. Synthesis of each cluster
alone at 690 ps gave the figures below, and the whole block came to 72,324
cells with 13,853 flip-flops (run r04), against 80,000 planned.

==============================  ===========  ==========================================
Cluster                         Planned      Synthesized alone
==============================  ===========  ==========================================
tweak: admission, key macros,   55,000       46,990 (half-round stages)
round units
lookup side: ingress, pending   11,000 and   22,036
table, tag lookup and fill,     part of
check lanes, memory port        7,000
return path                     7,000        4,782
register port                   part of      1,493
                                7,000
==============================  ===========  ==========================================

The lookup side is twice its estimate because the four fill slots hold their
512-bit tag lines and the write-back buffer in flip-flops (2,560 bits), and
the result array, the waiting lists and the per-line valid and dirty bits are
flip-flops too. The round units come in under their estimate, which leaves
the total near the plan.

Reference and protocol models
-----------------------------

The reference model (``model/tce_model.py``) applies requests in acceptance
order and gives, for each, the outcomes that the block may legally give:
verdict, tweak and the tags used. After a core reset, a line recolored since
the last write-back that the model knows of may hold any color stored since
then, because evictions write back at times that the model cannot see. A
request accepted while a realm-enable write is pending may see either value.

Two Murphi models check the tag cache at the smallest sizes at which requests
collide, with ``make model``.

==================  ====================================================  ===========  ======
Model               Size                                                  States       Time
==================  ====================================================  ===========  ======
tag protocol        3 IDs, 2 fill slots, 2 ways, 3 tag lines, 2 colors    1,884,267    141 s
lookup pipeline     1 slot, 3 IDs, 2 tags a word                          2,357,567    102 s
lookup pipeline     2 slots, 4 IDs, 1 tag a word                          864,775      88 s
==================  ====================================================  ===========  ======

The message model treats one lookup as one step and checks slot and way
ownership, the color that each check sees, that a dirty line's write-back is
requested before any fetch of that line, and that every request can complete.
The pipeline model steps one clock edge at a time and checks the same
properties, the write-queue bound and the valid way at every tag-store write.
It reaches forwarding, a tag store during a dirty read-out, a write verdict
beside a dirty eviction, the retry list with every slot busy and a replayed
write waiting for the write queue.

The models found the two ordering rules of the section Misses and fills (a
re-fetch overtaking a dirty write-back, and a retry replay overtaking a
request that waits on a slot), and they confirmed that without the victim
exclusion a recolor is lost. Each counterexample is a case of the lookup
side's unit bench.

The models leave out the following. The message model has one data line per
tag line with both beats as one message, a free victim choice, and no base
change, core reset or disabled realm. The pipeline model has one set and one
word per way, fills and read-outs of two cycles instead of four, a write queue
of one entry, writes and tag stores only, one stored color, an abstract memory
side with unbounded latency, and the bypass of the valid, dirty and
pseudo-LRU bits as its net effect. Neither model reaches a hit that would
overtake an older request of its line in the retry list, because that takes a
burst whose replay goes back to the list while another slot still fetches,
with five requests in flight. The burst replay's wait in the retry list, and
the edge-4 verdict of a hit beside the list, are therefore checked by the
top-level tests alone (Verification, section Top-level tests).

Floorplan
---------

The block is a 4:1 strip. Its core is sized from the scan netlist, with each
flip-flop counted at its scan twin, so that standard cells and macros fill 63%
of it at the start.

  core area = (standard-cell area of the scan netlist + 9,783 um2) / 0.63

  width = sqrt(4 x core area), height = width / 4

The width is rounded up to whole sites (0.054 um) and the height to whole
rows (0.27 um). The scan netlist of run r04 came to 10,826 um2 of standard
cells, which gives a core of 361.692 x 90.450 um inside a 1.08 um margin.

The outline is frozen at RTL freeze with these figures:

==========  ====================  ============
Outline     Width x height (um)   Area (um2)
==========  ====================  ============
core        361.692 x 90.450      32,715
die         363.852 x 92.610      33,696
==========  ====================  ============

The flow's settings hold the core, and the floorplan script builds it as
given instead of deriving it again. The floorplan check fails when the scan
netlist no longer fills 63% of this core within half a point (10,819 um2 of
cells and 9,783 um2 of macros at freeze, 62.98%).

The macros stand against the south edge, in the order of the data flow from
west to east:

==================  ===============================================================
Group               Placement
==================  ===============================================================
key macros          a facing pair at the west end, beside the register port
pending table,      the pending table faces the four address-tag macros, which are
address tags        stacked with a 0.27 um gap so that their lowest pins do not meet
tag data            four facing pairs, way 0 in the west
holding buffer      a facing pair at the east end, under the ``n_rd`` and above the
                    ``s_mrd`` pins
==================  ===============================================================

Every shape has its pins on one vertical edge on M4, so the west member of a
pair is mirrored (MY) and the east member upright (R0), and each pair shares
one channel for its pins. The backs of neighbouring pairs abut, and the free
width is shared between the seven channels by the square root of the signal
pins that face each one: 17.60 um for the key register files, 18.63 um for
the pending table and address tags, 14.36 um for each tag-data pair and
27.86 um for the holding buffers, whose 1,046 pins face one channel. The row
stands 1.08 um (four rows) above the core edge, and a placement blockage keeps
the rows beneath every macro empty, so that the write-back data, which runs
from channel to channel to the ``s_mwd`` pins, has M2 and M4 under the macros
as well as the die margin and M6 over them. Soft placement blockages
3 um wide run along every macro pin edge to keep room for the pins' wires,
and macros keep a 1 um halo.

The logic fills the north band. The placer puts the register port at the west
edge, the ingress, lookup and fill logic above the tag data, and the round
units toward the east. An early placement region that held the fill slots'
line buffers over the middle of the tag data made 3,814 nets cross its east
edge and overflowed global routing (run r05), so the fill logic is placed
freely and settles between the tag data and the ``s_mrd`` pins.

Pins sit on the edge of their prefix. On the north edge the request pins are
at the west, ``clk`` and ``rst_n`` at the middle, and the write-tweak and
read-return pins at the east, above the holding buffer. On the south edge the
memory requests are at the west, the write data in the middle and the returns
at the east. The register port, scan and ``test_mode`` pins are on the west
edge.

Power grid and clock
--------------------

The grid has M1 and M2 rails, M5 and M6 straps over logic and macros, M7
straps that carry the vias from M6 up, and an M8 and M9 mesh that carries the
supply pins. The SRAMs' supply pins on M4 are joined by a macro grid to the
M5 straps that cross them.

==========  =============  ==========  ======================================
Layer       Width (um)     Pitch (um)  Direction
==========  =============  ==========  ======================================
M1, M2      0.018          0.27        rails along the rows
M5          0.216          2.7         vertical
M6          0.288          5.4         horizontal
M7          0.544          10.8        vertical, under the M9 straps
M8, M9      1.6            10.8        mesh, the block's supply pins
==========  =============  ==========  ======================================

The SRAMs set the M5 straps. The sign-off power check takes each SRAM at its
Liberty power plus 1.2 mW. With free-running macro clocks (releases 1.0 and
1.1) that came to 5.2 mW a macro, and 9.1 mW for a register file, against
about 20 mW for all standard cells together, and a 14.6 um wide address-tag
macro meets only the M5 straps that cross it. With the stock 0.12 um straps
at 5.4 um the tag macros dropped 30 mV (4.35%, run r07). The denser, wider
straps bring the block to 2.10% (run r08), and to 2.05% in the release 1.0
layout with its split via pads (run r14). M5 carried 16.5% of the signal
wiring in run r06, so the straps cost no routing room that was in use.

Release 1.2 gates every macro clock and keeps the grid. Over the whole
workload run the 17 SRAMs take 6.1 mW of Liberty power and the 20.4 mW
allowance, and the standard cells 10.2 mW (run r52). The drop falls to 0.62%
(4.33 mV) on VDD and 0.61% (4.25 mV) on VSS, still at the address-tag macros
(run r52). In the measured window, where the workload sustains one line every
two cycles, the block takes 106.2 mW, 55.7 mW of it in the SRAMs (run r54).
The drop at that power has not been computed.

The clock enters at the middle of the north edge. A hand-placed trunk of a
BUFx16f root and BUFx12f buffers runs along the long axis to four taps, and
the tree builder balances every register and register clock gate under it
with a skew bound of 40 ps, so each gated leaf has a gate and one buffer of
the builder above its flops. The trunk's own nets are kept as laid, because
the builder otherwise buffered them again, one half deeper than the other.

The SRAM clock gates are taken off the clock before the tree is built, so the
macros are clocked by the register tree and not by a separate one. Afterwards
each gate is placed beside its macro pin, each pin hangs on a BUFx12f of its
own behind the gate, and the gate joins the tree two levels above the nearest
leaf buffer, because the gate and the pin buffer take about one stage more
than a leaf buffer. Each gate then moves to the tree net, driven from within
40 um of it, whose slow-corner arrival plus the gate's own delay to the pin
comes nearest to 25 ps ahead of the mean register arrival, with at most two
gates added to a net. The macros are aimed early because their read paths
into the miss decision and the fill gates' enables bind. A gate placed at its
enable logic made the macro clock 170 ps late (run r42), and macros at the
mean left the fill gates' enables 106 ps short (run r47).

After the tree, every leaf whose registers arrive more than 15 ps ahead of
the mean at the slow corner gets one more buffer at its input, or at the
gate's clock input where a gate drives the leaf. The register-port half gets
its own small tree behind the test clock mux.

Clock budgets
~~~~~~~~~~~~~

Insertion is the latest derated arrival at a register, clock-gate or macro
clock pin, and skew is that arrival minus the earliest early arrival at any of
them. Both include the derates and take no CRPR credit. The skew is
therefore a global figure that overstates the cost to any pair sharing part
of the tree. The final layout is held to the budgets below, and the
integrator can take the insertion bounds as the latency to balance the four
copies against.

A setup path pays the nominal skew between its launch and capture pins plus
the derate spread, which is 0.10 of the insertion the two pins do not share,
because the timer removes the pessimism on the common part. The tree is given
10% of the period at the slow corner. Half of that (34.5 ps) goes to the
derate spread, which limits the non-common insertion to 345 ps nominal, or a
derated latest arrival of 362 ps. The other half goes to nominal skew, and
together the two halves allow a derated global skew of 69 ps.

In release 1.0 (run r14) the quickest register-to-register path is a scan
hop between two flops on one leaf buffer at the fast corner, from
``u_cache.u_check.lookup_done[0]`` (QN) to ``lookup_done[16]`` (SI) in shift
mode. Its early clock-to-QN of 39.0 ps, less
the library hold time of 6.6 ps and the 8 ps uncertainty, leaves 24.4 ps,
which is also its slack because the CRPR credit of 21.5 ps cancels the tree.
After the 2 ps repair margin the tree may take 22 ps of such a pair's hold, as
nominal skew plus the derate spread on the non-common insertion. Hops between
distant leaves exceed that, which is why the scan chains are ordered by clock
leaf. In release 1.0, 5,191 of the 6,375 scan hops between flops on leaf
buffers that share no parent took hold buffers (6,226 buffers), against 61 of
5,868 hops within one leaf and 120 of 1,584 between sibling leaves.

Functional paths on ``clk`` pass through at least one gate. Their bounds at
the fast corner are the slow-corner budget scaled by the tree's delay ratio
between the corners, 0.61 (190.9 ps over 310.5 ps in release 1.0). These
bounds do not keep a short path between distant leaves out of hold repair,
and such paths will still be buffered.

In shift mode the same tree runs at 10 ns, where setup leaves ample room and
only hold binds. The functional fast-corner bounds apply, and scaled back to
the slow corner they equal the functional slow-corner bounds. The
register-port flops join the tree through the test clock mux ahead of its
leaves, and their early arrival widens the skew in shift (220.4 ps against
226.2 ps in functional mode in release 1.0). That branch must be balanced
within the same skew budget.

``reg_clk`` runs at 5 ns, where the setup rule would allow 500 ps of skew, far
above its tree. Its crossings with ``clk`` are timed with
``-ignore_clock_latency``, so its insertion costs them nothing. Flops joined
without logic, such as the stages of its synchronizers, can sit anywhere in
its small tree. Hold therefore binds, and the whole 22 ps margin goes to the
derated skew at the fast corner. Half of it (11 ps) goes to the derate
spread, which limits the insertion to 110 ps nominal, or 115 ps derated.
Scaled by the same ratio, the slow-corner bounds are 188 ps and 36 ps.

=================  ======  ========================  ===================  ===============================
Tree               Corner  Insertion, at most (ps)   Skew, at most (ps)   Binding rule
=================  ======  ========================  ===================  ===============================
clk, functional    SS      362                       69                   setup, 10% of the period
clk, functional    FF      221                       42                   setup, scaled to FF
clk, shift         SS      362                       69                   hold, scaled to SS
clk, shift         FF      221                       42                   hold, functional FF bounds
reg_clk            SS      188                       36                   hold, scaled to SS
reg_clk            FF      115                       22                   hold, margin of a pair
=================  ======  ========================  ===================  ===============================

Release 1.0 (run r14 layout) keeps the insertion budgets and exceeds the skew
budgets of ``clk``. At the slow corner the tree takes 84.3 ps, 12.2% of the
690 ps against 10%. Taken back to nominal delays its arrivals span 238.1 to
295.7 ps, so the nominal skew (57.6 ps) and not the derate spread is over its
share. The latest pin is an SRAM clock pin
(``u_cache.u_pending.u_table.u_macro/rclk``), and the flop clock pins alone
arrive late between 255.8 and 296.5 ps, 98% of them within 268 to 287 ps. At
the fast corner the global skew is more than twice the 22 ps hold margin,
while within one leaf the tree takes none of it. ``reg_clk`` takes 9.8 ps of
its 22 ps.

=================  =======  ===========================  ===========================  ================
Tree               Release  SS, latest and skew (ps)     FF, latest and skew (ps)     Within budget
=================  =======  ===========================  ===========================  ================
clk, functional    1.0      310.5 and 84.3               190.9 and 51.7               insertion only
clk, shift         1.0      310.5 and 90.1               190.9 and 53.6               insertion only
reg_clk            1.0      97.1 and 16.1                57.2 and 9.8                 both
clk, functional    1.1      292.5 and 67.8               184.3 and 48.7               all but FF skew
clk, shift         1.1      292.5 and 67.8               184.3 and 48.7               all but FF skew
reg_clk            1.1      98.6 and 17.6                58.3 and 10.8                both
clk, functional    1.2      371.7 and 106.9              230.0 and 69.8               none
clk, shift         1.2      371.7 and 106.9              230.0 and 69.8               none
reg_clk            1.2      133.5 and 25.8               79.4 and 17.2                both
=================  =======  ===========================  ===========================  ================

Release 1.1 (r31 layout) meets the slow-corner budgets. Its SRAM clock pins,
each on a BUFx12f of its own on the parent net of the nearest leaf buffer,
are on time, the trunk is kept as laid and the early leaves are delayed. At
the fast corner the skew stays 6.7 ps over its budget: the leaves behind the
fill buffers' clock gates arrive about 10 ps after the mean at both corners
on long wires, and the round units' leaves about 10 ps before it.

Release 1.2 (r51 layout) misses both budgets of ``clk`` at both corners, in
both modes, and the eight rows are open in the pending list. The 307 clock
gates put a gate and one of the builder's buffers above each gated leaf,
which lifts the latest arrival to 371.7 ps at the slow corner (9.7 ps over)
and 230.0 ps at the fast one (9.0 ps over). The fill unit's wide gated
groups (slot lines, write-back line and line buffers) arrive last, about
30 ps after the mean, and the valid and dirty rows of the lookup about 30 ps
before it, so the skew reaches 106.9 ps at the slow corner and 69.8 ps at
the fast one, against 69 and 42 ps. Three changes to the tree were tried
against it: gates that drive their flops without the builder's buffers
(runs r41 to r46, slow-corner skew 103 to 470 ps), the builder's own gated
branches (run r47) and SRAM gates placed by arrival (runs r48 to r51, kept).
``reg_clk`` keeps both budgets and takes 17.2 ps of its 22 ps at the fast
corner.

The budgets cover the whole tree. A layout that keeps an intended late or
early clock for a group, such as an SRAM clock, must name the group and its
reason in the flow script that sets it, as the flow does for the SRAM clocks
of release 1.2, aimed 25 ps early. The check still holds the global figure,
and the offset is spent from the same budget.

The constraints set no clock-path slew limit, so the clock slew is held by
the sign-off clock-pin rule (60 ps at the typical corner) and Liberty's
limits, and no separate slew measurement is made. The worst clock pin of
release 1.2 has 35.9 ps (run r52).

Hold margins
------------

Hold is repaired after the tree and after global routing with a margin of
2 ps at the fast corner, on top of the constraints' 8 ps hold uncertainty.
A wider margin buffered thousands of scan shift paths between neighbouring
flops that meet hold at sign-off.

The macro inputs need more. Their 50 ps hold time leaves them the thinnest
margin after repair, and the sign-off extraction read an address-tag macro
input 4.0 ps worse than the flow's own (run r12). The ECO stage on the routed
layout therefore gives every macro input with under 6 ps of hold at the fast
corner a buffer ahead of it, which is that gap plus the repair margin. Three
inputs took one in the released layout (run r13).

RTL freeze
----------

The RTL is frozen as it stands since commit 2e691cd. The whole sign-off of
its first routed layout (run r07) called for no RTL change, only a change of
the power grid. From freeze on, the outline stays as given in the section
Floorplan, and an RTL change needs a reason from a report, a review or a
failing test, given in its commit message.
