# Whole-slot stripe under a whole-slot download, 2026-12-21 at a7dcec0

`tb/top/full/whole_slot_concurrent.scn` alone, with
`tb/top/run.py --mode fast --jobs 1 --wall-limit 16200` on the fast-mode
simulator of `make tb-top-full`, built from the working tree of a7dcec0,
whose RTL and testbench are those of fb5abb1. The scenario file is the one
that ran. It ran beside the netlist smoke runs and one place and route.

## Why

The release run covered a whole-slot stripe rendered alone and 2,048-row
dies over a whole-slot download, and listed a whole-slot stripe over another
whole-slot download as not run. Here stripe A, comb_limit_2048 stretched to
39,062 rows (80 Mpixel, 0.398 byte per pixel in the worst band and lane,
0.319 over the stripe), downloads into slot 0 and renders twice while stripe
B, the same stripe, downloads into slot 1 at the link's full line rate from
A's first sync. B is not rendered, because `whole_slot` renders the same
stripe after the same download.

## Results

Pass, in 3 h 55 min of wall time for 553.3 ms of simulated time.

| Die | Overlap with B's download | Rate | Second half of the rows | Header to header |
|---|---|---|---|---|
| A, die 0 | whole die | 468.3 Mpixel/s | 468.2 | |
| A, die 1 | first 39 ms | 468.3 Mpixel/s | 468.2 | 467.3 |

Both dies were exact against the model in every pixel and control bit, with
342 words in every row and no DENSE. B's download ran from A's first sync at
211.2 ms to its last frame at 421.6 ms. The scenario's closing reads gave
DL_BUSY 0, DL_ABORTS 0, RX_FCS_ERRORS 0, DENSE 0 and FAULT 0. The first words
left 4.29 to 4.55 pixel clocks after ceil(16N/15) in fast mode, inside 4 to 5.

```
PASS whole_slot_concurrent
1 passed, 0 failed
```

## SDRAM traffic

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| A's download alone (marks 1 to 2) | 210.8 ms | 0.4 MB/s | 123.3 MB/s | 23.2% |
| A's die 0 with B downloading (marks 2 to 3) | 170.9 ms | 149.0 MB/s | 123.5 MB/s | 51.1% |
| A's die 1, B's download ending (marks 3 to 4) | 171.2 ms | 149.0 MB/s | 28.5 MB/s | 33.3% |

Die 0 took 170.9 ms with the download against 171.3 ms for the same die
rendered alone (`whole_slot`, runs/2026-12-21-fb5abb1-release), so the
download cost the die no time. The reads stay at 149 MB/s, below the
specification's 210 MB/s read budget, because the stripe averages 0.319 byte
per pixel.

## Not run

- B's die, which `whole_slot` and `concurrent_download` cover.
- A stripe at 0.4 byte per pixel in every band and lane over a whole slot.
- The run in bit mode, and on the netlist.
