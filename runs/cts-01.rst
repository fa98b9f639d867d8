cts-01: first clock tree and global route of the partition
==========================================================

RTL of commit 0adaafe, placed partition of place-03, flow/cts.tcl and
flow/route.tcl as first written (committed with this record, not yet run
end to end by make). The partition's own tree from the north-edge clock pin,
clock wires on M5, the macros' clock pins on the register tree, then setup and
hold repair in func at the slow and fast corners together.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - insertion
     - skew
   * - clock tree
     - 49%
     - +17.9 ps
     - +40.8 ps
     - +181.5 ps
     - +17.7 ps
     - 227 to 307 ps
     - 79.5 ps
   * - global route
     - 49%
     - +2.7 ps
     - +36.5 ps
     - +177.9 ps
     - +3.3 ps
     - not read
     - not read

The skew of 79.5 ps is inside the partition's 80 ps limit but well above the
plan's 50 ps target: the earliest sinks are the read-data registers of
vrc_bank_data at the south edge and the latest are the tag macros' clock pins
in the middle of the block. A first tree gave 86 ps before the macros' clock
pins were moved onto the register tree.

Global route left 11 edges over capacity by one track, all vertical, at the
south edge between the data macros where the 256 vw_data pins and their port
registers meet::

   violation type: Vertical congestion
   srcs: net:vw_data[104] net:vw_data[105] ... net:vd_slot[5] net:vd_valid
   comment: capacity:24 usage:25 overflow:1

Detailed routing was started on it and had not finished after more than an
hour with four threads, so this record has no DRC count, no routed timing and
no GDS. Two causes are open for the next run: the pin stretch for the
vertex-write interface is too narrow for 266 pins on M3 and M5, and the
placement at 47% leaves the channel between the data macros dense. The
utilization also rose from 46.7% to 49% through the tree and hold buffers, so
the final figure will not meet the 46% target unless the outline allows for
that growth.
