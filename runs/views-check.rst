Hand-off views and their read-back
==================================

The views were built by ``make views VIEWS_RUN=route-reset-global`` from the
final stage of layout run ``route-reset-global`` (the layout of commit bde54cf,
signed off whole), with the scripts of this branch. The final stage of that
run writes one SPEF, so the slow and fast corners' files were made from it by
changing only the ``*C_UNIT`` line (1.12 PF and 0.88 PF), as sign-off scales
its own extraction. ``make views-check`` then read the views back in fresh
sessions of the timer, KLayout's Python and plain Python, from the views
folder, the kit and the layout's DEF alone. Sign-off's slack was compared with
``build/signoff_slack/report.json``, a run of sign-off's ``slack`` check alone
(``signoff run signoff/pierrot_fbd.toml --only slack --out
build/signoff_slack -j 4``) on the same layout. Its worst setup and hold
slack (+0.3996 ns, +0.1312 ns) equal those that the whole sign-off recorded in
``runs/signoff.csv``, which holds no figure for each mode and corner.

Views
-----

================================  ==================================================
file                              content
================================  ==================================================
``pierrot_fbd.gds``               the layout's GDS
``pierrot_fbd.lef``               abstract: outline 2405.28 x 1209.6 um, 378 signal
                                  pins on Metal2 with antenna data, Metal1 to Metal5
                                  closed, VDD and VSS as the 63 TopMetal1 straps,
                                  TopMetal2 free
``pierrot_fbd.v``                 final netlist
``pierrot_fbd_max.spef``          parasitics for the slow corner (maximum RC)
``pierrot_fbd_min.spef``          parasitics for the fast corner (minimum RC)
``pierrot_fbd_func.sdc``          functional mode, written by the timer
``pierrot_fbd_shift.sdc``         scan shift mode, written by the timer
``pierrot_fbd_func_slow.lib``     timing model, func, slow corner
``pierrot_fbd_func_fast.lib``     timing model, func, fast corner
``pierrot_fbd_shift_slow.lib``    timing model, shift, slow corner
``pierrot_fbd_power.rst``         power table
================================  ==================================================

Each SDC holds its port delays against a register clock pin near the mean
arrival (``-reference_pin``), which the timer chose in the session of that
mode at the slow corner. Neither SDC sources a file or names a path.

Clock latency of the models at an ideal clock edge, in ns, without derates:

=========  =====  =====
corner     min    max
=========  =====  =====
slow       1.071  2.497
fast       0.469  0.962
=========  =====  =====

The earliest clock pins are those of the memories (``u_raster.u_bank1_ram0``)
and the latest those of the registers.

Power at the typical corner, mW, with leakage at the slow corner (the full
table names the bench runs and their windows)::

    load          standard cells  clock network  memories   total  leakage slow, cells  memories
    full load             29.541          8.027    20.604  58.173               0.0480    0.0131
    idle                   0.402          0.927     0.002   1.331               0.0454    0.0131
    quarter rate           9.670          3.550     1.924  15.144               0.0481    0.0131

Read-back
---------

The first full run ended with 421 items in agreement and 4 apart::

    FAIL views_check: 4 items differ, the first: slack: func slow setup: +0.340 ns, sign-off +0.400 ns

==============================  ==================================  =======
item                            result                              verdict
==============================  ==================================  =======
outline                         LEF, DEF and GDS 2405.28 x 1209.6   agree
obstructions                    Metal1 to Metal5 only               agree
TopMetal2                       no shape in the LEF or the GDS      agree
signal wires in the DEF         Metal1 to Metal5                    agree
supply straps                   31 VDD and 32 VSS, all in the GDS,  agree
                                nothing else on TopMetal1
pins against DEF and GDS        378, layer, box, direction, pin     agree
                                shape and label each
pin sides and order             358 south in the description's      agree
                                order, 20 north from 1157.3 to
                                1248.5 um
Liberty pins                    378 in each model, as the netlist   agree
arcs and clock latency          1406, 1406 and 1408 of as many      agree
                                (func slow, func fast, shift slow)
SDC objects and endpoints       no unmatched object, no             agree
                                unconstrained endpoint, four runs
hold slack                      +0.384 slow, +0.135 fast, against   agree
                                +0.402 and +0.131
setup slack, func slow          +0.340 against +0.400               apart
setup slack, func fast          +2.563 against +2.502               apart
setup slack, shift slow         +23.312 against +23.404             apart
setup slack, shift fast         +27.199 against +27.147             apart
==============================  ==================================  =======

The models' setup and hold arcs carry the block's derates and agree with the
flat timing with derates, while their output arcs and clock tree paths carry
none and agree with it without them, as the SoC's derates apply to those. The
model states the reset's maximum delay (``set_max_delay
-ignore_clock_latency`` from ``rst_n``) as a setup arc against the clock, so
the flat timing of the models leaves that line out and the SoC must keep its
own bound on ``rst_n``. Two inputs (``m_axi_rlast``, ``m_axi_rresp[0]``) are
read by no cell and have no antenna data.

The setup slacks are apart because the views' parasitics are not sign-off's.
The final stage extracts with the router's extraction, while sign-off
extracts again in its own session with the technology LEF's via resistances.
The same check on sign-off's own slow and fast SPEF files, in place of the
views' two, gave hold and the fast corner's setup within 20 ps, the memories'
clock latency 0.13 ns later (1.204 ns against 1.071 ns at the slow corner),
and the slow corner's setup still apart (+0.303 against +0.400 ns in func,
+23.307 against +23.404 ns in shift). The slow corner's worst setup paths
are those from ``rst_n`` and to the ports, which count from the reference
pin, so the remaining 0.1 ns follows the pin that each session chose.

Bad inputs
----------

``make views-bad-inputs`` made a bad copy of one view beside links to the
good ones, and the check failed on each as it should::

    tests/cases/views/lef_pin_moved.sh: DIFFERS pins: m_axi_rdata[5]: LEF Metal2 (402.62, 0.0, 402.82, 0.72),
        DEF Metal2 (397.82, 0.0, 398.02, 0.72); no pin shape on Metal2 in the GDS; no label in the GDS
    tests/cases/views/liberty_arc_dropped.sh: DIFFERS arcs: func slow m_axi_rvalid setup rise: flat -0.390 ns,
        no arc in the model


Views of the final layout
-------------------------

The views now take their SPEF from the open extractor with the kit's rules,
run on the final DEF as sign-off extracts, with the capacitance scaled to each
corner, and each session reads the parasitics before the constraints, so the
reference pin near the mean arrival is chosen on the extracted tree. Built by
``make signoff`` for run ``route-closure`` and read back against that run's
whole sign-off, the views agree everywhere::

    agrees  slack: func slow setup: +0.559 ns, sign-off +0.558 ns
    agrees  slack: func fast hold: +0.098 ns, sign-off +0.098 ns
    agrees  slack: shift fast setup: +27.794 ns, sign-off +27.794 ns
    425 items agree, 0 differ
    PASS views_check: 425 items agree

``make views-bad-inputs`` on those views fails on each of four bad copies,
two of them new, for the checks of the SDC::

    lef_pin_moved.sh:       DIFFERS pins: m_axi_rdata[5]: LEF Metal2 (402.62, 0.0, 402.82, 0.72), ...
    liberty_arc_dropped.sh: DIFFERS arcs: func slow m_axi_rvalid setup rise: flat -0.142 ns, no arc in the model
    sdc_output_dropped.sh:  DIFFERS sdc: func at slow, unconstrained endpoints: Warning: There is 1 unconstrained endpoint.
    sdc_port_unknown.sh:    DIFFERS sdc: shift at slow, unmatched objects: 2 warnings, ...

The first two items of the list below are closed by this: the slack agrees,
and both SDC checks have been seen to fail.

Open
----

- The setup slack at all four mode and corner pairs is apart from
  sign-off's by 52 to 92 ps, above the 20 ps tolerance, until the final
  stage writes parasitics that match sign-off's. ``make views-check`` fails
  on it.
- The SDC checks (unmatched objects, unconstrained endpoints) were not yet
  seen to fail on a bad SDC.
- The fast corner's shift model was not made, as it was not asked for. The
  shift SDC was read at the fast corner for slack only.
- The reference pin of each SDC was chosen at the slow corner. The fast
  corner's own choice was not compared.
- The LEF's antenna data is the router's abstract and was checked for
  presence only, not against the cells' gate and diffusion areas.

Commands::

    make views VIEWS_RUN=route-reset-global
    make views-check VIEWS_SIGNOFF=build/signoff_slack/report.json
    make views-bad-inputs VIEWS_SIGNOFF=build/signoff_slack/report.json
