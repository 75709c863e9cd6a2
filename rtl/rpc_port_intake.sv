// Descriptor intake

module rpc_port_intake (
  input  logic         clk,
  input  logic         early_rst_n,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         mc_stall,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         intake_valid,
  output logic [127:0] intake_data
);

  logic accept;
  logic spacing;
  logic stall;
  logic allow;

  assign accept = desc_valid & desc_ready;

  // register the multicast stall
  always_ff @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= mc_stall;
  end

  // mark the second cycle after an accept
  always_ff @(posedge clk) begin
    if (!rst_n)
      spacing <= 1'b0;
    else
      spacing <= accept;
  end

  // keep ready low while the intake is still in reset
  assign allow = rst_n & ~hold & ~stall & ~spacing;

  // Reset ready from the first reset stage, so that it is already low at the
  // first edge where the intake is in reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n)
      desc_ready <= 1'b0;
    else
      desc_ready <= allow & ~accept;
  end

  // capture the descriptor
  always_ff @(posedge clk) begin
    if (!rst_n)
      intake_valid <= 1'b0;
    else
      intake_valid <= accept;
  end

  // Load the data on ready alone, so that desc_valid drives no wide enable
  // net in its 190 ps. Ready stays low for the two cycles after an accept,
  // which holds the descriptor for the edges that read it.
  always_ff @(posedge clk) begin
    if (desc_ready)
      intake_data <= desc_data;
  end

endmodule
