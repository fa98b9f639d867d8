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
Repair of slew and hold, with the base's worst setup slack as the floor, found
nothing to do on the patch's nets. The layout's cell report
(``reports/eco1_cells.rpt``)::

   added: 89
   removed: 63
   resized: 0
   moved: 0
   fill and decap cells: 85 removed, 189 added
   nets routed again: 158

The 89 added cells are the 86 copied gates and the three ``read_age``
registers. The 63 removed cells are gates of ``vrc_bank_data`` that the patch
left without loads. No cell of the base moved or changed size, and no clock
buffer was added.

Detailed routing of the whole partition after the patch grew to 12 GB of
memory within a fifth of its first pass and stopped on pins of nets that the
ECO had not touched (DRT-1231). ``eco/eco1/route.tcl`` therefore routes only
the changed nets, from the DEF and the incremental global route. Every other
net keeps its wires, copied as special wires that the router keeps clear of,
and a held net in a violation is released and routed in the next run.

Short at a new register
-----------------------

The first sign-off of the routed ECO failed LVS on one short, and an LVS run
on the route of the current scripts (before the fix below) still had it::

   fail shorts: 1 shorts: u_data/eco1_net_0864 to u_refcount/_14697_

``eco1_net_0864`` drives the D pin of ``u_data/read_age[0]_reg``. SDFHx1's D
pin has an M2 shape inside the cell (0.284 to 0.436 um by 0.108 to 0.126 um),
and the register was placed, flipped, where that shape lies on the M2 track at
y = 11.763 um. The base's wire of ``u_refcount/_14697_`` runs along that track
from 44.17 to 52.07 um, straight over the pin. The route held that wire as a
fixed special wire, and the router does not report a conflict between two
fixed shapes, so it finished with 0 violations and routed the net to the pin
from M3. The copy of the wire was right. What the route missed is that a new
cell can bring its own metal under a held wire.

The route now looks, before routing, for held wires that overlap or come
within the layer's minimum spacing of the pins and obstructions of the
standard cells on the routed nets, and routes those nets again instead of
holding them. It found two, ``u_refcount/_14697_`` and ``u_refcount/_17490_``.
A held net's wire, not only its pins, now also decides whether it is copied
near the routed nets, since a wire can leave its pins' box.

Corner spacing at new pins
--------------------------

With the short gone, sign-off of the route that followed (eco-1a below: two
route runs, 162 nets, 0 router violations) failed only routing, DRC and the
record::

   fail rules/Corner_Spacing/M2: 8 ...
   fail rules/Corner_Spacing/M3: 21 ...
   fail rules/Corner_Spacing/M4: 1 ...
   fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Every one of the 30 pairs is a routed net against a held one, mostly the via
enclosures at a new or changed pin beside a held via (for example
``u_data/eco1_net_1702`` and ``u_refcount/_14849_``, M3 corners 18 nm apart
across and 8 nm along). The router's own check (``check_drc``) finds all of
them once the wires are ordinary nets again: 31 violations at routed nets, 26
held nets in them. It finds them with the held nets special too, so the shapes
reach the router, but its route keeps no corner spacing to them.

``eco/eco1/route_check.tcl`` now runs that check after each route run, on 10
um tiles around the routed wires, and releases the held nets in its
violations for the next run, as the route does with its own. Make stops
looping once a run leaves no held net in either. The check takes four minutes
and 2 GB, where the same check over the whole data area in one box took 20 GB.

The check did not settle the misses. A third run (eco-1b) routed the 26 held
nets with the two of the second run's own violations, 188 nets in all, and
ended again with 0 router violations. The check then found 26 new misses, now
between the released nets and their held neighbours, so the router misses
corner spacing against any held wire, not only at new pins. Make runs the
route three times and then stops with "the router's check found violations",
so the flow no longer hands such a route to sign-off.

The released nets first got one guide box over all their pins. With nets such
as ``u_refcount/_14665_`` (28.6 by 69.3 um) among them, the third run stopped
twice with "out of memory" at the 9.5 GB limit, with one thread and with two.
Their guide is now a corridor a micron wide around their old wire, and the run
peaked at 7.5 GB with two threads and took 12 minutes.

Sign-off
--------

Both sign-off runs were ``make eco1-signoff THREADS=4 SIGNOFF_JOBS=4``, which
runs ``signoff run signoff/vrc_bank_eco1.toml -j 4 --out
build/eco1/signoff/vrc_bank_eco1``. Make was given ``-o`` for the base's files
and for ``patch.txt``, which was made again with the current ``patch.tcl`` and
compared equal to the one that the layout used. The layout stage was not run
again. eco-1b's verdict::

   FAIL  slack     fail setup/func/SS: -0.001285 ns (at least 0),
                   u_data/buffer_valid[0]_reg/QN to u_tracker/entry_data_written[1]_reg/D;
                   1 of 7999 endpoints miss, by 0.001285 ns in all
   FAIL  routing   fail rules/Corner_Spacing/M2: 7, rules/Corner_Spacing/M3: 19
   FAIL  drc       fail rule/M2.S.6: 3, rule/M3.S.6: 4 (38 of 187 windows)
   ERROR record    runs/signoff.csv has no row for vrc_bank_eco1
   SIGNOFF FAIL vrc_bank_eco1 (not signed off): 26 passed; failed: routing, drc, slack, record

frozen passed with 0 changes outside the 66 names of ``except``, and none of
those names was unused. The goals gave ``eco_cells`` 89 against 250 and
``eco_cells_resized`` 0. equiv, rtl, lvs, bench, gatesim, mutants, coverage,
crossings, electrical, clocks, power and ir passed in both runs.

The setup miss is on the write buffer's valid flag. ``buffer_valid[0]`` reaches
the tracker through the base's AND2 ``_1982_`` and its buffers, and the patch
reuses those nets for the new select, so their load grew. The path had 43.3 ps
in the base, 3.6 ps in eco-1a and -1.3 ps in eco-1b, whose released nets were
routed again near it. The layout stage repairs only slew and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - base, route-04 sign-off
     - eco-1a, two route runs
     - eco-1b, three route runs
   * - setup WNS func SS / TT / FF (ps)
     - 32.0 / 140.4 / 197.2
     - 3.6 / 140.9 / 197.1
     - -1.3 / 140.9 / 196.3
   * - setup TNS func SS (ps)
     - 0
     - 0
     - -1.3 (1 endpoint)
   * - hold func SS / TT / FF (ps)
     - 31.9 / 18.1 / 8.4
     - 31.4 / 17.7 / 8.2
     - 31.0 / 17.5 / 8.1
   * - setup WNS shift SS / TT / FF (ns)
     - 5.295 / 5.652 / 5.861
     - 5.295 / 5.652 / 5.861
     - 5.295 / 5.652 / 5.860
   * - hold shift SS / TT / FF (ps)
     - 31.9 / 18.1 / 8.4
     - 31.4 / 17.7 / 8.2
     - 31.0 / 17.5 / 8.1
   * - static IR drop VDD / VSS
     - 0.68% / 0.63%
     - 0.68% / 0.63%
     - 0.68% / 0.63%
   * - power, workload activity
     - 42.09 mW
     - 42.10 mW
     - 42.10 mW
   * - routing rules (corner spacing)
     - 0
     - 30
     - 26
   * - DRC, 38 of 187 windows
     - 0
     - 5 (M3.S.6)
     - 7 (M2.S.6, M3.S.6)
   * - scan chains 0 to 3 (flops)
     - 946, 946, 946, 945
     - 946, 949, 946, 945
     - 946, 949, 946, 945
   * - cells added, removed, resized, moved
     -
     - 89, 63, 0, 0
     - 89, 63, 0, 0
   * - nets routed again (sign-off)
     -
     - 224
     - 249
   * - placed cells, utilization
     - 32,578, 46.36%
     - 32,604, 46.38%
     - 32,604, 46.38%

The base's shift-mode setup is taken from ``scan_en``, which the ECO does not
touch. Figures of paths that touch an SRAM are estimates, since the macros'
timing views are typical only, and the power and drop rest on the
specification's macro power.

The bench of the patched copy (``make eco1-bench``) passed every run, with the
workload at 2.687 points per cycle and the read-age run's longest fetch 32
cycles, 0 cycles inside the bound. The same bench on the base RTL (``make
eco1-base-read-age``) misses the bound, as it must::

   longest fetch 48 cycles with 7 fetches ahead, least margin to the bound -26 cycles
   BENCH FAIL cycle 676: 6 fetches took longer than the bound
   read_age misses the read-latency bound on the base RTL, as expected

Open and not run
----------------

ECO 1 is not signed off. The corner-spacing misses against held wires are the
main open item; they need a route in which the router sees a held wire as an
ordinary neighbour, or a placement of the ECO's wires that the check accepts.
The setup miss needs the patch's load taken off the base's nets on that path.
The record needs a row for ``vrc_bank_eco1`` in ``runs/signoff.csv``, written
by ``--record`` once the run passes.

Not run: a whole ``make eco1`` from its first route run with the check in the
loop (eco-1b's third run was started by hand, on the second run's release list
and check), the DRC deck on the other 149 windows, the project's own checks on
the ECO's database (scan shift through the lengthened chain 1, four-state
simulation, flat timing with the top, SLVT share), the top with the ECO
partition's views, and ``make eco1-bench-fault``.
