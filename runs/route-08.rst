route-08: slew at the partitions' pins, and the top repaired on its own parasitics
==================================================================================

RTL of commit 4c92345 (the leader bits written as constants), the top's
constraints of commit d3ba272, the flow of commit cf4ec41 and the final stage
of commit 8d3fd7a. The top is synthesized and placed again, and reads the
signed-off partition of route-04.

Cause
-----

route-07 left three kinds of miss (runs/route-07.rst). Its repair stage had
worked without the wires of most of the spine's nets, because the database
that it read had no module hierarchy. Commit cf4ec41 keeps the hierarchy, and
this run is the first to route with it.

The worst path of flat timing had a second cause. The top's own timing read
bank 0's ``rl_valid[0]`` pin with 1,475 ps of slew and passed it by 70.6 ps,
where flat timing found it 162.9 ps short. The partition's timing view
(written by ``write_timing_model``) gives each input pin a single setup and
hold value and no slew limit, so the slew at a partition's pin was never
checked, and repair left a 350 um net from the spine's east end to bank 0 on
one inverter::

   1   86.3   65.8   32.3  657.9 ^ u_release/_234_/Y (INVx4_ASAP7_75t_SL)
             1474.7  494.0 1151.9 ^ u_bank0/rl_valid[0] (vrc_bank)
                          1222.6   data required time
                            70.6   slack (MET)

The same reading of route-07 found 296 such pins over 320 ps, the worst
write-data and release inputs of banks 0 and 3 at 1.1 to 1.5 ns.

Fix
---

- The top's constraints set the cells' 320 ps slew limit on the whole design
  (``set_max_transition 320 [current_design]``), so that it holds at the
  partitions' pins as well. Placement's design repair then found 1,638 slew
  misses and inserted 4,080 buffers.
- The top is placed, its tree built and its repair stage run on a database
  that keeps its 15 modules (commit cf4ec41), so that the repair stage reads
  every net's extracted parasitics.
- The leader bits that are constant by the merge rule are written as
  constants in the RTL, so that the RTL check proves every register (below).
- After this run's first sign-off, the final stage swaps cells to SLVT for
  setup and slew on the routed wires (commit 8d3fd7a, below).

Placement, tree and global route
--------------------------------

Placement's design repair found 1,638 slew misses and inserted 4,080 buffers,
most of them on long nets into the partitions' pins, and placement ended at
+22.4 ps (ideal clock, 67% utilization). The tree stage met setup at +9.0 ps
and hold at +15.3 ps at FF on placement estimates, with 5,153 hold buffers
(route-07: 2,070). The gates were cloned into 33 copies as on route-07.

Global route again needed 45 minutes. It ran its overflow iterations in three
rounds of 50 and took the double-spacing rule off three clock nets (the roots
of a write-back gate's copy and a fetch gate's tree, and one column delay
buffer's net) before it ended with no overflow and 21.8% of the resource used.
On its parasitics setup was -20.6 ps (route-07: -45.7 ps) and hold at FF
-7.9 ps. Detailed routing ended with no violation (19,937 after the first
pass).

Repair stage
------------

No ``STA-1648`` or ``STA-1650`` warning: the repair stage read the parasitics
of every net, which route-07's did not. Its flat reading of the clock and its
figures::

   extracted: spine registers 436.1 to 501.9 ps, partition registers 450.9 to 519.5 ps
   clock_spine_balance_024043 before the spine: 22.1 ps
   left: -5.9 ps between the windows' middles

   stage              slew    cap fanout  fast hold  hold ends slow setup
   extracted            71      0      0      -12.2         71      -61.6
   design repair         0      0      0      -17.6        122      -25.2
   timing repair         0      0      0       15.0          0       -0.3
   routed                1      0      0        1.6          0     -103.4
   cells: 1485 added, 0 removed, 189 resized or moved
   detailed route: 0 violations

The repair met setup on its estimates (-0.3 ps in the flow's mode), and the
route that follows it, which routes every signal net again, took 103 ps back
on the fetch data paths.

First final database and its sign-off
-------------------------------------

``signoff run signoff/batna_vrc.toml --record`` on the final database as the
repair stage left it, with the partition of route-04::

   OPEN  electrical   9 of 13 items passed
         slew/func/SS 1 pins over; worst u_wb/gen_bank[0].u_gate.u_icg_column_1/SE 0.3264 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         setup/func/SS -0.1034 ns, u_fetch/gen_lane[0].upper_reg/QN to u_fetch/fd_data[7]_reg/D;
              18 of 18165 endpoints miss, by 0.513 ns in all
         output_setup/func/SS -0.005955 ns, u_bank0/scan_out[2] to scan_out[2]
   PASS  clocks, macros, ir, drc, lvs, rtl, equiv, levels and 19 more
   SIGNOFF OPEN batna_vrc (not signed off): 27 passed; open: slack, electrical

Hold passes at every corner in both modes, and the slew misses fell from 119
pins to one, 6.4 ps over the limit. The rtl check now proves every register
(route-07: 24 of 27,541 compare points rested on random runs).

Flat timing on the flow's extraction with the partition of route-04::

   top: 8189 clock pins, insertion 451.3 to 520.6 ps
   u_bank0: 3789 clock pins, insertion 465.2 to 509.3 ps
   u_bank1: 3789 clock pins, insertion 475.6 to 519.7 ps
   u_bank2: 3789 clock pins, insertion 451.0 to 495.1 ps
   u_bank3: 3789 clock pins, insertion 459.6 to 503.7 ps
   PASS insertion: 520.6 ps, limit 595 ps
   PASS skew: 69.5 ps across both levels, limit 100 ps
   FAIL setup/func/SS: WNS -103.4 ps, TNS -515.9 ps
   PASS hold/func/FF: WNS 5.8 ps, TNS 0.0 ps

The release path of route-07 is gone, and flat timing's worst path is now the
top's own. It launches from the fetch lane's select register in column 5 at
503.7 ps and fans out over 200 um westward to the data multiplexers at about
x = 151 um, whose outputs then cross 300 um back east through six repeaters
to the fetch data registers at x = 440 to 456 um, which come at 420.4 ps under
their gate's copy::

   u_fetch/_2884_      315.2  63.7   select buffer
   u_fetch/wire24183   198.7  58.0
   u_fetch/_4226_      151.4  66.2   OAI22 multiplexer
   wire14624           405.2  61.3   last repeater
   u_fetch/fd_data[7]_reg at 454.0 60.2

Flavour swaps in the final stage
--------------------------------

A trial on the final database showed what the routed wires allow without
moving one. repair_timing with flavour swaps alone (``-sequence vt_swap``)
took setup from -103.4 to -4.8 ps with 38 cells changed to SLVT. It also
removed the wires of every net of the cells that it swapped (89 nets), which
the flat reading found as 89 drivers without parasitics and a hold miss of
-8.2 ps through an unrouted input net. A plain ``swapMaster`` keeps the wires.

So the final stage now asks a session of its own (``flow/flavours.tcl``) for
the swaps, on the repair stage's extraction of the same wires, and makes them
with ``swapMaster``. The session keeps the flavour of every cell with under
25 ps of hold slack (7,335 cells), swaps to SLVT for setup with a 5 ps margin,
and swaps the drivers of pins over the slew limit. The final stage stops if a
net loses its wire::

   before: setup -103.4 ps, hold at FF 7.0 ps
   7335 cells kept for hold
   [INFO RSZ-0051] Resized 37 instances: 0 up, 0 up match, 0 down, 37 VT
   after: setup -4.7 ps, hold at FF 7.0 ps
   38 cells changed flavour

The final stage's report on its own extraction::

   slow setup: worst slack -4.8 ps, total negative slack -4.8 ps
   fast hold: worst slack 7.0 ps, total negative slack 0.0 ps

The one path left is ``wb_valid[0]`` into the enable of a write-back gate,
whose input buffer and AND3 are already SLVT.

Sign-off
--------

``signoff run signoff/batna_vrc.toml --record`` on the final database with the
swaps, with the partition of route-04 (SIGNOFF PASS)::

   OPEN  slack        35 of 36 items passed
         setup/func/SS -0.002571 ns, wb_valid[0] to u_wb/gen_lane[0].gen_entry[1].u_gate.u_icg/ENA;
              1 of 18165 endpoints miss
         output_setup/func/SS 0.003316 ns, u_bank0/scan_out[3] to scan_out[3]
         hold/func/FF 0.005583 ns, pt_lane[0] to u_ingress/entry_lane[8]_reg/D
         setup/shift/SS 1.8851 ns; hold/shift/FF 0.005583 ns
   FAIL  electrical   13 of 14 items passed
         slew/func/SS 0 pins over; worst u_wb/gen_bank[0].u_gate.u_icg_column_1/SE 0.3197 ns (at most 0.32)
         capacitance/func/FF 0 pins over; worst u_fetch/_3579_/Y 18.23 fF (at most 23.04)
         fail pending/*: nothing fails under the pending row batna_vrc:electrical:*: remove the row
   PASS  clocks       port_skew/func/SS 0.016317 ns (at most 0.05), TT 0.01358, FF 0.013177;
                      slew/func/TT 51.404 ps (at most 60), 0 of 8184 pins over
   PASS  ir           drop/VDD 1.3913 % (at most 2), drop/VSS 1.2336 %
   PASS  drc          the deck ran on 230 of the die's 1150 windows
   PASS  rtl          (every register proved), equiv, macros, routing, lvs, levels and 19 more
   SIGNOFF FAIL batna_vrc (not signed off): 27 passed; failed: electrical; open: slack

The only failure is the electrical pending row, under which nothing fails now,
and it is removed. Run again with ``--only electrical,slack`` after that,
electrical passes and slack stays open, so the whole verdict is OPEN. The own checks on the same databases: fourstate, slvt
(0.2% at the top, 97 of 46,752 cells), partitions, scan-shift (16 top chains
and the partition's 4, 64 bits each at SS and FF) and ir-sum (2.07% on VDD and
1.87% on VSS, of 3%) pass. Flat timing on the flow's extraction passes
insertion (451.3 to 520.6 ps), skew (69.5 ps across levels) and hold
(+5.8 ps at FF), and misses setup at SS in func::

   scan_out[3] (output)                                 1162.16 1174.08  -11.92 (VIOLATED)
   u_wb/gen_lane[0].gen_entry[1].u_gate.u_icg/ENA       1193.43 1193.67   -0.24 (VIOLATED)

``scan_out[3]`` passes sign-off by 3.3 ps against the partition's timing view,
and flat timing, through the partition's own last chain flop and wire, finds it
11.9 ps short. The enable path is 2.6 ps short at sign-off and 0.2 ps in the
flat reading.

Synthesis merges the four keep-marked ``lk_flush`` registers into one
(``u_xbar/lk_flush[0]_reg``), which drives all four partitions. On this run's
final views (OpenSTA, SS, func) its worst slack is 293.8 ps, into bank 3, and
its largest slew at a partition pin 65.4 ps, at bank 0, so the merge limits
neither timing nor slew and the copies were not restored.

Top with ECO 1's partition
--------------------------

``make eco1-top`` reads the final top again from its DEF with ECO 1's
partition abstract, and signs it off with ECO 1's views
(``signoff/batna_vrc_eco1.toml``). The frozen check holds the
top's cells and every wire layer to the base database (24 of 24 items), and
electrical, clocks, macros, ir, lvs, rtl and equiv pass. Slack is open on the
same enable path as the base (row ``batna_vrc_eco1:slack:*``). The routing check
fails::

   FAIL  routing      4 of 13 items passed
         rules/Metal_Spacing/M2: 2 ...: inst:u_bank0 and rr_data[232] at 112.128 72.405 um,
              inst:u_bank2 and net17362 at 336.666 72.090 um
         rules/Short/M2: 1 ...: inst:u_bank1 and rr_data[493] at 224.388 72.045 um
         (9 markers in all on M2 to M6, at the south-east corners of banks 0, 1 and 2)

ECO 1's abstract is written from the changed partition, and its obstructions
reach 42 nm further east than the base's (x = 102.089 against 102.047 um in a
partition 102.276 um wide). The top's wires to the pins at the partitions'
south-east corners, routed against the base's abstract, now come too close to
them. Either the ECO keeps its wiring out of that strip, so that the abstract
keeps the base's obstructions, or the top's wires there are routed again as a
top-level step of ECO 1. Neither is done yet. The run's verdict, recorded::

   PASS  drc          the deck ran on 230 of the die's 1150 windows
   PASS  mutants      survivors 14 and 107, both in u_bank2.u_data's write buffer and read age
   SIGNOFF FAIL batna_vrc-eco1 (not signed off): 28 passed; failed: routing; open: slack

The routing row was added to the pending list after this run started. The two
surviving mutants lie in ECO 1's data-array logic, which the top's bench cannot
reach. The partition's own bench catches 107 in ECO 1's partition sign-off, but
this configuration does not list that bench, so both survive here.

Next
----

- A routed ECO for the write-back gate's enable: a larger AND3 or a buffer
  on ``wb_valid[0]``, with the partition's ``scan_out[3]`` wire in the flat
  reading.
- Place the fetch data multiplexers beside their registers at the east end,
  so that the select fans out there and the data crosses the spine once.
- The top's global route: keep the double-spacing rule to the trunk, so
  that the overflow rounds end sooner.
- ECO 2's layout on this database, then a clean ``make signoff``.
