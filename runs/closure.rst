.. ============================================================================
.. closure.rst  Runs F3 to F6, the closure runs after F2
.. ============================================================================

=====================================
Runs F3 to F6: closure after F2
=====================================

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
read -91.01 ps (TNS -2,569.6 ps) and hold +5.52 ps. An earlier version of
this record gave +8.07 ps for setup: that figure is the fast corner's hold
slack in the stage's log, misread (the stage's setup report,
``4_cts_setup.rpt``, gives -91.01 ps).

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
after the clock tree (estimates)  -14.63        -91.01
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

6. Post-route repair
====================

The extracted routed block read -47.71 ps of setup at SS on 45 endpoints
(TNS -715 ps) and -14.68 ps of hold at FF, against -12.84 and -14.51 ps on
global routes (correlation K2 in ``correlation.rst``). Design, setup and
hold repair on those parasitics took it to +0.54 ps and +10.04 ps, with 43
to 49 cells added. Four tries were needed before the stage's router ran
through:

==========  ==============================================  ==========================================
try         stage as run                                    outcome
==========  ==============================================  ==========================================
1           377 nets rerouted, Vt swaps included            DRT-1231 at
                                                            ``u_status.g_slot[186].count_q[1]_reg/SE``;
                                                            the retry found no pin in the message
2           retry reads the router's log                    second router run killed for memory
                                                            beside another session
3           152 nets (footprint changes only), registers    three router runs, each stopped at
            kept at their size, nets over 50 pins kept      another SE pin (g_slot[186], [111],
            from buffering                                  [74]), the third in the second pass
4           as 3, and every scan enable net (451) routed    see below
            afresh
==========  ==============================================  ==========================================

In a repair-only run of the stage, neither of the first two blocked cells
nor any neighbour within 0.4 um had changed. Each stop was on a scan enable
net of about 27 pins that the repair had not touched, and the pin was
routed once its net's wires were removed, so the stage now routes all of
them afresh before the router starts.

The fourth try's router ran six passes (6,754, then 1,946, 50, 14, 14 and
0 violations) in about 78 minutes at 14 threads, peak 36 GB. Extracted
again, the block read -31.17 ps at SS and +14.48 ps of hold.

7. Sign-off of F3
=================

``make signoff`` in F3's folder then finished the block, streamed the GDS,
wrote the views, passed the project's checks (scan shift 11 of 11 with all
9,053 scan flops traced, four-state, SLVT 1.9%, floorplan) and ran
sign-off. Its verdict was SIGNOFF FAIL. The table compares it with F2.

==========================  ==============================  ==============================
item                        F2                              F3
==========================  ==============================  ==============================
setup at SS                 -309.6 ps, 970 endpoints        -31.2 ps, 13 endpoints, TNS
                                                            -165 ps
setup at TT                 -90.3 ps                        +134.5 ps
hold, worst corner          -27.4 ps at FF                  +7.3 ps at FF (met)
port skew at SS             98.6 ps (limit 53.3)            45.2 ps (met)
clock pin slew at TT        187.9 ps, 181 pins              149.8 ps, 201 pins
slew pins at SS             441                             5, worst 340.6 ps at
                                                            ``_47136_/C1``
routing, LVS, parasitics    pass                            fail: 49 open nets
die area                    48,675 um2                      48,978 um2 (goal 48,700)
power, IR drop              113.4 mW, 0.83%                 113.8 mW, 0.82%
DRC                         pass                            pass
==========================  ==============================  ==============================

The worst setup path runs from ``u_stack.result_slot_q[1]`` to the clock
gate enable ``u_status.g_slot[134].u_gate.u_icg/ENA``, one of the gating
checks of trial T7. Sign-off's lines for the new failures read::

    routing fail opens | 49 of 71456 signal nets open: net20799 (hold20808/Y on M1
      at 54.605 75.024 um does not reach _44574_/A), net20786 (rebuffer20794/A ...
    goals fail die_area_um2 | 48978 (at most 48700)

The 49 open nets match the 49 cells that the post-route repair added
(``hold*``, ``rebuffer*``, ``load_slew*``, ``wire*``), although the router
reported no violation. Their cause was not found in this run. The die grew
because the floorplan sized the core from the netlist again, and F3's
netlist is larger than the frozen RTL's. The floorplan now uses the
frozen core (276.048 x 172.800 um, die 278.208 x 174.960 um, 52.33% by the
plan's definition), which no routed run has used yet.

8. The clamp ECO on F3
======================

The ECO stage ran on F3's final database within the same ``make
signoff``. The patch added 254 cells and removed 252, rewired 41 pins and
sent 639 nets to the router. Paths through the new cells read +7.86 ps of
setup at SS and +10.44 ps of hold at FF on placement estimates after the
patch's setup and hold repair. Its detailed route had 9,808 violations
after the first pass and was still running when this record was written,
so the ECO has no routed result or sign-off yet.

9. Not run
==========

The routed ECO, its views and the sign-off of ``mhc_eco`` did not complete.
Sign-off's record check failed because ``runs/signoff.csv`` still holds
F2's figures; F3 was not recorded with ``--record``, since its verdict has
failures outside the pending list.

10. The cause of F3's open nets
===============================

F3's ``5_3_post_route.odb`` holds the 49 nets with no wires at all, so
the detailed router never routed them. A test on F3's ``5_route.odb``
found why: a net that exists without wires before
``global_route -start_incremental``, and that is marked for the
incremental router by taking one pin off and on again, comes out of
``-end_incremental`` with no guides, while the same net made after the
start gets them. The repair makes its new nets before the start (with
the incremental router started, its estimates stop on routes loaded from
the database, GRT-0703), and the detailed router then skips a net
without guides and reports no violation. The ECO's global stage had the
same fault: 314 of its nets, the clamp patch's new nets and F3's 49 among
them, had neither wires nor guides.

``flow/reroute.tcl`` now makes every changed net without wires again while
the router is started (a new net takes over its pins, name, type and
rules), and both stages stop when a changed net has no guides after the
incremental route. ``scripts/reroute_probe.tcl`` shows the check failing
on the old marking and passing on the new one (``runs/checks.rst``). The
ECO's global stage also routes every scan enable net afresh, as the
post-route stage does, since its router stopped on
``u_insert.compare_record_q[4]/SE`` (DRT-1231), and the post-route repair
fixes slew with a 10% margin, since F3 ended with five pins 0.1 to 20.6 ps
over the 320 ps limit on nets of two to six pins.

11. Run F4
==========

F4 runs the RTL of F3 (``ce4dfc8``) with the frozen outline, the clock tree
of trial T13 and a 30 ps setup margin at global routing. Its placement is
trial P8: -2.0 ps WNS and -6.2 ps TNS at SS placed, 52.33% utilization.
Its tree is T13's (``runs/clock_tree.rst``, section 6): -15.42 ps setup and
TNS -75.6 ps after repair on placement estimates, 5,729 hold buffers, none
at an SRAM pin.

Global routing (``make grt``, commit 0e2ed43) ended with no overflow
anywhere and no overflow in the macro channels. The timing-driven route
took 7 min 13 s (F3: 24 min 40 s). At SS on global-route parasitics:

================================  ============  ============
step                              F3 WNS (ps)   F4 WNS (ps)
================================  ============  ============
after the clock tree (estimates)  -91.01        -15.42
global routes, before repair      -94.87        -36.03
after design repair               -97.98        -35.24
after setup repair                +0.31         +5.68
after hold repair and new routes  -126.91       -86.46
after the last repair             -12.84        +20.89
hold at the stage's end           -14.51        -3.21
TNS at the stage's end            -21.8         0.0
registers' spread, SS, before     70.8          49.1
repair (ps)
================================  ============  ============

The setup repairs aimed at +30 ps (the margin); the last one stopped at
its 200 iterations with +20.89 ps. Detailed routing started from this
database in ``make signoff`` at the same commit.

Detailed routing (the route stage at 14 threads) ended with 0 violations
after eight passes (27,728 after the first; F3: 26,637) in 1 h 55 min, with
every one of the 3,458 SRAM signal pins reached and 847,558 um of wire
(F3: 865,311 um).
The post-route repair started at once on the routed database. Extracted,
the routed block read -46.77 ps of setup at SS on 12 endpoints (TNS
-187.9 ps, worst ``u_stack.test_depth_q[3]``), hold +4.20 ps at SS and
0.00 ps at FF, and 64 slew pins over 320 ps, worst 392.8 ps at
``_70781_/C2``. Global routes had read +20.89 ps on the same netlist, so
they were 67.7 ps optimistic at the block's worst path (F3: 34.5 ps);
the paths have not been compared one by one. The repair fixed 89 slew
nets with 80 buffers, took setup to +0.755 ps with 11 resized cells and
3 buffers, and hold to +20.59 ps at SS and +10.14 ps at FF with 12 hold
buffers, on estimates for the changed nets: 96 cells added, 2 changed,
192 nets to reroute. Every changed net had guides after the incremental
global route (96 of them made again), and 449 scan enable nets were
routed afresh. Its detailed routing, the extraction after it and the
later stages had not finished when this record was written.

12. Run F5
==========

F4's build folder was lost with the machine that held it, before its
post-route repair had finished. F5 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``fd828a7`` into an
empty build folder, with an empty home folder: the RTL of F3 and F4
(``ce4dfc8``) and F4's flow (``0e2ed43``; the later commits touched only
records, README and ``signoff/pending``). Every stage ran from that one
checkout at the thread counts that the make rules pin.

F5 repeats F4 exactly up to detailed routing, which shows that the flow
repeats at its pinned thread counts and that F4's tree, made by the
committed script in another folder, is the script's:

==========================================  ============  ============
figure, SS unless stated                    F4            F5
==========================================  ============  ============
placed WNS / TNS (ps)                       -2.0 / -6.2   -2.0 / -6.2
after the tree, repaired, WNS / TNS (ps)    -15.42 /      -15.42 /
                                            -75.6         -75.6
hold buffers after the tree                 5,729         5,729
design area after the tree (um2)            26,037        26,037
global routes, before repair (ps)           -36.03        -36.03
after design repair (ps)                    -35.24        -35.24
after setup repair (ps)                     +5.68         +5.68
after hold repair and new routes (ps)       -86.46        -86.46
wire after the new routes (um)              n/r           995,734
end of global routing, setup / hold (ps)    +20.89 /      +20.89 /
                                            -3.21         -3.21
TNS at the stage's end (ps)                 0.0           0.0
global-route overflow                       0             0
==========================================  ============  ============


Detailed routing ended with 0 violations after eight passes (27,728 after
the first, as in F4) in 2 h 12 min at 14 threads (peak 32.6 GB), every one
of the 3,458 SRAM signal pins reached, and 847,560 um of wire against F4's
847,558 um: the router's result differs from F4's by 2 um of wire, so the
detailed router does not repeat bit for bit at 14 threads while every
earlier stage does. Extracted before the post-route repair, F5 reads what
F4 read: -46.77 ps setup at SS on 12 endpoints (TNS -187.9 ps, worst
``u_stack.test_depth_q[3]``), hold +4.20 ps at SS and 0.00 ps at FF, 89
slew nets. Correlation K3 (``correlation.rst``, section 7) compares its
failing paths with the estimates. The post-route repair made the same
changes as F4's (80 buffers on 89 slew nets, 11 resized cells and 3
buffers for setup, to +0.755 ps on its estimates, and 12 hold buffers).

The post-route repair's detailed routing did not converge as F3's had.
F3's fourth try went 6,754, 1,946, 50, 14, 14 and 0 violations; F5's
router read 13,211 after its first pass (21 min), 7,403 after the second
and 7,133 after the third (about 18 min a pass, peak 35.1 GB). Of the
7,133, 5,181 are metal spacing on M1, a count that stayed the same from
the first pass on, and 1,586 metal spacing on M2. A count that the passes
never lower points at shapes that the router does not own, pin and
obstruction shapes of cells, so the cells that the repair placed or moved
(98 legalized, at most 17.7 um) are the first suspects; F3's repair
legalized its cells the same way without this, and F4 read the same
13,211 after its first pass. The router's violation report is written only
every ten passes or at the end, and the run was stopped in its fourth
pass, so the shapes have not been located. The next step is to route the
repaired database (``5_3_post_route_repair.odb``, which the stage writes
with ``POST_ROUTE_STEP=repair``) with the violation report written after
the first pass, and to read where the M1 spacing lies.
F5 therefore has no post-route database and no sign-off verdict.

13. Run F6
==========

F6 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, with an
empty home folder, of the commits named below, in the build folder of F5.
The stages up to detailed routing kept F5's results, since their inputs'
content stamps were unchanged (no commit after ``fd828a7`` touched a base
stage's input before the post-route stage); the post-route stage and every
later one ran afresh at each try. The tries differ only in
``flow/post_route.tcl`` and ``flow/reroute.tcl``.

==========  ===========  ====================================================
try         commit       post-route stage
==========  ===========  ====================================================
1           ``9d93183``  setup repaired with a 30 ps margin; the router's
                         violation report written after every pass
2           ``6d828a7``  as 1, the clock nets' non-default rules taken off
                         while the router runs
3           ``2f7e636``  the stage in rounds, each in a session of its own
4           ``3f9f098``  later rounds by Vt swaps, delay cells and slew
                         buffers instead of the repair commands
==========  ===========  ====================================================

The M1 spacing violations. Try 1 repaired the extracted block to +29.80 ps
on its estimates (139 cells resized, 126 of them Vt swaps, 3 setup
buffers, 80 slew buffers, 12 hold buffers; 96 cells added, 14 changed, 235
nets rerouted, and the 449 scan enable nets). Its router read 13,749
violations after the first pass and 7,390 after the second, with 5,181 M1
spacing violations in both, as in F5. The report after the second pass
placed every one of them on a clock net: 505 nets, each carrying the
clock tree's non-default rule (``CTS_NDR_*``, 36 nm spacing on M1 against
the kit's 18 nm), between the net's wire and a register or the M1 rails
at the register clock pins. The first detailed route honoured the rule and
ended with no violation, but a router session that starts from the routed
wires reads the rule's spacing against the access shapes that it left. Try
2 takes the rules off the 717 routed nets that carry them while the
router runs and puts them back before the database is written, so that the
router checks those wires against the kit's own spacing. Its router ran
6,783, 663, 286, 9, 2 and 0 violations in 12 min 34 s at 14 threads (F5's
first pass alone took 21 minutes; peak 32.5 GB).

Sign-off of try 2. Extracted after the stage, the block read +5.20 ps of
setup at SS, -1.25 ps of hold at FF and one pin over the slew limit.
``make signoff`` finished the block, streamed the GDS, wrote the views,
passed the project's checks (scan shift 11 of 11 with 9,053 scan flops
traced, four-state, SLVT 1.5%, floorplan and scan targets, clock tree
report) and ran sign-off, whose verdict was SIGNOFF FAIL on three items
and on the pending rows under which nothing failed any more:

==========================  ==================================================
item                        try 2 of F6
==========================  ==================================================
setup at SS                 +5.20 ps (met)
hold at FF                  -1.25 ps, 1 of 20,411 endpoints:
                            ``u_stack.g_response[0].tcull_q[17]_reg/QN`` to
                            ``u_stack.g_response[1].tcull_q[1]_reg/SI``
slew at SS                  1 pin, ``place6691/A`` 352.5 ps (at most 320)
clock pin slew at TT        52.3 ps, worst
                            ``u_status.g_slot[185].state_q[0]_reg/CLK``
                            (met; F3: 149.8 ps on 201 pins)
port skew, core clock       28.0 ps at SS, 29.7 ps at TT, 32.9 ps at FF
                            (met, at most 53.3)
register skew at SS         62.3 ps; insertion delay 374.4 ps at SS
routing, LVS, DRC           pass; 843,216 um of wire
die area                    48,675 um2 (goal at most 48,700: met)
power, IR drop              114.9 mW on the workload at TT; 0.82% on VDD
                            and 0.81% on VSS (at most 2.5%)
instances                   66,516 placed (48,418 logic cells), 53,381 from
                            synthesis
==========================  ==================================================

The hold miss and the slew pin are each one path. The slew pin is a
two-pin net of 74 um between cell origins from an OA21x2, which the
repair's ``repair_design`` counted as repaired without a change, since it
buffers by the Steiner estimate. The hold path read 0.00 ps before the
repair and, after its rerouting, -1.25 ps.

Rounds. Try 3 runs the stage in rounds: each round extracts the database
that the last wrote and, while setup, hold or slew fail, repairs, reroutes
the changed nets and writes the database again, at most three rounds,
each in a session of its own. Its first round (now without pin swaps, which
stopped a second round on a kept net with ODB-0372, and with a BUFx4
halfway along the slew pin's net) routed clean in the same way, but read
-12.45 ps of setup and -0.54 ps of hold once extracted: the worst path ran
through the new BUFx4, which still took 312 ps of slew from the OA21x2 over
the rerouted wire. Its second round's ``repair_timing`` stopped with a
segmentation fault in the global router's database callback
(``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``), and make
removed the stage's database. Plain ``swapMaster`` calls on the same cells
in a session of their own did not fail, and ``insert_buffer`` in such a
session stopped with EST-0104 (inconsistent parasitics state). Try 4
therefore takes a later round's misses by database commands alone: the
failing setup paths' logic cells go to SLVT (same footprint, pins and
wires, so the extraction stays valid), each hold miss gets a delay cell
before its pin and each slew pin a buffer beside its driver, legalized
alone; a round that changes no net writes the database without routing,
and a round that stops with an error leaves the previous round's database.
On try 3's first-round database its second round made 10 cells SLVT
(setup +3.28 ps on the extracted wires) and put one delay cell before the
scan input (a repair-only run of the round). The first round's slew buffer
now stands beside its driver and is a BUFx6f.

Try 4 ran the stage to its end in 45 minutes at 14 threads:

==========  ==========================  ==================================  ==========================
round       extracted before it (SS     changes                             router (violations after
            setup / FF hold / slew)                                         each pass)
==========  ==========================  ==================================  ==========================
1           -46.77 ps / 0.00 ps / 65    93 cells added, 19 changed (one     6,550, 679, 306, 11, 2, 0
            pins                        BUFx6f beside the slew pin's        in 15 min 7 s, peak 33.0
                                        driver), 244 nets and the 449 scan  GB
                                        enable nets rerouted
2           +3.21 ps / -0.49 ps / 0     one delay cell (HB1xp67) before     4,512, 503, 177, 16, 1, 1,
                                        the scan input that missed hold;    0 in 13 min 2 s
                                        2 nets and the 449 scan enable
                                        nets rerouted
3           +3.22 ps / +8.19 ps / 0     none: nothing fails                 not run
==========  ==========================  ==================================  ==========================

Sign-off of try 4. ``make signoff`` then finished the block, streamed the
GDS, wrote the views and passed the project's checks (scan shift 11 of 11
with all 9,053 scan flops traced, four-state 11 of 11, SLVT 1.5% of
66,514 instances, floorplan and scan targets, the clock tree report).
Sign-off's verdict on ``mhc`` was SIGNOFF PASS, with 28 checks passed and
none pending (``signoff/pending`` is empty)::

    SIGNOFF PASS mhc: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

``record`` wrote its 16 figures to ``runs/signoff.csv`` (``--record``).
The table compares the verdicts of F3, try 2 and try 4.

==========================  ====================  ====================  ==============================
item                        F3                    F6, try 2             F6, try 4
==========================  ====================  ====================  ==============================
setup, func, SS             -31.2 ps, 13          +5.20 ps              +3.22 ps (``u_launch.staged_q``
                            endpoints                                   to ``u_status.g_slot[82]``
                                                                        gate enable)
setup, func, TT / FF        +134.5 ps / n/r       n/r                   +156.2 ps / +215.4 ps
hold, worst corner          +7.3 ps at FF         -1.25 ps at FF        +7.73 ps at FF (``drain_ready``
                                                                        to ``u_drain.out_beat_q[2]``)
slew pins over 320 ps       5                     1                     0, worst 312.7 ps at SS
clock pin slew at TT        149.8 ps, 201 pins    52.3 ps               52.3 ps, 0 of 9,065 pins
port skew, core clock       45.2 ps at SS         32.9 ps at FF         34.6 ps at FF (at most 53.3)
routing, LVS, DRC           49 open nets          pass                  pass, 842,694 um of wire,
                                                                        818,396 vias
die area (goal 48,700 um2)  48,978 um2            48,675 um2            48,675 um2
power at TT, IR drop        113.8 mW, 0.82%       114.9 mW, 0.82%       114.9 mW, 0.82% (VDD)
verdict                     SIGNOFF FAIL          SIGNOFF FAIL          SIGNOFF PASS
==========================  ====================  ====================  ==============================

What sign-off does not judge. The project's clock tree report
(``scripts/clock_report.tcl``) reads every clock pin, the SRAM clock pins
included, at each corner. It finds the registers spread by 61.7 ps at SS
(52.3 ps at FF), the port registers within 34.6 ps of the register mean,
and the SRAM clock pins from 53.4 ps before to 17.6 ps after that mean at
SS. Its clock pin slew exceeds 60 ps at 13 SRAM clock pins at TT (worst
77.2 ps at ``u_stack.g_bank[1].u_bank.u_macro/clk``) and at 854 pins at SS
(worst 117.7 ps), while sign-off's clock slew check reads the 9,065
register clock pins at TT. The closure target of no clock pin over 60 ps
at any corner is therefore not met, and stays open.

Left open by this run: the clamp ECO on F6's final database (section 14),
the correlation item (global routes 60.5 ps optimistic on
F5's failing paths, correlation K3), and the clock pin slew above.

14. The clamp ECO on F6
=======================

The ECO stage started on F6's final database within the same ``make
signoff``, after the base's verdict. The patch added 265 cells and removed
296, and the stage removed 9,464 fill cells around the changed cells and
sent 657 nets and the 449 scan enable nets to the router. Before repair,
the paths through the new cells read -5.60 ps of hold at SS and -25.63 ps
at FF, on placement estimates for the new nets::

    Startpoint: u_launch.tmax_q[14]_reg
    Endpoint: u_cull.write_distance_q[14]_reg
    Corner: fast
      193.06 ^ u_launch.tmax_q[14]_reg/CLK      (gated launch clock)
      241.50 v u_cull.write_distance_q[14]_reg/D (through eco_cell_81, eco_cell_82)
      252.27 ^ u_cull.write_distance_q[14]_reg/CLK
      -25.63   slack (VIOLATED)

The clamp's new culling update reaches ``write_distance_q`` from
``tmax_q`` through two gates (48 ps at FF), between a launch clock 59 ps
earlier than the capture clock. ``repair_timing -hold`` then reported 7
endpoints, worst -1.39 ps, and inserted no cell (RSZ-0064), and its own
report after the repair read +11.29 ps at FF, with no cell changed: the
repair reads the nets that it tried and restored on placement estimates,
as the post-route stage's second round found (section 13). The ECO's
hold misses therefore stand unrepaired. The stage's detailed routing
read 14,493 violations after its first pass (8 minutes at 14 threads,
mostly shorts and end-of-line keep-outs on M2 to M4), then 1,495, 765, 12
and 0. Extracted, the routed ECO read the paths through the new cells
very differently from the estimates:

==========================  ======================  ======================
paths through new cells     before repair           routed, extracted
                            (estimates)
==========================  ======================  ======================
setup at SS                 +236.05 ps              -194.77 ps
hold at SS                  -5.60 ps                +66.72 ps
hold at FF                  -25.63 ps               +13.50 ps
==========================  ======================  ======================

The worst setup path runs from ``u_apb.hits_n_active_q[3]`` through the
clamp's new culling update to ``u_cull.write_distance_q[26]``, through
eight of the patch's cells, with 240 ps of slew at ``eco_cell_154`` (an OAI22x1) and
243 ps at the base's ``_73780_`` (an AND4x1) that now drives the new cells.
The patch's cells stand where the ECO stage placed them, in the room
beside the insertion control, so their nets are long, and the estimates
before repair missed that. The hold misses of the estimates did not
survive routing. ``make signoff`` then finished the ECO, streamed its GDS,
wrote its views (the view check passed), counted 265 cells added, moved
or resized against the limit of 400, and passed the SLVT share (1.5%).
Sign-off of ``mhc_eco`` was still running when this record was written.
The checks that had ended were these:

==============  ==========================================================
check           result on ``mhc_eco``
==============  ==========================================================
frozen          pass, 5 of 5
bench, design,  pass (16 bench runs on the patched RTL)
coverage
equiv, lvs      pass
slack           fail: setup -194.77 ps at SS, 197 of 20,417 endpoints,
                7.55 ns in all; every other item passes
electrical      fail: 160 slew pins over 320 ps at SS (worst
                ``eco_cell_16/A1``, 517.9 ps), 85 at TT, 31 at FF; four
                APB address ports (``apb_paddr[2]``, ``[3]``, ``[10]``,
                ``[11]``) meet the patch's logic with no buffer between
placement,      pass
grid, corners
==============  ==========================================================

So ``mhc_eco`` cannot pass as built; its misses are not in
``signoff/pending``, since its verdict had not been reached.

A hold step for the ECO stage (delay cells before the endpoints that
``repair_timing`` left, commit ``82963ff``) put 27 delay cells before 26
endpoints in a run of the stage through its global routing. It was taken
out again (commit ``9cc1e34``), since routed the same
endpoints met hold and missed setup. The next steps are to place the
patch's cells beside the cells that they connect to, to judge the new
paths on the routed ECO, and to repair them there in rounds as the
post-route stage does.


15. Run F7: the clamp ECO repaired on its routed database
=========================================================

F7 is ``make signoff SIGNOFF_FLAGS=--record`` in the clean clone that ran
F6, checked out at commit ``23153ed``. The base's stages were kept by
their content stamps (their inputs are those of F6, and F5's up to
detailed routing), and the base's sign-off ran again: SIGNOFF PASS on
``mhc`` with F6's figures. The ECO's synthesis and patch were F6's (inputs
unchanged); its placement stage and its detailed routing had run in the
same folder as make targets at ``f31b2aa``, whose inputs to them equal
``23153ed``'s, and ``make signoff`` found them current. The routed repair,
the finish, the views, the project's checks and the sign-off of
``mhc_eco`` ran inside ``make signoff``. Verdict: SIGNOFF PASS on
``mhc_eco`` (29 passed; not applicable: antenna, rebuilt, levels, faults,
record), and ``runs/signoff.csv`` renewed for both revisions.

15.1 Why F6's ECO missed by 195 ps
----------------------------------

The ECO stage (``flow/eco.tcl``) reads the base's extracted parasitics
by net name. A touched net kept the parasitics of its base version, a
new net had none, and the paths through the patch were judged at their
pin capacitance alone: +236 ps before repair, -194.77 ps once routed and
extracted. The repair therefore did nothing on those paths. The fix
re-estimates every touched and new net from placement after the base's
parasitics are read (661 nets). On the same patch the paths through the
new cells then read -127.24 ps at SS before repair, where F6's routed
result read -194.77 ps. Three further changes:

- The repair's scope takes every cell on a touched net, drivers and loads,
  besides the new cells and the cells whose pins the patch moved; F6's
  worst routed path lost 158 ps in a base AND4x1 (``_73780_``) that the
  patch had given 24 loads. The first try with drivers alone stopped with
  RSZ-3006, since the repair cannot buffer a net in front of a dont-touch
  load.
- New loads on an input port's net move behind the port's buffer. The
  synthesized netlist reads the port; the database has a buffer behind
  every input port. Four loads moved (``apb_paddr[2]``, ``[3]``, ``[10]``,
  ``[11]``, which F6's sign-off had failed).
- The routed ECO is judged and repaired in rounds (``flow/eco_repair.tcl``,
  ``make eco-repair``), with the post-route stage's procedures read from
  ``flow/post_route.tcl`` up to its Rounds section (that script is an
  input of the signed-off base and stays as it is). Everything outside the
  ECO's scope is dont-touch for the repair commands; later rounds swap to
  SLVT only cells inside the scope. Every filler is removed before a repair
  round and the final session fills the block with fill of its own prefix.

15.2 The stages
---------------

==================================  ==========  ==========  =================
step (SS setup unless stated)       setup (ps)  hold (ps)   changes
==================================  ==========  ==========  =================
placement estimates, before repair  -127.24     +25.30 FF   306 cells added,
                                                            18 changed
placement estimates, after repair   +31.00      +25.30 FF   (margin 30 ps)
routed and extracted                -85.19      +7.81 FF    38 slew pins
repair round 1, routed              -13.46      +7.81 FF    9 buffers, 27
                                                            resized, 33 nets
repair round 2 (Vt swaps only)      +6.85       +7.81 FF    22 cells SLVT
round 3 (judged clean), final       +6.85       +7.81 FF    0 slew pins
sign-off of ``mhc_eco``             +6.85       +8.75 FF    SIGNOFF PASS
==================================  ==========  ==========  =================

Hold figures before routing are those of the paths through the new cells;
from routing on they are the whole block's (``u_drain.out_beat_q[2]``,
a base path). The ECO stage's repair inserted 33 buffers in 10 nets for
slew and resized 24 cells (19 Vt swaps) and 8 buffers for setup, and
legalized the patch's cells with the rest locked (largest move 41.5 um,
total 1,187 um). Its detailed routing read 13,790 violations after the
first pass and 0 after the tenth (21.5 minutes at 14 threads, peak
31.1 GB). Extracted, the worst path ran from ``u_insert.compare_count_q[2]``
to ``u_cull.match_write_q`` through ``eco_cell_24`` (an AO21x1 in SLVT
driving 23.9 fF with 266 ps of slew). Round 1 repaired on the extracted
block with the changed nets on placement estimates (+6.66 ps there, with
a 30 ps margin) and routed its 33 changed nets and the 449 scan enable
nets (4,977 violations after the first pass, 0 after the eighth). Round
1 left two endpoints under 0 ps, ``u_cull.write_distance_q[28]``
(-13.46 ps) and ``[6]`` (-6.74 ps), on long nets from the patch's
``eco_cell_167`` to ``eco_cell_168`` (17.9 fF) and from ``eco_cell_169``
to the register (13.1 fF). Round 2 made 22 cells of those paths inside
the scope SLVT, which changes no wire, and round 3 judged the block clean.
Its first try had stopped with ODB-0368, since the post-route stage's Vt
swap also took a dont-touch base buffer on the path; the ECO's copy of
that procedure skips cells outside the scope.

15.3 Sign-off of ``mhc_eco``
----------------------------

=====================  ======================================================
figure                 F7 ``mhc_eco`` (F7 ``mhc`` in brackets)
=====================  ======================================================
setup, SS / TT / FF    +6.85 / +154.1 / +216.5 ps (+3.22 / +156.2 / +215.4)
hold, FF / TT / SS     +8.75 / +17.55 / +21.9 ps (+7.73 / +17.55 / +21.3)
shift mode, SS setup   +386.6 ps (+386.3)
port skew, clock slew  34.8 ps, 52.3 ps at TT (34.6, 52.3)
cells (eco_count)      315 added, 296 removed, 5 moved, 35 resized:
                       355 against the limit of 400; fill 551,725 removed
                       and 551,561 placed again
sign-off's figures     cells_added 315, cells_moved 5, cells_resized 40,
                       nets_rerouted 1,523 (goals of at most 400 pass)
wire                   852,810 um (842,694)
power, IR drop         114.8 mW (114.9), 0.82%
equivalence            eco_diff check: 41 changed endpoints proved equal
                       over 481 cut points; sign-off's equiv passes
scan, four-state       9,053 flops traced in 9 chains; 11 of 11 outputs
                       known
frozen                 5 of 5 (ports, pins, pin order, outline, clock tree)
=====================  ======================================================

The project's clock report on the ECO reads what it read on the base
(register spread 61.9 ps at SS, port-register spread within sign-off's
limit), with 874 clock pins over 60 ps of slew at SS where the base had
854; the ECO changed no clock cell or clock net, so the difference comes
from the coupling of rerouted neighbours, and the clock pin slew item
stays open as for the base.

After F7, ``signoff run --release`` on F7's databases (the release bars,
under which nothing may be open, and the record check against the renewed
``runs/signoff.csv``) ended with SIGNOFF PASS on ``mhc`` (29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults) and on ``mhc_eco``
(30 passed; not applicable: antenna, rebuilt, levels, faults), the record
check passing 18 of 18 and 19 of 19 figures.

15.4 Weaknesses found
---------------------

- ``flow/post_route.tcl`` names the registers' larger sizes as dont-use
  before its session has read the libraries, so the line matches nothing
  (STA-0353 at the start of every round) and the base's post-route repair
  was free to resize registers. The base passes as built; the line is
  left as it is until the base is rebuilt, since the script is an input of
  the signed-off base. ``flow/eco.tcl`` and ``flow/eco_repair.tcl`` set
  it after the libraries.
- ``flow/eco_repair.tcl`` holds its own copy of the post-route stage's Vt
  swap procedure, with the scope test added (``duplicates`` lists the
  pair). The two are to become one procedure with a filter when the base
  is next rebuilt.
- Fill is removed and placed again across the whole die in the ECO, so
  the fill cells' names differ from the base's everywhere; no limit counts
  fill.
- ``eco_diff.py`` resynthesizes the changed cones, so the ECO adds 315
  cells where the change itself is about 41 (``eco/README.rst``, section
  2.3); 355 of the 400 are used.

16. Run F8: scaled estimates and clock pin sizes, to global routing
====================================================================

F8 is ``make grt`` in a clean clone of ``d33ae6f`` with an empty build
folder and an empty home: the scaled wire estimates of correlation K4,
the global-route setup margin of 10 ps, small clock gates sized ICGx5 and
SRAM clock buffers of BUFx6f or larger (``clock_tree.rst``, section 7).
Synthesis gave F5's netlist byte for byte (the same size, 7,657,657
bytes, and the same stamp inputs). The table compares its stages with
F5's, whose figures F6 and F7 kept. Each figure is on that stage's own
estimate, so F8's are on the scaled figures and F5's on the kit's.

========================================  ==================  ==================
figure (SS unless stated)                 F5                  F8
========================================  ==================  ==================
placement: WNS / TNS (ps)                 -2.0 / -6.2         -1.7 / -2.0
placement: before setup repair            87 endpoints        -231.4 ps,
                                                              171 endpoints
clock tree: WNS / TNS (ps)                -15.42 / -75.6      -62.45 / -1,057.7
clock tree: hold, SS / FF (ps)            +16.21 / +10.41     +17.87 / +14.05
register spread, SS / FF (ps)             67.2 / 61.7         34.4 / 44.8
SRAM clocks from register mean, SS (ps)   -46.1 to +11.9      -51.0 to +0.5
hold buffers (at SRAM pins)               5,729 (0)           5,972 (299)
global route: after the fresh route       -86.46              -123.99
global route: WNS / TNS (ps)              +20.89 / 0.0        -56.93 / -1,090.6
global route: hold (ps), overflow         -3.21, 0            +3.23, 0
global route: port registers, SS (ps)     n/m                 -36.7 to +16.3
design area (um2)                         26,376              26,533
========================================  ==================  ==================

The clock tree's worst path is the intake entry gates' check from
``hit1_valid`` (-62.45 ps), as in F4 and F5, now read on scaled
estimates: the port's net crosses the die to the gate copies through
buffers that see 71 ps of wire delay each. The register spread halved,
while the SRAM clocks came later than F5's: four hit banks stand within
12 ps of the register mean, and 299 SRAM input pins took a hold buffer.
Trial T16, the script of release 1.0 on F8's placement, gave the same
picture (-64.46 ps, 220 SRAM pins with a hold buffer, two hit banks 9 ps
after the mean), so the late SRAM clocks follow F8's placement, in the
tap choice and padding of the macro branches, and not the new buffer
sizes.

At global routing the 47 failing endpoints start at two registers: the
drain's ``capture_stage_q`` (38 endpoints, the port data registers,
-56.93 ps at ``u_drain.port_data_q[28]``) and the status slots'
``state_q`` feeding ``u_drain.pointer_q`` (9). Timed on the kit's
figures, the same routes read +14.2 ps with no failing endpoint. K4
found exactly these classes pessimistic under the scaled figures: the
drain's port data paths read 46 to 57 ps below their extraction on F5's
routes (``port_data_q[124]``, ``[104]``, ``[210]``), and the status gates'
enables from ``u_launch.staged_q`` up to 64 ps. A single capacitance
factor on every net fits the bundled M6 and M7 nets of F5's failing
paths but overstates the long drain nets, which the global router gives
M5 to M7 with room beside them. The global-route stage therefore spent
its repair on paths that are likely to extract with slack, and stopped at
-56.93 ps after its 200 iterations.

F8 was not detailed-routed in this record. Its extraction is what judges
the correlation item for a block built on the scaled figures: whether
the drain's paths extract near zero as K4 predicts, and whether the
routed tree meets 60 ps of clock pin slew at every corner. A factor of
1.10, which K4 found unbiased on the 150 paths, or a factor kept to the
nets that run in bundles, are the alternatives if extraction confirms
the pessimism.

17. Run R1: release 1.0 rebuilt from an empty build folder
==========================================================

R1 is ``make signoff`` (without ``--record``) in a clean clone of
``bf8b88e``, whose design and flow equal release 1.0's (``23153ed``; the
commits between touch only records), with an empty build folder and an
empty home. Synthesis, floorplan, placement, clock tree and global
routing ran in one session; detailed routing was stopped by that
session's end in its seventh pass and, by the content stamps, started
again from the global-route database in the next session. The base
then ran through the post-route repair, finish, views, the project's
checks and sign-off.

Every stage of the base repeated F5 and F6. Detailed routing ended with
0 violations and the extracted block read -46.77 ps of setup and
0.00 ps of hold at FF before repair, as F5's did. The post-route rounds
read +3.21 / -0.49 ps after round 1 and +3.22 / +8.19 ps after round 2,
as F6's did, and round 3 was clean. Sign-off: SIGNOFF PASS on ``mhc``,
29 passed (not applicable: frozen, antenna, rebuilt, levels, faults),
with the record check passing 18 of 18 figures against
``runs/signoff.csv`` (F7's). Its figures equal F7's for ``mhc``: setup
+3.221 ps at SS, hold +7.728 ps at FF, 842,693.8 um of wire, 114.85 mW,
IR drop 0.82%, port skew 34.6 ps, clock pin slew 52.3 ps at TT.

The clamp ECO of R1 (``make signoff-eco``) was in its detailed routing
when this record was written; its verdict is not recorded here.
