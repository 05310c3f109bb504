# Bad flow script for scripts/check_pins.py --selftest: nextpnr-ecp5 is only named as a stage's tool, never run
# expect: no nextpnr-ecp5 call
python3 scripts/stage.py run --name pack --tool nextpnr-ecp5 --out build/pack/report.json -- "true"
