# Bad flow script for scripts/check_pins.py --selftest: the card placed and routed in the 256-ball package
# expect: without --package CABGA381
nextpnr-ecp5 --85k --package CABGA256 --speed 8 --json build/synth/fh_top.json --lpf constraints/fh_shaper.lpf -q
