# Netlist smoke test and its two planted faults

The three runs were made on commit 2372826 (the netlist smoke branch with main at
fb261f4 merged into it; its tree is that of a91192d without the specification
change of 5220b59), each from an empty build folder, on a machine shared with the
four full-size seeds of the release run:

    make netlist-smoke
    make netlist-smoke NETLIST_FAULT=lut
    make netlist-smoke NETLIST_FAULT=output

| Netlist | Verdict | Run stage |
|---|---|---|
| as synthesized | `TEST smoke PASS`, every output pin change matched the RTL | 323 s |
| NETLIST_FAULT=lut | `FAIL netlist: output pins differ from the RTL's 397864 times, first at 47944001 ps: rgmii_txd[3] netlist 1 RTL 0` | 337 s |
| NETLIST_FAULT=output | `FAIL netlist: output pins differ from the RTL's 2119 times, first at 606412001 ps: rgmii_txd[0] netlist 0 RTL 1` | about 330 s |

The plain run's model summary:

```
MODEL SUMMARY: 31 counters checked, 1 not predicted, 10 frames, 10 grants, 10 decisions, 61 boundaries, 0 latencies, 0 errors, 1 ambiguous
[1038661333] netlist: every output pin change matched the RTL
TEST smoke PASS
- Verilator: $finish at 1ms; walltime 323.019 s; speed 3.216 us/s
```

The lut fault inverted `g_port[0].u_tx.u_mac.word_last_LUT4_B_Z_LUT4_D` (INIT
16'b1111111110101000 to 16'b0000000001010111), the same LUT as in the
verification document, and the output fault tied rgmii_txd[0] low. The model also
reports every frame of the output fault wrong (`port 0 frame differs: byte 2 is
4e, model 5e`).

Stage times of the plain run: synthesis with the testbench's PPS period 1,413 s,
netlist writing 6 s, Verilator and g++ build 612 s, run 323 s. The fault runs
shared its synthesis and took 587 s to build each.

## The card's netlist

The block RAM model now declares every parameter of DP16KD, and synthesis reads it
as a black box, so the synthesized card carries the defaults of the parameters
that the RTL leaves unset on its 26 instantiated blocks (CLKAMUX CLKA, CLKBMUX CLKB,
INIT_DATA STATIC and INITVAL zero), which are the device's own defaults. Compared
with the netlist of the release run at fb261f4 (JSON without source attributes),
every cell, net and connection is the same, and those parameters on those 26
cells are the only difference.

## Not run

The netlist smoke test did not run in the release at fb261f4, which predates it.
The lint, primitive (Verilator and Icarus) and unit testbench stages passed on
2372826 before these runs.
