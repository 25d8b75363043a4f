// Line codes and checksums of the link and its management channels
package link_code_pkg;

  // 8b/10b, IEEE 802.3 clause 36
  // Sub-blocks are written a..i and f..j from the left, as in the standard's
  // tables, and turned round into code bit order (bit 0 first in time) below.

  function automatic logic [5:0] six_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_negative(input logic [2:0] y, input bit k, input bit alternate);
    if (k) begin
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += value[i];
    return count;
  endfunction

  // Running disparity after a sub-block, 1 = positive
  function automatic bit six_disparity(input logic [5:0] six, input bit rd);
    int count = ones({4'b0, six}, 6);
    if (count > 3)
      return 1'b1;
    if (count < 3)
      return 1'b0;
    if (six == 6'b000111)
      return 1'b1;
    if (six == 6'b111000)
      return 1'b0;
    return rd;
  endfunction

  function automatic bit four_disparity(input logic [3:0] four, input bit rd);
    int count = ones({6'b0, four}, 4);
    if (count > 2)
      return 1'b1;
    if (count < 2)
      return 1'b0;
    if (four == 4'b0011)
      return 1'b1;
    if (four == 4'b1100)
      return 1'b0;
    return rd;
  endfunction

  // Returns {running disparity after the code, code}
  // Running disparity goes in and out by value: inout arguments of module
  // variables are miscompiled by the optimising Verilator build.
  function automatic logic [10:0] encode_8b10b(input logic [7:0] data, input bit k, input bit rd_in);
    logic [4:0] x = data[4:0];
    logic [2:0] y = data[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    bit alternate;
    bit rd;

    six = (k && x == 5'd28) ? 6'b001111 : six_negative(x);
    if (rd_in && (ones({4'b0, six}, 6) != 3 || six == 6'b111000))
      six = ~six;
    rd = six_disparity(six, rd_in);

    alternate = k || (!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                   || (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    four = four_negative(y, k && x == 5'd28, alternate);
    if (rd && (ones({6'b0, four}, 4) != 2 || four == 4'b1100 || (k && x == 5'd28)))
      four = ~four;
    rd = four_disparity(four, rd);

    for (int i = 0; i < 6; i++)
      code[i] = six[5 - i];
    for (int i = 0; i < 4; i++)
      code[6 + i] = four[3 - i];
    return {rd, code};
  endfunction

  function automatic bit is_control_code(input logic [7:0] data);
    return data == 8'h1C || data == 8'h3C || data == 8'h5C || data == 8'h7C || data == 8'h9C
        || data == 8'hBC || data == 8'hDC || data == 8'hFC || data == 8'hF7 || data == 8'hFB
        || data == 8'hFD || data == 8'hFE;
  endfunction

  // Decode tables by running disparity: [10] valid, [8] control, [7:0] data
  logic [10:0] decode_table [2][1024];
  bit decode_ready = 1'b0;

  function automatic void build_decode_table();
    for (int rd = 0; rd < 2; rd++)
      for (int code = 0; code < 1024; code++)
        decode_table[rd][code] = '0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 512; value++) begin
        logic [10:0] coded;
        if (value[8] && !is_control_code(value[7:0]))
          continue;
        coded = encode_8b10b(value[7:0], value[8], rd[0]);
        decode_table[rd][coded[9:0]] = {1'b1, 1'b0, value[8], value[7:0]};
      end
    end
    decode_ready = 1'b1;
  endfunction

  function automatic bit code_disparity(input logic [9:0] code, input bit rd);
    logic [5:0] six;
    logic [3:0] four;
    for (int i = 0; i < 6; i++)
      six[5 - i] = code[i];
    for (int i = 0; i < 4; i++)
      four[3 - i] = code[6 + i];
    return four_disparity(four, six_disparity(six, rd));
  endfunction

  typedef struct packed {
    // 0 good, 1 disparity error, 2 no code
    logic [1:0] result;
    logic rd;
    logic k;
    logic [7:0] data;
  } decoded_t;

  function automatic decoded_t decode_8b10b(input logic [9:0] code, input bit rd);
    logic [10:0] entry;
    decoded_t decoded;
    if (!decode_ready)
      build_decode_table();
    entry = decode_table[rd][code];
    if (entry[10]) begin
      decoded.result = 2'd0;
      decoded.rd = code_disparity(code, rd);
    end else begin
      entry = decode_table[!rd][code];
      decoded.result = entry[10] ? 2'd1 : 2'd2;
      decoded.rd = code_disparity(code, !rd);
    end
    decoded.k = entry[8];
    decoded.data = entry[7:0];
    return decoded;
  endfunction

  // A code as the chip's decoder takes it: flagged when it is no code at the
  // running disparity, which then follows its sub-blocks whatever they hold
  typedef struct packed {
    logic flagged;
    logic rd;
    logic [7:0] data;
  } received_t;

  function automatic received_t receive_8b10b(input logic [9:0] code, input bit rd);
    logic [10:0] entry;
    received_t received;
    if (!decode_ready)
      build_decode_table();
    entry = decode_table[rd][code];
    received.flagged = !entry[10];
    received.rd = code_disparity(code, rd);
    received.data = entry[7:0];
    return received;
  endfunction

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D16_2 = 8'h50;
  localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;

  // CRC-16/X.25 frame check sequence of HDLC, RFC 1662
  function automatic logic [15:0] crc16_x25(input byte unsigned data[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {8'h00, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // CRC-32 frame check sequence of Ethernet, IEEE 802.3 clause 3.2.9
  function automatic logic [31:0] crc32_ethernet(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // 4B/5B, IEEE 802.3 clause 24, written bit 4 .. bit 0
  localparam logic [4:0] CODE_IDLE = 5'b11111;
  localparam logic [4:0] CODE_J = 5'b11000;
  localparam logic [4:0] CODE_K = 5'b10001;
  localparam logic [4:0] CODE_T = 5'b01101;
  localparam logic [4:0] CODE_R = 5'b00111;
  localparam logic [4:0] CODE_H = 5'b00100;

  function automatic logic [4:0] encode_4b5b(input logic [3:0] nibble);
    case (nibble)
      4'h0: return 5'b11110;
      4'h1: return 5'b01001;
      4'h2: return 5'b10100;
      4'h3: return 5'b10101;
      4'h4: return 5'b01010;
      4'h5: return 5'b01011;
      4'h6: return 5'b01110;
      4'h7: return 5'b01111;
      4'h8: return 5'b10010;
      4'h9: return 5'b10011;
      4'hA: return 5'b10110;
      4'hB: return 5'b10111;
      4'hC: return 5'b11010;
      4'hD: return 5'b11011;
      4'hE: return 5'b11100;
      default: return 5'b11101;
    endcase
  endfunction

  // Returns the nibble, or -1 for a code group that carries no data
  function automatic int decode_4b5b(input logic [4:0] group);
    for (int n = 0; n < 16; n++)
      if (encode_4b5b(n[3:0]) == group)
        return n;
    return -1;
  endfunction

  // Invertible 16-bit mixing, for IQ samples that name their own position
  function automatic logic [15:0] mix16(input logic [15:0] value);
    logic [15:0] v = value;
    v = v ^ 16'h5A3C;
    v = v * 16'd40503;
    v = v ^ (v >> 7);
    return v;
  endfunction

  function automatic logic [15:0] unmix16(input logic [15:0] value);
    logic [15:0] v = value;
    // inverse of v ^= v >> 7 on 16 bits
    v = v ^ (v >> 7) ^ (v >> 14);
    // 40503 * 30599 = 1 mod 65536
    v = v * 16'd30599;
    return v ^ 16'h5A3C;
  endfunction

  // Spread of a small key over 32 bits, for words that must look random
  function automatic logic [31:0] hash32(input logic [31:0] key);
    logic [31:0] h = key ^ 32'h9E3779B9;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

endpackage
