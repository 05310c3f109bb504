# Bad flow script for scripts/check_pins.py --selftest: the card placed and routed on the 45k device
# expect: without --85k
nextpnr-ecp5 --45k --package CABGA381 --speed 8 --json build/synth/fh_top.json --lpf constraints/fh_shaper.lpf -q
