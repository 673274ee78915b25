Design review
=============

The plan was reviewed before design work by reviewers who worked concrete
cases through it. A second reading of the plan added cases D1 to D6,
writing the specification added E1, and the protocol models added M1 and M2. Each row gives the failing case, its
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
