// CRC-32 (0x04C11DB7) advanced over one 32-bit word in the bit order of the line
module link_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out,
  output logic [31:0] crc_word
);

  // The step is linear, and a state bit and the word bit that meets it act alike, so each
  // output bit is the parity of a constant selection of the two XORed (mixed), which synthesis
  // builds as a balanced XOR tree. Written bit by bit, the step became a chain of a dozen XOR
  // gates, the partition's longest path.
  function automatic logic [31:0] serial_step(input logic [31:0] start);
    logic [31:0] state;
    state = start;
    for (int i = 0; i < 32; i++) begin
      state = state[31] ? ({state[30:0], 1'b0} ^ 32'h04C1_1DB7) : {state[30:0], 1'b0};
    end
    return state;
  endfunction

  // Bit 32 * i + j is set when bit j of mixed reaches output bit i
  function automatic logic [1023:0] selections();
    logic [31:0]   response;
    logic [1023:0] result;
    result = '0;
    for (int j = 0; j < 32; j++) begin
      response = serial_step(32'd1 << j);
      for (int i = 0; i < 32; i++) begin
        result[32 * i + j] = response[i];
      end
    end
    return result;
  endfunction

  localparam logic [1023:0] SELECT = selections();

  // The line sends bits 31:24 first and each byte least significant bit first, and the
  // register takes the bits in that order. A word therefore enters with the bits of each byte
  // reversed, and the CRC word goes out as the complemented register reversed the same way.
  function automatic logic [31:0] line_order(input logic [31:0] word);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = word[(i & ~7) + 7 - (i & 7)];
    end
    return result;
  endfunction

  logic [31:0] mixed;

  assign mixed = crc_in ^ line_order(data);
  assign crc_word = line_order(~crc_in);

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign crc_out[i] = ^(mixed & SELECT[32 * i +: 32]);
  end

endmodule
