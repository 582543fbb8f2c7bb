Six banks
=========

The top now builds six banks, the count nearest the planned size. The flow ran from synthesis to GDS with the
fixes of the first route and the first whole sign-off: macros on pin tracks with gaps between them, M5 blocked
over the macros' pin strips, a finer M5 grid over the macros, the SRAM clock chains behind branch buffers, a
6 ps hold margin, and the crossing and reset bounds in the shift constraints. No setting was changed for the
new bank count: the floorplan derives the row from the macros it finds.

::

  floorplan: 57434 instances, 12026 flops, cell area 9116.8 um2 with scan, macro area 9550.5 um2
  floorplan: die 235.278 x 156.870 um, core 230.958 x 152.550 um, 565 rows of 4277 sites, utilization 53.0%
  floorplan: bank channels 32.35 um, queue macros in the middle of the macro row

The three bank pairs and the queue stack fill the north row, with 32.35 um bank channels. Global routing had
no overflow (12.9% of the resources used); its tightest gcell, at the top of the queue channel, was at 113% of
what detailed routing fills, and detailed routing closed with no violation in one pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers added
     - Design area (um2)
   * - Detailed placement
     - +70.6
     - -0.9
     - 4
     - 19,138
   * - Clock tree and repair
     - +52.0
     - +6.7
     - 839
     - 19,369
   * - Global route and repair
     - +121.1
     - +6.1
     - 1,280
     - 19,484
   * - Detailed route, own extraction
     - +139.0
     - +5.4
     -
     - 19,484
   * - Sign-off
     - +145.5
     - +5.0
     -
     - 19,348 (cells and macros, no fill)

The whole sign-off run (29 minutes at four cores, with ``--record``) passed every layout, timing, IR, DRC and
LVS check:

::

  PASS  slack        36 of 36 items passed, 471 s
  PASS  clocks       16 of 16 items passed, 943 s
  PASS  ir           2 of 2 items passed, 1410 s
  PASS  drc          3 of 3 items passed, 1722 s
  PASS  lvs ...      (and routing, electrical, grid, placement, equiv, rtl, structure, power)
  ERROR mutants      0 of 1 items passed, 1015 s
  FAIL  gatesim      23 of 24 items passed, 1424 s
          fail synth/test=escape,seed=4: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 4642.700 ns,
          cycle 4175: ERROR frame 00000e1a still has a request outstanding
  SIGNOFF FAIL snipe_rce (not signed off): 25 passed; failed: mutants, gatesim; open: crossings

IR drop fell from 3.13% to 2.14% with the macro grid. The clock tree has 23 ps of skew, the port registers
lie within 11 ps of the mean, and the worst register clock slew at TT is 29 ps. Power is 82.9 mW, of which
most is the SRAMs' stated power, so power and drop are estimates.

The project's own checks passed on the same layout: the layout check on the routed design (outline 1.500,
54.91% after placement, SLVT 2.0% of cells, pins, keep-outs, 16 chains over 12,026 scan flops), the clock report
in both modes at SS, TT and FF (worst clock-network slew 47 ps at SS against 60 ps), the scan shift through
every chain (1,602 cycles) and the four-state reset run. Each of their fault cases failed as it must.

What is open
------------

* The testbench's escape run fails on the synthesized netlist and on the RTL as Yosys reads it, which fails
  gatesim and stops the mutant runs. The final netlist passes it.
* The configuration lists no clock-domain crossing yet (90 found), so crossings is pending.
* Hold at FF is +5 ps, the margin that the flow keeps. The SRAM timing views are typical only, so every path
  through a macro is an estimate.
