# Full-length rate runs 2026-12-21 at cb43b21

Four scenarios of `tb/top/full`, each run alone with
`tb/top/run.py --mode fast --jobs 1 --wall-limit 28800` on the fast-mode
simulator of `make tb-top-full`, built from the working tree of commit cb43b21
(RTL of da4b9ba, testbench with the SDRAM traffic counts and the `dies` and
`mark` statements). `lane_order_limit.scn` was added at 7ec6e65 unchanged from
the file that ran. The four ran side by side, each on one core, beside
place-and-route jobs.

## Why

The rate runs at 3010431 rendered 2,048 rows with nothing else using the
SDRAM. These runs render a whole 80 Mpixel slot, and render die after die
while a whole slot downloads into the other slot at the link's full rate.

## Results

| Run | Stripe | Dies | Figures | Wall | Result |
|---|---|---|---|---|---|
| `whole_slot` | comb_limit_2048, 2,048 × 39,062 (80.0 Mpixel), 0.398 byte per pixel in the worst band and lane, 0.319 over the stripe, 17,107 frames | 2 | both exact; 468.3 Mpixel/s per die, 468.2 over the second half of the rows, 467.3 from header to header; no DENSE | 2 h 30 min | pass |
| `concurrent_download` | A: comb_limit_2048 at 2,048 rows in slot 0. B: the whole-slot stripe above, into slot 1 | 25 of A, then 1 of B | all 26 exact; A 471.1 Mpixel/s per die, 468.2 over the second half, 451.8 from header to header, on every die; B 468.3 per die; no DENSE, DL_BUSY 0, DL_ABORTS 0, FCS errors 0 | 1 h 57 min | pass |
| `lane_order` | lane_order_2048 at 2,048 rows, zone by zone (0.235 byte per pixel), and the same in round order | 1 + 1 | both exact; zone by zone 471.6 Mpixel/s, round order 471.3; DENSE 0 | 9 min | pass |
| `lane_order_limit` | comb_limit_2048 at 2,048 rows, zone by zone | 2 | both exact; 471.3 Mpixel/s per die, 468.2 over the second half; DENSE 0 | 9 min | pass |

B's download took 210.4 ms, from A's first sync (12.38 ms) to B's OK status
(222.77 ms). The 25 dies of A ran from 12.4 to 244.5 ms, so the whole
download overlapped rendering. B's first die followed the swath switch at
244.5 ms.

## SDRAM traffic

Counted by the SDRAM model between the scenario's marks: data words on DQ
at 4 bytes each, and edges with a word on DQ over all edges.

| Window | Length | Read | Write | DQ busy |
|---|---|---|---|---|
| `concurrent_download`, A's 25 dies with B downloading (marks 1 to 2) | 231.8 ms | 150.5 MB/s | 112.1 MB/s | 49.2% |
| `concurrent_download`, B's download alone (12.38 to 222.77 ms, from the counts) | 210.4 ms | | 123.5 MB/s | |
| `whole_slot`, download (marks 1 to 2) | 210.4 ms | 0.0 | 123.5 MB/s | 23.2% |
| `whole_slot`, die 0 (marks 2 to 3) | 171.3 ms | 149.2 MB/s | 0.0 | 28.0% |
| `concurrent_download`, B's die (marks 2 to 3) | 171.2 ms | 148.9 MB/s | 0.0 | 27.9% |

The specification's budget is 210 MB/s of reads and 121.3 MB/s of downloads,
331.3 MB/s against 373.3 MB/s at 70% efficiency (Renderer specification,
"SDRAM budget"). The download wrote 123.5 MB/s on DQ, 2% over the payload
rate, because a write burst is padded to whole 8-word bursts with DQM. The
reads are 150 MB/s and not 187 MB/s, because this stripe carries
0.398 byte per pixel only in its worst band and lane and 0.319 over the
stripe. Together they used 49.2% of the DQ edges.

## Stalls

No die of either run was slowed by the SDRAM. Every die leaves at the lanes'
own rate, 600 × 256/328 = 468.3 Mpixel/s over the second half of its rows,
with the download on or off. The idle words of a die (11,787 to 11,892 at
2,048 rows, 306,668 at 39,062 rows) are the LVDS link's excess over the lanes:
342 words of 12.5 ns take 4.275 µs against 4.373 µs a row, 7.9 idle words a
row. The die rate above 468.3 in the 2,048-row dies comes from the lane FIFOs
filling during the countdown.

## Not covered

- A stripe at 0.4 byte per pixel in every band and lane, which would read
  187 MB/s, was not run; the budget's read figure is therefore not reached.
- A whole-slot A rendered while a whole-slot B downloads was split in two, as
  above: the whole-slot die of A rendered alone, and 2,048-row dies of A over
  B's whole download.
- The runs used the RTL of da4b9ba. `concurrent_download` ran again at
  commit 087169e, whose RTL has the registered blur and profile multipliers,
  the mac_rx fetch stage, the slot_manager entry register and render enable,
  and passed with the same figures to the last digit shown above (all 26 dies
  exact, 471.1 and 468.3 Mpixel/s, 150.5 MB/s read and 112.1 MB/s written
  over the overlap, DL_BUSY 0, no DENSE) in 2 h 33 min. `whole_slot` was not
  rerun, and neither run has the flush registers of e9c9cf0 or the mac_rx
  enables of 96e4a80. A release run repeats both on its own commit.
