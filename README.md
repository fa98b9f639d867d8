# Batna-VRC

Batna-VRC is the vertex reuse cache between the tessellator and the domain shaders of one geometry engine in a desktop GPU. It takes up to four domain points a cycle, looks each one up among 1,024 shaded vertices, sends misses to the domain shaders two a cycle and hands primitive assembly one index per point in arrival order. It is built in ASAP7 at 1.0 GHz as four bank partitions (`vrc_bank`) in a row along the north edge and a shared top (`batna_vrc`) whose logic and queues form a spine along the south edge, with 29 SRAM macros in all. The chip carries eight copies.

![Placed top level: four partitions in grey, the spine's units in colour](runs/place-03-batna_vrc.png)

**Status: not signed off.** Both levels are placed at full size with positive setup slack at the slow corner. Clock trees, routing, GDS and the whole sign-off run are the next work; every miss that sign-off has seen stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | placed WNS +44.6 ps (partition), +26.9 ps (top), TNS 0 | place-03, 983277a |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 | bench `+test=workload`, 0adaafe |
| hit latency to the ordered queue | within 10 cycles | row written 9 cycles after acceptance; on `pa_` after 13 | bench, 0adaafe |
| cells per partition | about 22,000 (ceiling 44,000) | 26,837 at synthesis | place-03, 0adaafe |
| top's own cells | about 17,000 (ceiling 34,000) | 33,090 at synthesis | place-03, 0adaafe |
| partition utilization | 46% | 46.7% placed | own check `partitions`, place-03 |
| channels between partitions | at most 12 um | 9.9 to 10.1 um | own check `partitions`, place-03 |
| SLVT share per level | at most 25% | 0% placed (no SLVT cell yet) | place-03 |
| clock insertion, skew | 595 ps; 100 ps across levels, 80 ps within a partition | not measured yet | |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run yet | |
| setup and hold, routed, all modes and corners | no negative slack | not run yet | |

## Layout

| level | die | macros | scan chains |
|---|---|---|---|
| `vrc_bank` | 97.79 x 155.79 um | 4 `fakeram7_64x28` tag ways, 2 `fakeram_256x128` data halves | 4, 890 or 891 flops |
| `batna_vrc` | 441.2 x 235.8 um | 4 partitions, 4 `fakeregfile_64x64` miss queues, 1 `fakeregfile_128x64` ordered queue | 16, a top segment of about 490 flops followed by a partition chain |

The specification (`doc/specification.rst`) derives the outlines, the spine, the clock trunks and the power grid; `doc/interface.rst` gives every port and rule that verification works from.

## Use

```
make bench             # the self-checking testbench, all runs (Verilator)
make hash-test         # the hash's grid rules on vrc_hash
make model             # the Murphi protocol models (rumur; outside CI)
make place             # synthesis to placement, partition first, then the top
make checks            # the project's own checks, each with a -fault target
make ci                # what CI runs: .ci/run calls it with an empty HOME
```

The test command is `make ci`. It runs the hash unit test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its floorplan and scan check, and `signoff run --early` at both levels.

## Tools

`signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, rumur (Debian package) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Open

- Clock trees, routing, GDS and the partition's routed abstract views at both levels.
- Whole sign-off runs in both modes; flat timing, clock insertion and skew, IR drop and scan shift on the final netlists.
- The items in `signoff/pending`.
