.. ============================================================================
.. integration.rst  Notes for placing the block in a chip
.. ============================================================================

=============================
Bivalve-MHC Integration Notes
=============================

1. Block
========

Bivalve-MHC, top module ``mhc``, is the ordered multi-hit collector of the
ray-tracing core in one streaming multiprocessor. It is one flat block in
ASAP7 with 17 SRAM macros, a core clock of 937.5 MHz and an APB register port
on a clock of its own. Its behaviour at the ports is given in the Interface
Specification and its design in the Specification.

The block is not signed off (section 13). Two runs give the figures in these
notes, and each figure names its run.

* F2 is the last run with a routed and extracted final database and sign-off
  figures. Its routing, DRC and LVS pass and its timing fails. It holds the
  RTL of the freeze (commit ``cafccec``), and the hand-off views at hand are
  its own, so they lack the RTL changes listed in the Specification,
  section 18.
* F3 carries the RTL changes of the Specification, section 18 (RTL commit
  ``ce4dfc8``), and the flow changes made since F2. It has reached global
  routing only, so its figures are on placement estimates or global routes.

The main figures are listed below.

==================  ==========================================  ========
Item                Value                                       Run
==================  ==========================================  ========
Die                 278.208 x 174.960 um (48,675 um2)           F2, F3
Core clock          ``core_clk``, 937.5 MHz (1.0667 ns)         n/a
APB clock           ``apb_pclk``, 100 MHz, asynchronous         n/a
Supplies            ``VDD`` and ``VSS``, pins on M7             n/a
Signal pins         953 on four edges, M4 and M5                n/a
Macros              8 hit banks, 8 stack banks, 1 culling       F2, F3
                    store
Standard cells      54,399 placed, 7,404 taps                   F2
Power               113.4 mW on the workload at TT              F2
Static IR drop      0.83% against 2.5%                          F2
Worst setup, SS     -309.6 ps signed off                        F2
                    -12.84 ps at the end of global routing      F3
Worst hold, FF      -27.4 ps signed off                         F2
                    -14.51 ps at the end of global routing      F3
==================  ==========================================  ========

2. Outline
==========

2.1 Die and core
----------------

The outline is computed from the synthesized netlist at 52% starting
utilization and a 1.6:1 core (Specification, section 12.1). F2 and F3 came to
the same outline, listed below in die coordinates with the origin at the
southwest die corner. The die is 1.08 um larger than the core on every side.

========================  ===================================================
Item                      Value
========================  ===================================================
Die                       278.208 x 174.960 um, 48,675 um2
Core                      276.048 x 172.800 um, 47,701 um2, from (1.080, 1.080)
Keep-out in the core      69.120 x 34.560 um
Keep-out                  x 208.008 to 278.208, y 139.320 to 174.960
========================  ===================================================

2.2 Keep-out
------------

The northeast corner is left free for the SM's thermal and process monitor.
The keep-out takes a quarter of the core width by a fifth of the core height
and reaches the die edge on the north and on the east. It holds no rows, no
standard cells and no macros, and no shape of the block on M1 to M3. Wires on
M4 and above may cross it, the M5 to M7 supply straps among them. The routing
obstruction on M1 to M3 starts 0.045 um above the keep-out's south edge, clear
of the supply rail of the last row below. F2's floorplan check found the
keep-out empty.

2.3 Macros
----------

The hit banks stand in a row below the north strip and the stack banks in a
row above the south strip, each row in four pairs whose pins face the channel
between them, and the culling store stands east of the stack row
(Specification, sections 12.3 and 12.4). No macro pin is a block pin, and F2
reached all 3,458 macro signal pins inside the block.

3. Pins
=======

The signal pins sit on the die edge, each 0.24 um deep and on a routing track
of its layer. West and east pins are on M4, north and south pins on M5. Each
edge's group is spread evenly between limits 7 um from the die corners or
from the keep-out. The groups are listed below with F2's spans, which move
by up to a track where a pin is snapped.

=====  =====  ==================================  =====  =====================
Edge   Layer  Ports, in order                     Pins   Span (um)
=====  =====  ==================================  =====  =====================
West   M4     ``hit0_``, ``hit1_``, ``push_``,    415    y 167.96 down to 7.00
              from the north
South  M5     ``launch_``, ``core_rst_n``,        161    x 7.00 to 271.21
              ``core_clk``, ``pop_req_``,
              ``pop_``, from the west
East   M4     ``drain_``, from the south          275    y 7.00 to 132.32
North  M5     ``scan_en``, ``scan_in`` and        102    x 7.00 to 201.01
              ``scan_out`` of chains 0 to 7 in
              pairs, ``apb_``, chain 8, from
              the west
=====  =====  ==================================  =====  =====================

Bus bits run in ascending order along the span, and the abstract gives every
pin's exact shape. The clamp stepping keeps the pins and their order
(section 11).

4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply domain, ``VDD`` and ``VSS``, with no power switch.
The supply pins are the M7 straps of the grid, which run across the whole
die. The grid is listed below (Specification, section 12.6).

=====  ========  ========  ==================================================
Layer  Width     Pitch     Role
=====  ========  ========  ==================================================
M1     0.018 um  row       followpin rails
M2     0.018 um  row       followpin rails, vias to M5
M5     0.216 um  5.4 um    straps, vias to the macros' M4 supply bars
M6     0.288 um  7.2 um    straps
M7     0.544 um  10.8 um   straps and supply pins, offset 2.0 um
=====  ========  ========  ==================================================

The rails stop at the keep-out, which has no rows. Signal routing uses M2 to
M7, and no shape of the block lies above M7, so the chip's grid and wires can
cross the block on M8 and above.

4.2 Power and static drop
-------------------------

The power and drop of F2's final database are listed below. The limit of
2.5% per rail is taken whole inside the block, so the drop in the chip's grid
up to the M7 pins comes on top of it. No power or drop figure exists for F3.

==========================  ================================  =====
Figure                      Value                             Run
==========================  ================================  =====
Power, workload run, TT     113.4 mW                          F2
Static IR drop, TT          0.83% of the supply, limit 2.5%   F2
==========================  ================================  =====

The drop analysis draws each hit bank at 4.0 mW, each stack bank at 2.5 mW
and the culling store at 2.0 mW, 54 mW in all. The macros enter both figures
through these fixed powers and their typical views, so both are estimates
(section 10).

5. Clocks
=========

5.1 Clocks and modes
--------------------

The clocks are listed below by mode. ``core_clk`` is half the 1.875 GHz L2
fabric clock and is generated outside the block. The node fetch unit samples
the pop port on the fabric edge that coincides with a rising ``core_clk``
edge. The pin counts are those of F2's final database.

============  =====  =========  ==============================================
Clock         Mode   Period     Sinks
============  =====  =========  ==============================================
``core_clk``  func   1.0667 ns  8,669 register clock pins (1,612 of them port
                                registers), 18 macro clock pins
``apb_pclk``  func   10 ns      74 register clock pins (49 port registers)
both          shift  10 ns      as in func, every clock gate open
============  =====  =========  ==============================================

Uncertainty is 32 ps for setup and 8 ps for hold on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold also at FF, and sign-off reads TT
beside them. On-chip variation is 5% on cells and nets and 10% on the macros.

5.2 Insertion delay and skew of F2
----------------------------------

The clock arrivals of F2's final database are listed below by group, in ps
from the clock pin.

============  ======  ==============  =======  ======  ======  ======  ======
Clock         Corner  Group           Pins     Least   Mean    Most    Spread
============  ======  ==============  =======  ======  ======  ======  ======
``core_clk``  SS      registers       8,669    389.2   458.9   557.6   168.4
``core_clk``  SS      port registers  1,612    423.6   459.5   557.6   134.0
``core_clk``  SS      macros          18       401.9   429.4   473.9   71.9
``core_clk``  FF      registers       8,669    234.5   281.6   369.0   134.5
``core_clk``  FF      port registers  1,612    259.4   279.6   369.0   109.6
``core_clk``  FF      macros          18       243.2   261.6   297.4   54.3
``apb_pclk``  SS      registers       74       106.5   109.8   114.0   7.6
``apb_pclk``  SS      port registers  49       106.5   109.8   112.6   6.1
``apb_pclk``  FF      registers       74       64.8    67.5    71.2    6.4
``apb_pclk``  FF      port registers  49       64.8    67.4    69.8    5.0
============  ======  ==============  =======  ======  ======  ======  ======

The insertion delay of ``core_clk`` is therefore 459 ps at SS and 282 ps at FF,
and that of ``apb_pclk`` 110 ps and 68 ps. The port budgets count from these
means (section 6). F2's latest port register stands 98.6 ps after the mean
against sign-off's port skew limit of 53.3 ps. Its macro clock pins range
from 57.0 ps before the register mean to 14.9 ps after it at SS (38.4 ps
before to 15.8 ps after at FF), where the plan asks for 30 to 40 ps before
(Specification, section 9.3). The port skew is an open item (section 13).

5.3 Clock tree of F3
--------------------

F3's tree was built by the clock tree script committed after F2 and has been
measured on placement estimates and on global routes only. Its figures for
``core_clk`` are listed below. Its insertion delay was not recorded.

====================================  ===================  ==================
Figure, SS unless stated              Placement estimates  Global routes
====================================  ===================  ==================
register spread                       86.4 ps              70.8 ps
port register spread                  86.4 ps              70.8 ps
register spread, FF                   72.4 ps              not measured
macro clock pins before the mean      21.7 to 55.5 ps      11 to 57 ps
====================================  ===================  ==================

The insertion delay and the skew will change with the next routed run. A chip
clock tree balanced to F2's 459 ps must be balanced again to the figures of
that run, which its timing models carry.

5.4 Crossings
-------------

The two clocks are asynchronous and must be declared so at the chip level.
Every port is synchronous to one clock, and every path between the clocks
inside the block ends on one of the 12 synchronizer flops or carries a payload
held stable by a handshake. Each such path is bounded by a maximum delay of
1,066.7 ps without clock latency, with its hold check removed.

6. Port Budgets
===============

Every output comes from a flop, every input is registered near its pin, and
no path runs from an input to an output. The external delays that the block
allows are listed below, the same for inputs and outputs, with the time left
inside the block after 32 ps of setup uncertainty. The minimum external delay
is 0 in both directions. The budgets count from the mean clock arrival at the
block's registers (section 5.2), not from the clock pin, and the hand-off
constraints name the register used as reference.

=============================  =====  =========  ==========  ===========
Interface                      Edge   Clock      External    Left inside
=============================  =====  =========  ==========  ===========
``hit0_``, ``hit1_``,          West   core_clk   430 ps      605 ps
``push_``
``launch_``, ``pop_req_``,     South  core_clk   480 ps      555 ps
``pop_``
``drain_``                     East   core_clk   580 ps      455 ps
``apb_``                       North  apb_pclk   4,500 ps    5,468 ps
scan chains 0 to 7             North  core_clk   533.35 ps   half period
scan chain 8                   North  apb_pclk   5,000 ps    half period
every port, shift mode         all    both       5,000 ps    half period
=============================  =====  =========  ==========  ===========

Each budget assumes that every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output is loaded with 10 fF, in both modes. A weaker driver or a
larger load at the chip level comes out of the chip's share. The timing
models leave the driving cell out, so the chip's own drivers are counted once.

The reset pins ``core_rst_n`` and ``apb_presetn`` have no budget. Each feeds
only the first stage of its synchronizer, with a maximum delay of 1,066.7 ps
from the pin and no hold check.

7. Resets
=========

7.1 Each domain alone
---------------------

Each reset pin is active low and enters a two-flop synchronizer on its own
clock, which asserts and releases the domain reset on clock edges. The clock
must run for at least four cycles with the pin low. The domain is in reset
from edge a, the second rising edge at which the pin is sampled low, to edge
r, the second at which it is sampled high. Just after edge a every ready and
valid output of the domain falls, no transfer is taken up to and including
edge r, and at power-up the outputs are unknown until edge a. SRAM contents
are never cleared. The effect of each reset alone is listed below
(Interface Specification, sections 8.2 and 8.3).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when asserted alone during traffic
   * - ``core_rst_n``
     - Every slot becomes idle. The intake, pipelines, queues and response
       buffer are emptied, a drain stops without its remaining beats, and
       the counters return to 0. The hit, push and pop request readies are
       high in the first cycle after edge r. ``launch_ready`` stays low until
       the APB side has sent the configuration again, which it does without
       a register access. The APB registers keep their values, and counter
       accesses end with ``pslverr`` while the APB side sees the core in
       reset (``STATUS`` bit 0) and for up to three APB cycles after.
   * - ``apb_presetn``
     - ``HITS_N`` returns to ``RANKS`` and ``ENABLE`` to 0x7, ``pready`` is
       held low and an access under way is abandoned. The core runs on with
       its rays and counters. After edge r the reset values are sent to the
       core, and a new N waits until no slot is active or finished.

7.2 Sequencing
--------------

The two resets need no order, and either may be asserted alone at any time.
At power-up both clocks must run while both pins are held low for at least
four cycles of their own clock, and the pins may then be released in any
order. The core takes its first launch only after the APB domain has sent it
the configuration, so ``apb_pclk`` must run and ``apb_presetn`` be high for
``launch_ready`` to rise after any core reset. No register access is needed
before the first launch. A counter read that overlaps a core reset ends with
``pslverr`` or with a value read before the reset.

8. Scan
=======

8.1 Modes
---------

The block has two constrained modes, listed below. No capture timing of its
own is constrained.

======  ===========  ============================  ============================
Mode    ``scan_en``  Clocks                        Clock gates
======  ===========  ============================  ============================
func    0            ``core_clk`` 1.0667 ns,       follow their enables
                     ``apb_pclk`` 10 ns
shift   1            both 10 ns                    open (``SE`` on ``scan_en``)
======  ===========  ============================  ============================

8.2 Chains
----------

Full scan uses ``SDFHx1`` flops, stitched into the nine chains listed below.
No chain crosses a clock domain. The scan flop has only an inverted output,
so every chain inverts at each stage. The 12 synchronizer flops are left out
of scan.

=======  ============  ===================================
Chain    Clock         Ports
=======  ============  ===================================
0 to 7   ``core_clk``  ``scan_in[7:0]``, ``scan_out[7:0]``
8        ``apb_pclk``  ``scan_in[8]``, ``scan_out[8]``
=======  ============  ===================================

The scan flop counts of the two runs are listed below. The run records give
the totals and not each chain's length, which the netlist gives.

==========================================================  =======  ======
Figure                                                      Value    Run
==========================================================  =======  ======
scan flops stitched into the nine chains at placement       9,053    F3
scan flops traced by shift simulation on the final netlist  8,731    F2
==========================================================  =======  ======

The RTL ties ``scan_out`` to 0, so a chip simulation on the RTL sees no chain.

9. Registers
============

The APB port follows the APB protocol with ``pready`` and ``pslverr``, without
``pprot`` and ``pstrb``, on a 12-bit byte address with 32-bit registers. The
register map is given in the Interface Specification, section 6.1, the
counters in section 6.2 and the access rules in section 6.3. The registers are
summarised below.

=============  =================  ======  =====================================
Address        Name               Access  Reset
=============  =================  ======  =====================================
0x000          ``ID``             RO      0x4D484301 (base), 0x4D484302 (clamp)
0x004          ``PARAM``          RO      0x01000808 at ``RANKS`` = 8
0x010          ``HITS_N``         RW      ``RANKS``
0x014          ``ENABLE``         RW      0x7
0x018          ``STATUS``         RO      n/a
0x100 - 0x130  13 event counters  RO      0, cleared by the core reset only
=============  =================  ======  =====================================

An access to an unmapped address, a write to a read-only register and a write
of N outside 1 to ``RANKS`` end with ``pslverr``. A counter read crosses to
the core domain and takes about four to six APB cycles.

10. SRAM Macros
===============

The macros are the kit's abstracts, listed below (Specification, section 8).

==================  ======================  =====  ============  ===========
Role                Macro                   Count  Size (um)     Signal pins
==================  ======================  =====  ============  ===========
Hit banks           ``fakeram_256x128``     8      16.72 x 84.0  267
Stack banks         ``fakeram_256x64``      8      16.72 x 42.0  139
Culling store       ``fakeregfile_128x64``  1      8.36 x 33.6   210
==================  ======================  =====  ============  ===========

The kit gives each macro a typical Liberty view only, which the flow reads into
the slow and fast corners alike with a derate of 10% in place of the cells'
5%. A read then takes 240 ps from the macro clock against 218 ps typical, and
every input needs 50 ps of setup and of hold. Every timing figure on a path
through a macro, the power and the IR drop are therefore estimates, in every
run.

The kit has no layout for the macros, so the block's GDS holds them as empty
cells under their own names, and their layouts must be merged at the chip
level. The kit's simulation models write by OR into the old word, so the
block's own models in ``models/`` must be used in chip simulation.

11. Clamp Stepping
==================

The block has two steppings, base and clamp, which are two builds of one block
and not a mode. Nothing at the ports or in the registers selects between them,
and the clamp cannot be turned off. The clamp stepping is built from the
frozen sources with ``eco/rtl.patch`` applied, and ``eco/tb.patch`` adapts the
testbench. Its layout is planned as a functional ECO on the routed base
database, with the macros, clock tree, power grid, ports, pin order and
outline frozen and at most 400 cells added or moved (Opaque Clamp ECO,
sections 1 and 2). Software tells the steppings apart by bits 7:0 of ``ID``.
The differences are listed below (Interface Specification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - Clamp
   * - ``ID``
     - 0x4D484301
     - 0x4D484302
   * - Opaque hit (record bit 88)
     - carried and drained, not acted on
     - ends the ray's held ranks at the hit and, with cull enabled, sets the
       culling distance to its distance whether or not N hits are held. A
       later hit behind it is culled and counted in ``CNT_HIT_CULLED``.
   * - Ray without an opaque hit
     - as specified
     - the same as base
   * - Ports, other registers, counters, rates and latencies
     - as specified
     - the same as base
   * - Flops, scan chains and clock leaves
     - as built
     - unchanged, since the clamp adds no flop
   * - State
     - F2's views at hand, not signed off
     - function checks pass (12 bench runs, coverage 100%, mutants 29 of 30
       and 19 of 20), no layout and no views

12. Hand-off Views
==================

``make views`` writes the views of a finished database into its build folder,
and ``make signoff`` builds them in the rebuild. A project script checks them
against the netlist and the DEF. The views at hand are F2's, and F3 has not
reached them. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Content
   * - Layout
     - ``mhc.gds``
     - final layout with the kit's cell layouts, macros as empty cells
       (section 10)
   * - Abstract
     - ``mhc.lef``
     - outline and pins, obstructions over the whole die on every layer
       that the block occupies, and the keep-out again as obstruction
       rectangles of its own on M1 to M3
   * - Timing models
     - ``mhc_ss.lib``, ``mhc_tt.lib``, ``mhc_ff.lib``
     - one per corner in functional mode, with the block's own clock latency,
       no source latency and no driving cell on the ports
   * - Netlist
     - ``mhc.v``
     - final netlist with the scan chains and the macro instances
   * - Parasitics
     - ``mhc_ss.spef``, ``mhc_tt.spef``, ``mhc_ff.spef``
     - one per corner, all three with the same parasitics, because the kit
       has one set of extraction rules
   * - Constraints
     - ``mhc_func.sdc``, ``mhc_shift.sdc``
     - one per mode, in ps and fF, with each port delay's reference register
       named

The constraints under ``constraints/`` take their port delay reference from
a procedure of the sign-off command, so the chip takes the written
constraints of each mode.

13. Open Items
==============

The design is not signed off. No run has reached SIGNOFF PASS. F2 ended with
SIGNOFF FAIL, and with its misses listed as pending with F2's figures, with
SIGNOFF OPEN. F3 has not been routed in detail, repaired after routing or
signed off, and the clamp stepping has no layout. Each miss of F2 stands in
``signoff/pending`` with its figure and cause. The open items are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Item
     - Figure and run
     - State
   * - Setup
     - F2 signed off at -309.6 ps at SS, 970 of 19,610 endpoints, 57.16 ns
       in all, and -90.3 ps at TT on 4 endpoints. F3 -12.84 ps, TNS
       -21.8 ps, at the end of global routing.
     - F3 carries the fixes at the causes and waits for detailed routing.
       F2's estimates came out 221 ps optimistic against its extraction on
       its worst paths, and F3 has no extraction to compare.
   * - Hold
     - F2 signed off at -27.4 ps at FF on 10 endpoints and -12.4 ps at TT,
       in both modes. F3 -14.51 ps at the end of global routing.
     - open
   * - Signal slew
     - F2 has 441 pins over 320 ps at SS, 267 at TT and 250 at FF, worst
       696 ps.
     - post-route repair not yet completed
   * - Clock port skew
     - F2 98.6 ps from the port register mean at SS against 53.3 ps, 43 of
       1,624 port registers over. F3's port registers spread by 70.8 ps on
       global routes.
     - open
   * - Clock slew
     - F2 181 clock pins over 60 ps at TT, worst 187.9 ps. Not measured on
       routed leaves since.
     - open
   * - F3's clock tree
     - Registers spread by 58.5 ps before timing repair and 86.4 ps after it
       on placement estimates, and one drain leaf stays 44.5 ps late.
     - cause of the shift at repair not found
   * - Insertion delay
     - F2 459 ps at SS. F3 not recorded.
     - changes with the next routed run
   * - Post-route repair
     - Run E3 on F2's database was stopped in its router's second pass,
       with 3,436 violations.
     - has not completed on any design
   * - Clamp stepping layout
     - The ECO scripts ran only on a test change on F2's database (run X1),
       to global routing.
     - no layout, and ``make signoff`` does not build it
   * - Hit rate
     - 0.5 in the testbench's workload run on the current RTL, and 0.492 at
       least on traffic whose insertions lend no read to a drain (review
       finding D1-1). F2's RTL read 0.4987 in sign-off's bench run.
     - open. One testbench case of the drain review depends on the
       configuration transfer's latency and is fragile.
   * - Surviving mutants
     - Two, with written reasons: the configuration-missing synchronizer's
       second stage on the falling edge, and the default of
       ``farther_at_n``.
     - kept, no test at the ports
   * - Keep-out in the abstract
     - The abstract's obstructions cover the whole die on the occupied
       layers, keep-out included, beside the keep-out's own rectangles on M1
       to M3.
     - how the monitor is placed through the abstract is to be settled with
       the chip floorplan
   * - Detailed routing memory
     - The router peaked at 33.2 GB in F2, whose first ``make signoff`` was
       stopped by the out-of-memory killer while a second router ran beside
       it.
     - one router at a time
