# Synthesis for the ECP5, run as: TOP=fh_top OUT=build/synth yosys -c scripts/synth.tcl
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set file_list [expr {[info exists ::env(FILE_LIST)] ? $::env(FILE_LIST) : "rtl/files.f"}]
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

# Read and elaborate
# The vendor cell library is read as a library file so that slang sees the
# primitive parameters, and read_slang flattens the design while elaborating.
# SLANG_OPTIONS is set by out-of-context runs whose file list puts fabric stand-ins
# for I/O cells ahead of the library.
set slang_options [expr {[info exists ::env(SLANG_OPTIONS)] ? $::env(SLANG_OPTIONS) : ""}]

# The cell library has no DP16KD, so slang takes its ports and parameters from the
# simulation model and keeps every instance as a black box. The model's body is
# never elaborated, and synth_ecp5 puts yosys's own DP16KD cell in its place.
set ram_model sim/ecp5/DP16KD.sv
read_slang {*}$slang_options -v $cells -v $ram_model --blackboxed-module DP16KD -f $file_list --top $top
hierarchy -check -top $top

# Kept replicas
# A keep attribute on a signal only protects the wire, and opt_merge would still
# fold identical flops into one. Marking the flops that drive kept signals stops
# that, so the replicated registers of the distribution tree survive.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$dffe,\$adff,\$adffe,\$sdff,\$sdffe,\$sdffce,\$aldff,\$aldffe,\$dffsr,\$dffsre\[Q\] c:* %i
tee -q -o $out/kept_flops.txt select -count c:* a:keep %i

# Map
synth_ecp5 -nowidelut -top $top -json $out/$top.json

# Reports
tee -q -o $out/stat.json stat -json
tee -q -o $out/stat.txt stat
tee -q -o $out/kept_after.txt select -count c:* a:keep %i
