Release 1.1 as an ECO: clean runs
=================================

These runs built release 1.1 as the count ceiling ECO on release 1.0.1's
layout, before release 1.1 was routed from its own RTL
(``runs/release_110.rst``). The ECO's scripts run at commit c249f24.

This run rebuilds release 1.0.1 and the count ceiling ECO from a fresh clone
with an empty ``build/``, runs the project's checks on both, and signs both
configurations off side by side::

   git clone REPOSITORY tnr && cd tnr     # at 3cf92ee
   make signoff

Commit 3cf92ee holds the ECO stage of f78bbd2 and the records written
after it; no flow or ECO script differs between them.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clone
     - started (UTC)
     - result
   * - f78bbd2
     - 01:20:49
     - stopped at 02:02:49 with exit 2: the kernel ended the release's
       detailed router for want of memory (27.6 GB at the time) while the
       seventh ECO run's sign-off shared the machine. Not a result.
   * - 3cf92ee
     - 02:46:03
     - exit 2 after 2 h 53 min 13 s; see below
   * - de05220
     - 08:53:44
     - stopped at 09:16:53 in the release's clock tree step, with exit 2,
       to route the ECO first with keep-outs at the marked corners (tenth
       ECO run, ``runs/eco1.rst``), since the ninth run's database check
       had been read from a stale session. Not a result.

Steps
-----

Wall times of the run at 3cf92ee, from its log and the steps' own logs:

.. list-table::
   :header-rows: 1
   :widths: 44 18 20 18

   * - step
     - ended (UTC)
     - wall time
     - peak memory
   * - start, empty ``build/``
     - 02:46:03
     -
     -
   * - release 1.0.1, RTL to GDS (``make flow-gds``)
     - 04:08:46
     - 1 h 22 min 43 s
     - 37.3 GB (detailed routing, 42 min 19 s)
   * - abstract and timing views (``make flow-views``)
     -
     - about 2 min
     - 1.9 GB
   * - ECO: synthesis of the patched RTL
     -
     - 2 min 52 s
     - 0.4 GB
   * - ECO: edit, repair, legalization, clock keep-off
     -
     - 8 min 0 s
     - 4.6 GB
   * - ECO: held-wire routing, two rounds, splice, fill
     -
     - 26 min 57 s
     - 21.6 GB
   * - ECO: final report and stream
     - 04:55:47
     - 6 min 32 s
     - 3.9 GB

The ECO stage took 44 min 21 s in all on its pinned thread counts (4 for
synthesis and the edit, 8 for routing), against a budget of about 1 h 20
min.

The ECO's layout
----------------

The run's ECO stage repeated the seventh ECO run of ``runs/eco1.rst``:

* 278 cells added, none resized, moved or removed;
* 355 ECO nets, and 317 held nets freed where they cross new cells;
* round 1 left 3 violations against one held net, and round 2 freed that
  net and routed 673 nets with 0 violations;
* 101,224 standing nets were equal to the release's before routing, and
  100,906 after the splice.

Its stream has the seventh run's SHA-256 byte for byte:
``045cce0ceb1a82b98e492f588fe15128403bf77fbe3ace3b11a37883eddfd8a8``. The
seventh run's sign-off (``runs/eco1.rst``) therefore judged this layout.

Verdict
-------

``make signoff`` ended at 05:39:16 with exit 2, after 2 h 53 min 13 s,
peak 37.3 GB. Every project check passed on both layouts:

* release: ``flow-check``, ``scan-shift``, ``reset-x``, ``checks``;
* ECO: ``eco-checks`` (the floorplan and chain check, the scan shift, the
  four-state reset and ``make checks``).

Release 1.0.1's configuration passed and the ECO's failed::

   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tnr_eco1 (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: antenna, rebuilt, levels, faults, record

The ECO's misses:

* ``routing``: 34, 88 and 1 corner-spacing marks on M2, M3 and M4.
* ``drc``: 11 M2.S.6 and 23 M3.S.6 marks.
* ``electrical``: 359.5 ps of slew at ``regs/count_max[3]``'s SI against
  320 ps.

Their causes are in ``runs/eco1.rst``. The ``--record`` steps added
``tnr_eco1``'s first rows to ``runs/signoff.csv`` and left ``tnr``'s rows
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0.1
     - ECO 1
     - limit
   * - setup, SS
     - +5.0 ps
     - +4.6 ps
     - 0
   * - hold, FF
     - +2.8 ps
     - +2.8 ps
     - 0
   * - power, workload, TT
     - 86.591 mW
     - 86.622 mW
     -
   * - wire
     - 833,953 um
     - 838,707 um
     -
   * - cell area
     - 14,266 um2
     - 14,298 um2
     -
   * - nets rerouted, cells moved or removed
     -
     - 665, 0
     - 672, 0

Not run
-------

``signoff run signoff/tnr_eco1.toml --release`` and ``make handoff`` from
the ECO's database did not run in this session, so the ECO's views have no
sums yet.
