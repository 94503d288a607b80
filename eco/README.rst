.. ============================================================================
.. README.rst  Opaque clamp ECO on the signed-off design
.. ============================================================================

=====================
Opaque Clamp ECO
=====================

1. Change
=========

The opaque clamp is the one functional ECO of the block, delivered as the clamp
stepping. An inserted opaque hit (hit record bit 88) ends the ray's held ranks
and sets its culling distance to the hit's distance, even before N hits are
held, and a later hit that lands behind it is culled. The behaviour at the
ports, with every case in which it meets another rule, is given in the
Interface Specification, section 10. The reference model follows it with
``stepping="clamp"``, and ``make model-check-eco`` runs the directed cases of
``tests/cases/clamp`` in that stepping.

The frozen RTL and flow scripts stay as they are, so that make still rebuilds
the base database. The RTL change is ``rtl.patch`` in this folder, a unified
diff against the repository root that is applied with ``patch -p1`` to a copy
of the sources. The testbench change is ``tb.patch`` beside it, and the ECO
itself a script on the signed-off database. Macros, the clock tree and the power grid stay frozen, and
at most 400 cells may be added or moved.

2. Logic Change
===============

2.1 Where the clamp is held
---------------------------

Every insertion reads all ranks of its ray, flags included, into ``rank_q``, and
a held opaque hit is always the ray's last held rank. The held record itself
therefore carries the clamp, and the change needs no new state. The previous
insertion of the same ray reaches stage C through ``write_q`` and
``write_count_q``, which already hold its flags and its new count, so the
forward is unchanged.

2.2 Signals
-----------

The change is confined to stage C of ``mhc_insert`` and to one constant in
``mhc_apb``. The signals are listed below with the ``RANKS`` = 8 sizes.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Module
     - Signal
     - Change
   * - ``mhc_insert``
     - ``behind_opaque`` (new)
     - OR over the ranks of ``ranks[i][88]`` and not ``farther[i]``. Ranks at
       or beyond the count are already farther through ``above_count``, so
       stale records in the banks never count.
   * - ``mhc_insert``
     - ``discard``
     - Becomes ``!farther_at_n || behind_opaque``. The count, the culling
       write, ``write_discard_q`` and the events follow it as before.
   * - ``mhc_insert``
     - ``opaque_insert`` (new)
     - ``compare_record_q[88]`` and not ``discard``.
   * - ``mhc_insert``
     - ``opaque_count`` (new)
     - The new hit's rank plus one, encoded from the thermometer code in
       ``farther`` (index of its first set bit, plus one).
   * - ``mhc_insert``
     - ``count_next``
     - Takes ``opaque_count`` for an opaque insertion, ahead of the
       count + 1 and N terms. It is never larger than them.
   * - ``mhc_insert``
     - ``cull_next``
     - Becomes ``!discard && (count_reaches_n || compare_record_q[88]) &&
       cull_enable``. The base form tested ``farther_at_n`` alone, which
       would let a hit culled behind an opaque hit raise the culling
       distance.
   * - ``mhc_insert``
     - ``cull_distance``
     - Selects ``distance_below_n`` only when ``farther_below_n`` is set and
       the new hit is not opaque, else the new hit's distance.
   * - ``mhc_apb``
     - ``BLOCK_ID``
     - 32'h4D48_4302 in place of 32'h4D48_4301.

``mhc_rank_slice``, ``mhc_cull``, ``mhc_status``, ``mhc_hit_intake``,
``mhc_stack`` and ``mhc_drain`` do not change. The bank write enables stay as
they are for the same reason as for a hit dropped at rank N. A hit culled
behind an opaque hit lands at or beyond the count, so its bank write moves only
ranks that are never compared or drained, and the ranks that an opaque hit
cuts off stay in the banks beyond the new count. The clamp's culling write
leaves stage C on the existing ``cull_valid`` path. ``cull_write_ahead`` is
raised for every insertion in stage Q whether it writes or not, so launches
already keep off the write port, and the latency to the pruning test stays at
6 or 7 cycles.

2.3 Size
--------

The estimate below counts ASAP7 cells at ``RANKS`` = 8. The selects are built
as AND-OR terms, as in the rest of the insertion engine.

=========================================  =====  ============================
Item                                       Cells  Cell types
=========================================  =====  ============================
``behind_opaque`` terms and OR tree        11     NOR2, NOR4, NAND2
``discard`` and ``opaque_insert``          3      OR2, AND2
``opaque_count`` encoder                   10     AOI, OAI, INV
``count_next`` select                      8      AO222, NOR2
``cull_next``                              3      OA21, AND3
``cull_distance`` select term and buffers  4      AND2, BUF
``BLOCK_ID`` read terms, bits 1:0          2      AO21, AND2
Logic total                                41
=========================================  =====  ============================

A trial synthesis of ``mhc_insert`` with the flow's synthesis script and the
hierarchy kept gives 1,279 cells with the patch against 1,249 without, so the
change maps to 30 cells, and the flop count is the same. A synthesis of the
whole block moves about 250 cells either way through ABC's restructuring, so a
resynthesized netlist is no measure of the ECO's size.

No flop is added, against an allowance of four, so the clock leaves and the
scan chains are not touched. The plan's figure of about 120 gates leaves the
rest of the budget to timing repair on the paths below, and the 400-cell limit
counts every cell that the repair adds or moves.

2.4 Timing and placement
------------------------

The new logic sits on paths that start at the rank registers
``u_insert.g_rank[*].u_slice.rank_q``, where 720 of the 970 failing setup paths
of run F2 start. ``behind_opaque`` runs beside the existing N select of
``farther`` and adds one OR level to ``discard``. The endpoints that gain depth
are listed below.

=========================================  ===================================
Endpoint                                   Added logic
=========================================  ===================================
``u_insert.write_count_q``                 OR on ``discard``, one select level
``u_insert.write_discard_q``               OR on ``discard``
``u_cull.write_valid_q``                   OR on ``discard``, AND in
                                           ``cull_next``
``u_cull.match_write_q``                   as ``u_cull.write_valid_q``
``u_cull.write_distance_q``                AND on the select of
                                           ``cull_distance``
=========================================  ===================================

The flag bits come from flop outputs at the start of stage C, so only
``farther`` is late on these paths. The gather of ``ranks[i][88]`` from the
eight rank slices in the bank channels follows the wires that already bring
``farther[i]`` to the N select, and the new cells are placed in the room kept
beside the insertion control in the centre band (Specification, section 16).

2.5 Checks
----------

The patched sources were checked as listed below.

=========================================  ===================================
Check                                      Result
=========================================  ===================================
Verilator lint, ``RANKS`` = 6, 8 and 10    no warning beyond the frozen RTL's
Yosys ``read_slang``, same sizes           elaborates
``mhc_insert`` with bit 88 of every        equal to the frozen RTL at every
``rank_q`` and of ``compare_record_q``     flop input and output (Yosys miter
held at 0                                  over the flops' next state)
The same miter without that constraint     differs, so the check is not void
Base testbench, all 11 runs                fail at the first ``ID`` read
                                           (0x4D484302 against 0x4D484301)
Base testbench, ``BLOCK_ID`` hunk left     10 runs fail where a pop shows an
out                                        opaque hit's distance as its
                                           culling distance, the run at N = 1
                                           passes
=========================================  ===================================

The base testbench cannot pass on the clamp stepping, because its reference
follows sections 1 to 9 while its records set the opaque bit.

3. Testbench Change
===================

The testbench's hit records carry a tag in the flag bits, so every hit with an
odd tag and about half of the random hits are opaque. Its reference of the insertion and the culling history must
therefore follow the clamp rules of the Interface Specification, section 10,
and its ``ID`` value becomes 0x4D484302. Directed bench cases repeat the cases
of ``tests/cases/clamp`` at cycle level, in particular an opaque hit followed
by a hit of the same ray in the next insertion slot, a same-edge pair on both
ports, and the latency from an opaque hit to the first pop that prunes with its
distance.

3.1 Functional sign-off
-----------------------

``tb.patch`` applies to the frozen testbench with no fuzz or offset. ``make
eco-rtl`` copies ``rtl/``, ``tb/`` and ``design.json`` into
``build/mhc_eco/source`` and applies both patches there, and the stepping's
design file names that copy. ``make eco-function`` then runs the lock, design,
bench, coverage and mutants checks of ``signoff/mhc_eco.toml``. The other
checks need the ECO database; ``make signoff`` runs them all (section 4).

The patch also adds ``case_clamp_lent_read`` to the opaque run. On each port,
an opaque first hit of a ray that holds no hits must lend its read to a waiting
drain, so that no insertion slot is lost. The patched workload's traffic no
longer starves a hit port when ``port_empty`` of the hit intake is stuck at 0,
and this case catches that mutant instead.

The results of ``make eco-function`` on the patched RTL are listed below. Every
run is in the clamp stepping, as the design file lists no ``+stepping=base``
run.

=========================================  ===================================
Check                                      Result
=========================================  ===================================
Bench, 12 runs                             all pass
``hit_rate``, ``stack_rate``               0.5, 1.0
``cull_latency_cycles``, clamp latency     7, 7
Line and branch coverage                   626 of 626, 297 of 297
Mutants, all                               29 of 30 caught
Mutants, control                           19 of 20 caught
=========================================  ===================================

The two survivors are those of the base stepping: the configuration-missing
synchronizer's second stage clocked on the falling edge, and the default of
``farther_at_n``.

4. Layout Change
================

``make signoff`` builds the ECO on the base's final routed database after the
base's sign-off, in these stages (``flow/eco.mk``):

=================  ==========================================================
Stage              What it does
=================  ==========================================================
``eco-synth``      synthesizes the patched RTL with the flow's script
``eco-diff``       takes the netlist difference from the base by name and
                   signature (``scripts/eco_diff.py``), and places each new
                   cell at the mean of the cells it connects to
``eco-apply``      applies the patch with database commands, moves new loads
                   of input ports behind the port buffers, estimates the
                   touched nets from placement beside the base's extracted
                   parasitics, repairs slew and setup (30 ps margin) inside
                   the ECO's scope, legalizes the new and changed cells with
                   the rest locked, and routes the touched nets globally
``eco-route``      routes the touched nets in detail, the other wires kept
``eco-repair``     judges the routed ECO on its extraction and repairs it in
                   rounds inside the scope, then fills the block
``eco-finish``     writes the final database, netlist, DEF and parasitics
=================  ==========================================================

The scope (``eco_scope.tcl`` in the ECO's build folder) holds the new and
changed cells, the cells whose pins the patch moved, every cell on a touched
net, and the touched nets; the repair commands see everything else as
dont-touch. In run F7 (``runs/closure.rst``, section 15) the patch added 265
cells and the ``eco-apply`` repair 41 buffers, the routed repair 9 more
buffers, and the repairs swapped or resized 35 cells, and the ECO reached
SIGNOFF PASS on ``mhc_eco`` with +6.85 ps of setup at SS and +8.75 ps of hold
at FF. ``scripts/eco_count.py`` counted 355 cells added, moved or resized
against the limit of 400, and ``eco_diff.py check`` proved the 41 changed
endpoints of the ECO netlist equal to the patched synthesis.

