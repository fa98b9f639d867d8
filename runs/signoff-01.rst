signoff-01: make signoff from a clean checkout
===============================================

Commit 1425f24 was cloned into an empty folder and ``make -j 2 signoff
THREADS=4`` started there with an empty build folder. It rebuilt both levels
from synthesis to GDS, ran ``signoff run`` whole at each level, and then the
project's own checks.

Interruption
------------

After 1 h 51 min the top's detailed route was stopped by the kernel's
out-of-memory killer (22 GB, while other runs of the same session held the
rest of the machine). The same command was started again in the same folder.
The committed Makefile of that commit then rebuilt the top from its floorplan,
because the partition's routed abstract had overwritten the placed partition's
LEF with a copy 1 nm different in one obstruction. Commit c25fee8 keeps the two
apart. Make was given ``-o`` for the top's stage records from scan insertion
to detailed placement, which did not stop those stages from running again; the
top was placed, its tree built and routed again from the new floorplan. The
second start took over from there; every verdict below comes from it.

Verdicts
--------

``build/signoff/verdicts.txt``::

   vrc_bank: SIGNOFF OPEN vrc_bank (not signed off): 25 passed; open: ir, electrical; ...
   batna_vrc: SIGNOFF FAIL batna_vrc (not signed off): 21 passed; failed: clocks, record;
     open: equiv, rtl, ir, slack, electrical, levels; ...
   fourstate: PASS

The partition's run matches route-02 within the record's bounds: the static
drop (1.75% and 1.58%) and three slew pins stay open.

The top's run differs from route-03 in two checks that its pending list did
not cover, so the verdict is FAIL and not OPEN:

- clocks: port skew 72.6 ps at SS against 50 ps (u_wb/entry_data[207]_reg at
  632.9 ps, mean 560.3 ps; 129 of 2,260 port registers), and clock-pin slew at
  TT 209 ps against 60 ps (u_wb/vw_data[5]_reg; 25 pins). route-03 had passed
  port skew.
- record: hold -57.1 ps against the recorded -98.4 ps, outside the 20 ps
  that the record allows.

The open items, with this run's figures::

   slack   setup func SS -32.8 ps (16 endpoints), output setup -46.4 ps
           (u_bank1/scan_out[0] to scan_out[4]); hold FF -57.1 ps
           (1,323 endpoints), SS -54.6 ps (99)
   electrical  301 pins over the slew limit at SS (worst 474 ps)
   ir      VDD 9.37%, VSS 7.66% at the ordered queue
   rtl     fd_index[18]; 24 registers of vrc_collect undecided; the partitions'
           scan_in pins
   equiv   the partitions' scan_in pins
   levels  the partition's run is OPEN

Power was 228.9 mW and utilization 67.9%; the routers and the DRC deck
reported no violation.

The own checks, in the same run::

   fourstate: PASS
   scan-shift: FAIL     top chain 13: 30 of 64 bits wrong, the first at bit 1;
                        the other 15 top chains and the partition's 4 pass
   slvt: PASS
   partitions: PASS
   ir-sum: FAIL         build/signoff/vrc_bank/report.json has no ir result
   flat-timing: FAIL    insertion 498.8 to 679.9 ps (limit 595), skew 181.1 ps
                        across levels (limit 100), 52.2 ps in each partition;
                        setup SS -92.5 ps, hold SS -91.8 ps, FF -76.4 ps

The whole second start took 3 h 9 min.

Two of these need a word. The IR sum stopped because the partition's ir check
was OPEN, which the script did not accept as a result; it now reads pass, fail
and open alike, and on this run's reports gives VDD 1.75% + 9.37% = 11.12%
and VSS 9.24% against 3%. The scan shift failure in top chain 13 has not been
diagnosed. The simulation has no delays, so a flop whose clock passes through
more buffers than its neighbour's can race it; a real fault in that chain is
not ruled out either. route-03's top had passed all 16 chains. It stands in
signoff/pending as scan_shift.

Since this commit
-----------------

The failures above are the same top as route-03: its clock tree, its grid and
the missing repair after routing. They are the subject of route-04 and
route-05. The fetch index bit (82eab1c), the partitions' scan inputs under
equiv (c25fee8), the grid (79705a8), the repair stage (3a67a76) and the spine
trunk (b16d9b5) came after this commit, so none of them is in this run.
