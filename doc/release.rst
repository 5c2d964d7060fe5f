Release 1.0
===========

Release 1.0 hands the Guaviare-TNR block to the SoC top as a hard macro. Its
database is the one that ``make signoff`` built from a clean checkout of
commit 522720a (RTL 1f35db6, flow 98154b0), and its views come from that
database through ``make handoff``. The run's record is
``runs/release_run.rst``, and the views' record is
``runs/handoff_release.rst``.

Status
------

The block is **not signed off**. The release run's sign-off gave SIGNOFF
PASS, and every project check passed but ``make check-clock``, which fails
on the plan's root-to-gate portion of the clock tree (178.0 ps against
130 ps at SS). The specification's clock targets pass in the same check:
346.2 ps of insertion at the latest flop against 350 ps, and 33.8 ps of skew
at the port registers against 80 ps. Three different tree structures
missed the row (``runs/clock_tree_trials.rst``), so the release goes on from
this database with the row open.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target (the specification's)
     - limit
     - release 1.0
   * - throughput, head-motion workload, RTL and final netlist
     - at least 1.5 pixels a cycle
     - 2.386
   * - latency without conflicts, RTL and final netlist
     - at most 18 cycles
     - 14
   * - setup at SS, func and shift
     - no negative slack
     - +5.0 ps, +97.6 ps
   * - hold at FF, both modes
     - no negative slack
     - +2.8 ps
   * - clock insertion at SS, latest flop
     - 350 ps
     - 346.2 ps
   * - skew at the port registers
     - 80 ps
     - 33.8 ps
   * - static drop, VDD and VSS
     - 3%
     - 1.52%, 1.49%
   * - SLVT share
     - 28%
     - 0.8%
   * - DRC, LVS, routing
     - no error
     - router 0; DRC clean in 427 of 484
       windows; LVS and the routing trace pass

Rebuilding the release
----------------------

You rebuild the release's database and views from the commit alone::

   git clone REPOSITORY tnr && cd tnr
   git checkout 522720a
   make signoff
   make handoff HANDOFF_SIGNOFF=build/signoff/tnr/report.json

On a 15-core machine with 48 GB, ``make signoff`` took 4 h 16 min, of
which 3 h 23 min went to the GDS, and ``make handoff`` 12 min more. The
flow pins its thread counts, so the same commit gives the same database.
The release run's layout equals the fifth pass's in every recorded figure.
Compare your views with the SHA-256 sums in ``runs/handoff_release.rst``.

Views
-----

``make handoff`` wrote the views into ``build/handoff/`` and read each one
back with the tool that consumes it (:doc:`integration`, Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - file
     - corner or mode
     - contents
   * - ``gds/tnr.gds``
     - all
     - routed and filled layout with the cells merged; the SRAM cells are
       empty, as the kit has no layout for them
   * - ``lef/tnr.lef``
     - all
     - abstract, signal pins on M4 and M5, supply pins on M9, obstructions
       on M1 to M7
   * - ``liberty/tnr_ss.lib``, ``tnr_tt.lib``, ``tnr_ff.lib``
     - SS, TT, FF
     - timing models, each from a session with that corner's cells alone,
       clock arcs within 0.1 ps of the block's own arrivals
   * - ``netlist/tnr.v``
     - all
     - final netlist with the scan chains and the clock gate clones
   * - ``spef/tnr.spef``
     - SS, TT, FF
     - extracted parasitics; the kit has one RC model
   * - ``sdc/tnr_func.sdc``, ``tnr_shift.sdc``
     - func, shift
     - each mode's constraints, written flat

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff``, clean checkout of 522720a
     - SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
       faults and record not applicable). ``make signoff`` exits with an
       error on ``make check-clock``.
   * - ``signoff run signoff/tnr.toml --release`` on the same database
     - SIGNOFF PASS (29 checks passed, the record's 17 figures within
       their margins of ``runs/signoff.csv``; frozen, antenna, rebuilt,
       levels and faults not applicable), in 47 min on 8 threads

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - clock tree split, root to the gates
     - 178.0 ps against the plan's 130 ps at SS, with extracted
       parasitics. From the trunk's end at the die's middle, four buffer
       levels and up to about 150 um of wire reach gates spread over the
       216 um die. ``make check-clock`` fails on it.
   * - DRC coverage
     - the deck judges 97 of the die's 484 windows a run; the whole run
       and 28 seed draws judged 427 on the release's GDS, all clean, and
       57 windows have not been judged by sign-off, 37 of them wholly over
       an SRAM macro, where the draws seldom reach
       (``runs/drc_coverage_release.rst``, a tool row in
       ``signoff/pending``). The project's stand-in, the platform's deck on
       a clip of each of the 57, found them all clean
       (``runs/drc_clips_release.rst``).
   * - ECO routing
     - ``make flow-eco`` repairs a routed layout and routes the whole die
       again, since the router's incremental mode breaks standing nets on
       this block. On the release's layout (commit 760cedc) it ran in
       2 h 0 min and took setup at SS from +5.0 to +34.1 ps and hold at FF
       from +2.8 to +8.1 ps; sign-off passed every check on that layout but
       ``record``, which holds the release's figures
       (``runs/eco_release.rst``). The release needed no ECO.

Known weaknesses
----------------

* The mutant that inverts ``frame_start`` in the load of the write-back's
  ``row_step`` survives the bench, since the register reloads before its
  first use; ``make mutant-proof`` proves it equivalent in the functional
  mode (``runs/mutant_proof.rst``).
* The ``tnr_banks`` assertions fire in the Icarus reset simulation while the
  reset is still unknown, in its first three edges.
* The bench's SRAM models judge reads of unwritten words only from the end
  of the power-up reset, taken as eight idle edges.
* Sign-off's power adds the specification's 3 mW and 5 mW a macro on top of
  the macros' Liberty power, about 31 mW more than the specification's
  figures, so the drop figures are pessimistic.
* The SRAM macros have typical timing views and no layout, so paths that
  touch them and their power are estimates.
