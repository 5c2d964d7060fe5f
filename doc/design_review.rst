Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Rows R1 to R8 come from the first review,
rows R9 to R13 from a second one, rows R16 to R19 from the first full
layout passes, rows C1 to C4 from a review of the revised clock and scan
plan, row A1 from a review of the clock allocation after release 1.0, and rows E1
to E5 from the same review of the count ceiling ECO. Release 1.1 is routed
from its own RTL, so rows E1 and E5 hold for the RTL, while rows E2 to E4
are of the ECO's scripts, which run at commit c249f24.
Every fault below was shown with a failing case. All but R19
are fixed in :doc:`spec`, :doc:`interface` or the flow. Bench runs are named
by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Beats were accepted before their window rows were loaded. The first
       quad of a stripe then needed 48 luma and 32 chroma fill beats after
       acceptance, so its latency was at least 14 + 80 cycles plus a read
       round trip. In mid-stripe a source 20 rows below its quad read a ring
       slot that was refilled only while that quad row ran. Waits for result
       slots also fell after acceptance.
     - high
     - A beat is accepted only when the window rows of its quad row are ready
       and a result slot is free. The usable rows are r - 20 to r + 21
       (window rows q - 10 to q + 10) of a 32-slot ring, so the fill runs up
       to 11 window rows ahead and loads the next stripe's top rows into
       freed slots.
     - ``+test=latency``, asserting 18 cycles on every beat, with the first
       beat of each stripe and sources 20 rows below; the window protocol
       models (``make model``, :doc:`window_proof`)
   * - R2
     - Fill bursts crossed 4 KB boundaries and read outside the buffer. In a
       2560-pixel frame with 5120-byte rows, stripe 31 read bytes 3904 to
       4159 of row 0 in one 16-beat burst, across 4096. Stripe 0 read 64
       bytes before the buffer and the last stripe 64 bytes past it.
     - high
     - Fills use 4-beat bursts of 64 bytes at 64-byte aligned addresses,
       clipped to the frame's columns. Bases and pitch are multiples of 64
       bytes. A read error marks the rows of its burst invalid and sets
       ``STATUS.RD_ERR``.
     - ``+test=workload`` with a memory model that fails any burst across
       4 KB or outside the buffers, first and last stripes included;
       ``+test=axi_error``
   * - R3
     - The reset reached the ports only at the second clock edge. The second
       synchronizer stage was a scan flop without asynchronous clear, so
       ``cam_ready``, ``crd_ready``, ``pix_valid``, the AXI valids and
       ``PREADY`` stayed active for two edges after the reset asserted, and
       transfers were taken and lost while the logic was in reset.
     - high
     - Reset assertion is synchronous. The port readies and valids clear at
       the first edge after the synchronized reset asserts, and the logic
       resets one cycle later, so no port takes a transfer while the logic
       behind it is in reset.
     - ``+test=reset_core`` and ``+test=reset_apb``, checking every ready and
       valid after assertion and an access in the first cycle after release;
       the four-state reset simulation
   * - R4
     - The throughput margin was thin and three lanes could miss 1.5 pixels a
       cycle. Every quad read both chroma banks, one quad in four stalled on
       a chroma word crossing, and fill writes seldom found a free bank. A
       cycle model of those rules gave 1.56 to 1.67 pixels a cycle with four
       lanes and 1.41 with three, and the cell-count rule would have picked
       three lanes above about 52,400 cells.
     - high
     - The chroma path keeps its last two words per row and reads a bank
       only for a new word. The two words of a luma fill beat may be written
       in separate cycles. ``LANES`` is chosen only among values that reach
       1.5 on the workload. The specification states the per-window-row
       budget of 48 fill beats against 32 issue cycles.
     - ``+test=still`` and ``+test=workload``, printing
       ``pixels_per_cycle``; the ``LANES`` choice in the run records with its
       cell count and throughput
   * - R5
     - Clock gates under a hand-built trunk left the skew above 80 ps. Given
       the trunk's nets (``-clk_nets``), the tree builder does not balance
       gated branches (84 ps with 72 gates on ASAP7), and the plan had about
       250 gates, port registers among them, against an 80 ps skew limit and
       a 45 ps window at the port registers.
     - high
     - The tree builder balances the whole tree from ``clk_core`` with M5
       wire RC and BUFx12-class buffers. A gate serves at least 16 flops,
       port registers are not gated, and port registers are brought to the
       mean arrival with ``insert_buffer -load_pins``.
     - the clock insertion and skew script at every corner after the tree
       and after routing; sign-off clocks check
   * - R6
     - The chroma pair did not fit its region. Two macros and a 10 um channel
       need 43.44 um, and the region was 34 um wide.
     - medium
     - The pair spans x = 83.28 to 126.72 um, and the chroma lane moved to
       the centre region.
     - the floorplan check in CI (macro positions, orientation, overlaps);
       sign-off macros check
   * - R7
     - Region densities were far apart. The centre and the north strip had
       to hold about 6,000 um2 in 10,000 um2 (60 to 75% after repair growth)
       while the side bands ran at 6 to 15%.
     - medium
     - The bands are sized from their contents (west 25 um, east 15 um), the
       centre is 126.56 um wide and the north strip 24 um tall.
     - density map and congestion at global placement in the run records;
       the utilization script
   * - R8
     - The plan said a quad's footprints merge into at most six words. Under
       rotation a quad can need eight, though always in eight different
       banks.
     - low
     - Corrected to eight words in eight banks.
     - ``+test=workload`` with roll; ``+test=conflict``
   * - R9
     - The reset asserted asynchronously and dropped the gated readies and
       valids between clock edges. The warp unit, the compositor and the APB
       master then saw a handshake signal change at any point of the cycle,
       outside their timing budgets, and could take a transfer that the
       block did not.
     - high
     - Reset assertion is synchronized too. Port readies and valids clear at
       the first edge after the synchronized reset asserts, and the logic
       resets one cycle later.
     - ``+test=reset_core`` and ``+test=reset_apb``; the four-state reset
       simulation
   * - R10
     - Taps with zero bilinear weight spread a rejection's count of 0 to its
       neighbours. In a still scene at count 15, a pixel rejected once stored
       count 0, and in the next frame each neighbour whose source lay on its
       own pixel took the minimum over all four taps, 0, and lost its
       history.
     - high
     - The count minimum and the invalid flag are taken only over taps with
       non-zero weight, in the RTL and the model. Unused taps request no
       read.
     - ``+test=still``; a directed model test
   * - R11
     - A core reset in mid-frame left every later frame misaligned. The
       camera source and the warp unit are not reset, so they went on with
       the rest of the frame, and the block, which finds frame boundaries by
       counting beats, took those beats as the start of the next frame.
     - medium
     - The specification requires the camera source, warp unit and
       compositor to restart at a frame boundary after ``rst_core_n`` and
       before START.
     - ``+test=reset_core`` with a partly sent frame
   * - R12
     - An APB access interrupted by ``rst_apb_n`` could hang the bus or run
       twice. A master that kept PSEL and PENABLE high across the reset
       waited for ever for a slave that waited for a setup phase, or the
       slave took the held access as a new one and sent the core a second
       request.
     - high
     - After the reset an access found in its access phase completes with
       PSLVERR and sends no request to the core.
     - ``+test=reset_apb`` with a master that keeps waiting
   * - R13
     - Three window rows of prefetch covered only 87 to 189 ns of AXI read
       latency, so any longer round trip through the interconnect starved the
       issue stage.
     - high
     - The usable rows are narrowed to r - 20 to r + 21 (window rows q - 10
       to q + 10), and 11 window rows of prefetch tolerate 887 cycles less
       contention. The specification fixes a tolerated read latency of 330
       cycles (300 ns), and the workload's memory model answers after 275
       cycles.
     - ``+test=workload``
   * - R14
     - A window row was marked ready when its last R beat arrived. Its last
       words could still wait in the bank write buffer behind tap reads for up
       to 16 cycles, so a beat accepted on that row could read a stale word.
       The window protocol model shows it in 12 steps. The bench did not
       show it at the ports, because the three stages ahead of the issue
       stage covered the one cycle that the last word took.
     - high
     - A row becomes ready in the cycle after its last word is written into
       its bank.
     - ``make model`` (``window_pipeline``), ``+test=window`` case
       ``window_newest_row``, and assertions in the window and bank units
   * - R15
     - The plan's 50,000 cells did not count the inverter that every
       flip-flop's QN output needs on ASAP7 (the flops with a scan twin have
       only QN), nor the result slots. Trial synthesis gave 92,643 cells with
       about 13,700 flip-flops, and three lanes gave more cells than four
       because of the pixel queue.
     - medium
     - The lane count stays at four, the value nearest 50,000 that reaches
       1.5 pixels a cycle. The core is sized from the placed cell area at
       46% (214 x 214 um). The planned size becomes the trial synthesis
       figure, about 93,000 cells at four lanes, and sign-off's ``size``
       check holds the synthesized cells to 1.5 times the planned 100,000
       setting. Cells after the tree and repair are counted by stage in
       the run records.
     - ``runs/lanes.rst``, ``runs/placement_first.rst``, the floorplan check
   * - R16
     - After the clock tree the flow timed the reset bypass and ``scan_en``
       at the core period, with input delays that carry the mean insertion
       delay. 5,165 endpoints failed by up to 289 ps before repair, on paths
       that no sign-off mode has, and repair would have spent itself on the
       reset tree.
     - medium
     - The flow constraints hold ``test_mode`` at 0 and bound ``scan_en``
       by 3 ns; the shift mode holds both resets inactive, as the tester
       does while it shifts.
     - ``runs/full_first.rst``; sign-off's ``sdc``, ``constrained`` and
       ``exceptions`` checks in both modes
   * - R17
     - The SRAMs' clock pins, joined to the nearest register-tree leaf after
       the tree, arrived up to 130 ps after their port registers. With the
       SRAMs' 50 ps of hold, repair added 13,249 buffers, and the cells rose
       past 109,000.
     - high
     - Each SRAM joins the clock net of its own port gate, so it leads its
       port registers by the gate's branch.
     - ``runs/full_first.rst``, ``runs/full_second.rst``, ``make
       check-clock``
   * - R18
     - The clock gates' enables came from the bank write arbitration. The
       tree clocks the gates about 230 ps before the flops, so the gate
       check failed by 131 ps at SS.
     - medium
     - The bank port gates open on a held fill beat, a register output
       (commit 822cc1f).
     - ``runs/full_first.rst``, all twelve bench runs
   * - R19
     - The tree builder balances the flops behind the clock gates against
       the ungated ones by delaying the ungated part, so every flop arrives
       after the gate's own branch. The insertion delay at SS is about
       570 ps against the plan's 350 ps.
     - medium
     - The builder is withdrawn for ``clk_core``: a placed trunk, gate
       clones by cluster and a tree built by script to the budget of rows
       C1 to C4 (``doc/spec.rst``, Clock tree). The third pass's tree reads
       372.8 ps at the latest flop with parasitics estimated, still over
       350 ps.
     - ``make check-clock``, ``runs/full_second.rst``; open in
       ``signoff/pending``
   * - C1
     - The insertion budget left out the clock port's driving cell and the
       5% late derate. The four portions added to 330 ps of library delay
       where 350 ps with the derate allows 333 ps, and the BUFx2 port
       driver into the first trunk buffer put the worst flop at about
       365 ps.
     - high
     - The budget counts the driver in the trunk row and adds to 325 ps of
       library delay: 115 ps port and trunk, 130 ps root to the gates and
       ungated clusters, 45 ps gate, 35 ps gate to flops. Trunk and clock
       cells may be SLVT.
     - ``make check-clock`` split by portion at SS, TT and FF, on each tree
       in ``runs/clock_tree_trials.rst`` and on the fifth pass's routed
       layout and in the release run (``runs/full_fifth.rst``,
       ``runs/release_run.rst``: 346.2 ps at the latest flop; root to
       the gates at 178.0 ps, 48 ps over its allocation, row A1)
   * - C2
     - The clock gate wrapper's ICGx2 cannot drive a cluster. Into about
       25 fF (30 flops and their wire) it takes 84 ps at SS against the
       45 ps gate row, and its slew at TT is 96 ps against the 60 ps limit
       at a clock pin.
     - high
     - ``flow/clock_gates.tcl`` clones each gate per cluster of at most 32
       flops within 20 um and sizes every gate and clone by its cluster,
       up to ICGx8DC.
     - sign-off's ``clocks`` and ``electrical`` checks, and the clock-pin
       slew at TT in ``make check-clock``; on the fifth pass and in the
       release run both checks' slew and capacitance items pass, clock
       slew 47.8 ps at TT (``runs/full_fifth.rst``,
       ``runs/release_run.rst``)
   * - C3
     - Joining an SRAM's clock at its port gate's input leaves a lead of
       one gate, about 21 ps at FF, while the address reaches the macro at
       about 67 ps against 60 ps of hold and uncertainty before any wire.
     - medium
     - Each SRAM takes its clock one buffer level above its port
       registers' gate clone (``flow/post_cts.tcl``).
     - hold at FF at every SRAM input in sign-off's timing check, and the
       SRAM lead and input hold in ``make check-clock``; on the fifth
       pass and in the release run every SRAM input meets hold at FF,
       +7.4 ps at worst, and sign-off's hold at FF passes
       (``runs/full_fifth.rst``, ``runs/release_run.rst``)
   * - C4
     - A chain end behind a clock gate lies 36 to 84 ps off the port
       registers' mean arrival, outside the 45 ps window that
       ``scan_in`` and ``scan_out`` need as budgeted ports.
     - medium
     - Every ``clk_core`` chain starts and ends on an ungated register
       near the scan pins (``flow/scan_stitch.tcl``).
     - the floorplan and chain check, the chain ends among the port
       registers in ``make check-clock``, and sign-off's ``clocks`` check;
       on the fifth pass and in the release run the chain ends are
       ungated and every port register lies within 27.9 ps of the mean at
       SS (``runs/full_fifth.rst``, ``runs/release_run.rst``)
   * - A1
     - The plan judged the clock tree by its split into four portions, and
       the clock check failed the release on the root-to-gate portion
       (178.0 ps against 130 ps) while the insertion at the latest flop
       (346.2 ps) and the port registers' skew (33.8 ps) met the
       specification's 350 ps and 80 ps. The largest value of each portion
       comes from a different flop, so the portions do not add up to the
       insertion and cannot serve as a limit.
     - medium
     - The split is an allocation for building the tree. ``make
       check-clock`` fails on the insertion at SS, on the port registers'
       skew at SS, TT and FF, and on any figure that it cannot read, and
       reports each portion against its allocation with the overrun in
       ps. :doc:`spec` gives the allocation beside the released tree.
     - ``make check-clock`` on the release 1.0.1 run
       (``runs/release_101.rst``), failing on a copy of its layout with a
       delay cell in the trunk (insertion 414.5 ps) and on one with a port
       register clocked from the trunk's end (skew 197.0 ps)
       (``runs/check_clock_fault.rst``)
   * - E1
     - A ``COUNT_MAX`` field in ``MOTION[27:24]`` breaks every existing
       driver: software that writes ``MOTION`` with those bits at 0 would
       store count 0 and blend at ``RECIP[0]``.
     - high
     - ``COUNT_MAX`` is a register of its own at 0x044, reset 15.
     - every bench run on the patched copy (``make eco-test``); ``regs``,
       ``reset_core`` and ``reset_apb`` read 0x044 after each reset and
       fail on the unpatched RTL (``runs/eco1.rst``)
   * - E2
     - Routing the whole die again overruns the time of ``make signoff``
       with the ECO, and the incremental router broke 808 standing nets.
     - high
     - The held nets are made special in a session read from the DEF, the
       ECO's nets are routed there and their wiring is copied back
       (``flow/eco_held_route.tcl``, ``flow/eco_splice.tcl``).
     - ``scripts/eco_wires.py`` in the ECO's routing step: every standing
       net equal to the release's before routing and after the splice
       (101,224 and 100,922 in the third ECO run), and failing on a copy
       with one standing net moved; the round of 672 nets took 12 min at
       f78bbd2 (``runs/eco1.rst``). Open: sign-off's ``drc`` and
       ``routing`` find corner-to-corner marks between the ECO's wires and
       held ones; holding the standing nets dont-touch let the router
       reroute 119 of them, and freeing the held nets that a database
       check names halved the marks in two rounds (runs 8 and 9,
       ``runs/eco1.rst``). The marks were not cleared, and release 1.1
       was routed from its own RTL instead (``runs/release_110_third.rst``).
   * - E3
     - The new flops come in as plain flops on no chain, and eight on one
       chain break the balance of the chains of 975 and 976.
     - high
     - Each new flop is a scan flop stitched after the nearest ungated flop
       on a chain of 975, one in each of eight such chains, and clocked from
       the nearest ungated ``clk_core`` leaf. It goes in at the neighbour's
       end of the link, ahead of the link's scan buffers, and links over
       40 um get a midpoint buffer.
     - floorplan and chain check (chains 975 to 976) and scan shift on the
       ECO's layout and netlist; ``make eco-slew`` on a scratch extraction,
       162.3 ps at most on the ninth run's links, failing the seventh run's
       at 359.5 ps (``runs/eco1.rst``, ``runs/release_110_eco.rst``)
   * - E4
     - A cone copy removes the old gates, and ``[frozen]`` placement counts
       a removed cell as a change.
     - high
     - The patch logic sits in front of existing registers and nets; no
       cell is removed, and the new flops are the clock tree's only
       exceptions.
     - sign-off's ``frozen`` on ``signoff/tnr_eco1.toml``: 6 of 6 items,
       0 cells removed, 0 moved, 8 clock tree changes allowed
       (``runs/eco1.rst``, ``runs/release_110_eco.rst``)
   * - E5
     - Capping only the stored count delays a lowered ceiling by a frame.
     - low
     - The count read from the history is capped before the reciprocal
       lookup, and the stored count is min(c' + 1, ``COUNT_MAX``).
     - the ``count_max_lowered`` phase of ``table_write``: history at 15,
       ``COUNT_MAX`` 2, judged in that first frame

