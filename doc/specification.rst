=======================
Batna-VRC specification
=======================

Batna-VRC is the vertex reuse cache between the tessellator and the domain
shaders of one geometry engine. Each cycle it takes up to four domain points,
looks each one up among the 1,024 shaded vertices it keeps, sends the misses to
the domain shaders and hands primitive assembly one index per point in arrival
order. The chip carries eight copies. We build it in ASAP7 at 1.0 GHz as four
identical bank partitions in a row along the north edge and a shared top whose
logic and memories form a spine along the south edge.

The ports, handshakes and the rules that the neighbouring units must keep are
given in the interface document.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top module and its sign-off configuration
     - ``batna_vrc``
   * - Partition module and its configuration
     - ``vrc_bank``, instances ``u_bank0`` to ``u_bank3`` from west to east
   * - Clock (port and SDC clock at both levels)
     - ``clk``
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Modes
     - ``func`` (1.0 ns, ``scan_en`` held at 0) and ``shift`` (10 ns)
   * - Scan ports
     - ``scan_en``, ``scan_in``, ``scan_out``, 16 bits at the top and 4 at
       the partition
   * - Sizing parameter
     - ``TRACKER_ENTRIES`` in ``vrc_pkg`` (16), used by ``vrc_bank`` and by
       the top's credit counters

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``vrc_ingress``
     - West port registers and queue, duplicate compare at the pins,
       configuration words, flush and hash-change sequencing, row limit
   * - ``vrc_hash``
     - Key hash, four lanes
   * - ``vrc_merge``
     - Merge of duplicate lanes and the crossbar's holding register
   * - ``vrc_xbar``
     - Bank grant with lookup credits, replay and reissue
   * - ``vrc_collect``
     - Gathers the four results of a beat
   * - ``vrc_missq``
     - Per-bank miss and retry queues, reissue of retried lookups
   * - ``vrc_dispatch``
     - Shader dispatch, round robin over the miss queues, with each queue's
       count and read pointer
   * - ``vrc_wb``
     - Write-back routing and write credits
   * - ``vrc_order``
     - Ordered queue, head buffer, ready map and ready check, and the
       ``pa_`` port
   * - ``vrc_fetch``
     - Fetch requests, read credits, read turns and fetch data
   * - ``vrc_release``
     - Release routing to the banks
   * - ``vrc_reset``
     - Reset registers for the top and each partition
   * - ``vrc_bank_lookup``, ``vrc_bank_tracker``
     - Tag compare, merge, allocate, retry, tracker entries and retirement
   * - ``vrc_bank_refcount``
     - Per-slot reference counts
   * - ``vrc_bank_data``
     - Data macros, write buffer, read queue and the read and write select
   * - ``vrc_bank_sweep``
     - Tag valid sweep after reset and flush

All 29 SRAM macros sit behind wrappers (``vrc_tag_ram``, ``vrc_data_ram``,
``vrc_missq_ram``, ``vrc_order_ram``), and clock gates are ``vrc_clock_gate``
instances built on the kit's ICG cell.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 22 10 10 40

   * - Memory
     - Macro
     - Count
     - Level
     - Contents
   * - Tag way
     - ``fakeram7_64x28``
     - 4 per bank
     - bank
     - Valid in bit 27, tag in bits [26:3], bits [2:0] written as zero
   * - Vertex data
     - ``fakeram_256x128``
     - 2 per bank
     - bank
     - Vertex bits [127:0] and [255:128] of the 256 slots
   * - Miss queue
     - ``fakeregfile_64x64``
     - 4
     - top
     - The bank's misses in rows 0 to 31, ``{index, key}`` (42 bits used),
       and its retried lookups in rows 32 to 63, ``{row, lanes, key}`` (44
       bits used)
   * - Ordered queue
     - ``fakeregfile_128x64``
     - 1
     - top
     - One row per accepted point beat: four lanes of ``{phase, index}``,
       the lane mask and the row's phase (49 bits used)

Tag and data macros have a single port, so in each cycle a macro either reads
or writes. The kit models these macros at the typical corner only (218 ps clock
to output). Sign-off derates them by 10%, and we budget 240 ps after the clock
edge.

A macro's read data is valid only in the cycle after the read. The simulation
models return unknown data in every other cycle, and the RTL relies on nothing
else. Where a unit needs a value longer, it registers it.

Keys and the hash
=================

A key is ``{patch[7:0], u[11:0], v[11:0]}``. The coordinates u and v are
unsigned fractions of the patch domain with 11 fraction bits. Code 0x000 is 0.0
and 0x800 is 1.0. Codes above 0x800 lie outside the domain but are legal keys
and are hashed like any other. At an integer factor F the tessellator places
points at code round(i * 2048 / F). At factor 16 the step is 128 codes, so the
point in column i and row j has u[11:7] = i and v[11:7] = j, each from 0 to 16.

The top hashes each key with an invertible GF(2)-linear map, h = M_s * key,
where s is the hash select. The bank is h[1:0], the set h[7:2] and the tag
h[31:8]. Because M_s is invertible, bank, set and tag together identify the
key, and the tag way needs to store only 24 bits. The block returns the index
``{bank[1:0], set[5:0], way[1:0]}``, and the lower eight bits are the slot
within the bank.

The crossbar passes one distinct key per bank per cycle, so the bank bits set
the throughput. Both matrices must meet two rules over the 17 x 17 grid of
factor-16 points, for all patch values:

* the four corners of every unit quad lie in four different banks,
* every four consecutive points along u with equal v lie in four different
  banks.

Matrix 0 takes bank = {u8 xor v7, u7 xor p0} and matrix 1 takes bank = {u8 xor
u7 xor v7 xor p1, u7 xor p2}, where p is the patch field. The patch bits flip
bank bits for a whole patch at once and cannot break either rule. For patch 0
under matrix 0, the points u = 0, 128, 256 and 384 of one row give (u8, u7) =
00, 01, 10 and 11, which are four banks. Across a quad, u7 separates the two
columns and v7 flips the upper bank bit between the two rows. The bank bits use
neither u[0] nor v[0], because ECO 2 may clear them.

The set and tag bits multiply groups of key bits by (1 + x) in fields built on
primitive polynomials from the information-theory textbook (Table 5.2). Each
bit is then the XOR of two to four key bits, which keeps four lanes of hashing
near 1,000 cells, and each matrix is block triangular, which keeps it
invertible. Bank and set together are an invertible map of u[10:7] and v[10:7]
plus a few patch and other coordinate bits, so the 16 x 16 quads of one
factor-16 patch spread over all 64 sets of all four banks. The set bits are
these, with ^ for XOR:

.. list-table:: Set bits
   :header-rows: 1
   :widths: 20 40 40

   * - Bit
     - Matrix 0
     - Matrix 1
   * - h2 (set 0)
     - v7 ^ v10 ^ p0
     - v10 ^ u9 ^ v11
   * - h3
     - u9 ^ v7 ^ v10 ^ u11
     - v9 ^ v10 ^ u9 ^ p0
   * - h4
     - v8 ^ u9 ^ v11 ^ p1
     - v8 ^ v9 ^ u11 ^ p1
   * - h5
     - u10 ^ v8 ^ u6
     - u10 ^ v8 ^ v6
   * - h6
     - v9 ^ u10 ^ v6 ^ p2
     - v7 ^ u10 ^ u6 ^ p2
   * - h7 (set 5)
     - v10 ^ v9 ^ p3
     - u9 ^ v7 ^ p3

Both matrices are written out in full in ``vrc_hash``, and the reference model
and the grid test use that module.

The grid test checks both rules for each matrix over the whole grid. It is seen
to fail on the rejected map {u8 xor v8, u7 xor v7}, which puts the two diagonal
corners of a quad in one bank whenever i and j have equal parity.

Lookup pipeline
===============

The lookup path runs in lockstep by beat. Edges are counted from acceptance at
the west port registers (e0). Cycle c is the cycle in which the spine register
drives the bank's lookup inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 15 60 15

   * - Edge
     - Bank cycle
     - Stage
     - Level
   * - e0
     -
     - Beat taken into the ingress queue, with each lane's leader from the
       duplicate compare on the keys at the pins
     - top
   * - e1
     -
     - Hash, and merge of duplicate lanes onto their leader in the
       crossbar's holding register
     - top
   * - e2
     -
     - Crossbar grant, one distinct key per bank and only with a credit.
       Losers replay in the next cycle while the beat stays.
     - top
   * - e3
     - start of c
     - Spine register below the target bank
     - top
   * - e4
     - end of c
     - Bank input register, which drives the set address to all four ways
     - bank
   * - e5
     - end of c+1
     - Tag macros read
     - bank
   * - e6
     - end of c+2
     - Compare, merge and allocate in one cycle, into the result register
     - bank
   * - e7
     - end of c+3
     - Spine register back
     - top
   * - e8
     -
     - Results matched with their beat, misses and retries written to their
       bank's miss-queue macro
     - top
   * - e9
     -
     - Row written to the ordered queue, and into the head buffer at once if
       it is written whole while the read-ahead is idle
     - top
   * - e10
     -
     - Ready check, first step: each bank's ready-map port chooses a lane
     - top
   * - e11
     -
     - Ready check, second step: ready map read
     - top
   * - e12
     -
     - Ready check, third step: lanes marked, and a row found ready goes
       into the ``pa_`` output register
     - top

A hit's index is in the ordered queue nine cycles after acceptance, one cycle
inside the required ten, so no stage can be added up to e9. An all-hit beat
that meets no contention is on ``pa_`` in the 13th cycle after its acceptance
cycle when ``pa_ready`` is held high. The testbench measured 13 cycles at
commit 0adaafe, and it checks at most 14.

Equal keys have equal hashes, so duplicates can be found on the raw keys. The
compare runs on the keys at the pins, in the acceptance cycle, and each lane's
leader (the lowest valid lane with an equal key) is stored with the keys in the
ingress queue. Only those eight bits, and not the 128 key bits, then pass the
queue's read multiplexer on the way to the merge. The compare fits in the 550
ps that the 450 ps input delay leaves of the cycle.

Bank operation
==============

Compare, merge and allocate
---------------------------

A lookup carries the set, the tag and ``lk_refs``, the number of lanes merged
into it (one to four). In its compare cycle the bank checks the four ways of
the set and all valid tracker entries. A way whose slot a tracker entry holds
is compared with the entry's tag and not with the macro's, because the entry's
tag write may still be pending. A hit on a tracker entry returns the in-flight
slot as a hit. A key is therefore dispatched only once, however many lookups
ask for it before its vertex returns.

On a miss the bank picks a victim way that no tracker entry holds and whose
reference count is zero. An invalid way is taken first, otherwise the first
evictable way after a rotating pointer. The bank allocates a tracker entry in
the same cycle and returns the slot as a miss. The next lookup compares one
cycle later and sees the new entry, which is the requirement that forces
compare, merge and allocate into one cycle.

Tracker entries and retirement
------------------------------

Each bank has ``TRACKER_ENTRIES`` entries (16, from the 8 to 24 allowed). An
entry holds the slot, the tag and two flags, tag written and data written. The
tag write ({valid, tag, 000}) goes to its way's macro in a cycle whose input
register holds no lookup while no sweep runs, oldest entry first. The data flag
is set when the vertex write for that slot completes. An entry with both flags
set retires, at most one per cycle, and stays allocated until its own
``lk_retire`` pulse. One retirement a cycle is ample, since a bank takes at
most one vertex write every two cycles.

Lookup credits
--------------

The top keeps a count of free tracker entries for each bank, starting at
``TRACKER_ENTRIES``. A grant takes a credit. A hit or retry result gives it
back, and each ``lk_retire`` pulse gives one back. The crossbar grants a bank
only while it holds a credit, so no lookup can meet a full tracker. Each entry
is counted once at any time, as a credit at the top, a granted lookup without a
result, an allocated entry, or a retirement on its way back. The RTL and the
testbench assert that these add up to ``TRACKER_ENTRIES``. When a bank runs out
of credits it gets no lookups, and its pending tag writes take those idle
cycles.

Retry and reissue
-----------------

A lookup that finds no evictable way, or would take a reference count above 63,
returns retry. From then on the bank answers retry to all later lookups until a
lookup with ``lk_reissue`` set gets a hit or a miss.

Without the block, later lookups could take references on the ways of the full
set ahead of the retried key. Those references sit behind the retried row in
the ordered queue and are not released, and the retry would not find a way. The
bank needs the explicit reissue bit because it cannot tell a reissue from a new
lookup of the same key. In the sequence K (retry), X (retry), a new K, then Y1
to Y3, the new K would otherwise lift the block while X still waits.

At the top, the first retry stops new beats from entering the lookup pipeline,
for all four banks and not only for the one that retried. Lookups already past
the ingress go on, and the bank's block retries those that reach it. New beats
wait until every retried lookup has been reissued with a hit or a miss and the
lookup pipeline is empty. Each retried lookup is written at e8 to the upper
half of its bank's miss-queue macro, with its row and lanes, in the order the
results come back. Retried lookups are then reissued one at a time, in row
order over all four banks, the oldest retried row first. A bank's retried row
can wait for releases of rows ahead of it, and those rows may themselves wait
on an older retry in another bank. Serving the lowest-numbered bank first
therefore deadlocks. The testbench's reuse run found this, and it hung until
the order was changed (commit 894cb9d).

``vrc_missq`` runs each reissue as a fixed sequence:

#. read the head of every retry queue that holds one,
#. register the rows of those heads, since read data lasts one cycle and the
   four macros stand far apart along the spine,
#. choose the oldest row, the lower bank on a tie (rows in flight span fewer
   than 128 numbers, so the sign of their difference orders them),
#. read that head again,
#. load its key, lanes and row,
#. offer it to the crossbar in place of the next beat, where it is granted
   with ``lk_reissue`` set,
#. wait for its result.

A hit or miss removes the head from its queue. A retry leaves it in place, and
the sequence starts again from the first step. Only one reissue is in flight at
a time, which the pipeline model requires (see Protocol models). Dispatch reads
the same macros, so ``vrc_missq`` tells it a cycle ahead which banks a reissue
read takes, and dispatch keeps off those macros in those cycles.

Reference counts
----------------

Each of the 256 slots has a 6-bit count in flops beside the lookup logic. A hit
or miss adds ``lk_refs``, and each release lane naming the slot subtracts one,
up to four a cycle. Requests that name one slot are merged in one cycle and
applied in the next, so a count reflects a request two edges after it reaches
the counters. The counters are grouped by quarter of the sets (16 sets, 64
slots each). The merged requests are registered once per quarter, and each copy
loads only the requests of its own quarter.

The counts of the lookup's set are read while the tag macros read. The set for
this read is copied per quarter as well. Four copies are loaded at the bank's
input edge through an enable taken from ``lk_set`` and ``lk_valid`` at the
pins, each only for lookups in its own quarter, and each drives only its
quarter's decoders. The lookup registers one flag per way that says whether the
count read is zero. In the compare cycle a way is evictable when its flag is
set, no tracker entry holds it, and none of the three earlier lookups whose
references are still on their way into the counters took a reference on it.
Those references are added by bypass for the overflow check. A release that
lands after the read is not seen by the compare. A count seen too high only
costs a retry or another victim, and a referenced slot is never evicted. A
release of a zero count is a protocol error and is asserted.

The counters have their own reset register, placed among them, because the
bank's reset register sits at its pin. It ends reset a cycle after the bank's,
when no change can yet arrive.

Data array
----------

Two single-port 256x128 macros hold the two halves of each vertex. Write-back
has strict priority over reads. Each bank has a two-entry write buffer, and the
top holds two write credits per bank, returned by ``vd_valid``. The credit
round trip is four cycles. The spine register drives ``vw_`` at edge 0, the
bank captures it at edge 1, writes both macros and loads ``vd_`` at edge 2, and
the top's spine register takes ``vd_`` back at edge 3. The credit can be spent
from that register in the cycle after edge 3, before the counter has taken it,
so the next write leaves at edge 4. Two credits therefore give one write every
two cycles per bank and two a cycle over four banks. Spending the credit only
from the counter adds a cycle. The loop then takes five cycles, 0.4 writes a
cycle per bank and 1.6 over four banks, which the testbench's wb_spread run
found before commit 894cb9d.

Reads queue per bank in four entries, with four read credits at the top
returned by ``rr_valid``. The top drives ``vr_turn`` toggling every cycle,
banks 0 and 1 in one phase and banks 2 and 3 in the other. A bank reads only
when its captured turn is 1, no write is selected and its queue is not empty.
Banks 0 and 2 thus never return data in the same cycle, nor do banks 1 and 3,
and fetch lane 0 takes whichever of banks 0 and 2 is valid while lane 1 serves
banks 1 and 3. A bank serves at most one read every two cycles. This select is
what ECO 1 changes.

Top operation
=============

Ingress
-------

Accepted beats are written from the pins into a three-entry queue, with the
leaders from the duplicate compare. The head entry feeds the hash and the merge
in the next cycle, and a reissue takes its place while one is offered.
``pt_ready`` comes from a flop and counts a beat as arriving whenever ready was
high, which keeps the pins out of the count. Every point beat takes one row of
the ordered queue, and ``pt_ready`` stays high only while at most 122 of the
128 rows are in use. The rows held back cover the three queue entries, the beat
that can arrive as ready falls and a row taken in the cycle before the count
sees it. The plan's estimate of 50 rows in flight stays well below the limit.

Miss queues and dispatch
------------------------

Misses are written at e8 into rows 0 to 31 of their bank's miss-queue macro.
That half cannot fill, because a bank holds at most ``TRACKER_ENTRIES`` misses.
Rows 32 to 63 hold the bank's retried lookups (see Retry and reissue). Dispatch
keeps each bank's count of queued misses and its read pointer in its own flops,
because the four macros stand far apart along the spine and a loop through
their state would not close in a cycle. It reads round robin over the banks
that have misses queued, at most one read per bank and one per lane a cycle,
and keeps up to two misses read ahead per lane. It presents them on ``ds_``, up
to two a cycle. Each miss is dispatched once, and nothing is replayed after a
reset or flush.

The ``ds_`` and ``pa_`` outputs use ready with a latency of two cycles. Ready
is captured into a flop beside its pin, and the block can act on it only a
cycle later, so the receivers hold two beats of buffer.

Write-back, fetch and release
-----------------------------

Each ``wb_`` lane has two entries loaded straight from the pins, so that
``wb_ready`` comes from a flop and the lane still takes a write-back every
cycle. The older entry of a lane moves to its bank's spine register while the
top holds one of that bank's write credits. When both lanes name one bank, they
take turns. Fetch requests go to the named bank's read queue, and read data
returns through a spine register below each bank to fetch lane ``index[8]``.
Releases are forwarded to bank ``index[9:8]`` as ``rl_`` lanes.

Ordered queue
-------------

The ordered queue reserves a row for each accepted point beat. A beat whose
lookups resolve over several cycles is written in parts, the first part with
every lane. Every lane and the lane mask carry the row's phase (the wrap bit of
its pointer), so a lane of an earlier use never looks written, and rows need no
clearing.

Rows are read ahead in order into a four-entry head buffer. A row read while
still incomplete is read again. A row written whole while the read-ahead is
idle goes straight into the buffer at e9, which skips the macro read and keeps
the all-hit latency.

A 1,024-bit ready map, one quarter per bank, is cleared when a miss result
arrives and set by ``vd_``. A clear wins over a set of the same slot in one
cycle, because it belongs to the slot's newer use. The buffered lanes are
checked against the map in three registered steps:

#. each bank's quarter has one read port, which takes the oldest buffered lane
   of that bank not yet found ready and not under a read,
#. the port reads the map,
#. the lanes found ready are marked, and the head row leaves on ``pa_``, four
   indices at once, once every valid lane is marked.

Lanes of one row that carry the same index (one key merged in the beat) share
one check. The lowest of them leads, and its result marks them all. A slot
found ready stays ready while a buffered row holds a reference to it, so each
lane needs one look. A lane found not ready can be chosen again in the next
cycle. The ordered queue takes its own copy of the top's reset, because the
top's reset register reaches too many flops to arrive in time.

Configuration and flush
=======================

A beat with ``pt_cfg`` set carries one configuration word in lane 0 and no
points. Bit 0 is the hash select, bit 1 requests a flush and bit 2 is the round
bit of ECO 2, which the base ignores. The encoding is given in the interface
document.

A flush, or a word whose select differs from the current one, stops input after
the word. The top waits until all earlier lookups have returned and all tracker
entries have retired (all lookup credits home), sends ``lk_flush`` to all four
banks, waits for their 64-cycle sweeps, switches the select and accepts again.
The wait for retirement matters. A tracker entry that outlived the sweep would
still match its old key, or under the new matrix the alias K' = M1^-1 * M0 * K,
and hand out the wrong vertex. A flush leaves reference counts and vertex data
alone, and indices already issued stay valid until released.

The patch field is only eight bits, and a new patch in a reused slot would hit
the old patch's vertices. The tessellator therefore flushes before it reuses a
slot, a rule of the interface that the block does not check.

Reset and modes
===============

Reset is synchronous and lasts at least 16 cycles. It is shared with the shader
dispatch and primitive-assembly logic of the geometry engine, and all work in
flight on all interfaces is dropped on both sides. The top registers ``rst_n``
twice in ``vrc_reset`` and gives each partition its own registered copy, which
the bank registers once more at its pin. All four banks therefore leave reset
in the same cycle. The reference counters and the ordered queue take one more
copy each, placed among their flops. The reset reaches any flop through at most
four registers, so 16 cycles hold all control flops of both levels in reset for
at least twelve cycles. With one clock and one reset, no part of the block is
ever reset alone.

After reset each bank clears its tag valid bits in a 64-cycle sweep with
``lk_sweep`` high. From the third cycle with ``rst_n`` low until all four banks
have finished their sweep, ``pt_ready``, ``wb_ready`` and ``fr_ready`` are low,
and ``ds_valid``, ``pa_valid`` and ``fd_valid`` are low. In the first two
cycles the ports still work, and what they transfer is dropped with the rest of
the work in flight. Releases are ignored in reset and in the first cycles
after it, since no index is outstanding. The interface document, section Reset,
gives the exact cycles. The hash select and the round bit reset to 0.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. In ``func`` the clock period is 1.0 ns and ``scan_en``
is held at 0. In ``shift`` the period is 10 ns, ``scan_en`` is timed as an
input and the clock gates' test enables follow it.

Scan
====

Scan is full. The top has 16 chains, and each is a top segment followed by one
of the four chains of one bank. Chain 4b+j enters at ``scan_in[4b+j]``, runs
through its top segment into ``u_bank<b>.scan_in[j]``, and leaves the bank at
``u_bank<b>.scan_out[j]``, which drives ``scan_out[4b+j]``. In the first
placement (commit 2771dd2) a bank's 3,561 flops form four chains of 890 and 891
flops, and each top segment holds 489 or 490, so a full chain is about 1,380
flops. A full load at 100 MHz takes about 14 us. The chains are stitched in
layout by the floorplan and placement scripts, and the RTL ties the bank's
``scan_out`` to 0.

Partitions and floorplan
========================

Partition size
--------------

The plan sized the partition from a cell estimate and the macro outlines. The
placement check counts cells, tap cells and macros against the core area.

.. list-table:: Plan estimate
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Count and size
     - Area (um2)
   * - Scan flops
     - about 4,000 at 0.365 um2
     - 1,460
   * - Other cells
     - about 18,000 at 0.09 um2
     - 1,620
   * - Data macros
     - 2 at 16.72 x 84.0 um
     - 2,809
   * - Tag macros
     - 4 at 14.63 x 6.0 um
     - 351
   * - Total
     -
     - about 6,260 with taps

At 46% utilization that estimate needs 6,260 / 0.46 = 13,600 um2 of core, an
upright 1:1.6 rectangle of about 92 x 147 um, which is the plan's core.

The outline is frozen with the RTL. It is derived from the synthesized netlist
of the frozen RTL and from the growth measured after it. ``flow/floorplan.tcl``
adds up the area of every cell and macro, and counts each flop at the size of
its scan twin, since the scan step swaps every flop after the floorplan.
Placement, the clock tree and hold repair then add about 7%: in run cts-01 the
same netlist grew from 6,985 to 7,478 um2, taps left out. The grown area is
divided by 45.6%, which is 46% less the 0.4% that taps and end caps take. The
core is then made 1:1.6 on the placement grid, and a margin of two rows (0.54
um) on every side gives the edge rails room for their vias.

.. list-table:: Frozen outline, RTL of commit 0adaafe
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Count and size
     - Area (um2)
   * - Standard cells of the synthesized netlist
     - 26,831
     - 3,549
   * - Growth of the flops to scan flops
     - 3,783 flops
     - 276
   * - Macros
     - 2 data and 4 tag
     - 3,160
   * - Total at synthesis
     -
     - 6,985
   * - Grown by 7%, core at 45.6%
     - 101.196 x 162.0 um
     - 16,394
   * - Die
     - 102.276 x 163.08 um
     -

The two data macros stand against the west and east edges, 84 um tall, pins
facing each other across a channel of about 64 um that holds the data
registers. They stand on a strip 10.26 um tall along the south edge, which
holds the port registers. All 648 signal pins sit on that edge on M5, evenly,
about 0.16 um apart. The low half of the write and read data buses (bits 0 to
127, write and read bits alternating) lies below the west macro, which holds
those bits, and the high half below the east macro, with the control
interfaces between them. So no 128-bit half crosses the channel. In the first
floorplan the macros stood on the south edge and the pins were packed into the
channel between them, and detailed routing did not converge there (run
route-01). The four tag macros form a 2 x 2 block of about 29 x 12 um in the
northern part, with compare, tracker and reference counts around them, so that
the one-cycle compare loop stays compact and the 256-bit buses stay short. The
clock pin is at the middle of the north edge. Power pins are M6 straps.

Top die
-------

The top's outline follows from the partitions'.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Direction
     - Sum
   * - Width
     - 10 (west margin) + 4 x 102.276 (partitions) + 3 x 10 (channels) + 10
       (east margin) = 459.1 um
   * - Height
     - 70 (spine) + 2 (gap) + 163.08 (partitions) + 8 (north margin and clock
       trunk) = 243.1 um

The plan estimated the die at about 418 x 227 um from its partition estimate.
The 10 um channels stay inside the 12 um limit. The 2 um gap keeps spine cells
clear of the partitions' edges. The spine's height is set by routing, not area.
Two write-back buses go out along it to all four banks and two read-return
buses come back, each 266 bits (256 data bits and a 10-bit index). With the
lookup, result and release buses, about 1,360 wires cross the spine at bank 3's
miss queue. That macro is 28 um tall and blocks M1 to M4, which leaves (70 -
28) / 0.048 = 875 M4 tracks and 70 / 0.064 = 1,094 M6 tracks. The 1,360 wires
use about 70% of those 1,969 horizontal tracks. A 60 um spine would have 1,605
tracks, 85% used before straps and the clock's wide rule.

Each bank's miss queue sits below it, on the spine's south edge. The west end
of the spine holds ingress, hash, merge and crossbar. The south middle holds
the dispatch and write-back ports. The east end holds the ordered queue, the
ready map, fetch return and releases.

The top's ports are placed one by one and evenly over their stretch of edge:
the west and east ports over the spine's height, M4 and M6 in turn, and the
dispatch and write-back ports on M5 between the middles of banks 1 and 2. The
pin placer had packed the 650 east-edge ports into about 13 um near the fetch
logic, and the first global route of the top overflowed on 133 edges there.

Clocking
========

The clock enters at the northwest corner, where the GPU's clock spine ends.
The partition's tree is its own, built from the clock pin at the middle of its
north edge. Each SRAM's clock pins get a leaf buffer of their own beside them,
driven from the level above the nearest leaf, so the SRAMs sit as many stages
down the tree as the registers.

At the top, two trunks of hand-placed BUFx12f buffers leave the clock port, and
the global router keeps every clock net above the leaves on M6 and M7. The
north trunk runs in the 8 um north margin. It is a binary tree rather than a
chain: one line from the clock port to the middle between banks 1 and 2, which
splits to the middle of each pair of banks and then to each partition's pin.
All four paths have the same length and the same buffers, so the partition
pins need no added delay to agree, and the latest pin is one stage earlier than
at the end of a chain.

The spine trunk runs down the west margin to the spine's trunk line (the mean
height of the spine's registers), with a repeater every 100 um, and east along
it to the middle of the die. There a binary tree splits it three times into
eight taps, one at the middle of each 57 um column of the spine, so every tap
is the same wire length and the same number of buffers from the port. Every
split point holds a buffer for each of its two branches, in both trunks, so
that no trunk net carries more than one branch. The tree builder then builds
each column's own tree from its tap, and each clock gate's tree from the gate,
with leaf clusters of at most 16 registers and 20 um. Leaf nets are routed on
the signal layers, at two to four times the resistance of the M6 that the
tree's estimate assumes, so their clusters are kept small.

A clock gate's registers can spread over 200 um of the spine. Bank 0's write
registers, for example, lie between the write-back entries in the middle and
bank 0's pins. One gate cannot suit all of them, so the flow clones each gate,
one copy for every column that holds at least 16 of its registers, with the
same enable and test enable. A column with fewer joins the nearest column that
has more. Each copy stands in the middle of its registers.

The columns' trees are built one by one, so their registers come at different
times. The flow puts BUFx12f stages below the tap of each early column until
its free registers are within half a stage of the latest column's. The tree
builder hangs each gate's clock pin on its column's tree like a register, so
the gate and its own tree put its registers after the free ones. The flow reads
the arrival at every net of the column's tree above the gate, up to the tap's
own net, and moves the gate to the net that brings its registers nearest to
the column's free registers. A gate never leaves its column's tree, since a
trunk net ends far from it, and no free tree is delayed for a gate.
Then it compares the partitions' mean register arrival (pin arrival plus the
partition's own latency, from its slow timing view) with the spine's, and puts
BUFx12f stages ahead of whichever trunk is early until the two agree within
half a stage.

The estimates miss the extracted clock by 30 to 120 ps at the top, so the
repair stage strikes the balance between the spine and the partitions again.
It reads both levels flat on its own extraction, with the flat-timing check's
script, and puts stages ahead of the early trunk until the middles of the two
windows agree within half a stage. Then it moves each gate again on the
extraction, along its column's tree within 40 um of the gate.

On the first build (route-03) the spine's tree was the tree builder's own from
the clock port. On the routed layout its registers came at 528 to 667 ps, and
the gated ones were the latest: the write-back gates stood up to 120 um from
their registers, and their trees spanned the spine. On route-06, with one
gate each and gates moved onto the trunk, the spine's registers came at 482 to
613 ps. On route-07, with the gates cloned by column, they came at 462 to
543 ps and the partitions' at 469 to 540 ps, both levels read flat on the
extraction.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity at SS, 0.63 V, 100 C
     - Plan
     - Limit
   * - Insertion delay to any flop or SRAM
     - 520 ps
     - 595 ps
   * - Skew across the hierarchy
     - 60 ps
     - 100 ps
   * - Skew within a partition
     - 50 ps
     - 80 ps

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF,
with 30 ps of setup and 8 ps of hold uncertainty. Insertion and skew across the
hierarchy are measured by ``tests/timing/flat_timing.tcl`` on the final
netlists and parasitics of both levels, and the figures are recorded in runs/.

Power
=====

The partition grid uses M1 and M2 rails with M5 and M6 straps, and the M6
straps are the partition's power pins. The top adds M7 over the partitions, at
twice the core's density since most of the top's current enters there, and an
M8 and M9 mesh at a 5.4 um pitch. The top carries no signals on M8 and M9.

The macros draw most of the current, and their M4 rails reach the grid only
where M5 crosses them. Every SRAM and register file therefore has M5 straps of
its own every 1.08 um, which meet the core's M6 straps, and at the top each
register file also has M7 straps every 2.16 um up to M8. On the first routed
layouts the macros hung on the core's M5 straps alone, two or three a rail, and
the drop reached 1.75% in the partition at a tag macro and 9.38% at the top at
the ordered queue (runs route-02 and route-03).

The bumps stand 50 um apart on each rail, the two rails half a pitch apart.
Each bump's 16 um pad feeds the M9 straps of its net that it covers.

.. list-table:: Macro power
   :header-rows: 1
   :widths: 35 20 20 25

   * - Macro
     - Each
     - Count
     - Total
   * - ``fakeram_256x128``
     - 6 mW
     - 8
     - 48 mW
   * - ``fakeram7_64x28``
     - 1.5 mW
     - 16
     - 24 mW
   * - ``fakeregfile_64x64``
     - 2 mW
     - 4
     - 8 mW
   * - ``fakeregfile_128x64``
     - 2 mW
     - 1
     - 2 mW

A partition's macros draw 18 mW and the top's 10 mW. The static drop limit of
3% per rail is shared out because the two levels' drops add. The partition gets
1.0% (6.3 mV at 0.63 V), measured inside the partition, and the top 2.0% (12.6
mV), measured to the partitions' pins.

Budgets
=======

The measured figures are from commit 0adaafe, its synthesis and its testbench
runs (``make bench``).

.. list-table::
   :header-rows: 1
   :widths: 18 34 26 22

   * - Quantity
     - Plan
     - Measured
     - Limit
   * - Cells
     - 22,000 per bank, 17,000 of the top's own
     - 26,837 per bank, 33,090 of the top's own
     - 44,000 and 34,000
   * - Sustained rate
     - Measured on the workload run
     - 2.687 points a cycle
     - At least 2.5 points a cycle
   * - Misses in flight, busiest bank
     - 0.47 misses a cycle x 0.25 x 1.3 at a patch start x 78 cycles = 12,
       plus up to 4 lookups holding credits
     - Peak tracker use 13 of 16 (bank 0)
     - ``TRACKER_ENTRIES`` at least 16, chosen from 16 to 24
   * - Points in flight
     - 2.5 x 80 = 200, or 50 rows
     - Not measured. Ingress stops at 122 rows in use.
     - 128 rows
   * - Write-back
     - 0.47 a cycle
     - wb_spread run: two a cycle spread over four banks, ``wb_ready`` held
       high
     - 2 a cycle over four banks, 0.5 per bank
   * - Fetch reads
     - Up to about 1.2 a cycle, since a vertex is fetched again once released
     - Not measured
     - 2 a cycle over four banks, 0.5 per bank
   * - SLVT share
     - RVT flops and clock, LVT logic, SLVT only in repair
     - 0.0% in the partition and 0.3% at the top, routed (runs route-02
       and route-03)
     - 25% per level

The miss rate comes from the workload. A factor-16 quad patch has 289 points
and 1,536 references as a triangle list. At 2.5 points a cycle, 289 / 1,536 x
2.5 = 0.47 misses a cycle reach the shaders. The busiest bank gets a quarter of
them, 30% more at a patch start, and each tracker entry lives about 78 cycles,
the 64-cycle shader latency plus about 14 cycles of pipeline. The workload
sends patches 0 to 15, each quad (i, j) in row order as the triangles (a, b, c)
and (b, d, c), with a = (i, j), b = (i+1, j), c = (i, j+1) and d = (i+1, j+1),
four references a beat in that order. The shader model returns each vertex 64
cycles after dispatch, two a cycle at most. The primitive-assembly model
accepts four indices a cycle, fetches a vertex unless it holds an unreleased
copy of that index, and releases each index 32 cycles after its vertex is in
hand. The workload run prints ``FIGURE points_per_cycle`` and the busiest
bank's peak tracker use. At commit 0adaafe it gave 2.687 points a cycle
against the goal of 2.5.

Sizes
-----

.. list-table:: Cell counts by run
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Top's own
     - Partition
   * - Trial synthesis of the first RTL (commit 3775dde), before the flow's
       synthesis script
     - about 22,300
     - 19,000 to 23,000, by ABC script
   * - First synthesis to placement (commit 2771dd2)
     - 30,068
     - 25,385
   * - Synthesis after the timing changes (commit 0adaafe)
     - 33,090
     - 26,837

The timing changes of commit 0adaafe shortened the long paths of the first
placement. They added the ordered queue's head buffer and three-step ready
check, dispatch's own count and read pointer per bank, the registered reissue
choice, the duplicate compare at the pins and the per-quarter copies in the
reference counts. The top's counts include the four partition instances, one
cell each.

.. list-table:: Cells per unit of the top
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Commit 2771dd2
     - Commit 0adaafe
   * - ``vrc_order``
     - 7,523
     - 9,729
   * - ``vrc_wb``
     - 7,304
     - 7,559
   * - ``vrc_fetch``
     - 3,476
     - 3,482
   * - ``vrc_xbar``
     - 2,411
     - 2,409
   * - ``vrc_collect``
     - 2,227
     - 2,226
   * - ``vrc_dispatch``
     - 1,837
     - 2,206
   * - ``vrc_ingress``
     - 1,680
     - 2,041
   * - ``vrc_missq`` (with its four macros)
     - 1,788
     - 1,844
   * - ``vrc_merge``
     - 907
     - 679
   * - ``vrc_hash``, four lanes
     - 492
     - 492
   * - ``vrc_release`` and ``vrc_reset``
     - 419
     - 419

.. list-table:: Cells per unit of the partition
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Commit 2771dd2
     - Commit 0adaafe
   * - ``vrc_bank_refcount``
     - 17,981
     - 19,253
   * - ``vrc_bank_tracker``
     - 3,059
     - 3,202
   * - ``vrc_bank_data`` (with its two macros)
     - 2,533
     - 2,533
   * - ``vrc_bank_lookup``
     - 1,056
     - 1,003
   * - ``vrc_bank`` port registers, sweep and tag wrappers
     - 756
     - 846

The top's own count is well over the plan's 17,000 and under the 34,000
ceiling. Most of it is in three units. ``vrc_wb`` and ``vrc_fetch`` carry the
two 256-bit write-back paths and the two read-return paths through a spine
register below each bank, and ``vrc_wb`` also holds the two-entry write-back
queue of each lane. ``vrc_order`` holds the 1,024-bit ready map and the head
buffer that the ready check works on. The hash came to 123 cells a lane, well
under the plan's 1,000 for four lanes.

``TRACKER_ENTRIES`` is chosen by the size rule, which takes the value within 16
to 24 that brings the partition nearest 22,000 cells. The reference counts are
about 70% of the partition and do not depend on the tracker, so the partition
is above 22,000 already at 16, and every larger value only moves it further
away. We keep 16. The workload run's peak use of 13 of the 16 entries shows
that 16 also carries the sustained rate.

Testbench
=========

The top-level testbench (``tb/``, ``make bench``) is written from this
specification and the interface document, and checks the block at its ports
against the reference model in ``model/``. It has twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - ``workload``
     - Factor-16 quad patches in row order, 64-cycle shader, the primitive
       assembly model of the budgets; prints ``points_per_cycle``
   * - ``random`` (two seeds)
     - Keys from a small pool, back-pressure on every port, shader latency 32
       to 160 cycles
   * - ``reset``
     - Reset of minimum length in mid-traffic, right after another and during
       the sweep, each followed by a transfer in the first cycle that ready
       rises. The last reset comes while both fetch lanes answer in every
       cycle, and no response of the reads still in the block may appear
       after it
   * - ``flush``
     - Flush and hash change in mid-traffic with aliasing keys, then patch
       slots reused after a flush, with new vertex data
   * - ``miss_storm``
     - Distinct misses into one bank; also checks two dispatches a cycle,
       and that cached keys of a set still hit while a miss of that set holds
       each tracker entry in turn
   * - ``retry``, ``retry_order``
     - Sets whose ways are all referenced, and a retried key with a later
       duplicate in flight
   * - ``reuse``
     - Eviction of freshly released slots, then in one set of each bank a miss
       right behind a hit on each way in turn, in one beat and in consecutive
       beats, which must not evict the way just hit
   * - ``wb_spread``
     - Two write-backs a cycle over four banks
   * - ``backlog``
     - Rows held by ``pa_ready`` or behind a miss at the head of the queue
       (one lane, four lanes in four banks, a repeated key), which must leave
       one a cycle once released; then an all-hit stream of full beats with a
       30-cycle ``pa_ready`` pause, which must return to one beat a cycle
   * - ``every_slot``
     - All 1,024 slots held at once, one count at its limit, releases with
       several lanes on one index (neighbouring and alternate lanes), then
       every slot refilled with keys whose tags
       differ from the residents' in one bit each

Every run also checks that no points are accepted from a flushing
configuration word until the sweep has ended, and that they are accepted again
within 100 cycles of it.

The RTL carries its own assertions beside the logic they guard (the credit
count, the tracker, the ordered queue and others). They judge nothing until
their unit's reset has been low for four cycles in a row. Sign-off simulates
the netlists from random register contents, and before the reset has passed
through the reset registers and reached every unit, an assertion can see any
value. The assertions and their enables are for simulation only.

Each fault case ``tests/cases/bench_*.patch`` breaks one line of a copy of the
RTL, and ``make bench-fault`` checks that the run named for it fails. These runs
have the RTL's assertions turned off, as sign-off's mutant runs do, so the
bench's checks at the ports must catch the fault. One case takes the reset
from the fetch unit's read-return valid flops. The ``reset`` run catches it
because, after its last reset, a response that was inside the block when the
reset came appears on ``fd_`` during the sweep.

Protocol models
===============

The messages between the top and a bank, and the bank pipeline cycle by cycle,
are model-checked in Murphi (``verif/murphi/vrc_messages.m`` and
``verif/murphi/vrc_bank_pipeline.m``, run by ``make model``). Their scope, what
they leave out and their runs are described in the verification models
document. What they found, and what their writer had to decide, is part of this
specification.

Two rules were missing from the first version of this specification, and the
models found both:

* Primitive assembly must not release an index while a fetch of that index is
  outstanding. Otherwise the slot can be given to another key and rewritten,
  and the late response carries the old key's vertex under an index that
  primitive assembly now holds for the new key. Fetch latency is not bounded,
  because reads yield to write-backs, so this can happen.
* Retried lookups are reissued one at a time per bank. The top sends the next
  reissue only after the result of the last has returned. Two reissues in
  flight let a younger retried row take references that an older one then
  waits for. The RTL keeps one reissue in flight over all four banks.

The order of reissues across banks (see Retry and reissue) lies outside the
single-bank models. The testbench's reuse run found it and covers it.

The models rest on these decisions, which the design must keep true:

* The victim may be any evictable way. The replacement rule is free, and the
  rotating pointer of the RTL is one choice.
* Lookups and their results stay in order between the top and a bank.
  Write-backs may return in any order, and releases, written pulses, retire
  pulses and the end of a sweep may be delayed by any amount.
* Primitive assembly keeps an index until the data of its fetch has returned,
  so it is enough to check in every cycle that a held index holds its key's
  vertex. Fetch reads are therefore left out of the pipeline model.
* A pending tag write may wait in a cycle without a lookup. This stands for
  the lookups on the remaining credits of the full-size bank, and it makes two
  tracker entries finishing in one cycle reachable.
* Merged lanes are one lookup that carries their number of references, and a
  count that would overflow gets retry, as a count above 63 does in the RTL.
* A tracker entry is named by the slot it holds, since its way is never a
  victim.
* The model writes a row's index in the cycle the top takes the result. The
  RTL writes it a cycle later, which moves the row write and the ready map
  clear by the same cycle.

ECOs
====

Two changes come after netlist freeze as ECOs. Both are designed in now, with
spare room beside the units they touch. Each adds or moves at most 250 cells
per level, and its new flops join existing clock leaves and scan chains. The
base database, clock tree, outlines, pins, macros and grid stay frozen. ECO 1
lands first and ECO 2 on top of it, each proved equivalent to its changed RTL.

ECO 1 is in ``vrc_bank_data``. A 3-bit age counter per bank lets a read that
has waited four cycles win the data-array select over write-back. The write
buffer already lets a write wait, so no port or storage changes. The base goes
without it until primitive assembly accepts the read-latency bound.

ECO 2 is in ``vrc_ingress``. When the round bit (word bit 2) is set, u[0] and
v[0] are cleared in all four lanes before the hash and the duplicate compare.
The compare works on the keys at the pins, so the clear goes in front of it
there, within the same 550 ps. This merges points that neighbouring edges place
one code apart under fractional-odd spacing. The bank bits use neither bit and
the bank spread is unchanged. Changing the bit needs no flush, because a
rounded key is still an exact key. The change belongs to the next stepping and
waits for the driver team's approval of image tolerance.
