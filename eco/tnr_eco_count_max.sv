// Count ceiling patch logic

// Cap a lane's history count ahead of the reciprocal lookup and its next
// count ahead of the stored count. The count and the ceiling come inverted,
// from their registers' QN, and the capped count leaves inverted in their
// place.
module tnr_eco_lane_cap (
  input  logic [3:0] count_n,
  input  logic [3:0] next_count,
  input  logic [3:0] ceiling_n,
  output logic [3:0] capped_n,
  output logic [3:0] stored
);

  logic [3:0] count;
  logic [3:0] ceiling;

  assign count    = ~count_n;
  assign ceiling  = ~ceiling_n;
  assign capped_n = ~((count > ceiling) ? ceiling : count);
  assign stored   = (next_count > ceiling) ? ceiling : next_count;

endmodule

// Hold the ceiling, sample it at the frame start and answer its reads. The
// live register's and the frame copy's QN come back as count_max_n and
// cfg_count_max_n, and the reset synchronizer's last stage as late_stage_n. The frame copy loads when the frame gate's enable is
// high, so its flops can sit on any ungated leaf.
module tnr_eco_count_max_regs (
  input  logic        test_mode,
  input  logic        reset_n,
  input  logic        late_stage_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [3:0]  access_wdata,
  input  logic        frame_enable,
  input  logic [3:0]  count_max_n,
  input  logic [3:0]  cfg_count_max_n,
  input  logic [3:0]  rdata,
  input  logic        error,
  output logic [3:0]  count_max_next,
  output logic [3:0]  cfg_count_max_next,
  output logic [3:0]  rdata_patched,
  output logic        error_patched
);

  localparam logic [11:2] COUNT_MAX = 10'h011;

  logic [3:0] count_max;
  logic       selected;
  logic       rst;

  // Rebuild the core's logic reset as its synchronizer makes it
  assign rst       = test_mode ? ~reset_n : ~late_stage_n;
  assign count_max = ~count_max_n;
  assign selected  = access_address == COUNT_MAX;

  // Write the live register, reset to 15
  assign count_max_next = rst ? 4'hF : (access && access_write && selected) ? access_wdata : count_max;

  // Copy it at the frame start, reset to 15
  assign cfg_count_max_next = !frame_enable ? ~cfg_count_max_n : rst ? 4'hF : count_max;

  // Answer reads of 0x044 without an error
  assign rdata_patched = selected ? count_max : rdata;
  assign error_patched = selected ? 1'b0 : error;

endmodule
