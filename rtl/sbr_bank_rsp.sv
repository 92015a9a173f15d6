// Bank response queue and send register

module sbr_bank_rsp
  import sbr_pkg::*;
  import sbr_bank_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push_valid,
  input  desc_t             push_desc,
  output logic [3:0]        count,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [DESC_W-1:0] rsp_data,
  input  logic              scan_en
);

  rsp_entry_t entries [RSP_DEPTH];
  logic       send_load;
  logic       send_clk;
  rsp_entry_t push_entry;
  rsp_entry_t head_entry;
  desc_t      head_desc;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic       send_free;

  // pack a response for the queue
  always_comb begin
    push_entry        = '0;
    push_entry.read   = (push_desc.kind == DESC_READ_DATA);
    push_entry.bearer = push_desc.bearer;
    push_entry.data   = push_desc.data;
    if (push_entry.read) begin
      push_entry.leg    = push_desc.index[9];
      push_entry.detail = {4'd0, push_desc.status, push_desc.tag, push_desc.target};
    end else begin
      push_entry.leg    = push_desc.leg;
      push_entry.detail = {push_desc.drop, push_desc.length};
    end
  end

  // unpack the head of the queue
  assign head_entry = entries[read_pointer];

  always_comb begin
    head_desc        = '0;
    head_desc.bearer = head_entry.bearer;
    head_desc.data   = head_entry.data;
    if (head_entry.read) begin
      head_desc.kind   = DESC_READ_DATA;
      head_desc.index  = {head_entry.leg, head_entry.bearer};
      head_desc.status = head_entry.detail[12];
      head_desc.tag    = head_entry.detail[11:4];
      head_desc.target = head_entry.detail[3:0];
    end else begin
      head_desc.kind   = DESC_PACKET;
      head_desc.leg    = head_entry.leg;
      head_desc.drop   = head_entry.detail[16];
      head_desc.length = head_entry.detail[15:0];
    end
  end

  // B5 goes straight to the send register when nothing waits ahead of it.
  // rsp_ready arrives late from the top, so every next state below is
  // formed for both of its values and picked by it at the end.
  logic       waiting;
  logic [3:0] count_held;
  logic [3:0] count_moved;
  logic [2:0] write_held;
  logic [2:0] write_moved;
  logic [2:0] read_moved;

  assign waiting   = (count != 4'd0);
  assign send_free = !rsp_valid || rsp_ready;

  assign count_held  = count + 4'(push_valid);
  assign count_moved = waiting ? count - 4'd1 + 4'(push_valid) : 4'd0;
  assign write_held  = write_pointer + 3'(push_valid);
  assign write_moved = waiting ? write_pointer + 3'(push_valid) : write_pointer;
  assign read_moved  = waiting ? read_pointer + 3'd1 : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (send_free) begin
      rsp_valid <= waiting || push_valid;
    end
  end

  // Storage loads through clock gates, because an enable multiplexer on
  // every bit would cost more cells than the gates.
  assign send_load = send_free && (waiting || push_valid);

  sbr_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    rsp_data <= waiting ? head_desc : push_desc;
  end

  // queue behind the send register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else if (send_free) begin
      read_pointer  <= read_moved;
      write_pointer <= write_moved;
      count         <= count_moved;
    end else begin
      write_pointer <= write_held;
      count         <= count_held;
    end
  end

  // A response is written at the tail even when it also goes straight to
  // the send register, which keeps rsp_ready out of the gate enables. The
  // tail pointer then does not move, so the copy is never read.
  for (genvar i = 0; i < RSP_DEPTH; i++) begin : g_entry
    logic entry_clk;

    sbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    rsp_entry_t value;

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entries[i] = value;
  end

endmodule
