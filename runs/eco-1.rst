eco-1: the read-age select on the routed partition
==================================================

The ECO's RTL is the partition's RTL of commit 82eab1c with the first ECO's
patch (``eco/eco1/rtl.patch``): a 3-bit age counter per bank lets a read that
has waited four cycles take the data array ahead of write-back. The layout
starts from the signed-off routed partition of route-04
(``build/vrc_bank/6_final.odb``, the database that the base's sign-off hashed)
and changes it only where the patch needs it.

Patch
-----

The changed RTL was synthesized with ``flow/synth.tcl`` on a patched copy of
``rtl/``. ``eco/eco1/patch.tcl`` then proves each unit of the new netlist
against the base's netlist (Yosys, flops, clock gates, macros and units cut
into ports, register names matched). Every unit but ``vrc_bank_data`` proved
equal, although synthesis had mapped ``vrc_bank_lookup`` and
``vrc_bank_refcount`` differently::

   top: 2016 points proved equal, 0 changed
   u_data: 2245 points proved equal, 37 changed
   u_lookup: 498 points proved equal, 0 changed
   u_refcount: 3530 points proved equal, 0 changed
   u_tracker: 1366 points proved equal, 0 changed

Of the 37 changed points of ``vrc_bank_data``, three are the unit's output
``data_write`` (the write select) and the macros' write enables behind it.
Once ``data_write`` is driven anew, the base's logic behind it is right again,
so 34 points are patched: ``data_write``, the D inputs of ``buffer_valid``,
``buffer_head``, ``queue_head``, ``queue_count`` and ``read_issued``, the two
write-buffer clock-gate enables, the 16 macro address pins and the three new
``read_age`` registers. Their logic was copied from the new netlist back to
nets the database already has (register and macro outputs, unit ports, and
nets that also reach an unchanged register input): 86 gates, synthesis
buffers left out, and 32 nets reused.

A changed unit other than those named in ``ECO_UNITS`` now stops the patch.
``make eco1-patch-fault`` turns the first AND2 of ``vrc_bank_lookup`` into an
OR2 (``tests/cases/eco1_patch_wrong_gate.sed``) and sees it stop::

   eco1-patch-fault: u_lookup changed (16 points), outside the ECO's units u_data

Layout
------

``eco/eco1/layout.tcl`` applies the patch to the routed database, sweeps the
base's gates that no longer reach a load, and makes the new registers SDFH
scan flops. They join chain 1 after ``u_data/queue_count[2]_reg``, their
nearest register, and its free-running clock leaf
(``clknet_leaf_124_clk_regs``). Each new cell takes the free span nearest the
middle of the cells it connects to; only the fill and decap cells on that span
are removed, and every other cell is locked while the new ones are legalized.

Repair then works on the patch alone. Every net that the patch leaves as it was
is held, and so is every cell of the base, except the 149 combinational gates
that sit on one of the patch's 220 nets, which may change size or Vt in place.
Slew and hold found nothing to do. Setup is new in this stage (below). The
layout's cell report (``reports/eco1_cells.rpt``) of eco-1c::

   added: 105
   removed: 63
   resized: 1
   moved: 0
   fill and decap cells: 96 removed, 200 added
   nets routed again: 175

The 105 added cells are the 86 copied gates, the three ``read_age`` registers
and 16 buffers of setup repair. The 63 removed cells are gates of
``vrc_bank_data`` that the patch left without loads. The resized cell is the
base's ``u_data/_3306_`` (OAI21x1, LVT to SLVT in place). No cell of the base
moved and no clock buffer was added. Counting the resized cell, the ECO touches
106 cells against the 250 of the specification's limit.

Setup on the patch's paths
--------------------------

eco-1b missed setup by 1.3 ps at SS on the write buffer's valid flag.
``buffer_valid[0]`` reaches the tracker through the base's AND2 ``_1982_``, its
buffers ``_1983_`` to ``_1985_`` and the array slot mux ``_3306_``, and the
patch loads those nets with the new select and the macro address logic. The
path had 43.3 ps in the base, 3.6 ps in eco-1a and -1.3 ps in eco-1b. The
layout stage repaired only slew and hold, and its estimate gave the path
41.1 ps, because it reads the wires of the patch's nets about a third short.
Against the routed eco-1b, the flop's output net was 5.5 fF in the estimate
and 8.0 fF routed, and ``data_slot[0]`` 6.8 fF and 8.7 fF, which cost 14 ps
and 16 ps in the two stages that drive them.

The stage now runs ``repair_timing -setup`` after slew repair and ahead of hold
repair, on the held design above, with SLVT freed and pin swaps, cloning, down
sizing and buffer removal left out. A first try with a 30 ps margin changed
nothing, since the estimate already passed it. With a 60 ps margin it split
the new loads off the base's nets with 16 buffers and took ``_3306_`` to SLVT.
Hold repair then runs as before, with the base's worst setup slack as its
floor. Figures in ps from the layout's report, flow mode, with the base's
extraction for every held net::

   stage              slew    cap  fast hold  hold ends slow setup patch setup
   base                  0      0        8.4          0       18.1           -
   patched               0      0        3.0          0       18.1        41.1
   design repair         0      0        8.4          0       18.1        41.1
   setup repair          0      0        8.4          0       18.1        67.9
   hold repair           0      0        8.4          0       18.1        67.9

"patch setup" is the worst slack of a path through one of the patch's nets.
The worst slack overall (18.1 ps, ``lk_sweep``) is a base path that the stage
holds.

First route: base wires held (eco-1a, eco-1b)
---------------------------------------------

Detailed routing of the whole partition with the base's wires left in place
grew to 12 GB of memory within a fifth of its first pass and stopped on pins of
nets that the ECO had not touched (DRT-1231). The first route therefore routed
only the changed nets, from the DEF and the incremental global route. Every
other net kept its wires, copied as special wires that the router keeps clear
of, and a held net in a violation was released and routed in the next run.

That route first left one short for LVS::

   fail shorts: 1 shorts: u_data/eco1_net_0864 to u_refcount/_14697_

SDFHx1's D pin has an M2 shape inside the cell, and ``read_age[0]_reg`` was
placed, flipped, where that shape lies under the held M2 wire of
``u_refcount/_14697_``. The router does not report a conflict between two fixed
shapes. The route then released held nets that came within spacing of a
routed net's cells, and the short went.

Sign-off of that route (eco-1a, two route runs, 162 nets, 0 router violations)
still failed routing and DRC on 30 corner-spacing pairs::

   fail rules/Corner_Spacing/M2: 8 ...
   fail rules/Corner_Spacing/M3: 21 ...
   fail rules/Corner_Spacing/M4: 1 ...
   fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Every pair was a routed net against a held one. The router's own check
(``check_drc``) found them once the wires were ordinary nets again, so a check
on 10 um tiles around the routed wires released the held nets in them for the
next run. A third run (eco-1b) routed 188 nets and again ended with 0 router
violations, and the check found 26 new misses, now between the released nets
and their held neighbours. The router keeps no corner spacing to a held wire at
all, so releasing nets only moved the misses. eco-1b's sign-off::

   FAIL  slack     fail setup/func/SS: -0.001285 ns (at least 0),
                   u_data/buffer_valid[0]_reg/QN to u_tracker/entry_data_written[1]_reg/D;
                   1 of 7999 endpoints miss, by 0.001285 ns in all
   FAIL  routing   fail rules/Corner_Spacing/M2: 7, rules/Corner_Spacing/M3: 19
   FAIL  drc       fail rule/M2.S.6: 3, rule/M3.S.6: 4 (38 of 187 windows)
   ERROR record    runs/signoff.csv has no row for vrc_bank_eco1
   SIGNOFF FAIL vrc_bank_eco1 (not signed off): 26 passed; failed: routing, drc, slack, record

We replaced the held-wire route with the base's own way of routing after
repair, which leaves no held wire for the router to miss.

Route of the whole partition (eco-1c)
-------------------------------------

``eco/eco1/route.tcl`` reads the placed DEF and the guides of the incremental
global route, destroys the wire of every signal net, clock nets included, and
runs ``detailed_route`` over the whole partition at a pinned four threads, as
the base's repair stage does. Power and ground stay, and no cell moves. Every
wire is then an ordinary neighbour of every other. A net whose guides miss one
of its pins would get a corridor around its old wire, and none did. The final
stage writes the routed wires into the placed database.

It routed 33,121 nets in 45 minutes at six threads, with 10,302 violations
after the first pass, 1,685 after the second, 86 after the fourth and 0 after
the twenty-first::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:06:58, elapsed time = 00:45:13, memory = 13888.06 (MB), peak = 15494.23 (MB)
   routed nets: 33121, 0 of them with a corridor for a guide
   detailed route: 0 violations

The route needs more memory than we aimed at. A first run at four threads
peaked at 13.1 GB in its first pass and stopped with "out of memory" at make's
15 GB virtual limit in the stubborn-tiles pass (iteration 6), with 50
violations left. The run above, at six threads and a 20 GB limit, peaked at
15.9 GB resident, about what the base's own route took (15.0 GB at eight
threads). Memory here follows the partition, not the thread count.

The final stage writes every routed wire into the placed database. We checked
the copy on the placed database's own wires: written out and read back, the
DEF's NETS section came out identical, clock nets' non-default rules included.

Read-age check at the partitions' ports
---------------------------------------

One mutant of the read-age logic survived eco-1b's mutants check::

   note: survivor 107 (control): vrc_bank_data.sv:96: u_data.queue_ready stuck at 1 in '!queue_ready',
         in the logic of u_data.read_age

With it the age counts while the queue is empty, so a read that arrives after a
quiet spell can take the array ahead of a waiting write in its first turn. The
top bench checks only the upper bound of a fetch's latency, which an early read
never breaks. The data array's own bench catches it (``eco1_age_while_empty``),
but sign-off's mutants run only the top bench.

We tried a check in the top bench at each partition's ports. For every read
return it found the read's arrival and its select cycle (two cycles before
``rr_valid``), and if a write that had arrived by then was still unreported,
the read must have waited at least five cycles. On the ECO's RTL every run
passed, and the soonest such read came exactly five cycles after arrival (55
reads in the every_slot, slot_wrap, flush, miss_storm and read_age runs). With
the fault case, ten of the twelve runs failed, for example::

   eco1_age_while_empty caught by read_age: BENCH FAIL cycle 266: bank 1 read went ahead
   of a waiting write 2 cycles after it arrived

and sign-off's mutants check on that bench (``--only mutants``) caught mutant
107 in the read_age run, with 30 of 30 mutants caught over all modules and 18 of
20 in control logic. The full sign-off then failed the design check, because
the bench named the partitions' ports through the hierarchy::

   FAIL  design  fail bench/inside: 16 places where the bench reaches inside the design:
                 tb/batna_vrc_tb.sv:485 dut.u_bank0, ...

So that check did not go into the bench patch, and the rule had to be checked
either from the top's own ports (``wb_``, ``fr_`` and ``fd_``) or in a bench of
``vrc_bank`` of its own, listed as ``[[extra_bench]]``.

We chose the second. From the top's ports the bank's timing is not fixed.
``vrc_wb`` and ``vrc_fetch`` hold write-backs and fetches in queues against
credits, and the write credits return on ``vd_valid``, which no top port
shows. A check there would have to rebuild both units and the bank's select
from the ports, or hold only while every queue is empty. Sign-off runs an
extra bench in its coverage and mutants checks, with the mutant in place, and
a run of it that fails catches the mutant. The design and bench checks take
only the design's own bench, and at a release only that bench counts.

The new bench (``tests/bank_vertex/bank_vertex_test.sv`` in the bench patch,
``make bank-vertex-test``) instantiates ``vrc_bank`` and drives only its ports,
under the rules of the interface document. Lookups of new tags miss, each
missed slot is written, written slots are read and then released, and the
writes are timed onto the read turns or at random while reads come sparsely
in some phases and as fast as the credits allow in others. From the partition
cycle timing it works out the cycle in which each read must take the array.
That is the first cycle of its turn, counted from the one in which the read
heads the queue, with no write pending or with four cycles of age. Every ``rr_valid``
must come two cycles after that cycle. It also checks the lookup results, the
order and timing of ``vd_valid``, the data read and the read-latency bound,
and it fails if no read waited behind a write on arrival or went ahead of one.
Each seed runs about 6,400 cycles in under 0.1 s::

   bank_vertex seed=1 pass
       bank_vertex: 2634 lookups, 2634 misses, 2634 retired, 2634 writes
       bank_vertex: 1334 reads, longest 23 cycles, 81 waited behind a write on arrival, 183 went ahead
   bank_vertex seed=2 pass
       bank_vertex: 2361 lookups, 2361 misses, 2361 retired, 2361 writes
       bank_vertex: 1381 reads, longest 22 cycles, 185 waited behind a write on arrival, 183 went ahead

``make eco1-bench-fault`` now runs ``bank-vertex-fault`` after
``bank-data-fault``. Of the data array's fault cases, the three that the ports
show fail the new bench::

   eco1_age_while_empty caught: BENCH FAIL cycle 114: read of slot 90 went ahead of a waiting write 2 cycles after it was sent
   eco1_age_ignored caught: BENCH FAIL cycle 150: read of slot b4 took the array in cycle 148, its turn was cycle 146
   eco1_input_first caught: BENCH FAIL cycle 394: vd_slot b3, but the oldest open write is to slot 41

``signoff/vrc_bank_eco1.toml`` lists the bench with seeds 1 and 2. We ran
design, bench and mutants on a patched copy of commit 51c0d2a made as
``eco1-design`` makes it, under a copy of the configuration whose two paths
point there (``signoff run ... --only design,bench,mutants -j 4``)::

   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 172 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): ...vrc_bank_refcount.sv:76: 'request_slot[k] == request_slot[j]' stuck at 0
           note: survivor 106 (control): ...vrc_bank_refcount.sv:77: bit 0 of a constant inverted in 'request_first[j] = 1'b0;'

The design check passes with no place where the bench reaches inside the
design, and the new bench is connected only to the ports of ``vrc_bank``.
Mutant 107 is caught by the new bench's second seed::

   107,control,caught,bank_vertex_test.seed=2
   BENCH FAIL cycle 110: read of slot 3c went ahead of a waiting write 3 cycles after it was sent

Sign-off
--------

eco-1c's sign-off ran as ``make eco1-signoff SIGNOFF_JOBS=6 THREADS=4
ECO1_SIGNOFF_FLAGS=--record``, which runs ``signoff run
signoff/vrc_bank_eco1.toml -j 6 --out build/eco1/signoff/vrc_bank_eco1
--record``. Make was given ``-o`` for the base's files and for
``flow/common.tcl``, whose change during the run touched only the loading of a
netlist or DEF and the top's abstract, which no ECO stage uses; without it make
would have laid out and routed the ECO again. The layout stage ran from a
scratch folder with the same script, and its outputs were copied into
``build/eco1/layout``. The verdict::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vrc_bank_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run just before it, with the port check in the bench, passed every check it
reached but ``design`` (above), and was stopped before mutants.

The worst setup path at SS is now ``reset_n_reg`` to
``u_tracker/entry_tag_written[7]_reg`` at 34.2 ps, so the write buffer's path
that missed in eco-1b has at least that. The base's worst was 32.0 ps. With every
net routed again, no worst slack in the table below moved by more than 6 ps from
the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - base, route-04 sign-off
     - eco-1a, two route runs
     - eco-1b, three route runs
     - eco-1c, whole partition routed
   * - setup WNS func SS / TT / FF (ps)
     - 32.0 / 140.4 / 197.2
     - 3.6 / 140.9 / 197.1
     - -1.3 / 140.9 / 196.3
     - 34.2 / 146.3 / 197.8
   * - setup TNS func SS (ps)
     - 0
     - 0
     - -1.3 (1 endpoint)
     - 0
   * - hold func SS / TT / FF (ps)
     - 31.9 / 18.1 / 8.4
     - 31.4 / 17.7 / 8.2
     - 31.0 / 17.5 / 8.1
     - 31.9 / 18.3 / 8.6
   * - setup WNS shift SS / TT / FF (ns)
     - 5.295 / 5.652 / 5.861
     - 5.295 / 5.652 / 5.861
     - 5.295 / 5.652 / 5.860
     - 5.272 / 5.638 / 5.851
   * - hold shift SS / TT / FF (ps)
     - 31.9 / 18.1 / 8.4
     - 31.4 / 17.7 / 8.2
     - 31.0 / 17.5 / 8.1
     - 31.9 / 18.3 / 8.6
   * - static IR drop VDD / VSS
     - 0.68% / 0.63%
     - 0.68% / 0.63%
     - 0.68% / 0.63%
     - 0.68% / 0.63%
   * - power, workload activity
     - 42.09 mW
     - 42.10 mW
     - 42.10 mW
     - 42.10 mW
   * - routing rules (corner spacing)
     - 0
     - 30
     - 26
     - 0
   * - DRC, 38 of 187 windows
     - 0
     - 5 (M3.S.6)
     - 7 (M2.S.6, M3.S.6)
     - 0
   * - cells added, removed, resized, moved
     -
     - 89, 63, 0, 0
     - 89, 63, 0, 0
     - 105, 63, 1, 0
   * - nets routed again (sign-off)
     -
     - 224
     - 249
     - 19,855
   * - placed cells, utilization
     - 32,578, 46.36%
     - 32,604, 46.38%
     - 32,604, 46.38%
     - 32,620, 46.39%

Sign-off counts a net as routed again only where its wires differ, so 19,855 of
the 33,121 routed nets came out with other wires. The goals gave ``eco_cells``
105 against 250 and ``eco_cells_resized`` 1. The base's shift-mode setup is
taken from ``scan_en``. Figures of paths that touch an SRAM are estimates,
since the macros' timing views are typical only, and the power and drop rest on
the specification's macro power.

The bench of the patched copy passed every run in sign-off, with the workload
at 2.687 points per cycle and the read-age run's longest fetch 32 cycles, 0
cycles inside the bound. Mutants passed with survivors 104, 106 and 107, before
the partition's bench above was added.

eco-1d: the base's footprint
----------------------------

The top with eco-1c's partition failed sign-off's routing check at 9 markers
beside the south-east pins of banks 0, 1 and 2 (runs/route-08.rst). The route
had put one net on the M3 track at x 102.069 um, one track east of the base's
last wire, and the abstract's obstruction grew from x 102.047 to 102.089 um,
over a strip in which the top had routed against the base's abstract.

The route (``eco/eco1/route.tcl``) now blocks, on M1 to M6, the strips of the
partition outside the base abstract's obstruction, one M2 spacing clear of it.
The whole ECO ran again from the patch (``make eco1``, RTL of commit 4c92345,
whose partition is that of 82eab1c)::

   routed nets: 33121, 0 of them with a corridor for a guide
   detailed route: 0 violations
        RECT  0.54 0 102.047 163.08 ;    (the abstract's obstruction, every layer)

``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29
passed), with setup +34.1 ps at SS, hold +8.6 ps at FF, 42.1 mW and
``eco_cells`` 105 against 250, as on eco-1c. The top with this partition is
in runs/route-09.rst.

eco-1e: the changed nets alone
------------------------------

Release 1.0's ECO 1 (eco-1d) laid every wire of the partition anew. eco-1e
keeps the base's wires and routes only the nets that the patch and its repair
changed, plus the partition's scan-enable nets, which the router cannot read
back (runs/eco-route.rst gives the causes and trials). The layout stage is
unchanged, and its placed database equals byte for byte the one that release
1.0's layout script writes from the same base. The route
(``eco/eco1/route.tcl``) reads that database directly, and the final stage
takes its wires as they are. ``make eco1`` at four threads::

   routed nets: 175 of the patch, 92 scan-enable
   detailed route: 0 violations
   nets of the base with other wires: 268, of them 105 neither the patch's nor scan-enable
   nets added: 104, removed: 62
   signal wire length: 232180.0 um before, 232444.3 um after

The route took 33 minutes at four threads and 12.4 GB, against 45 minutes at
six threads and 15.9 GB for eco-1c's route of the whole partition.
``signoff/vrc_bank_eco1.toml`` gains the goal ``eco_nets_rerouted`` of at most
329 nets, the patch's 175, the 62 of its removed gates and the 92 scan-enable
nets. Sign-off's ``--only frozen,goals`` gave::

   PASS  frozen       7 of 7 items passed
   FAIL  goals        fail eco_nets_rerouted: 434 (at most 267)

(the bound stood at 267 in that run, before the removed gates' nets were
counted into it). The 105 extra nets are the router's: all 55 clock nets with
a non-default rule, 4 other clock nets and 46 signal nets (runs/eco-route.rst).
The goal stays in ``signoff/pending`` until the route keeps them.

The full sign-off (``make eco1-signoff``, not recorded) passed every check but
two::

   OPEN  goals        2 of 3 items passed
           fail eco_nets_rerouted: 434 (at most 329)
   FAIL  record       23 of 24 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_nets_rerouted
   SIGNOFF FAIL vrc_bank_eco1 (not signed off): 28 passed; failed: record; open: goals

The record's one miss is the new figure. eco-1e was not recorded, since its
route is to change again, and the miss stands in ``signoff/pending``.

.. list-table:: eco-1e against the base and release 1.0's ECO 1
   :header-rows: 1

   * - figure
     - base, route-04 sign-off
     - eco-1c and eco-1d (release 1.0)
     - eco-1e
   * - nets routed again (sign-off)
     -
     - 19,855 (eco-1c; eco-1d routed every net the same way)
     - 434
   * - signal wire length
     - 232,180 um
     - not read
     - 232,444 um
   * - route time, peak memory
     - 46 min at 8 threads (the first route)
     - 45 min at 6 threads, 15.9 GB (eco-1c)
     - 33 min at 4 threads, 12.4 GB
   * - setup WNS func SS / TT / FF (ps)
     - +32.0 / +140.4 / +197.2
     - +34.2 / +146.3 / +197.8 (eco-1c)
     - +32.6 / +140.7 / +197.4
   * - hold func SS / TT / FF (ps)
     - +31.9 / +18.1 / +8.4
     - +31.9 / +18.3 / +8.6 (eco-1c)
     - +32.9 / +18.9 / +9.3
   * - static IR drop (VDD)
     - 0.68%
     - 0.68%
     - 0.68%
   * - power, workload activity
     - 42.09 mW
     - 42.10 mW
     - 42.11 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

The base's wire length is read by ``eco/wires.tcl`` from the rebuilt route-04
database along each path's centre line, the way that gives eco-1e the 232,444
um of sign-off's figure. With most paths on their old wires, setup and hold at
each corner come within 1 ps of the base's, where eco-1c's route of every net
moved setup at TT by 5.9 ps.

eco-1f: the clock nets kept
---------------------------

eco-1f keeps eco-1e's layout stage, whose placed database is unchanged, and
changes the route in two ways from runs/eco-route.rst (trials K and L). The
55 clock nets with a non-default rule lose it for the route, and afterwards
get it back, and the base's wire is written back wherever the router kept its
paths, points and vias. ``make eco1`` at four threads::

   routed nets: 175 of the patch, 92 scan-enable
   detailed route: 0 violations, 24.0 minutes on 4 threads
   nets of the base with other wires: 184, of them 21 neither the patch's nor scan-enable
   nets with a non-default rule that the router moved: 0
   nets added: 104, removed: 62
   signal wire length: 232180.0 um before, 232441.9 um after

All 55 clock nets came back equal to the base's wires. The 21 other nets are
the 20 signal nets that trial K moved and ``vw_data[0]``. Thirteen lie over or
within 0.2 um of the patch's new cells, and the route needed their tracks to
reach the new pins. Sign-off counts 350 nets routed again (184 changed, 104
new, 62 removed) against the goal's 329, so the goal stays open in
``signoff/pending`` with that figure. The trials that held every other wire
fixed (runs/eco-route.rst, R to T) did not give a clean route.

``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` passed every
check but the goal, which ``signoff/pending`` holds, and recorded its figures
in ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed         (0 violations, 38 of 187 windows)
   OPEN  goals        2 of 3 items passed
           fail eco_nets_rerouted: 349 (at most 329)
   SIGNOFF OPEN vrc_bank_eco1 (not signed off): 28 passed; open: goals

Sign-off counts one net fewer than the route report, 349. Against eco-1e,
setup and hold move by at most 0.6 ps at any corner:

.. list-table:: eco-1f against eco-1e and the base (sign-off, func mode)
   :header-rows: 1

   * - figure
     - base, route-04
     - eco-1e
     - eco-1f
   * - nets routed again
     -
     - 434
     - 349
   * - signal wire length
     - 232,180 um
     - 232,444 um
     - 232,442 um
   * - route time, peak memory
     - 46 min at 8 threads
     - 33 min at 4 threads, 12.4 GB
     - 24 min at 4 threads, 12.3 GB
   * - setup WNS SS / TT / FF (ps)
     - +32.0 / +140.4 / +197.2
     - +32.6 / +140.7 / +197.4
     - +32.7 / +140.8 / +197.4
   * - hold SS / TT / FF (ps)
     - +31.9 / +18.1 / +8.4
     - +32.9 / +18.9 / +9.3
     - +32.5 / +18.5 / +8.7
   * - static IR drop VDD / VSS
     - 0.68% / 0.63%
     - 0.68%
     - 0.68% / 0.63%
   * - power, workload activity
     - 42.09 mW
     - 42.11 mW
     - 42.11 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

TNS is zero at every corner in both modes. The SLVT share of the partition
(own check ``slvt``) is 0.0%, 5 of 32,620 cells.

eco-1g: the base's wires held
-----------------------------

eco-1g keeps the layout stage again and routes with trial U's method
(runs/eco-route.rst). Before the route, it lists the nets of the base whose M1
or M2 wires lie over a pin of the patch's cells: 61 nets, which the route may
move, since the new pins are reached through those tracks. Every other net
that has a wire, the scan-enable and clock nets included, is held for the
route as a special net with a copy of its wire as fixed special wiring, and
its own wire is written back afterwards. ``make eco1`` at four threads::

   routed nets: 175 of the patch; free: 61 nets of the base over its cells' pins
   detailed route: 0 violations, 9.9 minutes on 4 threads
   nets of the base with other wires: 97, of them 0 neither the patch's nor free
   free nets with other wires: 26
   nets added: 104, removed: 62
   signal wire length: 232180.0 um before, 232460.0 um after

The router's passes went 287, 111, 120, 16 and 0. Of the base's nets, only the
patch's 71 and 26 of the 61 free nets have other wires; the scan-enable nets
and all 55 clock nets with a non-default rule keep the base's wires entry for
entry. The goal's bound is now 298: the patch's 175 nets, the 62 nets of its
removed gates and the 61 free nets.

``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` failed on
corner spacing, on the 16 places where the router's own check of trial U had
found it::

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 1 ... u_data/eco1_net_0927 and u_refcount/_14854_ at 52.283 20.385 um
           fail rules/Corner_Spacing/M3: 14 ... net2302 and net3015 at 55.143 3.533 um, ...
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  goals        3 of 3 items passed        (eco_nets_rerouted 263 against 298)
   SIGNOFF FAIL vrc_bank_eco1 (not signed off): 27 passed; failed: routing, drc

Each marker pairs a wire of the patch or a free net with a held net's wire,
corner to corner. The router kept the spacing to the held copies on their
sides but not at their corners, whether because it does not apply corner
spacing to special wiring or because the copies, built from each path's width
and end extensions, end elsewhere than the real wires was not found. The
figures of this run were not kept in ``runs/signoff.csv``, and ECO 1's route
went back to eco-1f's method.

eco-1h: the scan-enable and clock nets held
-------------------------------------------

eco-1h keeps the layout stage and changes the route once more, after trials V
to X of runs/eco-route.rst. Only the 92 scan-enable nets and the 55 clock nets
with a non-default rule are held, as special nets with copies of their wires.
Every other net of the base keeps its wire as an ordinary neighbour that the
router may move. The router keeps no corner spacing to the held copies, so
after each pass ``eco/check.tcl`` runs the router's check in a session of its
own, on 40 um boxes over every wire that differs from the base's. Each held net
in a marker beside a changed net, and both nets of a marker between routed
nets, lose their wires and go back to the router in the next pass. ``make
eco1`` at four threads::

   eco1 route, pass 1
   check: 21 markers beside changed nets, 16 nets to route again
   eco1 route, pass 2
   check: 0 markers beside changed nets, 0 nets to route again
   routed nets: 175 of the patch; held: 136 scan-enable and clock nets
   detailed route: 0 violations, 17.9 minutes on 4 threads
   pass 2, routed again for the last check: 16 nets
   nets of the base with other wires: 139, of them 68 not the patch's
   nets added: 104, removed: 62
   signal wire length: 232180.0 um before, 232459.5 um after

The first check named 12 held scan-enable nets, each at a corner-spacing
marker against a routed net, and four routed nets of markers on the check's
own tile edges (``vw_valid_q`` and ``u_refcount/_14799_`` at x 51.858 um, for
example), which sign-off's check leaves out. The second pass routed those 16
again and the second check found nothing beside a changed net. The 68 nets of
the base that are not the patch's and came out with other wires are the 12
scan-enable nets, 6 clock nets without a rule (leaves of the tracker's and the
data array's gated clocks and of the register tree) and 50 signal nets. Every
clock net with a rule kept the base's wire.

``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` passed every
check but one, and that one only because ``signoff/pending`` still listed the
goal::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        3 of 4 items passed
           fail pending/eco_nets_rerouted: nothing fails under the pending row
           vrc_bank_eco1:goals:eco_nets_rerouted: remove the row
   SIGNOFF FAIL vrc_bank_eco1 (not signed off): 28 passed; failed: goals

Sign-off counts 305 nets routed again against the goal's 329. The pending row
was removed.

.. list-table:: eco-1h against eco-1f and the base (sign-off, func mode)
   :header-rows: 1

   * - figure
     - base, route-04
     - eco-1f
     - eco-1h
   * - nets routed again
     -
     - 349
     - 305
   * - signal wire length
     - 232,180 um
     - 232,442 um
     - 232,460 um
   * - route time, peak memory
     - 46 min at 8 threads
     - 24 min at 4 threads, 12.3 GB
     - 16 and 14 min of routing in two passes, 12.3 GB; 46 min with the
       sessions' reading and the two checks
   * - setup WNS SS / TT / FF (ps)
     - +32.0 / +140.4 / +197.2
     - +32.7 / +140.8 / +197.4
     - +32.3 / +141.0 / +196.8
   * - hold SS / TT / FF (ps)
     - +31.9 / +18.1 / +8.4
     - +32.5 / +18.5 / +8.7
     - +32.1 / +18.2 / +8.5
   * - static IR drop VDD / VSS
     - 0.68% / 0.63%
     - 0.68% / 0.63%
     - 0.68% / 0.63%
   * - power, workload activity
     - 42.09 mW
     - 42.11 mW
     - 42.11 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

With the row gone, ``make eco1-signoff ECO1_SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4`` compared the run with that record and passed::

   SIGNOFF PASS vrc_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

In shift mode setup is +5.28 ns at SS and hold as in func mode. TNS is zero at
every corner in both modes.

``make eco1-paths`` (``eco/paths.tcl``) lists the worst setup paths at SS in
eco-1h's final database whose nets, launch clock included, all keep the base's
wires, drops those with a cell of another master, and times the first 20
through the same pins on the base's final database. Both sides are the flow's
own timing on each database's extraction, which is why the worst reads
+23.3 ps where sign-off gives +32.3 ps. No slack moved by more than 0.9 ps::

   startpoint                 endpoint                     eco      base  change
   u_sweep/lk_sweep_reg/QN    lk_sweep                    23.3      22.8     0.5
   lk_set[5]                  count_set_q[0]_reg/D        57.1      57.1     0.0
   lk_set[5]                  count_set_q[2]_reg/D        57.4      57.4     0.0
   ...
   lk_set[5]                  count_quarter_q[0]_reg/D    64.4      64.6    -0.2
   ...
   vw_data[205]               vw_data_q[205]_reg/D        77.4      76.8     0.6
   vw_data[192]               vw_data_q[192]_reg/D        80.0      79.1     0.9

Seventeen of the 20 run from the ``lk_set`` ports into the reference counts'
set registers. Every one of them keeps the base's wires, so a change comes from
its surroundings, the neighbouring wires or the six clock leaves that moved;
the two were not told apart.

The base top with eco-1h's partition
(``make eco1-top ECO1_TOP_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``) passed its
sign-off, which was recorded::

   SIGNOFF PASS batna_vrc-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +5.3 ps at SS and hold +5.2 ps at FF, as with eco-1d's partition,
and 229.8 mW. The own checks on that revision: flat-timing passes with setup
+3.2 ps at SS, hold +8.3 ps at SS and +6.0 ps at FF, insertion up to 520.6 ps
and skew 69.2 ps across the levels and 43.6 ps within each partition; ir-sum
passes at 2.07% (VDD) and 1.87% (VSS) of 3%; slvt gives 0.0% in the partition
(5 of 32,620 cells) and 0.2% at the top. scan-shift shifts 64 bits through each of the 16 chains at SS and FF. The top with eco-1h's
partition has not been run with ``--release``.

eco-1i: on route-10's partition
-------------------------------

The same patch on route-10's partition, whose layout stage reads the SDC again
on the base's SPEF (commit 2c67f88), and whose route is ``eco/route.tcl``, the
shared form of eco-1h's route script, run by the macro that both ECOs use. The
macro now fails the stage when the third pass's check still names a net. The
layout stage gave the same cell counts as eco-1h (105 added, 63 removed, 1
resized, none moved), and the three ``read_age`` registers join
``clknet_leaf_124_clk_regs`` and scan chain 1 after ``u_data/queue_count[2]_reg``
as before. ``make eco1`` at four threads::

   eco1 route, pass 1
   check: 16 markers beside changed nets, 16 nets to route again
   eco1 route, pass 2
   check: 1 markers beside changed nets, 2 nets to route again
   eco1 route, pass 3
   check: 1 markers beside changed nets, 1 nets to route again
   eco1 route: markers left after pass 3
   make: *** [mk/eco.mk:140: build/eco1/layout/eco1_routed.odb] Error 1

The stage failed. Two things kept it from converging:

- The check's marker moves rather than goes. The second pass left one
  corner-spacing marker on M3 between two nets that it routed again
  (``net3024`` and ``net3031``, at 45.702 158.045 um), and the third, after
  routing those two again, one between ``net3075``, a held net that the first
  check had named, and ``net4599`` (at 80.658 26.542 um). eco-1h's second pass
  had left none.
- Every pass ended with one violation in the router's own report, the same
  one each time::

     violation type: Metal Spacing
       srcs: obstruction: ... net:rr_data[255]
       bbox = (101.6990, 0.3360) - (101.7540, 0.3600) on Layer M4

  ``rr_data[255]`` is a base net that the router moved (it is among the
  pass's "other" nets). Its pin is on M5 at x 101.664 to 101.688 um, and its new
  M4 piece ends at 101.754 um, against the strip that the route blocks east of
  the abstract's obstruction (101.736 um plus one M2 spacing). The strips come
  from the smallest and largest x of every ``OBS`` rectangle in the abstract,
  implant layers included, which in route-10's abstract are 0.540 and
  101.736 um, 0.540 um inside the east edge. The route script's note on
  route-04's abstract gives 0.229 um there. The two abstracts were not compared,
  and whether the top's M4 obstruction of the partition covers that piece was
  not checked.

Neither cause was mended in this run. ECO 1's layout on route-10 is therefore
not routed, and its sign-off was not run.

eco-1j: the route's two mends
-----------------------------

Two changes to ``eco/route.tcl`` (commit 1d2dbee) answer eco-1i's two causes:

- A net that an earlier pass's check named, and that the router has therefore
  routed again, is no longer held in a later pass. In eco-1i the third pass
  held ``net3075`` once more, although the first pass had given it a new wire,
  and the marker moved to it.
- Each footprint strip now stands one wide-metal spacing of its layer clear of
  the abstract's obstruction (0.018 um on M1 to M3, 0.072 um on M4 to M6),
  where eco-1i used one M2 spacing on every layer. The router keeps that
  spacing to a blockage, so the pin via of ``rr_data[255]``, 0.037 um inside
  the east edge, no longer meets the strip on M4.

The layout stage is eco-1i's (105 added, 63 removed, 1 resized, none moved).
``make eco1`` at four threads, from an empty build folder in which route-10's
partition had been built again (its final report equal to route-10's to the
tenth of a picosecond)::

   eco1 route, pass 1
   check: 16 markers beside changed nets, 16 nets to route again
   eco1 route, pass 2
   check: 1 markers beside changed nets, 2 nets to route again
   eco1 route, pass 3
   check: 0 markers beside changed nets, 0 nets to route again

.. list-table:: the three passes
   :header-rows: 1

   * - pass
     - held nets
     - router violations
     - routing time at 4 threads
     - nets named by the check
   * - 1
     - 147
     - 0
     - 24.1 min
     - 16 (5 routed, 11 held)
   * - 2
     - 134
     - 0
     - 21.2 min
     - 2 (``net3024`` and ``net3031``, one M3 corner marker)
   * - 3
     - 133
     - 0
     - 19.2 min
     - 0

The second pass's marker stands where eco-1i's second pass left its own. The
third pass routed both nets again, and nothing was left beside a changed net. Every pass ended with no violation in the router's
own report, where eco-1i's each kept the one at ``rr_data[255]``::

   routed nets: 175 of the patch; held: 133 scan-enable and clock nets
   detailed route: 0 violations, 19.2 minutes on 4 threads
   pass 3, routed again for the last check: 2 nets
   nets of the base with other wires: 134, of them 63 not the patch's
   nets added: 104, removed: 62
   signal wire length: 230472.8 um before, 230731.1 um after

``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` passed and
wrote its figures to runs/signoff.csv::

   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS vrc_bank_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 299 nets routed again against the goal's 329 (eco-1h 305).

.. list-table:: eco-1j against route-10's partition (sign-off)
   :header-rows: 1

   * - figure
     - base, route-10
     - eco-1j
   * - nets routed again
     -
     - 299
   * - setup WNS at SS, func
     - +40.9 ps
     - +44.8 ps
   * - hold WNS at FF, func
     - +8.8 ps
     - +8.4 ps
   * - cell area
     - 4,371.0 um2
     - 4,376.0 um2
   * - signal wire length
     - 230,473 um
     - 230,731 um
   * - power, workload at TT
     - 42.09 mW
     - 42.10 mW
   * - hold WNS at SS / TT, func
     - +31.9 / not read
     - +31.4 / +18.0 ps
   * - setup WNS at SS, shift
     - not read
     - +5.30 ns
   * - static IR drop VDD / VSS
     - 0.68% / 0.63%
     - 0.68% / 0.63%

A run with ``--release`` after the recorded one
compared its figures with the record and passed::

   SIGNOFF PASS vrc_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco1-paths`` times the 20 worst setup paths at SS whose nets all keep
the base's wires on both databases (the flow's own extraction). No slack moved
by more than 1.0 ps::

   startpoint                 endpoint                     eco      base  change
   u_sweep/lk_sweep_reg/QN    lk_sweep                    47.4      46.4     1.0
   lk_set[4]                  count_set_q[0]_reg/D        48.0      47.8     0.2
   ...
   lk_set[5]                  count_quarter_q[0]_reg/D    65.5      65.8    -0.3
   ...
   lk_tag_q[20]_reg/QN        u_lookup/compare_tracker_way[0]_reg/D   83.8  83.7  0.1

The base top of route-10 with eco-1j's partition (``make eco1-top``'s
database and GDS, then its sign-off with ``--record``) was signed off again
once the base top's final swaps changed for the input paths
(runs/route-10.rst)::

   SIGNOFF PASS batna_vrc-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +6.7 ps at SS, hold +5.6 ps at FF and shift setup +1.99 ns, the
base top's figures. Its own checks pass: flat-timing (setup +4.5 ps at SS,
hold +7.0 ps at FF, insertion 538.1 ps, skew 69.1 ps across levels),
scan-shift, ir-sum and slvt. On the top before those swaps it had passed
sign-off too, and flat-timing had missed setup at SS by 6.1 ps on the
``pt_key`` paths into ``u_ingress/entry_leader``.

Open and not run
----------------

Mutant 107 is caught only by the partition's own bench, which counts in the
mutants check but not at a release. The bars hold there without it (85% of the
control mutants by the top's bench alone). A check from the top's ports was
not written.

In the sign-off of the top with eco-1d's partition, which lists the partition's
bench as well, mutants 14 and 107 of that draw survive (96.7% of all mutants and
95% of the control mutants, above the bars). The top's draw numbers its mutants
on its own, so this 107 is not the partition's above. Both hold ``buffer_head``
of bank 2's write buffer: 14 stuck at 1, 107 at 0. Neither can change an output
under the interface's rules, because the buffer never holds two writes. A write
waits in it only when a read takes the array in its bank's turn, and it goes to
the array in the next cycle, which is never a turn of that bank. A second write
can arrive in that cycle, but it is then the only one left, since the two write
credits and the four-cycle round trip keep a third write out for four cycles.
With a single entry in use, a head held at 0 or at 1 picks the right entry.

A copy of the RTL that prints each cycle in which both entries are valid was run
under every run of the top's bench (12 runs, with the read-age run below driving
every bank) and under both seeds of the partition's bench, and printed nothing.
The same 12 runs passed with each of the two mutants written into bank 2 alone.
No bench can catch them, so they stay as survivors. The second entry is kept,
since the specification asks for a two-entry buffer.

The bench patch's read-age run now takes its three rounds in every bank in
turn, the rounds of banks 2 and 3 starting on the other cycle parity, since
those banks read on odd cycles. On ECO 1's RTL every bank's longest fetch is 32
cycles with 7 fetches ahead and the least margin 0, the figures that bank 1
alone gave, and all 12 runs of the bench pass, the workload at 2.687 points a
cycle. Under the base RTL the run fails on the read-latency bound in each bank
(32 late fetches, against 6 in bank 1 alone; the first took 39 cycles with none
ahead, bound 13).

The route needs about 16 GB, more than the machine's share for one job. The
layout's scan chains hold 946, 949, 946 and 945 flops, as in eco-1b.

The top with eco-1d's partition passed its sign-off and the own checks
flat-timing, scan-shift and ir-sum (runs/route-09.rst). Not run on the ECO's
database: the DRC deck on the partition's other 149 windows, the four-state
simulation and the SLVT count.
``make eco1-bench-fault`` ran on the bench with the port check, where every
case was caught, and again with the partition's bench (above).
