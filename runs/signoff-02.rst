signoff-02: make signoff from a clean checkout, all three revisions
====================================================================

The repository was cloned into a folder of its own, with an empty build folder,
and ``make signoff`` was started there at commit 32ea8ab. It built both levels
from synthesis to GDS in 5.3 hours, with other runs beside it and one pause of
about half an hour, and had signed off the partition (SIGNOFF PASS) when it was
stopped during the top's sign-off.

The clone was then moved to later commits with ``git checkout``. Their changes
touch only the ECO scripts and patches, the makefiles and the documents. Each
base stage keeps a list of checksums of its inputs (``build/LEVEL/inputs/``),
and make runs a stage again only when that list changes; every list still
matched, so no base stage ran again. The base's files are the ones that the
first start built: the partition's final DEF, abstract and timing views, and the
top's netlist, placed and routed DEFs, repaired and final databases, final DEF
and netlist, each equal byte for byte to those of the signed-off build (route-04
and route-09).

Starts at the current work
--------------------------

1. Commit dc9bd03, stopped after a minute: the hand-off makefile still held a
   rule that built ECO 2's database by calling ``make eco2``, and ECO 2's
   database had become a file target whose rule called that one again.
   Commit 4758377 removes the hand-off rule.
2. Commit 4758377, stopped after 56 minutes. ECO 1's layout had been built
   (its files equal eco-1d's), when the makes of two steps that started side
   by side checked the base partition's synthesis record at the same moment.
   Both wrote the same temporary file; one read the other's half-written copy,
   took it for a change, and replaced the record, so make ran the partition's
   synthesis again (the netlist came out equal byte for byte) and began ECO 1's
   layout a second time. The other make found the temporary file gone and
   failed ECO 2's steps. Commit 8ce25fa gives each make its own temporary file,
   and starts the base top's sign-off beside ECO 1's layout. The ECO folders
   and the sign-off folder were removed before the next start.
3. Commit 8ce25fa, started at 10:40. Six steps ended with their verdicts: the
   base partition's and the base top's sign-offs, ECO 1's layout and its
   partition's sign-off, and ECO 2's layout and final stage. ECO 2's sign-off
   step then failed before its run began. Its first command compares the lock
   from the checkout with ``--only lock``, and a checkout without a lock, as
   this clone is, gives that run nothing to judge, which fails. Commit d89e59e
   has the same run judge the size as well (22 seconds, read from the build's
   netlist and database). The make was stopped, with the base's own checks and
   the top with ECO 1's partition part way through.
4. Commit d89e59e, ``make signoff SIGNOFF_RESUME=1`` at 13:13. It kept the six
   verdicts of the third start, whose inputs d89e59e does not change, and ran
   the other steps: the base's own checks, the base top with ECO 1's
   partition, ECO 2's sign-off, and the own checks of both ECO revisions.

The sources of 8ce25fa and d89e59e differ only in that makefile recipe and in
the README, so release 1.0 is d89e59e.

Files against the signed-off build
----------------------------------

Each of these files equals, byte for byte, the one from which the recorded
sign-off was made:

- base: as listed above (route-04, route-09);
- ECO 1: the changed partition's netlist, patch, final DEF, netlist, abstract
  and the three timing views (eco-1d);
- ECO 2: the changed top's netlist, the routed and final DEF and netlist, and the
  scan chains (eco-2b). The final SPEF differs only in its date line.

The GDS files were not compared: their checksums differ, and the sign-off's
DRC and its GDS-against-database items passed on each of them.

Verdicts
--------

``build/signoff/verdicts.txt``::

   eco1 layout: PASS
   vrc_bank: SIGNOFF PASS vrc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   vrc_bank_eco1: SIGNOFF PASS vrc_bank_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco2 route: PASS
   eco2 final: PASS
   batna_vrc: SIGNOFF PASS batna_vrc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   base fourstate: PASS
   base scan-shift: PASS
   base slvt: PASS
   base partitions: PASS
   base ir-sum: PASS
   base flat-timing: PASS
   batna_vrc-eco1: SIGNOFF PASS batna_vrc-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   eco1 flat-timing: PASS
   eco1 scan-shift: PASS
   eco1 ir-sum: PASS
   batna_vrc-eco2: SIGNOFF PASS batna_vrc-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   eco2 flat-timing: PASS
   eco2 scan-shift: PASS
   eco2 ir-sum: PASS

The make ended without a failed step.

Figures against the recorded runs
---------------------------------

Each sign-off run's figures (``report.json``) were compared with those of the
run recorded from the signed-off build. All are equal but one in each run, the
RTL simulation's time in seconds:

.. list-table::
   :header-rows: 1

   * - configuration
     - figures equal
     - setup SS (ps)
     - hold (ps)
   * - vrc_bank
     - 97 of 98
     - +32.0
     - +8.4 (FF)
   * - batna_vrc
     - 97 of 98
     - +5.3
     - +5.2 (FF)
   * - vrc_bank_eco1
     - 110 of 111
     - +34.1
     - +8.6 (FF)
   * - batna_vrc-eco1
     - 108 of 109
     - +5.3
     - +5.2 (FF)
   * - batna_vrc-eco2
     - 133 of 134
     - +5.4
     - +0.1 (SS)

The base's own checks give the figures of route-09 with route-04: flat timing
setup +1.5 ps at SS and hold +5.8 ps at FF, insertion 451.3 to 520.6 ps, skew
69.5 ps across the levels and 44.1 ps in each partition; ir-sum 2.07% on VDD
and 1.87% on VSS; SLVT 0.0% in the partition and 0.2% at the top; channels of
10.00 um; scan shift through 4 chains in the partition and 16 at the top at SS
and FF.

The own checks of the ECO revisions give their records' figures: with ECO 1's
partition under the base top, flat timing setup +5.1 ps and hold +8.5 ps at SS
and +7.2 ps at FF, insertion up to 521.3 ps, skew 69.9 ps across the levels
and 43.4 ps in each partition; under ECO 2's top, setup +3.8 ps, hold +0.6 ps
at SS and +7.3 ps at FF, insertion up to 521.3 ps, skew 70.7 ps and 43.4 ps.
Both give ir-sum 2.07% and 1.87%, and scan shift through all 4 and 16 chains at
SS and FF.

Times and memory
----------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - base of both levels to GDS (32ea8ab)
     - 03:46
     - about 09:10
   * - base partition's sign-off
     - 10:40
     - 10:54
   * - ECO 1's layout
     - 10:40
     - 11:28
   * - base top's sign-off
     - 10:54
     - 11:58
   * - ECO 1's partition's sign-off
     - 11:28
     - 11:45
   * - ECO 2's layout to its detailed route
     - 11:28
     - 12:53
   * - ECO 2's final stage and GDS
     - 12:53
     - 12:56
   * - base's own checks (d89e59e)
     - 13:13
     - 13:55
   * - top with ECO 1's partition, sign-off
     - 13:13
     - 14:12
   * - ECO 2's sign-off
     - 13:13
     - 14:13
   * - own checks of both ECO revisions
     - 14:13
     - 14:53

ECO 2's detailed route took 1 h 16 min at 12 threads and 27.7 GB at its peak.
The machine's used memory peaked at 40 GB (11:08: ECO 1's detailed route, the
base top's sign-off in its first 20 minutes, and a ``--release`` run of ECO 2's
top in another build folder beside them) and at 37 GB with the two ECO tops'
sign-offs and the base's own checks (13:25).
