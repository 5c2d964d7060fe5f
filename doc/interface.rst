Guaviare-TNR interface
======================

This document states what you see at the block's ports and registers, fully
enough to verify the block from it. The function behind the ports, the
arithmetic and the budgets are in :doc:`spec`.

Every port is registered at the boundary. Every output is a flop output, so no
path runs combinationally from an input to an output. Every input is captured
in a flop before it feeds logic, except the valid and ready qualifiers that
enable those capture flops. Every outgoing ready and valid (``cam_ready``,
``crd_ready``, ``pix_valid``, ``axr_arvalid``, ``axr_rready``,
``axw_awvalid``, ``axw_wvalid``, ``axw_bready`` and ``apb_pready``) is a
register output.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps), or 10 ns in the shift mode
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in the scan modes, 0 in function; with ``test_mode`` at 1 the
       reset pins bypass the synchronizers and act at the first clock edge,
       and with ``scan_en`` at 0 and both reset pins high the block runs
       normally
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chains 0 to 14 on ``clk_core``, 15 on ``clk_apb``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied to 0 in the RTL and connected by the flow
   * - ``cam_valid``
     - in
     - 1
     - ``clk_core``
     - camera beat valid
   * - ``cam_ready``
     - out
     - 1
     - ``clk_core``
     - camera beat ready, always equal to ``crd_ready``
   * - ``cam_data``
     - in
     - 72
     - ``clk_core``
     - ``{Cr, Cb, Y3, Y2, Y1, Y0}``, 12 bits each, Y0 in bits 11:0
   * - ``crd_valid``
     - in
     - 1
     - ``clk_core``
     - coordinate beat valid
   * - ``crd_ready``
     - out
     - 1
     - ``clk_core``
     - coordinate beat ready, always equal to ``cam_ready``
   * - ``crd_data``
     - in
     - 128
     - ``clk_core``
     - pixel i in bits 32i + 31 to 32i as ``{y[15:0], x[15:0]}``, unsigned
       12.4
   * - ``pix_valid``
     - out
     - 1
     - ``clk_core``
     - pixel-out beat valid
   * - ``pix_ready``
     - in
     - 1
     - ``clk_core``
     - pixel-out beat ready
   * - ``pix_data``
     - out
     - 72
     - ``clk_core``
     - denoised beat, same layout as ``cam_data``
   * - ``axr_arvalid``, ``axr_arready``
     - out, in
     - 1, 1
     - ``clk_core``
     - AXI4 read address handshake
   * - ``axr_araddr``
     - out
     - 40
     - ``clk_core``
     - read burst byte address, 64-byte aligned
   * - ``axr_arlen``
     - out
     - 8
     - ``clk_core``
     - always 3 (4 beats)
   * - ``axr_arsize``
     - out
     - 3
     - ``clk_core``
     - always 4 (16 bytes)
   * - ``axr_arburst``
     - out
     - 2
     - ``clk_core``
     - always 1 (INCR)
   * - ``axr_rvalid``, ``axr_rready``
     - in, out
     - 1, 1
     - ``clk_core``
     - AXI4 read data handshake
   * - ``axr_rdata``
     - in
     - 128
     - ``clk_core``
     - read data
   * - ``axr_rresp``
     - in
     - 2
     - ``clk_core``
     - OKAY 0, EXOKAY 1 (taken as OKAY), SLVERR 2, DECERR 3
   * - ``axr_rlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a read burst
   * - ``axw_awvalid``, ``axw_awready``
     - out, in
     - 1, 1
     - ``clk_core``
     - AXI4 write address handshake
   * - ``axw_awaddr``
     - out
     - 40
     - ``clk_core``
     - write burst byte address, 64-byte aligned
   * - ``axw_awlen``, ``axw_awsize``, ``axw_awburst``
     - out
     - 8, 3, 2
     - ``clk_core``
     - always 3, 4 and 1
   * - ``axw_wvalid``, ``axw_wready``
     - out, in
     - 1, 1
     - ``clk_core``
     - AXI4 write data handshake
   * - ``axw_wdata``
     - out
     - 128
     - ``clk_core``
     - write data, every byte written
   * - ``axw_wlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a write burst
   * - ``axw_bvalid``, ``axw_bready``
     - in, out
     - 1, 1
     - ``clk_core``
     - AXI4 write response handshake
   * - ``axw_bresp``
     - in
     - 2
     - ``clk_core``
     - write response, coded as ``axr_rresp``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - APB3 select, enable and direction
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - byte address, with bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data, 0 on writes and on errors
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - transfer failed, valid while ``apb_pready`` is high
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - interrupt, level, high while ``(STATUS & IRQ_ENABLE) != 0``

The block has no AXI ID, WSTRB, CACHE, PROT, QOS or LOCK ports. It uses one ID
(0), every write is a full 64-byte burst with all strobes 1 at the
interconnect, and the interconnect supplies the defaults for the rest.

Camera, coordinate and pixel-out streams
----------------------------------------

The camera beat and the coordinate beat of one quad are taken together. The
block drives ``cam_ready`` and ``crd_ready`` from one register, so they are
always equal, and a beat transfers at an edge where ``cam_valid``,
``crd_valid`` and the ready are all high. A valid on one stream alone
transfers nothing. Each source must keep its valid high and its data stable
until the beat transfers.

After START the block takes exactly (W/2) x (H/2) beats, in the order of
:doc:`spec` (stripes, then quad rows, then quads). The first beat after START
is the frame's first quad, because the streams carry no frame marker. The
readies are low outside a frame, while the window rows of the next quad row
are not ready, while no result slot is free, and while the issue stage holds a
beat. With ``LANES`` other than 4 they are also low while the pixel queue is
full, and those cycles count in neither ``STALL_CYCLES`` nor ``WAIT_CYCLES``.

``pix_valid`` and ``pix_data`` stay unchanged until the beat transfers at an
edge with ``pix_ready`` high. Beats leave in the order they were taken. A
conflict-free beat with ``pix_ready`` high shows 14 cycles after its
coordinate handshake, within the specification's bound of 18.

AXI ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - ID
     - one (0) on both ports, so responses return in order
   * - bursts
     - 4-beat INCR of 16-byte beats, 64 bytes at a 64-byte aligned address,
       so no burst crosses a 4 KB boundary
   * - constant outputs
     - ``arlen``, ``awlen`` = 3, ``arsize``, ``awsize`` = 4, ``arburst``,
       ``awburst`` = 1
   * - addresses
     - reads only inside the read buffer's planes and writes only inside the
       write buffer's planes, bytes 0 to 2W - 1 of each row
   * - outstanding reads
     - up to 64 bursts
   * - ``axr_rready``
     - may fall while fill writes wait for their banks
   * - ``axr_rlast``
     - the peer must raise it on every fourth beat
   * - read errors
     - SLVERR or DECERR on any beat marks the row of its burst invalid and
       sets ``STATUS.RD_ERR``
   * - writes
     - every write is a full burst, as there is no WSTRB port
   * - write order
     - per half quad row the upper luma row, the lower luma row, then the
       chroma row, with AW leading or trailing W
   * - ``axw_bready``
     - high whenever the core is out of reset
   * - write errors
     - SLVERR or DECERR sets ``STATUS.WR_ERR``, and the frame still completes

APB port
--------

The APB port is an APB3 slave on ``clk_apb`` with 32-bit data and a 12-bit
byte address. Bits 1:0 of the address are ignored. Each access crosses to the
core and back, so ``apb_pready`` stays low for several ``clk_apb`` cycles of
the access phase. The number of wait states is not fixed, and a master must
wait for ``apb_pready``. ``apb_pslverr`` is valid in the cycle that
``apb_pready`` is high. ``apb_prdata`` is 0 on writes and on errors.

Registers
---------

The registers and tables live in the ``clk_core`` domain and are reset by
``rst_core_n``. Every field resets to 0, the tables included, except
``COUNT_MAX``, which resets to 15. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - CTRL
     - RW
     - START and HIST_EN
   * - 0x004
     - STATUS
     - RO, W1C
     - BUSY, DONE and error flags
   * - 0x008
     - IRQ_ENABLE
     - RW
     - interrupt enables
   * - 0x00C
     - FRAME_SIZE
     - RW
     - WIDTH and HEIGHT
   * - 0x010
     - MOTION
     - RW
     - shifts and reject level
   * - 0x014
     - PITCH
     - RW
     - row pitch of all four planes
   * - 0x018, 0x01C
     - RD_LUMA_BASE_LO, _HI
     - RW
     - read buffer, luma plane
   * - 0x020, 0x024
     - RD_CHROMA_BASE_LO, _HI
     - RW
     - read buffer, chroma plane
   * - 0x028, 0x02C
     - WR_LUMA_BASE_LO, _HI
     - RW
     - write buffer, luma plane
   * - 0x030, 0x034
     - WR_CHROMA_BASE_LO, _HI
     - RW
     - write buffer, chroma plane
   * - 0x038
     - FRAME_COUNT
     - RO
     - frames completed since reset
   * - 0x03C
     - STALL_CYCLES
     - RO
     - issue-stage hold cycles
   * - 0x040
     - WAIT_CYCLES
     - RO
     - input wait cycles
   * - 0x044
     - COUNT_MAX
     - RW
     - history count ceiling, from release 1.1
   * - 0x400 to 0x4FC
     - LUMA_TABLE[0..63]
     - RW
     - luma motion weights, entry i at 0x400 + 4i
   * - 0x500 to 0x5FC
     - CHROMA_TABLE[0..63]
     - RW
     - chroma motion weights, entry i at 0x500 + 4i

Any other offset reads 0 with PSLVERR and ignores a write with PSLVERR. A
write to a read-only register or field is ignored without an error.

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 8 16 10 50

   * - register
     - bits
     - field
     - access
     - meaning
   * - CTRL
     - 0
     - START
     - W, reads 0
     - Write 1 to start a frame.
   * - CTRL
     - 1
     - HIST_EN
     - RW
     - 1 reads and blends the history, 0 rejects every pixel and issues no
       reads.
   * - STATUS
     - 0
     - BUSY
     - RO
     - 1 from the START that starts a frame until the frame is done.
   * - STATUS
     - 1
     - DONE
     - W1C
     - Set when a frame is done, in the cycle that BUSY falls, two
       ``clk_core`` cycles after the frame's last pixel-out handshake or
       three after its last write response, whichever is later.
   * - STATUS
     - 2
     - RD_ERR
     - W1C
     - Set by a read beat with SLVERR or DECERR.
   * - STATUS
     - 3
     - WR_ERR
     - W1C
     - Set by a write response with SLVERR or DECERR.
   * - STATUS
     - 4
     - BUF_ERR
     - W1C
     - Set by a START refused because the read and write buffers are equal.
   * - IRQ_ENABLE
     - 4:1
     - enables
     - RW
     - Bit i enables ``STATUS`` bit i onto ``irq``. Bit 0 reads 0.
   * - FRAME_SIZE
     - 11:0
     - WIDTH
     - RW
     - luma pixels a row, a multiple of 64 from 64 to 4032
   * - FRAME_SIZE
     - 27:16
     - HEIGHT
     - RW
     - luma rows, a multiple of 2 from 2 to 4032
   * - MOTION
     - 3:0
     - LUMA_SHIFT
     - RW
     - right shift of the luma difference before the table index
   * - MOTION
     - 11:8
     - CHROMA_SHIFT
     - RW
     - right shift of the chroma difference
   * - MOTION
     - 23:16
     - REJECT_LEVEL
     - RW
     - a pixel is rejected when its table weight is at least this value
   * - PITCH
     - 15:6
     - PITCH
     - RW
     - row pitch in bytes, a multiple of 64 and at least 2W, with bits 5:0
       reading 0
   * - \*_BASE_LO
     - 31:6
     - address bits 31:6
     - RW
     - plane base, a multiple of 64, with bits 5:0 reading 0
   * - \*_BASE_HI
     - 7:0
     - address bits 39:32
     - RW
     - plane base, high byte
   * - FRAME_COUNT
     - 31:0
     - count
     - RO
     - Adds one when DONE is set, saturating.
   * - STALL_CYCLES
     - 31:0
     - count
     - RO
     - cycles in the current or last frame in which the issue stage held a
       luma beat or the chroma queue's head (bank conflict or fill-write
       priority), or stage 1 waited for room in the chroma queue, saturating;
       a cycle with several of these counts once
   * - WAIT_CYCLES
     - 31:0
     - count
     - RO
     - cycles of the current or last frame in which both stream valids were
       high and no beat could be taken because window rows or result slots
       were missing, saturating
   * - COUNT_MAX
     - 3:0
     - COUNT_MAX
     - RW, reset 15
     - ceiling of the history count, luma and chroma: the count read from
       the history is capped to it before the reciprocal lookup, and the
       stored count saturates at it. Software that never writes it sees
       release 1.0's behaviour.
   * - LUMA_TABLE[i], CHROMA_TABLE[i]
     - 7:0
     - weight
     - RW
     - motion weight for index i, unsigned 0.8

Each APB transfer performs exactly one register access. A W1C bit clears
when you write 1 to it. Writing 0 leaves it. STALL_CYCLES and
WAIT_CYCLES are cleared by each START that starts a frame, and FRAME_COUNT
only by ``rst_core_n``. ``irq`` is a register output, so it follows a change
of ``STATUS`` or ``IRQ_ENABLE`` one cycle later.

START samples HIST_EN, FRAME_SIZE, MOTION, COUNT_MAX, PITCH and the eight base registers,
and the frame uses those values to its end. IRQ_ENABLE and the tables are used
as they are at each moment. The block does not check FRAME_SIZE or PITCH, and
other values than those listed are not supported.

Running a frame
---------------

1. Program FRAME_SIZE, MOTION, PITCH, the bases, the tables and IRQ_ENABLE.
2. Write CTRL with START = 1 and the frame's HIST_EN. A STATUS read after
   that write returns BUSY = 1, unless the frame has already ended or
   BUF_ERR was set.
3. Let the warp unit and the camera send the frame's beats, and the
   compositor take the pixel-out beats.
4. Wait for DONE (``irq`` when enabled), clear it, swap the read and write
   buffers for the camera, and start the next frame.

START does not clear any STATUS bit. Use HIST_EN = 0 for a camera's first
frame, when no history exists yet.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - camera and coordinate valids at different times
     - Nothing transfers until both are high with the common ready.
   * - two taps of a quad in one word
     - They are merged into one read.
   * - two different words in one bank in one cycle (bank conflict)
     - The issue stage sends the lanes whose words fit, in lane order with
       chroma last, and the rest the next cycle. The input stalls meanwhile,
       and ``STALL_CYCLES`` counts the held cycles.
   * - a fill write and a tap read on one bank
     - The tap read goes first and the fill write waits. A fill write that
       has waited 16 cycles takes the bank in the next cycle, and the issue
       stage stalls for that one cycle.
   * - a fill write and a tap read of one window slot
     - They cannot meet. A slot is refilled only after the last quad row
       that may read it has passed the issue stage, and a beat is accepted
       only when its rows are ready.
   * - a result slot wanted by the pixel-out port and the write-back
     - Both take it, in slot order. The slot's credit returns when both have.
   * - back-pressure on ``pix_ready`` or on the AXI write port
     - It stops only the input readies, through the result-slot credits.
       Nothing behind the issue stage waits and no beat is lost.
       ``WAIT_CYCLES`` counts the cycles.
   * - AXI reads and writes to memory
     - Within a frame they never address the same bytes, so their order is
       free. DONE waits for every write response, so a frame that reads the
       last frame's writes starts after they are complete.
   * - AXI read error response
     - The luma row or chroma row of the window row that the burst belongs
       to is invalid until its slot is refilled. Pixels with a used tap in it
       are rejected (camera value out, count 0 stored). ``STATUS.RD_ERR`` is
       set and the frame completes.
   * - AXI write error response
     - ``STATUS.WR_ERR`` is set and the frame still completes.
   * - table write during a frame
     - Pixels in flight may use the old or the new entry. Every beat accepted
       8 or more ``clk_core`` cycles after the APB write completes uses the
       new entry.
   * - configuration write during a frame
     - The frame keeps the values sampled at START. A read returns the
       written value, which the next START samples.
   * - START while BUSY
     - Ignored, without PSLVERR or BUF_ERR. HIST_EN in the same write is stored for the
       next frame.
   * - START and HIST_EN in one write
     - The frame uses the HIST_EN of that write.
   * - START with HIST_EN = 1 and RD_LUMA_BASE = WR_LUMA_BASE or
       RD_CHROMA_BASE = WR_CHROMA_BASE
     - ``STATUS.BUF_ERR`` is set and the frame does not start. BUSY stays 0.
   * - W1C write to STATUS and a set event in one cycle
     - The bit stays set.
   * - register read while a counter changes
     - The read returns the old or the new value, and the order is free.
   * - unmapped offset
     - A read returns 0 with PSLVERR. A write is ignored with PSLVERR.
   * - APB access while ``clk_core`` is in reset
     - Completed with PSLVERR. A write is dropped and a read returns 0.
   * - APB access when ``rst_core_n`` asserts
     - The APB side sees the core reset through its synchronizer and
       completes the access with PSLVERR. A write is dropped, because the
       reset clears the registers anyway, and a read returns 0. No access
       hangs.
   * - APB access interrupted by ``rst_apb_n``
     - An access in flight may or may not take effect, never partly. After
       the reset an access found already in its access phase (PSEL and
       PENABLE without a setup phase seen since the reset) completes at once
       with PSLVERR and sends no request to the core.
   * - APB access in the first cycles after ``rst_apb_n`` rises
     - An access whose setup phase is sampled at one of the first three
       ``clk_apb`` edges after ``rst_apb_n`` rises is not seen, so it ends
       with PSLVERR and no effect. Later accesses are served normally.
   * - APB access in the first cycles after ``rst_core_n`` rises
     - An access in the first four ``clk_apb`` cycles completes normally or
       with PSLVERR, depending on when the APB side sees the core leave
       reset, and the order is free. It never
       hangs, and one served normally reaches a core that is out of reset.
   * - stream beats after ``rst_core_n``
     - The readies stay low until START. The camera source, warp unit and
       compositor must restart at a frame boundary after the reset and
       before START. The AXI peers are reset with the block.

Resets at the ports
-------------------

Both resets assert and release synchronously inside the block. Counting the
edges of the domain's clock from the edge after the reset pin changes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - after the pin falls
     - after the pin rises
   * - 1, 2
     - synchronizer stages follow the pin
     - synchronizer stages follow the pin
   * - 3
     - every outgoing ready and valid of the domain is cleared at this edge
     - logic reset ends after this edge
   * - 4 on
     - logic in reset (``irq`` cleared at edge 4), readies and valids low
     - logic running, readies and valids following it

A transfer at edge 3 or earlier is taken by logic that is still running, and
the reset then clears it. No transfer happens from edge 4 on while the reset
lasts. Hold each reset low for at least four ``clk_apb`` cycles and at least
40 ns with both clocks running, so that the APB side sees a core reset.
