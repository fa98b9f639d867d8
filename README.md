# Batna-VRC

Batna-VRC is the vertex reuse cache between the tessellator and the domain shaders of one geometry engine in a desktop GPU. It takes up to four domain points a cycle, looks each one up among 1,024 shaded vertices, sends misses to the domain shaders two a cycle and hands primitive assembly one index per point in arrival order. It is built in ASAP7 at 1.0 GHz as four bank partitions (`vrc_bank`) in a row along the north edge and a shared top (`batna_vrc`) whose logic and queues form a spine along the south edge, with 29 SRAM macros in all. The chip carries eight copies.

![Routed top of route-06, cells coloured by unit](runs/route-06-batna_vrc.png)

**Status: not signed off.** The partition is signed off: `signoff run signoff/vrc_bank.toml` gives SIGNOFF PASS on its route-04 database, both modes at every corner, run again after commit 7212ac5 added the outline's die-area goal to the limits. The top is not. Its sign-off on route-06 (RTL 82eab1c, flow of commit 97c53e9) gives SIGNOFF FAIL. 25 checks pass, among them the static drop, DRC, the LVS trace, rtl, equiv and levels. Setup, hold, slew and the clock items stay open, and the macros check fails because the top's database carries the placed partition's abstract, not the routed one (see Open). The project's own checks fourstate, scan-shift, slvt, partitions and ir-sum pass, and flat-timing fails on the clock's insertion and skew across levels. Every miss stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 0adaafe. Two later changes each have a reason from a failing check: d75a0e5 delays the RTL's own assertions until the reset has acted, because sign-off's netlist simulations start from random register contents, and 82eab1c wires the constant bank bit of each fetch lane's index instead of storing it, because sign-off's rtl check found the stored bit unreset. Further RTL changes need a reason from a report, a review or a failing test. The two late changes are ECOs on the frozen design (`eco/`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, func mode, SS 0.63 V 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | partition: setup +32.0 ps, hold +8.4 ps (FF); top: setup -42.9 ps on 67 endpoints, hold -2.4 ps (FF) on one | partition route-04 sign-off; top route-06 sign-off, RTL 82eab1c |
| scan shift, shift mode | 100 MHz | partition: setup +5.29 ns, hold +8.4 ps (FF); top: setup +1.87 ns, hold -2.4 ps (FF) | route-04, route-06 (sign-off) |
| sustained rate, factor-16 workload | at least 2.5 points a cycle | 2.687 | bench `+test=workload`, 0adaafe; sign-off bench, 82eab1c |
| hit latency to the ordered queue | within 10 cycles | row written 9 cycles after acceptance; on `pa_` after 13 | bench, 0adaafe |
| cells per partition | about 22,000 | 26,665 at synthesis, 32,578 placed | route-04 |
| top's own cells | about 17,000 | 33,097 at synthesis, 50,029 placed | route-06 |
| placed cells, four partitions and the top | about 105,000 | 180,341 (see below) | route-04, route-06 |
| partition utilization | 46% | 46.4% routed (sign-off) | route-04 |
| channels between partitions | at most 12 um | 10.0 um | own check `partitions`, route-06 |
| SLVT share per level | at most 25% | partition 0.0%, top 0.2% | own check `slvt`, route-04, route-06 |
| clock insertion | at most 595 ps | 482.0 to 612.5 ps, late at the write-back registers | own check `flat-timing`, route-06 with route-04 |
| skew across levels, within a partition | 100 ps, 80 ps | 130.6 ps across levels; 44.1 ps in each partition | own check `flat-timing`, route-06 with route-04 |
| port registers, clock-pin slew | within 50 ps of their mean; 60 ps at TT | 58.0 ps at SS; 136.7 ps on 22 of 8,208 pins | sign-off `clocks`, route-06 |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 0.68% VDD, 0.63% VSS; top 1.53% VDD, 1.24% VSS; sum 2.21% and 1.88% | sign-off `ir`, route-04, route-06; own check `ir-sum` |
| power, workload activity | | partition 42.1 mW (typical), top 229.8 mW with its four partitions | sign-off `power`, route-04, route-06 |
| scan shift through every chain, layout delays | shifts at SS and FF | 16 chains at the top and 4 in the partition, 64 bits through each at both corners | own check `scan-shift`, route-06 with route-04 |
| DRC, routing | clean | partition 0 router violations, 0 DRC; top 0 router violations, 0 DRC on 230 of the die's 1,150 windows that the deck drew | route-04, route-06 (sign-off) |

Figures of paths that touch an SRAM are estimates: the kit's SRAM and register-file views are typical only, and sign-off derates them by 10%. The IR drop and power of the register files rest on the power figures of the specification, so they are estimates too.

The plan's 105,000 cells were estimates before synthesis. Synthesis in ASAP7 gave 26,665 cells per partition, 19,137 of them in the per-slot reference counts (`u_refcount`), and 33,097 at the top, where the ordered queue's ready map (`u_order`, 9,853 cells placed) and the write-back registers of the 256-bit buses (`u_wb`, 7,562) are the largest. The layout then added repair and hold buffers and the clock trees: 5,913 cells per partition and 16,932 at the top. Sign-off counts 128,151 cells over all levels (`all_levels_cells`), which takes each partition at its synthesized size.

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
make hash-test         # the hash's grid rules on vrc_hash
make model             # the Murphi protocol models (rumur; outside CI)
make place             # synthesis to placement, partition first, then the top
make gds abstract      # clock trees, routing, repair, final views, GDS and the partition's abstract
make checks            # the project's own checks, each with a -fault target
make signoff           # both levels to GDS, signoff at each, then the own checks
make ci                # what CI runs: .ci/run calls it with an empty HOME
make eco1-bench        # ECO 1's patches applied to a copy under build/eco1, and its bench
make eco2-bench        # ECO 1's and ECO 2's patches on a copy under build/eco2, and its bench
make eco2              # ECO 2's patch put into the top's routed database (see eco/eco2)
```

The ECOs keep the frozen design's sources as they are. Each one's RTL, document, model and bench changes are patches in `eco/`, which these targets apply to a copy; the layout side is a script on the routed database with a sign-off configuration of its own (`signoff/batna_vrc_eco2.toml`). Neither ECO has been signed off yet.

The test command is `make ci`. It runs the hash unit test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its floorplan and scan check, and `signoff run --early` at both levels.

`make signoff` takes a few hours. It writes each verdict to `build/signoff/verdicts.txt`. It has run once from a clean checkout, at commit 1425f24 (record signoff-01): the partition came out OPEN, the top FAIL. The figures above come from stage-by-stage runs of the flow's make targets, with `signoff run` and the own checks started by hand on their databases (route-04 for the partition, route-06 for the top). No clean `make signoff` has run on the current commit.

## Tools

`signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, rumur (Debian package) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Open

- The top's clock across levels: insertion up to 612.5 ps against 595 and skew 130.6 ps against 100, port registers 58.0 ps from their mean against 50, and clock-pin slew at TT up to 136.7 ps against 60. The write-back gates' trees are the late and slow ones (runs/route-06.rst).
- The top's setup (-42.9 ps), hold (-2.4 ps at FF) and slew (3 pins at 330 ps), which follow the clock.
- The top's database carries the placed partition's abstract, so sign-off's macros check fails and ten of its wires are too close to the partitions' edges against the routed abstract. The flow now reads the routed abstract from the top's clock tree stage on, but the top has not been routed with it yet.
- 24 registers that sign-off's rtl check proves only by random runs: constant bits that the ingress stores and synthesis removes, while the units after it keep their copies.
- The scan chains step between clock trees 2,433 times at the top, since they are stitched by place alone. The repair stage now holds those steps at FF (route-06 passes scan-shift), but stitching each gate's registers in one run would leave fewer.
- The two ECOs' layout, sign-off and hand-off views, and release 1.0.
- A whole `make signoff` from a clean checkout of the current commit.
