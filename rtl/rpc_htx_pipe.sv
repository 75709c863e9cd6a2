// Transmit pass-through pipeline

module rpc_htx_pipe (
  input  logic         clk,
  input  logic [511:0] htx_in_data,
  input  logic [63:0]  htx_in_side,
  output logic [511:0] htx_out_data,
  output logic [63:0]  htx_out_side
);

  logic [511:0] stage1_data;
  logic [63:0]  stage1_side;
  logic [511:0] stage2_data;
  logic [63:0]  stage2_side;

  // capture under the input pins
  always_ff @(posedge clk) begin
    stage1_data <= htx_in_data;
    stage1_side <= htx_in_side;
  end

  // drive the output pins
  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign htx_out_data = stage2_data;
  assign htx_out_side = stage2_side;

endmodule
