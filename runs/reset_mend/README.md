# Resets that reach the logic at clock edges

A reset of one domain changed, inside a clock cycle, the enable, address or data of registers and SRAM macros that it does not clear. Three cases stood out. The register-side reset dropped the register crossing's `access` while a write was being captured, so a coefficient could take part of its new value, and in the entropy coder a table write could land in a symbol that nobody addressed. The sensor reset changed the FIFO head and `fifo_valid` while a beat was being taken, so a beat could go out with mixed pixels and `frame_count` could read 0x1F. The processing reset cleared the coder's `write_pending` inside a table write cycle. Zero-delay simulation cannot show any of these, because there the clear reaches every pin at once.

The mend (913f054, with the constraint fix 11805db) catches each reset at once and hands its assertion and its release to the logic through two alignment flops, and every other flop has a synchronous reset. The two sides of each crossing are reset by flags: a side raises its flag, clears its pointer or toggle one of its cycles later, and the other side ignores that pointer or toggle while it sees the flag. Flags cross through two stages, and pointers and the request toggle through three. The FIFO write pointer's bound went from 1,360 ps to the sensor period, 1,250 ps, because a Gray pointer's bits must reach the synchronizer within the writer's period.

## The check

`make reset-check` synthesizes each block with Yosys (`synth -flatten -noabc`) and lists every register or macro input pin that is loaded, through logic, from a flop that a reset clears asynchronously and that the same reset does not clear. Each entry must be argued safe in the block's allowlist (`tests/cases/image_pipeline/reset_crossings.tsv`, `tests/cases/entropy_coder/reset_crossings.tsv`). `make test-reset-check` shows it failing on a small bad design, on a malformed allowlist and on a stale row.

| block | entries before the mend (RTL of d5489c7) | entries after | argued safe after |
|---|---|---|---|
| image pipeline, full size | 27,016 (148 flop bits on 8 reset nets, 1,500 on SRAM pins) | 3 | 3 |
| image pipeline, reduced | 1,995 | 3 | 3 |
| netlist drop | not run on the old RTL | 3 | 3 |
| entropy coder | 18,977 (4,293 flop bits, 34 on SRAM pins) | 2 | 2 |

The remaining entries are each reset synchronizer's capture stage feeding its first alignment flop. Lines from the old RTL's listing:

```
beat_column[0]  stream_rst_n  u_line_buffer.gen_bank[0].gen_lane[0].gen_256x32.u_ram  addr_in[0]  not argued safe
filter_enable  proc_core_rst_n  s_sum[0][10]  R  not argued safe
write_pending  proc_core_rst_n  gen_table[0].u_table  we_in  not argued safe
```

## Benches

| bench | runs | result |
|---|---|---|
| image pipeline, reduced and full (`make smoke`) | 7 each | 14 of 14 pass |
| netlist drop (`make smoke-filter`) | 12 | 12 of 12 pass |
| entropy coder (`make smoke-coder`) | 7, and 7 with each of seeds 7 and 31337 | 21 of 21 pass |

The image pipeline's bench first failed 6 of 7 runs, all on its ready-in-reset checks, which assumed that a port goes low the moment the raw reset falls. The checks now start at the edge at which the reset reaches the port's side. A beat taken in the first edges of a sensor reset can come out or be lost with the FIFO, and matching such beats by their output data was wrong half the time with the threshold on (a bench with the old RTL failed the same way). The bench now follows through the FIFO's ports which transfers its read side took. The coder's bench failed 4 of 7 runs on the same assumption, and on one table write taken after the raw reset fell that its driver had not counted. It was written again to count every port transfer.

## Constraint names

The first full-size runs were stopped at the floorplan: repair reported -390 ps at `u_register_crossing.returned_rdata` on both blocks. The held access bound had been renamed to `held_*` after a generic Yosys run that named the held flops that way. The flow's synthesis names them after the crossing's `access_*` outputs, so the new pattern matched nothing and the held access was timed against the unrelated clocks' closest edges. With `access_*` back, the coder's floorplan repair found no setup violation.

## Layouts

The three blocks and the reduced block were laid out again by the unchanged flow settings, the drop on a floorplan generated again from the new image pipeline's (`make eco-floorplan-filter`, 01c4992: die 133.501 um square against 133.616 before). The first coder and image pipeline runs were stopped at the floorplan for the constraint name above and started again at 11805db. Figures by the rounds' own measurement (`make start-measure-<variant>`) and signoff (`--only timing,layout,decks,logic`), against the earlier layouts' records:

| block | cells after synthesis | placed cells (signoff) | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) |
|---|---|---|---|---|---|
| image pipeline | 48,306 (48,905) | 48,410 | 52.312 / 82.198 (51.686 / 81.340) | +82.682 / +526.989 (+81.472 / +462.448) | +38.806 / +16.626 (+49.028 / +15.250) |
| entropy coder | 39,196 (39,896) | 36,338 (42,484) | 41.446 / 52.432 (42.432 / 53.815) | +76.655 / +242.061 (+68.808 / +261.258) | +38.740 / +11.272 (+44.169 / +13.098) |
| netlist drop | 55,457 (55,800) | 54,694 | 52.062 / 82.221 (52.561 / 81.940) | +89.564 / +429.704 (+101.723 / +533.998) | +38.912 / +16.671 (+53.019 / +18.116) |
| reduced image pipeline | 3,678 (3,457) | 3,732 (3,614) | 30.006 / 29.828 | +330.871 / +602.516 (+327.2 / +614.7 by signoff) | +38.692 / +16.344 (+52.2 / +20.1 by signoff) |

The coder lost 6,146 placed cells: the histogram's 4,096 counter flops no longer have an asynchronous reset, whose unused set input took a tie cell each.

Signoff on the starts:

- Image pipeline: every check but `ir` passes (52.3 mV, 7.48%, at `clkbuf_leaf_18_sensor_clk`; 82.2 mV, 11.75%, at a line buffer macro). Its first run failed `crossings`, which listed the three flag crossings as unlisted, and errored on `power` and `ir`, because signoff builds the bench on the routed netlist, where the FIFO probes found no hierarchy. The limits file now names the flags, and the probes are compiled only for RTL runs (a98e554). Its `electrical` check then failed only for the pending slew row, under which nothing fails any more: the new start has no pin over the slew limit, so the row was removed (c1b9dd6).
- Entropy coder: every check but `ir` passes (41.4 mV, 5.92%; 52.3 mV, 7.47%), `crossings` after the same limits fix (run again alone); `electrical` passes with nothing pending.
- Netlist drop: every check but `ir` passes (52.1 mV, 7.44%; 82.3 mV, 11.76%), with the limits and bench fixes above in place from its first signoff run. Its floorplan check reads 66.8%.
- Reduced image pipeline: every check passes, `ir` included (30.0 mV, 4.29%).

## CI's reduced round

On a trial clone of 11805db the reduced round was rejected: the deck on its windows found two M4.S.5 markers, where an M4 strap ended 40 nm past the start of `reg_wdata[7]`'s wire on the next track. The deck's rule bars two M4 sides closer than 25 nm that run side by side for less than 44 nm, which the engine did not check. With the rule added for M4 to M7 (056ab87) the round was accepted:

| figure | start | round 1 |
|---|---|---|
| drop VDD / VSS (mV) | 30.006 / 29.828 | 11.514 / 12.555 (61.63% / 57.91% below) |
| setup WNS slow / fast (ps) | +330.871 / +602.516 | +330.869 / +602.564 |
| nets ripped, router violations | | 1, 0 |
| new deck markers | | 1,902: 1,900 vias under wider straps, 2 on the rerouted net, none failing |

The start changed, so the recorded band no longer named it and the round first measured it again (slow setup band 0.135 ps); the band was recorded for the new start (953b27d). Release 1.0's reduced list replays only on the start it was made on, which no longer exists, so CI no longer runs that replay. On the reused trial folder the supply-shape test compared a stale priced copy left by the rejected round; it passed once that folder was moved away.

## What was not run

The noise band of the new image pipeline was started at 17:59 (`make -j1 noise-full`, one reroute at a time for the memory). At landing one of its three reroutes had finished: 650 nets rerouted with no router violation, setup WNS +82.887 ps at the slow corner (+0.206 ps against the start) and +526.902 ps at the fast one (-0.087 ps), hold unchanged to 0.001 ps. The band needs all three, so it is not recorded. No band, baseline search, tool run, replay or release target ran on the coder's or the drop's new layout.
