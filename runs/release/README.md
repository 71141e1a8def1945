# Release run of the full-size image pipeline

`make release-full` was started at 19:31 from a clean clone of commit 42fafd2, with `build/` a link to an empty folder. While its stock flow ran, the clone was moved forward to commit 03dafaa (21:23) and then 497a2c7 (21:33). Those commits change the engine, the rounds' scripts, their tests and the documents, and no file that the stock flow reads, so every step after the stock flow ran the code of 497a2c7, the code of the tool's accepted run to the baseline apart from the guarded nets' pitch fix (`runs/image_pipeline_release`). Beside it ran the tool's third and fourth full-size runs, the signoff of the accepted result, the reduced round and one CI run on a clean clone, on the same 15 cores.

The run was stopped at about 00:45, in its baseline step, before it finished. `make release-full` skips every step whose summary or report is there, so it goes on from the last finished step when it is started again on the same `build/`.

## Steps

| step | time | outcome |
| --- | --- | --- |
| stock flow (`make start-full`, 10 cores) | 19:31 to 21:33, 2 h 2 min | router counts 10,360, 1,605, 1,043, 12, 0; `6_final.odb` with SHA-256 df541fbd, byte for byte the rebuilt start of `runs/image_pipeline_release` |
| signoff on the start (`make judge-start-full`) | 21:33 to 21:47 | start verdict PASS: only `ir` fails (7.39% and 11.64%, the tool's starting point) and `electrical` is pending |
| workload | 21:47 to 21:58 | |
| measured start | 22:00 to 22:20 | VDD 51.686 and VSS 81.340 mV, agreement 0.128% and 0.000%, setup WNS +81.472 and +462.448 ps, hold +49.028 and +15.250 ps, no router violation: the same figures as before, to the last digit |
| noise band, three reroutes of 650 nets, two side by side | 22:20 to 00:31 | setup WNS band 0.209 ps at the slow corner and 0.711 ps at the fast one, no TNS |
| baseline pitches 0.675 and 2.7 um, side by side | from 00:31 | stopped while running |
| the tool's run, replay, signoff on the result and on the chosen pitch, summary | | not reached |

## The noise band

Each reroute ripped 650 signal nets of the start, the larger of `ROUND_NOISE_MIN_NETS` and the nets that the noise plan marked, a different set for each, with the router on 8, 6 and 4 threads; the first two ran side by side and the third after the first. The band is the spread over the start and the three results:

| run | router passes | signoff's routing check | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) |
| --- | --- | --- | --- | --- |
| start | | 0 | 81.472 / 462.448 | 49.028 / 15.250 |
| 8 threads | 914, 16, 7, 1, 1, 0 | 0 | 81.627 / 461.736 | 49.032 / 15.250 |
| 6 threads | 794, 23, 11, 5, 5, 4, 4, 4 (stalled) | 1 | 81.422 / 462.446 | 49.025 / 15.249 |
| 4 threads | 955, 30, 5, 0 | 0 | 81.417 / 462.443 | 49.061 / 15.271 |
| band | | | 0.209 / 0.711 | |

The band replaces the single reroute's spread (0.155 and 0.712 ps) that judged the tool's runs to the baseline. The accepted run's setup slack lies above the start's at both corners, so it passes against this band as well; the third attempt's slow-corner loss of 0.302 ps would still fail it.

## Differences from the earlier runs

None in the figures that were reached. The stock flow gave the same database byte for byte, and the 8-thread noise reroute, which rips the same first set of 650 nets as the earlier 650-net reroute of `runs/reroute_pass_rule`, gave the same slack to the last digit (+81.627 and +461.736 ps). The 6-thread reroute is the first under the pass rule to stall short of zero: the router's count stayed at 4 for three passes, and signoff's routing check kept one violation. A round that ended so would be rejected, and a noise reroute that did is still counted in the band, since the band judges slack alone.
