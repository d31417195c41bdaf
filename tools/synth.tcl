# Synthesis of pce with gatesyn
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first, since the first library sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Cells
# DFFHQx4 has no scan twin and the layout swaps every flop for its scan version, so flops without one stay out.
# The RVT buffer is read only as the constraints' driving cell.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Every register of the RTL stays under its own name and polarity, for sign-off's checks and for scan.
set_reset_inputs {rst_n ctl_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist unchanged.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
