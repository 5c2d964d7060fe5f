// Mutant 94 proof environment

module row_step_env (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic [15:6]  cfg_pitch,
  input  logic [39:6]  cfg_wr_luma_base,
  input  logic [39:6]  cfg_wr_chroma_base,
  input  logic         half_ready,
  input  logic [127:0] read_data,
  input  logic         result_idle,
  input  logic         axw_awready,
  input  logic         axw_wready,
  input  logic         axw_bvalid,
  input  logic [1:0]   axw_bresp
);

  // Keep the last edge's pitch and reset
  logic        started = 1'b0;
  logic [15:6] last_pitch;
  logic        last_rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_pitch <= cfg_pitch;
    last_rst <= rst;
  end

  // Reset at the first edge, hold the functional mode, and change the pitch
  // only with frame_start or after a reset, as the registers block does
  always_ff @(posedge clk) begin
    if (!started) begin
      a_first_reset: assume (rst);
    end
    a_functional: assume (!scan_en);
`ifndef FREE_PITCH
    if (started && !frame_start && !last_rst) begin
      a_pitch_held: assume (cfg_pitch == last_pitch);
    end
`endif
  end

  tnr_writeback_row_step dut (
    .clk                (clk),
    .rst                (rst),
    .port_block         (port_block),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_pitch          (cfg_pitch),
    .cfg_wr_luma_base   (cfg_wr_luma_base),
    .cfg_wr_chroma_base (cfg_wr_chroma_base),
    .half_ready         (half_ready),
    .half_release       (),
    .read_select        (),
    .read_data          (read_data),
    .result_idle        (result_idle),
    .axw_awvalid        (),
    .axw_awready        (axw_awready),
    .axw_awaddr         (),
    .axw_awlen          (),
    .axw_awsize         (),
    .axw_awburst        (),
    .axw_wvalid         (),
    .axw_wready         (axw_wready),
    .axw_wdata          (),
    .axw_wlast          (),
    .axw_bvalid         (axw_bvalid),
    .axw_bready         (),
    .axw_bresp          (axw_bresp),
    .ev_wr_err          (),
    .frame_done         ()
  );

endmodule
