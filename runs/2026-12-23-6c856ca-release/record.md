# Release 2.1 run 2026-12-23 at 6c856ca

`make full` was run once in a fresh clone of commit 6c856ca with an empty
build folder. It ran every full-size run side by side through
`scripts/run_checks.py` and ended with `full: 14 passed, 0 failed` after
4 h 22 min. Coverage, netlist-smoke, out-of-context runs and the clean-clone
CI of later commits shared the machine during its first 90 minutes.

6c856ca mends three output faults of release 2.0. Idle words carried FAULT,
so a faulted sync between rows ended the frame twice. The packer took every
sync during a die as faulted, so an unserved sync marked a complete die.
The profile unit kept its last pass in use until the next pass start, so a
table write after a stripe counted a conflict. The packer now puts FAULT in
row words only, and only after `slot_manager`'s faulted pulse has reached it
through a new `pulse_sync` from `sdram` to `pixel`. The profile unit counts
the L + 8 rows of W + 8 pixels of each pass and ends it one clock after the
last pixel. The synthesized netlist has the SHA-256
5b71bea610e40545952485d0c6af149b40f26b474e9d0fca4e3d1ef67ef1808b. The
netlist of 94b30e3 has the same SHA-256, because the commits after the
release change comments, tests and documents only.

## Results

| Run | Wall | Result | Figures |
|---|---|---|---|
| `pnr` | 31 min | pass | all four seeds meet every clock with no hold violation; committed seed 2 is at least 7.9% above every clock |
| `signoff` | 2.6 min | pass | crossings, interface budgets, PLLs, multiplier registers and the picture pass on every seed (`runs/2026-12-23-6c856ca-lanes`) |
| `tb-top-full` | 4 h 22 min | pass | 11 of 11 runs, table below |
| `coverage` | 16 min | pass | 97.3% of lines (3,399 of 3,494); 48 scenarios and the four lane testbenches pass under coverage |
| `netlist-smoke` | 38 min | pass | 41 scenarios exact on the synthesized netlist, first word 5.16 to 6.13 pixel clocks after ceil(16N/15) |
| `fourstate` | 3.1 min | pass | every output pin and 1,479 internal control signals, no X or Z after the resets |
| `distance-check` | 78 s | pass | D², e, s, b and g equal to brute force on 4,665,904 pixels (878,884 with g = 1); worst error 0.687 pixel |
| `release1-check` | 23 s | pass | 31 one-set cases equal the model of e9a19c9; `zone_edges_576` differs, as expected and listed |
| `cases-full` | 134 s | pass | three full-length stripes with no format error, lane masks equal to the whole-row reference |
| `model` | 2.6 min | pass | message 759,304 states in 20.0 s, pipeline 781,551 states in 56.1 s; seven counterexamples replayed |
| `formal-slot-manager` | 3.7 min | pass | slot_manager of e9a19c9 cycle equivalent to 36c77ca, planted copy fails |
| `formal-dispatcher` | 26 s | pass | dispatcher of e9a19c9 equivalent to 36c77ca, three planted copies fail |
| `formal-mac-rx` | 8 s | pass | mac_rx of e9a19c9 equivalent to 2f962a1, planted band limit fails |
| `unit-cells` | 5.1 min | pass | each lane 19 DP16KD, 11 MULT18X18D, 6,224 to 6,495 TRELLIS_COMB, 5,532 to 5,640 FF |

## Place and route against release 2.0

The RTL of the slower paths was not changed. The new netlist placed them
differently.

| Clock (MHz) | target | release 2.0 seed 2 | seed 1 | seed 2 (committed) | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| render | 75 | 100.64 | 100.39 | 93.21 | 93.63 | 97.08 |
| pixel | 80.01 | 105.32 | 93.04 | 99.31 | 94.65 | 99.15 |
| sdram | 133.33 | 155.38 | 148.06 | 143.93 | 153.47 | 139.47 |
| RXC | 125 | 159.08 | 153.94 | 149.66 | 168.46 | 150.35 |
| tx | 125 | 140.92 | 134.07 | 135.28 | 137.40 | 142.80 |
| ctrl | 50 | 124.88 | 119.32 | 114.89 | 112.66 | 113.96 |

```
seed 2 sdram_clk: reader.empty_pass -> reader.empty_word -> reader.in_keep
  -> reader.finish -> reader.active CE, 1.29 ns logic, 5.66 ns routing
seed 4 sdram_clk: clocks.sdram_reset.cdc_sync -> sdram_rst (100,61) -> (66,42)
  -> stripe_fifo.wr_side_reset ..., 1.23 ns logic, 5.94 ns routing
seed 1 tx_clk: reply_fifo read pointer -> reply_fifo.fetch, 1.82 ns logic,
  5.64 ns routing
```

The new crossing is one synchronizer load from `sdram_clk` to `pixel_clk` at
1.36 ns against 7.50 ns on seed 2. There are 1,274 crossing loads in 120 groups.
Utilization on seed 2 is 61,708 TRELLIS_COMB, 53,310 FF, 174 DP16KD and 88
MULT18X18D. The stripe-sync path has 5.641 ns on seed 2.

## Rate runs

`make tb-top-full` ran fast mode for the ten runs of `tb/top/full` and bit
mode for `lvds_width_bit`. Every die was exact against the model in every
pixel and control bit, with 342 words in every row.

| Run | Dies | Figures | Wall |
|---|---|---|---|
| `whole_slot_two_sets` | 2 of A, 1 of B | every die 468.3 Mpixel/s, 468.2 over the second half, 467.3 from header to header | 4 h 15 min |
| `whole_slot_limit` | 2 of A, 1 of B | the same figures | 4 h 13 min |
| `concurrent_download` | 32 of A, 1 of B | A 471.1 Mpixel/s per die, 468.2 over the second half, 450.8 from header to header on every die; B 468.3 | 2 h 40 min |
| `diag_limit_two_sets` | 2 | 471.1 Mpixel/s, 468.2 over the second half, 451.2 from header to header | 10.3 min |
| `density_limit_two_sets` | 2 | 471.1 Mpixel/s, 468.2 over the second half, 450.8 from header to header | 10.1 min |
| `density_limit` | 2 | the same figures | 10.1 min |
| `lane_order_limit` | 2 | 433.1 Mpixel/s, 431.1 over the second half, 411.1 from header to header, 74,273 idle words a die | 10.9 min |
| `lane_order` | 2 | zone by zone 471.6 Mpixel/s, round order 471.3 | 9.8 min |
| `comb_rail` | 1 | 471.1 Mpixel/s, 468.1 over the second half | 3.5 min |
| `oversize_real` | 1 | a 32 MB download into slot 0 ends with SIZE, and the die of slot 1 is exact at 479.8 Mpixel/s | 1 h 28 min |
| `lvds_width_bit` | 1 | 342 words a row, 478.9 Mpixel/s through the serializer model | — |

In fast mode the first words left 4.01 to 5.00 pixel clocks after
ceil(16N/15), and in bit mode 5.66. The SDRAM traffic of both whole-slot
runs equals that of release 2.0. Over A's die 0 with B downloading, it was
191.0 MB/s read and 123.5 MB/s written, with 59.0% of DQ edges busy. For
`concurrent_download` over the overlap it was 192.5 MB/s read and 114.9 MB/s
written, with 57.6% busy.

```
whole_slot_two_sets PASS die0_mpixel_s=468.320 die0_tail_mpixel_s=468.168
  die1_swath_mpixel_s=467.328 die2_mpixel_s=468.320
  mark2_3_read_mb_s=191.018 mark2_3_write_mb_s=123.534 mark2_3_dq_busy=0.590
  time_ns=804200600.000 wall_s=15289.700
```

## Not run or not checked

- Release 2.1 did not run the new scenarios for the three faults, or the
  new pass-end unit cases. They were added after 6c856ca. The CI, coverage
  and netlist-smoke runs at 94b30e3 ran them (README, Status).
- The five scenarios that the netlist wrapper cannot drive, their two-set
  copies, and the full-length runs on the netlist.
- The lane was re-timed out of context at 94b30e3, outside this run.
