# The netlist drop's release from a clean clone: first part

`make release-filter` was run from a clean clone of commit 4e466a3 with an empty `build/` (a link to an empty folder under `/var/cache`), on a machine that had just replaced the one of the earlier runs and held none of their databases. It was run in two parts so that the machine's memory could be shared with the coder's release (`runs/entropy_coder_release_clean`) and the drop's third attempt (`runs/image_pipeline_filter_drop`):

- first part, 02:57 to 06:49 UTC on 23 December 2026: `make -j3 release-filter-judge-start release-filter-start-measure release-full-start-measure`, that is the drop's stock flow, signoff on its start, its workload and its measured start, and beside them the image pipeline's stock flow, workload and measured start, which the replay of release 1.0's list needs as its origin (known issue 23);
- second part, from the band on (`make release-filter RELEASE_NOISE_JOBS=2`): not started, since three full-size reroutes of this block at once would not fit beside the coder's baseline and the third attempt's round. The records of the first part's steps stand, so a later run of the target starts at the band if the checkout's code is that of 4e466a3.

| step | time (UTC) | result |
|---|---|---|
| drop's stock flow (`start-filter`, 6 cores) | 02:57 to 05:28 | 55,788 cells after synthesis; `6_final.odb` SHA-256 6dd92001 |
| image pipeline's stock flow (`start-full`, 10 cores) | 02:57 to 05:35 | `6_final.odb` SHA-256 df541fbd, byte for byte the image pipeline's frozen start (as in `runs/second_release`) |
| signoff on the drop's start (`judge-start-filter`) | to 05:46 | PASS: every check of timing, layout, decks and logic passes but `ir`, which is the tool's starting point (`frozen` and `antenna` not applicable) |
| workloads, the drop's and the image pipeline's | to 06:02 and 06:04 | BENCH PASS on each routed netlist |
| drop's measured start | to 06:38 | VDD 52.561 and VSS 81.940 mV (engine 52.487 and 81.940), setup WNS +101.723 and +533.998 ps, hold +53.019 and +18.116 ps, no router violation |
| image pipeline's measured start | to 06:49 | VDD 51.686 and VSS 81.340 mV (agreement 0.128% and 0.000%), setup WNS +81.472 and +462.448 ps, hold +49.028 and +15.250 ps |

The three stock flows (the coder's too) and two CI runs shared the machine's 15 cores, so the stock flows took 2 h 31 min and 2 h 38 min against 65 and 66 minutes in the earlier runs (`runs/image_pipeline_filter_start`, `runs/second_release`). A watchdog stood ready to stop the coder's steps had the machine's free memory fallen below 2.5 GB while both of these blocks were in detailed routing (16.0 and 16.4 GB at once); it never acted.

The drop's measured start equals, to the last digit, every figure that the rounds measured on the drop's start in `runs/image_pipeline_filter_start`, whose database digest was not recorded, so whether this start is that one byte for byte is not known. The image pipeline's start is its frozen start byte for byte.

Not yet run from this clone: the band, the baseline search, the replay of release 1.0's list, the tool's run, its replay, and signoff on the result and on the chosen pitch. The summary table of the target has therefore not been written.
