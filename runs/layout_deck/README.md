# The platform's KLayout deck on the whole die and on a round's windows

These runs set the tiling of the deck's run-time copies (`flow/deck.py generate`) and measured the whole-die deck (`make deck-start-<variant>`) and the round's windowed deck (`deck_round` in `flow/deck.tcl`). Times are from `/usr/bin/time -v` or the run's own `summary.tsv`, on the 15-core machine beside full-size stock flows (load average about 19).

## Tiling

The deck's own settings (deep mode, eight threads, one tile of 1 mm) neither tile nor thread on these dies. The first tiled copy put every rule in tiles of 20 um. On the reduced start it had used 105 CPU minutes after about half an hour and was stopped; its device rules alone were stuck in GATE.AUX.2, which extends every gate by 1 mm, so that every tile of that operation reads the whole die. In one tile the device rules took 170 s (167 s CPU, 994 MB). They now run in one tile of 1 mm, and the metal and via rules in tiles:

| metal and via tiles | wall (s) | CPU (s) | peak (MB) | markers, joined |
|---|---|---|---|---|
| none, one piece | 216 | 211 | 659 | some placed in via cells |
| 40 um | 220 | 214 | 996 | 2,322 |
| 20 um | 98 | 236 | 678 | 2,322 |
| 10 um | 105 | 253 | 581 | 2,322 |
| 5 um | 87 | 275 | 551 | 2,322 |

Those are the M1-up copy on the reduced start with four threads. Before the pieces of a marker that a tile edge cuts were joined, 5 um tiles gave 2,350 markers against 2,322, with V5.M6.AUX.2 bars cut at y = 24.6845 and 29.6845 um. The edges lie where KLayout centres each operation's tiles on that operation's input, and `tile_origin(0, 0)` did not move them. In one piece, three V5.M6.AUX.2 markers were reported inside two via cells at the cells' own coordinates. The copies use 20 um tiles with a 1 um border.

## Whole die

| database | wall (s) | CPU (s) | peak (MB) | markers kept | discarded on black-box pins |
|---|---|---|---|---|---|
| reduced start, 4 threads (`make deck-start-reduced`) | 228 (227 in klayout) | 324 | 980 | 3,511 | 198 |

The reduced start's markers are all of signoff's stock class: V4.M5.AUX.2 1,112, LIG.LISD.S.7 584, V2.M3.AUX.2 498, V1.S.4 446, V0.S.1 259, LIG.S.4-5 217, V5.M6.AUX.2 175, LIG.SDT.S.8 113, M1.S.2 44, M4.S.5 28, M1.S.6 13, GATE.ACTIVE.S.4 10, GATE.S.1 6, M5.S.5 4 and M4.S.3 2. The 198 discarded ones are M4.S.2 (48), M4.S.3 (98) and M4.W.5 (52) inside the pins of the two fakeram7_64x21 instances.

## A reduced round's result

The round of `make round-reduced-run` that was on the machine (`build/rounds/round-reduced/round1`, 2,939 change-list rows, 16 ripped nets) was judged twice, by `deck_round` on its windows and by `make deck-result-reduced` and `make deck-compare-reduced` on the whole die, each from the result database streamed by `deck.py windows`:

| run | windows | wall (s) | new | `via_under_strap` | `outside_stock` | router's own before / after |
|---|---|---|---|---|---|---|
| windows, 4 threads | 4, 1,179 of 1,251 um2 | 96 | 1,793 | 1,789 | 4 | 23 / 13 |
| whole die, 4 threads | - | 210 in klayout | 1,793 | 1,789 | 4 | 23 / 13 |

Both found the same new markers, and the same four failing ones, all on vias of the list: three V4.S.1-2-3 and one V6.S.1-2-3, rules outside the stock class. The engine's edit check let these vias through: the planner checked each connection of a strap alone. Once it checked them together, the same round, now judged with the deck on its windows, was accepted with 1,791 new markers, all counted as vias under wider straps, none failing, and the router's own markers in the windows 23 before and 13 after (`build/rounds/round-reduced/summary.tsv`, rows `deck_*`).

## Full size

The full-size image pipeline's start was the one built by a second checkout (its `6_final.gds` and `6_final.odb`, read in place). Streamed from its database by `deck.py windows`, it equals its `6_final.gds` on every metal and cut layer (M1 710,956 shapes, V1 1,235,744, no difference on any layer; 87 s, 0.9 GB).

Release 1.0's full-size list (29,169 rows) was drawn into a copy of that start as special wiring, with no reroute, and judged by `deck_round` with four threads, two a side. Its windows covered 17,308 of the die's 17,853 um2, so at that size a round's windows hold nearly the whole die:

| step | wall | CPU | peak |
|---|---|---|---|
| `deck_round`, all steps | 20 min 46 s | 4,243 s | 1.9 GB |
| M1-up copy on the start's cut, two threads | 1,063 s | 2,045 s | |
| M1-up copy on the result's cut, two threads | 1,048 s | 2,010 s | |

The start's cut gave 38,084 markers, all of the stock class (V4.M5.AUX.2 18,822, V2.M3.AUX.2 7,596, V5.M6.AUX.2 6,770, V1.S.4 2,238, M4.S.5 1,802, M1.S.2 500, M5.S.5 144, M1.S.6 140, M4.S.3 49, M4.S.4 21, M1.S.4-5 2), and 1,644 markers on the pins of the twelve fakeram7_256x32 were discarded (M4.S.2 456, M4.S.3 804, M4.W.5 384). The result had 32,024 new markers: 32,016 V<n>.M<n+1>.AUX.2 on the list's vias, counted apart, and eight M5.S.5 at strap ends, which fail. The list was made on release 1.0's start, not on this one, so those eight say nothing of the release's own result.

The whole copy over the full-size start (`make deck-result-full` pointed at that start, six threads) was stopped after 2 h 3 min with no result. It was still in the device rules, which run in their one tile on one thread: 122 CPU minutes and up to 7.4 GB at the end, against 170 s for them on the reduced start, whose die is 14 times smaller. The step then failed as it must (`deck: the deck stopped early`, exit 2). No full-size whole-die figure or marker count exists yet.
