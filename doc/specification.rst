Dragonet-TSU specification
==========================

Dragonet-TSU is the wide-table spanning unit of a switch pipeline. It searches
one exact-match table whose entries are spread over eight segments, each held
in the SRAM of one of eight consecutive pipeline stages. The SRAMs belong to
the stage-memory neighbour. The unit accepts one lookup per core cycle
(1.125 GHz, 889 ps), returns the winning 12-bit action pointer 50 cycles later,
and applies inserts, moves and deletes from the table manager without letting
any lookup see half of an update.

The block is built in ASAP7 as eight identical hardened tiles under a top
level, 198,464 placed instances in release 1.2 (planned at about 175,000,
see Size) and no macros. Ports, field layouts, the register map and the outcome wherever requests meet are given in
:doc:`interface`, and the constants in ``rtl/tsu_pkg.sv``. This document gives
the design behind them.

Levels, clocks and modes
------------------------

========= ========== =============================== ======================= ==============
Level     Module     Instances                       Size (placed, measured) Signal layers
========= ========== =============================== ======================= ==============
tile      tsu_tile   u_tile0 to u_tile7 in tsu_top   21,040 instances        M1 to M6
top       tsu_top    1                               30,327 of its own       M1 to M7
========= ========== =============================== ======================= ==============

The plan's sizes were 20,000 and 15,000 (175,000 in all), counted from the
synthesized logic. The measured sizes include the hold, port and repair
buffers and taps that the flow adds (see Size).

M8 and M9 carry power only. Each level has a sign-off configuration
(``signoff/tsu_tile.toml``, ``signoff/tsu_top.toml``), which includes the
locked limits of that level.

========== ========== ================ ================================================
Clock      Mode       Period           Domain
========== ========== ================ ================================================
clk        func       0.889 ns         lookups, tiles, sequencer, resolver, all
                                       configuration registers
ring_clk   func       5.0 ns           register-ring nodes, asynchronous to clk
both       shift      10.0 ns          scan shift from the tester, scan_en at 1
========== ========== ================ ================================================

Only these periods are supported. The constraints, the testbench and the reset
probe use no others, and the timing of the register ring rests on the ratio of
the two functional clocks. A ring response leaves its node four ring cycles
after the request because the ``clk`` side acknowledges at most four ``clk``
cycles (3.56 ns) after the ring edge that took the request, 1.44 ns before the
next ring edge. The ``clk`` side refuses the request toggle that a ring reset
makes only if the synchronized ring reset reaches it first, which a ring cycle
longer than a ``clk`` cycle ensures.

Uncertainty is 27 ps for setup and 8 ps for hold in every mode. The resets
``rst_n`` (clk) and ``ring_rst_n`` (ring_clk) are active low and asynchronous
at the port. Each level synchronizes both itself with two flops of the
destination clock (``tsu_reset_sync``), which take assertion and release on
the clock, so the clocks must run during reset. All other flops have a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. Clock gates (``tsu_clock_gate``, an ICGx1_ASAP7_75t_R with its test
enable on ``scan_en``), synchronizers (``tsu_sync``) and reset synchronizers
stand behind wrapper modules.

Lookup pipeline
---------------

A lookup enters at the west end of the row, passes tiles 0 to 7 from west to
east, and leaves from the resolver in the east leg. Each tile spends six
registers on it and adds the hits of its segment to the partial-hit vector
(phv). Edge numbers below count from the edge at which tile 0 takes the
lookup into T0 (edge 0). Tile ``t`` loads its register ``Tk`` at edge
``6t + k``.

========= ============ =================================================================
Register  Loads at     Contents
========= ============ =================================================================
T0        6t           Hop register at the west edge: valid, key (128), meta (32),
                       phv (144). It is the one repeater flop of the tile-to-tile hop.
T1        6t + 1       Bucket (11 bits) from the index function, driving
                       ``mem_rd_addr`` and ``mem_rd_en``. The carried lookup.
T2        6t + 2       The carried lookup and the per-way pending marks with their
                       parity. The stage memory takes the address at this edge.
T3        6t + 3       Read-data register: ``mem_rd_data`` (576 bits) beside the
                       masked key.
T4        6t + 4       Per-way match register: four match bits, and each way's version
                       and action. The carried lookup and pending marks.
T5        6t + 5       Merge register: the new phv and the carried lookup, driving
                       ``kout_*`` at the east edge.
R1        48           Hop register into the leg: valid, meta, phv.
R2        49           Result register, driving ``res_*``.
========= ============ =================================================================

The stage memory returns the bucket 485 ps after the edge that takes the
address, so T1 to T3 is two cycles. T3 to T4 is exactly one cycle and holds
the four 128-bit compares, which is the tile's critical path and allows no
detour in placement.

Latency
~~~~~~~

The path from ``lkup_*`` to ``res_*`` holds 8 x 6 + 2 = 50 registers, one
short of the 51 allowed. A lookup presented in the cycle before edge 0 leaves
on ``res_*`` in the cycle after edge 49. The workload run of the testbench
reports the longest latency that it saw (figure ``bench_latency_cycles``).

The 51st cycle is held in reserve for one extra register on a boundary path
that misses timing after placement. The preferred place is the lookup input,
ahead of tile 0, because a register there leaves the drain constant D
unchanged. A register anywhere between tile 0's memory read and R2 adds one
cycle to D as well. Spending the cycle needs a written reason in the run
record and a change of ``LOOKUP_LATENCY``, and of ``DRAIN_CYCLES`` in the
second case.

Tile units
----------

Key pipe
    Carries valid, key, metadata and phv through T0 to T5. The data registers
    are clock-gated on valid.

Index function
    ``bucket[i] = ^(masked_key[INDEX_BITS-1:0] & select[i])`` for ``i`` = 0 to
    10, where ``select[i]`` are eleven programmable masks and
    ``masked_key = key & key_mask``. It is computed between T0 and T1.
    It is the XOR-based form of the programmable bit-selection index of a
    direct-mapped cache (*Evaluation of cache architectures for a low-power
    microcontroller system*, section 2.2.5, Indexing / Hashing, and section
    3.2.1.2, Indexing configuration), with one selection mask per address bit.

Compare array
    Way ``w`` is bits ``[144w+143:144w]`` of the bucket (key, valid, version,
    action). A way matches when it is valid and its stored key equals the
    masked key. The table manager stores keys already masked.

Merge
    The phv has one 18-bit slot per version value. A matching way goes to
    the slot of its version, so an old and a new copy of one key cannot
    displace each other, even within one bucket. Within a slot the lowest way
    wins, and a hit already in the incoming slot is kept, so the lowest
    segment wins.

Write port
    Registers the write commands at the north edge (``wr_*``) and drives
    ``mem_wr_*`` from a second register at the south edge. It also keeps the
    pending list (see Update protocol).

Ring node
    A node of the register ring in the ring_clk domain. Reads and writes of
    the tile registers cross to clk by a toggle request and acknowledge
    through ``tsu_sync``, with the address and data held stable on the ring
    side while the request is open.

Registers
    ``select[0..10]``, ``key_mask`` and the status word, all in the clk domain
    and reset by ``rst_n``.

The same ``key_mask`` must be written to all eight tiles whenever the lookup
enable is 1. With different masks, two different stored keys can match one
lookup key in different segments, and which of them wins then changes as C
advances. The hardware does not check this rule.

Top units
---------

Update sequencer (``tsu_update_seq``)
    Takes 192-bit messages on ``upd_valid`` and ``upd_ready`` into an
    eight-entry queue (a head register behind a buffer of seven), runs the
    update protocol, and holds the committed version C, the batch-open flag
    and the batch parity. It loads at most one command per cycle into its
    command register.

Write distribution (``tsu_write_dist``)
    Four register stages running west along the north strip, one for every
    two tiles. Stage ``j`` loads at ``c + j`` for a command loaded into the
    command register at edge ``c``. Tiles 7 and 6 take their ``wr_*`` from
    stage 1, tiles 5 and 4 from stage 2, tiles 3 and 2 from stage 3 and tiles
    1 and 0 from stage 4. Of the 162 common bits, all but the clear are
    clock-gated on the valid bits of the tiles still served, and the clear
    loads every cycle. Each stage carries only the valid bits of the tiles at
    or west of it.

Resolver (``tsu_resolver``)
    R1 and R2. Between them it drops each slot that is pending with the open
    batch's parity while a batch is open, and picks the remaining hit of the
    newest version, the smallest ``(C - v) mod 8``. With the lookup enable at
    0 all results are misses. C, the batch state and the enable are used as
    they stand in the cycle before the R2 edge.

Top registers (``tsu_top_regs``) and ring node
    The lookup enable, C, sequencer status, the sticky update error and the
    counters, in the clk domain. The top's ring node (``u_ring_node``, node
    8) is the same ``tsu_ring_node`` as in the tiles and is the ring's
    entry. The ring returns from tile 0 to a ring_clk register in the leg,
    which drives ``ring_out_*``.

Update protocol
---------------

Batches
~~~~~~~

The table manager sends inserts in groups, each ending with a message whose
last flag is set, and each group is one batch. An insert with an old copy is
a move or a replacement.

1. At the group's first insert the sequencer opens a batch with version
   ``P = C + 1 (mod 8)`` and toggles the batch parity.
2. Each insert writes its new copy (key, valid 1, version P, action) to a
   free way. The tile that takes the write adds the location to its pending
   list at the edge at which it loads ``mem_wr_*``, one edge before the
   memory writes it. A lookup whose read can return the new copy
   therefore carries the pending mark, and the resolver drops it while the
   batch is open.
3. The batch closes only on the last flag, however long the gaps between its
   messages.
4. The commit waits until D cycles have passed since the last command sent
   to any tile, of any kind, and takes place at the first edge at which the
   batch is closed and that wait is over.
5. At the commit C becomes P and the batch is closed. Lookups resolved at R2
   from the next edge on see all new copies of the batch, and all of them
   have read them.
6. The command loaded at the commit edge clears all pending lists and
   carries the first invalidation (valid 0 over an old copy). The others
   follow one per cycle. The new copies outrank the old ones by version
   until the invalidations land.

Lookups are resolved in order at R2, so a commit is one point in the result
stream. For the keys of one batch, the first result that shows a new copy is
at the same place in the stream for all of them.

Group rules
~~~~~~~~~~~

A group may hold at most eight inserts, may not free a location at which it
also writes a new copy (in either order), may not name an old copy whose
version is P, and may not contain a delete. The rules keep the three
invariants that the resolver relies on. A pending list does not overflow, a
committed new copy is not invalidated by the batch that wrote it, and a new
copy does not tie with its old copy in version. The table manager can keep them,
because C is readable and each group takes exactly the next version. The
sequencer checks each message against the open batch. A message that breaks
rules closes and commits the open batch first, sets the error bit of each
rule that it breaks and counts the event once. An insert that broke a rule
is then checked again as the first insert of the next batch, where its old
copy can still have the batch's version, and a delete is applied alone. The
error bits are listed in :doc:`interface`.

A location freed by one batch may take a new copy in any later group, because
commands reach a tile in the order sent and the invalidation is sent first.

Deletes
~~~~~~~

A delete is applied alone, as one write of valid 0. It does not advance C,
does not toggle the batch parity, and adds nothing to a pending list. A
delete that arrives inside a group closes and commits the open batch first.

The delete's write is held until D cycles have passed since the last command
sent to any tile. Take a replacement that moves a key from old copy A in
tile 0 to new copy B in tile 7, followed at once by a delete of B. Without
the hold, the delete lands in tile 7 while lookups that read tile 0 before
the invalidation of A landed there are still on their way to tile 7. They
find A and miss B, so the result stream for the key runs B, A, miss. With
the hold, any lookup that misses B also misses A, and the stream goes from
B straight to miss. The hold needs at least 45 cycles (a write to tile 7
seen by a lookup that read tile 0 before an earlier write landed there),
which D covers.

Drain constant D
~~~~~~~~~~~~~~~~

A command loaded into the sequencer's command register at edge ``c`` reaches
tile ``t`` as follows, with ``s_t = 4 - floor(t/2)`` the number of
distribution stages in its path.

=============================================== ==================
Step                                            Edge
=============================================== ==================
Command register                                c
Write distribution stage j (1 to 4)             c + j
Tile north register (``wr_*``)                  c + s_t + 1
Tile south register (``mem_wr_*``), pending     c + s_t + 2
list add or clear
Memory write                                    c + s_t + 3
=============================================== ==================

A lookup reads tile ``t`` at its edge ``6t + 2``. When a read and a write of
one bucket meet at one edge the memory returns the old contents, so the last
lookup that misses a write to tile ``t`` is the one that reads at the write's
own edge. Its edge 0 is ``c + s_t + 1 - 6t`` and it is resolved at R2 at
``c + s_t + 50 - 6t``.

====== ===== ============== =====================================
Tile   s_t   Memory write   R2 edge of the last lookup to miss it
====== ===== ============== =====================================
0      4     c + 7          c + 54
1      4     c + 7          c + 48
2      3     c + 6          c + 41
3      3     c + 6          c + 35
4      2     c + 5          c + 28
5      2     c + 5          c + 22
6      1     c + 4          c + 15
7      1     c + 4          c + 9
====== ===== ============== =====================================

Tile 0 sets the bound, because it is both the last to receive a command and
the first that a lookup reads. The resolver uses C as it stands in the cycle
before the R2 edge, so C may be loaded at edge ``c + 54`` at the earliest:
the lookup resolved at that edge still sees the old C, and the next one read
tile 0 one edge after the write. D is the write latency to tile 0 (7 edges)
plus the lookup latency from tile 0's memory read to R2 (49 - 2 = 47 edges),
that is 54. This agrees with ``DRAIN_CYCLES`` in ``rtl/tsu_pkg.sv`` and with
the write-distribution and lookup timing of :doc:`interface`.

The same wait also retires the pending marks. A clear loaded at edge ``c``
empties tile ``t``'s list at ``c + s_t + 2``, and the last lookup that carries
a mark from it is resolved by ``c + 53``. The next batch of the same parity
opens only after the batch in between has committed, which is at least D
cycles after that clear, so no mark of an earlier batch with the same parity
is still in flight. A batch that wrote nothing waits in the same way.

D is a literal in the package. It must be derived again if a distribution
stage or a lookup register after tile 0's read is added.

Pending list
~~~~~~~~~~~~

Each tile keeps up to eight (bucket, way) locations and one parity bit. A
new-copy write adds its location and sets the parity at the edge at which it
loads ``mem_wr_*``. A lookup compares its bucket with the list in the cycle in
which it drives ``mem_rd_addr`` and registers the marks in T2, so a lookup
that reads at the write's own edge is marked as well, whichever order the
memory gives a read and a write of one bucket. A clear and a write in one
cycle are taken in that order. A ninth entry is dropped and sets the
overflow bit of the tile status, which only a reset clears.

Sequencer idle
~~~~~~~~~~~~~~

The sequencer is idle (top register 0x02, bit 6) when its queue is empty, no
batch is open, no commit, clear, invalidation or delete is waiting, and D
cycles have passed since its last command. The bit is 0 from the edge that
accepts a message. When it reads 1, all commands of the messages accepted
before the read and after the last core reset have been written to the stage
memories, because the last memory write (tile 0) lands 7 edges after its
command.

Protocol model
~~~~~~~~~~~~~~

The message protocol and the pipeline are model-checked with Rumur
(``make model``, outside CI). What the models
cover, what they leave out, and the tests that came from their
counterexamples are given in :doc:`protocol_model`.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

A reset of the clk domain alone clears C to 0, the batch state, the queue,
the pending lists, the lookups and commands in flight, the counters and all
configuration registers, including the lookup enable. The stage memory keeps
its contents, so after the reset all results are misses until the table
manager has recovered the table. While the reset lasts ``upd_ready``,
``res_valid`` and ``mem_wr_en`` are 0, and lookups are dropped.

``upd_ready`` is the AND of the queue's room register and the synchronized
reset, the second stage of the reset synchronizer, whose first stage feeds
nothing else. It falls with the synchronized reset, one edge before the
queue takes the reset, so the queue takes no message at the edge that empties
it. Messages taken at the two edges before it are lost with the queue.

The ring nodes stay up. Each ring node synchronizes the core reset into
ring_clk. While it is asserted the node answers each access at once with
the error bit set and raises no request. The clk side acknowledges each
request as it arrives and writes nothing, so no handshake is left open and
no write is repeated after the reset. An access whose request reached the
clk side before the reset completes normally, and the reset then clears its
register.

Ring reset alone
~~~~~~~~~~~~~~~~

A reset of the ring domain alone clears the ring nodes and loses the packets
in flight, including any request of the table manager, which gets no
response. ``ring_out_valid`` is 0 while it lasts. No clk register is changed:
a ring reset writes no register, neither by the reset itself nor by the
handshake state that it leaves.

This needs a guard on the clk side of each node, the mirror of the
core-reset guard. The synchronized ring reset is synchronized again into clk.
While it is asserted, and for three clk cycles after it ends, the clk side
ignores requests and keeps its acknowledge equal to the request. The extra
cycles cover a toggle of the request that the ring side's reset can make one
ring cycle after the reset level has left the ring domain. After the reset
the ring node waits until the synchronized acknowledge equals its request
before it takes a new one, so the first request after a ring reset is a new
toggle that the clk side has not seen. Lookups and updates continue
undisturbed throughout.

Recovery after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table manager keeps, for each update it sent, whether it saw the
update complete. An update is complete when a read performed after the update
was accepted on ``upd_ready`` returns the sequencer idle bit at 1. A core
reset also sets the idle bit, so an idle read counts only if no core reset
came between the update and the read. The table manager knows this when a
later read returns a value that a core reset clears and that it wrote before
the update (the lookup enable at 1, or a ``key_mask`` word that is not zero).
After a core reset, every update that no such read confirmed counts as
incomplete. The idle waits of steps 2 and 5 below need the same confirmation,
by a ``key_mask`` word written in step 1, and a confirming read that shows a
core reset starts the recovery again.

After a core reset, with the lookup enable still 0, the table manager:

1. writes ``select`` and ``key_mask`` to all tiles again, all masks equal;
2. waits for a confirmed idle read, because C is written only while the
   sequencer is idle, and writes C, for example the last committed version
   that it knows;
3. deletes both the old and the new location of each incomplete update,
   whether or not the update reached the memory;
4. sends each of those keys again as a fresh insert;
5. waits for a confirmed idle read, then sets the lookup enable.

After step 3 each key has at most one copy in the table, so the version
order between entries decides nothing until the next move, and the value
written to C only fixes the version of the next batch. The recovery relies
on the stage memory keeping its contents through the reset.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the first edge of the reset's own clock at which the
released port is sampled high (edge 1). The first stage of each reset
synchronizer takes the port at edge 1, or at edge 2 if it resolves late. The
synchronized reset rises one edge later, and the flops behind it leave reset
at the edge after that, so a lookup is first taken at edge 3, or at edge 4
with a late synchronizer. ``upd_ready`` rises after edge 3 or 4, so the first
message is taken at edge 4 or 5. A ring node learns of the release through a
synchronizer into ring_clk, so it refuses a request with the error bit until
the release has crossed, and takes one that reaches it at its third ring edge
after the synchronized core reset rises, or its fourth. After a ring reset
ends a ring node takes no request for seven ring cycles (ring edges 3 to 9,
or 4 to 10) and refuses one in that time with the error bit, which gives the
clk-side guard time to open. :doc:`interface` gives the first edge of each
port.

Floorplan
---------

The top is an L. The arm runs along the south edge, facing the stage memory,
and holds from south to north:

- a strip of about 4 um for the top's port buffers;
- the row of eight tile sites, placed R0 so that the key flows west to east
  in every tile, with channels of at most 12 um;
- the north strip of about 24 um for the write distribution, the ring and
  its return, the scan routes of the tiles and the clock trunks.

The leg rises at the east end and holds the sequencer, the resolver, the top
registers and ring node. The stage's header-vector crossbar sits in the
crook, which gets no rows, no cells and no routing. No port faces the crook,
which only the neighbour reaches. The top routes no horizontal signal over a
tile, because the tiles use M6 and M8 carries power only.

Tile outline
~~~~~~~~~~~~

The outline follows from the synthesized cell area at 58 % utilization, with
an aspect ratio of 1.5:1, wider than tall, and is fixed at RTL freeze. The
plan assumed 90 x 60 um until the first synthesis. With ``INDEX_BITS`` = 128
(run 002) the cell area, each flop counted as its scan twin, gives a core of
84.456 x 55.350 um and, with the 1.08 um margin, a die of 86.62 x 57.51 um
(see :doc:`floorplan`). The figures of this section use that outline. Its
4,738 flops take about 1,730 um2 as SDFHx1 (0.36 um2 each), about two thirds
of the cell area.

The south edge carries the 747 memory pins (576 read data, 144 write data,
two addresses of 11, four way enables, one read enable). On the 84.5 um of
core width that is one pin every 0.11 um, on the vertical layers M3
(0.036 um pitch) and M5 (0.048 um pitch), which offer about 4,100 tracks.
The pins are grouped by bucket bit, the four ways' read data followed by the
write data, so that the four stored bits of one key bit arrive together at
its compare and the M5 straps fall between the groups. T3 and the compare
lie along the south edge, T0 along the west edge and T5 along the east edge.
The write port's input register is at the north edge and its output register
at the south edge.

Channels
~~~~~~~~

A channel carries only the key-chain hop from ``kout_*`` to the next tile's
``kin_*`` (305 wires, each bit at one height on both sides, so the hop runs
straight across on M4 and M6) and the top's power straps. Hold on the hop is
repaired inside the tile, so the top places no cells in a channel.

The tiles stand at the smallest pitch that is a multiple of 8.64 um and
leaves at least 3.36 um between them. 8.64 um is the least common multiple
of the site width (0.054 um) and of every routing pitch (0.036, 0.048, 0.064
and 0.080 um), so the tracks of a tile lie on tracks of the top, and each
port can sit on the track of the tile pin that it serves. The channel is
therefore between 3.36 um and 3.36 + 8.64 = 12.0 um, within the limit for
any outline. With the 86.62 um tile the pitch is 95.04 um (eleven steps) and
the channel 8.42 um, and the leg starts 8.64 + 8 x 95.04 = 768.96 um from
the west edge.

North strip
~~~~~~~~~~~

The count below takes each write distribution stage at the east end of its
pair of tiles, with its output running west over both tiles, tapped down to
each, to the next stage. A cut through the strip then crosses one
distribution bus, one ring hop and the ring return. The scan routes of tiles
0 to 3 run to the west edge and those of tiles 4 to 7 to the leg, so they
are busiest at the two ends of the row. The busiest cut is at the east end.

=============================================== =======
Wires crossing the strip at the east end        Count
=============================================== =======
Write distribution, common fields               162
Write distribution, valid bits of tiles 0 to 7  8
Ring hop from the top node to tile 7            49
Ring return from tile 0                         49
Scan in and out of tiles 4 to 7 (4 x 42)        168
Raw resets of the tiles and ``scan_en``         3
Clock trunks and tree branches, both clocks     6 at most
Total                                           445
=============================================== =======

With the clock wires at double width and spacing (three tracks each) the
cut needs about 457 horizontal tracks. The 24 um strip offers 500 tracks on
M4 (0.048 um pitch) and 375 on M6 (0.064 um pitch), 875 in all, so the cut
uses about 52 % of them, and M2 is left to the cells of the strip. The cut
at the west end is alike (164 distribution wires behind stage 4, 98 ring
wires, 168 scan wires). Routing the scan ports of all tiles to the leg
would put 336 scan wires through the east end and need about 625 tracks,
71 % of the strip.

The top's via stacks from M2 to M7, one at each rail under each M7 strap
(5.4 um apart), take the M4 and M6 tracks over each rail, about a fifth of
M4 and a quarter of M6. Against the 695 tracks left, the two loads above are
66 % and 90 %. Global routing of the top must confirm the first.

Leg
~~~

The leg holds the sequencer, the resolver, the top registers and ring node,
and the buffers of the east ports, at 50 % utilization. The bump grid is set
so that the highest bump row over the arm has its 16 um pad 0.5 um inside
the arm, and the leg rises to the next row, 50 um higher, so that this row's
pad lies wholly over the leg. The leg is therefore 49.5 um taller than the
arm, rounded up to whole rows. With the 57.51 um tile the arm is 85.59 um
tall (4.03 um strip, tile, 24 um strip, on the row grid), the leg is
135.27 um tall, and the crook is 768.96 x 49.68 um. The leg's width follows
from its cell area after synthesis.

Clocking
--------

The clock enters at the north end of the leg. A trunk runs down the leg and
west along the north strip to the middle of the row, and an equal-length
binary tree drives the eight tile ``clk`` pins from there. A trunk tapped
along the row would not do, because its wire delay is the same at all
corners while cell delay is not, so the spread between tile 0 and tile 7
would change with the corner. Adjacent tiles' key-chain registers differ by
at most 20 ps at every corner.

The top's registers take branches from the tree's node of the nearest pair of
tiles, each balanced to the tiles' insertion delay, read from the tiles'
timing views, so that the registers of each tile arrive within
15 ps of the mean arrival at the top's registers at every corner. The memory
and lookup port budgets count from that mean, so the balance is what makes
them valid for the tile registers that capture them. ``ring_clk`` follows the
same route with a separate tree.

Tile port budgets
~~~~~~~~~~~~~~~~~

A tile is timed alone against budgets at its pins, which count from the
mean arrival at its registers. Each budget is the top's budget of the
port that the pin serves, moved by the top's buffer and wire between port
and pin and by the clock offset that the tree leaves. :doc:`constraints`
derives them with four allowances: 30 ps for the top's port buffer and the
wire to the tile pin (A), the 15 ps between tile registers and the top's mean
(S), the 20 ps between adjacent tiles (K) and 10 ps for the wire across a
channel (C).

=================== =============== =============== ===========================
Tile pins           Max (ps)        Min (ps)        From
=================== =============== =============== ===========================
mem_rd_data         530             -15             485 + A + S, and 0 - S
memory outputs      400             -15             355 + A + S, and 0 - S
kin_*               445             -15             400 + A + S at tile 0
kout_*              474             -5              889 - (445 - K - C), and
                                                    15 - K
=================== =============== =============== ===========================

The negative minimum input delays put the early side of the clock offset
into the tile's hold repair, so hold on ``mem_rd_data`` and ``kin_*`` is
fixed inside the tile and its timing views then hold at the top. The other
pins and the scan ports are listed in :doc:`constraints`.

Power
-----

Tiles carry M1 and M2 rails and M5 and M6 straps, with their power pins on
M6. The top drops M7 straps onto the tile pins and carries an M8 and M9 mesh,
fed from a checkerboard of VDD and VSS bumps at a 50 um pitch. Only bumps
over the L feed the block. The neighbour's bumps over the crook do not.

The hash trees and four 128-bit compares of all eight tiles switch in every
cycle, so current concentrates in a band along the south edge, where the
straps compete with the memory buses for M5 and M6 tracks.

The IR target is 3 % per rail at 1.25 times the power of the testbench's
workload run, which is the power-virus load (a lookup every cycle on random
keys, all index bits enabled, hits in all segments, updates at the sequencer's
full rate). The drops of the two levels add, so the limit is divided between
them. Drop scales with current, and the levels are signed off at the power of
the run itself.

======== ====================== ========================
Level    Limit at virus power   At 1.25 times the power
======== ====================== ========================
tile     0.8 %                  1.0 %
top      1.6 %                  2.0 %
sum      2.4 %                  3.0 %
======== ====================== ========================

The top takes the larger share because its current comes from bumps over the L
only and crosses M9 to M7 to reach the tile pins, while a tile's current runs
only from its M6 pins through M5 to the rails. The IR target is checked by
adding the drop inside each tile instance to the top's drop at its pins.

Scan
----

Scan chains are stitched by location after global placement, at most 250
flops each, with the chains of one clock domain within one flop of each
other. A chain does not mix clocks and does not end on a synchronizer's first
stage. ASAP7's SDFHx1 has only QN, so chains invert.

The chain counts follow from the flops in the RTL. A tile holds these clk
flops at ``INDEX_BITS`` = 128:

=============================================== =======
Group                                           Flops
=============================================== =======
Valid pipe and T0 to T5 (T3 alone 1,013)        2,624
select[0..10] and key_mask                      1,536
Write port and pending list                     432
Ring node, clk side, and reset synchronizer     42
Total                                           4,634
=============================================== =======

With at most 250 flops in a chain they need 19 chains. Twenty are provided,
which also hold the 4,282 flops at ``INDEX_BITS`` = 96, so the chain and
port counts were fixed before the index width was chosen and hold across
its accepted range. The clk chains carry 231 or 232 flops each. The 104
ring_clk flops of a tile fit one chain. The synthesized tiles of runs 001
and 002 hold exactly these counts (4,386 and 4,738 flops, the ring
domain's included).

The top's clk flops outside the tiles, counted from its RTL, are these:

=============================================== =======
Group                                           Flops
=============================================== =======
Update queue (178 bits of each of 8 messages)   1,424
Sequencer state, group lists, command register  477
Write distribution stages 1 to 4                668
Resolver (R1 and R2)                            226
Top registers and counters                      73
Ring node, clk side, and reset synchronizer     42
Total                                           2,910
=============================================== =======

They need 12 chains of 242 or 243 flops, 90 flops short of the 250 limit in
all. The top's 153 ring_clk flops fit one chain.

======== =========== ================ ============
Level    clk chains  ring_clk chains  Copies
======== =========== ================ ============
tile     20          1                8
top      12          1                1
======== =========== ================ ============

That gives 8 x 21 + 13 = 181 chains and 2 x 181 + 1 = 363 scan ports with
``scan_en``. Top chain ``21t + c`` is chain ``c`` of tile ``t``, and chains
168 to 180 are the top's. The ports of tiles 0 to 3 leave on the west
edge of the arm, those of tiles 4 to 7 and of the top on the east edge of
the leg. The scan ports stand in the RTL, with their outputs tied low until
the chains are stitched.

Size
----

``INDEX_BITS``, the number of key bits that the index function may select,
moves the size most: each bit costs eleven select flops and widens the
eleven XOR trees. Throughput does not depend on it. The plan put it at 96
and accepted 64 to 128. The tile synthesized at 96 came out at 70 % of the
planned 20,000 instances, so 128 was chosen, the value nearest the plan, at
which the index function may select every key bit.

=========== ========== =========== ============ ======= =========== =====
INDEX_BITS  Status     Synthesized Placed cells Flops   Cell area   Run
                       cells       (taps aside)         (um2)
=========== ========== =========== ============ ======= =========== =====
96          planned    13,308      13,322       4,386   2,541       001
128         chosen     14,774      14,894       4,738   2,823       002
=========== ========== =========== ============ ======= =========== =====

The plan's 175,000 instances, 20,000 in each tile and 15,000 in the top,
counted the synthesized logic. Release 1.2 (run 048) places 198,464,
13.4 % more: 21,040 in each tile and 30,144 in the top, taps included and
fill aside. Its logic (flops, combinational cells, clock gates and tie
cells) comes to 124,346 instances, 71 % of the plan. The other 74,118 are
cells that the flow adds and the plan did not count. Hold buffers are the
largest part. Each tile takes 3,702, most of them for about 1,100 input
ports that need 50 to 75 ps of hold delay inside the tile, and the top
takes 3,978. The top also
buffers 6,816 of its 6,845 signal ports, of which 5,976 are the tiles'
memory ports that pass through it, and its rows across the L hold 3,510
taps and end caps. The size of the design is therefore 198,464 instances in
place of the planned 175,000. ``make size-report`` breaks it down as follows
in run 048 (design = 8 x tile + top); release 1.0 (run 043) placed 198,647,
with 30,327 in the top.

============================== ======= ======= ========
Class                          Tile    Top     Design
============================== ======= ======= ========
Flops                          4,738   3,062   40,966
Combinational logic            9,230   8,838   82,678
Clock gates                    64      6       518
Tie cells                      1       176     184
Hold buffers                   3,702   3,978   33,594
Port buffers                   1,138   6,816   15,920
Repair cells                   939     3,294   10,806
Clock tree buffers             508     464     4,528
Taps and end caps              720     3,510   9,270
Total                          21,040  30,144  198,464
Fill and decap, not counted    46,045  120,985 489,345
============================== ======= ======= ========

Port buffers are those at the logic ports. The tile's buffers at ``clk`` and
``ring_clk`` drive clock nets and count with the clock tree. Repair cells are
the buffers of slew, capacitance and setup repair, and one cloned buffer in
each level.

Targets
-------

=================== ===================================================
Item                Target
=================== ===================================================
Throughput          one lookup per cycle under the virus load
Latency             50 registers, at most 51
Timing              setup and hold in both modes at SS with OCV, hold
                    also at FF; placed slow-corner timing within 5 % of
                    the period before routing starts
Tile utilization    58 %
SLVT cells          at most 32 %
IR drop             tile 0.8 %, top 1.6 % at the virus power
Scan chains         at most 250 flops
=================== ===================================================

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The tile outline
that 58 % utilization gives from the frozen netlist, and the top's outline
derived from it, are fixed with it. A later change to the RTL needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.

======= ==================================== ========================================
Level   Outline                              Derivation
======= ==================================== ========================================
tile    86.616 x 57.510 um (core 84.456 x    14,774 synthesized cells, 2,711.6 um2
        55.350 um)                           with scan flops, at 58 % of the core
top     829.440 x 135.270 um, rows in an L:  eight tile pitches of 95.04 um plus an
        arm 768.960 x 85.590 um and a leg    8.64 um west margin, the 24 um north
        60.480 um wide; crook 768.960 x      strip, the leg at 50 % of its cells and
        49.680 um                            the bump row that it must hold
======= ==================================== ========================================

The last change before freeze added a register halfway along the row on
``lkup_valid``'s way to the lookup count in the leg, since the single-cycle
path from the west port to the leg missed by 152 ps once the top's clock tree
stood. The lookup count now lags a lookup by four cycles.

Releases and ECOs
-----------------

Release 1.0 is the design as frozen above. A change to a released, routed
design is made either as an ECO or in the RTL with a new layout of both
levels. An ECO leaves the RTL, the bench, the flow's scripts and the SDCs of
its release as they are, so that ``make signoff`` still rebuilds that release,
keeps its RTL and bench changes as patches in ``eco/``, and has its stage as a
script on the released routed database. A new layout takes the changes of the
earlier ECOs into the RTL and the bench, and their patches and stages stay in
the tree, outside the build, for the commit at which they run.

======= ================ ===================================================
Release Made by          Change
======= ================ ===================================================
1.0     layout           the frozen RTL
1.1     ECO 1 on 1.0     top registers: the update error count also counts
                         error bit 4, by two when a message's error meets it
                         at one edge; the lookup count holds while the
                         lookup enable is 0
1.2     layout           ECO 1's rules in the RTL; ``upd_ready`` falls with
                         the synchronized core reset, so that no message is
                         taken at the edge at which the queue takes the reset
======= ================ ===================================================

ECO 1 changes the logic in front of two counters of ``tsu_top_regs`` and
needs no new register or port, and no change to a tile. The lookup count takes
the enable as it stands at the count's edge, four cycles after
``lkup_valid``, since the enable that the resolver applies to the same
lookup's result would have to be delayed by about 46 cycles in new registers
(the latency of 50 cycles less the count's four). ECO 1's patches
(``eco/eco1/``) and stage (``flow/eco1/``) run at commit 227152a, the
commit of release 1.1.

Release 1.2 gates ``upd_ready`` with the synchronized core reset, the second
stage of its synchronizer, so the port closes at edge 2 of a core reset's
assertion together with that reset. The tile's RTL is that of release 1.0.
