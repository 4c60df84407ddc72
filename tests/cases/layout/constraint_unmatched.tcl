# script: flow/ci_checks.tcl
# sdc: tests/cases/layout/unmatched_port.sdc
# fails: sdc_matches
