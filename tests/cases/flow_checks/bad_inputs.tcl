source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/route_eco.tcl

read_platform $timing_corners $vt_list
read_db $::env(ODB)
set block [ord::get_db_block]
set missed {}

proc expect_failure {name script} {
    if {![catch {uplevel #0 $script} message]} {
        lappend ::missed $name
        puts "MISSED $name"
    } else {
        puts "caught $name: $message"
    }
}

# A constraint that matches nothing
expect_failure no_such_port {read_constraints tests/cases/flow_checks/no_such_port.sdc}

# Outputs without a delay are unconstrained endpoints
expect_failure unconstrained {
    read_constraints tests/cases/flow_checks/no_output_delay.sdc
    check_constraints
}

# A cell moved onto its neighbour
set victim [lindex [scan_flops] 0]
set neighbour [lindex [scan_flops] 1]
$victim setLocation {*}[$neighbour getLocation]
expect_failure overlap {check_legal}

# A supply pin taken off its net
set cell [lindex [$block getInsts] 0]
foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
    }
}
expect_failure supply {check_supplies}

# A resumed repair session whose state lacks the round's counts
expect_failure resume_state {
    repair_routed build/flow/resume_case -corners SS -setup_corner SS -hold_corner FF -setup_margin 5 \
        -hold_margin 5 -rounds 1 -hold_buffer BUFx2_ASAP7_75t_R -slew_buffer BUFx4f_ASAP7_75t_R -resume {round 1}
}

if {[llength $missed]} {
    error "flow checks passed bad inputs: $missed"
}
puts "flow checks failed on every bad input"
