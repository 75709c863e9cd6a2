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

  logic [55:0]      entry [32];
  logic [LEAVES-1:0] leaf_hit;
  logic [6:0]        leaf_select [LEAVES];
  logic [NODES-1:0]  node_hit;
  logic [6:0]        node_select [NODES];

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

  // Compare every entry with the key in the lookup cycle, and register each
  // entry's hit with its pool and flags. The lowest hit is picked in the
  // next cycle, which the result logic spends on aligning the overflow
  // with the way compares, so a commit after the compare cannot mix an old
  // and a new entry.
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    always_ff @(posedge clk) begin
      leaf_hit[i] <= lookup & entry[i][54] & (entry[i][47:0] == mac);
    end

    always_ff @(posedge clk) begin
      if (lookup)
        leaf_select[i] <= {entry[i][55], entry[i][53:48]};
    end

    assign node_hit[LEAVES - 1 + i] = leaf_hit[i];
    assign node_select[LEAVES - 1 + i] = leaf_select[i];
  end

  // Pick the lowest hitting entry in a balanced tree rather than a priority
  // chain, which keeps the select at five levels for a depth of 32.
  for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
    assign node_hit[n] = node_hit[2 * n + 1] | node_hit[2 * n + 2];
    assign node_select[n] = node_hit[2 * n + 1] ? node_select[2 * n + 1] : node_select[2 * n + 2];
  end

  assign hit = node_hit[0];
  assign bypass = node_select[0][6];
  assign pool = node_select[0][5:0];

endmodule
