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

The block is signed off on run F6, which is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit ``3f9f098``. Its stages
up to detailed routing are those of run F5, a ``make signoff`` of commit
``fd828a7`` from a clean checkout, since their inputs are unchanged and the
flow redoes a stage only when the content of its inputs changes. F6 holds
RTL commit ``ce4dfc8``, the RTL of runs F3 to F5, which carries the changes
listed in the Specification, section 18. Its sign-off verdict is SIGNOFF PASS
(section 13), and the hand-off views at hand are built from its final
database. Run F7, ``make signoff SIGNOFF_FLAGS=--record`` at commit
``23153ed`` in the same clone, signed F6's database off again and built the
clamp stepping as a functional ECO on it, with SIGNOFF PASS on both
(section 13.2); release 1.0 is that commit. Every figure in these notes
names the run that made it.

The main figures are listed below.

==================  ==========================================  ========
Item                Value                                       Run
==================  ==========================================  ========
Die                 278.208 x 174.960 um (48,675 um2)           F6
Core clock          ``core_clk``, 937.5 MHz (1.0667 ns)         n/a
APB clock           ``apb_pclk``, 100 MHz, asynchronous         n/a
Supplies            ``VDD`` and ``VSS``, pins on M7             n/a
Signal pins         953 on four edges, M4 and M5                F6
Macros              8 hit banks, 8 stack banks, 1 culling       F6
                    store
Standard cells      66,514 placed                               F6
Logic cells         48,418, buffers and ties aside              F6
Power               114.9 mW on the workload at TT              F6
Static IR drop      0.82% on VDD and 0.81% on VSS, limit 2.5%   F6
Worst setup         +3.2 ps at SS, functional mode              F6
Worst hold          +7.7 ps at FF                               F6
Insertion delay     373.3 ps at SS, 273.7 ps at TT,             F6
                    218.6 ps at FF (``core_clk``)
Sign-off            SIGNOFF PASS, 28 checks passed              F6
==================  ==========================================  ========

2. Outline
==========

2.1 Die and core
----------------

The outline is computed from the synthesized netlist at 52% starting
utilization and a 1.6:1 core (Specification, section 12.1), and it has been
frozen since run F4. F6's outline is listed below in die coordinates with the
origin at the southwest die corner. The die is 1.08 um larger than the core on
every side.

========================  ===================================================
Item                      Value
========================  ===================================================
Die                       278.208 x 174.960 um, 48,675 um2
Core                      276.048 x 172.800 um, 47,701 um2, from (1.080, 1.080)
Keep-out in the core      69.120 x 34.560 um
Keep-out                  x 208.008 to 278.208, y 139.320 to 174.960
Starting utilization      52.33% of the core less the keep-out
========================  ===================================================

2.2 Keep-out
------------

The northeast corner is left free for the SM's thermal and process monitor.
The keep-out takes a quarter of the core width by a fifth of the core height
and reaches the die edge on the north and on the east. It holds no rows, no
standard cells and no macros, and no shape of the block on M1 to M3. Wires on
M4 and above may cross it, the M5 to M7 supply straps among them. The routing
obstruction on M1 to M3 starts 0.045 um above the keep-out's south edge, clear
of the supply rail of the last row below. F6's floorplan check found the
keep-out empty.

2.3 Macros
----------

The hit banks stand in a row below the north strip and the stack banks in a
row above the south strip, each row in four pairs whose pins face the channel
between them, and the culling store stands east of the stack row
(Specification, sections 12.3 and 12.4). No macro pin is a block pin. F6
reached all 3,458 macro signal pins inside the block, with no global-route
overflow in any macro channel.

3. Pins
=======

The signal pins sit on the die edge, each 0.24 um deep and on a routing track
of its layer. West and east pins are on M4, north and south pins on M5. Each
edge's group is spread evenly between limits 7 um from the die corners or
from the keep-out. The groups are listed below. The spans were measured on
run F2, and F6 places the same 953 pins by the same rule on the same die, so
they are unchanged. A span moves by up to a track where a pin is snapped.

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

The power and drop of F6's final database are listed below. Power is taken on
the testbench's workload run (10.15 us of simulated time) at TT with activity
from a simulation without cell delays, so glitch power is left out. The limit
of 2.5% per rail is taken whole inside the block, so the drop in the chip's
grid up to the M7 pins comes on top of it. The drop is static, with each rail
fed ideally at its 26 pin shapes on M7.

==========================  ==========================================  =====
Figure                      Value                                       Run
==========================  ==========================================  =====
Power, workload run, TT     114.9 mW                                    F6
of it, macros               102.0 mW                                    F6
of it, clock network        6.3 mW                                      F6
of it, registers            3.1 mW                                      F6
of it, combinational cells  3.4 mW                                      F6
Static IR drop, ``VDD``     0.82% (5.77 mV), limit 2.5%                 F6
Static IR drop, ``VSS``     0.81% (5.67 mV), limit 2.5%                 F6
==========================  ==========================================  =====

The largest drop on both rails lies at the culling store
(``u_cull.u_store.u_macro``). The drop analysis draws each hit bank at
4.0 mW, each stack bank at 2.5 mW and the culling store at 2.0 mW, 54 mW in
all. The macros enter both figures only through these fixed powers and their
typical Liberty views, so both are estimates (section 10).

5. Clocks
=========

5.1 Clocks and modes
--------------------

The clocks are listed below by mode. ``core_clk`` is half the 1.875 GHz L2
fabric clock and is generated outside the block. The node fetch unit samples
the pop port on the fabric edge that coincides with a rising ``core_clk``
edge. The pin counts are those of F6's final database.

============  =====  =========  ==============================================
Clock         Mode   Period     Sinks
============  =====  =========  ==============================================
``core_clk``  func   1.0667 ns  8,991 register clock pins (1,612 of them port
                                registers), 18 macro clock pins
``apb_pclk``  func   10 ns      74 register clock pins (49 port registers)
both          shift  10 ns      as in func, every clock gate open
============  =====  =========  ==============================================

The tree holds 459 clock gates. Uncertainty is 32 ps for setup and 8 ps for
hold on every clock. Setup is signed off at SS (0.63 V, 100 C) and hold also
at FF, and sign-off reads TT beside them. On-chip variation is 5% on cells
and nets and 10% on the macros.

5.2 Insertion delay and skew
----------------------------

The clock arrivals of F6's final database are listed below by group, in ps
from the clock pin, on its own extraction. The TT rows come from the summary
of the same report, which does not split the pins into groups at TT.

============  ======  ==============  =======  ======  ======  ======  ======
Clock         Corner  Group           Pins     Least   Mean    Most    Spread
============  ======  ==============  =======  ======  ======  ======  ======
``core_clk``  SS      registers       8,991    345.6   373.3   407.2   61.7
``core_clk``  SS      port registers  1,612    345.6   366.0   399.7   54.2
``core_clk``  SS      macros          18       320.0   338.1   390.9   71.0
``core_clk``  TT      registers       8,991    255.0   273.7   309.6   54.6
``core_clk``  FF      registers       8,991    204.7   218.6   257.0   52.3
``core_clk``  FF      port registers  1,612    204.7   216.3   253.2   48.5
``core_clk``  FF      macros          18       181.5   194.3   224.9   43.5
``apb_pclk``  SS      registers       74       107.2   112.5   135.0   27.8
``apb_pclk``  TT      registers       74       78.5    82.3    98.9    20.5
``apb_pclk``  FF      registers       74       62.4    65.6    78.8    16.4
============  ======  ==============  =======  ======  ======  ======  ======

The insertion delay of ``core_clk`` is therefore 373.3 ps at SS, 273.7 ps at
TT and 218.6 ps at FF, and that of ``apb_pclk`` 112.5 ps, 82.3 ps and 65.6 ps.
The timing models carry these latencies, so a chip clock tree must be
balanced to them. The port budgets count from these means (section 6).

The offsets from the register mean are listed below for ``core_clk``. A
negative offset is an arrival before the mean.

======  ============================  =================  ===========
Corner  Worst port register (ps)      Macro clock pins   Run
                                      (ps)
======  ============================  =================  ===========
SS      -27.8                         -53.4 to +17.6     F6
TT      +31.6                         -42.7 to +10.5     F6
FF      +34.6                         -37.2 to +6.3      F6
======  ============================  =================  ===========

Every port register lies within sign-off's port skew limit of 53.3 ps of the
mean at every corner, and sign-off found none of its 1,624 port registers
over. The worst at SS is ``u_stack.g_push_entry[1].entry0_q[27]_reg`` and at
TT and FF ``u_intake.g_port[0].entry_valid_q[0]_reg``. On average the macro
clock pins arrive 35.2 ps before the register mean at SS and 24.3 ps before
it at FF, against the 30 to 40 ps that the Specification, section 9.3,
plans, and the latest macro pin stands 17.6 ps after the mean at SS.
Fast-corner hold passes at sign-off, and F6's clock tree stage placed none of
its 5,729 hold buffers at an SRAM pin.

5.3 Clock pin slew
------------------

The project's clock report, which ``make signoff`` runs on the final
database, holds every clock pin to 60 ps of slew at every corner. F6's worst
clock pin slew of ``core_clk`` is listed below, and ``apb_pclk`` stays under
25 ps.

======  ==========  ===============  =====
Corner  Worst (ps)  Pins over 60 ps  Run
======  ==========  ===============  =====
SS      117.7       854              F6
TT      77.2        13               F6
FF      55.3        0                F6
======  ==========  ===============  =====

The worst pin is an SRAM clock pin at every corner, at SS
``u_insert.g_rank[4].u_slice.u_bank.u_macro/clk`` and at TT and FF
``u_stack.g_bank[1].u_bank.u_macro/clk``. Sign-off judges clock pin slew on
the 9,065 register clock pins at TT. There the worst is 52.3 ps
(``u_status.g_slot[185].state_q[0]_reg/CLK``) with no pin over 60 ps, so its
check passes. The report's limit is not met at SS and TT, and this stays open
(section 13.4).

5.4 Crossings
-------------

The two clocks are asynchronous and must be declared so at the chip level.
Every port is synchronous to one clock, and every path between the clocks
inside the block ends on one of the 12 synchronizer flops or carries a payload
held stable by a handshake. Each such path is bounded by a maximum delay of
1,066.7 ps without clock latency, with its hold check removed. F6's sign-off
found 256 crossings, and every one of them is listed in the sign-off
configuration. The constraints hold 10 timing exceptions, each with a written
reason, which cover 340 endpoints.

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
from edge a, the rising edge after the first one at which the pin is sampled
low, to edge r, the rising edge after the first one at which it is sampled
high. Just after edge a every ready and valid output of the domain falls, no
transfer is taken up to and including edge r, and at power-up the outputs are
unknown until edge a. SRAM contents are never cleared. The effect of each
reset alone is listed below (Interface Specification, sections 8.2 and 8.3).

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
       a register access, or the core has loaded a transfer that was under
       way at the reset (section 7.2). The APB registers keep their values,
       and counter accesses end with ``pslverr`` while ``STATUS`` bit 0
       reads 1, which every core reset causes, however short, until up to nine
       APB cycles after it ends.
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
``launch_ready`` to rise after a core reset. The exception is a configuration
transfer under way when the core reset comes, which the core loads after the
reset because its payload is held. ``launch_ready`` can then rise with no
further ``apb_pclk`` edge (Interface Specification, section 8.2). No register
access is needed before the first launch. A counter read that overlaps a core
reset ends with ``pslverr`` or with a value read before the reset.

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

Full scan uses ``SDFHx1`` flops, stitched into nine chains. No chain crosses a
clock domain, and the 12 synchronizer flops are left out of scan. The scan
flop has only an inverted output, so every stage inverts, and a chain with an
odd number of flops inverts from ``scan_in`` to ``scan_out``.

The chains of F6's final netlist are listed below. The shift simulation of
that netlist traced every one of the 9,053 scan flops through its chain, and
``scan_en`` reaches the ``SE`` pin of every scan flop and of all 459 clock
gates.

=====  ============  ===================================  =====  =============
Chain  Clock         Ports                                Flops  Parity
=====  ============  ===================================  =====  =============
0      ``core_clk``  ``scan_in[0]``, ``scan_out[0]``      1,123  inverting
1      ``core_clk``  ``scan_in[1]``, ``scan_out[1]``      1,123  inverting
2      ``core_clk``  ``scan_in[2]``, ``scan_out[2]``      1,124  non-inverting
3      ``core_clk``  ``scan_in[3]``, ``scan_out[3]``      1,123  inverting
4      ``core_clk``  ``scan_in[4]``, ``scan_out[4]``      1,123  inverting
5      ``core_clk``  ``scan_in[5]``, ``scan_out[5]``      1,124  non-inverting
6      ``core_clk``  ``scan_in[6]``, ``scan_out[6]``      1,123  inverting
7      ``core_clk``  ``scan_in[7]``, ``scan_out[7]``      1,124  non-inverting
8      ``apb_pclk``  ``scan_in[8]``, ``scan_out[8]``      66     non-inverting
=====  ============  ===================================  =====  =============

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
the core domain, and its wait states are given in the Interface
Specification, section 6.3.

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
run, F6 included.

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
testbench. Its layout is a functional ECO on the base's signed-off database,
with the macros, clock tree, power grid, ports, pin order and outline frozen
and at most 400 cells added or moved (Opaque Clamp ECO, sections 1 and 2).
``make signoff`` builds it on the base's final database after the base's
sign-off; run F7 built it on F6's.
Software tells the steppings apart by bits 7:0 of ``ID``. The differences are
listed below (Interface Specification, section 10).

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
   * - Cells
     - 66,514 placed
     - 66,533 placed: 315 added, 296 removed, 5 moved and 35 resized by
       the ECO (F7)
   * - Timing
     - setup +3.2 ps at SS, hold +7.7 ps at FF (F6)
     - setup +6.9 ps at SS, hold +8.7 ps at FF (F7)
   * - State
     - signed off on F6 (SIGNOFF PASS), again in F7; views built from F6's
       final database
     - signed off in F7 (SIGNOFF PASS); views built from F7's ECO database
       in ``build/mhc_eco``, under the same names

12. Hand-off Views
==================

``make views`` writes the views of a finished database into its build folder,
and ``make signoff`` builds them in the rebuild. The views at hand are F6's,
built by ``make signoff`` from the final database that sign-off then passed.
A project script checked them against the netlist and the DEF and passed on
F6 (953 signal pins on M4 and M5, the keep-out obstruction on M1 to M3, both
modes' clocks in the constraints). They are listed below.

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
     - one per corner in functional mode, with the block's own clock latency
       (section 5.2), no source latency and no driving cell on the ports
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

13. Sign-off State
==================

13.1 Verdict
------------

F6 is the first run to reach SIGNOFF PASS on ``mhc``. Its sign-off passed 28
checks. Six were not applicable: frozen (the base freezes nothing), antenna
(section 13.3), rebuilt (no rebuilt view is listed), levels (the block is
flat), faults (none is listed) and record, since the run was a recording run
that wrote its 16 figures to ``runs/signoff.csv``. The project's own checks
passed on F6 before it: the scan shift simulation through all nine chains,
the four-state simulation (11 of 11 control outputs known after reset), the
SLVT share (976 of 66,514 cells, 1.5% against 28%), the floorplan and scan
targets and the view check.

The main timing and physical figures of F6's sign-off are listed below,
functional mode unless stated.

===================================  ========================================
Figure                               F6
===================================  ========================================
Setup at SS                          +3.2 ps, ``u_launch.staged_q_reg`` to
                                     ``u_status.g_slot[82].u_gate.u_icg/ENA``
Setup at TT and FF                   +156.2 ps and +215.4 ps
Setup in shift mode, SS              +386.3 ps
Hold at SS and TT                    +21.3 ps and +17.6 ps
Hold at FF                           +7.7 ps, ``drain_ready`` to
                                     ``u_drain.out_beat_q[2]_reg/D``
Port skew, ``core_clk``              27.8 ps at SS, 31.6 ps at TT and
                                     34.6 ps at FF, limit 53.3 ps
Signal slew                          0 pins over 320 ps, worst 312.7 ps at SS
Capacitance                          0 pins over 23.04 fF, worst 19.3 fF
                                     at FF
Routing                              0 violations, 0 of 68,671 signal nets
                                     open, 842,694 um of wire
DRC and LVS                          pass
Equivalence                          387 outputs and every register's next
                                     state proved equal to the synthesized
                                     netlist and to the RTL
Testbench                            11 runs pass on the RTL, and on the
                                     synthesized and final netlists
Coverage and mutants                 100% of lines and branches, 29 of 30 and
                                     19 of 20 mutants caught
Die area                             48,675 um2, goal at most 48,700 um2
===================================  ========================================

13.2 Clamp stepping
-------------------

Run F7 reached SIGNOFF PASS on ``mhc_eco``, the clamp stepping's ECO on F6's
final database: 29 checks passed, and antenna, rebuilt, levels, faults and
record were not applicable. Its frozen check passed on ports, pins, pin
order, outline and clock tree, and its goals on cells added (315) and moved
(5) against 400 each. The project's count (``scripts/eco_count.py``) gives
355 cells added, moved or resized. The project's checks passed on it: the
ECO netlist's 41 changed endpoints proved equal to the patched synthesis,
the scan shift through all nine chains of the ECO netlist, the four-state
simulation of the patched RTL and the SLVT share. Its figures are setup
+6.9 ps at SS (``u_stack.push_stage_active_q``, a base path; the clamp's
culling update ``u_cull.write_distance_q[13]`` has +7.4 ps), +154.1 ps at
TT and +216.5 ps at FF, hold +8.7 ps at FF, +17.6 ps at TT and +21.9 ps at
SS, port skew 34.8 ps at FF, no slew or capacitance pin over (worst 312.8
ps and 19.4 fF), 852,810 um of wire, 114.8 mW and 0.82% of IR drop. The
same limits of section 13.3 apply to it.

13.3 Not checked
----------------

The kit has no antenna rules, so antennas were not checked. The DRC deck ran
258 rules on 101 of the die's 504 windows, and the 61,970 markers that lie in
14 rules that stock blocks also break were not judged. The kit has no LVS
deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted
no device. The macros are black boxes in DRC and LVS. Equivalence compares
the netlists with ``scan_en`` at 0 and leaves ``scan_out`` out, and the scan
shift simulation covers the chains instead. The crossing check searched the
functional mode only. Fanout is limited neither by the Liberty views nor by
the constraints, so it was not checked.

13.4 Open items
---------------

The open items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Item
     - Figure and run
     - State
   * - Clock pin slew
     - F6's clock report finds clock pins over 60 ps, led by the SRAM clock
       pins. At TT 13 pins are over, worst 77.2 ps at
       ``u_stack.g_bank[1].u_bank.u_macro/clk``. At SS 854 pins are over,
       worst 117.7 ps. Sign-off's check judges the 9,065 register clock pins
       at TT only (worst 52.3 ps, none over) and passes.
     - open. The clock report's target of no clock pin over 60 ps at any
       corner is not met.
   * - Rebuild from an empty folder
     - F7 kept the stages whose inputs had not changed (the base's from F6
       and F5, the ECO's placement and routing from runs at ``f31b2aa``
       with the same inputs); release 1.0 has not been built from an empty
       build folder.
     - open
   * - SRAM views
     - The macros have typical-only Liberty views (section 10), so F6's
       timing at the macro pins, its power and its IR drop are estimates.
     - no other views in the kit
   * - Hit rate
     - 0.5 in the testbench's workload run (F6's sign-off), and 0.492 at
       least on traffic whose insertions lend no read to a drain (Design
       Review, finding D1-1).
     - open. One testbench case of the drain review depends on the
       configuration transfer's latency and is fragile.
   * - Surviving mutants
     - Two in F6's sign-off, with written reasons: the configuration-missing
       synchronizer's second stage on the falling edge, and the default of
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
