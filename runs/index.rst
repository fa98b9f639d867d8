Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in func mode with placement parasitics unless the stage says
otherwise; hold is at the fast corner once the clock tree exists. Area is the
standard-cell area that OpenROAD reports, macros included.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - place-01
     - vrc_bank
     - 3775dde
     - placed, no setup repair
     - -59.3
     - -0.65
     - not run
     - not run
     - not run
     - 7,041
   * - place-01
     - batna_vrc
     - 3775dde
     - placed, no setup repair
     - -423.2
     - -25.4
     - not run
     - not run
     - not run
     - 67,840
   * - place-02
     - vrc_bank
     - 894cb9d
     - placed, setup repair
     - +19.9
     - 0
     - not run
     - not run
     - not run
     - 7,042
   * - place-03
     - vrc_bank
     - 0adaafe
     - placed, setup repair
     - +44.6
     - 0
     - not run
     - not run
     - not run
     - 7,154
   * - place-03
     - batna_vrc
     - 0adaafe
     - placed, setup repair
     - +26.9
     - 0
     - not run
     - not run
     - not run
     - 69,751
   * - cts-01
     - vrc_bank
     - 0adaafe
     - clock tree
     - +17.9
     - 0
     - +17.7 (FF)
     - not run
     - not run
     - 7,514
   * - cts-01
     - vrc_bank
     - 0adaafe
     - global route
     - +2.7
     - 0
     - +3.3 (FF)
     - 11 edges, 1 track each
     - not run
     - 7,539
   * - route-01
     - vrc_bank
     - 0adaafe
     - detailed route, stopped in round 13
     - not read
     - not read
     - not read
     - 11 edges
     - 4,364 (stopped)
     - 7,539
   * - route-02
     - vrc_bank
     - 0adaafe
     - clock tree, new outline and pins
     - +11.6
     - 0
     - +15.6 (FF)
     - not run
     - not run
     - 7,557
   * - route-02
     - vrc_bank
     - 0adaafe
     - routed, flow's extraction
     - +20.3
     - 0
     - +5.8 (FF)
     - 23 edges at global route
     - 0
     - 7,566
   * - route-02
     - vrc_bank
     - 0adaafe
     - sign-off, extracted
     - +25.9
     - 0
     - +5.8 (FF)
     - not read
     - 0
     - 7,566
   * - route-03
     - batna_vrc
     - 0adaafe
     - placed on the routed partition's abstract
     - +21.9
     - 0
     - not run
     - not run
     - not run
     - 74,173
   * - route-03
     - batna_vrc
     - 0adaafe
     - clock tree
     - +7.6
     - 0
     - +4.8 (FF)
     - not run
     - not run
     - 75,103
   * - route-03
     - batna_vrc
     - 0adaafe
     - global route
     - -52.2
     - -0.13
     - -140.1 (FF)
     - 0
     - not run
     - 75,159
   * - route-03
     - batna_vrc
     - 0adaafe
     - sign-off, extracted
     - -43.2
     - -0.65
     - -98.4 (FF)
     - not read
     - 0 (router)
     - 75,159
   * - route-04
     - vrc_bank
     - 82eab1c
     - global route
     - +12.7
     - 0
     - +19.4 (FF)
     - 0
     - not run
     - 7,591
   * - route-04
     - vrc_bank
     - 82eab1c
     - repaired and routed again, flow's extraction
     - +18.1
     - 0
     - +8.4 (FF)
     - 0
     - 0 (router)
     - 7,600
   * - route-04
     - vrc_bank
     - 82eab1c
     - sign-off, extracted
     - +32.0
     - 0
     - +8.4 (FF)
     - not read
     - 0
     - 7,600
   * - signoff-01
     - vrc_bank
     - 1425f24 (0adaafe)
     - make signoff, sign-off
     - +29.4
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 7,584
   * - signoff-01
     - batna_vrc
     - 1425f24 (0adaafe)
     - make signoff, sign-off
     - -46.4
     - -0.14
     - -57.1 (FF)
     - 0
     - 0
     - 75,252
   * - route-05
     - batna_vrc
     - 82eab1c
     - clock tree
     - +5.9
     - 0
     - -3.2 (FF)
     - not run
     - not run
     - 74,960
   * - route-05
     - batna_vrc
     - 82eab1c
     - global route
     - +6.6
     - 0
     - -51.8 (FF)
     - 0
     - not run
     - 75,010
   * - route-05
     - batna_vrc
     - 82eab1c
     - routed, no repair, flat with route-04 (sign-off style extraction)
     - -158.4
     - -1.57
     - -79.5 (FF)
     - 0
     - 0 (router)
     - 75,010
   * - route-06
     - batna_vrc
     - 82eab1c
     - clock tree
     - +5.9
     - 0
     - +16.8 (FF)
     - not run
     - not run
     - 74,972
   * - route-06
     - batna_vrc
     - 82eab1c
     - global route
     - -9.8
     - -0.02
     - -59.8 (FF)
     - 0
     - not run
     - 75,025
   * - route-06
     - batna_vrc
     - 82eab1c
     - repaired and routed, flat with route-04 (flow's extraction)
     - -42.9
     - -1.37
     - -2.4 (FF)
     - 0
     - 0 (router)
     - 75,288
   * - route-07
     - batna_vrc
     - 82eab1c
     - clock tree
     - +6.9
     - 0
     - +18.5 (FF)
     - not run
     - not run
     - 74,900
   * - route-07
     - batna_vrc
     - 82eab1c
     - global route
     - -45.7
     - -0.32
     - -23.1 (FF)
     - 0
     - not run
     - 74,956
   * - route-07
     - batna_vrc
     - 82eab1c
     - repaired and routed, flat with route-04 (flow's extraction)
     - -162.9
     - -1.59
     - -0.2 (FF)
     - 0
     - 0 (router)
     - 75,054
   * - route-08
     - batna_vrc
     - 4c92345
     - global route
     - -20.6
     - -0.07
     - -7.9 (FF)
     - 0
     - not run
     - 75,096
   * - route-08
     - batna_vrc
     - 4c92345
     - repaired and routed, flat with route-04 (flow's extraction)
     - -103.4
     - -0.52
     - +5.8 (FF)
     - 0
     - 0 (router)
     - 75,228
   * - route-08
     - batna_vrc
     - 4c92345
     - final stage with flavour swaps, sign-off
     - -2.6
     - -0.003
     - +5.6 (FF)
     - 0
     - 0
     - 75,228
   * - route-09
     - batna_vrc
     - 4c92345
     - route-08's repair stage, final stage of a422b3a, sign-off
     - +5.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 75,228
   * - eco-1c
     - vrc_bank (ECO 1)
     - 82eab1c with ECO 1's patch
     - ECO on route-04, whole partition routed again, sign-off
     - +34.2
     - 0
     - +8.6 (FF)
     - not run
     - 0
     - 7,605
   * - eco-1d
     - vrc_bank (ECO 1)
     - 4c92345 with ECO 1's patch
     - as eco-1c, route kept to the base abstract's footprint, sign-off
     - +34.1
     - 0
     - +8.6 (FF)
     - not run
     - 0
     - 7,605
   * - eco-1d top
     - batna_vrc with ECO 1's partition
     - 4c92345 with ECO 1's patches
     - route-09's database with eco-1d's abstract, sign-off
     - +5.3
     - 0
     - +5.2 (FF)
     - not run
     - 0
     - 75,228
   * - eco-2
     - batna_vrc (ECO 2) on eco-1d
     - 4c92345 with both ECOs' patches
     - ECO on route-09, every signal net routed again, before the swaps (flow's extraction)
     - -21.2
     - -0.08
     - +9.2 (FF)
     - 0
     - 0 (router)
     - not read
   * - eco-2
     - batna_vrc (ECO 2) on eco-1d
     - 4c92345 with both ECOs' patches
     - final swaps, sign-off
     - +8.4
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - not read
   * - eco-2b
     - batna_vrc (ECO 2) on eco-1d
     - 4c92345 with both ECOs' patches
     - as eco-2 with two slew guards, before the swaps (flow's extraction)
     - -21.2
     - -0.07
     - +10.4 (FF)
     - 0
     - 0 (router)
     - not read
   * - eco-2b
     - batna_vrc (ECO 2) on eco-1d
     - 4c92345 with both ECOs' patches
     - final swaps without the clock gate's, sign-off
     - +5.4
     - 0
     - +0.1 (SS)
     - 0
     - 0
     - not read
   * - signoff-02
     - vrc_bank
     - 4c92345
     - make signoff at d89e59e, sign-off
     - +32.0
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - not read
   * - signoff-02
     - batna_vrc
     - 4c92345
     - make signoff at d89e59e, sign-off
     - +5.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - not read
   * - signoff-02
     - vrc_bank (ECO 1)
     - 4c92345 with ECO 1's patches
     - make signoff at d89e59e, sign-off
     - +34.1
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - not read
   * - signoff-02
     - batna_vrc with ECO 1's partition
     - 4c92345 with ECO 1's patches
     - make signoff at d89e59e, sign-off
     - +5.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - not read
   * - signoff-02
     - batna_vrc (ECO 2)
     - 4c92345 with both ECOs' patches
     - make signoff at d89e59e, sign-off
     - +5.4
     - 0
     - +0.1 (SS)
     - 0
     - 0
     - not read
   * - eco-1e
     - vrc_bank (ECO 1)
     - 4c92345 with ECO 1's patches
     - ECO on route-04, only the patch's and the scan-enable nets routed again, sign-off (not recorded)
     - +32.6
     - 0
     - +9.3 (FF)
     - not run
     - 0
     - 7,605
   * - eco-1f
     - vrc_bank (ECO 1)
     - 4c92345 with ECO 1's patches
     - as eco-1e, clock nets' rule set aside for the route and their wires written back, sign-off (recorded, goal open)
     - +32.7
     - 0
     - +8.7 (FF)
     - not run
     - 0
     - 7,605
   * - eco-1g
     - vrc_bank (ECO 1)
     - 4c92345 with ECO 1's patches
     - as eco-1f, every net held as fixed special wiring but the 61 over the patch's pins, sign-off (failed corner spacing, not recorded)
     - not read
     - not read
     - not read
     - not run
     - 15 routing, 10 deck (corner spacing)
     - 7,605
   * - eco-2c
     - batna_vrc (ECO 2) on eco-1f
     - 4c92345 with both ECOs' patches
     - changed nets and scan-enable nets routed again, clock nets' rules set aside, final swaps; flow's report, no sign-off
     - +5.2
     - 0
     - +24.7 (SS), +9.8 (FF)
     - 0
     - 0 (router)
     - not read
   * - eco-1h
     - vrc_bank (ECO 1)
     - 4c92345 with ECO 1's patches
     - only the scan-enable and ruled clock nets held, two route passes with a corner check between, sign-off (recorded) and ``--release``, PASS
     - +32.3
     - 0
     - +8.5 (FF)
     - not run
     - 0
     - 7,605
   * - eco-2d
     - batna_vrc (ECO 2) on eco-1h
     - 4c92345 with both ECOs' patches
     - as eco-1h's first pass, 589 nets routed again, final swaps; flow's report, no corner check, no sign-off
     - +5.3
     - 0
     - +24.8 (SS), +9.8 (FF)
     - 0
     - 0 (router)
     - not read
   * - route-10
     - vrc_bank
     - 477ae1a
     - global route, budgets read on its parasitics
     - +12.7
     - 0
     - +19.7 (FF)
     - 0
     - not run
     - 7,584
   * - route-10
     - vrc_bank
     - 477ae1a
     - repaired and routed again, flow's extraction
     - +40.9
     - 0
     - +8.8 (FF)
     - 0
     - 0 (router)
     - 7,594
   * - route-10
     - vrc_bank
     - 477ae1a
     - sign-off, extracted
     - +40.9
     - 0
     - +8.8 (FF)
     - not read
     - 0
     - 7,594
   * - eco-1i
     - vrc_bank (ECO 1) on route-10
     - 477ae1a with ECO 1's patches
     - three route passes with the check between them; stopped with one marker left and one router violation
     - not read
     - not read
     - not read
     - 0
     - 1 (router)
     - not read
   * - eco-1j
     - vrc_bank (ECO 1) on route-10
     - 477ae1a with ECO 1's patches
     - three route passes, no net held again once routed, strips one wide-metal spacing clear; sign-off (recorded)
     - +44.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 7,599
   * - route-10
     - batna_vrc
     - 477ae1a
     - global route, budgets read on its parasitics
     - +9.2
     - 0
     - -18.9 (FF)
     - 0
     - not run
     - 75,109
   * - route-10
     - batna_vrc
     - 477ae1a
     - final stage, flow's extraction
     - +6.3
     - 0
     - +6.3 (FF)
     - 0
     - 0 (router)
     - 75,208
   * - route-10
     - batna_vrc
     - 477ae1a
     - sign-off, first run: one slew pin over (320.2 ps against 320 ps)
     - +5.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 75,208
   * - route-10
     - batna_vrc
     - 477ae1a
     - final stage with a narrower load buffer; sign-off (recorded)
     - +5.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 75,208
   * - eco-2e
     - batna_vrc (ECO 2) on route-10 before the slew mend
     - 477ae1a with ECO 1's and ECO 2's patches
     - placed with estimates on the changed nets; three route passes, check markers left
     - +0.2 (placed)
     - 0
     - +6.3 (FF, placed)
     - not run
     - 0 (router), 8 check markers
     - not run
   * - route-10
     - batna_vrc
     - 477ae1a
     - final stage with input paths swapped to 20 ps and input-fed clock gates LVT; sign-off (recorded, and --release); flat timing +4.3 ps
     - +6.7
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 75,208
   * - eco-2f
     - batna_vrc (ECO 2) on route-10
     - 477ae1a with ECO 1's and ECO 2's patches
     - base's own check markers left out, a one-net marker's neighbours routed again; four route passes, no marker left
     - +2.3 (placed)
     - 0
     - +5.5 (FF, placed)
     - not run
     - 0 (router), 0 check markers
     - not run
