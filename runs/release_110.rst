Release 1.1 run: make signoff from a clean checkout
===================================================

Release 1.1 is release 1.0.1 with ``COUNT_MAX`` and the input stage's
mended look-ahead, placed and routed anew from its own RTL on release
1.0.1's outline, pin plan, grid and flow. This run rebuilds it from a fresh
clone with an empty ``build/`` and runs the project's checks and the whole
sign-off on the result::

   git clone REPOSITORY tnr && cd tnr     # at 86349c6
   make signoff

The sign-off configuration now times ``scan_en`` in the shift mode against
its 3 ns budget (``constraints/tnr_shift.sdc``). The ECO that carried
``COUNT_MAX`` onto release 1.0.1's layout is not part of this build
(``runs/release_110_eco.rst``, ``runs/eco1.rst``).

Verdict and wall time
---------------------

``make signoff`` started at 22:56:10 and exited 2 at 00:42:59, after
1 h 46 min 49 s. Two things failed, and every other check passed::

   signoff: project check checks FAILED
   SIGNOFF FAIL tnr (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``make check-clock`` failed on the ``clk_core`` insertion at SS: 360.4 ps
  at ``front.u_banks/g_chroma[1].data_q[69]``, against the specification's
  350 ps (see `Clock insertion`_). This is a miss of the layout.
* Sign-off's ``drc`` check ended with an error: ``klayout exited with 1:
  ERROR: SignalException: SIGTERM`` in window 29. The DRC clip stand-in
  (``runs/drc_clips_110.rst``) ran beside this run, and when it was
  stopped at 00:36, a ``pkill`` by process name ended the sign-off deck's
  KLayout as well. This is not a result of the layout. Sign-off ran again
  on the same database with ``--release`` (`Release run`_).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - ended (UTC)
     - wall time
     - target
   * - start, empty ``build/``
     - 22:56:10
     -
     -
   * - RTL to GDS (``make flow-gds``)
     - 00:19:17
     - 1 h 23 min 7 s
     - 5 h
   * - abstract and timing views (``make flow-views``)
     - 00:21:12
     - 1 min 55 s
     -
   * - project checks
     - 00:24:41
     - 3 min 29 s
     -
   * - ``signoff run signoff/tnr.toml -j 12 --record``
     - 00:42:59
     - 18 min 18 s
     -
   * - ``make signoff`` in all
     -
     - 1 h 46 min 49 s, peak 37.2 GB
     - 6.5 h

Each flow step's wall time and peak memory, from the steps' own logs:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 2 min 17 s
     - 0.4 GB
   * - floorplan
     - 1 min 10 s
     - 1.1 GB
   * - global placement with scan stitching
     - 11 min 14 s
     - 2.0 GB
   * - repair and detailed placement
     - 5 min 35 s
     - 1.7 GB
   * - clock tree
     - 5 min 2 s
     - 2.3 GB
   * - global routing
     - 7 min 10 s
     - 3.4 GB
   * - detailed routing
     - 42 min 28 s
     - 37.2 GB
   * - final report and stream
     - 6 min 19 s
     - 3.9 GB

The placed database and the stream equal those of a working run of the
same RTL made earlier the same day (commit db86adb, variant ``base``): the
synthesized netlist, the placed database before global placement and the
GDS (SHA-256 ``645d2c9d3929e47b46ae049872a6f53b6189778be58255e157327066d0f1c228``)
match byte for byte.

The router made seven passes: 27,021, 3,149, 1,734, 43, 2, 2 and 0
violations. Global routing ended with no overflow on any layer (M2 47.8%
and M3 47.2% used).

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
     - every chain of ``6_final.v`` shifts (``SCAN SHIFT PASS`` in 92.6 s)
   * - ``make reset-x``
     - pass
     - ``XRESET PASS``: 4,541 edge checks; the two ``tnr_banks`` assertions
       fire before the checks are armed, as listed under the known
       weaknesses
   * - ``make check-utilization``
     - pass
     - 41.0% of the free core on the final database
   * - ``make check-vt``
     - pass
     - SLVT 0.7% (720 of 99,380 cells), all 14,727 flops LVT
   * - ``make check-clock``
     - **fail**
     - insertion 360.4 ps at SS against 350 ps; port-register skew 28.9,
       22.8 and 20.2 ps at SS, TT and FF against 80 ps; portions at the
       worst flop: trunk 98.5, tree 200.5, gate 34.9, leaf 1.0 ps

Clock insertion
---------------

The latest flops are the chroma banks' read data registers. The clock path
to ``front.u_banks/g_chroma[1].data_q[69]`` at SS, from the flow's
extraction::

                         909.0  909.0   clock clk_core (rise edge)
                           0.0  909.0   clock source latency
        1    2.1   21.3    7.4  916.4 ^ clk_core (in)
        1   12.7   15.0   19.1  935.5 ^ clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
        1   13.6   15.5   30.4  965.9 ^ clk_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
        2   12.2   16.8   34.0  999.8 ^ clk_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
        2   26.6   27.0   23.5 1023.3 ^ clk_level5_0/Y (BUFx16f_ASAP7_75t_SL)
        3   23.1   26.1   36.5 1059.8 ^ clk_level4_0/Y (BUFx16f_ASAP7_75t_SL)
        4   30.2   22.1   27.8 1087.6 ^ clk_level3_2/Y (BUFx16f_ASAP7_75t_SL)
        5   20.5   27.1   53.1 1140.7 ^ clk_level2_9/Y (BUFx16f_ASAP7_75t_SL)
        5   21.5   27.5   29.6 1170.3 ^ clk_leaf_85/Y (BUFx12f_ASAP7_75t_SL)
        7    5.2   23.3   47.3 1217.6 ^ front.u_banks/g_chroma[1].u_data_gate.gate_clone9/GCLK (ICGx4_ASAP7_75t_L)
                   23.4    0.9 1218.5 ^ front.u_banks/g_chroma[1].data_q[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1191.5   clock uncertainty

``clk_level2_9`` takes 53.1 ps where the other levels take 24 to 37 ps.
It sits at (135.8, 15.9) um, 56 um east and 17 um south of its driver
``clk_level3_2`` at (80.1, 32.7), and its leaf ``clk_leaf_85`` lies back
at (109.9, 27.8), so the branch runs out and back. The tree's upper levels
are grouped by count (8) and load (45 fF) with a span bound of 1,000 um
(``flow/pre_cts.tcl``), so nothing keeps a level's children near it. The
tree portion at this flop is 200.5 ps against a mean of 156.5 ps. In
release 1.0.1 the same tree read 346.2 ps; the new placement moved the
buffers. The miss stands in ``signoff/pending`` as ``check-clock``.

Two trials took the same RTL and flow to the clock tree with a span bound
on the upper levels of ``flow/pre_cts.tcl`` (uncommitted variants), judged
by ``make check-clock``'s script on ``4_cts.odb`` with estimated
parasitics at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree
     - latest flop (ps)
     - mean (ps)
     - tree portion at it (ps)
   * - as released, no span bound above the leaves
     - 377.5
     - 346.7
     - 197.3
   * - 50 um bound at level 2
     - 377.5
     - 346.7
     - 197.3
   * - 60 um bound at levels 2 and 3
     - 379.3
     - 344.4
     - 199.4

The level-2 groups already met 50 um, so the first trial built the same
tree. The second added two level-3 buffers and left the chroma banks' data
registers as late as before, so the span of the levels is not the whole
cause. Where the level buffers are moved off the macros beside the chroma
pair (``clear_of_macros``) is the next place to look; it was not traced in
this run.

Figures beside release 1.0.1
----------------------------

The ``--record`` step wrote the run's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0.1
     - release 1.1
     - limit
   * - setup, func, SS
     - +5.0 ps
     - +8.9 ps
     - 0
   * - setup, shift, SS
     - +97.6 ps
     - +93.9 ps
     - 0
   * - hold, both modes, FF
     - +2.8 ps
     - +2.5 ps
     - 0
   * - clock insertion, SS, latest flop
     - 346.2 ps
     - 360.4 ps
     - 350 ps
   * - port-register skew, SS
     - 33.8 ps
     - 28.9 ps
     - 80 ps
   * - port window at SS, clock slew at TT
     - 27.9 ps, 47.8 ps
     - 25.1 ps, 46.5 ps
     - 45.45 ps, 60 ps
   * - static drop, VDD and VSS
     - 1.52%, 1.49%
     - 1.51%, 1.36%
     - 3%
   * - power, workload, TT
     - 86.591 mW
     - 86.647 mW
     -
   * - wire (sign-off's figure)
     - 833,953 um
     - 833,949 um
     -
   * - cell area, cells synthesized
     - 14,266 um2, 96,135
     - 14,192 um2, 95,811
     -
   * - timed endpoints, excepted endpoints
     - 65,771, 5,912
     - 82,861, 6,398
     -
   * - throughput and latency
     - 2.386, 14 cycles
     - 2.387, 14 cycles
     - 1.5, 18

The timed endpoints grew with ``scan_en``'s paths in the shift mode, and
sign-off's ``max_delays_ns`` moved from 0.909 to 10.909 with the shift
mode's 10 ns bound on ``scan_en`` into the ``clk_apb`` registers.

``scan_en`` in the shift mode
-----------------------------

With the case analysis on ``scan_en`` gone, the shift mode times it from
its port, 3 ns after the mean clock arrival, through its buffer tree into
every scan enable and clock gate test enable. The timed endpoints of the
two modes rose from 65,771 to 82,861. The worst ``scan_en`` setup path in
the shift mode at SS, from sign-off's report, ends at a clock gate::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: chroma/gate[13].stage_gate.gate
             (rising clock gating-check end-point clocked by clk_core)
                              3.0000    3.3090 ^ input external delay
     17   18.8121    0.0643    0.0450    3.6963 ^ scan_enable_leaf_461/Y (BUFx4f_ASAP7_75t_L)
                    0.0652    0.0046    3.7009 ^ chroma/gate[13].stage_gate.gate/SE (ICGx8DC_ASAP7_75t_L)
                                       10.1063   data required time
                                        6.4055   slack (MET)

Hold in the shift mode is +2.5 ps at FF on a path from ``axr_rdata``, so
every ``scan_en`` path holds at least that. The flow keeps ``scan_en`` free
as before, so its hold was repaired with the rest.

Release run
-----------

``signoff run signoff/tnr.toml --release -j 12`` on the same database,
from 00:43:51 to 01:00:49 (16 min 58 s), judged every check again, the
``drc`` deck among them on the same 97 windows::

   PASS  drc          3 of 3 items passed, 955 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC clip stand-in ran beside it until 00:54 on 3 threads.

Views
-----

``make handoff HANDOFF_SIGNOFF=build/signoff_release/report.json`` on the
same database, from 01:15:22 to 01:20:29 (5 min 7 s), built every view and
read each back (``handoff: PASSED``). The manifest names commit 86349c6
with one file changed, ``runs/signoff.csv`` as the ``--record`` step wrote
it, and the ``--release`` run's report.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - view
     - release 1.1 (SHA-256)
     - against release 1.0.1
   * - ``gds/tnr.gds``
     - ``645d2c9d3929e47b46ae049872a6f53b6189778be58255e157327066d0f1c228``
     - new layout
   * - ``lef/tnr.lef``
     - ``f3316d07afe429703dd8dd2fa4d0ce4c92fa3d0cbfaa349d3227401893603c2c``
     - equal: same outline and pins
   * - ``liberty/tnr_ss.lib``
     - ``080640868bf8fba19a00ac849cdf3ab6ffb66b6b6aa75258ded0b50ae77d22cd``
     - new
   * - ``liberty/tnr_tt.lib``
     - ``1a8e35e201328531fd8df9174094f4f80995c047d6645f53d7eee953db59e963``
     - new
   * - ``liberty/tnr_ff.lib``
     - ``8adc4d56a4ed201ff87f78104beac94b993002707df0d0482042d6567a7e5fde``
     - new
   * - ``netlist/tnr.v``
     - ``57ba495fcd32112519c1dd245c8827267d8db04126143722ad3172dad4594e02``
     - new
   * - ``spef/tnr.spef``
     - ``1863ad9cff90d1f322c2fd7c771afbe77cf786bd468d21332631e5732c46127e``
     - new
   * - ``sdc/tnr_func.sdc``
     - ``80e3b0d39d8492f61ab503c56f1826d9c1085fb17aa8f82c23598e49aa9bf87a``
     - new
   * - ``sdc/tnr_shift.sdc``
     - ``05ffe23ee6334817cf992d4b0fa9fc49dca14fa33d44af82c7d11bed5371b347``
     - new: ``scan_en`` without case analysis

What was not run
----------------

* No layout run with a repaired clock tree, so the insertion miss stands.
* The DRC stand-in's second pass (``runs/drc_clips_110.rst``).
* Seed draws of sign-off's ``drc`` on this GDS.
