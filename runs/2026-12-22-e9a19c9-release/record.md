# Release 1.1 run 2026-12-22 at e9a19c9

`make full` in a fresh clone of commit e9a19c9 with an empty build folder,
run once. It ran every full-size run side by side through
`scripts/run_checks.py` and ended with `full: 13 passed, 0 failed` after
3 h 58 min. Other work shared the machine for most of that time.

e9a19c9 has the RTL of 5db08e3. Against 11f6bf5 it starts the full-length
scenarios longest first by their limit of simulated time, builds the two
top-level simulators side by side and runs the protocol models before the
other runs, so that the whole-slot run no longer waits behind shorter ones
and the models run on a machine that is not yet full. Its synthesized
netlist has the SHA-256 b7ca74cd8f7638dccd62709ada5e980ecf4d9442d127fcfa14883d279a17033d,
the netlist of `runs/2026-12-22-5db08e3-lanes`.

## Results

| Run | Wall | Result | Figures |
|---|---|---|---|
| `pnr` | 20 min | pass | all four seeds meet every clock with no hold violation; committed seed 3 at least 18.4% above every clock |
| `signoff` | 2 min | pass | crossings, interface budgets, PLLs, multiplier registers and the picture pass on every seed (`runs/2026-12-22-e9a19c9-lanes`) |
| `tb-top-full` | 3 h 58 min | pass | 8 of 8 runs, table below |
| `coverage` | 9.4 min | pass | 97.1% of lines (3,357 of 3,456); 36 scenarios and the lane testbenches pass under coverage |
| `netlist-smoke` | 24 min | pass | 31 scenarios exact on the synthesized netlist, first word 5.16 to 6.08 pixel clocks after ceil(16N/15) |
| `fourstate` | 2.2 min | pass | every output pin and 1,475 internal control signals, no X or Z after the resets |
| `distance-check` | 45 s | pass | D² and e equal to brute force on 4,566,064 pixels; worst error 0.687 pixel, 0.523 within 31 pixels, 0.293 on 45-degree edges |
| `cases-full` | 67 s | pass | three full-length stripes (2,048 × 39,000 comb at 0.394 to 0.399 byte per window pixel, 2,048 × 65,535 lines and rail) with no format error, lane masks equal to the whole-row reference |
| `model` | 2.3 min | pass | message 759,304 states in 17.5 s, pipeline 781,551 states in 51.0 s; seven counterexamples replayed twice on one thread with identical traces |
| `formal-slot-manager` | 2.8 min | pass | slot_manager cycle equivalent to 36c77ca by k-induction |
| `formal-dispatcher` | 16 s | pass | equivalent to 36c77ca with the 4-entry gate, flag proof, three planted copies fail |
| `formal-mac-rx` | 5 s | pass | equivalent to 2f962a1, planted band limit fails |
| `unit-cells` | 3.9 min | pass | each lane 13 DP16KD, 11 MULT18X18D, 5,741 to 6,041 TRELLIS_COMB, 5,173 to 5,363 FF |

## Rate runs

`make tb-top-full`, fast mode for the seven runs of `tb/top/full` and bit
mode for `lvds_width_bit`. Every die was exact against the model in every
pixel and control bit, with 342 words in every row.

| Run | Dies | Figures | Wall |
|---|---|---|---|
| `whole_slot_limit` | 2 of A, 1 of B | every die 468.3 Mpixel/s, 468.2 over the second half, 467.3 from header to header; DL_BUSY 0, DENSE 0 | 3 h 53 min |
| `concurrent_download` | 32 of A, 1 of B | A 471.1 Mpixel/s per die, 468.2 over the second half, 450.8 from header to header on every die; B 468.3; no BUSY, no DENSE | 2 h 26 min |
| `density_limit` | 2 | 471.1 Mpixel/s, 468.2 over the second half, 450.8 from header to header | 9.9 min |
| `lane_order_limit` | 2 | 433.1 Mpixel/s, 431.1 over the second half, 411.1 from header to header, 74,273 idle words a die, DENSE 0 | 9.8 min |
| `lane_order` | 2 | zone by zone 471.6 Mpixel/s, round order 471.3 | 9.3 min |
| `comb_rail` | 1 | 471.1 Mpixel/s, 468.1 over the second half | 3.1 min |
| `oversize_real` | 1 | a 32 MB download into slot 0 ends with SIZE, DL_ABORTS 1, and the die of slot 1 is exact at 479.8 Mpixel/s | 1 h 18 min |
| `lvds_width_bit` | 1 | 342 words a row, 478.9 Mpixel/s through the serializer model | 17 s |

The first words left 4.01 to 5.00 pixel clocks after ceil(16N/15) in fast
mode and 5.66 in bit mode.

SDRAM traffic between the scenarios' marks, counted by the SDRAM model:

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| `whole_slot_limit`, A's download alone | 277.0 ms | 0.4 MB/s | 123.3 MB/s | 23.2% |
| `whole_slot_limit`, A's die 0 with B downloading | 175.2 ms | 191.0 MB/s | 123.5 MB/s | 59.0% |
| `whole_slot_limit`, A's die 1, B's download ending | 175.5 ms | 191.1 MB/s | 71.3 MB/s | 49.2% |
| `whole_slot_limit`, B's die alone | 175.5 ms | 190.8 MB/s | 0 | 35.8% |
| `concurrent_download`, A's dies with B downloading | 297.4 ms | 192.5 MB/s | 114.9 MB/s | 57.6% |
| `concurrent_download`, B's die | 175.6 ms | 190.9 MB/s | 0 | 35.8% |

## Against the README before the release

Every figure that `make full` repeats came out as the README gave it, to
the digits shown. The rate runs and the SDRAM traffic equal those of
`runs/2026-12-22-36c77ca-density-limit`, which ran on the RTL of fb5abb1,
so the changes to slot_manager, the dispatcher and mac_rx, proven cycle
equivalent, changed no figure of the full-length runs either. The sign-off
figures equal those of `runs/2026-12-22-5db08e3-lanes` on every seed, from
the same netlist.

| Figure | Before | Release |
|---|---|---|
| Line coverage | 96.9% at fb5abb1 (3,249 of 3,353) | 97.1% (3,357 of 3,456) |
| Protocol models inside `make full` | not run there since the canonical form; 188.7 s beside twelve busy loops | 51.0 s for the pipeline model, run before the other checks |
| CI on a clean clone | 6 min 29 s at 9644eff | 6 min 12 s at e9a19c9, 23 of 23, tb-top 42 of 42 |

## Not run or not checked

- The clean-clone CI at e9a19c9 ran separately from `make full`, with an
  empty HOME, after it.
- The five scenarios that the netlist wrapper cannot drive, and the
  full-length runs on the netlist.
- The release has one edge-brightness set. The second set, on main after
  this commit, is not part of it.
