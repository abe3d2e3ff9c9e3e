# Release 2.0 run 2026-12-23 at 7831063

`make full` in a fresh clone of commit 7831063 with an empty build folder,
run once. It ran every full-size run side by side through
`scripts/run_checks.py` and ended with `full: 14 passed, 0 failed` after
4 h 24 min. Other work shared the machine for its first hour.

7831063 is the first commit with the second edge-brightness set and every
two-set test and full-length run in place. Its synthesized netlist has the
SHA-256 9fa1e6cd23722686c4e770648372d85507076d4069160486d3921d4297a7d5a9,
the netlist of `runs/2026-12-22-3c366e6-netlist` and of the place and route
at 6068ad1.

## Results

| Run | Wall | Result | Figures |
|---|---|---|---|
| `pnr` | 27 min | pass | all four seeds meet every clock with no hold violation; committed seed 2 at least 12.7% above every clock |
| `signoff` | 2 min | pass | crossings, interface budgets, PLLs, multiplier registers and the picture pass on every seed (`runs/2026-12-23-7831063-lanes`) |
| `tb-top-full` | 4 h 24 min | pass | 10 of 10 runs, table below |
| `coverage` | 12.5 min | pass | 97.3% of lines (3,383 of 3,478); 47 scenarios and the four lane testbenches pass under coverage |
| `netlist-smoke` | 29 min | pass | 40 scenarios exact on the synthesized netlist, nine with two sets, first word 5.16 to 6.13 pixel clocks after ceil(16N/15) |
| `fourstate` | 2.2 min | pass | every output pin and 1,467 internal control signals, no X or Z after the resets |
| `distance-check` | 51 s | pass | D², e, s, b and g equal to brute force on 4,665,904 pixels (878,884 with g = 1); worst error 0.687 pixel, 0.523 within 31 pixels, 0.293 on 45-degree edges |
| `release1-check` | 13 s | pass | 31 one-set cases equal the model of e9a19c9; `zone_edges_576` differs, as expected and listed |
| `cases-full` | 98 s | pass | three full-length stripes with no format error, lane masks equal to the whole-row reference |
| `model` | 2.2 min | pass | message 759,304 states in 18.2 s, pipeline 781,551 states in 49.5 s; seven counterexamples replayed twice on one thread with identical traces |
| `formal-slot-manager` | 2.6 min | pass | slot_manager of e9a19c9 cycle equivalent to 36c77ca by k-induction, planted copy fails |
| `formal-dispatcher` | 17 s | pass | dispatcher of e9a19c9 equivalent to 36c77ca, flag proofs, three planted copies fail |
| `formal-mac-rx` | 5 s | pass | mac_rx of e9a19c9 equivalent to 2f962a1, planted band limit fails |
| `unit-cells` | 3.7 min | pass | each lane 19 DP16KD, 11 MULT18X18D, 6,232 to 6,578 TRELLIS_COMB, 5,501 to 5,639 FF |

## Rate runs

`make tb-top-full`, fast mode for the nine runs of `tb/top/full` and bit
mode for `lvds_width_bit`. Every die was exact against the model in every
pixel and control bit, with 342 words in every row.

| Run | Dies | Figures | Wall |
|---|---|---|---|
| `whole_slot_two_sets` | 2 of A, 1 of B | every die 468.3 Mpixel/s, 468.2 over the second half, 467.3 from header to header; DL_BUSY 0, DENSE 0 | 4 h 19 min |
| `whole_slot_limit` | 2 of A, 1 of B | the same figures | 4 h 17 min |
| `concurrent_download` | 32 of A, 1 of B | A 471.1 Mpixel/s per die, 468.2 over the second half, 450.8 from header to header on every die; B 468.3; no BUSY, no DENSE | 2 h 34 min |
| `density_limit_two_sets` | 2 | 471.1 Mpixel/s, 468.2 over the second half, 450.8 from header to header | 10.5 min |
| `density_limit` | 2 | the same figures | 10.5 min |
| `lane_order_limit` | 2 | 433.1 Mpixel/s, 431.1 over the second half, 411.1 from header to header, 74,273 idle words a die, DENSE 0 | 10.3 min |
| `lane_order` | 2 | zone by zone 471.6 Mpixel/s, round order 471.3 | 10.5 min |
| `comb_rail` | 1 | 471.1 Mpixel/s, 468.1 over the second half | 3.3 min |
| `oversize_real` | 1 | a 32 MB download into slot 0 ends with SIZE, and the die of slot 1 is exact at 479.8 Mpixel/s | 1 h 21 min |
| `lvds_width_bit` | 1 | 342 words a row, 478.9 Mpixel/s through the serializer model | 16 s |

The first words left 4.01 to 5.00 pixel clocks after ceil(16N/15) in fast
mode and 5.66 in bit mode.

SDRAM traffic between the scenarios' marks, counted by the SDRAM model. The
two whole-slot runs move the same bytes, because the two-set stripe differs
from the one-set stripe in its descriptor flags, layer map and tags only.

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| `whole_slot_two_sets`, A's download alone | 277.0 ms | 0.4 MB/s | 123.3 MB/s | 23.2% |
| `whole_slot_two_sets`, A's die 0 with B downloading | 175.2 ms | 191.0 MB/s | 123.5 MB/s | 59.0% |
| `whole_slot_two_sets`, A's die 1, B's download ending | 175.5 ms | 191.1 MB/s | 71.3 MB/s | 49.2% |
| `whole_slot_two_sets`, B's die alone | 175.5 ms | 190.8 MB/s | 0 | 35.8% |
| `whole_slot_limit`, each window | | the same figures | | |
| `concurrent_download`, A's dies with B downloading | 297.4 ms | 192.5 MB/s | 114.9 MB/s | 57.6% |
| `concurrent_download`, B's die | 175.6 ms | 190.9 MB/s | 0 | 35.8% |

```
whole_slot_two_sets PASS die0_mpixel_s=468.320 die0_tail_mpixel_s=468.168
  die1_mpixel_s=468.320 die1_swath_mpixel_s=467.328 die2_mpixel_s=468.320
  mark2_3_read_mb_s=191.018 mark2_3_write_mb_s=123.534 mark2_3_dq_busy=0.590
  time_ns=804200600.000 wall_s=15515.900
```

## Against the README before the release

Every figure that `make full` repeats came out as the README gave it, to
the digits shown. The sign-off figures equal those of
`runs/2026-12-22-6068ad1-lanes` on every seed, from the same netlist, and
the one-set rate runs equal those of release 1.1.

| Figure | Before | Release |
|---|---|---|
| Two-set whole slot under a whole-slot download | A's two dies exact at 468.3 Mpixel/s, B's die not yet arrived, from a run started at 9044e72 and judged on a copy of its folder | all three dies exact at 468.3 Mpixel/s, 467.3 from header to header, inside `make full` |
| `density_limit_two_sets` | 471.1, 468.2 and 450.8 in the working tree of d9bf9a3 | the same, inside `make full` |
| Line coverage | 97.3% (3,383 of 3,478) at 9044e72 | the same |
| Netlist smoke test | 40 of 40 at 3c366e6 | the same, first word 5.16 to 6.13 |
| Four-state run | 1,467 signals at 9044e72 | the same |
| Protocol models | 19.1 and 51.1 s at 9044e72 | 18.2 and 49.5 s |
| `make full` | 13 runs, 3 h 58 min (release 1.1) | 14 runs with `release1-check`, 4 h 24 min |

## Not run or not checked

- CI on a clean clone ran separately from `make full`, at later commits
  that change tests and documents only.
- The five scenarios that the netlist wrapper cannot drive and their two-set
  copies, and the full-length runs on the netlist.
- The lane was not re-timed out of context in this run. Its figures come
  from `flow/ooc.sh` at d9bf9a3, whose lane RTL 7831063 keeps.
