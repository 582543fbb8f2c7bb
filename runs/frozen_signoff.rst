Frozen design sign-off
======================

A whole run of the sign-off command on the frozen six-bank design (``make signoff`` on the content of commit
d70c67a, 31 minutes at four cores) gave SIGNOFF PASS. It differs from run six_banks only in what had been open
there: the crossings are now listed with their schemes, and the bench as committed passes on the synthesized
netlist and with no mutant on, so the pending list is empty. The layout is that of run six_banks: make redid no
stage, since no stage's inputs had changed.

::

  PASS  crossings    8 of 8 items passed, 137 s
  PASS  slack        36 of 36 items passed, 957 s
  PASS  ir           2 of 2 items passed, 1019 s
  PASS  routing      5 of 5 items passed, 1092 s
  PASS  gatesim      24 of 24 items passed, 1443 s
  PASS  drc          3 of 3 items passed, 1697 s
  PASS  mutants      2 of 2 items passed, 1817 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS snipe_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run six_banks
     - this run
   * - setup slack, func, SS (ps)
     - +145.5
     - +145.5
   * - hold slack, func and shift, FF (ps)
     - +5.0
     - +5.0
   * - IR drop (%)
     - 2.14
     - 2.14
   * - power (mW)
     - 82.9
     - 82.9
   * - crossings
     - open, 90 unlisted
     - pass
   * - gatesim
     - fail, escape run on the synthesized netlist
     - pass, 24 of 24
   * - mutants
     - error, the escape run failed with no mutant on
     - pass

The project's own checks (layout check of the routed design, clock report with its slew limit, scan shift through
all 16 chains, four-state outputs after reset, and each one's fault case) passed on the same content.

Not checked by this run: the kit update, which has no ECO database yet, and the hand-off views other than the GDS
and netlist. Power and IR drop rest on the SRAMs' stated power, and SRAM timing on their typical-only views, so
those figures are estimates.
