Release run: make signoff from a clean checkout
===============================================

This run rebuilds the block from a fresh clone of commit 522720a (RTL
1f35db6, flow 98154b0) with an empty ``build/`` and runs the project's
checks and the whole sign-off on the result::

   git clone REPOSITORY tnr && cd tnr     # at 522720a
   make signoff

It ran on the 15-core, 48 GB machine with nothing else running up to the
GDS. One DRC draw on 4 threads ran beside the project checks and the
sign-off run (``runs/drc_coverage_release.rst``).

Verdict and wall time
---------------------

The sign-off run's verdict is **SIGNOFF PASS**::

   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself exits with an error, because the project check
``checks`` fails in ``make check-clock`` on the plan's root-to-gate row, the
one row in ``signoff/pending``::

   check_clock: FAIL clk_core tree portion, largest 178.0 ps (front.u_crossbar/g_cache[0].g_entry[0].word[36]$_DFF_P_), over the 130.0 ps budget
   signoff: project check checks FAILED

Every other project check passed. The specification's clock targets pass in
the same check: 346.2 ps of insertion at the latest flop against 350 ps, and
33.8 ps of skew at the port registers against 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - ended (UTC)
     - wall time
     - target
   * - start, empty ``build/``
     - 09:33:41
     -
     -
   * - RTL to GDS (``make flow-gds``)
     - 12:56:47
     - 3 h 23 min
     - 5 h
   * - abstract and timing views (``make flow-views``)
     - 13:01:16
     - 4 min 29 s
     -
   * - project checks
     - 13:08:47
     - 7 min 31 s
     -
   * - ``signoff run signoff/tnr.toml -j 12 --record``
     - 13:49:35
     - 40 min 46 s
     -
   * - ``make signoff`` in all
     -
     - 4 h 15 min 54 s
     - 6.5 h

Each flow step's wall time and peak memory, from the step's own log:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - stage
     - wall time
     - peak memory
     - threads
   * - synthesis
     - 5 min 32 s
     - 0.7 GB
     - 1
   * - floorplan, macros, taps, grid
     - 4 min 0 s
     - 1.1 GB
     - 4
   * - placement
     - 42 min 48 s
     - 2.1 GB
     - 4
   * - clock tree
     - 13 min 8 s
     - 2.4 GB
     - 8
   * - global routing and repair
     - 18 min 25 s
     - 3.5 GB
     - 8
   * - detailed routing
     - 1 h 45 min 30 s
     - 37.2 GB
     - 8
   * - fill, final report, GDS
     - 13 min 8 s
     - 3.9 GB
     - 4

The router ended with no violation after its seventh pass, as on the fifth
pass: 25,673, 2,754, 1,648, 56, 6, 6 and 0 violations.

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
     - utilization 48.9% at placement (plan 46%), every macro, halo, pin
       side and chain rule met; 16 chains, 975 or 976 flops on chains 0
       to 14, 84 on chain 15
   * - ``make scan-shift``
     - pass
     - every chain of ``6_final.v`` shifts, lengths add up to the 14,715
       scan flops
   * - ``make reset-x``
     - pass
     - 4,541 edge checks, no unknown control output
   * - ``make check-utilization``
     - pass
     - 41.2% of the free core on the final database
   * - ``make check-vt``
     - pass
     - SLVT 0.8% (814 of 99,797 cells), every flop LVT
   * - ``make check-clock``
     - fail
     - root-to-gate portion 178.0 ps against the plan's 130 ps at SS; insertion
       346.2 ps (SS), 274.5 ps (TT), 237.1 ps (FF); port skew 33.8 ps; SRAM
       input hold at FF +7.4 ps at worst

Figures
-------

The sign-off figures equal the fifth pass's (``runs/full_fifth.rst``) in
every digit that ``runs/signoff.csv`` keeps, so the ``--record`` step left
that file unchanged. The global router's wire (1,023,411 um), the repair's
hold buffers (165 at global routing, 2,770 hold cells in all) and the router's
violation counts are the fifth pass's too. The GDS's SHA-256 is
``9be3327d1a6a84d196a5b1f4e31cc2eb8b9b99a1cfa251c6e2e25dbf6c6e5910``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - limit
   * - setup, func, SS
     - +5.0 ps
     - 0
   * - setup, shift, SS
     - +97.6 ps
     - 0
   * - hold, both modes, FF
     - +2.8 ps
     - 0
   * - port registers from the mean clock arrival, SS
     - 27.9 ps (0 of 689 over)
     - 45.45 ps
   * - clock slew, TT
     - 47.8 ps
     - 60 ps
   * - worst data slew, SS
     - 306.1 ps
     - 320 ps
   * - power, workload, TT
     - 86.6 mW (macros 64.9, clock 11.2)
     -
   * - static drop, VDD and VSS
     - 1.52% (10.6 mV) and 1.49% (10.4 mV)
     - 3%
   * - DRC in the 97 windows drawn, LVS, routing trace
     - 0 violations
     - 0
   * - throughput and latency, RTL and ``6_final.v``
     - 2.386 pixels a cycle, 14 cycles
     - 1.5 and 18
   * - wire, vias
     - 833,953 um, 1,062,840
     -
   * - cells placed, cell area
     - 100,126, 14,266 um2
     -

Worst paths
-----------

Setup in mode ``func`` at SS, from the bank read pointer to a luma bank's
write data, through the pointer's 51-load inverter and a 59-load buffer::

   Startpoint: front.u_banks/read_ptr[0]$_SDFFE_PP0P_
   Endpoint: front.u_banks/g_luma[6].wdata[3]$_DFF_P_
      59   59.3555    0.0486    0.0595    0.8127 v front.u_banks/place9355/Y (BUFx10_ASAP7_75t_L)
       1    0.6096    0.0253    0.1702    0.9829 v front.u_banks/_07867_/Y (OA211x2_ASAP7_75t_L)
                                          1.1402   data arrival time
                                          1.1452   data required time
                                          0.0050   slack (MET)

Setup in mode ``shift`` at SS, the APB read path, timed by its 909 ps
``set_max_delay``::

   Startpoint: apb_slave.request_address[2]$_DFF_P_
   Endpoint: apb_core.response_rdata[0]$_DFF_P_
   Path Group: path delay
                                          0.7823   data arrival time
                                          0.8798   data required time
                                          0.0976   slack (MET)

Hold at FF, the same in both modes, on a crossbar tap register::

   Startpoint: luma[1].lane_unit/stage7_top_sum[5]$_DFF_P_
   Endpoint: front.u_crossbar/tap_lane[226]$_DFF_P_
   0.0028 slack (MET)

Congestion and drop
-------------------

Global routing left no overflow, with M2 and M3 the fullest layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              639457        305763           47.82%             0 /  0 /  0
   M3             1012948        485827           47.96%             0 /  0 /  0
   M4              907337        269160           29.66%             0 /  0 /  0
   M5             1182402        230956           19.53%             0 /  0 /  0
   M6              866287        146382           16.90%             0 /  0 /  0
   M7              879060          2673            0.30%             0 /  0 /  0
   Total          5487491       1440761           26.26%             0 /  0 /  0

Sign-off's ``ir`` check, fed at the bumps of ``signoff/tnr.bumps.toml``::

   drop/VDD | 1.5187 % (at most 3), 10.6 mV at clk_sram_2 (46.278, 51.03)
   drop/VSS | 1.485 % (at most 3), 10.4 mV at clk_leaf_15 (105.786, 14.04)

Layout
------

.. image:: routed_release.png
   :width: 400
   :alt: routed release layout, signal wires on M2 to M7

Not covered
-----------

* The ``drc`` check judged 97 of the die's 484 windows in this run. The
  draws that followed on this GDS are in ``runs/drc_coverage_release.rst``.
* ``check-clock``'s root-to-gate row stays open (``signoff/pending``).
* The SRAM macros are black boxes with typical timing views, so paths that
  touch them and the macro power are estimates, as sign-off notes.
