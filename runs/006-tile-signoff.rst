Tile sign-off, first whole run
==============================

The routed tile of run 005 went through the whole sign-off run of
``signoff/tsu_tile.toml`` on 6 cores in 22 minutes. Every check of function,
logic, layout and decks ran. The verdict was FAIL on three checks::

  FAIL  electrical   6 of 13 items passed, 235 s
        fail slew/func/SS: 47 pins over; worst _16841_/A2 0.4056 ns (at most 0.32)
        fail port_buffers: 73 ports meet logic with no buffer or pad between: kin_valid, ring_in_data[0] ...
  FAIL  crossings    8 of 10 items passed, 468 s
        fail unlisted/func: 2176 crossings with no [[crossing]] entry: u_ring_node.reg_address[7] (ring_clk) ...
        fail qualified/u_ring_node.held_address*: ... matches no crossing that an earlier entry has not taken
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for tsu_tile: run once with --record, and commit it

The crossings failure is a naming fault of the configuration. The ring node's
held address and write data are registers whose output nets are the node's
``reg_address`` and ``reg_write_data`` ports, so the netlist names them so. The
qualified entry now lists those names. The electrical failures are open: the
flow buffers no tile port, and no design repair runs after detailed routing.
Both stand in ``signoff/pending``. The record check needs a run with
``--record``.

================================ ==================================
Figure                           Value
================================ ==================================
Setup slack, func, SS            +3.6 ps
Setup slack, shift, SS           +44.0 ps
Hold slack, func and shift, FF   +5.4 ps
Hold slack, SS                   +17.5 ps
Clock skew at registers          58.2 ps
Clock latency                    258.8 ps
Clock-pin slew                   45.1 ps (limit 60)
Port skew                        29.1 ps
Power at the workload            12.07 mW
Static IR drop                   0.458 % (3.2 mV), limit 0.8 %
DRC                              0 markers outside the stock rules
LVS                              pass (metal traced to every pin)
Lines and branches covered       99.0 %, 98.3 %
Mutants                          28 of 30, 19 of 20 control
Placed cells                     19,222, utilization 71.1 %
================================ ==================================

The flow's own routed timing (run 005) gave +11.6 ps of setup at SS, and the
sign-off run +3.6 ps, with its own extraction. Hold at FF came within 1.1 ps
of the flow's figure. The IR drop is taken with the tile's M6 pins as ideal
supplies; the top's share of the 3 % is judged at the top.

The run used the database built by the scripts of commit f4d3d4f. The next
commit added a supply connection after each placement stage, which the routing
stage already made, so the routed database should not change. It was not
rebuilt to show this.

A second whole run with ``--record``, after the crossing entries were mended,
gave SIGNOFF OPEN with 25 checks passed and only the two electrical items
open (run 007)::

  PASS  crossings    10 of 10 items passed, 312 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN tsu_tile (not signed off): 25 passed; open: electrical; ...

Its figures are in ``runs/signoff.csv``, against which later runs are compared.

