==============
Snipe-RCE plan
==============

Snipe-RCE keeps the reference counts of the 64K 4 KB frames that one slice of a deduplicating memory expander can map
more than once. Updates from the remap engine arrive four to a beat and pass a crossbar into eight counter banks, each a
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
   * - bank queue (x8)
     - rce_bank_queue
     - flop FIFO of 16 entries, written by up to five lanes a cycle (four lanes and one INSPECT) in lane order
   * - bank (x8)
     - rce_bank
     - zeroing after reset, read-modify-write pipeline with forwarding, escape FIFO of 8 ops, one-entry RELEASE slot
   * - overflow unit
     - rce_overflow
     - 8-to-1 escape arbiter, 32-entry table of frames with DRAM ops, request and response ports
   * - reclaim queue (x4)
     - rce_reclaim_queue
     - SRAM of 128 rows of four frames (512 frames), packed through a partial-row register
   * - sweeper
     - rce_sweeper
     - pops two frames a cycle over the four queues, searches the in-flight table, requeues or frees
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

Bank b pushes into reclaim queue b mod 4, so every queue has at least one bank at 6 to 8 banks. ``NUM_BANKS`` is the
sizing parameter. At 8 banks the block holds 64K frames, each bank 8,192 counters as 256 rows of 32.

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

An update thus reaches its write 5 cycles after acceptance, against 7 allowed. We keep the two spare cycles as a timing
reserve for the ingress and the queue-to-SRAM path, and spend them only where a timing report shows the need. Writes
win the single port, and a read starts only at an edge where no write is due, so a bank serves one update every two
cycles.

The row modified at M is the youngest of ``wb_q`` and the last-written row copy where the row address matches, else
``rd_q``. The selects come from row addresses one stage early, so M sees only registered selects and consecutive
updates to one row run without a bubble. ``wb_q`` loads on every update, even one that writes nothing (an error or an
escape op), so that forwarding stays correct.

A bank starts a read only while its reclaim queue has room (``reclaim_room``) and its escape FIFO can take every update
that the bank has in flight after the read. Nothing after the read can then stall, which matters because the SRAM need
not hold its output through a write. The RELEASE slot is served ahead of the queue and needs reclaim room, but is exempt
from the escape FIFO condition.

Overflow, reclaim and in-flight
-------------------------------

* The overflow unit takes one escape op a cycle by round robin over the banks' FIFO heads. Each table entry holds a
  frame, the known count and separate pending INC and DEC counts, so that pending ops are always INCs followed by DECs.
  A search also compares with the ops granted in the two cycles before it and ignores entries freed in the cycle of its
  reduction. The tag is the entry index with a three-bit reset generation.
* A reclaim queue takes up to two bank pushes and two requeues a cycle. Its room flag keeps space for at least 8 more
  bank pushes beyond the frames that the sweeper holds from it, so a requeue never waits.
* The in-flight table masks its tags with the entries still valid and not cleared in the cycle of the reduction, and a
  retire also leaves out the entry chosen by the retire one stage ahead. A sweeper hit also covers allocates taken
  during its search and one presented on the port but not yet taken.

rce_assoc_table follows The MPPC Project Final Report, section 2.1.1 (The associative processing element). Each entry
holds its data word and an activity bit, the key and a mask are compared with every entry in parallel, the result is
kept in a tag register per entry, and the search gives some-match and the first tagged entry. Compare and reduction are
registered apart because each key fans out to every entry's comparator. The overflow unit uses it with 32 entries and
one key, the in-flight table with 64 entries and three keys.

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
     - 8
     - fakeram_256x128
     - 256 rows of 32 four-bit counters, single port, not reset, zeroed after a core reset
   * - reclaim queue
     - 4
     - fakeregfile_128x64
     - 128 rows of four 16-bit frames, one read and one write port
   * - bank queue
     - 8
     - flops
     - 16 entries of row, slot, op and INSPECT flag
   * - escape FIFO
     - 8
     - flops
     - 8 entries of op kind and frame
   * - overflow table
     - 1
     - flops
     - 32 entries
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
     - all core logic and the twelve macros
   * - pclk
     - pclk
     - 10 ns
     - 10 ns
     - the APB slave and its half of the crossing

The two clocks are asynchronous. Every register access that needs the core crosses by a four-phase request and
acknowledge, each direction through a two-flop synchronizer, with the address and data held stable while they cross.
The constraints bound every path between the clocks to one clk period and check no hold on them. Each reset pin passes
a two-flop synchronizer in its own domain, and all flops reset synchronously, so scan needs no reset bypass. The pins
themselves are bounded by a maximum delay of one period of their synchronizer's clock.

There are two modes. In ``func`` (``scan_en`` = 0) the port budgets of the interface apply. In ``shift``
(``scan_en`` = 1) both clocks run at 100 MHz and every port has 4.0 ns, the APB budget at the same rate. Every flop is a
scan flop. Chains 0 to 14 hold the clk registers and chain 15 the pclk registers, so no chain crosses a domain. The
chains are stitched by placement.

Clock gates are ICG cells behind rce_clock_gate, with the test enable on ``scan_en``. They gate the wide bank registers
(``rd_q``, ``wb_q`` and the write-data copies), the overflow and in-flight table entries and the statistics.

clk enters on the west edge at the height of the south band. The tree runs along the band and up each bank channel, and
the SRAM clock pins hang on the same tree as the registers, not on a tree of their own, so the read path and the hold
check into each macro see little skew. pclk feeds only the APB logic in the south-west corner.

Floorplan
=========

::

   north +-------------------------------------------------------------------+
         | B0 |ch| B1  B2 |ch| B3  Q0|c|Q1  B4 |ch| B5  B6 |ch| B7           |  banks, 84 um
         |    |  |        |  |     Q2|c|Q3       |  |        |  |            |
         |-------------------------------------------------------------------|
   west  | APB  overflow unit  ingress, crossbar  sweeper  in-flight, free   |  south band
   pins  +-------------------------------------------------------------------+
   south:  ovf_req    ovf_rsp        upd               inflt     free

* The eight bank macros stand along the north edge as four facing pairs. The left macro of a pair is mirrored (MY) and
  the right one is R0, so the pin edges of both face a common channel of 15 um, where the two banks' pipelines sit.
  The backs of neighbouring pairs abut. Read data pins lie in the lowest 37 um of each macro, nearest the logic, and the
  address, control and clock pins at the top.
* The four queue macros stand in two facing pairs around a 10 um channel, one pair above the other, in the middle of
  the row. The sweeper sits below them, east of the crossbar, and its free-port registers sit at the east end by their
  pins.
* The south band holds the port logic in the order of the south pins. Macros stay out of it, since all five wide
  interfaces converge there.
* The five wide interfaces sit on the south edge in the remap engine's port order, west to east: overflow request,
  overflow response, update, in-flight and free frame. APB, clocks, resets and scan go on the west edge.
* Signals use M1 to M7. The grid has rails on M1 and M2, straps on M5 and M6 that also strap the macros' M4 supply pins,
  sparse M7 straps that join M6 to M8 (both run east-west), and a mesh on M8 and M9 with the block's supply pins on M9.

.. note:: The pin order within each group is to be written here at RTL freeze.

Sizes and margins
=================

Core size
---------

Until the first synthesis the cell area is an estimate, from the planned count of about 8,700 scan flops and 43,000
other cells. The flop area is that of SDFHx1 in the Liberty and the other cells are taken at an average of 0.07 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - item
     - area (um2)
     - basis
   * - 8,700 scan flops at 0.3645 um2
     - 3,170
     - estimate
   * - 43,000 other cells at 0.07 um2
     - 3,010
     - estimate
   * - 8 banks at 16.72 x 84 um
     - 11,236
     - LEF
   * - 4 queue macros at 8.36 x 33.6 um
     - 1,124
     - LEF
   * - total
     - 18,540
     - estimate
   * - core at 53% utilization
     - 34,980
     - estimate
   * - core at 1.5:1
     - 229.1 x 152.7 um
     - estimate

.. note:: The measured cell area from the first synthesis replaces the two estimated rows, and the core size follows
   from it. Measured figure pending.

The macros take two thirds of the design area, so the standard cells fill only about 27% of the area left to them. The
spare area sits mostly in the south band, where the five interfaces need the routing.

Macro row
---------

The north row needs 8 x 16.72 um of banks, four bank channels of 15 um and the queue stack of 2 x 8.36 um around its
10 um channel, 220.5 um in all. Against the estimated core width of 229.1 um this leaves 8.6 um. We keep at least
1.5 um beyond the row for the end margins, so the row stays as drawn while the core is at least 222 um wide. Below that
the queue macros move to the ends of the south band. The stack of two queue pairs is 67.2 um tall, within the 84 um of
the bank row.

Channels
--------

A bank presents 128 read data pins in its lowest 37 um, at a pitch of 0.29 um on M4, against 0.048 um tracks, so the
pins themselves leave the channel room. A 15 um channel holds the wide registers of its two banks, ``rd_q``, ``wb_q``
and the last-written row copy, 768 flops or about 280 um2 of the channel's 1,260 um2, and their muxes beside them. The
queue macros' 10 um channel holds only the partial-row registers and the read and write ports of four queues.

Pins
----

The south edge carries 254 pins: 66 for the overflow request, 42 for the response, 74 for the update port, 36 for the
in-flight ports and 36 for the free port. At an even spread over 229 um that is one pin every 0.9 um, or about 19 M5
tracks a pin, so the edge has room to spare. The groups then take about 60, 38, 67, 32 and 32 um, which puts the update
pins under the middle of the band, below the crossbar. The west edge carries 118 pins (4 clock and reset, 33 scan and
81 APB) on 152.7 um.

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

Every port path is one flop and its wire. On the tightest, the overflow outputs, an LVT scan flop at SS takes about 73
ps from clock to output, which leaves about 420 ps for wire and buffering across the south band. The long routes from
the overflow unit to its pins are where the later kit update adds capacitance, and we keep setup margin and room for
upsizing beside them.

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
paths. Over 1,680 macro input pins (138 for each bank, 144 for each queue macro) that is some 3,400 to 6,700 buffers
(estimate), which the cell budget must allow for.

.. note:: The hold buffer count from the first routed run replaces this estimate. Measured figure pending.

Throughput
----------

Eight banks at one update every two cycles give 4 updates a cycle against the 2 required on uniform indices, so each
bank runs at about half its rate at the required load. A beat is taken only when it is sure to fit, so the queues
absorb beats whose four lanes land in one bank. At 6 banks the capacity is 3 a cycle and the requirement falls to 1.5.
The sweeper pops two frames a cycle against the one required, which leaves headroom for requeues and for cycles with
``free_ready`` low.

.. note:: The workload run's updates per cycle and the reclaim run's reclaims per cycle are entered here once the
   testbench has run. Measured figures pending.

Flat timing
-----------

The block is flat, so the sign-off's timing on the routed block is its flat timing and needs no separate run across
levels.
