# checks that end each run, named by the make include for the stage, with the messages that the stage lets pass
if {[info exists ::env(PNR_CHECKS)]} {
    if {[info exists ::env(PNR_ALLOW)] && $::env(PNR_ALLOW) ne ""} {
        check_run -allow $::env(PNR_ALLOW) $::env(PNR_CHECKS)
    } else {
        check_run $::env(PNR_CHECKS)
    }
}
source $::env(STAGE)
