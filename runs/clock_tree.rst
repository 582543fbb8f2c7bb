Clock tree
==========

The clock stage builds the register tree of clk and the small tree of pclk, then hangs the SRAM clock pins on
the register tree. These runs, all on the first placement with eight banks, decided how the SRAM pins join
it. Latencies and slews are from the clock report on placement estimates. Hold buffers are those that repair
added in the clock stage at a 12 ps margin.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Worst clock slew at SS (ps)
     - SRAM pins against the registers' mean (ps)
     - Hold buffers
   * - On the nearest leaf net
     - 193 (registers on leaf nets with an SRAM)
     - not measured
     - 7,236
   * - One buffer each, beside the nearest leaf
     - 93 (SRAM pins)
     - +2 to +26 at SS
     - 4,912
   * - One buffer each at the pin, two levels above the leaf
     - 109 (inputs of those buffers)
     - -38 to -77 at SS
     - 1,609
   * - Chains of buffers three levels above the leaf
     - 56, then 80 after routing
     - +1 to -42 at FF
     - 1,690
   * - As above, behind one branch buffer a tree net
     - 51 after routing
     - not measured
     - 2,542

An SRAM clock pin is a 25 fF load at the top of the macro's pin edge, 40 to 50 um from the nearest leaf buffer
of the bank channel. Joined straight to a leaf net it slowed that leaf to 193 ps, and the registers on it
with it. A buffer of its own beside the leaf still had to drive the wire up the macro edge.

Most hold buffers sat in front of SRAM inputs (``wb_q`` through an inverter into ``wd_in``), since the SRAM
views ask 50 ps of hold at every corner. Clocking the SRAMs a few tree levels earlier removes most of them and
gives the read path more time, at the cost of setup into the SRAM, which has hundreds of ps to spare.

The chain from three levels up met the slew limit on estimates but not after routing: ten of the sixteen
chains started on one tree net, which then reached 80 ps at its leaf buffers. Each tree net that chains hang
on now gets one branch buffer, so the tree builder's loads are unchanged. This is the structure in
``flow/clock.tcl``.

With the branch buffers the SRAMs lead by one stage less, which brought back some hold buffers, but no tree
net carries more load than the tree builder gave it. On the routed six-bank layout, with a 6 ps hold margin,
the clock stage added 836 hold buffers, the tree of clk has 11,889 registers with 228 to 251 ps of insertion at SS
(skew 23 ps), the port registers lie within 10 ps of the mean, and the worst clock-network slew is 47 ps at
SS against the 60 ps limit of the constraints. The SRAM pins are clocked 2 to 21 ps ahead of the registers'
mean at FF.
