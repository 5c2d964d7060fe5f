Hand-off views of release 1.0
=============================

``make handoff HANDOFF_SIGNOFF=build/signoff/tnr/report.json`` built every
view from the release run's final database (clean checkout of commit
522720a, variant ``base``, ``runs/release_run.rst``) and read each one back.
It passed in 12 min 18 s, beside a DRC draw and the ``--release`` sign-off
run. The manifest records the commit as clean. The views are not
committed; their SHA-256 sums, from ``build/handoff/manifest.txt``, let you
check a rebuild against them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - file
     - corner or mode
     - SHA-256
   * - ``gds/tnr.gds``
     - all
     - ``9be3327d1a6a84d196a5b1f4e31cc2eb8b9b99a1cfa251c6e2e25dbf6c6e5910``
   * - ``lef/tnr.lef``
     - all
     - ``f3316d07afe429703dd8dd2fa4d0ce4c92fa3d0cbfaa349d3227401893603c2c``
   * - ``liberty/tnr_ss.lib``
     - SS
     - ``0134afcc528d50be03d53f01c5ec80e1ece0bd8a757dad56ce3668bad5536bc8``
   * - ``liberty/tnr_tt.lib``
     - TT
     - ``3bfead9daef38206393a58e4475fc5ff4b1b4bd56293e89859c487269989776f``
   * - ``liberty/tnr_ff.lib``
     - FF
     - ``86bbf0ef43210e3deabe55ea562aabdb2d424e6d469f5389982eeb3d28d07649``
   * - ``netlist/tnr.v``
     - all
     - ``558567a5bad00cd2b4033ba5a3450b40e5c5a3ceb227dd7e8d681b703b4c62b2``
   * - ``spef/tnr.spef``
     - SS, TT, FF (one RC model)
     - ``e767796538583fc1f0ddbc039f6ae6876f0cb5ee76d748c4ac6732ef70f08bfc``
   * - ``sdc/tnr_func.sdc``
     - func
     - ``774b3bd7802fc3298beaa231bf0aae12a332103c2dd967879db2c52344e8cc72``
   * - ``sdc/tnr_shift.sdc``
     - shift
     - ``ad54a9ab6d2940af93ce9532e64288bb4d8a73b2c1a0131a9545e3c8ac8b6dd1``

The GDS and the netlist equal the flow's ``6_final.gds`` and ``6_final.v``
byte for byte.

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
       and 25 C, ``tnr_ff.lib`` at 0.77 V and 0 C, 798 pins each, each
       written in a session that loaded that corner's cells alone
   * - netlist, SPEF, SDC
     - OpenSTA times ``tnr.v`` (100,136 instances, 14,715 scan flops,
       2,338 clock gates) with the SPEF at SS: 0 loaded nets without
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

All lie within 0.1 ps, inside the 5 ps that the hand-off allows, and equal
the fifth pass's views (``runs/handoff_fifth.rst``).
