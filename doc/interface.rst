.. ============================================================================
.. interface.rst  Ports, registers and rules seen from outside
.. ============================================================================

=======================================
Bivalve-MHC Interface Specification
=======================================

1. Ports
========

The collector has one core clock domain for the data ports and one APB domain
for the registers. Every port is synchronous to ``core_clk`` except the
``apb_`` ports, which are synchronous to ``apb_pclk``, and the scan ports.
Every output is driven from a flip-flop, and no path runs from an input to an
output. ``RANKS`` is the build parameter of the block (6, 8 or 10), readable in
``PARAM``.

1.1 Transfers
-------------

Every channel uses valid and ready. The rules below hold for the block and for
its neighbours alike.

* A transfer happens at a rising edge of the channel's clock at which valid and
  ready are both high.
* Once valid is raised, it stays high and the payload stays unchanged until the
  transfer. Valid never waits for ready.
* Ready may rise and fall in any cycle, whether or not valid is high.
* A valid output of the block falls without a transfer only when the block's
  core domain enters reset (section 8).

1.2 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

=================  ===  =====  ============  ==================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ==================================
``core_clk``       in   1      n/a           core clock, 1.0667 ns, half the
                                             L2 fabric clock
``core_rst_n``     in   1      async         core reset, active low, taken
                                             through a synchronizer
``apb_pclk``       in   1      n/a           APB clock, 10 ns, asynchronous to
                                             ``core_clk``
``apb_presetn``    in   1      async         APB reset, active low, taken
                                             through a synchronizer
``scan_en``        in   1      both          1 in scan shift, 0 in functional
                                             mode
``scan_in``        in   9      per chain     chains 0 to 7 on ``core_clk``,
                                             chain 8 on ``apb_pclk``
``scan_out``       out  9      per chain     chain outputs, 0 before scan
                                             insertion
=================  ===  =====  ============  ==================================

1.3 Launch
----------

The SM starts a ray through the launch port.

=================  ===  =====  ============  ==================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ==================================
``launch_valid``   in   1      ``core_clk``  launch offered
``launch_ready``   out  1      ``core_clk``  launch can be taken; low in core
                                             reset, while the configuration is
                                             missing, while a new N is pending
                                             and until a taken launch has
                                             executed
``launch_slot``    in   8      ``core_clk``  ray slot
``launch_tmax``    in   32     ``core_clk``  maximum distance, FP32
``launch_root``    in   32     ``core_clk``  root node address
=================  ===  =====  ============  ==================================

1.4 Hits
--------

The two triangle units report hits on two identical ports, K = 0 and 1.

=================  ===  =====  ============  ==================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ==================================
``hitK_valid``     in   1      ``core_clk``  hit offered
``hitK_ready``     out  1      ``core_clk``  hit can be taken
``hitK_slot``      in   8      ``core_clk``  ray slot
``hitK_record``    in   128    ``core_clk``  hit record (section 2.1)
=================  ===  =====  ============  ==================================

1.5 Push
--------

The traversal unit pushes one or two stack entries per transfer.

=================  ===  =====  ============  ==================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ==================================
``push_valid``     in   1      ``core_clk``  push offered
``push_ready``     out  1      ``core_clk``  push can be taken
``push_slot``      in   8      ``core_clk``  ray slot
``push_double``    in   1      ``core_clk``  1 for two entries, 0 for entry 0
                                             alone
``push_entry0``    in   64     ``core_clk``  stack entry (section 2.2)
``push_entry1``    in   64     ``core_clk``  stack entry, ignored when
                                             ``push_double`` is 0
=================  ===  =====  ============  ==================================

1.6 Pop
-------

Node fetch requests a pop and receives the response on a separate channel.

=================  ===  =====  ============  ==================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ==================================
``pop_req_valid``  in   1      ``core_clk``  pop requested
``pop_req_ready``  out  1      ``core_clk``  request can be taken; low while the
                                             response buffer could not hold
                                             every pop in flight. At most 5
                                             pops are in flight, each from the
                                             edge that accepts its request to
                                             the edge at which its response is
                                             taken.
``pop_req_slot``   in   8      ``core_clk``  ray slot
``pop_valid``      out  1      ``core_clk``  response offered
``pop_ready``      in   1      ``core_clk``  response can be taken
``pop_slot``       out  8      ``core_clk``  ray slot of the request
``pop_node``       out  32     ``core_clk``  node address, 0 when ``pop_empty``
``pop_tcull``      out  32     ``core_clk``  culling distance that the pruning
                                             test used
``pop_empty``      out  1      ``core_clk``  no entry was returned
=================  ===  =====  ============  ==================================

1.7 Drain
---------

A finished ray leaves to the SM in ``RANKS/2`` beats.

==================  ===  =====  ============  =================================
Port                Dir  Width  Clock         Meaning
==================  ===  =====  ============  =================================
``drain_valid``     out  1      ``core_clk``  beat offered
``drain_ready``     in   1      ``core_clk``  beat can be taken
``drain_slot``      out  8      ``core_clk``  ray slot
``drain_beat``      out  3      ``core_clk``  beat number, 0 to ``RANKS/2`` - 1
``drain_last``      out  1      ``core_clk``  1 on beat ``RANKS/2`` - 1
``drain_count``     out  4      ``core_clk``  hits held by the ray, 0 to N
``drain_overflow``  out  1      ``core_clk``  the ray's stack overflowed
``drain_data``      out  256    ``core_clk``  two hit records (section 2.3)
==================  ===  =====  ============  =================================

1.8 APB
-------

The register port follows the APB protocol with ``pready`` and ``pslverr``,
without ``pprot`` and ``pstrb``. Registers are 32 bits wide.

=================  ===  =====  ============  ==================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ==================================
``apb_psel``       in   1      ``apb_pclk``  block selected
``apb_penable``    in   1      ``apb_pclk``  access phase
``apb_pwrite``     in   1      ``apb_pclk``  1 for a write
``apb_paddr``      in   12     ``apb_pclk``  byte address, bits 1:0 ignored
``apb_pwdata``     in   32     ``apb_pclk``  write data
``apb_prdata``     out  32     ``apb_pclk``  read data
``apb_pready``     out  1      ``apb_pclk``  access completes
``apb_pslverr``    out  1      ``apb_pclk``  access ends with an error
=================  ===  =====  ============  ==================================

2. Formats
==========

2.1 Hit record
--------------

A hit record is stored whole in its rank and drained as it was received, except
for the distance of -0.0 (section 3). Its fields are listed below.

=======  ===================  ================================================
Bits     Field                Format
=======  ===================  ================================================
31:0     distance             FP32
63:32    primitive ID         unsigned
87:64    instance ID          unsigned
95:88    flags                bit 88 is opaque, acted on only in the clamp
                              stepping (section 10)
111:96   barycentric u        UNORM16
127:112  barycentric v        UNORM16
=======  ===================  ================================================

2.2 Stack entry
---------------

A stack entry holds the node address in bits 31:0 and the entry distance (FP32)
in bits 63:32. The root entry that a launch writes has the node ``launch_root``
and the distance 0.

2.3 Drain beat
--------------

Beat b carries rank 2b in ``drain_data[127:0]`` and rank 2b+1 in
``drain_data[255:128]``. Rank 0 is the nearest hit. A record at a rank at or
beyond ``drain_count`` is all zeros. ``drain_slot``, ``drain_count`` and
``drain_overflow`` are the same on every beat of a ray.

3. Distances
============

Distances are compared as unsigned 32-bit integers, which orders non-negative
IEEE-754 values correctly. The rules for unusual values are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Value
     - Treatment
   * - hit distance 0x80000000 (-0.0)
     - taken as +0 and stored as 0x00000000
   * - hit distance with bit 31 set otherwise (negative, -inf, negative NaN)
     - discarded at intake, counted in ``CNT_HIT_BAD``
   * - hit distance NaN (exponent all ones, mantissa not zero)
     - discarded at intake, counted in ``CNT_HIT_BAD``
   * - hit distance +inf (0x7F800000)
     - legal, inserted like any other
   * - entry distance with bit 31 set
     - counts as 0 in the pruning test, stored as given
   * - ``launch_tmax`` with bit 31 set (including -0.0)
     - stored as 0
   * - ``launch_tmax`` positive NaN
     - stored as given, above +inf in every compare

The triangle units must report only hits whose distance is not beyond the
``pop_tcull`` that came with the node. The block does not test hits against the
culling distance. A hit beyond it is culled only when the ray already holds N
nearer hits, so a hit beyond t_max that arrives while fewer than N are held is
inserted.

4. Operation
============

4.1 Slot states
---------------

Each of the 256 slots is in one of four states, listed below with the events
that move it.

==========  =============================  ====================================
State       Entered                        Left
==========  =============================  ====================================
IDLE        at reset, or when the last     by a launch
            drain beat is accepted
ACTIVE      by a launch                    by a pop that answers empty
FINISHED    by a pop that answers empty    when the drain read starts
DRAINING    when the drain read starts     when the last beat is accepted
==========  =============================  ====================================

4.2 Launch
----------

A launch to an idle slot writes the root entry at depth 0, sets the depth to 1,
the hit count to 0, the overflow flag to 0 and the culling distance to t_max,
makes the slot active and counts in ``CNT_LAUNCH``. A launch to a slot that is
not idle is taken, changes nothing and counts in ``CNT_LAUNCH_DISCARD``.
``launch_ready`` is low from the edge that takes a launch until the launch has
executed, so launches are taken at most once every three cycles.

4.3 Hit
-------

A hit for an active or finished slot is inserted into the ray's ranks in order
of distance, and an equal distance goes behind the hits already held. A hit
that would land at rank N or beyond is discarded and counted in
``CNT_HIT_CULLED``, and any other inserted hit counts in ``CNT_HIT``. After an
insertion the hit count is the smaller of count + 1 and N. When the count is N
after an insertion and cull is enabled, the culling distance becomes the
distance at rank N-1.

A hit for an idle or draining slot, or taken while collect is disabled, is
discarded and counted in ``CNT_HIT_DISCARD``. A hit with a bad distance counts
in ``CNT_HIT_BAD`` whatever the slot state and the enables. Every hit taken
therefore counts in exactly one of the four hit counters.

Hits are inserted in the order in which they were accepted, over both ports.
Only two hits accepted at the same edge, one on each port, are inserted in a
free order. The block inserts one hit every two cycles over both ports
together, and a drain read can take one of those cycles (section 4.6).

4.4 Push
--------

A push for an active slot at depth d writes entry 0 at depth d and, when
``push_double`` is 1, entry 1 at depth d+1, and entry 1 pops first. It counts
in ``CNT_PUSH``. A push that does not fit writes what fits, with entry 1 taking
the last free depth, sets the ray's overflow flag and counts in
``CNT_PUSH_OVERFLOW`` as well:

* a double push at depth 7 writes entry 1 at depth 7 and drops entry 0,
* any push at depth 8 writes nothing.

The depth after a push is the smaller of d + 1 + ``push_double`` and 8. A push
for a slot that is not active is discarded and counted in
``CNT_STACK_DISCARD``.

4.5 Pop
-------

A pop for an active slot at depth d reads the entries below d and the ray's
culling distance. With prune enabled it returns the topmost entry i < d whose
entry distance (negative as 0) is not beyond the culling distance, sets the
depth to i, and counts the d - 1 - i entries above it in ``CNT_PRUNED``. With
prune disabled it returns entry d-1 and sets the depth to d-1. A returned entry
counts in ``CNT_POP``.

When no entry qualifies, or d is 0, the pop answers ``pop_empty`` = 1 with
``pop_node`` = 0, the d entries count as pruned, the depth becomes 0, the ray
becomes finished and the pop counts in ``CNT_POP_EMPTY``. A ray finishes only
in this way. A pop for a slot that is not active answers ``pop_empty`` = 1 with
``pop_node`` = 0, changes nothing and counts in ``CNT_STACK_DISCARD``. Its
``pop_tcull`` is unspecified.

Responses leave in request order, each with the slot of its request. Their
latency without contention is given in section 4.8, and it grows when the pop
waits.

The pruning test of a pop request accepted at edge p is made at edge p+2 and
uses every culling write issued at or before edge p+1, when the pop does not
wait. A pop waits while a launch or push holds the stack banks, while a push
for its slot is held in the block or a launch of its slot has not executed, and
while older pops wait. Its test is then made later and uses every culling write
issued up to the edge before the test.

The insertion pipeline alternates between two phases, and with no contention
the culling write of a hit accepted at edge h is issued at edge h+5 or h+6,
depending on the phase of h. A pop accepted at or after edge h+4 or h+5
respectively is tested with the new distance, 6 or 7 cycles after the hit,
within the bound of 8 (section 9). No contention means that the hit is alone in
the intake and the insertion pipeline, no drain read is waiting and the pop
does not wait.

4.6 Drain
---------

A finished ray drains in ``RANKS/2`` beats, in order from beat 0 and without
another ray's beats between them. The drain read follows every hit of the ray
taken before the read starts. The slot is draining from the read until the last
beat is accepted, then idle, and the ray counts in ``CNT_DRAIN``. A ray that
holds no hits drains with ``drain_count`` = 0 and all-zero data.

Finished rays are taken in round-robin order of slot number, from the slot
after the last one drained, and from slot 0 after a core reset. A ray's finish
depends on the traffic, so a neighbour must not rely on the order of rays. The
next ray is picked one edge before the first beat of the previous ray is
offered, among the rays finished before that edge, or else it is the first ray
to finish from that edge on. A ray that finishes after another ray has been
picked therefore waits for the following pick, even when it comes first in
round-robin order. The next ray's drain read starts only after the last beat
of the previous ray has been accepted.

A drain read takes a bank read that no hit needs: a cycle with no hit to
insert, or the read of an insertion whose ray holds no hits or that directly
follows an insertion of its own ray. When none comes within 63 insertion slots
(126 cycles), it takes an insertion slot, which delays the hits behind it. A
ray that finishes while the drain port is idle, no other finished ray is
waiting and no hit of the ray is left in the block is offered its first beat at
most 137 cycles after its ending pop was accepted, whatever the hit traffic of
other rays. Hits for the ray itself that keep arriving after its ending pop,
which rule 1 of section 5 excludes, hold its drain back for as long as they
come, and the ray drains with those hits inserted once they stop.

4.7 Enables
-----------

The ``ENABLE`` register holds three enables. With collect disabled every hit is
discarded. With cull disabled no insertion writes the culling distance, which
keeps its last value. With prune disabled a pop returns the top entry without a
test, and ``pop_tcull`` still shows the stored culling distance.

4.8 Latency
-----------

The latencies below hold with no contention (section 4.5), counted in
``core_clk`` edges from the edge e that accepts the transfer. An output offered
from edge x can transfer at edge x+1 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Transfer at edge e
     - Result
   * - launch
     - Executed at e+2 (slot state, root entry, culling distance). The next
       launch can be taken at e+3.
   * - hit
     - Enters the insertion pipeline at e+2 or e+3, by phase. The new culling
       distance is used from the pop test 6 or 7 cycles after e.
   * - push
     - Entries and depth written at e+2. A push for a slot that a pop is still
       updating waits for that pop, about three cycles.
   * - pop request
     - Pruning test at e+2. Response offered from e+3, depth and state updated
       at e+4.
   * - pop request that ends a ray
     - First drain beat offered from e+10 or e+11, with the drain port idle.

5. Ordering Rules of the Neighbours
===================================

The neighbouring units keep three rules, on which the results above depend.

1. Every hit and every push that results from a slot's earlier pops is
   accepted before that slot's next pop is requested. The requester cannot
   know which pop ends the ray, so this keeps every late hit ahead of the final
   pop.
2. A slot is launched again only after its last drain beat has been accepted.
3. A pop is requested only after the pushes that it must see have been
   accepted. The block then orders them, and a push accepted at the same edge
   as the pop request counts as earlier.

A request that breaks a rule (a launch to a slot that is not idle, a hit for a
draining slot, a push accepted after a pop request of its slot) still gets the
outcome and the count that sections 4, 7 and 10 give for it. Only the hits and
results of the ray concerned rest on the rules.

6. Registers
============

6.1 Register map
----------------

The registers are listed below by byte address. Bits that no field names read
as 0 and are ignored on write.

=============  ====================  ======  ==========  ==========================
Address        Name                  Access  Reset       Fields
=============  ====================  ======  ==========  ==========================
0x000          ``ID``                RO      0x4D484301  31:8 block identifier,
                                                         7:0 stepping
                                                         (section 10)
0x004          ``PARAM``             RO      fixed       7:0 ``RANKS``, 15:8 stack
                                                         depth (8), 31:16 slots
                                                         (256), 0x01000808 at
                                                         ``RANKS`` = 8
0x010          ``HITS_N``            RW      ``RANKS``   3:0 N, 31:4 ignored
0x014          ``ENABLE``            RW      0x7         0 collect, 1 cull,
                                                         2 prune
0x018          ``STATUS``            RO      n/a         0 core reset seen
                                                         (section 6.3),
                                                         1 configuration waiting
                                                         or being sent
0x100 - 0x130  counters              RO      0           section 6.2
=============  ====================  ======  ==========  ==========================

A write to ``HITS_N`` with bits 3:0 at 0 or above ``RANKS`` ends with
``pslverr`` and changes nothing. Only bits 3:0 are checked, so a write of 0x35
sets N to 5. ``HITS_N`` reads back the written value, which the core may not
have applied yet (section 6.4).

6.2 Counters
------------

The counters are 32 bits wide, wrap, and are kept in the core domain. A core
reset clears them and an APB reset does not. Each event counts once, from the
second core edge after the edge that decides it, so the sums below are exact
once the block is idle.

=======  ========================  ============================================
Address  Name                      Counts
=======  ========================  ============================================
0x100    ``CNT_LAUNCH``            launches started
0x104    ``CNT_LAUNCH_DISCARD``    launches to a slot that was not idle
0x108    ``CNT_HIT``               hits inserted into the ranks
0x10C    ``CNT_HIT_DISCARD``       hits for an idle or draining slot, or taken
                                   with collect disabled
0x110    ``CNT_HIT_BAD``           hits with a NaN or negative distance
0x114    ``CNT_HIT_CULLED``        hits that would land at rank N or beyond
0x118    ``CNT_PUSH``              pushes to an active slot
0x11C    ``CNT_PUSH_OVERFLOW``     pushes that dropped at least one entry
0x120    ``CNT_POP``               pops that returned an entry
0x124    ``CNT_POP_EMPTY``         pops of an active slot that answered empty
0x128    ``CNT_PRUNED``            stack entries dropped by pruning
0x12C    ``CNT_STACK_DISCARD``     pushes and pops for a slot that was not
                                   active
0x130    ``CNT_DRAIN``             rays drained (last beat accepted)
=======  ========================  ============================================

Launches taken = ``CNT_LAUNCH`` + ``CNT_LAUNCH_DISCARD``. Hits taken = the sum
of the four hit counters. Pops taken = ``CNT_POP`` + ``CNT_POP_EMPTY`` + the
pops in ``CNT_STACK_DISCARD``, and pushes taken = ``CNT_PUSH`` + the pushes in
``CNT_STACK_DISCARD``.

6.3 Access rules
----------------

Each kind of access ends as listed below. ``apb_pslverr`` and ``apb_prdata``
are meaningful only in the cycle in which the access completes.

.. list-table::
   :header-rows: 1
   :widths: 46 22 12 20

   * - Access
     - Wait states
     - pslverr
     - prdata
   * - read of ``ID``, ``PARAM``, ``HITS_N``, ``ENABLE`` or ``STATUS``
     - none
     - 0
     - register
   * - write of ``HITS_N`` (N from 1 to ``RANKS``) or ``ENABLE``
     - none
     - 0
     - n/a
   * - write of ``HITS_N`` with another N
     - none
     - 1
     - n/a
   * - write of a read-only or unmapped address
     - none
     - 1
     - n/a
   * - read of an unmapped address
     - none
     - 1
     - 0
   * - counter read, ``STATUS`` bit 0 at 0
     - until the data returns
     - 0
     - counter
   * - counter access, ``STATUS`` bit 0 at 1
     - none
     - 1
     - 0
   * - counter read interrupted by a core reset
     - until ``STATUS`` bit 0 rises
     - 1
     - 0

A counter read crosses the handshake, so its wait states are not fixed. It
takes the two synchronizers in each direction, and it waits for a
configuration transfer under way or waiting to start, such as the one sent at
the end of an APB reset. In simulation it takes 4 wait states with the request
channel idle, and at most 11 behind such a transfer. A counter read that
overlaps a core reset ends either normally, with a value read before the reset,
or with ``pslverr`` and ``prdata`` 0. It never returns a value read after the
reset.

``STATUS`` bit 0 is set by every core reset, however short, and reaches the
APB side through a two-flop synchronizer on ``apb_pclk``. It rises up to three
APB cycles after the core reset starts and falls up to nine APB cycles after it
ends, because the core keeps it set until the APB side has acknowledged it
after the reset. A counter access ends with ``pslverr`` while it reads 1, so for
up to nine APB cycles after the core reset ends. An access that starts while the APB domain is
still in reset is held with ``pready`` low until the domain leaves reset, and
then completes.

6.4 Configuration transfer
--------------------------

The core keeps its own copy of N and the enables, which the APB side sends
through the handshake. A transfer carries the register values at the moment it
starts, and it is started:

* after every write to ``HITS_N`` or ``ENABLE`` that ends without an error,
* after the APB domain leaves reset,
* when the core reports its configuration missing, which it does after every
  core reset.

A transfer waits until the previous handshake has finished, and writes made
meanwhile are carried by the next one, so a value overwritten in that time may
never reach the core. ``STATUS`` bit 1 is 1 from the write, reset or request
that calls for a transfer until the transfer's acknowledge has fallen.

The core applies the enables as soon as it loads a transfer. A new N that
differs from the core's N is held as pending and applied only when no slot is
active or finished and no launch is taken and not yet executed.
``launch_ready`` is low while it is pending. Every ray that can still take hits
therefore keeps the N of its launch, late hits included. Draining rays do not
hold N back, because their counts are already fixed. A transfer whose N equals
the core's N cancels a pending change. While the configuration is missing
``launch_ready`` is low. ``apb_pclk`` must therefore run for the core to take
launches after a core reset, unless a transfer was under way when the reset
came (section 8.2).

7. Meeting Requests
===================

Requests that can meet on one slot, address or resource are listed below with
their outcome, or with the note that the order is free. The state used by a hit
is the one it finds in the insertion pipeline, and the state used by a push or
pop is the one it finds in the stack arbitration, both later than acceptance.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Hits for one slot on both ports in one cycle
     - Both are taken and inserted, in a free order. The ranks and counters
       end the same, except that the order of two equal distances is free,
       and so is which of them is held when only one fits below rank N.
   * - Hits for one slot on one port
     - Inserted in port order. Each sees the one before, through the forward
       when they are in consecutive insertion slots.
   * - Hits for one slot on both ports at different edges
     - Inserted in the order of acceptance.
   * - Push and pop of one slot
     - A push accepted at or before the edge at which the pop request is
       accepted is applied before the pop, and the pop waits for it. A push
       accepted later may be applied before or after the pop, and which is
       free. Traffic that keeps rule 1 of section 5 never does this.
   * - Stack operations of one slot
     - Pushes are applied in acceptance order, and so are pops, each on the
       depth that the previous operation left. A launch is applied before
       every push and pop of its slot accepted after it. Launches go first,
       then pushes and pops alternate when both are waiting, one operation
       per cycle.
   * - Insertion and drain of one slot
     - The drain read waits until no hit for the slot is in the intake or the
       insertion pipeline, so every hit taken before the edge that grants the
       drain read (three edges before the first beat is offered) is drained.
       A hit taken at that edge or later is discarded and counted in
       ``CNT_HIT_DISCARD``.
   * - Launch and insertion on the culling store
     - One write per cycle, with the insertion first and the launch waiting
       at most one cycle. For one slot the launch's write always lands before
       any insertion write of the new ray.
   * - Two rays in one culling word (slots 2k and 2k+1)
     - Independent. A write of one half never changes the other, and a pop of
       one slot sees only its own half under the timing contract of
       section 4.5.
   * - Pop test and culling write of one slot
     - Set by the timing contract of section 4.5.
   * - Launch to a slot that is not idle
     - Taken, discarded and counted in ``CNT_LAUNCH_DISCARD``. The slot is
       unchanged.
   * - Launch at the edge of the slot's last drain beat
     - Launched or discarded, and which is free. A launch
       accepted at a later edge is launched.
   * - Hit, push or pop for an idle slot, accepted at or before the edge
       of its launch
     - Discarded or applied to the new ray, and which is free.
       One accepted after the launch edge is applied to the new ray, and a pop
       sees its t_max.
   * - Hit for an idle or draining slot
     - Discarded and counted in ``CNT_HIT_DISCARD``. For a draining slot this
       holds while a launch of the slot is in flight too, because that launch
       is discarded.
   * - Hit for a finished slot
     - Inserted, because the drain read waits for it.
   * - Push for an idle, finished or draining slot
     - Discarded and counted in ``CNT_STACK_DISCARD``.
   * - Pop for an idle, finished or draining slot
     - Answered with ``pop_empty`` = 1 and ``pop_node`` = 0, state unchanged,
       counted in ``CNT_STACK_DISCARD``, ``pop_tcull`` unspecified.
   * - A new enable and traffic in flight
     - Requests that reach their decision after the core loads the transfer
       follow the new value. The edge lies between the write and the clearing
       of ``STATUS`` bit 1, and it is free within that time. A hit meets two
       decisions three edges apart, collect when it enters the insertion
       pipeline and cull when its culling write is issued (section 4.5), so
       one hit can be inserted under the old collect and write its culling
       distance under the new cull.
   * - A new N and rays in flight
     - Pending until no slot is active or finished and no launch is in
       flight, with launches held (section 6.4).
   * - Counter read and counted events
     - The value is the count at one core edge during the access. Whether an
       event at that edge is included is free.
   * - Register write during a configuration transfer
     - The register changes at once, and the next transfer carries it.

8. Resets
=========

8.1 Reset sequence
------------------

Each reset pin is sampled by a two-flop synchronizer on its own clock, for
assertion and release alike. The clock must run for at least four cycles with
the pin low. The domain reset is asserted from edge a, the rising edge after
the first one at which the pin is sampled low, to edge r, the rising edge after
the first one at which it is sampled high. A pin that is high at a single
sampling edge between two resets therefore releases the domain for one cycle,
from edge r to the next edge a. In the core domain the hit, push and pop
request readies are high in that cycle, and a transfer taken then is lost to
the second reset.

* Just after edge a every ready and valid output of the domain falls, and the
  domain's control state is cleared at the next edge. Data registers behind
  valid bits keep their contents, which never reach an output.
* No port of the domain takes a transfer at any edge after a, up to and
  including r. Transfers taken earlier are lost with the rest of the domain's
  state.
* All outputs change only at edges of their own clock. At power-up they are
  unknown until edge a.
* SRAM contents are kept, and no stale content reaches an output.

A transfer offered in the first cycle after the pin rises is held by its source
(section 1.1) and taken once ready rises, from edge r+1 at the earliest. It is
then handled like any other.

8.2 Core reset alone
--------------------

A core reset in the middle of traffic clears the core's state. Every slot
becomes idle, and its hit count, depth and overflow flag are set afresh by its
next launch. The intake, pipelines, queues and response buffer are emptied, a
drain stops without its remaining beats, a pop response not yet taken is lost,
and the counters return to 0. The core's configuration returns to its reset
values and is marked missing.

After edge r the hit, push and pop request ports take transfers again.
``launch_ready`` stays low until the APB side has sent the configuration, which
it does without any register access, so the rays that follow run with the N and
enables held in the APB registers. Meanwhile the APB registers keep their
values, and register writes complete normally and reach the core with the next
transfer. A configuration transfer under way when the core reset comes is the
exception. The core loads it after the reset, since its payload is held, and it
counts as the configuration, so ``launch_ready`` can rise with no further
``apb_pclk`` edge and the rays run with the values that the transfer carried.
While the APB side sees the core in reset (``STATUS`` bit 0 at 1,
section 6.3) counter accesses end at once with ``pslverr``.

8.3 APB reset alone
-------------------

An APB reset in the middle of traffic returns ``HITS_N`` to ``RANKS`` and
``ENABLE`` to 0x7, holds ``pready`` low, and abandons an access under way. A
handshake under way completes its four phases, and the data of a counter read
in it is dropped. A configuration in it may still be loaded by the core, and is
then replaced by the reset values that follow. The core domain runs on, and its
traffic, rays and counters are not disturbed. After edge r the APB side sends
the reset values, the enables apply when the core loads them, and N follows the
pending rule of section 6.4.

The handshake completes across an APB reset only while ``core_clk`` runs with at
least one edge in every ``apb_pclk`` period, as it does at the frequencies of
section 1.2. With a slower core clock the core can answer a request that the
reset abandoned after the APB side has left reset, and that acknowledge can end
a later transfer in place of its own.

9. Figures
==========

The workload run of the testbench measures the three figures below and prints
each on a line of the form ``FIGURE name value``.

=======================  ===============================================  ======
Figure                   Measurement                                      Bound
=======================  ===============================================  ======
``hit_rate``             hits accepted on both hit ports per cycle, over  >= 0.5
                         a window of at least 2,000 cycles in which both
                         hit ports are offered a hit every cycle, no hit
                         is discarded, at least 20 rays that hold hits
                         drain, and every drain finds, while it waits,
                         an insertion whose read it can take or an
                         insertion slot with no hit (section 4.6). Any
                         other window of such traffic gives at least
                         0.5 x 63/64 = 0.492.
``stack_rate``           launches, pushes and pops accepted per cycle,    >= 1.0
                         over a window in which each is offered every
                         cycle for distinct slots
``cull_latency_cycles``  with no contention (section 4.5), the cycles     <= 8
                         from a hit's acceptance edge h to the edge p+2
                         of the first pop (accepted at p) whose
                         ``pop_tcull`` shows the new distance
=======================  ===============================================  ======

10. Clamp Stepping
==================

10.1 Identification
-------------------

The clamp stepping is the next stepping of the block. It adds the opaque clamp
to the insertion of hits and changes nothing else at the ports and registers.
The two steppings are told apart by bits 7:0 of the ``ID`` register, as listed
below.

========  ==========  ========================================================
Stepping  ``ID``      Behaviour
========  ==========  ========================================================
base      0x4D484301  sections 1 to 9
clamp     0x4D484302  sections 1 to 9, with the additions of this section
========  ==========  ========================================================

Bits 31:8 (0x4D4843) identify the block in both steppings. The ports,
``PARAM``, ``HITS_N``, ``ENABLE``, ``STATUS`` and the counter addresses are the
same in both, and no register, enable or counter is added. The clamp cannot be
turned off, and a ray that takes no opaque hit behaves exactly as in the base
stepping.

10.2 Opaque clamp
-----------------

A hit is opaque when bit 88 of its record (flag bit 0, section 2.1) is 1. The
other flag bits are carried and not acted on. The rules of section 4.3 hold,
with the additions below.

* An opaque hit is placed by its distance like any other hit, behind held hits
  of equal distance. When it is inserted at rank p, the hit count becomes
  p + 1, so the held hits behind it leave the ranks. With cull enabled the
  culling distance becomes the opaque hit's distance, whether or not N hits are
  held.
* A hit whose place lies behind a held opaque hit, because its distance is
  equal to or greater than that hit's, is discarded and counted in
  ``CNT_HIT_CULLED``. The ranks, the count and the culling distance are left
  unchanged. The rule applies to opaque hits as well.
* A hit that would land at rank N or beyond is culled as before, whether or not
  it is opaque.

A held opaque hit is therefore always at the last held rank, and at most one is
held. It leaves the ranks when a nearer opaque hit is inserted, or when N hits
are held and nearer hits push it to rank N. The culling distance is then the
distance at rank N-1, which is nearer than the opaque hit, so hits beyond the
opaque hit stay culled.

The ranks that a ray ends with do not depend on the order in which its hits
arrive, except among equal distances. They are the hits that the ray takes
while it is active or finished, sorted by distance with equal distances in
order of acceptance (section 4.3), up to and including the first opaque hit, and at most N of
them. While cull stays enabled from the ray's launch on, its culling distance
after each insertion is the distance at the last held rank when N hits are
held or that rank is opaque, and t_max otherwise.

The block still does not test hits against the culling distance (section 3).
While cull stays enabled, a hit at or beyond the culling distance is culled by
the rules above whenever N hits or an opaque hit are held. While neither is held the culling distance is
t_max, and a hit beyond it is inserted as in the base stepping. If that hit is
opaque, its distance becomes the culling distance, above t_max. Triangle units
that keep the rule of section 3 never report such a hit.

10.3 Outcomes
-------------

The outcome of each case in which an opaque hit meets another rule is listed
below. Counts and culling distances are those after the hit's insertion.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - First opaque hit of a ray, fewer than N hits held
     - Inserted at its rank p. The count becomes p + 1 and the culling distance
       becomes its distance.
   * - Hit at exactly the distance of a held opaque hit, opaque or not
     - Culled and counted in ``CNT_HIT_CULLED``. Nothing changes.
   * - Opaque hit at the distance of a held hit that is not opaque
     - Inserted behind it. The held hit stays.
   * - Stack entry at exactly the clamped culling distance
     - Kept by the pruning test, which drops only entries beyond the culling
       distance (section 4.5).
   * - Second opaque hit, nearer than the held one
     - Inserted. The earlier opaque hit and the hits behind it leave the ranks,
       and the culling distance becomes the new hit's distance.
   * - Second opaque hit, farther than the held one or at its distance
     - Culled. Nothing changes.
   * - Hit nearer than a held opaque hit, fewer than N hits held after it
     - Inserted. The count grows by one and the culling distance is not
       written.
   * - Hit nearer than a held opaque hit that brings the count to N
     - Inserted. The culling distance is written with the distance at rank
       N-1, which is the opaque hit's, so its value does not change.
   * - Hit nearer than a held opaque hit, N hits held
     - Inserted. The opaque hit leaves at rank N and the culling distance
       becomes the distance at rank N-1.
   * - Opaque hit with N hits held, at or beyond the distance at rank N-1
     - Culled, as in the base stepping. Nothing changes.
   * - Opaque hit with N hits held, landing at rank N-1
     - Inserted. The count stays N, and both rules write its distance as the
       culling distance.
   * - Opaque hit beyond the culling distance while N hits or an opaque hit
       are held
     - Culled, because it lands at rank N or beyond or behind the opaque hit.
   * - Opaque hit beyond t_max while fewer than N hits and no opaque hit are
       held
     - Inserted, and its distance becomes the culling distance, above t_max.
       Never seen with triangle units that keep the rule of section 3.
   * - Opaque hit with distance -0.0
     - Taken as +0 (section 3), so the culling distance becomes +0 and every
       later hit of the ray is culled.
   * - Opaque hit with a bad distance
     - Discarded at intake and counted in ``CNT_HIT_BAD``. Nothing changes.
   * - Opaque hit for an idle or draining slot, or with collect disabled
     - Discarded and counted in ``CNT_HIT_DISCARD``. Nothing changes.
   * - Opaque hit for a finished slot
     - Inserted with the clamp, because the drain read waits for it.
   * - Opaque hit with cull disabled
     - Inserted with the count rule above, and later hits behind it are
       culled, but the culling distance is not written and keeps its value.
       Enabling cull writes nothing (section 4.7). The culling distance takes
       the clamp at the next opaque insertion, or at the next insertion that
       leaves N hits held.
   * - Prune disabled
     - Pops are not tested (section 4.7), and ``pop_tcull`` shows the clamped
       culling distance.
   * - N set to 1
     - The clamp gives the base results, because an inserted hit is always
       at rank 0 and sets the culling distance in both steppings.
   * - A new N written while a clamped ray is in flight
     - N changes only once no slot is active or finished (section 6.4), so
       every ray is clamped under the N of its launch.

10.4 Meeting requests
---------------------

The cases of section 7 keep their outcomes. The cases below add to them in the
clamp stepping.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Hits for one slot in consecutive insertion slots
     - The later hit sees the earlier one's ranks, flags and count through the
       forward, as in the base stepping. A hit right behind an opaque
       insertion is culled when it lands behind the opaque hit, and the count
       it sees already has the opaque hit's count.
   * - Hits for one slot on both ports in one cycle, one of them opaque
     - Inserted in a free order. The ranks, the count and the culling distance
       end the same, unless the two distances are equal, in which case whether
       the other hit is held is free. The counters depend on the order. A hit
       behind the opaque one counts in ``CNT_HIT`` when it is inserted first
       and then leaves the ranks, and in ``CNT_HIT_CULLED`` when it comes
       second.
   * - Pop test and the clamp's culling write of one slot
     - The clamp's write is issued at the same point as the base write, so the
       timing contract of section 4.5 holds unchanged. With no contention a
       pop tests with the clamped distance 6 or 7 cycles after the opaque
       hit's acceptance, within the bound of 8.
   * - Launch and the clamp's culling write on the culling store
     - The clamp's write is an insertion write, with the priority of
       section 7.
   * - Insertion and drain of one slot
     - The drain read follows every hit of the slot (section 4.6).
       ``drain_count`` is the count after the last insertion, which an opaque
       hit can make lower than before. The opaque hit is the last record
       drained, with bit 88 set, and every record at or beyond ``drain_count``
       is zero.
   * - A new cull enable and an opaque hit in flight
     - The enable decides the clamp's write at the same point as the base
       write (section 7).

10.5 Counters and figures
-------------------------

An inserted opaque hit counts in ``CNT_HIT``. Hits that leave the ranks
behind it were counted in ``CNT_HIT`` when they were inserted, like hits pushed
to rank N. ``CNT_HIT_CULLED`` counts hits that would land at rank N or beyond
or behind a held opaque hit. Every hit taken still counts in exactly one of the
four hit counters.

A hit culled behind an opaque hit takes its insertion slot like any culled hit,
so the rates, the latencies of section 4.8 and the figures of section 9 are
the same in both steppings.
