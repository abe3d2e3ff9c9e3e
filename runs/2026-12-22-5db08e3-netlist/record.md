# Netlist smoke run 2026-12-22 at 5db08e3

`make netlist-smoke NETLIST_JOBS=6` in a separate working tree at 6fe9997,
whose RTL is that of 5db08e3 (mac_rx's header parser registered ahead), with
its own build folder. The synthesized netlist `build/flow/renderer_top.json`
has the SHA-256 b7ca74cd8f7638dccd62709ada5e980ecf4d9442d127fcfa14883d279a17033d,
the netlist that `runs/2026-12-22-5db08e3-lanes` placed and routed. It ran
beside the sign-off run of that commit.

## Results

| Run | Scenarios | Result | Wall |
|---|---|---|---|
| `make netlist-smoke` | all 31 that the wrapper can drive | 31 passed, 0 failed | 19 min with the netlist shell and simulator build |

Every exact die matched the model in every pixel and control bit. The first
words left 5.16 to 6.08 pixel clocks after ceil(16N/15), as on the netlists
of 4740323 and fb5abb1.

```
PASS swath
31 passed, 0 failed
```

## Not run

The five scenarios that the wrapper cannot drive (doc/verification.rst), and
the full-length runs on the netlist.
