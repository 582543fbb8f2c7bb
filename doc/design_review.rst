=======================
Snipe-RCE design review
=======================

Before design work the plan was reviewed against the requirements by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the
hazards of the escape, reclaim and register paths. Every fault below was shown with a failing case, and the plan was
fixed before the RTL. The RTL meets R1 and R2 by other means than the fixes first planned, and their rows give the
fixes as built. Cases L1 to L6 came up later, during the unit design, and were settled in the same way. The budgets
that were recomputed and found sound are derived in the Snipe-RCE plan, section Sizes and margins.

Serious faults can lose or corrupt a count, release a frame that is still referenced, or stop the block. Minor faults
cost rate, area or margin, or break a rule without losing state.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame F at 14 gets INC, INC. The ADD compares before the INIT's entry exists, takes a second entry, and if its
       response returns first the INIT overwrites it and the count is one low.
     - serious
     - Prevented by construction, not by comparing with the ops granted in the two cycles before. A bank has at most
       one op being searched or parked at a time, and every op of a frame comes from that frame's own bank, so a search
       always sees the entries made by earlier ops of its frame. The cost is one op per three cycles from any one
       bank, while the arbiter still takes one op a cycle over the banks.
     - overflow unit assertion (two ops of one bank in the search), overflow unit testbench (both R1 cases), escape
       model (INC, INC at 14 and INC, DEC at DRAM count 1), ``+test=escape`` with responses out of order
   * - R2
     - Two retires of a frame with two entries, on consecutive cycles, clear the same entry and leak the other. An op
       that matches an overflow entry in the cycle its response frees it is lost.
     - serious
     - In the in-flight table, tags are masked with the entries still valid, and every reduction leaves out the
       entry that a retire is clearing in that cycle. In the overflow table, an op whose entry is processing a
       response parks in its bank's park register and retries after that response, and a released entry frees only
       once no parked op points at it.
     - in-flight unit testbench and ``+test=inflight`` (back-to-back retires), overflow unit testbench and
       ``+test=escape`` (an op in each cycle around its response)
   * - R3
     - With the in-flight table full, allocate F and DEC F (count 1) come together. The DEC is taken, F is freed, and
       the allocate is taken later for a frame already handed out.
     - serious
     - The remap engine presents an allocate no later than the update that could release its frame and holds it. The
       sweeper also matches a presented allocate and those taken during its search.
     - ``+test=inflight`` (table full, allocate and DEC together)
   * - R4
     - A bank stopped by a full escape FIFO, and a table full of its DECs, cannot take the RELEASE of a zero response,
       since the one RELEASE slot is busy and the response port stops. Nothing moves again.
     - serious
     - Each bank has its own RELEASE slot, served ahead of its queue and exempt from the escape stop. The entry stays
       release-pending until its bank takes it, and ``ovf_rsp_ready`` never waits on a bank.
     - escape model, ``+test=escape`` (many escaped frames reach zero together with ``ovf_req_ready`` throttled)
   * - R5
     - The sweeper pops one frame a cycle, the whole required rate, so every requeue and every cycle with
       ``free_ready`` low is lost for good. At 5% requeues the queues fill in about 41,000 cycles.
     - serious
     - The sweeper pops and searches two frames a cycle and uses both free lanes. Each sweeper key and the retire have
       their own compare array.
     - ``+test=reclaim`` (reclaims per cycle with a share of frames held in flight)
   * - R6
     - A reset of the APB domain alone cleared OVF_BASE while the core kept sending requests, and a change between
       the two halves of the base sent requests to a mixed address.
     - serious
     - The live base and CTRL sit in the core domain, reset by the core reset only. Writing the upper word commits
       both halves in one transfer.
     - ``+test=apb_reset`` (APB reset alone in mid-traffic with escaped frames)
   * - R7
     - A request with tag 0 is outstanding at a core reset. After the reset tag 0 is reused for frame G, the old
       response of 0 arrives and releases G while it has 15 references.
     - serious
     - The tag carries a three-bit generation that advances at each core reset. Responses of another generation are
       dropped and counted.
     - ``+test=resets`` (a response held across a core reset and returned after its entry is reused)
   * - R8
     - A response with a pending delta arrives while ``ovf_req_ready`` is low. Sending at once would make
       ``ovf_rsp_ready`` depend on the request port.
     - minor
     - The entry is marked due and the request arbiter sends due entries ahead of new ops.
     - ``+test=overflow`` and ``+test=backpressure`` (``ovf_req_ready`` and ``ovf_rsp_valid`` random and independent)
   * - R9
     - At DRAM count 1 a DEC is sent and a second one waits. The zero response sends it, and the word wraps to
       0xFFFFFFFF, so the frame is never released.
     - minor
     - A zero response ends the entry and releases the frame, and the ops still pending are counted as errors.
     - ``+test=errors``
   * - R10
     - The queue macros have all their pins on one edge, and a facing pair had no channel in the floorplan.
     - minor
     - A 10 um channel between the queue macros of a pair. If the core is too narrow for the macro row (178.8 um at
       six banks), the queue macros move to the ends of the south band.
     - floorplan check in CI, first placement run
   * - R11
     - With six banks, reclaim queue 3 would have no bank.
     - minor
     - Bank b feeds queue b mod 4.
     - the block as built with ``NUM_BANKS`` = 6, where banks 0 to 5 feed queues 0, 1, 2, 3, 0 and 1
   * - R12
     - The grid had no layer between M6 and M8, which run the same way, so the straps could not be joined.
     - minor
     - Sparse M7 straps join M6 to M8, with cut pitches on V6 and V7 as the kit needs.
     - grid and IR checks of the first full sign-off run
   * - L1
     - After a core reset, updates could start before OVF_BASE was written again, so overflow requests went to the
       reset value of the base.
     - serious
     - BASE_VALID in the core domain is cleared by the core reset and set by the base transfer. ``upd_ready`` stays
       low until it is set.
     - ``+test=resets`` (updates offered before the base is written), ``+test=registers`` (STATUS)
   * - L2
     - A bank stalled by a full reclaim queue after a read could lose the row on the SRAM output, which need not hold
       through a write, and write a wrong row back.
     - serious
     - A bank starts a read only while its reclaim queue and escape FIFO have room for every update it has in flight,
       so nothing stalls after a read.
     - ``+test=backpressure`` (sweeper off and ``ovf_req_ready`` throttled), bank unit assertions, bank pipeline model
   * - L3
     - Ops left in a bank's escape FIFO after a RELEASE could take a new overflow entry and release the frame a second
       time.
     - serious
     - The entry is kept until the bank has written the RELEASE and marked that frame's ops in its escape FIFO dead,
       which are then dropped as errors, and until ops already granted have finished their search.
     - escape model, ``+test=escape`` (ops queued behind a frame that reaches zero)
   * - L4
     - Summing the pending ops into one delta can step past zero. DEC, DEC, DEC against a count of 2 gives 0xFFFFFFFF
       and loses the frame, and DEC, DEC, INC leaves 1.
     - serious
     - The entry keeps pending INC and DEC counts apart, an INC behind a pending DEC waits, the returned count limits
       the DECs sent, and the excess is counted as errors.
     - escape model, ``+test=errors`` (both sequences at DRAM count 2)
   * - L5
     - An INSPECT could outlast a minimum-length APB reset, and its result then answered the next INSPECT with the
       wrong counter.
     - minor
     - A request that falls before its acknowledge marks the core's pending access abandoned. Its result is discarded
       and a later request is answered only with its own result.
     - ``+test=apb_reset`` (APB reset at minimum length during an INSPECT, then a second INSPECT)
   * - L6
     - ``rst_n`` and ``presetn`` had neither a synchronizer nor a timing budget, so a reset released near a clock edge
       could reach the ready flop a cycle before the port register.
     - serious
     - Each reset passes a two-flop synchronizer in its own domain and only that copy is used. Both pins are
       asynchronous, bounded in the constraints by a maximum delay, and the two cycles are part of the minimum lengths.
     - ``+test=reset_phases`` (each reset at minimum length, released in every phase of the other clock), sign-off crossing
       check

The ``+test=`` names are tests of the top testbench. ``design.json`` runs several of them in one run where they are
listed together (``+test=overflow,escape``). The escape model and the bank pipeline model are the two protocol models
run by ``make model``.
