# gatesyn tools/synth.tcl NETLIST REPORTS
lassign $argv netlist reports

# design sources, in design.json's order
set text [read [open design.json]]
regexp {"top":\s*"([^"]+)"} $text -> top
regexp {"files":\s*\[([^\]]*)\]} $text -> list
set files [regexp -all -inline {[^",\s]+} $list]

# libraries as the flow lists them, cells first, since the first sets the units
set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef [lindex $::env(LEF_FILES) 0]

# pads only where the RTL places them
set_dont_use {sg13g2_IOPad*}

# registers as written, for the register-by-register check of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# cells are grouped into their units for the reports, with logic optimised
# across the borders and a flat netlist written
set_keep_hierarchy -all -across

read_rtl -top $top -arrays bits {*}$files
link_design $top

# instantiated clock gates, clock muxes and pads stay as placed in the RTL
set_dont_touch [get_cells -hierarchical {u_pad_* u_gate u_mux}]

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat -paths $netlist
