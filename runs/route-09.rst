route-09: the final stage again, for a gate enable and the partitions' outputs
===============================================================================

The same databases as route-08 up to the repair stage (RTL 4c92345, partition
of route-04). Only the top's final stage ran again, with the flavour swaps of
commit a422b3a.

Cause
-----

route-08's sign-off missed setup by 2.6 ps on one path, ``wb_valid[0]`` into
the enable of a write-back gate (runs/route-08.rst). The input buffer and the
AND3 were already SLVT, and the AND3 drives three gates spread over 120 um, so
the enable arrives with 194 ps of slew, at which the RVT gate's setup time is
92 ps::

     3   38.9627    0.1223    0.0583    1.1417 ^ u_wb/_11809_/Y (AND3x4_ASAP7_75t_SL)
                    0.1943    0.0544    1.1960 ^ u_wb/gen_lane[0].gen_entry[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                             -0.0919    1.1934   library setup time
                                       -0.0026   slack (VIOLATED)

Flat timing of route-08 also found ``scan_out[3]`` 11.9 ps short, a path that
the top's own timing passed by 3.3 ps. Flat timing reads that path, from the
partition's last chain flop through its own wire to the pin, 15.2 ps later than
the top does against the partition's timing view. On the top's side it crosses
the spine on five RVT BUFx10 repeaters and an output buffer.

Fix
---

The final stage's swap list (``flow/flavours.tcl``) gained two steps, both of
which keep every footprint, so that no wire moves:

- Cells of the top on paths that start at a partition's output are swapped
  to SLVT until those paths hold 20 ps against the view. Cells with under
  25 ps of hold slack keep their flavour, as before.
- A clock gate whose enable still misses setup takes the LVT gate. Its enable
  setup time is about 20 ps shorter at SS, and the gate's own hold check has
  127 ps. No repair move reaches the gates, since they come from the RTL.

A trial on route-08's repaired database, with the old swap list applied,
swapped 6 cells on the scan-out paths and took the enable from -4.7 ps to
+18.1 ps on the flow's extraction, with the worst hold at FF unchanged at
7.0 ps. The final stage then made 45 swaps (route-08: 38) and reported::

   slow setup: worst slack 5.3 ps, total negative slack 0.0 ps
   fast hold: worst slack 7.0 ps, total negative slack 0.0 ps

Sign-off
--------

``signoff run signoff/batna_vrc.toml --record`` on the new final database,
with the top's slack row taken out of the pending list before the run::

   PASS  slack        36 of 36 items passed, 525 s
   PASS  electrical   13 of 13 items passed, 524 s
   PASS  clocks       10 of 10 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1115 s
   PASS  drc          3 of 3 items passed, 3576 s
   SIGNOFF PASS batna_vrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - route-09
   * - setup, func SS
     - -2.6 ps (1 endpoint)
     - +5.3 ps
   * - hold, func FF
     - +5.6 ps
     - +5.2 ps
   * - setup, shift SS
     - +1.89 ns
     - +1.88 ns
   * - worst slew
     - 319.7 ps
     - 319.7 ps
   * - port skew, SS / TT / FF
     - 16.3 / 13.6 / 13.2 ps
     - 16.2 / 13.5 / 13.1 ps
   * - clock-pin slew at TT
     - 51.4 ps
     - 51.4 ps
   * - static drop, VDD / VSS
     - 1.39 / 1.23%
     - 1.39 / 1.23%
   * - power
     - 229.8 mW
     - 229.8 mW
   * - SLVT cells swapped in the final stage
     - 38
     - 45

The worst setup path is now a write-back data register,
``u_wb/read_pointer[0]_reg`` to ``u_wb/vw_data[862]_reg``, at +5.3 ps.

Own checks
----------

``make checks`` on route-09 with route-04, every check passing. Flat timing
read sign-off's netlists and parasitics of both levels::

   PASS setup/func/SS: WNS 1.5 ps, TNS 0.0 ps
   PASS hold/func/FF: WNS 5.8 ps, TNS 0.0 ps
   PASS insertion: 520.6 ps, limit 595 ps
   PASS skew: 69.5 ps across both levels, limit 100 ps
   PASS skew/u_bank0: 44.1 ps, limit 80 ps      (the same in each partition)
   PASS setup/shift/SS: WNS 1793.0 ps, TNS 0.0 ps
   PASS hold/shift/FF: WNS 5.8 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - own check
     - route-08
     - route-09
   * - flat-timing, setup func SS
     - -11.9 ps at ``scan_out[3]``
     - +1.5 ps
   * - flat-timing, hold func FF
     - pass
     - +5.8 ps
   * - scan-shift
     - 16 and 4 chains at SS and FF
     - 16 and 4 chains at SS and FF
   * - ir-sum, VDD / VSS
     - 2.07 / 1.87%
     - 2.07 / 1.87%
   * - slvt, top
     - 0.2%
     - 0.2% (103 of 46,752 cells)
   * - fourstate, partitions
     - pass
     - pass

The flat-timing row left the pending list with this run.

Not run
-------

The databases up to the repair stage are route-08's. No clean ``make signoff``
has run on this commit.
