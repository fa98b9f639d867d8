ECO 1, documents: the data array's select, the read-latency bound and the testbench. Apply with patch -p1 to a copy of the sources.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -412,9 +412,9 @@
 Data array
 ----------
 
-Two single-port 256x128 macros hold the two halves of each vertex. Write-back
-has strict priority over reads. Each bank has a two-entry write buffer, and the
-top holds two write credits per bank, returned by ``vd_valid``. The credit
+Two single-port 256x128 macros hold the two halves of each vertex. Each bank
+has a two-entry write buffer, and the top holds two write credits per bank,
+returned by ``vd_valid``. The credit
 round trip is four cycles. The spine register drives ``vw_`` at edge 0, the
 bank captures it at edge 1, writes both macros and loads ``vd_`` at edge 2, and
 the top's spine register takes ``vd_`` back at edge 3. The credit can be spent
@@ -428,11 +428,36 @@
 Reads queue per bank in four entries, with four read credits at the top
 returned by ``rr_valid``. The top drives ``vr_turn`` toggling every cycle,
 banks 0 and 1 in one phase and banks 2 and 3 in the other. A bank reads only
-when its captured turn is 1, no write is selected and its queue is not empty.
-Banks 0 and 2 thus never return data in the same cycle, nor do banks 1 and 3,
-and fetch lane 0 takes whichever of banks 0 and 2 is valid while lane 1 serves
-banks 1 and 3. A bank serves at most one read every two cycles. This select is
-what ECO 1 changes.
+when its captured turn is 1 and its queue is not empty. Banks 0 and 2 thus
+never return data in the same cycle, nor do banks 1 and 3, and fetch lane 0
+takes whichever of banks 0 and 2 is valid while lane 1 serves banks 1 and 3. A
+bank serves at most one read every two cycles.
+
+In a turn with a write pending, the write goes first unless the read at the
+head of the queue has waited four cycles. A 3-bit age counter per bank
+(``read_age``) counts the cycles in which the queue holds a read and none is
+read. It restarts at zero when a read goes or the queue is empty, and holds at
+four. When it stands at four, the read takes the turn and the write waits in
+the buffer. The write goes in the next cycle, which is never a turn of that
+bank, and ``vd_valid`` follows the macro write as before. A write is therefore
+reported at most two cycles after it reaches the bank, and only once the
+macros hold it. Because the counter restarts with each read, the next two
+turns go to pending writes again, and the credit loop of a write that waited
+is five cycles instead of four.
+
+The read-latency bound follows from this rule. A read at the head waits at
+most four cycles and then one more for its turn, so a bank reads its next
+queued read within six cycles of the last one, even with write-backs arriving
+in every turn. At the ports, a fetch that finds no other fetch outstanding
+leaves on ``fd_`` by the 13th cycle after its acceptance, against the 8th or
+9th without contention, and each fetch still outstanding at its acceptance
+adds at most six cycles. The interface document states the bound, and the
+testbench checks it on every response of every run.
+
+Before ECO 1, write-back had strict priority over reads. Write-backs that
+reached a bank in every cycle of its read turn then held its reads for as long
+as they kept coming, and the write buffer never loaded. The ``read_age`` run
+drives that case (see Testbench).
 
 Top operation
 =============
@@ -1010,7 +1035,8 @@
 
 The top-level testbench (``tb/``, ``make bench``) is written from this
 specification and the interface document, and checks the block at its ports
-against the reference model in ``model/``. It has twelve runs:
+against the reference model in ``model/``. It has twelve runs, the most that
+sign-off takes, so the retried-key sequence runs inside ``retry``:
 
 .. list-table::
    :header-rows: 1
@@ -1034,8 +1060,8 @@
      - Distinct misses into one bank; also checks two dispatches a cycle,
        and that cached keys of a set still hit while a miss of that set holds
        each tracker entry in turn
-   * - ``retry``, ``retry_order``
-     - Sets whose ways are all referenced, and a retried key with a later
+   * - ``retry``
+     - Sets whose ways are all referenced, then a retried key with a later
        duplicate in flight
    * - ``reuse``
      - Eviction of freshly released slots, then in one set of each bank a miss
@@ -1048,6 +1074,11 @@
        (one lane, four lanes in four banks, a repeated key), which must leave
        one a cycle once released; then an all-hit stream of full beats with a
        30-cycle ``pa_ready`` pause, which must return to one beat a cycle
+   * - ``read_age``
+     - Write-backs to one bank on every second cycle while fetches of that
+       bank wait, in both phases of its read turn, then in pairs of cycles.
+       The slots written held other vertices and are fetched as their rows
+       leave.
    * - ``every_slot``
      - All 1,024 slots held at once, one count at its limit, releases with
        several lanes on one index (neighbouring and alternate lanes), then
@@ -1056,7 +1087,44 @@
 
 Every run also checks that no points are accepted from a flushing
 configuration word until the sweep has ended, and that they are accepted again
-within 100 cycles of it.
+within 100 cycles of it, and that every fetch response meets the read-latency
+bound of the interface document for the number of fetches outstanding at its
+acceptance. Each run prints its longest fetch, and ``read_age`` prints
+``FIGURE fetch_latency_max`` and ``FIGURE fetch_margin_min``, the least margin
+to the bound. On the base RTL, which gives write-back strict priority, the
+``read_age`` run fails with a fetch of 39 cycles and no other fetch outstanding
+against the bound of 13, and its margin is -26 cycles. With ECO 1 the longest
+fetch is 32 cycles with 7 outstanding (bound 55), and the least margin is 0,
+from a fetch that alone took exactly 13 cycles.
+
+The data array also has a bench of its own (``tests/bank_data``, ``make
+bank-data-test``), since the top's bench cannot see the bank's ports. It drives
+``vrc_bank_data`` under the partition's rules, with write and read credits
+returned as early as the ports allow or as late as the top returns them, and
+with writes timed onto the read turns, off them or at random. A model of the
+256 slots checks that every write is reported once, in arrival order, at most
+two cycles after it arrives and only when both macros hold it, that every read
+returns the last reported write of its slot, that no read goes ahead of a
+pending write before its fifth cycle in the bank, and that every read meets
+the bank's part of the bound (eight cycles into an empty queue, six more for
+each read open). ``make bank-data-fault`` shows each of these checks failing
+on a broken copy or a bad input (``tests/cases/eco1_*.patch``).
+
+The partition has a bench of its own as well (``tests/bank_vertex``, ``make
+bank-vertex-test``), which the partition's sign-off runs beside the top's
+bench, because a check in the top's bench may not reach into the bank. It
+drives ``vrc_bank`` at its ports under the rules of the interface document.
+Lookups of new tags miss, each missed slot is written, written slots are read
+and then released, and the writes are timed onto the read turns or at random
+while the reads come sparsely in some phases and as fast as the credits allow
+in others. From the partition cycle timing the bench works out the cycle in
+which each read must take the array. That is the first cycle of its turn,
+counted from the one in which it heads the queue, with no write pending or
+with four cycles of age, and ``rr_valid`` must follow it by two cycles. The
+bench also checks each lookup result, the order and timing of ``vd_valid``, the
+data read and the read-latency bound. ``make bank-vertex-fault`` shows it
+failing on an age that counts while the queue is empty, on an age that the
+select ignores and on writes taken out of order.
 
 The RTL carries its own assertions beside the logic they guard (the credit
 count, the tracker, the ordered queue and others). They judge nothing until
@@ -1081,8 +1149,8 @@
 * Primitive assembly must not release an index while a fetch of that index is
   outstanding. Otherwise the slot can be given to another key and rewritten,
   and the late response carries the old key's vertex under an index that
-  primitive assembly now holds for the new key. Fetch latency is not bounded,
-  because reads yield to write-backs, so this can happen.
+  primitive assembly now holds for the new key. A fetch can take many cycles,
+  up to the read-latency bound, so this can happen.
 * Retried lookups are reissued one at a time per bank. The top sends the next
   reissue only after the result of the last has returned. Two reissues in
   flight let a younger retried row take references that an older one then
@@ -1122,9 +1190,13 @@
 lands first and ECO 2 on top of it, each proved equivalent to its changed RTL.
 
 ECO 1 is in ``vrc_bank_data``. A 3-bit age counter per bank lets a read that
-has waited four cycles win the data-array select over write-back. The write
-buffer already lets a write wait, so no port or storage changes. The base goes
-without it until primitive assembly accepts the read-latency bound.
+has waited four cycles win the data-array select over write-back (see Data
+array). The write buffer already lets a write wait, so no port or storage
+changes. The change adds the three flops of ``read_age`` and a few gates on the
+select, and it is applied to a copy of the frozen sources as the patches in
+``eco/eco1`` (``make eco1-bench``). The base revision goes without it while
+primitive assembly's owner has the read-latency bound of the interface document
+under review.
 
 ECO 2 is in ``vrc_ingress``. When the round bit (word bit 2) is set, u[0] and
 v[0] are cleared in all four lanes before the hash and the duplicate compare.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -368,7 +368,8 @@
 on either lane, with the 256-bit vertex in ``wb_data``. The two lanes never
 carry the same index in one cycle. Each bank writes one vertex every two
 cycles, so the block takes two write-backs a cycle when they are spread over
-the four banks. ``wb_ready`` can fall when write-backs crowd one bank.
+the four banks. ``wb_ready`` can fall when write-backs crowd one bank, and a
+fetch that has waited in a bank can delay that bank's next write by a cycle.
 
 Fetch
 =====
@@ -383,6 +384,13 @@
 every two cycles, so the block takes two fetches a cycle when they are spread
 over the four banks, and ``fr_ready`` can fall when fetches crowd one bank.
 
+The latency is bounded, whatever the write-backs do. A fetch accepted in cycle
+a while no other fetch is outstanding is answered on ``fd_`` by cycle a+13.
+Each fetch accepted before it, or in the same cycle on lane 0, and not
+answered before cycle a adds at most six cycles. For example, a fetch accepted
+with three others outstanding is answered by cycle a+31. Without contention a
+fetch is answered in cycle a+8 or a+9.
+
 Release
 =======
 
@@ -475,9 +483,12 @@
      - They are reissued one at a time, the oldest row first over all banks,
        and rows still leave in order. Only the rate shows it.
    * - Write-back and fetch read in one bank in one cycle
-     - The write goes first and the read waits. The two cannot name the same
-       slot, because a fetched index stays held until its response arrives and
-       its slot cannot be given to another key meanwhile.
+     - The write goes first and the read waits, unless the read has waited
+       four cycles at the head of the bank's queue. Then the read goes and the
+       write follows in the next cycle. The two cannot name the same slot,
+       because a fetched index stays held until its response arrives and its
+       slot cannot be given to another key meanwhile, and an index is ready
+       for ``pa_`` only after its write.
    * - Two write-backs for one bank in one cycle
      - Both are taken when ``wb_ready`` is high. The order of the two writes
        is free.
@@ -708,12 +719,15 @@
      - ``lk_sweep`` high from the third cycle with ``rst_n`` low to the 65th
        cycle with ``rst_n`` high
    * - Vertex write on ``vw_``
-     - Macros written at the end of c+1 at the earliest, ``vd_valid`` high
-       for one cycle, in the cycle after that edge (c+2 at the earliest)
+     - Macros written at the end of c+1 or c+2, ``vd_valid`` high for one
+       cycle, in the cycle after that edge (c+2 or c+3)
    * - Vertex read on ``vr_``
      - Queued at the end of c+1, read at the end of a cycle from c+2 on in
-       which the captured turn is 1 and no write is selected, ``rr_`` valid
-       in the second cycle after the read edge (c+4 at the earliest)
+       which the captured turn is 1 and either no write is pending or the
+       head read has waited four cycles, ``rr_`` valid in the second cycle
+       after the read edge. Into an empty queue, ``rr_`` is valid from c+4 to
+       c+9, and each read ahead in the queue or on its way back adds at most
+       six cycles.
    * - Release on ``rl_``
      - Input register at the end of c, merged with the other requests for
        the slot at the end of c+1, count updated at the end of c+2
