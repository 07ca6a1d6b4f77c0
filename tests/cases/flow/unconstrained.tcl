source [file dirname [info script]]/../../../flow/open.tcl
source [file dirname [info script]]/../../../flow/setup_check.tcl
read_db $results/8_placed.odb
file mkdir $results/cases

# the link-layer outputs without their output delays must stop the check
read_sdc $env(CASE_SDC)
if {![catch {check_constraints_complete placement $results/cases/unconstrained.rpt} message]} {
    error "unconstrained: the check passed with the link-layer outputs unconstrained"
}
set report [open $results/cases/unconstrained.rpt]
set text [read $report]
close $report
if {![regexp {ll_tx_valid} $text]} {
    error "unconstrained: the check failed for another reason: $message"
}
puts "unconstrained: failed as expected, $message"
