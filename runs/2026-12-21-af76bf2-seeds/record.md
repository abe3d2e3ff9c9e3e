# Extra seeds 2026-12-21 on the netlists of af76bf2 and e88e441

Command `flow/pnr.sh NETLIST OUT SEED lanes` from a checkout of fb5abb1, on
the `make synth` netlist of af76bf2 for seeds 5, 6, 7 and 8 and on that of
e88e441 for seeds 5 and 6. The flow files (`flow/pnr.sh`, `flow/floorplan.py`,
`flow/renderer.lpf`) are the same at all three commits. Figures from
`flow/timing_summary.py` on each group of seeds.
Tools: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Yosys 0.69+post (git sha1 v0.69, Release).

## Cause and fix

`make pnr signoff` put the render clock at 96.5 to 101.6 MHz at e88e441 and
at 86.0 to 95.4 MHz at af76bf2, and only `mac_rx` changed between the two
(`runs/2026-12-21-e88e441-lanes`, `runs/2026-12-21-af76bf2-lanes`). These
runs place each netlist on more seeds, to tell the seed from the netlist.

The two netlists stay apart on every seed. Over eight seeds af76bf2 reaches
86.0 to 95.4 MHz and e88e441 over six seeds 95.9 to 101.6 MHz. The head
register enables of the dispatcher arrive at 10.3 to 11.6 ns on every seed of
af76bf2 and at 8.6 to 9.6 ns on every seed of e88e441, and the worst path of
af76bf2 ends in a dispatcher register enable on seven of its eight seeds. The
cause is the mapping of the dispatcher's consume decision (Floorplan, section
Render clock spread). Nothing was changed.

| Clock (MHz) | af76bf2, seeds 5 / 6 / 7 / 8 | e88e441, seeds 5 / 6 |
|---|---|---|
| render, 75 | 94.42 / 94.44 / 88.23 / 95.32 | 100.75 / 95.94 |
| pixel, 80.01 | 105.54 / 105.55 / 108.81 / 101.96 | 112.91 / 107.04 |
| sdram, 133.33 | 156.03 / 154.04 / 152.88 / 148.28 | 155.96 / 144.80 |
| RXC, 125 | 144.03 / 146.76 / 138.97 / 160.54 | 151.19 / 132.42 |
| tx, 125 | 146.76 / 151.61 / 142.69 / 154.66 | 158.50 / 146.11 |
| ctrl, 50 | 112.56 / 106.77 / 104.44 / 123.38 | 110.25 / 108.65 |
| hold violations | 0 / 0 / 0 / 0 | 0 / 0 |

| Render, all seeds | MHz | head register enables (ns) | worst path ends in |
|---|---|---|---|
| e88e441, seeds 1 to 6 | 97.87 / 96.54 / 98.62 / 101.57 / 100.75 / 95.94 | 8.66 / 8.58 / 9.09 / 9.61 / 9.30 / 8.60 | gate RAM on every seed |
| af76bf2, seeds 1 to 8 | 93.82 / 93.09 / 85.96 / 95.40 / 94.42 / 94.44 / 88.23 / 95.32 | 10.66 / 10.74 / 11.63 / 10.34 / 10.59 / 10.38 / 11.33 / 10.49 | register enables on seeds 1 to 3 and 5 to 8, gate RAM on 4 |

Seeds 1 to 4 are those of the two sign-off runs. The enable times are the
latest arrival at the enable of a `head_*` register, from the
`--detailed-timing-report` section of `report.json`.

From the report of af76bf2 seed 7, the worst of the new seeds:

```
Info: Max frequency for clock                '$glbnet$render_clk': 88.23 MHz (PASS at 75.00 MHz)
Info:   clk-to-q  0.46  0.46 Source dispatch.head_edges_TRELLIS_FF_Q.Q
Info:    routing  1.39  7.29 Net dispatch.gate_room_LUT4_C_Z_PFUMX_ALUT_Z[4] (75,39) -> (80,43)
Info:    routing  1.05  11.33 Net dispatch.tail_valid_TRELLIS_FF_Q_DI_LUT4_D_Z (72,42) -> (70,39)
Info:      setup  0.00  11.33 Source dispatch.head_edges_TRELLIS_FF_Q_6.CE
Info: 3.83 ns logic, 7.50 ns routing
```

`placement.png` is the placement of af76bf2 seed 7, drawn by
`flow/placement_png.py`.

Not checked:

- `make signoff` was not run on these seeds, so crossings, interface budgets
  and PLL settings were not checked on them. They are not release candidates.
- Only two extra seeds of e88e441 were run, to keep the runs to two rounds of
  three.
