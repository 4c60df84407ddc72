The kit's extra DRC rules
=========================

Sign-off runs the kit's main DRC rules on every run, and leaves the extra
rules out on a design of over 10,000 cells (``[decks] extra_rules = false``),
as it does at a release. They had never run on this block. ``make drc-extra``
now runs sign-off's ``drc`` check alone with them turned on, from a copy of
the configuration in the build folder, in a folder of its own.

Runs
----

The first run, on the GDS of ``route-reset-global``, was stopped after the
layout changed. By then five of its six parts of the extra rules and the
well rules had ended with no marker; the sixth had run for an hour and had
not ended.

The second run, on the GDS of ``route-closure`` (the layout of the whole
sign-off, copied aside before it started), took 63 minutes with four cores,
most of it in one part of the extra rules on one core::

    Number of DRC errors for maximum rule set: 0      (each of the six parts of the extra rules)
    KLayout DRC run for maximum ruleSet completed in 3358.83 seconds
    PASS  drc          3 of 3 items passed, 3794 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

=====================================  ===================
item                                   route-closure
=====================================  ===================
rules run                              862
markers, main and extra rules          0
shapes of the database missing         0
from the GDS
cells differing between the GDS and    0
the database
=====================================  ===================

Fill and density
----------------

The block carries no metal fill of its own. The SoC fills over it, on the
layers and with the keep-outs that the integration notes give, and the kit's
density rules apply to the filled SoC, not to this block alone. They were
therefore not run here. The metal cover of each layer over the block's
outline, without fill, is given by ``make metal-density``.

Not checked
-----------

The memories are the kit's black boxes, not checked inside. The kit's
stricter antenna deck was not run.
