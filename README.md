# Batna-VRC

Batna-VRC is the vertex reuse cache between the tessellator and the domain shaders of one geometry engine in a desktop GPU. It takes up to four domain points a cycle, looks each one up among 1,024 shaded vertices, sends misses to the domain shaders two a cycle and hands primitive assembly one index per point in arrival order. It is built in ASAP7 at 1.0 GHz as four bank partitions (`vrc_bank`) in a row along the north edge and a shared top (`batna_vrc`) whose logic and queues form a spine along the south edge, with 29 SRAM macros in all. The chip carries eight copies.

![Routed top level, M3 to M7](runs/route-03-batna_vrc.png)

**Status: not signed off.** Both levels are routed to GDS, and `signoff` has run whole at both levels in both modes. The partition routes clean and meets setup and hold at every corner; the top misses setup, hold and the clock targets (run route-03). Every miss stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 0adaafe, from which both routed levels are built. One later change, in commit d75a0e5, only delays the RTL's own assertions until the reset has acted, because sign-off's netlist simulations start from random register contents and the assertions fired before the reset did. Further RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | partition: setup +25.9 ps, hold +5.8 ps (FF); top: setup -43.2 ps, hold -98.4 ps (FF) | route-02, route-03 sign-off; RTL 0adaafe, flow d448892 |
| scan shift, shift mode | 100 MHz | partition: setup +5.10 ns, hold +5.8 ps; top: setup +2.18 ns, hold -98.4 ps (FF) | route-02, route-03 (sign-off) |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 | bench `+test=workload`, 0adaafe |
| hit latency to the ordered queue | within 10 cycles | row written 9 cycles after acceptance; on `pa_` after 13 | bench, 0adaafe |
| cells per partition | about 22,000 (size bar 1.5 x 44,000) | 26,831 at synthesis | route-02, 0adaafe |
| top's own cells | about 17,000 (size bar 1.5 x 34,000) | 33,081 at synthesis | route-03, 0adaafe |
| partition utilization | 46% | 46.2% routed | own check `partitions`, route-02 |
| channels between partitions | at most 12 um | 10.0 um | own check `partitions`, route-03 |
| SLVT share per level | at most 25% | partition 0.0%, top 0.3% | own check `slvt`, route-02, route-03 |
| clock insertion | at most 595 ps | 460.8 to 667.2 ps (late at the spine's registers) | own check `flat-timing`, route-03 |
| skew across levels, within a partition | 100 ps, 80 ps | 206.4 ps across levels; 40.8 ps in each partition | own check `flat-timing`, route-03 |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 1.75%, top 9.38% (VDD, fed at bumps 50 um apart); sum 11.1% | sign-off `ir`, own check `ir-sum`, route-02, route-03 |
| power, workload activity | | partition 42.0 mW (typical), top 228.7 mW with its four partitions | sign-off `power`, route-02, route-03 |
| DRC, routing | clean | partition 0 router violations, 0 DRC; top 0 router violations, 0 DRC | route-02, route-03 |

Figures of paths that touch an SRAM are estimates: the kit's SRAM and register-file views are typical only, and sign-off derates them by 10%.

## Layout

| level | die | macros | scan chains |
|---|---|---|---|
| `vrc_bank` | 102.276 x 163.08 um | 4 `fakeram7_64x28` tag ways, 2 `fakeram_256x128` data halves | 4, 945 or 946 flops |
| `batna_vrc` | 459.104 x 243.08 um | 4 partitions, 4 `fakeregfile_64x64` miss queues, 1 `fakeregfile_128x64` ordered queue | 16, a top segment followed by a partition chain |

The specification (`doc/specification.rst`) derives the outlines, the spine, the clock trunks and the power grid; `doc/interface.rst` gives every port and rule that verification works from. The runs that decided the layout are recorded in `runs/`.

## Use

```
make bench             # the self-checking testbench, all runs (Verilator)
make hash-test         # the hash's grid rules on vrc_hash
make model             # the Murphi protocol models (rumur; outside CI)
make place             # synthesis to placement, partition first, then the top
make gds abstract      # clock trees, routing, final views, GDS and the partition's abstract
make checks            # the project's own checks, each with a -fault target
make signoff           # both levels to GDS, signoff at each, then the own checks
make ci                # what CI runs: .ci/run calls it with an empty HOME
```

The test command is `make ci`. It runs the hash unit test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its floorplan and scan check, and `signoff run --early` at both levels.

`make signoff` takes a few hours. It writes each verdict to `build/signoff/verdicts.txt`. It has not yet been run from a clean checkout: the figures above come from the stage-by-stage runs of route-02 and route-03, with `signoff run` started by hand on their databases.

## Tools

`signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, rumur (Debian package) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Open

- The items in `signoff/pending`: the top's setup, hold and clock targets, the partition's IR drop at its tag macros, and a few slew pins.
- An ECO stage on the routed databases for the last timing and slew misses.
- A whole `make signoff` from a clean checkout.
