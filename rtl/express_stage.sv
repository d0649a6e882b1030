// One register stage of an express link, flits forward and credits back
module express_stage import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  output logic [NUM_VCS-1:0] in_credit,
  output logic out_valid,
  output logic [FLIT_WIDTH-1:0] out_flit,
  input  logic [NUM_VCS-1:0] out_credit
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_credit <= '0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    out_flit <= in_flit;
  end

endmodule
