// Result slots and pixel-out port

module tnr_result_buffer
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_block,
  input  logic                 scan_en,

  // Slot allocation
  output logic                 credit_ok,
  output logic                 credit_spare,
  output logic [SLOT_BITS-1:0] alloc_slot,
  input  logic                 accept,
  input  logic [SLOT_BITS-1:0] accept_slot,
  input  logic [71:0]          accept_cam,

  // Camera reads from the lanes, stage 7 addresses
  input  logic                 luma_read_valid [LANES],
  input  logic [SLOT_BITS-1:0] luma_read_slot [LANES],
  input  logic [1:0]           luma_read_pixel [LANES],
  output logic [11:0]          luma_current [LANES],
  input  logic                 chroma_read_valid,
  input  logic [SLOT_BITS-1:0] chroma_read_slot,
  output logic [23:0]          chroma_current,

  // Lane result tags at stage 12, a cycle ahead of the values at stage 13
  input  logic                 luma_early_valid [LANES],
  input  logic [SLOT_BITS-1:0] luma_early_slot [LANES],
  input  logic [1:0]           luma_early_pixel [LANES],
  input  logic [15:0]          luma_result_value [LANES],
  input  logic                 chroma_early_valid,
  input  logic [SLOT_BITS-1:0] chroma_early_slot,
  input  logic [27:0]          chroma_result_value,

  // Pixel-out port
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [71:0]          pix_data,

  // Write-back reads, one half of the slots at a time; the select is one-hot over
  // twelve beats of each half, beat 4 * row + b of half h at bit 12 * h + 4 * row + b
  output logic                 wb_half_ready,
  input  logic                 wb_release,
  input  logic [23:0]          wb_read_select,
  output logic [127:0]         wb_read_data,

  output logic                 idle
);

  // Lanes of one cycle span at most this many quads: one when quads pass straight through
  localparam int SPAN = (LANES == 4) ? 1 : (LANES + 2) / 4 + 1;
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // Camera values wait only until the lanes read them, so half as many entries serve
  localparam int CAMERA_SLOTS = OUT_SLOTS / 2;
  localparam int CAMERA_BITS = SLOT_BITS - 1;

  // Camera storage
  logic [71:0]                  camera_value [CAMERA_SLOTS];
  logic [CAMERA_SLOTS-1:0][4:0] read_done;
  logic [CAMERA_SLOTS-1:0]      camera_hit;
  logic                         camera_clk [CAMERA_SLOTS];
  logic [SLOT_BITS-1:0]         read_pointer;
  logic [COUNT_BITS-1:0]        read_count;
  logic                         read_advance;

  // Result storage
  logic [11:0] luma_value [OUT_SLOTS][4];
  logic [3:0]  luma_count [OUT_SLOTS][4];
  logic [23:0] chroma_value [OUT_SLOTS];
  logic [3:0]  chroma_count [OUT_SLOTS];
  logic [OUT_SLOTS-1:0][4:0] done;

  // Pointers and counts
  logic [SLOT_BITS-1:0]  alloc_pointer;
  logic [SLOT_BITS-1:0]  pix_pointer;
  logic                  wb_half;
  logic [COUNT_BITS-1:0] pix_count;
  logic [COUNT_BITS-1:0] wb_count;
  logic [COUNT_BITS-1:0] used_count;
  logic [COUNT_BITS-1:0] larger_count;

  // Result write buses by pixel index, decoded from the tags a cycle ahead of the values
  int unsigned          rank [LANES];
  logic                 next_bus_valid [4][SPAN];
  logic [SLOT_BITS-1:0] next_bus_slot [4][SPAN];
  logic [LANES-1:0]     next_bus_lane [4][SPAN];
  logic                 bus_valid [4][SPAN];
  logic [SLOT_BITS-1:0] bus_slot [4][SPAN];
  logic [LANES-1:0]     bus_lane [4][SPAN];
  logic [15:0]          bus_value [4][SPAN];
  logic                 chroma_valid;
  logic [SLOT_BITS-1:0] chroma_slot;
  logic                 tag_load;
  logic                 tag_clk;

  logic                 accept_hit [OUT_SLOTS];
  logic                 luma_hit [OUT_SLOTS][4];
  logic [15:0]          luma_write [OUT_SLOTS][4];
  logic                 chroma_hit [OUT_SLOTS];
  logic                 luma_clk [OUT_SLOTS][4];
  logic                 chroma_clk [OUT_SLOTS];

  // Camera read ports
  logic [SLOT_BITS-1:0] reference_slot;
  logic [47:0]          read_port [SPAN];
  logic [4:0]           read_hit [CAMERA_SLOTS];

  // Head slot, with the lane buses that write it in this cycle
  logic [SLOT_BITS-1:0] head_plus_one;
  logic [OUT_SLOTS-1:0] head_select;
  logic                 head_luma_merge [4][SPAN];
  logic                 head_chroma_merge;
  logic                 stay_luma_merge [4][SPAN];
  logic                 step_luma_merge [4][SPAN];
  logic [4:0]           head_done;
  logic [11:0]          head_luma [4];
  logic [23:0]          head_chroma;
  logic [71:0]          head_data;
  logic                 head_complete;
  logic                 fetch;

  // Output stage: the port register and a skid register behind it
  logic                 out_load;
  logic                 skid_valid;
  logic [71:0]          skid_data;
  logic                 skid_clk;

  logic [15:0] half_done;

  // Rank each lane among earlier lanes with the same pixel index
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = 0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && luma_early_valid[other] && luma_early_pixel[other] == luma_early_pixel[lane]) begin
          rank[lane]++;
        end
      end
    end
  end

  // Assign lane results to one bus per pixel index and rank
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bus = 0; bus < SPAN; bus++) begin
        next_bus_valid[pixel][bus] = 1'b0;
        next_bus_slot[pixel][bus] = '0;
        next_bus_lane[pixel][bus] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (luma_early_valid[lane] && luma_early_pixel[lane] == 2'(pixel) && rank[lane] == bus) begin
            next_bus_valid[pixel][bus] = 1'b1;
            next_bus_slot[pixel][bus] = next_bus_slot[pixel][bus] | luma_early_slot[lane];
            next_bus_lane[pixel][bus][lane] = 1'b1;
          end
        end
      end
    end
  end

  // Register the bus assignment for the cycle that carries the values
  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_valid <= 1'b0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int bus = 0; bus < SPAN; bus++) begin
          bus_valid[pixel][bus] <= 1'b0;
        end
      end
    end else begin
      chroma_valid <= chroma_early_valid;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int bus = 0; bus < SPAN; bus++) begin
          bus_valid[pixel][bus] <= next_bus_valid[pixel][bus];
        end
      end
    end
  end

  always_comb begin
    tag_load = chroma_early_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      tag_load = tag_load | luma_early_valid[lane];
    end
  end

  tnr_clock_gate tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bus = 0; bus < SPAN; bus++) begin
        bus_slot[pixel][bus] <= next_bus_slot[pixel][bus];
        bus_lane[pixel][bus] <= next_bus_lane[pixel][bus];
      end
    end
    chroma_slot <= chroma_early_slot;
  end

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bus = 0; bus < SPAN; bus++) begin
        bus_value[pixel][bus] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          bus_value[pixel][bus] = bus_value[pixel][bus] | ({16{bus_lane[pixel][bus][lane]}} & luma_result_value[lane]);
        end
      end
    end
  end

  // Decode writes per slot
  always_comb begin
    for (int slot = 0; slot < OUT_SLOTS; slot++) begin
      accept_hit[slot] = accept && accept_slot == SLOT_BITS'(slot);
      chroma_hit[slot] = chroma_valid && chroma_slot == SLOT_BITS'(slot);
      for (int pixel = 0; pixel < 4; pixel++) begin
        luma_hit[slot][pixel] = 1'b0;
        luma_write[slot][pixel] = bus_value[pixel][0];
        for (int bus = 0; bus < SPAN; bus++) begin
          if (bus_valid[pixel][bus] && bus_slot[pixel][bus] == SLOT_BITS'(slot)) begin
            luma_hit[slot][pixel] = 1'b1;
            luma_write[slot][pixel] = bus_value[pixel][bus];
          end
        end
      end
    end
  end

  // Store camera values at acceptance
  always_comb begin
    for (int entry = 0; entry < CAMERA_SLOTS; entry++) begin
      camera_hit[entry] = accept && accept_slot[CAMERA_BITS-1:0] == CAMERA_BITS'(entry);
    end
  end

  for (genvar entry = 0; entry < CAMERA_SLOTS; entry++) begin : camera_store
    logic [71:0] camera_value_q;

    tnr_clock_gate camera_gate (
      .clk         (clk),
      .enable      (camera_hit[entry]),
      .test_enable (scan_en),
      .gated_clk   (camera_clk[entry])
    );

    always_ff @(posedge camera_clk[entry]) begin
      camera_value_q <= accept_cam;
    end

    assign camera_value[entry] = camera_value_q;
  end

  // Store results by slot and pixel
  for (genvar slot = 0; slot < OUT_SLOTS; slot++) begin : slot_store
    logic [23:0] chroma_value_q;
    logic [3:0]  chroma_count_q;

    for (genvar pixel = 0; pixel < 4; pixel++) begin : pixel_store
      logic [11:0] luma_value_q;
      logic [3:0]  luma_count_q;

      tnr_clock_gate luma_gate (
        .clk         (clk),
        .enable      (luma_hit[slot][pixel]),
        .test_enable (scan_en),
        .gated_clk   (luma_clk[slot][pixel])
      );

      always_ff @(posedge luma_clk[slot][pixel]) begin
        luma_value_q <= luma_write[slot][pixel][11:0];
        luma_count_q <= luma_write[slot][pixel][15:12];
      end

      assign luma_value[slot][pixel] = luma_value_q;
      assign luma_count[slot][pixel] = luma_count_q;
    end

    tnr_clock_gate chroma_gate (
      .clk         (clk),
      .enable      (chroma_hit[slot]),
      .test_enable (scan_en),
      .gated_clk   (chroma_clk[slot])
    );

    always_ff @(posedge chroma_clk[slot]) begin
      chroma_value_q <= chroma_result_value[23:0];
      chroma_count_q <= chroma_result_value[27:24];
    end

    assign chroma_value[slot] = chroma_value_q;
    assign chroma_count[slot] = chroma_count_q;
  end

  // Track written results per slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OUT_SLOTS; slot++) begin
      if (rst || accept_hit[slot]) begin
        done[slot] <= '0;
      end else begin
        done[slot] <= done[slot] | {chroma_hit[slot], luma_hit[slot][3], luma_hit[slot][2], luma_hit[slot][1],
                                    luma_hit[slot][0]};
      end
    end
  end

  // Read camera values for the lanes; ports hold consecutive slots from the first valid lane
  always_comb begin
    reference_slot = luma_read_slot[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (luma_read_valid[lane]) begin
        reference_slot = luma_read_slot[lane];
      end
    end
  end

  always_comb begin
    logic [SLOT_BITS-1:0] slot;
    for (int port = 0; port < SPAN; port++) begin
      slot = reference_slot + SLOT_BITS'(port);
      read_port[port] = camera_value[slot[CAMERA_BITS-1:0]][47:0];
    end
  end

  always_comb begin
    logic [SLOT_BITS-1:0] offset;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = luma_read_slot[lane] - reference_slot;
      luma_current[lane] = read_port[0][12*luma_read_pixel[lane] +: 12];
      for (int port = 1; port < SPAN; port++) begin
        if (offset == SLOT_BITS'(port)) begin
          luma_current[lane] = read_port[port][12*luma_read_pixel[lane] +: 12];
        end
      end
    end
  end

  assign chroma_current = camera_value[chroma_read_slot[CAMERA_BITS-1:0]][71:48];

  // Mark camera reads; an entry is free once its four pixels and its chroma pair are read
  always_comb begin
    for (int entry = 0; entry < CAMERA_SLOTS; entry++) begin
      read_hit[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (luma_read_valid[lane] && luma_read_slot[lane][CAMERA_BITS-1:0] == CAMERA_BITS'(entry)) begin
          read_hit[entry][3'(luma_read_pixel[lane])] = 1'b1;
        end
      end
      read_hit[entry][4] = chroma_read_valid && chroma_read_slot[CAMERA_BITS-1:0] == CAMERA_BITS'(entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CAMERA_SLOTS; entry++) begin
      if (rst || camera_hit[entry]) begin
        read_done[entry] <= '0;
      end else begin
        read_done[entry] <= read_done[entry] | read_hit[entry];
      end
    end
  end

  assign read_advance = (read_count != '0) && (&read_done[read_pointer[CAMERA_BITS-1:0]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_count <= '0;
    end else begin
      read_pointer <= read_pointer + SLOT_BITS'(read_advance);
      read_count <= read_count + COUNT_BITS'(accept) - COUNT_BITS'(read_advance);
    end
  end

  // Read the head slot through its one-hot select, taking this cycle's lane writes
  // from flags registered a cycle ahead, so the port sees only registered selects
  always_comb begin
    head_done = '0;
    head_chroma = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      head_luma[pixel] = '0;
    end
    for (int slot = 0; slot < OUT_SLOTS; slot++) begin
      head_done = head_done | ({5{head_select[slot]}} & done[slot]);
      head_chroma = head_chroma | ({24{head_select[slot]}} & chroma_value[slot]);
      for (int pixel = 0; pixel < 4; pixel++) begin
        head_luma[pixel] = head_luma[pixel] | ({12{head_select[slot]}} & luma_value[slot][pixel]);
      end
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bus = 0; bus < SPAN; bus++) begin
        if (head_luma_merge[pixel][bus]) begin
          head_done[pixel] = 1'b1;
          head_luma[pixel] = bus_value[pixel][bus][11:0];
        end
      end
    end
    if (head_chroma_merge) begin
      head_done[4] = 1'b1;
      head_chroma = chroma_result_value[23:0];
    end
  end

  assign head_data     = {head_chroma, head_luma[3], head_luma[2], head_luma[1], head_luma[0]};
  assign head_complete = &head_done;

  // Move a complete head slot into the output stage while the skid register is empty
  assign fetch = (pix_count != '0) && head_complete && !skid_valid;

  // Flag the buses that will write the head slot in the next cycle
  assign head_plus_one = pix_pointer + SLOT_BITS'(1);

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int bus = 0; bus < SPAN; bus++) begin
        stay_luma_merge[pixel][bus] = next_bus_valid[pixel][bus] && next_bus_slot[pixel][bus] == pix_pointer;
        step_luma_merge[pixel][bus] = next_bus_valid[pixel][bus] && next_bus_slot[pixel][bus] == head_plus_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_chroma_merge <= 1'b0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int bus = 0; bus < SPAN; bus++) begin
          head_luma_merge[pixel][bus] <= 1'b0;
        end
      end
    end else begin
      head_chroma_merge <= chroma_early_valid &&
                           (fetch ? chroma_early_slot == head_plus_one : chroma_early_slot == pix_pointer);
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int bus = 0; bus < SPAN; bus++) begin
          head_luma_merge[pixel][bus] <= fetch ? step_luma_merge[pixel][bus]
                                               : stay_luma_merge[pixel][bus];
        end
      end
    end
  end

  // Drive the port; pix_ready only chooses between holding and loading
  assign out_load = !pix_valid || pix_ready;

  always_ff @(posedge clk) begin
    if (port_block) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= !out_load || skid_valid || fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      pix_data <= skid_valid ? skid_data : head_data;
    end
  end

  // Hold a fetched beat that the port could not take
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_load && (skid_valid || fetch);
    end
  end

  tnr_clock_gate skid_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
  end

  // Offer the write-back its half once all sixteen slots are allocated and written
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      half_done[index] = &done[{wb_half, 4'(index)}];
    end
  end

  assign wb_half_ready = (wb_count >= COUNT_BITS'(16)) && (&half_done);

  // Read one write beat: four slots of the half, one row of each
  always_comb begin
    wb_read_data = '0;
    for (int half = 0; half < 2; half++) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int quad = 0; quad < 4; quad++) begin
          logic [SLOT_BITS-1:0] slot;
          slot = {1'(half), 2'(beat), 2'(quad)};
          wb_read_data[32*quad +: 32] = wb_read_data[32*quad +: 32] |
            ({32{wb_read_select[12*half + beat]}} &
             {luma_count[slot][1], luma_value[slot][1], luma_count[slot][0], luma_value[slot][0]}) |
            ({32{wb_read_select[12*half + 4 + beat]}} &
             {luma_count[slot][3], luma_value[slot][3], luma_count[slot][2], luma_value[slot][2]}) |
            ({32{wb_read_select[12*half + 8 + beat]}} & {4'd0, chroma_count[slot], chroma_value[slot]});
        end
      end
    end
  end

  // Count slots held by each consumer; a slot is free once both have passed it, the pixel
  // port's once it moves into the output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      pix_pointer <= '0;
      head_select <= OUT_SLOTS'(1);
      wb_half <= 1'b0;
      pix_count <= '0;
      wb_count <= '0;
    end else begin
      alloc_pointer <= alloc_pointer + SLOT_BITS'(accept);
      if (fetch) begin
        pix_pointer <= head_plus_one;
        head_select <= {head_select[OUT_SLOTS-2:0], head_select[OUT_SLOTS-1]};
      end
      wb_half <= wb_half ^ wb_release;
      pix_count <= pix_count + COUNT_BITS'(accept) - COUNT_BITS'(fetch);
      wb_count <= wb_count + COUNT_BITS'(accept) - (wb_release ? COUNT_BITS'(16) : '0);
    end
  end

  // Free slots one cycle late, which only delays a credit
  assign larger_count = (pix_count > wb_count) ? pix_count : wb_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_count <= '0;
    end else begin
      used_count <= larger_count + COUNT_BITS'(accept);
    end
  end

  // Promise a slot and a camera entry for a beat taken at the end of the next cycle,
  // whatever happens in this one
  assign credit_ok  = ((used_count + COUNT_BITS'(accept)) <= COUNT_BITS'(OUT_SLOTS - 2)) &&
                      ((read_count + COUNT_BITS'(accept)) <= COUNT_BITS'(CAMERA_SLOTS - 2));

  // Promise the same when no beat is taken in this cycle
  assign credit_spare = ((used_count + COUNT_BITS'(accept)) <= COUNT_BITS'(OUT_SLOTS - 1)) &&
                        ((read_count + COUNT_BITS'(accept)) <= COUNT_BITS'(CAMERA_SLOTS - 1));
  assign alloc_slot = alloc_pointer + SLOT_BITS'(accept);

  assign idle = (used_count == '0) && !pix_valid && !skid_valid;

endmodule
