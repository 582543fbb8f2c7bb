Release 1.0
===========

Release 1.0 is the content of commit 2e5c28a: the frozen design and the ECO database that make builds from it. After
the final sign-off (run final_signoff) the sign-off command ran once more on each configuration with ``--release``,
in the same clean checkout and build, with the locked limits beside it. A release applies the release bars, runs
every check, fails on any open item, and counts mutants and coverage by the design's own bench alone.

Frozen design
-------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 270 s
  PASS  mutants      2 of 2 items passed, 1222 s
          note: survivor 4 (all): rtl/rce_stats.sv:67: u_stats.g_counter[9].total[21] stuck at 0
          note: survivor 103 (control): rtl/rce_bank.sv:51: g_bank[1].u_bank.init_row[5] inverted
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS snipe_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database
------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 233 s
  PASS  slack        36 of 36 items passed, 284 s
  PASS  mutants      2 of 2 items passed, 1299 s
          note: survivor 4 (all): rtl/rce_stats.sv:67: u_stats.g_counter[9].total[21] stuck at 0
          note: survivor 103 (control): rtl/rce_bank.sv:51: g_bank[1].u_bank.init_row[5] inverted
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS snipe_rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Notes
-----

* The pending list is empty for both configurations, so nothing stood open.
* At a release the long count, an extra bench, does not count, so mutant 4 (bit 21 of a statistics counter) survives
  there, and the design's own bench catches 29 of 30 and 19 of 20. Both bars are met. Mutant 103 survives in every
  run, for the reason given in ``runs/bench_closure.rst``.
* The record check compared each run's figures with ``runs/signoff.csv``, which run final_signoff wrote.
* SRAM timing, power and IR drop rest on the kit's typical-only macro views and the specification's SRAM power, so
  those figures are estimates.
* After the release, a commit made the ECO route with the flow's own detailed-route script and moved a repeated
  measurement of the reclaim test into one task. A rebuild to GDS of both databases gave the same DEF, netlist and
  SPEF files, our checks and the views' check passed, and the bench gave the same figures and mutant results.
  Release 1.0 stays the content of commit 2e5c28a.
