=======================================================================================
Correlations K1 to K8: wire estimates against the routed blocks of F2 to F9 and R3
=======================================================================================

1. Setting
==========

Run F2 read -9.3 ps of setup slack after placement, -14.63 ps after the
clock tree, -90.9 ps in the global-route stage's own setup repair, -403.1 ps
once that stage had finished, and -309.6 ps signed off. K1 finds where
the 300 ps between placement and sign-off come from. It times F2's routed
database three ways with ``scripts/correlation.tcl``, on one netlist and one
placement, so that only the wire model changes:

- placement estimates, the flow's setting after the tree (signal wires at
  32.3 ohm/um and 0.173 fF/um on a Steiner tree, clock wires on M4);
- global-route estimates, from the routing guides kept in the database
  (the same guides and the same -403.1 ps in ``5_1_grt.odb`` and
  ``6_final.odb``);
- extraction of the routed wires at the slow corner, the finish stage's
  SPEF, which gives sign-off's -309.6 ps. For F1 the finish stage's SPEF and
  sign-off's were the same byte for byte.

The script takes the worst 50 failing endpoints at SS under extraction
and times the same pins again under each estimate. For every net on those
paths it reads the wire delay on the path, the wire capacitance, the
routed length per layer and the vias from the wire, and the Steiner length
that the estimator builds.

2. Results
==========

The worst and total setup slack of the whole block at SS, on one placement:

==================================  =========  ==========
parasitics                          WNS (ps)   TNS (ps)
==================================  =========  ==========
placement estimate                  -54.6      -1,493
global-route estimate               -403.1     -60,352
extracted (sign-off)                -309.6     -57,166
==================================  =========  ==========

The ten nets with the largest extracted wire delay on those paths follow.
Delay is the wire's share of the path at SS in ps, capacitance is wire
capacitance in fF, lengths are in um and the layer columns give the share of
routed length in percent::

    net        fan   delay plc   grt   ext   cap plc   grt   ext   routed steiner ratio  M2 M3 M4 M5 M6 M7  vias
    net8127      9       91.5 320.8 224.4      31.5  60.7  53.6    299.5   180.7  1.66  11 16 35 37  1  0   141
    net6988      8       45.5 254.1 218.2      18.1  48.0  46.6    256.5   101.2  2.53  13 33 15 20 12  7   178
    net5369      6       54.2 155.5 149.2      24.9  45.7  50.2    251.6   142.9  1.76   9 10 10 32 22 17   119
    net5201      2       43.3  96.6 103.5      23.3  46.3  49.9    274.0   134.3  2.04   1  5 11 18 36 29    68
    net18626     1       62.9 113.0  93.1      29.3  38.5  38.8    210.2   169.3  1.24  19 16 22  9 26  8    61
    net6342      6       40.8  60.1  62.1      18.7  23.6  23.3    139.6   102.3  1.36   5 34 43  0  2 15    70
    net5381      1       13.9  35.6  44.3      12.4  24.2  26.2    135.8    71.5  1.90   5  5 34 39 14  3    56
    net5380      1       27.8  46.1  42.5      17.8  26.6  25.0    154.1   102.7  1.50   4 17  0 27 51  0    20
    net5368     36       21.0  27.5  40.4      12.6  13.2  14.7     78.7    42.1  1.87  24 62 14  0  0  0   175
    net5193      1       22.6  39.1  39.4      17.0  28.2  28.0    159.6    98.2  1.62   1  6  1 30 59  3    42

Over the 50 nets the placement estimate gives 763 ps of wire delay, the
global routes 1,566 ps and extraction 1,492 ps. Wire capacitance is 547,
790 and 830 fF.

The worst two paths under each source are shown below, with the launch
clock arrival and the data path's wire and cell delay in ps::

    path  endpoint                            slack plc    grt    ext   clock plc   grt   ext   wire plc   grt   ext   cell plc   grt   ext
    0     u_stack.push_stage_depth_q[2]_reg/D      3.2 -403.1 -309.6       615.7 614.9 585.1      202.2 500.1 442.1      634.5 740.7 712.9
    1     u_stack.push_stage_active_q_reg/D       39.5 -336.3 -295.6       617.5 616.8 586.9      134.4 398.0 374.3      677.3 793.4 782.6

On the 50 paths the placement estimate is 221 ps optimistic on average
(189 to 349 ps), and the global-route estimate is 36 ps pessimistic
(14 to 151 ps, 8 paths within 30 ps).

3. Causes
=========

On the worst path the extracted slack is 312.8 ps below the placement
estimate. The wires take 239.9 ps of it and the cells 78.4 ps more, through
the slower slews that the longer wires give. The clock makes up 5.5 ps
(launch 30.6 ps earlier, capture 25.1 ps earlier). The causes, largest
first:

- Detours in the global routes. The 50 nets are routed 1.46 times their
  Steiner length (4,407 against 3,011 um), the worst 2.53 times. Over the
  block the ratio is 1.36 (831,269 um routed, 611,485 um of Steiner
  trees). Capacitance per routed um is 0.188 fF, close to the estimate's
  0.173, so the missing capacitance is all length. The detailed router
  follows the guides, whose capacitance is already 95% of the extracted.
  The stored guides are the stage's first route with three incremental
  reroutes on top (after design repair, setup repair, and hold repair with
  legalization). A fresh route of the same netlist with the same layer
  adjustments read -231.8 ps against -403.1 ps.
- Layer assignment. A fresh route that is timing-driven and
  resistance-aware (``-critical_nets_percentage 10 -resistance_aware``)
  read -57.6 ps and -2,363 ps of TNS, with no overflow and 950,695 um of
  wire. It put the five worst nets on M6 and M7, within 1.00 to 1.20 times
  their Steiner length (``net8127`` 188.7 um against 299.5 um routed). On
  that route the global-route and placement estimates agree: WNS -57.6
  against -54.6 ps, and 44 of the 50 paths within 30 ps (mean 11 ps).
- Hold delay cells from the global-route stage on setup paths. 748 of the
  970 failing endpoints at sign-off run through one HB4xp67 cell that hold
  repair added at global routing, mostly ``hold20432``, ``hold19601`` and
  ``hold19679`` on the rank registers' outputs. On the detoured wires each
  costs 107 to 286 ps at SS (``hold19601`` 237.5 ps, behind a 223 ps slew),
  and every one of the 748 endpoints would pass without it. They hold
  48,579 ps of the 57,166 ps of TNS. With those three cells removed from
  ``5_1_grt.odb``, TNS on the stored routes went from -60,352 to
  -41,636 ps, WNS stayed at -403.1 ps, and hold at their loads stayed met
  by 29.7 ps or more at FF.
- One signal figure for every net. Only 23% of the 50 nets' routed length
  is on M2 and M3 (37% over the block), so their wire resistance is
  21.5 ohm per routed um, below the estimate's 32.3. Their 2,305 vias add
  36.4 kohm at the kit's cut resistance, or 8.3 ohm per routed um. Per um
  of Steiner length they come to 43.5 ohm and 0.276 fF, 1.35 and 1.59 times
  the estimate. With those figures for every signal net the same 50 paths
  came within 7 ps of extraction on average (26 within 30 ps), but the
  block read -389.4 ps and -325,117 ps of TNS, nearly six times the
  extracted. A detour factor in one figure for every net cannot fit both
  the detoured nets and the rest.
- Global-route estimates against extraction. On the same wires they read
  36 ps worse on average (14 to 151 ps, 8 of 50 paths within 30 ps). About
  30 ps of launch clock comes from estimating clock wires on M4, and the
  capture side moves by nearly the same amount.
- Legalization after hold repair. It moved 2,803 existing cells by 955 um
  in all, 2.2 um at most. On the 50 paths it moved 8 of 264 cells by
  0.7 um at most, which is negligible.

4. Trials and fix
=================

The trials on F2's databases are summarized below, each at SS over the
whole block.

==========================================================  =========  ==========
trial                                                       WNS (ps)   TNS (ps)
==========================================================  =========  ==========
stored global routes                                        -403.1     -60,352
stored routes, three hold cells removed                     -403.1     -41,636
fresh global route, same settings                           -231.8     -64,065
fresh global route, timing-driven and resistance-aware      -57.6      -2,363
placement estimate, flow setting                            -54.6      -1,493
placement estimate, 43.5 ohm and 0.276 fF per um            -389.4     -325,117
placement estimate, 29.8 ohm and 0.188 fF per um            -63.1      -4,664
extracted, routed F2                                        -309.6     -57,166
==========================================================  =========  ==========

The fix has two parts, in the order of their gain. Global routing is run
timing-driven and resistance-aware once timing is known, so that critical
nets take M6 and M7, and the routes are redone from scratch after the
stage's repairs rather than only rerouted incrementally. Hold repair at
global routing keeps a setup margin, and cells that it leaves on paths
without setup slack are removed and repaired again.

The placement estimate stays as it is. On the timing-driven route the
flow's figure (32.3 ohm and 0.173 fF per um) and the global routes differ
by 11 ps on average over the 50 paths (44 within 30 ps). With the routed
wires' own figures (29.8 ohm and 0.188 fF per um, vias included) the
difference grows to 30 ps (42 within 30 ps), and neither figure brings the
stored, detoured routes within 168 ps of their extraction.

The next run (K2) times the same paths after a flow run with these
changes, through detailed routing and extraction.

5. Not run
==========

No detailed routing was run, so the fresh global routes were judged on
their own estimates and were not extracted. The fresh route with the
stage's settings improved WNS but not TNS (-64,065 ps), which was not
pursued. The hold cells were removed on global routes only, with hold
judged on global-route estimates, and no hold repair followed. The
placement estimate was compared on the final placement and netlist, not on
``3_place.odb``, whose netlist lacks the tree and the repairs. Only the
slow corner was compared.

6. Correlation K2: the routed block of F3
=========================================

K2 times run F3's detailed-routed database (``5_route.odb``, before the
post-route repair) the same three ways with ``scripts/correlation.tcl``:
the flow's placement estimate, the global routes stored in the database
(F3's fresh timing-driven route after the stage's repairs), and an
extraction of the routed wires by ``flow/extract.tcl`` (the rules and the
top-layer resistance of the finish stage). It took the 45 endpoints that
fail at SS under extraction.

==================================  ====================  ====================
whole block at SS                   F2 (K1)               F3 (K2)
==================================  ====================  ====================
placement estimate, WNS / TNS (ps)  -54.6 / -1,493        -101.6 / -1,544
global-route estimate               -403.1 / -60,352      -13.2 / -22.1
extracted, routed                   -309.6 / -57,166      -47.7 / -715.0
==================================  ====================  ====================

==========================================================  ===============  ===============
same paths, estimate less extraction (ps)                   F2 (50 paths)    F3 (45 paths)
==========================================================  ===============  ===============
placement: mean (range), paths within 30 ps                 +221 (189..349)  +48.6 (-96.7..143.0), 12
global routes: mean (range), paths within 30 ps             -36 (-151..-14)  +32.2 (-2.7..76.6), 21
routed length against Steiner length, worst 50 nets         1.46             1.49
share of those nets' routed length on M2 and M3             23%              21%
wire delay on the path, placement / global / extracted      763 / 1,566 /    1,324 / 1,660 /
(sum over the 50 nets, ps)                                  1,492            2,000
wire capacitance, placement / global / extracted (fF)       547 / 790 / 830  832 / 1,111 /
                                                                             1,226
==========================================================  ===============  ===============

The fix of section 4 took the global-route estimate from 36 ps pessimistic
with 151 ps at worst to 32 ps optimistic with 77 ps at worst, and the
block's extracted WNS from -309.6 to -47.7 ps. The item's bar, global-route
WNS within about 30 ps of extraction on the same paths, is nearly met: the
block's WNS differs by 34.5 ps, the mean path by 32.2 ps, and 21 of the 45
paths lie within 30 ps. The remaining gap is one-sided. On the 50 nets the
extracted capacitance is 10% above the global routes' (1,226 against
1,111 fF), the coupling capacitance that layer figures leave out, and the
wire delay 20% above it; the cells then see slower slews (the worst path's
cell delay is 811 ps extracted against 750 ps on global routes). The
launch clock is 10 to 20 ps earlier extracted than estimated, which the
capture clock mostly returns. The post-route repair of F3 closes this gap
on the extracted block (closure.rst). For the next run the global-route
stage's setup repair can take a margin of about 30 ps, or the layer
capacitance there can be raised by 10%; neither was tried.

The placement estimate is now optimistic by 49 ps on average and
pessimistic on the drain's port-data paths (``u_drain.port_data_q[170]``
reads -101.6 ps on placement and -4.9 ps extracted), since those nets are
long and the global router gives them M5 to M7.

7. Correlation K3: the routed block of F5
=========================================

K3 times run F5's detailed-routed database (``5_route.odb``, before the
post-route repair; F5 repeats F4, ``closure.rst`` section 12) the same three
ways, with an extraction by ``flow/extract.tcl`` in a scratch folder. It
took the 12 endpoints that fail at SS under extraction. F4 and F5 took the
30 ps setup margin at global routing that K2 proposed.

==================================  ====================  ====================
whole block at SS                   F3 (K2)               F5 (K3)
==================================  ====================  ====================
placement estimate, WNS / TNS (ps)  -101.6 / -1,544       -14.8 / -50.2
global-route estimate               -13.2 / -22.1         +20.9 / 0.0
extracted, routed                   -47.7 / -715.0        -46.8 / -187.9
==================================  ====================  ====================

==========================================================  ===============  ===============
same paths, estimate less extraction (ps)                   F3 (45 paths)    F5 (12 paths)
==========================================================  ===============  ===============
placement: mean (range), paths within 30 ps                 +48.6            +93.1
                                                            (-96.7..143.0),  (34.8..149.0), 0
                                                            12
global routes: mean (range), paths within 30 ps             +32.2            +60.5
                                                            (-2.7..76.6),    (35.6..101.6), 0
                                                            21
routed length against Steiner length, worst 50 nets         1.49             1.24
share of those nets' routed length on M2 and M3             21%              9%
wire delay on the path, placement / global / extracted      1,324 / 1,660 /  579 / 440 / 634
(sum over the 50 nets, ps)                                  2,000
wire capacitance, placement / global / extracted (fF)       832 / 1,111 /    522 / 596 / 746
                                                            1,226
==========================================================  ===============  ===============

The worst path (``u_stack.test_slot_q[3]`` to ``u_stack.test_depth_q[3]``)
reads +44.4 ps on global routes and -46.8 ps extracted: 32.0 ps more wire
delay, 53.6 ps more cell delay and a launch clock 7.5 ps earlier. The
failing paths are no longer long or detoured: their nets run 1.24 times
their Steiner length, mostly on M6 and M7. What the global-route estimate
misses is capacitance: on the 50 nets extraction finds 25% more than the
layer figures give (746 against 596 fF), and the wire delay is 44% higher.
Nets that run almost wholly on M6 at their Steiner length show it plainly:
``net5414`` (78.8 um, 99% on M6) has 14.1 fF on global routes and 19.4 fF
extracted, 0.246 fF/um against the layer figure of 0.176.

To see whether the layer figures themselves are off, ``scripts/layer_rc_fit.py``
fits a capacitance and a resistance per micron of each layer, and a
resistance per cut, to the extracted totals of all 57,515 routed signal
nets of two to eight pins (11,064 clock, supply or wider nets are left out
by rule); its report on this run is excerpted below:

=====  ======  ===========  ==========  =============  ==========
layer  share   C fit        C platform  R fit          R platform
               (fF/um)      (fF/um)     (ohm/um)       (ohm/um)
=====  ======  ===========  ==========  =============  ==========
M2     11.9%   0.159        0.185       29.7           46.2
M3     19.6%   0.159        0.154       31.3           36.3
M4     17.0%   0.200        0.189       18.0           20.3
M5     14.7%   0.160        0.172       19.0           19.3
M6     29.1%   0.200        0.176       11.9           11.9
M7      7.6%   0.162        0.147       12.5           12.5
=====  ======  ===========  ==========  =============  ==========

The cuts fit 1 to 5% above the platform's via figures. Resistance fits
exactly (0.1% median error a net), so the extraction rules and the
platform agree on it on M5 to M7, while M2, M3 and M4 extract 36%, 14%
and 11% lower than the estimate. Capacitance fits with a median error of 13% a net: over the
block the extraction finds 5.5% more than the layer figures (125,075
against 118,591 fF), 10 to 14% more on M6 and M7, 6% on M4. The block's own
nets therefore extract close to the layer figures, while the critical nets
carry a quarter more. The likely reason, not measured net by net here:
they are long M6 and M7 runs that cross the bank rows side by side, where
a wire has neighbours on both sides for most of its length and the
coupling capacitance that a per-layer figure averages away is largest. A per-layer figure cannot give it to them
without overstating the other 57,000 nets.

Against the item's bar this is a miss: global-route WNS is 67.7 ps from
extraction at the block's worst path and 60.5 ps on average over the
failing paths, none within 30 ps. The setup repair at global routing
aimed 30 ps above zero and spent its work on exactly the paths that the
estimate favoured, so the margin moved the failing set but not the gap.
The measures in view, not yet tried: repair at global routing against
layer figures raised for the nets that run in the M6 and M7 bundles
(for instance by a per-net capacitance factor from a first extraction,
which OpenROAD does not offer, or by scaling M6 and M7 by 1.25 for the
repair only), and a post-route repair that works on the extracted block
with the changed nets' new wires estimated at the same factor. F5's
post-route repair, which starts from the extracted block, is the stage
that closes the gap in the present flow (``closure.rst``, section 12).

8. Correlation K4: scaled estimates on the routed block of F5
=============================================================

K4 times K3's database and extraction again (F5's ``5_route.odb``, which
F6 and F7 reused, and its extraction at SS), on a wider set of paths: the
150 worst endpoints at SS whose extracted slack is below +40 ps
(``CORRELATION_SLACK=40 CORRELATION_PATHS=150``). It compares the kit's
figures with signal wires scaled by a factor. Placement estimates and
global-route estimates take separate figures (``set_wire_rc -signal`` for
the first, the per-layer figures for the second), so each factor moves
one column alone. Four trials on the 12 failing paths and four on the 150
paths set the factors; the committed ones are in ``flow/settings.tcl`` and
the table below comes from the committed ``scripts/correlation.tcl`` at
d33ae6f, once with the flow's factors and once with factors of 1.

==========================================================  ==============  ==============
150 paths at SS, estimate less extraction (ps)              kit figures     flow (K4)
==========================================================  ==============  ==============
placement factors (resistance, capacitance)                 1.00, 1.00      1.10, 1.15
global-route capacitance factor, M2 to M7                   1.00            1.15
placement: median, paths within 30 ps                       +18.2, 95       -26.5, 59
placement: paths over 30 ps optimistic / pessimistic        55 / 0          30 / 61
global routes: median, paths within 30 ps                   +23.1, 113      -18.0, 134
global routes: paths over 30 ps optimistic / pessimistic    37 / 0          2 / 14
the 12 failing paths, global routes: mean, within 30 ps     +60.5, 0        +10.9, 10
the 12 failing paths, placement: mean, within 30 ps         +93.1, 0        +44.0, 6
worst slack on the 150 paths: placement / global (ps)       +12.7 / +20.9   -38.2 / -34.2
worst slack on the 150 paths, extracted (ps)                -46.8           -46.8
block WNS at SS: placement / global (ps)                    -14.8 / +20.9   -83.3 / -36.5
==========================================================  ==============  ==============

With a capacitance factor of 1.15 on the layer figures, global routes
predict the extracted slack within 30 ps on 134 of the 150 paths, and the
worst slack on the set within 12.6 ps. They now err on the pessimistic
side (median 18 ps), since the factor is set by the long bundled nets of
the failing paths, which carry 25% more capacitance than the layer
figure. A factor of 1.10 gave a median of -2.4 ps and 142 paths within
30 ps, but left the worst path 33.6 ps optimistic, and 1.25 on M4 to M7
read the 12 failing paths within 25 ps but the block 19 ps too low.

The placement estimate has a spread that no single factor removes (43 ps
standard deviation about its mean, with or without scaling): a Steiner
tree misses the detours and the layer that each net gets. At 1.10 and
1.15 the worst slack on the set reads 8.6 ps from extraction, but the
median path is 26.5 ps pessimistic and the block's placed WNS (-83.3 ps)
lies on paths that extract with slack, the long port-data nets that the
global router gives M5 to M7.

The global-route stage now repairs setup with a margin of 10 ps instead
of 30, since the estimate carries what the margin stood for. K4 measures
the estimates on a routed block that was repaired against the kit's
figures. Whether a block placed, repaired and routed on the scaled
figures lands within 30 ps is judged on the next routed run, F8.

9. Correlation K5: the routed block of F8, built on the scaled estimates
========================================================================

K5 judges the estimates on a block that was placed, repaired and routed
on them: run F8 (``closure.rst``, section 16), ``d33ae6f`` from an empty
build folder, detailed-routed from its ``5_1_grt.odb`` with no router
violation. Its ``5_route.odb`` was extracted at SS by ``flow/extract.tcl``
(the post-route stage's first round read the same -33.06 ps), and
``scripts/correlation.tcl`` timed the 125 endpoints whose extracted slack
is below +40 ps (``CORRELATION_SLACK=40 CORRELATION_PATHS=150``; only 125
qualify) under three estimates: the kit's figures, the flow's (global
routes x1.15 capacitance, placement x1.10 resistance and x1.15
capacitance) and the flow's with a global factor of 1.10. The kit's
column is the before, the flow's the after, on one block.

==========================================================  ==============  ==============  ==============
125 paths at SS, estimate less extraction (ps)              kit figures     flow (x1.15)    global x1.10
==========================================================  ==============  ==============  ==============
placement: median, paths within 30 ps                       +63.9, 1        +19.7, 105      +19.7, 105
placement: paths over 30 ps optimistic / pessimistic        119 / 5         15 / 5          15 / 5
global routes: median, paths within 30 ps                   +39.4, 8        +4.9, 124       +16.0, 122
global routes: paths over 30 ps optimistic / pessimistic    117 / 0         0 / 1           3 / 0
global routes: standard deviation                           8.5             9.4             7.5
the 7 failing paths, global routes: mean, within 30 ps      +49.9, 0        -17.3, 7        +5.2, 7
the 7 failing paths, placement: mean, within 30 ps          +180.7, 0       +132.2, 0       +132.2, 0
worst slack on the set: placement / global (ps)             -11.6 / +14.2   -63.1 / -51.9   -63.1 / -29.8
worst slack on the set, extracted (ps)                      -33.1           -33.1           -33.1
block WNS at SS: placement / global / extracted (ps)        -11.6 / +14.2   -63.1 / -56.9   -63.1 / -32.5
                                                            / -33.1         / -33.1         / -33.1
==========================================================  ==============  ==============  ==============

On global routes the bar is met on a block built with the scaled figures:
124 of 125 paths lie within 30 ps of extraction, with a median of +4.9 ps
and a spread of 9.4 ps, and the worst slack on the set reads 18.8 ps
below the extracted one. The kit's figures read the same routes 39 ps
optimistic on the median and put the worst slack 47 ps above extraction.
A factor of 1.10 would read the seven failing paths within 5 ps on
average but leave the median 16 ps optimistic. The flow keeps 1.15,
whose median error is the smallest and whose error on the failing paths
is pessimistic, so that the global-route stage repairs them a little
more than they need rather than leaving them to the post-route stage.
F8's post-route repair took the block from -33.06 ps to +15.72 ps in its
first round.

On placement estimates the bar is not met path by path. The median is
19.7 ps optimistic and 105 of the 125 paths lie within 30 ps, but the
seven paths that fail after extraction read 132 ps better on placement
than extracted. All seven start at ``u_status.g_slot[23].state_q[0]``
and end at ``u_drain.pointer_q`` (worst: ``pointer_q[7]``, +97.8 ps
placed, -51.9 ps global, -33.1 ps extracted). Of the 130.9 ps between
placement and extraction on that path, 54.6 ps are the clock (launch
26.7 ps later, capture 27.9 ps earlier on the routed tree than on its
placement estimate) and 76.3 ps the data path, led by the launching
register's own net of five loads, routed 175 um against a Steiner tree
of 57 um (15.0 ps of wire placed, 37.3 ps extracted). Neither a detour
of that size nor the routed tree's skew is foreseen by a per-net factor
on a Steiner tree. The placed block WNS (-63.1 ps) lies 30 ps from the
extracted one, but on other paths. This is the placement estimate's
spread that K4 found (39 ps standard deviation here, 43 ps there); the
global-route stage, which reads the routes and the built tree, is where
these paths are repaired.

The detour on ``_00544_`` belongs to one route, not to the net. The
stored global routes of F8 (the guides that its detailed router followed)
give it 177.8 um against a half-perimeter of 59.2 um; a fresh global
route of the same netlist (F8's ``5_1_grt.odb`` routed again by the
stage's own commands and layer adjustments on one thread) gives it
62.7 um. Over the block the two routes detour about as often (94 and 111
signal nets longer than 50 um and 2.5 times their half-perimeter), but
only 42 of those nets are common to both, so which nets detour changes
from route to route and no placement estimate can foresee it. On the
scaled estimates the fresh route read -6.63 ps setup at SS (TNS
-6.63 ps), where the stage's stored routes, made incrementally for the
nets that its last repair changed, read -56.93 ps (TNS -1,090.6 ps). A
fresh route after the last repair, judged again, is therefore a candidate
for the global-route stage; no run has tried it, and F9's stage met setup
(+9.91 ps) with the incremental routes.

10. Correlation K6: the routed block of F9
==========================================

K6 repeats K5 on run F9 (``closure.rst``, section 19): F8's placement
with the clock tree of ``37384bd``, global-routed and detailed-routed by
the same flow. Its ``5_route.odb`` was extracted at SS by
``flow/extract.tcl`` and ``scripts/correlation.tcl`` timed the endpoints
whose extracted slack is below +40 ps (``CORRELATION_SLACK=40
CORRELATION_PATHS=150``), under the kit's figures and the flow's. F9
extracted with +20.4 ps, so only 25 endpoints qualify, against K5's 125.

==========================================================  ==============  ==============
25 paths at SS, estimate less extraction (ps)               kit figures     flow (x1.15)
==========================================================  ==============  ==============
placement: median, paths within 30 ps                       +68.1, 8        +11.5, 6
placement: paths over 30 ps optimistic / pessimistic        14 / 3          11 / 8
global routes: median, paths within 30 ps                   +54.3, 5        +0.6, 16
global routes: paths over 30 ps optimistic / pessimistic    20 / 0          9 / 0
global routes: standard deviation                           21.9            23.2
worst slack on the set: placement / global (ps)             -11.6 / +17.0   -63.1 / +12.3
block WNS at SS: placement / global / extracted (ps)        -11.6 / +17.0   -63.1 / +9.9
                                                            / +20.4         / +20.4
==========================================================  ==============  ==============

At global routing the block's WNS reads 10.5 ps below extraction (+9.9
against +20.4 ps) and the median path within 1 ps; the kit's figures
read the same routes 54 ps optimistic on the median. Nine of the 25
paths read more than 30 ps optimistic on the flow's figures, and eight
of them are one family: the input port ``hit1_valid`` to the enables of
port 1's entry clock gates and their copies (worst extracted +20.4 ps,
global +57.4 ps). On the worst of them the launch and capture clocks
move together (31 and 32 ps earlier extracted) and the data path is
34 ps slower extracted. The family's paths cross the die on three long
nets of 147 to 151 um on M6 (one of them, ``net14061``, on the worst
path), whose wire delay reads 28 to 30 ps on global routes and 40 to
54 ps extracted, although their routed length equals the Steiner length and
their capacitance is 18% or less above the estimate (the SPEF gives
``net20433`` 1.96 kohm for 149 um, the kit's M6 figure 1.77 kohm before
vias). The cause of the rest of that difference was not found here; K7
(section 11) finds it in where the extraction puts the coupling. The
placement estimates read these port paths 71 ps pessimistic, since the
placement figure (x1.10 the kit's signal resistance) is about three
times M6's; the placed block WNS (-63.1 ps, one of them) lies 83 ps
below extraction, so the bar is not met on placement estimates, where
K5 found the opposite sign on other paths.

11. Correlation K7: coupling on the far end of long segments, and the placement figure
======================================================================================

K7 looks for the cause that K6 left open, on K6's database and SS
extraction (F9's ``5_route.odb``, extracted by ``flow/extract.tcl``), and
times K6's 25 paths again with ``scripts/correlation.tcl``.

Where the coupling sits. ``scripts/spef_coupling.py report`` takes every
resistor of at least 100 ohm in the SPEF (a wire segment: a via is 17.2
ohm or less) and reads on which of its two end nodes the coupling
capacitance lies, counting from the net's driver (a line that it cannot
place in a net's sections stops it, as a malformed coupling line did when
tried):

========================================  =========  ===========  ==============
coupling of segments of 100 ohm or more   segments   coupling pF  sum R x Cc (ps)
========================================  =========  ===========  ==============
on the end away from the driver only      26,236     51.566       23,617.8
on the end toward the driver only         127        0.014        3.7
on both ends, or none                     3,917      3.475        853.0
========================================  =========  ===========  ==============

The extraction writes each straight run of wire as one resistor, splits its
ground capacitance between the two ends and puts all of its coupling on
the downstream end. In Elmore terms a segment of resistance R and coupling
Cc then reads R x Cc of delay where a wire that carries Cc along its length
reads R x Cc / 2. ``net20433`` of K6's port family is one resistor of
1,753 ohm for its 149 um on M6, with 3.3 fF of ground capacitance at
either end and 29.2 fF of coupling on the far end: 25.6 ps of excess
(R x Cc / 2), the largest of the block. ``net14061``, on K6's worst path,
is second with 22.9 ps. Over the block 50 nets carry more than 10 ps of
such excess and 333 more than 5 ps. The estimates put each segment's
capacitance on both of its ends and cannot read this.

What-if. ``scripts/spef_coupling.py split`` writes a copy of the SPEF in
which each such segment has half of that coupling moved to its other end
(13,014 nets, 26,360 segments, 25.7 pF moved), and the same script timed
the block on it. The copy measures the lumping; it is not an extraction
that any stage or sign-off reads. The estimates are those of K6:

==========================================================  ==============  ==============
K6's 25 paths at SS, estimate less extraction (ps)          as extracted    coupling split
==========================================================  ==============  ==============
global routes: median, paths within 30 ps                   +0.6, 16        -2.9, 25
global routes: paths over 30 ps optimistic / pessimistic    9 / 0           0 / 0
global routes: standard deviation                           23.2            13.0
placement: median, paths within 30 ps                       +11.5, 6        +8.5, 6
placement: paths over 30 ps optimistic / pessimistic        11 / 8          11 / 8
worst slack on the set: placement / global / extracted      -63.1 / +12.3   -63.1 / +12.3
                                                            / +20.4         / +28.3
K6's worst path: global / extracted                         +57.4 / +20.4   +57.4 / +58.4
==========================================================  ==============  ==============

With the coupling split every one of the 25 paths lies within 30 ps of its
global-route estimate, and the port family that read 34 to 37 ps
optimistic reads within 8 ps; its worst path, from ``hit1_valid`` to a
copy of port 1 entry 0's clock gate enable, within 1.0 ps. On the 300
worst paths of the split copy (all under +80 ps) 269 lie within 30 ps,
none optimistic, and the median is 20.8 ps pessimistic: the flow's
capacitance factor of 1.15 was fitted on the extraction as written (K4),
and against the split it overstates. On the extraction as written the
150 paths under +80 ps read within 30 ps on 132.

Sign-off reads F9 as the project's extraction does (+17.03 ps at SS,
against +17.99 ps from the post-route stage's last extraction), so the
estimates have to predict the lumped figures. A uniform factor on the
layers' resistance at global routing does not: x1.4 on M2 to M7 brings
19 of the 25 within 30 ps (6 pessimistic) but reads the block 77.4 ps
below extraction on global routes, and x1.7 15 of 25 and 147.6 ps below,
since it slows the short nets and the clock tree as much as the long
runs. The excess grows with the square of a run's length (for one run of
length L, R x Cc / 2 scales as L squared), so a repeater in the middle of
``net20433`` would leave two runs of about 6.4 ps each. A bound on the
length of a net between repeaters is the candidate measure; no run has
tried it.

Placement figure. The placement estimate uses one signal figure for all
nets, x1.10 the kit's 32.3 ohm/um. K7 timed K6's paths with other factors
(capacitance x1.15 throughout, global routes unchanged):

=================================  =======  =======  =======  =======
placement resistance factor        1.10     0.65     0.50     0.35
=================================  =======  =======  =======  =======
paths within 30 ps of extraction   6        11       3        3
over 30 ps optimistic / pessim.    11 / 8   14 / 0   22 / 0   22 / 0
worst slack on the set (ps)        -63.1    +32.6    +37.5    +37.8
block WNS, placement (ps)          -63.1    +25.8    +29.5    +30.0
=================================  =======  =======  =======  =======

(extracted: +20.4 ps on the set and on the block.)

No single figure brings more than 11 of the 25 paths within 30 ps, since
two families err in opposite senses. The port family's long nets run on
M6, whose resistance is about a third of the placement figure, and read
pessimistic. The ``u_drain.pointer_q`` paths read 90 to 100 ps
optimistic at every factor: their ``net10212`` (71 loads) routes 98 um on
a Steiner tree of 36 um, mostly on M2 and M3 with 280 vias, and reads
25.7 ps of wire delay placed against 61.2 ps extracted, a detour and via
stack that the global routes see (37.1 ps) and a Steiner estimate does
not. At x0.65 (21.0 ohm/um, about the M4 and M5 figure) the worst slack
on the set lies 12.2 ps above extraction and the placed block WNS 5.4 ps
above it, against 83.5 ps below with the flow's x1.10: the bar's WNS
form would hold on this netlist, its path-by-path form would not. The
factor also steers placement-stage repair, so its effect on a block
placed with it needs a run of its own; no run has used it.

12. Correlation K8: a trial global route as the placement estimate
==================================================================

K6 and K7 left the placement bar open on one cause that no factor
removes: a single signal figure reads long M6 runs slow and detoured
high-fanout nets fast. Commit ``2974d5a`` therefore stops timing the
placement and clock tree stages on that figure. Each of the two stages
now routes the block globally as the route stage does (same layer
adjustments, timing-driven and resistance-aware, ``flow/global_route.tcl``),
repairs setup on those routes, and routes the nets of every repair again
before the next. Before the tree the ideal clock nets stay out of the
trial route, and each stage drops its guides before it writes its
database, so the route stage still starts from a fresh route.
``scripts/correlation.tcl`` gained ``CORRELATION_PLACEMENT=trial``. With
it the placement column is a trial route of the same placement, made
after the stored guides have been measured and the routed geometry read.

K8a times K6's database and paths (F9's ``5_route.odb``, its SS
extraction, the 25 endpoints under +40 ps) with the trial route in the
placement column. The single figure's column is K6's, on the same
netlist and placement:

==========================================================  ==============  ==============
K6's 25 paths at SS, estimate less extraction (ps)          single figure   trial route
==========================================================  ==============  ==============
placement: median, paths within 30 ps                       +11.5, 6        +23.7, 13
placement: paths over 30 ps optimistic / pessimistic        11 / 8          12 / 0
placement: standard deviation                               67.7            32.2
worst slack on the set: placement / extracted               -63.1 / +20.4   +9.9 / +20.4
block WNS at SS: placement / extracted                      -63.1 / +20.4   -9.2 / +20.4
==========================================================  ==============  ==============

(global routes stored in the database, unchanged: median +0.6 ps, 16
within 30 ps, 9 optimistic, worst on the set +12.3 ps, block +9.9 ps.)

On the trial route the set's worst slack lies 10.5 ps and the block's
WNS 29.6 ps below extraction, where the single figure read both 83.5 ps
below, so the bar's WNS form holds for placement on this netlist. No
path reads pessimistic any more. The trial route and the stored routes
agree within 15 ps on 19 of the 25 paths, the port family's 34 to 37 ps
of optimism included (K7's coupling lumping, which no estimate reads).
The other six differ by 15 to 115 ps. On five of them the trial route
reads better, and their worst nets are the stored routes' detours:
``net8332`` routes 170 um on a Steiner tree of 90 um and reads 43.4 ps
stored, 42.1 ps extracted and 12.8 ps on the trial route, and
``net10215``, ``net6870`` and ``net9692`` (routed 1.6 to 2.7 times their
Steiner length) read 17 to 31 ps less on the trial route. The detours
are in the stored routes, which the global-route stage left after the
incremental routes of its last repair, and the detailed router followed
them; a fresh route of the same placement does not make them. On the
sixth (to
``u_cull.write_distance_q[0]``) the trial route reads 20 ps worse, from
its route of ``net7000`` (50.9 ps against 27.7 ps stored). The worst
detour of K7, ``net10212`` (71 loads, 98 um on a Steiner tree of 36 um),
reads 47.9 ps on the trial route, 37.1 ps stored and 61.2 ps extracted.


13. Correlation K8b: R3's routed block, placed and repaired on trial routes
===========================================================================

K8a measured the trial route on F9, a block placed and repaired on the
single figure. K8b measures it on run R3 (``runs/closure.rst``, section
20), the first block whose placement and clock tree stages repaired
setup on trial global routes. It times R3's ``5_route.odb`` (detailed
routes and the global-route stage's stored guides, before the
post-route repair) against its SS extraction by ``flow/extract.tcl``,
on the worst 150 endpoints under +40 ps, of which 88 exist::

    EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_route_slow.spef \
      openroad -no_init -no_splash -threads 4 -exit flow/extract.tcl
    CORRELATION_DB=5_route.odb CORRELATION_SPEF=5_route_slow.spef \
    CORRELATION_PLACEMENT=trial CORRELATION_PATHS=150 CORRELATION_SLACK=40 \
      openroad -no_init -no_splash -threads 4 -exit scripts/correlation.tcl

with ``BUILD_DIR`` a scratch folder and ``RANKS=8``. The placement
column is a fresh trial route of R3's routed placement, made as the
placement and clock tree stages make it; the global column is the
stored guides. Before and after, on the block's WNS at SS (K1 on F2's
routed block with F2's placement estimate; K8b on R3's):

=====================================================  ==================  ==================
block WNS at SS, one netlist and placement (ps)        F2 (K1)             R3 (K8b)
=====================================================  ==================  ==================
placement estimate                                     -54.6 (figure)      -9.2 (trial route)
global-route estimate (stored guides)                  -403.1              -19.4
extracted                                              -309.6              -42.6
placement less extraction                              +255.0              +33.4
global route less extraction                           -93.5               +23.2
=====================================================  ==================  ==================

and path by path on K8b's 88 paths (estimate less extraction):

==========================================================  ==============  ==============
R3's 88 paths at SS, estimate less extraction (ps)          trial route     stored guides
==========================================================  ==============  ==============
median                                                      +20.9           +13.0
paths within 30 ps                                          76              87
paths over 30 ps optimistic / pessimistic                   12 / 0          1 / 0
standard deviation                                          17.3            18.1
worst slack on the set: estimate / extracted                +6.6 / -42.6    -19.4 / -42.6
==========================================================  ==============  ==============

The stages read the same way: R3's global-route stage ended at
-19.41 ps and the routed block of the same netlist extracts at
-42.64 ps (23.2 ps), and the clock tree stage's closing trial route
read -179.82 ps where the global-route stage's first route of the same
netlist read -182.06 ps (2.2 ps).

So on R3 the global-route estimate meets the bar, at the stage and path
by path (87 of 88 within 30 ps, worst on the set 23.2 ps above
extraction). The trial route does not quite: the block's WNS reads
33.4 ps and the set's worst 49.2 ps above extraction, although 76 of the
88 paths lie within 30 ps and none reads pessimistic. Its optimism has
two parts:

- The port family and the long M6 runs (the ``write_q`` paths of rank 7
  and the intake gate enables): trial route and stored guides agree
  within 6 ps there, and extraction reads 18 to 39 ps more wire delay,
  K7's coupling lumping on the far end of long straight runs, which no
  estimate reads.
- The worst paths (``u_status.g_slot[24].state_q[0]`` to
  ``u_drain.pointer_q``): the trial route reads +10.9 ps, the stored
  guides -19.4 ps and extraction -42.6 ps on the worst of them. Of the
  trial route's 30.3 ps over the stored guides, 19.0 ps is the wire
  delay of one net, ``net8241`` (``place8241`` to three loads): 13.7 fF
  on the trial route, 20.7 fF stored and 20.0 fF extracted, routed
  100.3 um on a Steiner tree of 59.4 um; the path's cells read 19.2 ps
  slower on the stored guides, and its launch and capture clocks 3.7 and
  11.8 ps later. As in K8a, the detour is in the stored routes,
  which the detailed router follows, and a fresh route of the same
  placement does not make it.

The trial route thus predicts the routed block to within the detours
that later routes give the nets of the critical paths. Those detours
are not a property of the placement: the same global-route stage read
+10.02 ps on its incremental routes and -143.17 ps on a fresh route of
the same netlist, so a fresh route can err either way by more than
100 ps on single paths, and on R3's worst paths it erred fast. What the
placement estimate lacks is a median of about 21 ps (K8a: 24 ps) on the
worst paths. Candidates for the next run, none tried: a setup margin of
that size on the placement and clock tree stages' trial-route repairs
(the global-route stage repairs to 10 ps), and finding why the
stored routes detour on nets that the router, routing afresh, takes
straight. The incremental routes after each repair are not the whole
cause: of the four nets with the largest gap between trial route and
stored guides in the nets table (``net8241``, ``net8342``, ``net6981``,
``net8658``), two had a cell moved or Vt-swapped in the global-route
stage (``_65929_`` one row down, ``_55710_`` to SLVT), and two kept
every cell and place from the clock tree database through the stage
(``net6981``, routed 143.6 um between two pins 70.5 um apart, and
``net8658``), so their detours come from the stage's own fresh route
(compared by ``dbInst`` masters and locations in ``4_cts.odb`` and
``5_1_grt.odb``).
