run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells,note
synth-lanes2,2026-12-20,a460dd8,synthesis,0.02,,,,,489918,22481,NUM_LANES=2; 6985 registers; slack by the synthesis estimate of the layout
synth-lanes3,2026-12-20,a460dd8,synthesis,0.14,,,,,591228,28901,NUM_LANES=3; 7944 registers; 82 clock gates
place-l3-scan-across,2026-12-20,a460dd8,placement,0.126,0.000,-0.686,0.0998,,746324,35004,scan chains ordered across their strips with hops up to 1 mm; worst path u_axi_rd.walk_row_base add
place-l3-capture-free,2026-12-20,a460dd8,placement,-0.256,-1.352,-0.705,,,747059,35095,trial: read capture flops left to the placer (up to 277 um from A_DOUT)
place-l3-kit-limit,2026-12-20,a460dd8,placement,0.114,0.000,-0.654,0.0992,,748870,35388,trial: kit memory Liberty; a buffer behind each of 384 A_DOUT pins
place-l3,2026-12-20,b3bf3a7,placement,1.328,0.000,-0.688,0.0998,,743991,34733,worst path A_DOUT to read capture flop; hold misses are memory data inputs before the tree
place-l3-boundary-rebuffer,2026-12-20,d234391,placement,-0.767,-12.623,-0.632,,,,,boundary flops held in the south band; placement's own repairs chained 80 buffers on the reset net
place-l3-boundary,2026-12-20,762dd1a,placement,1.019,0.000,-0.650,0.0994,,756233,35018,boundary flops held; placement leaves the netlist and design-rule repair builds the trees; worst path m_pix_tready to the output data enables
synth-lanes2,2026-12-20,160af15,synthesis,0.03,,,,,494946,23203,NUM_LANES=2 on the RTL of bff4ac9; 7017 registers
synth-lanes3,2026-12-20,160af15,synthesis,0.02,,,,,591066,28858,NUM_LANES=3 on the RTL of bff4ac9; 7976 registers
place-l3,2026-12-20,160af15,placement,0.743,0.000,-0.655,0.0992,,757733,35037,7% placement allowance; utilization 54.08%; worst path m_pix_tready to the m_pix_tdata enables; placed netlist proved equal to the RTL
route-l3-first,2026-12-20,77372b5,GDS,0.685,0.000,0.078,,0,,,sign-off timer (slack electrical clocks); slew at u_tile_buf.u_ram0.u_sram/A_DIN[4] and load at 3 read capture flops over the limits; router markers 0
route-l3,2026-12-20,3472869,GDS,0.684,0.000,0.121,192,0,807762,39752,"sign-off timer; limits kept with margins and an ECO on extracted wires; router markers 0; antenna 0; utilization 56%; overflow in global-route tracks over the cut capacity, all with free tracks"
route-l3-band,2026-12-20,741f2e0,GDS,0.083,0.000,0.108,,0,,,sign-off timer; Metal1 kept 1 um off the macros; drc passes (partial run drc structure routing); worst path reset recovery to u_raster.g_capture[0].data[94] on the RTL of 461b8d3
route-l3-reset-hold,2026-12-20,741f2e0,GDS,-0.015,,0.126,,0,,,trial: reset tree held during repair; sign-off timer; dropped
route-l3-margin,2026-12-20,75c1d02,GDS,0.361,0.000,0.131,139,0,798548,39285,whole sign-off SIGNOFF PASS (drc 0 markers without the extra and density rules); setup repair aims 0.35 ns past the target; router markers 0; antenna 0; overflow in global-route tracks over the cut capacity
signoff-clean,2026-12-20,e063dcb,sign-off,0.361,0.000,0.131,139,0,798548,39285,make signoff from a clean checkout: SIGNOFF PASS 30 passed with the SoC feed points and the record check; netlist and DEF equal to route-l3-margin; own measurements pass
synth-l3-reset,2026-12-20,e7d426a,synthesis,,,,,,,28613,RTL with the reset assertion synchronized and FRAME held until GEOMETRY and BASES; 7908 registers; area 1372851 um2 with macros
route-reset-branch,2026-12-20,d53146a,GDS,,,,,,,,output registers on a reset branch of their own; the repair after the tree rebuilt it as a chain; reset to m_axi_rready through the clear pins -0.340 ns at the slow corner (make reset-timing); other figures not recorded
route-reset-held,2026-12-20,cafbde1,GDS,0.645,0.000,0.127,217,0,809580,39960,reset branch kept out of every repair; reset to the ports +1.794 ns slow and +0.536 ns fast min (make reset-timing); sign-off --only logic timing layout decks: 20 passed; final netlist proved equal to the RTL
signoff-reset,2026-12-20,cc26ceb,sign-off,0.645,0.000,0.127,217,0,809580,39960,whole sign-off of route-reset-held with --record: SIGNOFF PASS 29 passed; own measurements pass; reset to the ports +1.794 ns
signoff-reset-clean,2026-12-20,29606ba,sign-off,0.645,0.000,0.127,217,0,809580,39960,make signoff from a clean checkout: netlists and DEF equal to route-reset-held; SIGNOFF PASS 29 passed with the record check
signoff-reset-runs,2026-12-20,c23ac54,sign-off,,,,,,,,first whole sign-off of route-reset-held: design check failed with 14 bench runs (at most 12); stopped during drc; the two new scenarios were folded into test=reset and test=errors
route-reset-global,2026-12-21,bde54cf,sign-off,0.400,0.000,0.131,249,0,824231,40287,synchronizer held at the output registers from global placement; whole sign-off with --record SIGNOFF PASS 29 passed; reset to the ports +2.226 ns slow +0.766 ns fast; own measurements pass
route-rc-corners,2026-12-21,35c0528,routed,0.694,0.000,0.121,223,0,,,"timing and repair at sign-off's RC corners with the planned reset tree of fbf16f8 before its wider spacing; sign-off --only slack,electrical passed; recovery +4.777 ns (was +2.350)"
route-reset-tree,2026-12-21,fbf16f8,routed,0.710,0.000,0.112,296,0,,,"reset tree nets above the last level at twice the spacing; sign-off --only slack,electrical passed; noise estimate of the reset nets unchanged"
route-clock-merged,2026-12-21,8ad5f5b,routed,0.559,0.000,0.103,273,0,,,"clock balance merged with the reset tree and RC corners; sign-off --only slack,electrical passed; register spread 0.338 ns and port registers 0.266 ns at the slow corner (targets 0.25)"
route-rehook-gate,2026-12-21,not committed,routed,0.518,0.000,0.102,273,0,,,late clock subtrees re-hung after routing with clock gates allowed to take the load; a subtree on the raster unit gate slowed the branch: spread 0.490 ns; not kept
route-closure,2026-12-21,75b4053,sign-off,0.558,0.000,0.098,273,0,799376,38698,late subtrees re-hung on buffers of buf_8 and up; make signoff with --record on 956d764: SIGNOFF PASS 29 passed with the outline goal; spread 0.243 ns; port registers 0.170 ns; memory leads 0.47-0.52 ns; own measurements and views read-back pass
drc-extra-closure,2026-12-21,75b4053,drc,,,,,0,,,make drc-extra on the GDS of route-closure: the kit's main and extra rules (862) ran in 63 minutes with no marker
release-candidate,2026-12-21,3bb9511,sign-off,0.558,0.000,0.098,273,0,799376,38698,fresh clone and empty build: make signoff with --release; SIGNOFF PASS 29 passed with the record check; netlists and DEF equal to route-closure
release-1.0,2026-12-21,c0a95b3,sign-off,0.558,0.000,0.098,273,0,799376,38698,tag v1.0; fresh clone and empty build: make signoff with --release; SIGNOFF PASS 29 passed with the record check; own measurements views read-back and final equivalence pass; netlists and DEF equal to route-closure
route-scenes-broken,2026-12-21,not committed,placed,,,,,,,,stopped in the clock tree stage: a rewrite of the scenes script had dropped its later procedures (invalid command name read_modes_on_tree); restored before the next run
route-rehook-crash,2026-12-21,not committed,routed,,,,,,,,ECO stopped after the first late subtree was re-hung: the loop read a buffer that it had just replaced (dbInst_isDoNotTouch: the object was destroyed); replaced cells are now skipped
drc-extra-reset-global,2026-12-21,c237cf3,drc,,,,,0,,,extra DRC rules on the GDS of route-reset-global; stopped after the layout changed; five of six extra parts and the well rules had ended with no marker
release-1.0-record,2026-12-21,c0a95b3,sign-off,,,,,,,,fresh clone with --release and --record together: SIGNOFF ERROR (CI and releases compare figures with the record); run again as release-1.0 without --record
route-refactor,2026-12-21,4ac8f1a,routed,,,,,0,,,two procedures written twice merged in the flow; final DEF and netlist byte for byte those of route-closure; not signed off again
crosstalk-closure,2026-12-21,903d776,measurement,,,,,,,,make crosstalk on the final layout of route-closure: PASS; 12 nets at two corners and two polarities; worst 0.166 of the supply at clkbuf_leaf_15_clk/A (fast); flagged reset_tree_133022 0.114; limit 0.2
grid-em,2026-12-21,8d5b791,measurement,,,,,,,,make grid-em on the final layout of route-closure: workload at the slow corner (48.40 mW at 1.08 V); highest 12.70% of the LEF limit on a Metal1 rail (VDD); narrowed-rail case fails at 254%
antenna-strict-closure,2026-12-21,b96ab38,measurement,,,,,0,,,make antenna-strict on the final GDS of route-closure: PASS; 31 rules; 0 markers; 14 minutes on four threads; a first run wrote no report (relative report path)
release-1.1-first,2026-12-21,afb015e,signed off,0.558,0.000,0.098,,0,799376,38698,fresh clone; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS 30 passed (lock applicable); every own check incl. antenna-strict crosstalk reset-xinject grid-em; 425 views agree; EQUIVALENT; layout byte-equal to route-closure; no ECO; 37 minutes
release-1.1-candidate,2026-12-21,3eb7e57,stopped,,,,,,,,release run started and stopped in the clock tree stage to take two clean-ups into the release commit; no result used
lane-proof,2026-12-21,45c0b50,measurement,,,,,,,,make lane-proof on the RTL: PASS; 78 assertions by k-induction at depth 3 in 131 s; the unqualified-row copy fails with a counterexample at step 2; first runs failed induction until synchronous resets were kept out of the clock-gate rewrite (record Paths from the clear pins into other registers)
release-1.0-rebuild,2026-12-21,c0a95b3,views,,,,,,,,v1.0 rebuilt from its tag in a clone of its own (make gds and make views): synthesized placed and final netlists and final DEF byte-equal to release-1.1; GDS equal by strmcmp; views equal but for SPEF date lines and the run name (record Release 1.1)
release-1.1-cut,2026-12-21,609661f,stopped,,,,,,,,fresh clone; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS 30 passed and every measurement incl. lane-proof before its machine stopped; views read-back and equivalence proof never ended; no result used
release-1.1,2026-12-21,609661f,signed off,0.558,0.000,0.098,,0,799376,38698,tag v1.1; fresh clone beside the locked limits and empty build; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS 30 passed (lock and record); every own check incl. antenna-strict crosstalk reset-xinject grid-em lane-proof; 425 views agree; EQUIVALENT; synthesized placed and final netlists and DEF byte-equal to v1.0 rebuilt from its tag; no ECO; 49 minutes
power-breakdown-1.1,2026-12-21,902ef04,measurement,,,,,,799376,38698,"make power-breakdown on the layout of route-closure: 37.284 mW in standard cells and clock network, 57.887 mW in all; flop clock pins 13.279 mW, clock tree 7.931 mW; transposing arrays and row histories clocked in 87% of cycles; memory accesses at the data flow's least (record Where the power goes on release 1.1)"
power-transpose,2026-12-21,91f24fe,routed,,,,301,0,809863,39180,"working tree of 91f24fe with the transposing array written in place, a gate per element; 34.646 mW (37.284 before); idle 5.2%, quarter 36.1%; die grew to 2412.96 x 1213.38 by the area-driven outline; sign-off not run (record Power recovery)"
power-outline,2026-12-21,91f24fe,stopped,,,,,,,,"working tree with the row history, shared memory ties and hold margin 0.04 ns; stopped in global placement once the die was seen to grow; the outline was then fixed to release 1.1's"
power-history,2026-12-21,91f24fe,routed,0.530,0.000,0.079,246,0,805864,38493,"working tree with the outline of release 1.1, kept rows per line, memory ties shared eight to a cell, hold margin 0.04 ns; 33.689 mW; idle 6.5% (201 delay buffers ahead of gates), quarter 37.5%; sign-off --only slack,electrical passed"
power-leaf-split,2026-12-21,edac9bf,stopped,,,,,,,,"working tree with the two-drive buffer named as the builder's leaf cell: 1692 leaves and 2155 clock buffers, then 1806 and 2328 with a slew aim of 0.14 ns; stopped at the clock tree stage; the first try stopped on a script error"
power-leaves,2026-12-21,edac9bf,routed,0.608,0.000,0.050,255,0,803500,38399,"working tree with the builder's leaves taken down while their slew stays within 0.12 ns (344 smaller) and branch delays behind the gates; 32.872 mW; idle 5.2%, quarter 36.7%; area 4124 um2 over release 1.1; sign-off --only slack,electrical passed"
power-hold,2026-12-21,3d4a839,sign-off,0.484,0.000,0.028,227,0,797385,38295,"leaf slew aim 0.14 ns (664 smaller) and hold margin 0.02 ns; 32.370 mW, idle 5.0%, quarter 36.4%; make signoff with --record: SIGNOFF FAIL 27 passed, failed clocks (one register clock pin 152.88 ps at typical, limit 150; its leaf drives a register 178 um away) and antenna (a memory address net 201.89 against 200 on Metal3); power 39.88 mW; stopped before the measurements"
power-leaf-late,2026-12-21,3d4a839,routed,,,,227,0,,,"working tree: leaves over 0.14 ns on extracted wires made larger in the ECO after its hold repair (116) and an antenna margin of 5% on the ECO's routes; the flow read -0.02 ns of hold at the fast corner; not signed off"
power-final,2026-12-21,963572f,sign-off,0.444,0.000,0.073,227,0,798276,38318,"the ECO makes the slow leaves larger before its repair; the layout of release 1.2; 32.422 mW, 53.026 mW in all; idle 5.0%, quarter 36.4%; make signoff with --record: SIGNOFF PASS 29 passed, power 39.93 mW; then make crosstalk failed: clknet_3_0__f__00406_ (1727 um) 0.245 of the supply at the fast corner at a far leaf input, limit 0.2; stopped before the views; make crosstalk stays failed (signoff/pending)"
power-repeaters,2026-12-21,963572f,routed,,,,227,0,800235,,"working tree: a repeater ahead of the far loads of the six clock nets over 1500 um; the ECO then added 333 hold buffers, and the area was 859 um2 over release 1.1; not checked further"
power-spacing3,2026-12-21,963572f,routed,,,,227,0,798276,38318,"working tree: the six clock nets over 1500 um routed again in the ECO at three times the spacing (0.63 um, the tree's own rule) and 5% antenna margin in the ECO; crosstalk 0.235 of the supply on clknet_3_0__f__00406_; sign-off antenna failed on net38031 (201.85); not taken"
power-spacing-wide,2026-12-21,963572f,routed,,,,227,0,798276,38318,"working tree: the six long clock nets at twice the width and five times the spacing, 20% antenna margin in the ECO (jumpers on 66 nets); sign-off slack failed: hold -0.018 ns at the fast corner on 5 ends, where the flow read +0.05 ns; not taken"
power-spacing5,2026-12-21,963572f,routed,,,,227,0,798276,38318,"working tree: the six long clock nets at five times the spacing, 20% antenna margin; crosstalk passed (worst 0.175 on a reset net), sign-off antenna passed, but sign-off slack failed: hold -0.026 ns at the fast corner from scan_in[0] (the flow read +0.080 ns against its own port reference) and two ends into the raster's write data at -0.004 and -0.002 ns; not taken"
release-1.2,2026-12-21,c73f39e,signed off,0.444,0.000,0.073,227,0,798276,38318,"tag v1.2; fresh clone beside the locked limits and empty build; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS 30 passed (lock and record); same layout as power-final; every own check but crosstalk (0.245, signoff/pending); 806 views agree; EQUIVALENT; register clock spread 0.348 ns (target 0.25 missed); make exit 2; 66 minutes"
release-1.2-rebuild,2026-12-21,c73f39e,views,,,,,,,,"v1.2 rebuilt from its tag in a clone of its own (make gds and make views): synthesized placed and final netlists final DEF and SPEF byte-equal to release-1.2; GDS equal by strmcmp; views equal but for the SPEF date lines and the run name of the power table (record Release 1.3)"
clock-ndr,2026-12-21,4c24aa2,routed,0.530,0.000,0.090,300,0,806686,,"working tree: nets above the leaves at twice the spacing from the clock tree stage, the builder's cells within 400 um, leaves sized inside their branch's range, the ECO without clock changes and with a hold repair on its routed extraction, 20% antenna margin; crosstalk passed (0.143); register spread 0.367 ns (the tile buffer's unit gate 0.19 ns early); memories 0.615 to 0.654 ns ahead; 33.531 mW; ECO enlarged 4 leaves; not taken"
clock-groups,2026-12-21,4c24aa2,routed,,,,272,0,810066,38628,"working tree: clock-ndr with a gate's own registers delayed in groups, leaves over the aim enlarged at the tree stage, memory lead 0.43 ns on the estimate; spread 0.192 ns; memories 0.542 to 0.576 ns ahead; ECO enlarged 2 leaves; not taken"
clock-window,2026-12-21,4c24aa2,routed,,,,299,0,804862,38469,"working tree: clock-groups with a leaf window of at least 0.1 ns (776 leaves smaller); crosstalk passed (0.116); spread 0.193 ns; 33.303 mW; ECO enlarged 7 leaves; area 5486 um2 over release 1.1; not taken"
clock-distance600,2026-12-21,4c24aa2,routed,0.406,0.000,0.090,362,0,800780,,"working tree: clock-window with the builder's cells within 600 um; spread 0.198 ns; memories 0.465 to 0.507 ns ahead; 32.815 mW; crosstalk failed on two nets of about 1 mm (0.230 and 0.206 of the supply); ECO enlarged 9 leaves; not taken"
clock-eco-limit,2026-12-21,4c24aa2,routed,,,,362,0,800729,,"working tree: the ECO alone on the routes of clock-distance600 with a leaf limit of 0.15 ns: one leaf enlarged; not measured further"
clock-aim013,2026-12-21,4c24aa2,routed,,,,365,0,801988,38342,"working tree: clock-distance600 with a tree stage leaf aim of 0.13 ns and an ECO leaf limit of 0.18 ns: no leaf enlarged in the ECO; not measured further"
clock-split,2026-12-21,4c24aa2,stopped,,,,,,,,"working tree: a repeater halfway to the far pins of each clock net spanning over 600 um, pass after pass: 103 repeaters (93 with the builder's distance of 400 um), branches balanced to 3.875 ns with 532 delay buffers; stopped at the clock tree stage"
clock-long,2026-12-21,0b7cd7d,sign-off,0.762,0.000,0.090,396,0,800341,38253,"clock nets spanning over 600 um take the spacing rule and a sixteen-drive driver (28 nets, 9 drivers), leaf aim 0.14 ns, ECO limit 0.18 ns; crosstalk passed (0.153 on a reset net, 0.149 on a clock net); spread 0.215 ns; memories 0.546 to 0.557 ns ahead; 32.793 mW, 53.397 mW in all; no clock net above the leaves routed again in the ECO; area 965 um2 over release 1.1 (signoff/pending); make signoff with --record on 0b7cd7d: SIGNOFF PASS 29 passed, power 40.23 mW, every own measurement passed, 806 views agree, EQUIVALENT; the layout of release 1.3"
clock-aim015,2026-12-21,0b7cd7d,routed,,,,456,0,799524,38243,"working tree: clock-long with a tree stage leaf aim of 0.15 ns (783 smaller); spread 0.285 ns; ECO enlarged one leaf; not taken"
release-1.3,2026-12-21,b0f0800,signed off,0.762,0.000,0.090,396,0,800341,38253,"tag v1.3; fresh clone beside the locked limits and empty build; signoff lock passed; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS 30 passed (lock and record), exit 0; same layout as clock-long byte for byte; every own check passed (crosstalk 0.153, spread 0.215 ns); 806 views agree; EQUIVALENT; 66 minutes; make drc-extra on the same GDS passed"
spare-ideal-edge,2026-12-22,b9e1869,routed,,,,,0,800031,37816,"working tree: 40 spare clusters (1,400 cells, 18,725 um2) placed before the tree; output delays set against the ideal clock edge, moved by the reference pin's arrival; input hold left to the ECO; 11,009 decap cells of a placeholder 400 pF; the hold repair at global route padded every output path that met by 0.17 ns with 0.8 ns of delay cells: 654 cells (9,674 um2) at the output ports; area with spares, decaps and fill apart; not taken"
spare-reference,2026-12-22,b9e1869,routed,0.789,0.000,0.077,,0,793463,37658,"working tree: output delays keep the reference pin, moved by its late-to-early gap and the reconvergence credit; no hold cell at an output port; 11,012 decap cells of a placeholder 400 pF; sign-off --only structure,constrained,equiv,electrical,slack,placement: constrained, electrical, slack and placement passed, structure and equiv stopped on a tie net named as its tie cell (renamed in spare-final); not taken"
spare-decap,2026-12-22,b9e1869,final,,,,276,0,792621,37554,"working tree: spare-reference with 46,740 decap cells of 1.55 nF from the sizing estimate, all within 45 um of a switching cell; detailed routing clean in 2 minutes; the flow's own timing: setup +0.93 ns, hold +0.02 ns; superseded by spare-final, which renames the spares' tie nets"
spare-ties,2026-12-22,9593baa,sign-off,0.780,0.000,-0.009,278,0,811345,38954,"spare-decap with the spares' tie nets named apart from their cells (sign-off's netlist reader refused a net named as a cell); rebuilt from stage 7 byte for byte; make signoff with --record: SIGNOFF FAIL, 28 passed, slack failed on two scan paths of the tile buffer at the fast corner (-0.009 ns, +0.081 ns in the flow), whose capture clock passes a 1.6 mm clock net with 74 vias that the flow extracted at 2 ohms a via where sign-off takes the kit's 20; power 39.69 mW; area with spares 811,345 um2 (792,621 um2 without spares, decaps and fill); stopped during the measurements; not taken"
spare-final,2026-12-22,e81e97f,sign-off,0.788,0.000,0.023,278,0,811255,38915,"spare-ties with the ECO and the final stage extracting at the kit's cut resistances: 50 new cells in the ECO's repair, 14 in its hold repair; make signoff with --record: SIGNOFF PASS, 29 passed, power 39.70 mW; crosstalk failed on a reset net to clear pins, 740 um from a four-drive buffer (0.211 of the supply at the fast corner), and the power breakdown's own flop count took in the spare flops (fixed in cadadf1, 32.208 mW); stopped before the views; not taken"
spare-drivers,2026-12-22,df0e58a,final,0.768,0.000,0.029,,0,,,"working tree: spare-reset's routed block with the ECO giving a sixteen-drive driver to clock nets routed over 600 um (4 nets); sign-off --only slack,electrical failed electrical: a memory read data net routed again by the ECO loaded A_DOUT[45] with 110.8 fF against 64; the failing branch net of spare-reset already had a sixteen-drive driver; not taken"
spare-vias,2026-12-22,df0e58a,final,,,,,0,801279,,"working tree: spare-reset with the estimates of every stage from the clock tree on taking the kit's cut resistances, so that the tree is balanced on the vias that extraction sees; register clock spread 0.324 ns at the slow corner (spare-reset 0.363), memories 0.466 to 0.489 ns ahead; standard-cell area 801,279 um2 with spares, decaps and fill apart, over the target; crosstalk and sign-off not run; not taken"
spare-reset,2026-12-22,df0e58a,sign-off,0.770,0.000,0.026,323,0,812840,39238,"spare-final with the eight reset nets to clear pins whose pins span over 300 um at twice the spacing with an eight-drive driver; make signoff with --record: SIGNOFF PASS, 29 passed, power 39.98 mW; standard-cell area 794,116 um2 with spares, decaps and fill apart (make cell-area passed); 1 hold cell at the output ports, 209 input-port delay cells; crosstalk failed on two clock nets (0.248 on clknet_0__00510_, 0.217 on clknet_leaf_2__00530_) and the register clock spread is 0.363 ns, both in signoff/pending; 32.552 mW standard cells and clock, 53.156 mW in all; idle 4.8%, quarter 36.4%; the layout of release 1.4"
release-1.3-rebuild,2026-12-22,b0f0800,views,0.762,0.000,0.090,396,0,800341,38253,"fresh clone of release 1.3's commit, make gds and make views: synthesized, placed and final netlists, DEF and SPEF byte-equal to release-1.3's build, GDS and views' GDS equal by strmcmp, views equal but for the SPEF date lines and the power table's run name"
release-1.4,2026-12-22,18e3f09,signed off,0.770,0.000,0.026,323,0,812840,39238,"fresh clone beside the locked limits and empty build; signoff lock passed; make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS 30 passed (lock and record); same layout as spare-reset byte for byte, GDS equal by strmcmp; every own measurement passed but crosstalk (0.248 and 0.217 on two clock nets), cell-area 794,116 um2 passed; make signoff exited non-zero on the crosstalk miss"
eco-trial-decap,2026-12-22,b9e1869,metal eco,0.780,0.000,-0.009,,0,,,"metal-only ECO trial on a copy of spare-decap's final layout in a clone of its own (branch eco-trial): 3 spares, 11 nets routed again, base-layer XOR empty, equivalent to the changed RTL, sign-off drc and lvs passed; slack failed on the base's own two hold misses, and frozen could not read the base's tie nets named as their cells; superseded by eco-trial"
eco-trial,2026-12-22,f2d66d2,metal eco,0.770,0.000,0.026,,0,,,"metal-only ECO trial on spare-reset, branch eco-trial, not released (run record Metal-only ECO trial): s_cmd_tready drops for one cycle after a rejected packet; 3 spares, 11 nets routed again, 0 router markers, base-layer XOR empty; sign-off --only drc,lvs,slack,electrical,frozen passed; equivalent to the changed RTL"
release-1.4-stopped-1,2026-12-22,e228d5e,stopped,,,,,,,,"release run from a fresh clone of 8cc66be (the tree of e228d5e before its message was reworded), stopped after about ten minutes when the record run of spare-reset showed the views' read-back failing on the spare flops' clock pins (mended in f0e9990); nothing it built was compared"
release-1.4-stopped-2,2026-12-22,d230703,stopped,,,,,,,,"release run from a fresh clone, stopped after about ten minutes when CI on e228d5e failed the floorplan check's scan chains on the spare flops (mended in 18e3f09); nothing it built was compared"
clock-kit-vias,2026-12-22,0874f5d,final,,,,,0,,,"working tree: spare-reset with every estimate from the clock tree on taking the kit's cut resistances from one procedure beside the extraction, and setup repair after the tree moving no cell; the repair was still taken back (0.057 ns short of where it began); standard-cell area 804,394 um2 over the limit; crosstalk passed (0.147); build lost when the machine was replaced (run record Clock spread)"
clock-kit-wires,2026-12-22,0874f5d,final,,,,,0,,,"working tree: clock-kit-vias with each metal layer's sheet resistance at its default width from the technology LEF as well; the repair after the tree stood (2,281 buffers removed); area 795,442 um2; clock report passed; crosstalk passed (0.189); build lost when the machine was replaced (run record Clock spread)"
clock-final,2026-12-22,02e3db1,sign-off,0.582,0.000,0.042,,0,814207,,"clock-kit-wires with clock nets judged on the tree stage's global route (76 over 600 um, 55 above the leaves at the wide rule, 30 drivers made sixteen-drive), the spare flops on the register tree and the ECO fixing the clock network; register spread 0.215 ns, area 795,482 um2, crosstalk passed (0.190 on a reset net); make signoff with --record on 16eb05c: SIGNOFF PASS 29; std cells with the clock network 34.255 mW over the 33.5 mW target; build lost when the machine was replaced, rebuilt below"
clock-phases,2026-12-22,02e3db1,final,0.582,0.000,0.042,,0,,,"working tree: clock-final with setup repair after the tree naming the LEGACY phase of OpenROAD's repair in place of the router's own switch; every stage's database, netlist and DEF byte-equal to clock-final; taken into a458dd0"
clock-wide-1000,2026-12-22,02e3db1,final,,,,,0,,,"working tree: clock-final with the wide rule only above 1,000 um of global route and the balance's delay copies at most eight-drive, for power: 34.387 mW, above clock-final; not measured further before the machine was replaced; not taken"
clock-drivers-800,2026-12-22,02e3db1,final,,,,,0,,,working tree: clock-wide-1000 with a clock net's driver made sixteen-drive only above 800 um of global route: 33.877 mW; its other measurements were cut off when the machine was replaced; repeated below
clock-final-record,2026-12-22,a458dd0,sign-off,0.582,0.000,0.042,,0,814207,,"empty build on main, make signoff with --record VIEWS_RUN=clock-final: SIGNOFF PASS 29 passed, power 41.55 mW, exit 0 with every own measurement passed (crosstalk 0.190, clock report 0.215 ns, clock network, cell area 795,482 um2, antenna strict 0 markers, views 806 agree, final netlist equivalent); std cells with the clock network 34.255 mW (target 33.5 missed), idle 9.2%, quarter 39.3%; the same figures as clock-final"
clock-drivers-800-again,2026-12-22,a458dd0,final,,,,,0,,,"working tree: clock-drivers-800 written again on a458dd0, from an empty build: 33.877 mW as before (26 nets at the wide rule, 15 drivers made sixteen-drive); crosstalk failed on two reset nets (0.213 and 0.204 of the supply at the fast corner), register spread 0.263 ns over 0.25; area 791,986 um2; sign-off slack and electrical passed; not taken"
release-1.4-rebuild,2026-12-22,18e3f09,views,0.770,0.000,0.026,,0,812840,,"two fresh clones of release 1.4's commit, make gds and make views VIEWS_RUN=release-1.4 in each: synthesized, placed and final netlists, DEF, SPEF and views byte-equal between them, the views' SPEF but for its date line; GDS equal by strmcmp; final database, DEF and netlist equal by SHA-256 to the base hashes that the run record Metal-only ECO trial gives for spare-reset"
spare-gated-tie,2026-12-22,a458dd0,final,,,,,0,,,"working tree: clock-final with each cluster's two spare flops clocked by the cluster's spare clock gate, whose clock pin is a sink of the register tree and whose enable is tied low: 33.273 mW (34.255 on clock-final); the timer propagates the tie's constant through the gate, so the 80 spare flops have no clock arrival and the clock report failed on them, and the register spread was 0.264 ns; sign-off slack and electrical passed; not taken"
spare-gated-case,2026-12-22,a458dd0,final,,,,,0,,,"working tree: spare-gated-tie with a second clock gate in each cluster for the flops and the flops' gate timed open by case analysis in both modes: 33.537 mW; the setup repair after the tree was taken back whole and the area came to 803,284 um2, over the limit; the branch balance left the spare gates out, so the spare flops came 0.28 ns ahead of the register mean (spread with them 0.488 ns) and the register spread was 0.254 ns; not taken"
spare-gated,2026-12-22,2e38a9c,sign-off,0.929,0.000,0.054,,0,811509,38861,"spare-gated-case with the cluster's one clock gate clocking its flops (one low tie cell fewer a cluster) and the branch balance taking the cluster gates; empty build, make signoff with --record VIEWS_RUN=spare-gated: SIGNOFF PASS 29 passed, power 40.69 mW; own measurements passed: crosstalk 0.191 (reset net), clock report 0.198 ns, area 793,074 um2, std cells with the clock network 33.354 mW, idle 7.3%, quarter 38.0%, antenna strict 0 markers; the views' read-back failed on the timer's warning at the 40 cluster gates' enables and passed with 806 items after f1ce062; clock network, final equivalence passed run alone; the layout of release 1.5"
eco-trial-1.5,2026-12-22,81cfdbe,metal eco,0.582,0.000,0.042,,0,,,"metal-only ECO trial on clock-final, branch eco-trial-1.5, not released and superseded by the trial on spare-gated: bank-1 sequence bit on spare_17_00 (CLK=keep, +0.021 ns) and an XOR of cluster 23; 8 nets routed again, base-layer XOR empty, ECO netlist equivalent, sign-off drc, lvs, slack, electrical and frozen passed; base netlist's proof without answer"
eco-trial-1.5g,2026-12-22,b7ab5e8,metal eco,0.929,0.000,0.054,,0,,,"metal-only ECO trial on spare-gated, branch eco-trial-1.5g, not released (run record Spare flop trial): bank-1 sequence bit on spare_17_11 with its cluster gate tied open and an XOR of cluster 23; 9 nets routed again, no clock net, base-layer XOR empty, ECO netlist equivalent to the changed RTL, sign-off drc, lvs, slack, electrical and frozen passed, clock report passed (+0.025 ns); base netlist's proof without answer; sign-off's bench fails on the changed RTL"
release-1.5-stopped,2026-12-22,4f02746,stopped,,,,,,,,"release run from a fresh clone of 4f02746, stopped in its sign-off when CI on the same commit failed the floorplan check's bad input register_unclocked, whose expected words still had the plural of the release 1.4 count (mended in 346fd7e); its final DEF and netlist were byte-equal to spare-gated's"
release-1.5,2026-12-22,07375d2,signed off,0.929,0.000,0.054,,0,811509,38861,"fresh clone beside the locked limits and empty build; make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.5: SIGNOFF PASS 30 passed (lock), every own measurement passed, views 806 agree, final netlist equivalent, exit 0; signoff lock passed; same layout as spare-gated byte for byte, GDS equal by strmcmp"
main-rebuild-1.6,2026-12-23,db37ff0,gds,,,,,,,,"make gds of main from an empty build on a replaced machine, RTL of release 1.5: final database, DEF and netlist equal by SHA-256 to the recorded base files of spare-gated; the comparison base of the release run"
release-1.6,2026-12-23,a34e1d3,signed off,0.929,0.000,0.054,,0,811509,38861,"fresh clone beside the locked limits and empty build; make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.6: SIGNOFF PASS 30 passed (lock, size at 32,000 planned), every own measurement passed, views 806 agree, final netlist equivalent to the changed RTL, exit 0; signoff lock passed; synthesized netlist and layout byte-equal to main-rebuild-1.6, GDS equal by strmcmp"
