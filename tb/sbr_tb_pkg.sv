// Router testbench package

package sbr_tb_pkg;

  localparam int HEADER_BYTES = 51;

  // expected egress packet
  typedef struct {
    logic [9:0]   bearer;
    logic [31:0]  count;
    logic [6:0]   offset;
    int           total;
    int           head_bytes;
    logic [511:0] head;
    logic [511:0] head_mask;
    int           seed;
    int           paylen;
    longint       taken;
    int           line;
  } egress_t;

  // configuration operation with its expected read data
  typedef struct {
    logic [255:0] beat;
    logic [127:0] data;
    logic [127:0] care;
  } config_t;

  typedef struct {
    logic [31:0] src_addr;
    logic [31:0] dst_addr;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  tos;
    logic [7:0]  ttl;
  } peer_fields_t;

  function automatic logic [7:0] payload_byte(int seed, int index);
    return 8'((seed + 3 * index + (index >>> 5)) & 255);
  endfunction

  function automatic logic [255:0] payload_beat(int seed, int beat, int length);
    logic [255:0] word;
    word = '0;
    for (int j = 0; j < 32; j++) begin
      if (32 * beat + j < length)
        word[8*j +: 8] = payload_byte(seed, 32 * beat + j);
    end
    return word;
  endfunction

  function automatic logic [15:0] ones_sum(logic [15:0] a, logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] partial_checksum(peer_fields_t peer);
    logic [15:0] sum;
    sum = {8'h45, peer.tos};
    sum = ones_sum(sum, 16'h4000);
    sum = ones_sum(sum, {peer.ttl, 8'd17});
    sum = ones_sum(sum, peer.src_addr[31:16]);
    sum = ones_sum(sum, peer.src_addr[15:0]);
    sum = ones_sum(sum, peer.dst_addr[31:16]);
    sum = ones_sum(sum, peer.dst_addr[15:0]);
    return sum;
  endfunction

  function automatic logic [127:0] peer_entry(peer_fields_t peer);
    return {partial_checksum(peer), peer.ttl, peer.tos, peer.dst_port, peer.src_port,
            peer.dst_addr, peer.src_addr};
  endfunction

  // outer header from a peer entry, byte 0 in bits 7:0
  function automatic logic [511:0] outer_header(logic [127:0] entry, int length, logic [31:0] teid,
                                                logic [23:0] sn, logic [31:0] count);
    logic [511:0] head;
    logic [15:0]  total_length;
    logic [15:0]  udp_length;
    logic [15:0]  gtp_length;
    logic [15:0]  checksum;
    total_length = 16'(HEADER_BYTES + length);
    udp_length   = 16'(31 + length);
    gtp_length   = 16'(15 + length);
    checksum     = ~ones_sum(entry[127:112], total_length);
    head = '0;
    head[0*8 +: 8]  = 8'h45;
    head[1*8 +: 8]  = entry[103:96];
    head[2*8 +: 8]  = total_length[15:8];
    head[3*8 +: 8]  = total_length[7:0];
    head[6*8 +: 8]  = 8'h40;
    head[8*8 +: 8]  = entry[111:104];
    head[9*8 +: 8]  = 8'd17;
    head[10*8 +: 8] = checksum[15:8];
    head[11*8 +: 8] = checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      head[(12+i)*8 +: 8] = entry[31-8*i -: 8];
      head[(16+i)*8 +: 8] = entry[63-8*i -: 8];
      head[(32+i)*8 +: 8] = teid[31-8*i -: 8];
    end
    head[20*8 +: 8] = entry[79:72];
    head[21*8 +: 8] = entry[71:64];
    head[22*8 +: 8] = entry[95:88];
    head[23*8 +: 8] = entry[87:80];
    head[24*8 +: 8] = udp_length[15:8];
    head[25*8 +: 8] = udp_length[7:0];
    head[28*8 +: 8] = 8'h34;
    head[29*8 +: 8] = 8'hFF;
    head[30*8 +: 8] = gtp_length[15:8];
    head[31*8 +: 8] = gtp_length[7:0];
    head[39*8 +: 8] = 8'h84;
    head[40*8 +: 8] = 8'd2;
    head[43*8 +: 8] = sn[23:16];
    head[44*8 +: 8] = sn[15:8];
    head[45*8 +: 8] = sn[7:0];
    head[48*8 +: 8] = {6'b100000, count[17:16]};
    head[49*8 +: 8] = count[15:8];
    head[50*8 +: 8] = count[7:0];
    return head;
  endfunction

  function automatic string header_field(int index);
    if (index < 0)   return "length";
    if (index < 2)   return "version or tos";
    if (index < 4)   return "total length";
    if (index < 8)   return "identification or flags";
    if (index < 10)  return "ttl or protocol";
    if (index < 12)  return "header checksum";
    if (index < 20)  return "addresses";
    if (index < 24)  return "UDP ports";
    if (index < 28)  return "UDP length or checksum";
    if (index < 32)  return "GTP-U flags, type or length";
    if (index < 36)  return "TEID";
    if (index < 43)  return "GTP-U extension";
    if (index < 46)  return "NR-U SN";
    if (index < 48)  return "NR RAN container tail";
    if (index < 51)  return "PDCP SN";
    return "payload";
  endfunction

  function automatic string response_field(int index);
    if (index < 4)   return "opcode, target, index or tag";
    if (index < 16)  return "status";
    return $sformatf("read data bits %0d:%0d", 8 * index - 121, 8 * index - 128);
  endfunction

  function automatic logic [255:0] config_beat(logic [3:0] opcode, logic [3:0] target,
                                               logic [9:0] index, logic [7:0] tag,
                                               logic [127:0] data);
    logic [255:0] word;
    word = '0;
    word[3:0]    = opcode;
    word[7:4]    = target;
    word[17:8]   = index;
    word[31:24]  = tag;
    word[191:64] = data;
    return word;
  endfunction

  function automatic logic [127:0] setup_data(logic [31:0] count, logic [1:0] mode,
                                              logic [5:0] mn_peer, logic [5:0] sn_peer,
                                              logic [4:0] mn_base, logic [3:0] mn_shift,
                                              logic [4:0] sn_base, logic [3:0] sn_shift,
                                              logic [31:0] mn_teid, logic [31:0] sn_teid);
    return {sn_teid, mn_teid, sn_shift, sn_base, mn_shift, mn_base, sn_peer, mn_peer, mode, count};
  endfunction

  function automatic logic [63:0] report_word(logic [8:0] bearer, logic leg, logic [23:0] sn,
                                              logic [29:0] bytes);
    return {bytes, sn, leg, bearer};
  endfunction

  function automatic logic [255:0] response_beat(logic [3:0] target, logic [9:0] index,
                                                 logic [7:0] tag, logic status,
                                                 logic [127:0] data);
    logic [255:0] word;
    word = '0;
    word[3:0]     = 4'd2;
    word[7:4]     = target;
    word[17:8]    = index;
    word[31:24]   = tag;
    word[32]      = status;
    word[255:128] = data;
    return word;
  endfunction

  function automatic logic [3:0] hex_digit(byte character);
    if (character >= "0" && character <= "9") return 4'(character - "0");
    if (character >= "a" && character <= "f") return 4'(character - "a" + 10);
    if (character >= "A" && character <= "F") return 4'(character - "A" + 10);
    return 4'd0;
  endfunction

endpackage
