// fakeram_256x128 simulation model

// Word that each memory wrapper's bypass register takes at its macro's last
// read, indexed as the MBIST fail flags. The bench checks test-mode read
// data against it. Icarus cannot assign a package variable, so its runs go
// without the record.
`ifndef __ICARUS__
`ifndef SBR_MACRO_TRACE
`define SBR_MACRO_TRACE
package sbr_macro_trace;

  logic [255:0] read_word [27];

  // every read and write of the payload store, while the bench asks for them
  bit           store_log_on;
  logic [255:0] store_reads [27][$];
  logic [255:0] store_writes [27][$];

  function automatic string wrapper_name(input int index);
    string name;
    case (index % 6)
      0:       name = "u_ctx_a";
      1:       name = "u_ctx_b";
      2:       name = "u_win_mn";
      3:       name = "u_win_sn";
      4:       name = "u_bmp_0";
      default: name = "u_bmp_1";
    endcase
    if (index >= 24) begin
      case (index)
        24:      name = "u_peer";
        25:      name = "u_pay_lo";
        default: name = "u_pay_hi";
      endcase
      return {"u_header.", name};
    end
    return $sformatf("u_bank%0d.%s", index / 6, name);
  endfunction

endpackage
`endif
`endif

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  localparam int DEPTH = 256;

  logic [127:0] mem [DEPTH];
  logic         stuck_fault;
  logic         coupling_fault;
  string        fault_path;
  string        fault_kind;

  // plant a fault when the plusarg names this instance
  initial begin
    stuck_fault    = 1'b0;
    coupling_fault = 1'b0;
    if ($value$plusargs("mem_fault=%s", fault_path) && macro_path_has($sformatf("%m"), fault_path)) begin
      if ($value$plusargs("mem_fault_kind=%s", fault_kind) && fault_kind == "coupling") begin
        coupling_fault = 1'b1;
        $display("MODEL %m: a write taking bit 0 of word 0 from 1 to 0 sets bit 0 of word 1");
      end else begin
        stuck_fault = 1'b1;
        $display("MODEL %m: bit 0 of word 1 stuck at 0");
      end
    end
  end

  // fill with random words when the simulator has no X
  initial begin
    if (!$isunknown(mem[0])) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < 128; j += 32) begin
          mem[i][j +: 32] = $urandom;
        end
      end
    end
  end

  // record the bypass capture of every read
`ifndef __ICARUS__
  int trace_index;

  initial begin
    trace_index = -1;
    for (int k = 0; k < 27; k++) begin
      if (macro_path_has($sformatf("%m"), sbr_macro_trace::wrapper_name(k))) begin
        trace_index = k;
      end
    end
  end

  always @(posedge clk) begin
    if (trace_index >= 0 && ce_in === 1'b1 && we_in === 1'b0) begin
      sbr_macro_trace::read_word[trace_index] <= 256'(wd_in ^ 128'({we_in, ce_in, addr_in}));
      if (sbr_macro_trace::store_log_on) begin
        sbr_macro_trace::store_reads[trace_index].push_back(256'(wd_in ^ 128'({we_in, ce_in, addr_in})));
      end
    end
    if (trace_index >= 0 && ce_in === 1'b1 && we_in === 1'b1 && sbr_macro_trace::store_log_on) begin
      sbr_macro_trace::store_writes[trace_index].push_back(256'(wd_in));
    end
  end
`endif

  // write or read one word
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      $display("MODEL %m: unknown control at %0t, contents lost", $time);
      for (int i = 0; i < DEPTH; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= stuck(addr_in, wd_in);
      if (coupling_fault && addr_in == '0 && mem[0][0] && !wd_in[0]) begin
        mem[1][0] <= 1'b1;
      end
    end else if (ce_in) begin
      rd_out <= stuck(addr_in, mem[addr_in]);
    end
  end

  function automatic logic [127:0] stuck(input logic [7:0] address, input logic [127:0] word);
    stuck = word;
    if (stuck_fault && address == 1) begin
      stuck[0] = 1'b0;
    end
  endfunction

  // match any entry of a comma-separated list of path parts
  // A flat netlist names the macro by an escaped identifier such as
  // '\u_ctx_a.u_macro ', so backslashes and spaces are dropped before matching.
  function automatic bit macro_path_has(input string path, input string list);
    int from = 0;
    string clean = "";
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] != "\\" && path[k] != " ") begin
        clean = {clean, path.substr(k, k)};
      end
    end
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > from && path_has(clean, list.substr(from, k - 1))) begin
          return 1'b1;
        end
        from = k + 1;
      end
    end
    return 1'b0;
  endfunction

  // Each dot-separated name of the part must appear in the path in order, so
  // a netlist that renames u_ctx_a.u_macro to u_u_ctx_a.u_macro still matches.
  function automatic bit path_has(input string path, input string part);
    int position = 0;
    int from = 0;
    for (int k = 0; k <= part.len(); k++) begin
      if (k == part.len() || part[k] == ".") begin
        if (k > from) begin
          position = find_from(path, part.substr(from, k - 1), position);
          if (position < 0) begin
            return 1'b0;
          end
        end
        from = k + 1;
      end
    end
    return 1'b1;
  endfunction

  // end of the first match of name at or after start, or -1
  function automatic int find_from(input string path, input string name, input int start);
    for (int i = start; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return i + name.len();
      end
    end
    return -1;
  endfunction

endmodule
