# Release 1.0 run 2026-12-21 at fb5abb1

`make full` in a fresh clone of commit fb5abb1 with an empty build folder
and an empty HOME, run once. It ran every full-size run side by side through
`scripts/run_checks.py` and ended with `full: 7 passed, 2 failed` after
3 h 28 min. Place and route failed on the committed seed of that commit, so
sign-off did not run. Every other run passed.

fb5abb1 differs from the last sign-off run, af76bf2, by the MDC divider in
`rtl/mac/mdio_master.sv` (22 in place of 20, so that MDC stays above the
400 ns minimum of clause 22 at +100 ppm) and by documents and records.

## Results

| Run | Wall | Result | Figures |
|---|---|---|---|
| `pnr` | 21 min | FAILED | seeds 2, 3 and 4 meet every clock; seed 1, committed at fb5abb1, misses sdram at 130.53 MHz |
| `signoff` | | not run | needs `pnr`; made afterwards, see below |
| `tb-top-full` | 3 h 28 min | pass | 8 of 8 runs, table below |
| `coverage` | 9.6 min | pass | 96.9% of lines (3,249 of 3,353), 36 scenarios and the lane testbenches pass under coverage |
| `netlist-smoke` | 27 min | pass | 10 scenarios exact on the synthesized netlist |
| `fourstate` | 2.5 min | pass | every output pin and 1,473 internal control signals, no X or Z after the resets |
| `distance-check` | 1.0 min | pass | D² equal to brute force on 4,566,064 pixels; worst error 0.687 pixel, 0.293 on 45-degree edges |
| `cases-full` | 1.4 min | pass | three full-length stripes, no format error, lane masks equal the whole-row reference |
| `model` | 7.0 min | pass | message 759,304 states, pipeline 3,479,206 states; seven counterexamples replayed twice on one thread with identical traces |

## Rate runs

`make tb-top-full`, fast mode for the seven runs of `tb/top/full` and bit
mode for `lvds_width_bit`. Every die was exact against the model.

| Run | Dies | Figures | Wall |
|---|---|---|---|
| `whole_slot` | 2 | 468.3 Mpixel/s per die, 468.2 over the second half of the rows, 467.3 from header to header | 3 h 05 min |
| `concurrent_download` | 25 of A, 1 of B | A 471.1 Mpixel/s per die, 468.2 over the second half, 451.8 from header to header, on every die; B 468.3; DL_BUSY 0, DENSE 0, no FCS error | 2 h 30 min |
| `density_limit` | 2 | 471.1 Mpixel/s, 468.2 over the second half, 451.8 from header to header | 9.7 min |
| `lane_order` | 2 | zone by zone 471.6 Mpixel/s, round order 471.3 | 9.5 min |
| `lane_order_limit` | 2 | 471.3 Mpixel/s, 468.2 over the second half | 9.1 min |
| `comb_rail` | 1 | 471.1 Mpixel/s, 468.1 over the second half | 3.7 min |
| `oversize_real` | 1 | a 33,555,080-byte download into slot 0 ends with SIZE, DL_ABORTS 1, and the die of slot 1 is exact at 479.8 Mpixel/s | 1 h 36 min |
| `lvds_width_bit` | 1 | 342 words a row, 478.9 Mpixel/s through the serializer model | 17 s |

SDRAM traffic between the scenarios' marks, counted by the SDRAM model:

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| `concurrent_download`, A's 25 dies with B downloading | 231.8 ms | 150.5 MB/s | 112.1 MB/s | 49.2% |
| `concurrent_download`, B's die | 171.2 ms | 148.9 MB/s | 0.0 | 27.9% |
| `whole_slot`, download | 210.4 ms | 0.0 | 123.5 MB/s | 23.2% |
| `whole_slot`, die 0 | 171.3 ms | 149.2 MB/s | 0.0 | 28.0% |

The rate figures and the traffic equal those of the runs at cb43b21 and
087169e to the digits shown (`runs/2026-12-21-cb43b21-full-length`). These
are the first full-length runs with the flush registers of e9c9cf0 and the
mac_rx enables of 96e4a80.

## Cause and fix

Seed 1 reached 130.53 MHz on sdram, against 154.6 MHz at af76bf2. Its worst
path is the slot manager's frame decision, eight LUT4 levels inside one sdram
clock:

```
Info: Critical path report for clock '$glbnet$sdram_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source slots.hold_close_next_LUT4_A_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  1.01  6.38 Net slots.newload_now_LUT4_D_Z[3] (104,45) -> (103,47)
Info:    routing  0.75  7.33 Net slots.abort_now (103,47) -> (104,47)
Info:      setup  0.00  7.66 Source slots.due_slot_TRELLIS_FF_Q.DI
Info: 2.12 ns logic, 5.54 ns routing
```

The MDC divider touches no sdram logic, but the whole netlist was mapped
again (doc/floorplan.rst, "Render clock spread"). The three other seeds met
every clock, the worst of them at 140.0 MHz on sdram.

The committed seed moved to seed 2 at 4764170, which had the widest smallest
margin of the three (16.8% on sdram). `make pnr signoff` then ran from a
fresh clone of 4764170 (`runs/2026-12-21-4764170-lanes`, its record written
again at 4ef34d8 to list seed 1's miss). Its synthesized netlist has the same
SHA-256 as that of the release run, and the routed configuration of every
seed is identical to the release run's, so the sign-off stands for the
release routing. Sign-off passes on every seed for crossings, interface
budgets, PLLs and the placement picture.

| Clock (MHz) | target | af76bf2, seeds 1 / 2 / 3 / 4 | fb5abb1, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| render | 75 | 93.8 / 93.1 / 86.0 / 95.4 | 99.8 / 96.6 / 98.1 / 94.6 |
| pixel | 80.01 | 107.0 / 99.2 / 105.0 / 105.6 | 101.4 / 102.5 / 102.7 / 108.4 |
| sdram | 133.33 | 154.6 / 154.6 / 148.3 / 141.4 | 130.5 / 155.7 / 140.0 / 147.1 |
| RXC | 125 | 144.9 / 150.6 / 136.2 / 158.4 | 146.2 / 151.4 / 153.5 / 154.1 |
| tx | 125 | 159.3 / 154.9 / 138.4 / 145.4 | 150.5 / 147.0 / 140.8 / 155.6 |
| ctrl | 50 | 109.0 / 108.3 / 105.9 / 109.5 | 112.2 / 110.8 / 99.0 / 110.9 |
| seeds meeting every clock | | 1, 2, 3, 4 | 2, 3, 4 |

The placement picture is that of seed 2, the same in both runs.

## Against the README before the release

Every figure that `make full` repeats came out as the README gave it, except
these:

| Figure | Before | Release |
|---|---|---|
| Seeds meeting every clock | all four at af76bf2 | seeds 2, 3 and 4 |
| Committed seed | seed 1 | seed 2 |
| TRELLIS_COMB | 57,824 | 58,091 |
| Unit path slack, worst seed | 8.30 ns dispatcher to lane, 8.81 ns lane to packer | 8.89 ns and 8.75 ns |
| Line coverage | 96.9%, 3,231 of 3,335 lines at 4f62ff9 | 96.9%, 3,249 of 3,353 |
| Internal signals of the four-state run | 1,472 | 1,473 |
| Stripe-sync path margin, committed seed | 5.942 ns | 5.602 ns |

The other interface margins, the PLL table, the crossing verdicts, the rate
runs, the traffic, the netlist smoke test, the distance check and the
protocol models are unchanged.

## Not run or not checked

- Seed 1 has no bitstream. nextpnr writes its outputs and then exits with an
  error when a clock fails, so `flow/pnr.sh` stops before `ecppack`.
- The slot manager's frame decision was not shortened. It stays in the known
  issues with seed 1's figure.
- The full-length runs were not run on the netlist, and the whole-slot
  stripe was not rendered over another whole-slot download (README known
  issues).
- nextpnr does not time the 280 MHz edge clock.
