Release 1.1, second run: the chroma branch of the clock tree
=============================================================

The first clean run of release 1.1 (``runs/release_110.rst``) missed the
``clk_core`` insertion limit: 360.4 ps at SS against 350 ps, at
``front.u_banks/g_chroma[1].data_q[69]``. This record traces the cause to
the tree script, shows the fix judged at the clock tree stage, and gives
the clean ``make signoff`` that followed at commit f8edbf7. That run met the
clock limits and missed hold on one scan input, which the third run
(``runs/release_110_third.rst``) addresses.

Cause
-----

The tree above the leaves is built by ``flow/pre_cts.tcl`` from the leaves
up. Each buffer goes to its group's centroid, moved clear of the macros
(``clear_of_macros``), with a margin of 1 um for the leaf buffers and, in
release 1.1's first run, 6 um for every level above. The chroma pair's
channel (x 103.08 to 113.08 um, y 1.1 to 85.1 um) is 10 um wide, so no spot
in it clears both macros by 6 um. The level-2 buffer of the channel's
leaves was pushed to the east edge of the pair, and its level-3 driver,
whose group also straddled the pair, to the west edge. On the database of
the first run, at the tree stage::

   clk_level3_2   at ( 80.7, 32.8)  group centroid (108.7, 32.8)  moved 27.9 um
   clk_level2_9   at (136.4, 16.1)  group centroid (114.1, 15.7)  moved 22.7 um
   clk_leaf_82    at (110.4, 12.3)  in the channel
   clk_leaf_85    at (110.4, 27.9)  in the channel

The branch ran from the west side of the pair to the east side and back
into the channel: ``clk_level2_9`` took 53.1 ps on the extracted layout
where the other levels take 24 to 37 ps. The latest flop of every level-2
branch, from the first run's extracted layout at SS with the late derate,
showed the chroma branches alone past 340 ps: ``clk_level2_9`` 360.4 ps,
``clk_level2_11`` 349.4 ps, the next 337.1 ps.

Trials at the clock tree stage
------------------------------

Three variants of ``flow/pre_cts.tcl`` (uncommitted) were built from the
first run's placement to the tree and timed at SS with parasitics
estimated from placement (M5 RC for the clock), which read about 17 to
40 ps above the extracted figures on this block. Each row gives the latest
flop of the whole tree and of the chroma branch (``clk_level3_2``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - tree
     - latest flop (ps)
     - chroma branch (ps)
     - mean (ps)
   * - first run: 6 um above the leaves
     - 377.5
     - 377.5
     - 345.4
   * - A: 1 um at level 2, 6 um above
     - 372.4
     - 359.0
     - 345.2
   * - B: 1 um at levels 2 and 3, 6 um above
     - 372.4
     - 358.8
     - 346.2
   * - C: as B, and the exit chosen by the farthest child
     - 372.4
     - 360.5
     - 345.6

In all three the chroma branch drops below the rest of the tree, whose
latest flop (``clk_level2_31``, north) is unchanged. Global routing of A and
B ended with no overflow on any layer (M2 47.8%, M3 47.2% used), so the
channel takes the level-2 buffers without the overflow that a level-4
buffer there caused before. A is the smallest change and was committed
(f8edbf7): leaf and level-2 buffers keep 1 um from the macros, levels 3 and
up keep 6 um. ``clk_level2_9`` now sits in the channel at (110.3, 16.1).

The run
-------

``make signoff`` from a clean clone of f8edbf7 with an empty ``build/``,
from 03:20:23 to 05:26:54 (2 h 6 min 31 s), exit 2. Nothing else stopped
its processes. The DRC clip stand-in ran beside it on 4 threads from 05:00
and was stopped by its own folder's name at 05:26, after sign-off's
``drc`` check had ended.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - wall time
     - result
   * - RTL to GDS (``make flow-gds``)
     - 1 h 37 min 30 s
     - router passes 26,505, 3,202, 1,626, 59, 6, 6 and 0 violations;
       no global routing overflow; detailed routing 53 min 50 s, peak
       37.3 GB
   * - views and project checks
     - 6 min 27 s
     - all pass, ``make check-clock`` among them
   * - ``signoff run signoff/tnr.toml -j 12 --record``
     - 22 min 33 s
     - SIGNOFF FAIL: 27 passed; failed: slack

``make check-clock`` on the extracted layout::

   check_clock: pass clk_core insertion at 14641 flops, late with the derate: worst 338.8 ps
     (front.u_banks/g_buffer[1].entry_group[1]$_DFF_P_), mean 312.5 ps, min 275.1 ps, target 350.0 ps
   check_clock: pass clk_core skew at 692 port registers ... 37.1 ps, ... target 80.0 ps
   check_clock: pass clock slew at 14737 register clock pins: worst 48.6 ps ... limit 60.0 ps

The chroma pair's data registers arrive at 269.6 ps at TT and 235.0 ps at FF,
still the latest flops at those corners, and no longer the latest at SS.

Hold miss
---------

Sign-off's ``slack`` check failed on one endpoint in both modes at every
corner::

   fail hold/func/FF: -0.00543 ns (at least 0), scan_in[7] to front.u_fill/fill_data[11]$_DFFE_PP_/SI;
     1 of 32567 endpoints miss

``front.u_fill/fill_data[11]`` is chain 7's head, an ungated port register
on ``clk_flops_5``. The scan input's budget counts from the register
nearest the mean arrival, here at 183.2 ps at FF, while the chain head's
clock arrives at 217.1 ps. The port buffer and 25 ps of wire deliver the
data at 222.2 ps, 5.4 ps short of the 10 ps uncertainty and the hold time.
The repair at global routing had left every hold path at 10 ps or more
(``repair_timing -hold_margin 10``: final 10.001 ps), and the flow's own
final report read -1.4 ps on this path after detailed routing. The next
scan inputs, ``scan_in[11]`` and ``scan_in[6]``, held by 4.3 and 5.5 ps,
and the worst register path by 2.0 ps.

Setup passed with +11.2 ps at SS in mode func and +98.7 ps in mode shift,
the drop was 1.51% on VDD and 1.35% on VSS, power 86.6 mW, and the bench
gave 2.387 pixels a cycle and 14 cycles of latency.

Fix
---

The chain heads lie up to 45 ps after the port registers' mean by design
(the window that sign-off's ``clocks`` check holds), and the scan inputs
have hundreds of ps of setup to spare, so the flow's constraints now ask
20 ps more hold of the core scan inputs than sign-off does
(``constraints/tnr_flow.sdc``, commit a11e379). Repair then puts its delay
cells on those 15 nets at the tree and global routing stages. The sign-off
and hand-off constraints are unchanged.

What was not run
----------------

* ``signoff --release`` and ``make handoff`` on this database, since it
  failed sign-off.
* The DRC clip stand-in on this GDS beyond the first pass of 121
  windows: 75 clean and 46 marked only on the latch-up rule at the 1 um
  rim, which were not judged again.
