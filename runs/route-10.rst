route-10: both levels again, for the ordered queue and the port budgets
=======================================================================

Two changes after release 1.0 move the layout. The ordered queue's read-ahead
counts the entry of a row sent in the current cycle as free (RTL 477ae1a,
record bench-backlog), which changes the top. And every flow stage that times
ports now reads the SDC again once its parasitics are in (commit 2c67f88),
which changes both levels.

Cause of the second
-------------------

The SDC counts every port budget from the register nearest the mean clock
arrival, and ``at_mean_arrival`` chooses it when the SDC is read.
``load_design`` read it before any parasitics, so the global-route, repair,
final and flavour stages, and the ECO layouts, counted the budgets from a
register chosen on an unannotated tree. On the partition's tree (``4_cts.odb``
of this run) the choice moves with the parasitics::

   at load:             u_refcount/count[441]_reg/CLK      (mean 204.4 ps at SS)
   placement estimate:  u_refcount/change_valid[8]_reg/CLK (mean 293.8 ps)
   global route:        u_tracker/pending_index[62]_reg/CLK (mean 310.3 ps)

On eco-2d the flow's final report gave the worst hold at SS as +24.8 ps, and
sign-off +0.1 ps at a ``pt_key`` input, so the final swaps' 25 ps hold guard
had let that path's input buffer go SLVT.

Each such stage now reads the SDC after its extraction or estimate, reads the
SPEF again after it, and writes the register into its report. The repair stage
of the top chooses it once more after its clock balance. The slew step of the
final swaps leaves alone the cells that the hold guard keeps.

Partition
---------

The partition's RTL and the scripts up to its clock tree are those of
route-04, and synthesis gives the same 26,665 cells. From the global route on
the stages count the budgets from the registers below::

   5_route_global.rpt: port budgets count from u_tracker/pending_index[62]_reg/CLK (mean arrival slow 310.3 ps, fast 182.7 ps)
   5_2_repair.rpt:     port budgets count from u_refcount/count[1490]_reg/CLK (mean arrival slow 281.1 ps, fast 167.5 ps)
   6_final.rpt:        port budgets count from u_refcount/count[1492]_reg/CLK (mean arrival slow 281.3 ps, fast 167.6 ps)

Sign-off reads one corner a session and chooses at each: ``count[191]`` at SS,
``u_data/buffer_vertex[69]`` at TT and ``u_tracker/entry_way[7]`` at FF (its
``effective.sdc``). The flow's two-corner session chooses the register nearest
the mean at both. The final stage's figures and sign-off's now agree to the
tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - partition
     - route-04 sign-off
     - route-10 final stage
     - route-10 sign-off
   * - setup, SS
     - +32.0 ps
     - +40.9 ps
     - +40.9 ps
   * - hold, SS
     - 
     - +31.9 ps
     - +31.9 ps
   * - hold, FF
     - +8.4 ps
     - +8.8 ps
     - +8.8 ps
   * - repair stage, routed (flow's extraction)
     - +18.1 ps setup, +8.4 ps hold
     - +40.9 ps setup, +8.8 ps hold
     - 
   * - cells placed
     - 32,578
     - 32,485
     - 32,485
   * - cell area
     - 4,377.5 um2
     - 
     - 4,371.0 um2
   * - wire
     - 232,180 um
     - 
     - 230,473 um
   * - power (workload, TT)
     - 42.09 mW
     - 
     - 42.09 mW
   * - IR drop, VDD
     - 0.68%
     - 
     - 0.68%
   * - skew
     - 44.1 ps
     - 
     - 39.8 ps

The repair stage added 71 cells and moved or resized 17, and its second
detailed route ended with no violation. ``signoff run signoff/vrc_bank.toml
--record`` gave SIGNOFF PASS (28 passed) and wrote the figures to
runs/signoff.csv, and a run with ``--release`` after it gave SIGNOFF PASS (29
passed).

Top
---

The top was synthesized from RTL 477ae1a (32,958 cells) and laid out on this
partition's abstract. Its tree stage met setup at +6.9 ps and hold at +17.2 ps
at FF on placement estimates. Global route took about 20 minutes, where
route-07 and route-08 took 45, and ended with no overflow. On its parasitics::

   port budgets count from u_order/gen_map[2].ready_q[95]_reg/CLK (mean arrival slow 467.1 ps, fast 301.6 ps)
   slow setup: worst slack 9.2 ps, total negative slack 0.0 ps
   fast hold: worst slack -18.9 ps, total negative slack -186.8 ps

A first attempt stopped in its first detailed route when its session ended.
The second, from an empty build folder in which the partition was built again
(its final report equal to the one above), repeated the stages up to global
route with the same figures. The detailed route took 81 minutes at 12 threads,
27.7 GB at the peak, and ended with no violation (19,459 after the first
iteration, 2,853, 1,999 and 96 after the next three) and 851,527 um of wire.
The repair stage then read the extracted database::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   extracted           102      1      0      -22.0         62      -53.9
   design repair         3      0      0      -23.5         79      -34.9
   timing repair         3      0      0       12.2          0        0.3
   routed                3      0      0        5.8          0      -51.4

Its second detailed route also ended with no violation. The final stage made
52 cells SLVT and reports, on its own extraction::

   port budgets count from u_order/gen_map[3].ready_q[18]_reg/CLK (mean arrival slow 456.9 ps, fast 297.0 ps)
   slow setup: worst slack 6.3 ps, total negative slack 0.0 ps
   slow hold: worst slack 19.9 ps, total negative slack 0.0 ps
   fast setup: worst slack 162.4 ps, total negative slack 0.0 ps
   fast hold: worst slack 6.3 ps, total negative slack 0.0 ps

The ordered queue's read enable, which now depends on ``send`` in the same
cycle, was timed on the final database with its SPEF at SS (a short OpenSTA
script outside the repository). Its worst path runs from
``u_order/port_ready[2]_reg`` to the macro's ``ren_in`` with 291.8 ps of slack,
so the mend of the read-ahead costs no timing.

The top's GDS and picture (route-10-batna_vrc.png) were written.

Top sign-off
------------

The first sign-off of route-10's top (``signoff run signoff/batna_vrc.toml
--record``) failed on one pin and passed 28 checks::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst wire16379/A 0.3202 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst wire16379/A 0.3202 ns (at most 0.32)

Its other figures were setup +5.9 ps at SS and hold +5.6 ps, 229.9 mW and
847,821 um of wire. ``wire16379`` is a BUFx12f repeater on ``u_bank0``'s
``vr_valid``, at the far end of an 87 um wire from ``wire16380``, a BUFx12f that
the flavour swaps had already made SLVT. The repair stage's routed report had
left three slew misses, and the swaps mended two. No swap of flavour reaches
the third, since the driver is already the fastest and the load's RVT pin has
the least capacitance of the three flavours. The flow's own report showed the
same pin at 320.22 ps.

The final stage now gives such a load a narrower buffer in its place (commit
7d05bc9): the strongest of its flavour with less input capacitance whose pins
still meet every via that the wires land on them, kept only if no pin of it or
of its output net is over the limit. BUFx12 has half the input capacitance of
BUFx12f (1.12 against 2.18 fF), the same pin bars at the same origin, and is
0.108 um narrower, and the stage fills the gap with a filler cell. No wire
moves. On the repaired database the flavours step chose::

   narrower load: wire16379 BUFx12f_ASAP7_75t_R to BUFx12_ASAP7_75t_R
   after: setup 6.3 ps, hold at FF 6.3 ps

The partition's final stage ran again because its script changed, and wrote
the same database, DEF and netlist byte for byte (the SPEF differs in its date
line), so its abstract and sign-off stand.

The final stage then ran again on the top, with 53 cells changed in flavour
and one buffer made narrower, and reports setup +6.3 ps at SS and hold +6.3
ps at FF, as before, with no slew miss. Its sign-off (``--record``) passed::

   SIGNOFF PASS batna_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ======================  =====================
figure                     first sign-off          after the slew mend
=========================  ======================  =====================
slew, func and shift, SS   1 pin over (320.2 ps)   0 pins over
setup, func, SS            +5.9 ps                 +5.9 ps
hold, func, FF             +5.6 ps                 +5.6 ps
setup, shift, SS           not kept                +1.99 ns
IR drop, VDD and VSS       not kept                1.33% and 1.21%
power, workload            229.9 mW                229.9 mW
DRC                        0                       0
=========================  ======================  =====================

The worst setup path runs from ``pt_key[126]`` into
``u_ingress/entry_leader[23]_reg`` and the worst hold at FF from
``fr_index[9]`` into ``u_fetch/entry[9]_reg``. Port-register skew is 34.0 ps
at SS against 50 ps, and the clock-pin slew 32.3 ps at TT against 60 ps.

Own checks on route-10's top with route-10's partition: fourstate, slvt
(0.4% at the top, 174 of 46,655 cells; 0.0% in the partition), partitions
(46.3% utilization, 10.0 um channels), scan-shift and ir-sum (2.00% on VDD and
1.84% on VSS of 3.0%) pass. flat-timing fails on one figure::

   FAIL setup/func/SS: WNS -6.5 ps, TNS -37.9 ps
   u_ingress/entry_leader[23]_reg/D (SDFHx1_ASAP7_75t_R) 1341.06 1347.54   -6.48 (VIOLATED)
   PASS insertion: 538.0 ps, limit 595 ps
   PASS skew: 68.5 ps across both levels, limit 100 ps

Every other mode and corner passes (hold +7.4 ps at FF and +26.0 ps at SS,
each partition's skew 41.1 ps). The failing endpoints are the sign-off's own
worst, five ``entry_leader`` registers fed from ``pt_key``. The required time
is the same in both runs (1341.06 ps) and the arrival is 12.8 ps later in the
flat run, which counts the input budgets from the register nearest the mean
clock arrival of both levels, where the top counts from its own registers
(456.9 ps at SS). On route-09 the two readings differed by 3.8 ps. The miss
stands in ``signoff/pending``. Mending it needs about 13 ps more on these
paths at the top, or one budget reference for both readings, and a new
final stage and sign-off.

Input paths for flat timing
---------------------------

The flat check's budgets count from a register 12.8 ps later than the top's,
so every input path reads that much less there. The final stage's swaps
worked to 5 ps of setup margin, which left ``pt_key`` into ``entry_leader``
at +6.3 ps in the flow's report. The flavours step now swaps the top's cells
on every path from an input port with less than 20 ps to SLVT (commit
981a3d8). A cell that the hold guard keeps is swapped too, since a later
reference only adds to an input path's hold, and taken back if its output is
left with under 10 ps of hold. On route-10's repaired database the step swapped 44 cells and
took none back. The worst path into ``entry_leader[23]`` went from +6.3 to
+25.3 ps in the flow's report. Its input buffer drives six loads at a 125 ps
slew, and the XOR and two OR5 gates behind it were LVT.

A first sign-off and flat run of that layout then showed the next path::

   FAIL setup/func/SS: WNS -2.8 ps, TNS -2.8 ps
   u_wb/gen_lane[0].gen_entry[0].u_gate.u_icg_column_3/ENA (ICGx1_ASAP7_75t_R) 1231.53 1234.30   -2.77 (VIOLATED)

This write-back clock gate's enable comes from ``wb_valid[0]`` through an
input buffer, an AND3 and a repeater, all three already SLVT, and held
+10.0 ps at the top; the RVT gate's enable setup is 60.9 ps at SS. A clock
gate whose enable comes from an input now takes LVT below 20 ps, as the
gates below 5 ps already did, and the swap is taken back if it lowers the
worst hold at FF. Three write-back gates changed (enable slack 10.1, 13.3 and
18.4 ps before), and hold at FF stayed at +6.3 ps in the flavours session.
That sign-off was stopped, and its figures were not kept.

The final stage ran again (97 cells changed in flavour, one buffer made
narrower). Its report chose another budget register, since the three gates
pass the clock a little sooner::

   port budgets count from u_collect/delay[595]_reg/CLK (mean arrival slow 456.4 ps, fast 296.8 ps)
   slow setup: worst slack 6.7 ps, total negative slack 0.0 ps
   fast hold: worst slack 5.5 ps, total negative slack 0.0 ps

``signoff run signoff/batna_vrc.toml --record`` gave::

   SIGNOFF PASS batna_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ===================  ====================
figure                                   after the slew mend  after the input swaps
=======================================  ===================  ====================
setup, func, SS                          +5.9 ps              +6.7 ps
hold, func, FF                           +5.6 ps              +5.6 ps
hold, func, SS                           +19.5 ps             +19.1 ps
setup, shift, SS                         +1.99 ns             +1.99 ns
port-register skew, SS                   34.0 ps              23.5 ps
IR drop, VDD and VSS                     1.33% and 1.21%      1.33% and 1.21%
power, workload                          229.9 mW             229.9 mW
flat timing, setup at SS (func)          -6.5 ps              +4.3 ps
=======================================  ===================  ====================

The worst setup path is now ``u_wb/read_pointer[0]`` into
``u_wb/vw_data[799]``, inside the top, and the worst hold at FF is still
``fr_index[9]`` into ``u_fetch/entry[9]``. flat-timing passes in both modes
at all three corners: setup +4.3 ps and hold +27.6 ps at SS, hold +7.4 ps at
FF, insertion 538.0 ps at most and skew 68.5 ps across the levels.

A run with ``--release`` after it gave SIGNOFF PASS (30 passed). The other
own checks pass on this layout: fourstate, scan-shift, slvt (0.5% at the top,
218 of 46,655 cells), partitions and ir-sum (2.00% on VDD and 1.84% on VSS).

Rebuilt from an empty build folder
----------------------------------

Both levels were built again with ``make gds abstract`` from an empty build
folder at commit c102647, in 4.6 hours beside other runs. The final reports
equal the ones above: the partition's setup +40.9 ps at SS and hold +8.8 ps at
FF, and the top's setup +6.7 ps at SS and hold +5.5 ps at FF. ``make eco1``
then gave eco-1j's route figures again (16 and 2 nets sent back, 134 nets of
the base with other wires). ``signoff run`` on the rebuilt partition, with the
testbench's new last reset phase on its netlists, gave SIGNOFF PASS (29
passed), and ``make eco1-signoff`` on the rebuilt eco-1j gave SIGNOFF PASS (30
passed, ``eco_nets_rerouted`` 299). The top's sign-off was not run on this
build.
