// Bank round-robin arbiter

module rpc_mc_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] next_port;
  logic [3:0] rotated;
  logic [3:0] rotated_grant;

  // rotate so that the next port in turn is bit 0
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] = request[2'(k) + next_port];
    end
  end

  // pick the first request from bit 0
  always_comb begin
    rotated_grant = '0;
    if (rotated[0]) begin
      rotated_grant[0] = 1'b1;
    end else if (rotated[1]) begin
      rotated_grant[1] = 1'b1;
    end else if (rotated[2]) begin
      rotated_grant[2] = 1'b1;
    end else if (rotated[3]) begin
      rotated_grant[3] = 1'b1;
    end
  end

  // rotate the grant back to port order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grant[k] = rotated_grant[2'(k) - next_port];
    end
  end

  // move the turn past the granted port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_port <= 2'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (grant[k]) begin
          next_port <= 2'(k + 1);
        end
      end
    end
  end

endmodule
