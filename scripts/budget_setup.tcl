source flow/common.tcl

set stage [expr {[info exists ::env(BUDGET_STAGE)] ? $::env(BUDGET_STAGE) : "6_cts"}]
# BUDGET_DEF stands in for the stage's layout, as the bad-input cases do
set layout_def [expr {[info exists ::env(BUDGET_DEF)] ? $::env(BUDGET_DEF) : "$build/$stage.def"}]
set failures 0
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

proc report_item {name ok text} {
    if {!$ok} { incr ::failures }
    puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc finish {} {
    puts [expr {$::failures ? "$::failures failed" : "all passed"}]
    exit [expr {$::failures ? 1 : 0}]
}

# Each check runs in a catch so that a crash or a missing file ends as a
# failing line and a non-zero exit, never as a silent pass.
proc run_checks {name body} {
    if {[catch {uplevel #0 $body} message]} {
        report_item $name 0 "could not run: [join [split $message \n] { }]"
    }
    finish
}

proc typical_libs {} {
    return [list $::platform_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
        $::platform_libs/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $::platform_libs/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
        $::kit_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        phy/hsb_rx_phy_typ_1p20V_25C.lib \
        phy/hsb_ser_phy_typ_1p20V_25C.lib]
}

# the router writes its databases in a form that OpenROAD cannot read, so
# the stage comes in as DEF
proc read_layout {corner} {
    if {![file exists $::layout_def]} { error "no layout $::layout_def" }
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    switch $corner {
        slow { set libs $::env(SLOW_LIB_FILES) }
        fast { set libs $::env(FAST_LIB_FILES) }
        typical { set libs [typical_libs] }
        default { error "no corner $corner" }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $::layout_def
    puts "layout $::layout_def of [clock format [file mtime $::layout_def] -gmt 1 -format {%Y-%m-%d %H:%M}] UTC"
    layout_settings
}

# placement estimates before routing, extraction with the platform's rules after
proc parasitics {} {
    if {[regexp {route|final} $::stage]} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
}

proc read_mode {sdc} {
    if {![file exists $sdc]} { error "no constraints $sdc" }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
