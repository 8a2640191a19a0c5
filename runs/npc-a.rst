=====================================
npc-a: abutting cells that break npc.2
=====================================

Run signoff-m left one npc.2 marker at katsura_bf_h4, at (1518.54, 676.18): an o21ai_0 abutting an and2_0
on its right. The closing manual names conb_1 beside o21ai_0 and and3_1; the flow pads conb_1 by one site on
each side in every legalization, but this pair has no conb_1.

scripts/npc_abutment.py (commit de4f3c0) reads the kit's cell GDS in place, takes each cell's NPC (95/20)
within 0.3 um of its two edges, abuts every ordered pair of the 427 cells that have NPC, and runs klayout's
space check at 0.27 um on the merged shapes. Its output:

::

   sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__conb_1
   sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__a311oi_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__a32oi_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a2111oi_0
   sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__a21boi_2
   sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and3_1
   sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0
   sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__lpflow_decapkapwr_12 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__and2_0
   sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__and2_0
   18 bad pairs among 427 cells with NPC

The signoff-m marker's pair is in the list, and so are the two pairs that the manual names. Every pair
holds and2_0 on its right or conb_1 on either side. and2_0's NPC ends 0.16 um inside its left edge over its
upper part; and2_1 has the same 2.30 um footprint and is in no pair. The flow therefore takes and2_0 out of
use in synthesis and in every step's dont-use list (commit de4f3c0) and keeps conb_1's padding.

The script is an analysis behind that choice, not a check of the layout, which is the signoff command's DRC.
Given a GDS whose only cell has no NPC (a scratch file), it stops with "no sky130_fd_sc_hd cell with NPC
shapes" and exit status 1; given a missing file, it stops on klayout's read error.
