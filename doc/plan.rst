==============
Snipe-RCE plan
==============

Snipe-RCE keeps the reference counts of the 48K 4 KB frames that one slice of a deduplicating memory expander can map
more than once. Updates from the remap engine arrive four to a beat and pass a crossbar into six counter banks, each a
single-port SRAM that does read-modify-write on four-bit counters. A count that passes 14 moves to a DRAM overflow
table, which an overflow unit updates with atomic requests while holding later ops for the same frame. A frame whose
count reaches zero goes into one of four reclaim queues, and a sweeper returns it on the free port once the in-flight
table shows no access still using it. The overflow table base, a control register, counter read-back and the statistics
sit behind an APB slave on its own clock. The block is built flat, as one level, ``snipe_rce``, on ASAP7 at 900 MHz.

What is seen at the ports and registers is specified in the Snipe-RCE interface. This note covers the structure, the
floorplan and clocking, and derives the main sizes and margins.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - contents
   * - ingress
     - rce_ingress
     - port register, range and opcode decode, crossbar into the bank queues, ``upd_ready``, INSPECT injection
   * - bank queue (x6)
     - rce_bank_queue
     - flop FIFO of 16 entries, written by up to five lanes a cycle (four lanes and one INSPECT) in lane order
   * - bank (x6)
     - rce_bank
     - zeroing after reset, read-modify-write pipeline with forwarding, escape FIFO of 8 ops, one-entry RELEASE slot
   * - overflow unit
     - rce_overflow
     - 6-to-1 escape arbiter with a park register per bank, 32-entry table of frames with DRAM ops, request and
       response ports
   * - reclaim queue (x4)
     - rce_reclaim_queue
     - SRAM of 128 rows of four frames, packed through a partial-row register, holding at most 508 frames
   * - sweeper
     - rce_sweeper
     - pops up to two frames a cycle from one of the four queues, searches the in-flight table, requeues or frees
   * - in-flight table
     - rce_inflight
     - 64 entries, one allocate and one retire a cycle, three keys (two sweeper searches and the retire)
   * - associative table
     - rce_assoc_table
     - one key against every entry, used by both the overflow unit and the in-flight table
   * - registers
     - rce_regs, rce_stats
     - APB slave in the pclk domain, the crossing to clk, 14 statistics counters
   * - wrappers
     - rce_sram_bank, rce_sram_queue, rce_clock_gate, rce_sync
     - the only modules that name macros or kit cells

``NUM_BANKS`` is the sizing parameter, and the block is built with six banks (see Bank count). The slice then holds 48K
frames, each bank 8,192 counters as 256 rows of 32, and frames whose bank field is 6 or 7 are out of range. Bank b
pushes into reclaim queue b mod 4, so banks 0 to 5 feed queues 0, 1, 2, 3, 0 and 1, and every queue has a bank at 6 to
8 banks.

Bank pipeline
-------------

Edges are counted from the edge that accepts the beat (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - stage
     - action
   * - 0
     - A
     - beat captured in the ingress port register
   * - 1
     - X
     - lanes written into their bank queues in lane order, the INSPECT after them. An entry written into an empty queue
       is its head in the next cycle
   * - 2
     - R
     - queue head presented to the SRAM, which captures the read
   * - 3
     - D
     - SRAM read data captured in ``rd_q``, forwarding selects computed from row addresses
   * - 4
     - M
     - modify, one cycle from ``rd_q`` or a forwarded row to ``wb_q``
   * - 5
     - W
     - ``wb_q`` written into the SRAM when the update changed the row

Without a conflict an update writes exactly 5 edges after acceptance, against 7 allowed, which the latency run of the
bank unit testbench checks. We keep the two spare cycles as a timing reserve for the ingress and the queue-to-SRAM path,
and spend them only where a timing report shows the need. Writes win the single port, and a read starts only at an edge
where no write is due, so a bank serves one update every two cycles.

The row modified at M comes from one of two forwarding sources where the row address matches, else from ``rd_q``. The
younger is ``wb_q``, which holds the row of the update one stage ahead. The other is a copy of the single row written at
the D edge, the one write that this update's read missed. The selects come from row addresses one stage early, so M sees
only registered selects and updates to one row forward with no bubble. ``wb_q`` loads on every update, even one that
writes nothing (an error or an escape op), so that forwarding stays correct.

The wide data flops (``rd_q``, the written-row copy and the queue and escape FIFO entries) are not reset, only their
valid bits. ``wb_q`` is the exception, since the zeroing after a core reset writes its cleared contents into every row.
The zeroing takes 256 cycles, one row a cycle.

Ingress and bank queues
-----------------------

``upd_ready`` is a flop, so the test that sets it must also cover the beat that its current value may admit. It is high
only while, for every bank, the queue level, the lanes for that bank in the port register, four lanes when
``upd_ready`` is high, four for the next beat and one place for an INSPECT fit in the 16 entries::

   level + lanes in the port register + 4 x upd_ready + 4 + 1 <= 16

An INSPECT passes the same test one cycle before it is written and comes at least three edges after the previous one, so
each test covers at most one INSPECT.

Read start and the escape FIFO
------------------------------

A bank starts a read only when every later step of the op is sure to find room, so nothing after the read can stall.
This matters because the SRAM need not hold its output through a write. The room checks depend on the op. Only DEC and
RELEASE wait for reclaim room (``reclaim_room``), and only INC and DEC wait for escape room, so INSPECT, SHARE and INC
run while the reclaim queue has no room. Escape room counts every INC and DEC from its read until it leaves the FIFO, or
until the cycle after M when it pushed nothing. The RELEASE slot is served ahead of the queue.

* An escape op is registered for one cycle after M before it enters the FIFO, which keeps the counter logic away from
  the FIFO.
* A RELEASE marks dead every INC and DEC of its frame in the FIFO, an op waiting in that register included. Dead ops are
  dropped wherever they stand, oldest first, one per cycle, and counted as errors. Dropping only at the head could
  deadlock, because a table full of releasing entries would wait on dead ops behind a live head that needs a free entry.
* A bank holds one RELEASE at a time. ``release_ready`` is low from the slot load until ``release_done``, which follows
  the write and the drop of the last dead op.

Overflow unit
-------------

The overflow unit takes one escape op a cycle by round robin over the banks' FIFO heads and park registers. A search
takes two cycles, a compare into the table's tag registers and a decision from them. Each table entry holds a frame, its
state, the request it has due and separate pending INC and DEC counts of 6 bits, so that pending ops are always INCs
followed by DECs. The tag is the entry index with a three-bit reset generation.

* An op with no match takes a free entry, and its first request is due. An ESC_INIT always takes a new entry. An INC or
  DEC that matches a live entry joins it by raising a pending count, and one that matches only a releasing entry is an
  error. An op that matches both goes to the live entry.
* A bank has at most one op being searched or parked at a time, and every op of a frame comes from that frame's own
  bank. A search therefore always sees the entries made by earlier ops of its frame, without comparing with the ops
  granted in the cycles before it, and an assertion checks this. This is how R1 of the Snipe-RCE design review is met.
  The cost is one op per three cycles from any one bank, while the arbiter still takes one op a cycle over the banks.
* An op that must wait is held in its bank's park register, and the arbiter skips that bank meanwhile. An op parks when
  it is an INC that meets pending DECs, when the pending count it needs is at its limit of 63, when its entry is in the
  middle of processing a response, or when the table is full, which holds only that bank. An op parked on an entry
  retries after that entry's response, and any other after any entry frees. Parking an op whose entry is processing a
  response is how R2 is met in the overflow table.
* The next ADD's delta is computed when the response arrives. With a returned count C, a pending INCs and b pending
  DECs, min(b, C + a) DECs go out in one ADD of a - min(b, C + a) and the rest are errors. A delta of zero frees the
  entry. A zero response ends the entry, counts its pending ops as errors and makes it due for a RELEASE.
* Due ADDs leave ahead of the first requests of new entries, lowest entry first. A hold register takes a request while
  the port stalls, so ``ovf_req_ready`` never reaches the pick logic.
* RELEASE offers go to the frame's bank one at a time, lowest entry first. A released entry frees once no parked op
  points at it, so that such an op still finds the entry and is counted as an error.
* The generation register has no reset and advances when the synchronized core reset is first seen. In a four-state
  simulation it therefore starts unknown, and no response is accepted until a run gives it a value. Simulation from a
  random start, and silicon, are unaffected.
* A response taken in the first cycle of a core reset is discarded without being counted.

Reclaim queues and sweeper
--------------------------

* A reclaim queue packs frames four to a macro row and takes up to two bank pushes and two requeues a cycle. It holds at
  most 508 frames, counting those in the queue and those that the sweeper holds from it, so the tail row never shares a
  macro row with the row being fetched. Its room flag is high while that total is at most 500, which leaves space for
  the pushes already past their room check, and a requeue never waits.
* The sweeper pops one queue a cycle, up to two frames, lane 0 first, by round robin. A queue whose last pop came back
  entirely in flight is skipped for 31 cycles while another queue has frames. Without this a queue of frames in flight
  took half the pops, and the rate fell to 0.5 frames a cycle.
* The sweeper holds at most 16 frames, from the pop until the frame is requeued or has left on the free port.
* The unit testbench measured 2.0 frames a cycle with the queues backlogged, 1.35 to 1.68 with a share of the frames
  held in flight, and 1.17 with ``free_ready`` high in 60% of cycles.

In-flight table
---------------

* An allocate writes the lowest free entry and a retire clears the lowest matching one. Each sweeper key and the retire
  have their own compare array over the 64 entries.
* The entry that a retire is clearing is left out of every reduction in that cycle, so a second retire of the same frame
  in the next cycle takes the frame's other entry.
* ``search_hit`` covers every allocate presented on the port no later than the key's own cycle, whether taken or still
  held there. A retire presented two or more cycles before a key's cycle is always seen by it. A retire never matches an
  allocate taken in the same cycle.

rce_assoc_table follows The MPPC Project Final Report, section 2.1.1 (The associative processing element). Each entry
holds its data word and an activity bit, the key and a mask are compared with every entry in parallel, the result is
kept in a tag register per entry, and the search gives some-match and the first tagged entry. Compare and reduction are
registered apart because each key fans out to every entry's comparator. The overflow unit uses it with 32 entries and
one key, the in-flight table with 64 entries and three keys.

Protocol models
===============

Two Murphi models in model/ check the escape protocol and the bank pipeline before and beside the RTL. ``make model``
runs both, outside CI, in about four minutes on two threads (rumur, its C built with -O2 -mcx16, idle fields
undefined). Each checks ownership (one entry per frame, one RELEASE per zero), data (the DRAM word and the counter
against a logical count in acceptance order), order and deadlock, and a message that a state does not expect is an
error.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - run
     - size
     - states
     - time
   * - escape-frames
     - two frames of one bank, one table entry
     - 8,645,004
     - 113 s
   * - escape-entries
     - one frame, two entries, pending limit 2
     - 2,220,580
     - 51 s
   * - pipeline
     - one bank, two frames in separate rows
     - 2,207,919
     - 57 s

Each fix of the design review was taken out of a model in turn, and every such variant fails with a trace. Two
findings changed the specification:

* A SHARE sent after an escaped frame's last DEC and before its RELEASE sees either 15 (error) or 0 (count 2),
  depending on DRAM latency. The interface now leaves that outcome open, and a correct remap engine never sends it.
* A request still in the fabric at a core reset can be performed after a new INIT of its frame. Its response is
  dropped by the generation, but its write is not. The interface now requires the fabric to perform every request
  taken before a core reset ahead of those taken after it.

The writer of the models had to settle these points, which the RTL follows:

* A search whose match vanishes in the cycle of its reduction may take an entry freed in that cycle.
* An op that joins an entry in the cycle of its response, or of forming its ADD, is seen by both.
* A DEC that reaches a due entry beyond its known count is an error at once.
* An entry drains after its bank takes the RELEASE. Ops in the search then are errors, and the entry frees when the
  last of them has finished.
* The escape FIFO needs at least three entries, or the read stop slows the bank.

The models leave out the following. The escape model has one bank, handles its updates one at a time, scales the
escape value from 15 to 3, sends INC and DEC on a zero count only while a RELEASE is awaited, has one core reset and
two generations, and has no INSPECT, APB, reclaim queue or zeroing. Its search follows the plan's two-cycle window,
while the RTL meets R1 by allowing one op per bank in the search, which an assertion and the unit bench check. The
pipeline model takes one lane per cycle, with a queue of two, an escape FIFO of three and a reclaim room of three, and
has no INSPECT or reset. Larger sizes (two banks, or two frames with two entries) passed 15 million states without
finishing in 400 s.

RTL freeze
==========

The RTL is frozen as of the commit that adds this section. The first whole sign-off of the six-bank layout passed
every layout, timing, IR, DRC and LVS check, and the bench, coverage and mutants checks pass on the RTL as it
stands. From here on an RTL change needs a reason from a report, a review or a failing test, and the reason goes
into its commit. The south-edge port order that the remap engine follows is written down at the freeze in
``doc/south_port_order.csv``, made from the routed layout by ``make port-order``, and summarized by group in the
integration notes, section Pins.

Since the freeze only simulation checks have changed. The random-start runs showed the units' state checks firing
before the first synchronized reset had acted, so every unit's checks now wait for that reset. That code stands
under ``ifndef SYNTHESIS``, and synthesis gives a byte-identical netlist. The kit update is taken by the ECO on the
frozen database, and the frozen RTL and flow scripts rebuild that database unchanged.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 44

   * - store
     - count
     - macro or flops
     - use
   * - counter bank
     - 6
     - fakeram_256x128
     - 256 rows of 32 four-bit counters, single port, not reset, zeroed after a core reset
   * - reclaim queue
     - 4
     - fakeregfile_128x64
     - 128 rows of four 16-bit frames, one read and one write port
   * - bank queue
     - 6
     - flops
     - 16 entries of row, slot, op and INSPECT flag
   * - escape FIFO
     - 6
     - flops
     - 8 entries of op kind and frame
   * - overflow table
     - 1
     - flops
     - 32 entries of frame, state, due request and pending counts
   * - in-flight table
     - 1
     - flops
     - 64 entries of valid and frame
   * - statistics
     - 1
     - flops
     - 14 counters of 32 bits

The SRAM chip enables are held off while ``scan_en`` is high. Their Liberty views are a single typical view (0.7 V,
25 C), which we use at every corner with a 10% derate on the macros' own delays. Every SRAM figure below is therefore an
estimate.

Clocks, modes and scan
======================

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - clock
     - port
     - func
     - shift
     - drives
   * - clk
     - clk
     - 1.111 ns
     - 10 ns
     - all core logic and the ten macros
   * - pclk
     - pclk
     - 10 ns
     - 10 ns
     - the APB slave and its half of the crossing

The two clocks are asynchronous. Every register access that needs the core crosses by a four-phase request and
acknowledge, each direction through a two-flop synchronizer, with the address and data held stable while they cross.
Each reset pin passes a two-flop synchronizer in its own domain, and all flops reset synchronously, so scan needs no
reset bypass.

There are two modes, ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1), whose settings are listed under
Constraints. Every flop is a scan flop. Chains 0 to 14 hold the clk registers and chain 15 the pclk registers, so no
chain crosses a domain. The chains are stitched by placement.

Clock gates are ICG cells behind rce_clock_gate, with the test enable on ``scan_en``. They gate the wide bank registers
(``rd_q``, ``wb_q`` and the written-row copy), the overflow and in-flight table entries and the statistics.

clk enters on the west edge at the height of the south band. The tree runs along the band and up each bank channel, and
the SRAM clock pins hang on the same tree as the registers, not on a tree of their own, so the read path and the hold
check into each macro see little skew. pclk feeds only the APB logic in the south-west corner.

Constraints
-----------

The constraints are written per mode and arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - func
     - shift
   * - clk
     - 1,111 ps
     - 10 ns
   * - pclk
     - 10 ns, asynchronous to clk
     - 10 ns
   * - uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - derates, early and late
     - 5%, and 10% on the SRAM macros' cell delays
     - as in func
   * - port budgets
     - as in the Snipe-RCE interface
     - 4.0 ns on every port but ``scan_en``
   * - scan ports
     - ``scan_en`` held at 0, chains 445 ps on clk, chain 15 4.0 ns on pclk
     - ``scan_en`` held at 1, chains 4.0 ns
   * - drivers and loads
     - BUFx4_ASAP7_75t_R on every input, 4 fF on every output
     - as in func

The macros take 10% on their own delays because their views are typical only. Budgets count from the mean clock
arrival at the port registers. The scan ports are idle in func mode but still take 40% of their clock's period,
because the sign-off refuses a zero budget. The layout reads the func constraints with ``scan_en`` left free, so
that shift paths get hold repair, and ``scan_en`` then takes 445 ps as well.

The func mode has these timing exceptions, and shift mode has none.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - paths
     - bound
     - reason
   * - from ``rst_n``
     - maximum delay 1,111 ps, no hold check
     - asynchronous pin into a two-flop synchronizer on clk, bounded to one period of that clock
   * - from ``presetn``
     - maximum delay 10 ns, no hold check
     - asynchronous pin into a two-flop synchronizer on pclk
   * - pclk to clk and clk to pclk
     - maximum delay 1.111 ns each way, no hold check
     - the register crossing holds its data stable while the request or acknowledge passes a two-flop synchronizer,
       so only the skew between bits needs a bound

Floorplan
=========

::

   north +-------------------------------------------------------------------+
         | B0 |   ch    | B1  Q0|c|Q1  B2 |   ch    | B3  B4 |   ch    | B5  |  banks, 84 um
         |    |         |     Q2|c|Q3     |         |        |         |     |
         |-------------------------------------------------------------------|
   west  | APB  overflow unit  sweeper  ingress, crossbar  in-flight, free   |  south band
   pins  +-------------------------------------------------------------------+
   south:  ovf_req    ovf_rsp        upd               inflt     free

* The six bank macros stand along the north edge as three facing pairs. The left macro of a pair is mirrored (MY) and
  the right one is R0, so the pin edges of both face a common channel of at least 15 um, where the two banks' pipelines
  sit. The channels share the width that the row leaves. Read data pins lie in the lowest 37 um of each macro, nearest
  the logic, and the address, control and clock pins at the top.
* Neighbouring pairs and the queue stack stand with a gap of two halos (2.16 um) between them. Each macro is moved by
  up to two sites so that an M4 track runs through its pins.
* The four queue macros stand in two facing pairs around a 10 um channel, one pair above the other, between the first
  and second bank pair. The sweeper sits below them, and its free-port registers sit at the east end by their pins.
* The south band holds the port logic in the order of the south pins. Macros stay out of it, since all five wide
  interfaces converge there.
* The five wide interfaces sit on the south edge in the remap engine's port order, west to east: overflow request,
  overflow response, update, in-flight and free frame. APB, clocks, resets and scan go on the west edge.
* Signals use M1 to M7. The grid has rails on M1 and M2, straps on M5 and M6 that also strap the macros' M4 supply pins,
  sparse M7 straps that join M6 to M8 (both run east-west), and a mesh on M8 and M9 with the block's supply pins on M9.

The pin order within each group is given in the Snipe-RCE integration notes, section Pins.

Sizes and margins
=================

Bank count
----------

``NUM_BANKS`` moves the size most. A trial synthesis of the flat block at SS, with LVT and RVT cells and every register
kept, gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - NUM_BANKS
     - cells
     - registers
   * - 8
     - 68,247
     - 14,116
   * - 7
     - 63,020
     - 13,071
   * - 6
     - 57,434
     - 12,026

We build with six banks, the value in the accepted range nearest the planned 52,000 cells. The block is still 10% over,
because it holds about 12,000 registers against the 8,700 that we first estimated. Each bank brings about 1,045 of
them, mostly in a 16-entry queue with five write ports, ``rd_q``, ``wb_q``, the written-row copy and an 8-entry escape
FIFO. The 64-entry in-flight table with its three compare arrays and the 32-entry overflow table add a fixed share.
Synthesis also keeps every register, so that the equivalence check of the sign-off can pair them. No function is cut,
and nothing is added to reach a size.

Core size
---------

The outline is fixed since RTL freeze. It was derived from the floorplan of the frozen netlist, which measured the
cells with every flop at the area of its scan twin. The die is 1.5 times as wide as it is high, and the core lies
2.16 um inside it, so a die height h gives a core of (1.5 h - 4.32) x (h - 4.32) um.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - item
     - figure
     - basis
   * - 57,434 cells with scan flops
     - 9,116.8 um2
     - floorplan of the frozen netlist
   * - 6 banks and 4 queue macros
     - 9,550.5 um2
     - LEF
   * - core at 53% utilization
     - 35,221 um2
     - (9,116.8 + 9,550.5) / 0.53
   * - die height h
     - 156.84 um
     - (1.5 h - 4.32) (h - 4.32) = 35,221
   * - rows of 0.27 um
     - 565
     - (h - 4.32) / 0.27, rounded
   * - sites of 0.054 um
     - 4,277
     - (1.5 h - 4.32) / 0.054, rounded
   * - core
     - 230.958 x 152.550 um
     - rows and sites
   * - die
     - 235.278 x 156.870 um, 36,908 um2
     - core and margin

The rows, sites and margin are settings of the flow, which the floorplan takes as given instead of computing them from
the netlist that it reads. The layout check holds the core to them, the starting utilization to 53% and the aspect ratio to 1.5. The
specification's limits hold the die area between 36,500 and 36,950 um2.

The macros take about half of the design area, so the standard cells fill about 35% of the area left to them. The spare
area sits mostly in the south band, where the five interfaces need the routing.

Macro row
---------

The north row needs 6 x 16.72 um of banks, three bank channels of at least 15 um and the queue stack of 2 x 8.36 um
around its 10 um channel, 172.0 um in all. The macro widths and the queue channel are rounded up to whole sites, three
gaps of 2.16 um separate the pairs and the stack, and two sites are kept for the moves onto the pin tracks, which brings
the least row to 178.8 um. Against the core width of 230.958 um this leaves about 52 um, which widens each bank
channel to 32.35 um. The queue macros move to the ends of the south band only below 178.8 um, which a
1.5:1 outline cannot reach at this area. The stack of two queue pairs is 69.4 um tall with its gap, within the 84 um
of the bank row.

Channels
--------

A bank presents 128 read data pins in its lowest 37 um, at a pitch of 0.29 um on M4, against 0.048 um tracks, so the
pins themselves leave the channel room. A channel holds the wide registers of its two banks, ``rd_q``, ``wb_q`` and the
written-row copy, 768 flops or about 280 um2, and their muxes beside them. That is a tenth of a 32 um channel's
2,700 um2, and a fifth of the 1,260 um2 at the least width of 15 um. The queue macros' 10 um channel holds only the
partial-row registers, the head buffers and the read and write ports of four queues.

Pins
----

The south edge carries 254 pins: 66 for the overflow request, 42 for the response, 74 for the update port, 36 for the
in-flight ports and 36 for the free port. They are spread evenly from 2 um inside each end of the core, with one empty
slot between groups, so 258 slots share about 227 um at a pitch of 0.864 um, or 18 M5 tracks a pin (estimate). The
groups then take about 57, 36, 64, 31 and 31 um, which puts the update pins, at about 97 to 161 um from the west end,
under the middle of the band and below the crossbar. The west edge carries 118 pins (81 APB, 4 clock and reset, 33
scan) on M4 at a pitch of 0.48 um, again with a slot between groups. They take the lowest 60 um of the core's height,
within the south band.

Port budgets
------------

The budgets count from the mean clock arrival at the port registers. Inside the block, a port path gets the period less
the outside budget and the setup uncertainty of 35 ps, and the 5% late derate takes a further share of that.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - ports
     - outside
     - inside, 1111 - outside - 35
     - after the 5% derate
   * - upd_*, inflt_*
     - 445 ps
     - 631 ps
     - 601 ps
   * - ovf_*
     - 555 ps
     - 521 ps
     - 496 ps
   * - free_*
     - 500 ps
     - 576 ps
     - 549 ps
   * - apb_* (pclk, 10 ns)
     - 4.0 ns
     - 5,965 ps
     - 5,681 ps

Every port path is one flop and its wire, except that the APB inputs feed the address decode directly, so that local
register accesses need no wait state. Their 4.0 ns budget leaves 6 ns of the pclk period for the decode. On the
tightest path, the overflow outputs, an LVT scan flop at SS takes about 73 ps from clock to output, which leaves about
420 ps for wire and buffering across the south band. The long routes from the overflow unit to its pins are where the
later kit update adds capacitance, and we keep setup margin and room for upsizing beside them.

Modify path
-----------

The modify path runs from ``rd_q`` or a forwarded row to ``wb_q``: the forwarding mux under registered selects, the
32-to-1 counter select, the opcode and value decode, the four-bit increment or decrement, and the merge back into the
row. That is about 12 to 15 gate levels. The budget is 1,111 ps less 35 ps of uncertainty and 24 ps of setup (LVT scan
flop at SS), divided by the 1.05 derate, less 73 ps of clock-to-output, which leaves 929 ps for the logic. At 40 to
50 ps a level in LVT at SS, read from the Liberty at a fanout of two to four, the logic takes about 480 to 750 ps, so
the path closes without SLVT (estimate).

.. note:: The modify path's slack from the first synthesis at SS replaces this estimate. Measured figure pending.

SRAM paths
----------

The SRAM's clock-to-output is 218 ps in its Liberty, 240 ps after the 10% derate. The read into ``rd_q`` then has
1,111 - 35 - 33 (setup, RVT) - 240 = 803 ps for the wire from the macro pin into the channel, which is a few microns
long (estimate).

The SRAM inputs need 50 ps of setup and 50 ps of hold. Into the SRAM, the path from the queue head, the RELEASE slot,
the zeroing counter or ``wb_q`` has about 1,026 ps less the derate, and the address pins sit near the top of the macro,
about 80 um from the south band.

Hold at FF is the SRAM's harder check. An LVT flop at FF gives 36 to 39 ps of clock-to-output, against 50 ps of hold,
8 ps of hold uncertainty and a few ps of derated skew between the branches that feed the flop and the macro. Each input
pin that is fed straight from a flop then needs about two hold buffers of 12 to 17 ps, and up to four on the lightest
paths. Over 1,404 macro input pins (138 for each bank, 144 for each queue macro) that is some 2,800 to 5,600 buffers
(estimate), which the cell budget must allow for.

.. note:: The hold buffer count from the first routed run replaces this estimate. Measured figure pending.

Throughput
----------

Six banks at one update every two cycles give 3 updates a cycle. The requirements scale the sustained rate to a quarter
of the bank count, 1.5 updates a cycle at six banks, but the workload target in the specification's limits stays at 2.0,
and the workload run measures against 2.0. Each bank then runs at about two thirds of its rate. A beat is taken only
when it is sure to fit, so the queues absorb beats whose four lanes land in one bank. The bank path's unit testbench
measured 3.29 updates a cycle at eight banks. The sweeper pops two frames a cycle against the one required, which leaves
headroom for requeues and for cycles with ``free_ready`` low.

.. note:: The workload run's updates per cycle at six banks comes from the top testbench and is not yet known. It is
   entered here, with the reclaim run's reclaims per cycle, once that testbench has run. Measured figures pending.

Flat timing
-----------

The block is flat, so the sign-off's timing on the routed block is its flat timing and needs no separate run across
levels.
