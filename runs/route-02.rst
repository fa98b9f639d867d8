route-02: the partition routed clean
====================================

RTL of commit 0adaafe with the floorplan of commit ea4c145: the outline
derived for 46% once routed (core 101.196 x 162.0 um), the data macros on a
10.26 um strip along the south edge, and the 648 signal pins spread evenly
over the whole edge on M5. Global route held back the platform's 0.25 on every
layer. Detailed routing ran with eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - route-01
     - route-02
   * - utilization after the tree
     - 49%
     - 46.1% (7,557 um2)
   * - skew at SS, inside the partition
     - 79.5 ps
     - 83.3 ps
   * - global-route overflow
     - 11 edges (with 0.1 held back above M2)
     - 23 edges (with 0.25)
   * - detailed-route violations, rounds 0 and 1
     - 17,241 and 8,287
     - 10,774 and 1,905
   * - detailed route
     - stopped in round 13 at 4,364
     - 0 after 21 rounds, 47 minutes
   * - setup at SS, func, routed (flow's extraction)
     - not reached
     - +20.3 ps
   * - hold at FF, func, routed (flow's extraction)
     - not reached
     - +5.8 ps

The router's own log::

   [INFO DRT-0199]   Number of violations = 10774.
   [INFO DRT-0199]   Number of violations = 1905.
   [INFO DRT-0199]   Number of violations = 94.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 232125 um.

The south edge no longer holds most of the violations, and the first round
leaves a third fewer. Global route's 23 overflows all went in the first rounds.

The skew rose from 79.5 to 83.3 ps, over the 80 ps limit inside a partition.
The earliest registers are the write buffer's (u_data/buffer_vertex), behind
their clock gate, at 233 ps, and the latest are reference-count registers in
the middle of the block at 316 ps. At FF the spread is 135 to 187 ps, and there
the latest sink is a tag macro's clock pin. The tree builder balances the
gated branch only coarsely, which is the next thing to fix in the tree.

The first sign-off run on this layout stopped in yosys, which cannot read a
netlist in which a cell and a net share a name: the macros' leaf buffers gave
their output nets their own names. flow/finish.tcl now renames such nets with
a suffix before it writes the final views.

The whole sign-off run on this layout (``signoff run signoff/vrc_bank.toml``,
RTL of 0adaafe) passed 24 checks and failed three:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass in both modes at every corner: setup +25.9 ps (func, SS), hold
       +5.8 ps (FF)
   * - ir
     - VDD 1.75% (12.2 mV at a tag macro), VSS 1.58%, against 1.0%
   * - electrical
     - 3 pins over the 320 ps slew limit at SS, worst u_data/_3386_/Y at
       339 ps
   * - gatesim
     - 0 of 24: from random register contents an RTL assertion of the top
       fired before the reset had reached its unit

Power on the workload's activity is 42.0 mW at the typical corner, 35.1 mW of
it in the macros, and the partition's clock latency is 261 ps at SS with 38 ps
of skew as sign-off counts it. The assertions now wait until their unit's
reset has been low for four cycles (commit d75a0e5), and
``signoff run signoff/vrc_bank.toml --only gatesim`` then passed 24 of 24 on
the same netlists.
