--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -55,7 +55,8 @@
 
 The hash h is the GF(2) map of the specification. Its section Keys and the
 hash gives the bank and set bits, and ``vrc_hash`` holds the whole map. The
-hash is taken with the select in force when the point was accepted, so
+hash is taken of the key as looked up, which the round bit may have rounded
+(see Configuration), with the select in force when the point was accepted, so
 ``index[9:2]`` can be checked against the reference model. At factor 16 the
 point in column 3 and row 5 of patch 5 has u = 0x180 (3 x 128) and v = 0x280
 (5 x 128), and its key is 0x05180280. Codes above 0x800 are legal keys.
@@ -142,7 +143,7 @@
    * - ``ds_key``
      - 64
      - out
-     - Key to shade, 32 bits per lane
+     - Key to shade as looked up, 32 bits per lane
    * - ``ds_index``
      - 20
      - out
@@ -420,8 +421,9 @@
      - Flush the cache
    * - 2
      - round
-     - Stored. With ECO 2, clears u[0] and v[0] in all four lanes before the
-       hash and the duplicate compare. The base ignores it.
+     - Clears u[0] and v[0] (key bits 12 and 0) in all four lanes of the
+       point beats after the word, before the hash and the duplicate compare.
+       A change needs no flush.
    * - [31:3]
      - reserved
      - Must be 0, ignored
@@ -441,8 +443,8 @@
    * - round
      - 1
      - 0
-     - Word bit 2 only. With ECO 2, keys that differ only in u[0] or v[0] get
-       one index.
+     - Word bit 2 only. Keys that differ only in u[0] or v[0] get one index,
+       and ``ds_key`` carries the rounded key.
 
 Neither register can be read back. When bit 1 is set, or bit 0 differs from the
 current select, the block stops accepting beats after the word. It waits until
@@ -458,6 +460,25 @@
 counts and vertex data alone, and indices already issued stay valid until they
 are released. After a flush, a key that was cached misses and is shaded again.
 
+While the round bit is set, the block looks up every point's key with u[0]
+and v[0] cleared. The index, the dispatch and the vertex data belong to that
+rounded key, so lanes whose keys differ only in those bits share one index and
+one dispatch, like duplicate keys. For example, with the bit set the keys
+0x05180281, 0x05181280 and 0x05180280 in one beat all get the index of
+0x05180280, which is dispatched once if it misses. Primitive assembly still
+releases each valid lane once.
+
+Each point beat is rounded by the bit in force when it was accepted, that is,
+by the last configuration word accepted before it. Beats accepted earlier keep
+their keys while they are still in the block, and no flush is needed. In the
+sequence P1, word (round 1), P2, word (round 0), P3, sent back to back with the
+same four keys, P1 and P3 are looked up as sent and P2 with its keys rounded.
+Vertices cached before a change stay valid, because a rounded key is still an
+exact key. After the bit is set, a key with u[0] and v[0] clear still hits its
+cached vertex. After the bit is cleared, a key with u[0] or v[0] set is looked
+up as itself again and never gets its even neighbour's index. A word that
+flushes or changes the select loads the round bit in the same way.
+
 Where requests meet
 ===================
 
@@ -501,6 +522,12 @@
      - The slot may be given to the new key from then on.
    * - Configuration word among points
      - Points before it use the old select, points after it the new one.
+   * - Round bit changed among points
+     - Each beat uses the bit in force when it was accepted. Beats still in
+       flight keep their keys, and nothing is flushed.
+   * - Keys one code apart in one beat, with the round bit set
+     - They share one index and at most one dispatch, like duplicate keys,
+       and one release is owed per lane.
    * - Flush or hash change with misses in flight
      - The block waits for their write-backs. Their indices stay valid.
    * - Fetches and releases during a flush
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -541,8 +541,22 @@
 
 A beat with ``pt_cfg`` set carries one configuration word in lane 0 and no
 points. Bit 0 is the hash select, bit 1 requests a flush and bit 2 is the round
-bit of ECO 2, which the base ignores. The encoding is given in the interface
-document.
+bit of ECO 2. The encoding is given in the interface document.
+
+Every configuration word loads its bit 2 into the ``round`` register of
+``vrc_ingress`` at the end of its acceptance cycle. While the bit is set, u[0]
+and v[0] of every lane of a point beat are cleared at the pins, ahead of the
+duplicate compare and the ingress queue, so the hash, the merge, the miss queue
+and ``ds_key`` all see the rounded key. Configuration words are stored whole.
+
+A change of the round bit needs no flush. Each point beat is rounded by the bit
+in force in its own acceptance cycle and keeps its keys while it waits in the
+queue, the merge register or the crossbar, so beats accepted before the word
+are looked up exactly as sent. Cached vertices and tracker entries stay valid
+across the change, because a rounded key is still an exact key. A vertex of a
+key with u[0] or v[0] set that was cached while the bit was clear is no longer
+looked up while the bit is set, and its slot can be evicted like any other
+unreferenced slot.
 
 A flush, or a word whose select differs from the current one, stops input after
 the word. The top waits until all earlier lookups have returned and all tracker
@@ -1200,3 +1214,17 @@
 the bank spread is unchanged. Changing the bit needs no flush, because a
 rounded key is still an exact key. The change belongs to the next stepping and
 waits for the driver team's approval of image tolerance.
+
+The testbench checks ECO 2 in the flush run, which goes on with two more
+sequences after its own, because the bench may hold no more than twelve runs.
+The first sends an even point and its three neighbours one code away (in u, in
+v and in both) in one beat. With the bit clear each such beat gets four indices
+and four dispatches, and with it set one index and one dispatch, also when the
+neighbours come in later beats or were cached apart before the bit was set. The
+second sets and clears the bit between back-to-back beats of one group, then
+changes it every few beats in random traffic with back-pressure, where now and
+then a word also flushes or changes the hash, and finally resets the block with
+the bit set. The workload run sets the bit before its patches. Integer spacing
+puts every factor-16 point on a multiple of 128 codes, so there the bit changes
+no key and the run shows only that the bit costs no rate. With the bit set it
+gave 2.687 points a cycle, as the base does (``make eco2-bench``).
