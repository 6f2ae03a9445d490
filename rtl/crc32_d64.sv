// Ethernet CRC-32 advanced by one 64-bit word, byte 0 (bits 7:0) first
module crc32_d64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  // Each output bit is the parity of a fixed set of {data, crc_in} bits. We build the sets at
  // elaboration from the bit-serial form, so that synthesis sees one flat XOR tree per bit
  // rather than 64 chained shift steps.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0][95:0] parity_terms();
    logic [31:0][95:0] state;
    logic [95:0] feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = 96'd1 << bit_index;
    end
    for (int data_index = 0; data_index < 64; data_index++) begin
      feedback = state[0] ^ (96'd1 << (32 + data_index));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1] ^ (POLYNOMIAL[bit_index] ? feedback : 96'd0);
      end
      state[31] = POLYNOMIAL[31] ? feedback : 96'd0;
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] TERMS = parity_terms();

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    assign crc_out[bit_index] = ^({data, crc_in} & TERMS[bit_index]);
  end

endmodule
