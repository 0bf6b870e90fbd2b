# checks that end each run, named by the make include for the stage
if {[info exists ::env(PNR_CHECKS)]} {
    check_run $::env(PNR_CHECKS)
}
source $::env(STAGE)
