# The entropy coder at release 2.0's code, and with the clock-tree pricing that was tried

The run at release 1.0's code (`runs/entropy_coder_release1`) met every bar, so no fix was made for the coder. The coder was run again from the same frozen start (`6_final.odb` SHA-256 50a31520), band (1.328 and 0.050 ps) and baseline (0.675 um, 18.014 and 23.237 mV), with the start as the current code measured it (`build/rounds/start-coder`, the same figures to the last digit), first at commit 21b0b87, whose engine, grid layer and flow are those of release 2.0 (commit 5c10654 changes only tests and documents beside them), and then at dd32931, whose pricing also read the failing paths' clock trees (tried after the netlist drop's first run, `runs/image_pipeline_filter_drop`, and not kept in the release). Times are UTC, 22 and 23 December 2026.

    make run-coder ROUND_PREREQUISITES_coder= ROUND_DATE_CHECKS=
    make replay-coder ROUND_PREREQUISITES_coder= ROUND_DATE_CHECKS=
    make signoff-result-coder

## At 21b0b87

21:45 to 22:29, accepted at its first round with every figure of the run at release 1.0's code: pricing 907 groups with 207 dropped, then 1,347 with none dropped; 70 nets ripped and the supply-shape check passed; VDD 17.333 and VSS 22.461 mV. The list differs from release 1.0's in its header only (tool version 2.0 and the technology inputs digest), its rows are release 1.0's row for row, and the handed-back database is byte for byte the one of the run at release 1.0's code (`result.odb` SHA-256 754c786b both). The replay gave the run's applied database byte for byte (DEF d784b2e2), and signoff on the result (22:36 to 22:42) passed all 22 checks, `ir` 17.4 mV (2.4844%) and 22.6 mV (3.227%).

The first start of the run at 280b01c (00:01) stopped in its first pricing pass, with an error, on a failing path whose endpoint is the output port `out_data[9]`: the new clock-tree reading looked the endpoint up as a pin only. dd32931 looks it up as a port too, with a flow test that fails on 280b01c's script.

## At dd32931

00:24 to 01:11 on 23 December, beside the image pipeline's and the netlist drop's runs at the same pricing, accepted at its first round:

| figure | start | at 21b0b87 | at dd32931 | bar |
|---|---|---|---|---|
| pricing: groups planned / dropped by pass | - | 907 / 207, 1,347 / 0 | 907 / 248, 1,447 / 39, 1,532 / 21, 1,528 / 21, 1,513 / 0 | - |
| nets held critical | - | 34 | 38 | - |
| nets ripped; router violations by pass | - | 70; 291, 8, 4, 0 | 70; 458, 10, 4, 0 | - |
| worst drop VDD (mV) | 42.432 | 17.333 | 17.336 (59.14% below) | at least 20% below, no higher than 18.014: met |
| worst drop VSS (mV) | 53.815 | 22.461 | 22.558 (58.08% below) | at least 20% below, no higher than 23.237: met |
| agreement VDD / VSS | 0.000% / 0.000% | 0.001% / 0.001% | 0.001% / 0.002% | within 2%: met |
| setup WNS slow / fast (ps) | +68.808 / +261.258 | +69.105 / +261.399 | +68.793 / +261.254 | within the band (1.328 / 0.050): met, 0.015 and 0.004 ps below the start |
| setup TNS | 0 / 0 | 0 / 0 | 0 / 0 | met |
| hold WNS slow / fast (ps) | +44.169 / +13.098 | +44.177 / +13.472 | +44.179 / +12.697 | no new hold violation: met |
| router violations, open nets, held nets changed | 0 | 0, 0, 0 | 0, 0, 0 | met |
| replay on a fresh copy (DEF SHA-256) | - | d784b2e2, equal | 8becd1b0, equal | met |

The list has 12,625 lines. Pricing took five passes where it took two, and each plan took longer, since the clock trees' nets are held critical with the data nets. The added shapes are drawn in `placement_result.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export and the handed-back list.

Signoff on the handed-back database of dd32931 in a fresh process with the start `[frozen]` (`make signoff-result-coder`, 01:14 to 01:22): all 22 checks of timing, layout, decks and logic pass (antenna not applicable), the frozen netlist, placement and pins, routing (0 of 41,120 signal nets open), the deck check and LVS among them; `ir` reads 17.4 mV (2.4851%) on VDD and 22.7 mV (3.241%) on VSS, at most 5%. The FF slew of the worst pin reads 0.3182 ns against 0.3173 ns at the start and 0.3178 ns at 21b0b87 (limit 0.32).
