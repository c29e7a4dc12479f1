source flow/common.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $build/7_route.def

# cut resistances in ohms, as the sign-off's extraction sets them; they equal
# the technology LEF's today and are set here so that the views follow the
# sign-off if the LEF changes
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one extraction at the rules' first model; the corners scale its capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
