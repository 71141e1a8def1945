# Reroute pass rule and router violations, full-size image pipeline

Every reroute now runs the router's own schedule one pass at a time and stops after the first pass at which the violation count is zero, or at which the lowest count of the last two passes is not below the count before them, or after 16 passes (specification, Reroute). The figures below are from commit c252f2e (flow) on the measured full-size start, with runs side by side on the machine (two full-size routes and reduced flows), so the times are those of a loaded machine.

## Violations pass by pass

| reroute | nets ripped | violations after each pass | passes | route step |
| --- | --- | --- | --- | --- |
| stock flow, whole block (the start's own detailed route) | all | 10,360 / 1,605 / 1,043 / 12 / 0 | 5 | 46.8 min, whole step |
| noise reroute, held nets as special wiring, three passes (earlier runs) | 20 | 62 to 72 / 29 to 31 / 29 to 30 / 29 | 4, capped | 20 to 25 min |
| noise reroute, held nets as fixed wiring, pass rule without the stall stop | 650 | 914 / 16 / 7 / 1 / 1 / 0 | 6 | 53.5 min |
| 0.675 um baseline pitch, pass rule | 647 | 9,584 / 427 / 233 / 5 / 0 | 5 | 67.5 min |

The first two passes take most of the time at full size: pin access about 9 minutes, pass 0 22 to 28 minutes and pass 1 18 to 22 minutes on the loaded machine; later passes took 5 s to 5 minutes. With the stall stop the 650-net noise reroute would have stopped at the same pass, since its count fell until it reached zero.

The 29 violations that stood from the second pass on in the earlier noise reroutes were end-of-line keep-out and spacing violations between clock nets and their neighbours (21 `Lef58EolKeepOut` and 5 `Lef58SpacingEndOfLine` on M3, 3 on M4, every one naming a `clknet_*` net). They came from holding the clock nets as special wiring, to which the router applies these rules differently, and its attempts to mend them moved the neighbours into six new `Corner Spacing` markers against the clock nets in every noise reroute (the same six in all three). Held nets are now read into the router's session as fixed wiring; the standing violations and those six markers are gone.

## Single passes against detailed_route

On the reduced block, `detailed_route` to its end and the single-pass loop gave byte-identical routed DEFs for a 20-net reroute (7, 0) and a 1,214-net reroute (499, 10, 8, 4, 0), the second through the first two passes of the schedule's repair mode. The router's growth of its clip size on congested workers is not reproduced by single passes; it was not seen to act in these cases.

## Router violations: the tiled checker was wrong

The round counted router markers by running the router's checker over the die in 40 um tiles. On the stock start it gave 612 markers, where signoff's routing check gives none. On the 650-net noise reroute it gave six markers that the start lacked, at two places on two rerouted nets (`_23720_` on M3 at 79.81, 45.87 um and `window[0][172]` on M3 at 73.80, 79.78 um), while the router's own count had ended at zero. Both lie on global-routing cell edges (79.80 um is 140 cells of 0.57 um), and the same checker run on a 4 um box around each found nothing. Signoff's routing check keeps only the markers that three tile sizes all show:

| database | tiled checker: markers, new against the start | signoff routing check |
| --- | --- | --- |
| start | 612 | pass, 0 violations |
| noise reroute, 650 nets, fixed holding | 616, 6 new | pass, 0 violations (342 s) |
| 0.675 um baseline pitch, pass rule | 596, 49 new (12 on M2, 14 on M3) | pass, 0 violations (299 s) |

The round now judges router violations by signoff's routing check (specification, Reroute). The 0.675 um pitch had been sent to a repair on the 49 tiled markers; that repair was stopped during its reroute, and the pitch was judged again on its first result (see `runs/image_pipeline_baseline`).

## What was not checked

The single-pass loop was compared with `detailed_route` on the reduced block only. Whether the stall stop ever ends a full-size reroute before zero was not seen yet; every full-size reroute so far reached zero.
