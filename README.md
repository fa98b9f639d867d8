# Batna-VRC

Batna-VRC is the vertex reuse cache between the tessellator and the domain shaders of one geometry engine in a desktop GPU. It takes up to four domain points a cycle, looks each one up among 1,024 shaded vertices, sends misses to the domain shaders two a cycle and hands primitive assembly one index per point in arrival order. It is built in ASAP7 at 1.0 GHz as four bank partitions (`vrc_bank`) in a row along the north edge and a shared top (`batna_vrc`) whose logic and queues form a spine along the south edge, with 29 SRAM macros in all. The chip carries eight copies.

![Routed top of route-10, cells coloured by unit](runs/route-10-batna_vrc.png)

**Status.** The current sources carry two changes since release 1.0 (tag `v1.0`, commit d89e59e): the ordered queue sends ready rows on `pa_` one a cycle (477ae1a), and every flow stage that times ports reads the SDC again once its parasitics are in (2c67f88). Their base layout is route-10 (runs/route-10.rst). Its partition and top each give SIGNOFF PASS, recorded and with `--release`, and all six own checks pass (fourstate, scan-shift, slvt, partitions, ir-sum and flat-timing). ECO 1 on route-10's partition (eco-1j) gives SIGNOFF PASS, recorded and with `--release`, and the base top with it passes its sign-off and the own checks flat-timing, scan-shift, ir-sum and slvt. ECO 2 on route-10's top (eco-2f), the final revision, is routed, and its sign-off is OPEN on two items listed in `signoff/pending` and below. Release 1.1 is therefore not made, and integration takes release 1.0, whose `make signoff` from a clean checkout signed off every level of all three revisions (record signoff-02). Release 1.0's top sends rows read back from the ordered queue at four in five cycles.

**RTL freeze.** The RTL is frozen at commit 0adaafe. Each later change has a reason from a check or a test: d75a0e5 delays the RTL's own assertions until the reset has acted, because sign-off's netlist simulations start from random register contents; 82eab1c wires the constant bank bit of each fetch lane's index; 4c92345 writes the constant leader bits of the merge, crossbar and collect units as constants, which sign-off's rtl check could prove only by random runs; and 477ae1a counts the entry of a row sent in the current cycle as free in the ordered queue's read-ahead, because the testbench run `backlog` found rows leaving at four in five cycles (record bench-backlog). The two late changes are ECOs on the frozen design (`eco/`).

## Targets and results

Figures come from the recorded sign-off runs of route-10's partition and top, of eco-1j and of eco-2f (runs/route-10.rst, runs/eco-1.rst, runs/eco-2.rst, runs/signoff.csv), and from the own checks run on them. The top's column is route-10's top with four route-10 partitions; ECO 1's is its partition, and the base top with it, which keeps the base top's figures; ECO 2's is its top with eco-1j's partition.

| target | specification | partition (route-10) | top (route-10) | ECO 1 (eco-1j) | ECO 2 (eco-2f) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at every level | PASS, recorded and with `--release` | PASS, recorded and with `--release` | PASS, recorded and with `--release`; the top with it PASS | OPEN: `eco_nets_rerouted` 651 against 616 |
| clock, func mode, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup +40.9 ps, hold +8.8 ps (FF) | setup +6.7 ps, hold +5.6 ps (FF), +19.1 ps (SS) | setup +44.8 ps, hold +8.4 ps (FF) | setup +8.2 ps, hold +6.1 ps (FF), +20.9 ps (SS) |
| scan shift, shift mode | 100 MHz | setup +5.31 ns | setup +1.99 ns | setup +5.30 ns | |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 (sign-off bench) | 2.687 | 2.687 | |
| rows held by `pa_ready` | one a cycle | | 100 rows in 100 cycles (bench run `backlog`) | | |
| hit latency to the ordered queue | within 10 cycles | | row written 9 cycles after acceptance (bench, at 0adaafe) | | |
| cells | about 22,000 per partition, 17,000 at the top, 105,000 in all | 26,665 at synthesis, 32,485 placed | 32,949 at synthesis, 46,655 placed; 127,952 over all levels | 26,660 at synthesis | |
| cells an ECO adds or moves | at most 250 per level | | | 105 added, 0 moved (63 removed, 1 resized) | 125 added, 0 moved (79 removed) |
| partition utilization, channels | 46%, at most 12 um | 46% | 10.0 um (own check `partitions`) | | |
| SLVT share per level | at most 25% | 0.0% (4 cells) | 0.5% (218 cells) | | passes (own check `slvt`) |
| clock insertion, skew | 595 ps; 100 ps across levels, 80 ps in a partition | 41.1 ps in each partition | 538.0 ps at most, 68.5 ps across levels (own check `flat-timing`) | | 538.1 ps, 69.1 ps across levels, 41.7 ps in each partition |
| port registers, clock-pin slew | within 50 ps of their mean | 13.3 ps at SS | 23.5 ps at SS | | |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | 0.68% VDD, 0.63% VSS | 1.33% VDD, 1.21% VSS; sum 2.00% and 1.84% (own check `ir-sum`) | 0.68%, 0.63% | 1.33%, 1.21%; sum 2.00% and 1.84% |
| power, workload activity | | 42.1 mW | 229.9 mW with its four partitions | 42.1 mW | |
| flat timing across both levels | setup and hold in both modes at SS, TT and FF | | setup +4.3 ps at SS, hold +7.4 ps at FF (func); passes in both modes | passes under the base top | setup -1.1 ps at SS (func); hold +7.0 ps at FF |
| scan shift through every chain, layout delays | shifts at SS and FF | | 16 chains at the top and 4 in the partition | passes | passes |
| DRC, routing | clean | 0 router violations, 0 DRC | 0 router violations, 0 DRC | 0 and 0 | 0 and 0 |

An empty cell of an ECO column means that the ECO leaves that level's figure as the base's, or that the figure was not read on that revision. Figures of paths that touch an SRAM are estimates: the kit's SRAM and register-file views are typical only, and sign-off derates them by 10%. The IR drop and power of the register files rest on the power figures of the specification, so they are estimates too.

The plan's 105,000 cells were estimates before synthesis. Synthesis in ASAP7 gave 26,665 cells per partition, 19,137 of them in the per-slot reference counts (`u_refcount`), and 32,949 at the top, where the ordered queue's ready map (`u_order`) and the write-back registers of the 256-bit buses (`u_wb`) are the largest. Layout then adds repair, slew and hold buffers and the clock trees. Sign-off counts 127,952 cells over all levels (`all_levels_cells`), which takes each partition at its synthesized size.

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

The ECOs keep the frozen design's sources as they are. Each one's RTL, document, model and bench changes are patches in `eco/`, which these targets apply to a copy. The layout side is a script on the routed database with a sign-off configuration of its own (`signoff/vrc_bank_eco1.toml`, `signoff/batna_vrc_eco1.toml`, `signoff/batna_vrc_eco2.toml`). An ECO route lays out only the nets that the patch changed. It holds the scan-enable nets and the clock nets with a non-default rule as special nets with copies of their wires, because the router cannot read their wires back (runs/eco-route.rst). The router's own check then runs in a session of its own after each pass, and the nets beside a marker are routed again in the next pass.

| revision | level | verdict | cells added + moved (limit 250) | nets routed again (goal) | setup SS, hold FF | record |
|---|---|---|---|---|---|---|
| ECO 1 | `vrc_bank` on route-10 | SIGNOFF PASS (recorded; `--release` passes) | 105 + 0, 63 removed, 1 resized | 299 (329) | +44.8 ps, +8.4 ps | runs/eco-1.rst, eco-1j |
| ECO 1 | route-10's `batna_vrc` with eco-1j's partition | SIGNOFF PASS (recorded); flat-timing, scan-shift, ir-sum and slvt pass | 0 (the base top's database) | | +6.7 ps, +5.6 ps | runs/eco-1.rst, runs/route-10.rst |
| ECO 2 | `batna_vrc` on route-10, with eco-1j's partition | SIGNOFF OPEN (28 passed); scan-shift, slvt and ir-sum pass, flat-timing fails | 125 + 0, 79 removed | 651 (616) | +8.2 ps, +6.1 ps | runs/eco-2.rst, eco-2f |

In the mutants check of the top with ECO 1's partition, and of ECO 2's top, mutants 14 and 107 survive (96.7% and 95%, above the bars). Both hold bank 2's write-buffer head, and neither can change an output, because under the two write credits and the read turns the buffer never holds two writes (runs/eco-1.rst, review finding C2).

The test command is `make ci`. It runs the hash unit test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, `--only lock,design,bench` on the ECO revisions' patched copies (ECO 1's partition, the top with it, and ECO 2's top), the partition's flow through placement with its floorplan and scan check, and `signoff run --early` at both levels.

`make signoff` builds both levels to GDS, then runs every sign-off step of the three revisions, up to four at a time. Each step writes its verdict to `build/signoff/steps/`, all of them go to `build/signoff/verdicts.txt`, and the target fails if any step did. The steps are ECO 1's layout and then its partition's sign-off; ECO 2's layout up to its detailed route, and then its final stage; the base partition's sign-off and then the base top's; the base top with ECO 1's partition; ECO 2's top; and the own checks of each revision once its top is signed off. The order keeps the runs within the machine's 47 GB: a top's sign-off takes about 20 GB in its first 20 minutes and about 9 GB after that, and ECO 2's detailed route of the top about 21 GB at 8 threads. The base top's sign-off therefore runs beside ECO 1's layout, and the other tops' sign-offs and the base's own checks wait until ECO 2's route has ended. `SIGNOFF_RESUME=1` keeps the verdicts of a stopped run and runs only the steps that have none. The base stages and the ECO layouts restart from the stage whose inputs changed. Building both levels takes about five hours on this machine, and the sign-off steps about four more.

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

- ECO 2 on route-10 (eco-2f) misses its goal of at most 616 nets routed again, with 651 by sign-off's count (451 nets of the base with other wires, 211 of them the patch's, and the new and removed nets). Flat timing of its top with eco-1j's partition misses setup at SS by 1.1 ps on one `pt_key` path into `u_ingress/entry_leader[2]` through the patch's gates. Both stand in `signoff/pending` (runs/eco-2.rst). The 20 worst paths that ECO 2 leaves alone were not compared with the base's.
- Release 1.0's ECO 2 top (eco-2b) holds hold at SS by +0.1 ps, on a `pt_key` path through an input buffer that the final swaps made SLVT.
- The hand-off views have been built for release 1.0's revisions only (34 views each, all 12 SDC checks of each passing), not from route-10 or the ECOs on it.
- The flavour swaps of the final stage fix setup on the routed wires without moving one. They do not shorten the fetch data paths, whose multiplexers stand 300 um west of their registers.
- The scan chains step between clock trees at the top, since they are stitched by place alone; the repair stage holds those steps at FF.
- The router cannot keep a routed database's wires as they are (runs/eco-route.rst), so the flow's repair stage routes every net again, and the ECO routes hold the scan-enable and rule-bearing clock nets as described above. The flow's repair stage was not tried with that method.
- Mutants 14 and 107 of the ECO tops' draws survive, since the second entry of each bank's write buffer is never used (above).
