// Header payload FIFO and overflow store

module sbr_header_payload
  import sbr_pkg::*;
  import sbr_header_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [PAY_W-1:0]   in_beat,

  output logic               head_valid,
  output logic [PAY_W-1:0]   head_beat,
  input  logic               pop,

  output logic               store_ce,
  output logic               store_we,
  output logic [7:0]         store_addr,
  output logic [BEAT_W-1:0]  store_wdata,
  input  logic [BEAT_W-1:0]  store_rdata
);

  localparam int PTR_W = $clog2(FIFO_BEATS);

  localparam logic [PTR_W-1:0] LAST_ENTRY = PTR_W'(FIFO_BEATS - 1);
  localparam logic [PTR_W:0]   FULL_COUNT = (PTR_W + 1)'(FIFO_BEATS);
  localparam logic [8:0]       STORE_FULL = 9'(STORE_BEATS);

  logic [PTR_W:0]   fifo_count;
  logic [PTR_W-1:0] fifo_write_ptr;
  logic [FIFO_BEATS-1:0] fifo_read_sel;
  logic [8:0]       store_count;
  logic [7:0]       store_write_ptr;
  logic [7:0]       store_read_ptr;
  logic             read_pending;
  logic             reserved_full;

  // route each beat
  logic store_read;
  logic store_write;
  logic take_direct;
  logic fifo_write;

  // A beat in flight from the store counts as held, so the FIFO is never
  // overfilled. Port beats take the direct path only when nothing older is
  // in the store or on its way back from it.
  assign reserved_full = ((fifo_count + (PTR_W + 1)'(read_pending)) == FULL_COUNT);
  assign store_read    = (store_count != 9'd0) && !reserved_full;
  assign take_direct   = (store_count == 9'd0) && !read_pending && ((fifo_count != FULL_COUNT) || pop);
  assign store_write   = in_valid && !take_direct && !store_read && (store_count != STORE_FULL) &&
                         ((store_count != 9'd0) || reserved_full);
  assign in_ready      = take_direct || (!store_read && (store_count != STORE_FULL) &&
                         ((store_count != 9'd0) || reserved_full));
  assign fifo_write    = read_pending || (in_valid && take_direct);

  // overflow store pins
  assign store_ce    = store_read || store_write;
  assign store_we    = store_write;
  assign store_addr  = store_read ? store_read_ptr : store_write_ptr;
  assign store_wdata = in_beat[BEAT_W-1:0];

  // last flags of stored beats
  logic [STORE_BEATS-1:0] store_last;
  logic                   read_last;

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_last[store_write_ptr] <= in_beat[BEAT_W];
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      read_last <= store_last[store_read_ptr];
    end
  end

  // store pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count     <= '0;
      store_write_ptr <= '0;
      store_read_ptr  <= '0;
      read_pending    <= 1'b0;
    end else begin
      if (store_write) begin
        store_write_ptr <= store_write_ptr + 8'd1;
      end
      if (store_read) begin
        store_read_ptr <= store_read_ptr + 8'd1;
      end
      store_count  <= store_count + 9'(store_write) - 9'(store_read);
      read_pending <= store_read;
    end
  end

  // register FIFO entries
  logic [PAY_W-1:0]      fifo_wdata;
  logic [FIFO_BEATS-1:0][PAY_W-1:0] fifo_entry;

  assign fifo_wdata = read_pending ? {read_last, store_rdata} : in_beat;

  for (genvar slot = 0; slot < FIFO_BEATS; slot++) begin : g_entry
    logic             entry_clk;
    logic [PAY_W-1:0] value;

    sbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && (fifo_write_ptr == PTR_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= fifo_wdata;
    end

    assign fifo_entry[slot] = value;
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count     <= '0;
      fifo_write_ptr <= '0;
      fifo_read_sel  <= FIFO_BEATS'(1);
    end else begin
      if (fifo_write) begin
        fifo_write_ptr <= (fifo_write_ptr == LAST_ENTRY) ? '0 : fifo_write_ptr + 1'b1;
      end
      if (pop) begin
        fifo_read_sel <= {fifo_read_sel[FIFO_BEATS-2:0], fifo_read_sel[FIFO_BEATS-1]};
      end
      fifo_count <= fifo_count + (PTR_W + 1)'(fifo_write) - (PTR_W + 1)'(pop);
    end
  end

  // The read pointer is one-hot, so the head is an AND-OR of the entries.
  // That maps to far fewer cells than a 24-way binary multiplexer.
  always_comb begin
    head_beat = '0;
    for (int i = 0; i < FIFO_BEATS; i++) begin
      head_beat = head_beat | (fifo_entry[i] & {PAY_W{fifo_read_sel[i]}});
    end
  end

  assign head_valid = (fifo_count != '0);

endmodule
