# Notes on the sign-off run at 4740323

`make pnr` at 4740323 and `make signoff` at bc870c4 (the same RTL; the
commits between change the committed seed and documents only), both in the
working tree of main with a build folder that held the synthesis of 4764170.
Synthesis ran again because the RTL changed. The record beside this file is
the one that `flow/signoff_record.py` wrote.

## What changed against 4764170

- `slot_manager`: the status slot is chosen one clock after the outcome from
  registered copies, and the frame decision reads a frame class and entry
  kinds registered a clock ahead. `make formal-slot-manager` proves the unit
  cycle equivalent to its version at 36c77ca (the same as at 4764170).
- `dispatcher`: the record length check is registered a clock ahead
  (`band_empty`, `record_past`). `make formal-dispatcher` proves the unit
  cycle equivalent to its version at 36c77ca from any state with matching
  flags.
- `mac_rx`: the ring RAM is a DP16KD with its output register (REGMODE
  OUTREG) driving the request entry.

## Before and after

| Clock (MHz) | target | 4764170 seeds 1 to 4 | 4740323 seeds 1 to 4 |
|---|---|---|---|
| render | 75.00 | 99.75, 96.56, 98.09, 94.58 | 96.00, 99.24, 98.54, 100.25 |
| pixel | 80.01 | 101.39, 102.48, 102.69, 108.39 | 102.21, 103.67, 101.92, 100.14 |
| sdram | 133.33 | 130.53 FAIL, 155.71, 139.98, 147.12 | 150.22, 155.69, 154.20, 161.21 |
| RXC | 125.00 | 146.18, 151.40, 153.49, 154.13 | 136.82, 140.98, 152.49, 141.44 |
| tx | 125.00 | 150.47, 146.95, 140.83, 155.55 | 141.12, 144.86, 146.39, 154.30 |
| ctrl | 50.00 | 112.18, 110.82, 99.03, 110.89 | 111.48, 101.66, 109.03, 111.27 |
| seeds meeting every clock and hold | | 2, 3, 4 | 1, 2, 3, 4 |

Seed 3 is committed. It is the one seed of 4740323 with at least 15% above
every clock: sdram 154.20 MHz (15.7%), tx 146.39 (17.1%), RXC 152.49
(22.0%), pixel 101.92 (27.4%), render 98.54 (31.4%), ctrl 109.03. Seed 2, the
seed committed before, keeps 16.8% on sdram but only 12.8% on RXC. Utilization
is 57,903 TRELLIS_COMB against 58,091 and 50,614 flip-flops against 50,618,
with the same 126 DP16KD and 88 MULT18X18D.

## Worst paths

| Clock | Seeds 1 to 4 |
|---|---|
| sdram | 1: the controller's `setup_valid` loop (4 LUT4); 2: an sdram reset synchronizer into the LSR of a sync synchronizer; 3 and 4: the SDRAM port's data into a reset synchronizer clock enable. None is in the slot manager's frame decision, which set seed 1 at 130.53 MHz before. |
| render | 1 and 4: lane 3, `dist_valid` through `pixel_bank` to an edge table enable, 8.6 and 8.2 ns of routing across the die; 2 and 3: the dispatcher's band marker check into the gate RAM write enable. No path holds the record length check. |
| RXC | every seed: mac_rx's header parser (`count_ok` and the enables behind it), 6 or 7 LUT4 levels, 6.6 to 7.3 ns, 4.6 to 5.4 ns of it routing. The ring RAM read, the worst RXC path before, no longer appears. |
| tx | the MAC transmitter's byte register into the reply FIFO read enables, 5 to 7 LUT4 levels. |

The RXC clock fell on three seeds because the ring read left the worst paths
and the header parser, about 0.5 ns shorter out of context, now sets the
clock; it sits at 6 to 7 levels in the whole-design netlist against 4 to 5
in the unit's own synthesis. Seed 1 keeps 9.5% on RXC. Cutting the header
parser's levels was not tried at this commit; 5db08e3 did it.
