==============================
Batna-VRC integration notes
==============================

Batna-VRC is the vertex reuse cache between the tessellator and the domain
shaders of one geometry engine. It is a hard block of 459.104 x 243.08 um in
ASAP7 at 1.0 GHz, with one clock (``clk``), one synchronous reset (``rst_n``)
and one supply pair (``VDD``, ``VSS``). Inside it, four bank partitions
(``vrc_bank``, 102.276 x 163.08 um, instances ``u_bank0`` to ``u_bank3`` from
west to east) stand in a row along the north edge, and the shared logic with
its five register files forms a spine along the south edge. The chip carries
eight copies, one per geometry engine.

The behaviour at the ports is specified in the interface document, and the
design in the specification. We hand over two revisions, the base and the final
one, and ``make handoff`` builds the views of both (README, section Hand-off
views).

Each figure names the run that made it. Top figures come from route-09, the
signed-off top, and partition figures from route-04, the signed-off partition.

Ports and budgets
=================

Every port is driven by or captured into a flop next to its pin. A budget is
the time that the chip may spend outside the block in ``func`` (1.0 GHz). It is
counted from the mean clock arrival at the block's own registers. An input with
a 450 ps budget must therefore reach its pin within 450 ps of the clock edge at
those registers, and the block uses the remaining 550 ps less setup and
uncertainty. The minimum delays are 0 on both sides, so the block meets hold on
an input that changes right at that edge, and it expects the receiver of an
output to need no hold time beyond it. In
``shift`` (100 MHz) every port has 3 ns of the 10 ns period.

.. list-table:: Ports by edge (top level)
   :header-rows: 1
   :widths: 17 35 10 10 28

   * - Interface
     - Ports
     - Direction
     - Budget
     - Pins
   * - Clock
     - ``clk``
     - in
     -
     - West edge, north end, x = 0, y = 239.1 um, M4
   * - Points and configuration
     - ``pt_valid``, ``pt_lane[3:0]``, ``pt_cfg``, ``pt_key[127:0]``
     - in
     - 450 ps
     - West edge, y = 2.2 to 60.0 um, M4 and M6
   * -
     - ``pt_ready``
     - out
     - 450 ps
     - West edge
   * - Reset
     - ``rst_n``
     - in
     - 450 ps
     - West edge, y = 60.4 um, M6
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``
     - in
     - 3 ns in ``shift``
     - West edge, y = 60.9 to 67.8 um, M4 and M6
   * - Shader dispatch
     - ``ds_valid[1:0]``, ``ds_key[63:0]``, ``ds_index[19:0]``
     - out
     - 550 ps
     - South edge, x = 173.5 to 189.2 um, M5
   * -
     - ``ds_ready[1:0]``
     - in
     - 550 ps
     - South edge
   * - Shader write-back
     - ``wb_valid[1:0]``, ``wb_index[19:0]``, ``wb_data[511:0]``
     - in
     - 550 ps
     - South edge, x = 189.3 to 285.6 um, M5
   * -
     - ``wb_ready[1:0]``
     - out
     - 550 ps
     - South edge
   * - Indices to primitive assembly
     - ``pa_valid``, ``pa_lane[3:0]``, ``pa_index[39:0]``
     - out
     - 400 ps
     - East edge, y = 2.0 to 6.5 um, M4 and M6
   * -
     - ``pa_ready``
     - in
     - 400 ps
     - East edge
   * - Fetch requests
     - ``fr_valid[1:0]``, ``fr_index[19:0]``
     - in
     - 450 ps
     - East edge, y = 6.6 to 8.9 um, M4 and M6
   * -
     - ``fr_ready[1:0]``
     - out
     - 450 ps
     - East edge
   * - Fetch data
     - ``fd_valid[1:0]``, ``fd_index[19:0]``, ``fd_data[511:0]``
     - out
     - 500 ps
     - East edge, y = 9.0 to 62.0 um, M4 and M6
   * - Releases
     - ``rel_valid[3:0]``, ``rel_index[39:0]``
     - in
     - 400 ps
     - East edge, y = 62.1 to 66.4 um, M4 and M6
   * - Scan
     - ``scan_out[15:0]``
     - out
     - 3 ns in ``shift``
     - East edge, y = 66.4 to 67.9 um, M4 and M6

The pin positions are those of the base layout, and the ECOs keep every pin
where it is. In ``func``, ``scan_en`` is held at 0, and ``scan_in`` and
``scan_out`` keep 300 ps so that their paths stay timed.

The constraints assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that
every output sees 10 fF, which stands for a neighbouring block's input register
across a short wire. The timing views are written without the input drivers,
because OpenROAD's model writer would add the driver's delay to every arc of
its port. The chip's own drivers and wires therefore come on top of the views'
arcs.

The hand-off SDC gives every budget as a number from the clock port, written
for each mode and corner from the final database. An input's maximum delay is
its budget plus the clock's late arrival at the register nearest the mean, and
its minimum delay is that register's early arrival. An output's delays are the
budget less those arrivals. For example, route-09 puts the register nearest the
mean at ``u_wb/entry_data[665]_reg`` with a late arrival of 494.648 ps at SS,
so ``pt_key`` gets a maximum input delay of 944.648 ps there.

The hand-off SDC is checked by timing the final database with it and with the
project's own SDC. On route-09 with route-04, and on ECO 2's top with ECO 1's
partition, every port's worst setup and hold slack agreed within 0.001 ps in
both modes at all three corners (``make handoff``, 12 checks for each
revision). Earlier, OpenSTA reading only the hand-off's files and the kit's
cell libraries gave route-06's sign-off setup slack at SS (-42.94 ps); that
reading was not repeated on route-09.

Clock
=====

The clock enters at the northwest corner, where the GPU's clock spine ends.
From the clock port, a north trunk runs east in the 8 um north margin as a
binary tree to each partition's clock pin, at the middle of the partition's
north edge. A spine trunk runs down the west margin and east along the spine to
eight taps. Both trunks are hand-placed ``BUFx12f`` buffers on M6 and M7, and
the partition's own tree hangs from its pin. The block has no clock divider
and no second clock, and ``shift`` uses the same tree.

.. list-table:: Clock arrival, route-09 top with the route-04 partition
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - SS
     - TT
     - FF
   * - Partition clock pins (late)
     - 198.2 to 220.9 ps
     - 160.6 to 181.9 ps
     - 139.8 to 160.3 ps
   * - Mean at the partition's own registers, from its pin (route-04)
     - 280.3 ps
     - 207.2 ps
     - 167.0 ps
   * - Mean at the top's registers
     - 457.9 ps
     - 354.9 ps
     - 297.5 ps

The pin figures come from the hand-off's clock arrival step on route-09's
database, and the means from the sign-off runs of route-09 and route-04. The
insertion and skew below come from the flat timing of both levels, which reads
each partition's own netlist and parasitics.

.. list-table:: Insertion and skew at SS, route-09 with route-04
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Measured
     - Limit
   * - Insertion to any flop or SRAM
     - 451.3 to 520.6 ps
     - 595 ps
   * - Skew across both levels
     - 69.5 ps
     - 100 ps
   * - Skew within each partition
     - 44.1 ps
     - 80 ps
   * - Port registers from their mean
     - 16.2 ps at SS, 13.5 ps at TT, 13.1 ps at FF (sign-off ``clocks``)
     - 50 ps

The clock's targets are met on route-09. The chip's clock at the ``clk`` pin is
taken as ideal. Its own latency and uncertainty come on top of these figures.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, with the 450 ps budget of
the west edge, and must be held low for at least 16 cycles. The top registers
it twice and gives each partition its own registered copy, so that all four
banks leave reset in the same cycle. No flop has an asynchronous reset, since
ASAP7's scan flops have none, so the clock must run during reset.

The reset is shared with the shader dispatch and primitive-assembly logic of
the geometry engine. All work in flight on every interface is dropped on both
sides, and nothing from before the reset crosses the ports afterwards. After
reset each bank clears its tags in a 64-cycle sweep. From the third cycle with
``rst_n`` low until all four banks have finished their sweep, ``pt_ready``,
``wb_ready`` and ``fr_ready`` are low, and ``ds_valid``, ``pa_valid`` and
``fd_valid`` are low. In the first two cycles the ports still work, and what
they transfer is dropped with the rest of the work in flight. Releases are
ignored in reset and in the first cycles after it. The hash select and the
round bit come out of reset at 0. The neighbours should wait for ``pt_ready``
rather than count cycles, and the interface document, section Reset, gives the
cycles in which ``pt_ready`` rises and releases count again. A beat offered in
the first cycle with ``pt_ready`` high is taken normally.

Flush and slot reuse
====================

The patch field of a key is only eight bits. A new patch in a reused patch slot
would hit the old patch's cached vertices, so the tessellator must send a flush
(configuration word bit 1) before the first point of a patch that reuses a slot
whose earlier points may still be cached. The block does not check this rule.
A flush, or a change of the hash select, stops input after the word, waits for
the write-backs of every earlier miss and for every tracker entry to retire,
sweeps the four banks for 64 cycles and then accepts again. Indices already
issued stay valid across a flush until they are released.

Primitive assembly must release each index that it received without waiting
for later rows, or the ordered queue can stall. It may fetch only an index
that it holds unreleased, it must not release an index while a fetch of it is
outstanding, and it may reuse fetched vertex data only while it still holds an
unreleased copy of that index. Once the last copy is released, the slot can be
given to another key and rewritten. The interface document, section Rules for
the neighbouring units, states these rules in full.

Scan
====

Scan is full. ASAP7's scan flops have only an inverted output, so the shift
data inverts at every flop. There are 16 chains at the top. Chain 4b+j enters at ``scan_in[4b+j]`` on the west edge, runs through a
segment of the top's flops into chain j of bank b, and leaves at
``scan_out[4b+j]`` on the east edge. ``scan_en`` also drives the test enable of
every clock gate.

.. list-table:: Scan chains of the base revision
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Run
   * - Chains at the top
     - 16
     - route-09
   * - Top segment of each chain
     - 512 flops on even chains, 511 on odd ones
     - route-09
   * - Partition chains
     - 946, 946, 946 and 945 flops
     - route-04
   * - Full chain
     - at most 1,458 flops
     - route-09 with route-04
   * - Shift rate
     - 100 MHz (10 ns, ``scan_en`` timed as an input)
     -
   * - Full load or unload
     - 1,458 cycles, 14.6 us
     -
   * - Setup and hold in ``shift``
     - setup +1.88 ns at SS, hold +5.2 ps at FF
     - route-09 sign-off
   * - Shift through every chain, layout delays at SS and FF
     - 64 bits through each of the 16 chains
     - own check scan-shift, route-09 with route-04

The chains are stitched by placement, and each ECO adds its new flops to an
existing chain, so the order differs between the revisions. Each revision's
hand-off lists it for both levels, one flop per line with its chain and
position.

Power
=====

The block has one supply, nominally 0.7 V (0.63 V at SS and 0.77 V at FF). The
partition's grid uses M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch,
and its M6 straps are its supply pins. The top adds M7 straps over the
partitions at twice the core's density, and an M8 and M9 mesh of 1.6 um straps
at a 5.4 um pitch, which carries no signals. Each register file and SRAM has
M5 straps of its own every 1.08 um.

The grid is fed from bumps on M9. Each rail has a bump every 50 um in both
directions, ``VDD`` at x, y = 12.5 + 50i, 12.5 + 50j um and ``VSS`` at 37.5 +
50i, 37.5 + 50j um from the block's lower left corner, and each bump's 16 um
pad feeds the M9 straps of its net that it covers. The top's abstract gives
those M9 straps as its supply pins. The static drop was measured with this bump
pattern, so a chip bump map that differs needs the drop measured again.

.. list-table:: Power and static drop, workload activity at TT (0.7 V)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power
     - Current
     - Drop VDD / VSS
     - Share of the 3%
   * - ``vrc_bank``, each (route-04 sign-off)
     - 42.1 mW
     - 60 mA
     - 0.68% / 0.63%
     - 1.0%
   * - ``batna_vrc`` with its four partitions (route-09 sign-off)
     - 229.8 mW
     - 328 mA
     - 1.39% / 1.23%
     - 2.0%
   * - Both levels added
     -
     -
     - 2.07% / 1.87%
     - 3.0%

The specification's limit of 3% per rail is shared out as 1.0% inside a partition
and 2.0% at the top, measured to the partitions' pins, since the two drops add.
The largest current in one grid segment at the top was 2.5 mA (route-06
sign-off). The power is taken with the activity of the testbench's factor-16
workload, which runs at 2.687 points a cycle.

Revisions
=========

Both revisions have the same outline, pins, macros, power grid and clock tree.
Each ECO adds or moves at most 250 cells per level, and its new flops join
existing clock leaves and scan chains. Neither changes a port.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Revision
     - Partition
     - Top
     - Change seen at the ports
   * - base
     - route-04, signed off
     - route-09, signed off
     - None. Write-back has strict priority over fetch reads in each bank.
   * - final
     - ECO 1 on route-04, signed off (eco-1d)
     - ECO 2 on route-09, with the ECO 1 partition, signed off (eco-2b)
     - ECO 1 and ECO 2 below

ECO 1 changes the data-array select in each bank. A fetch read that has waited
four cycles wins over a pending write-back, using a 3-bit age counter per bank.
The fetch latency then has a bound, whatever the write-backs do. A fetch
accepted while no other fetch is outstanding is answered on ``fd_`` within 13
cycles, and each fetch still outstanding at its acceptance adds at most six
cycles. Without ECO 1, write-backs that keep arriving at one bank hold its
reads for as long as they come. The ECO's testbench run ``read_age`` on the
base RTL saw a fetch take 39 cycles with no other fetch outstanding. A fetch that has waited can delay its bank's
next write by a cycle, which shows only as ``wb_ready`` falling a little more
often.

ECO 2 gives configuration word bit 2 (round) its function. While it is set,
u[0] and v[0] of every point are cleared before the hash and the duplicate
compare, so points one code apart share one index and one dispatch, and
``ds_key`` carries the rounded key. A change of the bit needs no flush. In the
base, the bit is stored and ignored.

These notes describe release 1.0 (tag ``v1.0``), whose base and final
revisions are signed off at every level (record signoff-02), and their figures
are release 1.0's. Its ECO 1 partition (eco-1d) and ECO 2 top (eco-2b) lay
every wire of the changed level anew. ECO 2's top holds setup by +5.4 ps and
hold by +0.1 ps at SS, and hold by +10.4 ps at FF. runs/eco-1.rst and
runs/eco-2.rst give each ECO's figures before and after.

The current sources differ from release 1.0 at the ports in one way. Their
ordered queue sends ready rows on ``pa_`` one a cycle (testbench run
``backlog``). Release 1.0's top sends rows read back from its register file at
four in five cycles, so once ``pa_ready`` has held a backlog, ``pa_`` and the
point port run at 0.8 rows and beats a cycle for as long as the stream lasts.
The layout of the current sources is not released, since ECO 2 on it is not yet
signed off (README, section Open).

Estimates
=========

The kit gives the SRAMs (``fakeram7_64x28``, ``fakeram_256x128``) and the
register files (``fakeregfile_64x64``, ``fakeregfile_128x64``) typical timing
views only. Every corner reads those views, and sign-off derates their delays
by 10%, twice the cells' 5%. Every setup and hold figure of a path that starts
or ends at a macro is therefore an estimate. These are the tag reads into the
compare, the data reads into the fetch return, and the miss-queue and
ordered-queue reads at the top. The hand-off's timing views are not affected,
because every port is registered beside its pin and no port arc passes a
macro.

The macros' power also rests on the specification's figures (6 mW per
256x128, 1.5 mW per 64x28 and 2 mW per register file), not on their views. The
power, the currents and the static drop above are estimates for that reason.

Open items
==========

Release 1.0 has no open sign-off item. Its ECO 2 top holds hold at SS by only
+0.1 ps, on a ``pt_key`` path through an input buffer that the final swaps made
SLVT. The README lists what else stays open, the sign-off of the current
sources' final revision among it.
