First whole sign-off
====================

The first whole run of the sign-off command, on the routed eight-bank layout (before the change to six banks),
took 34 minutes at four cores. It failed four checks and passed the other 25, among them DRC (0 markers beyond
the stock rules), LVS, routing, equivalence, the RTL match, gate simulation, electrical and clocks.

::

  FAIL  crossings    1 of 2 items passed, 643 s
          fail unlisted/func: 90 crossings with no [[crossing]] entry: presetn (asynchronous) to
          u_apb_reset_sync.stage[0] (pclk), rst_n (asynchronous) to u_core_reset_sync.stage[0] (clk), ...
  FAIL  slack        33 of 36 items passed, 744 s
          fail hold/shift/FF: -0.085268 ns (at least 0), u_regs.request_data[18]$_DFFE_PP_/QN to
          u_regs.command_data[18]$_SDFFE_PP0P_/D; 48 of 29985 endpoints miss, by 3.416 ns in all
  FAIL  ir           0 of 2 items passed, 1221 s
          fail drop/VDD: 3.1261 % (at most 2.5), 21.9 mV at g_reclaim[0].u_queue.u_sram.u_macro (121.414, 155.328)
          fail drop/VSS: 2.8534 % (at most 2.5), 20 mV at g_reclaim[0].u_queue.u_sram.u_macro (121.414, 154.944)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for snipe_rce: run once with --record, and commit it

Causes and fixes
----------------

* Hold in shift mode. The shift constraints timed the APB crossing (``request_data`` in the pclk domain into
  ``command_data`` in the clk domain) and the reset pins as synchronous paths, which the flow never repairs
  since it reads the functional constraints. While the chains shift, every register takes its scan input and
  the two clocks stay asynchronous, so the shift constraints now carry the same crossing and reset bounds as
  the functional ones, with their reasons.
* IR drop. The worst points were the two MY queue macros (3.1%) and the cells at the top of the queue channel
  (2.4%). Each 8.4 um queue macro had only one or two pairs of the core's M5 straps (5.4 um apart) to feed its
  M4 supply pins. The macro grid now has M5 straps of its own, 1.35 um apart, joined to the macros' pins and
  to the core's M6 straps.
* Crossings. The configuration lists no crossing yet. The run's drafts (both reset synchronizers, the APB
  request and acknowledge, and the data they guard) need their schemes and reasons there.
* Record. The next whole run records its figures.

Figures
-------

Setup at SS was +41.4 ps and functional hold at FF +11.2 ps, against +26.5 ps and +11.3 ps by the flow's own
extraction, so the flow's hold figure matches sign-off to within a picosecond. The hold margin of the flow
went from 12 ps to 6 ps on that evidence, which halved the hold buffers. Power was 98.8 mW, 82.3 mW of it the
SRAMs' stated power. Port skew was 16.7 ps, clock skew 30.6 ps and the worst register clock slew at TT 28 ps.
