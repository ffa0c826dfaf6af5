Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it, in three independent readings, one for
ordinary operation, one for limits, errors and mode changes, and one for the
budgets. A second review of the fixed plan worked five more cases through
the update protocol and the resets (rows 12 to 16). Each fault below
was shown with a failing case and is fixed in :doc:`specification` and
:doc:`interface`, except where the table gives the reason for none.

Testbench runs are named by their plusargs (``test=review`` is the run
``+test=review``). Physical-design checks marked *no run recorded yet* are
planned and have no record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A key moves to a free way of its own bucket. Both ways match, the
       lowest way (the pending new copy) wins, the resolver drops it, and the
       key misses until the commit.
     - critical
     - Each matching way goes to the slot of its own version. Way priority
       applies only within a slot.
     - ``test=review``: move within one bucket with lookups of the key in
       every cycle before, during and after the batch.
   * - 2
     - A batch without new copies (a lone delete, or one closed early) is
       committed at once. The next batch reuses the parity of one whose
       pending marks are still in flight, so committed copies are dropped,
       and after a version wrap a stale old copy can win.
     - critical
     - Every commit waits D cycles after the last command of any kind sent
       to the tiles, including for a batch that wrote nothing.
     - Both Rumur models (``make model``, outside CI). ``test=review``: a
       move batch followed at once by a delete and another batch, past eight
       batches, with lookups of all keys throughout.
   * - 3
     - Batch ends follow the sequencer's pace (an empty queue, an early
       close), so the table manager cannot know the version an entry gets,
       and the last flag does not make a group atomic.
     - major
     - A batch closes only on the last flag. Group rules with a sticky error
       bit and a counter for each broken rule. C is readable and writable.
     - ``test=review``: a group sent with idle cycles between its messages
       stays one batch, and each broken rule sets its error bit, with the
       table checked afterwards. ``test=ring``: C written while idle and
       while a batch is open (error bit 4).
   * - 4
     - A location freed by a move is written with a new key in the same
       batch, then invalidated after the commit, and the new key vanishes.
     - major
     - Group rule: no new copy at a location that the group frees, checked
       by the sequencer in either order.
     - ``test=review``: reuse of a freed location in the same group (error
       bit 2) and by the next group.
   * - 5
     - Deletes applied after the commit leave about 55 results in which a
       batch's inserts are visible and its deletes are not.
     - major
     - A delete is applied alone as one write of valid 0. Batch atomicity
       covers inserts and moves.
     - ``test=review``: delete amid lookups of the key, whose results change
       from hit to miss exactly once.
   * - 6
     - A core reset in the middle of a batch clears C, the parity and the
       pending lists while the memory keeps the uncommitted copies, which
       become visible in arbitrary version order.
     - critical
     - The core reset clears all configuration and the lookup enable, so
       results are misses until the table manager has recovered.
       ``upd_ready`` is 0 during reset.
     - ``test=resets``: ``rst_n`` alone in mid-traffic with a batch half
       written, misses until the enable, an access in the first cycle after
       the reset and after the enable.
   * - 7
     - A ring access to a tile whose clk side is in reset can neither
       complete nor be refused, and an acknowledge cleared by the reset can
       repeat a write afterwards.
     - major
     - The core reset is synchronized into each ring node, which then
       refuses at once with the error bit. The clk side in reset
       acknowledges every request and writes nothing.
     - ``test=resets``: ring write and read to a tile and a read of the top
       while ``rst_n`` is held, and ``rst_n`` asserted at three points of a
       write handshake, with the register read back as 0.
   * - 8
     - The tiles' scan ports face the crook, which only the neighbour
       reaches, and moving them all to the leg fills 95 % of the north
       strip's tracks.
     - major
     - Chains of tiles 0 to 3 leave on the arm's west edge, those of tiles 4
       to 7 and of the top on the leg. The north strip grows to about 24 um.
     - The top floorplan script places the scan ports by the tile they
       reach. A CI check of the top's pin sides and global-route congestion
       of the north strip: no run recorded yet. The tile's own pin sides are
       held by ``make check-floorplan``.
   * - 9
     - The locked cell ceilings (tile 40,000, top 30,000) are twice the
       estimates, so the size check alone passes a design far above 175,000
       instances.
     - major
     - None. The ceiling is twice each level's estimate because synthesis
       settings alone move the count by half. The placed count is measured
       against the estimate by the project's own size script and reported.
     - Own size script (``make size-report``) at synthesis and placement,
       and the README table: 8 x 19,663 tile instances after the clock tree
       and 24,714 placed at the top, 182,018 in all.
   * - 10
     - Memory and lookup port budgets count from the mean arrival at the
       top's registers, while the tile registers that capture them sit a
       whole tile tree later. At FF, hold on ``mem_rd_data`` fails by about
       16 ps on 4,608 bits.
     - major
     - The top's tree is balanced to the tiles' insertion delay, within
       15 ps of the top registers' mean at every corner. The tile's port
       budgets carry the rest, so hold is repaired inside the tile.
     - Tile hold repair against the -15 ps input budgets after the clock
       tree: run 003 (FF hold +7.9 ps at placement RC). On the routed top of
       the release run (run 043, commit b636af9, tile built in the same
       run), whose post-route stage sets each tile on extracted parasitics,
       the clock report puts the tile registers +0.0 to +13.2 ps (SS), -6.6
       to +4.3 ps (TT) and -7.6 to +3.0 ps (FF) from the top registers'
       mean, and flat timing -7.4 to +12.7 ps. Met. The top's sign-off
       meets hold in both modes, and flat timing meets setup at SS and hold
       at FF in func (+0.6 ps, +0.9 ps) and shift (+91.0 ps, +2.1 ps).
   * - 11
     - A clock trunk tapped along the row cannot hold 20 ps between tile 0
       and tile 7 at every corner, because its wire delay does not scale
       with the corner.
     - minor
     - Equal-length binary tree from the middle of the row. 20 ps between
       adjacent tiles.
     - Top clock report on the routed top of the release run (run 043) at
       SS, TT and FF: at most 13.2 ps between adjacent tiles, with each tile
       read at its clock pin plus the tile's own insertion delay at that
       pin's slew, from its view. Flat timing of the same top: at most
       12.5 ps (SS) and 9.6 ps (FF) between the key-chain registers of
       adjacent tiles. Met. The routed tree put the pairs of tiles up to
       20 ps apart on extraction, and the post-route stage, which sets each
       tile near the top's mean, brought that to 13.2 ps (run 040).
   * - 12
     - A replacement moves a key from tile 0 to tile 7, and a delete of the
       new copy follows at once. It lands in tile 7 while lookups that read
       tile 0 before the old copy's invalidation landed are still in flight,
       so the results for the key run new copy, old copy, miss.
     - major
     - A delete's write is held until D cycles after the last command sent
       to any tile, so the results go from the new copy straight to miss.
     - ``test=second_review``: a replacement followed at once by a delete
       of the key, with the key traced in the result stream.
   * - 13
     - After a core reset the table manager cannot tell which updates
       reached the memory, so a half-written batch leaves two copies of a
       key in arbitrary version order.
     - major
     - With lookups disabled, the table manager deletes both locations of
       every update that it did not see complete (a sequencer idle read
       after acceptance, confirmed by a later read that no core reset came
       between) and inserts those keys again. The idle bit is specified.
     - ``test=second_review``: ``rst_n`` between the two invalidations of
       a move batch, recovery, then further batches and a count of each
       key's copies. ``test=resets``: recovery after ``rst_n`` with a batch
       half written.
   * - 14
     - A reset of the ring domain alone clears the request toggle, which the
       clk side takes for a new request, and it repeats the last write with
       stale data.
     - major
     - Mirror guard: the ring reset is synchronized into clk, where requests
       are ignored and the acknowledge follows the request while it is
       asserted. The node raises no request until the handshake is aligned.
       A ring reset never writes a register.
     - ``test=second_review``: ``ring_rst_n`` after an odd number of
       accesses to a node, with updates flowing. ``test=resets``:
       ``ring_rst_n`` during a read and during a write, with the registers
       read back.
   * - 15
     - A delete that advances C or toggles the parity moves the version that
       the table manager computes for its next group, so a move checked
       against P can name an old copy at the real P.
     - minor
     - A delete does not advance C and does not toggle the batch parity.
     - ``test=second_review``: C and the commit count read back after a
       delete.
   * - 16
     - Tiles with different key masks let two stored keys match one lookup
       key, and which one wins changes as C advances.
     - minor
     - None in hardware. All eight key masks must be equal whenever lookups
       are enabled, which the table manager keeps. A check would need a
       128-bit compare across all tiles for a rule of configuration.
     - ``test=second_review`` runs nine batches with equal masks that clear
       some key bits, and checks that settled keys keep their results. No
       run breaks the rule.
