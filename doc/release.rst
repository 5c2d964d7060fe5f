Releases
========

The block goes to the SoC top as a hard macro. Release 1.0.1 is signed off.
Release 1.1 adds the count ceiling register as an ECO on release 1.0.1's
layout; it is not signed off.

Release 1.1
-----------

Release 1.1 adds ``COUNT_MAX`` (:doc:`interface`, offset 0x044, bits 3:0,
reset 15), the ceiling of the history count in the four luma lanes and the
chroma lane (:doc:`spec`). At 15 the blend is release 1.0.1's, so
software that never writes ``COUNT_MAX`` sees release 1.0.1's behaviour. A
lowered ceiling takes effect in the first frame started after the write.

The change is ``eco/count_max.patch`` on the frozen RTL, model and bench, and
a scripted stage on release 1.0.1's routed database (``make eco-layout``,
variant ``base_eco1``): 287 cells added, none moved or removed, eight scan
flops in eight chains of 975, each at its scan neighbour's end of the link,
with a buffer at the midpoint of each link over 40 um, and the ECO's nets
routed among the standing wiring, which stays as release 1.0.1 left it. Its
sign-off configuration is ``signoff/tnr_eco1.toml``. The release run is in ``runs/release_110.rst``,
from a clean checkout of 3cf92ee (the seventh ECO run's stage); the ECO's
runs are ``runs/eco1.rst``.

Status
~~~~~~

Release 1.1 is **not signed off**. In the clean run at 3cf92ee release
1.0.1's configuration passed and the ECO's failed three checks with 26
passing (``runs/release_110.rst``, ``runs/eco1.rst``). The ninth ECO run
fixed the scan link's slew; the corner marks stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - check
     - best figure
     - cause and state
   * - ``drc``, ``routing``
     - 11 M2.S.6 and 23 M3.S.6 marks; 34, 88 and 1 corner-spacing marks
       on M2, M3 and M4 (seventh ECO run)
     - the held-wire router checks no corner spacing against the special
       wiring that holds the standing nets. Held dont-touch, they were
       rerouted by the router; freeing the ones that a rule check in the
       database names halved the marks in two rounds and has not yet run
       to its end. Open in ``signoff/pending``.
   * - ``electrical``
     - 359.5 ps of slew at ``regs/count_max[3]``'s scan input against
       320 ps (seventh run); 162.3 ps at most on the ninth run's links, on a
       scratch extraction
     - the new flop was stitched at the far end of a long link. Each new
       flop now goes in at its neighbour's end, and links over 40 um get a
       midpoint buffer.

The clean run at 3cf92ee (``runs/release_110.rst``) holds the seventh
ECO run's stage; the stage as it stands has had no clean run yet.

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
