// Registers, motion tables and frame control

module tnr_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Register access from the APB crossing
  input  logic         access,
  input  logic         access_write,
  input  logic [11:2]  access_address,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,
  output logic         access_error,

  // Frame configuration, sampled at START
  output logic         frame_start,
  output logic [11:0]  cfg_width,
  output logic [11:0]  cfg_height,
  output logic         cfg_hist_en,
  output logic [15:6]  cfg_pitch,
  output logic [39:6]  cfg_rd_luma_base,
  output logic [39:6]  cfg_rd_chroma_base,
  output logic [39:6]  cfg_wr_luma_base,
  output logic [39:6]  cfg_wr_chroma_base,
  output logic [3:0]   cfg_luma_shift,
  output logic [3:0]   cfg_chroma_shift,
  output logic [7:0]   cfg_reject_level,
  output logic [3:0]   cfg_count_max,

  // Motion tables, live
  output logic [7:0]   luma_table [64],
  output logic [7:0]   chroma_table [64],

  // Status events, one-cycle pulses
  input  logic         ev_rd_err,
  input  logic         ev_wr_err,
  input  logic         ev_stall,
  input  logic         ev_wait,
  input  logic         frame_done,

  output logic         irq
);

  localparam logic [11:2] CTRL              = 10'h000;
  localparam logic [11:2] STATUS            = 10'h001;
  localparam logic [11:2] IRQ_ENABLE        = 10'h002;
  localparam logic [11:2] FRAME_SIZE        = 10'h003;
  localparam logic [11:2] MOTION            = 10'h004;
  localparam logic [11:2] PITCH             = 10'h005;
  localparam logic [11:2] RD_LUMA_BASE_LO   = 10'h006;
  localparam logic [11:2] RD_LUMA_BASE_HI   = 10'h007;
  localparam logic [11:2] RD_CHROMA_BASE_LO = 10'h008;
  localparam logic [11:2] RD_CHROMA_BASE_HI = 10'h009;
  localparam logic [11:2] WR_LUMA_BASE_LO   = 10'h00A;
  localparam logic [11:2] WR_LUMA_BASE_HI   = 10'h00B;
  localparam logic [11:2] WR_CHROMA_BASE_LO = 10'h00C;
  localparam logic [11:2] WR_CHROMA_BASE_HI = 10'h00D;
  localparam logic [11:2] FRAME_COUNT       = 10'h00E;
  localparam logic [11:2] STALL_CYCLES      = 10'h00F;
  localparam logic [11:2] WAIT_CYCLES       = 10'h010;
  localparam logic [11:2] COUNT_MAX         = 10'h011;

  // Live settings
  logic        hist_en;
  logic [4:1]  irq_enable;
  logic [11:0] width;
  logic [11:0] height;
  logic [3:0]  luma_shift;
  logic [3:0]  chroma_shift;
  logic [7:0]  reject_level;
  logic [15:6] pitch;
  logic [39:6] rd_luma_base;
  logic [39:6] rd_chroma_base;
  logic [39:6] wr_luma_base;
  logic [39:6] wr_chroma_base;
  logic [3:0]  count_max;

  // Status and counters
  logic        busy;
  logic        done;
  logic        rd_err;
  logic        wr_err;
  logic        buf_err;
  logic [31:0] frame_count;
  logic [31:0] stall_cycles;
  logic [31:0] wait_cycles;

  logic        rd_err_event;
  logic        stall_event;
  logic        wait_event;
  logic        write;
  logic        luma_table_write;
  logic        chroma_table_write;
  logic        settings_write;
  logic        count_max_write;
  logic        start_request;
  logic        same_buffer;
  logic        start;
  logic [4:1]  clear;
  logic        settings_clk;
  logic        frame_clk;
  logic [3:0]  luma_table_clk;
  logic [3:0]  chroma_table_clk;
  logic [31:0] register_data;
  logic [31:0] decoded_data;
  logic        decoded_error;

  assign write              = access && access_write;
  assign luma_table_write   = write && access_address[11:8] == 4'h4;
  assign chroma_table_write = write && access_address[11:8] == 4'h5;
  assign settings_write     = write && access_address <= RD_LUMA_BASE_LO + 10'd7;
  assign count_max_write    = write && access_address == COUNT_MAX;

  // Accept START only when idle and the history buffers differ
  assign start_request = write && access_address == CTRL && access_wdata[0];
  assign same_buffer   = access_wdata[1] && (rd_luma_base == wr_luma_base || rd_chroma_base == wr_chroma_base);
  assign start         = start_request && !busy && !same_buffer;

  // Hold the live settings
  tnr_clock_gate settings_gate (
    .clk         (clk),
    .enable      (rst | settings_write),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      hist_en <= 1'b0;
      irq_enable <= '0;
      width <= '0;
      height <= '0;
      luma_shift <= '0;
      chroma_shift <= '0;
      reject_level <= '0;
      pitch <= '0;
      rd_luma_base <= '0;
      rd_chroma_base <= '0;
      wr_luma_base <= '0;
      wr_chroma_base <= '0;
    end else begin
      case (access_address)
        CTRL: begin
          hist_en <= access_wdata[1];
        end
        IRQ_ENABLE: begin
          irq_enable <= access_wdata[4:1];
        end
        FRAME_SIZE: begin
          width <= access_wdata[11:0];
          height <= access_wdata[27:16];
        end
        MOTION: begin
          luma_shift <= access_wdata[3:0];
          chroma_shift <= access_wdata[11:8];
          reject_level <= access_wdata[23:16];
        end
        PITCH: begin
          pitch <= access_wdata[15:6];
        end
        RD_LUMA_BASE_LO: begin
          rd_luma_base[31:6] <= access_wdata[31:6];
        end
        RD_LUMA_BASE_HI: begin
          rd_luma_base[39:32] <= access_wdata[7:0];
        end
        RD_CHROMA_BASE_LO: begin
          rd_chroma_base[31:6] <= access_wdata[31:6];
        end
        RD_CHROMA_BASE_HI: begin
          rd_chroma_base[39:32] <= access_wdata[7:0];
        end
        WR_LUMA_BASE_LO: begin
          wr_luma_base[31:6] <= access_wdata[31:6];
        end
        WR_LUMA_BASE_HI: begin
          wr_luma_base[39:32] <= access_wdata[7:0];
        end
        WR_CHROMA_BASE_LO: begin
          wr_chroma_base[31:6] <= access_wdata[31:6];
        end
        WR_CHROMA_BASE_HI: begin
          wr_chroma_base[39:32] <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the count ceiling on the free-running clock with a load enable rather than
  // through the settings gate, so that the gate's enable logic stays as it is
  always_ff @(posedge clk) begin
    if (rst) begin
      count_max <= 4'd15;
    end else if (count_max_write) begin
      count_max <= access_wdata[3:0];
    end
  end

  // Sample the settings into the frame registers at START
  tnr_clock_gate frame_gate (
    .clk         (clk),
    .enable      (rst | start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_hist_en <= 1'b0;
      cfg_pitch <= '0;
      cfg_rd_luma_base <= '0;
      cfg_rd_chroma_base <= '0;
      cfg_wr_luma_base <= '0;
      cfg_wr_chroma_base <= '0;
      cfg_luma_shift <= '0;
      cfg_chroma_shift <= '0;
      cfg_reject_level <= '0;
      cfg_count_max <= 4'd15;
    end else begin
      cfg_width <= width;
      cfg_height <= height;
      cfg_hist_en <= access_wdata[1];
      cfg_pitch <= pitch;
      cfg_rd_luma_base <= rd_luma_base;
      cfg_rd_chroma_base <= rd_chroma_base;
      cfg_wr_luma_base <= wr_luma_base;
      cfg_wr_chroma_base <= wr_chroma_base;
      cfg_luma_shift <= luma_shift;
      cfg_chroma_shift <= chroma_shift;
      cfg_reject_level <= reject_level;
      cfg_count_max <= count_max;
    end
  end

  // Write the tables, sixteen entries to a clock gate
  for (genvar group = 0; group < 4; group++) begin : table_group
    tnr_clock_gate luma_gate (
      .clk         (clk),
      .enable      (rst | (luma_table_write && access_address[7:6] == 2'(group))),
      .test_enable (scan_en),
      .gated_clk   (luma_table_clk[group])
    );

    tnr_clock_gate chroma_gate (
      .clk         (clk),
      .enable      (rst | (chroma_table_write && access_address[7:6] == 2'(group))),
      .test_enable (scan_en),
      .gated_clk   (chroma_table_clk[group])
    );

    for (genvar entry = 16 * group; entry < 16 * group + 16; entry++) begin : table_entry
      logic [7:0] luma_entry;
      logic [7:0] chroma_entry;

      always_ff @(posedge luma_table_clk[group]) begin
        if (rst) begin
          luma_entry <= '0;
        end else if (access_address[5:2] == 4'(entry % 16)) begin
          luma_entry <= access_wdata[7:0];
        end
      end

      always_ff @(posedge chroma_table_clk[group]) begin
        if (rst) begin
          chroma_entry <= '0;
        end else if (access_address[5:2] == 4'(entry % 16)) begin
          chroma_entry <= access_wdata[7:0];
        end
      end

      assign luma_table[entry] = luma_entry;
      assign chroma_table[entry] = chroma_entry;
    end
  end

  // Register the front end's events, which come from deep in its issue and fill logic;
  // counting them a cycle late is invisible to software
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_err_event <= 1'b0;
      stall_event <= 1'b0;
      wait_event <= 1'b0;
    end else begin
      rd_err_event <= ev_rd_err;
      stall_event <= ev_stall;
      wait_event <= ev_wait;
    end
  end

  // Update status; an event in the same cycle as its clear wins
  assign clear = (write && access_address == STATUS) ? access_wdata[4:1] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      rd_err <= 1'b0;
      wr_err <= 1'b0;
      buf_err <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
      done <= frame_done || (done && !clear[1]);
      rd_err <= rd_err_event || (rd_err && !clear[2]);
      wr_err <= ev_wr_err || (wr_err && !clear[3]);
      buf_err <= (start_request && !busy && same_buffer) || (buf_err && !clear[4]);
    end
  end

  // Count frames and, per frame, stall and wait cycles; all saturate
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      stall_cycles <= '0;
      wait_cycles <= '0;
    end else begin
      if (frame_done && !(&frame_count)) begin
        frame_count <= frame_count + 32'd1;
      end
      if (start) begin
        stall_cycles <= '0;
      end else if (stall_event && !(&stall_cycles)) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (start) begin
        wait_cycles <= '0;
      end else if (wait_event && !(&wait_cycles)) begin
        wait_cycles <= wait_cycles + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |({buf_err, wr_err, rd_err, done} & irq_enable);
    end
  end

  // Read registers and tables; other offsets answer 0 with an error
  always_comb begin
    case (access_address)
      CTRL:              register_data = {30'd0, hist_en, 1'b0};
      STATUS:            register_data = {27'd0, buf_err, wr_err, rd_err, done, busy};
      IRQ_ENABLE:        register_data = {27'd0, irq_enable, 1'b0};
      FRAME_SIZE:        register_data = {4'd0, height, 4'd0, width};
      MOTION:            register_data = {8'd0, reject_level, 4'd0, chroma_shift, 4'd0, luma_shift};
      PITCH:             register_data = {16'd0, pitch, 6'd0};
      RD_LUMA_BASE_LO:   register_data = {rd_luma_base[31:6], 6'd0};
      RD_LUMA_BASE_HI:   register_data = {24'd0, rd_luma_base[39:32]};
      RD_CHROMA_BASE_LO: register_data = {rd_chroma_base[31:6], 6'd0};
      RD_CHROMA_BASE_HI: register_data = {24'd0, rd_chroma_base[39:32]};
      WR_LUMA_BASE_LO:   register_data = {wr_luma_base[31:6], 6'd0};
      WR_LUMA_BASE_HI:   register_data = {24'd0, wr_luma_base[39:32]};
      WR_CHROMA_BASE_LO: register_data = {wr_chroma_base[31:6], 6'd0};
      WR_CHROMA_BASE_HI: register_data = {24'd0, wr_chroma_base[39:32]};
      FRAME_COUNT:       register_data = frame_count;
      STALL_CYCLES:      register_data = stall_cycles;
      WAIT_CYCLES:       register_data = wait_cycles;
      default:           register_data = 32'd0;
    endcase
  end

  always_comb begin
    if (access_address[11:8] == 4'h4) begin
      decoded_data = {24'd0, luma_table[access_address[7:2]]};
      decoded_error = 1'b0;
    end else if (access_address[11:8] == 4'h5) begin
      decoded_data = {24'd0, chroma_table[access_address[7:2]]};
      decoded_error = 1'b0;
    end else if (access_address <= WAIT_CYCLES) begin
      decoded_data = register_data;
      decoded_error = 1'b0;
    end else begin
      decoded_data = 32'd0;
      decoded_error = 1'b1;
    end
  end

  // Answer the count ceiling in front of the decode above, which keeps its logic as it is.
  // Bits 31:4 pass straight through, since the decode already reads 0 at this offset.
  always_comb begin
    access_rdata = decoded_data;
    access_error = decoded_error;
    if (access_address == COUNT_MAX) begin
      access_rdata[3:0] = count_max;
      access_error = 1'b0;
    end
  end

endmodule
