# Bivalve-MHC

Bivalve-MHC is the ordered multi-hit collector of a GPU ray-tracing core. One
collector serves one streaming multiprocessor. It holds up to 256 rays, keeps
each ray's N nearest hits sorted by distance in eight 256x128 SRAM banks,
tightens the ray's culling distance to the Nth hit, keeps each ray's
traversal stack in eight 256x64 banks and prunes entries beyond the culling
distance, and sends each finished ray to the SM in four 256-bit beats. It is
one flat block in ASAP7 at 937.5 MHz with 17 SRAM macros.

![Final database of run R4, cells coloured by unit, clock tree cells in white](runs/mhc_route_r4.png)

The picture is the final database of run R4 (`runs/closure.rst`, section
21), the layout of the RTL of `8062adc` with the flow at the head, drawn by
`scripts/layout_picture.py`: hit banks above, stack banks below, the
culling store at the east end of the stack row, the northeast keep-out in
dark green, and the clock tree's buffers in white.
`runs/mhc_eco_route_r4.png` shows R4's clamp ECO against that base, its
new and changed cells in magenta.
`runs/mhc_route_r3.png` is the final database of run R3 (section 20), on
the RTL before `8062adc`, and
`runs/mhc_eco_route_r3.png` shows R3's clamp ECO against that base, its
new and changed cells in magenta. `runs/mhc_route_f9.png`
is run F9's final database (section 19), and
`runs/mhc_eco_route_f9.png` shows F9's clamp ECO against it, its
new and changed cells in magenta. `runs/mhc_route.png` is release 1.0's
base (run F6, section 13) and `runs/mhc_eco_route.png` release 1.0's
clamp ECO (run F7) against it; `runs/mhc_place.png` shows run F3 after its
clock tree, `runs/mhc_route_f4.png` run F4 after detailed routing, and
`runs/mhc_route_f8.png` the final database of run F8, drawn by the same
script.

**Release 1.0** is the design and flow of commit `23153ed`, signed off on
both revisions by run F7, with the records of the commits after it (which
touch only `runs/`, `doc/`, `eco/README.rst`, this file and the layout
picture script). Run F7, `make signoff SIGNOFF_FLAGS=--record` at
`23153ed` (RTL `ce4dfc8`, clamp stepping by `eco/rtl.patch`), ended with
SIGNOFF PASS on `mhc` (28 checks passed, none pending) and SIGNOFF PASS on
`mhc_eco`, the opaque-clamp ECO on `mhc`'s final routed database (29
passed, none pending), with the project's own checks passing on both
(scan shift, four-state, SLVT share, floorplan and scan targets, clock tree
report, ECO cell count and equivalence). `signoff/pending` is empty and
`runs/signoff.csv` carried F7's figures for both at the release. `signoff run --release`
on F7's databases, under which nothing may be open and the figures must
match `runs/signoff.csv`, also ended with SIGNOFF PASS on both. F7 ran in the clean
clone of F6 and kept, by their content stamps, the stages whose inputs
had not changed: the base's stages are F6's (and F5's up to detailed
routing, F5 being a clean-checkout `make signoff`), so the release was not
rebuilt from an empty build folder at that point. Run R1 has since rebuilt
the base of release 1.0 from an empty build folder (`runs/closure.rst`,
section 17): every stage repeated F5 and F6, and its sign-off ended with
SIGNOFF PASS on `mhc` with figures equal to F7's (record check 18 of 18);
R1's rebuild of the ECO revision has no verdict yet.

**After release 1.0.** Commits `d33ae6f` and `4047b59` change the base
flow for the open closure items below: signal wires are estimated above
the kit's figures (correlation K4), the global-route stage repairs setup
with a 10 ps margin instead of 30, small clock gates are ICGx5 and SRAM
clock buffers BUFx6f or larger within a slew budget (trials T14 and T15),
and the post-route repair's register dont-use list takes effect. Run F8
built `d33ae6f` from an empty folder and was routed and signed off at
`4047b59` (`runs/closure.rst`, sections 16 and 18): SIGNOFF PASS on `mhc`
(29 passed, record check 18 of 18 against F7's figures), setup +15.85 ps
at SS, hold +10.00 ps at FF, port skew 41.3 ps, and in the project's clock
report 3 clock pins over 60 ps at SS and none at TT or FF (release 1.0:
854 and 13). Correlation K5 on F8's routed block meets the estimate bar at
global routing (124 of 125 paths within 30 ps of extraction) and not on
placement estimates (`runs/correlation.rst`, section 9). The clamp ECO was
not run on F8, and `runs/signoff.csv` kept F7's figures.

Commits `5adc40e`, `0590107` and `37384bd` then change the flow again:
the post-route Vt swap is one procedure for the base and the ECO, the
SRAM clock branch chains are set in rounds that can remove stages (trial
T17: hold buffers at SRAM pins 299 to 78 on F8's placement,
`runs/clock_tree.rst`, section 8), and registers beside tree buffers get
a leaf buffer for each cluster (F8's three clock pins over 60 ps). Run F9
is `make route` and `make signoff-mhc SIGNOFF_FLAGS=--record` in a clean
clone of `37384bd` that takes F8's synthesis, floorplan and placement by
their content stamps (no input of those stages changed after `d33ae6f`,
which F8 built from an empty folder); every later stage ran afresh
(`runs/closure.rst`, section 19). It met setup at global routing
(+9.91 ps) and on the extracted block before any repair (+19.82 ps),
and reached SIGNOFF PASS on `mhc` (28 passed): setup +17.03 ps at SS,
hold +10.26 ps at FF, port skew 43.5 ps, and in the project's clock
report no clock pin over 60 ps at any corner (worst 51.8 ps at SS),
every SRAM clock 31 to 54 ps before the register mean at SS, and 78 SRAM
input pins with a hold buffer (F8: 299). Its clamp ECO (`make
signoff-eco SIGNOFF_FLAGS=--record` on F9's final database) met setup
once routed, before any repair (+1.69 ps; release 1.0's -85.19 ps), and
reached SIGNOFF PASS on `mhc_eco` (29 passed): setup +19.12 ps at SS,
hold +10.47 ps at FF, 339 cells added, 2 moved and 41 resized (382 of
the 400 allowed), no clock pin over 60 ps at any corner. Both verdicts
were recorded: `runs/signoff.csv` holds F9's figures for `mhc` and
`mhc_eco`. Correlation K6 on F9's routed block puts the global-route WNS
10.5 ps below extraction (`runs/correlation.rst`, section 10), and K7
traces its nine optimistic paths to the extraction, which puts the
coupling of each long straight run on its far end (section 11).

**Flow of `37384bd`.** F9 is the run of the signed-off flow, `37384bd`; the
commits after it up to `9137690` change only records, this file, `runs/`
and one analysis script, and those from `2974d5a` on change the flow
(trial routes, below). It was not
one `make signoff` from an empty build folder: its synthesis, floorplan
and placement are run F8's, which built `d33ae6f` from an empty folder,
taken into F9's empty folder and kept by their content stamps because no
input of those stages changed between `d33ae6f` and `37384bd` (a stamp
that differs makes the stage run again). Every stage from the clock tree
on, both sign-offs and the ECO ran afresh in F9. Run R2, `make signoff`
of `2044e7e` (the flow of `37384bd`) from an empty build folder in a
clean clone, made a synthesis netlist, floorplan and placement database
byte-identical to F8's, that is to F9's, and every later database
byte-identical to F9's but its global-route database, which differs in
28 bytes of a list with equal instances, connections and route guides
(the SPEF and GDS differ only in their dates). It ran over two sessions,
the second going on from its clock tree database by the content stamps.
R2 reached
SIGNOFF PASS on `mhc` (29 passed, its record check 18 of 18 against F9's
figures in `runs/signoff.csv`), with every project check in `make
signoff-mhc` passing (`runs/closure.rst`, section 19). The flow of
`37384bd` is therefore signed off on `mhc` from an empty build folder. The same
`make signoff` ran the clamp ECO on R2's final database: its ECO
databases equal F9's byte for byte, every check in `make signoff-eco`
passed, and sign-off read SIGNOFF PASS on `mhc_eco` (30 passed, record
check 19 of 19 against F9's figures).

**Trial routes (after R2).** Commits `2974d5a` to `518a2d8` change the
placement and clock tree stages: each times the block on a trial global
route, routed as the route stage routes it
(`flow/global_route.tcl`), instead of one signal figure for every net,
and repairs setup on it (the clock tree stage repairs hold on placement
estimates, as before). On F9's routed block that estimate reads the
worst paths within 30 ps of extraction where the single figure read them
83.5 ps low (correlation K8a, `runs/correlation.rst`, section 12).
Commits after `518a2d8` change only records, this file and the layout
picture, so the flow at the head is that of `518a2d8`.

**Closing run.** Run R3 is `make signoff SIGNOFF_FLAGS=--record` of that
flow in a clean clone with an empty build folder (`runs/closure.rst`,
section 20). It was started at `2974d5a` and went on by content stamps
in the same clone at each fix: its synthesis, floorplan and placement
ran once at `2974d5a` (no input of those stages changed after it), its
clock tree stage needed five tries, the first four stopped or ended by a
tool fault and the flow fixed after each (`1fa5281`, `6618dd4`,
`c270dbb`, `518a2d8`), its global-route stage was stopped once by the
end of a session and started again from the clock tree database, and
every later stage ran once, in the clone at `19e3f1b` (the flow of
`518a2d8`). So R3 is not one uninterrupted `make signoff` of one commit,
but every one of its databases was made by the flow of the head from
inputs that the head would give it. R2 showed that the flow of `37384bd`
repeats its databases byte for byte from an empty folder; of the head's
stages, the placement stage repeated (a clean-clone dry run of `.ci/run`
at `ed25602` made a placement database byte-identical to R3's), and the
global-route stage's two starts read the same figures. The placement stage
reads -18.4 ps on its trial route (the single figure reads the same
netlist -83.6 ps); the clock tree stage -179.82 ps at its end, from a
delay cell that its hold repair on placement estimates put on an input
port path; the global-route stage's first route of that netlist
-182.06 ps (2.2 ps from the tree stage's trial route) and -19.41 ps at
its end, with hold met at FF (+9.47 ps) and no overflow; the extracted
block -42.64 ps before one post-route round (+14.44 ps). R3 reached
SIGNOFF PASS on `mhc` (28 passed) with every project check in `make
signoff-mhc` passing, and `--record` wrote its figures to
`runs/signoff.csv`. The same `make signoff` then ran the clamp ECO on
R3's final database: the routed ECO read -34.46 ps before repair and
+15.14 ps after one round, the project's checks in `make signoff-eco`
passed (386 of the 400 cells allowed, 41 changed endpoints proved
equal), and sign-off read SIGNOFF PASS on `mhc_eco` (29 passed), its
figures recorded too. The flow of the head is therefore signed off on
both revisions from an empty build folder, on the RTL before `8062adc`.

**RTL mend after R3.** Commit `8062adc` mends three faults that both
steppings share. A hit accepted at the edge that grants its ray's drain
read was lost while counted in `CNT_HIT`: the head check now takes the
drain's state write of its own edge, so such a hit is discarded and
counted in `CNT_HIT_DISCARD` (Interface Specification, section 7). A hit
for a draining slot was inserted and counted in `CNT_HIT` while a launch
of the slot, which would be discarded, was in flight: only a launch to an
idle slot now opens the slot. The stack's own uses of the launch in
flight only make a push or pop wait until the launch has executed or
been discarded, and needed no change. A counter read across a core
reset of a few core cycles could end without `pslverr` and with the
count after the reset, and after such a reset the core answered the
still-high read request again and rewrote the answer payload while the
APB side could be taking it: every core reset now sets a flag that the
core clears only after the APB side has acknowledged it, the APB side
ends a read itself once it sees the flag, and the core never answers
again a read request that was high across its reset (Specification,
section 7.1; Interface Specification, section 6.3, with `STATUS` bit 0
now falling up to nine APB cycles after the reset, three before). Three
bench cases fail on the RTL before `8062adc` and pass on it:
`case_late_hit_drain` (4 of 44 trials wrong before) and
`case_launch_while_draining` (52 of 104) at the end of the `states`
run, and `case_reset_across_read` (40 of 990) at the end of the
`core_reset` run. `make probe`, part of `make ci`, builds the bench with
its white-box check that the core answers a counter read request at
most once while it is high, which the sign-off bench cannot carry since
it also runs on netlists; on the RTL before `8062adc` it fails at the
bench's mid-read reset case. The layout change for the mended RTL on
both revisions is a new run, R4: `make signoff SIGNOFF_FLAGS=--record`
of `8062adc` (the flow of `518a2d8`) in a clean clone with an empty
build folder (`runs/closure.rst`, section 21). Its synthesis, floorplan,
placement (-50.2 ps on its trial route, within the placed bound of
-53 ps), clock tree and global routing (-2.36 ps at SS, hold +7.30 ps, no
overflow) ran in one session; its detailed routing was stopped by the end
of that session and started again from the global-route database by the
content stamps in the same clone at `08b30e9` (the commits after
`8062adc` change no layout input), and it ended with 0 violations in 3 h 51. The extracted
block met setup (+7.93 ps) before one post-route round (+21.21 ps), and
R4's sign-off on `mhc` reads SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record), with every project check in `make signoff-mhc` passing, and `--record` wrote its figures to the `mhc` rows of `runs/signoff.csv`. The clamp ECO on R4's
final database was started by the same `make signoff`, stopped by the end
of a session in its ECO stage, and run again by `make signoff-eco
SIGNOFF_FLAGS=--record` in a clean clone of `310d168` with R4's build
folder, so that the base's stages stood by their content stamps and every
ECO stage ran afresh. The routed ECO met setup before any repair
(+9.75 ps), and that first pass reached SIGNOFF PASS on `mhc_eco`, but the
project's clock report read 13 clock pins over 60 ps at SS (62.4 ps), the
sinks of one clock gate beside which the ECO's router had laid new wires.
The routed ECO's repair now also judges clock pins at SS and routes again
the ECO nets inside such a clock net's spacing while the clock net keeps
its wires under doubled spacing (`8b40950`); on the same routed ECO it
took them to 59.5 ps with setup at +23.37 ps, and sign-off read SIGNOFF
PASS on `mhc_eco` (29 passed; not applicable: antenna, rebuilt,
levels, faults, record), with every project check in `make signoff-eco`
passing (309 of the 400 cells allowed, 41 changed endpoints proved equal,
no clock pin over 60 ps at any corner), and `--record` wrote its figures
to the `mhc_eco` rows of `runs/signoff.csv`. The mended RTL is therefore
signed off on both revisions. No earlier ECO script or patch is
left unused by the new layout: the clamp ECO (`eco/`, `flow/eco*.tcl`)
runs on R4's base as on R3's, with `eco/tb.patch` made again for the new
bench.

**Drain order.** `case_drain_order`, at the end of the `states` run, holds
the drain port while one ray is offered and the next is picked, lets three
rays finish above and below the picked slot, and checks the round-robin
order of the Interface Specification, section 4.6 (slots 70, 80, 250, 3,
40). On a scratch copy of the RTL without the pick above the pointer
(`first_above` in `rtl/mhc_drain.sv` left undriven, so that the lowest
finished slot is always taken) it fails. R4's sign-off verdicts on both
revisions were made with the bench before this case; `make function` and
`make eco-function` pass with it, leaving the two listed mutant survivors.

## Targets and results

The `mhc` figures are run R4's, the flow at the head on the RTL of
`8062adc` (`runs/closure.rst`, section 21), from its sign-off unless the
row says otherwise, and equal the `mhc` rows of `runs/signoff.csv`; the
`mhc_eco` figures are R4's clamp ECO on that base (section 21), made by
the flow of `310d168` with the routed ECO's repair of `8b40950`, which
is the head's flow, and equal the `mhc_eco` rows. R3's figures, on the RTL before `8062adc`, are in
section 20. Run
F9's figures (flow of `37384bd`) are in section 19 and release 1.0's
(run F7 at `23153ed`) in section 15.

| target | specification | `mhc` (R4) | `mhc_eco` (R4) |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | setup +21.21 ps at SS, +150.07 ps at TT, +206.57 ps at FF; shift mode +372.1 ps at SS | setup +23.37 ps at SS, +151.06 ps at TT, +206.30 ps at FF; shift mode +373.1 ps at SS |
| hold, 8 ps uncertainty | no violation at any corner | +8.28 ps at FF, +18.45 ps at TT, +26.19 ps at SS | +8.31 ps at FF, +18.47 ps at TT, +26.18 ps at SS |
| placed timing bound before the clock tree | WNS no worse than -53 ps | -50.2 ps on the placement stage's trial global route (the single signal figure reads the same netlist -49.3 ps) | base's |
| slew and capacitance | 320 ps, 23.04 fF | no pin over (sign-off's electrical check, 13 of 13 items) | no pin over; worst 288.0 ps and 20.05 fF (electrical check, 13 of 13 items) |
| clock tree | port skew within 53.3 ps; clock pin slew within 60 ps | sign-off's clock checks passed (16 of 16 items; register clock pins 39.0 ps at TT). The project's clock report: no clock pin over 60 ps at any corner (worst 57.5 ps at SS, 39.0 ps at TT, 31.8 ps at FF); registers spread by 44.3 ps at SS; SRAM clock pins 22.7 to 52.6 ps before the register mean at SS, 11.1 to 31.7 ps at FF | tree unchanged (frozen); port skew 19.3 ps at SS, 12.9 ps at FF; register clock pins 40.8 ps at TT (clock checks, 16 of 16 items). The project's clock report: no clock pin over 60 ps at any corner (worst 59.5 ps at SS, 40.8 ps at TT, 31.8 ps at FF) |
| instances | about 48,000 placed, within a factor of two | 67,735 placed, of which 48,863 logic cells; 53,996 from synthesis | 67,775 placed, 48,802 logic cells; 53,898 from synthesis |
| ECO size | at most 400 cells added plus moved, at most 4 new flops | - | 293 added, 5 moved, 11 resized (309 by `scripts/eco_count.py`); 253 removed; no new flop |
| SRAM macros | 17 | 17 | 17 |
| SLVT share | at most 28% of instances | 1.6% | 1.7% |
| outline | about 1.6:1 at 52% starting utilization, die at most 48,700 um2 | same outline (frozen), 55.6% utilization at the end | same outline (frozen) |
| keep-out | northeast, 1/4 of north by 1/5 of east, no cells, no M1 to M3 | unchanged, empty (floorplan check) | unchanged |
| scan | full scan, 8 core chains and 1 APB chain | 9,059 scan flops in 9 chains, all traced by the shift simulation on the final netlist | 9,059 scan flops in 9 chains, traced on R4's ECO netlist |
| detailed routing, SRAM pins reached | no violation, all | 0 router violations, 829,673 um of wire; routing, DRC and LVS pass; 3,458 of 3,458 SRAM pins | 0 router violations, 838,120 um; routing, DRC and LVS pass |
| static IR drop | 2.5% per rail | 0.82% at 114.66 mW | 0.82% at 114.80 mW |
| hit rate | at least 0.5 insertions per cycle | 0.5 in the workload run; 0.492 on traffic that lends no read (D1-1, open) | 0.5 |
| stack rate | at least 1.0 operations per cycle | 1.0 | 1.0 |
| culling latency | at most 8 cycles | 7 | 7, and 7 from an opaque hit |
| synthesis repeats | one netlist for one commit | R4's detailed routing, stopped and started again from the same database, read the same violation counts at the three passes that both starts ran; R3's synthesis netlist and floorplan, from an empty folder, are byte-identical to F8's, F9's and R2's; R1 and R2, from empty folders, repeated earlier runs to sign-off | - |
| sign-off | SIGNOFF PASS on `mhc` and `mhc_eco` | SIGNOFF PASS on `mhc` (R4, 28 passed) | SIGNOFF PASS on `mhc_eco` (R4, 29 passed) |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model with its directed
cases (base and clamp stepping), the full RTL at `RANKS` = 8 with the changes
after the freeze listed in the Specification, section 18, the self-checking
testbench (eleven runs, all passing, with the drain change's cases, the three cases of the RTL mend and the drain order case), line coverage of 100% and branch coverage of 299 of 300 branches (R4's sign-off; the one branch missed is unreachable at the specified clocks, which `make formal` proves, listed under Open),
mutant analysis within its bars (29 of 30 and 19 of 20 caught), the
constraints for both modes with every clock-domain crossing listed, and the
flow from synthesis to GDS and hand-off views (GDS, LEF with the keep-out,
Liberty and SPEF for SS, TT and FF, netlist, SDC for both modes, checked by
`scripts/check_views.py`). Timing closure of `mhc`: run F6 reached SIGNOFF
PASS from a clean clone, with the post-route stage repairing the extracted
block in rounds (`flow/post_route.tcl`, `runs/closure.rst`, section 13).
The clock tree meets port skew and register clock pin slew, hold is met at
every corner, and the die stays at the frozen outline. Run F9 at
`37384bd` reached SIGNOFF PASS on `mhc` with setup met before any
post-route repair and no clock pin over 60 ps at any corner in the
project's clock report (`runs/closure.rst`, section 19), and run R2,
`make signoff` of the same flow from an empty build folder, repeated F9's
databases and reached SIGNOFF PASS on `mhc` and `mhc_eco` too. Run R3,
`make signoff` of the head's flow (placement and clock tree timed on
trial global routes) from an empty build folder, reached SIGNOFF PASS on
`mhc` and on its clamp ECO, `mhc_eco`, with every project check passing
(`runs/closure.rst`, section 20). Run R4, `make signoff` of the mended
RTL of `8062adc` with the same flow from an empty build folder, reached
SIGNOFF PASS on `mhc` and on its clamp ECO, `mhc_eco`, with every project
check passing (section 21), and `runs/signoff.csv` holds R4's figures for
both.
The clamp stepping
is specified (Interface Specification, section 10), modelled, and
delivered as `eco/rtl.patch` and `eco/tb.patch`, whose functional sign-off
(`make eco-function`) passes. The clamp ECO on `mhc`'s final routed
database reached SIGNOFF PASS in run F7: the ECO stage estimates the
touched nets from placement, moves new loads of input ports behind the
port buffers, and the routed ECO is repaired in rounds inside the ECO's
scope (`flow/eco_repair.tcl`, `runs/closure.rst`, section 15), from
-85.19 ps routed to +6.85 ps; in run F9 the routed ECO met setup before
repair (+1.69 ps) and signed off at +19.12 ps. The clock tree target of
no clock pin over 60 ps at any corner is met on F9's and R3's bases and ECOs
and on R4's base and ECO (59.5 ps at SS on the ECO, after the routed ECO's
repair moved the wires that crowded one clock gate's leaf net). The
hand-off views of both revisions are
built by `make signoff` and checked by `scripts/check_views.py`.

Open:

- Branch coverage misses one branch since `8062adc`: in `mhc_apb`, a
  counter read ended by the core's answer with its error flag set
  (`read_error_q` high when `read_answered`, R4's sign-off coverage
  check, 299 of 300 on `mhc` and 303 of 304 on `mhc_eco`, above its bar
  of 90%). `make formal` (run FM1, `formal/README.rst`; part of `make
  signoff` from `2fe8ab1` on, after R4, so FM1 ran it alone on R4's RTL)
  proves that state unreachable at the specified clocks, with resets of
  any length: the
  core's reset flag reaches the APB side at least one APB edge before any
  acknowledge after the reset, and the channel drops the read request
  when it sees the flag. No bench case can therefore cover it, and the
  earlier reading that a counter read right after a core reset reaches it
  was wrong. The flag and its branch stay in the RTL of the signed-off
  layout. With a core clock slower than `apb_pclk` the branch is reached,
  and a counter read can end on the acknowledge of an earlier request
  that an APB reset abandoned; the handshake relies on `core_clk` running
  at least as fast as `apb_pclk`, also during an APB reset, which the
  Interface Specification, section 8.3, now states.
- Comments of `rtl/mhc_apb.sv` that are not true as written, left as they
  are since the RTL is an input of the signed-off layout: the comment on
  an access being taken reads "taken on its take_access edge ... when its
  take_access fell", where the setup edge is meant; the channel comment's
  claim that an APB reset of four cycles lets the core see the request
  drop holds only with the clock relation above; and by reading alone,
  not checked by a run, the reset flag's last-turn register follows the
  synchronizer's output, so a turn still inside that synchronizer when
  the core reset ends is counted, against the comment (the proofs above
  hold with it).
- Release 1.0's ECO revision has not been rebuilt from an empty build
  folder. F7 kept, by content stamps, every stage whose inputs had not
  changed, and run R1 has rebuilt the base from an empty folder with F7's
  figures; R1's ECO stages stopped in their detailed route at a session's
  end and were not started again (`runs/closure.rst`, section 17).
- In release 1.0, `flow/post_route.tcl` names the registers' larger sizes
  as dont-use before its session reads the libraries, so that line has no
  effect (STA-0353) and the base's post-route repair could resize
  registers. Fixed at `4047b59`, which run F8 used.
- The ECO adds 293 cells for a change of about 41 endpoints (R4; 345 in
  R3, 339 in F9, 315 in release 1.0), since `scripts/eco_diff.py` takes
  the resynthesized cones (309 of the 400 allowed are used in R4, 386 in
  R3, 382 in F9, 355 in release 1.0), and it removes and places again the
  fill of the whole die, so fill names differ from the base's. The margin
  to the limit is 91 cells in R4.
- Clock pin slew at every corner. Sign-off judges the register clock
  pins at TT (52.3 ps in release 1.0, 37.7 ps in F9). The project's clock
  report also reads the SRAM clock pins and the other corners: in
  release 1.0, 13 SRAM clock pins exceed 60 ps at TT (worst 77.2 ps) and 854
  at SS (worst 117.7 ps), from small clock gates and SRAM clock buffers
  sized for delay alone (`runs/clock_tree.rst`, section 7). F8, with the
  fix of `d33ae6f`, left 3 pins over 60 ps at SS (74.2 ps), which shared
  one leaf buffer across 89 um; F9, with `37384bd`, has no clock pin over
  60 ps at any corner (51.8 ps at SS), nor does its ECO revision, nor
  does R3 (52.4 ps at SS; its ECO revision 57.3 ps, 2.7 ps inside the
  limit), nor R4's base (57.5 ps at SS), nor R4's ECO revision (59.5 ps
  at SS, 0.5 ps inside the limit). R4's ECO first read 13 pins over 60 ps
  at SS (62.4 ps): the sinks of one copy of the stack's push-stage clock
  gate, whose leaf net kept its 68 um of wire but took two ECO wires on
  the tracks beside it (coupling 3.9 to 5.4 fF), because the ECO's router
  runs with the tree's spacing rules lifted (below). Of three scripted
  rounds of the routed ECO's repair, routing the eight ECO nets beside it
  again with doubled spacing let the router move base nets into the freed
  tracks (62.9 ps, `0b1405d`), routing the leaf net itself afresh under
  doubled spacing lengthened it to 81 um (64.2 ps, `24cd534`), and doing
  the first with the leaf net keeping its wires and that spacing while the
  router runs brought it to 59.5 ps (`8b40950`, `runs/closure.rst`,
  section 21). Sign-off judges clock pin slew at TT, where R4's ECO reads
  40.8 ps. Met in F9, R3 and R4; release 1.0 keeps its figures.
- Estimates against extraction (the correlation item). Open for the
  placement estimate. Global routes meet the bar: on F8 124 of 125 paths
  lie within 30 ps of extraction (K5), on F9 the global-route WNS lies
  10.5 ps below it (K6), and on R3, the first block placed and repaired
  on trial routes, 23.2 ps above it with 87 of 88 paths within 30 ps
  (K8b, `runs/correlation.rst`, section 13; F2's global routes read
  93.5 ps below it, K1). The single placement figure of the earlier
  flow read F9's worst paths 83.5 ps below extraction (K6, K7), so the
  head's flow times placement and the clock tree on a trial global route.
  On R3's routed block that estimate reads the block's WNS 33.4 ps and
  the worst slack of K8b's 88 paths 49.2 ps above extraction (F2's
  placement estimate: 255 ps), with 76 of the 88 paths within 30 ps,
  none pessimistic and a median of +20.9 ps. Its optimism is the
  extraction's coupling lumping on long straight runs (K7), which no
  estimate reads, and detours that the stored routes give nets of the
  critical paths and a fresh route does not (on R3's worst path one net,
  19 ps of wire delay). Candidates, none tried: a setup margin of about
  20 ps on the trial-route repairs, and finding why the stored routes
  detour (two of the four worst such nets kept every cell and place
  through the global-route stage, so its fresh route detours too).
- A fresh global route can read a netlist very differently from the
  incremental routes that the stage made after its repairs: on F8's
  final netlist -6.63 ps against -56.93 ps (K5's note), in R3's
  global-route stage -143.17 ps against +10.02 ps, and on R3's routed
  block -9.2 ps against the stored routes' -19.4 ps (K8b). The stage's
  final repair is judged on incremental routes, and the detailed router
  follows them.
- The clock tree stage of the head's flow repairs setup on a trial route
  but hold on placement estimates (an incremental route after the hold
  repair crashed, below). In R3 that hold repair put a 178 ps delay cell
  on the input port path `pop_ready` to a stack clock gate enable, which
  had the setup slack on placement estimates and not on the routes; the
  stage ended at -179.82 ps and the global-route stage repaired it. Two
  candidates, none tried: hold repair on the trial route with the route
  stage's bound (`-max_passes 10 -max_iterations 2000`), or letting the
  global-route stage's removal of costly hold cells take the tree stage's
  cells too (`runs/closure.rst`, section 20).
- The trial routes cost time and did not buy sign-off slack: R3's
  placement stage takes 40 minutes (R2: 18), CI some 40 minutes, and R3
  signed off within 0.4 ps of R2's setup and 1.7 ps of its hold. What
  they bought is the estimate (K8b).
- The post-route stage works round two tool faults: in a later round,
  `repair_timing` stopped with a segmentation fault in the global router's
  database callback, and `insert_buffer` with EST-0104, on a database that
  an earlier round had written; later rounds therefore use database
  commands alone (Vt swaps, delay cells, slew buffers). In run R3 an
  incremental global route after a hold repair on placement estimates
  stopped the clock tree stage with a segmentation fault in the global
  router's callback (`GlobalRouter::addDirtyNet`), so that stage repairs
  hold on placement estimates and routes afresh. The tree's
  non-default clock rules are taken off while the incremental router runs,
  since a second router session reads their M1 spacing as violations.
- `hit_rate` is 0.5 only while every drain finds, as it waits, an
  insertion whose read it can take or an insertion slot with no hit; on
  traffic where none does, it is 0.492 (review finding
  D1-1). The review's cases U1 to U6 are testbench cases of the states
  run; U2 depends on the configuration transfer's latency and is fragile
  (`doc/design_review.rst`).
- Two mutants survive with written reasons and no test at the ports: the
  configuration-missing synchronizer's second stage clocked on the falling
  edge (only moves a latency that the specification leaves free), and the
  default of `farther_at_n`, which needs an N of 0 or above `RANKS` that the
  register refuses. The mutant sample of the RTL of `8062adc` left a third
  alive (the write-pending term of port 1's empty test stuck at 0, which
  only stops an empty ray's insertion from lending its read to a waiting
  drain); `case_empty_ray_lends_read` now kills it, and the functional
  sign-off of both steppings leaves the two above.
- The SRAM macros have typical views only, so timing at their pins, power
  and IR drop are estimates.
- The detailed router does not repeat bit for bit at 14 threads (F5
  differed from F4 by 2 um of wire), although R1 repeated F5's extracted
  timing exactly; every earlier stage repeats.
- SRAM hold buffers. On `d33ae6f` four hit banks of F8's tree came 12 ps
  or less before the register mean, and 299 SRAM input pins took a hold
  buffer (F5: none). Trial T17 found the cause in the branch padding,
  which could only add stages, on a stage delay measured elsewhere, while
  the chains moved the register mean; `0590107` sets the chains in rounds
  that can remove stages. On F9's routed block every SRAM clock comes 31
  to 54 ps before the register mean at SS, and 78 SRAM input pins carry a
  hold buffer in the final database: the write data pins of hit banks 2
  and 3, whose shared branch (a BUFx12f) the tree stage read 35 ps early
  at SS but only 13.5 ps at FF on placement estimates, within its 15 ps
  hold margin. On the routed tree the same two banks are 28 ps early at
  FF and the buffers are spare (their write data pins hold with +16.4 and
  +21.9 ps at the worse corner, bank 4's with +11.8 ps and no buffer). The branch rounds set
  the SS offset alone. R3's final database has 56 SRAM input pins with a
  hold buffer, its SRAM clocks 18.3 to 57.6 ps before the register mean
  at SS.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's cases, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement (synthesis, floorplan, placement at 8 threads),
`signoff run --early` on the placed database, the floorplan and scan target
check, the SLVT share check, the four-state simulation and `make probe`
(the bench with its white-box checks, about two minutes). It takes
about an hour on the CI machine, above the 20 minutes that CI aims at:
the placement stage repairs timing on a trial global route, which adds
some 20 minutes to it (CI of `310d168` passed in 4,030 s and the landing
before it in 3,642 s, against 2,363 s for `19e3f1b`, a rise whose cause
was not looked into; a clean-clone run of `.ci/run`
at `608fa0e` with an empty home took 2,514 s and made R3's placement
database byte for byte; at `9137690`, before the trial routes, 1,619 s). `make signoff`
rebuilds everything to GDS and the hand-off views, runs the project's checks
(the formal checks of the counter read crossing, `make formal`, about 7
minutes; scan shift on the final netlist, four-state, SLVT share, floorplan and scan
targets, and the clock tree report of insertion delay, skew and SRAM offsets
at each corner) and then the full sign-off, for the base and then for the
clamp ECO, whose layout stages are `make eco-apply` (patch, repair on
placement estimates, global routes), `eco-route` (detailed routing),
`eco-repair` (repair of the routed ECO in rounds) and `eco-finish`
(`flow/eco.mk`); `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv` from that run's figures.

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every check), OpenROAD, Yosys with `read_slang`, SymbiYosys
with ABC (`make formal`), Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mhc` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench |
| `model/`, `tests/cases/` | reference model and its directed cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks and the layout picture |
| `formal/` | formal checks of the counter read crossing |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout picture |
