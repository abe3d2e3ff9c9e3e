# Notes on the sign-off run at 6068ad1

`make pnr` at 6068ad1 and `make signoff` at 4eaa8d8 (a four-state scenario
change only), in the main working tree. The record beside this file is the
one that `flow/signoff_record.py` wrote. This is the first place and route of
the second edge-brightness set. The RTL of d9bf9a3 differs from 6068ad1 only
in simulation checks (`ifndef SYNTHESIS`) and a parameter that only they use.

## What changed against e9a19c9

- Each lane holds E_0 and E_1, stores the edge group in a fourth band buffer
  bit, carries the bit b of each candidate through both passes of the
  distance unit and forms g after the tree.
- Block RAM rises from 13 to 19 a lane: band buffer planes 4 to 8, distance
  window 4 to 5, edge tables 1 to 2. The device takes 174 of 208 DP16KD.
- `flow/floorplan.py` (b421ce9) lets a lane's block RAMs take the band's
  second block RAM row, filled from the column's right end, once the first
  row's share of 13 is full. The region check passed with 19 of 26 sites a
  lane and 16 of 57 for the lane FIFOs of the output region.
- The descriptor, slot manager, dispatcher (eight pass words) and register
  bridge carry the layer map and two-set bit.

## Before and after

| Clock (MHz) | target | e9a19c9 seeds 1 to 4 | 6068ad1 seeds 1 to 4 |
|---|---|---|---|
| render | 75.00 | 98.01, 91.56, 99.46, 102.53 | 97.99, 100.64, 99.24, 96.21 |
| pixel | 80.01 | 101.79, 100.99, 99.56, 101.33 | 94.62, 105.32, 101.63, 95.26 |
| sdram | 133.33 | 147.54, 140.13, 157.88, 145.52 | 155.47, 155.38, 139.24, 148.96 |
| RXC | 125.00 | 152.14, 158.13, 152.23, 153.87 | 138.54, 159.08, 146.43, 162.21 |
| tx | 125.00 | 148.21, 155.57, 159.13, 150.53 | 134.43, 140.92, 144.84, 143.58 |
| ctrl | 50.00 | 113.93, 109.87, 115.69, 117.26 | 117.22, 124.88, 121.40, 123.56 |
| seeds meeting every clock and hold | | 1, 2, 3, 4 | 1, 2, 3, 4 |

| Resource, seed 3 | e9a19c9 | 6068ad1 |
|---|---|---|
| TRELLIS_COMB | 57,849 | 61,763 |
| TRELLIS_FF | 50,629 | 53,276 |
| DP16KD | 126 | 174 |
| MULT18X18D | 88 | 88 |

Every seed meets every clock with no hold violation, and every sign-off check
passes on every seed. The committed seed 3 keeps 4.4% on sdram (139.24 MHz)
and at least 15.9% on every other clock. Seed 2 has the widest margins, at
least 12.7% on every clock (tx 140.92 MHz), and the sdram clock there reaches
155.38. The render clock spread narrowed from 91.6 to 102.5 MHz at e9a19c9 to
96.2 to 100.6, and the pixel clock widened from 99.6 to 101.8 to 94.6 to 105.3.

## Worst paths

| Clock | Seeds 1 to 4 |
|---|---|
| render | 1 and 3: lane 7's scan input FIFO into the decoder's pass number enable, 10.1 to 10.2 ns, the pass word count that now runs to eight; 2: lane 0's bus valid into the input FIFO's almost-full flag; 4: the dispatcher's gate RAM output register |
| pixel | 1 and 3: the pixel flush copy through the packer's word select, 9.8 to 10.6 ns; 2 and 4: the render enable synchronizer into the word select and a lane FIFO read enable |
| sdram | 1 and 4: the stripe reader's `active` enable; 2: the download FIFO's RAM output; 3: the download FIFO's fetch chain into its RAM clock enable, 7.18 ns with 5.18 ns of routing |
| RXC | 1 and 4: the download FIFO's pointer synchronizer into mac_rx's accepted count; 2 and 3: the parser's `at_count` loop |
| tx | the reply FIFO's read enable into its pointer and data registers, 6.9 to 7.4 ns |

None of these paths lies in the two-set logic except the pass word count. The
sdram and pixel paths are in units that the change did not touch, and their
spread comes from placement around 48 more block RAMs.

## Not run here

The netlist smoke, four-state and coverage runs on this netlist, and the
full-length runs with two sets, are not part of this record.
