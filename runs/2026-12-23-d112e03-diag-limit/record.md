# Density limit with 45-degree edges of both groups, 2026-12-23

`tb/top/run.py --mode fast` on `tb/top/full/diag_limit_two_sets.scn` alone,
in the working tree of 4e15fbb, whose scenario file d112e03 then committed
unchanged. The fast-mode simulator of `make tb-top-full` was built from the
RTL of 7831063, while other runs shared the machine. This is not a release
run.

## Why

The density-limit stripes with two sets had Manhattan combs only, so no
rate run set an edge-group bit. `diag_limit_two_sets_2048` holds 0.397 to
0.399 byte of band format per window pixel in every band and lane with
45-degree bars of both groups leaning both ways, group-0 and group-1
triangles on one diagonal and crossed bars of the two groups overlapping in
region 2, two sets on. The scenario stretches it to 2,048 rows.

## Results

Pass, in 10 min 13 s of wall time for 34.4 ms of simulated time. Both dies
were exact against the model in every pixel and control bit, with 342 words
in every row, and no word carried DENSE.

| Die | Rate | Second half | Header to header | Idle words |
|---|---|---|---|---|
| 0 | 471.1 Mpixel/s | 468.2 | | 11,886 |
| 1 | 471.1 Mpixel/s | 468.2 | 451.2 | 11,888 |

```
diag_limit_two_sets PASS die0_mpixel_s=471.079 die0_tail_mpixel_s=468.168
  die1_mpixel_s=471.078 die1_swath_mpixel_s=451.248 die1_tail_mpixel_s=468.169
  latency_offset_min=4.258 latency_offset_max=4.864 time_ns=34405500.000
```

The comb stripes of the same density gave 471.1, 468.2 and 450.8
(`runs/2026-12-23-d9bf9a3-two-sets`), so the 45-degree shapes and the second
set cost no render clock at the limit. The SDRAM, PHY and LVDS models
reported no error.

A copy of the scenario with one die and entry 0 of E_1 in bank 0 written
as 0x10 after the table load failed on the first row word of its die, in
7 min 15 s.

## Not run

The stripe was not run over a whole slot, under a concurrent download or
zone by zone, and not in bit mode.
