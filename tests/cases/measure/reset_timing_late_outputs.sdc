# fails: reset_timing
# run: reset-timing MEASURE_SDC=tests/cases/measure/reset_timing_late_outputs.sdc
# says: the reset through a clear pin misses

# the real constraints, then an output stream budget of 7.5 ns, which leaves the reset too little time
source constraints/pierrot_fbd_func.sdc
set_output_delay {*}$outside -max 7.5 $pixel_outputs
