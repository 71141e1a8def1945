# CI time budget

`bash .ci/run` installs the distribution packages that are missing, checks that the flow's tools are present and runs `make ci`. The target runs its steps in three groups, one after the other. The steps of a group read nothing that another step of the group makes, so they run side by side under `make -j`, each with its output kept together, and the first failing step stops the run.

| group | make target | what it runs |
|---|---|---|
| 1 | `ci-unit` | `make test-unit`: the engine build and its unit and command tests, passing only where every failure is listed in `tests/known_misses.tsv` |
| 1 | `ci-unit-faults` | the planted faults of the `unit` group, each in a copy of the project that builds its own engine and runs the engine's tests |
| 1 | `ci-start` | `make start-reduced`: the reduced image pipeline from RTL through the stock flow on 4 cores, with the floorplan check |
| 2 | `workload-reduced` | the Verilator run of the routed netlist that gives the activity file |
| 3 | `ci-round` | `make round-reduced-run`: the start measured by the rounds' own steps, the noise band, one round (plan, pricing, apply, held reroute, extraction, timing at the slow and fast corners, the flow's grid analysis, acceptance with its invariants) and the agreement check on the start and the result; then the `timing` fault, judged by signoff's timing checks |
| 3 | `ci-grid` | `make test-grid`: the grid layer's tests on the routed start; then the `grid` fault |
| last | | `tests/faults/run.sh --verdict`: passes only if every row of `tests/faults/table.tsv` was caught, at least three |

The start and the workload are made once. The steps of group 3 are called with `ROUND_PREREQUISITES_reduced=` and `GRID_TEST_TARGET=`, because remaking the phony start would run the stage copy and the floorplan check in the run folder that the other step reads. The round's router steps take their lock slots in `build/rounds/router-slots`, so CI never waits behind a full-size run on the same machine.

## Noise band

The round reads the reduced noise band from `tests/cases/image_pipeline/noise_band_reduced.tsv`, which `make noise-record-reduced` generates together with the sha256 of the start database that the band was measured on. The file is a cache keyed by the start's content. Where the digest of the start just built differs from the recorded one, or the file is missing, the round measures the band first with `make noise-reduced` (its three reroutes side by side) and uses that band, and its log says which band was read:

```
noise band: the recorded band is for start 0000000000000000000000000000000000000000000000000000000000000000, not for 25dd9c969a8fa9173ee96f3d0b4623fcd383436501b28fa81f97caccd224f814; measuring it with make noise-reduced
noise band: recorded for start 25dd9c969a8fa9173ee96f3d0b4623fcd383436501b28fa81f97caccd224f814, read from .../tests/cases/image_pipeline/noise_band_reduced.tsv
```

The reduced stock flow is byte-deterministic on this machine. Its `6_final.odb` had the sha256 `25dd9c969a8fa9173ee96f3d0b4623fcd383436501b28fa81f97caccd224f814` in four runs from the same frozen sources: a run in another checkout (14:17 to 14:37 UTC) and the three CI runs below. The SPEF of those runs differs only in its `*DATE` line. The recorded band is the one that the run of 5c0cd7d measured (0.053 ps of setup WNS at the slow corner and 0.003 ps at the fast one, no TNS, over the start and three reroutes), written by `make noise-record-reduced` in that clone. In the same clone, a recorded file with a digest of zeros made `make round-reduced-run` measure the band again (17 minutes in all, the first log line above), which gave the same band to the last digit, and the round passed.

## Measured runs

Each run cloned the branch into an empty folder and ran `runs/ci_budget/measure.sh`, which runs `bash .ci/run` with an empty HOME and puts a make in front of the real one on PATH that times every make call (`calls.tsv`) and samples the load every 30 s. The machine has 15 cores. During the runs of 5c0cd7d and c5195ba a full-size stock flow ran on 10 threads (clock tree synthesis and routing), with reduced runs and engine tests of other checkouts beside it. During the run of 77ea207 that flow had ended and full-size rounds ran beside CI (plans on up to 8 threads, apply, a reroute on 4). The minutes are therefore those of a loaded machine. Every run passed.

| step | 5c0cd7d | c5195ba | 77ea207 | what it runs |
|---|---|---|---|---|
| engine tests | 8.5 | 7.3 | 7.1 | `make test-unit`, 128 passed and 3 listed misses (130 and 2 on 77ea207) |
| engine faults | 16.0 | 16.2 | 13.1 | two `unit` rows, each an engine build (1.4 to 1.8 min) and the engine's tests (4.4 to 7.3 min) |
| reduced stock flow | 20.3 | 17.9 | 15.1 | `make start-reduced` |
| group 1 | 24.5 | 17.9 | 15.1 | the faults ran after the tests in 5c0cd7d and beside them afterwards |
| workload | 0.8 | 0.7 | 0.7 | `make workload-reduced` |
| start measurement | 2.3 | 1.7 | 1.8 | export, extraction, timing, the router's check and the flow's grid analysis of the start |
| noise band | 14.5 | | | `make noise-reduced`, run because 5c0cd7d had no recorded band; the later runs read it |
| round | 3.7 | 4.6 | 4.1 | one round, accepted at the first |
| timing fault | 0.8 | 0.7 | 0.5 | signoff's timing checks on a copy with the SDC row applied |
| grid tests | 5.6 | 4.8 | 4.7 | `make test-grid`, 10 passed |
| grid fault | 3.4 | 2.7 | 2.7 | the grid tests on a copy with the grid layer's row applied |
| group 3 | 21.3 | 7.5 | 7.4 | the round with its fault beside the grid tests with theirs |
| total | 46.7 | 26.0 | 23.1 | minutes from the start of `bash .ci/run` to its end |
| load average, mean / peak | 13.8 / 20.1 | 13.8 / 16.9 | 8.2 / 14.8 | 94, 53 and 47 samples |

The reduced stock flow sets the length of group 1 and takes 15.1 of the 23.1 minutes of the run of 77ea207 (65%), which is three quarters of CI's 20-minute aim on its own. CI cannot reach that aim while it builds its start from RTL. The engine faults (13.1 to 16.2 minutes) come next, since each copy rebuilds the engine and runs every engine test, and the round and the grid tests then take 7.4 minutes side by side.

The three rounds gave the same result. Pricing settled at the third plan (1, 2 and 0 groups dropped), the marker step flagged no signal net, so the reroute ripped none, and the round was accepted:

| figure (the rounds' own steps) | start | result |
|---|---|---|
| worst drop VDD, analysis / engine | 32.532 / 32.532 mV (0.001%) | 23.886 / 23.885 mV (0.005%), 26.58% lower |
| worst drop VSS, analysis / engine | 35.389 / 35.389 mV (0.001%) | 27.160 / 27.160 mV (0.001%), 23.25% lower |
| setup WNS slow / fast | 327.249 / 614.803 ps | 327.258 / 614.803 ps |
| hold WNS slow / fast, violations | 52.228 / 19.685 ps, 0 | 52.228 / 19.685 ps, 0 |
| router markers, opens, held nets changed | 32 | 32, 0, 0 |

## Checks outside CI

| make target | what it runs |
|---|---|
| `make lint` | Verilator lint of the test block's RTL, full and reduced |
| `make smoke` | the test block's smoke benches, reduced and full |
| `make signoff-ci-reduced` | signoff of the reduced start on every check of timing, layout, decks and logic but the drop |
| `make round-reduced-bump` | the source checks: a copy of the start with a bump moved off its via, and source files on the start and on an M7 edit |
| `make test-flow` | the flow tests on small written reports and part summaries |
| `make checks-outside-ci` | the five targets above (with `make -k`, every one of them) |
| `make noise-reduced` | the reduced noise band, three reroutes; CI runs it only where the recorded band does not match the start |
| `make noise-record-reduced` | writes `tests/cases/image_pipeline/noise_band_reduced.tsv` from the last band measured on the current start |
| `make test-rounds` | the held-net and hold-rollback rounds on the reduced block |

## Not measured or not covered

The runs were made on a loaded machine only; no run on an idle machine was measured. Every distribution package was present, so the install step did not run. `make -k checks-outside-ci` passed after the CI runs of c5195ba and 77ea207 in their clones, on the start that CI had built, in 5 and 6.4 minutes; it was not timed step by step.

The recorded band is keyed by the start's digest alone. A change to the reroute, extraction or timing steps, or to the number of nets that the plan marks, does not invalidate it, so `make noise-record-reduced` must be run again after such a change.

With the band read from the file, no detailed routing runs in CI: the accepted round ripped no net, so its held reroute stopped after preparation. The router's own steps run only in `make noise-reduced` and `make test-rounds`, outside CI.
