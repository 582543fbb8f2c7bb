First route
===========

The first detailed routes of the eight-bank layout left hundreds of violations, all at the pins of the two
queue macros that stand at R0 in the stack (x = 135.7 um). Global routing had no overflow.

The router gave up after four rounds with 662 violations: 365 of metal spacing, 157 shorts, 123 end-of-line
keep-outs and 11 of cut spacing, on M4, M5 and V5 between x = 135.65 and 135.72 um. A typical one was a V5
short between the nets of ``wdata_in[48]`` and ``wdata_in[51]`` of ``g_reclaim[3]`` at y = 121.2 um.

Cause
-----

The pins of a queue macro are 0.024 um squares on M4, 0.144 um apart, on the 0.1 um strip that its M4
obstruction leaves free. The logic that drives the R0 queues was placed south and east of them, so their nets
came over the macro on M6 and dropped to the pins through M5 right above the pin column. Neighbouring pins'
vias then shorted and broke spacing. The MY queues were reached along M4 from the channel and routed clean.
The same runs showed that the pairs of banks stood back to back 0.02 um apart, which the router's checker
reports as spacing between the two macros, and that the two queue macros of each pair in the stack abutted.

Fixes
-----

* The floorplan moves each macro by whole sites until an M4 track in x runs through its pins, and leaves two
  halos between neighbouring macros, in the row and in the queue stack. This alone left 680 violations.
* Before global routing, M5 is blocked over the 0.1 um pin strip of each macro, except where a supply strap
  already covers it, so that the pins are reached along M4 from the channel. The first version of the
  blockage also cut across a strap of bank 0 and gave two markers between the blockage and the strap.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup at SS, own extraction (ps)
     - Hold at FF (ps)
   * - First route
     - 662
     -
     -
   * - Macros on pin tracks, gaps between macros
     - 680
     -
     -
   * - M5 blocked over the pin strips
     - 0, 2 not counted (blockage against a strap)
     - +53.9
     - +12.2
   * - Blockage kept clear of straps
     - 0
     - +26.5
     - +11.3
