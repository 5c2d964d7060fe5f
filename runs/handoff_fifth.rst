Hand-off views of the fifth pass
================================

``make handoff HANDOFF_SIGNOFF=build/signoff/tnr/report.json`` built every
view from the fifth pass's routed layout (variant ``base``, flow 98154b0,
``runs/full_fifth.rst``) and read each one back. It passed in 12 min 17 s
on 4 sessions of one thread, at commit 536ebcd. The views are not
committed; ``build/handoff/manifest.txt`` lists their hashes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - read back
   * - GDS
     - KLayout: top cell ``tnr``, 216.162 by 216.270 um, 160 of 162 cells
       with layout; the two SRAM cells are empty, as the kit has no layout
       for them
   * - LEF
     - OpenROAD on the kit's technology LEF: 778 pins match the database's
       shapes and layers (west 204 and east 74 on M4, north 378 and south
       120 on M5, VDD and VSS on M9); obstructions on M1 to M7
   * - Liberty
     - OpenSTA: ``tnr_ss.lib`` at 0.63 V and 100 C, ``tnr_tt.lib`` at 0.70 V
       and 25 C, ``tnr_ff.lib`` at 0.77 V and 0 C, 798 pins each
   * - netlist, SPEF, SDC
     - OpenSTA times ``tnr.v`` with the SPEF at SS: 0 loaded nets without
       parasitics; mode func setup +5.0 ps, hold +15.4 ps; mode shift setup
       +768.7 ps, hold +7.4 ps

Each Liberty view's clock tree paths against the block's own ``clk_core``
arrival at its 14,643 register and SRAM clock pins, with the SPEF and the
model SDC (no driving cell on the clock ports):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - earliest, model and block (ps)
     - latest, model and block (ps)
     - block mean (ps)
   * - SS
     - 214.9, 214.9
     - 314.4, 314.4
     - 277.6
   * - TT
     - 173.2, 173.2
     - 251.4, 251.4
     - 222.1
   * - FF
     - 151.8, 151.8
     - 218.6, 218.6
     - 193.2

All lie within 0.1 ps, inside the 5 ps the hand-off allows. The earliest
pin at every corner is the clock pin of ``g_luma[3]``'s SRAM, which takes
its clock one buffer level above its port registers.
