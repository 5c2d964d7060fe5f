Release 1.0.1 run: make signoff from a clean checkout
=====================================================

This run rebuilds the block from a fresh clone of commit de12b65 with an
empty ``build/`` and runs the project's checks and the whole sign-off on the
result::

   git clone REPOSITORY tnr && cd tnr     # at de12b65
   make signoff

Release 1.0.1 changes no RTL and no flow step ahead of the stream. Its
changes are the clock check, which now fails on the specification's limits
alone (``runs/check_clock_fault.rst``), a stream without dates, a SPEF view
with a fixed date line, and the flow's stamps, which hash file contents
without the checkout's path. The run shared the 15-core, 48 GB machine with
the ECO's edit and routing (``eco/``), which waited while this run routed.

Verdict and wall time
---------------------

``make signoff`` exited 0. The sign-off run's verdict is **SIGNOFF PASS**,
and every project check passed::

   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff exit 0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - ended (UTC)
     - wall time
     - target
   * - start, empty ``build/``
     - 18:18:17
     -
     -
   * - RTL to GDS (``make flow-gds``)
     - 19:43:23
     - 1 h 25 min 6 s
     - 5 h
   * - abstract and timing views (``make flow-views``)
     - 19:45:30
     - 2 min 7 s
     -
   * - project checks
     - 19:48:59
     - 3 min 29 s
     -
   * - ``signoff run signoff/tnr.toml -j 12 --record``
     - 20:08:22
     - 19 min 23 s
     -
   * - ``make signoff`` in all
     -
     - 1 h 50 min 4 s, peak 37.4 GB
     - 6.5 h

Each flow step's wall time and peak memory, summed from the steps' own logs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 2 min 14 s
     - 0.7 GB
   * - floorplan, macros, taps, grid
     - 1 min 53 s
     - 1.0 GB
   * - placement with scan stitching
     - 17 min 39 s
     - 2.0 GB
   * - clock tree
     - 5 min 42 s
     - 2.3 GB
   * - global routing and repair
     - 8 min 45 s
     - 3.4 GB
   * - detailed routing
     - 40 min 55 s
     - 35.6 GB
   * - fill, final report, GDS
     - 7 min 40 s
     - 3.7 GB

Release 1.0's run took 4 h 16 min on the machine of its day, of which
placement 42 min 48 s and detailed routing 1 h 45 min 30 s. The router
made the same seven passes here: 25,673, 2,754, 1,648, 56, 6, 6 and 0
violations.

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
     - every macro, halo, pin side and chain rule met; 975 or 976 flops
       on chains 0 to 14, 84 on chain 15
   * - ``make scan-shift``
     - pass
     - every chain of ``6_final.v`` shifts (``SCAN SHIFT PASS`` in 90.7 s)
   * - ``make reset-x``
     - pass
     - ``XRESET PASS``; the two ``tnr_banks`` assertions fire before the
       checks are armed, as listed under the known weaknesses
   * - ``make check-utilization``
     - pass
     - 41.2% of the free core on the final database
   * - ``make check-vt``
     - pass
     - SLVT 0.8% (814 of 99,797 cells), all 14,719 flops LVT
   * - ``make check-clock``
     - pass
     - insertion 346.2 ps at SS against 350 ps; port-register skew 33.8,
       26.1 and 22.4 ps at SS, TT and FF against 80 ps; report lines for
       the portions at SS: trunk 100.8, root to gates 178.0 (48.0 over its
       130 ps allocation), gate 44.8, gate to flops 31.8 ps

Figures beside release 1.0
--------------------------

The sign-off figures equal release 1.0's (``runs/release_run.rst``) in
every digit that ``runs/signoff.csv`` keeps, so the ``--record`` step left
that file unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - release 1.0.1
     - limit
   * - setup, func, SS
     - +5.0 ps
     - +5.0 ps
     - 0
   * - hold, both modes, FF
     - +2.8 ps
     - +2.8 ps
     - 0
   * - clock insertion, SS, latest flop
     - 346.2 ps
     - 346.2 ps
     - 350 ps
   * - port-register skew, SS
     - 33.8 ps
     - 33.8 ps
     - 80 ps
   * - power, workload, TT
     - 86.591 mW
     - 86.591 mW
     -
   * - wire (sign-off's figure, five digits)
     - 8.3395e5 um
     - 8.3395e5 um
     -
   * - cell area, cells synthesized
     - 14,266 um2, 96,135
     - 14,266 um2, 96,135
     -
   * - throughput and latency
     - 2.386, 14 cycles
     - 2.386, 14 cycles
     - 1.5, 18

Views and layout
----------------

A first clean clone at commit bf99dc1, which holds the same flow and
checks, ran ``make signoff`` on the same machine earlier the same day and
exited 0 with the same figures. Its ``6_final.def`` and its stream equal
this run's byte for byte (DEF
``9b3eb17312f24d632a62049339dbadde18e10802dddb61b207395c8400a932c9``), and a
second stream of the same DEF, written ten minutes apart and cleared of its
dates, equals both, so the stream is a function of the layout alone. The
``6_final.odb`` files differ in their bytes, since the database keeps data
of its session.

The hand-off views' sums are in the table below, beside release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - release 1.0.1 (SHA-256)
     - against release 1.0
   * - ``gds/tnr.gds``
     - ``dda8ded72fea69f80a503fb99a4b851401439ab99e7731482cc922c3d71ce5ed``
     - differs: release 1.0's stream carried its dates
   * - ``lef/tnr.lef``
     - ``f3316d07afe429703dd8dd2fa4d0ce4c92fa3d0cbfaa349d3227401893603c2c``
     - equal
   * - ``liberty/tnr_ss.lib``
     - ``0134afcc528d50be03d53f01c5ec80e1ece0bd8a757dad56ce3668bad5536bc8``
     - equal
   * - ``liberty/tnr_tt.lib``
     - ``3bfead9daef38206393a58e4475fc5ff4b1b4bd56293e89859c487269989776f``
     - equal
   * - ``liberty/tnr_ff.lib``
     - ``86bbf0ef43210e3deabe55ea562aabdb2d424e6d469f5389982eeb3d28d07649``
     - equal
   * - ``netlist/tnr.v``
     - ``558567a5bad00cd2b4033ba5a3450b40e5c5a3ceb227dd7e8d681b703b4c62b2``
     - equal
   * - ``spef/tnr.spef``
     - ``8caf637998152ccfd89af09904245fd85086d51990621f97bc84e920e8b03299``
     - differs: release 1.0's date line held its writing time
   * - ``sdc/tnr_func.sdc``
     - ``cb4af5073306a4d159993cdf606eabae0d5cd00a3b25ab5e05a6af547dcf92ff``
     - differs in the order of the macro derate lines (below)
   * - ``sdc/tnr_shift.sdc``
     - ``c837bc45a4964c9c788a06d5fb9455072b38d4dcce91eb7882c7e12124adf32e``
     - differs in the same way

The GDS and SPEF sums repeat from one build to another: the bf99dc1 clone's
stream and SPEF have the same sums. Its SDC views do not: ``write_sdc``
lists the twelve ``set_timing_derate -cell_delay`` lines of the SRAM macros
in an order that changes from session to session, and the bf99dc1 clone's
``tnr_func.sdc`` (``081a3afb...``) differs from this run's in that order
alone. The same order explains why these sums differ from release 1.0's,
which the d17fb23 rebuild had matched. After this release,
``scripts/handoff_sdc.tcl`` sorts each run of those lines; both clones'
``tnr_func.sdc`` then read
``7a69ba7f84421317f86d042d14309fb3fd659cfceec891b8a7728ace3fea2ebc``. A
rebuild of de12b65 itself must be compared with these SDC views as sets of
lines.

Release 1.0's GDS and SPEF carried the time they were written, so their
sums cannot be matched; release 1.0's GDS is not kept. The layout is taken
as release 1.0's because the netlist, the abstract and the three timing
views, which follow the layout and its extraction, have release 1.0's sums,
and every sign-off figure above, the wire length among them, is equal. The
DRC window lists judged on release 1.0's GDS
(``runs/drc_coverage_release.rst``, ``runs/drc_clips_release.rst``) therefore
stand for this layout.

Release flag and hand-off
-------------------------

Both ran on the run's database in the same clone, side by side, beside the
ECO's routing:

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - command
     - result
     - wall time
     - peak memory
   * - ``signoff run signoff/tnr.toml --release -j 6``
     - **SIGNOFF PASS**, 29 checks passed, the record's 17 figures within
       their margins of ``runs/signoff.csv``; frozen, antenna, rebuilt,
       levels and faults not applicable
     - 35 min 45 s
     - 13.5 GB
   * - ``make handoff HANDOFF_SIGNOFF=build/signoff/tnr/report.json``
     - exit 0: every view built and read back; each Liberty view's clock
       paths hold the block's mean insertion at its corner (193.2 ps at FF
       inside the model's 151.8 to 218.6 ps); the manifest names commit
       de12b65 as clean
     - 8 min 49 s
     - 3.8 GB

::

   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not covered
-----------

* The ``drc`` check judged 97 of the die's 484 windows in this run; the
  coverage beyond them is release 1.0's (``signoff/pending``).
* The SRAM macros are black boxes with typical timing views, so paths that
  touch them and the macro power are estimates, as sign-off notes.
