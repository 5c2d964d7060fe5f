Release 1.1, third run: make signoff from a clean checkout
==========================================================

This is the run of release 1.1's database. It rebuilds the block from a
fresh clone of commit a11e379 with an empty ``build/`` and runs the
project's checks and the whole sign-off on the result::

   git clone REPOSITORY tnr && cd tnr     # at a11e379
   make signoff

Against the first run (``runs/release_110.rst``, 86349c6) it carries two
flow changes, both traced in ``runs/release_110_second.rst``: the clock
tree's level-2 buffers may sit 1 um from the macros, so that the chroma
pair's channel is driven from inside it (f8edbf7), and the flow asks 20 ps
more hold of the core scan inputs than sign-off does (a11e379). The RTL,
floorplan, pins, grid and sign-off constraints are those of the first run.

Verdict and wall time
---------------------

``make signoff`` started at 05:28:40 and exited 0 at 07:23:24, after
1 h 54 min 44 s. Nothing else stopped its processes. The project's DRC
clip stand-in read the GDS beside it on 6 threads from 07:01; it was
stopped by its own folder's name at 07:32, after sign-off had ended, and
started again with more threads (``runs/drc_clips_110_third.rst``)::

   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - ended (UTC)
     - wall time
     - target
   * - start, empty ``build/``
     - 05:28:40
     -
     -
   * - RTL to GDS (``make flow-gds``)
     - 06:57:59
     - 1 h 29 min 19 s
     - 5 h
   * - abstract and timing views (``make flow-views``)
     - 06:59:50
     - 1 min 51 s
     -
   * - project checks
     - 07:02:58
     - 3 min 8 s
     -
   * - ``signoff run signoff/tnr.toml -j 12 --record``
     - 07:23:24
     - 20 min 26 s
     -
   * - ``make signoff`` in all
     -
     - 1 h 54 min 44 s, peak 37.6 GB
     - 6.5 h

Each flow step's wall time and peak memory, from the steps' own logs:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 2 min 18 s
     - 0.4 GB
   * - floorplan
     - 1 min 20 s
     - 1.1 GB
   * - global placement with scan stitching
     - 11 min 11 s
     - 2.0 GB
   * - repair and detailed placement
     - 6 min 26 s
     - 1.7 GB
   * - clock tree
     - 6 min 18 s
     - 2.3 GB
   * - global routing
     - 9 min 21 s
     - 3.4 GB
   * - detailed routing
     - 44 min 27 s
     - 37.6 GB
   * - final report and stream
     - 6 min 5 s
     - 3.9 GB

The router made eight passes: 26,886, 3,089, 1,789, 39, 3, 2, 2 and 0
violations. Global routing ended with no overflow on any layer (M2 47.8%
and M3 47.2% used). The stream's SHA-256 is
``5ec8a2bf537b504abd27f4e207b1d9e6eca9fe1f7411966e450ac9bb50805696``.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - check
     - result
     - figures
   * - ``make flow-check``
     - pass
     - every macro, halo, pin side and chain rule met; utilization 48.7% at
       placement against the plan's 46%; 976 flops on chains 0 to 13, 975
       on chain 14, 84 on chain 15, 14,723 scan flops
   * - ``make scan-shift``
     - pass
     - every chain of ``6_final.v`` shifts (``SCAN SHIFT PASS`` in 83.9 s)
   * - ``make reset-x``
     - pass
     - ``XRESET PASS``: 4,541 edge checks
   * - ``make check-utilization``
     - pass
     - 41.1% of the free core on the final database
   * - ``make check-vt``
     - pass
     - SLVT 0.7% (733 of 99,544 cells), all 14,727 flops LVT
   * - ``make check-clock``
     - pass
     - insertion 336.2 ps at SS against 350 ps; port-register skew 34.5,
       28.1 and 25.1 ps at SS, TT and FF against 80 ps; clock slew 47.8 ps
       at TT; portions at the worst flop: trunk 100.1, tree 164.4, gate
       41.6, leaf 4.5 ps

The latest flop at SS is ``front.u_banks/g_buffer[3].entry_data[6]``. The
chroma pair's write data registers are the latest at TT (268.0 ps) and FF
(233.2 ps).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run, 86349c6
     - this run, a11e379
     - limit
   * - setup, func, SS
     - +8.9 ps
     - +19.0 ps
     - 0
   * - setup, shift, SS
     - +93.9 ps
     - +100.3 ps
     - 0
   * - hold, both modes, FF
     - +2.5 ps
     - +3.3 ps
     - 0
   * - clock insertion, SS, latest flop
     - 360.4 ps
     - 336.2 ps
     - 350 ps
   * - port-register skew, SS
     - 28.9 ps
     - 34.5 ps
     - 80 ps
   * - port window at SS, clock slew at TT
     - 25.1 ps, 46.5 ps
     - 31.0 ps, 47.8 ps
     - 45.45 ps, 60 ps
   * - static drop, VDD and VSS
     - 1.51%, 1.36%
     - 1.51%, 1.35%
     - 3%
   * - power, workload, TT
     - 86.647 mW
     - 86.639 mW
     -
   * - cell area, placed cells
     - 14,192 um2, 99,380
     - 14,208 um2, 99,873
     -
   * - throughput and latency
     - 2.387, 14 cycles
     - 2.387, 14 cycles
     - 1.5, 18

The four scan inputs whose chain heads miss the 10 ps margin most now hold
by 37.7 to 55.8 ps at FF (``scan_in[6]``, ``[11]``, ``[7]`` and ``[3]``,
timed by the project with sign-off's constraints and the flow's
extraction); ``scan_in[7]`` read -5.4 ps in the second run. The repair put
an HB4xp67 delay cell between each of these ports and its port buffer. The worst hold path is now
``chroma/stage7_top_sum[26]`` to ``chroma/stage7_bottom_sum[30]`` at
+3.3 ps in mode shift and +3.5 ps in mode func.

Release run
-----------

``signoff run signoff/tnr.toml --release -j 8`` on the same database, from
07:25:56 to 07:54:16 (28 min 20 s, beside the DRC stand-in), judged every
check again, the ``drc`` deck among them on the same 97 windows::

   PASS  drc          3 of 3 items passed, 1624 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make handoff HANDOFF_SIGNOFF=build/signoff_release/report.json`` on the
same database, from 07:58:33 to 08:04:21 (5 min 48 s), built every view and
read each back (``handoff: PASSED``). The manifest names commit a11e379
with one file changed, ``runs/signoff.csv`` as the ``--record`` step wrote
it, and the ``--release`` run's report.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - view
     - release 1.1 (SHA-256)
     - against release 1.0.1
   * - ``gds/tnr.gds``
     - ``5ec8a2bf537b504abd27f4e207b1d9e6eca9fe1f7411966e450ac9bb50805696``
     - new layout
   * - ``lef/tnr.lef``
     - ``f3316d07afe429703dd8dd2fa4d0ce4c92fa3d0cbfaa349d3227401893603c2c``
     - equal: same outline and pins
   * - ``liberty/tnr_ss.lib``
     - ``7fa01b1f12a268f95517d45c7e5e050130da7ed49596287ea629be8347d4ef49``
     - new
   * - ``liberty/tnr_tt.lib``
     - ``e0d4133e9646d8d6e74d5e500985972d3e12a04b63943f8d030e33b36f11597d``
     - new
   * - ``liberty/tnr_ff.lib``
     - ``c4fc8d7ba9eac0f00068cab2bb69f24d4362e63dfd80f05413a9dd97275804da``
     - new
   * - ``netlist/tnr.v``
     - ``cefa5c77c70802b6c3baba52b75bea7b47100d6c61d3c94863df001d6a0bff80``
     - new
   * - ``spef/tnr.spef``
     - ``52733c0140dd5f1ea4b7386e092526df35a1fdf199f71c2ae9a499d08a26df73``
     - new
   * - ``sdc/tnr_func.sdc``
     - ``f4618de90a5e410588d1ea408155e07723aec1d8e33cc0578473c6dbc936949f``
     - new: the ``clk_core`` budgets count from
       ``front.u_crossbar/chroma6_slot[0]``, the register nearest this
       tree's mean arrival
   * - ``sdc/tnr_shift.sdc``
     - ``3934ac6945120946325a340a67c3c4d3dc77c4711a333fafc53a21ad3fc979d0``
     - new

What was not run
----------------

* Seed draws of sign-off's ``drc`` on this GDS; the other 387 windows are
  judged by the project's stand-in only, all clean
  (``runs/drc_clips_110_third.rst``).
