eco-route: the router on a routed database read back
====================================================

Release 1.0's ECOs route every signal net of the changed level again, for two
reasons that the scripts gave without a record. The flow's repair stage said
that old wires read back from the database gave the router over a million
violations in its first pass, even with only the changed nets left to route.
ECO 1's route said that a database read back from an .odb crashed the router
while it wrote its pins' access points. We reproduced both on the partition of
route-04, rebuilt from the release's sources, which this work leaves as they
are, and found two separate causes, and a third on the clock nets. Every trial
below ran the router at four threads.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - database and change
     - router's result
   * - A
     - the partition's first route (``5_route.odb``), read back, no change
     - 89 violations after the first pass; stopped by hand in the second
   * - B
     - the repair stage on ``5_route.odb`` with every old wire kept: 171
       nets without wires (those that repair changed), every other net
       with its wire
     - 1,241,978 violations after the first pass, then ``checkConnectivity
       break`` on 65 nets, and the run stopped
   * - C
     - as B, stopped before the route: which nets kept a stale wire
     - none; every net whose pins changed or moved had lost its wire
   * - D
     - ``5_route.odb``, extraction only, then the router's own check
       (``drt::check_drc``)
     - 73,468 markers, against 481 on the same database without the
       extraction
   * - E
     - the signed-off partition (``6_final.odb``), read back, no change
     - ``[ERROR DRT-1231] Pin u_refcount/count\[1360\]_reg/SE does not have
       access point``, 10% into the first pass
   * - F
     - as E, with one buffer added on ``u_lookup/_0007_``
     - the same error, on the same pin and on
       ``u_tracker/pending_index\[1\]_reg/SE``, far from the buffer
   * - G
     - as E, with ``-no_pin_access``, and again with ``-min_access_points 3``
     - the same error
   * - H
     - as E, with every old wire detached while ``pin_access`` ran, then
       attached again, and the route with ``-no_pin_access``
     - the same error
   * - I
     - ECO 1's placed database, with the wires of the 34 nets that end an M2
       segment inside an SE pin with no extension at either end also removed
     - 1,218 violations after the first pass, 227 after the second, then
       DRT-1231 in the third on ``u_tracker/entry_tag\[275\]_reg/SE``, whose
       net is not among the 34
   * - J
     - ECO 1's placed database, with the wires of all 92 nets that reach a
       scan flop's SE pin also removed (eco-1e)
     - 2,165 violations after the first pass, 301 after the second, 0 after
       the seventh; 33 minutes, 12.4 GB at the peak
   * - K
     - as J, with the non-default rule taken off the 55 clock nets that have
       one for the route and put back after it (no footprint strips)
     - 2,079 violations after the first pass, 0 after the sixth; 27 minutes,
       12.3 GB; 75 nets beyond the patch's and scan-enable nets with other
       wires, the same 55 clock nets among them
   * - L
     - trial K's routed database, each of the 55 clock nets written back as
       the base had it where its paths, points and vias are the base's
     - all 55 written back, each equal entry for entry to the base's wire;
       the router's check of the result was stopped for memory and not read
   * - M
     - as K, with the wire type of every net that keeps its wire (32,841) set
       to FIXED for the route
     - 2,080 violations after the first pass, 0 after the sixth; 27 minutes;
       the same 20 signal nets as in K moved, and ``vw_data[0]``
   * - N
     - ECO 1's placed database, scan-enable wires removed, every net that
       keeps its wire made special for the route
     - ``[ERROR DRT-0218] Guide is not connected to design`` on the special
       nets, before the first pass
   * - O
     - as N, with the special nets' guides cleared
     - 997 violations after the first pass, 0 after the fifth, 12 minutes;
       then a crash in ``io::Writer::updateDbAccessPoints``
       (``odb::dbITerm::setAccessPoint``) as it wrote the result
   * - P
     - as O, with ``pin_access`` run on every pin before the nets were made
       special, and the route with ``-no_pin_access``
     - 2,445 violations after the first pass, then 285, 181, 108, 99 and 99;
       stopped by hand
   * - Q
     - as O, with the stored access points of the special nets' pins cleared
     - 997 after the first pass, 0 after the fifth, 12.6 minutes, no crash;
       the router wrote no wire back for any special net
   * - R
     - as Q, with each special net's wire kept and written back after the
       route, and the scan-enable nets held like every other net
     - 27 violations after the first pass, 0 after the second, 4.8 minutes,
       and only the patch's nets changed; but the router's check of the
       result found 1,697 markers against the base's 423, among them 547
       shorts on M3 and 312 on M2 between the patch's wires and the base's
   * - S
     - as R, with each held net's wire also copied into special wiring
       (``dbSWire``) for the route and taken off after it
     - 221 violations after the first pass, then 40, 35, 5, 5, 3, and
       between 3 and 12 until the 64th pass, 76.8 minutes
   * - T
     - as S, stopped after 16 passes; the held nets named in the 3 markers
       left lose their wires and the route runs again
     - the 3 markers were M2 shorts between a held net and a patch net next
       to a new cell's pin; the second route kept 3 markers and grew to
       38 GB, and the memory of the machine ran out (stopped)
   * - U
     - as S, with the 61 nets of the base whose M1 or M2 wires lie over a
       pin of the patch's cells left free to move
     - 287 violations after the first pass, then 111, 120, 16 and 0; 11.7
       minutes; 26 of the 61 free nets moved and no other net of the base;
       the router's check found 438 markers against the base's 423, the 16
       new ones all corner spacing (15 on M3), no short
   * - V
     - ECO 1's placed database; only the 92 scan-enable nets and the 55
       clock nets with a non-default rule held as in S, every other net of
       the base an ordinary neighbour with its wire
     - 513 violations after the first pass, then 154, 138, 3 and 0; 18.6
       minutes; 126 nets with other wires (55 beside the patch's), 104
       added, 62 removed: 292 against the bound of 329; the router's check
       in a session of its own found 13 new corner-spacing markers, 12 of
       them between a held scan-enable net and a routed one
   * - W
     - as V, with each held via copied as the rectangles of its layers
       rather than as a via
     - 919 violations after the first pass, 0 after the eighth; 22.1
       minutes; 213 nets of the base moved, and 52 new corner-spacing
       markers, again beside held nets
   * - X
     - as V, then the router's check in the same session, and the nets that
       it named routed again
     - the check found none of V's 12 markers against held nets; the same
       database checked in a fresh session found all 12

The extraction drops the router's patches
-----------------------------------------

Trials B to D show the first cause. The repair stage extracts the routed
database before it repairs, in the same session that then routes.
``extract_parasitics`` orders every net's wire into connected paths first, and
the ordered wires lose the small rectangles that the router adds where a
wire or a via's landing is too short for the minimum area. The DEF of
``5_route.odb`` has 55,805 of them; written after the extraction, it has none.
One net as an example, before::

   - net3608 ( hold6052 A ) ( hold3612 Y ) + USE SIGNAL
     + ROUTED M2 ( 1413 585 ) ( 1485 * )
     NEW M4 ( 1485 1692 ) ( 1500 * )
     ...
     NEW M4 ( 1485 1692 ) RECT ( -49 -12 0 12 )  ;

and after::

   - net3608 ( hold6052 A ) ( hold3612 Y ) + USE SIGNAL
     + ROUTED M1 ( 1413 585 ) VIA12 ( 1485 * ) VIA23 ( * 1692 ) VIA34 ( 1500 * )
     VIA45 ( * 2844 ) VIA45 ( 1593 * ) VIA34 ( * 3393 ) VIA23 ( 5589 * )
     VIA12 ;

The router's check then finds 73,468 faults on wires that it had left clean:
minimum area on M2 (6,769), rectangle-only on M3 (5,847), end-of-line keep-out
on M2 (5,281), shorts on M3 (4,837) and M4 (3,660), and others, on 13,452
nets. These are the wires that trial B's first pass met with its 1.24 million
violations. The old wires were never the problem as such: the same database read back without the
extraction (trial A) had 89 violations after the first pass.

The base's final stage writes its database before it extracts, so the
released ``6_final.odb`` keeps its patches (55,632 in its DEF). ECO 1's and
ECO 2's layout stages read the base's SPEF and never extract before their
routes. The fix for an ECO is to keep extraction out of any session that
routes afterwards.

The router cannot read back a planar access to an M2 pin
--------------------------------------------------------

Trials E to I show the second cause. With no change at all, the router stops on
the SE pin of two scan flops. SE is the one signal pin of the kit's scan flop
(SDFHx1) with an M2 shape, and the repair stage's route reached these pins
along M2, ending a segment inside the pin, for example::

   - net3039 ( load_slew3042 A ) ... ( u_refcount/count\[1360\]_reg SE ) ...
     NEW M2 ( 47853 64305 0 ) ( 47880 * 0 )
     NEW M2 ( 47880 64305 ) ( 48069 * )

In ``5_route.odb`` the same pin was reached by a via from M3, and trial A ran
its first pass without the error. The error does not come from pin access:
the pin has its preferred access point in the database, and neither reusing
the stored access points, asking for more of them, nor computing them with
every old wire set aside (trials G and H) changed it. It comes from the wire
that already reaches the pin. All 93 scan-enable nets of the partition end M2
segments inside SE pins in this way, and only some of those pins fail, so we
found no narrower rule than the nets themselves: the rule of trial I missed
the third failing pin. This is the message that ECO 1's earlier route met on
untouched nets (eco-1, DRT-1231); the crash on writing access points that its
comment named was not seen again.

The smallest failing case is trial E: read the released ``6_final.odb`` of the
partition, set the routing layers and run ``detailed_route``.

The incremental route
---------------------

ECO 1's route (``eco/eco1/route.tcl``) now reads the placed database, keeps the
wire of every net but those the patch and its repair changed, which the layout
stage has already taken off, and the scan-enable nets, whose wires it takes
off, and runs the router on that. Trial J is that route, run by ``make eco1``
as eco-1e (runs/eco-1.rst). Its report::

   routed nets: 175 of the patch, 92 scan-enable
   detailed route: 0 violations
   nets of the base with other wires: 268, of them 105 neither the patch's nor scan-enable
   nets added: 104, removed: 62
   signal wire length: 232180.0 um before, 232444.3 um after

Sign-off counts 434 nets routed again (``nets_rerouted``: the 268 changed, the
104 new and the 62 removed), against 19,855 for eco-1c, whose route laid every
wire anew. The bound that the patch gives is 329: its 175 nets, the 62 nets of
the gates that it removed, and the 92 scan-enable nets. The router went beyond
it by 105 nets of its own choosing:

- all 55 clock nets with a non-default rule (the tree's double spacing), and
  4 other clock nets;
- 19 signal nets whose wires lie within 2 um of the patch's, moved to make
  room;
- 27 signal nets 18 to 66 um from any of the patch's wires, which lie in the
  paths of the scan-enable nets routed again.

Every net with a non-default rule came out with other wires. One of them in the
base's DEF and in eco-1e's, equal but for the pieces at the pins::

   - delaynet_10_clk ( delaybuf_11_clk A ) ( delaybuf_10_clk Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
     ...
     NEW M2 TAPER ( 40419 115173 ) ( 40437 * )
     NEW M1 TAPER ( 42849 113319 ) VIA12

   - delaynet_10_clk ( delaybuf_11_clk A ) ( delaybuf_10_clk Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
     ...
     NEW M2 ( 40419 115173 ) ( 40437 * )
     NEW M1 ( 42849 113319 ) VIA12

The first route leaves the pieces at the pins outside the rule (TAPER, in the
database a path without the rule). Read back, every piece of the net carries
the rule, and the router writes the net anew. In eco-1e, 42 of the 55 nets came
out with their paths, points or vias in another order or place; we did not
tell the two apart. With the rule taken off for the route (trial K), all 55
kept the base's paths, points and vias exactly and lost only the rule on their
pieces. So the next route takes the rule off, and afterwards writes each of
these nets back as the base had it where its points are unchanged. Trial L did
that on trial K's result with the wire encoder of release 1.0's ECO 1 final
stage, and every one of the 55 came out equal to the base's wire. That leaves
the 20 signal nets of trial K that the router moved to make room, against 46
in eco-1e.

Holding the base's wires
------------------------

Trial K still moved 20 signal nets of the base, 13 of them with wires over or
within 0.2 um of the patch's new cells and the other 7 from 1.2 to 24 um away.
The router rips up every net in a region where it has a marker, so any net near
a new wire can move. The net's wire type does not stop it (trial M moved the
same nets).

A special net is never routed, and the router computes no access points for
its pins. Trials N to Q found what that takes: the nets lose their guides (N),
and the access points that the first route left on their pins are cleared, or
the router crashes while it writes its own back (O), the crash that ECO 1's
earlier comment named. The router then also drops every special net's wire as
it writes its result (Q), so the trials kept each held net's wire as paths,
points, vias and patches and wrote it back with the wire encoder after the
route. On a small routed block, every wire written back equalled the original
entry for entry.

Trial R looked right, 4.8 minutes and only the patch's nets changed, but its
route had not seen the base's wires at all: the router reads a special net's
shapes from its special wiring only. Its own check of the result found 1,697
markers, most of them shorts between the patch's wires and the base's, against
423 on the base. Trial S therefore copies each held wire into special wiring
for the route. The route then works against the base's real shapes, but it
could not clear its last markers. They are M2 shorts between a held net and a
patch net beside a new cell's pin, where the base's wire leaves no room for the
new pin's access (all three nets lie over the pins of new cells on M2, as 61
nets of the base do). Routing those nets again as well (trial T) kept three
markers and ran the machine out of memory.

Trial U leaves those nets free: the 61 nets of the base whose M1 or M2 wires
lie over a pin of one of the patch's cells, a set that the patch's placement
gives before any route. Every other net is held as in trial S. The route was
clean after five passes, moved 26 of the 61 and no other net, and the router's
own check of the result found no short. Held as special nets, the scan-enable
nets no longer trip DRT-1231, since the router looks for no access to their
pins, and the clock nets keep their wires and rules without being set aside.
ECO 1's route ran this way as eco-1g (commit 0c5f63a, runs/eco-1.rst), and
sign-off failed it on the 16 corner-spacing markers of the router's own check
(M3.S.6 in the deck): the route keeps its distance to the held copies' sides
but not to their corners. So ECO 1 and ECO 2 routed with trial K's method
(eco-1f, eco-2c) until the corners were held too.

Holding the scan-enable and clock nets alone
--------------------------------------------

Only two kinds of net need holding: the scan-enable nets, which trip DRT-1231
when read back, and the clock nets with a non-default rule, which the router
writes anew. Trial V holds those 147 and leaves every other net of the base an
ordinary neighbour. The route was clean, and 292 nets came out routed again
against the patch's bound of 329, but a check of the result found 12 new
corner-spacing markers between a held scan-enable net and a routed one, for
example::

   Corner Spacing/M3: net:u_data/u_high.read_data\[102\] net:net3069 at 78.678 40.199 um

Here the held net's corner is the M3 landing of a VIA23, 5 nm beyond the end
of its wire, and the routed net's is the landing of a VIA34 on the next track.
Trial W copied each held via as the rectangles of its layers, in case the
router skipped a special via's landings. It did not help: 52 markers, and the
router moved 213 nets of the base. The router keeps no corner spacing to
special wiring, as eco-1a and eco-1b found (runs/eco-1.rst).

A held net that a marker names can be routed again, as an ordinary net, in a
second pass. Trial X tried that with the router's own check in the session
that had routed, and the check found none of the 12 markers: in that session
it still sees the held nets as the route saw them. The same database read into
a fresh session gives all 12. So the route now runs in passes, each in its own
session, with the check (``eco/check.tcl``) in another session after each.
The check runs ``drt::check_drc`` in boxes on a 40 um grid over the changed
nets' wires, each with a 1 um margin whose markers it drops, and names every
held net in a marker beside a changed net. A marker between two routed nets
names both. The next pass takes those nets' wires off and routes them with
every other held net held again, up to three passes.

ECO 1's route runs this way as eco-1h (runs/eco-1.rst). The first check named
the 12 scan-enable nets of trial V and four routed nets at markers on the
check's own tile edges, the second pass routed those 16 again, and the second
check found nothing beside a changed net. Sign-off counts 305 nets routed again
against the bound of 329 and passes, routing and DRC included. ECO 2's layout
holds the same nets (eco-2d) but runs neither the check nor a second pass yet:
the router's check of the top grew past 35 GB and did not fit the machine
(runs/eco-2.rst).

The flow's repair stage still routes every net again. A trial of this method on
route-09's repair stage was not run.

Restoring the base's wires
--------------------------

After the last pass, nets of the base that the patch did not change can still
carry new wires. The router rips up every net in a region where it has a
marker, and lays it anew even where the final wires leave its old path free.
``eco/restore.tcl`` writes the base's wire back on each such net (read from the
base database in a session of its own by ``eco/base_paths.tcl``), runs the
router's check in a fresh session, gives the router's wire back to every
restored net that a new marker names or that passes within 0.3 um of one, and
checks again until a check finds no new marker beside a changed net.

It was tried by hand on the third pass of ECO 1's route on route-10's
partition, rebuilt here from an empty build folder with the same figures as
eco-1j (134 nets of the base with other wires, 63 of them not the patch's)::

   restore: 63 nets of the base that the ECO did not change have other wires
   restore: round 1, 63 nets with the base's wires, 19 markers, 5 nets back to the router's wires
   restore: round 2, 58 nets with the base's wires, 0 markers, 0 nets back to the router's wires
   nets of the base with other wires: 76, of them 5 not the patch's

Each of the 19 markers of the first check lay within reach of one of the five
nets that went back. Five of the 58 restored nets are clock leaf nets that
the route's check had sent back to the router. By sign-off's measure (changed,
new and removed nets) the count would fall from 299 to 242. The trial took
seven minutes. ECO 1's make target does not run it, since eco-1j is signed off
as it is, and sign-off was not run on the trial's database. ECO 2's route runs
it after its last pass.
