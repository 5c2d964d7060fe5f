Integration notes
=================

Guaviare-TNR is delivered as one flat hard block, module ``tnr``, with ten
SRAM macros inside and no hierarchy of hardened parts. You place it once at
the SoC top, between the warp unit on its west side, the compositor on its
east side and the NoC router beyond its north edge. The function is specified
in :doc:`spec` and the ports and registers in :doc:`interface`.

Outline and pins
----------------

The outline is fixed. The core starts 1.08 um inside the die on every side.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - outline
     - size (um)
     - lower-left corner on the die (um)
   * - die
     - 216.162 x 216.27
     - (0, 0)
   * - core
     - 214.00 x 214.11
     - (1.08, 1.08)

Every signal pin sits on the die edge. The ports of a row are spread evenly
over its span in the order listed, from south to north on the west and east
edges and from west to east on the north and south edges, each bus in bit
order. Spans are measured from the core's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 14 50 8 8 20

   * - edge
     - ports, in order
     - pins
     - layer
     - span (um)
   * - west
     - ``cam_data``, ``cam_valid``, ``cam_ready``, ``crd_valid``,
       ``crd_ready``, ``crd_data``
     - 204
     - M4
     - y 176.6 to 213.4
   * - east
     - ``pix_data``, ``pix_valid``, ``pix_ready``
     - 74
     - M4
     - y 0.6 to 7.8
   * - north
     - ``axr_*`` in name order
     - 188
     - M5
     - x 2.0 to 105.0
   * - north
     - ``axw_*`` in name order
     - 190
     - M5
     - x 109.0 to 212.0
   * - south
     - ``clk_core``, ``rst_core_n``, ``clk_apb``, ``rst_apb_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - 120
     - M5
     - x 1.0 to 82.0

The camera and coordinate pins sit above the west bank column and the
pixel-out pins below the east one, because no M4 pin route may cross a luma
bank. The south pins stay west of the chroma macros on that edge.

The block uses every layer from M1 to M9. Its signals and clocks route on
M1 to M7, and its grid has rails on M1 and M2 and straps on M5 to M9. The
LEF abstract obstructs M1 to M7 over the whole outline, so you route nothing
on those layers over the block and place nothing inside it. M8 and M9 over
the block carry the chip's grid and nothing else. The abstract leaves M8
unobstructed, because your grid continues the block's own M8 straps, so put
a routing blockage for signals on M8 and M9 over the outline yourself.

Chip grid over the block
------------------------

The block's grid ends in M8 and M9 straps at the chip's pitch, and its
supply pins are the M9 straps. Your grid continues them across the block at
the same widths and positions. Both layers start with VDD, and a VSS strap
lies halfway between two VDD straps. Offsets are to the first strap's centre
line, measured from the core's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 16 16 32

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch of one rail (um)
     - first VDD strap
   * - M8
     - horizontal
     - 1.6
     - 6.733
     - 16.667
     - 11.7 above the core's south edge (y = 12.78 on the die)
   * - M9
     - vertical
     - 1.6
     - 6.733
     - 16.667
     - 11.7 east of the core's west edge (x = 12.78 on the die)

The block's drop analysis assumes the chip's bumps over the block as 16 um
pads at a 50 um pitch on each rail. VDD pads are centred at (12.5 + 50i,
25 + 50j) um on the die and each VSS pad 25 um east of a VDD pad, which
gives 20 VDD pads and 16 VSS pads. Each pad feeds the M9 strap of its own
rail nearest its centre, along the pad's whole 16 um. ``scripts/bumps.py``
writes these feed points into ``signoff/tnr.bumps.toml``. If your bumps sit
elsewhere, the drop must be analysed again with feed points of their own.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - clock
     - pin
     - period
     - notes
   * - ``clk_core``
     - south edge, first pin from the west
     - 909 ps (1.1 GHz)
     - Enters at the south-west corner, beside the clock generator.
   * - ``clk_apb``
     - south edge, third pin, after ``rst_core_n``
     - 10 ns (100 MHz)
     - Asynchronous to ``clk_core``.
   * - both, shift mode
     -
     - 10 ns
     - Scan shift at 100 MHz under the same clock names.

The block is specified and signed off at these periods only, at any phase
between the two clocks, since they are asynchronous.

The ``clk_core`` tree is held to 350 ps of insertion delay at the latest flop
at SS with the 5% late derate, and to 80 ps of skew at the port registers,
which must lie within 45 ps of their mean arrival at every corner. The
Liberty views carry the earliest and the latest arrival at each corner.

The figures below come from release 1.1's routed layout (variant ``base``,
commit a11e379), measured by ``make check-clock`` with the flow's extracted
parasitics in its release run (``runs/release_110_third.rst``). Insertion is
the late arrival with the 5% derate; the mean, the earliest flop and the
port register span are library delays, the midpoint of early and late, as
sign-off measures the port window. Sign-off's ``clocks`` check finds the
port registers within 31.0 ps of the mean at SS (23.9 ps at TT, 19.6 ps at
FF), inside the 45.45 ps window.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - latest flop, late (ps)
     - mean of all flops (ps)
     - earliest flop (ps)
     - port registers (ps)
   * - SS
     - 336.2
     - 289.1
     - 258.1
     - 258.1 to 292.6
   * - TT
     - 268.0
     - 229.4
     - 205.1
     - 205.5 to 233.6
   * - FF
     - 233.2
     - 198.3
     - 177.2
     - 178.6 to 203.7

The camera, coordinate and pixel-out port registers meet the warp unit and
the compositor synchronously. Balance the SoC's clock to those units so that
their registers see the edge when the block's port registers do. Every
budget below counts from the mean arrival of the port's clock at the block's
own registers on the port paths, taken from the built tree at each corner,
and not from the clock pin. The block's constraints assume that each
neighbour uses at most this much of the cycle outside the block, in and out.
The minimum delay outside is 0 in and out, so the block meets hold at its
ports without counting on any delay outside it. The hand-off SDC names the
reference register of every budget.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - interface
     - ports
     - clock
     - outside the block
   * - camera and coordinates (warp unit abuts)
     - ``cam_*``, ``crd_*``
     - ``clk_core``
     - 360 ps
   * - pixel out (compositor)
     - ``pix_*``
     - ``clk_core``
     - 410 ps
   * - AXI read and write (NoC router across the die)
     - ``axr_*``, ``axw_*``
     - ``clk_core``
     - 500 ps
   * - interrupt
     - ``irq``
     - ``clk_core``
     - 500 ps
   * - APB
     - ``apb_*``
     - ``clk_apb``
     - 5 ns
   * - scan and test pins in function
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 272.7 ps (30% of the period)
   * - chain 15 in function
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_apb``
     - 3 ns (30% of the period)
   * - scan and test pins in shift
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - both
     - 3 ns

In the shift mode the data ports keep their functional budgets, and
``scan_en`` is timed against its 3 ns budget for setup and hold into every
scan enable and clock gate test enable, so it may change between shift and
capture at any tester cycle. Its paths into the ``clk_apb`` chain are bounded
by the 10 ns shift period. The raw
resets have no budget. Each is bounded to 909 ps from its pin to its
synchronizer, whatever the clock latency. The constraints take a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load at every port.

Resets and their sequencing
---------------------------

``rst_core_n`` and ``rst_apb_n`` are active-low inputs that may change at any
time. The block synchronizes both assertion and release to its own clocks, so
no port control output changes between clock edges. Both resets need their
clock running, and you must hold each low for at least four ``clk_apb``
cycles and at least 40 ns with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - event
     - what the block does
     - what you do
   * - power-up
     - Keeps each domain in reset while its pin is low.
     - Start both clocks with both resets low, hold them for 40 ns, and
       release them in any order. Wait four ``clk_apb`` cycles after the
       later release before the first APB access.
   * - ``rst_core_n`` alone
     - Flushes the pipeline, empties the window, drops every outstanding AXI
       transaction and clears every register and table. Every core-side
       ready and valid stays low until the reset has ended, and ``irq``
       falls. The APB side keeps running.
     - Assert it together with the reset of the AXI peers (the NoC ports of
       both AXI interfaces). The camera source, warp unit and compositor are
       not reset by it. After the reset and before the next START, restart
       them at a frame boundary, because the block finds frame boundaries
       only by counting beats. The compositor must discard the partial
       frame. Then reprogram the registers and tables.
   * - ``rst_apb_n`` alone
     - Resets only the APB slave. A running frame goes on, and the core, its
       registers and tables keep their state.
     - Assert it at any time. An access in flight may or may not take
       effect, never partly, and a held access completes with PSLVERR
       after the reset.

While the core is in reset, and for four ``clk_apb`` cycles after
``rst_core_n`` rises, APB accesses complete with PSLVERR. Software should
treat PSLVERR at those times as "not ready" and repeat the access.

Stream interfaces
-----------------

The camera stream (72 bits) and the coordinate stream (128 bits) enter on
the west edge and are joined. The block takes one beat of each at the same
edge, so ``cam_ready`` always equals ``crd_ready``. The pixel-out stream (72
bits) leaves on the east edge, in input order. The warp unit must send quads
in the block's order, in stripes of 64 columns from top to bottom and in
raster order inside a stripe, exactly (W/2) x (H/2) beats a frame after each
START.

AXI interfaces
--------------

Both AXI4 ports use one ID (0) and 4-beat INCR bursts of 64 bytes at
64-byte aligned addresses, so no burst crosses a 4 KB boundary. The block has
no ID, WSTRB, CACHE, PROT, QOS or LOCK ports, so the NoC port supplies its
defaults, with all write strobes 1. The read port keeps up to 64 bursts
outstanding, which sets the read latency it tolerates (see `Latency and
throughput`_). A NoC port that accepts fewer outstanding reads lowers that
tolerance in proportion.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - traffic
     - per pixel
     - at 1.57 Gpixel/s
   * - history reads (two luma rows and one chroma row of the window)
     - at most 6 bytes
     - 9.4 GB/s
   * - history writes
     - 3 bytes
     - 4.7 GB/s

Each camera needs two history buffers, read and written alternately frame by
frame. At 2560 x 2560 with a 5120-byte pitch one buffer is 18.75 MiB (12.5
MiB luma, 6.25 MiB chroma), so the two cameras take 75 MiB. Bases and the
pitch must be multiples of 64 bytes, and the four planes of a frame must not
overlap.

Latency and throughput
----------------------

Both bench figures were measured by the testbench's runs under sign-off's
``bench`` check on commit 6dbe710.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - figure
     - limit
     - measured
     - run or source
   * - latency from the coordinate handshake to pixel out, without bank
       conflicts
     - at most 18 cycles
     - 14 cycles
     - ``+test=latency``
   * - sustained throughput on the head-motion workload
     - at least 1.5 pixels a cycle
     - 2.386 pixels a cycle
     - ``+test=workload``
   * - AXI read latency that the fill tolerates
     - 300 ns (330 cycles) at 1.5 pixels a cycle
     - not measured
     - :doc:`spec`

Each cycle that a bank conflict holds a beat adds one cycle to its latency.
The 1.5 pixels a cycle carry two 2560 x 2560 cameras at 120 Hz.

Configuration and interrupt
---------------------------

The APB3 port (12-bit address, 32-bit data) and ``irq`` are on the south
edge. ``irq`` is a level, high while an enabled STATUS bit is set, and is
synchronous to ``clk_core``. Synchronize it in the interrupt controller's
clock domain if that differs.

Release 1.1 adds ``COUNT_MAX`` at offset 0x044 (bits 3:0, reset 15), the
ceiling of the history count (:doc:`interface`). At its reset value the
block blends as release 1.0.1 does, so a driver that never writes it needs
no change. Release 1.1 is placed and routed anew from its own RTL on
release 1.0.1's outline, pin plan and power grid, so your floorplan and pin
plan stand.

Scan
----

The block has full scan with 16 chains. Only the two stages of each reset
synchronizer, four flops in all, are on no chain. The lengths below are
those of the third pass (``runs/full_third.rst``), and ``make scan-shift``
measures them on each final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops each
     - ends
   * - 0 to 14
     - ``clk_core``
     - 975 or 976
     - start and end on an ungated flop near the scan pins
   * - 15
     - ``clk_apb``
     - 84
     - every ``clk_apb`` scan flop

The flow stitches the chains after global placement and again after the
clock tree (``flow/scan_stitch.tcl``). The 30 ungated ``clk_core`` flops
nearest the scan pins become the ends of chains 0 to 14, because
``scan_in`` and ``scan_out`` are budgeted ports whose registers must lie in
the port registers' window. The other ``clk_core`` flops are ordered
along a Hilbert curve over 10 um tiles. Inside a tile the gated flops come
first and the ungated ones last, each grouped by clock leaf, so that a link
between leaves launches from the later clock into the earlier one wherever
it can and needs no hold repair. The order is then cut into 15 chains that
differ by one flop at most. Chain 15 runs through the ``clk_apb`` flops in a
serpentine. No chain ends on a flop that samples the other clock domain.
Every ``scan_out`` is driven by a buffer of its own beside its pin.

``scan_en`` reaches every scan flop's scan enable and every clock gate's test
enable through a buffer tree that ``flow/scan_enable.tcl`` builds from the
placed pins, with a leaf buffer for each group of up to 32 pins within 30 um
and levels of fanout 8 above.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - pin
     - during test
   * - ``test_mode``
     - 1 in the scan modes, 0 in function. At 1 the reset pins act on the
       flops directly and the reset synchronizers are bypassed.
   * - ``scan_en``
     - 1 to shift, 0 to capture. It is also every clock gate's test enable,
       so every gated flop shifts.
   * - ``rst_core_n``, ``rst_apb_n``
     - low for three pulses of each clock before the first shift, which
       loads both synchronizer stages, then high for the whole shift
   * - ``scan_in[i]``, ``scan_out[i]``
     - chain i's input and output, sampled against the chain's clock

To shift, you put each bit on ``scan_in[i]`` and pulse the chain's clock. A
bit shows on ``scan_out[i]`` as many cycles later as the chain has flops.
Every ASAP7 scan flop drives only its inverted output, so a chain with an odd
number of flops inverts. Shift chains 0 to 14 with ``clk_core`` and chain 15
with ``clk_apb``. Each set holds still while the other clock runs. ``make
scan-shift`` simulates this on the final netlist and measures each chain's
length, polarity and clock.

Power and drop
--------------

Sign-off judges power and static drop at TT (0.70 V) with the activity of the
testbench's head-motion workload, on the final netlist with extracted
parasitics. The figures below are from the release run's sign-off on release
1.1's routed layout (``runs/release_110_third.rst``), in function mode. The drop
is fed from the bumps above, each along the M9 straps under its pad.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - group, workload at TT (17.18 us)
     - mW
   * - macros
     - 64.9
   * - clock network
     - 11.3
   * - sequential
     - 5.6
   * - combinational
     - 4.9
   * - whole block (leakage 1.4)
     - 86.6

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - rail
     - static drop
     - worst point
   * - VDD
     - 1.51%, 10.6 mV
     - SRAM ``front.u_banks/g_luma[1].u_sram/u_macro``, (34.4, 72.4) um
   * - VSS
     - 1.35%, 9.4 mV
     - clock gate clone ``front.u_banks/g_chroma[0].u_data_gate.gate_clone3``,
       (105.9, 8.1) um

The limit is 3% on each rail (21 mV at 0.70 V), and the block's check uses
the whole of it from the M9 straps down, so the SoC's own drop to the bumps
belongs to the SoC's budget. The macro group holds the macros' Liberty power
and, on top of it, the specification's 3 mW for each ``fakeram_256x64`` and
5 mW for each ``fakeram_256x128`` (34 mW), which sign-off adds to each
instance, so the figures above count the macros about 31 mW higher than
the specification does.

Sign-off status
---------------

Release 1.1 is **signed off** (:doc:`release`, ``runs/release_110_third.rst``).
``make signoff`` from a clean checkout of a11e379 gave SIGNOFF PASS with
every project check passing, and ``signoff run --release`` on the same
database gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - state in the release 1.1 run
   * - lock, size, placement, structure, grid, macros, parasitics, corners,
       sdc, constrained, exceptions, goals
     - passed
   * - design, bench, coverage, mutants, equiv, rtl, gatesim, crossings
     - passed; one mutant survives in control logic, and
       ``make mutant-proof`` proves it equivalent in the functional mode
       (``runs/mutant_proof.rst``)
   * - power, ir
     - passed: 86.6 mW, 1.51% on VDD and 1.35% on VSS
   * - drc, lvs, routing
     - passed. The deck judges 97 of the die's 484 windows a run, and the
       project's stand-in found the other 387 windows clean
       (``runs/drc_clips_110_third.rst``).
       LVS traces the metal to the cells' pins, since the kit has no LVS
       deck
   * - slack
     - passed: setup +19.0 ps at SS in func and +100.3 ps in shift, hold
       +3.3 ps at FF in both modes, ``scan_en`` timed in shift
   * - electrical
     - passed: no slew, capacitance or fanout violation, every ``scan_in``
       port buffered
   * - clocks
     - passed: port registers within 31.0 ps of the mean clock arrival,
       clock slew 47.8 ps at TT
   * - antenna
     - not applicable, the kit has no antenna rules
   * - ``make check-clock`` (the project's)
     - passed: insertion 336.2 ps at SS against 350 ps, skew 34.5 ps
       against 80 ps

Hand-off views
--------------

``make handoff`` builds the views from the final database of a flow variant
into ``build/handoff/`` and reads each one back with the tool that consumes
it. It takes ``6_final.odb`` and ``6_final.gds`` of ``FLOW_VARIANT`` (``base``
unless you name another) and fails when a view cannot be built or read back.
Nothing under ``build/handoff/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - view
     - file
     - contents
     - read back by
   * - GDS
     - ``gds/tnr.gds``
     - the flow's routed and filled layout with the cells merged. The kit has
       no layout for the SRAM macros, so their cells stay empty.
     - KLayout, which must find the one top cell ``tnr`` with shapes of its
       own and layout in every other cell
   * - LEF
     - ``lef/tnr.lef``
     - abstract with the outline, signal pins on M4 and M5, supply pins on
       M9 and obstructions on M1 to M7
     - OpenROAD, into a fresh technology from the kit's technology LEF. Every
       pin must match the database's shape, layer and edge.
   * - Liberty
     - ``liberty/tnr_ss.lib``, ``tnr_tt.lib``, ``tnr_ff.lib``
     - timing model of each corner, each written in an OpenROAD session that
       loads that corner's libraries alone
     - OpenSTA, which must find the corner's voltage and temperature. The
       clock tree arcs of ``clk_core`` must lie within 5 ps of the block's own
       insertion at that corner.
   * - netlist
     - ``netlist/tnr.v``
     - final Verilog netlist with the scan chains and the clock gate clones,
       macros as instances, taps, fillers and decaps left out
     - OpenSTA, with the SPEF and each mode's SDC
   * - SPEF
     - ``spef/tnr.spef``
     - parasitics extracted from the routed wires
     - OpenSTA, which must annotate every net that has a load
   * - SDC
     - ``sdc/tnr_func.sdc``, ``tnr_shift.sdc``
     - one file per mode, ``constraints/tnr_func.sdc`` and
       ``constraints/tnr_shift.sdc`` read as sign-off reads them and written
       flat, with every port budget's reference register named
     - OpenSTA, which times the netlist in that mode at SS without a warning

The kit's extraction rules hold one RC model, so one SPEF serves SS, TT and FF.
You get no maximum or minimum RC view, and the manifest says so for each
corner.

The Liberty views count no driver at the clock ports, so their clock arcs
start from an ideal edge at ``clk_core`` and ``clk_apb``. Add your own clock
driver in front of them. Each view carries the earliest and the latest
``clk_core`` arrival at the block's registers as ``min_clock_tree_path`` and
``max_clock_tree_path``, and ``make handoff`` prints the mean insertion beside
them.

``build/handoff/manifest.txt`` lists every file with its corner or mode and
its SHA-256. It names the commit the views were built at, says whether the
working tree differed from it, and names the sign-off run that goes with the
views. You choose the inputs with these make variables.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - effect
   * - ``FLOW_VARIANT``
     - the flow variant whose final database and layout you hand off
   * - ``HANDOFF_SIGNOFF``
     - the sign-off run folder or report that the manifest names, ``none``
       when you leave it empty
   * - ``HANDOFF_DIR``
     - another folder for the views instead of ``build/handoff/``
   * - ``HANDOFF_ODB``, ``HANDOFF_GDS``
     - another database or layout, to try the views on an earlier stage
   * - ``HANDOFF_PARASITICS``
     - ``estimate`` to estimate the parasitics from placement on a database
       that is not routed yet. The manifest then marks the views as a test.

``make handoff-lef``, ``handoff-liberty``, ``handoff-netlist``,
``handoff-spef``, ``handoff-sdc`` and ``handoff-gds`` build and read back one
view and what it needs.
