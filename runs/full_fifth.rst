Fifth full pass: the fourth pass's sign-off fixes
=================================================

This pass rebuilds the layout from placement with the fixes that sign-off
found on the fourth pass (``runs/full_fourth.rst``), on RTL 1f35db6 and the
flow of commit 2acfecb with the margins of flow/cts.mk::

   make flow-place flow-cts flow-grt          (variant base)

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fourth pass's sign-off miss
     - change in this pass
   * - 12 ``scan_in`` ports without a buffer
     - ``flow/scan_stitch.tcl`` puts a BUFx2 beside every ``scan_in`` port
       (04fef46)
   * - port registers up to 47.6 ps before the mean clock arrival, against
       45.45 ps
     - a BUFx4f SLVT level in front of the ungated flops, in the place of
       the others' clock gate (2acfecb)
   * - setup -2.0 ps at ``axr_rvalid``, hold -5.3 ps on 16 endpoints at FF
     - setup repaired to 30 ps and hold to 10 ps at the tree and global
       routing

Placement
---------

Global placement with its hook took 25 min 47 s, resize 6 min 01 s and
legalization 6 min 29 s, on 4 threads. Setup at SS with ideal clocks read
-43.2 ps (total -109.3 ps), as in the fourth pass.

Clock tree
----------

The tree stage took 15 min 42 s on 8 threads. ``pre_cts.tcl`` put 189
buffers in front of the 1,607 ungated flops, and the leaves then served
2,525 gates and flop buffers with 286 leaf buffers. Repair found 295 setup
endpoints and 2,798 hold endpoints, and ended at +29.9 ps of setup and
+10.0 ps of hold with 1,132 hold buffers. Hold cells after the tree: 2,605,
of which 1,879 are on SI paths and 726 on functional paths, against 1,515
in the fourth pass at a 5 ps margin.

``make check-clock CHECK_SPEF=estimate CHECK_CORNERS=ss`` on ``4_cts.odb``
(library delay unless named):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - fourth pass, tree
     - this pass, tree
   * - mean of all flops
     - 325.8 ps
     - 325.8 ps
   * - port registers
     - 280.9 to 314.4 ps
     - 297.0 to 335.7 ps
   * - earliest port register before the mean (window 45.45 ps)
     - 44.9 ps
     - 28.8 ps
   * - latest flop, late with the derate
     - 386.2 ps
     - 384.5 ps

Global routing
--------------

Global routing took 15 min 38 s on 8 threads and left no overflow, with
26.3% of the resources used and 1,023,411 um of wire. Its repair found 204
setup and 173 hold endpoints and ended at +30.1 ps of setup and +10.0 ps of
hold, with 165 more hold buffers: 2,770 hold cells in all, 2,024 on SI
paths and 746 functional. No antenna violation was found.

Detailed routing and sign-off of this pass had not been run when this
record was written; the next step is ``make flow-route`` from this
database.
