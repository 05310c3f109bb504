# Planted faults in the flow scripts

The first draw took its three flow rows from the LPF, which holds nearly every
candidate line. scripts/plant_faults.py draw now takes `--flow-from FILE` to aim
flow rows at one file, and two rows were added, one per flow script:

    python3 scripts/plant_faults.py draw --seed 20261222 --flow 1 --flow-from scripts/synth.tcl
    python3 scripts/plant_faults.py draw --seed 20261222 --flow 1 --flow-from scripts/full_run.sh

| Row | File | Fault | Check |
|---|---|---|---|
| F010 | scripts/synth.tcl | `-check` dropped from `hierarchy -check -top $top` | pins |
| F011 | scripts/full_run.sh | nextpnr's `--85k` becomes `--45k` | pins |

Reading F010 before any run showed a hole: the pin check's flow rule asked only
for `-nowidelut` on synth_ecp5, so nothing in CI would have failed without
`hierarchy -check`, and a module missing from the file list would then leave an
empty black box in the netlist. The flow rule of scripts/check_pins.py now also
requires a `hierarchy -check` ahead of every synth_ecp5 call, with the bad case
tests/cases/flow_bad/no_hierarchy_check.tcl, which its self-test sees fail.
The rows and the rule were committed together, after this run:

    python3 scripts/plant_faults.py run --only F010 --only F011

```
CAUGHT F011 scripts/full_run.sh changed_device by pins (1 s) line 35, exit 1
CAUGHT F010 scripts/synth.tcl dropped_option by pins (1 s) line 21, exit 1
PASS reference pins (0 s) exit 0
faults: 2 of 2 active faults caught, 0 equivalent, 0 missed or not judged
```

The other nine rows were not run again here; they run in every make test.
