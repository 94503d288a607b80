.. ============================================================================
.. closure.rst  Run F3, the first closure run after F2
.. ============================================================================

===========================
Run F3: closure after F2
===========================

1. Inputs
=========

F3 is ``make`` at commit ``ce4dfc8`` for the RTL and ``56c1aff`` for the flow
scripts, in a build folder of its own, stage by stage: synthesis, placement (8 threads), the
clock tree (5 threads) and global routing (8 threads). Against F2 it carries
the RTL changes listed in the Specification, section 18 (the distance
compare registered in stage Q, a bank address register in every slice, the
copies of the push read pointer and the insertion phase, and the drain
change D1), and the flow changes below.

================================  ==========================================
stage                             change against F2
================================  ==========================================
synthesis                         registers with the keep attribute keep
                                  their flops; inserted buffers named after
                                  the wires they drive
placement                         design rules repaired again after
                                  legalization
clock tree                        gates at their registers, clusters sized
                                  from the leaf slew limit, every register
                                  net balanced (``runs/clock_tree.rst``)
global routing                    timing-driven routes, hold cells kept off
                                  setup paths, a fresh route after hold
                                  repair (``runs/correlation.rst``)
================================  ==========================================

2. Synthesis
============

Synthesis gave 53,398 cells and 23,364 um2 with the macros. Two syntheses of
the same commit, F3's own and a second one later in another folder, wrote
byte-identical netlists (md5 ``49f85a37612ecf3d18f973f292a55088``), as did
two syntheses of the commit before the drain change. Before the renaming of
inserted buffers, two syntheses of one commit had differed in the order of
their buffers' names.

3. Placement and clock tree
===========================

Placement read -11.8 ps WNS and -24.9 ps TNS at SS on placement estimates
(F2: -9.3 and -18.9 ps), with 9,053 scan flops in nine chains. The clock
tree's figures are in ``runs/clock_tree.rst``: the registers spread by
58.5 ps at SS before repair and by 86.4 ps after it (F2: 142.2 ps), with
6,511 hold buffers and none at an SRAM pin (F2: 87). Setup after the tree
read +8.07 ps.

4. Global routing
=================

The timing-driven route (``-critical_nets_percentage 10 -resistance_aware``)
needed extra iterations to clear its overflow and took 24 min 40 s, against
about 10 minutes for a plain route. It ended with no overflow anywhere, and
1,020,098 um of wire. The table compares F2 and F3 at the steps of the stage,
at SS on global-route parasitics.

================================  ============  ============
step                              F2 WNS (ps)   F3 WNS (ps)
================================  ============  ============
after the clock tree (estimates)  -14.63        +8.07
global routes, before repair      -290.67       -94.87
after design repair               n/m           -97.98
after setup repair                -90.86        +0.31
after hold repair and new routes  -403.14       -126.91
after the last repair             n/a           -12.84
hold at the stage's end           -18.28        -14.51
TNS at the stage's end            -60,445       -21.8
================================  ============  ============

The gap between the tree's estimates and the first global routes fell from
276 ps to 103 ps. Register arrivals on the global routes spread by 70.8 ps
(F2: 159.9 ps), and the port registers by 70.8 ps (F2: 101.1 ps).

Hold repair added 381 hold cells, and none of them sat on a path without
setup slack, so the removal step took none out. The fresh route after it
took 10 min 57 s with no overflow, and read -126.91 ps, 127 ps below the
routes that it replaced. How much of that step comes from the new routes and
how much from the hold cells was not separated. The last design and setup repair brought the stage to
-12.84 ps at SS (``u_stack.pop_read_pointer_q`` to the push stage's clock
gate enable) and -14.51 ps of hold (``u_status.g_slot[51].state_q[1]`` to
``u_status.g_slot[66].depth_q[1]``), on 1,010,242 um of global routes with
no overflow. The whole stage took about 75 minutes, against 34 in F2.

5. Detailed routing
===================

``make post-route`` in F3's folder routed the block in detail at 14 threads:
26,637 violations after the first pass, 4,860 after the second, 199 after
the fourth and 0 after the fifth, in 1 h 37 min (peak 33.6 GB), with
865,311 um of wire and no SRAM pin unreached. The post-route repair started
after it.

6. Not yet run
==============

The post-route repair, the finish stage, the views and sign-off of F3 had
not completed when this record was written, so F3 has no extracted figures,
and the correlation study's after-table (placed and global-route slack
against extraction on the same paths) is still open.
