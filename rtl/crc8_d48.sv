// Header check: CRC-8 (polynomial 0x07, initial value 0) of six bytes, byte 0 (bits 7:0) first
module crc8_d48 (
  input  logic [47:0] data,
  output logic [7:0]  crc
);

  // Parity sets per output bit, built at elaboration from the bit-serial form
  localparam logic [7:0] POLYNOMIAL = 8'h07;

  function automatic logic [7:0][47:0] parity_terms();
    logic [7:0][47:0] state;
    logic [47:0] feedback;
    state = '0;
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[7] ^ (48'd1 << (8 * byte_index + bit_index));
        for (int crc_index = 7; crc_index > 0; crc_index--) begin
          state[crc_index] = state[crc_index - 1] ^ (POLYNOMIAL[crc_index] ? feedback : 48'd0);
        end
        state[0] = POLYNOMIAL[0] ? feedback : 48'd0;
      end
    end
    return state;
  endfunction

  localparam logic [7:0][47:0] TERMS = parity_terms();

  for (genvar crc_index = 0; crc_index < 8; crc_index++) begin : g_bit
    assign crc[crc_index] = ^(data & TERMS[crc_index]);
  end

endmodule
