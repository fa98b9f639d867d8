route-01: the partition's detailed route that did not converge
==============================================================

The partition of cts-01 (RTL of commit 0adaafe, outline 97.85 x 156.6 um core,
data macros on the south edge, 648 signal pins between them), globally routed
with 0.2 of M2 and 0.1 of M3 to M6 held back, then detailed routing with four
threads. It was stopped in its 13th round after 2 h 50 min::

   [INFO DRT-0199]   Number of violations = 17420.    (round 0)
   [INFO DRT-0199]   Number of violations = 8024.     (round 1)
   [INFO DRT-0199]   Number of violations = 5151.     (round 8)
   [INFO DRT-0199]   Number of violations = 4376.     (round 12)

Each round took about 13 minutes and removed a few hundred violations, so the
run would not have finished within a session. To see where they were, the
same database was routed again for two rounds with eight threads and the
violation report was counted in 10 um squares. Of the 8,287 violations left,
about 6,200 lay in the southern 10 um between the data macros, where the 648
signal pins, their input buffers, hold buffers and port registers meet::

   y (um)   x = 20    30     40     50     60
     10      247    45     28     13     21
      0     2184  1890   1449    361      1

The rest were spread thinly over the block. Most were end-of-line keep-outs
and shorts on M2 to M4 (3,726 and 1,849): the pins stood on M3 and M5 at one
track's spacing, 11 a micron, so the pins' own wires took the M3 tracks that
the cells below them needed for access. Global route had passed there only
because the held-back capacity had been lowered from the platform's 0.25 to
let it.

Fix, in the next run (route-02):

- The data macros stand 10.26 um above the south edge, on a strip that holds
  port registers, so the pins can use the whole edge.
- The pins are placed one by one, evenly, about 0.16 um apart on M5 only.
  Each data macro's half of the write and read buses sits below it, and the
  control interfaces between them, so no 128-bit half crosses the channel.
  The pin placer had packed each group against the macros' pin edges.
- Global route holds back the platform's 0.25 on every layer again.
- The outline is derived for 46% once routed (see the specification).

No GDS, DRC count or routed timing came from this run.
