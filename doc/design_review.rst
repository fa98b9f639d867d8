=======================
Batna-VRC design review
=======================

The plan was reviewed against the requirements before any design work, by
reading concrete cases through it and recomputing its budgets. The
implementation decisions that changed the architecture were reviewed the same
way. Each finding below was shown with a failing case and is fixed in the
specification. Severity is as judged after checking the case against the plan.
Runs named ``+test=`` are testbench runs (``make bench``). Unless a row says
otherwise, their results are those of commit 0adaafe, on which all eleven runs
pass. The Murphi results are those of ``make model`` and ``make model-fault``
in the verification models document.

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
     - ``+test=miss_storm`` with the full-tracker assertion: pass. The credit
       loop in ``verif/murphi/vrc_messages.m`` and
       ``verif/murphi/vrc_bank_pipeline.m``: pass
   * - R2
     - With a 96-cycle shader latency and three entries held back, the
       busiest bank needed 16 to 17 entries at a patch start and had 13.
       Lockstep beats then cap the rate at 2.24 to 2.37 points a cycle.
     - serious
     - Credits use all the entries, the workload's shader latency is 64 cycles,
       and the budget counts the busiest bank's peak (12 plus 4 lookups
       holding credits). ``TRACKER_ENTRIES`` is then 16 to 24.
     - ``+test=workload``: 2.687 points a cycle against 2.5, peak tracker use
       13 of 16 (bank 0)
   * - R3
     - bank = {u1 xor v1, u0 xor v0} puts the diagonal corners of a quad in
       one bank when i and j have equal parity. Two quads in row order take
       five cycles for twelve points, 2.4 a cycle.
     - serious
     - Each matrix puts the four corners of a unit quad, and four
       consecutive points along u, in four different banks.
     - Hash grid unit test: pass for both matrices, and fails on rule (a)
       for the rejected map
   * - R4
     - Key K misses into a tracker entry. A hash change sweeps before K's
       vertex returns, and the alias M1^-1 M0 K then hits the live entry and
       gets K's vertex. After a plain flush K itself still hits.
     - serious
     - A flush or hash change stops input, drains the lookups, waits until
       all tracker entries have retired and only then sweeps.
     - ``+test=flush`` with aliasing keys in mid-traffic: pass
   * - R5
     - A miss for A is dispatched and a reset follows. After the sweep key B
       gets the same slot, and A's late write-back marks B ready with A's
       vertex. Fetches accepted before the reset are never answered.
     - serious
     - The reset is shared with shader dispatch and primitive assembly, which
       drop all work in flight. The bench resets its models with the block.
     - ``+test=reset``, with an access in the first cycle after the sweep:
       pass
   * - R6
     - Keys A1 to A4 fill slots 20 to 23 of one set and are released. Key B
       evicts slot 20 while primitive assembly still keeps index 20 among its
       recent fetches, and B is drawn with A1's vertex.
     - serious
     - Primitive assembly reuses fetched data only while it holds an
       unreleased copy of that index. The interface and the bench model say
       so.
     - ``+test=reuse``, evicting freshly released slots, with each fetched
       vertex checked against its key: pass
   * - R7
     - A lookup finds all four ways of its set referenced and retries. Later
       lookups already past the crossbar take references in that set, and
       their rows wait behind the retried one and are not released.
       Found by reasoning.
     - serious
     - After a retry the bank retries all later lookups until the reissue.
       The top stops new beats for all banks and reissues retried lookups
       one at a time, the oldest row first over all banks (see M2 and B1).
     - Deadlock check in ``verif/murphi/vrc_bank_pipeline.m``: pass, and its
       fault case without the block fails. ``+test=retry`` and
       ``+test=retry_order``: pass
   * - R8
     - With the partition clock pins at their south middle, the path from the
       northwest corner along the spine to bank 3 and up to its north corners
       was about 700 um, about 650 ps against 595.
     - serious
     - Partition clock pins move to the middle of the north edge, fed by a
       trunk in an 8 um north margin. The spine gets a separate branch. The
       farthest sinks are about 560 and 625 um, target 520 ps (about 590
       and 650 um on the built outline).
     - Flat timing of run route-03: insertion 460.8 to 667.2 ps, over the
       595 ps limit at the spine's registers, skew 206.4 ps across levels and
       40.8 ps in each partition. Open: the routed top clock is slower than
       the balance assumed
   * - R9
     - The write credit round trip is four cycles, not three. Two credits
       give 0.5 writes a cycle per bank and 2 over four banks, not 2.67.
     - minor
     - The budget states 0.5 per bank and 2 a cycle over four banks, which
       the hash spread and round-robin dispatch provide.
     - ``+test=wb_spread``, two write-backs a cycle spread over four banks
       with ``wb_ready`` held high: pass since the fix of B2 (commit
       894cb9d)
   * - R10
     - A miss-queue macro blocks M1 to M4 over 28 um. A 60 um spine then had
       about 1,600 horizontal tracks for about 1,360 wires, before straps
       and the clock's wide rule.
     - minor
     - The spine is 70 um, with about 70% of the tracks used at that cut.
     - Top global-route congestion map of run route-03: no overflow, 31% of
       the spine's bins at 80% or more, and 65% average usage at bank 3's
       miss queue
   * - R11
     - Four dense 32 x 32 matrices in four lanes come to about 8,000 cells of
       the top's 17,000.
     - minor
     - Two selectable matrices, each output bit the XOR of a few key bits.
     - Cell count per unit at first synthesis (commit 2771dd2): 123 cells a
       lane, 492 for four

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
     - Hash grid unit test over codes 0 to 2048 at 128-code steps: pass.
       ``+test=workload``: pass
   * - C2
     - The patch field has eight bits and patch slots are reused. Points of a
       new patch in a reused slot have the keys of the old patch's points and
       hit its cached vertices.
     - serious
     - The tessellator must send a flush before the first point of a patch
       that reuses a slot whose points may still be cached. The block does
       not check it.
     - ``+test=flush`` (its slot-reuse sequence): pass
   * - C3
     - The bank could not tell a reissue from a new lookup of the same key.
       In the sequence K, X, K, Y1 to Y3 at one bank, K and X retry, the
       second K lifts the block, and Y1 to Y3 take the ways that X needs
       although X's row leaves first.
     - serious
     - A new port ``lk_reissue`` marks the oldest retried lookup, and only
       that lookup lifts the block when it gets a hit or miss. The top stalls
       grants while a retried lookup is outstanding.
     - ``verif/murphi/vrc_bank_pipeline.m``: pass. ``+test=retry_order``:
       pass
   * - C4
     - Two tracker entries finish in one cycle, but ``lk_retire`` is one bit,
       so one credit never comes back. Each such cycle costs the bank an
       entry until the top stops granting it.
     - serious
     - At most one entry retires per cycle, and each stays allocated until
       its own ``lk_retire`` pulse. The RTL and the bench assert that credits
       and entries add up to ``TRACKER_ENTRIES``.
     - The credit assertion in all runs and ``+test=miss_storm``: pass.
       ``verif/murphi/vrc_bank_pipeline.m`` reaches two entries finishing in
       one cycle and passes, and ``verif/murphi/vrc_messages.m`` passes
   * - C5
     - One trunk along the north margin reaches the four partition clock pins
       at about 23, 64, 105 and 146 ps, about 122 ps apart between banks 0
       and 3 against the 100 ps skew limit.
     - serious
     - The north trunk is a binary tree from the clock port to the middle
       between banks 1 and 2, then to each pair of banks and to each pin, so
       that all four paths are alike and need no added delay (route-05). The
       spine is balanced to the partitions' registers.
     - Extraction of route-06: the four pins at 217.9 to 242.0 ps

Findings of the models and the testbench
========================================

The protocol models and the testbench found four more faults after the plan
was fixed. Each changed a rule or the RTL, and each is kept here in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Primitive assembly holds X for K1, fetches it, and releases X before
       the data returns, which can take long while write-backs hold the
       bank. A lookup of K0 evicts X, K0's vertex is written and X is
       delivered for K0. K1's fetch data then arrives and is taken as K0's
       vertex.
     - serious
     - Primitive assembly never releases an index while a fetch of that
       index is outstanding. The specification and the interface state it.
     - ``verif/murphi/vrc_messages.m``: pass, and its fault case fails on
       fetch data for an index not held. The testbench's primitive-assembly
       model releases only after its fetch data has arrived.
   * - M2
     - With three credits, row R0's reissue retries again, R1 behind it
       retries on the block, and R2 is reissued while R1's result is on its
       way. R0 and R2 hit, R2 takes references on the key that R1 then
       overflows, and R1 waits for R2, which is behind it. The ordered queue
       never drains.
     - serious
     - At most one reissued lookup is in flight. The next is sent only after
       the result of the last has returned.
     - ``verif/murphi/vrc_bank_pipeline.m`` with three credits: pass, and
       its fault case with pipelined reissue fails (ordered queue does not
       drain). ``+test=retry``: pass
   * - B1
     - Retries wait in two banks. The reissue served the lowest-numbered
       bank first, but that bank's set was held by rows behind the other
       bank's older retry, so its reissue kept retrying and the older row was
       never reissued. The reuse run hung.
     - serious
     - Retried lookups are reissued in row order over all four banks, the
       oldest first. ``vrc_missq`` reads every bank's retry head and chooses
       the oldest row (commit 894cb9d).
     - ``+test=reuse``: pass since the fix. The single-bank models cannot
       show it.
   * - B2
     - A write credit returned on ``vd_`` waited a cycle in the top's
       counter before it could be spent. The loop took five cycles, and
       wb_spread saw 1.6 write-backs a cycle over four banks instead of 2.
     - minor
     - The credit is spent from the spine register that takes ``vd_``, in
       the cycle it arrives, which gives the four-cycle loop of R9 (commit
       894cb9d).
     - ``+test=wb_spread``: pass since the fix

Findings of the layout
======================

Layout runs found these faults in the physical design. Each changed the
floorplan, the grid, the clock structure, the constraints or a stage of the
flow, and runs/ holds the record of the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The partition's SRAMs have their supply rails on M4, and they met the
       grid only where two or three of the core's M5 straps crossed them. The
       partition dropped 1.75% on VDD against its 1.0% share (route-02).
     - serious
     - Every SRAM gets M5 straps of its own at 1.08 um pitch, the top's
       register files M7 straps, the partitions M7 at 5.4 um and the top an
       M8 and M9 mesh at 5.4 um, fed over each bump's pad.
     - Sign-off ``ir`` on route-04: 0.68% on VDD and 0.63% on VSS in the
       partition
   * - L2
     - The top's clock gates stood beside their enable logic, up to 120 um
       from their registers, and the tree builder's tree from the clock port
       left a 269 um net unbuffered. The spine's registers spread over 275 ps
       (route-03).
     - serious
     - A hand-placed spine trunk: repeaters every 100 um down the west margin
       and along the spine, then a binary tree to eight column taps. Gates
       move beside their registers before the tree is built.
     - Flat timing on route-05: spine registers 531.7 to 694.4 ps, still
       failing (L3)
   * - L3
     - One trunk buffer drove both first branches of a split on a single
       230 um net, which took 120 ps against 58 ps estimated, and the gate
       balance delayed whole free trees (route-05).
     - serious
     - Every branch of every split has a buffer of its own. Gates move up or
       down the tree to their column's free registers, and early columns get
       stages below their taps. Leaf clusters are at most 20 um across. The
       balance between the spine and the partitions is struck again on the
       extraction in the repair stage.
     - Flat reading on route-06: spine taps 359 to 371 ps, spine registers
       499.3 to 623.4 ps, still failing (L4)
   * - L4
     - Six write-back clock gates moved up the tree were wired straight to
       one trunk net, 50 um beyond its end. They reached it 60 to 70 ps after
       its driver, and the taps below it came 65 ps late. The registers under
       each write-back gate spread over 100 to 200 um of the spine, and
       their trees took 30 to 40 ps more than estimated (route-06).
     - serious
     - Each gate is cloned, one copy for every spine column that holds at
       least 16 of its registers, and each copy stands in the middle of its
       registers. A gate moves only within its column's tree, to the net whose
       arrival suits it best, at the tree stage and again on the extraction in
       the repair stage.
     - Flat timing on route-07: spine registers 462.4 to 542.5 ps, partitions
       469.3 to 540.2 ps, insertion and skew across levels (80.1 ps) pass.
       Sign-off's port skew and clock-pin slew pass
   * - L5
     - The top was placed on the placed partition's abstract, and its
       database kept it to the end. The routed abstract obstructs more of
       the partitions' edges, and against it ten of the top's wires break
       spacing (route-06, sign-off's macros and routing checks).
     - serious
     - The top's clock tree stage starts from the placed top's DEF, read with
       the routed partition's abstract, so that every later stage and the
       final database use it.
     - Sign-off of route-07: macros and routing pass
   * - L6
     - The flow's constraints gave the scan outputs no budget, since they
       time shift paths against the 1 ns clock only for hold and slew. In
       func, sign-off gives them 300 ps, and a partition's last chain flop
       drives ``scan_out`` across the whole spine: ``scan_out[4]`` was 8.5 ps
       short (route-06).
     - minor
     - The flow's constraints give ``scan_out`` func's budget.
     - Sign-off of route-07: output setup passes in func
   * - L7
     - With the clock balanced, three kinds of setup path still miss on
       route-07. Flat timing finds a 727 ps unbuffered release net from the
       spine's east end to bank 0 (-162.9 ps), which the top's own timing with
       the partition's timing view does not show. A fetch data register two
       stages below its gate comes about 60 ps before the gate's mean, so the
       free register that launches into it wins by 72 ps (-96.9 ps). The
       cloned gates' test-enable pins see up to 538 ps of slew on the shared
       ``scan_en`` net.
     - serious
     - The release net came from L9. The others came from L8, since the
       repair stage had no wires for those nets, and the repair stage of
       route-08, with every net's parasitics, buffered the test enables
       and the logic outputs.
     - Sign-off of route-08: no slew miss, and no fetch data path short
       after L10's swaps
   * - L8
     - The fix of L5 reads the placed top from its DEF. That database has no
       module hierarchy, and OpenROAD's ``read_spef`` then finds no cell or
       net whose name holds a ``/``: 30,958 of the top's drivers had no
       parasitics in the repair stage of route-07, which repaired slew and
       hold without their wires (a test-enable pin read 21 ps against
       sign-off's 538 ps).
     - serious
     - Every stage of the top reads the routed partition's abstract, from
       the floorplan on, and the tree stage loads the placed database, which
       keeps its modules.
     - Tried through the tree stage on a copy: 15 modules kept, and route-07's
       SPEF finds the spine's cells. route-08: no parasitics warning in the
       repair stage, which then met hold and slew on the routed top
   * - L9
     - The partition's timing view has no slew limit, and its setup and hold
       at each pin are single values, whatever the slew. The top's own timing
       therefore passed a release net that reached bank 0's pin with 1,475 ps
       of slew (+70.6 ps), while flat timing, which times the slew into the
       partition's cells, found it 162.9 ps short (route-07).
     - serious
     - The top's constraints set the cells' 320 ps slew limit on the whole
       design, so that it holds at the partitions' pins as well. Placement
       then repaired 1,638 slew misses (route-08).
     - Flat timing of route-08: the release path passes, and no partition
       pin is over the slew limit at sign-off
   * - L10
     - The repair stage routes every signal net again after its repair. On
       route-08 the repair met setup on its estimates (-0.3 ps), and the
       route took 103 ps back on the fetch data paths, whose select fans out
       200 um west and whose multiplexers' outputs cross 300 um back east.
     - serious
     - The final stage swaps cells to SLVT where setup needs it, keeping
       every cell with under 25 ps of hold slack, and the drivers of pins over
       the slew limit. A swap keeps the cell's footprint and pins, so no wire
       moves (38 cells on route-08).
     - Sign-off of route-08: setup -103.4 ps before the swaps, -2.6 ps on one
       input path after them, and hold still passes
   * - L11
     - The top is timed against the partition's timing view, which reads a
       partition's outputs earlier than flat timing does. On route-08 the top
       passed ``scan_out[3]`` by 3.3 ps, while flat timing, through the
       partition's last chain flop and its own wire to the pin, found it
       11.9 ps short.
     - minor
     - The final stage swaps the top's cells on paths from a partition's
       outputs to SLVT until those paths hold 20 ps against the view (6 cells
       on route-09).
     - Flat timing of route-09 with route-04
   * - L12
     - Clock gates are RVT and outside every repair move. On route-08 one
       write-back gate's enable missed setup by 2.6 ps behind an input buffer
       and an AND3 that were already SLVT, and its 194 ps slew at the enable
       made the gate's setup time 92 ps.
     - minor
     - The final stage gives a gate whose enable still misses setup the LVT
       flavour, whose enable setup is about 20 ps shorter. The gate's own hold
       check has 127 ps.
     - Sign-off of route-09: setup +5.3 ps, hold +5.2 ps at FF
   * - L13
     - ECO 1 routes every signal net of the partition again, and its route
       put a wire one M3 track east of the base's last. Its abstract's
       obstruction then reached x 102.089 um against the base's 102.047, over
       a strip in which the top had routed wires beside the south-east pins,
       and the top with ECO 1's partition failed sign-off's routing check at
       9 markers (route-08).
     - serious
     - ECO 1's route blocks the strips outside the base abstract's
       obstruction on every routing layer, so that its abstract keeps the
       base's footprint.
     - ECO 1's abstract ends at 102.047 um; sign-off of the top with ECO 1's
       partition on route-09
   * - L14
     - ECO 2 routes every signal net of the top again. A scan-enable net to
       the write-back unit's clock gates, which the base left 0.3 ps under the
       320 ps slew limit, came out 6.3 ps over it (eco-2).
     - minor
     - Before its route, ECO 2 puts a buffer halfway between a net's driver
       and the loads that the base had above 90% of the limit (two nets).
     - Sign-off of ECO 2 (eco-2b)

Findings of the logic checks
============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Lane 0 always leads itself and lane 1 is led by lane 0 or 1, so three
       leader bits and three reference-count bits are constant. The ingress
       register that holds them was removed by synthesis, but the merge,
       crossbar and collect units kept their copies, and sign-off's rtl check
       could prove none of those 24 registers equal to the netlist's
       (route-07).
     - minor
     - The merge, crossbar and collect units write the constant bits as
       constants, so that the RTL holds them in no register.
     - Sign-off's rtl check on route-08 proves every register, and the bench
       passes every run
   * - C2
     - With ECO 1, a write waits in its bank's two-entry buffer only for the
       cycle after a read takes the array, and the two write credits keep a
       third write out, so the second entry never fills. In the base no entry
       fills. Mutants 14 and 107 of the top's draw, which hold the buffer's head
       at 1 and at 0, then change no output (eco-1).
     - minor
     - None. The specification asks for two entries, and the base is frozen.
     - A probe over the 12 bench runs and the partition's bench, which never
       saw both entries valid
