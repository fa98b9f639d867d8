place-01: first placement of both levels
========================================

RTL of commit 3775dde, flow of commit 2771dd2 without the setup repair that
place_detail.tcl has since gained. Slow corner (SS, 0.63 V, 100 C), func mode,
ideal clock, placement parasitics, scan flops in, 5% derates, 30 ps
uncertainty. Neither level came within the 50 ps that placement is allowed.

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - utilization
     - WNS
     - TNS
   * - vrc_bank
     - 25,385
     - 47.1%
     - -59.3 ps
     - -0.65 ns
   * - batna_vrc
     - 30,068
     - 65.7% (partitions counted)
     - -423.2 ps
     - -25.4 ns

In the partition the worst path ran from the lookup port register through the
reference-count read into the compare register. The set register fans out to a
64-line decode spread over 1,536 counter flops, and 150 ps of it is wire buffers
from the south port register to the middle of the block::

   0 lk_set_q[3]_reg/QN (SDFHx1_ASAP7_75t_R)                   86
   5 wire3865/Y (BUFx12f_ASAP7_75t_R)                         181
  10 u_refcount/_25591_/Y (BUFx2_ASAP7_75t_L)                 707
   1 u_refcount/_26208_/Y (OR4x1_ASAP7_75t_L)                 980
     u_lookup/compare_counts[7]_reg/D                          986 (required 927)

At the top, 84 of the worst 90 endpoints were in the ordered queue and the
miss queues. The worst loop went from the reissue bank register in vrc_missq
through vrc_dispatch back to the miss-queue head (1,333 ps against 930), since
the queue state crossed the spine twice in one cycle. The ordered queue's head
select, ready-map read and pa_ update sat in one cycle (1,197 to 1,268 ps).

Fix, in commit 0adaafe: the count read takes its set from four quarter copies of
the set register and registers each quarter's result; dispatch keeps each bank's
count and read pointer; the reissue choice is registered; the ordered queue
checks readiness in three registered steps; ingress keeps the next row number
ready; duplicates are compared at the pins. place_detail.tcl also gained a setup
repair in func mode (run place-02).
