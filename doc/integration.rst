===========================
Snipe-RCE integration notes
===========================

Snipe-RCE is the reference-count and frame-reclaim engine of one slice of the deduplicating memory expander. It is built
flat as ``snipe_rce`` with six counter banks, so the slice holds 48K frames, and it contains ten SRAM macros (six
fakeram_256x128 and four fakeregfile_128x64). It sits beside the remap engine, whose port order its south edge follows.
Its ports and registers are specified in the Snipe-RCE interface, and its structure and floorplan in the Snipe-RCE plan.

What the block needs
====================

* The remap engine presents the allocate for an access no later than the update that could release that access's
  frame, and holds it, unchanged, until it is taken. Without this rule a frame can be freed while an access still uses
  it.
* The remap engine resets with the core, because a core reset forgets every count, allocate and frame awaiting reclaim.
* The memory fabric applies each overflow request atomically to the 32-bit word at its address and returns exactly one
  response for it, in any order and after any delay. It must return every response before 8 further core resets,
  since the tag generation then repeats. The block holds ``ovf_rsp_ready`` high whenever the core is out of reset.
* ``rst_n`` and ``presetn`` are asynchronous and active low, and may fall and rise at any time. ``rst_n`` must stay low
  for at least 4 clk periods plus 4 pclk periods, and ``presetn`` for at least 4 pclk periods plus 4 clk periods, which
  is 44.4 ns for each at the nominal clocks. Both resets are applied after a scan shift, before functional use.
* Software writes OVF_BASE_LO and then OVF_BASE_HI after every core reset, before traffic. ``upd_ready`` stays low
  until the base has been written and the counters have been zeroed.

Clocks and budgets
==================

clk runs at 900 MHz and pclk at 100 MHz, asynchronous to each other, and both run at 100 MHz in scan shift. The budget
of every port in each mode is given in the Snipe-RCE interface, section Budgets and electrical conditions, and counts
from the mean clock arrival at the block's registers. In func mode the reset pins have no budget. Each is bounded
instead by a maximum delay of one period of its synchronizer's clock, as listed in the Snipe-RCE plan, section
Constraints.

The constraints assume a BUFx4_ASAP7_75t_R driving every input and a load of 4 fF on every output. A top that drives a
pin more weakly, or loads it more heavily, must check that port's budget again.

Pins
====

The five wide interfaces sit on the south edge on M5, west to east in the remap engine's port order. Each group runs
valid, ready, then its data from bit 0, and one empty slot separates neighbouring groups. The pins are spread evenly
from 2 um inside each end of the core.

.. list-table::
   :header-rows: 1
   :widths: 8 18 62 12

   * - order
     - group
     - pins, west to east
     - count
   * - 1
     - overflow request
     - ``ovf_req_valid``, ``ovf_req_ready``, ``ovf_req_data`` bits 0 to 63
     - 66
   * - 2
     - overflow response
     - ``ovf_rsp_valid``, ``ovf_rsp_ready``, ``ovf_rsp_data`` bits 0 to 39
     - 42
   * - 3
     - update
     - ``upd_valid``, ``upd_ready``, ``upd_frame`` bits 0 to 63, ``upd_op`` bits 0 to 7
     - 74
   * - 4
     - in-flight
     - ``inflt_alloc_valid``, ``inflt_alloc_ready``, ``inflt_alloc_frame`` bits 0 to 15, ``inflt_retire_valid``,
       ``inflt_retire_ready``, ``inflt_retire_frame`` bits 0 to 15
     - 36
   * - 5
     - free frame
     - ``free_valid``, ``free_ready``, ``free_frame`` bits 0 to 31, ``free_lanes`` bits 0 and 1
     - 36

The west edge carries APB, clocks, resets and scan on M4, from the south, at a pitch of 0.48 um starting 2 um above the
lower edge of the core, again with one empty slot between groups. The pins stay within the height of the south band.

.. list-table::
   :header-rows: 1
   :widths: 8 18 62 12

   * - order
     - group
     - pins, south to north
     - count
   * - 1
     - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` bits 0 to 11, ``apb_pwdata`` bits 0 to 31,
       ``apb_prdata`` bits 0 to 31, ``apb_pready``, ``apb_pslverr``
     - 81
   * - 2
     - clocks and resets
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - 4
   * - 3
     - scan
     - ``scan_en``, ``scan_in`` bits 0 to 15, ``scan_out`` bits 0 to 15
     - 33

Outline and power
=================

The outline is a 1.5:1 rectangle of about 235 x 157 um (estimate), which the floorplan of the six-bank netlist will
fix. Signals use M1 to M7, and M8 and M9 carry only the block's power mesh. The supply pins ``VDD`` and ``VSS``
are the mesh's M9 straps, 1.6 um wide at a pitch of 21.6 um, where the top's grid connects. The block's static IR drop
is checked on its own grid with 4 mW for each counter bank and 2.5 mW for each queue macro. The top's own drop adds to
it, so the two share the chip's budget.

Hand-off views
==============

The Makefile will build these views from the routed block. None of them has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - view
     - contents
     - state
   * - GDS
     - layout of the routed block, with the SRAM macros as empty cells because the kit has no layout for them
     - not yet built
   * - LEF
     - abstract with the outline, pins and blockages
     - not yet built
   * - Liberty
     - timing model of the ports
     - not yet built
   * - netlist
     - gate-level Verilog of the routed block, scan chains included
     - not yet built
   * - SPEF
     - parasitics of the routed block
     - not yet built
   * - SDC
     - constraints of the func and shift modes
     - not yet built

Scan
====

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the clk registers and
chain 15 holds the pclk registers, so no chain crosses a domain. Each flop feeds its inverted output to the next one, so
every chain inverts at every flop, and a bit leaves a chain of odd length inverted. The layout records the flop count of
each chain, which the shift patterns need. In shift mode ``scan_en`` is held at 1, both clocks run at 100 MHz, every
clock gate is open and the SRAM enables are held off.
