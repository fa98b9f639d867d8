# Batna-VRC

Batna-VRC is the vertex reuse cache between the tessellator and the domain shaders of one geometry engine in a desktop GPU. It takes up to four domain points a cycle, looks each one up among 1,024 shaded vertices, sends misses to the domain shaders two a cycle and hands primitive assembly one index per point in arrival order. It is built in ASAP7 at 1.0 GHz as four bank partitions (`vrc_bank`) in a row along the north edge and a shared top (`batna_vrc`) whose logic and queues form a spine along the south edge, with 29 SRAM macros in all. The chip carries eight copies.

![Routed top level, M3 to M7](runs/route-03-batna_vrc.png)

**Status: not signed off.** The partition is signed off: `signoff run signoff/vrc_bank.toml` gives SIGNOFF PASS on its route-04 database, both modes at every corner. The top is not: its last whole sign-off (route-03) misses setup, hold, slew, the static drop and the clock targets. Its clock tree, power grid and a repair stage on the routed database have since been rebuilt (route-05), but the top has not been signed off on them yet. Every miss stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 0adaafe. Two later changes each have a reason from a failing check: d75a0e5 delays the RTL's own assertions until the reset has acted, because sign-off's netlist simulations start from random register contents, and 82eab1c wires the constant bank bit of each fetch lane's index instead of storing it, because sign-off's rtl check found the stored bit unreset. Further RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | partition: setup +32.0 ps, hold +8.4 ps (FF); top: setup -43.2 ps, hold -98.4 ps (FF) | partition route-04 sign-off, RTL 82eab1c, flow 3a67a76; top route-03 sign-off, RTL 0adaafe |
| scan shift, shift mode | 100 MHz | partition: setup +5.29 ns, hold +8.4 ps (FF); top: setup +2.18 ns, hold -98.4 ps (FF) | route-04, route-03 (sign-off) |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 | bench `+test=workload`, 0adaafe |
| hit latency to the ordered queue | within 10 cycles | row written 9 cycles after acceptance; on `pa_` after 13 | bench, 0adaafe |
| cells per partition | about 22,000 (size bar 1.5 x 44,000) | 26,665 at synthesis | route-04, 82eab1c |
| top's own cells | about 17,000 (size bar 1.5 x 34,000) | 33,081 at synthesis | route-03, 0adaafe |
| partition utilization | 46% | 46.4% routed (sign-off) | route-04 |
| channels between partitions | at most 12 um | 10.0 um | own check `partitions`, route-03 |
| SLVT share per level | at most 25% | partition 0.0%, top 0.3% | own check `slvt`, route-02, route-03 |
| clock insertion | at most 595 ps | 485.8 to 694.4 ps (late at the spine's registers); 460.8 to 667.2 ps on route-03 | own check `flat-timing` script, route-05 (routed top, not repaired) with route-04 |
| skew across levels, within a partition | 100 ps, 80 ps | 208.5 ps across levels; 44.1 ps in each partition | own check `flat-timing` script, route-05 with route-04 |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 0.68% VDD, 0.63% VSS; top 9.38% VDD on the old grid; the top's new grid reads 1.74% VDD on a placed copy | sign-off `ir`, route-04, route-03; own check `ir-sum` not yet run on both new grids |
| power, workload activity | | partition 42.1 mW (typical), top 228.7 mW with its four partitions | sign-off `power`, route-04, route-03 |
| DRC, routing | clean | partition 0 router violations, 0 DRC; top 0 router violations, 0 DRC | route-04, route-03 |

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
make gds abstract      # clock trees, routing, repair, final views, GDS and the partition's abstract
make checks            # the project's own checks, each with a -fault target
make signoff           # both levels to GDS, signoff at each, then the own checks
make ci                # what CI runs: .ci/run calls it with an empty HOME
```

The test command is `make ci`. It runs the hash unit test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its floorplan and scan check, and `signoff run --early` at both levels.

`make signoff` takes a few hours. It writes each verdict to `build/signoff/verdicts.txt`. It has run once from a clean checkout, at commit 1425f24 (record signoff-01): the partition came out OPEN, the top FAIL, with the top's port skew and its recorded hold outside the pending list. The later figures above come from stage-by-stage runs with `signoff run` started by hand on their databases.

## Tools

`signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, rumur (Debian package) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Open

- The top's sign-off on its new clock tree, grid and repair stage: setup, hold, slew, the static drop and the clock targets (`signoff/pending`, route-03 and route-05).
- The top's flat insertion and skew across levels (own check `flat-timing`).
- A whole `make signoff` from a clean checkout of the current commit.
