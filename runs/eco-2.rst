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
   * - setup WNS SS / TT / FF
     - +5.3 / +113.6 / +164.1 ps
     - +8.4 / +110.4 / +162.9 ps
   * - setup TNS SS
     - 0
     - 0
   * - hold WNS SS / TT / FF
     - +9.9 / +10.0 / +5.2 ps
     - +18.6 / +18.6 / +9.2 ps
   * - setup WNS shift SS / TT / FF
     - +1.885 / +2.903 / +3.506 ns
     - +1.888 / +2.909 / +3.517 ns
   * - hold WNS shift FF
     - +5.2 ps
     - +9.2 ps
   * - insertion, flat timing at SS
     - 451.3 to 520.6 ps (route-04 partition)
     - 451.0 to 521.3 ps (eco-1d partition)
   * - skew across levels / in each partition
     - 69.5 / 44.1 ps
     - 70.3 / 43.4 ps
   * - port skew SS / TT / FF
     - 16.2 / 13.5 / 13.1 ps
     - 15.8 / 13.8 / 13.3 ps
   * - clock-pin slew at TT
     - 51.4 ps
     - 51.9 ps
   * - worst slew
     - 319.7 ps
     - 326.3 ps (1 pin over)
   * - static drop VDD / VSS
     - 1.39 / 1.23%
     - 1.39 / 1.23%
   * - power
     - 229.8 mW
     - 229.8 mW
   * - router violations / DRC
     - 0 / 0
     - 0 / 0
   * - top cells placed
     - 46,752
     - 46,797
   * - scan chains at the top
     - 16, top segments of 511 and 512 flops
     - 16, chain 2's top segment one flop longer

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

Not run
-------

The slew miss stays open in ``signoff/pending``. Its fix is a buffer on the
scan-enable net and a route of that net. A route of the changed nets alone,
keeping the base's wires, would also have kept the base's 319.7 ps there; the
script does not do that yet. No clean ``make signoff`` has run through ECO 2,
and ``make eco2`` has run only in the parts above: the layout run by hand with
the make target's settings, the final swaps and the GDS.
