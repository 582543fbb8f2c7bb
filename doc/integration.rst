===========================
Snipe-RCE integration notes
===========================

Snipe-RCE is the reference-count and frame-reclaim engine of one slice of the deduplicating memory expander. It is built
flat as ``snipe_rce`` with six counter banks, so the slice holds 48K frames, and it contains ten SRAM macros (six
fakeram_256x128 and four fakeregfile_128x64). It sits beside the remap engine, whose port order its south edge follows.
Its ports and registers are specified in the Snipe-RCE interface, and its structure and floorplan in the Snipe-RCE plan.

The chip top integrates the ECO database, the frozen design after the kit update: banned SLVT cells swapped for LVT
cells of the same footprint, hold buffers added, and 8% more wire capacitance on M2 to M5. Outline, macros, pins and
logic are those of the frozen design. Every view below is written from the ECO database with the updated kit
(``make views``), and every figure in these notes comes from it unless it says otherwise.

What the block needs
====================

* The remap engine presents the allocate for an access no later than the update that could release that access's
  frame, and holds it, unchanged, until it is taken. Without this rule a frame can be freed while an access still uses
  it.
* The remap engine resets with the core, because a core reset forgets every count, allocate and frame awaiting reclaim.
* The memory fabric applies each overflow request atomically to the 32-bit word at its address and returns exactly one
  response for it, in any order and after any delay. Each request's tag holds a 3-bit generation that advances at each
  core reset and has no reset value, so the fabric must return every response before 8 further core resets, after
  which the generation repeats. It must also perform every request taken before a core reset ahead of any taken
  after it. The block holds ``ovf_rsp_ready`` high whenever the core is out of reset.
* ``rst_n`` and ``presetn`` are asynchronous and active low, and may fall and rise at any time. ``rst_n`` must stay low
  for at least 4 clk periods plus 4 pclk periods, and ``presetn`` for at least 4 pclk periods plus 4 clk periods, which
  is 44.4 ns for each at the nominal clocks. Both resets are applied after a scan shift, before functional use.
* Software writes OVF_BASE_LO and then OVF_BASE_HI after every core reset, before traffic. ``upd_ready`` stays low
  until the base has been written and the counters have been zeroed.

Clocks and budgets
==================

clk runs at 900 MHz and pclk at 100 MHz, asynchronous to each other, and both run at 100 MHz in scan shift. The budget
of every port in each mode is given in the Snipe-RCE interface, section Budgets and electrical conditions, and counts
from the mean clock arrival at the block's port registers. In the hand-off SDC that reference is resolved to the
clock pin of one register nearest the mean (``-reference_pin``), chosen with all three corners loaded. In func mode the
reset pins have no budget. Each is bounded instead by a maximum delay of one period of its synchronizer's clock, as
listed in the Snipe-RCE plan, section Constraints.

The constraints assume a BUFx4_ASAP7_75t_R driving every input and a load of 4 fF on every output. A top that drives a
pin more weakly, or loads it more heavily, must check that port's budget again.

The top's clock tree must deliver each clock to the block's clock pin early by the block's own insertion delay, so
that the block's registers see the top's clock edge. Our clock report on the ECO database gives these insertion
delays from the clock pin to the registers, on the extracted wires, the same in func and shift mode:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - clk, mean (range)
     - pclk, mean (range)
     - worst clock-path slew
   * - SS
     - 238.4 ps (228.9 to 252.2)
     - 64.5 ps (63.2 to 65.4)
     - 47.7 ps
   * - TT
     - 176.9 ps (168.4 to 186.5)
     - 47.0 ps (45.8 to 48.0)
     - 38.9 ps
   * - FF
     - 142.9 ps (134.3 to 152.2)
     - 37.6 ps (36.5 to 38.7)
     - 37.1 ps

The SRAM clock pins hang on the register tree and are clocked 14 to 44 ps before the registers' mean at SS. The
timing models carry the insertion delay in their clock-to-output and setup figures, so a top that times the block
by its models allows for it without further setting.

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

The outline is a 1.5:1 rectangle of 235.278 x 156.870 um, fixed at RTL freeze and kept by the ECO. Signals use M1 to
M7, and M8 and M9 carry only the block's power mesh. The supply pins ``VDD`` and ``VSS`` are the mesh's M9 straps,
1.6 um wide at a pitch of 21.6 um, eleven for each net, where the top's grid connects. The top must feed every strap.

The block's static IR drop was measured on its own grid, fed at its M9 pins, at the workload's power with 4 mW for
each counter bank and 2.5 mW for each queue macro: 2.14% of the supply (15.0 mV of 0.7 V) on the worse rail, at
83.0 mW (run final_signoff, an estimate because the SRAM power is the specification's figure). Drops of the levels add,
so the top's grid may drop at most the rest of the 2.5% budget, 0.36% or 2.5 mV, between its bumps and the block's
pins.

Hand-off views
==============

``make views`` writes these into ``build/views`` from the ECO database, with the updated kit's Liberty and extraction
rules. ``make views-check`` holds them to one another: the LEF pins, netlist ports and the pins of every timing model
are one set, the LEF outline and pin edges agree with the DEF and the port order file, and each SDC reads on the
netlist with no unmatched object.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - ``snipe_rce.gds``
     - layout of the routed block, with the SRAM macros as empty cells because the kit has no layout for them
   * - ``snipe_rce.v``
     - gate-level netlist of the routed block, scan chains included, without tap and fill cells
   * - ``snipe_rce.lef``
     - abstract: outline, signal pins with their layers and shapes, M1 to M7 blocked over the whole block, the M8
       straps as drawn, and the supply pins on M9
   * - ``snipe_rce_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``
     - timing models of func mode, each written in a session with one corner loaded and no driving cell
   * - ``snipe_rce_shift_ss.lib``, ``_shift_ff.lib``
     - timing models of shift mode at SS and FF
   * - ``snipe_rce.spef``
     - parasitics of the routed block, extracted with the updated rules
   * - ``snipe_rce_func.sdc``, ``snipe_rce_shift.sdc``
     - the constraints of each mode, resolved into plain SDC that reads without any file of the sign-off install
   * - ``south_port_order.csv``
     - the south-edge order, written again from the ECO database's DEF; it equals ``doc/south_port_order.csv``

The timing models include the constraints' derates (5% on cells and wires, 10% on the SRAMs), so the top must not
derate the block's arcs again. The models leave out the max-delay bounds between clk and pclk, which the writer drops;
those crossings are inside the block and need nothing from the top. SRAM timing rests on the kit's typical-only macro
views, so every figure of a path through an SRAM is an estimate.

Scan
====

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the clk registers and
chain 15 holds the pclk registers, so no chain crosses a domain. Each flop feeds its inverted output to the next one, so
every chain inverts at every flop, and a bit leaves a chain of odd length inverted. The layout records the flop count of
each chain, which the shift patterns need. In shift mode ``scan_en`` is held at 1, both clocks run at 100 MHz, every
clock gate is open and the SRAM enables are held off.
