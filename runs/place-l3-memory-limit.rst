Memory read data capacitance limit
==================================

The kit's memory Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14
in a file whose capacitance unit is the picofarad. No wire meets it, so
design-rule repair put a buffer behind every read data pin and still
reported the limit unmet at all 384 of them. Run ``place-l3-kit-limit`` shows
it on commit a460dd8: 858 repair buffers against 803, and the worst read
path (``u_raster.u_bank1_ram1.u_sram`` through ``rebuffer3493`` to
``u_raster.g_capture[1].data[82]``) at 1.21 ns against 1.33 ns without the
buffer.

The flow now reads run-time copies of the memory Liberty with a limit of
0.064 pF, the end of the pins' delay tables, and both constraint files state
that limit on the ``A_DOUT`` pins. Sign-off reads the kit's own files, so the
pins need a macro-pin entry with this reason in the sign-off configuration.
