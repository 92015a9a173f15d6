// Bank in-flight bitmap updater

module sbr_bank_bitmap
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // operations from B4
  input  logic          push_valid,
  input  bitmap_op_t    push_op,
  output logic [2:0]    count,
  output logic          storing,

  // configuration read, address at B1 and data at B2
  input  logic          read_valid,
  input  logic [6:0]    read_index,
  input  logic          read_leg,
  output logic [127:0]  read_data,

  // bmp_0 (even local indices) and bmp_1 (odd)
  output logic [1:0]    macro_ce,
  output logic [1:0]    macro_we,
  output logic [1:0][5:0]   macro_addr,
  output logic [1:0][255:0] macro_wdata,
  input  logic [1:0][255:0] macro_rdata,
  input  logic          scan_en
);

  // queue
  bitmap_op_t        queue [BMP_DEPTH];
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic              empty;
  bitmap_op_t        head;
  logic              head_valid;

  assign empty      = (count == 3'd0);
  assign head       = empty ? push_op : queue[read_pointer];
  assign head_valid = !empty || push_valid;

  // one cached word per macro
  logic [1:0]             cache_valid;
  logic [1:0]             cache_dirty;
  logic [1:0][5:0]        cache_addr;
  logic [1:0][255:0]      cache_word;
  logic                   read_wait;

  logic                   macro;
  logic [5:0]             word_addr;
  logic                   hit;
  logic                   evict;
  logic                   fetch;
  logic                   done;

  assign macro     = head.index[0];
  assign word_addr = head.index[6:1];
  assign hit       = cache_valid[macro] && (cache_addr[macro] == word_addr);
  assign evict     = head_valid && !read_wait && !hit && cache_valid[macro] && cache_dirty[macro];
  assign fetch     = head_valid && !read_wait && !hit && !evict && (head.action != BMP_INIT);

  // INIT needs no read, so it completes with the eviction or on a clean miss
  assign done = head_valid && (read_wait || hit || (head.action == BMP_INIT));

  // wrapping range of count bits from pos
  function automatic logic [127:0] below(input logic [7:0] limit);
    logic [127:0] mask;
    for (int i = 0; i < 128; i++) begin
      mask[i] = (8'(i) < limit);
    end
    return mask;
  endfunction

  logic [127:0] set_mask;
  logic [127:0] clear_mask;
  logic [7:0]   range_end;

  assign set_mask  = 128'd1 << head.pos;
  assign range_end = 8'(head.pos) + head.count;

  always_comb begin
    if (head.count[7]) begin
      clear_mask = '1;
    end else if (range_end[7]) begin
      clear_mask = ~below(8'(head.pos)) | below({1'b0, range_end[6:0]});
    end else begin
      clear_mask = below(range_end) & ~below(8'(head.pos));
    end
  end

  // Select one half of a cached or fetched word. A configuration read in B2
  // borrows this selector, which is free then because the updater is idle.
  logic         read_busy;
  logic         read_cached_q;
  logic         read_macro_q;
  logic         read_leg_q;
  logic         source_macro;
  logic         source_leg;
  logic         source_fetched;
  logic [255:0] source_word;
  logic [127:0] source_half;
  logic [127:0] new_half;

  assign source_macro   = read_busy ? read_macro_q : macro;
  assign source_leg     = read_busy ? read_leg_q : head.leg;
  assign source_fetched = read_busy ? !read_cached_q : read_wait;
  assign source_word    = source_fetched ? macro_rdata[source_macro] : cache_word[source_macro];
  assign source_half    = source_leg ? source_word[255:128] : source_word[127:0];
  assign read_data      = source_half;

  // apply the head operation to its half
  always_comb begin
    case (head.action)
      BMP_SET:   new_half = source_half | set_mask;
      BMP_CLEAR: new_half = source_half & ~clear_mask;
      default:   new_half = source_half;
    endcase
  end

  // update the cache
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_dirty <= '0;
      read_wait   <= 1'b0;
    end else begin
      read_wait <= fetch;
      if (done) begin
        cache_valid[macro] <= 1'b1;
        cache_dirty[macro] <= 1'b1;
      end else if (evict) begin
        cache_valid[macro] <= 1'b0;
      end
    end
  end

  // The operated half takes the new bits. The other half keeps its cached
  // bits, or takes the fetched ones when the word has just been read.
  for (genvar m = 0; m < 2; m++) begin : g_cache
    always_ff @(posedge clk) begin
      if (done && (macro == 1'(m))) begin
        cache_addr[m] <= word_addr;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_load;
      logic half_clk;

      assign half_load = done && (macro == 1'(m))
                      && ((head.action == BMP_INIT) || (head.leg == 1'(h)) || read_wait);

      sbr_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_load),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      logic [127:0] value;

      always_ff @(posedge half_clk) begin
        if (head.action == BMP_INIT) begin
          value <= '0;
        end else if (head.leg == 1'(h)) begin
          value <= new_half;
        end else begin
          value <= macro_rdata[m][h*128 +: 128];
        end
      end

      assign cache_word[m][h*128 +: 128] = value;
    end
  end

  // queue pointers; an operation finished on arrival is never stored
  logic push;
  logic pop;

  assign push    = push_valid && !(empty && done);
  assign pop     = !empty && done;
  assign storing = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_op;
    end
  end

  // configuration read; B0 issues it only while the updater is idle
  logic read_macro;
  logic read_hit;

  assign read_macro = read_index[0];
  assign read_hit   = cache_valid[read_macro] && (cache_addr[read_macro] == read_index[6:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_cached_q <= read_hit;
      read_macro_q  <= read_macro;
      read_leg_q    <= read_leg;
    end
  end

  // macro pins
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]    = 1'b0;
      macro_we[m]    = 1'b0;
      macro_addr[m]  = word_addr;
      macro_wdata[m] = cache_word[m];
    end
    if (read_valid && !read_hit) begin
      macro_ce[read_macro]   = 1'b1;
      macro_addr[read_macro] = read_index[6:1];
    end else if (evict) begin
      macro_ce[macro]   = 1'b1;
      macro_we[macro]   = 1'b1;
      macro_addr[macro] = cache_addr[macro];
    end else if (fetch) begin
      macro_ce[macro] = 1'b1;
    end
  end

endmodule
