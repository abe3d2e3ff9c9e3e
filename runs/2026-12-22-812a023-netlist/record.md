# Netlist smoke run 2026-12-22 at 812a023

`make netlist-smoke NETLIST_JOBS=6` in the working tree of main at 812a023,
whose RTL is that of 4740323: the slot manager's frame decision and the
dispatcher's length check registered ahead, and mac_rx's ring RAM with its
output register. The synthesized netlist `build/flow/renderer_top.json` has
the SHA-256 fb19c8670f5dbcb2abdaab7852cba9afa55e23bc19f7e999a07bb6bd7e940cd1.
It ran beside one full-length simulation and a sign-off run.

## Why

The block RAM model of the netlist harness refused the ring's output
register, so at 8c49cfc the smoke run stopped at time 0. With one model,
`tb/prims/DP16KD.v`, for the RTL and the netlist, this run shows that the
31 scenarios that the netlist wrapper can drive still pass on the new netlist.

## Results

| Run | Scenarios | Result | Wall |
|---|---|---|---|
| `make netlist-smoke` | all 31 | 31 passed, 0 failed | 22 min with synthesis of the netlist and the simulator build |

Every exact die matched the model in every pixel and control bit. The first
words left 5.16 to 6.08 pixel clocks after ceil(16N/15), as at 5cfc651.

```
PASS reduced_rate
PASS swath
31 passed, 0 failed
```

## Not run

The five scenarios that the wrapper cannot drive (doc/verification.rst), and
the full-length runs on the netlist.
