// Switch allocator, input first and separable. Each input port picks one of its
// VCs that holds an output VC, has a flit at the front and sees a live credit at
// that output VC, then each output port picks one of the input ports that chose
// it. A grant spends the credit, and a tail releases its output VC.
module switch_allocator import rtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [NUM_INPUT_VCS-1:0] allocated,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] alloc_port,
  input  logic [NUM_INPUT_VCS-1:0][NUM_VCS-1:0] alloc_class,
  input  logic [NUM_INPUT_VCS-1:0] front_valid,
  input  logic [NUM_INPUT_VCS-1:0] front_tail,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] credit_available,
  output logic [NUM_INPUT_VCS-1:0] vc_grant,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] port_grant,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0] spend,
  output logic [NUM_INPUT_VCS-1:0] release_vc
);

  logic [NUM_INPUT_VCS-1:0] credit_ok;
  logic [NUM_INPUT_VCS-1:0] vc_request;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] chosen_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] chosen_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] chosen_class;
  logic [NUM_PORTS-1:0] chosen_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_request;
  logic [NUM_PORTS-1:0] input_won;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] tail_spend;

  // live credit at the held output VC
  always_comb begin
    for (int i = 0; i < NUM_INPUT_VCS; i++) begin
      credit_ok[i] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        credit_ok[i] |= alloc_port[i][q] && |(alloc_class[i] & credit_available[q]);
      end
    end
  end

  assign vc_request = allocated & front_valid & credit_ok;

  // input stage
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    rr_arbiter #(
      .WIDTH(NUM_VCS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(vc_request[NUM_VCS*p +: NUM_VCS]),
      .advance(input_won[p]),
      .grant(chosen_vc[p])
    );

    always_comb begin
      chosen_port[p] = '0;
      chosen_class[p] = '0;
      chosen_tail[p] = 1'b0;
      for (int c = 0; c < NUM_VCS; c++) begin
        chosen_port[p] |= chosen_vc[p][c] ? alloc_port[NUM_VCS*p+c] : '0;
        chosen_class[p] |= chosen_vc[p][c] ? alloc_class[NUM_VCS*p+c] : '0;
        chosen_tail[p] |= chosen_vc[p][c] && front_tail[NUM_VCS*p+c];
      end
    end
  end

  // output stage
  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_request
      assign output_request[q][p] = chosen_port[p][q];
    end

    rr_arbiter #(
      .WIDTH(NUM_PORTS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(output_request[q]),
      .advance(1'b1),
      .grant(port_grant[q])
    );

    always_comb begin
      spend[q] = '0;
      tail_spend[q] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        spend[q] |= port_grant[q][p] ? chosen_class[p] : '0;
        tail_spend[q] |= (port_grant[q][p] && chosen_tail[p]) ? chosen_class[p] : '0;
      end
    end
  end

  // grants back to the VCs
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      input_won[p] = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        input_won[p] |= port_grant[q][p];
      end
      for (int c = 0; c < NUM_VCS; c++) begin
        vc_grant[NUM_VCS*p+c] = chosen_vc[p][c] && input_won[p];
      end
    end
  end

  assign release_vc = tail_spend;

endmodule
