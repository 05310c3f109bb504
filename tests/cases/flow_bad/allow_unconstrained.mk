# Bad flow script for scripts/check_pins.py --selftest: ports without a LOCATE would be placed anywhere
# expect: with --lpf-allow-unconstrained
pack:
	mkdir -p build/pack && nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --json build/synth/fh_top.json --lpf constraints/fh_shaper.lpf --lpf-allow-unconstrained --pack-only -q
