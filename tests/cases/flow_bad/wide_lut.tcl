# Bad flow script for scripts/check_pins.py --selftest: synthesis with wide-LUT muxes
# expect: without -nowidelut
synth_ecp5 -top fh_top -json build/synth/fh_top.json
