// Denoiser front end

module tnr_front
  import tnr_pkg::*;
  import tnr_tap_pkg::*;
#(
  parameter int LANES = 4
) (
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
  output logic                 axr_arvalid,
  input  logic                 axr_arready,
  output logic [39:0]          axr_araddr,
  output logic [7:0]           axr_arlen,
  output logic [2:0]           axr_arsize,
  output logic [1:0]           axr_arburst,
  input  logic                 axr_rvalid,
  output logic                 axr_rready,
  input  logic [127:0]         axr_rdata,
  input  logic [1:0]           axr_rresp,
  input  logic                 axr_rlast,
  input  logic                 frame_start,
  input  logic [11:0]          cfg_width,
  input  logic [11:0]          cfg_height,
  input  logic                 cfg_hist_en,
  input  logic [39:6]          cfg_rd_luma_base,
  input  logic [39:6]          cfg_rd_chroma_base,
  input  logic [15:6]          cfg_pitch,
  input  logic                 credit_ok,
  input  logic                 credit_spare,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  output logic                 accept,
  output logic [SLOT_BITS-1:0] accept_slot,
  output logic [71:0]          accept_cam,
  output tap_lane_t            tap_lane [LANES],
  output tap_chroma_t          tap_chroma,
  output logic                 ev_rd_err,
  output logic                 ev_stall,
  output logic                 ev_wait
);

  logic [5:0]              last_stripe;
  logic [10:0]             last_qrow;
  logic [17:0]             chroma_xlimit;
  logic [17:0]             chroma_ylimit;
  logic [5:0]              ready_stripe;
  logic [10:0]             ready_row;
  logic                    port_valid;
  logic [127:0]            port_crd;
  logic [SLOT_BITS-1:0]    port_slot;
  logic [5:0]              port_stripe;
  logic [10:0]             port_qrow;
  logic [4:0]              port_qcol;
  logic                    port_busy;
  logic                    skid_next;
  logic [63:0]             luma_invalid;
  logic [31:0]             chroma_invalid;
  logic                    refill;
  logic [4:0]              refill_slot;
  logic                    force_write;
  logic [7:0]              luma_claim;
  logic [7:0]              luma_read;
  logic [7:0][7:0]         luma_addr;
  logic [1:0]              chroma_claim;
  logic [1:0]              chroma_read;
  logic [1:0][7:0]         chroma_addr;
  logic [LANES-1:0]        lane_valid;
  luma_issue_t [LANES-1:0] lane;
  logic                    chroma_lane_valid;
  chroma_issue_t           chroma_lane;
  logic [1:0]              cache_write;
  logic [1:0]              cache_entry;
  logic                    luma_row_done;
  logic                    chroma_row_done;
  logic [31:0]             slot_free;
  logic                    row_start;
  logic [4:0]              row_start_slot;
  logic                    row_start_parity;
  logic                    row_loaded;
  logic [4:0]              row_loaded_slot;
  logic                    row_error;
  logic [4:0]              row_error_slot;
  logic [1:0]              row_error_part;
  logic [2:0]              fill_count;
  logic                    fill_push;
  logic [127:0]            fill_data;
  logic                    fill_chroma;
  logic [1:0]              fill_group;
  logic [7:0]              fill_addr;
  logic                    fill_row_end;
  logic                    row_written;
  logic [31:0]             fill_pending;
  logic [7:0][63:0]        luma_data;
  logic [1:0][111:0]       chroma_data;

  // Stage 0
  tnr_input u_input (
    .clk           (clk),
    .rst           (rst),
    .port_block    (port_block),
    .scan_en       (scan_en),
    .cam_valid     (cam_valid),
    .cam_ready     (cam_ready),
    .cam_data      (cam_data),
    .crd_valid     (crd_valid),
    .crd_ready     (crd_ready),
    .crd_data      (crd_data),
    .frame_start   (frame_start),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_hist_en   (cfg_hist_en),
    .credit_ok     (credit_ok),
    .credit_spare  (credit_spare),
    .alloc_slot    (alloc_slot),
    .accept        (accept),
    .accept_slot   (accept_slot),
    .accept_cam    (accept_cam),
    .ready_stripe  (ready_stripe),
    .ready_row     (ready_row),
    .last_stripe   (last_stripe),
    .last_qrow     (last_qrow),
    .chroma_xlimit (chroma_xlimit),
    .chroma_ylimit (chroma_ylimit),
    .port_valid    (port_valid),
    .port_crd      (port_crd),
    .port_slot     (port_slot),
    .port_stripe   (port_stripe),
    .port_qrow     (port_qrow),
    .port_qcol     (port_qcol),
    .port_busy     (port_busy),
    .skid_next     (skid_next),
    .ev_wait       (ev_wait)
  );

  // Stages 1 to 3
  tnr_tap_unit #(
    .LANES (LANES)
  ) u_taps (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .hist_en           (cfg_hist_en),
    .last_stripe       (last_stripe),
    .last_qrow         (last_qrow),
    .chroma_xlimit     (chroma_xlimit),
    .chroma_ylimit     (chroma_ylimit),
    .port_valid        (port_valid),
    .port_crd          (port_crd),
    .port_slot         (port_slot),
    .port_stripe       (port_stripe),
    .port_qrow         (port_qrow),
    .port_qcol         (port_qcol),
    .port_busy         (port_busy),
    .skid_next         (skid_next),
    .luma_invalid      (luma_invalid),
    .chroma_invalid    (chroma_invalid),
    .refill            (refill),
    .refill_slot       (refill_slot),
    .force_write       (force_write),
    .luma_claim        (luma_claim),
    .luma_read         (luma_read),
    .luma_addr         (luma_addr),
    .chroma_claim      (chroma_claim),
    .chroma_read       (chroma_read),
    .chroma_addr       (chroma_addr),
    .lane_valid        (lane_valid),
    .lane              (lane),
    .chroma_lane_valid (chroma_lane_valid),
    .chroma_lane       (chroma_lane),
    .cache_write       (cache_write),
    .cache_entry       (cache_entry),
    .luma_row_done     (luma_row_done),
    .chroma_row_done   (chroma_row_done),
    .ev_stall          (ev_stall)
  );

  // Window slots
  tnr_window u_window (
    .clk              (clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .row_start        (row_start),
    .row_start_slot   (row_start_slot),
    .row_start_parity (row_start_parity),
    .row_loaded       (row_loaded),
    .row_loaded_slot  (row_loaded_slot),
    .row_error        (row_error),
    .row_error_slot   (row_error_slot),
    .row_error_part   (row_error_part),
    .last_qrow        (last_qrow),
    .luma_row_done    (luma_row_done),
    .chroma_row_done  (chroma_row_done),
    .luma_read        (luma_read),
    .luma_addr        (luma_addr),
    .chroma_read      (chroma_read),
    .chroma_addr      (chroma_addr),
    .fill_pending     (fill_pending),
    .slot_free        (slot_free),
    .luma_invalid     (luma_invalid),
    .chroma_invalid   (chroma_invalid),
    .refill           (refill),
    .refill_slot      (refill_slot)
  );

  // Fill engine
  tnr_fill u_fill (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_block         (port_block),
    .frame_start        (frame_start),
    .cfg_hist_en        (cfg_hist_en),
    .cfg_rd_luma_base   (cfg_rd_luma_base),
    .cfg_rd_chroma_base (cfg_rd_chroma_base),
    .cfg_pitch          (cfg_pitch),
    .last_stripe        (last_stripe),
    .last_qrow          (last_qrow),
    .slot_free          (slot_free),
    .row_start          (row_start),
    .row_start_slot     (row_start_slot),
    .row_start_parity   (row_start_parity),
    .row_loaded         (row_loaded),
    .row_loaded_slot    (row_loaded_slot),
    .row_error          (row_error),
    .row_error_slot     (row_error_slot),
    .row_error_part     (row_error_part),
    .ready_stripe       (ready_stripe),
    .ready_row          (ready_row),
    .fill_count         (fill_count),
    .row_written        (row_written),
    .fill_push          (fill_push),
    .fill_data          (fill_data),
    .fill_chroma        (fill_chroma),
    .fill_group         (fill_group),
    .fill_addr          (fill_addr),
    .fill_row_end       (fill_row_end),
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
    .ev_rd_err          (ev_rd_err)
  );

  // Stages 3 to 5 at the macros
  tnr_banks u_banks (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .luma_claim   (luma_claim),
    .luma_read    (luma_read),
    .luma_addr    (luma_addr),
    .chroma_claim (chroma_claim),
    .chroma_read  (chroma_read),
    .chroma_addr  (chroma_addr),
    .fill_push    (fill_push),
    .fill_data    (fill_data),
    .fill_chroma  (fill_chroma),
    .fill_group   (fill_group),
    .fill_addr    (fill_addr),
    .fill_row_end (fill_row_end),
    .fill_count   (fill_count),
    .row_written  (row_written),
    .fill_pending (fill_pending),
    .force_write  (force_write),
    .luma_data    (luma_data),
    .chroma_data  (chroma_data)
  );

  // Stage 6
  tnr_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane              (lane),
    .chroma_lane_valid (chroma_lane_valid),
    .chroma_lane       (chroma_lane),
    .cache_write       (cache_write),
    .cache_entry       (cache_entry),
    .luma_data         (luma_data),
    .chroma_data       (chroma_data),
    .tap_lane          (tap_lane),
    .tap_chroma        (tap_chroma)
  );

endmodule
