Dragonet-TSU interface
======================

Dragonet-TSU searches one exact-match table whose entries are spread over eight
segments, one in the stage SRAM of each of eight consecutive pipeline stages.
This document gives what is seen at the ports and registers of ``tsu_top`` and
``tsu_tile``. The constants are those of the package ``tsu_pkg``.

Edges are rising edges of ``clk`` unless ring edges (of ``ring_clk``) are
named. An input is taken at an edge when that edge samples it, so it is
presented in the cycle before. An output is driven "after edge n" when it comes
from a register loaded at edge n.

Ports of tsu_top
----------------

The arm is the row of tiles along the south edge, and the leg rises at its
east end. Scan chains gives the split of the scan ports between the two
edges.

================ ===== ====== ======== ===================================================
Port             Dir   Width  Side     Function
================ ===== ====== ======== ===================================================
clk              in    1      leg N    Core clock, 1.125 GHz
rst_n            in    1      leg E    Core reset, active low
ring_clk         in    1      leg E    Register ring clock, 200 MHz, asynchronous to clk
ring_rst_n       in    1      leg E    Ring reset, active low
lkup_valid       in    1      arm W    A lookup is presented in this cycle
lkup_key         in    128    arm W    Lookup key, unmasked
lkup_meta        in    32     arm W    Metadata, returned on res_meta
res_valid        out   1      leg E    A result leaves in this cycle
res_hit          out   1      leg E    A committed copy of the key was found, lookups enabled
res_action       out   12     leg E    Action pointer of the winning entry, 0 on a miss
res_segment      out   3      leg E    Segment of the winning entry, 0 on a miss
res_meta         out   32     leg E    lkup_meta of the lookup
upd_valid        in    1      leg E    An update message is offered
upd_data         in    192    leg E    Update message
upd_ready        out   1      leg E    A message offered in this cycle is taken
mem_rd_en        out   8      arm S    Read enable of the memory of tile t (bit t)
mem_rd_addr      out   88     arm S    Read bucket of tile t, bits [11t+10:11t]
mem_rd_data      in    4608   arm S    Bucket read for tile t, bits [576t+575:576t]
mem_wr_en        out   32     arm S    Way write enables of tile t, bits [4t+3:4t]
mem_wr_addr      out   88     arm S    Write bucket of tile t, bits [11t+10:11t]
mem_wr_data      out   1152   arm S    Way word for tile t, bits [144t+143:144t]
ring_in_valid    in    1      leg E    A ring packet is offered (ring_clk)
ring_in_data     in    48     leg E    Ring packet
ring_out_valid   out   1      leg E    A ring packet leaves (ring_clk)
ring_out_data    out   48     leg E    Ring packet
scan_en          in    1      leg E    Scan shift enable, 0 in functional operation
scan_in          in    181    arm W,   Scan chain inputs
                              leg E
scan_out         out   181    arm W,   Scan chain outputs, tied low in the RTL
                              leg E
================ ===== ====== ======== ===================================================

The memory ports of tile t lie on the south edge under that tile. The
lookup, result, update and memory ports belong to the ``clk`` domain, and the
ring ports to the ``ring_clk`` domain.

Ports of tsu_tile
-----------------

A tile serves segment ``seg_id``, which is also the number of its ring node.
Each ``kout_*`` bit leaves the east edge at the height at which its ``kin_*``
twin enters the west edge.

================ ===== ====== ===== ========================================================
Port             Dir   Width  Edge  Function
================ ===== ====== ===== ========================================================
clk              in    1      N     Core clock
ring_clk         in    1      N     Register ring clock
rst_n            in    1      N     Core reset, active low, the raw top port
ring_rst_n       in    1      N     Ring reset, active low, the raw top port
seg_id           in    3      N     Segment and ring node number, tied to t for tile t
kin_valid        in    1      W     Lookup valid (tile 0 gets lkup_valid)
kin_key          in    128    W     Lookup key
kin_meta         in    32     W     Metadata
kin_phv          in    144    W     Partial-hit vector (all zero into tile 0)
kout_valid       out   1      E     kin_valid, six cycles later
kout_key         out   128    E     kin_key, six cycles later
kout_meta        out   32     E     kin_meta, six cycles later
kout_phv         out   144    E     Partial-hit vector with this segment's hits merged
mem_rd_en        out   1      S     Read enable
mem_rd_addr      out   11     S     Read bucket
mem_rd_data      in    576    S     Bucket, taken at the edge after the memory takes the address
mem_wr_en        out   4      S     Way write enables
mem_wr_addr      out   11     S     Write bucket
mem_wr_data      out   144    S     Way word written to every enabled way
wr_valid         in    1      N     A write command for this tile
wr_new           in    1      N     The write is a new copy, to be listed as pending
wr_addr          in    11     N     Bucket
wr_way_en        in    4      N     Way enables, one-hot from the sequencer
wr_data          in    144    N     Way word
wr_clear         in    1      N     Clear the pending list, with or without wr_valid
wr_parity        in    1      N     Batch parity of a new copy
ring_in_valid    in    1      N     Ring packet from the previous node
ring_in_data     in    48     N     Ring packet
ring_out_valid   out   1      N     Ring packet to the next node
ring_out_data    out   48     N     Ring packet
scan_en          in    1      N     Scan shift enable
scan_in          in    21     N     Chains 0 to 19 on clk, chain 20 on ring_clk
scan_out         out   21     N     Chain outputs, tied low in the RTL
================ ===== ====== ===== ========================================================

A tile takes ``kin_*`` at edge x, drives ``mem_rd_en`` and ``mem_rd_addr``
after edge x + 1, takes ``mem_rd_data`` at edge x + 3 and drives ``kout_*``
after edge x + 5. The data registers of the key pipe load only with a valid
lookup, so ``kout_key``, ``kout_meta`` and ``kout_phv`` keep their last value
while ``kout_valid`` is 0. ``kout_key`` carries the key unmasked.

For each slot of ``kin_phv`` whose hit bit is 0, the tile enters the lowest
matching way of that slot's version, if there is one, with its own
``seg_id``. A slot whose hit bit is 1, and a slot for which no way matches,
leaves on ``kout_phv`` unchanged.

A write command taken on ``wr_*`` at edge x drives ``mem_wr_*`` after edge
x + 1 and enters the pending list at edge x + 1. ``wr_new``, ``wr_addr``,
``wr_way_en``, ``wr_data`` and ``wr_parity`` count only with ``wr_valid``,
while ``wr_clear`` is taken on its own. ``mem_wr_en`` is the taken
``wr_way_en`` for one cycle, and ``mem_wr_addr`` and ``mem_wr_data`` keep their
value between writes. A new copy is listed whatever its way enables, under the
bitwise OR of the numbers of the enabled ways (the way itself when the enable
is one-hot, and way 0 when no bit is set).

Bucket and way layout
---------------------

A bucket holds four ways. Way ``w`` is bits ``[144w+143:144w]`` of the 576-bit
bucket, and ``mem_wr_data`` carries one way word in the same layout.

======== ======= =================================================
Bits     Field   Meaning
======== ======= =================================================
127:0    key     Stored key, already masked by the table manager
128      valid   The way holds an entry
131:129  version Version under which the entry was written
143:132  action  Action pointer
======== ======= =================================================

Partial-hit vector
------------------

The phv has one 18-bit slot for each version value, slot ``v`` at bits
``[18v+17:18v]``.

======== ======== ==========================================================
Bits     Field    Meaning
======== ======== ==========================================================
0        hit      A matching way of version v was found
1        pending  That way was marked pending in its tile
2        parity   Parity of that tile's pending list when pending is 1, else 0
14:3     action   Action pointer of the way
17:15    segment  Segment that found it
======== ======== ==========================================================

Lookup path
-----------

A lookup presented on ``lkup_*`` with ``lkup_valid`` high is taken by tile 0
at edge 0 and produces exactly one result, driven after edge 49, so
``res_valid`` is high 50 cycles after ``lkup_valid``. Results leave in order,
with ``res_meta`` equal to ``lkup_meta``. One lookup is taken every cycle and
there is no back-pressure. Only a core reset drops lookups (see Resets).

In each tile the masked key is ``key & key_mask``. The bucket address is
``bucket[i] = ^(masked_key[INDEX_BITS-1:0] & select[i])`` for ``i`` = 0 to 10,
with ``INDEX_BITS`` = 128. A way matches when its valid bit is set and its key
equals the masked key. Every matching way is entered into the slot of its own
version, where the lowest way of the lowest segment wins, as given for the
tile's ``kout_phv``.

The resolver first drops every slot that is pending with the parity of the
open batch, while a batch is open. Of the remaining slots with hit set, it
picks the one of the newest version, the smallest ``(C - v) mod 8``. With the
lookup enable at 0 every result is a miss. A miss gives ``res_hit`` = 0 and
``res_action`` = ``res_segment`` = 0. The resolver uses C, the batch state and
the lookup enable as they stand in the cycle before the edge that loads the
result (edge 49 of the lookup).

While ``res_valid`` is 0 the other result outputs keep the last result. A core
reset clears ``res_hit``, ``res_action`` and ``res_segment``. ``res_meta`` has
no reset, and after a core reset it may show the metadata of a lookup that the
reset dropped, so it is defined only with ``res_valid``.

The same ``key_mask`` must be written to all eight tiles whenever the lookup
enable is 1. With differing masks two different stored keys can match one
lookup key, and which of them wins then changes as C advances. The hardware
does not check the rule.

Stage memory
------------

Tile t drives ``mem_rd_addr`` with ``mem_rd_en`` high for one cycle. The memory
takes the address at the end of that cycle and returns the bucket on
``mem_rd_data`` at most 485 ps after that edge, and the tile registers it one
cycle later. ``mem_rd_data`` is not used in cycles that follow no read, and
``mem_rd_addr`` keeps the bucket of the last lookup between reads.

A write is presented with at least one bit of ``mem_wr_en`` high, and the
memory writes ``mem_wr_data`` to every enabled way of ``mem_wr_addr`` at the
end of that cycle. Other ways keep their contents, so no write reads the bucket
first. The sequencer enables exactly one way per write. A new copy writes
(key, valid 1, version P, action), and an invalidation or a delete writes an
all-zero way word. The memory is read-first on a collision (see Requests that
meet).

Update message
--------------

``upd_data`` is taken at every edge at which ``upd_valid`` and ``upd_ready``
are both high. ``upd_ready`` is the AND of two ``clk`` registers, the queue's
room flag and the synchronized core reset (the second stage of its
synchronizer), so it depends on no input
in the same cycle, ``upd_valid`` included. It is 1 when the queue holds fewer
than eight messages after the previous edge, outside a core reset, whose edges
are given under Resets. A message offered while ``upd_ready`` is 0 is not
taken. Messages are taken and applied in order, and none is lost or repeated
outside a core reset.

========== ============ ==========================================================
Bits       Field        Meaning
========== ============ ==========================================================
0          opcode       0 insert, 1 delete
1          last         Last message of its group (insert only)
2          has_old      The insert replaces or moves an old copy
5:3        new_segment  Segment of the new copy (insert), of the entry (delete)
16:6       new_bucket   Bucket of the new copy or of the deleted entry
18:17      new_way      Way of the new copy or of the deleted entry
146:19     key          Key of the new copy, already masked
158:147    action       Action pointer of the new copy
161:159    old_segment  Segment of the old copy
172:162    old_bucket   Bucket of the old copy
174:173    old_way      Way of the old copy
177:175    old_version  Version of the old copy
191:178    reserved     Ignored
========== ============ ==========================================================

A delete uses only the opcode and the new location. An insert with
``has_old`` at 0 ignores the old fields.

Update protocol
---------------

The table manager sends a group of insert messages ending with one whose last
flag is set, and each group is one batch. The sequencer opens a batch at the
group's first insert with version ``P = C + 1 (mod 8)`` and toggles the batch
parity. Each insert writes a new copy to its location and enters the location
in that tile's pending list. The last flag closes the batch. The sequencer
then waits until D = 54 cycles have passed since the last command that it
sent to any tile, commits (C becomes P and the batch is closed), sends a clear
to every pending list, and then writes valid 0 over each old copy of the
batch, one per cycle. The commit takes place at the first edge at which the
batch is closed and D cycles have passed, which is edge ``c + 54`` for a last
command loaded at edge ``c``. The clear goes out in the command loaded at the
commit edge, together with the first invalidation when the batch has one.
Results loaded at the commit edge or before see none of the batch, and results
loaded after it see the whole batch.

The sequencer takes up the message at the head of its queue, at most one a
cycle. A message taken into the queue at edge e is taken up at edge e + 2, or
at the edge after the one at which the message before it leaves the queue,
whichever is later. None is taken up while a closed batch waits for its commit
or its invalidations are being sent, and a waiting message is taken up at the
edge after the commit or after the last invalidation. At the edge at which it
takes up a message the sequencer loads the message's command, drops it, or
finds the rules that it breaks, and this is the edge at which it acts on the
message. A message that breaks a rule is taken up again later, and a delete
that finds no batch open waits at the head until its write is sent.

The results of lookups of a key change once for each update of that key, at
one place in the result stream. For an insert, a move or a replacement that
place is the commit, and for a delete it is the delete's memory write. Every
result before that place is the one without the update, and every result
after it the one with it. A moved or replaced key therefore hits in every
result, with the old action up to the place and the new one after it, and a
deleted key hits up to the place and misses after it. All keys of one batch
change at the same result.

A delete is applied alone, and its last flag is ignored. It does not advance
C, does not toggle the parity and adds nothing to a pending list. Its write of
valid 0 is sent at the first edge at which no batch is open or closing, the
invalidations of the batch before have all been sent, and D cycles have passed
since the last command sent to any tile. The wait keeps a lookup that saw an
older copy in one tile, before its invalidation landed there, from missing the
deleted entry in another.

Group rules. A group may hold at most eight inserts, may not free a location
(an old copy) at which it also writes a new copy, in either order, may not
give an old copy whose version is P, and may not hold a delete. The sequencer
checks each message against the open batch when it takes the message up. A
message that breaks rules sets the error bit of every rule that it breaks and
adds one to the error count. It closes the open batch, which commits and sends
its invalidations as usual, and stays at the head of the queue. A delete is
then applied as above. An insert is checked again, now as the first insert of
the next batch.

An insert that opens a batch breaks a rule only when its old copy has the
version ``P = C + 1`` of that batch (error bit 1), or in the case below. That
batch then opens and commits without a write, so C advances once more, and
the insert opens the batch after it. An insert that broke rule 0 or 2 in the
batch before can break rule 1 in this way as well, and is then counted twice.

An insert whose old copy is its own new location sets error bit 2 alone,
whatever other rule it breaks, and is counted once. It is dropped without a
write at the edge at which it is taken up, and opens no batch. An open batch
closes at that edge and commits after it, as for any other rule break.

The table manager writes a new copy only into a free way, and keeps at most
one committed copy of a key outside an update. The sequencer does not check
these two rules.

Write distribution
------------------

The sequencer's command register drives a chain of four register stages that
runs west along the north strip. Tiles 7 and 6 take their ``wr_*`` from stage
1, tiles 5 and 4 from stage 2, tiles 3 and 2 from stage 3, and tiles 1 and 0
from stage 4. A command loaded into the command register at edge c is
therefore taken on ``wr_*`` of tile t at edge ``c + s_t + 1``, loads its
``mem_wr_*`` and pending list at ``c + s_t + 2`` and is written to its memory
at edge ``c + s_t + 3``, where ``s_t`` = 4 - floor(t/2). ``wr_clear`` travels
with the commands, in the same cycle as a write would.

Pending list
------------

Each tile keeps up to eight (bucket, way) locations and one parity bit. A
command with ``wr_valid`` and ``wr_new`` adds its location and sets the parity
to ``wr_parity`` at the edge at which it loads ``mem_wr_*``. A clear empties the
list and leaves the parity as it was. A lookup compares its bucket with the
list in the cycle in which it drives ``mem_rd_addr``, and a way whose location
is listed is marked pending with the list's parity. Only the listed way is
marked, so the other ways of the bucket keep their hits. A ninth entry is not
listed and sets the overflow bit of the tile status, which only a core reset
clears. It still sets the parity, and its memory write still takes place.

Register ring
-------------

The ring runs in the ``ring_clk`` domain from ``ring_in`` through the top node
(node 8), then tiles 7 to 0, and through a return register in the leg to
``ring_out``. Each node and the return register delay a packet by one ring
cycle, so a packet that no node takes, taken from ``ring_in`` at ring edge e,
is driven on ``ring_out`` after ring edge e + 9. A packet is 48 bits:

======== ========= ==============================================================
Bits     Field     Meaning
======== ========= ==============================================================
31:0     data      Write data, or read data in a response
39:32    address   Register word address within the node
43:40    node      0 to 7 tiles, 8 top
44       write     1 write, 0 read
45       response  0 on a request, set by the node that answers
46       error     Set in a response when the node refused the access, ignored
                   in a request
47       reserved  Sent as 0, returned unchanged
======== ========= ==============================================================

A node takes a request addressed to it off the ring, sends an empty slot on,
and crosses to ``clk`` by a toggle request and acknowledge. The ``clk`` side
performs the access at one edge, the access edge. The access edge is the third
``clk`` edge after the ring edge at which the node takes the request, or the
fourth when the synchronizer resolves late. A write loads its register at that
edge, and a read returns every bit of the register as it stood in the cycle
before that edge. The node then sends the response (with the read data, or the
write data echoed) in the first cycle in which no packet arrives at its input.
In the RTL at the specified clocks a response leaves its node four ring cycles
after the request was taken, when that slot is free, so it reaches ``ring_out``
four ring cycles later than a packet passed on.

A node refuses a request at once, setting the response and error bits and
passing the packet on in the same slot, while it holds an earlier request or
its response, for seven ring cycles after its ring reset, and while it sees
its ``clk`` side in core reset. A request that reaches the ``clk`` side while
that side is in core reset gets a response with the error bit after the
handshake, and changes nothing. A refusal at once carries the data field of
the request. A refusal after the handshake echoes the data of a write, and
the data field of a refused read is not defined. Responses and requests for
other nodes pass unchanged, and a request for node 9 to 15 returns on
``ring_out`` as a request. The table manager keeps at most one request
outstanding.

Tile registers
--------------

Reads of an address not listed return 0. Writes to it, and to the status
word, are ignored and answered normally.

================================ ====== ====== ===== ============================================
Address                          Width  Access Reset Contents
================================ ====== ====== ===== ============================================
0x00 + 4i + j (i 0..10, j 0..3)  32     RW     0     select[i] bits [32j+31:32j]
0x30 + j (j 0..3)                32     RW     0     key_mask bits [32j+31:32j]
0x38                             6      RO     0     [3:0] pending count (0 to 8),
                                                     [4] pending list parity,
                                                     [5] pending list overflow
================================ ====== ====== ===== ============================================

With ``INDEX_BITS`` below 128 the select bits at and above ``INDEX_BITS`` read
0 and ignore writes. The parity bit keeps the parity of the last new copy
added since reset, also when the list is empty. A read changes no register.

Top registers
-------------

Reads of an address not listed return 0. Writes to it, and to the read-only
registers, are ignored and answered normally. Bits above a register's width
read 0.

====== ====== ====== ====== ==============================================================
Addr   Width  Access Reset  Contents
====== ====== ====== ====== ==============================================================
0x00   1      RW     0      [0] lookup enable
0x01   3      RW     0      [2:0] committed version C. A write is taken only while the
                            sequencer is idle, otherwise it is ignored and sets error
                            bit 4
0x02   7      RO     0x40   [3:0] queue depth (0 to 8), [4] batch open, [5] batch parity,
                            [6] sequencer idle
0x03   5      RW1C   0      Update error bits, a write of 1 clears a bit
0x04   16     RO     0      Update error count, saturating at 0xFFFF
0x05   16     RO     0      Commit count, wrapping
0x06   32     RO     0      Lookup count, wrapping
====== ====== ====== ====== ==============================================================

===== ======================================================================
Bit   Set by
===== ======================================================================
0     An insert that would be the ninth of its group
1     An insert whose old copy has version P
2     An insert whose new copy is at a location that its group frees, whose
      old copy is a new copy of its group, or whose old copy is its own new
      location
3     A delete taken up inside a group, while the batch is open and before
      its last flag
4     A write of C while the sequencer is not idle
===== ======================================================================

One message can set more than one of bits 0 to 2, and the error count then
rises by one. The count also rises by one at the edge that sets bit 4, and by
two when a message's error and bit 4 are set at the same edge. It stops at
0xFFFF, also when two errors meet at 0xFFFE. The error bits and the count
change together, one edge after the edge at which the sequencer acts on the
message, and bit 4 one edge after the access edge of the write. A bit stays
set until a write of 1 to it or a core reset, and the counts are cleared only by a core
reset. Reading clears nothing.

The queue depth counts a message from the edge that takes it to the edge that
loads its command or drops it, so a message that breaks a rule stays in the
depth. The batch-open bit rises at the edge at which the sequencer takes up the
first insert of a group, together with the toggle of the parity, and falls at
the commit edge, at which C changes. The commit count rises one edge after the
commit. The sequencer is idle when its queue is empty, no batch is open, no
invalidation or delete is waiting, and D cycles have passed since its last
command. The idle bit is 0 from the edge that takes a message. It is 1 after
edge c + 54 for a last command loaded at edge c, so a write of C whose access
edge is c + 55 is taken, and one whose access edge is c + 54 sets error bit 4.
The lookup count takes in a lookup three edges after tile 0 takes it, if the
lookup enable reads 1 in the cycle before that edge, so the count holds while
the enable is 0. A write of the enable at access edge w therefore applies to
the lookups that tile 0 takes at edge w - 2 and later, and the lookups taken at
edge w - 3 and earlier are counted by the old value. This is the enable at the
count's edge, not the one that the resolver applies to the lookup's result,
which would need the enable delayed through new registers along the pipeline.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or
resource. Lookup, command and register edges are as defined above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A lookup read and a memory write of one bucket of one tile at the same
       edge
     - The memory returns the bucket as it was before the write. The design
       gives the specified results with either order. A new copy's location
       enters the pending list one edge before its memory write, so the lookup
       that reads at the write's edge is marked, and any later one too. An
       invalidation lands after the commit, and every lookup that can read it
       is resolved after the commit, where the new copy outranks the old one.
       For a delete, a write-first memory would move the place of the change
       in the result stream one lookup earlier.
   * - A lookup's compare with the pending list and an add or a clear at
       the same edge
     - A lookup registers its marks at its edge 6t + 2 from the list as it
       stands in the cycle before. A location added at edge x therefore marks
       every lookup that drives ``mem_rd_addr`` after edge x or later, and a
       clear at edge x removes the marks of those lookups. A lookup marked
       just before a clear is resolved after the commit, when no batch is
       open and the mark is ignored.
   * - ``wr_clear`` and a new-copy write at one tile edge
     - The clear is taken first, and the new location becomes the list's only
       entry. The sequencer never sends the two in one command, because a
       commit and a new copy never share a cycle.
   * - A new copy into a tile whose pending list holds eight locations
     - The location is not listed, the overflow bit is set, and the memory is
       written. The group rules keep a batch to eight new copies, and every
       commit clears the lists, so the sequencer cannot cause it.
   * - Two commands for one bucket
     - Each writes only its enabled way, and they reach the tile and its
       memory in the order sent. Two new copies at one location in one group
       are not checked. The later one is written last and stays, and both are
       listed as pending.
   * - A new copy at a location freed by the same group, or an old copy that
       is a new copy of the same group
     - Error bit 2. The open batch commits first, its invalidations are sent,
       and the insert is then checked again and opens the next batch, so its
       new copy is written after the invalidation of that location.
   * - An old copy equal to the insert's own new location
     - Error bit 2, counted. The message is dropped without a write when it is
       taken up, and an open batch closes then and commits later.
   * - A location freed by one batch or by a delete and written by a later
       group
     - The invalidation or delete is sent first, and commands reach each tile
       in the order sent, so the new copy lands last.
   * - Two inserts of one group with the same old copy
     - Not checked. The location is invalidated twice.
   * - An insert and a delete of the same key or location
     - They are applied in the order taken. A delete inside a group sets
       error bit 3, the batch commits, its invalidations are sent, and the
       delete's write follows D cycles after the commit or after the last
       invalidation. A delete before a group is written before the group's
       first new copy.
   * - A ring write of C and the sequencer
     - The write is taken when the sequencer is idle in the cycle before the
       access edge. A commit cannot meet it, because no batch is open while
       the sequencer is idle. A message taken at the access edge is applied
       with the written C. When the sequencer is not idle, C keeps its value
       and error bit 4 is set.
   * - Error bit 4 and a message's error set at the same edge
     - The error count rises by two, and stops at 0xFFFF.
   * - A ring write of the lookup enable and the lookups that reach the count
       around it
     - A lookup that tile 0 takes at edge w - 2 or later, w being the write's
       access edge, is counted by the written value, and one taken at w - 3 or
       earlier by the old value.
   * - A ring write-one-to-clear of the update error register and a new error
       of the same bit in one cycle
     - The set wins and the bit reads 1. The new error is counted as usual.
   * - A ring read of an error bit (update error register, tile overflow bit)
       while it is set, or at the edge that sets it
     - A set bit reads 1 and stays set. A bit or count that changes at the
       access edge shows in the next read, not in this one. The update error
       bits and the error count change at the same edge, so reads of both
       after that edge show the error.
   * - A ring read of a register in the cycle in which it changes
     - The read returns the value before the access edge, with every bit of
       the word from that one cycle. An idle bit read as 1 therefore covers
       the messages taken before the access edge and after the last core
       reset, but not one taken at it.
   * - A ring write of the lookup enable or of C, or a commit, and the results
       in flight
     - The change takes effect at one place in the result stream. The result
       loaded at the edge of the write or commit uses the old value, and every
       later result the new one.
   * - A ring write of ``select`` or ``key_mask`` and the lookups in flight
       in that tile
     - A lookup uses ``select`` and ``key_mask`` of the cycle before its index
       edge (edge 6t + 1) and ``key_mask`` of the cycle before its compare
       edge (6t + 3). A lookup whose index edge is at or before the access
       edge and whose compare edge is after it uses the old index and the new
       compare mask. The table manager disables lookups, or accepts such
       results, while it reprograms.
   * - A second ring request for a node that is busy
     - It is refused at once with the error bit and passes on in its slot,
       ahead of the first request's response if that is still waiting.
       Requests for different nodes are served independently.
   * - A node's waiting response and packets arriving at the node
     - The response waits for the first cycle in which no packet arrives at
       the node. Responses, and requests for other nodes, pass the node
       unchanged.
   * - A ring access and a core reset
     - The ``clk`` side performs an access whose access edge comes before
       the reset acts, and the reset then clears what it wrote. It refuses,
       after the handshake, a request whose toggle reaches it while it is in
       reset, and performs one whose toggle reaches it after the release. A
       node refuses a request at once while it sees the core reset. A refused
       access changes no register. The edges are given under Resets.
   * - A ring access and a ring reset
     - The request, or its response if it is on its way, is lost. A request
       whose toggle reached the ``clk`` side before that side saw the ring
       reset may still be performed. A toggle made by the reset itself is
       refused on the ``clk`` side and never performed. The edges are given
       under Resets.
   * - A core reset and a ring reset together
     - Each acts as it does alone. A node takes its first request once both
       of its refusal windows have passed.
   * - An update message offered while ``upd_ready`` is 0
     - Not taken. The table manager offers it again.

Resets
------

Each level synchronizes ``rst_n`` on ``clk`` and ``ring_rst_n`` on
``ring_clk`` with two flops, at assertion as well as release, and every other
flop has a synchronous reset or none. Each clock must therefore run while its
reset is low, and each reset must be held low for at least three cycles of its
clock. Below, edge 1 is the first edge of the reset's own clock at which the
port is sampled at its new level. The edge numbers are those of the RTL, in
which the first synchronizer stage takes the port at edge 1. A first stage that
resolves late delays every later edge by one.

Core reset asserted. The synchronized reset falls at edge 2, and the flops of
the ``clk`` domain take their reset at edge 3. Lookups taken up to edge 2
enter the pipeline and are cleared at edge 3, and the last result leaves after
edge 2. ``upd_ready`` falls with the synchronized reset and is 0 after edge 2,
so messages are taken at edges 1 and 2 only and are lost with the queue, and a
message offered at edge 3 or later is not taken. ``mem_rd_en`` and
``mem_wr_en`` are 0 after edge 3, and the last memory write is at edge 3. A
ring access whose access edge is edge 2 or earlier completes with a normal
response, and the reset then clears what it wrote. A request that reaches the
``clk`` side later is refused through the handshake, and a request that
reaches a node at its third ring edge after the synchronized reset falls, or
later, is refused at once.

While the core reset lasts, ``upd_ready``, ``res_valid``, ``mem_rd_en``,
``mem_wr_en`` and each tile's ``kout_valid`` are 0, lookups are dropped, and
every ring access to a node is refused with the error bit and changes
nothing. The reset clears C (to 0), the batch state, the queue, every pending
list, all lookups and commands in flight, the counters and all configuration
registers, the lookup enable included, and leaves the stage memory as it was. Every result is a miss until the table manager has
recovered the table and set the enable. The ring nodes, the ring and
``ring_out_*`` keep running.

Core reset released. The synchronized reset rises at edge 2.

=========================== ============================================================
Port                        First transfer taken
=========================== ============================================================
``lkup_*``, ``kin_*``       Lookup taken at edge 3. One taken earlier is dropped.
``upd_ready``, ``upd_*``    ``upd_ready`` is 1 after edge 3, and the first message is
                            taken at edge 4. From it the first command is loaded at
                            edge 6 and written to the memory of tile t at edge
                            ``9 + s_t``.
``wr_*`` (tile)             Command taken at edge 3.
``res_*``                   First result after edge 52, for the lookup taken at edge 3.
``ring_in_*`` (request)     Taken by a node at its third ring edge after edge 2 of
                            ``clk``. One reaching it earlier is refused at once.
=========================== ============================================================

Ring reset asserted. The ring nodes and the return register take their reset
at ring edge 3, and the packets in flight are lost, a request of the table
manager included, which gets no response. ``ring_out_valid`` is 0 after ring
edge 3. A request whose toggle has already reached the ``clk`` side may be
performed, and the table manager reads such a register back. No other
register is written by the ring reset or by the handshake state that it
leaves, and lookups and updates go on undisturbed.

Ring reset released. The synchronized reset rises at ring edge 2.

=========================== ============================================================
Port                        First transfer taken
=========================== ============================================================
``ring_in_*``               Packet taken at ring edge 3 and passed on. One offered at
                            ring edge 2 or earlier is dropped.
Request for a node          Taken when it reaches the node at ring edge 10 or later.
                            One reaching it at ring edges 3 to 9 is refused at once.
=========================== ============================================================

A request taken from ``ring_in`` at ring edge e reaches the top node at edge e
and tile t at edge ``e + 8 - t``. The ``clk`` side of each node refuses
requests while it sees the ring reset and for three ``clk`` cycles after,
which the node's seven-cycle window covers.

The table manager's recovery after a core reset is given in
:doc:`specification` (Recovery after a core reset).

Scan chains
-----------

Scan ports stand in the RTL with their outputs tied low. Chains are stitched
after placement. Top chain ``21t + c`` is chain ``c`` of tile ``t``
(0 to 167), and chains 168 to 180 are the top's own (168 to 179 on clk, 180
on ring_clk). Chains of tiles 0 to 3 have their ports on the west edge of the
arm, those of tiles 4 to 7 and of the top on the east edge of the leg.
``scan_en`` must be 0 in functional operation, because it opens every clock
gate.
