Read capture flops held under their pins
========================================

The global placement stage puts each flop that ``A_DOUT`` drives under its
pin, just outside the 10 um pin-edge halo, in the first channel row where it
fits, and holds it there through global placement. Run
``place-l3-capture-free`` repeated the placement of commit a460dd8 without
that step, from the same power-grid database.

Left to the placer, 179 of the 384 capture flops sat more than 60 um from
their pins, the farthest 277 um, and the floorplan check failed on them. The
worst read path (``u_raster.u_bank0_ram1.u_sram`` to
``u_raster.g_capture[0].data[89]``) kept 1.21 ns with ideal clocks, against
1.33 ns with the flops held, where the farthest lies 58 um from its pin. The
whole design also lost 0.38 ns of worst slack in that trial, though most of
that is the placement's spread on the row-base adder.

The hold is kept, and the floorplan check holds every capture flop to 60 um
of its pin.
