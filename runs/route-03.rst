route-03: the top's first clock tree, route and sign-off
========================================================

RTL of commit 0adaafe. The top is floorplanned on the routed partition's
abstract (route-02), with its ports spread evenly over their edges, and its
clock tree is balanced against the routed partition's slow timing view.

Clock tree
----------

The north trunk brings the clock to the four partition pins at 301 to 302 ps
(SS, placement parasitics). The partition's view gives 210 to 271 ps inside,
so the flow balanced the spine's tree to a mean of 522 ps against the
partitions' 521 ps. The tree stage then repaired hold with a 20 ps margin::

   [INFO RSZ-0046] Found 6174 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6583 hold buffers.

That is 13% of the top's cells. The worst hold path after it runs into a miss
queue's register file, whose clock pin is 70 ps later than the launching
register's at FF and which wants 50 ps of hold on its address pins.

Global route
------------

Global route left no overflow. The congestion map is route-03-congestion.png:
routing usage per 0.57 um bin as OpenROAD's congestion heat map gives it, in
bands from 50% (pale) to 100% (dark red), where macros and partitions count
as full. Over the spine (the southern 70 um), 31% of the bins are at 80% or
more and none overflows. Averaged over 50 um of the spine's length, usage
peaks at 82% between 200 and 250 um from the west edge, where the dispatch and
write-back ports meet the buses to the four partitions, against about 45% at
the west end and 57% at the east end. The plan expected about 70% of the
horizontal tracks at bank 3's miss queue (R10); the band there (350 to 400 um)
averages 65%. Usage by layer over the whole die::

   M2  33.9%   M3  22.0%   M4  33.7%   M5  10.3%   M6  26.5%   M7  0.3%

Two attempts at hold repair after global route were stopped. Against global
route's parasitics every inserted buffer is routed again on the spot: with a
20 ps margin the repair ran for over 40 minutes, and with 5 ps (2,290
endpoints) for over 50. A repair on placement parasitics instead crashed the
incremental route that follows it (signal 11 in the global router's callback
from detailed placement). The top's hold is now left to the tree stage's
repair and to an ECO on the routed database.

On global route's parasitics the top then stood at::

   slow setup: worst slack -52.2 ps, total negative slack -132.8 ps
   fast hold: worst slack -140.1 ps, total negative slack -87413.1 ps

and the registers' clock arrival rose from about 520 ps (placement estimate)
to about 700 ps. The tree's wire estimate assumes M5 at 19 ohm/um, but the
routed trunk and spine nets use M4 to M7 as global route picks. That is the
main open item of the top: the trunk needs its own layers (M6 and M7, as the
specification plans) before the clock targets and hold can be met.

Detailed route and sign-off
---------------------------

Detailed routing with twelve threads ended with no violation after 16 rounds
in 55 minutes (17,304 after round 0, 2,374 after round 1), with 830,435 um of
wire. The whole sign-off run (``signoff run signoff/batna_vrc.toml``, both
modes, every corner) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup func SS -43.2 ps (35 of 18,186 endpoints, the worst from
       u_fetch/rr_valid_q[0] to fd_data[16]); hold func FF -98.4 ps (1,676
       endpoints), SS -46.5 ps (347), the worst from u_bank2/rr_data[111] to
       u_fetch/rr_data_q[623]; shift mode alike for hold
   * - electrical
     - 372 pins over the 320 ps slew limit at SS (worst u_wb/_06565_/Y, 437 ps)
   * - clocks
     - clock-pin slew at TT up to 127 ps against 60 (22 of 8,208 pins, the
       fetch read-data registers)
   * - ir
     - VDD 9.38% (65.6 mV at the ordered queue), VSS 7.67%, against 2.0%
   * - structure
     - fd_index[8] and [18] constant, not listed
   * - equiv, rtl
     - the partitions' scan_in pins differ from the synthesized netlist, where
       nothing feeds them; rtl also finds fd_index[18] different and leaves 24
       registers of vrc_collect undecided
   * - passed
     - lock, size, placement, grid, design, parasitics, corners, crossings,
       macros, bench, power, gatesim, coverage, lvs, exceptions, constrained,
       sdc, routing, mutants

The constant fd_index bits are the low bank bit of each fetch lane, fixed by
the return turns (banks 0 and 2 answer on lane 0): the configuration now
lists them under [[allow]], and ``--only structure`` then passed. The
partitions' scan inputs are fed by the top's chain segments, which the
synthesized netlist does not have. [[inserted]] takes only ports of the final
netlist, and naming the block's pins there stopped equiv and rtl with an
error, so these items stand in signoff/pending as a limit of the command,
with the own scan shift simulation (all 16 chains pass) in their place. In
the RTL fd_index[18] is
an unreset register whose bank bit is loaded with a constant, so it holds any
value before its first load, while synthesis made it the constant. Driving
that bit as a constant in the RTL is the fix.

Flat timing across both levels (``make flat-timing``, the final netlists and
sign-off's parasitics) measured in func at SS::

   top: 8213 clock pins, insertion 541.8 to 667.2 ps
   u_bank0: 3789 clock pins, insertion 485.3 to 526.0 ps
   u_bank3: 3789 clock pins, insertion 460.8 to 501.6 ps
   FAIL insertion: 667.2 ps, limit 595 ps
   FAIL skew: 206.4 ps across both levels, limit 100 ps
   PASS skew/u_bank0: 40.8 ps, limit 80 ps   (each partition alike)
   FAIL setup/func/SS: WNS -109.4 ps     (top to u_bank3/vw_data_q[159])
   FAIL hold/func/FF: WNS -108.1 ps

Against the plan's 520 ps target (R8), the latest sink is 147 ps late, and
the spine's registers come about 100 ps after the partitions'. The balance
was struck on placement parasitics, which put both means at 521 ps; the
routed trunk and spine nets are slower than the tree's M5 estimate, as global
route had already shown. So the spine launches late into the partitions
(setup) and captures their outputs late (hold). The partitions' own skew is
40.8 ps in flat timing, within the 50 ps target; the partition's own tree
report, which counts its gated write buffer against the reference counts,
gave 83 ps.

Next, in this order: the top's trunk and spine on M6 and M7 with a wide rule
and the balance struck on extracted parasitics, a macro grid with straps of
its own at both levels for the drop at the SRAMs, and a repair stage on the
routed databases for the remaining slew and hold misses.
