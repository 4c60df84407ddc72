# Reads the layout that a measurement judges, at the corner of MEASURE_LIBS, and returns how its
# parasitics were found. Every input must be readable; the caller's fail ends the run otherwise.
proc read_measured_layout {def spef sdc more_inputs} {
    set inputs [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) [list $def $sdc $::env(MEASURE_RC)] $more_inputs]
    if {$spef ne ""} {
        lappend inputs $spef
    }
    foreach file $inputs {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }

    foreach lef $::env(MEASURE_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(MEASURE_LIBS) {
        read_liberty $lib
    }
    if {[catch {read_def $def; read_sdc $sdc} message]} {
        fail "$def with $sdc: $message"
    }
    source $::env(MEASURE_RC)
    if {$spef ne ""} {
        read_spef $spef
        return "extracted, $spef"
    }
    estimate_parasitics -placement
    return "estimated from placement, no SPEF: an estimate"
}
