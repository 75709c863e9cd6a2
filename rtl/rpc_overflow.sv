// Overflow bucket

module rpc_overflow (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        lookup,
  input  logic [47:0] mac,
  input  logic        write,
  input  logic [4:0]  index,
  input  logic [55:0] write_data,
  output logic [55:0] read_data,
  output logic        hit,
  output logic [5:0]  pool,
  output logic        bypass
);

  localparam int DEPTH = rpc_pkg::OVERFLOW_DEPTH;
  localparam int LEAVES = (DEPTH > 16) ? 32 : ((DEPTH > 8) ? 16 : 8);
  localparam int NODES = 2 * LEAVES - 1;

  logic [55:0]    entry [32];
  logic [NODES-1:0] node_hit;
  logic [6:0]     node_select [NODES];

  // gate the clock of each entry
  for (genvar i = 0; i < 32; i++) begin : g_entry
    if (i < DEPTH) begin : g_used
      logic        entry_clk;
      logic [55:0] value;

      rpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (index == 5'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= write_data;
      end

      assign entry[i] = value;
    end else begin : g_unused
      assign entry[i] = '0;
    end
  end

  // read back one entry
  assign read_data = entry[index];

  // compare every entry with the key
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    assign node_hit[LEAVES - 1 + i] = entry[i][54] & (entry[i][47:0] == mac);
    assign node_select[LEAVES - 1 + i] = {entry[i][55], entry[i][53:48]};
  end

  // Pick the lowest hitting entry in a balanced tree rather than a priority
  // chain, which keeps the select at five levels for a depth of 32.
  for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
    assign node_hit[n] = node_hit[2 * n + 1] | node_hit[2 * n + 2];
    assign node_select[n] = node_hit[2 * n + 1] ? node_select[2 * n + 1] : node_select[2 * n + 2];
  end

  // register the hit with its pool and flags
  always_ff @(posedge clk) begin
    hit <= lookup & node_hit[0];
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      bypass <= node_select[0][6];
      pool <= node_select[0][5:0];
    end
  end

endmodule
