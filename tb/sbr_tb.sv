// Router top-level testbench

module sbr_tb;

  import sbr_pkg::*;
  import sbr_tb_pkg::*;

  // limits of the specification
  localparam int  LATENCY_LIMIT     = 21;
  localparam real RATE_64_LIMIT     = 4.0;
  localparam real RATE_1500_LIMIT   = 49.0;
  localparam int  MBIST_LIMIT       = 20000;
  localparam int  RESET_CYCLES      = 8;
  localparam int  TEST_RESET_CYCLES = 4;
  localparam real TCK_NS            = 20.0;

  // Egress must be idle once a reset of the minimum length has run, because the
  // partitions see the core reset several stages after the port.
  localparam int  EGRESS_IDLE_EDGE  = RESET_CYCLES;

  // A march of 256 words takes about 2,600 cycles, so a much shorter hold of the
  // ports means that the functional logic came back during the march.
  localparam int  MARCH_MIN_CYCLES  = 2000;

  // A packet of this length overflows the 24-beat payload FIFO into the store
  // while its egress is stalled.
  localparam int  STORE_PACKET_BYTES = 2000;

  string  test_name = "workload";
  int     seed      = 1;
  real    period_ns = 1.0;
  real    tck_delay = 3.3;
  longint watchdog  = 100000;
  int     errors    = 0;
  int     max_errors = 12;

  // clocks, resets and ports
  logic         clk         = 1'b0;
  logic         tck         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         trst_n      = 1'b0;

  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic [255:0] in_data     = '0;
  logic         in_last     = 1'b0;
  logic [4:0]   in_empty    = '0;
  logic [9:0]   in_bearer   = '0;
  logic [15:0]  in_length   = '0;

  logic         mn_valid;
  logic         mn_ready    = 1'b0;
  logic [255:0] mn_data;
  logic         mn_last;
  logic [4:0]   mn_empty;
  logic [9:0]   mn_bearer;
  logic [31:0]  mn_count;
  logic [6:0]   mn_offset;

  logic         sn_valid;
  logic         sn_ready    = 1'b0;
  logic [255:0] sn_data;
  logic         sn_last;
  logic [4:0]   sn_empty;
  logic [9:0]   sn_bearer;
  logic [31:0]  sn_count;
  logic [6:0]   sn_offset;

  logic         fb_valid    = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data     = '0;

  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [26:0]  mbist_fail;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [47:0]  scan_in     = '0;
  logic [47:0]  scan_out;

  sbr_router dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_empty    (in_empty),
    .in_bearer   (in_bearer),
    .in_length   (in_length),
    .mn_valid    (mn_valid),
    .mn_ready    (mn_ready),
    .mn_data     (mn_data),
    .mn_last     (mn_last),
    .mn_empty    (mn_empty),
    .mn_bearer   (mn_bearer),
    .mn_count    (mn_count),
    .mn_offset   (mn_offset),
    .sn_valid    (sn_valid),
    .sn_ready    (sn_ready),
    .sn_data     (sn_data),
    .sn_last     (sn_last),
    .sn_empty    (sn_empty),
    .sn_bearer   (sn_bearer),
    .sn_count    (sn_count),
    .sn_offset   (sn_offset),
    .fb_valid    (fb_valid),
    .fb_ready    (fb_ready),
    .fb_data     (fb_data),
    .tck         (tck),
    .trst_n      (trst_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // stream rules
  logic core_hold = 1'b1;
  int   violations_in;
  int   violations_fb;
  int   violations_mn;
  int   violations_sn;

  sbr_stream_check #(.W(288), .NAME("ingress")) u_check_in (
    .clk        (clk),
    .hold_off   (core_hold),
    .valid      (in_valid),
    .ready      (in_ready),
    .payload    ({in_data, in_last, in_empty, in_bearer, in_length}),
    .violations (violations_in)
  );

  sbr_stream_check #(.W(64), .NAME("feedback")) u_check_fb (
    .clk        (clk),
    .hold_off   (core_hold),
    .valid      (fb_valid),
    .ready      (fb_ready),
    .payload    (fb_data),
    .violations (violations_fb)
  );

  sbr_stream_check #(.W(311), .NAME("MN egress")) u_check_mn (
    .clk        (clk),
    .hold_off   (core_hold),
    .valid      (mn_valid),
    .ready      (mn_ready),
    .payload    ({mn_data, mn_last, mn_empty, mn_bearer, mn_count, mn_offset}),
    .violations (violations_mn)
  );

  sbr_stream_check #(.W(311), .NAME("SN egress")) u_check_sn (
    .clk        (clk),
    .hold_off   (core_hold),
    .valid      (sn_valid),
    .ready      (sn_ready),
    .payload    ({sn_data, sn_last, sn_empty, sn_bearer, sn_count, sn_offset}),
    .violations (violations_sn)
  );

  // cycle counters and watchdog
  longint cycle     = 0;
  longint tck_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  always @(posedge tck) tck_cycle <= tck_cycle + 1;

  // Bench processes drive a short time after the clock edge, so that every
  // process and the design sample one settled value at the edge.
  real drive_delay = 0.2;

  task automatic tick();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic test_tick();
    @(posedge tck);
    #(1.0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // reference state written by the configuration of the run
  bit           use_model = 1'b1;
  bit           configured [512];
  logic [31:0]  policy     [512];
  logic [31:0]  teid       [512][2];
  logic [31:0]  next_count [512];
  logic [23:0]  next_sn    [512][2];
  bit           peer_valid [64];
  logic [127:0] peer_word  [64];
  egress_t      expected   [2][$];

  task automatic model_reset();
    for (int b = 0; b < 512; b++) configured[b] = 1'b0;
    for (int p = 0; p < 64; p++) peer_valid[p] = 1'b0;
  endtask

  task automatic predict_data(input int bearer, input int length, input int seed_value,
                              input longint taken);
    egress_t     packet;
    int          leg;
    logic [1:0]  mode;
    logic [5:0]  peer;
    if (bearer >= DATA_BEARERS || length < 1 || length > MAX_LENGTH) return;
    if (!configured[bearer]) return;
    mode = policy[bearer][1:0];
    if (mode == MODE_DISABLED) return;
    if (mode == MODE_SPLIT) begin
      fail("split-mode traffic is checked by case files only");
      return;
    end
    leg = (mode == MODE_SN_ONLY) ? 1 : 0;
    peer = (leg == 1) ? policy[bearer][13:8] : policy[bearer][7:2];
    packet.bearer     = 10'(bearer);
    packet.count      = next_count[bearer];
    packet.offset     = 7'(CIPHER_OFFSET);
    packet.total      = HEADER_BYTES + length;
    packet.head_bytes = HEADER_BYTES;
    packet.head       = outer_header(peer_word[peer], length, teid[bearer][leg],
                                     next_sn[bearer][leg], next_count[bearer]);
    packet.head_mask  = '0;
    packet.head_mask[HEADER_BYTES * 8 - 1:0] = '1;
    packet.seed       = seed_value;
    packet.paylen     = length;
    packet.taken      = taken;
    packet.line       = 0;
    next_count[bearer]   = next_count[bearer] + 1;
    next_sn[bearer][leg] = next_sn[bearer][leg] + 1;
    if (peer_valid[peer]) expected[leg].push_back(packet);
  endtask

  task automatic predict_config(input config_t op, input longint taken);
    logic [3:0]   opcode;
    logic [3:0]   target;
    logic [9:0]   index;
    logic [7:0]   tag;
    logic [127:0] data;
    logic [127:0] read_data;
    logic [127:0] care;
    logic         status;
    egress_t      response;
    opcode = op.beat[3:0];
    target = op.beat[7:4];
    index  = op.beat[17:8];
    tag    = op.beat[31:24];
    data   = op.beat[191:64];
    if (opcode == OP_WRITE) begin
      if (target == TGT_SETUP && index < 512) begin
        configured[index] = 1'b1;
        next_count[index] = data[31:0];
        policy[index]     = data[63:32];
        teid[index][0]    = data[95:64];
        teid[index][1]    = data[127:96];
        next_sn[index][0] = '0;
        next_sn[index][1] = '0;
      end else if (target == TGT_UPDATE && index < 512 && configured[index]) begin
        policy[index]  = data[63:32];
        teid[index][0] = data[95:64];
        teid[index][1] = data[127:96];
      end else if (target == TGT_PEER && index < 64) begin
        peer_valid[index] = 1'b1;
        peer_word[index]  = data;
      end
      return;
    end
    if (opcode != OP_READ) return;
    status    = 1'b0;
    read_data = op.data;
    care      = op.care;
    if ((target == TGT_SETUP || target == TGT_UPDATE) && index < 512) begin
      status    = !configured[index];
      read_data = {teid[index][1], teid[index][0], policy[index], next_count[index]};
      care      = '1;
    end else if (target == TGT_WINDOW || target == TGT_BITMAP) begin
      status = !configured[index[8:0]];
    end else if (target == TGT_PEER && index < 64) begin
      status    = !peer_valid[index];
      read_data = peer_word[index];
      care      = '1;
    end
    if (status) begin
      read_data = '0;
      care      = '1;
    end
    response.bearer     = CONFIG_BEARER;
    response.count      = '0;
    response.offset     = '0;
    response.total      = BEAT_BYTES;
    response.head_bytes = BEAT_BYTES;
    response.head       = {256'd0, response_beat(target, index, tag, status, read_data)};
    response.head_mask  = {256'd0, care, {128{1'b1}}};
    response.seed       = 0;
    response.paylen     = 0;
    response.taken      = taken;
    response.line       = 0;
    expected[0].push_back(response);
  endtask

  // ingress driver
  bit     ingress_abort  = 1'b0;
  bit     feedback_abort = 1'b0;
  int     packets_sent   = 0;
  longint first_beat_cycle = 0;
  int     reports_sent   = 0;

  task automatic ingress_idle(input int cycles);
    for (int i = 0; i < cycles && !ingress_abort; i++) begin
      in_valid = 1'b0;
      in_data  = random_beat();
      tick();
    end
    in_valid = 1'b0;
  endtask

  // Randomize bearer and length after the first beat, where they are not valid.
  task automatic ingress_beat(input logic [255:0] data, input bit first, input bit last,
                              input logic [4:0] empty, input logic [9:0] bearer,
                              input logic [15:0] length, output bit taken,
                              output longint edge_cycle);
    logic ready_seen;
    in_valid  = 1'b1;
    in_data   = data;
    in_last   = last;
    in_empty  = empty;
    in_bearer = first ? bearer : 10'($urandom);
    in_length = first ? length : 16'($urandom);
    taken = 1'b0;
    forever begin
      @(posedge clk);
      ready_seen = in_ready;
      edge_cycle = cycle;
      #(drive_delay);
      if (ready_seen) begin
        taken = 1'b1;
        break;
      end
      if (ingress_abort) break;
    end
  endtask

  task automatic send_data(input int bearer, input int length, input int seed_value,
                           input int gap, output bit sent);
    int         beats;
    logic [4:0] empty;
    bit         taken;
    longint     first;
    longint     edge_cycle;
    beats = (length <= 0) ? 1 : (length + 31) / 32;
    empty = 5'((32 * beats - length) % 32);
    sent  = 1'b0;
    first = 0;
    ingress_idle(gap);
    if (ingress_abort) return;
    for (int k = 0; k < beats; k++) begin
      ingress_beat(payload_beat(seed_value, k, length), k == 0, k == beats - 1,
                   (k == beats - 1) ? empty : 5'd0, 10'(bearer), 16'(length), taken, edge_cycle);
      if (!taken) begin
        in_valid = 1'b0;
        return;
      end
      if (k == 0) first = edge_cycle;
    end
    in_valid = 1'b0;
    sent = 1'b1;
    packets_sent++;
    first_beat_cycle = first;
    if (use_model) predict_data(bearer, length, seed_value, first);
  endtask

  task automatic send_config(input config_t ops[$], input int gap, output bit sent);
    bit     taken;
    longint first;
    longint edge_cycle;
    sent  = 1'b0;
    first = 0;
    ingress_idle(gap);
    if (ingress_abort) return;
    for (int k = 0; k < ops.size(); k++) begin
      ingress_beat(ops[k].beat, k == 0, k == ops.size() - 1, 5'd0, CONFIG_BEARER,
                   16'(32 * ops.size()), taken, edge_cycle);
      if (!taken) begin
        in_valid = 1'b0;
        return;
      end
      if (k == 0) first = edge_cycle;
    end
    in_valid = 1'b0;
    sent = 1'b1;
    packets_sent++;
    if (use_model) begin
      foreach (ops[k]) predict_config(ops[k], first);
    end
  endtask

  // feedback driver
  task automatic send_report(input logic [63:0] word, input int gap, output bit sent);
    sent = 1'b0;
    for (int i = 0; i < gap && !feedback_abort; i++) begin
      fb_valid = 1'b0;
      fb_data  = {$urandom, $urandom};
      tick();
    end
    if (feedback_abort) begin
      fb_valid = 1'b0;
      return;
    end
    fb_valid = 1'b1;
    fb_data  = word;
    forever begin
      logic ready_seen;
      @(posedge clk);
      ready_seen = fb_ready;
      #(drive_delay);
      if (ready_seen) begin
        sent = 1'b1;
        break;
      end
      if (feedback_abort) break;
    end
    fb_valid = 1'b0;
    if (sent) reports_sent++;
  endtask

  // egress ready
  int ready_pct [2] = '{100, 100};
  bit stall     [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    mn_ready <= !stall[0] && ($urandom_range(99) < ready_pct[0]);
    sn_ready <= !stall[1] && ($urandom_range(99) < ready_pct[1]);
  end

  // egress monitors
  bit           rx_open    [2];
  logic [255:0] rx_beats   [2][$];
  logic [9:0]   rx_bearer  [2];
  logic [31:0]  rx_count   [2];
  logic [6:0]   rx_offset  [2];
  longint       rx_start   [2];
  int           rx_packets [2];
  longint       start_log  [2][$];
  int           latency    [2];

  // Payload beats that the store returns in test mode are the words that its
  // bypass registers took at each read (u_pay_lo low half, u_pay_hi high half).
  bit store_test_mode  = 1'b0;
  int store_first_beat = -1;
  int store_read_base  = 0;

  function automatic logic [7:0] store_read_byte(input int index, input logic [7:0] want);
    int beat;
    int lane;
    beat = store_read_base + index / 32 - store_first_beat;
    lane = index % 32;
    if (store_first_beat < 0 || beat < store_read_base || beat >= sbr_macro_trace::store_reads[25].size())
      return want;
    if (lane < 16) return sbr_macro_trace::store_reads[25][beat][8 * lane +: 8];
    return sbr_macro_trace::store_reads[26][beat][8 * (lane - 16) +: 8];
  endfunction

  task automatic check_packet(input int leg, input logic [4:0] empty);
    egress_t    packet;
    string      stream;
    string      where;
    int         total;
    logic [7:0] seen;
    logic [7:0] want;
    logic [7:0] mask;
    stream = (leg == 1) ? "SN" : "MN";
    total  = 32 * rx_beats[leg].size() - int'(empty);
    if (expected[leg].size() == 0) begin
      fail($sformatf("%s: unexpected packet, bearer %0d, COUNT %08h, %0d bytes", stream,
                     rx_bearer[leg], rx_count[leg], total));
      return;
    end
    packet = expected[leg].pop_front();
    where  = (packet.line > 0) ? $sformatf(" (.exp line %0d)", packet.line) : "";
    if (rx_bearer[leg] != packet.bearer) begin
      fail($sformatf("%s bearer %0d, expected %0d%s", stream, rx_bearer[leg], packet.bearer, where));
      return;
    end
    if (rx_count[leg] != packet.count) begin
      fail($sformatf("%s bearer %0d COUNT %08h, expected %08h%s", stream, packet.bearer,
                     rx_count[leg], packet.count, where));
      return;
    end
    if (rx_offset[leg] != packet.offset) begin
      fail($sformatf("%s bearer %0d offset %0d, expected %0d%s", stream, packet.bearer,
                     rx_offset[leg], packet.offset, where));
      return;
    end
    if (total != packet.total) begin
      fail($sformatf("%s bearer %0d COUNT %08h: %0d bytes, expected %0d%s", stream,
                     packet.bearer, packet.count, total, packet.total, where));
      return;
    end
    for (int i = 0; i < total; i++) begin
      seen = rx_beats[leg][i / 32][8 * (i % 32) +: 8];
      if (i < packet.head_bytes) begin
        want = packet.head[8 * i +: 8];
        mask = packet.head_mask[8 * i +: 8];
      end else begin
        want = payload_byte(packet.seed, i - packet.head_bytes);
        mask = 8'hFF;
        if (store_test_mode) want = store_read_byte(i - packet.head_bytes, want);
      end
      if (((seen ^ want) & mask) != 8'h00) begin
        fail($sformatf("%s bearer %0d COUNT %08h byte %0d (%s) is %02h, expected %02h%s",
                       stream, packet.bearer, packet.count, i,
                       (packet.bearer == CONFIG_BEARER) ? response_field(i) : header_field(i),
                       seen, want, where));
        return;
      end
    end
    latency[leg] = int'(rx_start[leg] - packet.taken);
  endtask

  task automatic monitor_beat(input int leg, input bit fire, input logic [255:0] data,
                              input logic last, input logic [4:0] empty,
                              input logic [9:0] bearer, input logic [31:0] count,
                              input logic [6:0] offset);
    if (!fire) return;
    if (!rx_open[leg]) begin
      rx_open[leg]   = 1'b1;
      rx_start[leg]  = cycle;
      rx_bearer[leg] = bearer;
      rx_count[leg]  = count;
      rx_offset[leg] = offset;
      rx_beats[leg].delete();
    end
    if (!last && empty != 5'd0)
      fail($sformatf("%s: empty %0d on a beat that is not the last", leg ? "SN" : "MN", empty));
    rx_beats[leg].push_back(data);
    if (last) begin
      rx_open[leg] = 1'b0;
      rx_packets[leg]++;
      start_log[leg].push_back(rx_start[leg]);
      check_packet(leg, empty);
    end
  endtask

  // Egress carries nothing defined while the core reset is low, because the
  // reset reaches the egress flops only after its synchronizer and stages.
  always @(posedge clk) begin
    monitor_beat(0, rst_n && mn_valid && mn_ready, mn_data, mn_last, mn_empty, mn_bearer,
                 mn_count, mn_offset);
    monitor_beat(1, rst_n && sn_valid && sn_ready, sn_data, sn_last, sn_empty, sn_bearer,
                 sn_count, sn_offset);
  end

  // Drop cut packets and the expectations of packets lost in a reset or march.
  task automatic flush_egress();
    for (int leg = 0; leg < 2; leg++) begin
      if (rx_open[leg])
        $display("  %s packet of bearer %0d cut after %0d beats", leg ? "SN" : "MN",
                 rx_bearer[leg], rx_beats[leg].size());
      if (expected[leg].size() > 0)
        $display("  %0d %s packets lost", expected[leg].size(), leg ? "SN" : "MN");
      rx_open[leg] = 1'b0;
      rx_beats[leg].delete();
      expected[leg].delete();
    end
  endtask

  // ports while in reset
  int reset_edges      = 0;
  bit reset_quiet      = 1'b0;
  int test_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && in_valid && in_ready) fail("ingress beat taken in reset");
      if (reset_edges >= 2 && fb_valid && fb_ready) fail("report taken in reset");
      if (reset_edges >= EGRESS_IDLE_EDGE - 1) reset_quiet <= 1'b1;
    end else begin
      reset_edges <= 0;
      if (in_ready) reset_quiet <= 1'b0;
    end
    if (reset_quiet && (mn_valid || sn_valid)) fail("egress valid while the core is in reset");
  end

  // The partitions see rst_n through the synchronizer, the distribution stage
  // and their own two entry stages, so none is out of reset before the fifth clk
  // edge after rst_n rises. A port that is ready at one of those edges would take
  // a transfer while a partition is still in reset.
  localparam int PARTITION_RESET_EDGES = 5;

  int  release_edges = 0;
  int  opened_edge   = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges <= 0;
      opened_edge   <= 0;
    end else begin
      if (release_edges < PARTITION_RESET_EDGES && (in_ready || fb_ready))
        fail($sformatf("%s high at clk edge %0d after rst_n rose, before every partition is out of reset",
                       in_ready ? "in_ready" : "fb_ready", release_edges + 1));
      if (opened_edge == 0 && in_ready && fb_ready) opened_edge <= release_edges + 1;
      if (release_edges < 1000000) release_edges <= release_edges + 1;
    end
  end

  always @(posedge tck) begin
    if (!trst_n) begin
      test_reset_edges <= test_reset_edges + 1;
      if (test_reset_edges >= TEST_RESET_CYCLES - 1 && (mbist_done || mbist_fail != '0))
        fail("mbist_done or mbist_fail high at the end of a test reset");
    end else begin
      test_reset_edges <= 0;
    end
  end

  // waits with limits
  task automatic wait_ready(input int limit, input string what);
    int waited = 0;
    while (!in_ready || !fb_ready) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("in_ready and fb_ready not high %0d cycles after %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_drain(input int limit);
    int waited = 0;
    while (expected[0].size() > 0 || expected[1].size() > 0 || rx_open[0] || rx_open[1]) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d MN and %0d SN packets still expected after %0d cycles",
                       expected[0].size(), expected[1].size(), limit));
        flush_egress();
        return;
      end
    end
  endtask

  // wait until no egress beat has left for a number of cycles
  task automatic wait_quiet(input int quiet, input int limit);
    int   idle   = 0;
    int   waited = 0;
    logic moved;
    while (idle < quiet) begin
      @(posedge clk);
      moved = (mn_valid && mn_ready) || (sn_valid && sn_ready);
      #(drive_delay);
      idle = moved ? 0 : idle + 1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("egress still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  // resets
  task automatic core_reset_begin(input real phase);
    core_hold = 1'b1;
    tick();
    #(phase * period_ns);
    rst_n = 1'b0;
    model_reset();
  endtask

  task automatic core_reset_end(input real phase);
    #(phase * period_ns);
    rst_n = 1'b1;
    flush_egress();
  endtask

  task automatic core_reset(input int cycles);
    real phase = real'($urandom_range(90) + 5) / 100.0;
    core_reset_begin(phase);
    repeat (cycles) tick();
    core_reset_end(phase);
  endtask

  task automatic test_reset(input int cycles, input bit start_after);
    real phase = real'($urandom_range(90) + 5) / 100.0;
    test_tick();
    #(phase * TCK_NS);
    trst_n      = 1'b0;
    mbist_start = 1'b0;
    repeat (cycles) test_tick();
    #(phase * TCK_NS);
    trst_n      = 1'b1;
    mbist_start = start_after;
  endtask

  task automatic power_up();
    longint waited;
    // Hold the design's own assertions off until the ports open. From a
    // random start the partitions' reset comes through the top's
    // synchronizers, which may read high for the first edges, so an
    // assertion qualified by that reset sees the random state.
    $assertoff;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    core_hold = 1'b1;
    model_reset();
    fork
      begin
        repeat (RESET_CYCLES) tick();
        #(0.3 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (TEST_RESET_CYCLES) test_tick();
        #(0.6 * TCK_NS);
        trst_n = 1'b1;
      end
    join
    flush_egress();

    // From a random start the test-clock request can read high until trst_n
    // acts, and the core then runs one march before it opens the ports.
    waited = cycle;
    wait_ready(MBIST_LIMIT, "power-up reset");
    waited = cycle - waited;
    if (waited > 200) $display("  note: ports opened %0d cycles after the resets, after a march", waited);
    else $display("  ports opened at clk edge %0d after rst_n rose", opened_edge);
    $asserton;
    tick();
    core_hold = 1'b0;
  endtask

  // configuration of the run
  int generation = 0;

  function automatic logic [127:0] peer_value(int index);
    peer_fields_t peer;
    peer.src_addr = 32'h0A00_0001 + 32'(index << 8) + 32'(generation);
    peer.dst_addr = 32'hC0A8_6400 + 32'(index * 37) + 32'(generation << 20);
    peer.src_port = 16'd2152;
    peer.dst_port = 16'(2152 + index * 3 + generation);
    peer.tos      = 8'(index * 8 + generation);
    peer.ttl      = 8'(64 - index);
    return peer_entry(peer);
  endfunction

  function automatic config_t write_op(logic [3:0] target, int index, logic [127:0] data);
    config_t op;
    op.beat = config_beat(OP_WRITE, target, 10'(index), 8'($urandom), data);
    op.data = '0;
    op.care = '0;
    return op;
  endfunction

  function automatic config_t read_op(logic [3:0] target, int index, logic [127:0] data,
                                      logic [127:0] care);
    config_t op;
    op.beat = config_beat(OP_READ, target, 10'(index), 8'($urandom), '0);
    op.data = data;
    op.care = care;
    return op;
  endfunction

  function automatic logic [127:0] bearer_value(int bearer, logic [1:0] mode);
    logic [31:0] count;
    count = 32'h0001_FFC0 + 32'(bearer * 977) + 32'(generation << 22);
    return setup_data(count, mode, 6'(bearer % 4), 6'(4 + bearer % 4), 5'(bearer % 7),
                      4'(bearer % 5), 5'(bearer % 3), 4'(bearer % 6),
                      32'hA000_0000 + 32'(generation << 16) + 32'(bearer),
                      32'hB000_0000 + 32'(generation << 16) + 32'(bearer));
  endfunction

  // set up the bearers, every other one on the SN leg when alternate is set
  function automatic void setup_ops(input int bearers[$], input bit alternate, ref config_t ops[$]);
    generation++;
    for (int p = 0; p < 8; p++) ops.push_back(write_op(TGT_PEER, p, peer_value(p)));
    foreach (bearers[i])
      ops.push_back(write_op(TGT_SETUP, bearers[i],
                             bearer_value(bearers[i], (alternate && i % 2 == 1) ? MODE_SN_ONLY
                                                                                 : MODE_MN_ONLY)));
  endfunction

  task automatic configure(input int bearers[$], input bit alternate);
    config_t ops[$];
    bit      sent;
    setup_ops(bearers, alternate, ops);
    send_config(ops, 0, sent);
    if (!sent) fail("configuration packet not taken");
  endtask

  // traffic
  function automatic int random_length();
    int pick = $urandom_range(9);
    if (pick < 4) return 64;
    if (pick < 7) return $urandom_range(200, 1);
    if (pick < 9) return $urandom_range(1500, 200);
    return $urandom_range(3000, 1500);
  endfunction

  task automatic random_traffic(input int bearers[$], input int packets, input int max_gap);
    bit sent;
    for (int i = 0; i < packets && !ingress_abort; i++)
      send_data(bearers[$urandom_range(bearers.size() - 1)], random_length(), $urandom_range(255),
                $urandom_range(max_gap), sent);
  endtask

  // Reports change no output in single-leg mode, so any mix of them can run with traffic.
  task automatic random_reports(input int bearers[$], input int reports, input int max_gap);
    bit sent;
    for (int i = 0; i < reports && !feedback_abort; i++)
      send_report(report_word(9'(bearers[$urandom_range(bearers.size() - 1)]), 1'($urandom),
                              24'($urandom_range(300)), 30'($urandom_range(200000))),
                  $urandom_range(max_gap), sent);
  endtask

  task automatic sustained(input int leg, input int bearers[$], input int length, input int packets,
                           input int skip, output real rate);
    bit sent;
    wait_drain(2000);
    start_log[leg].delete();
    for (int i = 0; i < packets; i++)
      send_data(bearers[i % bearers.size()], length, i, 0, sent);
    wait_drain(4000);
    if (start_log[leg].size() != packets) begin
      fail($sformatf("%0d of %0d packets seen on leg %0d", start_log[leg].size(), packets, leg));
      rate = 999.0;
      return;
    end
    rate = real'(start_log[leg][packets - 1] - start_log[leg][skip]) / real'(packets - 1 - skip);
  endtask

  task automatic single_latency(input int leg, input int bearer, input int length,
                                inout int worst);
    bit sent;
    wait_quiet(40, 4000);
    latency[leg] = -1;
    send_data(bearer, length, 7, 0, sent);
    wait_drain(2000);
    $display("  leg %s, %0d bytes: latency %0d cycles", leg ? "SN" : "MN", length, latency[leg]);
    if (latency[leg] < 0) fail("no latency measured");
    if (latency[leg] > worst) worst = latency[leg];
  endtask

  task automatic stall_phase(input int leg, input int bearers[$], output real rate);
    bit     sent;
    longint stall_end;
    int     first;
    wait_drain(2000);
    start_log[leg].delete();
    stall_end = 0;
    fork
      for (int i = 0; i < 28; i++) send_data(bearers[i % bearers.size()], 1500, 100 + i, 0, sent);
      begin
        while (start_log[leg].size() < 8) tick();
        stall[leg] = 1'b1;
        repeat (20) tick();
        stall[leg] = 1'b0;
        stall_end = cycle + 1;
      end
    join
    wait_drain(4000);
    first = -1;
    foreach (start_log[leg][i]) begin
      if (first < 0 && start_log[leg][i] >= stall_end) first = i;
    end
    if (first < 0 || first + 12 >= start_log[leg].size()) begin
      fail("too few packets after the egress stall");
      rate = 999.0;
      return;
    end
    rate = real'(start_log[leg][first + 12] - start_log[leg][first]) / 12.0;
  endtask

  // Send a burst of one-beat packets of one bearer back to back. Its MN peer is
  // never written, so the header drops every packet after its COUNT is used and
  // no egress beat holds the ingress back. The header takes such drops at about
  // three in five cycles, so the burst is kept short enough for the buffers
  // behind the bank to absorb it.
  task automatic same_bearer_run(input int bearer, input int packets, output real rate);
    config_t      ops[$];
    bit           sent;
    longint       first;
    logic [127:0] value;
    logic [127:0] window;
    logic [127:0] care;
    wait_drain(2000);
    value = bearer_value(bearer, MODE_MN_ONLY);
    value[39:34] = 6'd40;
    ops.push_back(write_op(TGT_SETUP, bearer, value));
    send_config(ops, 0, sent);
    first = 0;
    for (int i = 0; i < packets; i++) begin
      send_data(bearer, 32, i, 0, sent);
      if (i == 0) first = first_beat_cycle;
    end
    rate = real'(first_beat_cycle - first) / real'(packets - 1);

    // check that COUNT and SN ran on through the run
    value[39:34] = 6'd0;
    ops.delete();
    ops.push_back(write_op(TGT_UPDATE, bearer, value));
    send_config(ops, 0, sent);
    send_data(bearer, 64, 200, 0, sent);
    window = '0;
    window[23:0] = 24'(packets + 1);
    care = '0;
    care[23:0] = '1;
    ops.delete();
    ops.push_back(read_op(TGT_SETUP, bearer, '0, '0));
    ops.push_back(read_op(TGT_WINDOW, bearer, window, care));
    send_config(ops, 0, sent);
    wait_drain(2000);
  endtask

  // Stall MN egress from idle so that the register FIFO and then the overflow
  // store fill. Ingress beats 0 to 23 go to the FIFO and 24 to 279 to the store,
  // and beats 22 to 26 each end a packet, so the last flags at the store's
  // first and last entries differ from their neighbours'.
  task automatic full_store_stall(input int bearers[$], input int stall_cycles);
    int     lengths[$] = '{704, 32, 32, 32, 32, 32, 1500, 1500, 1500, 1500, 1500, 1500, 1500};
    longint taken_before;
    bit     sent;
    wait_drain(2000);
    wait_quiet(40, 4000);
    stall[0] = 1'b1;
    fork
      foreach (lengths[i]) send_data(bearers[i % bearers.size()], lengths[i], 50 + i, 0, sent);
      begin
        ingress_beats = 0;
        repeat (stall_cycles) tick();
        taken_before = ingress_beats;
        stall[0] = 1'b0;
      end
    join
    $display("  MN stalled %0d cycles: %0d ingress beats taken in that time", stall_cycles,
             taken_before);
    if (taken_before < 280)
      fail($sformatf("only %0d beats taken while egress was stalled, the overflow store never filled",
                     taken_before));
    wait_drain(4000);
  endtask

  // Reports of local indices 64 to 95, which no run configures, change no
  // output. B0 takes the request port and the feedback queue in turn, so the
  // packets must still enter at the sustained rate. The rate is taken at
  // ingress, because a bank that serves only reports delays every packet alike
  // and leaves the egress spacing as it was.
  task automatic report_flood(input int leg, input int bearers[$], output real rate);
    int     bank = bearers[0] % 4;
    int     own[$];
    bit     sent;
    longint first;
    foreach (bearers[i])
      if (bearers[i] % 4 == bank) own.push_back(bearers[i]);
    wait_drain(2000);
    start_log[leg].delete();
    first = 0;
    fork
      for (int i = 0; i < 400; i++)
        send_report(report_word(9'(4 * (64 + i % 32) + bank), 1'(i), 24'(i), 30'd65536), 0, sent);
      begin
        repeat (20) tick();
        for (int i = 0; i < 32; i++) begin
          send_data(own[i % own.size()], 64, 80 + i, 0, sent);
          if (i == 0) first = first_beat_cycle;
        end
      end
    join
    rate = real'(first_beat_cycle - first) / 31.0;
    wait_drain(4000);
    if (start_log[leg].size() != 32)
      fail($sformatf("%0d of 32 packets seen under the report flood", start_log[leg].size()));
  endtask

  // ingress beats taken
  longint ingress_beats = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) ingress_beats <= ingress_beats + 1;
  end

  // workload
  task automatic run_workload();
    int  bearers[$] = '{3, 4, 9, 14, 17, 22, 27, 32};
    int  worst_latency = 0;
    real rate_64   [2];
    real rate_1500 [2];
    real recovered [2];
    real figure_64;
    real figure_1500;
    real same_bearer;
    real flooded;
    config_t ops[$];
    bit  sent;

    watchdog = 60000;
    power_up();
    $display("workload: %0d MN-only bearers in four banks", bearers.size());
    configure(bearers, 1'b0);
    for (int leg = 0; leg < 2; leg++) begin
      if (leg == 1) begin
        $display("workload: bearers moved to the SN leg by bearer update");
        wait_drain(2000);
        ops.delete();
        foreach (bearers[i]) begin
          logic [127:0] value;
          value = bearer_value(bearers[i], MODE_SN_ONLY);
          value[95:64]  = value[95:64] ^ 32'h0055_0000;
          value[127:96] = value[127:96] ^ 32'h00AA_0000;
          ops.push_back(write_op(TGT_UPDATE, bearers[i], value));
        end
        send_config(ops, 0, sent);
      end
      single_latency(leg, bearers[0], 64, worst_latency);
      single_latency(leg, bearers[5], 1500, worst_latency);
      sustained(leg, bearers, 64, 64, 16, rate_64[leg]);
      $display("  leg %s, 64-byte packets: %0.2f cycles per packet", leg ? "SN" : "MN", rate_64[leg]);
      sustained(leg, bearers, 1500, 24, 6, rate_1500[leg]);
      $display("  leg %s, 1500-byte packets: %0.2f cycles per packet", leg ? "SN" : "MN",
               rate_1500[leg]);
      stall_phase(leg, bearers, recovered[leg]);
      $display("  leg %s, 1500-byte packets after a 20-cycle %s_ready stall: %0.2f cycles per packet",
               leg ? "SN" : "MN", leg ? "sn" : "mn", recovered[leg]);
      if (recovered[leg] > RATE_1500_LIMIT)
        fail($sformatf("rate after the stall %0.2f is over %0.1f", recovered[leg], RATE_1500_LIMIT));
      if (leg == 0) begin
        $display("workload: MN stall that fills the overflow store");
        full_store_stall(bearers, 700);
      end
    end
    wait_drain(2000);

    $display("workload: 64-byte packets of bank %0d under a report flood to that bank", bearers[0] % 4);
    report_flood(1, bearers, flooded);
    $display("  leg SN, 64-byte packets taken at ingress: %0.2f cycles per packet", flooded);
    if (flooded > RATE_64_LIMIT)
      fail($sformatf("64-byte rate under a report flood %0.2f is over %0.1f", flooded, RATE_64_LIMIT));

    $display("workload: one-beat packets of one bearer back to back");
    same_bearer_run(44, 16, same_bearer);
    $display("  %0.2f cycles per packet", same_bearer);

    figure_64   = (rate_64[0] > rate_64[1]) ? rate_64[0] : rate_64[1];
    figure_1500 = (rate_1500[0] > rate_1500[1]) ? rate_1500[0] : rate_1500[1];
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE cycles_per_packet_64b %0.2f", figure_64);
    $display("FIGURE cycles_per_packet_1500b %0.2f", figure_1500);
    $display("FIGURE same_bearer_cycles_per_packet %0.2f", same_bearer);
    if (same_bearer > 1.0)
      fail($sformatf("one bearer took %0.2f cycles per packet, not one per cycle", same_bearer));
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is over %0d", worst_latency, LATENCY_LIMIT));
    if (figure_64 > RATE_64_LIMIT)
      fail($sformatf("64-byte rate %0.2f is over %0.1f", figure_64, RATE_64_LIMIT));
    if (figure_1500 > RATE_1500_LIMIT)
      fail($sformatf("1500-byte rate %0.2f is over %0.1f", figure_1500, RATE_1500_LIMIT));
  endtask

  // memory test
  task automatic march(input logic [26:0] want_fail, input int limit_cycles, output real cycles);
    real start_time;
    int  waited;
    test_tick();
    mbist_start = 1'b1;
    start_time = $realtime;
    waited = 0;
    forever begin
      test_tick();
      if (mbist_done) break;
      waited++;
      if (real'(waited) * TCK_NS > real'(limit_cycles) * period_ns) begin
        fail($sformatf("mbist_done not high within %0d cycles", limit_cycles));
        break;
      end
    end
    cycles = ($realtime - 1.0 - start_time) / period_ns;
    if (mbist_fail !== want_fail)
      fail($sformatf("mbist_fail %07h, expected %07h", mbist_fail, want_fail));
    end_march();
  endtask

  task automatic end_march();
    int waited = 0;
    test_tick();
    mbist_start = 1'b0;
    while (mbist_done) begin
      test_tick();
      waited++;
      if (waited > 16) begin
        fail("mbist_done still high 16 tck cycles after mbist_start fell");
        break;
      end
    end
  endtask

  task automatic run_mbist();
    int      bearers[$] = '{5, 10};
    real     cycles;
    real     start_time;
    longint  low_cycle;
    longint  taken_cycle;
    int      waited;
    bit      sent_packet;
    bit      sent_report;
    config_t ops[$];
    bank_counters_t   bank_count;
    top_counters_t    top_count;
    header_counters_t header_count;

    watchdog = 40000;
    power_up();
    configure(bearers, 1'b1);
    random_traffic(bearers, 6, 2);
    wait_drain(3000);
    wait_quiet(20, 1000);

    $display("mbist: march on all 27 instances");
    test_tick();
    mbist_start = 1'b1;
    start_time = $realtime;
    waited = 0;
    while (in_ready) begin
      tick();
      if (++waited > 200) begin
        fail("in_ready still high 200 cycles after mbist_start rose");
        break;
      end
    end
    low_cycle = cycle;
    core_hold = 1'b1;
    model_reset();

    // offer a packet and a report at once, to be taken in the first cycle after the march
    taken_cycle = 0;
    fork
      begin
        send_data(bearers[0], 64, 9, 0, sent_packet);
        taken_cycle = first_beat_cycle;
      end
      send_report(report_word(9'(bearers[0]), 1'b0, 24'hFF_FFFF, 30'd65536), 0, sent_report);
      begin
        repeat (100) tick();
        flush_egress();
        waited = 0;
        forever begin
          test_tick();
          if (mbist_done) break;
          waited++;
          if (real'(waited) * TCK_NS > real'(MBIST_LIMIT) * period_ns) begin
            fail($sformatf("mbist_done not high within %0d cycles", MBIST_LIMIT));
            break;
          end
        end
        cycles = ($realtime - 1.0 - start_time) / period_ns;
        if (mbist_fail !== '0) fail($sformatf("mbist_fail %07h after a clean march", mbist_fail));
      end
    join
    $display("FIGURE mbist_cycles %0d", int'(cycles));
    if (cycles > real'(MBIST_LIMIT))
      fail($sformatf("march took %0.0f cycles, over %0d", cycles, MBIST_LIMIT));
    $display("  ports held for %0d cycles, packet taken in the first cycle after", taken_cycle - low_cycle);
    if (taken_cycle - low_cycle < MARCH_MIN_CYCLES)
      fail($sformatf("packet taken %0d cycles into the march", taken_cycle - low_cycle));
    end_march();
    core_hold = 1'b0;

    // read back the drop of the packet and the report
    repeat (40) tick();
    bank_count = '0;
    bank_count.packets_dropped = 1;
    bank_count.reports_ignored = 1;
    top_count = '0;
    top_count.reports_in = 1;
    top_count.packets_in = 1;
    header_count = '0;
    header_count.responses_sent = 3;
    ops.delete();
    ops.push_back(read_op(TGT_SETUP, bearers[0], '0, '0));
    ops.push_back(read_op(TGT_BANK_CNT, bearers[0] % 4, bank_count, '1));
    ops.push_back(read_op(TGT_TOP_CNT, 0, top_count, '1));
    ops.push_back(read_op(TGT_HEADER_CNT, 0, header_count, '1));
    send_config(ops, 0, sent_packet);
    wait_drain(2000);

    $display("mbist: traffic after the march");
    configure(bearers, 1'b1);
    random_traffic(bearers, 12, 2);
    wait_drain(3000);
  endtask

  function automatic bit has_text(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [26:0] fault_mask(string path);
    string bank_names [6] = '{"u_ctx_a", "u_ctx_b", "u_win_mn", "u_win_sn", "u_bmp_0", "u_bmp_1"};
    string head_names [3] = '{"u_peer", "u_pay_lo", "u_pay_hi"};
    logic [26:0] mask = '0;
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 6; m++)
        if (has_text(path, $sformatf("u_bank%0d.%s", k, bank_names[m]))) mask[6 * k + m] = 1'b1;
    for (int m = 0; m < 3; m++)
      if (has_text(path, $sformatf("u_header.%s", head_names[m]))) mask[24 + m] = 1'b1;
    return mask;
  endfunction

  task automatic run_mbist_fault();
    string       path;
    string       kind;
    logic [26:0] mask;
    real         cycles;
    watchdog = 30000;
    if (!$value$plusargs("mem_fault=%s", path)) path = "";
    if (!$value$plusargs("mem_fault_kind=%s", kind)) kind = "stuck";
    mask = fault_mask(path);
    $display("mbist_fault: %s fault planted in '%s', expected mbist_fail %07h", kind, path, mask);
    if (mask == '0) fail("+mem_fault names no memory instance");
    power_up();
    march(mask, MBIST_LIMIT, cycles);
    $display("  march took %0.0f cycles", cycles);
  endtask

  // test-mode read data
  // Read data in test mode is the word that the wrapper's bypass register
  // took at the macro's read edge, which the macro models record.
  task automatic test_mode_read(input logic [3:0] target, input int index, input string what);
    config_t      ops[$];
    egress_t      response;
    logic [255:0] word;
    logic [127:0] want;
    logic [127:0] seen;
    int           bank;
    int           earlier;
    int           waited;
    bit           sent;
    for (int k = 0; k < 27; k++) sbr_macro_trace::read_word[k] = 'x;
    ops.push_back(read_op(target, index, '0, '0));

    // expect the response header, and take its read data apart
    response.bearer     = CONFIG_BEARER;
    response.count      = '0;
    response.offset     = '0;
    response.total      = BEAT_BYTES;
    response.head_bytes = BEAT_BYTES;
    response.head       = {256'd0, response_beat(target, 10'(index), ops[0].beat[31:24], 1'b0, '0)};
    response.head_mask  = {256'd0, 128'd0, {128{1'b1}}};
    response.seed       = 0;
    response.paylen     = 0;
    response.taken      = cycle;
    response.line       = 0;
    expected[0].push_back(response);
    earlier = rx_packets[0];
    send_config(ops, 0, sent);
    if (!sent) begin
      fail($sformatf("%s: read not taken", what));
      return;
    end
    waited = 0;
    while (rx_packets[0] == earlier) begin
      tick();
      if (++waited > 200) begin
        fail($sformatf("%s: no response after 200 cycles", what));
        return;
      end
    end

    // compare with the recorded captures
    bank = index % 4;
    case (target)
      TGT_SETUP:  want = {sbr_macro_trace::read_word[6 * bank + 1][63:0],
                          sbr_macro_trace::read_word[6 * bank][63:0]};
      TGT_WINDOW: want = {sbr_macro_trace::read_word[6 * bank + 3][63:0],
                          sbr_macro_trace::read_word[6 * bank + 2][63:0]};
      TGT_BITMAP: begin
        word = sbr_macro_trace::read_word[6 * bank + 4 + ((index >> 2) % 2)];
        want = index[9] ? word[255:128] : word[127:0];
      end
      default:    want = sbr_macro_trace::read_word[24][127:0];
    endcase
    seen = rx_beats[0][0][255:128];
    if (seen !== want) fail($sformatf("%s: read data %032h, the bypass captured %032h", what, seen, want));
    else $display("  %s: read data %032h, as the bypass captured", what, seen);
  endtask

  // Fill the store behind a stalled MN egress, then read it in test mode.
  task automatic store_phase(input int seed_value);
    bit sent;
    int writes;
    int first_write;
    $display("test_mode: payload store filled in functional operation, payload seed %0d", seed_value);

    // The logs are only appended, because Verilator does not empty a queue
    // of the package's array from here.
    first_write = sbr_macro_trace::store_writes[25].size();
    sbr_macro_trace::store_log_on = 1'b1;
    stall[0] = 1'b1;
    send_data(0, STORE_PACKET_BYTES, seed_value, 0, sent);
    if (!sent) fail("payload store packet not taken");
    repeat (20) tick();
    store_first_beat = -1;
    writes = sbr_macro_trace::store_writes[25].size() - first_write;
    if (writes == 0) begin
      fail("the payload store was not written");
    end else begin
      for (int k = 0; k < (STORE_PACKET_BYTES + 31) / 32; k++)
        if (payload_beat(seed_value, k, STORE_PACKET_BYTES)
            == {sbr_macro_trace::store_writes[26][first_write][127:0],
                sbr_macro_trace::store_writes[25][first_write][127:0]})
          store_first_beat = k;
      if (store_first_beat < 0) fail("the first beat written to the store is no beat of the packet");
    end

    // read it back in test mode
    $display("test_mode: payload store read with test_mode high");
    store_read_base = sbr_macro_trace::store_reads[25].size();
    test_mode = 1'b1;
    store_test_mode = 1'b1;
    repeat (2) tick();
    stall[0] = 1'b0;
    wait_drain(2000);
    if (sbr_macro_trace::store_reads[25].size() - store_read_base != writes)
      fail($sformatf("%0d beats written to the store, %0d read in test mode", writes,
                     sbr_macro_trace::store_reads[25].size() - store_read_base));
    else
      $display("  beats %0d to %0d came from the store as the bypass captured them", store_first_beat,
               store_first_beat + writes - 1);
    test_mode = 1'b0;
    store_test_mode = 1'b0;
    sbr_macro_trace::store_log_on = 1'b0;
  endtask

  task automatic run_test_mode();
    int      bearers[$];
    config_t ops[$];
    bit      sent;
    watchdog = 20000;
    power_up();

    // local indices 2 and 3 stay in the bitmap cache, so 0 and 1 are read from the macros
    for (int b = 0; b < 16; b++) bearers.push_back(b);
    configure(bearers, 1'b0);
    wait_drain(2000);
    wait_quiet(20, 1000);

    $display("test_mode: test_mode high, scan_en low");
    use_model = 1'b0;
    test_mode = 1'b1;
    repeat (4) tick();
    for (int bank = 0; bank < 4; bank++) begin
      test_mode_read(TGT_SETUP, bank, $sformatf("bank %0d context (u_ctx_a, u_ctx_b)", bank));
      test_mode_read(TGT_WINDOW, 4 + bank, $sformatf("bank %0d window (u_win_mn, u_win_sn)", bank));
      test_mode_read(TGT_BITMAP, bank, $sformatf("bank %0d MN bitmap, even index (u_bmp_0)", bank));
      test_mode_read(TGT_BITMAP, 512 + bank, $sformatf("bank %0d SN bitmap, even index (u_bmp_0)", bank));
      test_mode_read(TGT_BITMAP, 4 + bank, $sformatf("bank %0d MN bitmap, odd index (u_bmp_1)", bank));
      test_mode_read(TGT_BITMAP, 512 + 4 + bank, $sformatf("bank %0d SN bitmap, odd index (u_bmp_1)", bank));
    end
    test_mode_read(TGT_PEER, 5, "peer 5 (u_peer)");
    wait_quiet(10, 200);

    // functional reads return the stored words again
    $display("test_mode: test_mode low");
    test_mode = 1'b0;
    use_model = 1'b1;
    repeat (4) tick();
    for (int bank = 0; bank < 4; bank++) ops.push_back(read_op(TGT_SETUP, 8 + bank, '0, '0));
    ops.push_back(read_op(TGT_PEER, 5, '0, '0));
    send_config(ops, 0, sent);
    if (!sent) fail("functional reads not taken");
    wait_drain(1000);

    // Fill the payload store twice, with payloads whose last beats differ,
    // since that beat stays on the store's write data while it is read.
    store_phase(77);
    store_phase(78);
  endtask

  // case files
  typedef struct {
    byte          kind;
    int           gap;
    int           bearer;
    int           length;
    int           seed;
    logic [255:0] word;
    int           line;
  } event_t;

  task automatic read_expectations(input string path);
    int           fd;
    int           line_no;
    string        line;
    string        stream;
    string        head;
    int           bearer;
    logic [31:0]  count;
    int           offset;
    int           total;
    int           seed_value;
    int           paylen;
    egress_t      packet;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_no = 0;
    while ($fgets(line, fd) > 0) begin
      line_no++;
      if (line.len() < 2 || line[0] == "#") continue;
      if (line[0] != "E") begin
        fail($sformatf("%s line %0d: unknown line", path, line_no));
        continue;
      end
      if ($sscanf(line, "E %s %d %h %d %d %s %d %d", stream, bearer, count, offset, total, head,
                  seed_value, paylen) != 8) begin
        fail($sformatf("%s line %0d: cannot read", path, line_no));
        continue;
      end
      packet.bearer     = 10'(bearer);
      packet.count      = count;
      packet.offset     = 7'(offset);
      packet.total      = total;
      packet.head_bytes = head.len() / 2;
      packet.head       = '0;
      packet.head_mask  = '0;
      for (int i = 0; i < packet.head_bytes && i < 64; i++) begin
        packet.head[8 * i +: 8]      = {hex_digit(head[2 * i]), hex_digit(head[2 * i + 1])};
        packet.head_mask[8 * i +: 8] = 8'hFF;
      end
      packet.seed  = seed_value;
      packet.paylen = paylen;
      packet.taken = 0;
      packet.line  = line_no;
      if (packet.head_bytes + paylen != total)
        fail($sformatf("%s line %0d: head and payload do not add up to the total", path, line_no));
      if (stream == "MN") expected[0].push_back(packet);
      else if (stream == "SN") expected[1].push_back(packet);
      else fail($sformatf("%s line %0d: unknown stream %s", path, line_no, stream));
    end
    $fclose(fd);
  endtask

  task automatic read_events(input string path, output event_t events[$]);
    int     fd;
    int     line_no;
    string  line;
    event_t item;
    events.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_no = 0;
    while ($fgets(line, fd) > 0) begin
      int fields;
      line_no++;
      if (line.len() < 2 || line[0] == "#") continue;
      item.kind = line[0];
      item.gap  = 0;
      item.word = '0;
      item.line = line_no;
      case (line[0])
        "P": fields = $sscanf(line, "P %d %d %d %d", item.gap, item.bearer, item.length, item.seed) - 4;
        "C": fields = $sscanf(line, "C %d %h", item.gap, item.word) - 2;
        "R": fields = $sscanf(line, "R %d %h", item.gap, item.word) - 2;
        "Q": fields = $sscanf(line, "Q %d", item.gap) - 1;
        default: fields = -1;
      endcase
      if (fields != 0) fail($sformatf("%s line %0d: cannot read '%s'", path, line_no, line));
      else events.push_back(item);
    end
    $fclose(fd);
  endtask

  task automatic case_segment(input event_t events[$]);
    fork
      begin
        bit      sent;
        config_t ops[$];
        foreach (events[i]) begin
          if (events[i].kind == "P") begin
            send_data(events[i].bearer, events[i].length, events[i].seed, events[i].gap, sent);
          end else if (events[i].kind == "C") begin
            ops.delete();
            ops.push_back('{beat: events[i].word, data: '0, care: '0});
            send_config(ops, events[i].gap, sent);
          end
        end
      end
      begin
        bit sent;
        foreach (events[i])
          if (events[i].kind == "R") send_report(events[i].word[63:0], events[i].gap, sent);
      end
    join
  endtask

  string case_dir = "tests/cases";

  // feedback back-pressure seen by a case
  int fb_held = 0;

  always @(posedge clk) begin
    if (!core_hold && fb_valid && !fb_ready) fb_held <= fb_held + 1;
  end

  task automatic run_case(input string name);
    event_t events[$];
    event_t segment[$];
    int     errors_before;
    errors_before = errors;
    fb_held = 0;
    read_events({case_dir, "/", name, ".in"}, events);
    read_expectations({case_dir, "/", name, ".exp"});
    $display("case %s: %0d events, %0d MN and %0d SN packets expected", name, events.size(),
             expected[0].size(), expected[1].size());
    segment.delete();
    foreach (events[i]) begin
      if (events[i].kind == "Q") begin
        case_segment(segment);
        segment.delete();
        wait_quiet(events[i].gap, 40000);
      end else begin
        segment.push_back(events[i]);
      end
    end
    case_segment(segment);
    wait_quiet(64, 40000);
    if (expected[0].size() > 0 || expected[1].size() > 0)
      fail($sformatf("case %s: %0d MN and %0d SN packets never left", name, expected[0].size(),
                     expected[1].size()));
    flush_egress();
    $display("case %s: feedback held off for %0d cycles", name, fb_held);
    $display("case %s: %s", name, (errors == errors_before) ? "passed" : "FAILED");
  endtask

  task automatic run_cases();
    string list;
    string names[$];
    int    from;
    watchdog = 400000;
    use_model = 1'b0;
    if (!$value$plusargs("cases=%s", list)) begin
      fail("no +cases= list");
      return;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if ($value$plusargs("ready=%d", from)) ready_pct = '{from, from};
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset(RESET_CYCLES);
        wait_ready(200, "the core reset between cases");
        tick();
        core_hold = 1'b0;
      end
      run_case(names[i]);
    end
  endtask

  // resets
  int  traffic_bearers[$] = '{1, 6, 11, 16, 21, 26, 31, 36, 130, 263};
  real march_ns;
  int  march_tcks;

  task automatic check_traffic(input string what, input int packets);
    $display("  %s: checking %0d packets", what, packets);
    fork
      random_traffic(traffic_bearers, packets, 3);
      random_reports(traffic_bearers, packets / 2, 8);
    join
    wait_drain(20000);
  endtask

  // Assert the core reset in mid-traffic, hold a configuration packet and a
  // report on the ports through it, and check that both are taken in the first
  // cycle in which the ports open.
  task automatic core_reset_in_traffic(input bit with_test_reset);
    int  delay = $urandom_range(600, 150);
    real phase = real'($urandom_range(90) + 5) / 100.0;
    fork
      random_traffic(traffic_bearers, 1000000, 2);
      random_reports(traffic_bearers, 1000000, 6);
      begin
        bit      sent_config;
        bit      sent_report;
        string   label;
        config_t ops[$];
        repeat (delay) tick();
        label = with_test_reset ? "both resets" : "core reset";
        $display("  %s at cycle %0d, %0d packets sent", label, cycle, packets_sent);
        core_reset_begin(phase);
        if (with_test_reset) begin
          trst_n = 1'b0;
          fork
            #(TEST_RESET_CYCLES * TCK_NS) trst_n = 1'b1;
          join_none
        end
        repeat (3) tick();
        ingress_abort  = 1'b1;
        feedback_abort = 1'b1;
        repeat (2) tick();
        ingress_abort  = 1'b0;
        feedback_abort = 1'b0;
        setup_ops(traffic_bearers, 1'b1, ops);
        fork
          send_config(ops, 0, sent_config);
          send_report(report_word(9'(traffic_bearers[0]), 1'b0, 24'hFF_FFFF, 30'd65536), 0, sent_report);
          begin
            repeat (RESET_CYCLES - 5) tick();
            core_reset_end(phase);
            wait_ready(200, "the core reset");
            tick();
            core_hold = 1'b0;
          end
        join
        if (!sent_config || !sent_report) fail("access after the reset not taken");
      end
    join
  endtask

  task automatic test_reset_in_traffic();
    fork
      check_traffic("test reset in traffic", 60);
      begin
        repeat ($urandom_range(300, 50)) tick();
        $display("  test reset alone at cycle %0d", cycle);
        test_reset(TEST_RESET_CYCLES, 1'b0);
      end
    join
  endtask

  // wait for a march that a reset restarted
  task automatic expect_march_done(input int limit_cycles, input string what);
    int waited = 0;
    while (!mbist_done) begin
      test_tick();
      waited++;
      if (real'(waited) * TCK_NS > real'(limit_cycles) * period_ns) begin
        fail($sformatf("no march done after %s", what));
        return;
      end
    end
    if (mbist_fail !== '0) fail($sformatf("mbist_fail %07h after %s", mbist_fail, what));
  endtask

  task automatic handshake_core_reset(input int phase_kind, input int offset);
    real   phase = real'($urandom_range(90) + 5) / 100.0;
    real   cycles;
    string what;
    what = $sformatf("core reset at %s %0d", phase_kind == 0 ? "clk cycle" :
                     phase_kind == 1 ? "tck cycle" : "tck cycle after the start fell,", offset);
    if (phase_kind == 2) begin
      march('0, MBIST_LIMIT, cycles);
      test_tick();
      mbist_start = 1'b0;
      repeat (offset) test_tick();
    end else begin
      test_tick();
      mbist_start = 1'b1;
      if (phase_kind == 0) repeat (offset) tick();
      else repeat (march_tcks + offset) test_tick();
    end
    core_reset_begin(phase);
    repeat (RESET_CYCLES) tick();
    core_reset_end(phase);
    if (phase_kind == 2) begin
      wait_ready(200, what);
      repeat (16) test_tick();
      if (mbist_done) fail($sformatf("mbist_done high after %s", what));
    end else begin
      // Wait for the restarted march to end before the start falls, because a
      // done that rose before the reset stays high through it.
      repeat (16) test_tick();
      wait_ready(int'(march_ns / period_ns) + 1000, what);
      expect_march_done(int'(march_ns / period_ns) + 1000, what);
      end_march();
      wait_ready(200, what);
    end
    tick();
    core_hold = 1'b0;
  endtask

  task automatic handshake_test_reset(input int phase_kind, input int offset);
    real   cycles;
    string what;
    what = $sformatf("test reset at %s %0d", phase_kind == 1 ? "tck cycle" :
                     phase_kind == 0 ? "tck cycle after the start rose," :
                     "tck cycle after the start fell,", offset);
    if (phase_kind == 2) begin
      march('0, MBIST_LIMIT, cycles);
      test_tick();
      mbist_start = 1'b0;
      repeat (offset) test_tick();
    end else begin
      test_tick();
      mbist_start = 1'b1;
      if (phase_kind == 0) repeat (offset) test_tick();
      else repeat (march_tcks + offset) test_tick();
    end
    test_reset(TEST_RESET_CYCLES, 1'b1);
    expect_march_done(2 * int'(march_ns / period_ns) + 1000, what);
    end_march();
    wait_ready(200, what);
  endtask

  task automatic run_resets();
    real cycles;
    watchdog = 2000000;
    $display("resets: both resets together at power-up, %0d clk and %0d tck cycles", RESET_CYCLES,
             TEST_RESET_CYCLES);
    power_up();
    configure(traffic_bearers, 1'b1);
    check_traffic("after power-up", 40);

    $display("resets: core reset alone in mid-traffic");
    ready_pct = '{85, 90};
    core_reset_in_traffic(1'b0);
    check_traffic("after the core reset", 50);

    $display("resets: test reset alone in mid-traffic");
    test_reset_in_traffic();

    $display("resets: both resets together in mid-traffic");
    core_reset_in_traffic(1'b1);
    check_traffic("after both resets", 50);
    ready_pct = '{100, 100};
    wait_quiet(20, 2000);

    $display("resets: test reset, then mbist_start in the first tck cycle after it");
    test_reset(TEST_RESET_CYCLES, 1'b1);
    march_tcks = 0;
    while (!mbist_done) begin
      test_tick();
      march_tcks++;
      if (real'(march_tcks) * TCK_NS > real'(MBIST_LIMIT) * period_ns) begin
        fail("no march done after the test reset");
        break;
      end
    end
    march_ns = real'(march_tcks) * TCK_NS;
    if (mbist_fail !== '0) fail($sformatf("mbist_fail %07h", mbist_fail));
    end_march();
    wait_ready(200, "the march");
    $display("  march done after %0d tck cycles", march_tcks);

    $display("resets: core reset in every clk cycle of the start crossing");
    for (int offset = 0; offset < 12; offset++) handshake_core_reset(0, offset);
    $display("resets: core reset in every tck cycle of the done crossing");
    for (int offset = -4; offset <= 1; offset++) handshake_core_reset(1, offset);
    $display("resets: core reset in every tck cycle after the start falls");
    for (int offset = 0; offset <= 4; offset++) handshake_core_reset(2, offset);
    $display("resets: test reset in every tck cycle of the start crossing");
    for (int offset = 0; offset <= 3; offset++) handshake_test_reset(0, offset);
    $display("resets: test reset in every tck cycle of the done crossing");
    for (int offset = -4; offset <= 1; offset++) handshake_test_reset(1, offset);
    $display("resets: test reset in every tck cycle after the start falls");
    for (int offset = 0; offset <= 4; offset++) handshake_test_reset(2, offset);

    $display("resets: traffic and a march after the sweeps");
    configure(traffic_bearers, 1'b1);
    check_traffic("after the sweeps", 40);
    march('0, MBIST_LIMIT, cycles);
    wait_ready(200, "the last march");
  endtask

  // memory test handshake
  logic [26:0] handshake_fail;
  int          handshake_done_edges;
  int          handshake_done_cycles;
  int          handshake_open_edges;
  int          handshake_hold_cycles;

  // lower the start and check that done falls within 3 tck cycles
  task automatic release_start(input string what);
    test_tick();
    mbist_start = 1'b0;
    repeat (3) test_tick();
    if (mbist_done) fail($sformatf("mbist_done still high 3 tck cycles after mbist_start fell, %s", what));
  endtask

  // Time a clean march from the start rise, in tck edges to the first done and
  // to the ports opening, and in clk cycles to the first done and over the
  // port hold.
  task automatic time_march();
    longint start_cycle;
    int     edges;
    bit     closed;
    test_tick();
    mbist_start = 1'b1;
    start_cycle = cycle;
    fork
      begin
        longint closed_cycle;
        while (in_ready && fb_ready) begin
          tick();
          if (cycle - start_cycle > 200) begin
            fail("in_ready still high 200 cycles after mbist_start rose");
            break;
          end
        end
        closed_cycle = cycle;
        while (!in_ready || !fb_ready) begin
          tick();
          if (cycle - closed_cycle > MBIST_LIMIT) begin
            fail($sformatf("in_ready and fb_ready not high %0d cycles after the march began", MBIST_LIMIT));
            break;
          end
        end
        handshake_hold_cycles = int'(cycle - closed_cycle);
      end

      begin
        edges = 0;
        closed = 1'b0;
        handshake_open_edges = 0;
        while (!mbist_done) begin
          test_tick();
          edges++;
          if (!in_ready) closed = 1'b1;
          else if (closed && fb_ready && handshake_open_edges == 0) handshake_open_edges = edges;
          if (real'(edges) * TCK_NS > real'(MBIST_LIMIT) * period_ns) begin
            fail($sformatf("mbist_done not high within %0d cycles", MBIST_LIMIT));
            break;
          end
        end
        handshake_done_edges  = edges;
        handshake_done_cycles = int'(cycle - start_cycle);
      end
    join
    if (mbist_fail !== handshake_fail)
      fail($sformatf("mbist_fail %07h after a march, expected %07h", mbist_fail, handshake_fail));
    release_start("after a clean march");
    wait_ready(200, "a clean march");
  endtask

  // Lower the start between two tck edges, so that edge N first samples it low
  // and falls k tck cycles before the measured done edge (k = 1 puts the fall in
  // the last tck cycle before done). Done may still rise at N because the start
  // is registered on tck, but from N+1 on it must be low, and the fail flags
  // must stay 0 unless done rose at or before N.
  task automatic late_start_fall(input int k);
    int    fall_edge;
    int    opened_edge;
    bit    closed;
    bit    done_by_fall;
    bit    done_reported;
    bit    fail_reported;
    string what;
    fall_edge = handshake_done_edges - k + 1;
    what = $sformatf("start fall %0d tck cycles before done", k);

    // raise the start
    test_tick();
    mbist_start = 1'b1;
    closed = 1'b0;
    opened_edge = 0;
    done_by_fall = 1'b0;
    done_reported = 1'b0;
    fail_reported = 1'b0;

    // sample done, the flags and the ports on every edge until the march has ended
    for (int edges = 1; opened_edge == 0 || edges <= opened_edge + 8 || edges <= fall_edge + 8; edges++) begin
      test_tick();
      if (!in_ready) closed = 1'b1;
      else if (closed && fb_ready && opened_edge == 0) opened_edge = edges;
      if (edges < fall_edge) begin
        if (mbist_done) begin
          fail($sformatf("mbist_done high at tck edge %0d, ahead of the measured edge %0d, %s", edges,
                         handshake_done_edges, what));
          release_start(what);
          wait_ready(MBIST_LIMIT, what);
          return;
        end
        if (edges == fall_edge - 1) mbist_start = 1'b0;
      end else if (edges == fall_edge) begin
        done_by_fall = mbist_done;
        if (mbist_done && mbist_fail !== handshake_fail)
          fail($sformatf("mbist_fail %07h with mbist_done at edge N, expected %07h, %s", mbist_fail,
                         handshake_fail, what));
      end else begin
        if (mbist_done && !done_reported) begin
          fail($sformatf("mbist_done high at edge N+%0d, %s", edges - fall_edge, what));
          done_reported = 1'b1;
        end
        if (!done_by_fall && mbist_fail !== '0 && !fail_reported) begin
          fail($sformatf("mbist_fail %07h at edge N+%0d without a done, %s", mbist_fail,
                         edges - fall_edge, what));
          fail_reported = 1'b1;
        end
      end
      if (edges > fall_edge + 400) begin
        fail($sformatf("in_ready and fb_ready not high 400 tck cycles after the %s", what));
        return;
      end
    end
    $display("  k %0d: start seen low at edge %0d, done at that edge %0d, ports open at edge %0d", k,
             fall_edge, done_by_fall, opened_edge);

    // The window only means something while the march keeps its measured
    // length, so a march that ends elsewhere fails the trial.
    if (opened_edge != handshake_open_edges)
      fail($sformatf("march ended at tck edge %0d, not at the measured %0d, %s", opened_edge,
                     handshake_open_edges, what));
  endtask

  // Pulse the core reset with the start held, offset clk cycles from the
  // measured done rise, and follow done through the restarted march.
  task automatic reset_under_start(input int offset);
    real    phase = real'($urandom_range(90) + 5) / 100.0;
    longint start_cycle;
    int     rises;
    int     waited;
    bit     watching;
    logic   last_done;
    string  what;
    what = $sformatf("core reset at %0d clk cycles from done", offset);

    // raise the start
    test_tick();
    mbist_start = 1'b1;
    start_cycle = cycle;
    rises = 0;
    watching = 1'b1;
    last_done = 1'b0;
    fork
      // watch done on every tck edge
      while (watching) begin
        test_tick();
        if (mbist_done && !last_done) rises++;
        if (last_done && !mbist_done && mbist_start)
          fail($sformatf("mbist_done fell while mbist_start is high, %s", what));
        last_done = mbist_done;
      end

      begin
        // reset at the offset
        while (cycle < start_cycle + longint'(handshake_done_cycles + offset) - 1) tick();
        core_reset_begin(phase);
        repeat (RESET_CYCLES) tick();
        core_reset_end(phase);

        // hold the ports through the restarted march
        waited = 0;
        while (!in_ready || !fb_ready) begin
          tick();
          waited++;
          if (waited > MBIST_LIMIT) begin
            fail($sformatf("in_ready and fb_ready not high %0d cycles after the %s", MBIST_LIMIT, what));
            break;
          end
        end
        if (waited < handshake_hold_cycles)
          fail($sformatf("ports opened %0d cycles after the %s, a clean march holds them %0d", waited, what,
                         handshake_hold_cycles));

        // keep the start high for a margin, then drop it
        repeat (16) test_tick();
        if (!mbist_done) fail($sformatf("mbist_done low 16 tck cycles after the restarted march, %s", what));
        if (mbist_fail !== handshake_fail)
          fail($sformatf("mbist_fail %07h after the %s, expected %07h", mbist_fail, what, handshake_fail));
        release_start(what);
        repeat (2) test_tick();
        watching = 1'b0;
      end
    join
    $display("  offset %0d: ports opened %0d cycles after the reset, done rose %0d time(s)", offset, waited,
             rises);
    if (rises != 1) fail($sformatf("mbist_done rose %0d times for one start rise, %s", rises, what));
    tick();
    core_hold = 1'b0;
  endtask

  task automatic run_mbist_handshake();
    string path;
    string part;
    int    resets[$] = '{-60, -48, -36, -24, -12, 0, 12, 24, 36, 48};
    watchdog = 150000;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (!$value$plusargs("mem_fault=%s", path)) path = "";
    handshake_fail = fault_mask(path);
    power_up();

    // Wait a few tck edges before the first start. The core ports open before
    // trst_n has left its synchronizer, and a start raised then is taken an
    // edge late, which shifts the measured done edge.
    repeat (4) test_tick();

    $display("mbist_handshake: clean march with the start held");
    time_march();
    $display("  done at tck edge %0d after the start rose (%0d clk cycles), ports open at edge %0d",
             handshake_done_edges, handshake_done_cycles, handshake_open_edges);
    $display("  ports held for %0d clk cycles", handshake_hold_cycles);

    if (part == "all" || part == "late") begin
      $display("mbist_handshake: start falls in the last tck cycles before done");
      for (int k = 1; k <= 6; k++) late_start_fall(k);
    end

    if (part == "all" || part == "reset") begin
      $display("mbist_handshake: core reset with the start held, around the done rise");
      foreach (resets[i]) reset_under_start(resets[i]);
    end
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = 0.2 * period_ns;
    void'($urandom(seed));
    for (int b = 0; b < 512; b++) begin
      configured[b] = 1'b0;
      policy[b]     = '0;
      teid[b][0]    = '0;
      teid[b][1]    = '0;
      next_count[b] = '0;
      next_sn[b][0] = '0;
      next_sn[b][1] = '0;
    end
    for (int p = 0; p < 64; p++) begin
      peer_valid[p] = 1'b0;
      peer_word[p]  = '0;
    end
    for (int leg = 0; leg < 2; leg++) begin
      rx_open[leg]    = 1'b0;
      rx_packets[leg] = 0;
      latency[leg]    = 0;
    end
    tck_delay = real'($urandom_range(1900) + 50) / 100.0;
    $display("test %s, seed %0d, clk %0.3f ns, tck %0.1f ns from %0.2f ns", test_name, seed,
             period_ns, TCK_NS, tck_delay);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(tck_delay);
        forever #(TCK_NS / 2.0) tck = ~tck;
      end
    join_none

    case (test_name)
      "workload":        run_workload();
      "mbist":           run_mbist();
      "mbist_fault":     run_mbist_fault();
      "cases":           run_cases();
      "resets":          run_resets();
      "mbist_handshake": run_mbist_handshake();
      "test_mode":       run_test_mode();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) tick();
    if (expected[0].size() > 0 || expected[1].size() > 0)
      fail($sformatf("%0d MN and %0d SN packets never left", expected[0].size(), expected[1].size()));
    errors += violations_in + violations_fb + violations_mn + violations_sn;
    $display("%0d packets and %0d reports sent, %0d MN and %0d SN packets checked, %0d cycles",
             packets_sent, reports_sent, rx_packets[0], rx_packets[1], cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
