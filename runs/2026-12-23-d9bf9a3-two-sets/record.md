# Rate runs with the second edge-brightness set, 2026-12-22 and 23

`tb/top/run.py --mode fast` on the fast-mode simulator of `make tb-top-full`
built from the RTL of d9bf9a3, in the main working tree, one scenario or
four side by side, while other runs shared the machine. This is not a
release run: release 2.0 needs one `make full` from a fresh clone.

## Results

Every die was exact against the model in every pixel and control bit, with
342 words in every row, and no die raised DENSE.

| Run | Tree | Dies | Figures | Wall |
|---|---|---|---|---|
| `density_limit_two_sets` | working tree before f23b87a, which commits the scenario unchanged | 2 | combs of group 0 and group 1 alternating, two sets on, 0.394 to 0.399 byte per window pixel in every band and lane, 2,048 rows: 471.1 Mpixel/s per die, 468.2 over the second half, 450.8 from header to header | 10.8 min |
| `density_limit` | ef1a2f8 | 2 | 471.1 Mpixel/s, 468.2 over the second half, 450.8 from header to header | 10.2 min |
| `lane_order_limit` | ef1a2f8 | 2 | 433.1 Mpixel/s, 431.1 over the second half, 411.1 from header to header, 74,273 idle words a die | 11.0 min |
| `lane_order` | ef1a2f8 | 2 | zone by zone 471.6 Mpixel/s, round order 471.3 | 9.7 min |
| `comb_rail` | ef1a2f8 | 1 | 471.1 Mpixel/s, 468.1 over the second half | 3.5 min |

The four one-set runs give the figures of the release 1.1 run
(`runs/2026-12-22-e9a19c9-release`) to the digits shown, so the second set
costs no render clock at the density limit. The two-set stripe renders at
the same rate as the one-set stripe of the same density: the group and the
set change no stage's clock count, only which table a pixel reads.

```
density_limit_two_sets PASS die0_mpixel_s=471.148 die0_tail_mpixel_s=468.168
  die1_mpixel_s=471.145 die1_swath_mpixel_s=450.807 die1_tail_mpixel_s=468.169
```

## Whole slot with two sets, dies so far

`whole_slot_two_sets`: stripe A, `comb_limit_two_sets_2048` stretched to
2,048 × 40,056 (0.394 to 0.399 byte per window pixel in every band and lane,
group-0 and group-1 combs, two sets on), downloaded into slot 0 in 277.0 ms
at 123.3 MB/s, then rendered while stripe B, the same stripe, downloaded
into slot 1 at the full line rate. `scenario.check` on a copy of the run's
folder, taken while B's download went on:

| Die | Result | Rate | Second half |
|---|---|---|---|
| A, die 0, B downloading over the whole die | exact | 468.3 Mpixel/s | 468.2 |
| A, die 1, B's download ending | exact | 468.3 Mpixel/s, 467.3 from header to header | 468.2 |

B's download ended with OK, and the read after A's die 1 gave DL_BUSY 0,
DL_ABORTS 0, RX_FCS_ERRORS 0 and DENSE 0. Over A's die 0 (marks 2 to 3,
175.2 ms) the SDRAM model counted 191.0 MB/s read and 123.5 MB/s written,
59.0% of DQ edges busy, and over die 1 (marks 3 to 4, 175.5 ms) 191.1 MB/s
read and 71.3 MB/s written, 49.2% busy, the figures of the one-set
`whole_slot_limit`. B's die had not arrived.

## Not run or not finished

- `whole_slot_two_sets`, the two-set whole slot under a whole-slot
  download, started at 9044e72 and takes about four hours. It had not
  finished when this record was written. The scenario checker, run on a copy
  of its folder (section above), judged the dies that had arrived.
- `concurrent_download`, `whole_slot_limit`, `oversize_real` and
  `lvds_width_bit` were not run on the two-set RTL.
- `comb_limit_two_sets_2048` has Manhattan combs only, so these runs set no
  edge-group bit. The edge groups are exercised by the `two_sets` scenario
  of `make tb-top` and the unit testbenches.
