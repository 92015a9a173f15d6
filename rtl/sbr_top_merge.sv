// Return merge

module sbr_top_merge
  import sbr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [NUM_BANKS-1:0]              rsp_valid,
  output logic [NUM_BANKS-1:0]              rsp_ready,
  input  logic [NUM_BANKS-1:0][DESC_W-1:0] rsp_data,

  input  logic                              order_empty,
  input  logic                              order_local,
  input  logic [1:0]                        order_bank,
  output logic                              order_pop,

  input  logic                              local_push,
  input  logic [2:0]                        local_kind,
  input  logic [127:0]                      local_data,
  input  logic [7:0]                        local_tag,
  input  logic [9:0]                        local_index,
  input  logic [3:0]                        local_target,
  output logic                              local_full,

  output logic                              desc_valid,
  input  logic                              desc_ready,
  output logic [DESC_W-1:0]                 desc_data
);

  // Three responses of one bank can wait (two in the port buffer, one behind
  // it) before its rsp_ready falls. That covers a head response two cycles
  // late, from a lost B0 arbitration and a write register retire, at one
  // request per cycle.
  localparam int WAIT_DEPTH  = 1;
  localparam int LOCAL_DEPTH = 1;
  localparam int LOCAL_W     = 3 + 128 + 8 + 10 + 4;

  logic advance;

  assign advance = !desc_valid || desc_ready;

  // bank returns
  logic [NUM_BANKS-1:0]             bank_take;
  logic [NUM_BANKS-1:0]             bank_ready;
  logic [NUM_BANKS-1:0][DESC_W-1:0] bank_desc;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    logic              return_valid;
    logic              return_ready;
    logic [DESC_W-1:0] return_data;
    logic              wait_push;
    logic              wait_pop;
    logic              wait_empty;
    logic              wait_full;
    logic [DESC_W-1:0] wait_head;
    logic              direct;

    sbr_skid #(
      .W (DESC_W)
    ) u_return (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (rsp_valid[k]),
      .in_ready  (rsp_ready[k]),
      .in_data   (rsp_data[k]),
      .out_valid (return_valid),
      .out_ready (return_ready),
      .out_data  (return_data)
    );

    sbr_top_fifo #(
      .W     (DESC_W),
      .DEPTH (WAIT_DEPTH)
    ) u_wait (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (wait_push),
      .push_data (return_data),
      .pop       (wait_pop),
      .head      (wait_head),
      .empty     (wait_empty),
      .full      (wait_full)
    );

    assign bank_ready[k] = !wait_empty || return_valid;
    assign bank_desc[k]  = wait_empty ? return_data : wait_head;

    // take a response straight from the port buffer when nothing waits
    assign direct       = bank_take[k] && wait_empty;
    assign wait_pop     = bank_take[k] && !wait_empty;
    assign wait_push    = return_valid && !direct && !wait_full;
    assign return_ready = direct || !wait_full;
  end

  // header operations and top reads
  logic               local_pop;
  logic               local_empty;
  logic [LOCAL_W-1:0] local_head;

  sbr_top_fifo #(
    .W     (LOCAL_W),
    .DEPTH (LOCAL_DEPTH)
  ) u_local (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (local_push),
    .push_data ({local_kind, local_data, local_tag, local_index, local_target}),
    .pop       (local_pop),
    .head      (local_head),
    .empty     (local_empty),
    .full      (local_full)
  );

  desc_t local_desc;

  always_comb begin
    local_desc = '0;
    {local_desc.kind, local_desc.data, local_desc.tag, local_desc.index, local_desc.target} = local_head;
  end

  // Hold the head of the order queue in a register, one-hot, so that the
  // source select of the merge starts from flops and not from the queue's read
  // mux. The banks' returns arrive from across the die.
  logic                 head_valid;
  logic                 head_local;
  logic [NUM_BANKS-1:0] head_bank;
  logic                 head_ready;
  logic                 serve;

  assign head_ready = head_local ? !local_empty : |(head_bank & bank_ready);
  assign serve      = advance && head_valid && head_ready;
  assign order_pop  = !order_empty && (!head_valid || serve);
  assign local_pop  = serve && head_local;
  assign bank_take  = serve ? head_bank : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || serve) begin
      head_valid <= !order_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      head_local <= order_local;
      for (int k = 0; k < NUM_BANKS; k++) begin
        head_bank[k] <= !order_local && (order_bank == 2'(k));
      end
    end
  end

  // select the source named by the head
  logic [DESC_W-1:0] selected;

  always_comb begin
    selected = head_local ? local_desc : '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      selected = selected | (head_bank[k] ? bank_desc[k] : '0);
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (advance) begin
      desc_valid <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      desc_data <= selected;
    end
  end

endmodule
