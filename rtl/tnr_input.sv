// Beat input stage

module tnr_input
  import tnr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_block,
  input  logic                 scan_en,
  input  logic                 cam_valid,
  output logic                 cam_ready,
  input  logic [71:0]          cam_data,
  input  logic                 crd_valid,
  output logic                 crd_ready,
  input  logic [127:0]         crd_data,
  input  logic                 frame_start,
  input  logic [11:0]          cfg_width,
  input  logic [11:0]          cfg_height,
  input  logic                 cfg_hist_en,
  input  logic                 credit_ok,
  input  logic                 credit_spare,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  output logic                 accept,
  output logic [SLOT_BITS-1:0] accept_slot,
  output logic [71:0]          accept_cam,
  input  logic [5:0]           ready_stripe,
  input  logic [10:0]          ready_row,
  output logic [5:0]           last_stripe,
  output logic [10:0]          last_qrow,
  output logic [17:0]          chroma_xlimit,
  output logic [17:0]          chroma_ylimit,
  output logic                 port_valid,
  output logic [127:0]         port_crd,
  output logic [SLOT_BITS-1:0] port_slot,
  output logic [5:0]           port_stripe,
  output logic [10:0]          port_qrow,
  output logic [4:0]           port_qcol,
  input  logic                 port_busy,
  input  logic                 skid_next,
  output logic                 ev_wait
);

  logic        handshake;
  logic        ready;
  logic        ready_next;
  logic [71:0] port_cam;
  logic        active;
  logic [5:0]  stripe;
  logic [10:0] qrow;
  logic [4:0]  qcol;
  logic        row_end;
  logic        stripe_end;
  logic        frame_end;
  logic [10:0] need_row;
  logic [10:0] need_row_next;
  logic [10:0] first_need;
  logic [10:0] frame_first_need;
  logic        rows_ok;
  logic [5:0]  next_stripe;
  logic [10:0] next_need;
  logic        next_rows_ok;
  logic        more;
  logic        credit_next;
  logic        rows_next;
  logic        waiting;
  logic        waited;
  logic        waited_late;
  logic        cam_offered;
  logic        crd_offered;
  logic        position_clk;
  logic        frame_clk;
  logic        height_odd;
  logic [11:0] xlimit_high;

  // Capture the beat at the ports
  assign handshake = cam_valid && crd_valid && ready;
  assign cam_ready = ready;
  assign crd_ready = ready;

  always_ff @(posedge clk) begin
    if (handshake) begin
      port_crd <= crd_data;
      port_cam <= cam_data;
    end
  end

  // Record the slot and position of the beat
  // The result buffer shows in alloc_slot the slot of a beat taken in this cycle.
  tnr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    port_slot <= alloc_slot;
    port_stripe <= stripe;
    port_qrow <= qrow;
    port_qcol <= qcol;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      accept <= handshake;
      port_valid <= handshake || port_busy;
    end
  end

  assign accept_slot = port_slot;
  assign accept_cam = port_cam;

  // Derive frame constants at frame start
  tnr_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    last_stripe <= cfg_width[11:6] - 6'd1;
    last_qrow <= cfg_height[11:1] - 11'd1;
    height_odd <= cfg_height[0];
    xlimit_high <= cfg_width - 12'd2;
  end

  // A quad's chroma clamps to the right or bottom edge when its coordinate sum reaches
  // 64 W - 100 or 64 H - 100, since (sum - 28) >> 7 then reaches W/2 - 1 or H/2 - 1.
  // Both limits are (N - 2) x 64 + 28. The upper bits of H - 2 are last_qrow, so the
  // bottom limit adds only the height's low bit to it.
  assign chroma_xlimit = {xlimit_high, 6'd28};
  assign chroma_ylimit = {last_qrow, height_odd, 6'd28};

  // Count the position of the next beat
  assign row_end = qcol == 5'd31;
  assign stripe_end = row_end && (qrow == last_qrow);
  assign frame_end = stripe_end && (stripe == last_stripe);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      stripe <= '0;
      qrow <= '0;
      qcol <= '0;
    end else if (handshake) begin
      qcol <= qcol + 5'd1;
      if (stripe_end) begin
        stripe <= stripe + 6'd1;
        qrow <= '0;
      end else if (row_end) begin
        qrow <= qrow + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
    end else if (handshake && frame_end) begin
      active <= 1'b0;
    end
  end

  // Track the last window row the next beat needs
  assign first_need = (last_qrow < 11'd10) ? last_qrow : 11'd10;
  assign frame_first_need = (cfg_height[11:1] < 11'd11) ? cfg_height[11:1] - 11'd1 : 11'd10;

  always_ff @(posedge clk) begin
    need_row_next <= (qrow + 11'd11 < last_qrow) ? qrow + 11'd11 : last_qrow;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_row <= '0;
    end else if (frame_start) begin
      need_row <= frame_first_need;
    end else if (handshake && stripe_end) begin
      need_row <= first_need;
    end else if (handshake && row_end) begin
      need_row <= need_row_next;
    end
  end

  assign rows_ok = !cfg_hist_en || (ready_stripe > stripe) || ((ready_stripe == stripe) && (ready_row > need_row));

  // Check the rows of the quad row that follows a row end
  assign next_stripe = stripe_end ? stripe + 6'd1 : stripe;
  assign next_need = stripe_end ? first_need : need_row_next;
  assign next_rows_ok = !cfg_hist_en || (ready_stripe > next_stripe) ||
                        ((ready_stripe == next_stripe) && (ready_row > next_need));

  // Offer the next beat
  // The readies and the wait count are decided together a cycle ahead, for the beat
  // that follows this cycle's transfer or, with none, for the same beat. The frame's
  // last beat ends the frame for both.
  assign more = active && !(handshake && frame_end);
  assign credit_next = handshake ? credit_ok : credit_spare;
  assign rows_next = (handshake && row_end) ? next_rows_ok : rows_ok;
  assign waiting = more && !(credit_next && rows_next);
  assign ready_next = more && credit_next && rows_next && !((handshake || port_busy) && skid_next);

  always_ff @(posedge clk) begin
    if (rst || port_block) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // Count cycles that an offered beat waited for rows or credits
  always_ff @(posedge clk) begin
    if (rst) begin
      cam_offered <= 1'b0;
      crd_offered <= 1'b0;
      waited <= 1'b0;
      waited_late <= 1'b0;
      ev_wait <= 1'b0;
    end else begin
      cam_offered <= cam_valid;
      crd_offered <= crd_valid;
      waited <= waiting;
      waited_late <= waited;
      ev_wait <= cam_offered && crd_offered && waited_late;
    end
  end

endmodule
