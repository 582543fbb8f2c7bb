First placement
===============

The first run of the flow on the full RTL, from synthesis through detailed placement, with the CI checks
(layout check and its fault case, equivalence of the placed netlist, early sign-off). Timing is at SS with 5%
OCV derates and 35 ps of setup uncertainty in functional mode, on placement parasitics with ideal clocks.
The SRAM views are typical only, so every figure that passes through a macro is an estimate.

Synthesis and floorplan
-----------------------

Synthesis maps the RTL to 68,091 cells, 14,114 of them registers, with 21,876 um2 of cells and macros. That is
above the 52,000 cells and 8,700 flops that the plan estimated. All registers are kept under their RTL names
and every flop later becomes a scan flop.

::

  Note: [FLOW-040] 68091 cells, 14114 of them registers, area 21875.5; the clock of 1111 ps is met with 5 ps to spare
  floorplan: 68091 instances, 14114 flops, cell area 10796.1 um2 with scan, macro area 12359.4 um2
  floorplan: die 261.414 x 174.150 um, core 257.094 x 169.830 um, 629 rows of 4761 sites, utilization 53.0%
  floorplan: bank channels 24.08 um, queue macros in the middle of the macro row

The core is wider than 222 um, so the queue stack stands in the middle of the macro row and the bank channels
take the width left over (24.08 um against the least of 15 um).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Area (um2)
   * - Global placement
     - -13.5
     - -13.5
     -
     -
     -
   * - Detailed placement
     - +32.1
     - 0
     - -3.5 (no hold repair yet)
     - 0
     - 23,695

The global route estimate has no overflow. Its highest layer use is 19% on M4, and its tightest gcell is at
95% of what detailed routing can fill. SLVT cells are 3.5% of all cells, and all of them come from repair,
since synthesis maps with LVT and RVT.

The worst setup paths are set by the RTL, not by wires:

* ``u_overflow.u_table.tags[0]`` to ``u_overflow.park_wait[2]``, +32.1 ps. The stored tags of the overflow
  table pass the compare, the reduction and the park decision in one cycle, 24 gate levels.
* ``g_reclaim[3].u_queue.fetch[0]`` to ``g_reclaim[3].u_queue.pending[9]``, +33.6 ps. The occupancy count of
  a reclaim queue is a chain of about ten full adders.

Both meet at placement, but the clock tree will take part of the margin.

Failures on the way
-------------------

* The first floorplan placed bank 6 over bank 5 by 0.034 um, because the channel width was computed on the
  raw macro widths and each macro was then snapped to the site grid. Macro widths and the queue channel are
  now rounded up to whole sites before the channels are computed.
* The first layout check failed chain 7 (``runs through _072910_``). Repair had put a ``CKINVDCx20`` on a flop
  output that also feeds the next scan input, and the chain trace knew only the ``BUF`` and ``INV`` cells. The
  trace now passes every buffer and inverter, the clock ones included.
* An equivalence run on a netlist with one gate changed (an AND2 made an OR2) ended inconclusive after 15
  minutes, which the flow counts as a failure. Later, a run whose RTL was edited between synthesis and the
  reference ran past seven minutes without a verdict. Synthesis now works on a copy of the RTL in its build
  folder and writes the reference from the same copy.

Checks
------

* Layout check on the floorplan and on the placed design: every item passes (outline 1.5:1, 52.98% at the
  floorplan, MY and R0 pairs, channels, keep-outs, pin sides and south order, layers, supply pins on M9, and
  16 chains covering 14,114 scan flops with chain 15 on pclk). Its fault case fails on each planted fault.
* Equivalence of the placed netlist with the RTL, scan_en held at 0: equivalent, in under a minute.
* Early sign-off on the placed DEF: lock, placement (taps), sdc, constrained and exceptions pass, with 60,286
  timed endpoints and 10 exceptions.
* Not run here: clock tree, routing, hold repair, extraction and the full sign-off.
