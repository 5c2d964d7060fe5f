ECO 1: count ceiling on release 1.0.1's layout
==============================================

The ECO adds ``COUNT_MAX`` (offset 0x044, bits 3:0, reset 15) and caps the
history count in the four luma lanes and the chroma lane, as the
specification gives it. The RTL, model, bench and case changes are
``eco/count_max.patch``, which ``make eco-src`` applies to a copy of the
tree in ``build/eco1/src``. The layout change is made on release 1.0.1's
routed database (``runs/release_101.rst``) by ``make eco-layout`` at commit
d8c5341 with the routing of ``flow/eco_route.tcl`` as committed after it.
Release 1.1 is now placed and routed from its own RTL instead
(``runs/release_110.rst``); the ECO's make targets and scripts run at commit
c249f24, and the stage is no longer part of the build. The first part of
this record is of its first whole run, which did not pass
sign-off; the second part, from `Later runs`_ on, is of the runs that
followed it and of the stage as it stands.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - result
   * - patch checks on the copy (``make eco-test``)
     - model tests 20 passed; the twelve bench runs pass. The three new
       scenarios (two frames at 5, 2 over history stored at 15 judged in
       that first frame, 0) run inside ``table_write``, since sign-off
       allows twelve runs; ``regs``, ``reset_core`` and ``reset_apb`` read
       and write 0x044. On the unpatched RTL exactly those four runs fail.
   * - patch logic (``eco/tnr_eco_count_max.sv``, mapped alone by
       ``eco/synth.tcl``)
     - 41 cells a lane, in front of each stage 8 count register's QN and
       each stage 12 count register's D; 48 cells for the register, its
       frame copy and the read data and error in front of the response
       registers
   * - flops
     - eight scan flops (``regs/count_max[*]``, ``regs/cfg_count_max[*]``,
       named as the patched synthesis names them), each on an ungated
       leaf and stitched after a flop on that leaf, one in each of eight
       chains of 975; the frame copy loads on the frame gate's enable,
       since the gate's clones drive flops on two of the nine chains of 975
   * - equivalence
     - sign-off's ``equiv`` proves the edited netlist against the patched
       synthesis (6 of 6 items), on the tree's database and on the routed
       ECO
   * - cells
     - 274 added (253 patch cells, 8 flops, 13 repair cells), 5 start
       cells resized on the edited nets, 0 removed, 0 moved

Routing among held wires
------------------------

The edit and repair changed 361 nets. The held-wire router
(``flow/eco_held_route.tcl``) holds the other 101,156 signal nets, 1.93
million shapes, as special wiring in a session read from the DEF, and routes
the listed nets alone. Where it leaves violations against held nets, those
nets join the list and the route runs again:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - round
     - nets routed
     - router's last count
   * - 1
     - 361
     - 31 violations, 11 held nets among them
   * - 2
     - 372
     - 3, against 3 more held nets
   * - 3
     - 375
     - 0

The wiring of the 375 nets was copied into the database, and the routing
step left every other net's wiring as it received it. That wiring was no
longer the start's (see the misses below). Each round took 10 to 22 minutes on 8 threads while the
release run's sign-off and views shared the machine, and the routing
session took 52 min in all. On the platform's gcd the same router routed
five buffers' 10 nets clean in 7 s (``scripts/eco_trial/README.rst``).

Sign-off, first run
-------------------

``signoff run signoff/tnr_eco1.toml -j 8`` on the ECO's layout gave
SIGNOFF FAIL, 22 checks passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - checks
     - result
   * - lock, size, placement, structure, design, bench, equiv, coverage,
       mutants, rtl, gatesim, crossings, grid, parasitics, corners, macros,
       power, ir, clocks, sdc, constrained, exceptions
     - pass, on the patched RTL, bench and synthesis (``equiv`` 6 of 6,
       ``gatesim`` 24 of 24, ``mutants`` 2 of 2)
   * - slack
     - **fail**: setup at SS -19.0 ps (func) and -12.3 ps (shift)
   * - electrical
     - **fail**: ``rst_core_n`` unbuffered
   * - lvs
     - **fail**: 9 shorts, and 22 database shapes missing from the GDS
   * - drc
     - **fail**: 210 M2.S.6 and 1 M2.S.2 marks, and the same 22 shapes
   * - frozen
     - **fail** on the unused exception alone; with it removed,
       ``--only frozen,goals`` passes ``frozen`` (6 of 6) and fails the
       goal ``nets_rerouted``: 67,833 against 375
   * - routing
     - **fail**: the router's own rule check of the whole layout finds
       corner-spacing marks on M2 to M6 (824, 5,206, 1,000, 55 and 10) and
       a few end-of-line and spacing marks, over the whole die; release
       1.0.1's layout has none
   * - record, goals
     - **fail**: setup and wire differ from release 1.0.1's row, and
       ``nets_rerouted`` 67,833 against 375

The run took 28 min 42 s on 8 jobs (13.4 GB). Its figures: setup -19.0 ps
at SS, hold +2.8 ps at FF, cell area 14,297 um2 (release 14,266), wire
8.4088e5 um (release 8.3395e5), power 86.633 mW (release 86.591 mW),
synthesized cells 95,565 on the patched RTL. The wire grew by about
7,000 um, more than 375 short nets account for, which agrees with standing
nets having been rewired in the edit session.

The misses and their causes:

* ``slack``: setup at SS misses by 19.0 ps in mode func and 12.3 ps in mode
  shift, 4 endpoints each, all at the frame copy's D pins. The frame
  gate's enable (``regs/_11796_``, 12 loads) feeds an ECO inverter, and an
  OAI21x1 drives 15.9 fF of wire to a flop placed beside its scan
  neighbour, a port register far from the register logic (slew 242 ps).
  The repair read +5.0 ps on the global route's estimates, so it left the
  path alone at a margin of 0.
* ``electrical``: ``rst_core_n`` meets the ECO's reset logic with no buffer
  between, since the edit rebuilds the logic reset from the port net
  rather than after the port's buffer.
* ``frozen``: the exception ``eco_count_max_*`` matched no change, because
  added cells are no change to a start cell's placement. The
  configuration no longer lists it.
* ``nets_rerouted``, ``drc`` and ``lvs``: the held nets' wiring changed in
  the edit session, ahead of the held-wire router. Net ``_000_``, which no
  step names, has 930 characters of routing in the start's DEF and 368 in
  the DEF that the edit session wrote (``6_0_eco_patched.def``), and the
  router held what it was given. The cause is the edit session's own
  extraction: on release 1.0.1's database alone, ``extract_parasitics``
  followed by ``write_def`` changes net ``_000_``'s routing, while the
  incremental global route's start and end change no net (both probes
  compared every net with ``scripts/eco_wires.py``). ``flow/eco.tcl``
  extracts so that its repair reads extracted parasitics; the timing ECO
  routed the whole die again, which hid it. The 9 shorts run from held wires into the new flops' inner metal
  (``front.u_banks/_00511_`` into ``regs/cfg_count_max[0]``): the held
  nets were wired over fill, and the router does not check held wires
  against the cells placed under them. The 22 missing shapes lie on M2 at
  start cells' pins (``regs/table_group[0].table_entry[14]...``, an ICG
  clone at 166.434, 52.767 um); their cause has not been read.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - check
     - result
     - figures
   * - floorplan and chain check
     - **fail**
     - chain rules pass: 975 to 976 flops on chains 0 to 14, 84 on chain
       15, every chain end ungated, every SE on ``scan_en``; utilization
       fails, 50.1% on the legalized ECO layout against the placement plan's
       46% and 4 points. The release's own routed layout reads 50.0% before
       fill, so the item judges a stage that it was not written for.
   * - scan shift on the ECO's ``6_final.v``
     - pass
     - ``SCAN SHIFT PASS`` in 94.5 s
   * - four-state reset simulation, patched RTL
     - pass
     - 4,541 edge checks, no unknown control output
   * - ``make checks``
     - pass
     - utilization 41.3% of the free core; Vt mix; clock insertion and
       port-register skew at SS, TT and FF

Later runs
----------

Each run below started from release 1.0.1's routed database in the working
tree, at the commit named, and was stopped or judged where the table says.
The edit session reads the release's own extraction (``6_final.spef``)
from the second run on and never extracts.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - run
     - change
     - result
   * - 2
     - SPEF read in place of the extraction (af70815); frame copy at the
       frame enable's driver; logic cells placed at their nets' mean;
       reset after ``rst_core_n``'s input buffer; 25 ps setup margin at the
       ECO's 33 endpoints
     - stopped at hold repair (RSZ-3009 at ``scan_in[6]``): each new flop
       took its scan neighbour's clock leaf, 65 to 93 um away, and the
       longer leaf moved that leaf's sinks' clock. A second try clocked the
       live register from a ``clk_apb`` leaf, and its pin uncertainty of
       25 ps replaced the clock's 27 ps instead of adding to it; a third
       stopped in setup repair when buffering moved loads off the frame
       enable's net (ODB-0370)
   * - 2d
     - each flop on the nearest ungated ``clk_core`` leaf, scan neighbour on
       a chain of 975; pin uncertainty 27 + 25 ps; setup repair by sizing
     - edit clean, frame copy +28.4 ps over the margin on estimates. Held
       routing, round 1: 16 violations, 10 of them M2 shorts between held
       wires and the ECO's nets at new cells' M1 pins. Freeing held nets
       over the pins as well freed 320, 24 of them clock nets: stopped
   * - 3
     - new cells kept off clock wiring by hard blockages and a second
       legalization (38 cells, 4 rounds) (064f3be)
     - 352 ECO nets and 302 freed held nets routed in one round with 0
       router violations in 11 min; 100,922 standing nets equal to the
       release's after the splice. Sign-off: see below
   * - 4
     - the ECO's own nets repaired 25% inside the slew and capacitance
       limits (6f24287)
     - 278 cells, 355 ECO nets, 304 freed; round 1: 3 violations, 1 held
       net among them: stopped for run 5
   * - 5
     - the ECO's nets routed at twice each layer's spacing (a routing rule)
     - 8,620 violations at 80% of the router's first pass, 11 min: stopped
   * - 6
     - standing nets held dont-touch in place of special wiring, so that
       the router checks every rule against them
     - 35 GB, 3,008 violations after the first pass and 1,718 at 70% of the
       second, 17 min: stopped
   * - 7
     - special wiring again; held nets freed within a pitch of new cells'
       pins (f78bbd2)
     - 355 ECO nets, 317 freed; round 1: 3 violations, end-of-line
       keep-outs on M2 between ``front.u_banks/_04184_`` and one held net,
       which round 2 freed and routed with 0 violations (673 nets). Sign-off
       (variant ``base_eco1b``): 26 passed; failed ``drc`` (11 M2.S.6, 23
       M3.S.6), ``routing`` (34, 88 and 1 corner-spacing marks on M2, M3,
       M4), ``electrical`` (359.5 ps at ``regs/count_max[3]``'s SI) and
       ``record``; goals pass with 665 nets rerouted against 672; setup
       +4.6 ps, hold +2.8 ps

Routing against fully checked wiring
------------------------------------

Runs 8 and 9 take the corner-spacing marks at their cause, the router's
blindness to corner spacing against special wiring, and the slew at the
end of the longest scan link. Both start from the same edit (variant
``base_eco1c``), which changes the scan stitching:

* each new flop goes in at the neighbour's end of its link, in front of
  the link's scan-only repair buffers (``eco_scan_load`` in
  ``eco/count_max.tcl``). Stitched at the far end, after those buffers, the
  new flops' links reached 179 um in and 274 um out;
* every link over 40 um gets a ``BUFx4f`` at its midpoint: 16 buffers on
  links of 49 to 205 um;
* 287 cells added, 3 resized, none moved or removed; 368 ECO nets, and 347
  held nets freed where they cross new cells before the first round. The
  bound on rerouted nets derived before routing is 368 + 347 = 715.

Run 8: dont-touch held nets, run to its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Method: every held net keeps its wiring as ordinary wiring and is set
dont-touch (``ECO_HOLD = dont_touch``), so that the router checks every
rule against it; the router runs its 20 passes alone on the machine on 8
threads, and the stage compares the router's output with its input for
every held net.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - try
     - router's count by pass
     - result
   * - 8a
     - 2,755, 95, 51, 8, 8, 3, 3 (passes 0 to 6; 12 min 25 s and 11 min
       54 s for the first two, under a minute each after), peak 37.3 GB
     - the last 3 lie between supply rails and three clock nets with a
       non-default rule, none routed by the ECO; stopped, since the round
       would have freed those clock nets
   * - 8b
     - the same passes, held violations freeing nothing: 3 left at the 20th
       pass, 30 min 0 s in the router, peak 36.3 GB
     - the router rerouted 44 held nets, among them the clock trunks
       ``clk_trunk_net0`` to ``clk_trunk_net2`` and ``clk_apb``, around those
       3 violations in the die's south-west corner; the comparison failed
   * - 8c
     - clock nets with a non-default rule (7) held as special wiring, the
       rest dont-touch: 2,806, 116, 42, 15, 15, 11, then 11 to the 20th
       pass; 28 min 16 s in the router, peak 36.0 GB
     - the router rerouted 119 held nets (8 of them clock leaves and gated
       clocks) where it met violations, and its last 11 violations lie
       between held nets alone, one of them a short between ``_188_``, which
       it had rerouted, and ``_190_`` on M2; the stage stopped at the
       comparison

The router does not keep dont-touch nets: it rips them up and reroutes them
in any region where it has violations. The method does not hold the
standing wiring, so it leaves the ECO no layout to judge.

Run 9: special wiring with a database check after each round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Method, stated before the run: the held nets are special wiring again,
which the router never reroutes (``ECO_HOLD = special``). After each
round, the stage copies the routed nets' wiring into the database, where
every held net is ordinary wiring, and runs the router's own rule check
(``drt::check_drc``) on each 40 um tile of the die that the routed nets'
wiring touches (``ECO_CHECK_TILE``). A mark between a routed net and a held
net frees that held net into the next round, named in the log with the
mark; marks between held nets or supply wiring alone free nothing. Up to
three rounds (``ECO_ROUTE_ROUNDS``).

On the seventh run's layout the same check, on 25 tiles in 348 s at
9.9 GB, marks 1,253 violations: 136 corner-spacing marks on M2, M3 and M4
between a routed and a held net, where sign-off's ``routing`` read 123, and
120 held nets against routed ones; the other 1,081 lie between held nets
or a held net and the supply alone, on a database whose own release passes
sign-off's ``routing``, so they free nothing.

Result (b65a00a, variant ``base_eco1c``, alone on the machine, routing on 8
threads):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - round
     - router
     - database check
   * - 1
     - 368 ECO nets and 347 freed held nets; 0 violations at its last pass,
       round of 9 min 55 s, peak 17.7 GB
     - 19 tiles, 3 min 38 s, 9.4 GB: 1,035 marks, 860 of them between held
       nets or against the supply alone; 124 held nets freed, 123 by a
       corner-spacing mark (87 on M3, 36 on M2) and 1 by an end-of-line
       keep-out
   * - 2
     - 839 nets; 0 violations at its last pass, round of 10 min 58 s, peak
       19.2 GB
     - 21 tiles, 4 min 6 s: the same 1,097 marks; see below

The second check ran in the same session as the first, and judged the
first round's wiring again: its report lists the first's marks, with the
freed nets now among the routed ones, so it named no held net and the stage
ended after two rounds. A check of the run's final layout in a session of
its own (``flow/eco_check.tcl``, 21 tiles, 6 min 49 s at 4 threads, 9.4 GB)
gives the real state after round 2:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - marks on routed nets
     - after round 1
     - after round 2
   * - corner spacing against a held net
     - 133, against 123 held nets
     - 70, against 63 held nets
   * - end-of-line keep-out against a held net
     - 1
     - 0
   * - corner spacing between two routed nets
     - 0
     - 1
   * - on one net's own shapes
     - 49
     - 41

The rerouted nets hold no corner mark between two nets that the router
routed but one: the router sees corner spacing between its own nets, and
not against special wiring, so each freed net moves the mark onto another
held neighbour. Two rounds halved the corner marks at the cost of 124 nets
beyond the bound of 715; at that pace the count reaches 0 in about six more
rounds of some 15 minutes each, freeing about 120 more nets. The method has
not run to its end: the ninth run stopped on the stale check.

The scan links of this edit pass: on a scratch extraction of the layout
(``make eco-slew``, ``scripts/eco_slew.tcl``, which writes no database) the
worst slew on a new flop's or link buffer's pin is 162.3 ps, at
``eco_count_max_scan_link8``'s input, and the slow corner has 0 slew and 0
capacitance violators. The same check on the seventh run's layout fails at
359.5 ps, as sign-off did::

   eco_slew: regs/count_max\[3\]$_SDFFE_PP1P_/SI                            359.5 ps
   eco_slew: 1 slew and 0 capacitance violators at the slow corner
   eco_slew: FAIL

The stage as it stands
~~~~~~~~~~~~~~~~~~~~~~

The stage keeps the held nets as special wiring, frees a held net only
where the router reports a violation against it, and runs the database
check after each round in a session of its own (``flow/eco_check.tcl``) to
report the marks by kind, freeing nothing and adding no keep-out by them
(``ECO_CHECK_FREES = 0``, ``ECO_CHECK_KEEPOUTS = 0``). The corner-spacing
marks stand in ``signoff/pending`` as ``tnr_eco1:routing`` and
``tnr_eco1:drc``. Special wiring (run 7), dont-touch nets (run 8) and
keep-outs at the marked corners (run 10) ran to their ends without clearing
them; freeing by the database check (run 9) halved them in two rounds and
has not run to its end. No clean run holds this stage yet.

Run 10: keep-outs at the marked corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Method, stated before the run: the held nets stay special wiring and none
is freed by the check. After each round the database check (in a session of
its own) turns each mark between a routed net and a held net into a
keep-out on the mark's layer, the mark's box grown by the layers' corner
spacing of 20 nm (``add_keepouts`` in ``flow/eco_route.tcl``), and the next
round routes the ECO's nets with every keep-out so far as an obstruction
(``ECO_CHECK_KEEPOUTS = 1``, up to four rounds). Only the ECO's nets move,
so the bound of 715 stands. On the ninth run's layout the 70 corner marks
against held nets give 66 keep-outs.

Result (4693ef2 with ``ECO_CHECK_KEEPOUTS=1 ECO_ROUTE_ROUNDS=4`` on the
command line, variant ``base_eco1c``, alone on the machine, 1 h 53 min 54 s
for the routing, report and stream, peak 30.8 GB):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - round
     - router's last count
     - database check, marks on routed nets against held nets
   * - 1
     - 0
     - 131 corner spacing, 1 end-of-line keep-out; 126 keep-outs
   * - 2
     - 58, against the keep-outs and 8 held nets
     - 41 corner spacing, 18 end-of-line keep-out, 3 shorts; 48 more
       keep-outs
   * - 3
     - 87, against the keep-outs and 7 held nets
     - 29 corner spacing, 12 end-of-line keep-out, 4 shorts, 1 spacing; 35
       more
   * - 4
     - 111, against the keep-outs and 3 held nets
     - 32 corner spacing, 2 shorts; 22 more (231 in all)

The keep-outs cut the corner marks to a quarter, but the router cannot
always route round them: it leaves violations against the keep-outs, frees
15 held nets that they push it against (730 nets routed, 15 over the bound
of 715), and puts shorts against held nets into the layout. The method ran
to its end at four rounds without clearing the marks, and its layout, with
two shorts, is not better than the seventh run's; keep-outs stay off.

The stage's time
----------------

The seventh run's steps on their pinned thread counts (synthesis and edit
on 4, routing on 8), while release 1.1's clean run shared the machine:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - wall time
     - peak memory
   * - synthesis of the patched RTL
     - 2 min 11 s
     - 0.4 GB
   * - edit, repair, legalization, clock keep-off (``flow/eco.tcl``)
     - 6 min 31 s
     - 4.6 GB
   * - held-wire routing, two rounds, splice and fill
       (``flow/eco_route.tcl``)
     - 22 min 52 s (rounds of 12 min and 10 min)
     - 21.6 GB
   * - final report and stream
     - 6 min 37 s
     - 3.9 GB
   * - in all
     - 38 min 11 s
     -

Sign-off of the third run
-------------------------

``signoff run signoff/tnr_eco1.toml -j 8`` on the third run's layout gave
SIGNOFF FAIL with 26 checks passed::

   SIGNOFF FAIL tnr_eco1 (not signed off): 26 passed; failed: routing, drc, electrical, record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - first run
     - third run
   * - slack
     - fail, -19.0 ps
     - pass, 36 of 36: setup +4.8 ps at SS, hold
       +2.8 ps at FF
   * - electrical
     - fail, raw reset
     - fail: slew 359.3 ps at ``regs/count_max[3]``'s SI and 320.3 ps at
       ``front.u_taps/u_queue.cand[141]``'s SI, against 320 ps, at the ends
       of the two longest scan links (fixed in run 4)
   * - lvs
     - fail, 9 shorts, 22 shapes
     - pass, 7 of 7
   * - drc
     - fail, 210 M2.S.6, 1 M2.S.2
     - fail: 11 M2.S.6 and 23 M3.S.6 corner-to-corner marks
   * - routing
     - fail, corner marks on M2 to M6 over the whole die
     - fail: 30, 89 and 1 corner-spacing marks on M2, M3 and M4, each
       between a net that the ECO routed and a held net
   * - frozen, goals
     - fail
     - pass: 0 cells moved or removed, 648 nets rerouted against the bound
       of 654
   * - record
     - fail
     - error: ``runs/signoff.csv`` has no row for ``tnr_eco1`` until a run
       with ``--record``
   * - the other 20
     - pass
     - pass

Its figures: cell area 14,297 um2, wire 838,695 um (release 833,953),
power 86.621 mW (release 86.591 mW), 100,401 placed cells. ``make
eco-checks`` passed every check on it: the floorplan and chain check
(utilization 48.9% on the release's placement, the ECO adding 31.4 um2,
0.069 points; chains 0 to 14 at 975 to 976 flops), the scan shift (85.7 s),
the four-state reset simulation and ``make checks``.

Causes
------

* The 22 database shapes missing from the GDS and the 9 shorts of the first
  run do not recur once the standing wiring is kept: ``lvs`` passes with no
  missing shape, so they came from the edit session's rewiring.
* The corner-spacing marks lie between a net that the held-wire router
  routed and a held net, 120 of 120. The router held those nets as special
  wiring, and its own check of the round reported 0 violations: it checks no
  corner-to-corner spacing against special wiring. A routing rule at twice
  the spacing (run 5) and dont-touch nets in place of special wiring (run 6)
  did not converge in the stage's time. The marks stay; see the release
  run's record.
* The scan links from a new flop to its neighbours are up to 93 um long,
  since only eight chains have 975 flops and the nearest of their ungated
  flops lie 65 to 93 um from the new registers. Their slew was estimated
  from the global route within the limit; the ECO's nets are now repaired
  25% inside the limits.

Standing wiring and checks seen failing
---------------------------------------

Before routing and after the splice the stage compares every standing net
with the release's DEF (``scripts/eco_wires.py``) and stops on any
difference. The third run's counts: 101,224 held nets equal before routing,
100,922 after the splice, where 654 nets were routed.

``tests/cases/layout_faults/standing_wire.py`` moves the first routing point
of standing net ``_000_`` by 36 database units in a copy of the third run's
patched DEF. The comparison then fails::

   eco_wires: 101301 nets before, 101576 after, 352 named as changed
   eco_wires: FAIL 1 of 101224 held nets differ after the ECO, first _000_

``tests/cases/layout_faults/wire_on_m8.tcl`` adds 1 um of M8 to net
``_000_`` in a copy of release 1.0.1's routed database. The floorplan check's
routed-wire layer item then fails, and the check with it::

   check_floorplan: FAIL signal shapes above M7: _000_
   check_floorplan: FAILED with 1 failures

The bound on rerouted nets
--------------------------

The bound comes from the ECO's own nets, before routing: the nets whose
pins the edit and repair change (``6_0_eco_nets.txt``) and the held nets
whose wiring crosses a new cell on a layer that the cell draws on, or passes
within a pitch of its pins on the layer above them
(``6_0_eco_freed.txt``). At f78bbd2 these were 355 and 317 (bound 672).
With the scan links stitched at the neighbour's end and their midpoint
buffers (b65a00a) they are 368 and 347, and ``signoff/tnr_eco1.toml``
bounds ``nets_rerouted`` at 715. The router's later rounds free any held
net that it reports a violation against; such a net is beyond the bound and
is named in the stage's log with the violation.

.. image:: eco1_cells.png
   :width: 400
   :alt: the ECO's cells highlighted over release 1.0.1's cells: patch logic in the die's middle and along the west banks, the new flops at the register block and the frame enable's driver
