=====================================
Functional ECO trial X1 on F2
=====================================

1. Purpose
==========

The functional ECO stage (``flow/eco.mk``) was run once on F2's final routed
database with a small test change, to exercise the netlist difference, the
patch, the incremental global route and the equivalence check before the
opaque clamp's patch exists. The test change was made in a scratch copy of
the RTL and is not part of the design. In ``mhc_cull``, a new register
``write_valid_late_q`` (reset to 0) takes ``write_valid_q`` each cycle, and
``match_recent_q`` is set when either of the two is set and the slots match.

2. Difference
=============

The patched RTL was synthesized with ``flow/synth.tcl`` in 45 s. The
difference step took 17 s. Its findings are given in the table below.

==============================  =========================================
item                            result
==============================  =========================================
changed endpoints               ``u_cull.match_recent_q_reg`` (next state),
                                ``u_cull.write_valid_late_q_reg`` (new)
removed registers               none
new cells                       19, one of them the scan flop
cells found dead                15, the old compare of ``match_recent_q``
pins moved                      2 (the flop's D, and the SI of the flop
                                that follows the new one in its chain)
==============================  =========================================

The new flop took the clock leaf net ``clknet_leaf_102_core_clk_regs`` of
its nearest scan flop on the same clock, ``u_cull.write_distance_q[19]_reg``,
and follows that flop in its chain. The slot compare was rebuilt (17 gates),
because its inner nets are too rarely true on random vectors to be matched
safely.

Before the first run the difference step missed the change to
``match_recent_q``: with plain random vectors its new term is true in about
one vector in 2,048 and was never hit. The vectors now have segments in
which inputs are rarely 1 or rarely 0, and both endpoints were found.

3. Layout
=========

``flow/eco.tcl`` added the cells, repaired hold on the touched nets and
legalized the new cells with every other cell locked. The first two runs
stopped in legalization (DPL-0036): a hold buffer had been put on the pin of
a flop beside a stack bank and landed on the macro, where the legalizer
found only fill. Cells on a macro or a blockage are now moved off it first.
The results of the third run are given in the table below.

==============================  =========================================
item                            result
==============================  =========================================
cells added                     22 (19 from the patch, 3 hold buffers)
cells moved or resized          0
cells removed                   15
fill cells removed              1,303
nets for the router             60
largest legalization move       25.7 um (the hold buffer off the macro)
hold through new cells          -34.2 ps before repair, +43.3 ps after
                                (fast corner, touched nets estimated)
setup through new cells         +475.0 ps (slow corner)
==============================  =========================================

``scripts/eco_count.py`` counted 22 cells added, moved or resized against
the limit of 400. Incremental global routing of the 60 nets ended without
overflow. Detailed routing was not run. The router needs about 33 GB, and
the machine had 36 to 37 GB free while other sessions were running, so
``flow/eco_route.tcl`` stopped at its memory check before reading the
database. Fill, extraction and timing on the routed patch are not run yet.

4. Equivalence
==============

The netlist of the patched, globally routed database was compared with the
patched synthesis. Every one of the 11,565 endpoints (register next states,
macro and clock gate inputs, output ports) matched on two sets of 12,288
vectors other than the difference step's. The two changed endpoints were
also proved equal with a Yosys SAT miter over their cones (89 gates in the
synthesis and 119 in the database, cut at 31 registers and ports).

The same proof on the base database against the patched synthesis fails,
and against the base synthesis passes, as expected.

``scripts/scan_shift.py`` on the patched database traced all 8,732 scan
flops and passed on every chain (11 passed, 0 failed). Chain 4 now holds
1,084 flops and no longer inverts, since the new flop adds one inverting
stage.

5. Not run
==========

Detailed routing, fill, ``flow/finish.tcl`` and the sign-off run of the ECO
database were not run, so the ECO has no routed timing, DRC or [frozen]
result yet.
