Protocol models
===============

The reuse protocol of Batna-VRC is checked with two Murphi models before and
beside the RTL. ``verif/murphi/vrc_messages.m`` follows the messages between
the top, one bank, the domain shaders and primitive assembly, with no timing.
``verif/murphi/vrc_bank_pipeline.m`` follows one bank's compare, merge and
allocate pipeline and the top's credit loop cycle by cycle. Both are checked
by rumur, an explicit-state checker, at the smallest size at which requests
collide: one set of two ways, two tracker entries, three keys, reference
counts up to 2 and an ordered queue of three rows. Keys are rumur scalarsets,
so states that differ only by a renaming of keys are explored once.

``make model`` builds each model with rumur (4 threads), compiles the C with
``gcc -O2 -mcx16``, runs it under a five-minute limit and fails on any error,
time-out or uncovered cover statement. ``make model-fault`` runs the fault
cases in ``tests/cases/`` and succeeds only if each one fails on its property.
Neither runs in CI.

What the models check
---------------------

Both models check the same four properties.

Ownership
   Every reference to a slot (an indexed row in the ordered queue, a result
   on its way to the top, an index held by primitive assembly) names one
   key, and while the slot is valid in the compare it is that key. The
   reference count of each slot equals the number of references still owed
   on it, counting releases in flight. The pipeline model also checks that no
   key is present in two ways.

Data
   An index held by primitive assembly holds its key's vertex. The message
   model also checks every fetch response against the key of the index.

Order
   Rows leave the ordered queue from its head only, and a retried row keeps
   its place. What can fail is progress behind it, so order is checked
   together with deadlock.

Deadlock
   From every reachable state a state with an empty ordered queue must be
   reachable (a rumur ``liveness`` property, checked after the search), and a
   state with no way out is an error.

Both models also check that credits are conserved. The credits at the top,
the lookups, hits and retries on their way, the allocated tracker entries and
the retire pulses on their way back always add up to the number of tracker
entries. No lookup may find the tracker full, which the credit loop must
guarantee.

Message model
-------------

The agents exchange these messages. Each handler accepts a message only in
the states where the specification allows it, and any other arrival is an
error.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - unexpected when
   * - lookup (key, references, reissue)
     - top, bank
     - the bank would have to allocate with the tracker full
   * - result: hit, miss or retry
     - bank, top
     - the row is not waiting for a lookup
   * - dispatch (key, index)
     - top, shader
     - a dispatch for that index is already outstanding
   * - write-back (index, vertex)
     - shader, bank
     - no tracker entry holds the slot, or its data is already written
   * - written (ready map set)
     - bank, top
     - the index is already ready
   * - retire
     - bank, top
     - all credits are home
   * - delivery to primitive assembly
     - top, primitive assembly
     - the index is held for another key
   * - release
     - primitive assembly, bank
     - the count is zero
   * - fetch and fetch data
     - primitive assembly, bank and back
     - the index is not held when the data arrives, or the data is another
       key's vertex
   * - flush, sweep done
     - top, bank and back
     - tracker entries are still allocated, or the top is not sweeping

The lookup and result channels are in order. Write-backs return in any order,
releases and the written, retire and sweep signals may be delayed by any
amount. The victim way is any evictable way, because the specification leaves
the replacement rule free. A configuration flush (or change of hash) stops
new points, lets every earlier lookup finish, retried ones included, waits
for all credits, and then sweeps. Flush leaves reference counts and vertex
data alone.

Bank pipeline model
-------------------

One rule is one clock cycle. The environment chooses, for each cycle, a new
point (a key and one or two merged references), a reissue or no grant, at
most one shader write-back and at most one release. Everything else follows
the timing of the specification, in which cycle ``c`` is the cycle in which
the top's spine register drives the lookup:

.. list-table::
   :header-rows: 1

   * - cycle
     - lookup
     - other paths
   * - c - 1
     - grant, one credit taken
     -
   * - c
     - spine register drives the bank
     - shader write-back reaches the bank
   * - c + 1
     - input register, tag macros read
     - vertex written to the data array, tracker entry marked
   * - c + 2
     - compare, merge and allocate
     - written pulse out of the bank
   * - c + 3
     - result out of the bank
     - written pulse in the top's spine register
   * - c + 4
     - top takes the result: row indexed, ready bit cleared on a miss,
       dispatch, credit back on a hit or retry
     - ready bit set

A tracker entry's tag write takes the first cycle whose input register holds
no lookup, oldest entry first. An entry with tag and data written retires, one
per cycle, oldest first, and its retire pulse reaches the top's credit counter
two cycles later. A release reaches the count two cycles after primitive
assembly sends it, and a compare does not see a release of its own cycle.
The victim is an invalid way if one is evictable, else the lowest evictable
way. The head row goes to primitive assembly as soon as it is indexed and its
ready bit is set. After a retry, the bank answers retry to every later lookup
until a lookup with ``lk_reissue`` set gets a hit or a miss, and the top stops
new grants while any retried row is outstanding.

What we had to decide
---------------------

* Fetch reads are not in the pipeline model. Because primitive assembly keeps
  an index until the data of its fetch has returned (see the findings), it is
  enough to check that a held index holds its key's vertex in every cycle.
  The message model keeps the fetch messages.
* A pending tag write may also wait in an idle cycle. With two credits the
  bank is idle as soon as both entries are allocated, so every tag write
  lands before the vertex returns and two entries can never finish in one
  cycle. In the full-size bank, lookups on the remaining credits keep the tag
  macros busy and delay the writes. The extra freedom stands for those
  lookups, and it makes the case of two entries finishing in one cycle
  reachable (a cover statement checks that it is reached).
* Merged lanes are one lookup with one or two references, and counts stop at
  2, so a third reference is a count overflow and gets retry, as 63 does in
  the RTL.
* Tracker entries in the message model are named by the slot they hold, since
  an entry's way is never a victim.
* The top writes a row's index in the cycle it takes the result. The RTL
  writes the ordered queue one cycle later, which moves the row and the ready
  map clear by the same cycle.

What the models leave out
-------------------------

* More than one bank and set, the hash, the crossbar and its replay, and the
  merge of duplicate lanes within a beat.
* The order of reissues across banks. A bank's retried row can wait for
  releases of rows ahead of it, which may themselves wait on an older retry in
  another bank, so the top must reissue the oldest retried row over all four
  banks first. The single-bank models cannot show this. The testbench's reuse
  run covers it. It hung while the lowest-numbered bank was served first, and
  passes since the fix (commit 894cb9d).
* Reset, the post-reset sweep and, in the pipeline model, flush and hash
  change. Aliasing after a hash change is not modelled in either.
* The data array's write buffer and write credits, the read queue, read turns
  and the read-versus-write priority. One write-back and one release are taken
  per cycle, where the RTL takes up to two and four.
* Stalls on the primitive-assembly and dispatch ports.
* Sizes above those in the table below. Three credits with three keys passed
  once (2.2 million states, 297 s) but is too slow for the five-minute limit,
  so ``make model`` runs three credits with two keys.

Results
-------

Runs of ``make model`` and ``make model-fault`` on the development machine,
with 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - ways, entries, keys
     - states
     - time
     - result
   * - message model
     - 2, 2, 3
     - 1,102,133
     - 32 s
     - pass
   * - bank pipeline
     - 2, 2, 3
     - 200,237
     - 18 s
     - pass
   * - bank pipeline, one way
     - 1, 2, 3
     - 12,242
     - 1 s
     - pass
   * - bank pipeline, three credits
     - 2, 3, 2
     - 535,137
     - 71 s
     - pass
   * - fault: release while fetching
     - 2, 2, 3
     - 236
     - 1 s
     - fails as expected (fetch data for an index not held)
   * - fault: no retry block
     - 2, 2, 3
     - 247,197
     - 23 s
     - fails as expected (ordered queue does not drain)
   * - fault: reissue while an older reissue is in flight
     - 2, 3, 2
     - 1,274,265
     - 118 s
     - fails as expected (ordered queue does not drain)

Findings
--------

Two rules of the specification were incomplete. The models found both, and
the passing runs use the fixed rules below, which the specification and the
interface document now state.

**Release with a fetch outstanding.** Primitive assembly holds index X for key
K1 and fetches it. The bank reads K1's vertex. Primitive assembly releases X,
a lookup of K0 evicts X, K0's vertex is written to X and X is delivered again,
now for K0. The fetch data of the first request (K1's vertex, index X) then
arrives while primitive assembly holds X for K0, and it is taken as K0's
vertex. Fetch latency is not bounded, because reads yield to write-backs, so
this can happen in the RTL. The fix is that primitive assembly never releases
an index while a fetch of that index is outstanding.

**Reissue while an older reissue is in flight.** With three credits, rows R0,
R1 and R2 had all retried, R1 and R2 with the same key K. R0's reissue
(with ``lk_reissue``) retried again on a count overflow, and R1, reissued
behind it, retried on the block. While R1's result was still on its way back,
the oldest row waiting for a reissue was R2, so the top sent R2 right after
R0's second reissue. R0 hit and lifted the block, R2 hit and took references
on K, and R1 then overflowed K's count. R1 now waits for references that only
R2, behind it in the ordered queue, can return, so the queue never drains.
With two credits this order cannot arise, which is why the three-credit run
exists. The fix is that the top keeps at most one reissued lookup per bank in
flight. It reissues the oldest retried lookup with ``lk_reissue`` set and
sends the next reissue only after that result has returned. The RTL keeps one
reissue in flight over all four banks.

The fault runs also show the retry block at work. Without it, at the smallest
size, a count overflow deadlocks. K1 is held twice (count 2). Primitive
assembly releases one, and row A, a beat with K1 in two lanes, retries on
overflow. Row B, K1 in one lane, is granted the next cycle, the second release
lands before its compare, and B hits. A's reissue now needs B's reference, and
B is behind A. With one way, the same happens when a retried key's only way is
taken by a later miss.

The retire rule holds. With retirement limited to one per cycle and one credit
returned per retire pulse, credits plus entries stay constant when two
entries finish in one cycle. A version that retires both entries in that
cycle with a single pulse breaks the conservation invariant within a few
hundred states.

Testbench cases
---------------

Each finding becomes a directed run of the top-level testbench:

* Primitive assembly fetches an index and keeps it while write-backs hold the
  bank's data array busy. The primitive-assembly model asserts that it never
  releases an index with a fetch outstanding, and the scoreboard checks every
  fetched vertex against its key.
* Primitive assembly holds 62 references of one key, then beats with that key
  in four lanes and in one lane follow each other while releases arrive. Every
  beat must leave on ``pa_`` in order.
* All four ways of one set are held by unreleased keys, several new keys of
  that set arrive back to back, and releases are spread so that retried
  lookups are reissued more than once. The run checks that no retried row is
  overtaken and that the ordered queue drains.
