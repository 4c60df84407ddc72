First placement at three lanes: scan chain order
================================================

Run ``place-l3-scan-across`` placed the netlist of commit a460dd8 and timed
it at the slow corner with ideal clocks. Its worst setup path ran from
``u_axi_rd.walk_row_base[0]`` through the 32-bit row-base adder to
``u_axi_rd.walk_row_base[31]``, with 0.13 ns to spare (an earlier netlist of
the same day missed by 0.10 ns on the same path).

The start flop's output carried 0.19 pF at a slew of 1.2 ns, with four
loads. Three of them sat within 20 um; the fourth was the scan input of
``u_lane[2].u_recon.history[73]``, 1,020 um away. The stitching script sorts
each half strip by row band and then across, but the two stable sorts ran in
the wrong order, so the chains ran across their strips first. 4,451 links of
the 7,944 spanned more than 200 um.

With the sorts swapped (commit b3bf3a7, run ``place-l3``) 16 links exceed
200 um, all at the turn of a chain or the change of strip, and the chains
total 134 mm of estimated wire. The worst setup slack rose to 1.33 ns with
no negative slack, and the row-base adder path left the 200 worst ends.
Chain lengths are 992 to 994 flops.
