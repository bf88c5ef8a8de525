# Miss-handling cases from the protocol models

These cases give the model counterexamples at the design's size (fine set of
four ways, 24 entries). They belong in the `hazards` run. Each is checked by
exact results in acceptance order, the requests seen at the request port,
`ERROR.fill` still 0 at the end and every hit retired within 2,000 cycles of
the last one offered.

Tiles are fine-grid tiles `(tile_u, tile_v)`. Fine set 0 holds the tiles with
`tile_u` a multiple of 4 and `tile_v` a multiple of 4. A hit stays in one fine
tile with `iu = 4 tile_u + 1`, `iv = 4 tile_v + 1` and zero fractions, so
`u = 16 tile_u + 4` and `v = 16 tile_v + 4` in the record's 11.2 format. Every
hit uses material 0 and the coarse coordinates `u = v = 4`, whose tile is
loaded by a first hit before each case, so the coarse taps hit. The fill
source answers 40 cycles after a request unless a case says otherwise.

## P1. Victim taken under a hit

1. Fill set 0 with tiles (0,0), (4,0), (8,0) and (12,0), one hit each in that
   order, and wait for all four results, so (0,0) is least recently used and
   no way is pinned.
2. Offer a hit on (16,0) and a hit on (0,0) back to back, with `hit_valid`
   high on consecutive cycles.

Expected: the hit on (16,0) takes the way of (0,0). The hit on (0,0) must not
read that way. Requests: (16,0), then (0,0) again. Both results exact.

## P2. One tile, two hits back to back

1. After reset and `enable`, with the cache empty, offer two hits on (0,0) on
   consecutive cycles.

Expected: exactly one request for (0,0), and both results exact. A second
request for (0,0) means that the second hit took a second way for the tile.

## P3. Lookup in the cycle of the fourth beat

1. Offer a hit on (0,0) and a hit on (4,0), so two requests are outstanding.
2. Fill source: four back-to-back beats for each tile, the first beat of
   (0,0) 40 cycles after its request.
3. Offer a third hit on (0,0) at an offset of -8 to +8 cycles from the
   transfer of the fourth beat of (0,0), one run per offset (17 runs).

Expected: in every run exactly one request for (0,0), no hang and three exact
results. At one of these offsets the third hit's tag compare falls in the
cycle in which the fourth beat is written into the banks.

## P4. Every way pinned, no fill outstanding

1. Fill set 0 with (0,0), (4,0), (8,0) and (12,0) and wait for the results.
2. Hold the decoder busy with a stream of all-hit hits on those four tiles
   offered back to back, at least six, so that the issue queue and the
   feature queue are full and all four ways are pinned.
3. Offer a hit on (16,0) behind them, then stop offering hits.

Expected: the hit on (16,0) is marked for retry and holds nothing, then is
retried when a pin count falls to zero. One request for (16,0), every
result exact and in order, and the block empties. This is review finding R1
at the design's size.
