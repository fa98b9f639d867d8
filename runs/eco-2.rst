eco-2: the round bit on the routed top
======================================

The ECO's RTL is the top's RTL of commit 4c92345 with ECO 1's patches and ECO
2's (``eco/eco2/*.patch``): while configuration word bit 2 is set, u[0] and
v[0] of every lane are cleared before the hash and the duplicate compare. The
layout starts from the signed-off top of route-09 (``build/batna_vrc/6_final.odb``
and its SPEF) and reads ECO 1's partition of eco-1d by its abstract and views.

Patch
-----

``make eco2-patch`` synthesizes the changed top in a patched copy with
``flow/synth.tcl``, compares it with the base's netlist unit by unit, and
copies the changed logic of ``u_ingress``. A proof then holds the patched unit
equal to the changed netlist's, and every other unit equal to its base::

   unit u_ingress: 2048 cells in the base, 2079 in the changed netlist
   changed register inputs: 40
   new registers: round_reg
   copied cells: 119, new registers: 1
   PROOF u_ingress: equal
   PROOF PASS

The 40 changed inputs are the D pins of the round register, of 24
``entry_key`` registers (bit 0 of u and of v in each lane of each entry) and of
15 ``entry_leader`` registers, whose duplicate compare now reads the rounded
keys. ``make eco2-patch-fault`` puts
one wrong gate into the patched unit and sees the proof fail.

Layout
------

``eco/eco2/layout.tcl`` places the patch beside the unit's logic, removes the
gates and hold buffers that fed only the old inputs, and legalizes the new
cells with every other cell locked. Two settings were changed in this run:

- The first run stopped at the clock step: no ungated leaf of ``u_ingress``
  lay within 20 ps of the mean clock arrival of every register (457.9 ps at
  SS), since the unit's ungated leaves come at 487.6 to 498.5 ps. The round
  register captures a point port, and sign-off's port skew is measured
  against the port registers, so the leaf must now lie within the span of
  the unit's ``pt_key`` registers (477.1 to 506.7 ps).
- The second run stopped in setup repair with ODB-0372. The base ends 5.3 ps
  above zero, so the 10 ps margin made 17 base endpoints misses, and a pin
  swap on a patch gate tried to disconnect a held net. Setup repair now has no
  margin and makes neither pin swaps nor clones.

The third run's report (``reports/eco2_routed.rpt``)::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   base                  0      0      0        7.0          0        5.3
   repaired              0      0      0        9.7          0        0.3
   final                 1      0      0        9.2          0      -21.2
   cells: 122 added, 0 moved, 2 resized, 77 removed
   u_ingress/round_reg on clknet_leaf_7_clock_spine_3_1_regs (registers at 496.0 ps, pt_key registers 477.1 to 506.7 ps), 49.8 um from the patch
   u_ingress/round_reg in chain 2 at 220, ahead of u_ingress/entry_key\[247\]_reg, 0.3 um away
   detailed route: 0 violations

The 122 added cells are the 119 copied gates, the round register and two
cells of repair; the 77 removed are 69 gates and 8 hold buffers. As in the
flow's repair stage, every signal wire is destroyed and routed again (79
minutes on 12 threads, 27.1 GB at the peak), because old wires read back from a database
gave the router over a million violations there. That route took 21.5 ps from
the patch's paths into ``entry_leader``, and a scan-enable net grew to one slew
miss.

Final swaps
-----------

``eco/eco2/finish.tcl`` now chooses flavour swaps with ``flow/flavours.tcl``
on the routed database, as the flow's final stage does, and makes them with
swapMaster, which keeps every wire::

   before: setup -21.2 ps, hold at FF 9.2 ps
   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   after: setup 5.6 ps, hold at FF 9.2 ps

The slew miss stays: the scan-enable net's driver is the base's BUFx16f,
already SLVT.

Sign-off
--------

``make eco2-signoff SIGNOFF_JOBS=6 ECO2_SIGNOFF_FLAGS=--record``, in the
ECO's copy of the sources, with the slew row in the pending list. The figures
went to the copy's ``runs/signoff.csv`` and were copied into the checkout's::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_wb/gen_bank[0].u_gate.u_icg_column_1/SE 0.3263 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  frozen       10 of 10 items passed
   PASS  goals        3 of 3 items passed        (eco_cells 122 against 250)
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN batna_vrc-eco2 (not signed off): 28 passed; open: electrical; not applicable: lock, antenna, rebuilt, faults, record

A first run stopped at once on ``frozen``, whose exception list named fill
cells (``FILL_*``) that had not changed: the filler placement gives the base's
cells their names and places back. The name was taken out of the list.

The bench of the ECO's copy gave the round runs' figures: 16 neighbouring
points took 16 indices and 16 dispatches with the bit clear, and 4 and 4 with
it set. The factor-16 workload, which sets the bit before its patches, ran at
2.687 points a cycle.

.. list-table:: Before and after, sign-off at each corner (func unless named)
   :header-rows: 1

   * - figure
     - base, route-09
     - eco-2
     - eco-2b
   * - setup WNS SS / TT / FF
     - +5.3 / +113.6 / +164.1 ps
     - +8.4 / +110.4 / +162.9 ps
     - +5.4 / +112.1 / +163.9 ps
   * - setup TNS SS
     - 0
     - 0
     - 0
   * - hold WNS SS / TT / FF
     - +9.9 / +10.0 / +5.2 ps
     - +18.6 / +18.6 / +9.2 ps
     - +0.1 / +15.4 / +10.4 ps
   * - setup WNS shift SS / TT / FF
     - +1.885 / +2.903 / +3.506 ns
     - +1.888 / +2.909 / +3.517 ns
     - +1.827 / +2.851 / +3.460 ns
   * - hold WNS shift FF
     - +5.2 ps
     - +9.2 ps
     - +10.4 ps
   * - insertion, flat timing at SS
     - 451.3 to 520.6 ps (route-04 partition)
     - 451.0 to 521.3 ps (eco-1d partition)
     - 450.6 to 521.3 ps (eco-1d partition)
   * - skew across levels / in each partition
     - 69.5 / 44.1 ps
     - 70.3 / 43.4 ps
     - 70.7 / 43.4 ps
   * - port skew SS / TT / FF
     - 16.2 / 13.5 / 13.1 ps
     - 15.8 / 13.8 / 13.3 ps
     - 15.7 / 12.7 / 13.2 ps
   * - clock-pin slew at TT
     - 51.4 ps
     - 51.9 ps
     - 53.7 ps
   * - worst slew
     - 319.7 ps
     - 326.3 ps (1 pin over)
     - 278.7 ps
   * - static drop VDD / VSS
     - 1.39 / 1.23%
     - 1.39 / 1.23%
     - 1.39 / 1.23%
   * - power
     - 229.8 mW
     - 229.8 mW
     - 229.8 mW
   * - router violations / DRC
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - top cells placed
     - 46,752
     - 46,797
     - 46,799
   * - scan chains at the top
     - 16, top segments of 511 and 512 flops
     - 16, chain 2's top segment one flop longer
     - as eco-2

The hold figures differ from the base's because every signal net of the top
was routed again. Flat timing on the ECO's databases (``make
eco2-checks``)::

   PASS setup/func/SS: WNS 3.2 ps, TNS 0.0 ps
   PASS hold/func/FF: WNS 7.2 ps, TNS 0.0 ps
   PASS insertion: 521.3 ps, limit 595 ps
   PASS skew: 70.3 ps across both levels, limit 100 ps

``make eco2-checks`` passed flat-timing, scan-shift (16 chains at SS and FF,
with the round register in chain 2) and ir-sum (2.07% and 1.87% with ECO 1's
partition).

eco-2b: slew guards
-------------------

The slew miss of eco-2 came from the route, not from the patch. The base left
the scan-enable net ``net24106`` 0.3 ps under the limit: a BUFx16f SLVT at (221,
25) um drives six clock-gate test pins of ``u_wb`` along y = 56 um, from x = 99
to 211 um, over 36.9 fF of wire. ECO 2 destroys every signal wire and routes it
again. The new route of that net had less capacitance (35.8 fF), and still its
far pin went from 319.7 to 326.3 ps, so the difference lies in the resistance of
the wire to the west end. Slew repair in the ECO script saw nothing to do,
because it judges the net on placement estimates, which put it inside the limit.

The layout script now reads the base's slews before any edit. Each net with
loads above 90% of the SDC's limit (288 ps) gets a BUFx4 LVT for those loads,
placed halfway between the driver and their centre, which cuts the wire that
each drive sees to about half. Two nets qualify on route-09::

   slew guard 0: 1 loads of net16890 (worst 294.0 ps in the base, limit 320 ps) behind a buffer at (194.3, 70.2) um
   slew guard 1: 2 loads of net24106 (worst 319.7 ps in the base, limit 320 ps) behind a buffer at (171.2, 41.1) um

A first run with the two nets only marked as changed, for slew repair to
buffer, added nothing (``Nets repaired 2``, no buffer) and was stopped in
detailed routing. The run with the buffers (``make eco2``, RTL of commit
4c92345 with both ECOs' patches) gave::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   base                  0      0      0        7.0          0        5.3
   repaired              0      0      0        9.7          0        0.3
   final                 0      0      0       10.4          0      -21.2
   cells: 124 added, 0 moved, 2 resized, 77 removed
   detailed route: 0 violations

The route took 84 minutes on 12 threads beside the clean run's partition route
(27.2 GB at the peak), and its violations sat at 31 and then 5 for several
rounds before they cleared. The final swaps took setup from -21.2 to +7.8 ps
with 22 cells and one clock gate.

That clock gate stopped the first sign-off, whose frozen check failed on
``u_wb/gen_lane[1].gen_entry[0].u_gate.u_icg``, changed from RVT to LVT. The
flavours step gives LVT to a gate whose enable is within its 5 ps margin, and
this one had +3.1 ps. A gate is part of the frozen clock tree, so
``eco/eco2/finish.tcl`` now leaves such a swap out and reports the gate's
enable path. Without it the flow's extraction reads +3.1 ps at SS on that
enable, with the other 22 swaps made. The same run also failed power, ir and
levels, because ECO 1's partition sign-off, which they read, was being run
again at the time. The finish and GDS steps of ``make eco2`` then ran again by
hand with the target's settings, and sign-off after them.

``make eco2-signoff SIGNOFF_JOBS=5 ECO2_SIGNOFF_FLAGS=--record``, with the
pending list empty, gave SIGNOFF PASS. Its figures went to the copy's
``runs/signoff.csv`` and were copied into the checkout's::

   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst wire17545/A 0.2787 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.005428 ns, wb_valid[1] to u_wb/gen_lane[1].gen_entry[0].u_gate.u_icg/ENA
         hold/func/SS 0.000137 ns, pt_key[117] to u_ingress/entry_key[373]_reg/D
   PASS  frozen       10 of 10 items passed
   PASS  goals        3 of 3 items passed        (eco_cells 124 against 250)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS batna_vrc-eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clock gate kept as RVT is now the worst setup endpoint, at +5.4 ps. Hold at
SS is +0.1 ps, on a ``pt_key`` input through ``input13109``, which the final
swaps made SLVT for setup. The flavours step keeps a cell's flavour when its
hold slack is under 25 ps, so in that session, on the flow's SDC and extraction,
this path read at least 25 ps. Mutants 14 and 107, on bank 2's write-buffer
head, survive here too (runs/eco-1.rst).

Flat timing on the ECO's databases (``make eco2-checks``)::

   PASS setup/func/SS: WNS 3.8 ps, TNS 0.0 ps
   PASS hold/func/SS: WNS 0.6 ps, TNS 0.0 ps
   PASS hold/func/FF: WNS 7.3 ps, TNS 0.0 ps
   PASS insertion: 521.3 ps, limit 595 ps
   PASS skew: 70.7 ps across both levels, limit 100 ps

The same run passed scan-shift (16 chains at the top and 4 in the partition,
64 bits through each at SS and FF, with the round register in chain 2) and
ir-sum (2.07% on VDD and 1.87% on VSS with ECO 1's partition).
``make handoff-final`` then wrote the final revision's 34 views from eco-2b,
and all 12 SDC checks passed.

eco-2c: the changed nets alone
------------------------------

eco-2c is ECO 2's layout on the same base top (route-09, rebuilt from the
release's sources, setup +5.3 ps at SS in its final report as before), with
eco-1f's partition views. The patch, placement and repair steps are
unchanged. The route no longer destroys every wire of the top. It takes
off the wires of the nets of new, moved and resized cells, the nets that the
patch reconnected or that lost a load, and the top's scan-enable nets, sets
the clock nets' non-default rules aside, and writes their wires back after the
route, as ECO 1's eco-1f does (runs/eco-route.rst). The slew guards now apply
only to nets that lose their wires. No net near the slew limit did, so none
was added. ``make eco2-route``::

   cells: 122 added, 0 moved, 2 resized, 77 removed
   detailed route: 0 violations
   routed nets: 331 of the patch and its repair, 208 scan-enable
   detailed route: 35.2 minutes on 8 threads
   nets of the base with other wires: 483, of them 67 neither the patch's nor scan-enable
   nets with a non-default rule that the router moved: 1
   nets added: 122, removed: 77
   signal wire length: 813889.8 um before, 816401.9 um after

The router's passes went 5,779, 740, 340, 25, 2, 2 and 0 violations, at a peak
of 24.2 GB, against 79 minutes on 12 threads and 27 GB for eco-2's route of
every net. By the count that sign-off uses (changed, new and removed nets),
682 nets of the top's 48,737 were routed again. The patch accounts for 616 of
them: its 331 nets, the 77 nets of its removed cells and the 208 scan-enable
nets. The other 67 are the router's: 9 clock nets (one of them with a
non-default rule, whose points moved) and 58 signal nets, most of them in
``u_ingress`` beside the patch.

The final stage (``make eco2``, its flavour swaps and extraction) reports::

   28 cells changed flavour
   slow setup: worst slack 5.2 ps, total negative slack 0.0 ps
   slow hold: worst slack 24.7 ps, total negative slack 0.0 ps
   fast setup: worst slack 163.4 ps, total negative slack 0.0 ps
   fast hold: worst slack 9.8 ps, total negative slack 0.0 ps

Hold at SS, +0.1 ps on eco-2b at sign-off, reads +24.7 ps here: the ``pt_key``
path through ``input13109`` keeps the base's wires. Before the swaps the
routed database read -18.0 ps of setup at SS (-21.2 on eco-2), on the patch's
paths into ``entry_leader``. These figures are the flow's, on its own
extraction. eco-2c has not been through sign-off. ``signoff/batna_vrc_eco2.toml``
gains the goal ``eco_nets_rerouted`` of at most 616 nets, which eco-2c misses
by the router's 67, so the goal stands in ``signoff/pending``. The 20 worst
paths that the patch does not touch were not compared with the base's.

eco-2d: the scan-enable and clock nets held
-------------------------------------------

eco-2d is ECO 2's layout with eco-1h's partition views and the route of eco-1h's
first pass (runs/eco-route.rst, trial V): the top's 318 scan-enable nets and
clock nets with a non-default rule are held as special nets with copies of
their wires, and every other net of the base is an ordinary neighbour.
``make eco2`` at 8 routing threads::

   cells: 122 added, 0 moved, 2 resized, 77 removed
   detailed route: 0 violations
   routed nets: 331 of the patch and its repair; held: 318 scan-enable and clock nets
   detailed route: 31.4 minutes on 8 threads
   nets of the base with other wires: 390, of them 181 not the patch's
   nets added: 122, removed: 77
   signal wire length: 813889.8 um before, 816439.0 um after

The router's passes went 962, 416, 413, 5 and 0, at a peak of 24.3 GB. By
sign-off's count, 589 nets were routed again (390 changed, 122 new, 77
removed), within the goal's 616 and 93 fewer than eco-2c. The final stage
reports::

   29 cells changed flavour
   slow setup: worst slack 5.3 ps, total negative slack 0.0 ps
   slow hold: worst slack 24.8 ps, total negative slack 0.0 ps
   fast setup: worst slack 163.4 ps, total negative slack 0.0 ps
   fast hold: worst slack 9.8 ps, total negative slack 0.0 ps

The router keeps no corner spacing to held wires, so eco-2d needs the check and
second pass that ECO 1's route now has, and ECO 2's layout stage does not run
them yet. The check could not be run here. ``eco/check.tcl`` on the top, with
80 um squares, grew past 34 GB while it read the design, beside the top's
sign-off of ECO 1, and was stopped before the machine ran out of memory. A
second try with 40 um squares first took out the fill cells and the wires that
lie outside every square: the changed nets' wires reach 23 of the top's 84
squares, so that removed 32,497 fill cells but only 632 wires, and it was
stopped again at 30 GB. A third try with 80 um squares, beside only the own
checks' timing runs, passed 35 GB of its own and was stopped with the machine
at 46 GB. As written, the check does not fit the top on this machine. eco-2d has not been through sign-off, and the 20
worst paths that the patch does not touch were not compared with the base's.

eco-2e: route-10's top, not finished
------------------------------------

eco-2e is ECO 2's layout on route-10's top with eco-1j's partition views. Its
first placement left 14 slew misses and -30.6 ps of setup at SS on
``pt_cfg`` into ``u_ingress/round_reg``. The patch puts nine loads on the
``pt_cfg`` input buffer, and repair judged that net on the base's SPEF, which
lacks the new pins, so it saw nothing to mend. The misses (345 ps against
320 ps) showed only after legalization. The layout stage now gives every
changed net placement estimates before repair (commit 64a8aab), and the
placed report then reads::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   base                  1      0      0        6.3          0        6.3
   repaired              1      0      0        6.3          0        0.2
   cells: 125 added, 0 moved, 2 resized, 79 removed

The one slew miss is the base's own (below, and runs/route-10.rst). The 79
removed cells, 69 gates of ``u_ingress`` and 10 hold buffers, are now named
one by one, with the round register, in the ``[frozen]`` table of
``signoff/batna_vrc_eco2.toml``.

The route ran three passes at 8 threads, each with no router violation and
a peak of 21.1 GB:

=====  =======  ================================  ==============  ===========
pass   minutes  nets routed again for the check   check markers   nets named
=====  =======  ================================  ==============  ===========
1      25.2     0                                 53              38
2      25.8     38                                4               6
3      23.1     6                                 8               4
=====  =======  ================================  ==============  ===========

Markers were left after the third pass, so ``make eco2`` stopped there. The
markers that sent nets back after passes 2 and 3 are these (check reports of
eco-2e)::

   pass 2 and 3  Corner Spacing/M2: net:u_fetch/_2478_ net:net18340 at 448.619 67.824 um
   pass 2 and 3  Corner Spacing/M3: net:net18441 net:clknet_4_3__leaf_u_wb/gen_lane[0].gen_entry[1].u_gate.gated_clk at 247.374 49.343 um
   pass 2        Corner Spacing/M3: net:u_ingress/_0630_ net:net21747 at 75.798 34.349 um
   pass 2        Corner Spacing/M4: net:net17672 net:net24528 at 255.203 51.864 um
   pass 3        Lef58EolKeepOut/M2: net:u_ingress/_0630_ at 91.728 35.730 um
   pass 3        Metal Spacing and end of line on M5: net:vw_data[119] at 183.552 51.243 um

The first two stand in all three passes, at the same place. The router's
check, run on ECO 2's placed database before any of its routes, finds both of
them there, so they lie between wires of the base top, which sign-off's DRC
passes. Their nets count as changed because the patch's repair changed them,
so each pass routed them again, and the router put them back where they were.
The markers of the third pass were left by nets routed again in the second.
A row of markers at y = 31.932 um in ``u_ingress`` stands in the reports of
every pass too, but beside no changed net, and the same check finds it on the
base top's final database.

ECO 2's check now reads the base top's database as well, in a session of its
own, and leaves out a marker that it finds there with the same rule, layer,
nets and corner (``eco/check_base.tcl``). ECO 1's check is left as it was.
Run with the partition's base database on eco-1j's first pass, the same
comparison found none of that pass's 16 markers on the base. By then the base
top had failed its sign-off on one slew pin, so ECO 2 was laid out again on
the mended base (eco-2f, below). eco-2e was not finished or signed off.

eco-2f: route-10's top, routed
------------------------------

eco-2f is ECO 2's layout on route-10's signed-off top (after its input swaps)
with eco-1j's partition views. Placement gave::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   base                  0      0      0        5.5          0        6.7
   repaired              0      0      0        5.5          0        2.3
   cells: 125 added, 0 moved, 4 resized, 79 removed

The 79 removed cells are exactly those that ``[frozen]`` names, and the round
register again hangs on ``clknet_leaf_9_clock_spine_3_1_regs`` and joins
chain 2 ahead of ``u_xbar/context_key[30]_reg``. The route passes, each at 8
threads with no router violation and a peak of 21.1 GB:

=====  =======  =========================  ======================  ==============
pass   minutes  markers found on the base  markers beside changes  nets sent back
=====  =======  =========================  ======================  ==============
1      24.7     3                          56                      37
2      20.4     5                          1                       2
3      21.8     5                          1                       9
4      21.1     9                          0                       0
=====  =======  =========================  ======================  ==============

The marker of the second pass was the corner spacing of ``u_ingress/_0630_``
to ``net21747``, and routing both again left the end-of-line keep-out on
``_0630_`` at (91.728, 35.730) um on M2, by the pin of the buffer that it
drives, as on eco-2e. Three passes were then the limit, and ``make eco2``
stopped. The check now also sends back the nets whose wires come within
0.2 um of a marker that names one net, and ECO 2's route may take a fourth
pass (commit 2210b2c). The third check was run again with that rule (nine
nets: ``_0630_``, six ``u_ingress`` neighbours, a gated clock net of
``u_ingress`` and ``eco2_net_79``), and the fourth pass and its check were run
with the make macro's own commands, since the make stage had already
stopped. From an empty build folder ``make eco2`` runs the same four passes.
After the fourth, 451 nets of the base have other wires than the base, 211 of
them the patch's.

``make eco2`` then wrote the routed views, the final database and the GDS.
The final stage's swaps changed 51 cells in flavour, 39 of them on paths
from the inputs, and its report reads::

   port budgets count from u_collect/delay[581]_reg/CLK (mean arrival slow 456.5 ps, fast 296.9 ps)
   slow setup: worst slack 8.2 ps, total negative slack 0.0 ps
   fast hold: worst slack 5.6 ps, total negative slack 0.0 ps

Its sign-off (``make eco2-signoff ECO2_SIGNOFF_FLAGS=--record``) was started
next. Of the own checks, flat-timing fails on one path::

   FAIL setup/func/SS: WNS -1.1 ps, TNS -1.1 ps
   u_ingress/entry_leader[2]_reg/D (SDFHx1_ASAP7_75t_R) 1346.15 1347.20   -1.05 (VIOLATED)

Every other figure passes: hold +7.0 ps at FF and +30.5 ps at SS, insertion
538.1 ps, skew 69.1 ps across levels and 41.7 ps in each partition, and both
modes at the other corners. The path runs from ``pt_key`` through the patch's
gates that clear the low bits ahead of the duplicate compare, and the final
swaps left it with less than the 12.8 ps by which flat timing reads input
paths later. The miss stands in ``signoff/pending``.

The sign-off ended::

   OPEN  goals        3 of 4 items passed, 0 s
         fail eco_nets_rerouted: 651 (at most 616)
   SIGNOFF OPEN batna_vrc-eco2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

Every other check passes, ``frozen`` included (125 cells added, 79 removed,
42 resized, 0 moved), with setup +8.2 ps at SS, hold +6.1 ps at FF and
+20.9 ps at SS, and IR drop 1.33% and 1.21%. ir-sum passes (2.00% and
1.84%), run again once the report existed. The route report counts 451 nets
with other wires than the base's, and sign-off 651. Which nets make the
difference was not read.

Not run
-------

Of ``make eco2``, the last layout ran through the make target, and its finish
and GDS steps ran again by hand, as above. Record signoff-02 then ran ``make
signoff`` from a clean checkout, which built ECO 2 through the make targets
alone: its routed and final DEF and netlist and its scan chains equal eco-2b's
byte for byte, and its sign-off figures equal eco-2b's but the simulation
time.
