Releases
========

The block goes to the SoC top as a hard macro. Release 1.1 is the current
release; release 1.0.1 is the one before it.

Release 1.1
-----------

Release 1.1 adds ``COUNT_MAX`` (:doc:`interface`, offset 0x044, bits 3:0,
reset 15), the ceiling of the history count in the four luma lanes and the
chroma lane (:doc:`spec`). At 15 the blend is release 1.0.1's, so software
that never writes ``COUNT_MAX`` sees release 1.0.1's blend. A lowered
ceiling takes effect in the first frame started after the write.

It also mends the input stage. In release 1.0.1, with ``HIST_EN`` = 0, a
beat offered in the cycle after a frame's last beat was taken whenever a
result slot was free, after which the frame never ended, and
``WAIT_CYCLES`` missed held-off edges at quad-row ends and counted the edge
after a frame's last beat. In release 1.1 the readies are low from the edge
after a frame's last beat until the next START, and ``WAIT_CYCLES`` counts
exactly the held-off edges that the readies' list names
(:doc:`interface`, streams).

Sign-off now times ``scan_en`` in the shift mode against its 3 ns budget.

Release 1.1 is placed and routed anew from its own RTL with release
1.0.1's outline, pin plan and power grid. Its flow differs from release
1.0.1's in two places: the clock tree's level-2 buffers may sit in the
chroma pair's channel, and the flow repairs the core scan inputs to 20 ps
more hold than sign-off asks. Its database is the one that ``make signoff``
built from a clean checkout of commit a11e379, and the run's record is
``runs/release_110_third.rst``.

Status
~~~~~~

Release 1.1 is **signed off**. One ``make signoff`` from a clean checkout
of a11e379 exited 0 with SIGNOFF PASS and every project check passing, and
``signoff run signoff/tnr.toml --release`` on its database gave SIGNOFF
PASS (``runs/release_110_third.rst``). Take release 1.1 for tape-out. The
open items stay listed in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target (the specification's)
     - limit
     - release 1.1
     - release 1.0.1
   * - throughput, head-motion workload, RTL and final netlist
     - at least 1.5 pixels a cycle
     - 2.387
     - 2.386
   * - latency without conflicts, RTL and final netlist
     - at most 18 cycles
     - 14
     - 14
   * - setup at SS, func and shift
     - no negative slack
     - +19.0 ps, +100.3 ps
     - +5.0 ps, +97.6 ps
   * - hold at FF, both modes
     - no negative slack
     - +3.3 ps
     - +2.8 ps
   * - clock insertion at SS, latest flop, 5% late derate
     - 350 ps
     - 336.2 ps
     - 346.2 ps
   * - skew at the port registers, SS, TT, FF
     - 80 ps
     - 34.5, 28.1, 25.1 ps
     - 33.8, 26.1, 22.4 ps
   * - static drop, VDD and VSS
     - 3%
     - 1.51%, 1.35%
     - 1.52%, 1.49%
   * - SLVT share
     - 28%
     - 0.7%
     - 0.8%
   * - DRC, LVS, routing
     - no error
     - router 0; DRC clean in the 97 windows that sign-off judged, the
       deck clean on the other 387; LVS and the routing trace pass
     - router 0; DRC clean in 427 windows, the deck clean on the other 57

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff``, clean checkout of a11e379
     - exit 0 after 1 h 55 min: SIGNOFF PASS (28 checks passed; frozen,
       antenna, rebuilt, levels, faults and record not applicable) and
       every project check passing
   * - ``signoff run signoff/tnr.toml --release`` on the same database
     - SIGNOFF PASS (29 checks passed, the record's 17 figures within
       their margins of ``runs/signoff.csv``; frozen, antenna, rebuilt,
       levels and faults not applicable), in 28 min on 8 threads
   * - ``make handoff`` on the same database
     - exit 0, every view read back, in 6 min; the LEF equals release
       1.0.1's, and the view sums are in ``runs/release_110_third.rst``

The count ceiling ECO that first carried ``COUNT_MAX`` onto release
1.0.1's layout never passed sign-off (corner-spacing marks at its wires)
and is not part of the build; its scripts run at commit c249f24
(``runs/eco1.rst``, ``runs/release_110_eco.rst``).

Release 1.0.1
-------------

Release 1.0.1 hands the Guaviare-TNR block to the SoC top as a hard macro.
It has release 1.0's RTL and layout. It changes two things: ``make
check-clock`` judges the clock by the specification's limits alone, and the
GDS and SPEF views are written without the time of writing, so that a
rebuild can be compared with them byte for byte. Its database is the one
that ``make signoff`` built from a clean checkout of commit de12b65, and its
views come from that database through ``make handoff``. The run's record,
with the views' SHA-256 sums, is ``runs/release_101.rst``.

Status
~~~~~~

The block is **signed off**. One ``make signoff`` from a clean checkout of
de12b65 exited 0 with SIGNOFF PASS and every project check passing, and
``signoff run signoff/tnr.toml --release`` on its database gave SIGNOFF PASS
(``runs/release_101.rst``). The open items below stay listed with their
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target (the specification's)
     - limit
     - release 1.0.1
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
   * - clock insertion at SS, latest flop, 5% late derate
     - 350 ps
     - 346.2 ps
   * - skew at the port registers, SS, TT, FF
     - 80 ps
     - 33.8, 26.1, 22.4 ps
   * - static drop, VDD and VSS
     - 3%
     - 1.52%, 1.49%
   * - SLVT share
     - 28%
     - 0.8%
   * - DRC, LVS, routing
     - no error
     - router 0; DRC clean in 427 of 484
       windows and the platform's deck clean on the other 57; LVS and
       the routing trace pass

The clock tree's portions are an allocation for building it, not a limit,
and the check reports them as lines of their own. The root-to-gate portion
is 48 ps over its 130 ps allocation (178.0 ps), after three tree structures
(``runs/clock_tree_trials.rst``, :doc:`spec`, Clock tree).

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

You rebuild the release's database and views from the commit alone::

   git clone REPOSITORY tnr && cd tnr
   git checkout de12b65
   make signoff
   make handoff HANDOFF_SIGNOFF=build/signoff/tnr/report.json

The flow pins its thread counts, so the same commit gives the same
database. The stream's library and structure dates are set to zero
(``scripts/gds_untime.py``) and the SPEF's ``*DATE`` line is fixed, so the
GDS, LEF, Liberty, netlist and SPEF views of a rebuild must equal the sums
in ``runs/release_101.rst`` byte for byte. At de12b65 the two SDC views
list the SRAM macros' cell derates in an order that changes from session to
session, so you compare them as sets of lines; later commits sort those
lines. Release 1.0's GDS and SPEF sums carry their writing time and cannot
be matched by a rebuild.

Views
~~~~~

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
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - verdict
   * - ``make signoff``, clean checkout of de12b65
     - exit 0; SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
       levels, faults and record not applicable) and every project check
       passing, in 1 h 50 min
   * - ``signoff run signoff/tnr.toml --release`` on the same database
     - SIGNOFF PASS (29 checks passed, the record's 17 figures within
       their margins of ``runs/signoff.csv``; frozen, antenna, rebuilt,
       levels and faults not applicable), in 36 min on 6 threads
   * - ``make handoff`` on the same database
     - exit 0, every view read back, in 9 min

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - DRC coverage
     - the deck judges 97 of the die's 484 windows a run; the whole run
       and 28 seed draws judged 427 on release 1.0's GDS, whose layout
       release 1.0.1 repeats, all clean, and 57 windows have not been
       judged by sign-off, 37 of them wholly over an SRAM macro, where the
       draws seldom reach (``runs/drc_coverage_release.rst``, a tool row in
       ``signoff/pending``). The project's stand-in, the platform's deck on
       a clip of each of the 57, found them all clean
       (``runs/drc_clips_release.rst``).
   * - macro power
     - sign-off's ``power`` adds the specification's 3 mW and 5 mW a macro
       on top of the macros' Liberty power, so the macros count about
       31 mW twice and the drop figures (1.52%, 1.49%) are pessimistic.
   * - scripted timing ECO
     - ``make flow-eco`` repairs a routed layout and routes the whole die
       again, 1 h 38 min of its 2 h 0 min on release 1.0's layout, since
       the router's incremental mode breaks standing nets on this block
       (``runs/eco_release.rst``). The release needed no ECO.

Known weaknesses
~~~~~~~~~~~~~~~~

* The mutant that inverts ``frame_start`` in the load of the write-back's
  ``row_step`` survives the bench, since the register reloads before its
  first use; ``make mutant-proof`` proves it equivalent in the functional
  mode (``runs/mutant_proof.rst``).
* The ``tnr_banks`` assertions fire in the Icarus reset simulation while the
  reset is still unknown, in its first three edges.
* The bench's SRAM models judge reads of unwritten words only from the end
  of the power-up reset, taken as eight idle edges.
* The SRAM macros have typical timing views and no layout, so paths that
  touch them and their power are estimates.
