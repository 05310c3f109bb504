#!/usr/bin/env bash
# Out-of-context place and route of one unit on several seeds
#
# The clock cannot be given in an LPF here: nextpnr then wants a site for every port of
# the unit, and only --lpf-allow-unconstrained would lift that. A pre-pack Python script
# calling ctx.addClock(net, MHz) works with --out-of-context, so we write one. Without it
# nextpnr checks every clock against its 12 MHz default.
set -euo pipefail

unit=${1:?usage: ooc_run.sh UNIT FREQ_MHZ}
freq=${2:?usage: ooc_run.sh UNIT FREQ_MHZ}
build=${BUILD:-build}
read -r -a seeds <<< "${OOC_SEEDS:-1 2 3}"
dir=$build/ooc/$unit
mkdir -p "$dir"

# Synthesis of the unit alone
# A unit whose I/O cells nextpnr cannot pack without pads has fabric stand-ins in
# scripts/ooc_io_<unit>.sv, read ahead of the RTL. slang is told to let them replace
# the library cells of the same name.
file_list=rtl/files.f
slang_options=
stubs=scripts/ooc_io_$unit.sv
if [[ -f $stubs ]]; then
    file_list=$dir/files.f
    slang_options=-Wno-duplicate-definition
    { echo "$stubs"; cat rtl/files.f; } > "$file_list"
fi
python3 scripts/stage.py run --name "ooc-synth-$unit" --stamp "$dir/synth.stamp" --in-list rtl/files.f \
    $( [[ -f $stubs ]] && echo "--in $stubs" ) --in scripts/synth.tcl --in sim/ecp5/DP16KD.sv \
    --tool yosys --out "$dir/$unit.json" -- \
    "TOP=$unit OUT=$dir FILE_LIST=$file_list SLANG_OPTIONS=$slang_options yosys -q -l $dir/yosys.log -c scripts/synth.tcl \
     || { grep -iE 'error' $dir/yosys.log | head -20; exit 1; }"

# Clock constraints
# CLOCKS may list "port=MHz" pairs. Without it every one-bit input whose name ends in
# clk or clock gets FREQ.
python3 - "$dir/$unit.json" "$unit" "$freq" "${CLOCKS:-}" > "$dir/clocks.py" <<'PYTHON'
import json, re, sys
netlist, unit, freq, given = sys.argv[1:5]
ports = json.load(open(netlist))["modules"][unit]["ports"]
if given.strip():
    clocks = dict(pair.split("=") for pair in given.split())
else:
    clocks = {name: freq for name, port in ports.items()
              if port["direction"] == "input" and len(port["bits"]) == 1
              and re.search(r"(^|_)(clk|clock)$", name)}
missing = [name for name in clocks if name not in ports]
if not clocks or missing:
    sys.exit(f"ooc: no clock port found in {unit}" if not clocks else f"ooc: {unit} has no port {missing}")
for name, mhz in sorted(clocks.items()):
    print(f'ctx.addClock("{name}", {float(mhz)})')
PYTHON
echo "ooc: clocks of $unit: $(grep -o '"[^"]*", [0-9.]*' "$dir/clocks.py" | tr '\n' ' ')"

# Place and route
# The heap placer is the default here because the static placer did not converge on
# some units placed alone (the queue manager, for one). A seed is stopped after
# OOC_TIMEOUT seconds.
placer=${OOC_PLACER:-heap}
limit=${OOC_TIMEOUT:-3600}
for seed in "${seeds[@]}"; do
    mkdir -p "$dir/seed$seed"
    timeout "$limit" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$dir/$unit.json" --out-of-context \
        --pre-pack "$dir/clocks.py" --placer "$placer" --seed "$seed" -q \
        --log "$dir/seed$seed/nextpnr.log" --report "$dir/seed$seed/report.json" \
        > "$dir/seed$seed/stdout.txt" 2>&1 &
done
wait || true

mkdir -p runs/ooc
python3 scripts/report_util.py ooc --dir "$dir" --unit "$unit" --stat "$dir/stat.json" \
    --out "runs/ooc/$unit.txt" \
    "${seeds[@]}"
