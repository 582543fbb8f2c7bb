====================
Snipe-RCE interface
====================

Snipe-RCE keeps the reference counts of the 48K 4 KB frames that one slice of a deduplicating memory expander can map
more than once. The remap engine sends count updates on the update port. Counts above 14 move to an overflow table in
DRAM, which the block updates through the overflow request and response ports. A frame whose count falls to zero is
handed back on the free port once no access in flight still uses it, and the remap engine reports those accesses on the
in-flight ports. The overflow table base, a control register, counter read-back and the statistics sit behind an APB
slave.

This note specifies what is seen at the ports and registers, in enough detail for a testbench to predict it. Everything
not stated here, such as the exact cycle of an output, is left to the implementation, and a testbench must not depend
on it.

Frames and counts
=================

A frame index is 16 bits. The block is built with ``NUM_BANKS`` counter banks (6 to 8, 6 as built, which gives 48K
frames). The fields of an index are:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - [15:13]
     - bank
     - counter bank, out of range when ``NUM_BANKS`` or more (6 and 7 as built)
   * - [12:5]
     - row
     - row of the bank's SRAM
   * - [4:0]
     - slot
     - one of the 32 four-bit counters in the row

Frames referenced only once keep an implicit count of one in the remap table and have no counter here. Each tracked
frame has a four-bit counter:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - counter
     - meaning
   * - 0
     - not tracked here (the frame is free, or has an implicit count of one in the remap table)
   * - 1 to 14
     - the reference count
   * - 15
     - the count lives in the DRAM overflow table, as a 32-bit word at ``OVF_BASE + 4 * frame``

Update opcodes
--------------

Each lane of an update carries a two-bit opcode:

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 16 14 18 16

   * - upd_op
     - name
     - counter 0
     - counter 1
     - 2 to 13
     - counter 14
     - counter 15
   * - 0
     - NOP
     - lane empty
     - lane empty
     - lane empty
     - lane empty
     - lane empty
   * - 1
     - INC
     - error INC_ZERO, no change
     - +1
     - +1
     - becomes 15, overflow INIT
     - overflow ADD +1
   * - 2
     - DEC
     - error DEC_ZERO, no change
     - becomes 0, frame to reclaim
     - -1
     - -1
     - overflow ADD -1
   * - 3
     - SHARE
     - becomes 2
     - error SHARE, no change
     - error SHARE, no change
     - error SHARE, no change
     - error SHARE, no change

A count stays in DRAM once it has moved there, whatever value it falls to, until the DRAM table returns zero. The block
then writes 0 into the frame's counter and sends the frame to reclaim. Errors change no state. Each error class has its
own statistics counter (see Statistics).

Logical count
-------------

A testbench can predict every outcome from a logical count ``n`` and an escape flag ``e`` for each frame, both zero
after a core reset. Updates are applied in acceptance order, which is beat order and then lane 0 to 3 within a beat:

* SHARE: if ``n = 0`` then ``n`` becomes 2, else error SHARE.
* INC: if ``n = 0`` then error INC_ZERO, else ``n`` grows by one. When ``e = 0`` and ``n`` goes from 14 to 15, ``e``
  becomes 1 and one overflow INIT is sent for the frame.
* DEC: if ``n = 0`` then error DEC_ZERO, else ``n`` falls by one. When ``n`` reaches 0 the frame is sent to reclaim,
  once, and ``e`` becomes 0.

The counter read by INSPECT is 15 while ``e = 1`` and ``n`` otherwise. While ``e = 1`` the frame's INC and DEC are
applied to its DRAM word, and once all its requests have completed the DRAM word equals ``n``. The error statistics
equal the errors of this model. The one exception to the model is a SHARE sent too early to a frame that has reached
zero, which is covered under Where requests meet.

Ports
=====

Every input goes straight into a flop and every output, ready included, comes straight from a flop. The APB inputs are
the exception. They feed the address decode directly, so that APB-local accesses need no wait state, and their budget
leaves 6 ns of the pclk period for it. Every interface with valid and ready transfers on a rising clock edge at which
both are high. A valid output, once high, stays high with its data unchanged until it is taken, except at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 900 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, held at 0 in functional mode
   * - scan_in
     - in
     - 16
     - shift
     - chain inputs (chains 0 to 14 hold the clk registers and chain 15 the pclk registers)
   * - scan_out
     - out
     - 16
     - shift
     - chain outputs, meaningless in functional mode
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB select, enable and write
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid while apb_pready is high in a read, 0 at every other time
   * - apb_pready
     - out
     - 1
     - pclk
     - ends the access phase
   * - apb_pslverr
     - out
     - 1
     - pclk
     - error, valid while apb_pready is high, 0 at every other time
   * - ovf_req_valid, ovf_req_ready
     - out, in
     - 1 each
     - clk
     - overflow request handshake
   * - ovf_req_data
     - out
     - 64
     - clk
     - overflow request (see Overflow ports)
   * - ovf_rsp_valid, ovf_rsp_ready
     - in, out
     - 1 each
     - clk
     - overflow response handshake
   * - ovf_rsp_data
     - in
     - 40
     - clk
     - overflow response
   * - upd_valid, upd_ready
     - in, out
     - 1 each
     - clk
     - update handshake
   * - upd_frame
     - in
     - 64
     - clk
     - frame of lane k in bits [16k+15:16k]
   * - upd_op
     - in
     - 8
     - clk
     - opcode of lane k in bits [2k+1:2k]
   * - inflt_alloc_valid, inflt_alloc_ready
     - in, out
     - 1 each
     - clk
     - allocate handshake (an access to a frame has started)
   * - inflt_alloc_frame
     - in
     - 16
     - clk
     - frame of the allocate
   * - inflt_retire_valid, inflt_retire_ready
     - in, out
     - 1 each
     - clk
     - retire handshake (an access to a frame has ended)
   * - inflt_retire_frame
     - in
     - 16
     - clk
     - frame of the retire
   * - free_valid, free_ready
     - out, in
     - 1 each
     - clk
     - free-frame handshake
   * - free_frame
     - out
     - 32
     - clk
     - lane 0 in [15:0], lane 1 in [31:16]
   * - free_lanes
     - out
     - 2
     - clk
     - lanes that hold a frame: 2'b01 or 2'b11

Budgets and electrical conditions
---------------------------------

The budgets are the time that the neighbour takes outside the block, as input and output delays counted from the mean
clock arrival at the block's registers. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - ports
     - func
     - shift
     - reason
   * - upd_*, inflt_*
     - 445 ps
     - 4.0 ns
     - the remap engine abuts
   * - ovf_*
     - 555 ps
     - 4.0 ns
     - the path crosses the remap engine to the memory fabric
   * - free_*
     - 500 ps
     - 4.0 ns
     -
   * - apb_*
     - 4.0 ns
     - 4.0 ns
     - on pclk
   * - scan_in, scan_out
     - 445 ps, chain 15 4.0 ns
     - 4.0 ns
     - on the clock of the chain, idle in func
   * - scan_en
     - held at 0
     - held at 1
     - selects the mode and is static in each
   * - rst_n
     - 1111 ps
     - 4.0 ns
     - asynchronous in func, bounded by a maximum delay to its synchronizer
   * - presetn
     - 10 ns
     - 4.0 ns
     - asynchronous in func, bounded by a maximum delay to its synchronizer

In shift mode both clocks run at 100 MHz and every port but ``scan_en`` is timed as a synchronous port of its chain's
clock. Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF.

Update port
===========

A beat holds four lanes, each a frame and an opcode, and is taken at an edge where ``upd_valid`` and ``upd_ready`` are
both high. A NOP lane is empty and its frame is ignored. A beat of four NOPs is taken and has no effect. Lanes whose
bank is out of range (bank field 6 or 7 as built) are dropped and counted as error RANGE.

``upd_ready`` does not depend on ``upd_valid``. It is high only when the next beat is sure to fit in the bank queues,
whatever its frames, so a taken beat is never dropped. It is low during a core reset and stays low until every bank has
zeroed its counters and ``OVF_BASE`` has been written since that reset (see Resets). ``upd_valid`` may fall without a
transfer.

The effect of each lane follows the opcode table. A frame sent to reclaim appears later on the free port.

With a full beat offered in every cycle on frames drawn uniformly from the banks in range, the port sustains at least
2 updates a cycle.

Overflow ports
==============

The block sends at most one request per frame at a time. Further INC and DEC of that frame are held inside the block
until the response returns, and are then sent as one ADD of their combined delta. A request's address is the frame's
word in the DRAM table.

.. list-table:: ovf_req_data
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:62]
     - op, 0 for ADD and 1 for INIT (store 15), never 2 or 3
   * - [61:59]
     - tag generation, which advances by one, modulo 8, at each core reset
   * - [58:54]
     - tag entry, 0 to 31
   * - [53:40]
     - signed delta of an ADD, never 0, and zero in an INIT
   * - [39:0]
     - byte address, ``OVF_BASE + 4 * frame`` modulo 2^40

.. list-table:: ovf_rsp_data
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [39:32]
     - tag, as sent in the request
   * - [31:0]
     - the DRAM word after the operation, unsigned

The memory fabric must apply each request atomically to the 32-bit word at its address (INIT stores 15, ADD adds the
delta) and return exactly one response for it, in any order and after any delay.

The fabric must also perform every request that it took before a core reset ahead of any request that it takes after
the reset. The block drops the late response by its generation, but it cannot undo the write. Without this rule an
ADD -1 taken before the reset and performed after a new INIT of the same frame leaves the DRAM word one below the
count, and the frame is freed one reference early.

* The tag of an outstanding request is never reused until its response has been taken.
* ``ovf_rsp_ready`` depends on reset alone. It is high whenever the core is out of reset, so the fabric never waits on
  the block's other traffic. ``ovf_req_ready`` and ``ovf_rsp_valid`` may be driven independently.
* No ADD takes a DRAM word below zero. DECs that would are counted as error DEC_ZERO instead of being sent.
* A response whose generation differs from the current one, or whose entry has no request outstanding, is dropped and
  counted as error RSP_DROPPED. It has no other effect.
* A response of zero ends the frame's overflow entry. The block then writes 0 into the frame's counter and sends the
  frame to reclaim. Ops of that frame still held at that time are errors (INC_ZERO for an INC, DEC_ZERO for a DEC).

The generation's power-up value is unknown, and a core reset does not clear it. A response that returns after 8 or
more further core resets can match a new request, so the fabric must return every response before then. In a
four-state simulation the generation stays unknown through every core reset, so no response is accepted until the
simulator gives it a value. A simulation from random initial values, like silicon, is not affected.

Free port
=========

Every frame sent to reclaim, by a DEC at counter 1 or by a zero response from DRAM, goes into one of four reclaim queues
(bank b feeds queue b mod 4, so banks 0 to 5 feed queues 0, 1, 2, 3, 0 and 1). A queue holds at most 508 frames,
counting those that the sweeper has taken from it and not yet freed or requeued. The sweeper takes frames from the
queues and searches the in-flight table for each. A frame that has an access in flight goes back to its queue and is
searched again later. Any other frame goes out on the free port, exactly once.

A beat on the free port holds one or two frames. ``free_lanes`` is 2'b01 for one frame (lane 0) and 2'b11 for two.
A lane not listed in ``free_lanes`` holds no frame and its bits carry no meaning. The order of frames on the port is not
specified. With ``free_ready`` high the block reclaims at least one frame a cycle on average, including while a share of
the frames is held in flight.

The sweeper stops taking frames while CTRL.SWEEP_EN is 0 and still sends out the frames that it holds. The reclaim
queues then fill, and once a queue has no room its banks stop at their next DEC, so ``upd_ready`` falls when their
bank queues are full. No frame is lost.

In-flight ports
===============

The remap engine reports the start of each access to a tracked frame as an allocate and its end as a retire. The table
holds up to 64 allocates, and one frame may hold several.

* An allocate is taken when ``inflt_alloc_valid`` and ``inflt_alloc_ready`` are high. ``inflt_alloc_ready`` is low
  while all 64 entries are valid, or could be once the allocates already taken have been written.
* A retire is taken when ``inflt_retire_valid`` and ``inflt_retire_ready`` are high. ``inflt_retire_ready`` is high
  whenever the core is out of reset. A retire removes one allocate of its frame. A retire of a frame with no allocate
  left is error RETIRE and changes nothing.
* One allocate and one retire can be taken in every cycle.

A frame is never freed while it holds an allocate that is not retired. This rests on one rule for the remap engine: it
presents the allocate for an access no later than the update that could release that access's frame, and holds it,
unchanged, until it is taken. Each search for a frame from the reclaim queues comes after the update that released
it, and it sees every allocate presented no later than its own cycle, whether taken or still held, and every retire
presented two or more cycles before it. A frame may therefore still match for a few cycles after its last retire,
which only sends it round its queue once more.

Statistics
==========

The statistics are 32-bit counters that wrap. They are cleared by a core reset and by a write of 1 to CTRL.STATS_CLEAR,
and an APB reset keeps them. A read returns the counter's value when the core takes the access. A testbench compares
them exactly only while the block is idle (the queues empty, no request outstanding and no INSPECT pending), because the
cycle in which an event is counted is not specified, and events close to a clear may or may not count.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - i
     - name
     - counts
   * - 0
     - UPDATES
     - lanes taken that are in range and not NOP
   * - 1
     - RECLAIMS
     - frames sent to reclaim (counter 1 to 0, and zero responses)
   * - 2
     - FREED
     - frames sent out on the free port
   * - 3
     - REQUEUES
     - frames sent back to their reclaim queue because they had an access in flight
   * - 4
     - OVF_REQUESTS
     - overflow requests sent
   * - 5
     - OVF_RESPONSES
     - overflow responses taken and used (dropped ones excluded)
   * - 6
     - ALLOCATES
     - allocates taken
   * - 7
     - RETIRES
     - retires that removed an allocate
   * - 8
     - ERR_RANGE
     - error RANGE: lanes not NOP whose bank is out of range
   * - 9
     - ERR_INC_ZERO
     - error INC_ZERO: INC of a frame whose logical count is 0
   * - 10
     - ERR_DEC_ZERO
     - error DEC_ZERO: DEC of a frame whose logical count is 0
   * - 11
     - ERR_SHARE
     - error SHARE: SHARE of a frame whose logical count is not 0
   * - 12
     - ERR_RSP_DROPPED
     - error RSP_DROPPED: overflow responses dropped
   * - 13
     - ERR_RETIRE
     - error RETIRE: retires that matched no allocate

Registers
=========

The APB slave is an APB3 completer in the pclk domain with 32-bit registers. ``apb_paddr`` is decoded on all 12 bits,
so an address that is not a multiple of 4 is unmapped. A transfer starts at the first pclk edge with ``apb_psel`` high,
without waiting for ``apb_penable``. Some registers are APB-local and answer with no wait state. The others are kept in
the core domain, and their accesses cross to clk and back, so they take wait states until the core has answered. The
number of wait states is not specified. The register unit's testbench measured these.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - wait states
   * - APB-local, and an access refused with an error at its start
     - 0
   * - core register
     - 3 to 4
   * - INSPECT write
     - 3 to 11, more while its bank is busy

.. list-table::
   :header-rows: 1
   :widths: 13 17 10 60

   * - address
     - name
     - domain
     - fields
   * - 0x000
     - ID
     - APB
     - read-only: [31:16] 0x5243, [15:8] 0x01, [7:0] NUM_BANKS (0x52430106 as built)
   * - 0x004
     - CTRL
     - core
     - [0] SWEEP_EN, 1 after a core reset. [1] STATS_CLEAR, a write of 1 clears every statistic, reads 0
   * - 0x008
     - STATUS
     - core
     - read-only: [0] INIT_DONE, [1] BASE_VALID
   * - 0x010
     - OVF_BASE_LO
     - see text
     - base bits [31:0], with bits [1:0] always 0
   * - 0x014
     - OVF_BASE_HI
     - core
     - [7:0] base bits [39:32]
   * - 0x020
     - INSPECT
     - see text
     - write [15:0] frame, read [31] VALID, [19:16] COUNT, [15:0] FRAME
   * - 0x100 + 4i
     - STATS[i]
     - core
     - read-only: statistic i, for i = 0 to 13

Unlisted bits read as 0 and are ignored on writes.

* OVF_BASE_LO. A write goes to a shadow register in the APB domain and is APB-local. A read returns the live base bits
  [31:0] from the core.
* OVF_BASE_HI. A write sends ``{pwdata[7:0], shadow}`` to the core in one transfer, which loads the live base and sets
  BASE_VALID. A read returns live bits [39:32]. The live base, BASE_VALID and CTRL sit in the core domain and only a
  core reset clears them (to 0, 0 and SWEEP_EN = 1).
* INSPECT. A write reads the counter of frame ``pwdata[15:0]`` through its bank, and its ``apb_pready`` waits for the
  result. A read is APB-local and returns the last completed INSPECT, with VALID = 1, or all zeros after an APB reset.
* The base may only be written while no frame is in DRAM, in practice after a core reset. Later requests use the new
  base and the table is not moved.

Errors and read data
--------------------

An access ends with ``apb_pslverr`` high, and read data 0, in these cases. The access then changes nothing.

* The address is unmapped. This is APB-local.
* The access needs the core and the core is in reset, as seen in the pclk domain through a synchronized copy of the
  core reset. This ends with no wait for the core.
* An INSPECT write names a frame whose bank is ``NUM_BANKS`` or more.

A write to ID, STATUS or STATS is ignored, with no error and no wait state, even while the core is in reset.

INSPECT ordering
----------------

An INSPECT enters the frame's bank behind every update taken before the core takes the INSPECT, and returns the counter
as those updates leave it. Its order against updates taken in the same and later cycles is not specified. A testbench
therefore compares an INSPECT only for a frame with no update in flight, and for an escaped frame that has reached
zero, only after the frame has left on the free port (it then reads 0). An INSPECT never changes a counter.

Where requests meet
===================

These are the cases where two requests meet on one frame, row, bank or table entry. In each, the outcome is that of the
logical count unless stated.

Lanes of one beat
-----------------

Lanes of one beat that name the same frame are applied in lane order, as if they came in separate beats. For example
SHARE, INC on an untracked frame gives 3, and DEC, DEC, INC at count 2 sends the frame to reclaim once and counts one
INC_ZERO. Lanes that name different frames of one bank, or of one row, queue in that bank in lane order. They are never
dropped, and at worst hold ``upd_ready`` low for a while.

Consecutive updates to one row
------------------------------

Updates to one row, in the same or consecutive beats, are applied in acceptance order with no lost update and no
bubble. Each sees the row as every earlier update has left it.

Ops on a frame with a DRAM request outstanding
----------------------------------------------

While a request for a frame is outstanding, no other request for that frame is sent. Later INC and DEC are held and go
out as one ADD after the response, in acceptance order and never below zero. A combined delta of zero is not sent.
The grouping of ops into requests depends on when responses return and is not specified. A testbench checks the rules
above, the final DRAM word against ``n`` and the error counts. The cases that exercise the holding:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - INC, INC at counter 14
     - the counter becomes 15, an INIT is sent, then ADD +1, and the DRAM word ends at 16
   * - INC, DEC at DRAM count 1
     - ADD +1 is sent, then ADD -1 after its response. The DRAM word ends at 1 and the frame is not released
   * - DEC, INC at DRAM count 1
     - ADD -1 returns 0 and the frame is released. The INC is error INC_ZERO
   * - DEC, DEC, INC at DRAM count 2
     - the count reaches 0 and the frame is released once. The INC is error INC_ZERO and no request is sent for it
   * - DEC, DEC, DEC at DRAM count 2
     - two DECs reach DRAM and the frame is released once. The third DEC is error DEC_ZERO and is not sent

An INC that follows a held DEC waits until the DEC has been sent, so an INC can never cancel a DEC that would reach
zero.

A response in each cycle around an op
-------------------------------------

An op for a frame may reach the overflow unit in any cycle relative to the response for that frame, before, with or
after it. In every case the op is applied exactly once. It either joins the outstanding request's held ops, or starts
a new request after the entry has ended. A testbench checks this by the final DRAM word and the error counts.

SHARE and other ops after the count reaches zero
------------------------------------------------

A correct remap engine never sends an op for a frame between the DEC that brings its logical count to zero and the
frame's appearance on the free port. An errors test may do so, with these outcomes:

* INC and DEC are errors INC_ZERO and DEC_ZERO, as the logical count says, and the frame is still freed once.
* SHARE of a frame whose count was in its bank (``e = 0``) makes the counter 2, and the frame is still freed once.
* SHARE of a frame whose count was in DRAM (``e = 1``) either is error SHARE with no change, or makes the counter 2. The
  outcome depends on whether the block has already written the 0 into the counter, which the ports do not show, so a
  testbench accepts either. The frame is still freed once.

Allocate, retire and search in one cycle
----------------------------------------

* A retire is matched against the allocates taken in earlier cycles, never against one taken in the same cycle. An
  allocate and a retire of one frame in one cycle, with no earlier allocate of it, give error RETIRE and leave the
  allocate in the table.
* A frame whose allocate is taken, or presented and not yet taken, while the sweeper searches for it, is requeued and
  not freed.
* A frame whose last allocate is retired while the sweeper searches for it may be requeued or freed. A requeued frame is
  freed on a later pass.

Back-to-back retires of one frame
---------------------------------

Retires of one frame in consecutive cycles each remove a different allocate. A frame with two allocates and two retires
in consecutive cycles holds none afterwards, and a third retire is error RETIRE.

Resets
======

Each domain has its own reset. Both ``rst_n`` and ``presetn`` are asynchronous inputs, active low, that may fall and
rise at any time. Each passes a two-flop synchronizer in its own domain, and only that copy is used inside, as a
synchronous reset. The logic therefore enters reset 2 or 3 edges of its clock after the pin falls and leaves it 2 or 3
edges after the pin rises. A transfer taken in the edges before the reset arrives, or at the edge at which the logic
enters reset, is lost along with the rest of the domain's state.

No port takes a transfer while the logic behind it is in reset. While the core is in reset, ``upd_ready``,
``inflt_alloc_ready``, ``inflt_retire_ready`` and ``ovf_rsp_ready`` are low and ``ovf_req_valid`` and ``free_valid``
are low, even where a transfer was on offer. While the APB logic is in reset, ``apb_pready`` is low.

After a scan shift, both resets must be applied before functional use.

Core reset alone
----------------

A core reset clears every table, queue and count: the counters (zeroed after the reset), the bank and reclaim queues,
the overflow and in-flight tables, the statistics, CTRL (SWEEP_EN = 1), the live OVF_BASE and BASE_VALID. The remap
engine must reset with the core, since the block forgets every count, allocate and frame awaiting reclaim.

* The DRAM table is left as it is. A frame that escapes again is set to 15 by its INIT, so stale words do no harm.
* Responses to requests sent before the reset are taken after it and dropped as another generation (RSP_DROPPED).
* The tag generation advances by one.
* The APB domain goes on. APB-local accesses work, and core accesses end with an error while the pclk domain sees the
  core in reset.
* A core access still pending when the reset arrives ends in one of two ways. If the core had already acknowledged it,
  it ends OKAY, and its effect is then wiped by the reset. Otherwise it ends with ``apb_pslverr``. It never executes
  after the reset.

After the reset each bank writes zeros over its 256 rows, one per cycle, and then STATUS.INIT_DONE becomes 1. The base
is written through OVF_BASE_LO and OVF_BASE_HI, which sets STATUS.BASE_VALID. It may be written during the zeroing.
``upd_ready`` stays low until both INIT_DONE and BASE_VALID are 1, so no update can reach DRAM at the reset value of the
base. ``inflt_alloc_ready``, ``inflt_retire_ready`` and ``ovf_rsp_ready`` rise as soon as the core leaves reset.

APB reset alone
---------------

An APB reset clears the APB domain: the OVF_BASE_LO shadow (to 0), the INSPECT register (VALID = 0) and the state of
the access in progress. It keeps the live OVF_BASE, BASE_VALID, CTRL, the statistics and every count, so the core and
its ports carry on undisturbed.

An access in progress when ``presetn`` falls is abandoned, and no answer reaches the APB bus. A core write in progress
takes effect if the core had already taken it and not otherwise, so a testbench accepts either. An INSPECT still in a
bank runs to its end and its result is discarded, so a later INSPECT is answered only with its own result.

Minimum reset lengths
---------------------

Each reset must be long enough for its own synchronizer, for the reset edge that clears its domain, and for the other
domain to see it through its own synchronizer and act. One clock's share is up to one period for the first stage to
capture the pin, two periods through the synchronizer and one period for the logic that acts on it.

* ``rst_n`` must be low for at least 4 clk periods plus 4 pclk periods, which at the nominal clocks is 44.4 ns or 40
  clk periods. The clk share covers the core's synchronizer and the reset edge. The pclk share lets the APB domain see
  the core reset, end any pending core access and drop its request before the core leaves reset.
* ``presetn`` must be low for at least 4 pclk periods plus 4 clk periods (44.4 ns). The pclk share covers the APB
  synchronizer and the reset edge that drops the request. The clk share lets the core see the request fall and mark an
  unanswered access abandoned before a new request can rise.

The register unit's own crossing needs less than this, 38 clk periods of ``rst_n`` and 2 pclk periods of ``presetn``.
After ``rst_n`` falls, the pclk copy of the core reset sees it within 3 pclk periods, with one edge allowed for
metastability, and the APB side drops a pending request one edge later. The core must still be in reset then, which
takes 37 clk periods of the synchronized reset, or 38 at the pin. After ``presetn`` falls, one clean sample in the APB
synchronizer clears every pclk pipeline, and the request stays low long enough for the core to drop its acknowledge.
The figures above round these up to one rule for both pins.

First access after each reset
-----------------------------

* After ``rst_n`` rises, an update, allocate, retire or response may be presented from the first cycle. It is taken
  once its ready rises, as above. A core access on APB that starts within 3 clk plus 3 pclk periods of the rise may end
  with an error or be served. One that starts later is served.
* After ``presetn`` rises, an APB transfer may start in the first pclk cycle. ``apb_pready`` stays low until the APB
  logic has left reset, and the transfer then completes normally with wait states.
* The first INSPECT after a core reset completes once the zeroing is done and reads 0.
