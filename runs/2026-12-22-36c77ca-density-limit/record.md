# Runs at the density limit, 2026-12-22 at 36c77ca

Four full-length scenarios of `tb/top/full/` as committed at 36c77ca, each
with `tb/top/run.py --mode fast` in the working tree of main, on the
fast-mode simulator of `make tb-top-full` built from the RTL of fb5abb1,
which 36c77ca leaves unchanged. `whole_slot_limit` ran alone from 15:48 and
the others beside it, two at a time, while place and route, synthesis and
unit timing ran on the same machine.

## Why

The rate guarantee holds for 0.4 byte of band format per pixel, which the
specification measures over each lane window, 32 × (W + 72) pixels. The
model divided by the 32 × W output pixels instead, so the comb that it
chose for "0.398 byte per pixel" had 0.311 byte per window pixel, and every
density-limit run before 36c77ca ran at about 78% of the limit. The
whole-slot stripe of those runs read 149 MB/s, and the specification's read
budget at the limit had never been reached. From 36c77ca the model measures
per window pixel and reports the thinnest band and lane beside the worst.
The new comb has 0.394 to 0.399 byte per window pixel in every band and
every lane window of the stripe.

## Results

`whole_slot_limit`: pass, in 3 h 53 min of wall time for 803.8 ms of
simulated time. Stripe A, 2,048 × 40,056 at 0.394 to 0.399 byte per window
pixel in every band and lane window, fills 33,536,976 of the slot's
33,554,432 bytes in 22,485 frames. It downloads into slot 0 and renders
twice while stripe B, the same stripe, downloads into slot 1 from A's first
sync (277.5 to 554.0 ms), then B's first die renders.

| Die | Overlap with B's download | Rate | Second half of the rows | Header to header |
|---|---|---|---|---|
| A, die 0 | whole die | 468.3 Mpixel/s | 468.2 | |
| A, die 1 | first 101 ms of 175.2 | 468.3 Mpixel/s | 468.2 | 467.3 |
| B, die 0 | none | 468.3 Mpixel/s | 468.2 | 467.3 from A's die 1 |

Every die was exact against the model in every pixel and control bit, with
342 words in every row and no DENSE. The closing reads gave DL_BUSY 0,
DL_ABORTS 0, RX_FCS_ERRORS 0, DENSE 0 and FAULT 0. The first words left 4.25
to 4.45 pixel clocks after ceil(16N/15) in fast mode, inside 4 to 5.

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| A's download alone (marks 1 to 2) | 277.0 ms | 0.4 MB/s | 123.3 MB/s | 23.2% |
| A's die 0 with B downloading (marks 2 to 3) | 175.2 ms | 191.0 MB/s | 123.5 MB/s | 59.0% |
| A's die 1, B's download ending (marks 3 to 4) | 175.5 ms | 191.1 MB/s | 71.3 MB/s | 49.2% |
| B's die alone (marks 4 to 5) | 175.5 ms | 190.8 MB/s | 0 | 35.8% |

Against the specification's budget of about 210 MB/s of reads and 117 MB/s
of downloads against 372 MB/s at 70% efficiency, die 0 carried 314.5 MB/s in
all with 59.0% of the DQ edges busy, and took the same 175.2 ms as B's die
with no download beside it, so the download cost the die no pixel clock.

```
PASS whole_slot_limit
1 passed, 0 failed
```


| Run | Stripe | Result | Wall |
|---|---|---|---|
| `density_limit` | 2,048 × 2,048 | two dies exact at 471.1 Mpixel/s, 468.2 over the second half, 450.8 from header to header, 11,787 idle words, no DENSE | 9 min 47 s |
| `lane_order_limit` | the same, zone by zone | two dies exact at 433.1 Mpixel/s, 431.1 over the second half, 411.1 from header to header, 74,273 idle words, DENSE 0 | 10 min 18 s |
| `concurrent_download` | A 2,048 × 2,048 with 32 dies, B 2,048 × 40,056 | every die of A exact at 471.1 Mpixel/s, 468.2 over the second half, 450.8 from header to header, while B downloads; B's first die exact at 468.3 | 2 h 26 min |

SDRAM traffic of `concurrent_download`:

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| A's dies over B's download (marks 1 to 2) | 297.4 ms | 192.5 MB/s | 114.9 MB/s | 57.6% |
| B's first die alone (marks 2 to 3) | 175.6 ms | 190.9 MB/s | 0 | 35.8% |

The first words left 4.01 to 5.00 pixel clocks after ceil(16N/15) in fast
mode, inside 4 to 5.

## Reads against the budget

The requirements give about 210 MB/s of reads at the density limit. The
slot also holds the 36 columns beyond each stripe edge, so a stripe of window
density d reads d × (S + 72)/S per output pixel, 0.3965 × 2,120/2,048 ×
468.3 = 192 MB/s at the lanes' own rate. The runs read 190.9 to 192.5 MB/s,
9% under 210 MB/s, which is inside a tenth, so the specification keeps the
requirements' figure and now states the measured one beside it.

## Not run

- The four runs on the RTL of 4740323. Its slot manager and dispatcher are
  proven cycle equivalent to those of 36c77ca, and mac_rx keeps its port
  timing, but these runs were not repeated on it.
- The runs in bit mode and on the netlist.
- A stripe denser than the limit over a whole slot, which would show DENSE.
