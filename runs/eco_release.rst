ECO trial on release 1.0
========================

The release met every bar without an ECO. To prove the scripted ECO stage,
``make flow-eco`` ran on the release run's routed database (variant
``base``, ``runs/release_run.rst``) into the variant ``base_eco``, with the
stage of branch ``eco-split``: the repair in one session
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

Routing session
---------------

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

Result
------

No ECO layout was written, and ``make flow-eco`` has not completed on this
machine. The ``eco-split`` branch holds the two-session stage and the guide
change; it is not merged. The release's layout needed no ECO.
