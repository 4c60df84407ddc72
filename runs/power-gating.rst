Unit clocks that open on activity
=================================

The routed layout missed the quarter-rate limit: standard-cell power at
quarter tile rate was 40.7% of full load against 40% (Measurements on the
final layout). Of the quarter run's 4.60 mW of clock network, 2.66 mW did not
fall with the tile rate: the trunk, and the subtrees behind the unit gates of
``u_raster``, ``u_tile_buf`` and ``u_axi_rd`` and behind ``u_axi_rd``'s data
gate. Those four gates opened on ``frame_busy`` and ``m_axi_rready``, both
high for the whole frame at either rate, so every flop directly on those
clocks took its clock pin power in every cycle of the frame. The three
27-bit address walk registers, for one, drew 0.13 mW each at both rates.

Each of these gates now opens only in cycles where a register behind it can
change, from registers decoded one cycle early:

* ``u_axi_rd``: the unit gate opens at frame start, burst load, burst issue
  and slot release. The credit check moves one cycle ahead into a register,
  so that the issue is an AND of three registers and can drive the gate; the
  address channel registers load at the issue alone. The data gate opens on
  the ``rvalid`` and ``rready`` handshake.
* ``u_tile_buf``: the unit gate opens for a beat arriving or queued, the
  cycle after each macro access, a possible hand-out (a new flag on the
  free-running clock, set one cycle ahead of a lane's turn when a tile is
  ready) and the four cycles of each hand-out's pipeline.
* ``u_raster``: the unit gate opens for a lane write and the cycle after, a
  row notice, a full or draining bank, the read pipeline, the output queue
  and a pending output beat.
* ``u_cmd``: the word gate opens on the handshake instead of on ``ready``,
  which stops the word registers from being clocked at idle.

Valid bits stay on the unit clocks, and ``reset_hold`` still opens every
gate during reset. The tile buffer and the raster no longer read
``frame_busy``. The data gate and the word gate take ``m_axi_rvalid`` and
``s_cmd_tvalid`` from the ports through one AND gate each: with ideal clocks
at the slow corner the two enables keep 3.91 ns and 3.26 ns of slack after
the port budgets.

Figures
-------

The RTL of 28e0891 and the changed RTL were each synthesized and placed
into folders of their own with the same scripts, and ``make power-ratio``
ran on each placed stage (power at the typical corner, estimated from
placement, with one ideal clock net and no tree). The changed RTL that was
placed differs from the committed one in comments and one blank line only. The
enable duty is the fraction of a run's window, first output beat to last, in
which each gate's enable is high, counted in RTL simulations of the bench's
quarter and workload runs. The placement before gave the ratios of the
Measurements on the placed netlist again, 2.0% and 37.4%.

::

    before  quarter / workload: 37.4% (limit 40%)
    after   quarter / workload: 32.9% (limit 40%)
    after   PASS power_ratio: idle 1.5% and quarter 32.9% of workload standard-cell power
            (estimate without SPEF, build/powerfix/flow/flow/6_placed.def)

==================================  ==========  ==========
placed layout                       before      after
==================================  ==========  ==========
workload, standard cells            31.239 mW   30.251 mW
idle, standard cells                0.629 mW    0.441 mW
quarter, standard cells             11.697 mW   9.960 mW
idle / workload                     2.0%        1.5%
quarter / workload                  37.4%       32.9%
``u_axi_rd`` at quarter rate        1.215 mW    0.174 mW
``u_tile_buf`` at quarter rate      1.054 mW    0.809 mW
``u_raster`` at quarter rate        1.836 mW    1.619 mW
``u_cmd`` at idle                   0.409 mW    0.238 mW
setup slack, slow, ideal clocks     0.878 ns    0.286 ns
==================================  ==========  ==========

===============================  ==============  ==============
enable duty                      quarter rate    full load
===============================  ==============  ==============
``u_raster.u_unit_gate``         100% to 57.1%   100% (no change)
``u_tile_buf.u_unit_gate``       100% to 52.0%   100% to 84.2%
``u_axi_rd.u_unit_gate``         100% to 5.2%    100% to 19.3%
``u_axi_rd.u_data_gate``         100% to 8.7%    87.6% to 30.0%
``u_axi_rd.u_address_gate``      75.3% to 0.4%   66.0% to 1.6%
===============================  ==============  ==============

The workload's output beats, figure (12,521 samples per 1,000 cycles) and
power windows are unchanged. One difference shows at the ports outside a
handshake: between bursts, ``m_axi_araddr`` and ``m_axi_arlen`` now hold the
last burst issued, where they used to show the next one ahead of
``m_axi_arvalid``.

The worst setup path of the new placement runs from ``m_pix_tready`` through
the output queue's head select to ``u_raster.m_pix_tdata[118]``, where one
``sg13g2_nand4_1`` drives 0.097 pF; the next endpoint keeps 0.901 ns, above
the 0.878 ns of the placement before. None of the three worst paths passes
through the new enable logic, which keeps over 5 ns at every unit gate.

Checks
------

The unit benches passed in both simulators (38 of 38). Sign-off's bench
passed all 12 runs with the figure at 12,521 samples per 1,000 cycles; its
coverage stayed at 100% of lines and branches, and its mutants at 27 of 30
caught (90%, bar 85%) and 18 of 20 control mutants (90%, bar 70%). Two of the
survivors fall on the new logic, and no bench can tell them apart without
watching the clock gates:

::

    survivor 22 (all): u_raster.reset_hold stuck at 0 in 'unit_open | reset_hold', in the logic of
        u_raster.u_unit_gate.enable
    survivor 97 (control): 'frame_start | beat_valid | queue_nonempty | pin_men' stuck at 1, in the
        logic of u_tile_buf.unit_open

The first removes the gate opening during reset, which only matters in a
simulator where the reset arrives without a falling edge; the second keeps
the tile buffer's clock open, which costs power and nothing else. The other
three survivors (``claim_third`` and a lane's ``entry_valid`` never reset,
the reset synchronizer's bypass inverted) lie outside the change.

Unchecked
---------

The routed ratio was not measured: there is no clock tree or route of the
changed RTL. Scaling the routed subtrees behind the four gates (1.74 mW at
quarter rate) by their new duty gives about 0.70 mW, which with the placed
savings would put the routed quarter ratio near 35%; this is a projection,
not a measurement. Hold, the clock tree's insertion delay at the gates whose
enables come from ports, and the product's own mix of a frame at peak rate
followed by idle were not looked at.
