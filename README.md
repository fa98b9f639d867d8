# Batna-VRC

Batna-VRC is the vertex reuse cache between the tessellator and the domain shaders of one geometry engine in a desktop GPU. It takes up to four domain points a cycle, looks each one up among 1,024 shaded vertices, sends misses to the domain shaders two a cycle and hands primitive assembly one index per point in arrival order. It is built in ASAP7 at 1.0 GHz as four bank partitions (`vrc_bank`) in a row along the north edge and a shared top (`batna_vrc`) whose logic and queues form a spine along the south edge, with 29 SRAM macros in all. The chip carries eight copies.

![Routed top of route-10, cells coloured by unit](runs/route-10-batna_vrc.png)

**Status.** Release 1.0 is commit d89e59e, tagged `v1.0`. `make signoff` from a clean checkout built the base and both ECO revisions and signed off every level of each (record signoff-02): SIGNOFF PASS on the base's partition and top, on ECO 1's partition and the base top with it, and on ECO 2's top. The own checks fourstate, scan-shift, slvt, partitions, ir-sum and flat-timing pass on the base, and flat-timing, scan-shift and ir-sum on each ECO revision. `signoff run --release` gives SIGNOFF PASS on the base's partition and top and on the final revision's two levels (below). What is open is listed at the end.

**After release 1.0.** Both ECOs are being redone so that they keep the base's wires and route again only the nets that they change (record eco-route gives the causes that made release 1.0 route every net, and the trials since). eco-1h was ECO 1 on route-04, and `make eco1` now builds it on route-10's partition (eco-1j). Its route holds the partition's scan-enable nets and clock nets with a non-default rule, which the router cannot take back as they are, and routes the patch's nets among the base's other wires. The router's check then runs in a session of its own, and the nets beside a corner-spacing marker are routed again in the next pass, up to three passes; a net once routed again is not held in a later pass. On route-10's partition the third pass leaves nothing beside a changed net. Sign-off counts 299 nets routed again (eco-1h on route-04: 305), within the goal of 329 that the patch gives, against 19,855 in release 1.0, and passes; the run is recorded, and `signoff run --release` gives SIGNOFF PASS (runs/eco-1.rst). The base top with eco-1h's partition passes its sign-off too (recorded; setup +5.3 ps at SS, hold +5.2 ps at FF) and the own checks flat-timing, scan-shift, ir-sum and slvt. ECO 2's layout holds the same nets (eco-2d on route-09: 589 nets routed again against its goal of 616). ECO 2's check also leaves out the markers that the same check finds on the base top's database, and sends back the neighbours of a marker that names one net, with a fourth pass for them. On route-10's top its fourth pass left no marker (eco-2f), but it is not yet signed off on the current sources, and release 1.1 is not made. Release 1.0 (tag `v1.0`) builds the signed-off revisions.

**Current sources.** Two changes since release 1.0 move the layout of both levels, which are therefore laid out again as route-10 (runs/route-10.rst). The ordered queue now sends ready rows on `pa_` one a cycle (477ae1a, below), where release 1.0's top sends rows read back from its register file at four in five cycles. And every flow stage that times ports reads the SDC again once its parasitics are in (2c67f88), because the register that the port budgets count from had been chosen on an unannotated clock tree. Both levels of route-10 are signed off: SIGNOFF PASS on the partition and on the top, each recorded and with `--release`. The top's final stage gives one repeater at the end of a long wire a narrower buffer with half the input capacitance (7d05bc9), since its input was 0.2 ps over the slew limit, and swaps the cells of every input path with under 20 ps to SLVT and input-fed clock gates to LVT (981a3d8), since flat timing counts the input budgets from a register 12.8 ps later than the top's. All six own checks pass on route-10 (fourstate, scan-shift, slvt, partitions, ir-sum and flat-timing). ECO 1 on route-10's partition (eco-1j) is signed off, recorded and with `--release`, and the base top with it passes its sign-off and own checks. ECO 2 on route-10's top is routed (eco-2f) but not signed off. The table below gives release 1.0's figures, and the one after it route-10's.

**RTL freeze.** The RTL is frozen at commit 0adaafe. Four later changes each have a reason from a check or a test: d75a0e5 delays the RTL's own assertions until the reset has acted, because sign-off's netlist simulations start from random register contents; 82eab1c wires the constant bank bit of each fetch lane's index instead of storing it, because sign-off's rtl check found the stored bit unreset; and 4c92345 writes the constant leader bits of the merge, crossbar and collect units as constants, because sign-off's rtl check could prove 24 of their registers only by random runs; and 477ae1a counts the entry of a row sent in the current cycle as free in the ordered queue's read-ahead, because the testbench run `backlog` found rows read back from the queue leaving on `pa_` at four in five cycles (record bench-backlog). Further RTL changes need a reason from a report, a review or a failing test. The two late changes are ECOs on the frozen design (`eco/`).

## Targets and results

Each figure comes from record signoff-02, `make signoff` from a clean checkout at the sources of commit d89e59e, unless its row names another run. The ECO 1 column is eco-1h's, from its recorded sign-offs at both levels and the own checks of the base top with its partition. The base is the partition of route-04 under the top of route-09. ECO 1 is its changed partition under the base top, and ECO 2, the final revision, is ECO 1's partition under ECO 2's top. Where an ECO column is empty, the figure is the base's: that level is the base's database.

| target | specification | base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at every level | partition and top PASS | partition PASS (also with `--release`), top PASS | top PASS (release 1.0, eco-2b) |
| clock, func mode, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | partition: setup +32.0 ps, hold +8.4 ps (FF); top: setup +5.3 ps, hold +5.2 ps (FF) | partition: setup +32.3 ps, hold +8.5 ps (FF); top: setup +5.3 ps, hold +5.2 ps (FF) | top: setup +5.4 ps, hold +0.1 ps (SS), +10.4 ps (FF) |
| scan shift, shift mode | 100 MHz | partition: setup +5.29 ns; top: setup +1.88 ns; hold as in func | partition +5.28 ns; top +1.87 ns | top +1.83 ns |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 (sign-off bench) | 2.687 | 2.687, with the round bit clear; the round-bit runs are in runs/eco-2.rst |
| hit latency to the ordered queue | within 10 cycles | row written 9 cycles after acceptance; on `pa_` after 13 (bench, 0adaafe) | | |
| cells per partition | about 22,000 | 26,665 at synthesis, 32,578 placed | 26,660 at synthesis, 32,620 placed | |
| top's own cells | about 17,000 | 33,038 at synthesis, 46,752 placed | | 32,763 at synthesis, 46,799 placed |
| placed cells, four partitions and the top | about 105,000 | 177,064 (see below) | 177,232 | 177,279 |
| cells an ECO adds or moves | at most 250 per level | | 105 added, 0 moved | 124 added, 0 moved |
| partition utilization | 46% | 46.4% routed | 46.4% | |
| channels between partitions | at most 12 um | 10.0 um (own check `partitions`) | | |
| SLVT share per level | at most 25% | partition 0.0%, top 0.2% (own check `slvt`) | partition 0.0%, top 0.2% | not run |
| clock insertion | at most 595 ps | 451.3 to 520.6 ps (own check `flat-timing`) | up to 520.6 ps | up to 521.3 ps |
| skew across levels, within a partition | 100 ps, 80 ps | 69.5 ps across levels; 44.1 ps in each partition | 69.2 ps; 43.6 ps | 70.7 ps; 43.4 ps |
| port registers, clock-pin slew | within 50 ps of their mean; 60 ps at TT | top 16.2 ps at SS, 13.5 at TT, 13.1 at FF; 51.4 ps at most, 0 of 8,184 pins over | | top 15.7 ps at SS; 53.7 ps at most |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 0.68% VDD, 0.63% VSS; top 1.39% VDD, 1.23% VSS; sum 2.07% and 1.87% (own check `ir-sum`) | sum 2.07% and 1.87% | sum 2.07% and 1.87% |
| power, workload activity | | partition 42.1 mW (typical), top 229.8 mW with its four partitions | partition 42.1 mW, top 229.8 mW | top 229.8 mW |
| flat timing across both levels | setup and hold in both modes at SS, TT and FF | setup +1.5 ps at SS, hold +5.8 ps at FF (func) | setup +3.2 ps at SS, hold +8.3 ps at SS, +6.0 ps at FF | setup +3.8 ps at SS, hold +0.6 ps at SS, +7.3 ps at FF |
| scan shift through every chain, layout delays | shifts at SS and FF | 16 chains at the top and 4 in the partition, 64 bits through each at both corners | same | same |
| DRC, routing | clean | 0 router violations and 0 DRC at both levels; the top's deck drew 230 of the die's 1,150 windows | 0 and 0 | 0 and 0 |

Route-10, the base at the current sources, from its recorded sign-offs of this revision (runs/route-10.rst) and the own checks run on it:

| target | specification | route-10 partition | route-10 top (with four route-10 partitions) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, recorded and with `--release` | PASS, recorded and with `--release` |
| clock, func mode, SS | 1.0 GHz | setup +40.9 ps, hold +8.8 ps (FF) | setup +6.7 ps, hold +5.6 ps (FF), +19.1 ps (SS) |
| scan shift | 100 MHz | setup +5.31 ns | setup +1.99 ns |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 (sign-off bench) | 2.687 |
| rows held by `pa_ready` | one a cycle | | 100 rows in 100 cycles (bench run `backlog`) |
| cells | about 22,000 and 17,000 | 26,665 at synthesis, 32,485 placed | 32,949 at synthesis, 46,655 placed; 127,952 over all levels |
| SLVT share | at most 25% | 0.0% (4 cells) | 0.5% (218 cells) |
| clock insertion, skew | 595 ps; 100 ps across levels, 80 ps in a partition | 41.1 ps in each partition (flat) | 538.0 ps at most, 68.5 ps across levels (own check `flat-timing`) |
| port registers | within 50 ps of their mean | 13.3 ps at SS | 23.5 ps at SS |
| static IR drop | 3% (1.0% partition, 2.0% top) | 0.68% VDD, 0.63% VSS | 1.33% VDD, 1.21% VSS; sum 2.00% and 1.84% (own check `ir-sum`) |
| power, workload activity | | 42.1 mW | 229.9 mW with its four partitions |
| flat timing across both levels | setup and hold in both modes at SS, TT and FF | | setup +4.3 ps at SS, hold +7.4 ps at FF (func); passes in both modes |
| DRC, routing | clean | 0 router violations, 0 DRC | 0 router violations, 0 DRC |

Figures of paths that touch an SRAM are estimates: the kit's SRAM and register-file views are typical only, and sign-off derates them by 10%. The IR drop and power of the register files rest on the power figures of the specification, so they are estimates too.

The plan's 105,000 cells were estimates before synthesis. Synthesis in ASAP7 gave 26,665 cells per partition, 19,137 of them in the per-slot reference counts (`u_refcount`), and 33,038 at the top, where the ordered queue's ready map (`u_order`, 9,853 cells placed on route-06) and the write-back registers of the 256-bit buses (`u_wb`, 7,562) are the largest. The layout then added repair, slew and hold buffers and the clock trees: 5,913 cells per partition and 13,714 at the top (route-08, where placement alone inserted 4,080 slew buffers on long nets to the partitions' pins and the tree stage 5,153 hold buffers). Sign-off counts 128,079 cells over all levels (`all_levels_cells`), which takes each partition at its synthesized size.

## Layout

| level | die | macros | scan chains |
|---|---|---|---|
| `vrc_bank` | 102.276 x 163.08 um | 4 `fakeram7_64x28` tag ways, 2 `fakeram_256x128` data halves | 4, 945 or 946 flops |
| `batna_vrc` | 459.104 x 243.08 um | 4 partitions, 4 `fakeregfile_64x64` miss queues, 1 `fakeregfile_128x64` ordered queue | 16, a top segment followed by a partition chain |

![Routed partition of route-04, cells coloured by unit](runs/route-04-vrc_bank-units.png)

The specification (`doc/specification.rst`) derives the outlines, the spine, the clock trunks and the power grid; `doc/interface.rst` gives every port and rule that verification works from. The runs that decided the layout are recorded in `runs/`.

## Use

```
make bench             # the self-checking testbench, all runs (Verilator)
make bench-fault       # each fault case in tests/cases breaks a copy of the RTL, and its bench run must fail
make hash-test         # the hash's grid rules on vrc_hash
make model             # the Murphi protocol models (rumur; outside CI)
make place             # synthesis to placement; the top places on the routed partition
make gds abstract      # clock trees, routing, repair, final views, GDS and the partition's abstract
make checks            # the project's own checks, each with a -fault target
make signoff           # both levels to GDS, then signoff and the own checks on every revision (below)
make ci                # what CI runs: .ci/run calls it with an empty HOME
make eco1-bench        # ECO 1's patches applied to a copy under build/eco1, and its bench
make eco1-paths        # the 20 worst setup paths at SS that ECO 1 leaves alone, on the ECO and on the base
make eco1-top          # the base top with ECO 1's partition: sign-off and the own checks
make eco2-bench        # ECO 1's and ECO 2's patches on a copy under build/eco2, and its bench
make eco2              # ECO 2's patch put into the top's routed database, with its final swaps (eco/eco2)
make eco2-signoff      # ECO 2's sign-off in its patched copy
make eco2-checks       # flat-timing, scan-shift, ir-sum and slvt on ECO 1's partition under ECO 2's top
make handoff           # the hand-off views of the base and the final revision (below)
```

The ECOs keep the frozen design's sources as they are. Each one's RTL, document, model and bench changes are patches in `eco/`, which these targets apply to a copy; the layout side is a script on the routed database with a sign-off configuration of its own (`signoff/vrc_bank_eco1.toml`, `signoff/batna_vrc_eco1.toml`, `signoff/batna_vrc_eco2.toml`).

| revision | level | verdict | cells added + moved (limit 250) | setup SS, hold FF | record |
|---|---|---|---|---|---|
| ECO 1, release 1.0 | `vrc_bank` | SIGNOFF PASS (recorded at release 1.0) | 105 + 0, 63 removed, 1 resized | +34.1 ps, +8.6 ps | runs/eco-1.rst, eco-1d |
| ECO 1, after release 1.0 | `vrc_bank` | SIGNOFF PASS (recorded; `--release` passes): 305 nets routed again against a goal of 329 | 105 + 0, 63 removed, 1 resized | +32.3 ps, +8.5 ps | runs/eco-1.rst, eco-1h |
| ECO 1, current sources | `vrc_bank` on route-10 | SIGNOFF PASS (recorded; `--release` passes): 299 nets routed again against a goal of 329 | 105 + 0, 63 removed, 1 resized | +44.8 ps, +8.4 ps | runs/eco-1.rst, eco-1j |
| ECO 1 | `batna_vrc` with ECO 1's partition | SIGNOFF PASS (recorded, with eco-1h's partition); flat-timing, scan-shift, ir-sum and slvt pass | 0 (the base top's database) | +5.3 ps, +5.2 ps | runs/eco-1.rst, runs/route-09.rst |
| ECO 1, current sources | route-10's `batna_vrc` with eco-1j's partition | SIGNOFF PASS (recorded, 30 passed); flat-timing, scan-shift, ir-sum and slvt pass | 0 (the base top's database) | +6.7 ps, +5.6 ps | runs/eco-1.rst, runs/route-10.rst |
| ECO 2 | `batna_vrc` on ECO 1's partition | SIGNOFF PASS (recorded); flat-timing, scan-shift and ir-sum pass | 124 + 0, 77 removed, 2 resized and 22 swapped in flavour | +5.4 ps, +0.1 ps (SS) | runs/eco-2.rst, eco-2b |

In the mutants check of the top with ECO 1's partition, and of ECO 2's top, mutants 14 and 107 survive (96.7% and 95%, above the bars, at the current RTL). Both hold bank 2's write-buffer head, and neither can change an output, because under the two write credits and the read turns the buffer never holds two writes (runs/eco-1.rst, review finding C2).

The test command is `make ci`. It runs the hash unit test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, `--only lock,design,bench` on the ECO revisions' patched copies (ECO 1's partition, the top with it, and ECO 2's top), the partition's flow through placement with its floorplan and scan check, and `signoff run --early` at both levels.

`make signoff` builds both levels to GDS, then runs every sign-off step of the three revisions, up to four at a time. Each step writes its verdict to `build/signoff/steps/`, all of them go to `build/signoff/verdicts.txt`, and the target fails if any step did. The steps are ECO 1's layout and then its partition's sign-off; ECO 2's layout up to its detailed route, and then its final stage; the base partition's sign-off and then the base top's; the base top with ECO 1's partition; ECO 2's top; and the own checks of each revision once its top is signed off. The order keeps the runs within the machine's 47 GB. A top's sign-off takes about 20 GB in its first 20 minutes and about 9 GB after that, and ECO 2's detailed route of the top takes 24 GB at 8 threads (eco-2c and eco-2d; 27 GB at 12 threads when it routed every net). The base top's sign-off therefore runs beside ECO 1's layout and is past its first 20 minutes when ECO 2's layout, which synthesizes, proves and places first, reaches its detailed route; the other tops' sign-offs and the base's own checks wait until that route has ended. `SIGNOFF_RESUME=1` keeps the verdicts of a stopped run and runs only the steps that have none. The ECO layouts are file targets, so a stopped run restarts from the stage whose inputs changed. A whole run takes longer than one working session on this machine. Record signoff-02 is the run from a clean checkout that signs off release 1.0. Its base stages ran at commit 32ea8ab, and the checksum records of every base stage's inputs match the release's; the sign-off steps ran at 8ce25fa and, after a fix to ECO 2's sign-off recipe, at d89e59e with `SIGNOFF_RESUME=1`. The netlists, DEFs, databases, abstracts and timing views that were compared equal, byte for byte, those from which the recorded sign-offs were made (the SPEF files but for their date line; the GDS files were not compared), and every figure of its sign-off runs equals the recorded one but the simulation time. Its sign-off steps took 4.2 hours, after 5.3 hours to build both levels. Record signoff-01 is the earlier run from a clean checkout, at commit 1425f24, when the partition came out OPEN and the top FAIL.

## Hand-off views

`make handoff` writes the views that chip integration takes, for the base revision into `build/handoff/base/` and for the final revision (ECO 1's partition under ECO 2's top) into `build/handoff/final/`. It builds the databases that they come from when these are missing, ECO 2's included. `make handoff-base` and `make handoff-final` build one revision. The views are not committed. Each revision's source folders are make variables (`HANDOFF_BASE_BANK`, `HANDOFF_BASE_TOP`, `HANDOFF_FINAL_BANK`, `HANDOFF_FINAL_TOP`), each holding a level's `6_final.odb`, `6_final.def`, `6_final.spef` and `scan_chains.txt`, and `HANDOFF_DIR` moves the output. `doc/integration.rst` is written for the chip team.

| view | files, for each level (`vrc_bank`, `batna_vrc`) |
|---|---|
| layout | `LEVEL.gds`, the top's with the partition merged |
| abstract | `LEVEL.lef` |
| timing | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` (SS, TT, FF), each written in an OpenROAD session of its own and without port drivers |
| netlists | `LEVEL.v` without supplies and without the cells that have no logic, `LEVEL_pg.v` with every cell and its supply pins |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef`, one extraction linked under three names, since the kit has one set of extraction rules |
| constraints | `LEVEL_MODE_CORNER.sdc` for `func` and `shift` at each corner, every port delay a number counted from the clock port, with no call to sign-off's helper |
| scan | `LEVEL_scan_chains.txt`, the chain order of the layout |
| list | `views.sha256` |

The SDC comes per corner because the budgets count from the mean clock arrival at the registers, which differs between corners. Each one is checked by timing the final database with it and with the project's SDC: every port's worst setup and hold slack, and the worst and total slack, must agree within 0.05 ps. `make handoff-fault` shows that check failing on an SDC whose port delays leave out the clock arrival. `make handoff` has built both revisions: the base from route-04 and route-09, and the final revision from eco-1d and eco-2b, 34 views each, with all 12 SDC checks of each revision passing.

## Tools

`signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, rumur (Debian package) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Open

- The flavour swaps of the final stage fix setup on the routed wires without moving one. They do not shorten the fetch data paths, whose multiplexers stand 300 um west of their registers; the repair stage's last route took 103 ps from them on route-08.
- Global route of the top takes 45 minutes, most of it in overflow rounds that end by taking the double-spacing rule off three clock nets.
- The scan chains step between clock trees at the top, since they are stitched by place alone; the repair stage holds those steps at FF.
- ECO 2's top holds setup by +5.4 ps and hold by +0.1 ps at SS. The hold path runs from a `pt_key` port through an input buffer that the final swaps made SLVT.
- The router cannot keep a routed database's wires as they are (runs/eco-route.rst). Extraction in the routing session drops the router's 55,805 minimum-area patches, which gave the flow's repair stage over a million violations; it is why that stage routes every net again. Read back, the router stops on scan flops' SE pins that the first route reached along M2 (DRT-1231), even with no change: the smallest case is `detailed_route` on the partition's released `6_final.odb`. It also writes anew every clock net with a non-default rule, whose pin pieces the first route tapered. The ECO routes therefore hold those two kinds of net as special nets with copies of their wires. The router keeps no corner spacing to such copies, and its own check run in the routing session misses the markers beside them, so ECO 1's route checks each pass in a session of its own and routes the held nets that a marker names again (eco-1h, two passes; eco-1j, three). The flow's repair stage was not tried with this method on route-09.
- ECO 2 on the signed-off route-10 top (eco-2f) is routed in four passes with no marker left beside a changed net. Its sign-off is OPEN: 28 checks pass, `frozen` included, and the goal of at most 616 rerouted nets is missed with 651. Of its own checks, scan-shift, slvt and ir-sum pass, and flat-timing misses setup at SS by 1.1 ps on one `pt_key` path into `u_ingress/entry_leader[2]` through the patch's gates. Both stand in `signoff/pending` (runs/eco-2.rst). Its fourth pass and the check before it were run with the make macro's commands after the stage had stopped at three passes. The 20 worst paths that ECO 2 leaves alone were not compared with the base's.
- Mutants 14 and 107 of the ECO tops' draws survive, since the second entry of each bank's write buffer is never used (above). The base top's draw at the current RTL has no survivor, once the `reuse` run gained a miss right behind a hit in one set (commit c0e6716).
- Record signoff-02 ran in a clone with no lock beside it, so its lock check was not applicable at any level. The lock is compared where the checkout has one, as in the runs recorded in `runs/signoff.csv`.
- At commit e159233, `signoff run --release` gave SIGNOFF PASS on the base's partition (route-04, 29 checks passed) and top (route-09, 30 passed) and on ECO 1's partition (eco-1h, 30 passed). At the current sources it gives SIGNOFF PASS on route-10's partition (29 passed) and on ECO 1 on that partition (eco-1j, 30 passed). route-10's top gives SIGNOFF PASS with `--release` too (30 passed), and ECO 2 on it is not signed off.
