// Congestion flags of this tile and the registered row summary
module congestion_estimate import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [CREDIT_WIDTH-1:0] east_credits,
  input  logic [CREDIT_WIDTH-1:0] east_express_credits,
  input  logic [CREDIT_WIDTH-1:0] west_credits,
  input  logic [CREDIT_WIDTH-1:0] west_express_credits,
  input  logic [7:0] row_congestion,
  input  logic [3:0] row_threshold,
  output logic [1:0] congestion_out,
  output logic east_row_congested,
  output logic west_row_congested
);

  logic [CREDIT_WIDTH:0] east_free;
  logic [CREDIT_WIDTH:0] west_free;

  assign east_free = (CREDIT_WIDTH+1)'(east_credits) + (CREDIT_WIDTH+1)'(east_express_credits);
  assign west_free = (CREDIT_WIDTH+1)'(west_credits) + (CREDIT_WIDTH+1)'(west_express_credits);

  // free class-0 credits in each direction
  always_ff @(posedge clk) begin
    if (rst) begin
      congestion_out <= '0;
    end else begin
      congestion_out[0] <= east_free < (CREDIT_WIDTH+1)'(BUFFER_DEPTH);
      congestion_out[1] <= west_free < (CREDIT_WIDTH+1)'(BUFFER_DEPTH);
    end
  end

  // The summary is compared and registered on entry because it comes from the
  // row's north strip, so it steers RC one cycle after it reaches the tile.
  always_ff @(posedge clk) begin
    if (rst) begin
      east_row_congested <= 1'b0;
      west_row_congested <= 1'b0;
    end else begin
      east_row_congested <= row_congestion[3:0] >= row_threshold;
      west_row_congested <= row_congestion[7:4] >= row_threshold;
    end
  end

endmodule
