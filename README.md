# Bivalve-MHC

Bivalve-MHC is the ordered multi-hit collector of a GPU ray-tracing core. One
collector serves one streaming multiprocessor. It holds up to 256 rays, keeps
each ray's N nearest hits sorted by distance in eight 256x128 SRAM banks,
tightens the ray's culling distance to the Nth hit, keeps each ray's
traversal stack in eight 256x64 banks and prunes entries beyond the culling
distance, and sends each finished ray to the SM in four 256-bit beats. It is
one flat block in ASAP7 at 937.5 MHz with 17 SRAM macros.

![Routed block of run F2, cells coloured by unit, clock tree cells in white](runs/mhc_route.png)

The picture is the final database of run F2 (`runs/rebuild.rst`),
drawn by `scripts/layout_picture.py`: hit banks above, stack banks below, the culling
store at the east end of the stack row, the northeast keep-out in dark
green, and the clock tree's buffers in white. The placed picture of run P5 is
`runs/mhc_place.png`.

## Targets and results

The RTL is frozen at commit `cafccec` (Specification, RTL Freeze). The figures
below come from run F2, `make signoff` from a clean checkout of commit
`2bde642` to its verdict (`runs/rebuild.rst`), and from the runs named beside
them. F2's verdict was SIGNOFF FAIL: slack and record failed, clocks,
electrical and goals were open. Its misses now stand in `signoff/pending`
with F2's figures, and a second `signoff run --record` on F2's unchanged
files wrote them to `runs/signoff.csv` and read SIGNOFF OPEN (slack, clocks,
electrical and goals open). The design is not signed off. The
ECO stage that follows detailed routing since commit `f77a4a5` is not part
of F2; its repair has been run on F2's routed database (E2), and no ECO
result has been routed to the end and signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 937.5 MHz (1.0667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | placed: WNS -9.3 ps, TNS -18.9 ps (ideal clocks); after the clock tree: -14.63 ps, TNS -507 ps; signed off: -309.6 ps, 970 endpoints, 57.16 ns in all, and -90.3 ps at TT (open); the ECO stage's repair on F2's routed block: -59.6 ps before rerouting | F2, E2 |
| placed timing bound before the clock tree | WNS no worse than -53 ps | -9.3 ps (P6: -3.4 ps) | F2, P6 |
| hold at FF, 8 ps uncertainty | no violation | after the tree +7.42 ps; signed off -27.4 ps at FF, 10 endpoints, and -12.4 ps at TT (open) | F2 |
| clock tree | SRAM clock pins 30 to 40 ps before the register tree | latency 459 ps at SS (sign-off's mean); register spread 142.2 ps slow, port registers 87.8 ps (F1: 86.2 and 28.5); SRAM pins 10.0 to 42.6 ps early slow, 5.1 to 30.6 ps fast (open) | F2 |
| SRAM hold buffers | room for about five an input | 87 buffers, one per pin at most | F2 |
| instances | about 48,000 placed, within a factor of two | 54,399 standard cells, 7,404 taps, 17 macros placed | F2 |
| SRAM macros | 17 | 17 (`RANKS` = 8) | F2 |
| SLVT share | at most 28% of instances | 4.1% on the final database | F2 |
| outline | about 1.6:1 at 52% starting utilization | die 278.208 x 174.960 um (48,675 um2), core 276.048 x 172.800 um (47,701 um2, 1.60:1); 52.04% by the plan's definition at the floorplan, 51.7% of the whole core placed | F2 |
| keep-out | northeast, 1/4 of north by 1/5 of east, no cells, no M1 to M3 | 69.120 x 34.560 um, empty | F2 floorplan check |
| pin edges | hits and push west, launch and pop south, drain east, APB north | as specified | F2 floorplan check |
| scan | full scan, 8 core chains and 1 APB chain | 8,731 scan flops traced by the shift simulation on the final netlist | F2 |
| global-route overflow | none in the channels between SRAM columns | none anywhere after timing repair | F2 |
| detailed routing, SRAM pins reached | no violation, all | 0 router violations after 7 iterations, 1 h 22 min at 14 threads; 3,458 of 3,458 SRAM signal pins reached; sign-off's routing, DRC and LVS checks pass | F2 |
| static IR drop | 2.5% per rail | 0.83% at 113.4 mW on the workload, TT | F2 |
| hit rate | at least 0.5 insertions per cycle | 0.5 with rays draining (F2's RTL: 0.4987) | bench, workload run |
| stack rate | at least 1.0 operations per cycle | 1.0 | bench, workload run |
| culling latency | at most 8 cycles | 7 | bench, workload run |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, routing, IR, power, equiv, rtl, gatesim, crossings among them); slack (setup and hold) failed, as did record against F1's figures; clocks (port skew 98.6 ps against 53.3, clock slew 187.9 ps at TT against 60), electrical (441 slew pins at SS) and goals (hit rate) were open | F2 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model with its directed
cases, the full RTL at `RANKS` = 8, frozen at `cafccec`, the self-checking
testbench (eleven runs, all passing), line and branch coverage of 100% in CI,
mutant analysis within its bars (29 of 30 and 19 of 20 caught), the
constraints for both modes with every clock-domain crossing listed, and the
flow from synthesis to GDS and hand-off views. `make signoff` has rebuilt
the design from a clean checkout and run every check to its verdict (F2):
routing is clean with every SRAM pin reached, and sign-off's DRC, LVS,
routing, IR, power, equivalence, RTL comparison, gate-level simulation and
crossings checks pass on it; the scan shift simulation, four-state run, SLVT
check (4.1%) and floorplan and scan target check pass on its final database.

Open:

- Setup: -309.6 ps at SS (970 endpoints) and -90.3 ps at TT signed off in
  F2. Global routing's estimates miss the routed wires by 100 to 200 ps, and
  F2's flow had no repair after detailed routing; 720 of the failing paths
  run from the rank registers to their write registers. The ECO stage
  (`flow/eco.tcl`, since `f77a4a5`) repairs on the extracted routed block:
  on F2's database it reached -59.6 ps before rerouting (E2), but no ECO
  result has been rerouted to the end and signed off, so `make signoff` at
  the current commit runs a stage that has not yet completed on this design.
- Hold: -27.4 ps at FF and -12.4 ps at TT (F2), ten endpoints, on paths
  whose hold repair at global routing had no setup slack to give.
- Clock port skew: 43 port registers more than 53.3 ps from the mean, worst
  98.6 ps (`u_drain.out_overflow_q_reg`). The clock tree script's gate
  balancing held F1's port registers to 28.5 ps but F2's only to 87.8 ps.
- Clock slew at TT: 181 pins over 60 ps, worst 187.9 ps. Nets that reach
  register clock pins take the signal layers, since the global router keeps
  the clock layers (M4 to M7) only for clock nets without register pins, and
  leaf nets spread over 40 to 50 um run on M2 and M3.
- Slew: 441 pins over 320 ps at SS, on long routed nets that no repair
  followed.
- The SRAM clock pins come 5.1 to 30.6 ps before the registers at the fast
  corner and 10.0 to 42.6 ps at the slow one, not all within the plan's 30
  to 40 ps.
- The drain change that brought `hit_rate` to 0.5 (review finding D1) came
  after F2, so F2's database still has the earlier drain and no flow stage
  has run on the change. It adds 256 flops and 7 clock gates.
- Two mutants survive with written reasons and no test at the ports: the
  configuration-missing synchronizer's second stage clocked on the falling
  edge (only moves a latency that the specification leaves free), and the
  default of `farther_at_n`, which needs an N of 0 or above `RANKS` that the
  register refuses.
- The rebuild does not repeat earlier runs bit for bit: synthesis names the
  registers that it merges across ranks after one rank or another from run
  to run, and F2's placement (-9.3 ps) and clock tree differ from P6's and
  F1's.
- F2's first `make signoff` was stopped by the out-of-memory killer during
  detailed routing, while a second router ran beside it; a second
  `make signoff` in the same checkout went on from the global-route database.
- The placed count (54,399 standard cells) is 13% above the planned 48,000
  instances (`runs/sizing.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's cases, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement (synthesis, floorplan, placement at 8 threads),
`signoff run --early` on the placed database, the floorplan and scan target
check, the SLVT share check and the four-state simulation. `make signoff`
rebuilds everything to GDS and the hand-off views, runs the project's checks
(scan shift on the final netlist, four-state, SLVT share, floorplan and scan
targets) and then the full sign-off; `make signoff SIGNOFF_FLAGS=--record`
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
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, run records and the layout picture |
