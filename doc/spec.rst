Guaviare-TNR specification
==========================

Guaviare-TNR (module ``tnr``) is the temporal denoiser of the headset's
passthrough path. For every camera pixel it takes the camera value and a
source coordinate that the warp unit has already reprojected into the previous
frame. It reads the previous frame's denoised history around that coordinate
from a local window cache, blends the two, sends the result to the compositor,
and writes the blended history with a per-pixel accumulation count back to
memory for the next frame. One instance serves both passthrough cameras, one
frame at a time.

The block is one flat level on ASAP7 with ten SRAM macros. The requirements
estimated about 50,000 placed cells. Trial synthesis at four lanes gave
92,643 cells, so the planned size is about 93,000 synthesized cells. It runs at 1.1 GHz (``clk_core``, 909 ps) at the SS corner
(0.63 V, 100 C). Configuration comes over APB3 on its own 100 MHz clock
(``clk_apb``). The ports and registers are specified in :doc:`interface`, and
the notes for the SoC team are in :doc:`integration`.

Targets
-------

Every limit below is the specification's. Figures that depend on the built
design are measured by the run or script named beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - measured by
   * - sustained throughput on the head-motion workload
     - at least 1.5 pixels a cycle
     - bench run ``+test=workload`` (``FIGURE pixels_per_cycle``)
   * - latency from coordinate handshake to pixel out, without conflicts
     - at most 18 cycles
     - bench run ``+test=latency`` (``FIGURE latency_cycles``)
   * - clock
     - 909 ps at SS with 5% OCV, 27 ps setup and 10 ps hold uncertainty,
       hold also at FF
     - sign-off timing, every mode and corner
   * - clock insertion delay
     - at most 350 ps
     - clock script after the tree and after routing, sign-off clocks check
   * - clock skew
     - at most 80 ps, port registers within 45 ps of the mean arrival
     - clock script, sign-off clocks check
   * - Vt mix
     - SLVT at most 28% of cells, LVT unrestricted
     - Vt mix script on the final netlist
   * - utilization
     - 46% at the first floorplan, outline fixed at RTL freeze
     - utilization script, sign-off placement figures
   * - static IR drop
     - at most 3% of the supply on each rail
     - sign-off drop check
   * - port budgets (outside the block)
     - camera and coordinates 360 ps, compositor 410 ps, AXI 500 ps,
       APB 5 ns, in and out
     - sign-off timing against the mean clock arrival at the port registers

Frame order and formats
-----------------------

A frame is W luma pixels wide and H high, with W a multiple of 64 from 64 to
4032 and H a multiple of 2 from 2 to 4032. The product case is 2560 x 2560.
The block processes the frame in vertical stripes of 64 luma columns. Stripe
s covers x = 64s to 64s + 63, and S = 64s is its first column. Each stripe
runs from top to bottom, and inside a stripe the quads run in raster order.
Quad row q covers luma rows 2q and 2q + 1 and holds 32 quads, left to right.
The warp unit sends quads in this order, and pixels leave in the same order.

A camera beat and a pixel-out beat carry one 2x2 luma quad and the CbCr pair
sited at the quad's centre, as ``{Cr, Cb, Y3, Y2, Y1, Y0}`` with 12 bits each
and Y0 in bits 11:0. Y0 and Y1 are the upper row (Y0 left), and Y2 and Y3 the
lower row. A coordinate beat carries the four luma source coordinates of the
same quad, pixel i in bits 32i + 31 to 32i as ``{y[15:0], x[15:0]}``. Both
coordinates are unsigned 12.4 fixed point, so the integer part is the value
shifted right by 4 and the fraction is its low four bits.

Pipeline and latency
--------------------

The camera beat and the coordinate beat are accepted together. Everything
that could hold a beat after acceptance is decided before it, except a bank
conflict at the issue stage. A beat is accepted only when the window rows of
its quad row are loaded and a result slot is free. Behind the issue stage the
pipeline never stalls.

Stage 0 loads at the edge of the coordinate handshake, and stage k loads k
edges later.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - stage
     - unit
     - work
   * - 0
     - ``tnr_input``
     - camera and coordinate beats captured, result slot allocated, camera
       beat written into ``cam_buffer[slot]``
   * - 1
     - tap unit
     - coordinates split into integer and fraction, chroma coordinate,
       window-relative positions, window checks
   * - 2
     - tap unit
     - 16 luma and 4 chroma taps, bank and address map, merge of shared
       words, conflict detection
   * - 3
     - tap unit
     - issue, SRAM address registers, hold on a conflict
   * - 4
     - ``tnr_banks``
     - SRAM read at the macro's clock edge
   * - 5
     - ``tnr_banks``
     - read data registered beside each macro
   * - 6
     - ``tnr_crossbar``
     - ten banks to the lanes' tap ports, registered tap bundle
   * - 7 to 8
     - lanes
     - bilinear weights and products with the sum kept in carry-save form,
       count minimum over the used taps
   * - 9 to 10
     - lanes
     - history resolved and rounded, both signed differences against the
       camera value, reciprocal of the count, absolute difference and motion
       index (chroma clamps each channel's index before taking the larger,
       which gives the same index)
   * - 11 to 13
     - lanes
     - table read, reject test, blend factor, multiply, round, clamp, count
       update, result slot write
   * - 14
     - ``tnr_result_buffer``
     - ``pix_valid`` and ``pix_data`` registers, with a skid register behind
       them so that ``pix_ready`` only chooses between holding and loading

A conflict-free beat with ``pix_ready`` high therefore shows on the pixel-out
port 14 cycles after its coordinate handshake. A slot's credit returns when
its beat enters the two-entry output stage and, for the write-back, one cycle
after the last beat of its half enters the W data register, so up to 34 beats
can be in flight. ``STALL_CYCLES`` counts a held cycle at the second ``clk_core`` edge after
it, and ``WAIT_CYCLES`` a held-off edge at the third edge after it.
``RD_ERR`` is set at the third edge after the handshake of the erroring read
beat, and ``irq`` rises at the fourth. The bound is 18 cycles, so four
stages stay free for timing repair. Each cycle that the issue stage holds a
beat adds one cycle to that beat's latency. With ``LANES`` other than 4 the
pixel queue in front of the issue stage adds its own delay, and the latency
run measures it against the same bound.

Arithmetic
----------

The block and the Python model compute every value below bit for bit. All
values are unsigned unless a signed value is named. ``>>`` on a signed value
is an arithmetic shift, which rounds towards minus infinity.

Luma
~~~~

For each luma pixel with source coordinate (x, y) and camera value ``cur``:

.. code-block:: text

   xi = x >> 4                 fx = x & 15
   yi = y >> 4                 fy = y & 15
   xa = min(xi, W-1)           xb = min(xi+1, W-1)
   ya = min(yi, H-1)           yb = min(yi+1, H-1)

   t00 = (xa, ya)   t01 = (xb, ya)   t10 = (xa, yb)   t11 = (xb, yb)

   w00 = (16-fx)*(16-fy)       w01 = fx*(16-fy)
   w10 = (16-fx)*fy            w11 = fx*fy          (sum 256)

   h = (w00*Y00 + w01*Y01 + w10*Y10 + w11*Y11 + 128) >> 8

The taps are clamped to the frame edge before anything else uses them. A tap
is used when its weight is not zero, so t00 is always used, t01 only when fx
is not 0, t10 only when fy is not 0, and t11 only when both are not 0. An
unused tap requests no read, and its value, count and window check are
ignored.

The history count ``c`` is the minimum of the counts of the used taps. The
history is invalid when ``CTRL.HIST_EN`` is 0, when a used tap lies outside
the window columns or the usable rows (see `History window`_), or when a used
tap lies in a window row that a read error has marked invalid.

.. code-block:: text

   m = min(|cur - h| >> LUMA_SHIFT, 63)
   w = LUMA_TABLE[m]                             (unsigned 0.8)

   rejected when the history is invalid or w >= REJECT_LEVEL

   rejected:      out = cur
                  stored count = 0
   otherwise:     c' = min(c, COUNT_MAX)
                  r = RECIP[c']
                  alpha = max(w, r)
                  out = clamp(h + ((alpha * (cur - h) + 128) >> 8), 0, 4095)
                  stored count = min(c' + 1, COUNT_MAX)

``COUNT_MAX`` is the count ceiling, from release 1.1 (``COUNT_MAX``
register, reset 15). At 15 the rule is release 1.0's, where ``c' = c`` and
the stored count saturates at 15. A lowered ceiling takes effect in the
first frame started after it is written: history stored above it is capped
as it is read. ``COUNT_MAX = 0`` blends every pixel at ``max(w, RECIP[0])``
and stores count 0.

``cur - h`` is a signed 13-bit value and ``alpha * (cur - h) + 128`` a signed
21-bit value. ``REJECT_LEVEL = 0`` rejects every pixel, and 255 rejects only
``w = 255``. The reciprocal table is ``RECIP[c] = min(floor(256 / (c + 1) +
1/2), 255)``:

.. list-table::
   :header-rows: 1

   * - c
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - RECIP[c]
     - 255
     - 128
     - 85
     - 64
     - 51
     - 43
     - 37
     - 32
     - 28
     - 26
     - 23
     - 21
     - 20
     - 18
     - 17
     - 16

The floor shift makes the blend round half up in both directions. With
``alpha = 128`` and ``h = 1000``, ``cur = 1003`` gives ``(384 + 128) >> 8 = 2``
and out = 1002, and ``h = 1003``, ``cur = 1000`` gives ``(-384 + 128) >> 8 =
-1`` and out = 1002.

``pix_data`` carries ``out``, and the history word written back is
``{count[3:0], out[11:0]}``.

Chroma
~~~~~~

The chroma pair is computed once per quad from the quad's four luma source
coordinates x0 to x3 and y0 to y3:

.. code-block:: text

   sx = x0 + x1 + x2 + x3                        (18-bit sum of 12.4 values)
   cx = (sx < 28) ? 0 : (sx - 28) >> 3           (chroma 12.4)
   sy = y0 + y1 + y2 + y3
   cy = (sy < 28) ? 0 : (sy - 28) >> 3

This is the mean of the four luma coordinates, moved half a luma pixel up and
left and halved, rounded half up, in chroma pixels. A quad whose four sources
lie at luma x = 10.0, 11.0, 10.0, 11.0 gives sx = 672 and cx = 80, which is
chroma pixel 5.0, sited at luma 10.5.

The chroma coordinate (cx, cy) then takes the place of (x, y) in the luma
rules for the split, the taps, the clamps and the weights, with W/2 and H/2 in
place of W and H. Cb and Cr are interpolated separately with the same
weights and rounding. The count is the minimum over the used chroma taps, and
the history is invalid under the luma rules applied to the chroma window.

.. code-block:: text

   d = max(|Cb_cur - Cb_h|, |Cr_cur - Cr_h|)
   m = min(d >> CHROMA_SHIFT, 63)
   w = CHROMA_TABLE[m]

The reject rule uses the same ``REJECT_LEVEL``. A rejected pair leaves as the
camera's Cb and Cr with count 0. Otherwise, with ``c' = min(c, COUNT_MAX)``,
``alpha = max(w, RECIP[c'])``, Cb and Cr are blended with that one alpha by
the luma formula, and the stored count is ``min(c' + 1, COUNT_MAX)``. The history word written back is ``{4'b0,
count[3:0], Cr[11:0], Cb[11:0]}``.

History window
--------------

Window rows and columns
~~~~~~~~~~~~~~~~~~~~~~~

Window row k of a stripe holds luma rows 2k and 2k + 1 and chroma row k, over
the stripe's window columns. The window is a ring of 32 slots, and window row
k uses slot k mod 32. The window columns of stripe s are luma x from S - 32 to
S + 95 (128 pixels) and chroma cx from S/2 - 16 to S/2 + 47 (64 pairs).

Quad row q may read window rows q - 10 to q + 10, which are luma rows 2q - 20
to 2q + 21 and chroma rows q - 10 to q + 10. A used tap outside the window
columns or these usable rows, after the frame clamp, marks the pixel's history
invalid. Because taps are clamped to the frame first, no tap ever reads a
window column that lies outside the frame.

Banks
~~~~~

Eight ``fakeram_256x64`` macros hold the luma window and two
``fakeram_256x128`` macros the chroma window. Every macro is single-port.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - plane
     - word
     - bank
     - address
   * - luma
     - 4 pixels ``{count, Y}``, pixel j at bits 16j + 15 to 16j
     - ``{y[1:0], wc[0]}``
     - ``{y[5:2], wc[4:1]}``
   * - chroma
     - 4 pairs ``{4'b0, count, Cr, Cb}``, pair j at bits 32j + 31 to 32j
     - ``cy[0]``
     - ``{cy[4:1], cwc}``

For luma, u = x - (S - 32) is the window-relative column (0 to 127), wc = u >>
2 the word column (0 to 31) and y the luma row. For chroma, v = cx - (S/2 -
16) is the window-relative column (0 to 63) and cwc = v >> 2 the word column
(0 to 15). A lane's 2x2 footprint never conflicts with itself. The four
footprints of a quad under smooth motion or rotation merge into at most eight
luma words, which then lie in eight different banks.

Fill
~~~~

The fill engine reads history over the AXI read port with one ID, in 4-beat
INCR bursts of 64 bytes aligned to 64 bytes. Window row k of stripe s needs
12 bursts (48 beats):

* luma row 2k, 4 bursts of 32 pixels at x = S - 32, S, S + 32 and S + 64,
* luma row 2k + 1, the same 4 bursts,
* chroma row k, 4 bursts of 16 pairs at cx = S/2 - 16, S/2, S/2 + 16 and
  S/2 + 32.

A burst whose columns lie outside [0, W) for luma or [0, W/2) for chroma is
not issued, so stripe 0 and the last stripe read 9 bursts a window row. Rows
at or beyond H (H/2 for chroma) are not issued. The order of the bursts inside
a window row is free. A luma beat holds 8 pixels and is written into two
words with the same address in two banks that differ in ``wc[0]``. A chroma
beat is one chroma word.

Slots, release and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot is free, loading or ready. START empties the window: every slot is
free, every invalid mark is cleared and the chroma word cache is emptied. The
fill engine then loads window rows in frame order (stripe 0 rows 0 to H/2 - 1,
then stripe 1, and so on) into free slots. A window row is ready in the cycle
after its bank takes the row's last word, once every one of its bursts has
been skipped or has returned, errors included. A row is never ready while any
of its words still waits in the fill write buffer. The input compares a count
of ready rows in frame order with the last row that the beat's quad row may
read, so it never mistakes the previous stripe's row in the same slot for the
current one. It looks ahead to the next quad row, so a quad row's end costs no
cycle.

A slot is freed when the last quad row that may use it has passed the issue
stage. That is quad row k + 10 of the same stripe or the stripe's last quad
row, whichever comes first. The fill may therefore run up to 11 window rows
ahead of the issue stage, and near the end of a stripe it loads the next
stripe's top rows into the slots that the current stripe has freed. A fill
write lands in a slot only after every tap read of the slot's previous row has
reached the macro.

A beat of quad row q is accepted only when window rows max(0, q - 10) to
min(q + 10, H/2 - 1) of its stripe are ready and a result slot is free. With
``HIST_EN = 0`` no reads are issued and every row counts as ready at once.

The window protocol (slot states, release, fill order, read errors and
acceptance) is model-checked before its RTL is written. The models, what they
cover and what they leave out are described in :doc:`window_proof`.

Read latency tolerance
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` = 4 to 6 the fill tolerates 300 ns (330 cycles) of AXI read
latency at 1.5 pixels a cycle. With ``LANES`` = 3 the block stays just under
1.5 pixels a cycle at that latency. At 1.5 pixels a cycle a window row of 128 pixels takes 85 cycles. The slot of a
row is freed 11 window rows before the first quad row that needs it, and its
48 beats take 48 cycles of the read channel, so a burst may wait 11 x 85 - 48
= 887 cycles, less the time it queues behind other bursts.

Keeping the read channel busy across that latency needs many bursts in flight.
At 1.5 pixels a cycle the fill issues 12 bursts every 85 cycles, so a 330-cycle
round trip holds 47 bursts in flight. The fill engine keeps up to 64 read
bursts outstanding, which covers 330 cycles at up to 2.0 pixels a cycle. The
head-motion workload's memory model answers after 275 cycles.

Taps, issue and conflicts
-------------------------

Each quad has 16 luma taps (4 pixels with 2 x 2 taps) and 4 chroma taps, of
which only the used ones are read. Taps that share a word are merged. A bank
conflict is two different words wanted from one bank in one cycle. On a
conflict the issue stage sends every lane whose words fit (lanes in order 0 to
``LANES`` - 1, chroma after them), holds the rest and issues them the next
cycle. The input stalls meanwhile.

Chroma footprints wait in a two-entry chroma queue between stage 2 and the
chroma issue. Stage 1 passes a quad on only while the queue holds fewer than
two footprints, counted before the cycle's issue, so a quad waits a cycle for
room when the queue is full, as it is when its head is held with a second
footprint behind it. ``STALL_CYCLES`` counts both the cycles in which the
head is held and the cycles in which stage 1 waits for room.

No tap reads a bank word before the fill has written it. The testbench's
SRAM models fail a run on such a read.

The chroma path keeps the last two words it read for each of the two chroma
rows it uses, and reads a chroma bank only when a footprint needs a word it
does not hold. Under smooth motion that is one quad in four. A word leaves
the cache when its window slot is refilled, and the cache is emptied when a
stripe or frame starts.

``LANES`` (3 to 6, default 4) sets the number of luma lanes. The tap unit
issues ``LANES`` luma pixels a cycle from a small pixel queue that is fed one
quad a cycle, and chroma once per quad. For ``LANES = 4`` the queue passes
quads straight through. ``LANES`` is chosen after the first synthesis among the
values that reach 1.5 pixels a cycle on the workload, as the one whose cell
count is nearest 50,000. The choice is recorded in the run records with its
cell count and throughput.

Fill writes and tap reads share the banks. Tap reads have priority, and a fill
write takes a bank that no tap reads in that cycle. The two words of a luma
fill beat may be written in separate cycles. The fill write buffer keeps the
words of each bank in their own order (five write lanes, two for each luma
row parity and one for chroma), and each bank's oldest word counts the cycles
it has waited from when it became the oldest. When one reaches 16 cycles,
every bank with a waiting word is written in the next cycle, and the issue
stage stalls for that one cycle. While fill writes wait, the fill may hold
``axr_rready`` low. The read channel counts a buffer entry that is written in
the same cycle as free.

Result slots, output and write-back
-----------------------------------

The block has 32 result slots. Each accepted beat takes the next slot in order
(a 5-bit tag), and its camera beat is written into ``cam_buffer[slot]`` at
acceptance. The lanes read the camera values from there and write their
results into the slot. A slot is complete when its four pixels and its chroma
pair are written. Slots leave in order to the pixel-out port, and the result
slots themselves serve as the write-back's gather buffer: half h of the ring
is slots 16h to 16h + 15, and the write-back reads its beats straight from
them. A slot returns its credit when the pixel-out port has taken it and the
last beat of its half has loaded into the W data register. Back-pressure on ``pix_ready`` or on the AXI write port therefore
stops only the input readies, through the credits.

Write-back gathers 16 quads, which is one half of a stripe's quad row (32
pixels by 2 rows), and sends three bursts in this order:

.. list-table::
   :header-rows: 1

   * - burst
     - address
   * - upper luma row
     - WR_LUMA_BASE + 2q * PITCH + 2 * x0
   * - lower luma row
     - WR_LUMA_BASE + (2q + 1) * PITCH + 2 * x0
   * - chroma row
     - WR_CHROMA_BASE + q * PITCH + 4 * (x0 / 2)

x0 is the first luma column of the half row, a multiple of 32. The two halves
of the slot ring make the gather buffer double-buffered. Because a half's
slots stay held until its last write beat loads, this credit loop, and not
the fill, stops the input for at most 14 cycles in every 32 beats when the
fill is not the limit, with ``LANES`` = 4 to 6 (the ``nohist`` case shows it).
With ``LANES`` = 3 the issue rate binds first. A separate gather copy would
remove it for about 2,900 flip-flops. The write address may lead or trail the write data.
A frame is done when every quad has left and every write response has
returned.

Memory layout
-------------

The history buffers use 40-bit byte addresses, little endian. There is a read
buffer (the previous frame's history, at ``RD_LUMA_BASE`` and
``RD_CHROMA_BASE``) and a write buffer (``WR_LUMA_BASE`` and
``WR_CHROMA_BASE``).

.. list-table::
   :header-rows: 1
   :widths: 15 30 30 25

   * - plane
     - element at
     - element
     - a 128-bit beat holds
   * - luma
     - LUMA_BASE + y * PITCH + 2x
     - 16-bit ``{count[3:0], Y[11:0]}``
     - 8 pixels, pixel x % 8 at bits 16(x % 8) + 15 to 16(x % 8)
   * - chroma
     - CHROMA_BASE + cy * PITCH + 4cx
     - 32-bit ``{4'b0, count[3:0], Cr[11:0], Cb[11:0]}``
     - 4 pairs, pair cx % 4 at bits 32(cx % 4) + 31 to 32(cx % 4)

One PITCH serves both planes, because a luma row and a chroma row are both 2W
bytes. You must set every base and PITCH to a multiple of 64 with PITCH at
least 2W. A luma plane then spans H x PITCH bytes and a chroma plane (H/2) x
PITCH bytes. For the product case with PITCH = 5120 that is 12.5 MiB and 6.25
MiB, 18.75 MiB for one buffer.

Every burst is 64 bytes at a 64-byte aligned address, so no burst crosses a
4 KB boundary. Bursts are clipped to the frame's columns, so the block reads
and writes only bytes 0 to 2W - 1 of each row of each plane. The read and
write buffers must be different, because the window of the next stripe reads
columns that the current stripe has already written. The block checks only
that the bases differ (see `Start and configuration`_), so you must keep the
four planes from overlapping.

Throughput
----------

The rate is bound by the fill. For each window row of a stripe the block reads
48 beats and issues 32 quads (with ``LANES = 4``), so the read channel, at one
beat a cycle, allows 128 / 48 = 2.67 pixels a cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - per window row of a stripe
     - cycles
     - pixels a cycle
   * - pixels
     - 128
     -
   * - issue cycles, ``LANES`` = 4 to 6
     - 32
     - 4.0
   * - issue cycles, ``LANES`` = 3
     - 42.7
     - 3.0
   * - fill beats (32 luma, 16 chroma)
     - 48
     - 2.67
   * - fill beats, first and last stripe
     - 36
     - 3.56
   * - cycles available at the 1.5 target
     - 85.3
     - 1.5
   * - read-channel cycles left at the target
     - 37.3
     -
   * - issue cycles left at the target for stalls, ``LANES`` = 4
     - 53.3
     -

These things lower the rate from the fill bound:

* Read-channel gaps. A read latency longer than the fill can cover (see `Read
  latency tolerance`_), ``axr_arready`` held low, or ``axr_rready`` held low
  while fill writes wait for their banks leaves beats undelivered.
* Bank conflicts. Each cycle that the issue stage holds a beat is a lost issue
  cycle. ``STALL_CYCLES`` counts them.
* Fill-write priority. A fill write that has waited 16 cycles stalls the
  issue stage for one cycle, also counted in ``STALL_CYCLES``. Fill words
  also wait while quads read six of the eight luma banks, and the full write
  buffer then holds ``axr_rready`` low.
* The write-back credit loop described under `Result slots, output and
  write-back`_.
* Stripe starts. The fill loads the next stripe's rows 0 to 10 (528 beats)
  into the slots that the current stripe frees during its last quad rows, in
  frame order like any other rows. When H/2 mod 32 is 0 or 22 to 31, a stripe
  start therefore costs no extra fill time while the read channel keeps
  delivering. For H/2 mod 32 from 1 to 21, some of rows 0 to 10 need slots
  that hold the current stripe's last 11 rows, which only its last quad row
  frees. The fill stops at the first such row, and that row and every later
  one up to row 10 load only after the last quad row, 11 rows when H/2 mod 32
  is 1 to 11 and 22 - (H/2 mod 32) rows from 12 to 21. The next stripe then
  waits about one read latency plus 48 cycles for each of those rows (at
  W = 256 on a still scene with 200 cycles of read latency, 72 cycles from a
  stripe's last beat to the next stripe's first at H = 64 and 128, 742 at
  H = 66 and 80, 512 at H = 96 and 360 at H = 104). The product height is not
  affected. A read-channel gap near the end of
  a stripe shows as waiting at the next stripe's first quad row, counted in
  ``WAIT_CYCLES``.
* Back-pressure on ``pix_ready`` or the AXI write port, through the credits,
  also counted in ``WAIT_CYCLES``.

A frame start is slower than a stripe start, because the first beat waits for
rows 0 to 10 of stripe 0 (at most 11 x 36 = 396 beats) and one read latency.
The throughput figure counts from the first accepted beat, so it leaves that
out.

The 1.5 target carries two 2560 x 2560 cameras at 120 Hz, 1.57 Gpixel/s or
1.43 pixels a cycle, plus 5% for fills and blanking. A product frame at 1.5
pixels a cycle takes 3.97 ms of the 4.17 ms that each of the 240 frames a
second may use.

Measurement
-----------

The testbench counts ``clk_core`` edges. A handshake happens at edge n when
its valid and ready are both high as edge n arrives. A pixel-out beat shows
at edge m when ``pix_valid`` and the beat's ``pix_data`` are driven from edge
m on.

* Workload: a 128 x 128 frame of a textured scene with a moving object,
  seen through a head motion of 1.5 degrees of rotation, a zoom of 1.012 and
  a shift of (2.3, -1.6) pixels, with camera noise of 18 luma and 10 chroma
  codes (standard deviation) and read data 275 cycles after each AR
  (``tests/cases/workload``, ``model/gen_cases.py``).
* Throughput: with the camera and coordinate sources always valid and
  ``pix_ready`` always high, ``pixels_per_cycle = 4 x accepted beats /
  (cycles from the first to the last accepted beat + 1)``. The workload run
  prints it as ``FIGURE pixels_per_cycle``.
* Latency: the edge at which ``pix_valid`` first shows the beat, less the edge
  of the beat's coordinate handshake. A testbench that samples signals at the
  clock edges sees the beat first at edge m + 1, so it takes one cycle off the
  difference of its two samples. The latency run uses sources that cause no
  bank conflict, keeps ``pix_ready`` high, asserts 18 cycles on every beat and
  prints the largest latency as ``FIGURE latency_cycles``. Its frame
  includes the first quad row of every stripe and sources 20 luma rows below
  their quads.

Special cases
-------------

Frame and window edges
~~~~~~~~~~~~~~~~~~~~~~

Sources outside the frame are clamped to its edge by the tap rule, never
rejected. A used tap that lies inside the frame but outside the window
columns or the usable rows makes the pixel's history invalid, so the pixel is
rejected and leaves as the camera value with count 0. A stripe's first quad
rows have fewer rows above them, and window rows below 0 or at and beyond H/2
are never loaded or needed.

History disabled
~~~~~~~~~~~~~~~~

With ``HIST_EN = 0`` the fill issues no reads, every pixel and every chroma
pair is rejected, and the block still writes the history (camera values with
count 0) to the write buffer. Use this for the first frame of a camera, when
no read buffer holds a history yet.

Read and write errors
~~~~~~~~~~~~~~~~~~~~~

A read beat with SLVERR or DECERR marks the window row's luma row (or chroma
row) that its burst belongs to invalid until the slot is refilled, and sets
``STATUS.RD_ERR``. EXOKAY counts as OKAY. A used tap in a marked row makes the
history invalid, so the pixel or pair is rejected. The row still counts as
ready, and the frame completes. A write response with SLVERR or DECERR sets
``STATUS.WR_ERR``, and the frame still completes.

Start and configuration
~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.START`` samples the configuration registers and starts a
frame. START while ``BUSY`` is ignored. START with ``HIST_EN = 1`` and
``RD_LUMA_BASE == WR_LUMA_BASE`` or ``RD_CHROMA_BASE == WR_CHROMA_BASE`` sets
``STATUS.BUF_ERR`` and does not start. The block does not check the frame
size or PITCH, so you must program supported values. The motion tables are not
sampled. A table write during a frame takes effect within a few cycles, and
:doc:`interface` states exactly which beats may see which entry.

Resets
~~~~~~

Each clock domain has its own reset synchronizer (``tnr_reset_sync``). Both
assertion and release pass two flop stages on the raw reset, and a third stage
delays the logic reset by one more cycle. At the first clock edge after the
synchronized reset asserts, every outgoing ready and valid of the domain is
cleared synchronously. The logic behind them is reset one cycle later. No port
therefore takes a transfer while the logic behind it is in reset, and no port
control output changes between clock edges. On release the ports follow the
logic, which holds them low until it runs. Both resets need their clock
running. In ``test_mode`` the raw reset pins drive the resets directly, for
scan control.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Flushes the pipeline, empties the window, drops all AXI state, and
       clears every register and table. Every core-side ready and valid
       stays low until the reset has ended, and ``irq`` falls with the logic
       reset. The AXI peers must be
       reset with the block. The camera source, warp unit and compositor are
       not reset by it, so they must restart at a frame boundary after the
       reset and before the next START. APB accesses during the reset complete
       with PSLVERR, as :doc:`interface` describes.
   * - ``rst_apb_n`` alone
     - Resets only the APB slave. An access in flight may or may not take
       effect, never partly. After the reset an access found already in its
       access phase completes at once with PSLVERR and sends no request to the
       core. The core, its registers and a running frame are not affected.

The APB side learns of a core reset from the core's logic reset through a
two-flop synchronizer in ``clk_apb``, so it sees the core in reset until after
the core's logic runs again. A new request crosses to the core only when the
synchronized acknowledge of the previous one is low.

Clocks, gating and scan
-----------------------

``clk_core`` (909 ps) clocks everything except the APB slave, which runs on
``clk_apb`` (10 ns). The two are asynchronous. An APB access crosses with a
four-phase request and acknowledge. The request passes a two-flop
synchronizer, address, write data and direction wait in APB-side registers
without reset, and read data and error return in core-side registers
qualified by the synchronized acknowledge. The shift mode runs both clocks at
10 ns under the same clock names.

Pipeline stages load only when valid, through ``tnr_clock_gate`` with its
test enable on ``scan_en``. FIFOs, buffers and tables are gated by their write
enables. A gate serves at least 16 flops, so the block has about a hundred
gates, which the flow clones by cluster. Port registers are never gated.

The block has full scan with 16 chains, chains 0 to 14 on ``clk_core`` and
chain 15 on ``clk_apb``, stitched by clock leaf and place after global
placement and again after the clock tree (see Clock tree). Only the synchronizer stages of the two reset synchronizers stay off the
chains, and no chain ends on a flop that samples the other clock domain. In
the shift mode ``test_mode`` hands every flop's reset to the reset pins, and
the tester holds both pins inactive while it shifts, so the shift mode's
constraints hold them at 1. Flops are swapped to
``SDFH`` cells in the flow, and ``DFFHQx4`` is kept out of synthesis.
``scan_out`` is tied to 0 in the RTL and rewired by the flow.

Floorplan
---------

The core is 214 x 214 um, sized from the placed cell area at 46%
utilization (see below). The outline is fixed at RTL freeze and kept near
square. The macros are 16.72 x 42 um
(``fakeram_256x64``) and 16.72 x 84 um (``fakeram_256x128``), with every
signal pin on one vertical edge on M4. In R0 that edge is the west one.

.. list-table::
   :header-rows: 1
   :widths: 18 17 12 53

   * - region
     - x (um)
     - y (um)
     - contents
   * - west band
     - 0 to 25
     - 0 to 214
     - camera and coordinate port registers and the tap unit's front end,
       with the APB slave and reset synchronizers in its south-west corner
   * - west bank column
     - 25 to 41.72
     - 8 to 176.3
     - luma banks 0 to 3 stacked 0.096 um apart, mirrored (MY) so their
       pins face east
   * - centre
     - 41.72 to 182.28
     - 84 to 176
     - issue stage, crossbar at about (112, 115), luma and chroma lanes,
       motion tables and registers
   * - chroma pair
     - 85.28 to 128.72
     - 0 to 84
     - chroma bank 0 (MY, pins east) and chroma bank 1 (R0, pins west) face
       to face across a 10 um channel
   * - beside the chroma pair
     - 41.72 to 85.28 and 128.72 to 182.28
     - 0 to 84
     - camera buffer (west side), result slots (east side)
   * - east bank column
     - 182.28 to 199
     - 8 to 176.3
     - luma banks 4 to 7 stacked 0.096 um apart, R0, pins facing west
   * - east band
     - 199 to 214
     - 0 to 214
     - pixel-out port registers
   * - north strip
     - 0 to 214
     - 176 to 214
     - AXI port registers, fill engine under the read pins (west half),
       write-back buffer under the write pins (east half)

The read data registers of each bank sit in the channel at its pin edge. The
farthest bank is about 140 um from the crossbar. Signals cross the macros on
M5 to M7, which the macros leave free. Keep at least 10 um between facing pin
edges, and put soft blockages over the channel mouths if the placer crowds
them.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``cam_*``, ``crd_*``
     - 204
     - M4
   * - east
     - ``pix_*``
     - 74
     - M4
   * - north, west half
     - ``axr_*``
     - 188
     - M5
   * - north, east half
     - ``axw_*``
     - 190
     - M5
   * - south, from the west end
     - ``clk_core`` at the south-west corner, ``clk_apb``, ``rst_core_n``,
       ``rst_apb_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``apb_*``, ``irq``
     - 120
     - M5

The port registers of the west and east edges sit in the bands between the
edge and the bank columns, so no M4 pin route has to cross a macro. The
banks of a column stand two M4 tracks apart, because abutting banks put each
upper bank's lowest read-data pin, 0.048 um above its edge, within the 0.072
um wide-metal spacing of the bank below, and the router left exactly those
six violations on a layout with abutting banks (``runs/full_third.rst``). Signals
route on M1 to M7. M8 and M9 carry the chip's power grid over the block.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization counts standard cells, tap cells and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 8 x ``fakeram_256x64`` at 16.72 x 42 um
     - 5,618
   * - 2 x ``fakeram_256x128`` at 16.72 x 84 um
     - 2,809
   * - standard cells at the first placement (``runs/placement_first.rst``)
     - 12,422
   * - total
     - 20,849
   * - core at 46% (20,849 / 0.46)
     - 45,324, a square of 212.9 um

The side is rounded up to 214 um (3,963 sites of 0.054 um by 793 rows of
0.27 um, so 214.00 x 214.11 um) to leave room for the cells that the timing
fixes after the first placement add. The die adds 1.08 um on every side. At
RTL freeze you repeat this sum with the placed cell area of the frozen RTL and
keep the outline if it stays within the check's margin of 4 points. The
outline then does not move again. The second placement on this core gave
45.8% (``runs/placement_second.rst``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 822cc1f. After freeze an RTL change needs a
reason from a report, a review or a failing test, recorded in ``runs/``.

The outline for the frozen netlist comes from its placement with the scan
chains stitched (``runs/full_second.rst``, ``make check-utilization``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 8 x ``fakeram_256x64`` and 2 x ``fakeram_256x128``
     - 8,427
   * - placed standard cells, taps and tie cells (91,967 cells)
     - 13,141
   * - total
     - 21,568
   * - core at 46% (21,568 / 0.46)
     - 46,887, a square of 216.5 um
   * - the 214.00 x 214.11 um core
     - 45,820, at 47.1%

The frozen netlist fills the 214 um core to 47.1%, 1.1 points over the 46%
that sizes it and inside the 4-point margin, so the outline stays as it is:
core 214.00 x 214.11 um at (1.08, 1.08), die 216.162 x 216.27 um. A core of
216.54 um (4,010 sites by 802 rows) would give exactly 46%.

Timing budget
~~~~~~~~~~~~~

The tightest stage is the crossbar, from the read data registers beside a
bank to the crossbar registers at the centre. The figures for the registers
come from the kit's SS Liberty for ``SDFHx1`` LVT.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - crossbar stage
     - ps
   * - clock period
     - 909
   * - less setup uncertainty
     - 882
   * - less 5% OCV (882 / 1.05), the path's un-derated delay
     - 840
   * - less clock to output of the launch register (40 ps clock slew, 6 fF)
     - 746
   * - less setup of the capture register
     - 716
   * - less an allowance for skew between the bank-side and centre registers
     - 656
   * - left for up to 140 um of wire and the 32:1 select
     - about 650

The SRAM gives 218 ps from clock to data in its typical-only Liberty, and
10% more with the derate for such views, 240 ps. Registering the read data
beside the macro keeps those 240 ps out of the crossbar stage, which would
otherwise keep about 410 ps. The SRAM inputs need 50 ps of setup and 50 ps of
hold, so hold at the SRAM inputs needs 50 ps at every corner. The bilinear
and blend multipliers (12 x 9 and 13 x 9 bits) take two stages each.

At the ports the budgets count from the mean clock arrival at the port
registers, which sit within 45 ps of it.

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside, before OCV (ps)
   * - camera, coordinates
     - 360
     - 522
   * - compositor
     - 410
     - 472
   * - AXI read and write
     - 500
     - 382
   * - APB (10 ns clock)
     - 5,000
     - 4,973

The AXI handshake qualifiers that enable the 128-bit capture registers have
the least room, so those registers sit in the north strip under their pins.
Flops use LVT and clock cells SLVT, and SLVT is kept to 28% of the cells.

Clock tree
~~~~~~~~~~

The clock enters at the south-west corner, beside the clock generator. The
insertion delay is held to 350 ps at the latest flop at SS with the 5% late
derate, so the library delays add to 333 ps at most, the port's BUFx2 driving
cell included. The tree is built to an allocation of its portions. The
allocation guides the build and is no limit: the limits are the insertion at
the latest flop and the skew at the port registers. The released tree's
portions are the largest of each at SS on the extracted layout (release
1.1's run, ``runs/release_110_third.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 44

   * - portion
     - allocation at SS (ps)
     - released tree at SS (ps)
     - structure
   * - port driver and trunk
     - 115
     - 100.1
     - four BUFx16f buffers about 107 um apart, placed by
       ``flow/pre_cts.tcl`` along the south edge under the west bank column,
       north in the channel beside the chroma pair, and east to the
       centroid of the sinks; wires 0.16 um wide on M6 and M7
   * - root to the gates and ungated clusters
     - 130
     - 178.7
     - a tree built by script from the leaves up, each buffer loaded to
       about 45 fF: BUFx12f leaf buffers over at most 24 sinks within
       24 um, then BUFx16f levels of four to eight; leaf and level-2
       buffers at least 1 um from the macros, so that they may sit in the
       chroma pair's channel, and the levels above at least 6 um
   * - clock gate
     - 45
     - 42.8
     - ICG sized by the flops it drives: ICGx3 up to 6, ICGx4 up to 12,
       ICGx5 up to 20, ICGx8DC above
   * - gate to its flops
     - 35
     - 30.0
     - no buffer; each gate or clone drives at most 32 flops within 20 um

The root-to-gate portion runs 49 ps over its allocation after three tree
structures (``runs/clock_tree_trials.rst``). The largest value of each
portion comes from a different flop, so the portions do not add up to the
insertion: the latest flop arrives at 336.2 ps with the derate, which leaves
13.8 ps to the 350 ps limit, and the port registers' skew is 34.5 ps
against 80 ps. The chroma banks' registers in the pair's channel are driven
by level-2 buffers inside the channel.

Every clock gate whose flops spread beyond one cluster is cloned after
global placement (``flow/clock_gates.tcl``). Each clone drives one cluster,
sits at its centroid and shares the original's enable and test enable, so
the netlist's function is unchanged and the proof covers the clones. The
tree's cells are SLVT, which is about 3% of the cells against the 28%
limit. Flops stay LVT. The stock tree builder is not used for ``clk_core``,
because its binary tree puts a buffer at every branch and took six to seven
levels, about 212 ps, from the root to the gates
(``runs/clock_tree_trials.rst``). It still builds the small ``clk_apb``
tree.

The upper nets, which drive only clock buffers, take the default rule. Only
the trunk takes a wide rule, 0.16 um on M6 and M7, the widest step of their
width table short of the power straps. Global routing keeps the
clock nets that do not drive registers on M5 to M7.

The macros' clock pins are taken off the tree while it is built. Each is
then joined one buffer level above its port registers' gate clone, so that
the SRAM leads its port registers by a buffer and a gate. Joined at the
gate's input the lead was about 21 ps at FF, too little for the 50 ps of
hold at the SRAM inputs.

Scan chains follow the clock. Within 10 um tiles taken along a Hilbert curve,
the flops behind gates come first and the ungated ones last, each grouped
by clock leaf. A link between leaves then launches from the later clock into
the earlier one wherever it can, which needs no hold repair. Every
``clk_core`` chain starts and ends on an ungated register near the scan
pins, because ``scan_in`` and ``scan_out`` are budgeted ports whose registers
must lie within 45 ps of the port registers' mean arrival. A chain head
late in that window leaves its scan input little hold, so the flow repairs
the core scan inputs to 20 ps more hold than sign-off asks. The chains are
stitched after global placement and again by leaf after the tree.

The targets are 350 ps insertion delay at the latest flop and 80 ps skew at
the port registers at SS, TT and FF. The clock script fails on either, and on
any figure that it cannot read. It reports each portion against its
allocation after the tree and on the extracted layout, with the overrun in
ps, as a report line.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has the kit's M1 and M2 rails, M5 and M6 straps and M7 straps, with
M8 and M9 carrying the chip's grid over the block. M5 straps over each macro
reach its M4 supply pins. The chip's bumps over the block feed both rails.
They are 16 um pads at a 50 um pitch for each rail, with VSS offset 25 um from
VDD. For the drop analysis the VDD pads are taken at (12.5 + 50i, 25 + 50j) um
and each VSS pad 25 um east of a VDD pad. Each bump feeds along the M9
straps under its whole pad, because a single feed point per bump would not
carry the block's current within the limit.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - item
     - value
   * - supply at the typical corner, where static drop is judged
     - 0.70 V
   * - limit on each rail (3%)
     - 21 mV
   * - macro power, 8 x 3 mW + 2 x 5 mW
     - 34 mW
   * - macro power density over the 200 x 200 um core
     - 0.85 W/mm2
   * - west bank column, 4 x 3 mW in 16.72 x 168 um
     - 12 mW, 17 mA
   * - logic power
     - from the workload on the first placed netlist
   * - bumps over the 216 x 216 um die
     - 20 VDD (the fifth column stands across the east edge) and 16 VSS
   * - current a VSS bump at 134 mW (34 mW of macros and 100 mW of logic)
     - 12 mA

With 60 to 100 mW of logic the drop comes near the 3% limit, so the strap
pitch and widths are set from the power of the first placed netlist. The
block is one level, so the whole limit is its own. The sign-off drop check
measures it at the workload's power.
