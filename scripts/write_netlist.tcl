# Simulation netlist of the synthesized card, run as:
#   IN=build/netlist/fh_top.json OUT=build/netlist/fh_top_netlist.v yosys -c scripts/write_netlist.tcl
yosys -import

read_json $::env(IN)

# Planted fault
# FAULT=lut inverts the truth table of one LUT that feeds the line byte register of
# port 0's transmit MAC. FAULT=output ties TXD bit 0 of port 0 low. Either must make
# the netlist smoke test fail.
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault eq "lut"} {
    set list_file $::env(OUT).victims
    select -write $list_file w:g_port?0?.u_tx.u_mac.line_byte %ci1:+TRELLIS_FF\[Q\] t:TRELLIS_FF %i \
        %ci1:+TRELLIS_FF\[DI\] %ci1:+LUT4\[Z\] t:LUT4 %i
    set handle [open $list_file]
    set victims [lsort [split [string trim [read $handle]] "\n"]]
    close $handle
    if {[llength $victims] == 0 || [lindex $victims 0] eq ""} { error "no LUT feeds the line byte register" }

    # Select patterns are globs, so the brackets of the name are matched as any character.
    set victim [string map {"\[" "?" "\]" "?"} [lindex [split [lindex $victims 0] "/"] 1]]
    tee -q -o $::env(OUT).victim dump c:$victim
    set handle [open $::env(OUT).victim]
    set text [read $handle]
    close $handle
    if {![regexp {parameter \\INIT 16'([01]{16})} $text -> init]} { error "no INIT found on $victim" }
    set inverted [string map {0 1 1 0} $init]
    setparam -set INIT "16'b$inverted" c:$victim
    puts "planted fault: [lindex $victims 0] INIT 16'b$init inverted to 16'b$inverted"
} elseif {$fault eq "output"} {
    connect -set rgmii_txd\[0\] 1'b0
    puts "planted fault: rgmii_txd\[0\] tied low"
} elseif {$fault ne ""} {
    error "unknown FAULT $fault, expected lut or output"
}

# The testbench holds the RTL's fh_top beside the netlist, so the netlist's top
# gets a name of its own. Tcl has a rename of its own too, so the command is
# called through yosys.
yosys rename fh_top fh_top_netlist
write_verilog -noattr $::env(OUT)
