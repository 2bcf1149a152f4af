# Verilog netlist of a layout's DEF, for the gate-level checks

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)
