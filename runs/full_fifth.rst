Fifth full pass: the fourth pass's sign-off fixes
=================================================

This pass rebuilds the layout from placement with the fixes that sign-off
found on the fourth pass (``runs/full_fourth.rst``), on RTL 1f35db6 and the
flow of commit 2acfecb with the margins of flow/cts.mk::

   make flow-place flow-cts flow-grt          (variant base)

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fourth pass's sign-off miss
     - change in this pass
   * - 12 ``scan_in`` ports without a buffer
     - ``flow/scan_stitch.tcl`` puts a BUFx2 beside every ``scan_in`` port
       (04fef46)
   * - port registers up to 47.6 ps before the mean clock arrival, against
       45.45 ps
     - a BUFx4f SLVT level in front of the ungated flops, in the place of
       the others' clock gate (2acfecb)
   * - setup -2.0 ps at ``axr_rvalid``, hold -5.3 ps on 16 endpoints at FF
     - setup repaired to 30 ps and hold to 10 ps at the tree and global
       routing

Placement
---------

Global placement with its hook took 25 min 47 s, resize 6 min 01 s and
legalization 6 min 29 s, on 4 threads. Setup at SS with ideal clocks read
-43.2 ps (total -109.3 ps), as in the fourth pass.

Clock tree
----------

The tree stage took 15 min 42 s on 8 threads. ``pre_cts.tcl`` put 189
buffers in front of the 1,607 ungated flops, and the leaves then served
2,525 gates and flop buffers with 286 leaf buffers. Repair found 295 setup
endpoints and 2,798 hold endpoints, and ended at +29.9 ps of setup and
+10.0 ps of hold with 1,132 hold buffers. Hold cells after the tree: 2,605,
of which 1,879 are on SI paths and 726 on functional paths, against 1,515
in the fourth pass at a 5 ps margin.

``make check-clock CHECK_SPEF=estimate CHECK_CORNERS=ss`` on ``4_cts.odb``
(library delay unless named):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - fourth pass, tree
     - this pass, tree
   * - mean of all flops
     - 325.8 ps
     - 325.8 ps
   * - port registers
     - 280.9 to 314.4 ps
     - 297.0 to 335.7 ps
   * - earliest port register before the mean (window 45.45 ps)
     - 44.9 ps
     - 28.8 ps
   * - latest flop, late with the derate
     - 386.2 ps
     - 384.5 ps

Global routing
--------------

Global routing took 15 min 38 s on 8 threads and left no overflow, with
26.3% of the resources used and 1,023,411 um of wire. Its repair found 204
setup and 173 hold endpoints and ended at +30.1 ps of setup and +10.0 ps of
hold, with 165 more hold buffers: 2,770 hold cells in all, 2,024 on SI
paths and 746 functional. No antenna violation was found.

Detailed routing
----------------

``make flow-route`` took 1 h 52 min on 8 threads, peak 37.4 GB (36.5 GB in
the router). The router ended with no violation at its seventh pass.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
   * - violations
     - 25,673
     - 2,754
     - 1,648
     - 56
     - 6, 6, 0
   * - wall time
     - 36 min
     - 42 min
     - 18 min
     - short
     - short

``make flow-final flow-gds`` took 13 min. The flow's own final report
reads +5.0 ps of setup at SS and +1.7 ps of hold at FF. Hold cells on the
final database: 2,770, of which 2,024 are on SI paths and 746 functional
(the same as at global routing).

.. image:: routed_fifth.png
   :width: 400
   :alt: routed fifth pass

Sign-off
--------

``signoff run signoff/tnr.toml -j 12 --record`` took 34 min 33 s and
wrote ``runs/signoff.csv``. Every check passed on the layout; its verdict
was SIGNOFF FAIL only because ``signoff/pending`` still held the fourth
pass's rows for ``slack``, ``clocks`` and ``electrical``, under which
nothing failed any more ("nothing fails under the pending row ...: remove
the row"). Those rows were removed after this run, and
``signoff run signoff/tnr.toml --only slack,clocks,electrical -j 6`` on the
same layout then passed all three (36, 16 and 13 items; SIGNOFF PARTIAL, as
for any ``--only`` run).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - fourth pass
     - this pass
   * - setup, func, SS
     - -2.0 ps (``axr_rvalid``)
     - +5.0 ps, ``front.u_banks/read_ptr[0]`` to
       ``g_luma[6].wdata[3]``
   * - setup, shift, SS
     - met
     - +97.6 ps, ``apb_slave.request_address[2]`` to
       ``apb_core.response_rdata[0]``
   * - hold, FF, both modes
     - -5.3 ps on 16 endpoints
     - +2.8 ps, ``luma[1].lane_unit/stage7_top_sum[5]`` to
       ``front.u_crossbar/tap_lane[226]`` (SI)
   * - hold, SS and TT
     - met
     - +15.2 ps and +10.1 ps, ``scan_in`` to ``front.u_fill`` (SI)
   * - port registers' clock window, SS (limit 45.45 ps)
     - 47.6 ps, 72 of 689 over
     - 27.9 ps, 0 of 689 over (TT 21.1 ps, FF 17.2 ps)
   * - ``scan_in`` ports without a buffer
     - 12
     - 0
   * - slew, SS (limit 320 ps)
     - met
     - 306.1 ps at worst, 0 pins over
   * - clock slew at register clock pins, TT (limit 60 ps)
     - met
     - 47.8 ps
   * - power on the workload, TT
     - 86.5 mW
     - 86.6 mW (macros 64.9, clock 11.2, sequential 5.6, combinational
       4.9, leakage 1.4)
   * - static drop, VDD and VSS (limit 3%)
     - 1.50%, 1.50%
     - 1.52% (10.6 mV), 1.49% (10.4 mV)
   * - DRC
     - clean, 97 windows
     - clean, 97 windows; 57,500 markers in 16 rules that stock blocks
       break too, not judged
   * - routing
     - 0 violations
     - 0 violations, 0 opens, 0 shorts; 833,953 um of wire, 1,062,840 vias

The other checks passed as on the fourth pass: lock, size, placement,
structure, design, bench, equiv, coverage, crossings, grid, lvs, rtl,
parasitics, corners, power, gatesim, macros, ir, drc, mutants (survivor 94
as listed), exceptions, constrained, sdc, routing and goals.

Project checks
--------------

On the final database, with the flow's extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - ``make check-utilization``
     - PASS
     - 41.2% of the free core at the final database (39.8% at placement)
   * - ``make check-vt``
     - PASS
     - SLVT 0.8% (814 of 99,797 cells), every flop LVT
   * - ``make check-clock``
     - FAIL (one row)
     - insertion at SS 346.2 ps, late with the derate (target 350 ps);
       port register skew 33.8 ps SS, 26.1 ps TT, 22.4 ps FF; window 21.7
       ps at SS; clock slew 47.8 ps at TT; SRAM input hold at FF +7.4 ps at
       worst. The plan's split: trunk 100.8 ps (115), gate 44.8 ps (45),
       leaf 31.8 ps (35) pass; root-to-gate 178.0 ps misses its 130 ps
   * - ``make scan-shift``
     - PASS
     - every chain of ``6_final.v`` shifts
   * - ``make reset-x``
     - PASS
     -
   * - ``make flow-check``
     - PASS
     - floorplan and chains on ``3_place.odb``
