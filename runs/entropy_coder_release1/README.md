# The entropy coder at release 1.0's code, as released

The tool was run on the entropy coder at release 1.0's code and settings, unchanged: a checkout of commit 31994a1 (the release), with the coder's case folder and signoff files beside it and the coder described to that release as its user guide tells an owner, by `tests/cases/entropy_coder/release1_rounds.mk`, which gives the coder the full-size image pipeline's round settings of that release (8 threads, the same plan options and rules table, pass rule 16 passes and a stall of 2). The start is the frozen coder start (`6_final.odb` SHA-256 50a31520), measured by the release's code (`make ... start-coder1`, the same figures to the last digit as the current code's measurement); the band and the baseline are the coder's own, measured before this run (`runs/entropy_coder_start`): band 1.328 ps slow and 0.050 ps fast, baseline the owner's script at 0.675 um, VDD 18.014 and VSS 23.237 mV by the flow's analysis. Times are UTC on 22 December 2026.

    make -f Makefile -f tests/cases/entropy_coder/release1_rounds.mk CODER_BUILD=<the coder's build> run-coder1

## Result

Accepted at its first round. The planning margin was 0.697 mV (3% of the VSS baseline), so the plan aimed at 17.317 and 22.540 mV.

| figure | start | round 1 result | bar |
|---|---|---|---|
| worst drop VDD, flow's analysis (mV) | 42.432 | 17.333 (59.15% below) | at least 20% below the start and no higher than 18.014: met |
| worst drop VSS, flow's analysis (mV) | 53.815 | 22.461 (58.26% below) | at least 20% below the start and no higher than 23.237: met |
| agreement with the engine, VDD / VSS | 0.000% / 0.000% | 0.001% / 0.001% | within 2%: met |
| setup WNS slow / fast (ps) | +68.808 / +261.258 | +69.105 / +261.399 | within the band: met, above the start |
| setup TNS slow / fast | 0 / 0 | 0 / 0 | met |
| hold WNS slow / fast (ps) | +44.169 / +13.098 | +44.177 / +13.472 | no new hold violation: met |
| router violations (signoff's routing check) | 0 | 0 | no new one: met |
| open signal nets, held or clock nets changed | - | 0, 0 | met |

Pricing settled in two passes: 907 groups planned and 207 dropped for 34 nets held critical, then 1,347 groups and none dropped (priced setup WNS +69.105 and +261.398 ps). The list has 11,957 rows (SHA-256 50386e22). The reroute ripped 70 nets, against the 650 of each noise reroute, and ended at zero violations after four passes (291, 8, 4, 0), with 28 nets guarded; 71 nets were rewired.

The run took 66 minutes, of which 35 were spent waiting for a router slot behind the netlist drop's three noise reroutes (the `reroute_prepare` step, 2,139 s, holds the wait), the route itself 14 minutes.

The added shapes are drawn in `placement_result.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export and the handed-back list.

## Replay and signoff

The list replayed on a fresh copy of the start gives the run's applied database byte for byte (DEF SHA-256 d784b2e2 both, database 197c5a4c both), by the release's own replay step called on the run.

Signoff in a fresh process with the start `[frozen]` (`make signoff-result-coder` with the run's handed-back database, `--only timing,layout,decks,logic`): 22 checks pass and none fails (antenna is not applicable: the kit has no antenna rules).

```
PASS  frozen       5 of 5 items passed      netlist, placement, base layers, pins, outline: 0 changes
PASS  routing      4 of 4 items passed      0 of 41120 signal nets open, 0 violations, 0 shorts
PASS  drc          3 of 3 items passed      ran 258 rules
PASS  electrical   7 of 7 items passed      slew at FF worst _45345_/A2 0.3178 ns (at most 0.32; start 0.3173)
PASS  ir           2 of 2 items passed      VDD 2.4844 % (17.4 mV), VSS 3.227 % (22.6 mV), at most 5
SIGNOFF PARTIAL entropy_coder (not signed off): 22 passed; not applicable: antenna
```

`ir` passes; its power of the two fakeram7_256x32 tables is only what their Liberty gives, so signoff notes power and drop as estimates.

## What the run shows

Every bar is met by the rounds' own steps and by signoff, so this run shows no fault to fix at its cause. Two things are close to a limit and are listed in the README's known issues: the FF slew of pin `_45345_/A2` rose by 0.5 ps to 0.3178 ns, 2.2 ps under its limit, and the tool does not price slew; and the 0.675 um baseline's own signoff fails `electrical` on three pins at 0.3201 ns (see `runs/entropy_coder_start`), a check that the rounds' owner judgement does not run.
