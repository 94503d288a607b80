# Bivalve-MHC

Bivalve-MHC is the ordered multi-hit collector of a GPU ray-tracing core. One
collector serves one streaming multiprocessor. It holds up to 256 rays, keeps
each ray's N nearest hits sorted by distance in eight 256x128 SRAM banks,
tightens the ray's culling distance to the Nth hit, keeps each ray's
traversal stack in eight 256x64 banks and prunes entries beyond the culling
distance, and sends each finished ray to the SM in four 256-bit beats. It is
one flat block in ASAP7 at 937.5 MHz with 17 SRAM macros.

![Routed block of run F3, cells coloured by unit, clock tree cells in white](runs/mhc_route.png)

The picture is the final database of run F3 (`runs/closure.rst`),
drawn by `scripts/layout_picture.py`: hit banks above, stack banks below, the culling
store at the east end of the stack row, the northeast keep-out in dark
green, and the clock tree's buffers in white. `runs/mhc_place.png` shows
run F3 after its clock tree, and `runs/mhc_route_f4.png` run F4 after
detailed routing, before its post-route repair.

The design is not signed off. The last sign-off verdict is run F3's (flow
commit `c79c6cf`, RTL `ce4dfc8`): SIGNOFF FAIL with setup -31.2 ps at SS on
13 endpoints, hold met (+7.3 ps), port skew met (45.2 ps), clock pin slew
149.8 ps at TT on 201 pins, 5 slew pins, 49 open nets and a die of
48,978 um2 over the 48,700 goal (`runs/closure.rst`, sections 6 to 9).
Run F4 (flow commit `0e2ed43`, the same RTL) carries the fixes found since:
new guides for every changed net of the post-route and ECO stages (the
open nets' cause, section 10), the frozen outline, a clock tree whose wide
gates are copied by register cluster and whose gates carry their leaves'
common delay (`runs/clock_tree.rst`, section 6), and a 30 ps setup margin at
global routing. F4 ended global routing at +20.89 ps setup at SS with no
overflow (F3: -12.84 ps), routed in detail with no violation and every
SRAM pin reached, and read -46.77 ps on 12 endpoints once extracted. Its
build folder was lost with its machine during the post-route repair. Run
F5 is `make signoff` from a clean checkout of commit `fd828a7` (F4's flow
and RTL) into an empty build folder; it repeats F4 exactly through global
routing and, but for 2 um of wire, through detailed routing
(`runs/closure.rst`, section 12). F5's post-route repair made F4's
changes, but its detailed routing did not converge: 7,133 violations after
the third pass, 5,181 of them M1 spacing that no pass lowered, when these
figures were written, so neither F4 nor F5 has a sign-off verdict. The clamp ECO has so far been applied only to F3's
database, whose ECO routing was not completed, so `mhc_eco` has no layout
verdict, and release 1.0 is not made.
The table gives F2's signed-off figures beside F3's and F4's or F5's stages.

## Targets and results

Three runs give the figures. F2 is `make signoff` from a clean checkout of
commit `2bde642` (RTL `cafccec`) to its verdict (`runs/rebuild.rst`), whose
figures `runs/signoff.csv` records. F3 (`runs/closure.rst`, RTL `ce4dfc8`,
flow `c79c6cf`) was signed off with the failures listed above;
`signoff/pending` holds its misses that F4 has not yet been judged on. F4
(`runs/closure.rst`, section 11, flow `0e2ed43`) and F5 (section 12, a clean
checkout of `fd828a7` with the same flow and RTL, whose figures equal F4's
where both exist) have reached the post-route repair.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | F2 signed off -309.6 ps on 970 endpoints; F3 signed off -31.2 ps on 13 endpoints (open). F4 and F5 alike: placed -2.0 ps; after the tree -15.42 ps; global routes -36.03 ps before repair and +20.89 ps, TNS 0, at the stage's end (F3 there: -12.84 ps); extracted after detailed routing -46.77 ps on 12 endpoints, before the post-route repair | F2, F3, F4, F5 |
| placed timing bound before the clock tree | WNS no worse than -53 ps | -2.0 ps | F4 |
| hold at FF, 8 ps uncertainty | no violation | F3 signed off +7.3 ps (met; F2: -27.4 ps); F4 at the end of global routing -3.21 ps, before the post-route repair | F3, F4 |
| clock tree | register skew that setup and hold can carry; SRAM clock pins early enough for the SRAM write hold | F3 signed off port skew 45.2 ps against 53.3 (met) and clock pin slew 149.8 ps at TT on 201 pins against 60 (open). F4 on global routes: registers spread by 49.1 ps at SS (F3: 70.8), SRAM pins 53.9 ps before to 18.3 ps after the register mean | F3, F4 |
| SRAM hold buffers | room for about five an input | none at an SRAM pin after F4's tree (F3: none; F2: 87) | F4 |
| instances | about 48,000 placed, within a factor of two | F3: 53,398 cells from synthesis; F2: 54,399 standard cells, 7,404 taps, 17 macros placed | F2, F3 |
| SRAM macros | 17 | 17 (`RANKS` = 8) | F3 |
| SLVT share | at most 28% of instances | 4.1% on the final database | F2 |
| outline | about 1.6:1 at 52% starting utilization, die at most 48,700 um2 | die 278.208 x 174.960 um (48,675 um2), core 276.048 x 172.800 um (1.60:1) | F2, F3 |
| keep-out | northeast, 1/4 of north by 1/5 of east, no cells, no M1 to M3 | 69.120 x 34.560 um, empty | F2 floorplan check |
| scan | full scan, 8 core chains and 1 APB chain | F3: 9,053 scan flops in 9 chains; F2's shift simulation traced 8,731 on its final netlist | F2, F3 |
| global-route overflow | none in the channels between SRAM columns | none anywhere | F3, F4 |
| detailed routing, SRAM pins reached | no violation, all | F2: 0 violations, 3,458 of 3,458 SRAM pins; sign-off's routing, DRC and LVS pass | F2 |
| static IR drop | 2.5% per rail | 0.83% at 113.4 mW on the workload, TT | F2 |
| hit rate | at least 0.5 insertions per cycle | 0.5 in the workload run; 0.492 at least on traffic that lends no read (review finding D1-1, open) | bench |
| stack rate | at least 1.0 operations per cycle | 1.0 | bench |
| culling latency | at most 8 cycles | 7 | bench |
| synthesis repeats | one netlist for one commit | two syntheses of F3's commit byte-identical | F3 |
| sign-off | SIGNOFF PASS on `mhc` and `mhc_eco` | `mhc`: F2 SIGNOFF FAIL, then OPEN with its misses pending; F3 SIGNOFF FAIL (setup, clock slew, slew pins, open nets, die area); F4 not yet signed off. `mhc_eco`: function checks pass (12 bench runs, coverage 100%, mutants 29 of 30 and 19 of 20); its layout on F3 was not routed to the end | F2, F3, bench |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model with its directed
cases (base and clamp stepping), the full RTL at `RANKS` = 8 with the changes
after the freeze listed in the Specification, section 18, the self-checking
testbench (eleven runs, all passing, with the drain change's cases), line and branch coverage of 100% in CI,
mutant analysis within its bars (29 of 30 and 19 of 20 caught), the
constraints for both modes with every clock-domain crossing listed, and the
flow from synthesis to GDS and hand-off views (GDS, LEF with the keep-out,
Liberty and SPEF for SS, TT and FF, netlist, SDC for both modes, checked by
`scripts/check_views.py`). F2 rebuilt the design from a clean checkout and
ran every check to its verdict; its routing is clean and sign-off's DRC, LVS,
routing, IR, power, equivalence, RTL comparison, gate-level simulation and
crossings checks pass on it. The drain change lifted `hit_rate` to 0.5 and
had its own review (`doc/design_review.rst`, D1 to D1-5). The clamp
stepping is specified (Interface Specification, section 10), modelled, and
delivered as `eco/rtl.patch` and `eco/tb.patch`, whose functional sign-off
(`make eco-function`) passes.

Open:

- Timing closure. F3 was signed off at -31.2 ps setup (F2: -309.6 ps) with
  hold and port skew met. F4 and F5 carry the fixes found since, ended
  global routing at +20.89 ps with no overflow and read -46.77 ps extracted
  after detailed routing. The post-route repair took the estimates to
  +0.755 ps, but its detailed routing stalled at about 7,100 violations
  (5,181 M1 spacing, unchanged from the first pass) and has not been
  diagnosed; F5 has no verdict.
- Estimates against extraction (the correlation item). Global routes read
  32 ps optimistic on F3's failing paths (`runs/correlation.rst`, K2) and
  60.5 ps on F5's, 67.7 ps at the worst path, none within 30 ps (K3), so the
  item's bar is not met. F5's failing nets run near their Steiner length on
  M6 and M7 and extract 25% more capacitance than the layer figures give,
  while the block as a whole extracts 5.5% more (`scripts/layer_rc_fit.py`);
  a repair at global routing against raised M6 and M7 figures is the next
  measure, not yet tried.
- Clock tree. F3's routed tree had 201 clock pins over 60 ps of slew at TT,
  on leaf nets of wide gated subtrees. F4's tree copies each gate whose
  registers span more than 60 um by cluster, so that only 3 leaves stand
  far from their registers (196 without the copies, trial T11), but its
  clock slew has not been measured on routed wires yet. On placement
  estimates its port registers lie within 53.3 ps of the register mean at
  SS, the very limit of sign-off's port skew.
- Open nets after the post-route repair (F3: 49): the cause is found and
  fixed in `flow/reroute.tcl`, and the stages now stop if a changed net has
  no guides; no routed run has shown the fix yet.
- The functional ECO ran on F3's final database through its global stage
  (254 cells added, 252 removed); its detailed routing did not finish, and
  its global stage had left 314 nets without guides (the same fault).
  `make signoff` builds it on the base's final database after the base's
  sign-off; `mhc_eco` has no layout verdict and release 1.0 is not made.
  The ECO's four-state run could not compile until commit `5057c51` (its
  source copy lacked the SRAM models, and Icarus refused one line of the
  patch); the patch now reads the same logic through a net, and
  `make eco-function` passes on it.
- `hit_rate` is 0.5 only while insertions whose read a drain can take keep
  up with drains; on traffic where none does, it is 0.492 (review finding
  D1-1). The review's cases U1 to U6 are testbench cases of the states
  run; U2 depends on the configuration transfer's latency and is fragile
  (`doc/design_review.rst`).
- Two mutants survive with written reasons and no test at the ports: the
  configuration-missing synchronizer's second stage clocked on the falling
  edge (only moves a latency that the specification leaves free), and the
  default of `farther_at_n`, which needs an N of 0 or above `RANKS` that the
  register refuses.
- F2's first `make signoff` was stopped by the out-of-memory killer during
  detailed routing, while a second router ran beside it; a second
  `make signoff` in the same checkout went on from the global-route database.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's cases, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement (synthesis, floorplan, placement at 8 threads),
`signoff run --early` on the placed database, the floorplan and scan target
check, the SLVT share check and the four-state simulation. `make signoff`
rebuilds everything to GDS and the hand-off views, runs the project's checks
(scan shift on the final netlist, four-state, SLVT share, floorplan and scan
targets, and the clock tree report of insertion delay, skew and SRAM offsets
at each corner) and then the full sign-off, for the base and then for the
clamp ECO; `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv` from that run's figures.

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every check), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and the layout picture |
