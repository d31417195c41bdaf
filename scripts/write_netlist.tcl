# Verilog netlist of a placed or routed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances"
