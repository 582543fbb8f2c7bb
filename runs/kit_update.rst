Kit update by ECO
=================

The kit update bans the smallest drive of every SLVT cell and every SLVT flop and latch, and raises the wire
capacitance of M2 to M5 by 8%. ``eco/kit_update.py`` applies it to a copy of the installed kit at build time, and
three ECO stages take it on the frozen design's routed database. The figures below are from run final_signoff
(``make signoff`` from a clean checkout), which built the frozen design and the ECO database and signed off both.

The updated kit
---------------

A family is the set of SLVT cells that differ only in drive strength, found from the cell names and confirmed by their
pins and functions in Liberty. The kit's smallest drive of each family is banned, also where the family has one cell,
and so is every sequential SLVT cell (flops, latches and the clock gates, which hold a latch). That gives 117 banned
cells: 84 smallest drives (39 in families of several drives, 45 alone in theirs) and 33 sequential cells. The design's
own don't-use list already kept the xp sizes out, so in families such as INV and NAND2 the banned cell (INVxp33,
NAND2xp33) was never used, while INVx1 stays allowed. The QA (``make kit-qa``) recomputed the list and passed: 351 cell
groups removed from the 15 SLVT files at three corners, every other cell and every other line unchanged, and 4
``set_layer_rc`` and 1,807 extraction-rule capacitances exactly 1.08 times the installed ones. It failed, as it must,
on a copy with INVxp33 put back and on one with an M3 figure left unscaled (``make kit-qa-fault``).

The frozen design held 504 instances of 23 banned cells, all combinational. No flop, latch or clock gate was SLVT,
since the flow never used them.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - banned cell (SLVT)
     - family's drives
     - reason
     - instances
   * - FAx1
     - x1
     - only drive
     - 82
   * - OR2x2
     - x2, x4, x6
     - smallest drive
     - 51
   * - AND2x2
     - x2, x4, x6
     - smallest drive
     - 44
   * - BUFx2
     - x2 to x24
     - smallest drive
     - 39
   * - AND3x1
     - x1, x2, x4
     - smallest drive
     - 34
   * - AND5x1, AO32x1
     - x1, x2
     - smallest drive
     - 30 each
   * - AO21x1, OR3x1
     - x1, x2 (OR3 also x4)
     - smallest drive
     - 22 each
   * - OA331x1
     - x1, x2
     - smallest drive
     - 19
   * - OA332x1, OR4x1
     - x1, x2
     - smallest drive
     - 18 each
   * - AND4x1, AO331x1
     - x1, x2
     - smallest drive
     - 17 each
   * - AO332x1
     - x1, x2
     - smallest drive
     - 13
   * - OA211x2, OA21x2
     - x2
     - only drive
     - 12, 11
   * - OR5x1
     - x1, x2
     - smallest drive
     - 8
   * - AO221x1
     - x1, x2
     - smallest drive
     - 7
   * - AO33x2
     - x2
     - only drive
     - 6
   * - AO22x1
     - x1, x2
     - smallest drive
     - 2
   * - OA22x2, OA33x2
     - x2
     - only drive
     - 1 each

``build/kit/banned_families.csv`` lists all 117.

The ECO
-------

``eco/swap.tcl`` swaps each banned instance for the LVT cell of the same name and drive, which has the same footprint
and pins, so nothing moves and no wire changes. ``eco/repair.tcl`` times the swapped design on the updated Liberty
and on an extraction with the updated rules, repairs slew and capacitance, setup (only cells of failing paths) and hold
to a margin of 3 ps, locks every unchanged cell while new and resized cells are legalized, and removes the wires of
every net whose pins changed or moved. The flow's detailed-route stage, ``flow/route_detail.tcl`` started from the
repaired database, routes those nets again and writes the ECO database. The stages run at 8 threads, and two builds
gave the same database.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - change
     - instances or nets
     - source
   * - banned cells swapped in place
     - 504
     - ``swapped.csv``
   * - cells resized by repair
     - 1
     - ``changed.csv``
   * - hold buffers added
     - 15
     - ``changed.csv``
   * - cells removed
     - 0
     - ``changed.csv``
   * - cells moved
     - 0
     - ``changed.csv``
   * - nets routed again
     - 32
     - ``rerouted.txt``
   * - sign-off's count against the frozen database
     - 15 added, 0 removed, 505 resized, 0 moved, 32 nets rerouted
     - check frozen

Sign-off counts a swap as a resize, hence 505. The swapped design met hold with the 3 ps margin (+5.5 ps at FF), and
the hold repair found no violation. The router's repair still pads endpoints that meet hold only narrowly, to allow
for coupling and variation, and did so at 19 endpoints with 15 buffers and one resize (``repair.log``). No setup path
failed, so setup repair changed nothing.

Where the slack went
--------------------

The worst setup path moved from the bank-to-queue paths (+139.0 ps on the flow's extraction) to the in-flight table's
allocation chain, which feeds the 64 clock-gate enables (+49.4 ps). Two trial builds of the swap stage, one with the
banned Liberty and the installed rules and one with the installed Liberty and the updated rules, split the loss:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - worst setup at SS, func (flow's extraction)
     - frozen
     - swap only
     - capacitance only
   * - whole design
     - +139.0 ps
     - +58.4 ps
     - +132.9 ps
   * - update inputs
     - +187.1 ps
     - +187.1 ps
     - +181.3 ps
   * - free-frame inputs, outputs
     - +196.4, +243.2 ps
     - +186.8, +243.2 ps
     - +192.0, +232.5 ps
   * - overflow inputs, outputs
     - +149.9, +275.9 ps
     - +149.9, +275.9 ps
     - +147.8, +273.3 ps

The swap costs the in-flight chain about 80 ps, since that chain of AO331 and OA331 gates had used SLVT cells that are
now banned. The added capacitance costs the long routes to the south edge 2 to 11 ps, most on the free-frame outputs
and the update inputs, as expected of the macro-to-edge routes. Both leave positive slack, so the repair did not touch
setup. The paths after the ECO are in ``build/snipe_rce_eco/paths.csv`` (``make eco-paths``), before repair in
``paths_swapped.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off unless named)
     - frozen
     - ECO
     - limit
   * - setup slack, SS, worst mode
     - +145.5 ps
     - +67.9 ps
     - >= 0
   * - hold slack, FF, worst mode
     - +5.0 ps
     - +8.9 ps
     - >= 0
   * - SLVT share (our layout check)
     - 2.0%
     - 1.2%
     - <= 35%
   * - banned cells (our layout check)
     - 504
     - 0
     - 0
   * - static IR drop
     - 2.14%
     - 2.14%
     - <= 2.5%
   * - router violations, DRC
     - 0, pass
     - 0, pass
     - 0
   * - standard-cell area
     - 9,797.4 um2
     - 9,798.5 um2
     -
   * - power, workload
     - 82.90 mW
     - 82.96 mW
     -

Not checked
-----------

* The SRAM views are typical only, so every path through an SRAM, and the power and IR figures, are estimates.
* The ECO's timing during repair is the flow's own extraction; sign-off's extraction decided the figures above.
