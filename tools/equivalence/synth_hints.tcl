# Synthesis with proof hints

# Run the flow's own synthesis script with the inner stages written out. The
# stages leave the netlist as it is, and the make step compares it with the
# flow's copy.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist -stages $::env(SYNTH_STAGES) {*}$args
}
source tools/synth.tcl
