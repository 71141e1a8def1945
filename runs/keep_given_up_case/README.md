# Keep rule: the hot spot beside an unfixable load

The command test `keep.unfixable_hot_spot_spares_others` plans a 100 by 40 um strip fed from its left end, with a heavy load (`stuck`, 48.5 um) under a blockage, a second load 1.35 um above it (`beside`) and a hot load at 89 um (`hot`), the tracks free only from 58 um to the right end (specification, Choosing and keeping). `stuck` is each net's worst and is given up first, with `beside` and the instances that share their nodes. The test failed on VSS: the hot spot was given up with no group kept.

The figures below come from `doily plan --threads 2` on the test's export. The candidate figures were printed by a probe added to the planner's scan for these runs only (commit 0104b1a with the probe, not committed): each candidate's estimate at the hot spot, its first-order change at the guarded given-up loads, and for some of them a converged solve of the candidate alone on the planner's model at that point. They are for the first VSS scan of the hot spot, after VDD had kept its 9 groups. The hot spot stood at 93.9261 mV against a target of 82.5340 mV, so the cut-off was 0.0114 mV. The screen guarded one instance, the worst of the given-up region (103.1675 mV, the net's worst, so its headroom is zero).

## Candidates of the first scan

| candidates (9,477 with a positive estimate) | count | estimate | first-order change at the given-up worst | solved alone | why they fail |
| --- | --- | --- | --- | --- | --- |
| above the cut-off, screened: best ranked are 2.2 um M6 pieces left of the hot spot | 4,898 | 0.011 to 0.166 mV | +0.00001 to +0.030 mV (up to 32% of the estimate) | 60 best: gain 0.028 to 0.068 mV, the largest rise of a given-up load 0.00010 to 0.00028 mV (0.23 to 0.62% of the gain, at the worst itself in 53), and all 60 fail the rule | the given-up worst may not rise above the net's worst, so the screen is right to hold them back |
| above the cut-off, not screened: one 18.4 um M5 strap at 81.8 to 83.5 um in 42 widths and offsets | 42 | 0.0114 to 0.0159 mV | -0.000001 to -0.00001 mV | all: gain 0.012 to 0.017 mV, `beside` (85.6344 mV) rises 0.00021 to 0.00038 mV (1.9 to 2.5% of the gain) | `beside` may rise 1% of the gain; the screen does not see it, since it shares its region with the worst. The variants clash with each other, so each batch held one and six of them used the hot spot's six failures |
| below the cut-off | 4,537 | up to 0.0114 mV | 1,345 screened | 25 best of those that a screen at `beside` also passes: every one keeps the rule, gain 0.0003 to 0.014 mV | passed over by the cut-off |

The best of the last group are M6 pieces right of the hot spot (90.3 to 92.5 um, at 19.6 to 20.0 um): estimates 0.0023 to 0.0062 mV, solved gains 0.0065 to 0.0140 mV, with `stuck` lowered by 0.000013 to 0.000024 mV and `beside` by 0.00004 to 0.00010 mV. The tracks at 20.1 to 20.5 um beside them were no longer free, since VDD's first two straps lie there. At `beside` the first-order rise of the 42 M5 variants is 0.00048 to 0.00066 mV, about 4% of their estimates, so a screen there holds all of them back.

## Cause and fix

Two things gave the hot spot up. The screen guarded only the worst instance of each given-up region, while the keep rule limits every given-up instance, and `beside` rose past its 1% where the worst did not, so the six tries went to near copies of one strap. Below that, the candidates found to keep the rule all have estimates under the cut-off, which passes them over whatever the screen leaves.

The planner now screens on its own the given-up instance furthest past its 1% limit in each refused batch (the four most recent per net), and a hot spot whose last scan found nothing only because the screen held back every candidate above the cut-off gets one batch of at most four candidates below the cut-off before it is given up. Taking away either part leaves the VSS hot spot given up (the run without the first part tried six single M5 groups, as before).

| test case, VSS | before (commit 0104b1a) | after (commit 2927787) |
| --- | --- | --- |
| `hot` | 93.9261 to 93.9261 mV, no group kept | 93.9261 to 93.9196 mV, 2 groups kept below the cut-off |
| `stuck`, the net's worst | 103.167456 to 103.167456 mV | 103.167456 to 103.167443 mV |
| `beside` | 85.6343609 to 85.6343609 mV | 85.6343609 to 85.6343183 mV |
| VDD | 26 rows, worst 99.41011 mV, `hot` 92.2538 mV | the same list (its one batch below the cut-off kept none) |
| plan time, 2 threads, one run each on a shared machine | 9.8 s | 7.4 s |
| `make test-unit` | 129 passed, 3 failed | 130 passed, 2 failed, both listed misses |

The command tests were also run with the `doily` of commit 0104b1a, and the 113 change lists that they write were compared with those of the fix byte for byte. Only this test's list differs.

## Not checked

The full-size start was not planned again, since no full-size export is on the machine, so the effect on the bulk stage's runs (`runs/image_pipeline_planner`) is not measured. The bulk stage does not use either part. The search pays one adjoint solve per watched instance in each scan, and at most one batch of four (seven solves if it is split to single groups) for each hot spot that the screen alone has stopped, which the runs there did not count.

The screen is first order, and small candidates can move a given-up load the other way. An M5 strap at 61 um, whose first-order change at `stuck` is a fall of 0.002 to 0.003 mV, raised it by 0.0017 to 0.0023 mV when solved. The node merging that its new vias cause along the M6 stripes, which the formula does not model, is the suspected cause and was not proved. A candidate that the screen passes can therefore still break the limit at the net's worst, and such failures still count against its hot spot.
