bench-backlog: rows that wait in the ordered queue
==================================================

The interface gives ``pa_`` one row of four indices a cycle, and the block must
release rows at that rate once their vertices are ready. The bench's runs never
showed otherwise, because the workload's primitive-assembly model never holds
``pa_ready`` low for long and every row of an unstalled all-hit stream takes
the bypass into the head buffer. The ``backlog`` run holds rows back and then
lets them go. On the RTL of commit e159233 it fails; on the mended RTL it
passes, and every other run passes on both.

Cause
-----

``vrc_order`` reads rows ahead into its four-entry head buffer only while
``buffer_count + inflight`` is under four. A row read from the macro holds its
entry from the read cycle to the cycle in which it is sent, and
``buffer_count`` drops only at the end of the send cycle, so the next read
could issue one cycle later. Each entry therefore served one row every five
cycles, and rows read back from the macro left at 0.8 a cycle. Once a stream
had backed up behind one ``pa_ready`` pause, the queue filled to its 122-row
limit and ``pt_ready`` then held the block to 0.8 beats a cycle for as long as
the stream lasted.

Fix
---

The entry of the row sent in the current cycle now counts as free when the
read-ahead decides to issue (``buffer_count + inflight - send`` under four), so
four entries keep up with one row a cycle. The 13-cycle all-hit latency is
unchanged, and so is the workload's figure, since that run never stalls
``pa_``. A fifth entry would have kept ``send`` off the macro's read enable,
but it widens the three-step ready check by a quarter. The new path from
``send`` to the read enable is timed in the top's next layout.

The run
-------

``make bench RUN=backlog`` caches 512 keys, two in every bank and set, and
releases them. It then holds 100 rows by ``pa_ready`` (one lane, four lanes in
four banks, and a key repeated in lanes 0 and 2) and 101 rows behind a miss at the
head whose write-back the shader model keeps, lets each group go at cycle 140,
and requires it to leave within four cycles of one a cycle. Last, it streams
1,280 all-hit beats of four keys in four banks with one 30-cycle ``pa_ready``
pause after beat 200, and requires at least 296 beats taken and 296 rows sent
in a 300-cycle window from 600 cycles after the pause, and the rows still
waiting at the end of the stream to leave one a cycle.

Sign-off takes at most twelve bench runs, so the slot-reuse sequence now runs
inside ``flush`` and ``backlog`` takes the place of ``slot_wrap``.

.. list-table::
   :header-rows: 1

   * - figure
     - e159233
     - mended
   * - ``backlog_single_cycles`` (100 rows)
     - 124
     - 100
   * - ``backlog_lanes_cycles``
     - 124
     - 100
   * - ``backlog_duplicate_cycles``
     - 124
     - 100
   * - ``backlog_miss_cycles`` (101 rows)
     - 126
     - 101
   * - ``backlog_beats_per_cycle``, after the pause
     - 0.800
     - 1.000
   * - ``backlog_rows_per_cycle``, after the pause
     - 0.800
     - 1.000
   * - ``backlog_drain_cycles``
     - 155 (124 rows waiting)
     - 43 (43 rows waiting)
   * - ``points_per_cycle``, ``workload``
     - 2.687
     - 2.687

On e159233 the run ends with seven failures, among them::

   BENCH FAIL cycle 1102: single: 100 held rows took 124 cycles on pa_, one a cycle allows 104
   BENCH FAIL ...: 240 all-hit beats taken in 300 cycles from 600 cycles after a pause of pa_ready, 296 needed

Limits of the run
-----------------

The four-cycle slack passes a block that loses up to four cycles in 100 rows.
The first 600 cycles after the pause are not judged, the rows left are judged
only once the stream ends, and there is one pause length. Only hash matrix 0 is
used, every row has its distinct keys in distinct banks, and no fetch traffic
runs beside the stream.
