// 16-bit maximal-length LFSR (x^16 + x^14 + x^13 + x^11 + 1) for Valiant candidates
module lfsr (
  input  logic clk,
  input  logic load,
  input  logic [15:0] seed,
  output logic [15:0] state
);

  logic feedback;

  assign feedback = state[15] ^ state[13] ^ state[12] ^ state[10];

  // a zero seed would lock the register, so it is taken as 1
  always_ff @(posedge clk) begin
    if (load) begin
      state <= (seed == 16'd0) ? 16'd1 : seed;
    end else begin
      state <= {state[14:0], feedback};
    end
  end

endmodule
