=============
Runs of mhc
=============

1. Table of runs
================

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) in functional mode with 5% OCV and 32 ps of setup
uncertainty, with ideal clocks before the clock tree and propagated clocks
after it. Hold is the worse of the slow and fast corners, and is not judged
before the clock tree. Rows C1 to C4 and F1 are the clock tree and routing
runs of ``route.rst``, and F2 (the rebuild from a clean checkout) and E2 and E3 (the
repair stage after detailed routing, on F2's routed database) are those of ``rebuild.rst``;
P7, P8, T6 to T13 are placements and clock tree trials of ``clock_tree.rst``, and F3
to F6 are the closure runs of ``closure.rst`` (F5 is ``make signoff`` from a clean
checkout of ``fd828a7`` and repeats F4; F6 is ``make signoff`` in a clean clone of
``3f9f098``, its tries 2 and 4 signed off, try 4 with SIGNOFF PASS); their slack is read at the stage named, on that
stage's parasitics (placement estimates after the tree, global routes at
global routing, extraction at sign-off).

=====  ============================  ==========  =========  ==========  ==========  ========  =====  ============
run    stage reached                 RTL         WNS (ps)   TNS (ps)    hold (ps)   overflow  DRC    area (um2)
=====  ============================  ==========  =========  ==========  ==========  ========  =====  ============
P1     placement, repaired           e30de9f     -350.7     -1,027,309  not run     not run   n/r    about 24,600
P2     placement, repaired           e30de9f     -11.8      -100.5      not run     not run   n/r    24,600
P3     placement, repaired           cad5c76     -5.0       -20.5       not run     not run   n/r    24,662
P4     placement, repaired           aacdf05     -11.3      -16.9       not run     not run   n/r    24,683
P5     placement, repaired           28c4830     +2.9       0.0         not run     not run   n/r    24,658
P6     placement, repaired           cafccec     -3.4       -4.0        not run     not run   n/r    24,662
C1     clock tree, repaired          28c4830     -67.59     -9,967.8    +10.62      not run   n/r    26,020
C2     clock tree, repaired          cafccec     -33.97     -2,527.7    -65.96      not run   n/r    26,052
C3     clock tree, repaired          cafccec     -41.16     -2,226.6    -74.63      not run   n/r    26,097
C4     clock tree, repaired          cafccec     -51.95     -12,923.2   -10.18      0 (C4G)   n/r    26,078
F1     clock tree, repaired          cafccec     -6.94      -21.9       +9.39       not run   n/r    26,063
F1     global route, repaired        cafccec     -229.2     -86,074     -38.5       1 cell    n/r    26,371
F1     sign-off                      cafccec     -208.9     -82,730     -43.6       n/a       0      26,371
F2     placement, repaired           cafccec     -9.3       -18.9       not run     not run   n/r    24,673
F2     clock tree, repaired          cafccec     -14.63     -507.4      +7.42       not run   n/r    26,089
F2     global route, repaired        cafccec     -403.1     -60,445     -18.3       0         n/r    26,391
F2     sign-off                      cafccec     -309.6     -57,160     -27.4       n/a       0      26,391
E2     ECO repair on F2, unrouted    cafccec     -59.6      n/r         -9.7        n/a       n/r    n/r
E3     ECO stage on F2, stopped      cafccec     n/r        n/r         n/r         n/a       3,436  n/r
P7     placement, repaired           5e64150     -4.7       -37.8       not run     not run   n/r    n/m
T6     clock tree on P7, repaired    5e64150     +12.10     n/m         n/m         not run   n/r    26,278
T7     clock tree on F3, stopped     ce4dfc8     -84.9      -139,996    -83.5       not run   n/r    n/m
T8     clock slew split, F3 routed   ce4dfc8     n/m        n/m         n/m         n/a       n/r    n/m
F3     placement, repaired           ce4dfc8     -11.8      -24.9       not run     not run   n/r    24,783
F3     clock tree, repaired          ce4dfc8     -91.01     -2,569.6    +5.52       not run   n/r    26,393
F3     global route, repaired        ce4dfc8     -12.84     -21.8       -14.51      0         n/r    26,719
F3     detailed route                ce4dfc8     n/r        n/r         n/r         n/a       0      26,719
F3     post-route repair, routed     ce4dfc8     -31.17     n/r         +14.48      n/a       0      n/m
F3     sign-off                      ce4dfc8     -31.2      -165        +7.3        n/a       0      n/m
P8     placement (F4), repaired      ce4dfc8     -2.0       -6.2        not run     not run   n/r    n/m
T9     clock tree on P8              ce4dfc8     -40.01     -656.3      +14.24      not run   n/r    26,028
T11    clock tree on P8              ce4dfc8     -50.66     -1,296.0    +10.41      not run   n/r    26,208
T12    clock tree on P8              ce4dfc8     -56.40     -462.4      +10.41      not run   n/r    26,129
T13    clock tree on P8 (F4's)       ce4dfc8     -15.42     -75.6       +10.41      not run   n/r    26,037
F4     global route, repaired        ce4dfc8     +20.89     0.0         -3.21       0         n/r    26,376
F4     detailed route                ce4dfc8     n/r        n/r         n/r         n/a       0      26,376
F5     placement, repaired           ce4dfc8     -2.0       -6.2        not run     not run   n/r    n/m
F5     clock tree, repaired          ce4dfc8     -15.42     -75.6       +10.41      not run   n/r    26,037
F5     global route, repaired        ce4dfc8     +20.89     0.0         -3.21       0         n/r    26,376
F5     detailed route, extracted     ce4dfc8     -46.77     -187.9      0.00        n/a       0      n/m
F6     sign-off, try 2               ce4dfc8     +5.20      0.0         -1.25       n/a       0      n/m
F6     sign-off, try 4               ce4dfc8     +3.22      0.0         +7.73       n/a       0      n/m
F7     sign-off of mhc               ce4dfc8     +3.22      0.0         +7.73       n/a       0      n/m
F7E    ECO placed, before repair     ce4dfc8+p   -127.24    n/r         +25.30      not run   n/r    n/m
F7E    ECO placed, repaired          ce4dfc8+p   +31.00     n/r         +25.30      n/r       n/r    n/m
F7E    ECO routed, extracted         ce4dfc8+p   -85.19     -627.4      +7.81       n/a       0      n/m
F7E    ECO repair round 1, routed    ce4dfc8+p   -13.46     -20.2       +7.81       n/a       0      n/m
F7E    sign-off of mhc_eco           ce4dfc8+p   +6.85      0.0         +8.75       n/a       0      n/m
T14    clock tree on F7's placement  ce4dfc8     -13.35     -38.0       +13.01      not run   n/r    26,052
T15    clock tree on F7's placement  ce4dfc8     -13.35     -38.0       +13.01      not run   n/r    26,052
F8     placement, repaired           ce4dfc8     -1.7       -2.0        not run     not run   n/r    n/m
F8     clock tree, repaired          ce4dfc8     -62.45     -1,057.7    +14.05      not run   n/r    26,178
T16    clock tree on F8's placement  ce4dfc8     -64.46     -1,511.0    +13.26      not run   n/r    26,164
F8     global route, repaired        ce4dfc8     -56.93     -1,090.6    +3.23       0         n/r    26,533
F8     detailed route, extracted     ce4dfc8     -33.06     -185.2      -1.60       n/a       0      n/m
F8     sign-off of mhc               ce4dfc8     +15.85     0.0         +10.00      n/a       0      n/m
T17a   tree branches, F8 placement   ce4dfc8     n/r        n/r         n/r         not run   n/r    n/m
T17b   tree branches, F8 placement   ce4dfc8     n/r        n/r         n/r         not run   n/r    n/m
F9     clock tree, repaired          ce4dfc8     -62.45     -644.7      +14.05      not run   n/r    26,149
F9     global route, repaired        ce4dfc8     +9.91      0.0         -12.05      0         n/r    26,473
F9     detailed route, extracted     ce4dfc8     +19.82     0.0         -5.43       n/a       0      n/m
F9     sign-off of mhc               ce4dfc8     +17.03     0.0         +10.26      n/a       0      n/m
F9E    ECO placed, before repair     ce4dfc8+p   -216.64    n/r         +44.57      not run   n/r    n/m
F9E    ECO placed, repaired          ce4dfc8+p   +24.59     n/r         +44.48      n/r       n/r    n/m
F9E    ECO routed, extracted         ce4dfc8+p   +1.69      0.0         +10.55      n/a       0      n/m
F9E    ECO repair round 1, routed    ce4dfc8+p   +19.12     0.0         +10.47      n/a       0      n/m
F9E    sign-off of mhc_eco           ce4dfc8+p   +19.12     0.0         +10.47      n/a       0      n/m
R2     placement (empty folder)      ce4dfc8     -1.7       -2.0        not run     not run   n/r    n/m
R2     clock tree, repaired          ce4dfc8     -62.45     -644.7      +14.05      not run   n/r    26,149
R2     global route, repaired        ce4dfc8     +9.91      0.0         -12.05      0         n/r    26,473
R2     detailed route, extracted     ce4dfc8     +19.82     0.0         -5.43       n/a       0      n/m
R2     sign-off of mhc               ce4dfc8     +17.03     0.0         +10.26      n/a       0      n/m
R2E    sign-off of mhc_eco           ce4dfc8+p   +19.12     0.0         +10.47      n/a       0      n/m
R3     placement (empty folder)      ce4dfc8     -18.4      -168.9      not run     0         n/r    24,963
R3c1   clock tree, stopped           ce4dfc8     n/m        n/m         n/m         0         n/r    n/m
R3c2   clock tree, stopped           ce4dfc8     -0.23      -0.23       n/m         0         n/r    n/m
R3c3   clock tree, stopped           ce4dfc8     -0.23      -0.23       n/m         0         n/r    n/m
R3c4   clock tree, tool fault        ce4dfc8     -0.23      -0.23       n/m         0         n/r    n/m
R3     clock tree, repaired          ce4dfc8     -179.82    -37,745.7   -4.08       0         n/r    26,223
R3     global route, repaired        ce4dfc8     -19.41     -40.6       +9.47       0         n/r    26,526
R3     detailed route, extracted     ce4dfc8     -42.64     -207.4      +4.42       n/a       0      n/m
R3     sign-off of mhc               ce4dfc8     +16.62     0.0         +8.53       n/a       0      n/m
R3E    ECO placed, before repair     ce4dfc8+p   -228.11    n/r         n/m         not run   n/r    n/m
R3E    ECO placed, repaired          ce4dfc8+p   +31.74     n/r         +8.53       n/r       n/r    n/m
R3E    ECO routed, extracted         ce4dfc8+p   -34.46     n/m         +8.16       n/a       0      n/m
R3E    ECO repair round 1, routed    ce4dfc8+p   +15.14     n/m         +8.14       n/a       0      n/m
R3E    sign-off of mhc_eco           ce4dfc8+p   +13.86     0.0         +8.14       n/a       0      n/m
R1     detailed route, extracted     ce4dfc8     -46.77     n/m         0.00        n/a       0      n/m
R1     sign-off of mhc               ce4dfc8     +3.22      0.0         +7.73       n/a       0      n/m
R4     placement (empty folder)      8062adc     -50.2      -217.7      not run     0         n/r    25,052
R4     clock tree, repaired          8062adc     -126.86    -31,581.4   -4.06       0         n/r    26,282
R4     global route, repaired        8062adc     -2.36      -2.39       +7.30       0         n/r    26,532
R4     detailed route, extracted     8062adc     +7.93      0.0         +0.55       n/a       0      n/m
R4     sign-off of mhc               8062adc     +21.21     0.0         +8.28       n/a       0      n/m
R4E    ECO placed, before repair     8062adc+p   -144.38    n/r         n/m         not run   n/r    n/m
R4E    ECO placed, repaired          8062adc+p   +50.37     n/r         +8.28       n/r       n/r    n/m
R4E    ECO routed, extracted         8062adc+p   +9.75      0.0         +8.30       n/a       0      n/m
R4Ea   sign-off of mhc_eco           8062adc+p   +9.75      0.0         +8.30       n/a       0      n/m
R4Eb   ECO repair round 1, routed    8062adc+p   +23.00     n/m         +8.31       n/a       0      n/m
R4Ec   ECO repair round 1, routed    8062adc+p   +12.93     n/m         +8.31       n/a       0      n/m
R4E    ECO repair round 1, routed    8062adc+p   +23.37     n/m         +8.31       n/a       0      n/m
R4E    sign-off of mhc_eco           8062adc+p   +23.37     0.0         +8.31       n/a       0      n/m
=====  ============================  ==========  =========  ==========  ==========  ========  =====  ============

Area is the design area reported by the stage (standard cells, taps and
17 macros). C4G is C4's database taken through global routing alone, without
repair; its overflow was read there. E3's DRC figure is the router's
violation count when the run was stopped. T7's hold figure is the worst
hold slack when its hold repair was stopped, not a result of repair. P1 and P2 ran on intermediate RTL between the commits named, so
their RTL column gives the nearest earlier commit. F7 is ``make signoff
SIGNOFF_FLAGS=--record`` at ``23153ed`` in F6's clone (``closure.rst``,
section 15): SIGNOFF PASS on ``mhc`` and on ``mhc_eco``. Its rows F7E are the
clamp ECO on F6's final database (RTL ``ce4dfc8`` with ``eco/rtl.patch``,
written ``ce4dfc8+p``); before routing their figures are those of the paths
through the new cells on placement estimates, hold at FF, and from routing on
the whole block's. T14 and T15 are the clock tree trials of ``clock_tree.rst``
section 7, on placement estimates at the stage's end, and T16 runs release
1.0's tree script on F8's placement. T17a and T17b (``clock_tree.rst``, section 8)
run the tree script up to its macro branches on F8's placement, with F8's
padding rounds and with those of the next commit; they report branch offsets
and hold buffers, not slack. F8 (``closure.rst``, section 16) builds
``d33ae6f``, whose wire estimates are scaled (correlation K4), so its
figures before routing are on those estimates; it was then detailed-routed and
signed off at ``4047b59`` (section 18). R1 (section 17) is release 1.0 rebuilt from an empty build folder,
with its verdict on ``mhc``. F9 (section 19) builds ``37384bd`` on F8's
placement and was signed off on ``mhc`` with ``--record``; its rows F9E are
the clamp ECO on F9's final database, read as F7E's, signed off on ``mhc_eco``
with ``--record``. R2 (section 19) is ``make signoff`` of
``2044e7e`` from an empty build folder; its placement equals F8's, and
its clock tree, routed, post-route and final databases F9's, byte for
byte, and it reached SIGNOFF PASS on ``mhc``; its row R2E is the clamp
ECO that the same ``make signoff`` ran on R2's final database, whose ECO
databases equal F9E's and which reached SIGNOFF PASS on ``mhc_eco``.
R3 (section 20) is ``make signoff`` from an empty build folder of the flow
that times placement and the clock tree on trial global routes
(``2974d5a`` on), so its figures before global routing are on those
routes; R3c1 to R3c4 are its clock tree tries that were stopped or ended by
a tool fault, with the setup reached after their setup repair, and the
flow was fixed after each (``1fa5281``, ``6618dd4``, ``c270dbb``,
``518a2d8``). It reached SIGNOFF PASS on ``mhc``, and its rows R3E are
the clamp ECO that the same ``make signoff`` ran on R3's final database,
which reached SIGNOFF PASS on ``mhc_eco``.
R4 (section 21) is ``make signoff SIGNOFF_FLAGS=--record`` of
``8062adc``, the mended RTL with R3's flow, from an empty build folder,
and reached SIGNOFF PASS on ``mhc``; its rows R4E are the clamp ECO on R4's
final database, run again by ``make signoff-eco`` at ``310d168`` after a
session's end had stopped it; R4Ea is its first pass, which reached
SIGNOFF PASS on ``mhc_eco`` with 13 clock pins over 60 ps at SS, and R4Eb,
R4Ec and R4E are three rounds at that clock pin slew in the routed ECO's
repair on the same routed database, R4Eb and R4Ec stopped in their second
round, with the figures that round read. R4E (``8b40950``) reached SIGNOFF
PASS on ``mhc_eco`` with no clock pin over 60 ps.

The correlation studies of ``correlation.rst`` time one routed database
under each estimate and under extraction at SS. Their rows give the paths
compared, how many lie within 30 ps of extraction under the flow's
estimates of the time, and the block's WNS under each.

=====  ===========  =====  ==============  ===============  ==========================
study  block        paths  placement,      global route,    block WNS (ps): placement
                           within 30 ps    within 30 ps     / global / extracted
=====  ===========  =====  ==============  ===============  ==========================
K1     F2 routed    50     0               n/m              -54.6 / -403.1 / -309.6
K2     F3 routed    45     12              21               -101.6 / -13.2 / -47.7
K3     F5 routed    12     0               0                -14.8 / +20.9 / -46.8
K4     F5 routed    150    59              134              -83.3 / -36.5 / -46.8
K5     F8 routed    125    105             124              -63.1 / -56.9 / -33.1
K6     F9 routed    25     6               16               -63.1 / +9.9 / +20.4
K7     F9 routed    25     6; 11 at x0.65  16; 25 coupling  -63.1 / +9.9 / +20.4;
                                           split            +25.8 at x0.65, +28.3 split
K8a    F9 routed    25     13 on a trial   16               -9.2 / +9.9 / +20.4
                           route                            (trial route)
K8b    R3 routed    88     76 on a trial   87               -9.2 / -19.4 / -42.6
                           route                            (trial route)
=====  ===========  =====  ==============  ===============  ==========================

K4 and later use the scaled estimates of ``d33ae6f``; K5's to K7's global
columns are the routes stored in the database. K1 gave the range of the
global-route error (-151 to -14 ps) and not a count. K7 times K6's paths
with the placement resistance at x0.65 of the kit's figure instead of
x1.10, and against a what-if copy of the extraction in which each long
segment's coupling is split between its two ends (``correlation.rst``,
section 11). K8a times the placement column on a trial global route of the
same placement, the estimate that the placement and clock tree stages use
from ``2974d5a`` on (section 12); K8b does the same on R3's routed block,
the first placed and repaired on trial routes (section 13).

2. Records
==========

- ``sizing.rst``: the first synthesis at each ``RANKS`` and the choice of 8.
- ``place.rst``: the placement runs P1 to P5 and the RTL changes between them.
- ``checks.rst``: each project check seen failing on a bad input.
- ``route.rst``: the clock tree trials C1 to C4 and the first full pass F1,
  through routing, GDS and the full sign-off.
- ``correlation.rst``: F2's estimates against its extraction, and the causes;
  K2 to K4 on the routed blocks of F3 and F5, K4 with the scaled estimates,
  K5 and K6 on the routed blocks of F8 and F9, K7 on where F9's
  extraction puts the coupling of long segments and on the placement
  figure, K8a and K8b on a trial global route as the placement estimate.
- ``clock_tree.rst``: the clock tree trials T1 to T15, F3's tree and the
  clock pin slew of F7's.
- ``closure.rst``: runs F3 to F8 and R1, with the RTL and flow changes
  after F2; F6 is the first run signed off with SIGNOFF PASS, F7 signs off
  the clamp ECO as well (sections 14 and 15), F8 builds the scaled
  estimates to global routing (section 16), and R1 rebuilds release 1.0
  from an empty folder (section 17); F8 is routed and signed off in
  section 18 and F9 (with R2) in section 19; R3 builds the flow with trial
  global routes in section 20, and R4 lays out the mended RTL of
  ``8062adc`` in section 21.
- ``eco_trial.rst``: the functional ECO's scripts on a toy change (X1).
- ``rebuild.rst``: the rebuild F2 by ``make signoff`` from a clean checkout,
  and the ECO stage's trials E1 and E2 on the routed databases of F1 and F2.
- ``eco_trial.rst``: the functional ECO stage's trial T1 on F2's final
  database with a test change, through incremental global routing.
