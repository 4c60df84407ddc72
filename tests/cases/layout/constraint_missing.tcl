# script: flow/ci_checks.tcl
# sdc: tests/cases/layout/clock_only.sdc
# fails: constrained
