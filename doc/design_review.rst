.. ============================================================================
.. design_review.rst  Review findings, fixes and their tests
.. ============================================================================

==========================
Bivalve-MHC Design Review
==========================

The plan was reviewed before design work by independent reviewers who had only
the requirements and the plan, and who worked concrete cases through it to find
faults that they could show. A second review of the same kind followed, and its
four cases are listed as S1 to S4. The testbench names their cases
``case_c1`` to ``case_c4``. Faults found later in runs of the design are
listed from D1 on.

Each finding is listed below with its failing case, its fix and the run that
covers it. Severity is high where results are wrong or transfers are lost, and
medium where a target or a check is missed while results stay right. A run is
named by its ``+test`` argument and a case by its task in the testbench. The
status is given at the end of each row. At this revision every run of the
testbench passes, and the workload run's ``hit_rate`` figure is 0.5, at its
bound, which sign-off's goals check judges.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the macro clock pins 70 ps late, a write-data bit from
       ``write_q`` (about 40 ps clock to output at FF) must hold for
       70 + 50 + 8 ps, which takes about seven buffers on each of about
       1,840 SRAM inputs.
     - medium
     - Macro clock pins are balanced 30 to 40 ps early
       (Specification, section 9.3).
     - Fast-corner hold at sign-off, and the hold-buffer count at the SRAM
       pins in its run record. ``case_r1_sram_write_hold`` in
       ``test=ranks`` toggles every bank bit between writes, but it cannot
       fail in a simulation without delays. Run F2 was signed off with the
       SRAM clock pins 10.0 to 42.6 ps early at SS and 5.1 to 30.6 ps at
       FF, and 87 hold buffers at the SRAM inputs, one a pin at most
       (``runs/rebuild.rst``). The offset is judged by the slack and the
       hold cells at the macro pins (Specification, section 9.3): the
       run R3 signed off with the SRAM clock pins 18.3 to 57.6 ps
       early at SS and 15.0 to 31.7 ps at FF, hold +8.5 ps at the worst
       macro input at FF, setup +57.8 ps into the macros and +38.3 ps
       from them at SS, and 56 of 1,840 SRAM inputs with a hold cell
       (``runs/closure.rst``, section 20). Covered and passing.
   * - R2
     - With N = 2, hits at 50 and then 60 for one ray, with another ray's
       hit between them, the second insertion took the count from stage A
       before the first one wrote it, leaving ranks 60, 50 with count 1.
     - high
     - The count is looked up in stage Q, and only the previous insertion
       is forwarded, under its valid pulse (Specification, section 3.4).
     - ``test=ranks``, ``case_r2_stale_count``. Covered and passing.
   * - R3
     - A hit waits in a skid buffer while the final pop finishes its ray.
       The drain takes the next insertion slot and reads the banks before the
       hit is written, and the hit is then discarded because the ray is
       finished.
     - high
     - A finished ray still takes insertions, and the drain read waits until
       no hit for its slot is in the intake or the insertion pipeline
       (Specification, sections 3.5 and 6.1).
     - ``test=states``, ``case_r3_drain_after_hits``. Covered and passing.
   * - R4
     - A push for slot s is queued behind another push when a pop for s
       arrives. The alternating arbiter serves the pop, which finds the stack
       empty and finishes the ray, and the push is then discarded.
     - high
     - A pop waits while a push for its slot is queued, so it sees every
       push accepted at or before its own acceptance (Specification,
       section 4.3).
     - ``test=stack``, ``case_r4_pop_after_push``. Covered and passing.
   * - R5
     - With eight hits and a drain read per ray the hit rate is
       0.5 x 8/9 = 0.44, and a launch before every 14 pushes and pops leaves
       0.93 of them per cycle.
     - medium
     - Launches count as stack operations in ``stack_rate``. A drain read
       takes a grant edge that no hit claims or the read of an insertion
       that does not use it, and an insertion slot only after 63 grant
       edges (Specification, section 6.2, as changed by D1).
     - ``test=workload``, ``case_r5_hit_rate`` and ``case_r5_stack_rate``.
       ``stack_rate`` is 1.0 and ``hit_rate`` is 0.5 since D1. Covered and
       passing.
   * - R6
     - With both hit ports offered every cycle, a hit queues behind the head
       of its skid buffer, and the delay to its culling write reaches 10 to
       12 cycles.
     - medium
     - The latency is measured with no contention, from the hit's acceptance
       to the first pruning test that uses it, and comes to 6 or 7 cycles
       (Specification, section 5).
     - ``test=workload``, ``case_r6_cull_latency``, and the scoreboard's
       deadline of h+8 in every run. Covered and passing.
   * - R7
     - A status entry's clock gate opens only on a write. With no traffic
       during reset the entry keeps an all-ones start state, and a ray that
       was never launched is later drained.
     - high
     - Every clock gate enable is ORed with the domain reset, and the clock
       runs for at least four cycles of reset (Specification, section 10.1).
     - ``test=states``, ``case_r7_reset_quiet``. Covered and passing.
   * - R8
     - The reset pin falls before an edge and the logic clears two edges
       later, while ``launch_ready`` is still high, so a launch is taken and
       lost. At power-up ``drain_valid`` can start at 1.
     - high
     - The synchronized domain reset gates every ready and valid at once and
       clears the rest at the next edge (Specification, section 10.1).
     - The reset monitor in every run, ``test=core_reset`` with
       ``case_r8_first_transfer_after_reset``, and ``test=apb_reset`` with
       an access in the first cycle after each reset
       (``case_r9_apb_reset_mid_access``). Covered and passing.
   * - R9
     - A core reset alone returns the core's N to its default while
       ``HITS_N`` still reads the written value. A core reset in the middle of
       a write's handshake applies the write after the reset, while the
       access ends with an error.
     - high
     - The APB registers hold the configuration and send it after every
       write and after either reset, and every handshake completes its four
       phases once (Specification, section 7).
     - ``test=core_reset`` with ``case_r9_core_reset_mid_read`` and
       ``case_r9_core_reset_mid_config``, and ``test=apb_reset`` with
       ``case_r9_apb_reset_mid_access``. Covered and passing.
   * - R10
     - The kit's RAM models OR each write into the old word. A reused slot
       whose rank 0 held 2.0 (0x40000000) reads back +inf after 1.0
       (0x3F800000) is written.
     - high
     - The project keeps its own models of all three macros
       (Specification, section 8).
     - ``test=ranks``, ``case_r10_slot_reuse``, and every run, since all
       reuse slots. Covered and passing.
   * - R11
     - The culling store is 33.6 um tall and overhangs the 19 um centre band
       by 14.6 um into a bank row.
     - medium
     - The culling store stands in the east region at the east end of the
       stack row, pins facing west (Specification, section 12.4).
     - The floorplan check (``scripts/check_floorplan.py``) on the first
       placement. Covered and passing.
   * - R12
     - Five bank pairs need 239 um of row, which ends inside the keep-out at
       the 52% outline, and the count rule compared a synthesized count with
       a placed target.
     - medium
     - The rule compares placed instances plus macros with the planned size,
       and a fifth pair stands in the east region (Specification,
       sections 12.7 and 15).
     - The run record "Sizing run: setting RANKS", which keeps ``RANKS`` at
       8, and the floorplan check at that setting. Covered and passing.
   * - S1
     - Every drain read took an insertion slot, so with rays draining the
       sustained hit rate fell below 0.5.
     - medium
     - A drain read takes a grant edge that no hit claims or the read of an
       insertion that does not use it, and a ray without hits drains with no
       read. ``hit_rate`` is measured with rays draining (Specification,
       section 6.2, and Interface Specification, section 9).
     - ``test=states``, ``case_c1_empty_ray_drain``, and ``test=workload``,
       ``case_r5_hit_rate``, with ``hit_rate`` at 0.5 since D1. Covered and
       passing.
   * - S2
     - The traversal unit cannot know which pop ends a ray, so a hit that an
       earlier pop produced can arrive after the final pop and is lost.
     - high
     - Every hit and push that results from a slot's earlier pops is accepted
       before that slot's next pop is requested (Interface Specification,
       section 5).
     - ``test=stack``, ``case_c2_results_before_pop``, and the traversal
       model of ``test=random`` with seeds 1 to 3 and ``test=workload``,
       whose traffic keeps the rule and whose results are checked. Covered
       and passing.
   * - S3
     - After a core reset alone the core's N returns to its default, nothing
       sends ``HITS_N`` again, and the next rays run with the wrong N.
     - high
     - A core reset marks the configuration missing, holds ``launch_ready``
       low and asks the APB side, which sends the registers (Specification,
       section 7.2).
     - ``test=core_reset``, ``case_c3_config_after_core_reset``. Covered and
       passing.
   * - S4
     - With asynchronous assertion, a reset turns a ready or valid output off
       between clock edges, so a neighbour whose clock is running can sample
       it inside its setup window.
     - high
     - Reset assertion is synchronized like its release, so every output
       changes only at an edge of its own clock (Specification,
       section 10.1).
     - ``test=core_reset``, ``case_c4_reset_assert_sync``. Covered and
       passing for the core reset. The APB reset uses the same synchronizer
       and is checked only at clock edges, by the reset monitor of
       ``test=apb_reset``.
   * - D1
     - In the workload run 32 rays drained in the measuring window, while
       only 31 first insertions of rays without hits lent their unused read.
       One lent read per ray matches one drain per ray with no margin, so a
       drain waited 63 grant edges and took an insertion slot, and
       ``hit_rate`` came to 0.4987. Reading the banks that an insertion
       leaves unwritten was no remedy, because in that workload nearly every
       hit lands at rank 0 and writes every bank.
     - medium
     - An insertion granted two edges after one of its own ray takes the
       forward in stage Q and leaves its bank read unused, which a waiting
       drain now takes, and the arbiter takes such a head first while a
       drain waits. Each rank slice keeps the drain's bank data in its own
       register, because ``rank_q`` takes the forward at the same edge. The
       wait stays bounded at 63 grant edges, with the first beat at most
       137 cycles after the ending pop (Specification, sections 6.1 and 6.2).
     - ``test=workload``, ``case_r5_hit_rate``, with ``hit_rate`` at 0.5
       in a window that the run holds to the stated length, no discarded hit
       and at least 20 drained rays that hold hits, and, counted
       on the arbiter, no drain taking an insertion slot and a longest wait
       of 6 grant edges. ``test=states``, ``case_drain_patience``, for the
       137-cycle bound and at most one insertion slot in 64 grant edges when
       no read is lent, ``case_borrowed_read``, for a drain that takes the
       read of a forwarded insertion with no slot lost, and
       ``case_drain_steering``, for the order of one ray's hits while the
       arbiter steers. The review's cases U1 to U6 below are covered in
       ``test=states`` by ``case_u1_forward_own_slot``,
       ``case_u2_discard_no_forward``, ``case_u3_capture_before_write``,
       ``case_u4_fallback_phases``, ``case_u5_last_hit_seen`` and
       ``case_u6_drain_held``. The scoreboard of every run checks the
       drained data, borrowed reads included, and ``drain_borrowed_read``
       fixes the outcome in the model. The change had its own independent
       review, whose findings follow as D1-1 to D1-5.
   * - D1-1
     - Both ports offered every cycle with hits that rotate over four rays
       that already hold hits, while 20 other rays finish one after
       another. No insertion follows one of its own ray or finds its ray
       empty, so each drain waits 63 grant edges and takes an insertion
       slot, and ``hit_rate`` over a window of about 2,800 cycles is
       0.4929, a window that the Interface Specification's definition
       allowed.
     - medium
     - The bound of 0.5 is stated for windows in which every drain finds,
       while it waits, an insertion whose read it can take or an insertion
       slot with no hit, and the floor of 0.5 x 63/64 = 0.492 for any other
       window of such traffic (Interface Specification,
       section 9; Specification, section 6.2). The traffic itself is not
       changed.
     - ``test=states``, ``case_drain_patience``, for the floor. Open: the
       design does not reach 0.5 on such traffic.
   * - D1-2
     - The drain port was said to carry a ray every ``RANKS/2`` cycles; a
       drain granted at g is read at g+1, captured at g+2 and accepted to
       g+7, so the next grant comes at g+8 at the earliest.
     - low
     - The period and the hits per ray that 0.5 needs are restated
       (Specification, section 6.2).
     - Document change only.
   * - D1-3
     - The hit row's region table still named beat registers.
     - low
     - Renamed to drain registers (Specification, section 12.3).
     - Document change only.
   * - D1-4
     - The block's clock gates were counted as 297 in one section and 304
       on ``core_clk`` in another.
     - low
     - The drain port gate counts once in section 2.2 and as eight cells in
       section 9.1, and both sections say so.
     - Document change only.
   * - D1-5
     - The RTL changed after the freeze without its cause beside it.
     - low
     - Section 18 of the Specification lists each change after the freeze
       with its cause.
     - Document change only.

The review also set out cases that the change's description leaves to the
RTL, and ``test=states`` covers each with a case of its own, listed below.
Every one of them passes at this revision. Each was also run against a copy
of the RTL with the fault that it targets, and failed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Case
     - Test
     - Checked
   * - U1
     - An insertion whose read is lent to a drain takes the forward and the
       count of its own slot, not of the bank read address.
     - ``case_u1_forward_own_slot``: two hits of ray S taken at one edge and
       granted back to back while drain D waits, in two trials with
       different counts for S and D.
     - S's ranks and count, D's beats, and D's first beat 7 to 20 cycles
       after the pair is taken, with no insertion slot lost.
   * - U2
     - A hit discarded with collect disabled is no insertion to forward
       from.
     - ``case_u2_discard_no_forward``: identical hits of ray S on both
       ports while an ``ENABLE`` write turns collect on again, with the
       ending pop of D swept over 13 cycles against the start of the write.
       The stream of S ends a few grant edges after collect is on, so later
       hits of S do not push a wrong forward's ranks out.
     - S's ranks and D's beats in each of the 13 trials, and in each trial
       that collect changed within the stream of S.
   * - U3
     - A lent read is captured before the write of the insertion granted two
       edges earlier changes the bank output.
     - ``case_u3_capture_before_write``: D holds ``RANKS`` hits and drains
       on the read of a forwarded insertion, then on the first insertion of
       a ray without hits that follows another ray's insertion.
     - Every record of D in both trials, and the ranks of the lending rays.
   * - U4
     - With no read lent, the drain is forced on its 64th grant edge.
     - ``case_u4_fallback_phases``: ending pops on both parities of edge
       under hit traffic that lends no read.
     - First beat at most 137 and at least 130 cycles after the ending pop,
       on both parities.
   * - U5
     - The drain's count lookup sees the last hit of its ray when that
       hit's write falls at the lookup.
     - ``case_u5_last_hit_seen``: the last hit behind 0 to 3 hits of other
       rays, the ending pop 1 to 4 edges after it, on both parities.
     - Count and every record of each of the 32 rays.
   * - U6
     - The drain registers do not reload while ``drain_ready`` holds beats
       back.
     - ``case_u6_drain_held``: each beat of a full ray taken alone after 12
       to 30 cycles with ``drain_ready`` low, while a second ray waits.
     - Every beat of both rays, in order and unchanged while held.

The first review also found minor faults, which the plan corrected: the macro
pin counts, -0.0 and negative entry distances, a push at depth 8, launches held
while a new N is pending, the culling forward by word and half, the free order
of equal distances from the two ports, macro origins on the M4 grid, the
keep-out edge against the north strip, the status table's density in the centre
band, and the definition of utilization that the 52% target uses.

The RTL departs from the reviewed plan in the points that the Specification
lists in section 17. The change recorded as D1 alters the plan's drain
arbitration, so it had a review of the same kind, whose findings are D1-1 to
D1-5 and whose cases are U1 to U6.
