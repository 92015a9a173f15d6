// Header descriptor pipeline

module sbr_header_build
  import sbr_pkg::*;
  import sbr_header_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [DESC_W-1:0]   desc_data,

  output logic                job_valid,
  output job_t                job_head,
  input  logic                job_pop,

  output logic                peer_ce,
  output logic                peer_we,
  output logic [5:0]          peer_addr,
  output logic [255:0]        peer_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        peer_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [15:0] TOTAL_EXTRA = 16'(HEADER_BYTES);
  localparam logic [15:0] UDP_EXTRA   = 16'(HEADER_BYTES - 20);
  localparam logic [15:0] GTP_EXTRA   = 16'(HEADER_BYTES - 36);

  // slots in use: queued jobs plus descriptors in S1 to S3
  logic [2:0] slots_used;
  logic       issue;
  logic       s3_no_job;

  // decode at the descriptor port
  desc_t      d0;
  /* verilator lint_off UNUSEDSIGNAL */
  assign_t    d0_assign;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       d0_read;
  logic       d0_write;
  logic [5:0] d0_addr;

  assign d0        = desc_t'(desc_data);
  assign d0_assign = assign_t'(d0.data);

  always_comb begin
    d0_read  = 1'b0;
    d0_write = 1'b0;
    d0_addr  = d0.index[5:0];
    case (d0.kind)
      DESC_PACKET: begin
        d0_read = !d0.drop;
        d0_addr = d0_assign.peer;
      end
      DESC_HEADER_RD: begin
        d0_read = (d0.target == TGT_PEER);
      end
      DESC_HEADER_WR: begin
        d0_write = (d0.target == TGT_PEER);
      end
      default: begin
      end
    endcase
  end

  assign issue      = desc_valid && (slots_used != 3'(JOB_DEPTH));
  assign desc_ready = (slots_used != 3'(JOB_DEPTH));

  // S1: peer table address
  logic        s1_valid;
  desc_t       s1_desc;
  logic        s1_read;
  logic        s1_write;
  logic [5:0]  s1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read  <= 1'b0;
      s1_write <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_read  <= issue && d0_read;
      s1_write <= issue && d0_write;
    end
  end

  logic s1_clk;

  sbr_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_desc <= d0;
    s1_addr <= d0_addr;
  end

  assign peer_ce    = s1_read || s1_write;
  assign peer_we    = s1_write;
  assign peer_addr  = s1_addr;
  assign peer_wdata = {128'd0, s1_desc.data};

  // valid peers, set by a peer write
  logic [NUM_PEERS-1:0] peer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_valid <= '0;
    end else if (s1_write) begin
      peer_valid[s1_addr] <= 1'b1;
    end
  end

  // S2: peer entry from the macro
  logic        s2_valid;
  desc_t       s2_desc;
  logic        s2_peer_ok;
  logic [15:0] s2_total_len;
  logic [15:0] s2_udp_len;
  logic [15:0] s2_gtp_len;
  logic        s2_flush;
  logic [4:0]  s2_last_empty;
  peer_t       s2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The last payload beat holds 1 to 32 bytes. When it holds more than 13,
  // its upper bytes spill into one more egress beat.
  logic s2_clk;

  sbr_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_desc       <= s1_desc;
    s2_peer_ok    <= peer_valid[s1_addr];
    s2_total_len  <= s1_desc.length + TOTAL_EXTRA;
    s2_udp_len    <= s1_desc.length + UDP_EXTRA;
    s2_gtp_len    <= s1_desc.length + GTP_EXTRA;
    s2_flush      <= (s1_desc.length[4:0] == 5'd0) || (s1_desc.length[4:0] > 5'd13);
    s2_last_empty <= 5'd13 - s1_desc.length[4:0];
  end

  assign s2_entry = peer_t'(peer_rdata[127:0]);

  // S3: checksum and job
  logic        s3_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t       s3_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s3_peer_ok;
  logic [15:0] s3_total_len;
  logic [15:0] s3_udp_len;
  logic [15:0] s3_gtp_len;
  logic        s3_flush;
  logic [4:0]  s3_last_empty;
  peer_t       s3_entry;
  logic [16:0] s3_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic s3_clk;

  sbr_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_desc       <= s2_desc;
    s3_peer_ok    <= s2_peer_ok;
    s3_total_len  <= s2_total_len;
    s3_udp_len    <= s2_udp_len;
    s3_gtp_len    <= s2_gtp_len;
    s3_flush      <= s2_flush;
    s3_last_empty <= s2_last_empty;
    s3_entry      <= s2_entry;
    s3_sum        <= {1'b0, s2_entry.partial_checksum} + {1'b0, s2_total_len};
  end

  // One end-around carry is enough, because the sum of two 16-bit words
  // folds to at most 0xffff.
  logic [15:0] checksum;

  assign checksum = ~(s3_sum[15:0] + {15'd0, s3_sum[16]});

  // header counters
  logic [31:0] peer_drops;
  logic [31:0] mn_packets;
  logic [31:0] sn_packets;
  logic [31:0] responses_sent;

  header_counters_t counters;

  assign counters.responses_sent = responses_sent;
  assign counters.sn_packets     = sn_packets;
  assign counters.mn_packets     = mn_packets;
  assign counters.peer_drops     = peer_drops;

  // classify the descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  assign_t s3_assign;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    s3_send;
  logic    s3_discard;
  logic    s3_respond;
  logic    s3_peer_drop;
  logic    s3_read_peer;
  logic    s3_read_counters;

  assign s3_assign        = assign_t'(s3_desc.data);
  assign s3_read_peer     = (s3_desc.kind == DESC_HEADER_RD) && (s3_desc.target == TGT_PEER);
  assign s3_read_counters = (s3_desc.kind == DESC_HEADER_RD) && (s3_desc.target == TGT_HEADER_CNT);
  assign s3_peer_drop     = (s3_desc.kind == DESC_PACKET) && !s3_desc.drop && !s3_peer_ok;
  assign s3_send          = (s3_desc.kind == DESC_PACKET) && !s3_desc.drop && s3_peer_ok;
  assign s3_discard       = (s3_desc.kind == DESC_PACKET) && !s3_send;
  assign s3_respond       = (s3_desc.kind == DESC_READ_DATA) || s3_read_peer || s3_read_counters;
  assign s3_no_job        = s3_valid && !(s3_send || s3_discard || s3_respond);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_drops     <= '0;
      mn_packets     <= '0;
      sn_packets     <= '0;
      responses_sent <= '0;
    end else if (s3_valid) begin
      if (s3_peer_drop) begin
        peer_drops <= peer_drops + 32'd1;
      end
      if (s3_send && (s3_desc.leg == LEG_MN)) begin
        mn_packets <= mn_packets + 32'd1;
      end
      if (s3_send && (s3_desc.leg == LEG_SN)) begin
        sn_packets <= sn_packets + 32'd1;
      end
      if (s3_respond) begin
        responses_sent <= responses_sent + 32'd1;
      end
    end
  end

  // outer header, bytes 0 to 31
  logic [31:0][7:0] header;

  always_comb begin
    header[0]  = 8'h45;
    header[1]  = s3_entry.tos;
    header[2]  = s3_total_len[15:8];
    header[3]  = s3_total_len[7:0];
    header[4]  = 8'h00;
    header[5]  = 8'h00;
    header[6]  = 8'h40;
    header[7]  = 8'h00;
    header[8]  = s3_entry.ttl;
    header[9]  = 8'd17;
    header[10] = checksum[15:8];
    header[11] = checksum[7:0];
    header[12] = s3_entry.src_addr[31:24];
    header[13] = s3_entry.src_addr[23:16];
    header[14] = s3_entry.src_addr[15:8];
    header[15] = s3_entry.src_addr[7:0];
    header[16] = s3_entry.dst_addr[31:24];
    header[17] = s3_entry.dst_addr[23:16];
    header[18] = s3_entry.dst_addr[15:8];
    header[19] = s3_entry.dst_addr[7:0];
    header[20] = s3_entry.src_port[15:8];
    header[21] = s3_entry.src_port[7:0];
    header[22] = s3_entry.dst_port[15:8];
    header[23] = s3_entry.dst_port[7:0];
    header[24] = s3_udp_len[15:8];
    header[25] = s3_udp_len[7:0];
    header[26] = 8'h00;
    header[27] = 8'h00;
    header[28] = 8'h34;
    header[29] = 8'hff;
    header[30] = s3_gtp_len[15:8];
    header[31] = s3_gtp_len[7:0];
  end

  // read response beat
  response_beat_t response;

  always_comb begin
    response.data         = s3_desc.data;
    response.zero         = '0;
    response.status       = {7'd0, s3_desc.status};
    response.tag          = s3_desc.tag;
    response.reserved_low = '0;
    response.index        = s3_desc.index;
    response.target       = s3_desc.target;
    response.opcode       = OP_READ;
    if (s3_read_peer) begin
      response.data   = s3_peer_ok ? s3_entry : '0;
      response.status = {7'd0, !s3_peer_ok};
    end else if (s3_read_counters) begin
      response.data   = counters;
      response.status = 8'd0;
    end
  end

  // job for the sequencer
  job_t s3_job;

  always_comb begin
    s3_job.kind       = JOB_DISCARD;
    if (s3_send) begin
      s3_job.kind = JOB_PACKET;
    end
    s3_job.leg        = s3_desc.leg;
    s3_job.bearer     = {1'b0, s3_desc.bearer};
    s3_job.count      = s3_assign.count;
    s3_job.teid       = s3_assign.teid;
    s3_job.sn         = s3_assign.sn;
    s3_job.flush      = s3_flush;
    s3_job.last_empty = s3_last_empty;
    s3_job.first_beat = header;
    if (s3_respond) begin
      s3_job.kind       = JOB_RESPONSE;
      s3_job.leg        = LEG_MN;
      s3_job.bearer     = RESPONSE_BEARER;
      s3_job.count      = '0;
      s3_job.flush      = 1'b0;
      s3_job.last_empty = 5'd0;
      s3_job.first_beat = response;
    end
  end

  // job queue
  localparam logic [$clog2(JOB_DEPTH)-1:0] LAST_JOB = $clog2(JOB_DEPTH)'(JOB_DEPTH - 1);

  logic                         job_push;
  logic [$clog2(JOB_DEPTH)-1:0] job_write_ptr;
  logic [$clog2(JOB_DEPTH)-1:0] job_read_ptr;
  logic [2:0]                   job_count;
  job_t [JOB_DEPTH-1:0]         job_entry;

  assign job_push = s3_valid && !s3_no_job;

  for (genvar slot = 0; slot < JOB_DEPTH; slot++) begin : g_job
    logic entry_clk;
    job_t value;

    sbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push && (job_write_ptr == $clog2(JOB_DEPTH)'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= s3_job;
    end

    assign job_entry[slot] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_ptr <= '0;
      job_read_ptr  <= '0;
      job_count     <= '0;
      slots_used    <= '0;
    end else begin
      if (job_push) begin
        job_write_ptr <= (job_write_ptr == LAST_JOB) ? '0 : job_write_ptr + 1'b1;
      end
      if (job_pop) begin
        job_read_ptr <= (job_read_ptr == LAST_JOB) ? '0 : job_read_ptr + 1'b1;
      end
      job_count  <= job_count + 3'(job_push) - 3'(job_pop);
      slots_used <= slots_used + 3'(issue) - 3'(job_pop) - 3'(s3_no_job);
    end
  end

  assign job_valid = (job_count != 3'd0);
  assign job_head  = job_entry[job_read_ptr];

endmodule
