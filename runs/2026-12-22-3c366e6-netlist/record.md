# Netlist smoke run 2026-12-22 at 3c366e6

`make netlist-smoke` through `scripts/run_checks.py` in the main working
tree at 3c366e6, whose RTL is that of d9bf9a3, with the second
edge-brightness set. The synthesized netlist `build/flow/renderer_top.json`
has the SHA-256 9fa1e6cd23722686c4e770648372d85507076d4069160486d3921d4297a7d5a9.
The netlist of 6068ad1, which `runs/2026-12-22-6068ad1-lanes` placed and
routed, was synthesized again from a clean export and compared with it by a
script, not committed: every one of the 100,824 cells of `renderer_top` has
the same type, parameters, connections and attributes but `src`, because
d9bf9a3 changed simulation checks and no logic. The run shared the machine with two
full-length simulations.

## Results

| Run | Scenarios | Result | Wall |
|---|---|---|---|
| `make netlist-smoke` | all 40 that the wrapper can drive, nine of them with two sets | 40 passed, 0 failed | 27 min with synthesis, the netlist shell and the simulator build |

Every exact die matched the model in every pixel and control bit. The first
words left 5.16 to 6.13 pixel clocks after ceil(16N/15).

```
PASS two_sets
40 passed, 0 failed
```

The first try at 1994d15 failed before the build, because the scenarios
`reset_render_two_sets` and `reset_tx_two_sets` reset a domain alone,
which the wrapper refuses. 3c366e6 leaves them out, as their one-set
scenarios are.

## Not run

The seven scenarios that the wrapper cannot drive (doc/verification.rst), and
the full-length runs on the netlist.
