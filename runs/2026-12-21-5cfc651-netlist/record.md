# Netlist smoke run 2026-12-21 at 5cfc651

`make netlist-smoke` on the flow's synthesis of the RTL of fb5abb1, which
commit 5cfc651 leaves unchanged along with `flow/synth.sh`, `tb/netlist`,
`tb/top` and `tb/prims`. The synthesized netlist `build/flow/renderer_top.json`
has the SHA-256 a8b9935cbb779f391c07239ae8dcaff20dbe2767ddbb97cc4c1799d0f67f61d3.

## Why

The smoke set ran ten of the 36 short scenarios on the netlist, and the
release run at fb5abb1 listed the others as not run for run time. With the
simulator built once, eight scenarios at a time take under ten minutes, so
the target now runs every short scenario that the netlist wrapper can drive.

## Results

| Run | Scenarios | Result | Wall |
|---|---|---|---|
| the 21 not run before, eight at a time | `band_end_lost_data` … `sync_before_priming` | 21 passed, 0 failed | 6.5 min after a 24 min simulator build and 6 min of synthesis |
| `make netlist-smoke` at 5cfc651, all 31 | the 21 and the ten of the earlier set | 31 passed, 0 failed | 9 min 31 s |

Every exact die matched the model in every pixel and control bit. The first
words left 5.16 to 6.08 pixel clocks after ceil(16N/15), inside the window of
the RTL runs. The per-scenario figures are in doc/verification.rst, section
Netlist smoke.

```
PASS last_pass_fault
PASS swath
31 passed, 0 failed
```

## Seen to fail

The first try listed 22 scenarios and included `entry_catch_up`. The target
refused it before building anything, as it must for a scenario that resets
one domain alone:

```
tb/top/scenarios/entry_catch_up.scn:11:reset sdram 5
netlist-smoke: the netlist cannot reset these domains alone
```

`entry_catch_up` was then added to the scenarios that the netlist cannot
run, beside `reset_render`, `reset_tx`, `served_sync_across_flush` and
`oversize`.

## Not run

- The five scenarios above, for the reasons in doc/verification.rst.
- The full-size runs of `make tb-top-full`, because fast mode needs the
  packer word, which the netlist has no tap for.
