// Header MN and SN send buffers

module sbr_header_egress
  import sbr_pkg::*;
  import sbr_header_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          beat_valid,
  input  logic          beat_leg,
  input  egress_beat_t  beat,
  output logic          mn_space,
  output logic          sn_space,

  output logic          mn_valid,
  input  logic          mn_ready,
  output logic [255:0]  mn_data,
  output logic          mn_last,
  output logic [4:0]    mn_empty,
  output logic [9:0]    mn_bearer,
  output logic [31:0]   mn_count,
  output logic [6:0]    mn_offset,

  output logic          sn_valid,
  input  logic          sn_ready,
  output logic [255:0]  sn_data,
  output logic          sn_last,
  output logic [4:0]    sn_empty,
  output logic [9:0]    sn_bearer,
  output logic [31:0]   sn_count,
  output logic [6:0]    sn_offset
);

  egress_beat_t mn_beat;
  egress_beat_t sn_beat;

  // MN stream
  sbr_skid #(.W(EGRESS_W)) u_mn_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid && (beat_leg == LEG_MN)),
    .in_ready  (mn_space),
    .in_data   (beat),
    .out_valid (mn_valid),
    .out_ready (mn_ready),
    .out_data  (mn_beat)
  );

  assign mn_data   = mn_beat.data;
  assign mn_last   = mn_beat.last;
  assign mn_empty  = mn_beat.empty;
  assign mn_bearer = mn_beat.bearer;
  assign mn_count  = mn_beat.count;
  assign mn_offset = mn_beat.offset;

  // SN stream
  sbr_skid #(.W(EGRESS_W)) u_sn_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid && (beat_leg == LEG_SN)),
    .in_ready  (sn_space),
    .in_data   (beat),
    .out_valid (sn_valid),
    .out_ready (sn_ready),
    .out_data  (sn_beat)
  );

  assign sn_data   = sn_beat.data;
  assign sn_last   = sn_beat.last;
  assign sn_empty  = sn_beat.empty;
  assign sn_bearer = sn_beat.bearer;
  assign sn_count  = sn_beat.count;
  assign sn_offset = sn_beat.offset;

endmodule
