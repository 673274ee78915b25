Design review
=============

The plan was reviewed before design work by reviewers who worked concrete
cases through it. A second reading of the plan added cases D1 to D6,
writing the specification added E1, and the protocol models added M1 and M2. The
clock-gating plan of release 1.2 was reviewed in the same way (G1 to G5), and
so was the plan of release 1.4, revision 2 closed at timing in metal (F1 to
F4). Each
row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``) and protocol models by their file under
``model/murphi``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tag store that reads a way just before a miss to the same set
       evicts it rewrites the whole address-tag word and undoes the
       invalidation, so the recolor is lost.
     - high
     - Valid and dirty bits are flops and the address-tag macros are written
       only by fills. An eviction reaches every later compare by bypass, and
       no miss picks the way of a tag store at its write, so a tag store's
       way stays valid until its write. An assertion holds this at every
       tag-store write.
     - ``lookup_pipeline.m``; ``+test=tagstore`` (tag store 0 to 3 cycles
       behind a miss to the same set)
   * - R2
     - Maintenance and tag-store writes take the macros from accepted
       lookups, so a write hit's verdict slips to eight cycles.
     - high
     - One ingress arbiter owns the twelve cache macros and reserves cycles
       by lowering ``n_req_ready`` ahead. Tag stores cost one cycle and
       forward their word to the next lookup. The verdict register drives
       ``n_wv``.
     - ``+test=workload`` (largest write-hit latency); ``+test=tagstore``
       (write hits around a dirty eviction)
   * - R3
     - Replayed writes reach the verdict stage faster than round unit 1
       takes them, and their tweaks are lost.
     - high
     - An 8-entry write queue in front of the tweak admission, with
       reservations (see D1).
     - ``+test=writes``
   * - R4
     - Eight release slots cannot carry one line every two cycles because a
       read holds its slot for 14 to 16 cycles.
     - high
     - The release queue holds ceil(occupancy / 2) + 2 lines: 16 with the
       half-round stages that placement chose (run r03).
     - ``+test=reads``; ``+test=workload``
   * - R5
     - A tag store that keeps only its 16-bit slot destroys the other
       granule tags of the 64-bit word, and the kit's models OR their
       writes.
     - high
     - The tag store keeps the hit way's whole word. The project's own
       macro models overwrite and give read data only after a read.
     - ``+test=tagstore`` (recolor 0xA to 0x5 with the three neighbouring
       lines checked)
   * - R6
     - A key written as four words mixes old and new halves for a line in
       flight.
     - medium
     - The words are staged in the core and committed in one cycle after a
       drain. A base change drains, writes back and invalidates.
     - ``+test=regs``
   * - R7
     - After a core reset alone, a stale return lands on a reused ID, a
       register write is acknowledged and dropped, and gated registers keep
       their state.
     - medium
     - The core reset goes with the resets of the facing ports, ``s_mrd`` is
       ignored in reset, core register accesses wait, and clock gates open
       during reset.
     - ``+test=core_reset``
   * - R8
     - The planned workload could not show one line every two cycles.
     - medium
     - The workload offers more than the rate, at two reads to one write,
       with stated miss and tag-store rates, and measures over a
       steady-state window.
     - ``+test=workload`` (``FIGURE cycles_per_line``)
   * - D1
     - Thirty-two writes to one uncached 2 KB region replay at one a cycle
       and overflow the write queue, and new writes still in lookup add to
       it.
     - high
     - Every write, new or replayed, reserves a write-queue entry before its
       lookup starts. ``n_req_ready`` counts writes still in lookup, and
       replays wait for a free entry.
     - ``+test=writes``; ``lookup_pipeline.m``
   * - D2
     - A miss that finds all four fill slots busy has no path, and its
       verdict never comes.
     - high
     - Such a miss, and every later miss while it waits, goes to a retry list
       in acceptance order. ``n_req_ready`` stays low until the list has
       replayed.
     - ``+test=miss``; ``lookup_pipeline.m``
   * - D3
     - A core reset discards a recolor held only in a dirty line, and a read
       with the old color then passes and decrypts stale plaintext.
     - high
     - A core reset clears ``KEY_VALID``, so every realm is disabled until a
       fresh key is committed, and software must initialize the realm again.
     - ``+test=core_reset``
   * - D4
     - After a register-port reset, the acknowledge of a command from before
       the reset completes a new access with wrong data.
     - medium
     - The core latches each command on arrival. After a register-port reset
       no new command is sent until the core's synchronized busy and
       acknowledge levels are low, and an old command is never
       acknowledged.
     - ``+test=reg_reset``
   * - D5
     - Scan capture paths between the two clock domains are timed in no
       mode, so hold can fail on silicon while sign-off passes.
     - medium
     - The ``shift`` mode holds only ``test_mode`` at 1 and leaves
       ``scan_en`` free, so shift and capture paths on ``clk`` are both timed
       and hold-repaired. No false path between the domains is set there.
     - sign-off timing, ``shift`` mode, both corners
   * - D6
     - The plan gave no rule for when a write's ID is free, so ID reuse and
       the key-commit drain were undefined.
     - medium
     - A write's ID is pending until its ``n_wt`` transfer and a tag store's
       until its ``n_wv`` transfer. A requester must not reuse a pending ID.
     - ``+test=writes``; ``+test=regs`` (ID reuse)
   * - E1
     - A tag store at its write sets the dirty bit of its way in the same
       cycle in which a miss to the same set picks that way as a clean
       victim, so the recolor is never written back.
     - high
     - The victim choice excludes the way of a tag store at its write stage.
     - ``lookup_pipeline.m``; ``+test=tagstore``
   * - M1
     - A check of a line right behind the miss that evicts that line as a
       dirty victim misses, takes another slot and fetches the line before
       its write-back is requested, so it reads stale tags.
     - high
     - A fetch waits for every write-back of its tag line, and tag requests
       leave in slot allocation order.
     - ``tag_protocol.m``; unit bench case ``case_refetch_behind_writeback``
   * - M2
     - A retry replay lands while a slot's own waiting requests still
       replay, so a write from the retry list is checked before an older tag
       store to its line.
     - high
     - No retry replay is scheduled while a slot is filling or replaying.
     - ``lookup_pipeline.m``; unit bench case ``case_retry_behind_store``
   * - G1
     - A gate on an SRAM clock pin clocks the macro late. An ICGx2 that drives
       one macro clock pin (about 30 fF with wire) gives about 96 ps of delay
       and 177 ps of slew at SS, against 37 and 37 ps for the BUFx12f it would
       replace, so the macros clock about 60 ps after their flops and the
       address-tag macro to ``slot_phase`` path fails setup.
     - high
     - The gate stands in the SRAM wrapper, one level above the per-pin clock
       buffer, which stays. Its enable is a register or a short cone of
       registers, and the layout hangs it two levels above the nearest leaf
       buffer, so that the macro arrival is budgeted with the tree.
     - sign-off timing (setup out of the macros, hold into them, clock-pin
       slew) of the release 1.2 layout
   * - G2
     - Gated macro clocks break equivalence with the frozen RTL, and in
       simulation an idle macro sees no edge, so the model rule that read
       data is unknown after a cycle without a read never fires and a late
       use of read data goes unseen.
     - high
     - Equivalence with the frozen RTL boxes the wrappers, and each gated
       wrapper is proven once against the ungated one with read data free
       after a cycle without a read. Checkers on the ungated clock stop the
       simulation on any use of read data outside the cycle after its read.
     - ``make equivalence-frozen``; ``make wrapper-proof``; ``make
       check-late-read`` (a planted late use of the key words)
   * - G3
     - Every reset is synchronous. An enable built from the write condition
       alone never clocks the valid and dirty bits or the PLRU sets that reset
       and the flush clear, so from a random start the cache reports false
       hits.
     - high
     - Each enable is every load condition of its registers: every write
       port, the reset of the domain where the registers have one, and every
       broadcast clear. The test enable opens every gate.
     - reset assertions in the RTL for each gated array; gate-level runs from
       random starts; ``+test=core_reset``
   * - G4
     - One gate per array entry is too fine. More than 600 gates would drive
       one to three flops each, with ICGx2 delays from 20 to 76 ps, a spread
       that the 42 ps skew budget at FF cannot absorb.
     - high
     - Gates drive groups of 8 to 32 flops that share an enable and sit
       together (a set's row, a word, an entry), sized by load band (ICGx4 to
       16 flops, ICGx5 to 32). A compact group is driven by its gate alone.
     - ``make hold-classes``, skew at FF and cell area of the release 1.2
       layout
   * - G5
     - DRC over every die window is out of reach. On the release 1.0 layout
       19 draws covered 276 of 370 windows, and the 94 left lie over the
       SRAMs, which are empty cells in the GDS.
     - medium
     - Draws with further seeds cover the windows that hold standard cells or
       routing, until several seeds in a row add none, and the windows left
       are listed with their reason.
     - ``make drc-windows`` on the release 1.2 layout
   * - F1
     - The predecoded flops break the proof that only two reads changed. The
       proof masks the reads of 0x000 and 0x060 and cuts the registers, so new
       terms fed by flops without a partner in release 1.2 are free there, and
       a core reset on the latch edge would leave a predecoded flop set while
       the execute state is not.
     - high
     - The release 1.3 variant stays the reference of ``make eco-proof`` and
       of the variant bench. The release 1.4 variant, in the form of the
       change, is proved equal to it by induction with the invariant that
       each predecoded flop equals the execute state and its compare, and
       each predecoded flop takes the core reset in its D.
     - ``make eco-induction`` and its planted case; ``+test=core_reset``
       with resets on the latch edge; ``make eco-bench-predecode`` (run r89)
   * - F2
     - The change does not shrink, so the groups beside the register map
       still cannot hold it, and the REALM bits' terms cross 60 to 90 um on
       x1 legs, which broke the slew limit in release 1.3.
     - medium
     - The change is counted by cell kind and group before mapping, the
       groups are chosen for each part, long legs take spare BUFx2 drivers,
       and a gate may take a spare of another kind with its inputs joined.
     - the count in ``runs/r84_change.txt``; electrical of ``tce-eco1``
       (run r85)
   * - F3
     - The crossing's slack was measured without the new compare, which can
       become the group's worst path, so a comparison of each group's worst
       path against the null change misses the 1 ps target by construction.
     - medium
     - The compare takes four levels in the groups beside the held
       registers. The comparison finds release 1.2's own worst path of each
       group by its start and end points, and new paths are timed on their
       own against zero.
     - ``make eco-compare-timing`` and ``make eco-compare-fault``; ``make
       eco-new-paths`` (runs r84, r85)
   * - F4
     - Flipping the ID bits with an XOR adds a gate level, and the spare kit
       has no XOR, so bit 0 would pass three x1 levels after a multiplexer
       that leaves about 100 ps at SS.
     - medium
     - The ID value at 0x000 is known, so bit 0 is the old value with the ID
       term cleared and bit 1 the old value ORed with it, in the RTL and in
       the change.
     - the change's paths into ``core_rdata`` bits 0 and 1 in ``make
       eco-new-paths`` (+101.8 and +118.6 ps at SS, run r85)
