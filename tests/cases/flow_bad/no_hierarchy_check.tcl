# Bad flow script for scripts/check_pins.py --selftest: a module missing from the file list would not stop synthesis
# expect: without hierarchy -check
read_slang -f rtl/files.f --top fh_top
hierarchy -top fh_top
synth_ecp5 -nowidelut -top fh_top -json build/synth/fh_top.json
