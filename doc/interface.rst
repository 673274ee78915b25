Tulear-TCE interface
====================

Tulear-TCE checks the memory tag of every read and write that one memory
controller serves and computes the AES tweak that the neighboring cipher lanes
apply to the line. This document specifies what is seen at the ports and
registers of the block ``tce``. It is complete enough to verify the block from,
and the testbench and the reference model are written from it.

All north and south ports and the test ports are synchronous to ``clk``. The
register port is synchronous to ``reg_clk``. Every handshake is sampled on the
rising edge of its clock. A valid/ready channel transfers when both are high at
an edge, and once valid rises, the sender holds valid and the payload stable
until the transfer.

Cycles are counted in rising edges of ``clk`` from the edge that accepts a
request (edge 0).

Ports
-----

North edge, toward the interconnect.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
clk                in   1      core clock, 690 ps
rst_n              in   1      core reset, active low
n_req_valid        in   1      request valid
n_req_ready        out  1      request ready, driven from a register, high while the
                               block is idle
n_req_data         in   64     request word, see below
n_rd_valid         out  1      read return beat valid
n_rd_ready         in   1      read return beat ready
n_rd_id            out  6      ID of the read
n_rd_beat          out  1      which half of the 64-byte line (0: bytes 0 to 31)
n_rd_data          out  256    data beat
n_rd_tweak         out  128    tweak of the line, equal on both beats
n_rd_verdict       out  2      verdict of the line, equal on both beats
n_wv_valid         out  1      write or tag-store verdict, no back-pressure
n_wv_id            out  6      ID of the write or tag store
n_wv_verdict       out  2      verdict
n_wt_valid         out  1      write tweak, no back-pressure
n_wt_id            out  6      ID of the write
n_wt_tweak         out  128    tweak of the line
=================  ===  =====  ==========================================================

South edge, toward the memory controller.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
s_mreq_valid       out  1      memory request valid
s_mreq_ready       in   1      memory request ready
s_mreq_write       out  1      1 for a tag-line write-back, 0 for a fetch or a data read
s_mreq_id          out  7      bit 6 set for carve-out traffic, see below
s_mreq_addr        out  34     64-byte line address, byte address [39:6]
s_mwd_valid        out  1      write data valid
s_mwd_ready        in   1      write data ready
s_mwd_data         out  256    write data beat
s_mwd_last         out  1      second beat of the line
s_mrd_valid        in   1      return beat valid, no back-pressure
s_mrd_id           in   7      ID of the request that the beat answers
s_mrd_beat         in   1      which half of the line
s_mrd_data         in   256    data beat
=================  ===  =====  ==========================================================

West edge, register port and test.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
reg_clk            in   1      register port clock, 5 ns, asynchronous to clk
reg_rst_n          in   1      register port reset, active low
reg_req            in   1      access request, four-phase
reg_ack            out  1      access acknowledge, four-phase
reg_write          in   1      1 write, 0 read
reg_addr           in   12     byte address, bits [1:0] ignored
reg_wdata          in   32     write data
reg_rdata          out  32     read data, valid while reg_ack is high after a read
scan_en            in   1      scan shift enable
test_mode          in   1      test mode, 0 in functional operation
scan_in            in   16     scan chain inputs
scan_out           out  16     scan chain outputs
=================  ===  =====  ==========================================================

In functional operation ``test_mode`` and ``scan_en`` are 0. Before scan
insertion the RTL drives ``scan_out`` low. In the final netlist each
``scan_out`` is the output of the last flop of its chain, which has no reset,
so it is undefined in functional operation.

Every output other than a valid, ready or acknowledge is defined only while
the valid or acknowledge that qualifies it is high, and can be unknown after
reset until then.

Requests
--------

A request is one 64-bit word on ``n_req_data``.

=======  =============  ============================================================
Bits     Field          Meaning
=======  =============  ============================================================
[39:0]   address        physical byte address; bits [5:0] are ignored
[45:40]  id             request ID, 0 to 63
[49:46]  pointer tag    color carried by the pointer, or the new color of a tag store
[55:50]  realm          realm, 0 to 63
[57:56]  type           0 read, 1 write, 2 tag store, 3 reserved
[63:58]  zero           must be zero, ignored
=======  =============  ============================================================

A request names one 64-byte line (``address[39:6]``). The line has four
16-byte granules, and each granule has a 4-bit tag (its color). A read or write
passes when all four granule tags of its line equal the pointer tag. A tag
store sets all four granule tags of its line to the pointer tag.

Every accepted read and write gets exactly one verdict and one tweak. Every
accepted tag store gets exactly one verdict and no tweak.

============  ========  ==============================================================
Verdict code  Name      Meaning
============  ========  ==============================================================
0             pass      all four granule tags equal the pointer tag
1             mismatch  at least one granule tag differs
2             disabled  the realm is not enabled, or has no key since the core reset
3             stored    a tag store was performed
============  ========  ==============================================================

A realm is enabled when its bit in ``REALM_EN`` is set and a key has been
committed for it since the last core reset. In a disabled realm a read or write
gets verdict 2 and an all-zero tweak, and a tag store gets verdict 2 and changes
no tag. Requests in a disabled realm do not look up the tag cache and never
wait for a tag line. Reads in a disabled realm still return their data.

Request IDs
~~~~~~~~~~~

An ID is pending from the edge that accepts its request until

* for a read, the transfer of its second ``n_rd`` beat,
* for a write, its ``n_wt`` transfer,
* for a tag store, its ``n_wv`` transfer.

An ID is free from the edge of its last transfer, and a request with it can be
accepted at that edge.

The requester must not send a request whose ID is pending. If it does, the
block accepts the request and drops it. The dropped request gets no response,
the first request with that ID is not affected, and ``ERROR.id_reuse`` is set.
A request of type 3 is accepted and dropped in the same way and sets
``ERROR.bad_type``.

Verdicts and tweaks
~~~~~~~~~~~~~~~~~~~

``n_wv`` carries the verdict of each write and tag store. For a write or tag
store that hits in the tag cache and is accepted at edge 0, ``n_wv_valid`` is
high in the cycle after edge 3 and is sampled at edge 4, whatever else the block
is doing. A request that misses waits for its tag line and gets its verdict
later.

``n_wt`` carries the tweak of each write. It comes at least one cycle after the
write's ``n_wv`` transfer. Tweaks of writes leave in the order in which the
writes were admitted to the tweak pipeline, which is free with respect to the
request order.

Each read returns as two beats on ``n_rd``. Both beats carry the line's
verdict and tweak. The two beats of one line are transferred one after the
other with no beat of another line between them, in either order. Lines leave
in the order of their admission to the tweak pipeline, which is free with
respect to the request order and the memory return order.

Tag order
~~~~~~~~~

Tag stores and checks of one line take effect in acceptance order. The verdict
of a read or write is computed from the granule tags written by the last tag
store to that line accepted before it, or, where there is none since the last
carve-out base change, from the tags in the carve-out. A tag store changes only
the four granule tags of its own line. Requests to different lines, including
lines in one tag line, one cache set or one 64-bit tag word, do not affect each
other's verdicts. Hits, misses, fills, write-backs and replays are not visible
in the verdicts.

Tweak
-----

The tweak is AES-128 encryption, as defined in the Advanced Encryption Standard
(FIPS 197), section 5.1, of a 128-bit plaintext under the realm's 128-bit key.
Vectors are written most significant bit first. Bits [127:120] form the first
byte of the AES input and of the key, and the first byte of the AES output is
``tweak[127:120]``.

==========  ==================================================================
Bits        Plaintext field
==========  ==================================================================
[33:0]      line address, byte address [39:6]
[49:34]     granule tags; granule g (address[5:4] = g) at [37+4g:34+4g]
[55:50]     realm
[127:56]    zero
==========  ==================================================================

The granule tags in the plaintext are the ones that the line's check used.

Memory port
-----------

The block sends three kinds of request on ``s_mreq``.

==============  ============  =================  ==========================================
Kind            s_mreq_write  s_mreq_id          s_mreq_addr
==============  ============  =================  ==========================================
data read       0             {0, request id}    address[39:6] of the read
tag fetch       0             {1, 0000, slot}    carve-out base + address[39:11]
tag write-back  1             {1, 000000}        carve-out base + the line's address[39:11]
==============  ============  =================  ==========================================

Every accepted read sends one data read, whatever its verdict. The tag line of
an address is the 64-byte line at the carve-out base plus ``address[39:11]``,
modulo 2^34. It holds the 128 granule tags of a 2 KB region, the tag of the
granule at ``address[10:4]`` at bits ``[4*address[10:4]+3 : 4*address[10:4]]``.
Beat 0 holds bits [255:0] of the line.

The memory controller answers each read request with two beats on ``s_mrd``,
one per half, carrying the request's ``s_mreq_id``. Beats of different requests
may interleave and come in any order. The controller keeps requests to one line
in issue order, and it returns no beat that no request asked for. A tag-line
write-back sends its two beats on ``s_mwd``, beat 0 first with ``s_mwd_last``
low, then beat 1 with ``s_mwd_last`` high. Write-backs send their data in the
order of their requests, and a request and its data may go in either order.

Throughput
----------

The tweak pipeline admits one line every ceil(10/``ROUND_UNITS``) cycles, two
with the block's five round units. Reads and writes share that rate. The block
sustains it when, over the measured window,

* at most two thirds of the lines are reads,
* at most one line in 64 misses in the tag cache, and at most half of the
  victims are dirty,
* at most one request in sixteen is a tag store,
* ``n_rd_ready``, ``s_mreq_ready`` and ``s_mwd_ready`` stay high,
* each read's two beats return within 128 cycles of the read's acceptance on
  ``n_req``, and
* each tag line returns within 100 cycles of its fetch.

``s_mrd`` carries one beat a cycle. At one line every two cycles with two
thirds reads, data takes two thirds of its cycles, and tag-line fills take
2 beats for each miss. The four fill slots limit the misses. A slot is held
from the miss to the end of its replays, so with tag lines returning within
100 cycles and one miss in 64 lines, on average fewer than one slot is busy
and the retry list, which stops new requests, stays empty.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block
performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
The host lowers ``reg_req``, and the block then lowers ``reg_ack``. The host
holds the inputs stable while ``reg_req`` is high and raises it again only
after ``reg_ack`` has fallen. An access takes about ten ``reg_clk`` cycles, plus
the drain of a key or base commit.

All registers live in the core domain. Their reset is the core reset.

=======  =============  ====  ==========================================================
Address  Name           Type  Contents
=======  =============  ====  ==========================================================
0x000    ID             RO    0x54434501 in revision 1 (releases 1.0 to 1.2), 0x54434502 in
                              revision 2 (releases 1.3 to 1.5); the low byte is the revision
0x004    STATUS         RO    [6:0] IDs pending, each counted from the edge after its
                              acceptance until its last transfer
0x008    ERROR          W1C   [0] id_reuse, [1] bad_type
0x010    REALM_EN_LO    RW    enable of realms 31 to 0
0x014    REALM_EN_HI    RW    enable of realms 63 to 32
0x018    KEY_VALID_LO   RO    a key was committed since the core reset, realms 31 to 0
0x01C    KEY_VALID_HI   RO    the same, realms 63 to 32
0x020    BASE_LO        RW    carve-out base line address [31:0] (byte address [37:6])
0x024    BASE_HI        RW    [1:0] carve-out base line address [33:32]; a write commits
0x030    KEY_REALM      RW    [5:0] realm of the key being loaded
0x040    KEY0           WO    key [31:0]
0x044    KEY1           WO    key [63:32]
0x048    KEY2           WO    key [95:64]
0x04C    KEY3           WO    key [127:96]; a write commits the key
0x060    REALM_FAULT    W1C,  revision 2 only: [0] FAULT, [13:8] REALM (see below)
                        RO
=======  =============  ====  ==========================================================

Other addresses read as zero and ignore writes, and are acknowledged. Write-only
registers read as zero. All fields reset to zero.

``ERROR`` flags the requests that are dropped (section Request IDs). A bit is
set at the second rising edge of ``clk`` after the dropped request's
acceptance, and a set in the same cycle as the clearing write wins.

``REALM_FAULT`` exists in revision 2. ``FAULT`` is set when a read, write or
tag store is accepted whose verdict is 2 (disabled). It is set at the third
rising edge of ``clk`` after the request's acceptance, the edge at which a write
or tag store raises ``n_wv_valid``, so a register read performed in the cycle
after that edge sees it. ``REALM`` holds the realm of the request that set
``FAULT`` and reads 0 while ``FAULT`` is clear. Later disabled requests leave
``REALM`` as it is until ``FAULT`` is cleared by a write of 1 to bit 0. A write
of 0, and writes to bits other than bit 0, change nothing. A set in the same
cycle as the clearing write wins: ``FAULT`` stays 1 and ``REALM`` takes the new
request's realm. A request with a bad type or a reused ID is dropped and sets
nothing. The core reset clears ``FAULT``. Unused bits read 0. In revision 1 the
address reads 0 and ignores writes, like any unused address.

``BASE_LO`` and ``KEY0`` to ``KEY2`` stage their values in the core domain.
The staged words keep their values after a commit. A write to ``KEY3`` commits
the staged key with ``KEY3`` as bits [127:96] to the realm in ``KEY_REALM``. It
first drains the block: ``n_req_ready`` stays low from the write's arrival in
the core until no ID is pending. The key is then written in one cycle,
``KEY_VALID`` of the realm is set, ``n_req_ready`` is released and the write is
acknowledged. A read or write accepted before the drain is tweaked under the
old key, one accepted after the acknowledge under the new key.

A write to ``BASE_HI`` commits the base in the same way. After the drain, every
dirty tag line is written back to the carve-out at the old base, the tag cache
is invalidated, and the new base takes effect before ``n_req_ready`` is released
and the write is acknowledged. Reads of ``BASE_LO`` and ``BASE_HI`` return the
base in force.

Each write to ``REALM_EN_LO``, ``REALM_EN_HI``, ``KEY3`` or ``BASE_HI`` takes
effect at one edge between its arrival in the core and its acknowledge, for
every request accepted from that edge on. A request's realm is judged once,
when it is accepted, and a request that waits for a tag line keeps that
judgement.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock inside the block. All other registers use synchronous resets, and clock
gates are held open while their domain is in reset.

=========  ======================  ====================================================
Reset      Minimum low time        Effect
=========  ======================  ====================================================
rst_n      12 cycles of clk        clears the core: pending IDs, the tag cache's valid
                                   and dirty bits, fill slots, queues, the tweak
                                   pipeline, the return path, every register of the
                                   register map and the core side of the register
                                   handshake
reg_rst_n  4 cycles of reg_clk     clears the register-port side of the handshake
=========  ======================  ====================================================

From the second rising edge of ``clk`` after ``rst_n`` falls until two cycles
after it rises, ``n_req_ready``, ``n_rd_valid``, ``n_wv_valid``, ``n_wt_valid``,
``s_mreq_valid`` and ``s_mwd_valid`` are low, and ``s_mrd`` beats are ignored.
Before that second edge after power-up they are undefined. The core reset must
be applied together with the resets of the interconnect and memory-controller
ports that face the block, so that no return from before the reset arrives after
it. The memories keep their contents, but every tag-line fill, write-back and
dirty tag is lost, and all realms are disabled until a key is committed again.
Software must then commit a fresh key for each realm that it uses and initialize
that realm's memory and tags again, because a recolor that was held only in
the cache is gone and the old ciphertext may carry an old color.

An access on the register port during a core reset waits without acknowledge
until the core has left reset, and is then performed. An access whose request
arrived in the core before a core reset may be performed a second time after it.
A ``KEY3`` or ``BASE_HI`` write performed again after a core reset commits the
staged words as the reset left them (zero), so software must write every word
of a key or base again after a core reset.

While ``reg_rst_n`` is low, ``reg_ack`` is low. The host's side of the
handshake is reset with the port, and ``reg_req`` is low while ``reg_rst_n`` is
low. A register-port reset alone leaves the core running with its
configuration. A command that the core had already taken is completed in the
core and is never acknowledged on the port. After the reset, the register port
sends no new command to the core until the core has finished the old one, so
the first access after a register-port reset can wait for a drain that was in
progress.

The first access in the first cycle after either reset ends is accepted as
described. The first request offered on ``n_req`` in the first cycle after
``rst_n`` rises is accepted once ``n_req_ready`` rises.

In test mode, the register-port logic is clocked from ``clk``, both reset
synchronizers are bypassed, and all 16 scan chains shift on ``clk``.
