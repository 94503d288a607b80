.. ============================================================================
.. specification.rst  Collector plan with floorplan and clocking
.. ============================================================================

=============================
Bivalve-MHC Specification
=============================

1. Design
=========

Bivalve-MHC is the ordered multi-hit collector of the ray-tracing core in one
streaming multiprocessor, and a chip carries 128 of them. For transparency
rendering it keeps the N nearest hits of each ray sorted by distance, tightens
the ray's culling distance to the Nth hit, and holds the ray's traversal stack,
from which it drops entries that lie beyond the culling distance. Up to 256
rays are in flight.

A ray is used as follows. The SM launches it with a slot, a maximum distance
(t_max) and a root node. The traversal unit pops nodes, each answered with the
node address and the current culling distance. The triangle units report hits
and the traversal unit pushes child nodes. A pop that finds no entry within the
culling distance finishes the ray, which then drains to the SM in ``RANKS/2``
beats of 256 bits, and its slot becomes free. The ports, registers, latencies
and every externally visible rule are given in the Interface Specification.

The block is one flat level, top module ``mhc``, implemented in ASAP7. Its main
figures are listed below.

=========================  =====================================================
Item                       Value
=========================  =====================================================
Core clock                 937.5 MHz (1.0667 ns), half the 1.875 GHz L2 fabric
                           clock
APB clock                  100 MHz (10 ns), asynchronous to the core clock
Rays in flight             256 slots
Hits held per ray          N, a register in the range 1 to ``RANKS``
``RANKS``                  8, with 6 and 10 allowed (section 15)
Stack depth                8 entries of 64 bits per ray
Sustained rates            one insertion every two cycles, one stack operation
                           per cycle
Culling latency            6 or 7 cycles from hit acceptance to its use in a
                           pruning test with no contention, against a bound
                           of 8
Macros                     ``RANKS`` hit banks, 8 stack banks, one culling store
                           (17 at ``RANKS`` = 8)
Size                       57,238 placed standard cells and 17 macros in the
                           first integration run, against 48,000 instances
                           planned (section 15)
=========================  =====================================================

2. Units and Size
=================

2.1 Units
---------

The units below hold the logic. Each is one module, and the SRAMs, clock gates
and synchronizers sit behind the wrappers ``mhc_ram_hit``, ``mhc_ram_stack``,
``mhc_rf_cull``, ``mhc_clock_gate``, ``mhc_sync`` and ``mhc_reset_sync``.

==================  ============================================================
Unit                Function and storage
==================  ============================================================
``mhc_status``      256-slot ray status table in flops: state (2 bits), hit
                    count (4), stack depth (4) and overflow flag (1) per slot,
                    one clock gate per slot
``mhc_launch``      launch port, one-entry launch buffer, slot check, root and
                    t_max writes
``mhc_hit_intake``  two hit ports with two-entry skid buffers (slot, record and
                    a 6-bit arrival stamp per entry), head check, distance
                    check, oldest-first arbiter, drain-read requests
``mhc_insert``      insertion pipeline with ``RANKS`` rank slices
                    (``mhc_rank_slice``), ``rank_q``, ``write_q`` and the
                    drain registers (3 x ``RANKS`` x 128 bits), forward,
                    count and culling updates
``mhc_stack``       push, launch and pop arbitration over the 8 stack banks,
                    two-stage pruning test, five-entry pop response buffer
``mhc_cull``        culling store, write register, two forwarding registers
``mhc_drain``       finished-ray scheduler, 256-bit port register, drain
                    port
``mhc_apb``         registers, thirteen 32-bit event counters (in the core
                    domain), request and acknowledge channel
==================  ============================================================

2.2 Measured size
-----------------

The first integration runs of the flow at ``RANKS`` = 8 gave the figures below.
They were made on an earlier revision of the RTL with 8,355 flops. The RTL at
this revision holds 9,006 flops (14 of them in synchronizers) and 297 clock
gates (256 in the status table, 41 on wide data registers), so the counts will
move when the stages are run again. The drain port's gate is counted once here
and as its eight gate cells in section 9.1.

==============================  ==============  ================================
Figure                          Value           Run
==============================  ==============  ================================
Synthesized standard cells      54,414          synthesis (``flow/synth.tcl``)
Synthesized cell area           6,529 um2       synthesis, as read by the
                                                floorplan stage
Placed standard cells           57,238          placement (``flow/place.tcl``)
Taps and end caps               7,404           floorplan (``flow/floorplan.tcl``)
Macros                          17              floorplan
==============================  ==============  ================================

An earlier synthesis, kept in the run record "Sizing run: setting RANKS", gave
50,798 cells in 6,356 um2. The plan had estimated about 30,500 synthesized
cells in 6,500 um2. The area came out as planned while the count did not,
because the kit's scan-ready flops have only an inverted output and nearly
every flop brings an inverter.

3. Insertion Pipeline
=====================

3.1 Hit banks and stages
------------------------

Each hit bank is a single-port 256x128 SRAM that holds one rank of every ray,
addressed by slot. A bank cannot be read and written in one cycle, so every
other edge is a grant edge. The phase is held by ``u_insert.phase_q``, which
the core reset clears, and the first edge after the core reset ends is not a
grant edge. An insertion is granted on a grant edge, reads the banks on the
next edge and writes them on a later grant edge. One insertion starts every
second cycle, which is the sustained rate of 0.5 hits per cycle over both hit
ports together.

The stages of an insertion granted at edge g are listed below, each with the
edge that ends it.

=============  ======  =========================================================
Stage          Edge    Work
=============  ======  =========================================================
Head check     g-1     For the head of each skid buffer the slot state, whether
                       the ray holds no hits, the distance check and the age
                       compare are looked up and registered.
A (grant)      g       The arbiter picks the oldest usable head (or grants a
                       drain read, section 6), makes the discard decision and
                       registers the bank read address.
R              g+1     All ``RANKS`` hit banks are read at the slot.
Q              g+2     The read data is registered in ``rank_q`` and the hit
                       count is looked up and registered, or both are taken
                       from the previous insertion (section 3.4). Each rank
                       slice registers the distance compare of its new
                       ``rank_q`` with the hit.
C              g+3     Each rank slice completes its compare bit with the
                       count and selects, the result is registered in
                       ``write_q`` with the new count, and the culling write
                       is issued when the ray holds N hits.
W              g+4     The banks are written from ``write_q``, the count is
                       written to the status table, and the culling store
                       takes the write issued in stage C.
=============  ======  =========================================================

A hit needs to be the head of its buffer for one cycle before a head check, and
head checks are made on the edges between grant edges. With no contention a
hit accepted at edge h is therefore granted at h+2 when h is a grant edge and
at h+3 otherwise.

3.2 Arbitration
---------------

Each skid buffer entry carries an arrival stamp. The arbiter takes the older of
the two heads, so hits reach the pipeline in the order in which they were
accepted. Two hits accepted at the same edge alternate which port counts as
older, and only between them is the order free. A plain round robin between
the ports would reorder hits of equal distance that were accepted at different
edges, and the tie rule would then fail.

A head whose distance is NaN or negative (other than -0.0) is dropped at the
grant edge after its check, without using an insertion slot, and counted. A
distance of -0.0 is stored as +0.

3.3 Thermometer select
----------------------

Slice i sets its compare bit when rank i is farther than the new hit, that is
when i is at or beyond the hit count or its distance is greater (unsigned
32-bit compare). The distance compare is made in stage Q on the value that
``rank_q`` takes and is registered beside it, and stage C adds only the count
test. Because the held ranks are sorted, the compare bits form a
thermometer code and the new hit lands at the first set bit. Slice i selects:

* keep, when its own bit is clear,
* the new hit, when its bit is set and the bit of slice i-1 is clear,
* rank i-1, when the bit of slice i-1 is set.

Each slice therefore needs only its own compare bit and its western
neighbour's, and the datapath is cut by rank. The selects are built as AND-OR
over one-hot terms, because the kit has no multiplexer cells. Equal distances
keep the earlier insertion ahead. After an insertion the count becomes the
smaller of count + 1 and N.

A hit that would land at rank N or beyond is counted as culled, and the count
and culling distance are left alone. Its bank write still goes ahead, because
it only moves ranks at or beyond N, which hold no hit and are sent as zero on
the drain port. This keeps the drop decision off the bank write enables.

3.4 Forward
-----------

The banks are written four edges after the grant, and the insertion granted
two edges later reads them one edge before that write. So when the previous
insertion (granted at g-2) carries the same slot as the one granted at g, stage
Q of the later one loads the earlier one's ``write_q`` and new count in place
of the bank data and the looked-up count. The forward is
qualified by the previous insertion's own valid pulse, so the data of a drain
read is never replaced. An insertion that takes the forward does not use its
bank read, and a waiting drain takes that read (section 6.2). An insertion two
or more grants later reads the banks and the count after the write and needs
no forward, which is why the count is looked up in stage Q and not at the
grant.

The previous insertion registers ``write_q`` at edge g+1, one edge before this
insertion loads ``rank_q`` at g+2, and ``write_q`` does not change again until
g+3. A multiplexer in front of the compare during stage C would therefore see
the same value that stage Q has already loaded, and the result equals that of a
stage C forward. The multiplexer sits in front of ``rank_q`` instead, where it
also feeds the distance compare, and stage C is left with the count test, the
neighbour select and the 128-bit select with its fan-out.

3.5 Slot state and culling write
--------------------------------

At the grant a hit is discarded and counted when collection is disabled or its
slot is idle or draining. An idle slot whose launch has been accepted but not
yet executed counts as open, so a hit accepted one edge after its launch is
kept. A launch to a slot that is not idle will be discarded, so it opens
nothing. A finished ray still takes the hits accepted before the edge that
grants its drain read, because its last hits can still be in the intake when
its final pop ends it, and the drain read waits for them. The ray becomes
draining at the edge after that grant, which is a head check edge, and the
head check registered there takes the draining state, so a hit accepted at the
grant edge is discarded.

When the ray holds N hits after an insertion and cull is enabled, stage C
issues the culling write of rank N-1's distance. Issuing it from stage C and
not from stage W keeps the culling latency at 6 or 7 cycles with the head check
registered a cycle ahead of the grant (section 5).

4. Stack and Pruning
====================

4.1 Banks and operations
------------------------

Each stack bank is a single-port 256x64 SRAM that holds one depth of every ray.
A push writes ``push_entry0`` at the current depth and ``push_entry1`` above
it, and entry 1 pops first. A launch writes the root entry in bank 0. A pop
reads all eight banks and the ray's culling distance in one cycle. Each of the
eight pruning slices compares one entry distance (negative as 0) with the
culling distance, and a priority select returns the topmost entry below the
depth that is not beyond it. The depth is set to that entry's index, and the
entries above it are dropped and counted as pruned. When no entry qualifies the
pop answers empty, the depth becomes 0 and the ray is finished. Overflow rules
are given in the Interface Specification.

4.2 Stages
----------

Pushes and launches pass through two stages, L (chosen and looked up) and X
(written), and pops through a bank read and two test stages. The edges of each
are listed below for an operation accepted at edge e that does not wait.

=========  ======  =============================================================
Operation  Edge    Work
=========  ======  =============================================================
Push       e+1     Stage L: the push is chosen and its slot state and depth are
                   looked up and registered.
Push       e+2     Stage X: the entries are written to the banks, and the depth
                   and overflow flag to the status table.
Launch     e+1     Stage L: the launch is staged and its slot state looked up.
Launch     e+2     Stage X: on an idle slot the status is set (active, count 0,
                   depth 1, overflow 0), the root entry is written to bank 0
                   and the culling write of t_max is issued. Otherwise the
                   launch is discarded and counted, and still uses its cycle.
Pop        e+1     All eight stack banks and the culling store are read.
Pop        e+2     Stage 1: each entry distance is compared with the culling
                   distance, and the result is registered with the 8 nodes, the
                   culling distance and the slot's state and depth.
Pop        e+3     Stage 2: the depth is applied, the topmost qualifying entry
                   is picked, and the response enters the response buffer.
Pop        e+4     The depth, and the finished state when the pop is empty, are
                   written to the status table.
=========  ======  =============================================================

The 8 nodes are registered at stage 1 because the banks may be accessed again
at that edge. Splitting the test in two stages puts the response on the port
after edge e+3.

The launch buffer holds one launch and is freed when the launch executes, and
``launch_ready`` is low from the accepting edge to the executing edge. Launches
are therefore taken at most once every three cycles. A launch is not staged
while an insertion is in stage Q, because that insertion may issue a culling
write at the launch's executing edge. This delays a launch by at most one
cycle, and the two writes never meet.

4.3 Arbitration
---------------

Launches, pushes and pops share the banks, one operation per cycle, and a
launch counts as a stack operation because it writes the root entry. The
arbitration follows these rules:

* a pending launch goes first,
* a push and a pop alternate when both are waiting, and a pop uses a bank edge
  for which no push or launch has been staged,
* a pop waits while a push for its slot is in the push buffer, or while a
  launch of its slot is in flight,
* a push or launch waits while its slot is about to be written by the operation
  executing now or by a pop in either test stage or in its result register, so
  a push right behind a pop of the same slot waits about three cycles,
* pops of one slot follow each other without a wait, because stage 2 forwards
  the results of the two previous pops, whose status writes the stage 1 lookup
  cannot see yet.

A pop waits in the two-entry pop buffer until its bank edge. Its test is then
made one edge after its bank read and uses every culling write issued up to the
edge before the test. A pop request is accepted only while the pops in flight
(pop buffer, both test stages and response buffer) are fewer than 5 before the
edge and the pop buffer has a free entry, so at most 5 are in flight after it.
The response buffer holds 5, so pops alone run at one per cycle with
``pop_ready`` held high.

5. Culling Store
================

The culling distances of 256 rays (256 x 32 bits) are held in one 128x64
two-port register file, two rays to a word. Slot bits 7:1 give the word, and
slot bit 0 selects the half (bits 31:0 for an even slot, 63:32 for an odd one),
which is written under the bit mask. A launch writes t_max from its stage X,
and an insertion writes the Nth distance from stage C. A write is issued by
loading the write register and reaches the store at the next edge. The read
port serves only the pop's bank read.

The register file returns the old contents when a word is read at the edge at
which it is written. Two forwarding registers therefore cover the write issued
at the read edge and the write that lands on it, both matched by slot. The
matches are registered on the read edge, so the path from the store output
holds two multiplexer levels and the compare. A pruning test at edge t uses
every culling write issued at or before t-1.

With no contention a hit accepted at edge h is granted at g = h+2 or h+3, and
its culling write is issued at g+3. A pop accepted at g+2 reads at g+3 and is
tested at g+4 with the new distance, which is 6 or 7 cycles after the hit,
against the bound of 8.

The insertion engine never reads the culling distance. While a ray holds fewer
than N hits its culling distance is t_max, and the triangle units report only
hits within the distance given with the node.

6. Drain
========

6.1 Scheduling
--------------

Finished rays are marked in the status table. The steps of a drain with no
contention are listed below, from the pop that ends the ray, accepted at edge
p.

==================  ==============  ============================================
Step                Edge            Work
==================  ==============  ============================================
Finish              p+4             The pop's status update marks the slot
                                    finished.
Pick                p+5             The scheduler picks the first finished slot
                                    at or after the slot following its last
                                    pick.
Count lookup        next edge that  The ray's count and overflow flag are
                    is not a grant  looked up.
                    edge
Grant               next grant      The drain takes the read of this grant
                    edge, g         edge, or no read when the ray holds no
                                    hits.
Read                g+1             The slot becomes draining and the hit banks
                                    are read.
Capture             g+2             The drain register of each rank slice takes
                                    its bank's data.
Beat 0              g+3             Beat 0 is loaded into the port register and
                                    offered on the port.
Last beat           t               The slot becomes idle at t+1.
==================  ==============  ============================================

The first beat is therefore offered 10 or 11 edges after p. Beat b carries
ranks 2b (bits 127:0) and 2b+1 (bits 255:128), and every record at or beyond
the hit count is sent as zero. The scheduler restarts at slot 0 after a core
reset. One set of drain registers serves the port and holds the ranks through
the last beat, because the next drain is granted only after the previous ray's
last beat has been accepted. The 256-bit port register is clock gated in eight
parts of 32 bits with one enable, which ``drain_ready`` reaches straight from
the port: a single gate for all 256 flops sat three buffer levels above them,
too early in the clock tree for that enable (clock tree stage setup report,
``u_drain.u_port_gate.u_icg/ENA``, slack -67.59 ps).

The drain grant waits until no hit for its slot is in either skid buffer or in
the insertion pipeline, so the drain follows every accepted hit of its ray and
needs no forward.

6.2 Cost
--------

A drain read needs one read of every hit bank. At the sustained rate every
read edge belongs to an insertion, so a drain must not take one that a waiting
hit needs. A drain read takes, whichever comes first:

* a grant edge on which no hit is granted,
* the read of an insertion that does not use it, lent while that insertion
  goes ahead in the same grant edge,
* after waiting 63 grant edges, the grant edge of an insertion, which then
  waits.

An insertion does not use its read in two cases. Its ray holds no hits and has
no other insertion in flight, so no held rank matters, or the insertion
granted two edges before it belongs to the same ray, so stage Q takes the
forward in place of the bank data (section 3.4). The drain's bank data goes to
the drain registers of the rank slices at g+2, the edge at which ``rank_q``
takes the forward, so the two never share a register. A ray that holds no hits
drains with no bank read.

The arbiter steers between the two heads when they belong to different rays.
While a drain waits for a read and only one head would lend its read, that
head is taken first. While no drain waits, a head whose ray holds no hits is
held back behind the other for at most 7 grant edges, so that its read stays
available. A forwarded read cannot be kept for later, so such a head is never
held back. The arbiter never passes over a head when the entry behind it is a
hit of the ray taken instead, so one ray's hits stay in acceptance order.

A drain that needs a read waits at most 63 grant edges (126 cycles) from the
first grant edge at which it requests one. A hit of its ray still in the
intake or the insertion pipeline holds it back further, until that hit has
been written. With the drain port idle, no other finished ray ahead of it and
no hit of the ray left in the block when it finishes, the first beat of a ray
is therefore offered at most 11 + 126 = 137 cycles after its ending pop is
accepted.

Lent reads come from the first insertion of every ray and from every insertion
that directly follows one of its own ray. ``hit_rate`` is measured over a
window in which rays drain, as the Interface Specification defines in section
9. In the workload run of the testbench, where a traversal step gives a ray
two to four hits at once, about three insertions in ten follow one of their
own ray, so lent reads far outnumber drains. Every grant edge of the measuring
window granted a hit, no drain took an insertion slot, and ``hit_rate`` is
0.5. Counted on the arbiter signals in that run, the longest wait of a drain
for a read was 6 grant edges against the bound of 63.

Traffic in which no insertion lends its read, because every hit belongs to a
different ray that already holds hits, makes each drain wait the full 63 grant
edges and then take one insertion slot. At most one slot in 64 grant edges is
then lost, and the rate stays at or above 0.5 x 63/64 = 0.492.

The rate of 0.5 therefore holds while every drain finds a lent read or a grant
edge with no hit as it waits, as in the workload, and the floor of 0.492 holds
for any traffic. The Interface Specification states the window that the bound
of 0.5 applies to.

A drain granted at edge g is read at g+1 and captured at g+2, and its beats
are offered from g+3 and accepted at g+4 to g+3+``RANKS/2`` at the earliest.
The next drain is granted on the first grant edge after its last beat, so the
drain port carries one ray every 8 cycles at most at ``RANKS`` = 8 (``RANKS/2``
+ 3 cycles, rounded up to a grant edge), and 0.5 hits per cycle can be
sustained only while rays average at least 4 hits.

7. Registers and Clock-Domain Crossing
======================================

7.1 Request channel
-------------------

The APB block holds N and the enables (collect, cull, prune) in the APB domain.
The thirteen event counters live in the core domain. The core keeps its own
copy of the configuration, which the APB side sends through one four-phase
request and acknowledge channel. The synchronizers of the block are listed
below, each of two ``DFFHQNx1_ASAP7_75t_R`` flops.

=========================  ============  ======================================
Instance                   Clock         Carries
=========================  ============  ======================================
``u_core_reset``           ``core_clk``  ``core_rst_n``, the core domain reset
``u_apb_reset``            ``apb_pclk``  ``apb_presetn``, the APB domain reset
``u_request_sync``         ``core_clk``  the request
``u_ack_sync``             ``apb_pclk``  the acknowledge
``u_reset_flag_sync``      ``apb_pclk``  the core reset flag, read as
                                         ``STATUS`` bit 0
``u_flag_ack_sync``        ``core_clk``  the APB side's turns of the flag
                                         acknowledge
``u_config_missing_sync``  ``apb_pclk``  the core's configuration-missing level
=========================  ============  ======================================

The payload (operation, counter index, N and the enables) is loaded only when a
request starts and is stable while the request is high. The core answers in the
cycle in which the synchronized request is high and its acknowledge is low. It
loads the configuration or latches the counter into ``read_data_q``, then
raises the acknowledge, which falls when the synchronized request falls.
The APB side samples ``read_data_q`` when it sees the acknowledge high, drops
the request, and starts nothing new until it sees the acknowledge low. A
counter read waits for a configuration transfer under way. Requests start only
while the APB side sees no core reset flag.

Every core reset, however short, sets the core reset flag
(``reset_flag_q``), which reaches the APB side through ``u_reset_flag_sync``
and reads as ``STATUS`` bit 0. While the APB side sees the flag it turns its
acknowledge of the flag (``flag_ack_q``) at every edge. The core counts only
the turns that reach it after the reset ends and clears the flag at the third,
so the APB side has sampled the flag after the reset however short it was. The
flag rises on the APB side up to three APB cycles after the core reset starts
and falls up to nine APB cycles after it ends. While the APB side sees it, a
counter access ends at once with ``pslverr``, a read already waiting included,
no request starts, and a read request already raised is dropped.

A core reset alone clears the acknowledge. The core answers a read request only
once it has seen the request low since its reset, so a read request that was
high across the reset is never answered again, and ``read_data_q`` and
``read_error_q`` never change while a request that the core has answered is
still high. The APB side ends such a read itself when it sees the flag. A
configuration request that was high across the reset is answered after it,
since its payload is still held and it writes nothing back. A counter read that
the core answers before any other request after a core reset carries an error,
which covers a read whose request reached the core before the APB side saw the
flag. A counter read that overlaps a core reset therefore ends with
``pslverr`` or with a value read before the reset.

An APB reset alone drops the request, and the channel starts by waiting for
the acknowledge to be low. Because the APB reset lasts at least four APB
cycles, the core has seen the request drop and lowered its acknowledge before
the reset ends, so no stale acknowledge is taken for a new request. The payload
registers are not reset, so a core that answers the dropped request samples a
stable payload. The APB registers return to their reset values and are sent
once the channel is free.

7.2 Configuration
-----------------

The configuration is sent after every accepted write to ``HITS_N`` or
``ENABLE``, after an APB reset, and whenever the synchronized
configuration-missing level is high while the channel is idle. It starts only
while no core reset flag is seen. A core reset sets that level and the core
clears it when it loads a configuration, so ``launch_ready`` rises after a core
reset only once the APB side has seen the flag fall, or once the core has
loaded a transfer that was under way at the reset.

The enables take effect on the answer edge. A new N is held as pending, with
``launch_ready`` low, and is applied on the first edge at which no slot is
active or finished and no launch is in flight (accepted and not yet executed).
The test is registered, and a launch that executes at the edge that registers
it counts as an active slot. Draining rays do not hold N back, because their counts are already fixed.
A launch accepted before N became pending still executes, so the pops that wait
for it never stall the pop buffer. A configuration whose N equals the core's N
cancels a pending change.

8. Memories
===========

The macros are the kit's abstracts, read in place. Their properties are listed
below.

====================  ======================  =========  ============  ==========
Role                  Macro                   Count      Size (um)     Signal
                                                                       pins
====================  ======================  =========  ============  ==========
Hit banks             ``fakeram_256x128``     ``RANKS``  16.72 x 84.0  267
Stack banks           ``fakeram_256x64``      8          16.72 x 42.0  139
Culling store         ``fakeregfile_128x64``  1          8.36 x 33.6   210
====================  ======================  =========  ============  ==========

The signal pins are 128 + 128 + 8 + 3, 64 + 64 + 8 + 3 and 3 x 64 + 2 x 7 + 4.
Every signal pin sits on the macro's west edge on M4 in the unmirrored
orientation, the supply pins are M4 stripes across the macro, and M1 to M4 are
obstructed over the whole macro. The total macro area at ``RANKS`` = 8 is 8 x
1,404.5 + 8 x 702.2 + 280.9 = 17,135 um2.

Read data appears 218 ps after the macro clock, and every input needs 50 ps of
setup and of hold. Because the Liberty views are typical only, sign-off derates
them by 10%, which makes the read 240 ps. The register file has separate
``rclk`` and ``wclk`` pins, both on ``core_clk``.

The kit's simulation models cannot be used, because the RAM models OR each
write into the old word and the register file's model has other ports. The
project keeps its own models, one per macro with the macro's module name, and
names them in its sign-off configuration. In the RAM models a write replaces
the word, every access with ``ce_in`` high returns the old word after the edge
(a write included), and ``rd_out`` holds while ``ce_in`` is low. The register
file model returns the old word when that word is written at the same edge and
writes under the bit mask.

9. Clocking
===========

9.1 Clocks
----------

The clocks are listed below by mode. ``core_clk`` is half the 1.875 GHz L2
fabric clock (2 x 0.5333 ns) and is generated outside the block. The node fetch
unit samples the pop port on the fabric edge that coincides with a rising
``core_clk`` edge, so the pop port is timed against ``core_clk`` alone.

=============  ======  ==========  ============================================
Clock          Mode    Period      Load at this revision of the RTL
=============  ======  ==========  ============================================
``core_clk``   func    1.0667 ns   about 8,930 flops, 304 clock gate cells
                                   and 18 macro clock pins
``apb_pclk``   func    10 ns       about 75 flops, asynchronous to
                                   ``core_clk``
both           shift   10 ns       ``scan_en`` = 1
=============  ======  ==========  ============================================

Uncertainty is 32 ps for setup and 8 ps for hold on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold also at FF, with 5% on-chip variation
early and late and extracted parasitics.

9.2 Port budgets
----------------

Each interface's external delay is listed below with the time left inside the
block, which is the period less the budget and the setup uncertainty. Every
output comes from a flop and every input is registered near its pin, and the
port registers are kept near the mean clock arrival because the budgets count
from it. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

=========================  ======  ==========================
Interface                  Budget  Left inside
=========================  ======  ==========================
hit 0, hit 1, push (west)  430 ps  1066.7 - 430 - 32 = 605 ps
launch, pop (south)        480 ps  1066.7 - 480 - 32 = 555 ps
drain (east)               580 ps  1066.7 - 580 - 32 = 455 ps
APB (north)                4.5 ns  10 - 4.5 - 0.032 = 5.47 ns
scan ports                 50%     half the period, in both
                                   modes
=========================  ======  ==========================

9.3 Macro clock offset
----------------------

The 18 macro clock pins are balanced 30 to 40 ps earlier than the register
tree. The offset is set by the SRAM hold. A write data bit launched from
``write_q`` has a clock to output of about 40 ps at FF and must hold 50 ps plus
the 8 ps uncertainty after the macro clock. With the macro clock early by d,
the hold slack is 40 + d - 58 ps, so d must be at least 18 ps, and the 10%
macro derate and the variation on the unshared clock path add about 10 ps. From
30 ps on, the roughly 1,840 SRAM inputs (8 x 138 + 8 x 74 + 144) meet hold with
at most one or two buffers. The read paths gain the same time. Above 40 ps the
address and write paths, which lose the offset from their setup time, would pay
for hold margin that is not needed.

The offset is a means, not a target in itself. The clock tree stage aims each
macro clock branch 35 ps before the mean register arrival at SS and at FF
(``flow/cts.tcl``); the stage delays shrink at FF, so one offset cannot hold at
both corners. What the offset is judged by is the slack at the macro pins and
the hold cells on them:

- at SS, the paths into the macros (write data, address, enables), which lose
  the offset from their setup time, and the read paths from the macro outputs,
  which gain it, must meet setup;
- at FF, the paths into the macros must meet hold with the 8 ps uncertainty,
  with few hold cells at the macro inputs.

In run R3's sign-off (``runs/closure.rst``, section 20) the macro clocks come
18.3 to 57.6 ps before the register mean at SS and 15.0 to 31.7 ps at FF; the
worst setup slack into a macro input is +57.8 ps at SS and from a macro output
+38.3 ps; the worst hold slack at a macro input is +8.5 ps at FF (the block's
worst hold), and 56 of the 1,840 macro inputs carry a hold cell. These figures
were read from R3's final database and extracted parasitics with OpenSTA.

9.4 Crossings
-------------

Every path between the two clocks ends in a two-flop synchronizer or is a
payload held stable by the handshake. Each is constrained by a
``set_max_delay`` of one ``core_clk`` period without clock latency, with its
hold check removed, and the reset pins are bounded the same way.

10. Resets
==========

10.1 Reset sequence
-------------------

Each reset pin (``core_rst_n``, ``apb_presetn``, active low) enters a two-flop
synchronizer (``mhc_reset_sync``) that both asserts and releases on its own
clock, and no asynchronous edge reaches the logic or a port. The synchronizer
output is the domain reset. It gates every ready and valid output of its domain
at once (an AND after the output flop), and it clears the domain's control
flops through a synchronous reset at the next edge, because no ASAP7 scan flop
has an asynchronous reset. Every clock gate enable is ORed with the domain
reset, so the reset reaches gated registers. The clock must run for at least
four cycles with the reset pin low. Outputs are defined from the second rising
edge with the pin low, and at power-up they are unknown until then.

The hit, push and pop request ready flops reset to 1, so they are high in the
first cycle after the reset ends and a transfer offered then is taken.
``launch_ready`` stays low until the configuration has arrived (section 7.2).
A core reset alone clears the core's control state and marks the
configuration as missing, and an APB reset alone returns the registers to their reset values and
sends them to the core. The outcome of each reset at the ports is given in the
Interface Specification.

10.2 Flops kept through reset
-----------------------------

Control state (valid bits, pointers, counters, state machines, the slot states,
the configuration and the bank enables) is cleared by the domain reset. SRAM
contents are never cleared. The flops listed below are not cleared either, and
each is written before it is used.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Flops
     - Reason
   * - synchronizer stages (``mhc_sync``, ``mhc_reset_sync``)
     - A synchronizer carries no reset of its own.
   * - hit count, depth and overflow flag of every slot
     - A launch sets them before any read, and they are read only for an
       active, finished or draining slot.
   * - skid buffer, push buffer, pop buffer and launch buffer entries
     - Data under the entry valid bits.
   * - insertion data (``rank_q``, ``write_q``, compare registers, slots,
       counts and bank addresses)
     - Data under the stage valid pulses. The hit bank enables are reset.
   * - stack stage and result data, response buffer data, culling write and
       forwarding data
     - Data under valid bits.
   * - drain candidate, pipeline, drain register and port data
     - Data under the candidate and output valid bits.
   * - APB request payload (operation, counter index, N, enables)
     - Held across an APB reset, so that a core answering a dropped request
       never samples a changing bus.
   * - core read data and error flag
     - Held across a core reset and written only by an answer, which never
       comes while a request that the core has answered is still high, so that
       a reset never changes the bus while the APB side takes the acknowledge.
   * - last turn seen of the core reset flag acknowledge (``flag_ack_seen_q``)
     - Follows the synchronized acknowledge in reset too, so that only turns
       after the reset are counted. It is known from the second ``core_clk``
       edge after the APB domain reset, like a synchronizer stage.

11. Modes and Scan
==================

The block has two modes. In functional mode (``func``) ``scan_en`` is held at
0, and in scan shift (``shift``) both clocks run at 10 ns with ``scan_en`` at
1. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``mhc_clock_gate``, with
``SE`` driven by ``scan_en``, which opens every gate during shift.

Full scan uses ``SDFHx1`` flops, swapped in after synthesis and stitched by the
placement stage into nine chains. The lengths from the first integration run
are listed below.

==========  ============  ==================  ==============================
Chain       Clock         Ports               Length
==========  ============  ==================  ==============================
0 to 7      ``core_clk``  ``scan_in[7:0]``,   1,034 to 1,035 flops each
                          ``scan_out[7:0]``
8           ``apb_pclk``  ``scan_in[8]``,     65 flops
                          ``scan_out[8]``
==========  ============  ==================  ==============================

No chain crosses a clock domain. The 14 synchronizer flops (``mhc_sync`` and
``mhc_reset_sync``) instantiate ``DFFHQNx1_ASAP7_75t_R`` directly and are left
out of scan, to keep their settling time and to keep asynchronous captures out
of the chains. A load of the longest chain takes 1,035 x 10 ns = 10.35 us. That
run used the earlier RTL of section 2.2, and the core chains will come to about
1,115 flops with the RTL at this revision.

12. Floorplan
=============

12.1 Outline
------------

The starting utilization is defined as the synthesized standard-cell area plus
the macro area, over the core area less the keep-out, and it must be 52%. The
keep-out takes a quarter of the width by a fifth of the height, that is 1/20 of
the core. The floorplan stage computes the outline from the synthesized netlist
at a 1.6:1 aspect ratio, with the height snapped to 2.16 um (rows of 0.27 um
and the M4 pitch of 0.048 um) and the width to 0.432 um (sites of 0.054 um and
the M5 pitch of 0.048 um). With the 6,529 um2 of cells and 17,135 um2 of macros
of the first integration run:

* core area = (6,529 + 17,135) / 0.52 / 0.95 = 47,903 um2,
* height = sqrt(47,903 / 1.6) = 173.0 um, snapped to 172.800 um,
* width = 47,903 / 172.8 = 277.2 um, snapped to 277.344 um.

The measured outline of that run is listed below, with the die 1.08 um larger
than the core on every side.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Die                                 279.504 x 174.960 um (48,902 um2)
Core                                277.344 x 172.800 um (47,925 um2)
Keep-out                            69.552 x 34.560 um in the core, from
                                    x 208.872, y 139.320 (die coordinates)
                                    to the die corner
Utilization at the floorplan        51.98% of the core less the keep-out
Utilization after placement         54.5% of the core less the keep-out,
                                    51.8% of the whole core
==================================  ==========================================

The floorplan figure is measured by the floorplan stage and held to 52% within
0.5% by the floorplan check (``scripts/check_floorplan.py``). Sign-off's
``utilisation_pct`` divides the placed cells, taps and macros by the whole core
and is the 51.8% above.

12.2 Keep-out
-------------

The keep-out in the northeast corner, for the SM's thermal and process monitor,
is 277.344 / 4 = 69.336 um, rounded up to 69.552 um on the 0.432 um grid, by
172.8 / 5 = 34.560 um. It holds no rows, no cells and no M1 to M3 shapes, and
it reaches the die edge. M5 to M7 straps may cross it.

12.3 Regions
------------

The regions follow the data flow: hits and pushes enter from the west, launches
and pops leave to the south, rays drain east and the registers sit north. They
are listed below in um of die coordinates, as placed in the first integration
run. The strips are measured from the die edges.

================  ==========================  ================================
Region            Place                       Contents
================  ==========================  ================================
South strip       y 0 to 14.0                 launch and pop port registers
Stack row         y 14.0 to 56.0,             8 stack banks in four facing
                  x 13.8 to 204.6             pairs, pruning slices in each
                                              channel
Centre band       y 56.0 to 76.9              hit arbiter, insertion and stack
                                              control, part of the status
                                              table
Hit row           y 76.9 to 160.9,            8 hit banks in four facing
                  x 13.8 to 204.6             pairs, rank slices with their
                                              drain registers in each channel
North strip       y 160.9 to 175.0,           APB block, counters, scan ports
                  x 0 to 208.9
West strip        x 0 to 13.8                 hit and push skid buffers
East region       x 204.6 to 279.5,           culling store, rest of the
                  y 0 to 139.3                status table, drain scheduler,
                                              drain output registers
================  ==========================  ================================

The row heights are the bank heights (42 and 84 um), and with 14 um strips the
centre band takes the remaining 20.9 um. The status table is the densest logic
(about 1,950 um2, an estimate). It would fill about half of the centre band's
20.9 x 190.8 = 3,990 um2 by itself, so it is spread between the centre band and
the east region as placement shows.

12.4 Bank pairs and channels
----------------------------

In each pair the western bank is mirrored (MY) and the eastern bank is not, so
both pin edges face the channel between them. The channels are 12 um wide as
planned, and the pairs stand back to back 3 um apart with a placement blockage
between them. Macro origins are snapped to 0.432 um in x (the site and M5
grid) and to 0.048 um in y (the M4 grid, 14.016 and 76.944 um), so the channels
come out at 11.8 to 12.2 um and the gaps at 3.15 um. The row runs from x 13.824
to 204.640 um. The easternmost hit bank turns its pinless back to the keep-out,
4.23 um away, and that sliver is blocked. Stack banks use the same columns as
the hit banks above them.

The channel width is set by the rank slices. A pair's channel receives the two
banks' 534 signal pins and holds two rank slices with their drain registers:
2 x 3 x 128 = 768 flops and about 1,000 other cells, an estimated 480 um2. A
12 um channel offers 12 x 84 = 1,008 um2, so it is filled to about 48%, near
the block's target. Soft blockages 4 um deep, centred on the bank edges at each
end of a channel, hold the channel mouths open for routing.

Ranks run 0 to 7 from west to east. Only the shift links from rank 1 to 2, 3 to
4 and 5 to 6 cross a pair boundary. They run over the macros on M6, which is
the only layer that crosses the macros from east to west, and share its tracks
with any east-bound drain wiring.

The culling store stands unmirrored (pins facing west) in the east region at
x 216.432 um, one channel width east of the stack row, from y 14.016 um,
because its 33.6 um height would overhang the centre band into a bank row.

12.5 Pins
---------

The pins are placed by edge as listed below, each group spread evenly between
limits 7 um from its ends. West and east pins are on M4 and north and south
pins on M5, each on a routing track.

=====  =================================  =====  ============================
Edge   Interfaces                         Pins   Span
=====  =================================  =====  ============================
West   ``hit0_``, ``hit1_``, ``push_``    415    whole edge, hits above
                                                 pushes, so each group lies
                                                 roughly beside the row that
                                                 it feeds
South  ``launch_``, ``pop_req_``,         161    whole edge
       ``pop_``, ``core_clk``,
       ``core_rst_n``
East   ``drain_``                         275    up to 7 um below the
                                                 keep-out
North  ``scan_``, ``apb_``,               102    up to 7 um short of the
       ``apb_pclk``, ``apb_presetn``             keep-out
=====  =================================  =====  ============================

12.6 Power grid and routing
---------------------------

The grid uses M1 and M2 followpin rails and the straps listed below. The M7
straps are also the block's supply pins. The M5 straps cross every macro and
drop vias onto its M4 supply stripes. The rails stop at the keep-out, which has
no rows.

=====  ========  ========  ======================================
Layer  Width     Pitch     Role
=====  ========  ========  ======================================
M5     0.216 um  5.4 um    straps, and the macros' supply
M6     0.288 um  7.2 um    straps
M7     0.544 um  10.8 um   straps and supply pins
=====  ========  ========  ======================================

Static IR drop must stay within 2.5% of the supply on each rail, and the block
is one level and takes the whole share. For the analysis each hit bank draws
4.0 mW, each stack bank 2.5 mW and the culling store 2.0 mW, which is 8 x 4.0
+ 8 x 2.5 + 2.0 = 54 mW at ``RANKS`` = 8. A static analysis of the placed block
in the first integration runs, with the cells at a flat activity of 0.2 and
typical libraries, gave a worst drop of 1.94% on VDD and 1.78% on VSS. This is
an estimate and not the sign-off figure. Most of the drop lies in the M5 straps
and the M2 to M5 via stacks, and with M6 every 10.8 um the drop exceeded 2.5%.

Signal routing uses M2 to M7, and no net goes above M7. Global routing must
show no overflow in the channels between bank columns, and detailed routing
must reach every SRAM pin.

12.7 Ten ranks
--------------

Five pairs need 5 x 45.44 + 4 x 3 = 239.2 um of row, which from x 14 would end
at x 253, 44 um inside the keep-out's west edge. At ``RANKS`` = 10 the outline
grows by the same rule (about 19,944 um2 of macros, core about 294 x 184 um, an
estimate), the hit row keeps four pairs, and the fifth pair, ranks 8 and 9,
stands in the east region against the east strip, 3 um below the keep-out.

13. Sign-off Figures
====================

The figures that decide sign-off are listed below with the first result for
each. The three bench figures are defined in the Interface Specification.
Timing, routing and the sign-off IR analysis have not run yet.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - Figure
     - Definition
     - Bound
     - First result
   * - ``setup_slack_ns``
     - worst setup slack, every mode, SS corner, 5% OCV, extracted
       parasitics
     - >= 0
     - not run
   * - ``hold_slack_ns``
     - worst hold slack, FF corner included
     - >= 0
     - not run
   * - ``placed_cells``
     - placed standard cells without fill, decap and taps
     - <= 96,000
     - 57,238 (placement)
   * - synthesized cells
     - synthesized cell count
     - <= 144,000 (1.5 x the ceiling)
     - 54,414 (synthesis)
   * - plan utilization
     - (synthesized cell area + macro area) / (core - keep-out), floorplan
       check
     - 52% within 0.5%
     - 51.98% (floorplan)
   * - ``utilisation_pct``
     - cells, taps and macros over the whole core
     - reported
     - 51.8% (placement)
   * - ``die_area_um2``
     - die area
     - goal from RTL freeze
     - 48,902 um2 (floorplan)
   * - ``ir_drop_pct``
     - static drop on each supply net, as a share of the supply
     - <= 2.5
     - 1.94 VDD, 1.78 VSS (estimate, section 12.6)
   * - ``router_violations``
     - detailed-routing markers
     - 0
     - not run
   * - SLVT share
     - SLVT instances over ``placed_cells``, project script
     - <= 28%
     - not recorded
   * - ``bench_hit_rate``
     - workload run of the testbench
     - >= 0.5
     - 0.5 (section 6.2)
   * - ``bench_stack_rate``
     - workload run of the testbench
     - >= 1.0
     - 1.0
   * - ``bench_cull_latency_cycles``
     - workload run of the testbench
     - <= 8
     - passes (6 or 7 cycles by the hit's phase)

The flow results come from the first integration runs on the earlier RTL of
section 2.2. Project scripts also check the scan shift through every chain, a
four-state simulation in which no control output is unknown after reset, the
keep-out, pin sides, macro orientations and routing layers. Figures that rest
on the typical-only SRAM views are estimates.

14. Vt Plan
===========

SLVT cells may be at most 28% of the standard-cell instances (taps, fill and
decaps excluded), for the SM's leakage budget. Synthesis maps logic and flops
to LVT, and the scan flops swapped in after synthesis and the taps are LVT as
well. The cells that the RTL instantiates (clock gates and synchronizers) are
RVT. Timing repair after placement may move cells on failing paths to SLVT. A
project script (``scripts/check_vt.py``) counts the share on the placed
database.

15. Sizing Parameter RANKS
==========================

``RANKS`` is the ceiling of N. It sets the number of hit banks (``RANKS``),
the rank slices with their drain registers, and the drain beats
(``RANKS/2``). The stack depth of 8 and the 256 slots do not change with it.

The planned size is 48,000 placed instances and 17 macros, within a factor of
two. At ``RANKS`` = 8 the first integration run placed 57,238 standard cells
with 17 macros, about 19% above the planned instances and exact on the macros.
Six ranks would come nearer on instances but miss on macros, and ten would
move further off on both. ``RANKS`` therefore stays 8, and the planned size is
corrected to the measured count, which stays within the factor of two and the
sign-off ceiling of 96,000 cells. The run record "Sizing run: setting RANKS"
gives the figures for each setting and the reason. Nothing is padded or cut.

16. ECO Readiness
=================

The opaque clamp is planned as the next stepping. Inserting an opaque hit (flag
bit 88) will set the ray's culling distance to that hit's distance even before
N hits are held, and later hits beyond it will be discarded. The change lands
in stages C and W of the insertion engine. Stage C already exposes each slice's
compare bit and each rank's flags in ``rank_q`` and ``write_q``, and it already
issues the culling write. The clamp needs about 120 gates and at most four
flops.

Macros, the clock tree and the power grid are frozen for the ECO, and at most
400 cells may be added or moved. The centre band keeps free room beside the
insertion control for the new cells, and the clock leaves there keep spare
fanout, and the new flops join existing leaves and scan chains.

The Interface Specification, section 10, states the clamp stepping at the
ports and registers, and the ECO description "Opaque Clamp ECO" gives the logic
change, which needs no new flop.

17. Changes from the Reviewed Plan
==================================

The design differs from the plan that was reviewed in the points below. The
sections above describe the design as built.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Point
     - As built
     - Effect at the ports
   * - Hit arbiter (3.2)
     - Oldest first, with round robin only between hits accepted at the same
       edge.
     - Hits of one ray are inserted in acceptance order across both ports.
   * - Head check (3.1)
     - Registered in the cycle before each grant edge, for timing.
     - A hit is granted 2 or 3 edges after acceptance.
   * - Forward (3.4)
     - Applied when ``rank_q`` is loaded, not in stage C.
     - None, the result is the same.
   * - Culling write (3.5)
     - Issued from stage C, not stage W.
     - Culling latency 6 or 7 cycles.
   * - Stack stages (4.2)
     - Pushes and launches take two stages, and the pruning test two stages.
     - Push written 2 edges after acceptance, launch executed 2 edges after
       acceptance and at most once every three cycles, pop response after
       3 edges.
   * - Same-slot wait (4.3)
     - Applies to pushes and launches. Back-to-back pops of one slot forward
       the previous results instead.
     - None beyond latency.
   * - Drain read (6.2)
     - Waits up to 63 grant edges for a grant edge with no hit or for the
       read of an insertion that does not use it, which includes an
       insertion forwarded from the previous one, then takes an insertion
       slot.
     - ``hit_rate`` 0.5 in the workload run, and a first beat at most 137
       cycles after the ending pop.
   * - Drain registers (6.1)
     - One register of 128 bits in each rank slice takes the drain's bank
       data, in place of ``rank_q`` and the beat registers of the drain
       block.
     - None.
   * - New N (7.2)
     - Applied once no slot is active or finished and no launch is in flight.
       Draining rays do not hold it back.
     - ``launch_ready`` rises earlier than with every slot idle.

18. RTL Freeze
==============

The RTL is frozen at commit ``cafccec``, the change that gates the drain port
register in eight parts (section 6), which the clock tree stage of the first
full pass called for. The files under ``rtl/`` and the SRAM models under
``models/`` change after it only for a report line of a flow or sign-off run,
a finding of a design review, or a failing test, and each such change names
its cause in its commit and in the table below. The RTL of run F3 is that of
commit ``ce4dfc8``.

The changes after the freeze are listed below with their causes.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - Cause
   * - The distance compare of each rank slice moves to stage Q and is
       registered as ``distance_farther_q`` (section 3.3).
     - Run F2's sign-off: 720 of 970 failing setup paths started at
       ``rank_q``.
   * - Each slice keeps its own ``bank_address_q``, and synthesis may not
       merge them.
     - Run F2: synthesis had merged the eight into one register that drove
       every bank along the row.
   * - ``push_head_pointer_q`` and ``lookup_phase_q`` copy the push read
       pointer and the insertion phase for the lookups that they start.
     - Run F2's worst path, ``u_stack.push_read_pointer_q`` to
       ``u_stack.push_stage_depth_q[2]``, and the paths from
       ``u_insert.phase_q`` to the count lookup.
   * - The drain read of section 6.2 and the drain registers of section 6.1.
     - Design review finding D1 and the ``bench_hit_rate`` goal.

The opaque clamp of section 16 is the planned functional change after the
freeze.
