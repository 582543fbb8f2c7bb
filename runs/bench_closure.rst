Bench closure
=============

The top testbench now has twelve runs in ``design.json``: seven that share the eleven directed tests and five
random starts, with seeds 2, 4, 6, 8 and 12. A further run, ``+test=long_count``, carries two statistics counters
past bit 21 and is meant to stand as an extra bench of the sign-off configuration. The twelve runs take 8.1 s of
Verilator wall time together (4.4 s before), and the long count 9.7 s on its own.

Random starts
-------------

From a random start the synchronized core reset can read high at the first clock edges, before the first reset
has passed the synchronizer, and the checks then judge random state. The bank's checks were first made to wait
until the bank had seen its first synchronized reset. The sweeper, the reclaim queues, the in-flight table, the
overflow unit and the bank queues still enabled their checks on ``rst_n`` alone, so seeds 2, 4, 6 and 8 went on
failing at the first edge (1 ns), in the sweeper or a reclaim queue. The checks of every unit now wait in the same
way, and all five seeds pass.

.. list-table:: Random-start runs in Verilator
   :header-rows: 1

   * - seed
     - checks as frozen
     - bank checks held
     - checks of every unit held
   * - 2
     - ``a_escape_count``
     - sweeper: hold count over its limit
     - pass
   * - 4
     - ``a_escape_count``
     - sweeper: free FIFO overrun
     - pass
   * - 6
     - ``a_escape_count``
     - reclaim queue: presented frames out of step
     - pass
   * - 8
     - ``a_escape_count``
     - sweeper: free lanes out of order
     - pass
   * - 12
     - pass
     - pass
     - pass

With the checks of every unit held, seeds 1 to 40 all pass in Verilator, where 21 of the 40 fail with the bank's
checks held alone. The design itself is not at fault: the same runs pass on both netlists in gate simulation.

The simulator evaluates ``disable iff`` on the values after the edge, as the language standard says. A flag set
at the edge that applies the reset therefore arms the concurrent checks of the bank and of the bank queue one
edge too early when the synchronizer's output starts low and its first stage high, and 10 of 40 random starts
fail in the simulator that way. Those checks are now armed one edge after the first reset, which cleared all 40
in a copy and seeds 1 to 20 in the repository's RTL. Verilator does not show it.

Run list
--------

Since a bench may have twelve runs, ``+test=`` now takes a list of tests, run in turn after one bring-up. Each
test after the first starts from a quiet block, default stimulus and fabric settings, and statistics cleared
through CTRL.STATS_CLEAR. The watchdog allows 400 us for each test (1 ms for the long count). The first test of a
run draws the same random numbers as before, so the workload figures are unchanged at 2.641 updates and 1.898
reclaims a cycle.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
   * - ``+test=workload +seed=1``
     - nothing
   * - ``+test=reclaim +seed=2``
     - a case with three queues in flight beside a backlog
   * - ``+test=overflow,escape +seed=3``
     - the parked-INC cases for every bank, and no latency assumed for held ops
   * - ``+test=inflight,errors +seed=5``
     - grouped
   * - ``+test=backpressure +seed=6``
     - nothing
   * - ``+test=registers,apb_reset +seed=8``
     - grouped
   * - ``+test=resets,reset_phases +seed=9``
     - a zeroing case
   * - ``+test=random_start`` with seeds 2, 4, 6, 8 and 12
     - every row is checked after the first zeroing
   * - ``+test=long_count +seed=13`` (extra bench)
     - new

Survivors
---------

The numbers are those of the sign-off's mutant list.

* 4, bit 21 of the ERR_INC_ZERO counter stuck at 0. The long count sends INCs of untracked frames on all four
  lanes, one bank a lane, until ERR_INC_ZERO has passed 2^21 + 4096 (2,104,000 lanes in 527,246 cycles), and then
  reads every statistic. Under the mutant STATS[9] reads 6,848. It stands as an extra bench and not as a run of
  ``design.json``, because the twelve runs are taken and gate simulation would repeat it eight times on netlists.
* 99, the sweeper's back-off condition stuck at 0 for queue 1. The reclaim test now holds 64 frames in flight in
  three queues beside a backlog in the fourth, each queue taking the backlog in turn, and measures the free rate
  over 200 cycles. The interface specification (section Free port) asks for at least one frame a cycle while a
  share of the frames is held in flight. The design frees 1.700 a cycle in all four cases, and the mutant, whose
  queue 1 takes every other pop, 0.900 in the three cases where queue 1 is in flight. With one queue in flight
  beside one backlog the mutant reaches exactly 1.000, which is why three queues are held. The specification
  gives neither the back-off nor a requeue rate, so REQUEUES is still checked only against its lower bound.
* 106, the overflow unit's park-entry condition inverted for bank 3. The two escape cases in which an INC parks
  behind a held DEC now run once for a frame of each bank. In bank 3 the parked INC waits on the wrong entry. At
  a zero response it misses the released entry and later sends a request for a frame that has no escaped count,
  and at DRAM count 9 its INC never reaches DRAM while the other frames' responses are held.
* 103, bit 5 of bank 1's zeroing row counter inverted, stays a survivor. The counter then runs 0x20, 0x01, 0x22,
  0x03 and so on, which still visits each of the 256 rows exactly once in 256 cycles and ends at row 0xFF, so
  INIT_DONE rises in the same cycle. The data written is ``wb_q``, which the reset clears and which holds still
  while no update runs, and no update or INSPECT reads the SRAM before INIT_DONE. A second reset restarts the
  count from its start either way. Only the order of the zeroing writes changes, which no port or register of the
  specification shows. A test would have to watch the macro's address pins during the zeroing, which the bench
  may not reach, so the zeroing case of ``+test=resets`` cannot be extended to see it.

The zeroing case writes one frame in every row of every bank, applies a core reset and a second one 100 cycles
into the zeroing, reads STATUS.INIT_DONE as 0, sends an INSPECT that must complete after the zeroing and read 0,
and then expects INC_ZERO from an INC of each frame. The random starts send the same INCs after the first
zeroing. On a copy of the bank whose zeroing stops one row short, ERR_INC_ZERO read 1,535 of 1,536, and on one
that stops after 16 rows STATUS, the INSPECT (count 2) and ERR_INC_ZERO (96) all failed.

.. list-table:: Mutants, 30 drawn over all modules and 20 in control logic
   :header-rows: 1

   * - bench
     - all
     - control
     - survivors
   * - as frozen
     - 29 of 30
     - 17 of 20
     - 4, 99, 103, 106
   * - new, in the repository
     - 29 of 30
     - 19 of 20
     - 4, 103
   * - new, with the long count as extra bench and every unit's checks held
     - 30 of 30
     - 19 of 20
     - 103

Held overflow ops
-----------------

One escape case returned the frame's responses 60 cycles apart and then required its held ops to have reached
DRAM, which assumed that they leave within 60 cycles of each response. The interface specification states no
such bound, and none follows from the design alone. A frame's ops can wait in their bank's escape FIFO behind an
op of another frame that is parked on that frame's outstanding request, so they leave only after the fabric
answers the other frame. The case now returns each of the frame's responses as soon as its request has arrived,
holds every other response, and requires that all of the frame's ops reach DRAM within the bench's stall limit
of 20,000 cycles. With the park-entry mutant and the zero-response case left out, it fails as it should.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench
     - design passes, and the bench fails the random-start runs of seeds 2, 4, 6 and 8 as above (12 of 16 items)
   * - gate simulation, synthesized and final netlists
     - 24 of 24 runs pass, each from three random starts and from all ones
   * - coverage
     - lines 100% (1,189 of 1,189) and branches 99.5% (409 of 411), missing the else arms at lines 193 and 221
       of ``rce_regs.sv``
   * - mutants
     - as in the table above
   * - design, bench, coverage and mutants, with the long count as extra bench and every unit's checks held
     - all pass

The long count does not run in gate simulation, and an extra bench does not count at a release. The escape case
with a full overflow table still expects 32 requests outstanding 80 cycles after its updates are taken, another
latency that the specification does not state. The whole sign-off was not run.
