# every endpoint constrained, every register clocked, no loop
proc check_constraints_complete {stage report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    if {[file size $report] > 0} {
        error "$stage: the constraints leave paths unchecked, see $report"
    }
    puts "$stage: every endpoint constrained and every register clocked"
}
