Runs
====

Each row is a run of the flow on the full RTL. Slack is at SS (setup) and FF
(hold) with ideal clocks until the tree is built; overflow and DRC count wait
for routing. The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 9 7 12 18

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - base, RTL 72bc37b
     - placed
     - -84.5
     - -14,953
     - -20.2
     - not run
     - not run
     - 12,422
     - placement_first.rst
   * - base, RTL 58a9a3d, 214 um core
     - placed
     - -64.5
     - -7,152
     - -20.2
     - not run
     - not run
     - 12,362
     - placement_second.rst
   * - base, RTL 2c01aff, 214 um core
     - placed
     - -95.2
     - -13,690
     - -20.2
     - not run
     - not run
     - 12,893
     - placement_third.rst
   * - base, RTL 73ca3ec, 214 um core
     - placed
     - +27.0
     - 0
     - -20.2
     - not run
     - not run
     - 12,916
     - placement_fourth.rst
   * - base, RTL 73ca3ec, first full pass
     - global route
     - +0.02
     - 0
     - +15.0 (margin)
     - 0
     - stopped
     - not measured
     - full_first.rst
   * - base, RTL 822cc1f (frozen), second full pass
     - global route (detailed routing under way)
     - +0.7
     - 0
     - +15.0 (margin)
     - 0
     - not yet
     - 108,046 cells
     - full_second.rst
   * - base, RTL 822cc1f, third pass, 5 ps hold margin
     - global route
     - +0.4
     - 0
     - +5.0 (margin)
     - 0
     - not run
     - 102,294 cells
     - full_second.rst
   * - clk1, RTL 822cc1f, third-pass rehearsal, tree by script
     - GDS
     - -37.8 at the flow's final report
     - -131.3
     - +5.0 (margin)
     - 0
     - 6
     - 13,623 placed
     - full_third.rst
   * - base, RTL 1f35db6, flow 56e034a
     - global route failed
     - +1.4 at the tree
     - not read
     - +5.0 (margin)
     - 33
     - not run
     - 13,471 placed
     - full_third.rst
   * - base, RTL 1f35db6, flow 9817b0c, upper clock buffers off the macros
     - global route stopped with overflow
     - +0.04 at the tree
     - not read
     - +5.0 (margin)
     - over 0, stopped
     - not run
     - 13,471 placed
     - full_third.rst
   * - base, RTL 1f35db6, flow 61ac70e, upper clock nets at default spacing
     - global route
     - +0.33
     - 0
     - +5.0 (margin)
     - 0
     - not run
     - 13,471 placed
     - full_third.rst
   * - base, RTL 1f35db6, flow f7d7b11, fourth pass, spread and padded
     - global route
     - +20.1 (repaired to the margin)
     - 0
     - +5.0 (margin)
     - 0
     - not run
     - 13,974 placed
     - full_fourth.rst
   * - the same, routed and signed off in part
     - sign-off, extracted
     - -2.0
     - -2.0
     - -5.3
     - 0
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,139 routed
     - full_fourth.rst
   * - base, RTL 1f35db6, flow 98154b0, fifth pass, scan_in buffers, ungated
       flop buffers, 30 and 10 ps margins
     - global route
     - +30.1 (repaired to the margin)
     - 0
     - +10.0 (margin)
     - 0
     - not run
     - 13,975 placed
     - full_fifth.rst
   * - the same, routed; every sign-off check passes
     - sign-off, extracted
     - +5.0
     - 0
     - +2.8
     - 0
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,266 routed
     - full_fifth.rst
   * - release run, clean checkout of 522720a (the fifth pass's inputs),
       ``make signoff``; SIGNOFF PASS, ``check-clock`` fails on the plan's
       root-to-gate row
     - sign-off, extracted
     - +5.0
     - 0
     - +2.8
     - 0
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,266 routed
     - release_run.rst
   * - release 1.0.1, clean checkout of de12b65, ``make signoff``; exit 0,
       SIGNOFF PASS, every project check passing
     - sign-off, extracted
     - +5.0
     - 0
     - +2.8
     - 0
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,266 routed
     - release_101.rst
   * - release 1.1, clean checkout of 86349c6, ``make signoff``; exit 2:
       ``make check-clock`` fails (insertion 360.4 ps against 350 ps), and
       the run's ``drc`` deck was ended from outside; ``--release`` on
       its database: SIGNOFF PASS
     - sign-off, extracted
     - +8.9
     - 0
     - +2.5
     - 0
     - 0 router, 0 DRC in 97 of 484 windows (``--release`` run)
     - 14,192 routed
     - release_110.rst
   * - tree trials A, B and C on release 1.1's placement: level-2 (and
       level-3) buffers 1 um from the macros; chroma branch 359.0 to
       360.5 ps against 377.5 ps, estimated
     - clock tree (A and B to global routing)
     - not read
     - not read
     - not read
     - 0 (A, B)
     - not run
     - not read
     - release_110_second.rst
   * - release 1.1, second run, clean checkout of f8edbf7, ``make
       signoff``; exit 2: insertion 338.8 ps passes, hold misses by
       5.4 ps at FF from ``scan_in[7]``
     - sign-off, extracted
     - +11.2
     - 0
     - -5.4
     - 0
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,208 routed
     - release_110_second.rst
   * - release 1.1, third run, clean checkout of a11e379, ``make
       signoff``; exit 0, SIGNOFF PASS, every project check passing
       (insertion 336.2 ps)
     - sign-off, extracted
     - +19.0
     - 0
     - +3.3
     - 0
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,208 routed
     - release_110_third.rst
   * - base_eco1, count ceiling ECO on release 1.0.1's layout, held-wire
       routing, first run (commits d8c5341 and 2fd949f)
     - sign-off, extracted
     - -19.0
     - -50.7
     - +2.8
     - 0
     - 0 router; 211 DRC marks, 9 LVS shorts, 7,100 routing-check marks
     - 14,297 routed
     - eco1.rst
   * - base_eco1, count ceiling ECO, third run (064f3be): standing wiring
       kept, 654 nets routed among held wires in one round
     - sign-off, extracted
     - +4.8
     - 0
     - +2.8
     - 0
     - 0 router; 34 DRC and 120 routing-check corner-spacing marks
     - 14,297 routed
     - eco1.rst
   * - base_eco1c, count ceiling ECO, ninth run (b65a00a): scan links at
       the neighbour's end with midpoint buffers; two rounds, 124 held
       nets freed by the database check
     - ECO repair, estimated from the global route
     - +5.0
     - 0
     - +2.8
     - 0
     - 0 router; 70 corner-spacing marks against 63 held nets and 1
       between routed nets in the database check
     - not read
     - eco1.rst
   * - base_eco1c, count ceiling ECO, tenth run (4693ef2,
       ECO_CHECK_KEEPOUTS=1): four rounds with keep-outs at marked corners
     - ECO repair, estimated from the global route
     - +5.0
     - 0
     - +2.8
     - 0
     - 111 router (against keep-outs); 32 corner-spacing marks and 2
       shorts against held nets in the database check
     - not read
     - eco1.rst
   * - base_eco, ECO trial on the release run's layout, incremental
       routing; repair done, routing stopped
     - ECO repair, extracted, new nets unrouted
     - +35.5
     - 0
     - +10.0
     - not run
     - not run; over 1.26 million router marks at 30% of its first pass
     - not measured
     - eco_release.rst
   * - base_eco, ECO on the release run's layout, full routing, commit
       e231a89
     - sign-off
     - -6.4
     - -6.4
     - +8.8
     - not reported
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,289 routed
     - eco_release.rst
   * - base_eco, ECO on the release run's layout, full routing, new nets
       estimated in the repair, commit 760cedc
     - sign-off
     - +34.1
     - 0
     - +8.1
     - not reported
     - 0 router, 0 DRC in 97 of 484 windows
     - 14,287 routed
     - eco_release.rst
   * - abc_area, RTL 72bc37b
     - placed
     - -162.8
     - -25,919
     - -20.2
     - not run
     - not run
     - 14,007
     - placement_first.rst
   * - ci, RTL 72bc37b, no timing- or routability-driven placement
     - placed
     - -1,497.7
     - -7,789,581
     - -20.2
     - not run
     - not run
     - 12,909
     - placement_first.rst
   * - base database, damaged on purpose
     - floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,422
     - check_floorplan_fault.rst
