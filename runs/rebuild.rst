=======================================================================
Rebuild F2 from a clean checkout, and the ECO stage on the routed block
=======================================================================

1. Setting
==========

Run F2 is ``make signoff`` in a fresh clone of commit ``2bde642`` (RTL
frozen at ``cafccec``), with an empty build folder and the thread counts
that the make rules pin (8 for synthesis, floorplan, placement, global
routing and finish; 5 for the clock tree; 14 for detailed routing). Every
stage, the project's checks and ``signoff run signoff/mhc.toml -j 6`` ran
from that one checkout, in the make rules' order.

The first ``make signoff`` was stopped by the kernel's out-of-memory killer
14 minutes into detailed routing, when a second detailed routing (the ECO
trial of section 5) ran beside it: the router alone peaks at 33.2 GB of the
machine's 47 GB. A second ``make signoff`` in the same checkout went on
from the global-route database that the first had written (its stamp
unchanged) and ran to the verdict. Stage times: synthesis to placement
13 min, clock tree 22 min, global routing 34 min, detailed routing
1 h 22 min, finish, GDS and views 4 min, the project's checks 2 min,
sign-off 21 min.

F2 does not repeat F1 bit for bit. Synthesis wrote a different netlist from
the same inputs (registers that are equal across ranks were merged under
the name of one rank or another, ``u_insert.g_rank[2]`` against
``g_rank[3]``), and every later stage follows from it.

2. Placement, clock tree and global routing
===========================================

======================================  =============  =============
figure                                  F1 (P6)        F2
======================================  =============  =============
placed WNS / TNS, SS (ps)               -3.4 / -4.0    -9.3 / -18.9
standard cells placed                   54,476         54,399
clock tree: setup WNS / TNS (ps)        -6.94 / -21.9  -14.63 / -507
clock tree: hold WNS, FF (ps)           +9.39          +7.42
register spread, SS (ps)                86.2           142.2
port register spread, SS (ps)           28.5           87.8
SRAM clock pins before the mean, SS     16.9 to 49.6   10.0 to 42.6
SRAM clock pins before the mean, FF     14.9 to 34.0   5.1 to 30.6
hold buffers (at SRAM pins)             6,448 (20)     6,629 (87)
global route: overflow                  1 cell         0
global route: setup WNS, SS (ps)        -229.2         -403.1
global route: hold WNS, FF (ps)         -38.5          -18.3
======================================  =============  =============

The figures after the tree are the stage's own (``reports/4_cts_clock.rpt``,
placement estimates with clock wires on M4); those at global routing are on
global-route parasitics after repair. The clock tree script balanced F1's
port registers to 28.5 ps but left F2's at 87.8 ps: its gate balancing does
not hold the port registers for every placement.

3. Detailed routing and finish
==============================

Seven iterations, 26,636 violations after the first and none after the
seventh, in 1 h 22 min at 14 threads (peak 33.2 GB); 831,398 um of wire
and 789,307 vias; 3,458 of 3,458 SRAM signal pins reached
(``reports/5_route_pins.rpt``). The finish stage's own extraction read
-309.56 ps of setup at SS and -27.43 ps of hold at FF, the figures that
sign-off then read.

4. Sign-off
===========

``make signoff`` ran the project's checks and then the sign-off:

- four-state run: every control output known at every judged edge after
  reset; floorplan and scan target check: all pass; scan shift on the final
  netlist: all 8,731 scan flops traced in their chains; SLVT 4.1% of
  instances.
- ``signoff run signoff/mhc.toml -j 6``::

    PASS  lock, size, structure, crossings, design, coverage, bench, equiv,
          lvs, rtl, placement, parasitics, corners, grid, power, constrained,
          exceptions, sdc, gatesim, macros, ir, routing, drc, mutants
    FAIL  slack    setup/func/SS -0.30956 ns, u_stack.push_read_pointer_q_reg/QN
                   to u_stack.push_stage_depth_q[2]_reg/D, 970 of 19610
                   endpoints miss, 57.16 ns in all; setup/func/TT -0.090285 ns,
                   4 endpoints; hold/func/FF -0.027429 ns,
                   u_status.g_slot[189].overflow_q_reg/QN to
                   u_drain.candidate_overflow_q_reg/D, 10 endpoints;
                   hold/func/TT -0.012369 ns, 1 endpoint; hold/shift alike
    OPEN  electrical  slew/*/SS 441 pins over, worst place8126/A 0.6959 ns
                   (at most 0.32); TT 267 pins; FF 250 pins
    OPEN  clocks   port_skew/func/SS/core_clk 0.098627 ns (at most 0.053335),
                   u_drain.out_overflow_q_reg/CLK, 43 of 1624 port registers
                   over; slew/*/TT 187.88 ps (at most 60),
                   u_insert.g_rank[4].u_slice.rank_q[37]_reg/CLK, 181 of 8743
    OPEN  goals    bench_hit_rate 0.4987
    FAIL  record   setup_slack_ns -0.30956, recorded as -0.20894
    SIGNOFF FAIL mhc (not signed off): 24 passed; failed: slack, record;
      open: clocks, electrical, goals; not applicable: frozen, antenna,
      rebuilt, levels, faults

  The pending rows then named F1's figures, so the items that F1 had not
  missed (setup at TT, hold in shift mode) failed, and the record check
  compared with F1's recorded setup slack. The rows now carry F2's figures
  and causes (``signoff/pending``, commit ``ee79219``). A second
  ``signoff run signoff/mhc.toml -j 4 --record`` in the same checkout at
  that commit, on F2's unchanged files, wrote F2's figures to
  ``runs/signoff.csv`` and read::

    SIGNOFF OPEN mhc (not signed off): 24 passed; open: slack, clocks,
      electrical, goals; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

Figures: power 113.44 mW on the workload at TT, static drop 0.83%; clock
latency 459 ps at SS; die 278.208 x 174.960 um (48,675 um2), core
276.048 x 172.800 um (47,701 um2); sign-off's cell area 9,040.6 um2.

Worst setup path at SS (clock-expanded, ``timing/func/SS/setup.rpt``): the
launch clock reaches ``u_stack.push_read_pointer_q`` at 531 ps, the capture
clock reaches ``u_stack.push_stage_depth_q[2]`` behind the push-stage gate
at 499 ps, and the data path loses 288 ps at one NOR2x2 that a BUFx10
(``place6988``) drives through 55 fF of routed wire, and 93 ps on the last
wire into D (280 ps slew). 720 of the 970 failing paths start at the rank
registers ``u_insert.g_rank[*].u_slice.rank_q`` and end at their write
registers.

5. The ECO stage
================

Global routing's estimates miss the routed wires by 100 to 200 ps at this
size (F1: -138 ps after repair at global routing, -208.9 ps signed off;
F2: -90.9 ps after repair, -309.6 ps signed off), and the stage rules had
no repair after detailed routing. ``flow/eco.tcl`` (stage ``eco``, between
``route`` and ``finish``) extracts the routed block as the finish stage
does, repairs design rules, setup and hold on those parasitics (hold with
the kit's HB delay cells and a 10 ps margin), legalizes only the cells that
it added or resized, gives new global routes to the nets whose pins changed
or moved and removes their wires, and routes them in detail.

Trials on the routed databases:

===  ==============  =====================================================
run  database        result
===  ==============  =====================================================
E1   F1 5_route      repair: 53 buffers for 64 slew violations, 751 cells
                     resized (726 by threshold voltage), 23 hold buffers;
                     132 cells added, 744 changed, 2,329 nets to reroute;
                     setup -208.9 to -32.5 ps, hold -43.6 to +1.7 ps (changed
                     nets on placement estimates)
E2   F2 5_route      repair: 57 buffers for 78 slew violations, 339 cells
                     resized, 16 setup and 2 hold buffers; 188 cells added,
                     324 changed, 1,297 nets to reroute; setup -309.6 to
                     -59.6 ps, hold -27.4 to -9.7 ps (same estimates)
===  ==============  =====================================================

Two ways failed before the committed one. With incremental global routing
started before the repair, the repair's estimates stopped on routes loaded
from the database (GRT-0703). With the extraction in the same session as
the final ``write_db``, the router's patches were dropped from every wire,
and detailed routing then read 1.1 million violations in its first pass;
extraction now runs in a child session (``flow/extract.tcl``). With that,
E1's detailed routing read 8,497 violations at 90% of its first pass, after
23.5 minutes at 8 threads; it was stopped there to give the machine to F2.

E3 is the whole stage, ``make eco`` at 14 threads, on F2's routed database
in the build folder. Its first attempt was killed by the out-of-memory
killer in the router's first pass, while the ``--record`` sign-off ran
beside it. The second repeated E2's repair exactly, and its router ended
the first pass with 8,109 violations (about 24 minutes) and was at 70% of
the second pass, 4,969 violations, when this record was written. The
machine's session ended with E3's router at 80% of its second pass, with
3,436 violations (about 40 minutes in detailed routing), so E3 did not
complete and no result of the stage has been routed to the end or signed
off. Its log shows the first pass's 8,109 violations spread over every
layer from M1 to M7 (2,588 shorts, 1,953 metal spacing, 2,070 end-of-line
keep-out), not only at the pins of moved cells.

The stage has since been renamed post-route repair (``flow/post_route.tcl``,
``make post-route``), so that ECO names only the functional change.
