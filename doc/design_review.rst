=======================
Batna-VRC design review
=======================

The plan was reviewed against the requirements before any design work, by
reading concrete cases through it and recomputing its budgets. The
implementation decisions that changed the architecture were reviewed the same
way. Each finding below was shown with a failing case and is fixed in the
specification. Severity is as judged after checking the case against the plan.
Runs named ``+test=`` are testbench runs, and their results are kept in runs/.

Plan
====

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bank raised a hold at three free tracker entries, but the hold
       came back through two flops. Lookups granted in the next two cycles
       still arrived. Five or six distinct misses could then meet three free
       entries.
     - serious
     - The top counts each bank's free entries as credits and grants only
       with a credit. The hold is gone.
     - ``+test=miss_storm`` with the full-tracker assertion, and the credit
       loop in ``verif/murphi/vrc_messages.m`` and
       ``verif/murphi/vrc_bank_pipeline.m``
   * - R2
     - With a 96-cycle shader latency and three entries held back, the
       busiest bank needed 16 to 17 entries at a patch start and had 13.
       Lockstep beats then cap the rate at 2.24 to 2.37 points a cycle.
     - serious
     - Credits use all the entries, the workload's shader latency is 64 cycles,
       and the budget counts the busiest bank's peak (12 plus 4 lookups
       holding credits). ``TRACKER_ENTRIES`` is then 16 to 24.
     - ``+test=workload``, its ``FIGURE points_per_cycle`` and peak tracker
       use per bank
   * - R3
     - bank = {u1 xor v1, u0 xor v0} puts the diagonal corners of a quad in
       one bank when i and j have equal parity. Two quads in row order take
       five cycles for twelve points, 2.4 a cycle.
     - serious
     - Each matrix puts the four corners of a unit quad, and four
       consecutive points along u, in four different banks.
     - Hash grid unit test, seen to fail on the rejected map
   * - R4
     - Key K misses into a tracker entry. A hash change sweeps before K's
       vertex returns, and the alias M1^-1 M0 K then hits the live entry and
       gets K's vertex. After a plain flush K itself still hits.
     - serious
     - A flush or hash change stops input, drains the lookups, waits until
       all tracker entries have retired and only then sweeps.
     - ``+test=flush`` with aliasing keys in mid-traffic
   * - R5
     - A miss for A is dispatched and a reset follows. After the sweep key B
       gets the same slot, and A's late write-back marks B ready with A's
       vertex. Fetches accepted before the reset are never answered.
     - serious
     - The reset is shared with shader dispatch and primitive assembly, which
       drop all work in flight. The bench resets its models with the block.
     - ``+test=reset``, with an access in the first cycle after the sweep
   * - R6
     - Keys A1 to A4 fill slots 20 to 23 of one set and are released. Key B
       evicts slot 20 while primitive assembly still keeps index 20 among its
       recent fetches, and B is drawn with A1's vertex.
     - serious
     - Primitive assembly reuses fetched data only while it holds an
       unreleased copy of that index. The interface and the bench model say
       so.
     - ``+test=reuse``, evicting freshly released slots, with each fetched
       vertex checked against its key
   * - R7
     - A lookup finds all four ways of its set referenced and retries. Later
       lookups already past the crossbar take references in that set, and
       their rows wait behind the retried one and are not released.
       Found by reasoning.
     - serious
     - After a retry the bank retries all later lookups until the reissue.
       The top stalls grants and reissues retried lookups in order.
     - Deadlock check in ``verif/murphi/vrc_bank_pipeline.m`` and
       ``+test=retry``
   * - R8
     - With the partition clock pins at their south middle, the path from the
       northwest corner along the spine to bank 3 and up to its north corners
       was about 700 um, about 650 ps against 595.
     - serious
     - Partition clock pins move to the middle of the north edge, fed by a
       trunk in an 8 um north margin. The spine gets a separate branch. The
       farthest sinks are about 560 and 625 um, target 520 ps.
     - Clock insertion and skew script on the first clock tree of both
       levels, not yet run
   * - R9
     - The write credit round trip is four cycles, not three. Two credits
       give 0.5 writes a cycle per bank and 2 over four banks, not 2.67.
     - minor
     - The budget states 0.5 per bank and 2 a cycle over four banks, which
       the hash spread and round-robin dispatch provide.
     - ``+test=wb_spread``, two write-backs a cycle spread over four banks
       with ``wb_ready`` held high
   * - R10
     - A miss-queue macro blocks M1 to M4 over 28 um. A 60 um spine then had
       about 1,600 horizontal tracks for about 1,360 wires, before straps
       and the clock's wide rule.
     - minor
     - The spine is 70 um, with about 70% of the tracks used at that cut.
     - Top global-route congestion report at the first full pass, not yet
       run
   * - R11
     - Four dense 32 x 32 matrices in four lanes come to about 8,000 cells of
       the top's 17,000.
     - minor
     - Two selectable matrices, each output bit the XOR of a few key bits.
     - Cell count per unit at first synthesis, not yet run

Implementation decisions
========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The bank rule was checked at steps of 256 codes, as if 1.0 were
       0x1000, with bank bits on u[9:8] and v[8]. The coordinates have 11
       fraction bits, so factor-16 points lie 128 codes apart, and all four
       corners of a quad with even i and j fall in one bank.
     - serious
     - u and v are fractions with 0x800 as 1.0. The rules are stated and
       tested on the factor-16 grid at 128-code steps, and the bank bits come
       from u[8:7] and v[7].
     - Hash grid unit test over codes 0 to 2048 at 128-code steps, and
       ``+test=workload``
   * - C2
     - The patch field has eight bits and patch slots are reused. Points of a
       new patch in a reused slot have the keys of the old patch's points and
       hit its cached vertices.
     - serious
     - The tessellator must send a flush before the first point of a patch
       that reuses a slot whose points may still be cached. The block does
       not check it.
     - ``+test=slot_wrap``
   * - C3
     - The bank could not tell a reissue from a new lookup of the same key.
       In the sequence K, X, K, Y1 to Y3 at one bank, K and X retry, the
       second K lifts the block, and Y1 to Y3 take the ways that X needs
       although X's row leaves first.
     - serious
     - A new port ``lk_reissue`` marks the oldest retried lookup, and only
       that lookup lifts the block when it gets a hit or miss. The top stalls
       grants while a retried lookup is outstanding.
     - ``verif/murphi/vrc_bank_pipeline.m`` and ``+test=retry_order``
   * - C4
     - Two tracker entries finish in one cycle, but ``lk_retire`` is one bit,
       so one credit never comes back. Each such cycle costs the bank an
       entry until the top stops granting it.
     - serious
     - At most one entry retires per cycle, and each stays allocated until
       its own ``lk_retire`` pulse. The RTL and the bench assert that credits
       and entries add up to ``TRACKER_ENTRIES``.
     - The credit assertion in all runs, ``+test=miss_storm`` and
       ``verif/murphi/vrc_messages.m``
   * - C5
     - One trunk along the north margin reaches the four partition clock pins
       at about 23, 64, 105 and 146 ps, about 122 ps apart between banks 0
       and 3 against the 100 ps skew limit.
     - serious
     - Banks 0, 1 and 2 get about 122, 82 and 41 ps of added delay at their
       taps, and the spine branch is balanced to the same arrival.
     - Clock insertion and skew script, not yet run
