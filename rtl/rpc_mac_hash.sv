// Destination MAC hash

module rpc_mac_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intake_valid,
  input  logic [47:0] mac,
  output logic [7:0]  set_index,
  output logic [1:0]  kind,
  output logic        multicast_valid,
  output logic [9:0]  multicast_bin
);

  localparam logic [1:0] KIND_UNICAST = 2'd0;
  localparam logic [1:0] KIND_MULTICAST = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;

  logic broadcast;
  logic multicast;

  // index the way SRAMs straight from the intake
  assign set_index = rpc_pkg::filter_set(mac);

  // classify the address
  assign broadcast = &mac;
  assign multicast = mac[40] & ~broadcast;

  always_ff @(posedge clk) begin
    if (intake_valid) begin
      if (broadcast)
        kind <= KIND_BROADCAST;
      else if (multicast)
        kind <= KIND_MULTICAST;
      else
        kind <= KIND_UNICAST;
    end
  end

  // register the multicast request at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n)
      multicast_valid <= 1'b0;
    else
      multicast_valid <= intake_valid & multicast;
  end

  always_ff @(posedge clk) begin
    if (intake_valid)
      multicast_bin <= rpc_pkg::mc_bin(mac);
  end

endmodule
