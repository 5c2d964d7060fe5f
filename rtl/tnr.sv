// Temporal denoiser top

module tnr
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Camera and coordinate streams
  input  logic         cam_valid,
  output logic         cam_ready,
  input  logic [71:0]  cam_data,
  input  logic         crd_valid,
  output logic         crd_ready,
  input  logic [127:0] crd_data,

  // Pixel-out stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [71:0]  pix_data,

  // AXI4 history read
  output logic         axr_arvalid,
  input  logic         axr_arready,
  output logic [39:0]  axr_araddr,
  output logic [7:0]   axr_arlen,
  output logic [2:0]   axr_arsize,
  output logic [1:0]   axr_arburst,
  input  logic         axr_rvalid,
  output logic         axr_rready,
  input  logic [127:0] axr_rdata,
  input  logic [1:0]   axr_rresp,
  input  logic         axr_rlast,

  // AXI4 history write
  output logic         axw_awvalid,
  input  logic         axw_awready,
  output logic [39:0]  axw_awaddr,
  output logic [7:0]   axw_awlen,
  output logic [2:0]   axw_awsize,
  output logic [1:0]   axw_awburst,
  output logic         axw_wvalid,
  input  logic         axw_wready,
  output logic [127:0] axw_wdata,
  output logic         axw_wlast,
  input  logic         axw_bvalid,
  output logic         axw_bready,
  input  logic [1:0]   axw_bresp,

  // APB3 configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         irq
);

  // Resets
  logic core_port_block;
  logic core_rst;
  logic apb_port_block;
  logic apb_rst;

  // Frame configuration and tables
  logic        frame_start;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic        cfg_hist_en;
  logic [15:6] cfg_pitch;
  logic [39:6] cfg_rd_luma_base;
  logic [39:6] cfg_rd_chroma_base;
  logic [39:6] cfg_wr_luma_base;
  logic [39:6] cfg_wr_chroma_base;
  logic [3:0]  cfg_luma_shift;
  logic [3:0]  cfg_chroma_shift;
  logic [7:0]  cfg_reject_level;
  logic [3:0]  cfg_count_max;
  logic [7:0]  luma_table [64];
  logic [7:0]  chroma_table [64];

  // Result slots
  logic                 credit_ok;
  logic                 credit_spare;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic                 accept;
  logic [SLOT_BITS-1:0] accept_slot;
  logic [71:0]          accept_cam;

  // Tap bundles and lane traffic
  tap_lane_t            tap_lane [LANES];
  tap_chroma_t          tap_chroma;
  logic                 luma_read_valid [LANES];
  logic [SLOT_BITS-1:0] luma_read_slot [LANES];
  logic [1:0]           luma_read_pixel [LANES];
  logic [11:0]          luma_current [LANES];
  logic                 luma_early_valid [LANES];
  logic [SLOT_BITS-1:0] luma_early_slot [LANES];
  logic [1:0]           luma_early_pixel [LANES];
  logic [15:0]          luma_result_value [LANES];
  logic                 chroma_read_valid;
  logic [SLOT_BITS-1:0] chroma_read_slot;
  logic [23:0]          chroma_current;
  logic                 chroma_early_valid;
  logic [SLOT_BITS-1:0] chroma_early_slot;
  logic [27:0]          chroma_result_value;

  // Write-back reads
  logic         half_ready;
  logic         half_release;
  logic [23:0]  read_select;
  logic [127:0] read_data;
  logic         result_idle;

  // Status events
  logic ev_rd_err;
  logic ev_wr_err;
  logic ev_stall;
  logic ev_wait;
  logic frame_done;

  // APB crossing
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        alive;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        access;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  // The flow stitches the scan chains and rewires these outputs
  assign scan_out = '0;

  tnr_reset_sync core_reset (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .test_mode  (test_mode),
    .port_block (core_port_block),
    .rst        (core_rst)
  );

  tnr_reset_sync apb_reset (
    .clk        (clk_apb),
    .reset_n    (rst_apb_n),
    .test_mode  (test_mode),
    .port_block (apb_port_block),
    .rst        (apb_rst)
  );

  tnr_front #(.LANES(LANES)) front (
    .clk                (clk_core),
    .rst                (core_rst),
    .port_block         (core_port_block),
    .scan_en            (scan_en),
    .cam_valid          (cam_valid),
    .cam_ready          (cam_ready),
    .cam_data           (cam_data),
    .crd_valid          (crd_valid),
    .crd_ready          (crd_ready),
    .crd_data           (crd_data),
    .axr_arvalid        (axr_arvalid),
    .axr_arready        (axr_arready),
    .axr_araddr         (axr_araddr),
    .axr_arlen          (axr_arlen),
    .axr_arsize         (axr_arsize),
    .axr_arburst        (axr_arburst),
    .axr_rvalid         (axr_rvalid),
    .axr_rready         (axr_rready),
    .axr_rdata          (axr_rdata),
    .axr_rresp          (axr_rresp),
    .axr_rlast          (axr_rlast),
    .frame_start        (frame_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_hist_en        (cfg_hist_en),
    .cfg_rd_luma_base   (cfg_rd_luma_base),
    .cfg_rd_chroma_base (cfg_rd_chroma_base),
    .cfg_pitch          (cfg_pitch),
    .credit_ok          (credit_ok),
    .credit_spare       (credit_spare),
    .alloc_slot         (alloc_slot),
    .accept             (accept),
    .accept_slot        (accept_slot),
    .accept_cam         (accept_cam),
    .tap_lane           (tap_lane),
    .tap_chroma         (tap_chroma),
    .ev_rd_err          (ev_rd_err),
    .ev_stall           (ev_stall),
    .ev_wait            (ev_wait)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : luma
    tnr_luma_lane lane_unit (
      .clk           (clk_core),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .tap           (tap_lane[lane]),
      .luma_shift    (cfg_luma_shift),
      .reject_level  (cfg_reject_level),
      .count_max     (cfg_count_max),
      .weight_table  (luma_table),
      .read_valid    (luma_read_valid[lane]),
      .read_slot     (luma_read_slot[lane]),
      .read_pixel    (luma_read_pixel[lane]),
      .current_value (luma_current[lane]),
      .early_valid   (luma_early_valid[lane]),
      .early_slot    (luma_early_slot[lane]),
      .early_pixel   (luma_early_pixel[lane]),
      .result_value  (luma_result_value[lane])
    );
  end

  tnr_chroma_lane chroma (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .tap           (tap_chroma),
    .chroma_shift  (cfg_chroma_shift),
    .reject_level  (cfg_reject_level),
    .count_max     (cfg_count_max),
    .weight_table  (chroma_table),
    .read_valid    (chroma_read_valid),
    .read_slot     (chroma_read_slot),
    .current_value (chroma_current),
    .early_valid   (chroma_early_valid),
    .early_slot    (chroma_early_slot),
    .result_value  (chroma_result_value)
  );

  tnr_result_buffer #(.LANES(LANES)) result (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .port_block          (core_port_block),
    .scan_en             (scan_en),
    .credit_ok           (credit_ok),
    .credit_spare        (credit_spare),
    .alloc_slot          (alloc_slot),
    .accept              (accept),
    .accept_slot         (accept_slot),
    .accept_cam          (accept_cam),
    .luma_read_valid     (luma_read_valid),
    .luma_read_slot      (luma_read_slot),
    .luma_read_pixel     (luma_read_pixel),
    .luma_current        (luma_current),
    .chroma_read_valid   (chroma_read_valid),
    .chroma_read_slot    (chroma_read_slot),
    .chroma_current      (chroma_current),
    .luma_early_valid    (luma_early_valid),
    .luma_early_slot     (luma_early_slot),
    .luma_early_pixel    (luma_early_pixel),
    .luma_result_value   (luma_result_value),
    .chroma_early_valid  (chroma_early_valid),
    .chroma_early_slot   (chroma_early_slot),
    .chroma_result_value (chroma_result_value),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .wb_half_ready       (half_ready),
    .wb_release          (half_release),
    .wb_read_select      (read_select),
    .wb_read_data        (read_data),
    .idle                (result_idle)
  );

  tnr_writeback writeback (
    .clk                (clk_core),
    .rst                (core_rst),
    .port_block         (core_port_block),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_pitch          (cfg_pitch),
    .cfg_wr_luma_base   (cfg_wr_luma_base),
    .cfg_wr_chroma_base (cfg_wr_chroma_base),
    .half_ready         (half_ready),
    .half_release       (half_release),
    .read_select        (read_select),
    .read_data          (read_data),
    .result_idle        (result_idle),
    .axw_awvalid        (axw_awvalid),
    .axw_awready        (axw_awready),
    .axw_awaddr         (axw_awaddr),
    .axw_awlen          (axw_awlen),
    .axw_awsize         (axw_awsize),
    .axw_awburst        (axw_awburst),
    .axw_wvalid         (axw_wvalid),
    .axw_wready         (axw_wready),
    .axw_wdata          (axw_wdata),
    .axw_wlast          (axw_wlast),
    .axw_bvalid         (axw_bvalid),
    .axw_bready         (axw_bready),
    .axw_bresp          (axw_bresp),
    .ev_wr_err          (ev_wr_err),
    .frame_done         (frame_done)
  );

  tnr_regs regs (
    .clk                (clk_core),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .frame_start        (frame_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_hist_en        (cfg_hist_en),
    .cfg_pitch          (cfg_pitch),
    .cfg_rd_luma_base   (cfg_rd_luma_base),
    .cfg_rd_chroma_base (cfg_rd_chroma_base),
    .cfg_wr_luma_base   (cfg_wr_luma_base),
    .cfg_wr_chroma_base (cfg_wr_chroma_base),
    .cfg_luma_shift     (cfg_luma_shift),
    .cfg_chroma_shift   (cfg_chroma_shift),
    .cfg_reject_level   (cfg_reject_level),
    .cfg_count_max      (cfg_count_max),
    .luma_table         (luma_table),
    .chroma_table       (chroma_table),
    .ev_rd_err          (ev_rd_err),
    .ev_wr_err          (ev_wr_err),
    .ev_stall           (ev_stall),
    .ev_wait            (ev_wait),
    .frame_done         (frame_done),
    .irq                (irq)
  );

  tnr_apb_slave apb_slave (
    .clk             (clk_apb),
    .rst             (apb_rst),
    .port_block      (apb_port_block),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .alive           (alive),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  tnr_apb_core apb_core (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .alive           (alive),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

endmodule
