# Bad flow script for scripts/check_pins.py --selftest: a timing failure would not stop the run
# expect: with --timing-allow-fail
timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/fh_top.json \
    --lpf constraints/fh_shaper.lpf --timing-allow-fail -q; code=$?
