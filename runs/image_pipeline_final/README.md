# The image pipeline at release 2.0's code

The full-size image pipeline's tool run made again at commit 21b0b87, whose engine, grid layer and flow are those of release 2.0 (5c10654), from its start (`6_final.odb` SHA-256 df541fbd, the release's start rebuilt byte for byte, `runs/second_release`), its band (0.209 and 0.711 ps) and its baseline (0.675 um, 25.972 and 30.789 mV), both as measured by release 1.0's code on this start (`runs/release1_full_list`) and copied into this checkout's build folder. The start was measured again by the current code (`make start-measure-full`), with the same figures to the last digit. Times are UTC on 22 December 2026.

    make run-full ROUND_PREREQUISITES_full= ROUND_DATE_CHECKS=
    make replay-full ROUND_PREREQUISITES_full= ROUND_DATE_CHECKS=

| figure | release 1.0 (`runs/release`) | release 2.0 code |
|---|---|---|
| pricing passes: groups planned / dropped | 3,030 / 671, then 4,196 / 0 | 3,030 / 671, then 4,196 / 0 |
| nets ripped, router violations by pass | 238; 2,499, 105, 41, 2, 2, 0 | 238; 2,499, 105, 41, 2, 2, 0 |
| worst drop VDD / VSS (mV) | 25.092 / 29.891 | 25.092 / 29.891 |
| cut VDD / VSS | 51.45% / 63.25% | 51.45% / 63.25% |
| agreement VDD / VSS | 0.114% / 0.013% | 0.114% / 0.013% |
| setup WNS slow / fast (ps) | +81.843 / +462.986 | +81.843 / +462.986 |
| hold WNS slow / fast (ps) | +49.337 / +15.346 | +49.337 / +15.346 |
| router violations, open nets, held nets changed | 0, 0, 0 | 0, 0, 0 |
| replay: DEF of the copy and of the run | 763eb3fd, equal | 763eb3fd, equal |

The run went from 21:36 to 22:32 beside the coder's run and the drop's baseline, and was accepted at its first round; the supply-shape check passed after the splice. The list's rows are release 1.0's row for row (`tests/cases/release1/full_changes.tsv`); only its header differs (tool version 2.0, technology inputs digest). The handed-back database is byte for byte release 1.0's (`result.odb` SHA-256 1b515255 both), so signoff's verdict on release 1.0's result (`runs/image_pipeline_release`: every check passes but the start's pending slew pins, `ir` 25.1 mV, 3.59%, and 29.9 mV, 4.28%) is the verdict on this one; signoff was not run on it again.

## With the clock-tree pricing that was tried

The run was started again at 00:01 on 23 December at 280b01c, whose pricing also read the failing paths' clock trees and held their nets critical (tried after the netlist drop's first run, `runs/image_pipeline_filter_drop`), and went on at dd32931's pricing script from its fourth pass. Pricing did not settle: 3,030 groups with 883 dropped for 68 nets held critical, then 4,597 / 90, 4,751 / 49, 5,000 / 2, 4,996 / 20, 4,861 / 54, 4,935 / 1, 4,947 / 3, 4,946 / 1, 4,947 / 1, 4,947 / 2 and 4,950 / 1, and the round stopped at 01:31 with `pricing still drops groups after 12 plans`, so the run handed back nothing. Its plans took 149 to 614 s each against 104 to 230 s at 21b0b87, beside two other runs. This is the reason the release keeps 21b0b87's pricing: with it the image pipeline meets every bar as above, and with the clock-tree pricing it would lose its result.

## At the release's code, 4e466a3

The run was made again at 4e466a3 (the release's code: 21b0b87's pricing with the clock-load rollback of the drop's third attempt), in a checkout of that commit, on 23 December from 09:01 to 10:31 UTC, beside the drop's third attempt and the coder's baseline search. Its start is the image pipeline's start that the clean clone of 4e466a3 built (`6_final.odb` SHA-256 df541fbd, the frozen start byte for byte) and measured at 4e466a3 with the same figures to the last digit (`runs/image_pipeline_filter_release_clean`). The band and baseline were given as files with release 1.0's figures: band 0.209277 and 0.71132 ps; baseline 25.9642915 and 30.7885927 mV by the engine, the figures that release 1.0's list gives back as its targets (25.0405915 and 29.8648927 mV in its header) plus its planning margin (0.9237 mV).

    make run-full ROUND_DATE_CHECKS= ROUND_PREREQUISITES_full= ROUND_BAND_full=<band file> ROUND_BASELINE_full=<baseline file>
    make replay-full (same settings)

| figure | release 1.0 (`runs/release`) | 4e466a3 |
|---|---|---|
| pricing passes: groups planned / dropped | 3,030 / 671, then 4,196 / 0 | 3,030 / 671, then 4,196 / 0 |
| nets ripped, router violations by pass | 238; 2,499, 105, 41, 2, 2, 0 | 238; 2,499, 105, 41, 2, 2, 0 |
| worst drop VDD / VSS (mV) | 25.092 / 29.891 | 25.092 / 29.891 |
| agreement VDD / VSS | 0.114% / 0.013% | 0.114% / 0.013% |
| setup WNS slow / fast (ps) | +81.843 / +462.986 | +81.843 / +462.986 |
| hold WNS slow / fast (ps) | +49.337 / +15.346 | +49.337 / +15.346 |
| router violations, open nets, held nets changed | 0, 0, 0 | 0, 0, 0 |
| replay: DEF of the copy and of the run | 763eb3fd, equal | 763eb3fd, equal |

Accepted at round 1, so the rollback was not reached; the supply-shape check passed after the splice. The list's rows are release 1.0's row for row (its header differs in the tool version and the technology inputs digest), and the handed-back database is release 1.0's byte for byte (`result.odb` SHA-256 1b515255), so signoff's verdict on release 1.0's result stands for it and was not run again. The round's reroute waited 29 minutes for a router slot (`reroute_prepare` 1,760 s); the route itself took 22 minutes.

## At 5da6727

The same run was made at 5da6727 (pricing that reads the clock load of the netlist drop's fourth attempt), in a checkout of that commit with the same start, band and baseline files, 13:08 to 14:18 on 23 December beside the drop's fourth attempt. Pricing gave 3,030 groups with 671 dropped, then 4,196 with none, and read no clock net (`clock_nets_loaded 0` in both passes, since the first pass dropped groups on data nets and the second was priced above the start at both corners). It was accepted at round 1 with `result.odb` SHA-256 1b515255, release 1.0's database byte for byte (25.092 and 29.891 mV), and its replay gave DEF 763eb3fd, equal to the run's.
