Final sign-off of the frozen design and the ECO database
========================================================

``make signoff`` ran from a clean checkout of commit 2e5c28a, with ``build/`` linked to an empty folder and
``SIGNOFF_ARGS=--record``. It synthesized and laid out the frozen design, ran our own checks and the whole sign-off
of ``signoff/snipe_rce.toml``, then wrote the updated kit, ran the ECO, built the hand-off views, ran our checks of
the ECO database and the whole sign-off of ``signoff/snipe_rce_eco.toml``. Every step passed, and the make target
ended with status 0 after 55.5 minutes. The recorded figures are in ``runs/signoff.csv``.

The clean checkout had no copy of the locked limits beside it, so the lock check of both runs reported N/A. It
passed in the working checkout on the same content, and the release runs (``runs/release_1_0.rst``) ran it.

Frozen design
-------------

::

  PASS  slack        36 of 36 items passed, 469 s
  PASS  gatesim      24 of 24 items passed, 1187 s
  PASS  ir           2 of 2 items passed, 1238 s
  PASS  drc          3 of 3 items passed, 1404 s
  PASS  mutants      2 of 2 items passed, 1495 s
          note: survivor 103 (control): rtl/rce_bank.sv:51: g_bank[1].u_bank.init_row[5] inverted
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... setup_slack_ns=0.14546 hold_slack_ns=0.005026 power_mw=82.897 die_area_um2=36908 ...
  SIGNOFF PASS snipe_rce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The layout is the one signed off at run frozen_signoff: the floorplan now takes its rows and sites from the settings,
and the netlist, placed DEF and routed DEF came out the same. The die-area goal of the specification's limits
(36,500 to 36,950 um2) passed at 36,908 um2.

ECO database
------------

::

  PASS  frozen       6 of 6 items passed, 228 s
  PASS  slack        36 of 36 items passed, 380 s
  PASS  corners      17 of 17 items passed, 380 s
  PASS  gatesim      24 of 24 items passed, 1127 s
  PASS  ir           2 of 2 items passed, 1136 s
  PASS  drc          3 of 3 items passed, 1406 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... setup_slack_ns=0.067915 hold_slack_ns=0.008872 power_mw=82.965 die_area_um2=36908 ...
  SIGNOFF PASS snipe_rce_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ECO configuration reads the updated Liberty and extraction rules at SS, TT and FF. Its frozen check kept ports,
logic, pins, pin order, outline and clock tree, and counted 15 cells added, 0 removed, 505 resized (the 504 swaps
and one repair), 0 moved and 32 nets rerouted. The die-area goal passed at the same 36,908 um2.

Worst paths of the frozen design
--------------------------------

From ``make paths`` on the same build (``flow/path_report.tcl``, the flow's own extraction, which reads 6 ps below
sign-off's worst setup slack). The delay of each path's data part splits into SRAM, cells and wires; no worst path
starts at an SRAM.

.. list-table:: Five worst setup paths, func, SS
   :header-rows: 1
   :widths: 34 34 10 11 11

   * - start
     - end
     - slack (ps)
     - cells (ps)
     - wires (ps)
   * - ``g_bank[5].u_bank.reclaim_valid``
     - ``g_reclaim[1].u_queue.room``
     - 139.0
     - 872.5
     - 5.8
   * - ``u_ingress.beat_valid``
     - ``g_bank[4].u_queue.level[4]``
     - 139.6
     - 884.1
     - 7.5
   * - ``u_ingress.beat_valid``
     - ``g_bank[4].u_queue.entry[41]``
     - 142.0
     - 874.1
     - 10.7
   * - ``g_bank[4].u_queue.head_select[15]``
     - ``g_bank[4].u_bank.escape_room``
     - 143.2
     - 889.4
     - 8.7
   * - ``u_ingress.beat_valid``
     - ``g_bank[4].u_queue.entry[35]``
     - 143.6
     - 874.1
     - 11.0

.. list-table:: Five worst hold paths, FF (the same in func and shift mode)
   :header-rows: 1
   :widths: 34 34 10 11 11

   * - start
     - end
     - slack (ps)
     - cells (ps)
     - wires (ps)
   * - ``scan_in[15]``
     - ``u_apb_reset_sync.stage[0]``
     - 5.4
     - 25.3
     - 0.4
   * - ``g_reclaim[1].u_queue.pending[0]``
     - ``g_bank[5].u_bank.reclaim_frame[14]``
     - 8.8
     - 29.6
     - 0.2
   * - ``apb_pwdata[20]``
     - ``u_regs.base_low_shadow[20]``
     - 10.7
     - 28.0
     - 0.2
   * - ``g_reclaim[0].u_queue.partial[0][0]``
     - ``g_reclaim[0].u_queue.partial[0][1]``
     - 11.3
     - 36.9
     - 0.1
   * - ``apb_pwdata[25]``
     - ``u_regs.base_low_shadow[25]``
     - 11.8
     - 28.5
     - 0.2

.. list-table:: Worst port-budget path of each interface, func, setup at SS and hold at FF
   :header-rows: 1
   :widths: 18 30 30 11 11

   * - interface
     - worst setup path
     - worst hold path
     - setup (ps)
     - hold (ps)
   * - update, in
     - ``upd_valid`` to ``u_ingress.beat_frame[19]``
     - ``upd_frame[14]`` to ``u_ingress.beat_frame[14]``
     - 187.1
     - 23.9
   * - update, out
     - ``u_ingress.upd_ready`` to ``upd_ready``
     - the same
     - 328.5
     - 73.3
   * - in-flight, in
     - ``inflt_retire_frame[12]`` to ``u_inflight.retire_frame_q[12]``
     - ``inflt_alloc_frame[9]`` to ``u_inflight.alloc_frame_q[9]``
     - 404.8
     - 18.4
   * - in-flight, out
     - ``u_inflight.inflt_alloc_ready`` to ``inflt_alloc_ready``
     - ``u_inflight.inflt_retire_ready`` to ``inflt_retire_ready``
     - 420.1
     - 36.7
   * - overflow, in
     - ``ovf_rsp_valid`` to ``u_overflow.response_data[29]``
     - ``ovf_rsp_data[38]`` to ``u_overflow.response_data[38]``
     - 149.9
     - 18.8
   * - overflow, out
     - ``u_overflow.ovf_req_valid`` to ``ovf_req_valid``
     - ``u_overflow.ovf_req_data[63]`` to ``ovf_req_data[63]``
     - 275.9
     - 28.0
   * - free frame, in
     - ``free_ready`` to ``u_sweeper.free_frame[19]``
     - ``free_ready`` to ``u_sweeper.read_pointer[1]``
     - 196.4
     - 21.4
   * - free frame, out
     - ``u_sweeper.free_frame[12]`` to ``free_frame[12]``
     - ``u_sweeper.free_lanes[0]`` to ``free_lanes[0]``
     - 243.2
     - 52.0
   * - APB, in
     - ``apb_paddr[11]`` to ``u_regs.request_data[21]``
     - ``apb_pwdata[20]`` to ``u_regs.base_low_shadow[20]``
     - 5039.2
     - 10.7
   * - APB, out
     - ``u_regs.apb_pready`` to ``apb_pready``
     - ``u_regs.apb_prdata[21]`` to ``apb_prdata[21]``
     - 5754.1
     - 52.9

The register names above drop the suffix that synthesis adds (``$_SDFF_PP0_`` and the like). The worst setup paths
are logic between the banks' queues and the ingress or the reclaim queues, with wires under 2% of the delay, and
the tightest port is the overflow response at 149.9 ps. Hold is tightest where a port or a short register-to-register
path meets a flop beside it. The ECO database's paths are in ``runs/kit_update.rst``.

Our checks
----------

On the frozen design: the layout check (outline 235.278 x 156.870 um at 1.500, 565 rows of 4277 sites, 54.91%
after placement from 52.98% at the floorplan, SLVT 2.0%, pins, chains), the clock report (worst clock-path slew
47.1 ps at SS against 60 ps), the scan shift through all 16 chains, the four-state outputs after reset, and each
one's planted fault. On the ECO database the same checks and also the banned-cell and frozen-layout items (no banned
cell left, outline, 10 macros and 374 pins as in the frozen database), the kit's QA and its two bad copies, and the
views' check and its planted faults. All passed.

Not checked: the SRAM views are typical only, so paths through an SRAM and the power and IR figures are estimates.
