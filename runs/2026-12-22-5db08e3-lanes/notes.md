# Notes on the sign-off run at 5db08e3

`make synth pnr` at 5db08e3 and `make signoff` at 6fe9997 (the same RTL; the
merge brings documents and run records only), in a separate working tree
with its own build folder. The record beside this file is the one that
`flow/signoff_record.py` wrote.

## What changed against 4740323

mac_rx's header parser takes its decisions from flags registered a clock
ahead (word slots, message type, band limits and shape, `remaining_zero`).
`make formal-mac-rx` proves the unit cycle equivalent to its version at
2f962a1, with the ring RAM as a black box whose pins are compared. At
4740323 the parser set the RXC clock on every seed, 6 or 7 LUT4 levels in
the whole-design netlist.

## Before and after

| Clock (MHz) | target | 4740323 seeds 1 to 4 | 5db08e3 seeds 1 to 4 |
|---|---|---|---|
| render | 75.00 | 96.00, 99.24, 98.54, 100.25 | 98.01, 91.56, 99.46, 102.53 |
| pixel | 80.01 | 102.21, 103.67, 101.92, 100.14 | 101.79, 100.99, 99.56, 101.33 |
| sdram | 133.33 | 150.22, 155.69, 154.20, 161.21 | 147.54, 140.13, 157.88, 145.52 |
| RXC | 125.00 | 136.82, 140.98, 152.49, 141.44 | 152.14, 158.13, 152.23, 153.87 |
| tx | 125.00 | 141.12, 144.86, 146.39, 154.30 | 148.21, 155.57, 159.13, 150.53 |
| ctrl | 50.00 | 111.48, 101.66, 109.03, 111.27 | 113.93, 109.87, 115.69, 117.26 |
| seeds meeting every clock and hold | | 1, 2, 3, 4 | 1, 2, 3, 4 |

RXC rose to at least 152.1 MHz (21.7%) on every seed. The committed seed 3
keeps at least 18.4% on every clock: sdram 157.88 MHz, RXC 152.23 (21.8%),
pixel 99.56 (24.4%), tx 159.13 (27.3%), render 99.46 (32.6%), ctrl 115.69.
The other seeds keep less on sdram: 10.7% on seed 1, 5.1% on seed 2 and 9.1%
on seed 4. Utilization is 57,849 TRELLIS_COMB and 50,629 flip-flops against
57,903 and 50,614, with the same 126 DP16KD and 88 MULT18X18D.

## Worst paths

| Clock | Seeds 1 to 4 |
|---|---|
| RXC | 1, 3 and 4: the parser's `at_count` loop, 6.5 to 6.6 ns; 2: the request FIFO's pointer synchronizer into its compare. |
| sdram | 1: the stripe reader's `in_flight` into `room_chunk`; 2 and 4: the controller's `setup_valid` into itself or the reader; 3: the SDRAM port's data into a reset synchronizer. None is in the slot manager. |
| render | 1, 2 and 4: lane 3's scan converter, from the dispatcher's lane bus or the input FIFO into the decoder (9.0 ns of routing on seed 2); 3: the dispatcher's band marker check into the gate RAM write enable. |

The sdram spread over seeds widened from 150.2 to 161.2 MHz to 140.1 to
157.9 MHz although no sdram logic changed, and the worst sdram paths lie in
the stripe reader and the controller, which were not changed.
