Update protocol model
=====================

The update protocol is checked with two Murphi models before and beside the
sequencer RTL. ``model/tsu_messages.m`` holds the messages between the table
manager, the sequencer, the write distribution, the tiles and the resolver.
``model/tsu_pipeline.m`` holds the same path cycle by cycle, with the
distances of the design. ``make model`` runs ``model/run_models.sh``, which
translates each model with Rumur, compiles the verifier with
``-O2 -mcx16`` on four threads and prints one verdict line per run. The runs
are not part of CI.

Message model
-------------

The table manager sends legal groups of inserts and moves and lone deletes,
and at any point a message that breaks a group rule, after which it waits for
the sequencer to be idle and reads the table back. The sequencer follows the
update protocol of :doc:`interface`: queue, batch open and close, ``P = C + 1``,
the parity toggle, the group rule checks with early close, the commit, the
clear and the invalidations, and deletes applied alone. Commands travel to each
tile through a channel of their own, in order but after any delay, so every
order of arrival across tiles is explored. Lookups pass the tiles in order,
read the memory and the pending list of each, and are resolved against C, the
open flag and the parity at the moment of resolution.

Time is left out. In place of the wait of D cycles, a commit or a delete's
write waits until every command has landed and every lookup that passed a
tile before a command landed there has been resolved. The pipeline model
checks that D cycles give this.

=========================== ================================ ==============================
Item                        Design                           Model
=========================== ================================ ==============================
Tiles                       8                                2
Locations                   2,048 buckets of 4 ways per tile One bucket, 2 ways in tile 0,
                                                             1 way in tile 1
Keys                        any                              2
Versions                    8                                8
Inserts per group           8                                2
Queue                       8 messages                       1 message
Commands in flight per tile up to 7                          1
Lookups in flight           50                               1
=========================== ================================ ==============================

Versions are stored relative to C, so every commit turns all stored versions
by one. A core reset sets C to 0 from an unknown value and therefore turns
them by any amount. The pending list is one flag per location and cannot
overflow, so the ninth-insert rule is checked through the insert count alone.

Core resets are checked in a run of their own (``messages_reset``). A reset
may strike in any state in which the table manager sends groups or deletes,
but not while it waits for idle after a rule break or recovers from an
earlier reset. The table
manager then recovers as the specification states: with lookups disabled it
deletes the old and the new location of every update that it has not seen
complete, sends each of those keys again, waits for idle and sets the enable.
The manager reads the idle status as soon as it is set, so the set of updates
in doubt is the smallest that the protocol allows. The read is answered in the
step that makes the sequencer idle, so it cannot be answered after a reset,
and the model leaves out the confirmation of an idle read that the
specification requires (Recovery after a core reset).

Pipeline model
--------------

One rule is one clock edge. The model holds the command register, the four
distribution stages, the north and south registers of each tile, the pending
lists, the memory, one lookup with its age in the pipeline, and the sequencer
with its drain count. Every write, pending-list update and read happens at the
edge that :doc:`specification` gives for it, and the resolver reads C, the
open flag and the parity in the lookup's R1 cycle. Distances are those of the
design, so ``DRAIN_CYCLES`` is 54 as in ``rtl/tsu_pkg.sv``. The run script
fails if the two differ.

Only tiles 0 and 7 hold entries: two ways of one bucket in tile 0 and one way
in tile 7. They are the last and the first to receive a command and the first
and the last to be read, and tiles 1 to 6 only delay the lookup. One key is
updated by groups of one message, the queue holds one message, and one lookup
is in flight at a time. The lookup may enter at any edge.

Properties
----------

================== ============================================================= ==========
Property           Check                                                         Runs
================== ============================================================= ==========
Data               Each result equals the committed view at the lookup's R1      all
                   cycle: the action of the newest committed copy, or a miss.
                   The view changes at the commit for the keys of the batch and
                   at the send of a delete's write. Until the next commit or
                   delete, a result may also show the entry being deleted.
Order              Once a result of a key shows its delete, no later result of   all
                   that key shows the deleted entry.
Table              When the sequencer is idle the stage memory holds exactly     messages,
                   the committed view, and after a recovery exactly the table    messages_reset
                   manager's table.
Progress           From every state the sequencer can return to idle.            messages
No stuck state     A state with no enabled rule is an error. Lookups stop while  messages_reset
                   the enable is 0, so a stalled recovery is found.
Bounded waits      A closed batch commits, and a waiting delete is written, when pipeline
                   the drain count reaches D.
================== ============================================================= ==========

A tile reports an error when a new copy arrives for a location that still
holds an entry, or when a new copy of one batch arrives while its pending list
holds marks of another. A message that the sequencer takes only later (a
delete behind an open group, an insert while a batch waits to commit) stays at
the head of the queue, and the progress check finds any state in which it
would wait for ever.

Results
-------

Rumur v2025.02.02 was used. The runs of ``model/run_models.sh`` gave the
lines below, with wall-clock times on the shared build machine. Both models
pass, and each expected failure is found by the data check.

.. code-block:: text

   messages: PASS, 3346461 states, 10437243 rules fired in 86s.
   messages_reset: PASS, 10496949 states, 56551960 rules fired in 108s.
   messages_delete_early: FAILS AS EXPECTED, lookup result differs from the committed view, 152197 states, 420183 rules fired in 3s. (trace in build/model/messages_delete_early.log)
   pipeline: PASS, 1994766 states, 3716672 rules fired in 8s.
   pipeline_short_drain: FAILS AS EXPECTED, lookup result differs from the committed view, 32500 states, 58122 rules fired in 0s. (trace in build/model/pipeline_short_drain.log)
   pipeline_short_delete_wait: FAILS AS EXPECTED, lookup result differs from the committed view, 901484 states, 1665078 rules fired in 13s. (trace in build/model/pipeline_short_delete_wait.log)

============================= ================================================ ==========
Run                           Change from the model file                       Expected
============================= ================================================ ==========
messages                      none                                             pass
messages_reset                ``CORE_RESETS`` true,                            pass
                              ``CHECK_IDLE_REACHABLE`` false
messages_delete_early         ``DELETE_WAITS`` false                           fail
pipeline                      none                                             pass
pipeline_short_drain          ``DRAIN_CYCLES`` 53                              fail
pipeline_short_delete_wait    ``DELETE_DRAIN_CYCLES`` 44                       fail
============================= ================================================ ==========

The progress check of ``messages_reset`` runs past five minutes and is left
out of that run. The expected failures use one thread, so that each run gives
the shortest counterexample. Their traces stay in ``build/model`` and are
written as testbench cases in ``tests/cases/protocol_counterexamples.rst``.

Drain count
-----------

D is derived in :doc:`specification` (Drain constant D). D = 54 is both
enough and needed: ``pipeline`` passes with 54. With 53,
``pipeline_short_drain`` finds a lookup whose R1 cycle is the commit cycle and
which read tile 0 at the edge of the batch's last write, so it is resolved
against the new C without the new copy. That lookup returns the state before
the batch, which at the ports looks the same as a commit one cycle later, so
the testbench can see the fault only by checking the first lookup that sees a
batch against the commit edge, ``c + 54`` for a last command loaded at edge
``c``.

A delete alone needs less. Its write must wait until every lookup that read
an older copy being invalidated in one tile has left, which is
``s_0 - s_7 + 6 * 7 = 45`` cycles for an invalidation in tile 0 and a delete in
tile 7. The pipeline model passes with a delete wait of 45, and
``pipeline_short_delete_wait`` fails with 44. The sequencer uses D for both,
so that one counter serves every wait.

Decisions
---------

========================================= ===========================================================
Case                                      Decision and how it was settled
========================================= ===========================================================
Delete right after a replacement brings   A delete's write waits D cycles after the last command sent
the old action back                       to any tile. ``messages_delete_early`` and
                                          ``pipeline_short_delete_wait`` fail without it.
Core reset after a commit and before the  The table manager deletes the old and the new location of
invalidations                             every update not seen complete and inserts the keys again.
                                          ``messages_reset`` passes.
Ring reset alone                          Not a matter of the update protocol and not modelled. The
                                          ring node realigns its handshake before it raises a
                                          request.
Whether a delete uses a version           It does not advance C or toggle the parity. Both models
                                          apply deletes so and pass.
Different key masks per tile              Not modelled, because the models store exact keys. All
                                          eight key masks must be equal while lookups are enabled.
First insert of a group with its old      The batch that it opened commits without a write, so C
copy at version P                         advances once more, and the insert opens the next batch.
An insert whose old copy is its own new   No batch can take it. It sets error bit 2, closes an open
location                                  batch and is dropped.
Old copy at a new location of the open    With the true version given, such an old copy has version
batch                                     P, so the message sets error bits 1 and 2.
Invalidations and the next group          The clear goes out with the first invalidation at the
                                          commit edge, and the next group starts only after the last
                                          invalidation, so a freed location is invalidated before a
                                          later group writes it.
========================================= ===========================================================

What is left out
----------------

Neither model holds key masks, configuration writes, the register ring,
ring resets or pending-list overflow, and neither checks which error bit a
rule break sets. The message model holds no time, and
the pipeline model no rule breaks, resets or second key. Both keep one
lookup in flight. Lookups read the tiles in order, so two lookups in flight
cannot see updates in different orders, and each result is checked on its own
against the committed view at its R1 cycle.
