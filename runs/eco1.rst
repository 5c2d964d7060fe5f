ECO 1: count ceiling on release 1.0.1's layout, first run
=========================================================

The ECO adds ``COUNT_MAX`` (offset 0x044, bits 3:0, reset 15) and caps the
history count in the four luma lanes and the chroma lane, as the
specification gives it. The RTL, model, bench and case changes are
``eco/count_max.patch``, which ``make eco-src`` applies to a copy of the
tree in ``build/eco1/src``. The layout change is made on release 1.0.1's
routed database (``runs/release_101.rst``) by ``make eco-layout`` at commit
d8c5341 with the routing of ``flow/eco_route.tcl`` as committed after it.
This record is of its first whole run; it did not pass sign-off.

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

Next
----

* Read the release's SPEF in the edit session instead of extracting on
  the database that it writes, and check the held nets with
  ``scripts/eco_wires.py`` before routing.
* Free the held nets whose wiring crosses a new cell before routing.
* Place the frame copy and its logic beside the frame gate's enable
  driver, and give the ECO's own endpoints a setup margin.
* Take the raw reset after the port's buffer.
* Judge the floorplan check's utilization on the release's placement, as
  ``make checks`` does.
* Then run ``make signoff`` from a clean checkout for release 1.1: the
  release, the ECO and both sign-off configurations.
