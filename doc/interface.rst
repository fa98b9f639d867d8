===================
Batna-VRC interface
===================

Batna-VRC has one clock (``clk``) and one reset (``rst_n``). The tessellator
sends points and configuration words on the west edge. Misses go to the domain
shaders on the south edge, and their shaded vertices come back there. Primitive
assembly receives one index per point on the east edge, fetches vertex data by
index and releases each index when it is done with it.

Every port is driven by or captured into a flop next to its pin. The budgets
below are the external input and output delays in ``func`` (1.0 GHz), and a
ready output shares the budget of its interface. In ``shift`` all ports have 3
ns of the 10 ns period.

Keys and indices
================

Lane i of a bus whose lanes are W bits wide is bits [W*i+W-1 : W*i]. A key is
32 bits and an index 10 bits.

.. list-table:: Key
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [31:24]
     - patch
     - Patch slot, assigned by the tessellator
   * - [23:12]
     - u
     - Fraction of the patch domain, 11 fraction bits (0x800 is 1.0)
   * - [11:0]
     - v
     - As u

.. list-table:: Index
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [9:8]
     - bank
     - h[1:0] of the key's hash
   * - [7:2]
     - set
     - h[7:2] of the key's hash
   * - [1:0]
     - way
     - Chosen by the block

The hash h is the GF(2) map of the specification. Its section Keys and the
hash gives the bank and set bits, and ``vrc_hash`` holds the whole map. The
hash is taken with the select in force when the point was accepted, so
``index[9:2]`` can be checked against the reference model. At factor 16 the
point in column 3 and row 5 of patch 5 has u = 0x180 (3 x 128) and v = 0x280
(5 x 128), and its key is 0x05180280. Codes above 0x800 are legal keys.

Ports
=====

.. list-table:: Clock, reset and scan
   :header-rows: 1
   :widths: 18 10 12 20 40

   * - Port
     - Width
     - Direction
     - Edge and budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - west edge, north end
     - Clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - west, 450 ps
     - Synchronous reset, active low
   * - ``scan_en``
     - 1
     - in
     - west, ``shift`` only
     - Scan shift enable, held at 0 in ``func``
   * - ``scan_in``
     - 16
     - in
     - west, ``shift`` only
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - east, ``shift`` only
     - Chain outputs

.. list-table:: Points and configuration (west edge, input delay 450 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``pt_valid``
     - 1
     - in
     - Beat valid
   * - ``pt_lane``
     - 4
     - in
     - Valid lanes of a point beat, ignored on a configuration beat
   * - ``pt_cfg``
     - 1
     - in
     - The beat carries a configuration word instead of points
   * - ``pt_key``
     - 128
     - in
     - Four keys, or the configuration word in bits [31:0]
   * - ``pt_ready``
     - 1
     - out
     - The block takes a beat in this cycle

.. list-table:: Shader dispatch (south edge, 550 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``ds_valid``
     - 2
     - out
     - One miss on lane i
   * - ``ds_key``
     - 64
     - out
     - Key to shade, 32 bits per lane
   * - ``ds_index``
     - 20
     - out
     - Index that the write-back must name, 10 bits per lane
   * - ``ds_ready``
     - 2
     - in
     - Lane i may carry a miss two cycles later

.. list-table:: Shader write-back (south edge, 550 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``wb_valid``
     - 2
     - in
     - One shaded vertex on lane i
   * - ``wb_index``
     - 20
     - in
     - Index from the dispatch, 10 bits per lane
   * - ``wb_data``
     - 512
     - in
     - Shaded vertex, 256 bits per lane
   * - ``wb_ready``
     - 2
     - out
     - The block takes lane i in this cycle

.. list-table:: Indices to primitive assembly (east edge, 400 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``pa_valid``
     - 1
     - out
     - One row, the indices of one point beat
   * - ``pa_lane``
     - 4
     - out
     - Valid lanes, equal to the beat's ``pt_lane``
   * - ``pa_index``
     - 40
     - out
     - Index of key lane i in lane i, 10 bits per lane
   * - ``pa_ready``
     - 1
     - in
     - A row may be presented two cycles later

.. list-table:: Fetch requests (east edge, 450 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``fr_valid``
     - 2
     - in
     - One fetch on lane i
   * - ``fr_index``
     - 20
     - in
     - Index to read, 10 bits per lane
   * - ``fr_ready``
     - 2
     - out
     - The block takes lane i in this cycle

.. list-table:: Fetch data (east edge, output delay 500 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``fd_valid``
     - 2
     - out
     - One response on lane j
   * - ``fd_index``
     - 20
     - out
     - Index of the response, 10 bits per lane
   * - ``fd_data``
     - 512
     - out
     - Vertex, 256 bits per lane

.. list-table:: Releases (east edge, input delay 400 ps)
   :header-rows: 1
   :widths: 18 10 12 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``rel_valid``
     - 4
     - in
     - Lane i returns one reference
   * - ``rel_index``
     - 40
     - in
     - Index released, 10 bits per lane

Handshakes
==========

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Interface
     - Handshake
     - Most per cycle
   * - ``pt_``
     - valid/ready in the same cycle
     - one beat, four points
   * - ``wb_``, ``fr_``
     - valid/ready in the same cycle, per lane
     - two
   * - ``ds_``
     - ready with a latency of two cycles, per lane
     - two
   * - ``pa_``
     - ready with a latency of two cycles
     - one row, four indices
   * - ``fd_``, ``rel_``
     - no ready, all beats taken
     - two and four

On ``pt_``, ``wb_`` and ``fr_`` a beat transfers in a cycle in which valid and
ready are both high. The block's ready comes from a flop and does not depend on
valid in the same cycle. The block does not require a beat to be held until it
is taken.

On ``ds_`` and ``pa_`` the block may present a beat in cycle k+2 only if ready
was high in cycle k, and each cycle of ready allows one beat. The receiver
takes each beat presented with valid high. The receiver drops ready when it has
room for only two more beats, because beats allowed in the two cycles before
can still arrive. In this example ``pa_ready`` is low before cycle 0 and drops
again in cycle 3, and the last row may still arrive in cycle 4.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``pa_ready``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``pa_valid`` allowed
     - no
     - no
     - yes
     - yes
     - yes
     - no

Primitive assembly takes each ``fd_`` response. The block takes all releases,
and ignores them only in and after a reset (see Reset).

Points and indices
==================

A point beat has ``pt_cfg`` low and at least one ``pt_lane`` bit set. Lanes
whose ``pt_lane`` bit is clear are ignored. A beat with ``pt_cfg`` low and
``pt_lane`` zero is taken and dropped, and gets no row.

Each point beat gets one row on ``pa_``, and rows leave in the order the beats
were accepted. ``pa_lane`` equals the beat's ``pt_lane``, and lane i of
``pa_index`` is the index of key lane i. The index of a lane that is not valid
is undefined. A row leaves when the vertices of all its valid lanes have been
written. For example, a beat with ``pt_lane`` = 0101 and keys a, x, b, y in
lanes 0 to 3 gives a row with ``pa_lane`` = 0101, a's index in
``pa_index[9:0]`` and b's in ``pa_index[29:20]``.

An all-hit beat that meets no contention appears on ``pa_`` in the 13th cycle
after its acceptance cycle, with ``pa_ready`` held high. With ``pa_ready``
high, all-hit beats whose distinct keys lie in distinct banks are taken one a
cycle, and rows whose vertices are ready leave on ``pa_`` one a cycle. A row
with k distinct keys in one bank can take k cycles, at the crossbar and on
``pa_``. The block sustains at least 2.5 points a cycle on the testbench's
factor-16 workload. ``pt_ready`` may fall at any time, for example while keys
of one beat wait for the same bank, while a retried lookup is outstanding in
any bank, while more than 122 of the 128 rows of the ordered queue are in use,
during a flush and in the sweep after reset.

Dispatch and write-back
=======================

A miss goes out once on ``ds_``, with its key and the index that the block
gave it. Each lane holds up to two misses read ahead, and those wait for that
lane's ``ds_ready`` even while the other lane is idle. Misses go out two a
cycle while they wait in two or more banks, and one a cycle from a single bank.
The order among misses is free, and a miss is not sent again, not even after a
flush.

The shader returns one write-back for each dispatched index, in any order and
on either lane, with the 256-bit vertex in ``wb_data``. The two lanes never
carry the same index in one cycle. Each bank writes one vertex every two
cycles, so the block takes two write-backs a cycle when they are spread over
the four banks. ``wb_ready`` can fall when write-backs crowd one bank.

Fetch
=====

A fetch names an index and is answered on ``fd_`` lane ``index[8]``, whichever
``fr_`` lane asked, so banks 0 and 2 answer on lane 0 and banks 1 and 3 on lane
1. The response carries the vertex that the write-back of that index wrote.
Responses from one bank come in the order the block accepted the requests, and
when two requests for one bank are accepted in one cycle, lane 0 is answered
first. Responses from different banks come in any order, so primitive assembly
matches them by ``fd_index``. The latency is not fixed. A bank serves one read
every two cycles, so the block takes two fetches a cycle when they are spread
over the four banks, and ``fr_ready`` can fall when fetches crowd one bank.

Release
=======

Each valid ``rel_`` lane returns one reference of its index. Two lanes may
release the same index in one cycle, and both count. Primitive assembly owes
one release for each valid lane it received on ``pa_``. A key that appears in
two lanes of a row is released twice.

Configuration
=============

A configuration beat has ``pt_cfg`` high. The word is ``pt_key[31:0]``,
``pt_lane`` is ignored and the beat gets no row on ``pa_``.

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 15 20 65

   * - Bit
     - Name
     - Effect
   * - 0
     - hash select
     - Matrix for the points after the word. A change flushes.
   * - 1
     - flush
     - Flush the cache
   * - 2
     - round
     - Stored. With ECO 2, clears u[0] and v[0] in all four lanes before the
       hash and the duplicate compare. The base ignores it.
   * - [31:3]
     - reserved
     - Must be 0, ignored

.. list-table:: Registers
   :header-rows: 1
   :widths: 20 10 10 60

   * - Register
     - Width
     - Reset
     - Written by and seen as
   * - hash select
     - 1
     - 0
     - Word bit 0 only. Seen in the bank and set of the indices returned.
   * - round
     - 1
     - 0
     - Word bit 2 only. With ECO 2, keys that differ only in u[0] or v[0] get
       one index.

Neither register can be read back. When bit 1 is set, or bit 0 differs from the
current select, the block stops accepting beats after the word. It waits until
all earlier lookups have returned and all tracker entries have retired, clears
the four banks in a 64-cycle sweep, loads the new select and accepts again. The
wait needs the shader to return the write-backs of earlier misses, but not
``pa_`` or releases. Otherwise the word only loads its bits, and the next point
beat uses them.

Points before the word use the old select and points after it the new one. In
the sequence P1, word (select 1), P2, beat P1 is hashed with matrix 0 and P2
with matrix 1, and P1's row still leaves before P2's. A flush leaves reference
counts and vertex data alone, and indices already issued stay valid until they
are released. After a flush, a key that was cached misses and is shaded again.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Duplicate keys in one beat, for example lanes a, b, a, c
     - Lanes 0 and 2 get the same index. That slot takes two references, and
       two releases of it are owed. If a misses, it is dispatched once.
   * - A key looked up again while its vertex is in flight
     - The later lookup gets the same index and no second dispatch. Its row
       waits for the write-back and rows still leave in order.
   * - Distinct keys of one beat in one bank
     - One passes per cycle, the lowest lane first, and the others are
       replayed in the next cycles.
   * - A set whose four ways are all referenced
     - The lookup retries inside the block, and new beats for all banks wait
       until it has been reissued and found a way. Only the rate shows it.
   * - Retried lookups in two or more banks
     - They are reissued one at a time, the oldest row first over all banks,
       and rows still leave in order. Only the rate shows it.
   * - Write-back and fetch read in one bank in one cycle
     - The write goes first and the read waits. The two cannot name the same
       slot, because a fetched index stays held until its response arrives and
       its slot cannot be given to another key meanwhile.
   * - Two write-backs for one bank in one cycle
     - Both are taken when ``wb_ready`` is high. The order of the two writes
       is free.
   * - Two fetches of one index
     - Both are answered, in bank order.
   * - Release and lookup of one slot in one cycle
     - The release is counted. The lookup may still see the old count, which
       only keeps the slot from being given away for a cycle or two.
   * - Last release of an index, then a new key
     - The slot may be given to the new key from then on.
   * - Configuration word among points
     - Points before it use the old select, points after it the new one.
   * - Flush or hash change with misses in flight
     - The block waits for their write-backs. Their indices stay valid.
   * - Fetches and releases during a flush
     - Served and counted as usual. Only a reset makes the block ignore
       releases.
   * - Reset in mid-traffic
     - All work in flight on all interfaces is dropped on both sides (see
       Reset).
   * - Fetch responses
     - In request order for one bank, in any order across banks.
   * - Dispatch
     - Free order among misses.

Rules for the neighbouring units
================================

The tessellator must send a flush before the first point of a patch that reuses
a patch slot whose earlier points may still be cached. Otherwise the new points
hit the old patch's vertices. The block does not check this rule. Reserved bits
of a configuration word must be 0.

The shader returns one write-back for each dispatched index and never the same
index on both lanes in one cycle. Its dispatch receiver needs room for two
beats per lane. It must raise each lane's ``ds_ready`` again, or the misses
held for that lane never leave.

Primitive assembly needs room for two rows. It must release each index it
received without waiting for later rows, which guarantees forward progress. It
may fetch only an index that it holds unreleased, and it must never release an
index while a fetch of that index is outstanding. It may reuse fetched vertex
data only while it still holds an unreleased copy of that index. Both rules
exist because a released slot can be given to another key and rewritten. A
release of an index that it does not hold is a protocol error.

Reset
=====

``rst_n`` is active low and synchronous, and must be low for at least 16
cycles. It is shared with the shader dispatch and primitive-assembly logic of
the geometry engine, and all work in flight on all interfaces is dropped on
both sides. No write-back, fetch response or release of work from before the
reset crosses the ports afterwards. With one clock and one reset, no part of
the block is reset alone.

From the third cycle with ``rst_n`` low until all four banks have finished
their 64-cycle sweep, ``pt_ready``, ``wb_ready`` and ``fr_ready`` are low, and
``ds_valid``, ``pa_valid`` and ``fd_valid`` are low. In the first two cycles
the ports still work, and what they transfer is dropped with the rest of the
work in flight. The sweep starts when reset ends, and ``pt_ready`` rises 70
cycles after the first cycle with ``rst_n`` high. The bench waits for
``pt_ready`` instead of counting cycles. A beat offered in the first cycle with
``pt_ready`` high is taken normally. After reset the hash select and the round
bit are 0 and no index is outstanding.

Releases are ignored in reset and up to 67 cycles after the first cycle with
``rst_n`` high, and count from 68 cycles after it. Primitive assembly holds no
index after reset and sends no release before ``pt_ready`` rises.

Partition ports
===============

The bank partition ``vrc_bank`` is reached only through the top, but its ports
are the partition's sign-off boundary. All inputs are captured into flops at
the pins and all outputs come from flops. Each side of a bank port gets 600 ps
of the cycle outside the partition and 400 ps inside, and the partition
constraints set input and output delays of 600 ps.

.. list-table:: ``vrc_bank`` ports
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``lk_valid``
     - 1
     - in
     - Lookup valid
   * - ``lk_lane``
     - 2
     - in
     - Lane tag, echoed on ``lr_lane``
   * - ``lk_set``
     - 6
     - in
     - Set
   * - ``lk_tag``
     - 24
     - in
     - Tag
   * - ``lk_refs``
     - 3
     - in
     - Lanes merged into the lookup, 1 to 4
   * - ``lk_reissue``
     - 1
     - in
     - Reissue of the oldest retried lookup
   * - ``lk_flush``
     - 1
     - in
     - One-cycle pulse that starts a sweep
   * - ``lk_retire``
     - 1
     - out
     - One cycle per retired tracker entry
   * - ``lk_sweep``
     - 1
     - out
     - Sweep running
   * - ``lr_valid``
     - 1
     - out
     - Result valid
   * - ``lr_lane``
     - 2
     - out
     - ``lk_lane`` of the lookup
   * - ``lr_kind``
     - 2
     - out
     - 0 hit, 1 miss (a tracker entry was allocated), 2 retry
   * - ``lr_slot``
     - 8
     - out
     - {set, way} for a hit or miss, 0 for a retry
   * - ``vw_valid``
     - 1
     - in
     - Vertex write valid
   * - ``vw_slot``
     - 8
     - in
     - Slot to write
   * - ``vw_data``
     - 256
     - in
     - Vertex
   * - ``vd_valid``
     - 1
     - out
     - A vertex write is done, returns a write credit
   * - ``vd_slot``
     - 8
     - out
     - Slot written
   * - ``vr_valid``
     - 1
     - in
     - Vertex read valid
   * - ``vr_slot``
     - 8
     - in
     - Slot to read
   * - ``vr_turn``
     - 1
     - in
     - Read turn, toggled every cycle by the top
   * - ``rr_valid``
     - 1
     - out
     - Read data valid, returns a read credit
   * - ``rr_slot``
     - 8
     - out
     - Slot read
   * - ``rr_data``
     - 256
     - out
     - Vertex
   * - ``rl_valid``
     - 4
     - in
     - Release lanes
   * - ``rl_slot``
     - 32
     - in
     - Slot released, 8 bits per lane
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Clock, and the registered copy of the reset for this bank
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - Chains, stitched in layout

In the table below, cycle c is the cycle in which the top's spine register
drives an input.

.. list-table:: Partition cycle timing
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - Lookup on ``lk_``
     - Input register at the end of c, tag read at the end of c+1, compare
       during c+2, ``lr_`` valid during c+3. Exactly one result per lookup.
   * - Tracker entry allocated by a miss
     - Seen by the lookup presented one cycle later
   * - Tag write of a tracker entry
     - In a cycle whose input register holds no lookup and no sweep runs,
       oldest entry first
   * - ``lk_retire``
     - One cycle per entry whose tag and vertex are both written, at most one
       a cycle. The entry is freed as its pulse goes out.
   * - ``lk_flush`` in c
     - ``lk_sweep`` high from c+2 to c+65
   * - Reset
     - ``lk_sweep`` high from the third cycle with ``rst_n`` low to the 65th
       cycle with ``rst_n`` high
   * - Vertex write on ``vw_``
     - Macros written at the end of c+1 at the earliest, ``vd_valid`` high
       for one cycle, in the cycle after that edge (c+2 at the earliest)
   * - Vertex read on ``vr_``
     - Queued at the end of c+1, read at the end of a cycle from c+2 on in
       which the captured turn is 1 and no write is selected, ``rr_`` valid
       in the second cycle after the read edge (c+4 at the earliest)
   * - Release on ``rl_``
     - Input register at the end of c, merged with the other requests for
       the slot at the end of c+1, count updated at the end of c+2

The top must keep these rules at the partition ports:

* a lookup is sent only with a credit (``TRACKER_ENTRIES`` at reset, one taken
  per lookup, one returned per hit or retry result and per ``lk_retire``),
* ``lk_reissue`` is set only on a reissue of the bank's oldest retried lookup,
  and the next reissue is sent only after the result of the last has returned,
* ``lk_flush`` is sent only with no lookup in the bank's pipeline and all
  credits home, and no lookup is sent while any ``lk_sweep`` is high,
* at most two vertex writes are outstanding per bank (credits returned by
  ``vd_valid``) and at most four reads (credits returned by ``rr_valid``),
* ``vr_turn`` toggles every cycle, in one phase for banks 0 and 1 and in the
  other for banks 2 and 3,
* a release does not take a slot's count below zero.

After a retry the bank answers retry to all later lookups until a lookup with
``lk_reissue`` set gets a hit or a miss. A lookup retries when no way of its
set is free of tracker entries and references, or when its references would
take the slot's count above 63. A write also marks its slot's tracker entry as
data written. Credits at the top, lookups without a result, allocated entries
and retirements on their way back always add up to ``TRACKER_ENTRIES``.
