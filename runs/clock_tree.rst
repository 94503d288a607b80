=====================================================================
Clock tree trials T1 to T13 and the trees of runs F3 and F4
=====================================================================

1. Setting
==========

Each trial ran ``flow/cts.tcl`` (or a variant of it) on a copy of F2's
``3_place.odb`` with 5 threads. Figures are on placement estimates after the
tree, at the slow corner unless stated. Clock pin slew at the typical corner
comes from ``scripts/clock_report.tcl``, which loads a typical corner beside
the flow's two. No trial was taken through global routing, and no slew was
judged on global routes.

2. Causes measured on F2
========================

F2's ``4_cts.odb`` was read as built. Its register arrivals spread over
142.2 ps (410.1 to 552.3 ps). Three causes account for it.

The 785 registers under no clock gate form a tree of their own, behind a
chain of twelve BUFx16f delay cells that the tree builder adds to match the
gated subtrees (CTS-0033, 96 delay cells in all). Within this tree arrivals
spread by 104 ps, by region: 545 to 552 ps in the southeast (the drain's
output registers, worst ``u_drain.out_overflow_q``), 448 to 470 ps in the
north. The late path leaves the last tree buffer at 420 ps, passes a long
wire buffer (``wire11422``, 10 loads) at 452 ps and reaches its leaf buffer
111 um away at 551 ps: the tree stops splitting at 15 sinks a region, and
the cluster buffers of one 44 by 62 um region hang on one net.

The drain store gate clocks 768 registers spread over 170 by 95 um, and
they spread by 104 ps among themselves (410 to 514 ps). One register sits
directly on a trunk net at 410 ps.

The status-slot gates stand within 9 um of their registers, and each gate's
11 registers agree within 4 ps, but the gate inputs arrive between 386 and
416 ps. The gates are the tree builder's macro sinks, which it clusters
four at a time up to 168 um apart (CTS-0029). The rank-slice gates stand up
to 47 um from their registers' centre, and the port 0 gate 35 um.

Leaf nets longer than 40 um number 99, most of them the rank slices' leaves
(62 to 85 um, 4 to 13 sinks). The automatic clustering chose 30 sinks
within 50 um. With a flop clock pin of 0.46 fF, leaf wire of about 0.17 fF
and 40 ohm a micron on M2 and M3, and a BUFx8 leaf buffer, such a leaf comes
to about 31 fF and 2.3 kOhm, which is about 90 ps of slew at SS. Twenty
flops within 25 um come to about 17 fF and 1.1 kOhm, about 40 ps.

3. Trials
=========

The trials changed the script as listed below.

=====  ===================================================================
trial  change against F2's script
=====  ===================================================================
T1     gates moved to their registers' centre before the tree; sink
       clusters of 20 within 25 um with a BUFx8 leaf; gate clusters of 6
       within 20 um; the BUFx2 padding of gate inputs removed
T2     T1 with ``-sink_clustering_levels 2``, which built the same tree
T3     T1 with sink clusters of 6 within 15 um and a BUFx4 leaf
=====  ===================================================================

T1 stopped in its reports with STA-0341, because its script was edited
while it ran. T2 built the same tree (same counts, same arrivals before
repair) and ran to the end, so its figures stand for T1. T3 was stopped
after the tree and the macro branches, since its arrivals were worse.

The figures below compare the trials with F2. Slew is the worst clock pin
with the count over 60 ps in parentheses. A figure marked n/m was not
measured, and n/r was not reached because the run was stopped.

==============================  ============  ============  ============
figure                          F2            T1 / T2       T3
==============================  ============  ============  ============
insertion delay, SS (ps)        482.5         411.4         438.2
register spread, SS (ps)        142.2         140.4         175.1
ungated registers' spread (ps)  104.0         76.8          n/m
drain store gate spread (ps)    104.3         50.3          n/m
gate means, range (ps)          469 to 497    349 to 452    n/m
port registers from mean (ps)   +69.9         +69.0         +94.3
max clock pin slew, SS (ps)     165.5 (122)   118.7 (149)   n/m
max clock pin slew, TT (ps)     160.8 (102)   94.2 (130)    n/m
macro offsets, SS (ps)          -42.8..-10.2  -47.6..-28.3  -42.9..-16.8
macro offsets, FF (ps)          -30.7..-5.1   -33.4..-13.7  -31.8..-3.0
hold buffers at macro pins      87            93            n/r
setup WNS after repair (ps)     -13.0         -42.4         n/r
==============================  ============  ============  ============

T1 shortened the ungated tree and the store gate's tree and took 71 ps of
insertion delay out, but the tree builder left the gated subtrees' means
over a 103 ps range once the BUFx2 padding was gone, so the spread did not
move. The padding in F2 had held the gate means within 28 ps. Smaller
clusters (T3) made the tree one level deeper and the spread worse. The
slew count rose in T1, on the drain port gates' nets, which stay
unclustered below the tree builder's clustering threshold, and on one
macro branch.

4. Trials T4 to T6 on P7
========================

P7 is the placement of the RTL with the register changes of run F3 but
before the drain change (``make place`` at 4 threads). T4 is F2's script
with T1's gate moves and clusters and the BUFx2 padding of the gates kept.
Its registers still spread by 173.3 ps before repair. Grouped by the gate
or net that clocks them, the gates' means lay within 443 to 462 ps, and the
spread came from three places:

- registers under no gate that hung on the tree's upper nets beside its
  buffers (``clknet_2_2_0_core_clk_regs``, 14 loads, three of them
  ``u_intake.checked_*`` registers at 326 ps),
- leaves of four or five registers at 384 to 405 ps, against a mean of 452 ps,
- the subtrees below the two large gates, the drain store (401 to 494 ps)
  and the stack's test stage (411 to 500 ps).

T5 gave registers under no gate a delay point of their own. T6 then
balanced every register net, gated or not: its delay point is the clock
input of the buffer or gate that drives it, or a new BUFx4 leaf where
registers share a net with tree buffers, and it is padded in rounds toward
the 95th percentile of the register arrivals. The table compares the
trials before repair at SS.

==============================  ============  ============  ============
figure                          T4            T5            T6
==============================  ============  ============  ============
register spread (ps)            173.3         98.7          47.5
port registers' spread (ps)     85.6          44.0          46.6
macro offsets (ps)              -45.0..+44.0  -48.2..+47.0  -49.8..+47.3
==============================  ============  ============  ============

T6 ended with 7,207 hold buffers (415 at SRAM pins, since four hit banks
came 22 to 47 ps late) and setup at +12.1 ps after repair. Its rounds moved
about a thousand leaves back and forth, with a pad threshold of 8 ps against
a stage of about 18 ps, and the macro tap rounds ended on a worse round
(93.4 ps of weighted error) than their best (49.9 ps). The committed script
therefore sets the pad threshold to at least 0.6 of the measured stage and
keeps the best macro tap round.

5. The tree of run F3
=====================

F3 ran the committed script on its own placement. The macro rounds kept
their best round (29.8 ps against 67.4 ps in the last round), 1,202 register
nets were balanced in five rounds, and the tree read as below on placement
estimates, at SS and FF, before and after timing repair.

================================  ============  ============  ============
figure                            F2            F3 before     F3 after
                                                repair        repair
================================  ============  ============  ============
register spread, SS (ps)          142.2         58.5          86.4
port registers' spread, SS (ps)   87.8          55.2          86.4
register spread, FF (ps)          114.4         62.9          72.4
macro offsets, SS (ps)            -42.8..-10.2  -50.8..-25.1  -55.5..-21.7
hold buffers (at SRAM pins)       6,629 (87)    n/a           6,511 (0)
setup WNS after repair (ps)       -14.63        n/a           -91.01
================================  ============  ============  ============

One group stays 44.5 ps late through every round: the drain's control
registers on ``clknet_leaf_37_core_clk_regs`` (21 sinks, 496 ps), which a
chain cannot make earlier. Timing repair then took about 40 ps off some
status-slot and intake subtrees (410 ps after repair against about 452 ps
before it), which the rounds had balanced. Tracing the earliest registers up
the tree in F3's database showed the cause: repair had swapped tree buffers
above them to SLVT (``clkbuf_3_6_0_core_clk``, ``clkbuf_2_3_0_core_clk`` and
``delaybuf_55_core_clk`` are BUFx12f and BUFx16f of the SLVT flavour).

Trial T7 ran F3's placement with every buffer that drives a clock net kept
from repair (clock gates left free: with them kept too, design repair
stopped, because a kept gate's enable input could not be buffered,
RSZ-3006). Its spread before repair equalled F3's (58.5 ps, port registers
55.2 ps), and setup repair ended at -84.9 ps on 16 endpoints (F3:
-91.01 ps; this record first gave +8.07 ps for F3, which is the fast
corner's hold slack in its log, misread) but with TNS -139,996 ps against
F3's -2,569.6 ps, the worst at clock-gate enables such as
``clone_1_u_intake.g_port[0].g_entry[1].u_gate.u_icg/ENA`` (-97.7 ps before
repair), and hold repair from 7,289 endpoints gained about one ps per ten
buffers, so the trial was stopped in hold repair. The swapped tree buffers
had served those gating checks, whose enables launch at full insertion
delay and must arrive before the gate's earlier clock. The rule was taken
out again, so the committed script is F3's. A tree that balances the status
and intake subtrees and keeps the gating checks needs the gates' enables
retimed or the gates clocked later, which no trial has built. The late drain
leaf stays open. Not run: the clock report on global routes.

F3's routed tree
================

``scripts/clock_report.tcl`` on F3's detailed-routed database
(``5_route.odb``, before the post-route repair) with its own extraction
read, at each corner:

=========  ===========  =========  ===================  =============  =======================
corner     mean (ps)    spread     worst port register  macro offsets  clock pins over 60 ps,
                        (ps)       from the mean (ps)   (ps)           worst (ps)
=========  ===========  =========  ===================  =============  =======================
SS         415.9        86.7       -45.2                -58.0..-20.3   264, 158.8
FF         247.4        69.0       +41.0                -38.8..-14.5   193, 145.8
TT         307.3        76.9       +41.7                -45.5..-18.1   209, 149.8
=========  ===========  =========  ===================  =============  =======================

Every port register lies within 53.3 ps of the mean at every corner (F2
signed off 98.6 ps). Clock pin slew at TT still fails: 209 pins over 60 ps
(F2: 181, worst 187.9 ps). They sit on about 40 leaf nets of gated
subtrees (the push stage's, the push entries', the compare stage's and
ranks 4 to 7 of the insertion), and the worst of them show the cause: the
tree builder's own leaf buffer of a gated clock stands at its tap point,
not among its sinks. ``clknet_4_6_0_u_stack.push_stage_clk`` is driven by a
BUFx12f with 20 ps of output slew whose seven registers lie 100 to 150 um
away, on the signal layers, and the far ones see 150 ps.

Trial T8 split such nets on F3's extracted routed block, in the
post-route stage's repair-only mode, at a bound of 55 ps at SS. Two forms
were tried: a buffer at the centre of the sink group farther from the
driver, and a copy of the driver there, on the driver's input net. Neither
serves: the sinks that stay behind are as far from the driver as the ones
moved (the driver is far from all of them), so after two or three rounds
28 to 37 nets remained over the bound, with up to 116 buffers added, and
the second form's estimates stopped timing repair (EST-0104). The remedy in
view is to move each leaf buffer of a gated subtree to the centre of its
sinks in the tree stage, before legalization, and judge it by the clock
report on global routes. It was not built; F3 and its post-route repair
keep the tree as built.

6. Trials T9 to T13 on F4's placement
=====================================

F4's placement is ``make place`` at commit 26139ae with the frozen outline
(die 278.208 x 174.960 um, 52.33% utilization, -2.0 ps WNS placed at SS).
Each trial ran a version of ``flow/cts.tcl`` on it at 5 threads. Setup,
hold and spread are on placement estimates after the stage's repair, at
SS unless stated. The clock report on global routes
(``CLOCK_ROUTE=global scripts/clock_report.tcl``) routes the block plainly,
without the flow's timing-driven and resistance-aware options, and reads
every tree far worse than the flow's own global routes do: F3's tree
read 259.2 ps of spread and 1,122 clock pins over 60 ps at TT there,
against 86.7 ps and 209 pins once routed and extracted. It serves to
compare trees with one another, not to predict sign-off.

=====  ====================================================================
trial  change against F3's script
=====  ====================================================================
T9     gates of 16 registers or fewer drive them (their tree buffers
       removed, the gate sized to ICGx3); every buffer that drives
       registers alone moved to their centre when more than 10 um away
T10    T9 with gates moved to their registers only where those span 60 um
       or less (half the box's perimeter); stopped, see below
T11    T10 without the leaf moves: a leaf whose registers' centre lies over
       30 um from its buffer gets a second buffer there
T12    T11 with every gate whose registers span over 60 um copied, one copy
       for each cluster of about 24 registers (k-means), on the gate's
       clock, enable and test enable
T13    T12 with the stages that every leaf below a gate carries after the
       balance rounds moved in front of the gate (the committed script)
=====  ====================================================================

==================================  ==============  ==============  ==============  ==============  ==============
figure                              F3              T9              T11             T12             T13
==================================  ==============  ==============  ==============  ==============  ==============
setup WNS after repair (ps)         -91.01          -40.01          -50.66          -56.40          -15.42
setup TNS after repair (ps)         -2,569.6        -656.3          -1,296.0        -462.4          -75.6
hold after repair, SS / FF (ps)     +5.52/+8.07     +15.15/+14.24   +15.10/+10.41   +14.94/+10.41   +16.21/+10.41
mean register arrival (ps)          about 452       433.7           442.7           405.5           403.1
register spread (ps)                86.4            63.5            61.8            65.1            67.2
port registers from mean (ps)       n/m             -19.2..+44.2    -10.1..+50.9    -7.9..+50.9     -9.8..+53.3
hold buffers (at SRAM pins)         6,511 (0)       6,148 (188)     6,774 (433)     5,963 (3)       5,729 (0)
plain global route: spread (ps)     259.2           233.1           219.5           155.2           n/m
plain global route: pins over       1,122, 443.5    720, 109.8      82, 138.3       64, 131.2       n/m
60 ps at TT, worst (ps)
==================================  ==============  ==============  ==============  ==============  ==============

What each trial showed:

- T9: the small gates' collapse cut the status slots' gated trees from
  two levels to none (261 gates, 783 buffers), and setup improved from
  -91.01 to -40.01 ps. But the leaf moves (279 buffers, up to 130 um)
  only moved the long wires up a level, and the worst path became the
  intake entry gates' check from the hit ports:
  ``clone_1_u_intake.g_port[1].g_entry[0].u_gate.u_icg/ENA``, whose gate
  the gate move had carried 130.4 um from its enable logic to the centre
  of 142 registers spread over 274 um. Some status slots' registers
  spread over 90 um, and their collapsed gates gave the worst slew.
- T10 was stopped after the tree, once T9's report on global routes showed
  the harm of the leaf moves.
- T11 kept wide gates beside their enable logic and split far leaves
  instead of moving them (196 leaves). The intake check still failed by
  50.7 ps: the gate's clock came 180 ps before its registers'. On the
  flow's own global routes (the stage was started on T11 and stopped
  before its repair) setup read -35.13 ps before repair (F3: -94.87 ps)
  and the registers spread by 59.7 ps at SS.
- T12's copies (38 gates, 155 copies) made every gated tree one or two
  levels; only 3 leaves still needed a second buffer, insertion delay fell
  by 37 ps, and the plain global route's spread by 64 ps. Setup stayed at
  -56.4 ps on the intake checks, since the balance rounds delay the leaves
  below a gate and not the gate.
- T13 moved the stages common to all leaves of a gate in front of it (218
  gates, 471 stages). The gates' clocks now come later by those stages,
  and setup after repair read -15.42 ps, TNS -75.6 ps, the worst path still
  the intake check from ``hit1_valid``. Port registers lie within 53.3 ps
  of the mean at SS on these estimates, at the limit.

T13 is the committed script. Its database became run F4's (``closure.rst``):
it was made by the script in a scratch folder, the only difference being
the paths by which the script sources the settings, and installed as
F4's ``4_cts.odb`` with make's stamp.

7. Clock pin slew of F7's tree, trials T14 and T15
==================================================

Sign-off judges clock pin slew at TT on register pins, and F7 passes it
(52.3 ps). The project's clock report also reads the slow and fast
corners and the macro clock pins, and on F7's extracted block it found 854
pins over 60 ps at SS (worst 117.7 ps) and 13 at TT (77.2 ps), none at
FF. Read pin by pin (a script on F7's final database and its SPEF), they
have two causes:

- 814 of them are the registers of 74 status slot gates. A slot's gate
  drives its 11 registers itself (section 6, T9), sized ICGx3, and they
  spread over 20 to 60 um of half-perimeter; the gate's slew at SS grows
  with that span from 44 ps (under 10 um) to 80 ps (50 to 60 um).
- The 17 macro clock pins hang on one buffer each, whose size the tree
  script chose for delay alone. Five got BUFx2 (117 ps at SS), two BUFx3
  (81 ps), one BUFx4 (65 ps), against 52 ps with BUFx5 and 43 ps with
  BUFx6f. The cull store's two clock pins shared a BUFx5 and saw 99 ps.

Swapping every ICGx3 for an ICGx5 and every macro clock buffer for a
BUFx6f on F7's extracted wires left 3 pins over 60 ps at SS (the cull
store's, 83.2 ps), none at TT or FF, and did not change the worst setup
or hold slack. The script now sizes the small gates ICGx5 and tries only
macro clock buffers that keep their pins within 45 ps at SS on
placement estimates.

The trials ran the script on F7's placement at 2 threads (F7's tree: 5),
so their trees are compared with F7's stage reports rather than repeated
byte for byte.

=====  ====================================================================
trial  change against F7's script
=====  ====================================================================
T14    small gates ICGx5; macro clock buffers BUFx4 to BUFx12f, each size
       counted only within the 45 ps budget
T15    T14 with the smallest macro clock buffer BUFx6f (the committed
       script, d33ae6f)
=====  ====================================================================

The table gives the stage's figures on placement estimates at SS unless
stated.

=======================================  ==============  ==============  ==============
figure                                   F7              T14             T15
=======================================  ==============  ==============  ==============
setup WNS / TNS at the stage's end (ps)  -15.42 / -75.6  -13.35 / -38.0  -13.35 / -38.0
hold at the stage's end, SS / FF (ps)    +16.21/+10.41   +15.77/+13.01   +15.77/+13.01
register spread, SS / FF (ps)            67.2 / 61.7     66.5 / 61.7     66.5 / 61.7
macro pins from register mean, SS (ps)   -46.1..+11.9    -51.8..+30.2    -51.8..+12.1
macro clock buffers                      BUFx2 to        BUFx4 to        BUFx6f to
                                         BUFx6f          BUFx12f         BUFx12f
hold buffers (at SRAM pins)              5,729 (0)       5,758 (10)      5,757 (10)
=======================================  ==============  ==============  ==============

In T14 a BUFx4 passed the budget on placement estimates at one stack
bank (``u_stack.g_bank[5]``), where F7's routed BUFx4 had read 65 ps, and
that bank's clock came 30.2 ps after the register mean; T15 leaves BUFx4
out. The stronger buffers bring most macro clocks 3 to 7 ps earlier, and
10 SRAM input pins now take one hold buffer each (F7 none). Whether the
routed tree meets 60 ps at every corner is judged on run F8.

8. Late SRAM clocks of F8's tree, trial T17
===========================================

In run F8 (``closure.rst``, section 16) four hit banks ended 0.7 to 12 ps
before the register mean at SS, against the 35 ps that the script aims
for, and 299 of their input pins took a hold buffer; release 1.0's script
on the same placement (T16) gave 220. T17 reads why, with the tree script
of ``d33ae6f`` cut after its macro branches and run on F8's
``3_place.odb`` at one thread, printing each branch before every padding
round (T17a, which repeated F8's branch table to the tenth of a
picosecond), and then with the padding rounds of the next commit (T17b).

The branch taps leave every branch early, 64 to 136 ps before the mean at
SS, and the padding rounds then put a chain of BUFx2 in front of each
branch buffer. In F8's script a round could only add stages, from the
stage delay measured at the gate chains (23.4 ps slow, 12.8 ps fast).
Read branch by branch, a stage in front of a branch buffer took 25 to 29
ps at SS and 16 to 19 ps at FF, and the register mean came up to 11 ps
earlier during the first round as the chains replaced the branch
buffers' inputs on tree nets that also feed registers (eight stack banks
tap one trunk net, four hit banks the root net of the register tree).
Five stages on hit banks 5 to 7 and four on hit bank 3 therefore
overshot to -12.3 to +0.7 ps at SS, and no later round could take a
stage back.

The script now measures each branch's stage delay from its own change,
takes the branch targets again after every round, and lets a round add
or remove stages; the sizes are trimmed afterwards and the chains set
again where the trim left a branch more than a stage off. On F8's
placement the rounds converged in three (worst weighted offset error
77.2, 48.7, 21.9 ps, against F8's 76.6 after its rounds):

=====================================  ==================  ==================
figure, placement estimates            T17a (as F8)        T17b
=====================================  ==================  ==================
hit banks from register mean, SS (ps)  -50.7 to +0.7       -48.8 to -33.1
hit banks from register mean, FF (ps)  -31.0 to +6.5       -31.1 to -13.5
stack banks, SS (ps)                   -40.1 to -21.2      -48.1 to -33.7
cull store, SS / FF (ps)               -50.0 / -32.2       -50.0 / -32.2
SRAM input pins under 15 ps of hold    842                 829
hold buffers added, of which at SRAM   6,463 (299)         6,180 (78)
pins
=====================================  ==================  ==================

The hold rows come from the tree stage's hold repair (margin 15 ps, the
delay cells freed) run on each trial's database after the branches, with
the stage's setup repair left out to save an hour at one thread, so they
compare the two trees and are not the stage's figures; T17a's 299 equal
F8's. Most hit bank inputs stay under 15 ps before repair at either
offset, since the write and address registers stand beside their bank,
so the branch offset moves how many of them need a buffer at the pin
rather than whether hold repair runs there. The hit banks nearest the
trunk (ranks 2 and 3) keep the smallest fast-corner offset (-13.5 ps),
since the offset error weighs both corners alike. The trial did not go
on to setup repair, global or detailed routing; the next run from the
tree stage judges the change on a routed tree.
