# Bad flow script for scripts/check_pins.py --selftest: the card placed and routed for speed grade 6
# expect: without --speed 8
nextpnr-ecp5 --85k --package CABGA381 --speed 6 --json build/synth/fh_top.json --lpf constraints/fh_shaper.lpf \
    --report build/full/report.json -q
