Third full pass: the clock tree to its budget
=============================================

This pass builds the clock and scan structure of the revised plan: gate
clones by cluster after global placement, a placed trunk, a tree built by
script from the leaves up, the SRAM clocks hung above their port gates, and
chains stitched by clock leaf with ungated ends (``runs/clock_tree_trials.rst``,
``doc/spec.rst``, Clock tree). Global routing leaves more of M2 and M3 to the
router's pin access (``flow/pre_grt.tcl``). All figures below come from the
flow's estimates, not from extraction; SRAM figures rest on their typical-only
Liberty and are estimates.

Two databases were built side by side::

   make flow-place flow-cts flow-grt          (variant base)

* ``clk1``, a rehearsal on the frozen RTL (822cc1f), placed and built from the
  working tree between commits db22eaa and f01ce22. Its tree hangs each SRAM
  clock directly on a level net and roots the tree at the sinks' centroid, and
  its port buffers are HB3 delay cells. It was carried into detailed routing to
  read the router's first pass.
* ``base``, the RTL that keeps one register for each value (1f35db6, see
  ``runs/rtl_proof.rst``), with the flow of commit 56e034a.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - clk1
     - base
   * - cells, taps and macros aside
     - 94,047 (14,719 flops)
     - 94,690 (14,719 flops)
   * - cell area
     - 13,623 um2
     - 13,471 um2
   * - setup at SS, ideal clocks
     - -2.5 ps
     - -12.5 ps, total -95.1 ps
   * - clock gates after cloning
     - 2,011 (1,727 clones)
     - 1,936 (1,651 clones)
   * - scan chains
     - 976 or 975 flops, 55.0 mm of SI wire
     - 976 or 975 flops
   * - floorplan and chain check
     - passed
     - passed (48.2% utilization)
   * - ``signoff run --early``
     - not run
     - PASS: placement, exceptions, constrained, sdc

Grouping every gate's cluster across the whole die first gave 81.2 mm of SI
wire, because the clusters of different gates overlap; ordering by 10 um tiles
with the gated flops first brought it to 55.0 mm, against about 30 mm for
chains stitched by place alone.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - clk1
     - base
   * - setup after repair (SS)
     - -15.3 ps, at the AXI write address ports
     - +1.4 ps
   * - hold endpoints before repair
     - 1,899
     - 1,735
   * - hold cells, on SI paths and on functional paths
     - 1,990: 849 and 1,141
     - 1,519: 903 and 616
   * - cells after the tree
     - 96,428 with taps
     - not counted yet

``make check-clock CHECK_SPEF=estimate`` on the base tree (late derate
included, SS unless named):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - budget
     - clk1
     - base
   * - latest flop
     - 350
     - 407.0
     - 372.8
   * - mean and earliest flop
     -
     - 368.9, 304.7
     - 328.4, 267.2
   * - largest trunk portion
     - 115
     - 153.3 (four buffers)
     - 126.5 (three buffers)
   * - largest root-to-gate portion
     - 130
     - 191.0
     - 171.2
   * - largest gate portion
     - 45
     - 47.9
     - 47.8
   * - largest gate-to-flop portion
     - 35
     - 35.3
     - 30.8
   * - skew and window at the 687 port registers
     - 80, 45
     - 56.1, 30.3
     - 44.0, 25.2
   * - worst clock slew at TT
     - 60
     - 182.4 at an SRAM clock pin
     - 40.0
   * - SRAM input hold slack at FF
     - 0
     - 5.0 to 10.1
     - 5.0 to 13.0

The trunk is estimated with M5's resistance, 19 ohm/um, while it is routed
0.16 um wide on M6 and M7, whose resistance is a fifth of that, so the trunk
row reads high until extraction. Moving the root from the sinks' centroid
(115.5, 157.8 um, in the crowded north) to the middle of their bounding box
(107.2, 108.8 um) took the latest flop from 407.0 to 372.8 ps and the hold
cells from 1,990 to 1,519. The SRAM clocks on their own buffers brought their
pins' slew from 186 ps to under 40 ps.

The picture in the README (``runs/placement.png``) is the base database
after the tree, drawn by OpenROAD's ``save_image``. The centre and the north
strip are packed, the corners beside the chroma pair nearly empty, and the
chroma pair's channel is full.

Global routing
--------------

``clk1`` routed with no overflow. Usage was 25.1%: 43.0% of M2's and 43.3% of
M3's capacity after the wider margins, 0.9% of M7. Repair left -6.5 ps of setup
and added 176 hold cells, and no antenna violations were found. The stage took
35 min on 8 threads at 3.5 GB.

``base`` failed global routing with 33 overflows after 30 extra iterations::

   M5              1183053        267979           22.65%             1 /  0 /  3
   M6               866287        157098           18.13%             1 /  0 / 30
   [ERROR GRT-0116] Global routing finished with congestion.

Both congested cells lie at (108.3, 34.2) um, in the 10 um channel between
the two chroma macros, whose pins both face into it. Ninety-six nets cross
that cell, most of them crossbar and chroma read data on M1 to M3. The
region check put the chroma pair's density at 54.5 to 65.9%.

A partial placement blockage at 40% over the channel was tried first. The
detailed placer treats it as a hard blockage: on the rehearsal's placement it
pushed cells up to 27.9 um out of the channel, added 6% of wirelength, and
failed its own check on the 624 row-end cells inside it::

   [WARNING DPL-0004] Placed in rows check failed (624).
   [ERROR DPL-0033] detailed placement checks failed.

The CI flow of commit 6dbe710 failed the same way. The blockage was taken out
again, and the M2 and M3 margins eased to 0.5 and 0.4. Global routing of the
base tree's database was then repeated with those margins. The channel's
density stays open: the next step holds the placer out of it during global
placement alone, and removes the blockage before legalization.

One of the tree's level-4 buffers had been placed at its group's centroid,
(109.8, 34.3) um, inside that channel. ``flow/pre_cts.tcl`` now keeps the
levels above the leaves 6 um from every macro (commit 9817b0c), and
the base tree was rebuilt from the same placement with the ORFS targets
(``do-cts``, ``do-5_1_grt``). The rebuilt tree:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - base, upper buffers off the macros
   * - setup after repair (SS)
     - +0.04 ps
   * - hold cells, on SI paths and on functional paths
     - 1,561: 895 and 666
   * - cells after the tree, taps aside
     - 96,659
   * - latest, mean and earliest flop at SS (estimate, late derate)
     - 376.7, 330.7, 262.3 ps
   * - largest trunk, root-to-gate, gate and gate-to-flop portions
     - 125.1, 176.2, 47.8 and 30.6 ps
   * - skew at the 687 port registers at SS, TT and FF
     - 52.3, 47.0 and 44.3 ps
   * - worst clock slew at TT
     - 40.0 ps
   * - SRAM input hold slack at FF
     - 4.6 to 20.5 ps
   * - scan shift simulation of all 16 chains (``make scan-shift`` on its
       netlist)
     - passed for the tree of commit 56e034a; not repeated

The level-4 buffer moved to (135.8, 34.6) um, east of the chroma pair, and
global routing overflowed again, now along the row at y = 34.2 um from
x = 125.4 to 135.7 um, over the east chroma macro's edge, each cell reported
at a usage of 99 against a capacity of 3 to 18. It was stopped at its 12th
extra iteration. The cells follow the buffer, so the route of the upper clock
nets, held to M5 to M7 and at double spacing, is the first suspect; the
rehearsal, whose upper buffers lay in the north, routed with the same rules.
A global routing of this database in a session of its own, with the same
margins and layers but with the double-spacing rule taken off the 82 upper
clock nets (the trunk kept its wide rule), routed with no overflow after one
extra iteration, at 23.5% usage:

.. code-block:: text

   M2              639723        245700           38.41%             0 /  0 /  0
   M3             1013475        393461           38.82%             0 /  0 /  0
   M5             1183053        241095           20.38%             0 /  0 /  0
   M6              866287        145672           16.82%             0 /  0 /  0
   M7              879060         11185            1.27%             0 /  0 /  0

So the spacing rule on the upper nets caused the overflow, and
``flow/post_cts.tcl`` no longer sets it (commit 61ac70e). The base tree was
rebuilt with that change (``do-cts``, the same repair figures as above) and
routed globally (``do-5_1_grt``, 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - base, flow 61ac70e
   * - overflow
     - 0 on every layer, 23.5% of the resources used; M2 39.5% and M3
       40.5% of their capacity after the margins, M7 1.0%
   * - setup after repair (SS)
     - +0.33 ps, no failing endpoint
   * - hold cells added
     - 191 (290 endpoints before repair)
   * - hold cells from the tree and global routing together, on SI paths
       and on functional paths
     - 1,752: 1,010 and 742
   * - antenna violations
     - 0

The hold cells miss the 1,500 aimed at for the tree and global routing
together by 252. The chains' links between leaves account for 1,010 of them.
The base pass has no routed database yet: the luma banks were spaced apart
afterwards (commit 3423613), which changes the floorplan, so the next pass
starts from the floorplan.

Detailed routing of the rehearsal
---------------------------------

The router's first pass over ``clk1`` took 47 min 57 s on 8 threads and left
26,681 violations, at a peak of 33.4 GB::

   [INFO DRT-0199]   Number of violations = 26681.
   [INFO DRT-0267] cpu time = 05:51:02, elapsed time = 00:47:57, memory = 32083.05 (MB), peak = 33360.73 (MB)

The second pass had 39,524 violations after 2 h 02 min with 11,744 hold cells
on the tree and the stock global routing margins.

The first pass wrote no report of its own: the router writes its violations
every ``-drc_report_iter_step`` passes from the second pass on. After the
second pass, which took 59 min 22 s more at a peak of 36.2 GB, 3,154
violations were left.
``scripts/drc_summary.py`` on that report (``5_route_drc.rpt-1.rpt``):

.. code-block:: text

   count  type / layer
    1353  Lef58EolKeepOut / M2
     355  Recheck / M2
     310  Metal Spacing / M3
     229  Lef58SpacingEndOfLine / M2
     220  Recheck / M3
     114  Lef58EolKeepOut / M4
      93  Short / M2
      78  Lef58EolKeepOut / M3
      77  Lef58CutSpacingTable / V3

   count  20 um tile (x, y of its lower left corner, um)
     145  (140, 160)
     139  (160, 160)
     123  (180, 180)
      99  (100, 180)

The candidates named for the second pass's slow routing read as follows:

* Pin access at small hold cells: ruled out. No violation names an HB cell
  or a hold buffer among its sources, so the HB cells stay free for hold
  repair.
* Pin access at the macros: ruled out. Six violations name a macro.
* The supply via stacks from M2 to M5: a part. 415 violations have VDD or
  VSS as a source, 300 of them M3 spacing to the stacks' landing pads.
* Local density: the main part. Most violations are M2 end-of-line rules
  between cell pins, spread over the north strip and the north-east, where
  the region check reads the densest placement after the chroma pair.

So the second pass's 2 h first pass came from the 11,744 hold cells and the
narrow M2 and M3 margins together, which this pass took away; what is left is
spread local M2 work, which the router's later passes reduce.

The router then converged. Violations after each pass:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - pass
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 26,681
     - 3,154
     - 1,958
     - 44
   * - time
     - 47 min 57 s
     - 59 min 22 s
     - 31 min 58 s
     - 16 min 07 s

From the fifth pass on each pass took about a minute, and from the seventh
six violations stayed to the router's last pass, the 64th. The whole stage
took 3 h 53 min on 8 threads at a peak of 37.1 GB, and found no antenna
violation. The six are all of one kind:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:front.u_banks/g_luma\[4\].u_sram/u_macro net:front.u_banks/g_luma\[5\].rdata\[0\]
     bbox = (183.3600, 51.1200) - (183.3840, 51.1680) on Layer M4

Each is the wire to the lowest read-data pin of a luma bank, ``rdata[0]``,
against the bank below it, at the three joints of each bank column. The banks
are 42 um tall and placed at 8, 50, 92 and 134 um, so they abut, and the
lowest pin sits too near the lower bank's M4 obstruction. The next floorplan
leaves a gap between the stacked banks.

Final database of the rehearsal
-------------------------------

The rehearsal was then filled, extracted and streamed out with the ORFS
targets ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``
(8 threads; the report stage took 14 min 33 s). Its signal routing, drawn by
``save_image`` without the supply nets, is ``runs/routed_rehearsal.png``.
The flow's own final report, on the extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure (flow report, estimates until sign-off)
     - clk1
   * - worst setup slack at SS
     - -37.8 ps, total -131.3 ps
   * - static drop at SS, flow's own sources and activity, 134 mW in all
     - VDD 19.7 mV (3.12%), VSS 17.3 mV (2.74%)

The setup misses were not read further: this layout has the HB3 port buffers
and SRAM clocks on shared nets that the flow has since replaced. The drop
over 3% at 134 mW, against 73 mW estimated from the first placement, is the
first sign that the grid needs its strap pitch set again from the routed
power; sign-off's own figure with the bump feed is the one that counts.

Sign-off on the rehearsal
-------------------------

Part of sign-off was run on the rehearsal's final database, in two runs side
by side::

   signoff run signoff/tnr.toml -D variant=clk1 -j 6 \
     --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical
   signoff run signoff/tnr.toml -D variant=clk1 -j 6 --only drc,lvs

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  macros       11 of 11 items passed, 347 s
   FAIL  electrical   6 of 13 items passed, 570 s
           fail slew/func/SS: 24 pins over; worst front.u_fill/_3415_/B 0.3447 ns (at most 0.32), result/slot_store[4].pixel_store[2].luma_gate.gate_clone4/SE 0.3414 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   PASS  parasitics   3 of 3 items passed, 579 s
   PASS  corners      11 of 11 items passed, 583 s
   FAIL  slack        35 of 36 items passed, 585 s
           fail setup/func/SS: -0.035687 ns (at least 0), axr_rvalid to front.u_fill/fill_data[7]$_DFFE_PP_/D; 7 of 32234 endpoints miss, by 0.1197 ns in all
   PASS  lvs          7 of 7 items passed, 305 s

Hold met at every corner in both modes, +3.3 ps at worst at FF, and setup
between registers met with +103 ps at SS; the seven setup misses run from the
AXI read valid input. The slew misses sit on a few long nets, among them the
test-enable fan-out to the gate clones' SE pins, which the clones multiplied.
The 16 ``scan_out`` ports had no port buffer: the RTL ties them low, so the
flow's port buffering passed them by before the chains were stitched.
``flow/scan_stitch.tcl`` now gives each its own BUFx2 (commit 3f77cfc). LVS here traces the GDS's metal to the cells' pins, since the kit
has no LVS deck. Two more checks reported later:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1693 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (97.74, 161.63) in tnr; stock blocks have none
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   FAIL  clocks       15 of 16 items passed, 1832 s
           fail port_skew/func/SS/clk_core: 0.058248 ns (at most 0.04545), result/pix_data[20]$_DFFE_PP_/CLK at 0.2466, mean 0.3049; 72 of 687 port registers over

The deck judged a fifth of the die and found one via spacing error. The port
registers of the rehearsal's tree, rooted at the sinks' centroid in the north,
spread 58 ps about their mean, over the 45 ps window; the base tree, rooted at
the middle, read 32.9 ps with estimated parasitics. ``routing`` failed on
the six M4 spacing errors that the router left where the luma banks abut
(5 of 6 items, 2,546 s). ``power``, ``ir``, the logic checks and ``gatesim``
were not run on this layout.


Power and drop on the rehearsal
-------------------------------

Sign-off's ``power`` and ``ir`` checks were run on the rehearsal's final
database afterwards::

   signoff run signoff/tnr.toml -D variant=clk1 -j 4 --only power,ir

.. code-block:: text

   PASS  power        4 of 4 items passed, 672 s
   ERROR ir           0 of 2 items passed, 846 s
           error drop/VSS: power.sources: ['M9', 38.58, 17.0] lies on no wire of VSS
           error drop/VDD: power.sources: ['M9', 13.58, 17.0] lies on no wire of VDD
   figures: power_mw=85.197

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - group, workload at TT (17.18 us, 100% of 355,208 pins annotated)
     - mW
   * - macros
     - 64.9
   * - clock
     - 10.0
   * - sequential
     - 5.5
   * - combinational
     - 4.8
   * - total (leakage 1.4)
     - 85.2

The macro group holds the Liberty views' own figures plus the
specification's 3 mW and 5 mW a macro (34 mW), which sign-off adds to each
instance, so the macros count about 31 mW more than the specification's
figures. The logic takes 20.3 mW.

The drop was not judged. pdngen had started M8 and M9 with VSS, so the VSS
strap lay under each VDD bump and the feed points, which
``scripts/bumps.py`` put on the strap it assumed, lay on no wire of their
rail. ``flow/pdn.tcl`` now starts both layers with VDD, and ``bumps.py``
puts the points on the straps' centre lines (commit 94d9272).
