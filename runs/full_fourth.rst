Fourth full pass: the rehearsal's fixes, spread placement
==========================================================

This pass carries every fix that the rehearsal's partial sign-off justified
(``runs/full_third.rst``) into one build from the floorplan, on RTL 1f35db6
and the gapped luma banks of commit 3423613::

   make flow-floorplan flow-place flow-cts flow-grt flow-route   (variant base)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rehearsal finding
     - change in this pass (commit)
   * - the router's first pass spent 48 min on M2 end-of-line rules between
       neighbouring cells' pins in the packed north; the cells filled about
       two thirds of the free core at a fixed density of 0.55
     - density from the padded cells' share of the free core plus 5%
       (``PLACE_DENSITY_LB_ADDON``), and one free site beside every cell in
       global and detailed placement (94d9272)
   * - 24 slews up to 0.345 ns against 0.32 ns after extraction, among them
       the far gate clones' SE pins on the 438 scan enable buffers that global
       placement had left
     - ``flow/scan_enable.tcl`` builds the scan enable tree from the placed
       SE pins (32 pins within 30 um a leaf, fanout 8 above); slew and
       capacitance repaired with 20% margin (94d9272)
   * - 7 setup endpoints from ``axr_rvalid``, -35.7 ps; the flow read
       -6.5 ps at global routing and -37.8 ps on the routed layout
     - setup repaired to a 20 ps margin at the tree and at global routing;
       the failing path's 44 fF single-pin wire falls under the slew margin
       (94d9272)
   * - ``ir`` found its VDD feed points on no VDD wire
     - M8 and M9 start with VDD, under the VDD bumps; feed points on the
       straps' centre lines (94d9272)
   * - the router ran 57 passes on 6 violations it could not clear
     - the router stops at its 20th pass (94d9272)

Two runs stopped on the way and were fixed. The scan enable hook read a
setting of its own file from inside a procedure, which the flow's hook
sourcing does not allow (d32f542), and restitching after the tree found a
repair buffer left driving nothing on an old chain end (f7d7b11). The
second fix acts only after placement repair, so the placed database was
kept and the tree stage was run again from it.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - third pass
     - this pass
   * - density target
     - 0.55
     - 0.516 (padded lower bound 0.480)
   * - cell area, utilization (``make flow-check``)
     - 13,471 um2, 48.2%
     - 13,974 um2, 48.9%
   * - clock gates after cloning
     - 1,936
     - 2,338 (2,053 clones)
   * - scan enable tree
     - by repair, 438 buffers
     - 1,183 buffers: 1,026 leaves for 17,053 SE pins, then 130, 19, 5, 2
       and 1
   * - setup at SS, ideal clocks
     - -12.5 ps
     - -44.3 ps, total -114.2 ps
   * - wall time of global placement with its hook, resize, legalization
     - not recorded
     - 33 min 31 s, 7 min 08 s, 7 min 50 s (4 threads, at most 2.1 GB)

The cells now cover the whole free core, the strips outside the bank columns
and the corners beside the chroma pair included
(``runs/full_fourth_tree.png``, drawn after the tree by
``scripts/layout_image.tcl``). ``make flow-check`` passed.

Clock tree
----------

The tree stage took 14 min 10 s on 8 threads at 2.3 GB. Its repair found 421
setup endpoints and 1,702 hold endpoints, and ended at +20.0 ps of setup, the
margin, and +5.0 ps of hold with 146 hold buffers. The flow's own final
report of the stage reads -185 ps at ``pix_valid``, because it times the
output budget from an ideal reference; the repair and the next stages time
it from the port register's clock pin, as sign-off does.

``make check-clock CHECK_SPEF=estimate`` on ``4_cts.odb`` (SS with the late
derate unless named):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - budget
     - third pass
     - this pass
   * - latest flop, mean
     - 350
     - 376.7, 330.7
     - 386.2, 351.1
   * - largest trunk, root-to-gate, gate, gate-to-flop portion
     - 115, 130, 45, 35
     - 125.1, 176.2, 47.8, 30.6
     - 123.0, 193.5, 47.8, 33.1
   * - skew at the port registers, SS, TT, FF
     - 80
     - 52.3, 47.0, 44.3
     - 33.5, 27.3, 25.4
   * - farthest port register from their mean, SS
     - 45
     - 32.9
     - 23.2
   * - worst clock slew at TT
     - 60
     - 40.0
     - 40.6
   * - SRAM input hold slack at FF
     - 0
     - 4.6 to 20.5
     - 5.2 to 19.2
   * - hold cells, on SI paths and functional
     -
     - 1,561: 895 and 666
     - 1,515: 845 and 670

Spreading the cells lengthened the tree's upper levels: the root-to-gate
portion grew by 17 ps, and the latest flop by 9.5 ps. The port registers
came closer together.

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - third pass
     - this pass
   * - overflow
     - 0
     - 0
   * - resources used, M2 and M3 after the margins
     - 23.5%, 39.5% and 40.5%
     - 26.2%, 47.6% and 48.0%
   * - wirelength
     - 926,569 um
     - 1,020,797 um
   * - setup at SS after repair
     - +0.33 ps
     - +20.1 ps (274 endpoints repaired)
   * - hold cells added, total, on SI paths and functional
     - 191; 1,752: 1,010 and 742
     - 109; 1,624: 937 and 687
   * - antenna violations
     - 0
     - 0
   * - wall time, peak memory (8 threads)
     - 30 min 07 s, 3.5 GB
     - 20 min 11 s, 3.3 GB

Detailed routing
----------------

The router cleared every violation at its seventh pass, in 1 h 44 min 43 s
on 8 threads at a peak of 36.8 GB; the whole stage, antenna check and fill
included, took 1 h 52 min 43 s at 37.7 GB. The rehearsal had needed 3 h
53 min and ended on 6 violations.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pass
     - rehearsal violations
     - rehearsal time
     - this pass violations
     - this pass time
   * - 1
     - 26,681
     - 47 min 57 s
     - 26,151
     - 40 min 09 s
   * - 2
     - 3,154
     - 59 min 22 s
     - 2,837
     - 39 min 13 s
   * - 3
     - 1,958
     - 31 min 58 s
     - 1,565
     - 17 min 18 s
   * - 4
     - 44
     - 16 min 07 s
     - 24
     - 6 min 36 s
   * - 5 to 7
     - 9, 6, 6
     - about 3 min
     - 2, 2, 0
     - 1 min 20 s

``scripts/drc_summary.py`` on the report after the second pass:

.. code-block:: text

   count  type / layer
    1212  Lef58EolKeepOut / M2
     362  Recheck / M2
     301  Metal Spacing / M3
     243  Lef58SpacingEndOfLine / M2
     236  Recheck / M3
     108  Short / M2

   count  20 um tile (x, y of its lower left corner, um)
      94  (120, 160)
      86  (160, 180)
      76  (200, 180)
      74  (100, 180)

The first pass left almost as many violations as the rehearsal's, and of the
same kind: M2 end-of-line rules between cell pins, most of them in the north
third. Spreading and padding the cells shortened each pass by a sixth to a
half rather than removing that class. The gap between the stacked luma banks
removed the six M4 errors that the rehearsal could not clear. No antenna
violation was found.

Final database
--------------

The fill, extraction, final report and stream (``make flow-final flow-gds``)
took 12 min. The signal routing, drawn by ``scripts/layout_image.tcl``
without the supply nets, is ``runs/routed_fourth.png``. The flow's own
final report, on its extracted parasitics, reads +2.46 ps of setup at SS with
no failing endpoint, and a drop of 2.26% on VDD and 2.71% on VSS at 133 mW,
with its own feed points and default activity; sign-off's figures follow.

Sign-off
--------

The whole sign-off ran on the final database and GDS of this pass, on the
flow of commit f7d7b11, in 32 min 15 s on 12 cores::

   signoff run signoff/tnr.toml -j 12 --record

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 675 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], scan_in[12], scan_in[13], scan_in[14] and 7 more
   FAIL  slack        33 of 36 items passed, 679 s
           fail setup/func/SS: -0.001977 ns (at least 0), axr_rvalid to front.u_fill/fill_data[26]$_DFFE_PP_/D; 1 of 32560 endpoints miss, by 0.001977 ns in all
           fail hold/func/FF: -0.005278 ns (at least 0), luma[2].lane_unit/stage9_reciprocal[7]$_SDFF_PP0_/QN to luma[2].lane_unit/stage10_reciprocal[7]$_DFF_P_/D; 16 of 32552 endpoints miss, by 0.03399 ns in all
           fail hold/shift/FF: -0.005278 ns (at least 0), (the same path); 16 of 32550 endpoints miss, by 0.03399 ns in all
   PASS  drc          3 of 3 items passed, 1727 s
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   FAIL  clocks       15 of 16 items passed, 1735 s
           fail port_skew/func/SS/clk_core: 0.047623 ns (at most 0.04545), front.u_input/port_crd[120]$_DFFE_PP_/CLK at 0.2414, mean 0.289; 72 of 689 port registers over
   PASS  routing      6 of 6 items passed, 1935 s
   SIGNOFF FAIL tnr (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, structure, design, bench, equiv, coverage,
crossings, grid, lvs, rtl, parasitics, corners, power, gatesim, macros, ir,
drc, mutants, exceptions, constrained, sdc, routing and goals.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - rehearsal
     - this pass
   * - setup at SS, worst, endpoints missing
     - -35.7 ps, 7
     - -2.0 ps, 1 (``axr_rvalid``)
   * - hold at FF, worst, endpoints missing
     - +3.3 ps, 0
     - -5.3 ps, 16
   * - slews over 0.32 ns
     - 24
     - 0
   * - ports without a buffer
     - 16 ``scan_out``
     - 12 ``scan_in``
   * - port registers, farthest from the clock's mean arrival
     - 58.2 ps
     - 47.6 ps (limit 45.45 ps)
   * - router violations, DRC in the judged windows
     - 6, 1 (V1.S.2)
     - 0, 0
   * - power on the workload at TT, static drop VDD and VSS
     - 85.2 mW, not judged
     - 86.5 mW, 1.50% and 1.50% (10.5 mV)
   * - cell area, wire length
     - not recorded
     - 14,139 um2, 832,370 um

The 20% slew margin and the scan enable tree removed every slew miss. The
setup miss from ``axr_rvalid`` fell from 35.7 to 2.0 ps with the 20 ps
repair margin. The scan_in ports had never been buffered: the RTL leaves
them unread, so the flow's port buffering found no load, and in the
rehearsal hold repair had put an HB4 cell on each of them. The stitch now
buffers them (04fef46). The hold misses are 16 short paths at FF, which
sign-off's extraction reads up to 10 ps below the flow's repaired +5 ps.

``make check-clock`` with the flow's extracted parasitics (``6_final.spef``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - budget
     - tree, estimate
     - routed, extracted
   * - latest flop at SS with the late derate, mean
     - 350
     - 386.2, 351.1
     - 345.6, 312.4
   * - largest trunk, root-to-gate, gate, gate-to-flop portion at SS
     - 115, 130, 45, 35
     - 123.0, 193.5, 47.8, 33.1
     - 99.5, 180.9, 46.1, 35.2
   * - latest flop at TT and FF
     -
     - 308.1, 267.0
     - 275.3, 238.5
   * - worst SRAM input hold slack at FF
     - 0
     - +5.2
     - -3.4 (``g_luma[1]``, ``wd_in[61]``)

With extraction the insertion delay meets the 350 ps target: the trunk,
routed 0.16 um wide on M6 and M7, reads 99.5 ps against 123.0 ps estimated
with M5's resistance. The plan's split still misses in the root-to-gate,
gate and gate-to-flop rows, which the total absorbs.

``check-clock`` measures the port registers about their own mean arrival
(27.5 ps at SS), while sign-off's ``port_skew`` measures them about the
mean arrival of every ``clk_core`` register (0.289 ns). The port registers
arrive early on the whole, so only sign-off's figure judges the window, and
the fix is to delay the earliest port registers' leaves.

The deck judged 97 of the 484 windows. The other windows have not been
judged on this layout.

Port register window
~~~~~~~~~~~~~~~~~~~~

On this layout the port registers' clock arrivals at SS (library delay, the
midpoint of early and late) span 241.4 to 280.5 ps, while the mean of all
14,633 ``clk_core`` flops is 289.0 ps (``make check-clock``), so the port
registers arrive early as a group and the earliest 72 fall outside the
45.45 ps window. Two repairs on the routed database were tried in a
standalone OpenROAD session on the flow's extracted parasitics, selecting
the port registers more than 14.5% of the mean arrival early and changing
the clock leaf buffer that drives them or their gate clone:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - change
     - leaf buffers changed
     - port registers still outside the window
   * - BUFx12f leaf buffers from SLVT to LVT, same footprint
     - 25
     - 79
   * - BUFx12f leaf buffers down to BUFx6f
     - 25
     - 159

Neither closes the window, and the count before the change was not printed,
so the trials show only that a leaf buffer's flavour or size does not move
these registers enough; why the smaller buffer left more of them outside
was not read further. Neither change is in the ECO stage. The window needs
the port registers' arrival raised toward the mean when the tree is built.

Of the port-like registers on the routed layout (the camera, coordinate,
fill, pixel and AXI write registers), 507 have no clock gate and 22 have one,
while 13,026 of all 14,633 ``clk_core`` flops are gated. The ungated flops
miss the gate's delay, so the port registers arrive early as a group.
``flow/pre_cts.tcl`` now drives the ungated flops through a buffer level of
their own (BUFx4f SLVT, at most 24 flops within 20 um), in the place of the
gate that the others have. A tree-only trial on this pass's placement
(``pre_cts.tcl`` and the builder for ``clk_apb``, no repair), judged by
``make check-clock CHECK_SPEF=estimate`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (library delay unless named)
     - tree as built
     - with the ungated buffer level
   * - mean of all flops
     - 323.7 ps
     - 323.2 ps
   * - port registers
     - 279.9 to 302.4 ps
     - 296.9 to 330.6 ps
   * - earliest port register before the mean
     - 43.8 ps
     - 26.3 ps
   * - latest flop, late with the derate
     - 379.0 ps
     - 378.6 ps
   * - buffers added
     -
     - 188, for 1,607 ungated flops

The estimate read 44.9 ps on this pass's built tree where sign-off read
47.6 ps extracted, so the change leaves about 16 ps of margin in the window.
It takes effect from the next pass's tree.

ECO on the routed layout
------------------------

``make flow-eco`` was run on this layout. On its own extraction it read
+2.5 ps of setup at SS and -5.3 ps of hold at FF, the same hold figure as
sign-off. It buffered the 12 ``scan_in`` ports, repaired 21 slew
violations of its stricter margin with 32 buffers, setup with 4 resizes and
hold to +5 ps, and left 240 cells added and 6 resized, with the wiring of
236 nets cleared; with hold repaired to +10 ps instead, 1,470 hold buffers
were added. Its detailed routing did not finish. The router read a guide for
every net (1,039,009), and on 6 threads its first pass grew to 36.7 GB at a
fifth of the die and 43.8 GB soon after, against 32 GB for the whole first
pass of the flow's own routing on 8 threads; it was stopped before the
machine's 48 GB ran out. So the stage costs a full detailed routing of the
block, about 2 hours with the machine to itself, and was not completed here.
The settings that it would have repaired are in the flow for the next pass:
setup repaired to 30 ps and hold to 10 ps at the tree and global routing,
``scan_in`` buffered by the stitch, and the ungated flops behind a buffer
level.

Judged DRC windows
~~~~~~~~~~~~~~~~~~

The ``drc`` check judges 97 of the die's 484 windows a run, drawn by
``--seed``. Further draws on the same GDS, each ``signoff run
signoff/tnr.toml --only drc --seed N -j 12`` with its own ``--out``, all
passed. ``scripts/drc_windows.py`` places each run's window clips on the
22 by 22 grid of windows (a few clips of a draw land on the same window,
since the clip's halo moves its centre):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - draw
     - verdict
     - windows placed
     - judged in all
   * - default (the whole sign-off run)
     - PASS
     - 97
     - 97
   * - ``--seed 2``
     - PASS, 811 s
     - 94
     - 162
   * - ``--seed 3``
     - PASS, 838 s
     - 96
     - 213 (44%)
   * - ``--seed 4`` (``-j 10``)
     - PASS, 1120 s
     - 94
     - 252 (52%)

232 of the die's 484 windows have not been judged on this layout.
