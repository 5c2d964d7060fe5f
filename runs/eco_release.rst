ECO trial on release 1.0
========================

The release met every bar without an ECO. To prove the scripted ECO stage,
``make flow-eco`` ran on the release run's routed database (variant
``base``, ``runs/release_run.rst``) into the variant ``base_eco``, with the
two-session stage: the repair in one session
(``flow/eco.tcl``), detailed routing and fill in a second
(``flow/eco_route.tcl``, 8 threads), since in one session the router had
outgrown the machine's memory. The flow's margins (30 ps of setup, 10 ps of
hold) lie above the release's slack, so the repair has work to do.

Repair session
--------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - before
     - after repair, new nets unrouted
   * - setup at SS, extracted (ps)
     - +5.0
     - +35.5
   * - hold at FF, extracted (ps)
     - +2.8
     - +10.0
   * - slew and capacitance violations
     - 0 and 0
     - 0 and 0

Its extraction read the same +5.0 ps and +2.8 ps as sign-off. The repair
added 236 cells and resized 3, legalized with the other 100,123 cells
locked, and cleared the wiring of 235 nets. The session took 397 to
482 s and at most 3.84 GB in its three runs.

Incremental routing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what was seen
   * - first
     - killed by the kernel for memory at 31.5 GB, 10% into the first
       pass, while a stray KLayout run held 17.5 GB
   * - second, machine alone
     - the router assigned tracks to 822,639 wires: the database holds the
       first routing's guides for every net, so it routed the whole die
       again over the standing wires. 1,263,776 violations 30% into the
       first pass, at 40.3 GB; stopped.
   * - third, commit ``0b70948``
     - the session drops the guides of each of the 101,008 wired nets and
       routes the 471 others: track assignment on 3,245 wires. The first
       pass still marked 1,263,783 violations by 30% of the die, at 40 GB;
       stopped.

The third run shows that the marks do not come from routing the kept nets
again. Their cause has not been found: the router's few printed markers lie
on M2 and M3, most on scan enable leaf nets, and it printed no count by rule
before it was stopped. Candidates are the standing wires as the router reads
them in a fresh session (their vias and the tree's non-default rules) and
the fill that the repair session removed.

Small-block trial
-----------------

``scripts/eco_trial`` repeats the routing session on the platform's ``gcd``
(430 wired nets): one buffer, legalized alone, then detailed routing in a
fresh session among the standing wires, for five passes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - guides
     - violations after each pass
     - what was marked
   * - dropped for every wired net (``ECO_TRIAL_DROP=1``)
     - 4, 4, 4, 4, 4
     - four M1 spacing markers on ``clknet_0_clk``, the clock root that
       carries the tree's non-default rule, two of them against the pins
       of the leaf buffers that it drives
   * - kept (``ECO_TRIAL_DROP=0``)
     - 4, 4, 4, 0
     - the same four, cleared at the fourth pass by routing the root again

The first routing of ``gcd`` ended with no violation, so a fresh session
reads standing wiring that the router had left clean as breaking its rules
on the non-default net. On the release's layout, where the marks ran past a
million, most of the printed markers lay on scan enable leaf nets, which
carry no non-default rule; the cause there stays open.

One incremental pass
--------------------

The steps of ``scripts/eco_trial/incremental_pass.tcl`` ran the router's
first pass alone on this run's repaired placement (``6_0_eco_grt.odb``),
with the guides of the 101,008 wired nets dropped, on 8 threads and with
the machine to itself::

   ECO_TRIAL_ODB=.../base_eco/6_0_eco_grt.odb ECO_TRIAL_OUT=DIR \
     openroad -exit scripts/eco_trial/incremental_pass.tcl

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - violations during the pass
     - 0 at 10% and 20%, 1,263,783 at 30% (as in run three), 2,016,880 at
       60%, 2,803,450 at 80%, 3,272,936 at 100%
   * - wall time, peak memory
     - 27 min 51 s for the pass, 40.4 GB
   * - after the pass
     - the router found 808 standing nets broken (``checkConnectivity
       break``), among them 25 scan enable and clock nets, and stopped with
       an error before writing its report; it also printed 226 zero-length
       segments (``bp.y() >= ep.y()``)

The router's incremental pass breaks wiring that it was to keep: nets that
it did not route lose pieces, which explains marks by the million. On
``gcd`` the same mode kept every net whole. Why it breaks this block's nets
was not found.

Full routing, first run
-----------------------

The stage now routes the ECO in full by default (``FLOW_ECO_ROUTE_MODE =
full`` in ``flow/flow.mk``): the routing session clears the wiring of every
signal net and routes the whole die from the guides, the first routing's
for the nets that the ECO left alone and the incremental global route's for
the others. ``ECO_ROUTE_MODE=incremental`` keeps the old way.

``make flow-eco`` ran so on the release run's database (commit
``e231a89``), beside the DRC stand-in of ``runs/drc_clips_release.rst`` on
3 threads and the small trials above.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - step
     - wall time
     - peak memory
     - figures
   * - repair session (``flow/eco.tcl``)
     - 8 min 27 s
     - 3.84 GB
     - 236 cells added, 3 resized; setup +35.5 ps, hold +10.0 ps with the
       new nets unrouted
   * - routing session (``flow/eco_route.tcl``, 8 threads)
     - 1 h 50 min 33 s
     - 36.22 GB
     - wiring of 101,008 nets cleared; 25,857, 2,834, 1,555, 36, 2, 2 and
       0 violations in seven passes; 0 antenna violations
   * - final report and GDS
     - 13 min 26 s
     - 3.9 GB
     - the flow's report: setup -6.37 ps at slow
   * - ``make flow-eco`` in all
     - 2 h 12 min 46 s
     -
     - exit 0

Sign-off on the ECO's layout (``signoff run signoff/tnr.toml -D
variant=base_eco -j 12``, 56 min 29 s) gave **SIGNOFF FAIL**: 28 checks
passed, ``slack`` failed on one endpoint of 32,560 at SS in mode func.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - ECO, repair's estimate
     - ECO, signed off
   * - setup at SS, mode func (ps)
     - +5.0
     - +35.5
     - -6.4
   * - hold at FF, both modes (ps)
     - +2.8
     - +10.0
     - +8.8

The worst setup path is the release's own, ``front.u_banks/read_ptr[0]``
to ``front.u_banks/g_luma[6].wdata[3]``. Two causes can add up, and which
one set this path was not traced. The repair times the nets that it makes
with no parasitics at all (EST-0027), so its +35.5 ps is optimistic on
every path that it buffered. And routing the whole die again moves wires
on paths that the repair left alone. Hold gained 6.0 ps from the repair's
buffers; setup lost 11.4 ps against the layout that the ECO started
from.

Cause of the setup loss
-----------------------

Sign-off's path reports of the release and of this layout, side by side,
show the cause. The path keeps every cell and nearly every delay, except
at one net:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - release 1.0 (ps)
     - ECO, first run (ps)
   * - ``place9355`` (BUFx10), driving
     - 59.5, 59 loads
     - 56.3, 11 loads
   * - ``load_slew16714`` (BUFx8), new
     - none
     - 41.8, 49 loads
   * - ``_07867_`` (OA211x2)
     - 170.2
     - 143.5
   * - data arrival
     - 1,140.2
     - 1,151.4

``load_slew16714`` came from the repair's ``repair_design``, which worked
to the flow's 20% slew and capacitance margins on nets that met their
limits (sign-off's electrical check had passed the release). The buffer
cost the path 11.2 ps. The repair did not see it: its new net had no
parasitics, so the path read faster, and ``repair_timing -setup`` then
found no endpoint under its 30 ps margin (``RSZ-0098``). Of the 43
endpoints that had under 50 ps of slack on the release, the 14 luma bank
``wdata`` registers lost up to 12.4 ps in the first run, while the other
29 moved by -3.7 to +7.7 ps (+0.4 ps on average). Routing the die again
costs a few picoseconds; the unseen buffer cost the rest.

Full routing, repair on estimated nets
--------------------------------------

Commit ``760cedc`` changed the repair session in two ways:

* After the incremental global route starts, it estimates every net from
  its global route and reads the extraction over the estimates. Nets that
  the repair leaves alone keep their extracted parasitics (the session
  checks that setup and hold read as before, to 0.05 ps), and the resizer
  estimates each net that it makes or changes from the incremental global
  route.
* ``repair_design`` works at the limits themselves, with no margin, since
  the session reads the routed layout's extraction as sign-off does.

``make flow-eco`` ran so on the release run's database, with the machine to
itself while the router ran, in **2 h 0 min 13 s**, exit 0, at most
37.9 GB.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - step
     - wall time
     - peak memory
     - figures
   * - repair session (``flow/eco.tcl``)
     - 9 min 26 s
     - 4.06 GB
     - extraction over the global route: +5.0 ps and +2.8 ps, as
       extracted alone; ``repair_design``: no change; setup: 7 endpoints
       under the margin, 6 cells resized (3 larger, 3 to a faster Vt), +35.5
       ps; hold: 206 buffers, +10.0 ps; the incremental global route
       cleared the wiring of the 230 nets that it routed again
   * - routing session (``flow/eco_route.tcl``, 8 threads)
     - 1 h 37 min 48 s
     - 36.15 GB
     - wiring of 101,013 nets cleared, 436 unwired nets; 25,890, 2,775,
       1,424, 32, 3, 2, 2 and 0 violations in eight passes; 0 antenna
       violations
   * - final report and GDS
     - 12 min 59 s
     - 3.9 GB
     - the flow's report: worst setup slack +31.90 ps at slow
   * - ``make flow-eco`` in all
     - 2 h 0 min 13 s
     - 37.9 GB
     - exit 0

Sign-off on this layout (``signoff run signoff/tnr.toml -D
variant=base_eco -j 12 --out DIR``, 49 min 36 s, at most 13.3 GB) passed
28 checks, ``slack`` among them, and failed one: ``record``, which holds
each run's figures within 2% of ``runs/signoff.csv``. That file records
release 1.0, and the ECO moved setup by +29.1 ps, past the band of
18.2 ps::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.03407, recorded as 0.004985 (within 0.0182)
   SIGNOFF FAIL tnr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is therefore SIGNOFF FAIL. The file was not rewritten with
``--record``, since it stands for the released layout, which this ECO does
not replace.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - release 1.0
     - ECO, first run
     - ECO, estimated nets
   * - setup at SS, mode func (ps)
     - +5.0
     - -6.4
     - **+34.1**, ``axr_rvalid`` to ``front.u_fill/fill_data[12]``
   * - setup at SS, mode shift (ps)
     - +97.6
     - +98.1
     - +109.0
   * - hold at FF, both modes (ps)
     - +2.8
     - +8.8
     - **+8.1**
   * - hold at SS, both modes (ps)
     - +15.2
     - +20.7
     - +24.3
   * - port-register window at SS (ps, limit 45.45)
     - 27.9
     - 27.9
     - 28.0
   * - worst slew (ps, limit 320); drop on VDD
     - 306; 1.52%
     - 263; 1.52%
     - 306.1; 1.52%
   * - cell area (um2); power (mW)
     - 14,266; 86.59
     - 14,289; 86.60
     - 14,287; 86.60

The repair's own figure, +35.5 ps with its new nets estimated, came within
1.4 ps of sign-off's +34.1 ps, and the flow's report on the routed layout
read +31.90 ps. The 43 endpoints with under 50 ps of slack on the release
moved by -5.0 to +40.4 ps against it, +7.8 ps on average.

Result
------

``make flow-eco`` repairs the routed layout and routes it again to a clean,
streamed layout. With the repair costing the nets that it makes (commit
``760cedc``), it held its gain through routing: setup at SS went from +5.0
to +34.1 ps and hold at FF from +2.8 to +8.1 ps, by 6 resized cells and
206 hold buffers, in 2 h 0 min on the release's database. Sign-off passed
every check on that layout but ``record``, whose figures are the release's.

The routing session routes the whole die again, which is most of the
stage's time (1 h 38 min on 8 threads, 36.2 GB). An ECO that keeps the
standing wiring would take minutes, but in incremental mode the router
breaks standing nets and marks millions of violations, on this block and
not on ``gcd``, for reasons not found (sections above). The mode stays an
option (``FLOW_ECO_ROUTE_MODE = incremental``) and is not used. The
release's layout needed no ECO.
