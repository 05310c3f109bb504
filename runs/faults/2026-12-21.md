# Planted faults, first run

The table was drawn once and committed (85c97c0) before any fault was run:

    python3 scripts/plant_faults.py draw --seed 20261221 --rtl 6 --flow 3

The draw gives these rows again only with scripts/plant_faults.py as of that
commit, since later fixes to the operators change which lines qualify. It skipped
two lines whose fault did not elaborate (a case label and a
statement after an if, where the comparison operator was the assignment) and added
nine rows, six in the RTL and three in the LPF. It drew nothing from
scripts/synth.tcl or scripts/full_run.sh, which have three candidate lines against
260 in the LPF.

The first run was `make faults FAULT_JOBS=3` at d0812b5, with each check also run
on the design without faults. The machine was shared, at a load of 20 to 50 on 15
cores, and the run took 32 minutes 41 seconds.

## Result

| Row | File | Fault | Check | First run | After the fixes |
|---|---|---|---|---|---|
| F001 | rtl/queue/queue_manager.sv | `if (buffer_write)` inverted | unit:queue_manager | not judged, bench build time-out | caught, frame 4 word 0 on tx is 0 |
| F002 | rtl/host/host_spi.sv | `cfg_read <= 1'b1` of a read tied to `'0` | unit:host_spi | caught, burst word 2 reads 00000000 | |
| F003 | rtl/host/host_spi.sv | `{31'd0, phy_control}` becomes `31'd1` | unit:host_spi | caught, PHY_CONTROL reads 3, expected 1 | |
| F004 | rtl/queue/queue_manager.sv | `if (start_now)` inverted | unit:queue_manager | not judged, bench build time-out | caught, bench time-out at cycle 5,000,000 |
| F005 | rtl/shaper/port_shaper.sv | `{6'b0, other_length}` of the debit becomes `6'b1` | sim:smoke | missed, smoke passed | caught by sim:credit_debit, port 3 sent 2 frames, expected 8 |
| F006 | rtl/common/async_fifo.sv | `if (write_enable)` of the memory write inverted | unit:async_fifo | caught, 15,868 errors | |
| F007 | constraints/fh_shaper.lpf | lvds_out_data[0] IO_TYPE LVDS becomes LVCMOS25 | pins | caught by the rules iostd and table | |
| F008 | constraints/fh_shaper.lpf | rgmii_txd[14] moves from C15 to B17, both in bank 1 | pins | caught by the rule table only | |
| F009 | constraints/fh_shaper.lpf | lvds_out_data[1] moves from E20 to G18, both in bank 2 | pins | caught by the rules complement, lvds_out and table | |

F008 moves an RGMII data pin to a free ball of its own bank, so only the
comparison with the frozen pin tables of the pin and bank plan sees it. The rules
that failed on the LPF rows were found by running scripts/check_pins.py on each
mutated LPF.

The reference runs of pins, unit:async_fifo, unit:host_spi and sim:smoke passed.
The reference run of unit:queue_manager hit the same build time-out.

## Queue manager bench time-out

run_unit_tests.py stops a bench build after 600 s. On the loaded machine three
queue manager builds ran at once and each took longer, so F001, F004 and their
reference were reported as `build time-out` and the run failed. The fault runner
now gives a bench build 2,400 s (e73ddcc), and the rerun of the three took 520 to
940 s each and judged both faults caught. The bench list's own limit of 600 s for
the unit stage is unchanged.

## F005, a hole in the checks

The fault adds 2,048 to every debit of a port's credit, so after a grant the
flow's credit is floored at zero unless it held more than 2,112 bytes. The smoke
test sends one 64-byte frame a symbol with a refill of 1,000 bytes, so every frame
still finds enough credit and the test passed. The fault is not equivalent: a
flow whose burst limit allows several frames in one window sends only one. None of
r2_long_frames, r9_fragments and r11_buffer_full, run on the mutant built with
--keep, failed either (r11_buffer_full sends no frame at all).

The new top-level test credit_debit is written from the specification (The
shaper, Credit and burst limit). Port 3 flow 0 gets a burst limit of 1,000 bytes
and a refill of 100 a symbol at numerology 3, and eight 64-byte frames for one
window. All eight must leave, in order, with no late drop, and CREDIT_NOW must read
488 plus whole refills of 100, at most 1,000. On the mutant only two frames left.
The row's check became sim:credit_debit, with the reason in its note. The row's
line and fault are unchanged.

## The stage failing

The stage was seen to fail on a scratch copy of the table with two rows added: a
fault known to be equivalent on this design, `hierarchy -check` losing its
`-check` in scripts/synth.tcl (every module is present, so the netlist does not
change), left active with the check pins, and an RTL row whose line does not exist.

    make faults FAULT_TABLE=<scratch table> FAULT_OPTIONS="--no-reference --only F010 --only F008"
    CAUGHT F008 constraints/fh_shaper.lpf moved_pin by pins (1 s) line 176, exit 1
    MISSED F010 scripts/synth.tcl dropped_option by pins (1 s) line 13, exit 0
    faults: 1 of 2 active faults caught, 0 equivalent, 1 missed or not judged
    make: *** [Makefile:118: faults] Error 1

    python3 scripts/plant_faults.py --table <scratch table> run --no-reference --only F011 ...
    ERROR F011 rtl/common/async_fifo.sv inverted_condition by unit:async_fifo (1 s) F011: anchor not
    found in rtl/common/async_fifo.sv: 'if (write_enable) memory[write_address] <= wr_data;' in module
    async_fifo. If the line was renamed, moved or rewritten, the row must follow it.

Both exited with status 1 (make with 2). The scratch table was not committed.

## In make test

`make test BUILD=<build> JOBS=4 SIM_BUILD_JOBS=4` at ff7f1fb ran the table as
the stage faults, two rows at a time and without reference runs. All nine rows
were caught, and the stage passed after 2,411 s on the same loaded machine:

| Row | Check | Seconds | Failure of the check |
|---|---|---|---|
| F001 | unit:queue_manager | 1,518 | frame 4 word 0 on tx is 0000000000000000 |
| F002 | unit:host_spi | 145 | burst word 2 (1000) reads 00000000 |
| F003 | unit:host_spi | 122 | PHY_CONTROL (0008) reads 00000003, expected 00000001 |
| F004 | unit:queue_manager | 748 | bench time-out at cycle 5,000,000 |
| F005 | sim:credit_debit | 1,579 | port 3 sent 2 frames, expected 8 |
| F006 | unit:async_fifo | 36 | word 0000000000 read, expected 0000000001 |
| F007 | pins | 0 | exit 1 |
| F008 | pins | 0 | exit 1 |
| F009 | pins | 0 | exit 1 |

## Not run or not checked

- No fault was drawn in scripts/synth.tcl or scripts/full_run.sh. The pin check's
  flow rule covers their device, LPF, allow and -nowidelut options, and its bad
  cases show that, but no planted row has exercised it yet.
- The first run's result of F001 and F004 comes from the rerun, not from one run
  of the whole table.
- `hierarchy -check` is not checked by anything, because on a design whose
  modules are all present it changes nothing.
