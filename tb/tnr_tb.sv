// Denoiser top-level testbench

`timescale 1ns/1ps

// verilator lint_off ZERODLY

module tnr_tb;

  // Register map
  `include "tb/tnr_tb_registers.svh"

  // Positions in params.hex
  localparam int P_WIDTH = 0;
  localparam int P_HEIGHT = 1;
  localparam int P_HIST_EN = 2;
  localparam int P_LUMA_SHIFT = 3;
  localparam int P_CHROMA_SHIFT = 4;
  localparam int P_REJECT_LEVEL = 5;
  localparam int P_PITCH = 6;
  localparam int P_RD_LUMA_LO = 7;
  localparam int P_RD_LUMA_HI = 8;
  localparam int P_RD_CHROMA_LO = 9;
  localparam int P_RD_CHROMA_HI = 10;
  localparam int P_WR_LUMA_LO = 11;
  localparam int P_WR_LUMA_HI = 12;
  localparam int P_WR_CHROMA_LO = 13;
  localparam int P_WR_CHROMA_HI = 14;
  localparam int P_BEATS = 15;
  localparam int P_READ_LATENCY = 16;
  localparam int P_ERR_COUNT = 17;
  localparam int P_ERR_FIRST = 18;

  // Limits of the specification
  localparam int LATENCY_BOUND = 18;
  localparam int RESET_PORT_EDGES = 3;
  localparam int RESET_RELEASE_EDGES = 2;
  localparam int BREADY_EDGES = 5;
  localparam int TABLE_EFFECT_CYCLES = 8;
  localparam int COUNTER_SLACK = 4;

  localparam logic [39:0] MEMORY_ORIGIN = 40'h10_0000_0000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MISMATCH_REPORTS = 5;

  // Frame that the bench builds itself, with 512 window rows in each of two stripes
  localparam string TALL_CASE = "window_tall";
  localparam int TALL_WIDTH = 128;
  localparam int TALL_HEIGHT = 1024;

  // Frame that the bench builds itself, whose only issue hold is the chroma queue's, in one
  // stripe of 11 window rows that all load before the first beat
  localparam string CHROMA_CASE = "chroma_stall";
  localparam int CHROMA_WIDTH = 64;
  localparam int CHROMA_HEIGHT = 22;

  // AXI responses, from the memory model
  logic         axr_arready;
  logic         axr_rvalid;
  logic [127:0] axr_rdata;
  logic [1:0]   axr_rresp;
  logic         axr_rlast;
  logic         axw_awready;
  logic         axw_wready;
  logic         axw_bvalid;
  logic [1:0]   axw_bresp;

  // APB requests, from the bus master
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  // Clocks, the remaining pins and the block
  `include "tb/tnr_tb_dut.svh"

  // Case data
  string        test_name = "workload";
  string        case_name = "";
  string        case_root = "tests/cases";
  string        case_dir = "";
  logic [31:0]  params [int];
  logic [7:0]   luma_table [int];
  logic [7:0]   chroma_table [int];
  logic [7:0]   luma_table2 [int];
  logic [71:0]  cam_beats [int];
  logic [127:0] crd_beats [int];
  logic [71:0]  pix_expect [int];
  logic [71:0]  pix_expect2 [int];
  logic [127:0] mem_out [longint];
  logic [127:0] mem_out2 [longint];
  logic [31:0]  count_max_values [int];
  logic [31:0]  frame_count_max = COUNT_MAX_RESET;
  int unsigned  beats = 0;
  int unsigned  frame_width = 0;
  int unsigned  frame_height = 0;
  int unsigned  offer_period = 1;
  int unsigned  seed = 1;
  logic [39:0]  rd_luma_base = '0;
  logic [39:0]  rd_chroma_base = '0;
  logic [39:0]  wr_luma_base = '0;
  logic [39:0]  wr_chroma_base = '0;

  // Bench state
  bit           monitor_enable = 0;
  bit           edge_check_enable = 0;
  bit           transfers_forbidden = 0;
  bit           reads_forbidden = 0;
  bit           pixels_allowed = 0;
  bit           latency_check = 0;
  bit           table_mode = 0;
  bit           frame_running = 0;
  bit           bready_expected = 0;
  bit           idle_expected = 0;
  int unsigned  write_bursts_seen = 0;
  longint       core_edge = 0;
  longint       apb_edge = 0;
  int unsigned  progress = 0;
  int unsigned  random_state = 32'h9E37_79B9;
  longint       frame_end_edge = 0;
  bit           irq_marks_done = 1;
  logic         irq_before = 1'b0;
  int unsigned  irq_falls = 0;
  int unsigned  irq_clear_writes = 0;
  logic [31:0]  count_max_held = COUNT_MAX_RESET;

  // Window run state
  bit           soft_checks = 0;
  int unsigned  case_mismatches = 0;
  logic [7:0]   luma_written [64] = '{default: 8'h00};
  logic [7:0]   chroma_written [64] = '{default: 8'h00};

  // Source state
  bit           source_enable = 0;
  bit           source_gaps = 0;
  bit           source_restart = 0;
  int unsigned  source_interval = 1;
  int unsigned  source_index = 0;
  int unsigned  accepted = 0;
  longint       first_accept_edge = 0;
  longint       last_accept_edge = 0;
  longint       accept_edge_of [int];
  bit           count_blocked = 0;
  int unsigned  blocked_cycles = 0;
  int unsigned  blocked_at_last = 0;
  int unsigned  blocked_episodes = 0;
  int unsigned  episodes_at_last = 0;
  bit           blocked_before = 0;

  // Sink state
  bit           sink_random = 0;
  int unsigned  pix_index = 0;
  bit           pix_held = 0;
  logic [71:0]  pix_held_data = '0;
  int           max_latency = 0;
  longint       shown_edge_of [int];
  logic [71:0]  pix_received [int];
  byte          beat_class [int];
  longint       table_start_edge = 0;
  longint       table_end_edge = 0;
  logic [31:0]  pattern_list [3] = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h1234_5678};

  // Stream and sink patterns
  localparam int CAM_PATTERN = 0;
  localparam int CRD_PATTERN = 1;
  localparam int PIX_PATTERN = 2;
  int unsigned  pattern_percent [3] = '{100, 100, 100};
  bit           pattern_high [3] = '{1, 1, 1};
  int unsigned  pattern_left [3] = '{0, 0, 0};
  int unsigned  pattern_state = 32'h2F6B_4D1B;

  // Source frame ends
  bit           source_carry = 0;
  bit           source_stop = 0;
  bit           sources_carried = 0;

  // Port monitor state
  int unsigned  lanes = 4;
  bit           port_enable = 0;
  bit           port_frame_open = 0;
  bit           port_closed = 0;
  bit           port_start_done = 0;
  int unsigned  port_frame = 0;
  int unsigned  port_beats = 0;
  int unsigned  port_held = 0;
  int unsigned  port_held_late = 0;
  longint       port_last_edge = 0;
  logic [31:0]  stall_read = '0;
  logic [31:0]  wait_read = '0;

  tnr_tb_apb_master apb (
    .clk     (clk_apb),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  tnr_tb_axi_memory memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (axr_arvalid),
    .arready (axr_arready),
    .araddr  (axr_araddr),
    .arlen   (axr_arlen),
    .arsize  (axr_arsize),
    .arburst (axr_arburst),
    .rvalid  (axr_rvalid),
    .rready  (axr_rready),
    .rdata   (axr_rdata),
    .rresp   (axr_rresp),
    .rlast   (axr_rlast),
    .awvalid (axw_awvalid),
    .awready (axw_awready),
    .awaddr  (axw_awaddr),
    .awlen   (axw_awlen),
    .awsize  (axw_awsize),
    .awburst (axw_awburst),
    .wvalid  (axw_wvalid),
    .wready  (axw_wready),
    .wdata   (axw_wdata),
    .wlast   (axw_wlast),
    .bvalid  (axw_bvalid),
    .bready  (axw_bready),
    .bresp   (axw_bresp)
  );

  task automatic fail(input string text);
    $display("BENCH FAIL %s (test %s, case %s, core cycle %0d)", text, test_name, case_name, core_edge);
    $fatal(1);
  endtask

  // Fail on a data mismatch, or in the window run count it and go on with the case
  task automatic mismatch(input string text);
    if (!soft_checks)
      fail(text);
    case_mismatches++;
    if (case_mismatches <= MISMATCH_REPORTS)
      $display("[%0d] MISMATCH %s (case %s)", core_edge, text, case_name);
  endtask

  `include "tb/tnr_tb_random.svh"

  // Name a beat by its place in the frame
  function automatic string beat_place(input int unsigned index);
    int unsigned per_stripe = frame_height / 2 * 32;
    if (per_stripe == 0)
      return "";
    return $sformatf("stripe %0d quad row %0d column %0d", index / per_stripe, index % per_stripe / 32, index % 32);
  endfunction

  // Step the pattern generator
  function automatic int unsigned next_pattern();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    return pattern_state;
  endfunction

  // Set a pattern's share of high edges
  task automatic set_pattern(input int index, input int unsigned percent);
    if (percent != 100 && (percent < 50 || percent > 66))
      fail($sformatf("pattern %0d set to %0d%%, outside 50 to 66%% and not 100%%", index, percent));
    pattern_percent[index] = percent;
    pattern_high[index] = 1;
    pattern_left[index] = 0;
  endtask

  // Step a pattern by one edge and return its level
  // High runs last 1 to 3 edges. A low run lasts 1 edge, or 1 to 3 with the probability that
  // gives the pattern its share, so both run lengths stay within 1 to 3 from 50 to 66 percent.
  function automatic bit pattern_step(input int index);
    int unsigned low_mean;
    if (pattern_percent[index] >= 100)
      return 1'b1;
    if (pattern_left[index] == 0) begin
      pattern_high[index] = !pattern_high[index];
      if (pattern_high[index]) begin
        pattern_left[index] = 1 + next_pattern() % 3;
      end else begin
        low_mean = 200 * (100 - pattern_percent[index]) / pattern_percent[index];
        pattern_left[index] = next_pattern() % 100 < low_mean - 100 ? 1 + next_pattern() % 3 : 1;
      end
    end
    pattern_left[index]--;
    return pattern_high[index];
  endfunction

  // Count clock edges
  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  always @(posedge clk_apb)
    apb_edge <= apb_edge + 1;

  // Decide whether a source offers its next beat this cycle
  function automatic bit source_offers();
    if (!source_enable || source_index > beats || (source_stop && source_index == beats))
      return 1'b0;
    if (source_interval > 1 && core_edge % longint'(source_interval) != 0)
      return 1'b0;
    return !source_gaps || next_random() % 4 != 0;
  endfunction

  // Drive the camera and coordinate sources
  always @(posedge clk_core) begin
    logic transfer;
    bit cam_willing;
    bit crd_willing;
    transfer = cam_valid && crd_valid && cam_ready === 1'b1;
    cam_willing = pattern_step(CAM_PATTERN);
    crd_willing = pattern_step(CRD_PATTERN);
    if (monitor_enable) begin
      if ($isunknown({cam_ready, crd_ready}))
        fail($sformatf("cam_ready or crd_ready is unknown (%b %b)", cam_ready, crd_ready));
      if (cam_ready !== crd_ready)
        fail($sformatf("cam_ready %b differs from crd_ready %b", cam_ready, crd_ready));
    end
    if (count_blocked && cam_valid && crd_valid && cam_ready !== 1'b1) begin
      blocked_cycles++;
      if (!blocked_before)
        blocked_episodes++;
      blocked_before = 1;
    end else begin
      blocked_before = 0;
    end
    if (transfer) begin
      if (transfers_forbidden)
        fail($sformatf("beat %0d was taken while the block must take none", source_index));
      if (source_index >= beats)
        fail($sformatf("a beat beyond the frame's %0d beats was taken", beats));
      accept_edge_of[source_index] = core_edge;
      if (accepted == 0)
        first_accept_edge = core_edge;
      last_accept_edge = core_edge;
      accepted++;
      if (accepted == beats) begin
        blocked_at_last = blocked_cycles;
        episodes_at_last = blocked_episodes;
      end
      source_index++;
      progress++;

      // Offer the next frame's first quad from the next edge on
      if (source_carry && source_index == beats)
        source_index = 0;
    end

    if (source_restart) begin
      source_restart = 0;
      source_index = 0;
      cam_valid <= 1'b0;
      crd_valid <= 1'b0;
    end else begin
      if (!cam_valid || transfer) begin
        if (cam_willing && source_offers()) begin
          cam_valid <= 1'b1;
          cam_data <= source_index < beats ? cam_beats[source_index] : ~cam_beats[0];
        end else begin
          cam_valid <= 1'b0;
        end
      end
      if (!crd_valid || transfer) begin
        if (crd_willing && source_offers()) begin
          crd_valid <= 1'b1;
          crd_data <= source_index < beats ? crd_beats[source_index] : crd_beats[0];
        end else begin
          crd_valid <= 1'b0;
        end
      end
    end
  end

  // Compare one pixel-out beat with the expected files
  task automatic check_pixel(input int unsigned index, input logic [71:0] data);
    logic [71:0] old_beat;
    logic [71:0] new_beat;
    byte kind;
    if (index >= beats)
      fail($sformatf("pixel beat %0d is beyond the frame's %0d beats (got %018h)", index, beats, data));
    old_beat = pix_expect[index];
    if (!table_mode) begin
      if (data !== old_beat)
        mismatch($sformatf("pixel beat %0d (%s): expected %018h got %018h", index, beat_place(index), old_beat,
                           data));
      return;
    end

    // Classify the beat around the table write
    new_beat = pix_expect2[index];
    if (table_start_edge == 0 || shown_edge_of[index] < table_start_edge)
      kind = 0;
    else if (table_end_edge != 0 && accept_edge_of[index] >= table_end_edge + longint'(TABLE_EFFECT_CYCLES))
      kind = 2;
    else
      kind = 1;
    beat_class[index] = kind;
    pix_received[index] = data;
    if (kind == 0 && data !== old_beat)
      fail($sformatf("pixel beat %0d (%s), shown before the table write: expected %018h got %018h", index,
                     beat_place(index), old_beat, data));
    if (kind == 2 && data !== new_beat)
      fail($sformatf("pixel beat %0d (%s), accepted after the table write: expected %018h got %018h", index,
                     beat_place(index), new_beat, data));
    for (int field = 0; field < 6; field++) begin
      if (data[12*field +: 12] !== old_beat[12*field +: 12] && data[12*field +: 12] !== new_beat[12*field +: 12])
        fail($sformatf("pixel beat %0d (%s) field %0d, near the table write: expected %03h or %03h got %03h",
                       index, beat_place(index), field, old_beat[12*field +: 12], new_beat[12*field +: 12],
                       data[12*field +: 12]));
    end
  endtask

  // Take and check the pixel-out stream
  always @(posedge clk_core) begin
    int latency;
    if (monitor_enable) begin
      if ($isunknown(pix_valid))
        fail("pix_valid is unknown");
      if (pix_held && (pix_valid !== 1'b1 || pix_data !== pix_held_data))
        fail($sformatf("pixel beat %0d dropped or changed while pix_ready was low (held %018h, now valid %b data %018h)",
                       pix_index, pix_held_data, pix_valid, pix_data));
      if (pix_valid && !pix_held) begin
        if (!pixels_allowed)
          fail($sformatf("pix_valid rose while no pixel beat may leave (data %018h)", pix_data));
        if (!accept_edge_of.exists(pix_index))
          fail($sformatf("pixel beat %0d left before it was accepted (data %018h)", pix_index, pix_data));
        latency = int'(core_edge - 1 - accept_edge_of[pix_index]);
        shown_edge_of[pix_index] = core_edge - 1;
        if (latency > max_latency)
          max_latency = latency;
        if (latency_check && latency > LATENCY_BOUND)
          fail($sformatf("pixel beat %0d (%s) took %0d cycles, above the bound of %0d", pix_index,
                         beat_place(pix_index), latency, LATENCY_BOUND));
      end
      if (pix_valid && pix_ready) begin
        check_pixel(pix_index, pix_data);
        pix_index++;
        progress++;
        if (pix_index % 1024 == 0)
          $display("[%0d] %0d pixel beats checked", core_edge, pix_index);
      end
      pix_held = pix_valid && !pix_ready;
      pix_held_data = pix_data;
    end else begin
      pix_held = 0;
    end
    pix_ready <= sink_random ? next_random() % 3 != 0 : pattern_step(PIX_PATTERN);
  end

  // Check the remaining port controls
  always @(posedge clk_core) begin
    if (monitor_enable) begin
      if ($isunknown({axr_arvalid, axr_rready, axw_awvalid, axw_wvalid, axw_bready, irq}))
        fail("an AXI valid or ready or irq is unknown");
      if (reads_forbidden && axr_arvalid)
        fail($sformatf("read request at 0x%010h while history is off", axr_araddr));
      if (bready_expected && axw_bready !== 1'b1)
        fail("axw_bready is low while the core is out of reset");
      if (idle_expected && {cam_ready, crd_ready, pix_valid, axr_arvalid, axw_awvalid, axw_wvalid} !== 6'b0)
        fail($sformatf("outside a frame a ready or valid is high (cam %b crd %b pix %b ar %b aw %b w %b)", cam_ready,
                       crd_ready, pix_valid, axr_arvalid, axw_awvalid, axw_wvalid));
      if (axw_awvalid && axw_awready)
        check_write_order(axw_awaddr);
    end
  end

  // Name a count of edges
  function automatic string edges_text(input longint edges);
    return edges == 1 ? "1 edge" : $sformatf("%0d edges", edges);
  endfunction

  // Count each frame's beats and held-off edges at the ports
  // A frame opens as its START write begins and closes at its last beat. From then on until
  // the next START the readies must stay low and no beat may transfer.
  always @(posedge clk_core) begin
    bit offered;
    bit taken;
    if (port_enable) begin
      offered = cam_valid === 1'b1 && crd_valid === 1'b1;
      taken = offered && cam_ready === 1'b1;
      if (taken && !port_frame_open) begin
        if (port_frame == 0)
          fail("a beat was taken before the first START");
        fail($sformatf("beat %0d of frame %0d was taken %s after the frame's last beat, before the next START",
                       port_beats + 1, port_frame, edges_text(core_edge - port_last_edge)));
      end
      if (port_closed && cam_ready !== 1'b0) begin
        if (port_frame == 0)
          fail($sformatf("the readies are %b before the first START", cam_ready));
        fail($sformatf("the readies are %b %s after frame %0d's last beat, before the next START", cam_ready,
                       edges_text(core_edge - port_last_edge), port_frame));
      end
      if (port_frame_open && taken) begin
        port_beats++;
        if (port_beats == beats) begin
          port_frame_open = 0;
          port_closed = 1;
          port_last_edge = core_edge;
        end
      end else if (port_frame_open && offered) begin
        port_held++;
        if (port_start_done)
          port_held_late++;
      end
    end
  end

  // Check that write bursts follow the half rows in frame order
  task automatic check_write_order(input logic [39:0] address);
    int unsigned half_rows;
    int unsigned group;
    int unsigned stripe;
    int unsigned quad_row;
    int unsigned x0;
    logic [39:0] expected;
    string what;
    half_rows = frame_height;
    group = write_bursts_seen / 3;
    stripe = group / half_rows;
    quad_row = group % half_rows / 2;
    x0 = 64 * stripe + 32 * (group % 2);
    case (write_bursts_seen % 3)
      0: begin
        expected = wr_luma_base + 40'(2 * quad_row * params[P_PITCH] + 2 * x0);
        what = "upper luma row";
      end
      1: begin
        expected = wr_luma_base + 40'((2 * quad_row + 1) * params[P_PITCH] + 2 * x0);
        what = "lower luma row";
      end
      default: begin
        expected = wr_chroma_base + 40'(quad_row * params[P_PITCH] + 2 * x0);
        what = "chroma row";
      end
    endcase
    if (address !== expected)
      fail($sformatf("write burst %0d went to 0x%010h, expected the %s of stripe %0d quad row %0d columns %0d to %0d at 0x%010h",
                     write_bursts_seen, address, what, stripe, quad_row, x0, x0 + 31, expected));
    write_bursts_seen++;
  endtask

  // Check that the frame ends only after its last pixel and response
  always @(posedge irq) begin
    if (frame_running && monitor_enable && irq_marks_done) begin
      if (pix_index != beats)
        fail($sformatf("irq rose with %0d of %0d pixel beats out", pix_index, beats));
      if (memory.pending_writes() != "")
        fail($sformatf("irq rose with writes outstanding: %s", memory.pending_writes()));
    end
  end

  // Count the writes that may clear an irq source, at their setup phase
  always @(posedge clk_apb) begin
    if (apb_psel && !apb_penable && apb_pwrite && (apb_paddr[11:2] == STATUS[11:2] || apb_paddr[11:2] == IRQ_ENABLE[11:2]))
      irq_clear_writes++;
  end

  // Check that irq falls at most once for each STATUS or IRQ_ENABLE write outside a core reset
  // Only such a write clears a set STATUS bit or its enable, and each write acts once.
  always @(posedge clk_core) begin
    if (monitor_enable && irq_before === 1'b1 && irq === 1'b0) begin
      irq_falls++;
      if (irq_falls > irq_clear_writes)
        fail($sformatf("irq fell %0d times, more than the %0d writes to STATUS or IRQ_ENABLE that may clear it",
                       irq_falls, irq_clear_writes));
    end
    irq_before = irq;
  end

  // Check that port controls change only at clock edges
  realtime last_core_edge_time = 0;
  realtime last_apb_edge_time = 0;
  logic [7:0] core_controls;
  assign core_controls = {cam_ready, crd_ready, pix_valid, axr_arvalid, axr_rready, axw_awvalid, axw_wvalid,
                          axw_bready};

  always @(posedge clk_core)
    last_core_edge_time = $realtime;

  always @(posedge clk_apb)
    last_apb_edge_time = $realtime;

  always @(core_controls) begin
    if (edge_check_enable && $realtime != last_core_edge_time)
      fail($sformatf("core port controls changed to %08b at %0.3f ns, between clock edges", core_controls,
                     $realtime));
  end

  always @(apb_pready) begin
    if (edge_check_enable && $realtime != last_apb_edge_time)
      fail($sformatf("apb_pready changed to %b at %0.3f ns, between clock edges", apb_pready, $realtime));
  end

  // Fail a run that stops making progress
  initial begin
    int unsigned last_progress;
    int unsigned idle;
    last_progress = 0;
    idle = 0;
    forever begin
      @(posedge clk_core);
      if (progress + memory.activity + apb.completed != last_progress) begin
        last_progress = progress + memory.activity + apb.completed;
        idle = 0;
      end else begin
        idle++;
        if (idle > WATCHDOG_CYCLES)
          fail($sformatf("no progress for %0d cycles (%0d beats accepted, %0d pixel beats out, %0d reads pending, writes: %s)",
                         WATCHDOG_CYCLES, accepted, pix_index, memory.pending_reads(), memory.pending_writes()));
      end
    end
  end

  // Drop what an earlier case loaded or built
  task automatic forget_case();
    params.delete();
    luma_table.delete();
    chroma_table.delete();
    cam_beats.delete();
    crd_beats.delete();
    pix_expect.delete();
    mem_out.delete();
    luma_table2.delete();
    pix_expect2.delete();
    mem_out2.delete();
    count_max_values.delete();
    memory.words.delete();
    memory.written.delete();
    memory.moved_from.delete();
    memory.moved_to.delete();
    memory.moved_bytes.delete();
  endtask

  // Take the buffer bases from the case's registers
  task automatic take_bases();
    rd_luma_base = {params[P_RD_LUMA_HI][7:0], params[P_RD_LUMA_LO]};
    rd_chroma_base = {params[P_RD_CHROMA_HI][7:0], params[P_RD_CHROMA_LO]};
    wr_luma_base = {params[P_WR_LUMA_HI][7:0], params[P_WR_LUMA_LO]};
    wr_chroma_base = {params[P_WR_CHROMA_HI][7:0], params[P_WR_CHROMA_LO]};
  endtask

  // Give the memory the case's layout and read latency, with no error bursts
  task automatic configure_memory();
    memory.configure(frame_width, frame_height, params[P_PITCH], rd_luma_base, rd_chroma_base, wr_luma_base,
                     wr_chroma_base);
    memory.read_latency = params[P_READ_LATENCY];
    memory.error_addresses.delete();
  endtask

  // Set the registers and zero tables of a frame that the bench builds
  task automatic set_built_case(input int unsigned width, input int unsigned height, input logic [31:0] rd_chroma_low,
                                input logic [31:0] wr_luma_low, input logic [31:0] wr_chroma_low);
    params[P_WIDTH] = width;
    params[P_HEIGHT] = height;
    params[P_HIST_EN] = 1;
    params[P_LUMA_SHIFT] = 2;
    params[P_CHROMA_SHIFT] = 2;
    params[P_REJECT_LEVEL] = 255;
    params[P_PITCH] = 2 * width;
    params[P_RD_LUMA_LO] = 32'h0000_0040;
    params[P_RD_CHROMA_LO] = rd_chroma_low;
    params[P_WR_LUMA_LO] = wr_luma_low;
    params[P_WR_CHROMA_LO] = wr_chroma_low;
    params[P_RD_LUMA_HI] = 32'h10;
    params[P_RD_CHROMA_HI] = 32'h10;
    params[P_WR_LUMA_HI] = 32'h10;
    params[P_WR_CHROMA_HI] = 32'h10;
    params[P_BEATS] = width * height / 4;
    params[P_READ_LATENCY] = 40;
    params[P_ERR_COUNT] = 0;
    for (int entry = 0; entry < 64; entry++) begin
      luma_table[entry] = 8'h00;
      chroma_table[entry] = 8'h00;
    end
    frame_width = width;
    frame_height = height;
    beats = params[P_BEATS];
    offer_period = 1;
    frame_count_max = COUNT_MAX_RESET;
    take_bases();
  endtask

  // Load a case directory
  task automatic load_case(input string name);
    case_dir = {case_root, "/", name};
    $display("[%0d] loading case %s", core_edge, case_dir);

    forget_case();

    $readmemh({case_dir, "/params.hex"}, params);
    if (params.size() < P_ERR_FIRST || !params.exists(P_ERR_COUNT))
      fail($sformatf("%s/params.hex holds %0d words, fewer than %0d", case_dir, params.size(), P_ERR_FIRST));
    $readmemh({case_dir, "/luma_table.hex"}, luma_table);
    $readmemh({case_dir, "/chroma_table.hex"}, chroma_table);
    $readmemh({case_dir, "/cam.hex"}, cam_beats);
    $readmemh({case_dir, "/crd.hex"}, crd_beats);
    $readmemh({case_dir, "/pix.hex"}, pix_expect);
    $readmemh({case_dir, "/mem_out.hex"}, mem_out);
    memory.load({case_dir, "/mem_in.hex"});
    frame_width = params[P_WIDTH];
    frame_height = params[P_HEIGHT];
    beats = params[P_BEATS];
    if (beats != frame_width * frame_height / 4)
      fail($sformatf("case beats %0d do not match a %0d x %0d frame", beats, frame_width, frame_height));
    if (cam_beats.size() != beats || crd_beats.size() != beats || pix_expect.size() != beats)
      fail($sformatf("case files hold %0d camera, %0d coordinate and %0d pixel beats, not %0d", cam_beats.size(),
                     crd_beats.size(), pix_expect.size(), beats));
    if (luma_table.size() != 64 || chroma_table.size() != 64)
      fail("a case table does not hold 64 entries");
    if (mem_out.size() == 0)
      fail("mem_out.hex holds no words");
    take_bases();
    configure_memory();
    for (int index = 0; index < int'(params[P_ERR_COUNT]); index++)
      memory.error_addresses.push_back(params[P_ERR_FIRST + index]);

    // Take the offer period after the error addresses, 1 when the case has none
    offer_period = 1;
    if (params.exists(P_ERR_FIRST + int'(params[P_ERR_COUNT])))
      offer_period = params[P_ERR_FIRST + int'(params[P_ERR_COUNT])];
    if (offer_period == 0)
      fail($sformatf("%s/params.hex gives an offer period of 0", case_dir));
    load_count_max();
    $display("[%0d] case %s: %0d x %0d, %0d beats, history %0d, read latency %0d, %0d error bursts, %0d output words",
             core_edge, name, frame_width, frame_height, beats, params[P_HIST_EN], params[P_READ_LATENCY],
             params[P_ERR_COUNT], mem_out.size());
    if (offer_period != 1)
      $display("[%0d] case %s: sources offer a beat at every %0d edges", core_edge, name, offer_period);
    if (count_max_values.size() != 0)
      $display("[%0d] case %s: COUNT_MAX %0d in frame 1 of %0d", core_edge, name, count_max_values[0],
               count_max_values.size());
  endtask

  // Take COUNT_MAX of each frame from count_max.hex, or run one frame at the reset value
  task automatic load_count_max();
    int file;
    count_max_values.delete();
    file = $fopen({case_dir, "/count_max.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({case_dir, "/count_max.hex"}, count_max_values);
      if (count_max_values.size() == 0)
        fail($sformatf("%s/count_max.hex holds no value", case_dir));
      foreach (count_max_values[frame])
        if ((count_max_values[frame] & ~COUNT_MAX_MASK) != 0)
          fail($sformatf("%s/count_max.hex gives %0d for frame %0d, beyond the 4-bit field", case_dir,
                         count_max_values[frame], frame + 1));
    end
    frame_count_max = count_max_values.size() != 0 ? count_max_values[0] : COUNT_MAX_RESET;
  endtask

  // Load the second frame of a case, which reads the first frame's write buffers and writes its read buffers
  task automatic load_second_frame();
    logic [39:0] luma_base;
    logic [39:0] chroma_base;
    cam_beats.delete();
    crd_beats.delete();
    pix_expect.delete();
    mem_out.delete();
    $readmemh({case_dir, "/second_cam.hex"}, cam_beats);
    $readmemh({case_dir, "/second_crd.hex"}, crd_beats);
    $readmemh({case_dir, "/second_pix.hex"}, pix_expect);
    $readmemh({case_dir, "/second_mem_out.hex"}, mem_out);
    if (cam_beats.size() != beats || crd_beats.size() != beats || pix_expect.size() != beats || mem_out.size() == 0)
      fail($sformatf("second frame files hold %0d camera, %0d coordinate, %0d pixel beats and %0d output words",
                     cam_beats.size(), crd_beats.size(), pix_expect.size(), mem_out.size()));
    luma_base = rd_luma_base;
    chroma_base = rd_chroma_base;
    rd_luma_base = wr_luma_base;
    rd_chroma_base = wr_chroma_base;
    wr_luma_base = luma_base;
    wr_chroma_base = chroma_base;
    memory.configure(frame_width, frame_height, params[P_PITCH], rd_luma_base, rd_chroma_base, wr_luma_base,
                     wr_chroma_base);

    // Keep the first frame's words, which are the second frame's history, and judge only new writes
    memory.written.delete();
    frame_count_max = count_max_values[1];
    $display("[%0d] second frame loaded: reads 0x%010h and 0x%010h, writes 0x%010h and 0x%010h, %0d output words",
             core_edge, rd_luma_base, rd_chroma_base, wr_luma_base, wr_chroma_base, mem_out.size());
  endtask

  // Give the tall frame's history words
  function automatic logic [15:0] tall_luma(input int unsigned x, input int unsigned y);
    logic [3:0] count;
    logic [11:0] value;
    count = 4'(1 + (5 * x + 11 * y) % 14);
    value = 12'(256 + (1103 * x + 2917 * y + 61 * (x ^ y)) % 3584);
    return {count, value};
  endfunction

  function automatic logic [27:0] tall_chroma(input int unsigned cx, input int unsigned cy);
    logic [3:0] count;
    logic [11:0] cb;
    logic [11:0] cr;
    count = 4'(1 + (3 * cx + 7 * cy) % 14);
    cb = 12'(256 + (1511 * cx + 733 * cy + 97) % 3584);
    cr = 12'(256 + (389 * cx + 1999 * cy + 11) % 3584);
    return {count, cr, cb};
  endfunction

  function automatic longint tall_word(input logic [39:0] address);
    return longint'(64'(address - MEMORY_ORIGIN) >> 4);
  endfunction

  // Build the tall frame as a loaded case
  task automatic build_tall_case();
    build_still_case(TALL_CASE, TALL_WIDTH, TALL_HEIGHT, 1, 40);
  endtask

  // Build a still frame as a loaded case
  // Every source lies on its own pixel and every camera value equals the history there, so
  // each pixel leaves unchanged and stores its history count plus one. A tap of a wrong window
  // row or word changes the pixel, because blend factors stay at 128 or below. With history
  // off each pixel leaves as the camera value and stores count 0.
  task automatic build_still_case(input string name, input int unsigned width, input int unsigned height,
                                  input bit history, input int unsigned read_latency);
    logic [39:0] row_address;
    logic [127:0] word_in;
    logic [127:0] word_out;
    logic [15:0] luma;
    logic [27:0] chroma;
    logic [11:0] lumas [4];
    int unsigned x0;
    int unsigned pitch;
    int unsigned index;
    $display("[%0d] building case %s: %0d x %0d, history %0d, sources on the pixels, camera equal to the history",
             core_edge, name, width, height, history);
    forget_case();

    set_built_case(width, height, 32'h0004_0080, 32'h0008_00C0, 32'h000C_0100);
    params[P_HIST_EN] = 32'(history);
    params[P_READ_LATENCY] = read_latency;
    pitch = params[P_PITCH];

    // Fill the read buffers and expect each history word back with its count plus one
    for (int unsigned y = 0; y < height; y++) begin
      row_address = 40'(y * pitch);
      for (int unsigned x = 0; x < width; x += 8) begin
        for (int unsigned part = 0; part < 8; part++) begin
          luma = tall_luma(x + part, y);
          word_in[16*part +: 16] = luma;
          word_out[16*part +: 16] = {history ? luma[15:12] + 4'd1 : 4'd0, luma[11:0]};
        end
        memory.words[tall_word(rd_luma_base + row_address + 40'(2 * x))] = word_in;
        mem_out[tall_word(wr_luma_base + row_address + 40'(2 * x))] = word_out;
      end
    end
    for (int unsigned cy = 0; cy < height / 2; cy++) begin
      row_address = 40'(cy * pitch);
      for (int unsigned cx = 0; cx < width / 2; cx += 4) begin
        word_in = '0;
        word_out = '0;
        for (int unsigned part = 0; part < 4; part++) begin
          chroma = tall_chroma(cx + part, cy);
          word_in[32*part +: 28] = chroma;
          word_out[32*part +: 28] = {history ? chroma[27:24] + 4'd1 : 4'd0, chroma[23:0]};
        end
        memory.words[tall_word(rd_chroma_base + row_address + 40'(4 * cx))] = word_in;
        mem_out[tall_word(wr_chroma_base + row_address + 40'(4 * cx))] = word_out;
      end
    end

    // Send each quad with its sources on its own pixels
    index = 0;
    for (int unsigned stripe = 0; stripe < width / 64; stripe++) begin
      for (int unsigned quad_row = 0; quad_row < height / 2; quad_row++) begin
        for (int unsigned column = 0; column < 32; column++) begin
          x0 = 64 * stripe + 2 * column;
          for (int unsigned pixel = 0; pixel < 4; pixel++) begin
            luma = tall_luma(x0 + pixel % 2, 2 * quad_row + pixel / 2);
            lumas[pixel] = luma[11:0];
            crd_beats[index][32*pixel +: 32] = {16'(16 * (2 * quad_row + pixel / 2)), 16'(16 * (x0 + pixel % 2))};
          end
          chroma = tall_chroma(x0 / 2, quad_row);
          cam_beats[index] = {chroma[23:0], lumas[3], lumas[2], lumas[1], lumas[0]};
          pix_expect[index] = cam_beats[index];
          index++;
        end
      end
    end

    configure_memory();
    $display("[%0d] case %s: %0d beats, %0d output words", core_edge, name, beats, mem_out.size());
  endtask

  // Place every pixel of a quad on one luma source, stepping by 16 columns from quad to quad
  // All four pixels read one luma word, so luma never conflicts. The chroma footprint then
  // lies at chroma x = 8X - 4 (fraction 12) and straddles two words of one bank, and the
  // next quad's two words are others, so no quad finds a word in the chroma word cache.
  function automatic int unsigned chroma_case_x(input int unsigned column);
    return 8 + 16 * (column % 4);
  endfunction

  function automatic int unsigned chroma_case_y(input int unsigned quad_row);
    return 2 * quad_row + 1;
  endfunction

  // Give the chroma word columns that a quad's footprint reads
  function automatic int unsigned chroma_case_word(input int unsigned column);
    return (chroma_case_x(column) / 2 - 1) / 4;
  endfunction

  // Build the chroma stall frame as a loaded case
  // Camera values equal the interpolated history, so every pixel leaves as its history and
  // stores the history count plus one, as in the tall frame.
  task automatic build_chroma_case();
    logic [15:0] quad_luma [int];
    logic [27:0] quad_chroma [int];
    logic [27:0] taps [4];
    logic [127:0] word_in;
    logic [127:0] word_out;
    logic [15:0] luma;
    logic [11:0] cb;
    logic [11:0] cr;
    logic [3:0] count;
    int unsigned weights [4];
    int unsigned source_x;
    int unsigned source_y;
    int unsigned chroma_x;
    int unsigned chroma_y;
    int unsigned below;
    int unsigned pitch;
    int unsigned index;
    int unsigned cb_sum;
    int unsigned cr_sum;
    $display("[%0d] building case %s: %0d x %0d, each quad on one luma source, chroma straddling two words",
             core_edge, CHROMA_CASE, CHROMA_WIDTH, CHROMA_HEIGHT);
    forget_case();

    set_built_case(CHROMA_WIDTH, CHROMA_HEIGHT, 32'h0000_2080, 32'h0000_40C0, 32'h0000_6100);
    pitch = params[P_PITCH];

    // Send each quad with its four pixels on one source and its camera equal to the history
    // Chroma sits at fraction 12 across and 4 down, with weights 48, 144, 16 and 48.
    weights = '{48, 144, 16, 48};
    index = 0;
    for (int unsigned quad_row = 0; quad_row < CHROMA_HEIGHT / 2; quad_row++) begin
      for (int unsigned column = 0; column < 32; column++) begin
        source_x = chroma_case_x(column);
        source_y = chroma_case_y(quad_row);
        luma = tall_luma(source_x, source_y);
        chroma_x = source_x / 2 - 1;
        chroma_y = quad_row;
        below = chroma_y + 1 < CHROMA_HEIGHT / 2 ? chroma_y + 1 : chroma_y;
        taps[0] = tall_chroma(chroma_x, chroma_y);
        taps[1] = tall_chroma(chroma_x + 1, chroma_y);
        taps[2] = tall_chroma(chroma_x, below);
        taps[3] = tall_chroma(chroma_x + 1, below);
        cb_sum = 128;
        cr_sum = 128;
        count = 4'd15;
        for (int tap = 0; tap < 4; tap++) begin
          cb_sum += weights[tap] * int'(taps[tap][11:0]);
          cr_sum += weights[tap] * int'(taps[tap][23:12]);
          if (taps[tap][27:24] < count)
            count = taps[tap][27:24];
        end
        cb = 12'(cb_sum >> 8);
        cr = 12'(cr_sum >> 8);
        for (int pixel = 0; pixel < 4; pixel++)
          crd_beats[index][32*pixel +: 32] = {16'(16 * source_y), 16'(16 * source_x)};
        cam_beats[index] = {cr, cb, {4{luma[11:0]}}};
        pix_expect[index] = cam_beats[index];
        quad_luma[index] = {luma[15:12] + 4'd1, luma[11:0]};
        quad_chroma[index] = {count + 4'd1, cr, cb};
        index++;
      end
    end

    // Fill the read buffers with the tall frame's history, and expect each pixel and pair back
    // with its quad's history and count plus one
    for (int unsigned y = 0; y < CHROMA_HEIGHT; y++) begin
      for (int unsigned x = 0; x < CHROMA_WIDTH; x += 8) begin
        for (int unsigned part = 0; part < 8; part++) begin
          word_in[16*part +: 16] = tall_luma(x + part, y);
          word_out[16*part +: 16] = quad_luma[y / 2 * 32 + (x + part) / 2];
        end
        memory.words[tall_word(rd_luma_base + 40'(y * pitch + 2 * x))] = word_in;
        mem_out[tall_word(wr_luma_base + 40'(y * pitch + 2 * x))] = word_out;
      end
    end
    for (int unsigned cy = 0; cy < CHROMA_HEIGHT / 2; cy++) begin
      for (int unsigned cx = 0; cx < CHROMA_WIDTH / 2; cx += 4) begin
        word_in = '0;
        word_out = '0;
        for (int unsigned part = 0; part < 4; part++) begin
          word_in[32*part +: 28] = tall_chroma(cx + part, cy);
          word_out[32*part +: 28] = quad_chroma[cy * 32 + cx + part];
        end
        memory.words[tall_word(rd_chroma_base + 40'(cy * pitch + 4 * cx))] = word_in;
        mem_out[tall_word(wr_chroma_base + 40'(cy * pitch + 4 * cx))] = word_out;
      end
    end

    configure_memory();
    $display("[%0d] case %s: %0d beats, %0d output words", core_edge, CHROMA_CASE, beats, mem_out.size());
  endtask

  task automatic load_second_table();
    $readmemh({case_dir, "/luma_table2.hex"}, luma_table2);
    $readmemh({case_dir, "/pix2.hex"}, pix_expect2);
    $readmemh({case_dir, "/mem_out2.hex"}, mem_out2);
    if (luma_table2.size() != 64 || pix_expect2.size() != beats)
      fail("luma_table2.hex or pix2.hex has the wrong size");
  endtask

  // APB accesses
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb.access(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("APB write of %08h to 0x%03h answered PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb.access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h answered PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  // Reset both domains at the start of the run
  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    wait_core(24);
    wait_apb(6);
    #0.37;
    rst_core_n = 1'b1;
    #2.1;
    rst_apb_n = 1'b1;
    wait_apb(2);
    monitor_enable = 1;
    edge_check_enable = 1;
    memory.check_enable = 1;
    wait_apb(6);
    bready_expected = 1;
    idle_expected = 1;
    $display("[%0d] reset done", core_edge);
  endtask

  // Program the frame registers and tables of the loaded case
  task automatic program_frame(input bit second_table);
    $display("[%0d] programming registers and tables", core_edge);
    program_registers();
    for (int index = 0; index < 64; index++) begin
      apb_write(LUMA_TABLE + 12'(4 * index), {24'h0, second_table ? luma_table2[index] : luma_table[index]});
      apb_write(CHROMA_TABLE + 12'(4 * index), {24'h0, chroma_table[index]});
    end
    apb_write(IRQ_ENABLE, DONE);
  endtask

  // Program the frame size, motion, pitch and buffer registers of the loaded case
  task automatic program_registers();
    apb_write(FRAME_SIZE, {4'h0, params[P_HEIGHT][11:0], 4'h0, params[P_WIDTH][11:0]});
    apb_write(MOTION, {8'h00, params[P_REJECT_LEVEL][7:0], 4'h0, params[P_CHROMA_SHIFT][3:0], 4'h0,
                       params[P_LUMA_SHIFT][3:0]});
    apb_write(PITCH, params[P_PITCH]);
    apb_write(RD_LUMA_BASE_LO, rd_luma_base[31:0]);
    apb_write(RD_LUMA_BASE_HI, {24'h0, rd_luma_base[39:32]});
    apb_write(RD_CHROMA_BASE_LO, rd_chroma_base[31:0]);
    apb_write(RD_CHROMA_BASE_HI, {24'h0, rd_chroma_base[39:32]});
    apb_write(WR_LUMA_BASE_LO, wr_luma_base[31:0]);
    apb_write(WR_LUMA_BASE_HI, {24'h0, wr_luma_base[39:32]});
    apb_write(WR_CHROMA_BASE_LO, wr_chroma_base[31:0]);
    apb_write(WR_CHROMA_BASE_HI, {24'h0, wr_chroma_base[39:32]});

    // Leave COUNT_MAX alone while it holds the frame's value, so that cases without one never write it
    if (frame_count_max !== count_max_held)
      write_count_max(frame_count_max);
  endtask

  task automatic write_count_max(input logic [31:0] value);
    apb_write(COUNT_MAX, value);
    count_max_held = value & COUNT_MAX_MASK;
  endtask

  // Move the four planes across 8 MB and 4 GB boundaries, so that the address carries of the
  // fill and the write-back take effect within the frame
  task automatic move_buffers();
    longint unsigned luma_bytes;
    longint unsigned chroma_bytes;
    logic [39:0] moved [4];
    luma_bytes = 64'(frame_height) * 64'(params[P_PITCH]);
    chroma_bytes = 64'(frame_height / 2) * 64'(params[P_PITCH]);
    moved[0] = 40'h10_0080_0000 - 40'(luma_bytes / 2 / 64 * 64);
    moved[1] = 40'h12_0000_0000 - 40'(chroma_bytes / 2 / 64 * 64);
    moved[2] = 40'h11_0000_0000 - 40'(luma_bytes / 2 / 64 * 64);
    moved[3] = 40'h11_0080_0000 - 40'(chroma_bytes / 2 / 64 * 64);
    memory.move_plane(rd_luma_base, moved[0], luma_bytes);
    memory.move_plane(rd_chroma_base, moved[1], chroma_bytes);
    memory.move_plane(wr_luma_base, moved[2], luma_bytes);
    memory.move_plane(wr_chroma_base, moved[3], chroma_bytes);
    rd_luma_base = moved[0];
    rd_chroma_base = moved[1];
    wr_luma_base = moved[2];
    wr_chroma_base = moved[3];
    memory.configure(frame_width, frame_height, params[P_PITCH], rd_luma_base, rd_chroma_base, wr_luma_base,
                     wr_chroma_base);
    $display("[%0d] buffers moved: read luma 0x%010h, read chroma 0x%010h, write luma 0x%010h, write chroma 0x%010h",
             core_edge, rd_luma_base, rd_chroma_base, wr_luma_base, wr_chroma_base);
  endtask

  // Clear the stream bookkeeping before a frame, and restart the sources
  task automatic clear_streams();
    clear_bookkeeping();
    source_restart = 1;
    wait_core(2);
  endtask

  // Clear the stream bookkeeping alone, keeping a quad that the sources offer
  task automatic clear_bookkeeping();
    accepted = 0;
    pix_index = 0;
    max_latency = 0;
    accept_edge_of.delete();
    shown_edge_of.delete();
    pix_received.delete();
    beat_class.delete();
    write_bursts_seen = 0;
  endtask

  // Start the frame and its sources
  task automatic start_frame();
    logic [31:0] control;
    control = START | (params[P_HIST_EN] != 0 ? HIST_EN : 32'h0);
    reads_forbidden = params[P_HIST_EN] == 0;
    pixels_allowed = 1;
    transfers_forbidden = 0;
    frame_running = 1;
    idle_expected = 0;
    $display("[%0d] START (CTRL %08h)", core_edge, control);
    apb_write(CTRL, control);

    // Offer beats once the frame has started, so that every blocked cycle falls inside it
    blocked_cycles = 0;
    blocked_at_last = 0;
    blocked_episodes = 0;
    episodes_at_last = 0;
    count_blocked = 1;
    source_interval = offer_period;
    source_enable = 1;
  endtask

  // Wait for the frame's interrupt and check how it ended
  task automatic finish_frame(input logic [31:0] errors, input int unsigned frames);
    logic [31:0] status;
    while (irq !== 1'b1)
      @(posedge clk_core);
    frame_end_edge = core_edge;
    $display("[%0d] irq: %0d beats accepted, %0d pixel beats checked, %0d read and %0d write bursts", core_edge,
             accepted, pix_index, memory.read_bursts, memory.write_bursts);
    frame_running = 0;
    count_blocked = 0;
    if (accepted != beats)
      fail($sformatf("frame ended after %0d of %0d beats", accepted, beats));
    apb_read(STATUS, status);
    if (status !== (DONE | errors))
      mismatch($sformatf("STATUS reads %08h at the end of the frame, expected %08h", status, DONE | errors));
    idle_expected = 1;
    expect_register(FRAME_COUNT, frames, "frames completed");
    check_counters();
  endtask

  // Hold the stall and wait counters to the cycles the sources saw blocked
  task automatic check_counters();
    logic [31:0] stall;
    logic [31:0] waits;
    apb_read(STALL_CYCLES, stall);
    apb_read(WAIT_CYCLES, waits);
    stall_read = stall;
    wait_read = waits;
    $display("[%0d] STALL_CYCLES %0d, WAIT_CYCLES %0d, blocked offers %0d in %0d stretches (%0d up to the last beat)",
             core_edge, stall, waits, blocked_cycles, blocked_episodes, blocked_at_last);

    // A frame whose first quad was offered before START waits from an edge inside the START
    // write, before the blocked offers are counted, so the port monitor bounds its count instead
    if (sources_carried)
      return;

    // The readies are registered, so the block's count may be off by a cycle at either end of each stretch
    if (waits > blocked_cycles + COUNTER_SLACK + 2 * blocked_episodes)
      fail($sformatf("WAIT_CYCLES is %0d, above the %0d cycles in which both valids were high and no beat was taken",
                     waits, blocked_cycles));
    if (blocked_at_last > waits + stall + COUNTER_SLACK + 2 * episodes_at_last)
      fail($sformatf("%0d cycles offered a beat that was not taken, more than WAIT_CYCLES %0d and STALL_CYCLES %0d together",
                     blocked_at_last, waits, stall));
  endtask

  // Compare the write buffer with mem_out.hex
  task automatic check_memory();
    longint index;
    int unsigned compared;
    logic [39:0] address;
    compared = 0;
    if (mem_out.first(index) != 0) begin
      do begin
        address = MEMORY_ORIGIN + 40'(index * 16);
        if (!memory.written.exists(index))
          mismatch($sformatf("write buffer word at 0x%010h was never written (expected %032h)", address,
                             mem_out[index]));
        else if (table_mode)
          check_table_word(index, address);
        else if (memory.words[index] !== mem_out[index])
          mismatch($sformatf("write buffer word at 0x%010h: expected %032h got %032h", address, mem_out[index],
                             memory.words[index]));
        compared++;
      end while (mem_out.next(index) != 0);
    end
    if (memory.written.first(index) != 0) begin
      do begin
        if (!mem_out.exists(index))
          mismatch($sformatf("word at 0x%010h was written but is not in the expected write buffer",
                             MEMORY_ORIGIN + 40'(index * 16)));
      end while (memory.written.next(index) != 0);
    end
    $display("[%0d] %0d write buffer words match", core_edge, compared);
  endtask

  // Name the beat that wrote a luma pixel or chroma pair
  function automatic int unsigned beat_of(input int unsigned x, input int unsigned quad_row);
    return x / 64 * (frame_height / 2 * 32) + quad_row * 32 + x % 64 / 2;
  endfunction

  // Check a written word whose pixels may have used either luma table
  task automatic check_table_word(input longint index, input logic [39:0] address);
    longint unsigned luma_base;
    longint unsigned chroma_base;
    longint unsigned pitch;
    longint unsigned offset;
    bit luma;
    int unsigned row;
    int unsigned column;
    int unsigned parts;
    int unsigned bits;
    int unsigned x;
    int unsigned beat;
    int unsigned pixel;
    logic [127:0] got;
    logic [127:0] expected;
    logic [127:0] expected2;
    logic [31:0] field;
    logic [31:0] field1;
    logic [31:0] field2;
    got = memory.words[index];
    expected = mem_out[index];
    expected2 = mem_out2.exists(index) ? mem_out2[index] : expected;
    luma_base = 64'(wr_luma_base);
    chroma_base = 64'(wr_chroma_base);
    pitch = 64'(params[P_PITCH]);
    luma = 64'(address) >= luma_base && 64'(address) < luma_base + 64'(frame_height) * pitch;
    offset = 64'(address) - (luma ? luma_base : chroma_base);
    row = int'(offset / pitch);
    parts = luma ? 8 : 4;
    bits = luma ? 16 : 32;
    column = int'(offset % pitch / (luma ? 2 : 4));
    for (int part = 0; part < int'(parts); part++) begin
      x = luma ? column + part : 2 * (column + part);
      beat = beat_of(x, luma ? row / 2 : row);
      pixel = row % 2 * 2 + x % 2;
      field = 32'((got >> (bits * part)) & ((128'h1 << bits) - 1));
      field1 = 32'((expected >> (bits * part)) & ((128'h1 << bits) - 1));
      field2 = 32'((expected2 >> (bits * part)) & ((128'h1 << bits) - 1));
      if (!beat_class.exists(beat))
        fail($sformatf("word at 0x%010h holds a value of beat %0d, which never left", address, beat));
      if (beat_class[beat] == 0 && field !== field1)
        fail($sformatf("%s at 0x%010h part %0d, from a beat before the table write: expected %08h got %08h",
                       luma ? "luma pixel" : "chroma pair", address, part, field1, field));
      if (beat_class[beat] == 2 && field !== field2)
        fail($sformatf("%s at 0x%010h part %0d, from a beat after the table write: expected %08h got %08h",
                       luma ? "luma pixel" : "chroma pair", address, part, field2, field));
      if (field !== field1 && field !== field2)
        fail($sformatf("%s at 0x%010h part %0d, near the table write: expected %08h or %08h got %08h",
                       luma ? "luma pixel" : "chroma pair", address, part, field1, field2, field));
      if (luma && field[11:0] !== pix_received[beat][12*pixel +: 12])
        fail($sformatf("luma pixel (%0d, %0d) at 0x%010h: history value %03h differs from the pixel sent, %03h", x,
                       row, address, field[11:0], pix_received[beat][12*pixel +: 12]));
    end
  endtask

  function automatic real pixels_per_cycle();
    return 4.0 * accepted / real'(last_accept_edge - first_accept_edge + 1);
  endfunction

  // Run one frame of the loaded case and check everything it produced
  task automatic run_frame(input logic [31:0] errors);
    program_frame(0);
    clear_streams();
    start_frame();
    finish_frame(errors, 1);
    check_memory();
  endtask

  // Workload, still, conflict and the other plain frames
  task automatic test_plain_frame();
    if (test_name == "still")
      move_buffers();
    run_frame(32'h0);
    $display("[%0d] pixels per cycle %.3f, maximum latency %0d", core_edge, pixels_per_cycle(), max_latency);
    if (test_name == "workload")
      $display("FIGURE pixels_per_cycle %.3f", pixels_per_cycle());
  endtask

  task automatic test_latency();
    latency_check = 1;
    run_frame(32'h0);
    $display("[%0d] maximum latency %0d cycles over %0d beats", core_edge, max_latency, pix_index);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  task automatic test_conflict();
    run_frame(32'h0);
    $display("[%0d] pixels per cycle %.3f over %0d cycles", core_edge, pixels_per_cycle(),
             last_accept_edge - first_accept_edge + 1);
    apb_write(STATUS, DONE);
    test_chroma_stall();
  endtask

  // Hold STALL_CYCLES to the chroma queue's holds in a frame where nothing else holds the issue
  // Luma never conflicts and every window row loads before the first beat, so no fill write
  // takes a bank during the frame. Every offered cycle up to the last beat that takes no beat
  // is then a wait for credits (WAIT_CYCLES) or a cycle in which stage 1 waits for room in the
  // chroma queue. Each quad's chroma head also waits a cycle for its second word, and the
  // queue takes the next quad meanwhile, so that cycle is no room wait and counts on top.
  task automatic test_chroma_stall();
    logic [31:0] stall;
    logic [31:0] waits;
    longint stretch;
    int unsigned holds;
    source_enable = 0;
    build_chroma_case();
    program_frame(0);
    clear_streams();
    start_frame();
    finish_frame(32'h0, 2);
    check_memory();

    // Count the quads that share no chroma word with the quad before
    holds = 0;
    for (int unsigned index = 0; index < beats; index++) begin
      if (index == 0 || chroma_case_word(index % 32) + 1 < chroma_case_word((index - 1) % 32) ||
          chroma_case_word((index - 1) % 32) + 1 < chroma_case_word(index % 32))
        holds++;
    end

    stretch = last_accept_edge - first_accept_edge + 1;
    apb_read(STALL_CYCLES, stall);
    apb_read(WAIT_CYCLES, waits);
    $display("[%0d] chroma stall frame: STALL_CYCLES %0d, WAIT_CYCLES %0d, %0d blocked offers, %0d held quads, %0d cycles from the first to the last beat",
             core_edge, stall, waits, blocked_at_last, holds, stretch);
    if (longint'(stall) + longint'(waits) + longint'(COUNTER_SLACK) < longint'(blocked_at_last) + longint'(holds))
      fail($sformatf("STALL_CYCLES %0d and WAIT_CYCLES %0d fall short of the %0d blocked offers and the %0d held chroma heads",
                     stall, waits, blocked_at_last, holds));
    if (longint'(stall) > stretch + longint'(COUNTER_SLACK))
      fail($sformatf("STALL_CYCLES is %0d, above the %0d cycles from the first to the last accepted beat", stall,
                     stretch));
  endtask

  task automatic test_backpressure();
    source_gaps = 1;
    sink_random = 1;
    memory.random_delays = 1;
    memory.random_state = seed * 32'h2545_F491 + 1;
    random_state = seed * 32'h9E37_79B9 + 7;
    run_frame(32'h0);
    $display("[%0d] pixels per cycle under back-pressure %.3f", core_edge, pixels_per_cycle());

    // Run the wait count phase, whose sources restart after a core reset
    reset_core_between_phases();
    test_wait_count();
  endtask

  task automatic test_axi_error();
    logic [31:0] read_data;
    int unsigned falls_before;
    int unsigned writes_before;
    memory.write_error_burst = 5;
    program_frame(0);
    clear_streams();
    start_frame();
    wait (accepted >= beats / 4);

    // Clear WR_ERR again and again while every write response fails
    // The irq monitor allows one fall of irq for each clear, however soon a response sets WR_ERR again.
    $display("[%0d] clearing WR_ERR while write responses fail, %0d beats accepted", core_edge, accepted);
    memory.write_errors_all = 1;
    irq_marks_done = 0;
    falls_before = irq_falls;
    writes_before = irq_clear_writes;
    apb_write(IRQ_ENABLE, WR_ERR);
    for (int index = 0; index < 16; index++) begin
      wait_core(5 + 13 * index % 37);
      apb_write(STATUS, WR_ERR);
    end
    apb_write(IRQ_ENABLE, DONE);
    wait_core(8);
    irq_marks_done = 1;
    $display("[%0d] irq fell %0d times in %0d writes to STATUS and IRQ_ENABLE, %0d beats accepted", core_edge,
             irq_falls - falls_before, irq_clear_writes - writes_before, accepted);
    if (irq_falls == falls_before)
      fail("irq never fell while WR_ERR was cleared, so the write responses did not set it");
    if (accepted >= beats)
      fail("the frame ended before WR_ERR was cleared for the last time");
    finish_frame(RD_ERR | WR_ERR, 1);
    check_memory();
    memory.write_errors_all = 0;
    if (memory.error_bursts == 0)
      fail("the block read none of the bursts that answer SLVERR");
    $display("[%0d] %0d read bursts answered SLVERR", core_edge, memory.error_bursts);

    // Check that irq follows the read error
    apb_write(IRQ_ENABLE, RD_ERR);
    apb_write(STATUS, DONE);
    wait_core(8);
    if (irq !== 1'b1)
      fail("irq is low with RD_ERR set and enabled");
    apb_write(STATUS, RD_ERR);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq stays high after RD_ERR was cleared");
    expect_register(STATUS, WR_ERR, "STATUS after clearing RD_ERR and DONE");
    apb_write(IRQ_ENABLE, WR_ERR);
    wait_core(8);
    if (irq !== 1'b1)
      fail("irq is low with WR_ERR set and enabled");
    apb_write(STATUS, WR_ERR);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq stays high after WR_ERR was cleared");
    expect_register(STATUS, 32'h0, "STATUS after clearing every bit");
  endtask

  task automatic test_nohist();
    run_frame(32'h0);
    if (memory.read_bursts != 0)
      fail($sformatf("%0d read bursts with history off", memory.read_bursts));

    // Run the frame end phase, whose sources restart after a core reset
    reset_core_between_phases();
    test_frame_end();
  endtask

  // Open a frame in the port monitor as its START write begins
  task automatic port_open_frame();
    port_frame++;
    port_beats = 0;
    port_held = 0;
    port_held_late = 0;
    port_start_done = 0;
    port_closed = 0;
    port_frame_open = 1;
  endtask

  // Start a port phase after a reset, with the sources restarted and the readies low until START
  task automatic start_port_phase();
    // Quiet the sources, sink and memory
    source_enable = 0;
    source_carry = 0;
    source_stop = 0;
    source_gaps = 0;
    sink_random = 0;
    memory.random_delays = 0;
    memory.response_spread = 0;

    // Seed the patterns, all high
    memory.random_state = seed * 32'h2545_F491 + 3;
    pattern_state = seed * 32'h9E37_79B9 + 11;
    set_pattern(CAM_PATTERN, 100);
    set_pattern(CRD_PATTERN, 100);
    set_pattern(PIX_PATTERN, 100);

    // Restart the sources and watch the ports
    source_restart = 1;
    wait_core(2);
    port_frame = 0;
    port_closed = 1;
    port_enable = 1;
    apb_write(IRQ_ENABLE, DONE);
  endtask

  // Hold a frame's beats and counters to what the port monitor saw
  // At LANES = 4 the issue stage never holds a beat of a still frame, so STALL_CYCLES must
  // read 0 and every held-off edge is a wait. At other lane counts the readies also fall
  // while the pixel queue is full, which neither counter counts, so there WAIT_CYCLES is
  // only held to at most the held-off edges.
  task automatic check_port_frame(input bit exact);
    if (port_beats != beats)
      fail($sformatf("frame %0d took %0d beats at the ports, expected %0d", port_frame, port_beats, beats));
    $display("[%0d] frame %0d: %0d beats, %0d held-off edges from START to the last beat, %0d of them after the START write, WAIT_CYCLES %0d, STALL_CYCLES %0d",
             core_edge, port_frame, port_beats, port_held, port_held_late, wait_read, stall_read);
    if (lanes != 4) begin
      if (wait_read > port_held)
        fail($sformatf("WAIT_CYCLES reads %0d, above the %0d held-off edges from START to frame %0d's last beat",
                       wait_read, port_held, port_frame));
      return;
    end
    if (stall_read != 0)
      fail($sformatf("STALL_CYCLES reads %0d in still frame %0d, expected 0", stall_read, port_frame));
    if (exact && wait_read != port_held)
      fail($sformatf("WAIT_CYCLES reads %0d, expected exactly the %0d held-off edges from START to frame %0d's last beat",
                     wait_read, port_held, port_frame));
    if (!exact && (wait_read < port_held_late || wait_read > port_held))
      fail($sformatf("WAIT_CYCLES reads %0d, outside the %0d held-off edges after the START write and the %0d from its start to frame %0d's last beat",
                     wait_read, port_held_late, port_held, port_frame));
  endtask

  // Run one still frame of a port phase and check its beats and counters at the ports
  // A frame whose sources start after its START write is checked exactly. In a frame whose
  // first quad has been offered since the last frame's end, the block sees START at an edge
  // inside the write that the ports do not show, so its count is held between bounds.
  task automatic run_port_frame(input int unsigned width, input int unsigned height, input bit history,
                                input int unsigned read_latency, input bit carry_next);
    bit carried;
    logic [31:0] status;
    int unsigned frame;
    string start_text;
    string end_text;

    carried = source_carry;
    sources_carried = carried;
    frame = port_frame + 1;
    case_name = $sformatf("still_%0dx%0d", width, height);
    build_still_case(case_name, width, height, history, read_latency);

    // Check what the sources offer before START
    if (carried && (cam_valid !== 1'b1 || crd_valid !== 1'b1 || cam_data !== cam_beats[0] ||
                    crd_data !== crd_beats[0]))
      fail($sformatf("the quad offered since frame %0d's end is not frame %0d's first", frame - 1, frame));
    if (!carried && (cam_valid !== 1'b0 || crd_valid !== 1'b0))
      fail($sformatf("the sources offer a beat before frame %0d, which starts them after START", frame));

    // Program the frame and clear its bookkeeping
    program_registers();
    if (carried) begin
      clear_bookkeeping();
    end else begin
      source_enable = 0;
      clear_streams();
    end
    source_carry = carry_next;
    source_stop = !carry_next;

    start_text = "sources start after START";
    if (carried)
      start_text = "first quad offered since the last frame's end";
    end_text = "nothing";
    if (carry_next)
      end_text = "the next first quad";
    $display("[%0d] frame %0d: %0d x %0d, history %0d, %s, %s offered after the last beat", core_edge, frame, width,
             height, history, start_text, end_text);

    // Start the frame and check it at its end
    port_open_frame();
    start_frame();
    port_start_done = 1;
    apb_read(STATUS, status);
    if ((status & (BUSY | DONE)) == 0)
      fail($sformatf("STATUS reads %08h after START, so START did not start frame %0d", status, frame));
    finish_frame(32'h0, frame);
    check_memory();
    check_port_frame(!carried);

    // Clear DONE for the next frame's irq
    apb_write(STATUS, DONE);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq stays high after DONE was cleared");
  endtask

  // Run frames without history, each offering the next frame's first quad from the edge after
  // its last beat, with the compositor ready half the time and write responses 2 to 12 cycles late
  task automatic test_frame_end();
    int unsigned widths [$];
    int unsigned heights [$];
    widths = '{128, 128, 128, 128, 64, 192, 256, 128, 64, 256, 192, 128, 128, 128, 128, 64};
    heights = '{2, 2, 2, 2, 2, 2, 2, 4, 6, 4, 8, 2, 2, 2, 2, 12};
    start_port_phase();
    set_pattern(PIX_PATTERN, 50);
    memory.response_spread = 10;
    $display("[%0d] frame_end: %0d frames without history, valids high throughout, pix_ready high half the time",
             core_edge, widths.size());
    foreach (widths[index])
      run_port_frame(widths[index], heights[index], 0, 40, 1);
    $display("[%0d] frame_end: %0d frames passed", core_edge, widths.size());
  endtask

  // Run still frames with history, alternately checked exactly and carried over
  // A frame checked exactly offers the next frame's first quad from the edge after its last
  // beat, so the next frame starts with it and offers nothing after its own last beat.
  task automatic run_wait_part(input string title, input int unsigned widths [$], input int unsigned heights [$]);
    $display("[%0d] wait_count: %s, %0d frames", core_edge, title, widths.size());
    foreach (widths[index])
      run_port_frame(widths[index], heights[index], 1, 5, !source_carry);
  endtask

  // Run frames with history whose wait count the port monitor checks, reads answered 5 cycles
  // after each request
  task automatic test_wait_count();
    start_port_phase();

    // Stall the compositor behind sources that always offer
    set_pattern(PIX_PATTERN, 50);
    run_wait_part("128 x 8, pix_ready high half the time", '{128, 128, 128, 128, 128, 128, 128, 128},
                  '{8, 8, 8, 8, 8, 8, 8, 8});

    // Leave gaps in the camera stream before a compositor that is always ready
    set_pattern(CAM_PATTERN, 60);
    set_pattern(PIX_PATTERN, 100);
    run_wait_part("128 to 256 wide, cam_valid high 60% of the time", '{128, 192, 256, 128, 192, 256},
                  '{8, 8, 8, 8, 8, 8});

    // Stall the compositor across short and tall frames
    set_pattern(CAM_PATTERN, 100);
    set_pattern(PIX_PATTERN, 50);
    run_wait_part("64 and 128 wide, 2 to 12 high, pix_ready high half the time",
                  '{64, 128, 64, 128, 64, 128, 128, 64}, '{2, 4, 6, 8, 10, 12, 2, 12});

    // Combine gaps in both sources with a stalling compositor and late write responses
    set_pattern(CAM_PATTERN, 60);
    set_pattern(CRD_PATTERN, 60);
    memory.response_spread = 10;
    run_wait_part("both sources and pix_ready stalling, write responses 2 to 12 cycles late",
                  '{128, 192, 64, 256, 128, 64}, '{6, 4, 8, 2, 10, 4});
    $display("[%0d] wait_count: %0d frames passed", core_edge, port_frame);
  endtask

  // Hold every count the frame wrote to the frame's COUNT_MAX and report how many reached it
  task automatic check_stored_counts();
    longint index;
    longint unsigned address;
    longint unsigned luma_end;
    longint unsigned chroma_end;
    logic [127:0] word;
    logic [3:0] count;
    int unsigned luma_counts;
    int unsigned chroma_counts;
    int unsigned luma_at_ceiling;
    int unsigned chroma_at_ceiling;
    int unsigned highest;
    luma_end = 64'(wr_luma_base) + 64'(frame_height) * 64'(params[P_PITCH]);
    chroma_end = 64'(wr_chroma_base) + 64'(frame_height / 2) * 64'(params[P_PITCH]);
    luma_counts = 0;
    chroma_counts = 0;
    luma_at_ceiling = 0;
    chroma_at_ceiling = 0;
    highest = 0;
    if (memory.written.first(index) != 0) begin
      do begin
        address = 64'(MEMORY_ORIGIN) + 64'(index) * 16;
        word = memory.words[index];
        if (address >= 64'(wr_luma_base) && address < luma_end) begin
          for (int part = 0; part < 8; part++) begin
            count = word[16*part + 12 +: 4];
            luma_counts++;
            luma_at_ceiling += int'(32'(count) == frame_count_max);
            highest = int'(count) > highest ? int'(count) : highest;
            if (32'(count) > frame_count_max)
              mismatch($sformatf("luma word at 0x%010h part %0d stores count %0d, above COUNT_MAX %0d", address, part,
                                 count, frame_count_max));
          end
        end else if (address >= 64'(wr_chroma_base) && address < chroma_end) begin
          for (int part = 0; part < 4; part++) begin
            count = word[32*part + 24 +: 4];
            chroma_counts++;
            chroma_at_ceiling += int'(32'(count) == frame_count_max);
            highest = int'(count) > highest ? int'(count) : highest;
            if (32'(count) > frame_count_max)
              mismatch($sformatf("chroma word at 0x%010h part %0d stores count %0d, above COUNT_MAX %0d", address,
                                 part, count, frame_count_max));
          end
        end
      end while (memory.written.next(index) != 0);
    end
    if (luma_counts != frame_width * frame_height || chroma_counts != frame_width * frame_height / 4)
      fail($sformatf("the frame wrote %0d luma and %0d chroma counts, expected %0d and %0d", luma_counts, chroma_counts,
                     frame_width * frame_height, frame_width * frame_height / 4));
    $display("[%0d] stored counts at most %0d under COUNT_MAX %0d: %0d of %0d luma and %0d of %0d chroma at the ceiling",
             core_edge, highest, frame_count_max, luma_at_ceiling, luma_counts, chroma_at_ceiling, chroma_counts);
  endtask

  // Run each frame of a count ceiling case at its COUNT_MAX; a second frame reads the first's history
  task automatic test_count_max();
    int unsigned frames;
    frames = count_max_values.size();
    if (frames == 0 || frames > 2)
      fail($sformatf("case %s gives COUNT_MAX for %0d frames, expected 1 or 2", case_name, frames));
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX before the first frame");
    for (int unsigned frame = 1; frame <= frames; frame++) begin
      if (frame > 1) begin
        apb_write(STATUS, DONE);
        wait_core(8);
        if (irq !== 1'b0)
          fail("irq stays high after DONE was cleared");
        source_enable = 0;
        load_second_frame();
      end
      $display("[%0d] frame %0d of %0d at COUNT_MAX %0d", core_edge, frame, frames, frame_count_max);
      if (frame == 1)
        program_frame(0);
      else
        program_registers();
      expect_register(COUNT_MAX, frame_count_max, "COUNT_MAX before START");
      clear_streams();
      start_frame();
      finish_frame(32'h0, frame);
      check_memory();
      check_stored_counts();
    end
  endtask

  // Rewrite the luma table in mid-frame
  task automatic run_table_write_frame();
    load_second_table();
    table_mode = 1;
    program_frame(0);
    clear_streams();
    start_frame();
    wait (accepted >= beats / 4);

    // Slow the sources so that beats keep flowing through the write
    source_interval = 8;
    table_start_edge = core_edge;
    $display("[%0d] writing the second luma table at beat %0d", core_edge, accepted);
    for (int index = 0; index < 64; index++)
      apb_write(LUMA_TABLE + 12'(4 * index), {24'h0, luma_table2[index]});
    table_end_edge = core_edge;
    source_interval = 1;
    $display("[%0d] second luma table written at beat %0d", core_edge, accepted);
    if (accepted >= beats)
      fail("the frame ended before the table write did, so no beat used the second table");
    finish_frame(32'h0, 1);
    check_memory();
    report_table_classes();

    // Leave table mode
    table_mode = 0;
    table_start_edge = 0;
    table_end_edge = 0;
  endtask

  // Reset the core between phases
  task automatic reset_core_between_phases();
    $display("[%0d] core reset before the next phase", core_edge);
    source_enable = 0;
    @(posedge clk_core);
    #(core_period_ns * 0.75);
    monitor_enable = 0;
    memory.check_enable = 0;
    bready_expected = 0;
    rst_core_n = 1'b0;
    wait_core(24);
    check_core_controls_low("core reset between phases");
    #(core_period_ns * 0.8);
    rst_core_n = 1'b1;
    wait_core(BREADY_EDGES);
    @(negedge clk_core);
    monitor_enable = 1;
    memory.check_enable = 1;
    bready_expected = 1;
    wait_apb(4);
    expect_register(STATUS, 32'h0, "STATUS after the core reset between phases");
    expect_register(FRAME_COUNT, 32'h0, "FRAME_COUNT after the core reset between phases");
    expect_register(LUMA_TABLE + 12'h0FC, 32'h0, "LUMA_TABLE[63] after the core reset between phases");
    count_max_held = COUNT_MAX_RESET;
  endtask

  // Run every table_write phase
  // The count ceiling cases, which change COUNT_MAX between frames, share this run because
  // sign-off allows at most twelve runs. Each starts from a core reset, as its case expects.
  task automatic test_table_write();
    string names [$];
    int unsigned phases;

    names = '{"count_max_frames", "count_max_lowered", "count_max_zero"};
    phases = names.size() + 1;
    $display("[%0d] phase 1 of %0d: %s, luma table rewritten in mid-frame", core_edge, phases, case_name);
    run_table_write_frame();
    $display("[%0d] phase 1 of %0d: %s passed", core_edge, phases, case_name);

    // Run the count ceiling cases
    foreach (names[index]) begin
      case_name = names[index];
      $display("[%0d] phase %0d of %0d: %s, COUNT_MAX written between frames", core_edge, index + 2, phases,
               case_name);
      reset_core_between_phases();
      load_case(case_name);
      test_count_max();
      $display("[%0d] phase %0d of %0d: %s passed", core_edge, index + 2, phases, case_name);
    end
    $display("[%0d] table_write phases: %0d of %0d passed", core_edge, phases, phases);
  endtask

  task automatic report_table_classes();
    int unsigned counts [3];
    counts = '{0, 0, 0};
    foreach (beat_class[index])
      counts[int'(beat_class[index])]++;
    $display("[%0d] %0d beats before the table write, %0d near it, %0d after it", core_edge, counts[0], counts[1],
             counts[2]);
    if (counts[0] == 0 || counts[2] == 0)
      fail("the table write did not fall inside the frame");
  endtask

  // Check that the core port controls stay low during a core reset
  task automatic check_core_controls_low(input string when);
    if (core_controls !== 8'h00)
      fail($sformatf("%s: core port controls {cam_ready, crd_ready, pix_valid, arvalid, rready, awvalid, wvalid, bready} are %08b, not all low",
                     when, core_controls));
  endtask

  // Reset the core alone in mid-traffic, then run the frame again from its start
  task automatic test_reset_core();
    logic [31:0] data;
    logic error;
    logic [31:0] motion_value;
    logic first_error;
    int unsigned edges;
    int unsigned taken_before;

    program_frame(0);
    clear_streams();
    start_frame();

    // Change COUNT_MAX after START, which the running frame must ignore and the core reset must restore
    write_count_max(32'd6);
    expect_register(COUNT_MAX, 32'd6, "COUNT_MAX written after START");
    $display("[%0d] COUNT_MAX written after START, %0d beats accepted", core_edge, accepted);
    wait (accepted >= beats / 3);
    @(posedge clk_core);
    $display("[%0d] core reset in mid-traffic: %0d beats accepted, %0d pixel beats out, %0d read bursts pending, %0d write bursts done",
             core_edge, accepted, pix_index, memory.pending_reads(), memory.write_bursts);

    // Assert the reset a fraction of a cycle before an edge
    #(core_period_ns * 0.75);
    memory.check_enable = 0;
    monitor_enable = 0;
    frame_running = 0;
    bready_expected = 0;
    rst_core_n = 1'b0;
    taken_before = accepted;

    // Sample the controls at both edges while the reset is held
    edges = 0;
    fork
      begin
        wait_apb(3);
        apb.access(1'b0, STATUS, 32'h0, data, error);
        if (error !== 1'b1 || data !== 32'h0)
          fail($sformatf("APB read during core reset answered PSLVERR %b data %08h, expected PSLVERR with 0", error,
                         data));
        $display("[%0d] APB read during core reset answered PSLVERR", core_edge);
      end
      begin
        repeat (160) begin
          @(posedge clk_core);
          edges++;
          if (edges > RESET_PORT_EDGES)
            check_core_controls_low($sformatf("core reset, edge %0d after assertion", edges));
          if (edges > RESET_PORT_EDGES + 1 && irq !== 1'b0)
            fail($sformatf("irq is %b at edge %0d after core reset assertion", irq, edges));
          if (edges == RESET_PORT_EDGES + 1)
            transfers_forbidden = 1;
          @(negedge clk_core);
          if (edges >= RESET_PORT_EDGES)
            check_core_controls_low($sformatf("core reset, between edges %0d and %0d", edges, edges + 1));
          if (edges >= RESET_PORT_EDGES + 1 && irq !== 1'b0)
            fail($sformatf("irq is %b between edges %0d and %0d after core reset assertion", irq, edges, edges + 1));
        end
      end
    join
    $display("[%0d] %0d beats were taken in the %0d edges before the reset reached the ports", core_edge,
             accepted - taken_before, RESET_PORT_EDGES);

    // Release a fraction of a cycle before an edge, with a beat offered
    @(posedge clk_core);
    #(core_period_ns * 0.8);
    if (cam_valid !== 1'b1 || crd_valid !== 1'b1)
      fail("the sources offer no beat at the end of the core reset");
    rst_core_n = 1'b1;
    motion_value = 32'h00A5_0307;
    fork
      begin
        apb.access(1'b1, MOTION, motion_value, data, first_error);
        $display("[%0d] APB write in the first cycle after core reset answered PSLVERR %b", core_edge, first_error);
      end
      begin
        for (int edge_count = 1; edge_count <= BREADY_EDGES; edge_count++) begin
          @(negedge clk_core);
          if (edge_count <= RESET_RELEASE_EDGES)
            check_core_controls_low($sformatf("core reset release, after edge %0d", edge_count));
          if (edge_count == RESET_RELEASE_EDGES) begin
            monitor_enable = 1;
            memory.check_enable = 1;
            pixels_allowed = 0;
            idle_expected = 1;
          end
        end
        bready_expected = 1;
      end
    join

    // Check that the reset cleared the registers and tables
    wait_apb(4);
    expect_register(MOTION, first_error ? 32'h0 : motion_value, "MOTION after a write in the first cycle after reset");
    expect_register(FRAME_COUNT, 32'h0, "FRAME_COUNT after core reset");
    expect_register(STATUS, 32'h0, "STATUS after core reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
    expect_register(LUMA_TABLE + 12'h010, 32'h0, "LUMA_TABLE[4] after core reset");
    expect_register(CHROMA_TABLE + 12'h0FC, 32'h0, "CHROMA_TABLE[63] after core reset");
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX after core reset");
    count_max_held = COUNT_MAX_RESET;

    // Restart the sources at the frame boundary and run the whole frame
    source_enable = 0;
    memory.forget_writes();
    $display("[%0d] restarting the frame after the core reset", core_edge);
    run_frame(32'h0);
  endtask

  // Check that apb_pready stays low during an APB reset
  task automatic hold_apb_reset(input int cycles, input string when);
    int unsigned edges;
    edges = 0;
    repeat (cycles) begin
      @(posedge clk_apb);
      edges++;
      if (edges > RESET_PORT_EDGES && apb_pready !== 1'b0)
        fail($sformatf("%s: apb_pready is %b at APB edge %0d after reset assertion", when, apb_pready, edges));
      @(negedge clk_apb);
      if (edges >= RESET_PORT_EDGES && apb_pready !== 1'b0)
        fail($sformatf("%s: apb_pready is %b between APB edges %0d and %0d", when, apb_pready, edges, edges + 1));
    end
  endtask

  // Reset the APB slave alone in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    logic [31:0] old_size;
    logic [31:0] new_size;
    logic [31:0] old_motion;
    logic [31:0] new_motion;
    int unsigned accepted_at_reset;

    program_frame(0);
    clear_streams();
    start_frame();

    // Change COUNT_MAX after START, which the running frame must ignore and the APB reset must keep
    write_count_max(32'd6);
    $display("[%0d] COUNT_MAX written after START, %0d beats accepted", core_edge, accepted);
    wait (accepted >= beats / 4);
    old_size = {4'h0, params[P_HEIGHT][11:0], 4'h0, params[P_WIDTH][11:0]};
    new_size = ~old_size & 32'h0FFF_0FFF;
    old_motion = {8'h00, params[P_REJECT_LEVEL][7:0], 4'h0, params[P_CHROMA_SHIFT][3:0], 4'h0,
                  params[P_LUMA_SHIFT][3:0]};
    new_motion = ~old_motion & 32'h00FF_0F0F;

    // Hold a write in its access phase across the reset
    $display("[%0d] APB reset during a write's access phase, %0d beats accepted", core_edge, accepted);
    fork
      begin
        apb.access(1'b1, FRAME_SIZE, new_size, data, error);
        if (error !== 1'b1)
          fail("the write held across the APB reset completed without PSLVERR");
        $display("[%0d] held write completed with PSLVERR after %0d cycles", core_edge, apb.last_wait_cycles);
      end
      begin
        @(posedge apb_penable);
        #0.5;
        rst_apb_n = 1'b0;
        accepted_at_reset = accepted;
        hold_apb_reset(6, "APB reset with a write held");
        #4.5;
        rst_apb_n = 1'b1;
      end
    join
    apb_read(FRAME_SIZE, data);
    if (data !== old_size && data !== new_size)
      fail($sformatf("FRAME_SIZE reads %08h after the held write, neither the old %08h nor the new %08h", data,
                     old_size, new_size));
    $display("[%0d] FRAME_SIZE after the held write: %s value", core_edge, data === new_size ? "new" : "old");
    expect_register(COUNT_MAX, 32'd6, "COUNT_MAX after an APB reset, which leaves the core's registers");
    if (accepted == accepted_at_reset)
      fail("the core took no beat while the APB slave was in reset");

    // Access in the first cycle after an APB reset of an idle bus
    wait_apb(2);
    #1.0;
    rst_apb_n = 1'b0;
    hold_apb_reset(5, "APB reset of an idle bus");
    #4.5;
    rst_apb_n = 1'b1;
    apb.access(1'b1, MOTION, new_motion, data, error);
    if (error !== 1'b1)
      fail("a write whose setup phase fell in the first cycles after the APB reset answered without PSLVERR");
    $display("[%0d] APB write in the first cycle after reset answered PSLVERR", core_edge);
    expect_register(MOTION, old_motion, "MOTION after a write in the first cycle after APB reset");

    // Change the configuration, which the running frame must ignore
    apb_write(MOTION, new_motion);
    apb_write(PITCH, params[P_PITCH] + 32'h40);
    apb_write(WR_LUMA_BASE_LO, params[P_WR_LUMA_LO] ^ 32'h0000_1000);
    apb_write(RD_CHROMA_BASE_LO, params[P_RD_CHROMA_LO] ^ 32'h0000_2000);
    expect_register(MOTION, new_motion, "MOTION written in mid-frame");
    expect_register(PITCH, params[P_PITCH] + 32'h40, "PITCH written in mid-frame");
    expect_register(WR_LUMA_BASE_LO, params[P_WR_LUMA_LO] ^ 32'h0000_1000, "WR_LUMA_BASE_LO written in mid-frame");
    expect_register(RD_CHROMA_BASE_LO, params[P_RD_CHROMA_LO] ^ 32'h0000_2000,
                    "RD_CHROMA_BASE_LO written in mid-frame");
    if (accepted >= beats)
      fail("the frame ended before the configuration writes did");

    finish_frame(32'h0, 1);
    check_memory();
    check_test_mode();
  endtask

  // Check that in test mode the reset pins drive both domains' resets directly
  task automatic check_test_mode();
    logic [31:0] data;
    logic error;
    logic [31:0] motion_value;
    int unsigned edges;

    $display("[%0d] raising test_mode with both reset pins high", core_edge);
    @(negedge clk_apb);
    test_mode = 1'b1;
    motion_value = 32'h0042_0905;
    apb_write(MOTION, motion_value);
    expect_register(MOTION, motion_value, "MOTION written in test mode");

    // Hold a read in its access phase across an APB reset
    fork
      begin
        apb.access(1'b0, MOTION, 32'h0, data, error);
        if (error !== 1'b1 || data !== 32'h0)
          fail($sformatf("the read held across the APB reset in test mode answered PSLVERR %b data %08h, expected PSLVERR with 0",
                         error, data));
      end
      begin
        @(posedge apb_penable);
        #0.5;
        rst_apb_n = 1'b0;
        edges = 0;
        repeat (5) begin
          @(posedge clk_apb);
          edges++;
          @(negedge clk_apb);
          if (apb_pready !== 1'b0)
            fail($sformatf("apb_pready is %b after APB edge %0d of a reset in test mode", apb_pready, edges));
        end
        #4.5;
        rst_apb_n = 1'b1;
      end
    join
    expect_register(MOTION, motion_value, "MOTION after an APB reset in test mode");

    // Reset the core through its pin; its port controls fall at the first edge
    $display("[%0d] core reset in test mode", core_edge);
    @(posedge clk_core);
    #(core_period_ns * 0.75);
    monitor_enable = 0;
    memory.check_enable = 0;
    bready_expected = 0;
    rst_core_n = 1'b0;
    @(negedge clk_core);
    check_core_controls_low("core reset in test mode, after the first edge");
    wait_apb(5);
    @(posedge clk_core);
    #(core_period_ns * 0.8);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    if (axw_bready !== 1'b1)
      fail("axw_bready is low after the first core edge after a reset in test mode");
    monitor_enable = 1;
    memory.check_enable = 1;
    bready_expected = 1;
    wait_apb(4);
    expect_register(MOTION, 32'h0, "MOTION after a core reset in test mode");
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX after a core reset in test mode");
    count_max_held = COUNT_MAX_RESET;

    // Return to function mode
    @(negedge clk_apb);
    test_mode = 1'b0;
    apb_write(MOTION, motion_value);
    expect_register(MOTION, motion_value, "MOTION written after test mode");
    $display("[%0d] test mode resets checked", core_edge);
  endtask

  function automatic logic [31:0] luma_pattern(input int index);
    return (32'(index) * 37 + 11) & 32'hFF;
  endfunction

  function automatic logic [31:0] chroma_pattern(input int index);
    return (32'd255 - 32'(index) * 3) & 32'hFF;
  endfunction

  // Register map, reset values, W1C, unmapped offsets and START rules
  task automatic test_regs();
    logic [31:0] data;
    logic error;
    logic [11:0] rw_address [13];
    logic [31:0] rw_mask [13];
    logic [11:0] unmapped [7];
    logic [31:0] pattern;
    logic [39:0] saved_base;

    // Check reset values
    $display("[%0d] checking reset values", core_edge);
    for (int address = 0; address <= 16'h40; address += 4)
      expect_register(12'(address), 32'h0, "reset value");
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX reset value");
    for (int index = 0; index < 64; index++) begin
      expect_register(LUMA_TABLE + 12'(4 * index), 32'h0, "luma table reset value");
      expect_register(CHROMA_TABLE + 12'(4 * index), 32'h0, "chroma table reset value");
    end
    if (irq !== 1'b0)
      fail("irq is high after reset");

    // Write and read back every read-write register
    $display("[%0d] checking read-write registers", core_edge);
    rw_address = '{IRQ_ENABLE, FRAME_SIZE, MOTION, PITCH, RD_LUMA_BASE_LO, RD_LUMA_BASE_HI, RD_CHROMA_BASE_LO,
                   RD_CHROMA_BASE_HI, WR_LUMA_BASE_LO, WR_LUMA_BASE_HI, WR_CHROMA_BASE_LO, WR_CHROMA_BASE_HI, CTRL};
    rw_mask = '{32'h0000_001E, 32'h0FFF_0FFF, 32'h00FF_0F0F, 32'h0000_FFC0, 32'hFFFF_FFC0, 32'h0000_00FF,
                32'hFFFF_FFC0, 32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF,
                32'h0000_0002};
    for (int index = 0; index < 12; index++) begin
      foreach (pattern_list[item]) begin
        pattern = pattern_list[item] ^ (32'h0101_0101 * index);
        apb_write(rw_address[index], pattern);
        expect_register(rw_address[index], pattern & rw_mask[index], "read back");
      end
      apb_write(rw_address[index], 32'h0);
    end
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX after the other registers were written");

    // Check COUNT_MAX, read-write in bits 3:0 with the upper bits reading 0
    $display("[%0d] checking COUNT_MAX", core_edge);
    foreach (pattern_list[item]) begin
      write_count_max(pattern_list[item]);
      expect_register(COUNT_MAX, pattern_list[item] & COUNT_MAX_MASK, "COUNT_MAX read back");
    end
    for (int value = 0; value < 16; value++) begin
      write_count_max(32'hFFFF_FFF0 | 32'(value));
      expect_register(COUNT_MAX, 32'(value), "COUNT_MAX read back with the upper bits written");
    end
    write_count_max(32'h0000_0010);
    expect_register(COUNT_MAX, 32'h0, "COUNT_MAX after writing bit 4 alone");
    write_count_max(COUNT_MAX_RESET);
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX restored");
    apb_write(CTRL, HIST_EN);
    expect_register(CTRL, HIST_EN, "CTRL with HIST_EN set");
    apb_write(CTRL, 32'h0);
    expect_register(CTRL, 32'h0, "CTRL cleared");
    for (int index = 0; index < 64; index++) begin
      apb_write(LUMA_TABLE + 12'(4 * index), 32'hFFFF_FF00 | luma_pattern(index));
      apb_write(CHROMA_TABLE + 12'(4 * index), 32'h5A5A_5A00 | chroma_pattern(index));
    end
    for (int index = 0; index < 64; index++) begin
      expect_register(LUMA_TABLE + 12'(4 * index), luma_pattern(index), "luma table entry");
      expect_register(CHROMA_TABLE + 12'(4 * index), chroma_pattern(index), "chroma table entry");
    end
    if (irq !== 1'b0)
      fail("irq is high with STATUS clear");

    // Check unmapped offsets
    $display("[%0d] checking unmapped offsets", core_edge);
    unmapped = '{12'h048, 12'h0FC, 12'h100, 12'h3FC, 12'h600, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      apb.access(1'b1, unmapped[index], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1)
        fail($sformatf("write to unmapped offset 0x%03h answered without PSLVERR", unmapped[index]));
      apb.access(1'b0, unmapped[index], 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped offset 0x%03h answered PSLVERR %b data %08h, expected PSLVERR with 0",
                       unmapped[index], error, data));
    end
    expect_register(LUMA_TABLE, luma_pattern(0), "luma table entry 0 after unmapped writes");
    expect_register(CHROMA_TABLE, chroma_pattern(0), "chroma table entry 0 after unmapped writes");
    expect_register(CTRL, 32'h0, "CTRL after unmapped writes");
    expect_register(COUNT_MAX, COUNT_MAX_RESET, "COUNT_MAX after unmapped writes");

    // Check the read-only registers ignore writes without an error
    apb_write(FRAME_COUNT, 32'hFFFF_FFFF);
    apb_write(STALL_CYCLES, 32'hFFFF_FFFF);
    apb_write(WAIT_CYCLES, 32'hFFFF_FFFF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    expect_register(FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    expect_register(STALL_CYCLES, 32'h0, "STALL_CYCLES after a write");
    expect_register(WAIT_CYCLES, 32'h0, "WAIT_CYCLES after a write");
    expect_register(STATUS, 32'h0, "STATUS after writing ones");

    // Check START with equal buffers
    $display("[%0d] checking START with equal read and write buffers", core_edge);
    program_frame(0);
    apb_write(IRQ_ENABLE, BUF_ERR);
    clear_streams();
    source_enable = 1;
    transfers_forbidden = 1;
    pixels_allowed = 0;
    reads_forbidden = 1;
    apb_write(RD_LUMA_BASE_LO, params[P_WR_LUMA_LO]);
    apb_write(RD_LUMA_BASE_HI, params[P_WR_LUMA_HI]);
    apb_write(CTRL, START | HIST_EN);
    wait_core(40);
    expect_register(STATUS, BUF_ERR, "STATUS after START with equal luma buffers");
    if (irq !== 1'b1)
      fail("irq is low with BUF_ERR set and enabled");
    apb_write(IRQ_ENABLE, DONE);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq is high with BUF_ERR set but disabled");
    apb_write(IRQ_ENABLE, BUF_ERR);
    wait_core(8);
    if (irq !== 1'b1)
      fail("irq is low after BUF_ERR was enabled again");
    apb_write(STATUS, DONE | RD_ERR | WR_ERR | BUSY);
    expect_register(STATUS, BUF_ERR, "STATUS after clearing other bits");
    apb_write(STATUS, BUF_ERR);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq stays high after BUF_ERR was cleared");
    expect_register(STATUS, 32'h0, "STATUS after clearing BUF_ERR");

    apb_write(RD_LUMA_BASE_LO, params[P_RD_LUMA_LO]);
    apb_write(RD_LUMA_BASE_HI, params[P_RD_LUMA_HI]);
    apb_write(RD_CHROMA_BASE_LO, params[P_WR_CHROMA_LO]);
    apb_write(RD_CHROMA_BASE_HI, params[P_WR_CHROMA_HI]);
    apb_write(CTRL, START | HIST_EN);
    wait_core(40);
    expect_register(STATUS, BUF_ERR, "STATUS after START with equal chroma buffers");
    apb_write(STATUS, BUF_ERR);
    apb_write(RD_CHROMA_BASE_LO, params[P_RD_CHROMA_LO]);
    apb_write(RD_CHROMA_BASE_HI, params[P_RD_CHROMA_HI]);
    if (accepted != 0 || memory.read_bursts != 0)
      fail("START with equal buffers started a frame");
    expect_register(FRAME_COUNT, 32'h0, "FRAME_COUNT after refused starts");

    // Run a frame with a second START while busy
    $display("[%0d] running a frame with START while busy", core_edge);
    apb_write(IRQ_ENABLE, DONE);
    source_enable = 0;
    clear_streams();
    start_frame();
    wait (accepted >= beats / 2);
    source_enable = 0;
    wait_core(100);
    expect_register(STATUS, BUSY, "STATUS in mid-frame");
    apb_write(CTRL, START | HIST_EN);
    wait_core(40);
    expect_register(STATUS, BUSY, "STATUS after START while busy");
    expect_register(CTRL, HIST_EN, "CTRL after START while busy");
    source_enable = 1;
    finish_frame(32'h0, 1);
    check_memory();
    wait_core(200);
    expect_register(STATUS, DONE, "STATUS after the frame");
    apb_write(STATUS, DONE);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq stays high after DONE was cleared");

    // Run a second frame with equal buffers and history off
    if (params[P_HIST_EN] == 0) begin
      $display("[%0d] running a second frame with equal buffers and history off", core_edge);
      saved_base = {params[P_WR_LUMA_HI][7:0], params[P_WR_LUMA_LO]};
      apb_write(RD_LUMA_BASE_LO, saved_base[31:0]);
      apb_write(RD_LUMA_BASE_HI, {24'h0, saved_base[39:32]});
      memory.forget_writes();
      clear_streams();
      start_frame();
      finish_frame(32'h0, 2);
      check_memory();
    end
  endtask

  // Program a window case, writing only the table entries that differ from what the block holds
  task automatic program_window_case();
    int unsigned entries;
    entries = 0;
    program_registers();
    for (int index = 0; index < 64; index++) begin
      if (luma_table[index] !== luma_written[index]) begin
        apb_write(LUMA_TABLE + 12'(4 * index), {24'h0, luma_table[index]});
        luma_written[index] = luma_table[index];
        entries++;
      end
      if (chroma_table[index] !== chroma_written[index]) begin
        apb_write(CHROMA_TABLE + 12'(4 * index), {24'h0, chroma_table[index]});
        chroma_written[index] = chroma_table[index];
        entries++;
      end
    end
    apb_write(IRQ_ENABLE, DONE);
    $display("[%0d] registers programmed, %0d table entries written", core_edge, entries);
  endtask

  // Report how long the first beat of each quad row waited after the beat before it
  task automatic report_row_waits();
    int unsigned rows;
    longint shortest;
    longint longest;
    longint total;
    longint waited;
    rows = 0;
    shortest = 0;
    longest = 0;
    total = 0;
    for (int unsigned index = 32; index < beats; index += 32) begin
      waited = accept_edge_of[index] - accept_edge_of[index - 1] - longint'(offer_period);
      if (waited < 0)
        waited = 0;
      if (rows == 0 || waited < shortest)
        shortest = waited;
      if (waited > longest)
        longest = waited;
      total += waited;
      rows++;
    end
    if (rows != 0)
      $display("[%0d] quad row starts: first beat waited %0d to %0d cycles beyond the offer period, %.1f on average over %0d quad rows",
               core_edge, shortest, longest, real'(total) / rows, rows);
  endtask

  // Run one window case as a whole frame and report whether it passed
  task automatic run_window_case(input int unsigned number, input int unsigned total, output bit passed);
    logic [31:0] errors;
    longint start_edge;
    int unsigned read_bursts_before;
    int unsigned error_bursts_before;
    int unsigned error_bursts_read;

    $display("[%0d] window case %0d of %0d: %s", core_edge, number, total, case_name);
    source_enable = 0;
    if (case_name == TALL_CASE)
      build_tall_case();
    else
      load_case(case_name);
    program_window_case();
    clear_streams();
    case_mismatches = 0;
    errors = params[P_ERR_COUNT] != 0 ? RD_ERR : 32'h0;
    read_bursts_before = memory.read_bursts;
    error_bursts_before = memory.error_bursts;
    start_edge = core_edge;
    start_frame();
    finish_frame(errors, number);
    check_memory();
    report_row_waits();

    // Every window row of the frame is needed before its last beat, so no read may still be open
    if (memory.pending_reads() != 0)
      fail($sformatf("%0d read bursts are still outstanding after DONE", memory.pending_reads()));
    error_bursts_read = memory.error_bursts - error_bursts_before;
    if (error_bursts_read < params[P_ERR_COUNT])
      mismatch($sformatf("the block read %0d of the %0d bursts that answer SLVERR", error_bursts_read,
                         params[P_ERR_COUNT]));

    // Clear STATUS for the next case
    apb_write(STATUS, DONE | RD_ERR | WR_ERR);
    wait_core(8);
    if (irq !== 1'b0)
      fail("irq stays high after STATUS was cleared");
    expect_register(STATUS, 32'h0, "STATUS after clearing it between window cases");

    passed = case_mismatches == 0;
    $display("[%0d] window case %0d of %0d: %s %s, %0d beats, %0d cycles from START to DONE, %.3f pixels a cycle, %0d read bursts",
             core_edge, number, total, case_name, passed ? "PASS" : "FAIL", beats, frame_end_edge - start_edge,
             pixels_per_cycle(), memory.read_bursts - read_bursts_before);
    if (!passed)
      $display("[%0d] window case %s: %0d mismatches", core_edge, case_name, case_mismatches);
  endtask

  // Run the window fill and release cases, one frame each
  task automatic test_window();
    string names [$];
    string failed;
    int unsigned failures;
    bit passed;

    names = '{"window_reach_top", "window_short_stripes", "window_short_stripes_h64", "window_stale_stripe",
              "window_stale_stripe_h74", "window_error_sticky", "window_error_sticky_x32", "window_error_chroma",
              "window_newest_row", "window_fill_pressure", "window_error_parts", "window_cache_refill",
              TALL_CASE};
    if (case_name != "")
      names = '{case_name};
    soft_checks = 1;
    failures = 0;
    failed = "";
    foreach (names[index]) begin
      case_name = names[index];
      run_window_case(index + 1, names.size(), passed);
      if (!passed) begin
        failures++;
        failed = {failed, " ", case_name};
      end
    end
    soft_checks = 0;
    if (names.size() > 1)
      case_name = "every window case";
    $display("[%0d] window cases: %0d passed, %0d failed", core_edge, names.size() - failures, failures);
    if (failures != 0)
      fail($sformatf("%0d of %0d window cases failed:%s", failures, names.size(), failed));
  endtask

  // Choose the run
  initial begin
    string frames_text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));

    // Take the lane count of a LANES variant, which the bench cannot read from the block
    void'($value$plusargs("lanes=%d", lanes));

    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "backpressure": case_name = "conflict";
        "reset_core": case_name = "still";
        "reset_apb": case_name = "still";
        "regs": case_name = "nohist";
        "window", "frame_end", "wait_count": case_name = "";
        default: case_name = test_name;
      endcase
    end
    frames_text = case_name;
    if (case_name == "" && test_name == "window")
      frames_text = "every window case";
    else if (case_name == "")
      frames_text = "frames built by the bench";
    $display("[0] test %s, case %s, core clock %0d ps, seed %0d, %0d lanes", test_name, frames_text,
             core_high_ps + core_low_ps, seed, lanes);
    if (case_name != "" && test_name != "window")
      load_case(case_name);
    initial_reset();

    case (test_name)
      "workload", "still": test_plain_frame();
      "latency": test_latency();
      "conflict": test_conflict();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "axi_error": test_axi_error();
      "nohist": test_nohist();
      "frame_end": test_frame_end();
      "wait_count": test_wait_count();
      "table_write": test_table_write();
      "regs": test_regs();
      "window": test_window();
      "count_max_frames", "count_max_lowered", "count_max_zero": test_count_max();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0d] test %s done", core_edge, test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
