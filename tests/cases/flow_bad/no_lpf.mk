# Bad flow script for scripts/check_pins.py --selftest: the card packed without its pin plan
# expect: without --lpf
pack:
	"mkdir -p build/pack && nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	     --json build/synth/fh_top.json --pack-only -q --report build/pack/report.json"
