route-06: a driver per trunk branch, balanced columns and gates
=================================================================

RTL of commit 82eab1c, clock tree of commit 128b79e, repair stage of the
commit that records this run. The top is placed as in route-05 and reads the
signed-off partition of route-04.

Cause
-----

route-05 left three faults in the top's clock (runs/route-05.rst). The middle
buffers of both trunks drove two 115 um branches on one net (120 ps against 58
estimated). The gate balance delayed whole free trees when a gate on its tap
was still late. And the leaf clusters of up to 50 um, routed on the signal
layers at two to four times the resistance that the tree's estimate assumes,
spread the spine's registers over 160 ps.

Fix
---

- Every split point of the spine trunk and the north trunk holds a buffer for
  each branch. The spine's feed now ends at the middle of the die, where the
  first pair of branch buffers sits.
- The tree builder's leaf clusters are at most 16 registers and 20 um across.
- The tree builder builds each tap's tree on its own, and the columns' free
  registers then came at 451 to 530 ps on average (placement estimate). An
  early column gets BUFx12f stages between its tap buffer and its tree until
  it is within half a stage of the latest column.
- A gate whose registers come more than 10 ps after its column's free
  registers moves up the tree, from the tap up the trunk if need be, and an
  early gate moves back down. A move that makes it worse is taken back. No
  free tree is delayed for a gate.
- The repair stage strikes the balance between the spine and the partitions
  again on the extraction, with both levels read flat by the flat-timing
  check's own script, and adds root stages to the early side.

Tree stage and global route
---------------------------

Placement estimate, SS, after the tree stage's repair::

   partition pins                   248 to 250 ps
   spine taps                       337 to 379 ps
   spine free registers             464 to 533 ps, column means 495 to 511 ps
   gated registers                  462 to 534 ps
   bank registers 480.8 ps, spine registers 469.8 ps   (no root stage added)
   [INFO RSZ-0032] Inserted 2676 hold buffers.
   slow setup: worst slack 5.9 ps;  fast hold: worst slack 16.8 ps

Global route had no overflow (22.4% of the routing resource used). On its
parasitics setup was -9.8 ps (TNS -15 ps), at the enable of a write-back
clock gate, and hold at FF -59.8 ps (TNS -17.3 ns), as on route-05. Detailed
routing ended with no violation in 52 minutes with twelve threads (17,837
after the first round, then 2,652).

Extraction
----------

The repair stage's flat reading of the routed top with the partition of
route-04 (SS, func)::

   extracted: spine registers 499.3 to 623.4 ps, partition registers 470.5 to 541.0 ps
   clock_trunk_balance_024496 before the trunk: 35.7 ps
   clock_trunk_balance_124497 before the trunk: 29.1 ps

So the trunk with a driver per branch did its part: the spine's taps came at
359 to 371 ps, except below the level-2 net ``clock_spine_2_1``. The spine's
registers still spread over 124 ps, and the latest one is 28 ps over the
insertion limit. The extracted arrivals by clock gate show where::

   gate                                   on net             CLK    registers
   u_wb/gen_bank[0..1]                    clock_spine_2_1    389-399  546 to 620
   u_wb/gen_lane[0..1].gen_entry[0..1]    clock_spine_2_1    404      572 to 608
   u_wb/gen_bank[2..3]                    clock_spine_3_4    392-395  524 to 623
   u_ingress, u_merge, u_fetch            taps and column delays  383-399  500 to 559
   free registers, columns 0 to 7                                     483 to 580

The gate balance had moved six write-back gates onto ``clock_spine_2_1``,
whose wire ends 50 um west of them. That net reached the gates at 389 to
404 ps, 60 to 70 ps after its driver, against about 20 ps estimated, and the
extra load made its tap ``clock_spine_3_3`` 65 ps later than the others (435
against 359 to 371 ps), so column 3's free registers came at 522 to 580 ps.
Below the gates, the write-back trees took 140 to 230 ps, 30 to 40 ps more
than estimated: the registers of ``u_wb/gen_bank[b]`` are spread over 100 to
200 um of the spine, between the write-back entries in the middle and the
pins of bank b.

Repair stage
------------

The repair stage added the two root stages to the north trunk, repaired slew
and timing on the extraction and routed the top again (no violation)::

   stage              slew    cap fanout  fast hold  hold ends slow setup
   extracted           248      0      0      -48.2       1646      -38.4
   design repair         2      0      0      -48.2       1362      -38.4
   timing repair         2      0      0        7.6          0        0.6
   routed                3      0      0       -2.4          1      -42.9
   cells: 3389 added, 0 removed, 301 resized or moved

Flat timing of the final views (``tests/timing/flat_timing.tcl`` on the
flow's extraction, with the partition of route-04)::

   top: 8213 clock pins, insertion 482.0 to 612.5 ps
   u_bank0: 3789 clock pins, insertion 519.8 to 563.9 ps
   u_bank1: 3789 clock pins, insertion 530.5 to 574.5 ps
   u_bank2: 3789 clock pins, insertion 504.1 to 548.1 ps
   u_bank3: 3789 clock pins, insertion 513.5 to 557.5 ps
   FAIL insertion: 612.5 ps, limit 595 ps
   FAIL skew: 130.6 ps across both levels, limit 100 ps
   FAIL setup/func/SS: WNS -42.9 ps, TNS -1373.4 ps
   FAIL hold/func/FF: WNS -2.4 ps, TNS -2.4 ps

Against route-05 the latest register came 82 ps earlier and the skew across
levels fell from 208.5 to 130.6 ps, but both still miss. The worst setup paths
end at the fetch data registers (``u_fetch/fd_data[1]``, -42.9 ps), at bank
3's write data (-34.6 ps) and at the write-back entries (-33.6 ps), where the
early spine registers launch into late ones.

Sign-off
--------

``signoff run signoff/batna_vrc.toml --record`` on the final database, with
the partition's run of this commit (SIGNOFF PASS)::

   FAIL  macros       14 of 15 items passed
         fail lef/vrc_bank: 12 differences from the LEF that the layout was made with:
              the obstructions on LVTN, the obstructions on LVTP, ... the obstructions on M1 and 7 more
   OPEN  slack        32 of 36 items passed
         setup/func/SS -0.042944 ns, u_fetch/gen_lane[0].upper_reg/QN to u_fetch/fd_data[1]_reg/D;
              67 of 18186 endpoints miss
         output_setup/func/SS -0.008544 ns, u_bank1/scan_out[0] to scan_out[4]
         hold/func/FF and hold/shift/FF -0.0024 ns, u_xbar/lk_refs[0]_reg/QN to u_wb/vw_data[133]_reg/SI
   OPEN  clocks       5 of 10 items passed
         port_skew/func/SS/clk 0.058043 ns (at most 0.05), u_wb/entry_data[726]_reg/CLK at 0.556, mean 0.498
         slew/func/TT 136.73 ps (at most 60), u_wb/vw_data[938]_reg/CLK; 22 of 8208 pins over
   OPEN  electrical   7 of 13 items passed
         slew/func/SS 3 pins over; worst wire14377/A 0.3305 ns (at most 0.32)
   PASS  ir           drop/VDD 1.5311 % (at most 2), drop/VSS 1.2439 %
   PASS  drc          0 violations; the deck ran on 230 of the die's 1150 windows
   PASS  rtl, equiv, lvs, routing, levels, goals and 19 more
   SIGNOFF FAIL batna_vrc (not signed off): 25 passed; failed: macros; open: slack, clocks, electrical

The own checks on the same databases: fourstate, slvt (0.2% at the top),
partitions and ir-sum (2.21% on VDD, 1.88% on VSS, of 3%) pass, and
flat-timing fails as above. The scan-shift check now simulates each chain with
the layout's delays at SS and FF (SDF from the final databases); all 16 top
chains and the partition's 4 shift 64 bits through at both corners. On
signoff-01's top the same check showed chain 13's zero-delay failure to be a
race between a gated and a free clock path, and found real shift-hold misses
at FF on chains 6 and 7, where the chains step between write-back gates' trees;
on route-06, whose repair stage repairs hold with scan_en free, sign-off's
hold at FF leaves one scan input at -2.4 ps, and the simulation, which has no
derate or uncertainty, passes.

The macros failure is new since signoff-01. Since commit c25fee8 the top is
placed on the placed partition's abstract, so that routing the partition no
longer rebuilds the top, and the database kept that abstract to the end. Its
obstructions cover less than the routed abstract's. Read again from its DEF
with the routed abstract, the final top passes the macros check but fails the
routing check on ten spacing violations between its wires and the partitions'
edges (for example rr_data[231] on M3 against u_bank0 at 111.8, 72.0 um).
The router never saw those obstructions. The flow now starts the top's clock
tree stage from the placed top's DEF, read with the routed abstract, and sets
the supply connections again for the cells that later stages add. On a copy,
the DEF read gives the same 47,868 instances and 40,011 nets as the placed
database, the routed abstract's 12 obstructions, and a new cell's supply pins
connected. The top has not been routed this way yet.

A trial of the first fix below at the tree stage (a feed buffer for each moved
gate, placed on the new net nearest to the gate) left three gates 80 to 90 ps
late: a gate moves one level a round, and a single level plus its feed buffer
is no better than staying, so those gates never moved. The balance must pick
the level from the arrivals of the whole chain above the gate rather than
step by step. That trial is not in the flow.

Next
----

- The top routed again against the routed partition's abstract.

- A gate moved up the tree gets a buffer of its own beside it, fed from the
  chosen trunk net, so that the gate's wire no longer loads the trunk.
- The gates and columns are balanced again on the extraction in the repair
  stage, as the spine and the partitions already are.
- The write-back registers of each bank are kept below that bank (a region
  for ``u_wb/gen_bank[b]``), so that each gated tree is local. This is the
  cause of their 60 to 75 ps spread under one gate.
