route-07: clock gates cloned by column
======================================

RTL of commit 82eab1c, flow of commit c9d15b5 and the repair stage of commit 075d279. The top is placed again (the
flow's SDC changed) and reads the signed-off partition of route-04.

Cause
-----

route-06 left the write-back gates as the late and slow part of the spine's
clock (runs/route-06.rst). The registers under one gate spread over 100 to
200 um of the spine, so no place on the tree suited the whole gate, and the
gates that the balance had moved up the tree hung on trunk nets far from
their drivers. Sign-off also found ``scan_out[4]`` 8.5 ps short in func: the
flow's SDC gave the scan outputs no budget, so repair never saw that path, a
partition's last chain flop driving the port straight across the spine.

Fix
---

- Each clock gate is cloned, one copy for every spine column that holds at
  least 16 of its registers, with the same enable and test enable. A smaller
  group joins the nearest larger one. Every copy stands in the middle of its
  registers. The 14 gates became 33.
- The tree stage moves each gate along its own column's tree, up to the tap's
  net but never onto the trunk, to the net whose arrival brings its registers
  nearest to the column's free registers. It picks the net from the arrivals
  of the whole tree above the gate at once, not one level a round.
- The repair stage moves the gates again in the same way on its extraction,
  within 40 um of each gate, after it has struck the balance between the spine
  and the partitions.
- The flow's SDC gives ``scan_out`` func's 300 ps budget.
- The repair stage repairs the top's slew to 30% under the limit (20% before)
  and its hold with a 15 ps margin (10 ps before), since route-06's second
  route took 10 ps from one scan input and left three repeater inputs at
  330 ps.

Tree stage and global route
---------------------------

Placement estimate, SS, after the tree stage's repair::

   partition pins                   248.0 to 249.5 ps
   columns' free registers          within 6.3 ps of the latest column after the column stages
   gated registers                  -2.1 to 13.4 ps after their column's free registers
   bank registers 480.9 ps, spine registers 465.6 ps   (no root stage added)
   [INFO RSZ-0032] Inserted 2070 hold buffers.
   slow setup: worst slack 6.9 ps;  fast hold: worst slack 18.5 ps

Global route needed 45 minutes against about 5 on route-06. It ran its
overflow iterations in several rounds and took the double-spacing rule off
two clock nets (``clknet_0_clock_spine_3_7`` and the root of one write-back
gate's tree) before it ended with no overflow (21.8% of the resource used).
On its parasitics setup was -45.7 ps at ``u_fetch/fd_data[5]``, launched by a
free register at 533 ps and caught under a fetch gate at 466 ps. Detailed
routing ended with no violation (18,060 after the first pass).

Extraction
----------

The repair stage's flat reading of the routed top with the partition of
route-04 (SS, func)::

   extracted: spine registers 469.6 to 545.4 ps, partition registers 469.3 to 540.2 ps
   left: 2.8 ps between the windows' middles

So the spine and the partitions already agreed, and no root stage was added.
The columns' gates came at -13.4 to +8.7 ps from their column's free registers
on the extraction, and the repair stage moved three of them. On route-06 the
spine's registers had spread over 124 ps on the same reading.

Repair stage
------------

::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   extracted             1      0      0      -37.8        548      -11.5
   design repair         1      0      0      -24.7        343      -11.5
   timing repair         1      0      0       15.0          0      -25.6
   routed                1      0      0      -39.3        195      -14.2
   cells: 1229 added, 0 removed, 169 resized or moved
   detailed route: 0 violations

The repair stage added 1,229 cells (route-06: 3,389). After its route, the
gates' registers came -9.3 to +3.9 ps from their column's free registers on
average. The hold that the flow's own extraction reads after the route
(-39.3 ps at a register file's write-mask pin, 195 endpoints in flow mode)
is not what sign-off and the flat reading find (-0.2 ps on one endpoint), on
the same parasitics. We have not found the cause of that difference.

Flat timing of the final views (``tests/timing/flat_timing.tcl`` on the
flow's extraction, with the partition of route-04)::

   top: 8213 clock pins, insertion 462.4 to 542.5 ps
   u_bank0: 3789 clock pins, insertion 486.3 to 530.4 ps
   u_bank1: 3789 clock pins, insertion 496.1 to 540.2 ps
   u_bank2: 3789 clock pins, insertion 469.3 to 513.4 ps
   u_bank3: 3789 clock pins, insertion 480.4 to 524.5 ps
   PASS insertion: 542.5 ps, limit 595 ps
   PASS skew: 80.1 ps across both levels, limit 100 ps
   FAIL setup/func/SS: WNS -162.9 ps, TNS -1589.0 ps
   FAIL hold/func/FF: WNS -0.2 ps, TNS -0.5 ps
   FAIL hold/shift/FF: WNS -0.2 ps, TNS -0.5 ps

The clock now meets its targets across both levels: the latest register comes
70 ps earlier than on route-06 and the skew fell from 130.6 to 80.1 ps. Three
kinds of setup path miss:

- ``u_release/rl_valid[0]`` into bank 0 (-162.9 ps). One SLVT INVx4 at the
  spine's east end drives the 86 fF net to bank 0's pin, 727.5 ps of wire. The
  top's own timing, which reads the partition as its timing view, does not
  show this path failing.
- ``u_fetch/fd_data[13]`` (-96.9 ps). The launching register
  (``gen_lane[0].upper_reg``, free, column 5) comes at 513.7 ps, and the
  fetch gate's register at 441.6 ps: it hangs two stages below the gate in a
  tree whose other branches are deeper, so it comes about 60 ps before its
  gate's mean. The data path is 983 ps, through the select's fanout and six
  repeaters to the east edge.
- ``u_bank3/vw_data_q[189]`` (-94.3 ps), a write-data bit into bank 3.

Sign-off
--------

``signoff run signoff/batna_vrc.toml --record`` on the final database, with
the partition's run of route-04 (SIGNOFF PASS)::

   OPEN  electrical   5 of 13 items passed
         slew/func/SS 119 pins over; worst u_wb/gen_bank[0].u_gate.u_icg_column_1/SE 0.5383 ns (at most 0.32)
         capacitance/func/FF 1 pins over; worst u_fetch/_3508_/Y 23.21 fF (at most 23.04)
   OPEN  slack        33 of 36 items passed
         setup/func/SS -0.096921 ns, u_fetch/gen_lane[0].upper_reg/QN to u_fetch/fd_data[13]_reg/D;
              20 of 18205 endpoints miss, by 0.9326 ns in all
         hold/func/FF and hold/shift/FF -0.000225 ns, u_dispatch/dispatch_address[0]_reg/QN to
              u_missq/gen_bank[0].u_ram.u_macro/raddr_in[0]
   FAIL  clocks       10 of 11 items passed
         port_skew/func/SS/clk 0.023004 ns (at most 0.05); TT 0.015875, FF 0.014753
         slew/func/TT 43.262 ps (at most 60), u_order/entry_group[5]_reg/CLK; 0 of 8208 pins over
         fail pending/*: nothing fails under the pending row batna_vrc:clocks:*: remove the row
   FAIL  macros       15 of 16 items passed
         fail pending/lef/vrc_bank: nothing fails under the pending row: remove the row
   PASS  ir           drop/VDD 1.3661 % (at most 2), drop/VSS 1.0986 %
   PASS  drc          0 violations; the deck ran on 230 of the die's 1150 windows
   PASS  routing, lvs, rtl, equiv, levels, goals and 19 more
   SIGNOFF FAIL batna_vrc (not signed off): 25 passed; failed: macros, clocks; open: slack, electrical

The clocks and macros checks now pass, and their pending rows are removed.
Output setup at ``scan_out`` in func passes by 1.75 ps. The own checks on the
same databases: fourstate, slvt (0.3% at the top), partitions and ir-sum
(2.04% on VDD and 1.73% on VSS, of 3%) pass. scan-shift shifts 64 bits through each of the 16 top chains and the partition's 4 at SS and FF, and flat-timing fails
on setup as above.

Two slew causes are new with the cloned gates. Each copy's test-enable pin
hangs on the same ``scan_en`` net as the gate, so that net now reaches across
the spine, and sign-off reads 538 ps at the farthest copy. The other 104
pins are outputs of write-back, fetch and crossbar logic at 321 to 401 ps,
where the flow's final report counts one pin over the limit. The flow's report
also reads hold at FF 39 ps worse than sign-off does. Sign-off's parasitics
are the same extraction as the flow's (the SPEF files differ only in their
headers), so the difference lies in how the two sessions read them.

The cause is in the flow. Since route-06 the top's tree stage reads the
placed top from its DEF, so that the routed partition's abstract comes in
(L5 of the design review). A database read from DEF has no module hierarchy,
and OpenROAD's ``read_spef`` then finds no instance or net whose name holds a
``/``, which is every cell of the spine's units. In the repair stage and the
final report of route-07::

   [WARNING STA-1648] build/batna_vrc/5_2_repair.spef line 264145, instance u_fetch/_4629_:Y not found.
   Found 30958 unannotated drivers.
   Found 10145 partially unannotated drivers.

So the repair stage repaired slew, setup and hold with no wire on most of the
spine's nets (one gate's test enable read 21 ps of slew against sign-off's
538 ps), and its hold and slew figures above are not those of the layout. The
partition's database, read from Verilog, keeps its nine modules and reads its
SPEF with no warning, as did the top's until route-06. Sign-off and the flat
timing read the written netlist and annotate every driver.

The build that made this run lost ``build/batna_vrc/5_2_repair.odb`` after the
final database was written: the repair stage's input list in
``mk/backend.mk`` had gained ``flow/clock_gates.tcl`` while the run's make was
already going, so a later make found its record changed and started the stage
again, and the stage was stopped. The final views are those of the completed
run. A later make there runs the repair stage again.

Next
----

- The cloned gates' test enables get a buffer tree of their own, or each copy
  a buffer from the gate's ``scan_en`` branch.
- The fetch gate's tree: balance each leaf of a gated tree, not only its
  mean, and keep the fetch data registers and their select close, so that the
  983 ps data path has room.
- Buffer the release nets to the banks and read cross-level paths flat in the
  repair stage, as the clock balance already does.
- Give the top's later stages a database with its module hierarchy again, so
  that the repair stage reads every net's parasitics. Commit cf4ec41 places
  the top on the routed partition's abstract from the floorplan on and loads
  the placed database in the tree stage. On a copy through the tree stage the
  database kept its 15 modules, and route-07's SPEF, read into it, found the
  spine's cells (the warnings left name only nets that the copy does not
  have). Then repair slew and hold against the layout, and check that the
  flow's final report agrees with sign-off.

