route-05: the top's spine trunk
================================

RTL of commit 82eab1c, clock tree of commit b16d9b5, grid of 79705a8. The top
is placed on the placed partition's trial views and its tree is balanced
against the routed partition of route-04.

Cause
-----

On route-03 the flat timing across both levels put the spine's registers at
528 to 667 ps and the partitions' at 460 to 526 ps (SS, sign-off's
parasitics). The spine's own spread was 275 ps, more than the skew limit
across levels. Sorting the sinks by the number of clock gates above them::

   gates  sinks  extracted (ps)  placement estimate (ps)
   0      4912   554 to 636      529 to 591
   1      3380   528 to 667      515 to 575

The latest path ran through u_wb/gen_bank[0].u_gate, a clock gate that
placement had left 120 um from its 264 registers, near its enable logic. Its
tree spanned the spine, and one of its nets (265 um, fanout 8) took 112 ps.
The tree builder had put the 14 gates on a tree of their own with a cluster
diameter of 326 um. Between the clock port and the spine's root, a net of
269 um was routed unbuffered on M4 and M5 (109 ps).

Two of the first guesses were tried at the tree stage and left out:
``-balance_levels`` changed nothing, and moving the gates to their registers
alone kept the free registers' spread (placement estimate 301 to 602 ps).

Fix
---

The spine gets a trunk of its own, as the specification plans: repeaters every
100 um down the west margin and along the spine's trunk line to the middle of
the die, then a binary tree to eight equal taps, one per 57 um column. The
tree builder builds only each tap's tree and each gate's tree
(``-clk_nets``). Each gate first moves to the middle of its registers. A gate
whose registers come more than 10 ps after its column's free registers moves
up the column's tree, and once it hangs on the tap, the column's free tree
starts one buffer later. Clock nets above the leaves are routed on M6 and M7,
and the tree's wire estimate assumes M6.

At the tree stage (placement estimate, SS)::

   spine trunk taps                 378 to 387 ps
   partition pins (north trunk)     268.7 to 269.3 ps
   spine registers                  445 to 581 ps (gated 485 to 570 ps)
   partition registers              482 to 543 ps (pins plus 213 to 273 ps)
   bank registers 499.8 ps, spine registers 496.1 ps
   [INFO RSZ-0032] Inserted 422 hold buffers.

route-03's tree stage had inserted 6,583 hold buffers. Global route left no
overflow, and on its parasitics the worst hold at FF was -51.8 ps (TNS
-17.0 ns) against route-03's -140.1 ps (TNS -87.4 ns), with setup at +6.6 ps.

The placement estimate and the global-route estimate both misjudge the clock.
On route-03 the extracted arrivals were 33 ps later than the placement
estimate on average (standard deviation 19 ps), and 119 ps earlier than the
global-route estimate (standard deviation 12 ps). The partition pins, at the
end of the long margin wires, were 40 to 64 ps earlier than either estimate.
So the balance struck at the tree stage is checked on the extracted route.

Route and extraction
--------------------

Detailed route ended with no violation (18,155 after the first round, 2,714
and 1,825 after the next two) in 68 minutes with twelve threads, on a machine
shared with the other runs of the session. The top was not taken through the
repair stage. Its routed database was extracted as sign-off extracts it and
read with the partition of route-04 (``tests/timing/flat_timing.tcl``, func
mode)::

   top: 8213 clock pins, insertion 531.7 to 694.4 ps
   u_bank0: 3789 clock pins, insertion 500.9 to 545.0 ps
   u_bank3: 3789 clock pins, insertion 485.8 to 529.9 ps
   PASS skew/u_bank0: 44.1 ps, limit 80 ps      (each partition alike)
   FAIL insertion: 694.4 ps, limit 595 ps
   FAIL skew: 208.5 ps across both levels, limit 100 ps
   FAIL setup/func/SS: WNS -158.4 ps, TNS -1567.2 ps
   FAIL hold/func/FF: WNS -79.5 ps, TNS -62921.5 ps

So the spine trunk did not bring the spine's latest register in: it is 27 ps
later than on route-03. The latest clock path shows where::

   Fanout  Cap   Slew   Delay   Time
     2    64.5   73.6    47.6  238.8 ^ clock_spine_feed_5/Y
     2    32.6   49.5   120.4  359.2 ^ clock_spine_1_1/Y
     2    19.3   30.0    47.5  406.7 ^ clock_spine_2_2/Y
     3    17.8   27.5    36.4  443.1 ^ clock_spine_3_4/Y
     1     2.3    9.1    23.8  466.8 ^ clock_free_delay_716526/Y
     2    12.5   19.8    21.2  488.0 ^ clock_free_delay_216521/Y
    ...
    13    13.6   21.9    39.5  615.4 ^ clkbuf_leaf_20_clock_spine_3_4_regs/Y

The trunk's repeaters down the margin and along the spine take 30 to 35 ps
each, as estimated. The buffer in the middle of the die, though, drives both
first branches, 115 um to each side on one net (64.5 fF), and that stage took
120 ps against 58 ps estimated; the north trunk's middle buffer has the same
shape. The taps then came at 434 to 452 ps. Two rounds of the gate balance
put two buffers ahead of this column's free tree (45 ps), and the tree builder's
own tree under the tap has four levels (130 ps). The partitions' pins came at
239 to 254 ps, 15 to 30 ps earlier than estimated.

Next: a driver of its own for each branch of the trunks' splits, so that no
trunk net carries more than one repeater distance of wire; balance the gates
by moving the gates up rather than delaying the free trees; and strike the
balance against the partitions on the extracted route, in the repair stage,
since both estimates miss the clock here by 30 to 120 ps.
