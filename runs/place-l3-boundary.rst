Boundary flops in the south band
================================

The flop that takes each south-edge input or drives each south-edge output
now goes under its pin in the south band before global placement, as the
capture flops go under the memory pins. Before, the input flops sat a median
107 um and at most 432 um from their pins (``m_axi_rdata[84]``); with the
hold, 340 boundary flops are placed and the input flops sit a median 23 um
and at most 39 um away.

The first run with the hold (``place-l3-boundary-rebuffer``) missed by
0.77 ns, TNS -12.6 ns. Its worst path was the reset's recovery path from
``u_reset_sync.stage_second`` to ``u_axi_rd.m_axi_araddr[28]``, through a
series chain of about 80 ``rebuffer`` cells that timing-driven global
placement had left on the reset net while stretching it to the south band.
Global placement now runs with ``-keep_resize_below_overflow 0``, so it
leaves the netlist alone, and the design-rule repair after stitching builds
the fan-out trees of the reset and ``scan_en`` (4,331 buffers in 1,658
nets).

Run ``place-l3-boundary`` then met setup with 1.02 ns to spare at the slow
corner under ideal clocks, with no negative slack. Its worst path runs from
the input ``m_pix_tready`` (3.5 ns outside) through the output queue's pop
condition and an inverter tree to the enables of the ``m_pix_tdata``
registers; the read capture paths follow at 1.33 ns. Utilization rose from
54.15% to 54.49% with the repair buffers.
