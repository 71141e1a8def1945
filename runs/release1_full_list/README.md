# Release 1.0's full-size change list, made again as the netlist drop's input

The image pipeline's netlist drop replays the change list that release 1.0 handed back on the full-size image pipeline. That list is committed as `tests/cases/release1/full_changes.tsv`, with its digest in `full_changes.sha256`; `make release1-list-full` is its generator and `make release1-list-check` checks both committed lists against their digests.

The list was made again with release 1.0's code (commit b869434, which differs from the release commit 31994a1 in documents only) in a checkout of its own, after the first attempt was stopped for memory (`runs/second_release`), on the full-size start rebuilt from RTL byte for byte (`6_final.odb` SHA-256 df541fbd), by the steps that `make release1-list-full` names. Times are UTC on 22 December 2026.

| step | time | figures |
| --- | --- | --- |
| noise band, its three reroutes one at a time | 16:29 to 18:09 | setup WNS 0.209 ps slow, 0.711 ps fast, as release 1.0's to the last digit |
| baseline, 0.675 and 2.7 um, one after the other | 18:09 to 19:10 | both pass the owner's checks at the first reroute; 0.675 um chosen, VDD 25.972 and VSS 30.789 mV, as release 1.0's |
| run | 19:16 to 19:49 | pricing 3,030 groups with 671 dropped, then 4,196 with none dropped; 238 nets ripped, router violations 2,499, 105, 41, 2, 2, 0; round 1 accepted: VDD 51.686 to 25.092 mV (51.45%), VSS 81.340 to 29.891 mV (63.25%), setup WNS +81.84 ps slow and +462.99 ps fast, no router violation, no open net |
| replay on a fresh copy of the start | 19:50 | the copy's DEF equals the run's applied database (763eb3fd) |

The handed-back list of round 1 has 29,177 lines (29,169 rows in 4,196 groups) and SHA-256 70216aad, the digest that release 1.0's own record gives for the list of its accepted run (`runs/release`). The first attempt at this regeneration, earlier the same day, was stopped by hand in its band at 1 GB of free memory, with two noise reroutes beside two stock flows; this run had the entropy coder's baseline search beside it (18:40 to 19:45).

The list's header names tool version 1.0 and carries the exporter's technology text, not a technology inputs digest, so replay takes it only with `--origin`, an export of the image pipeline's start made by the current code (`make replay-list-filter`, settings in `tests/cases/release1/release1.mk`).
