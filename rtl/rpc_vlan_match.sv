// VLAN match

module rpc_vlan_match (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        lookup,
  input  logic        frame_tagged,
  input  logic [11:0] vid,
  input  logic        search,
  input  logic        id_write,
  input  logic [5:0]  id_index,
  input  logic [12:0] id_write_data,
  output logic [12:0] id_read_data,
  input  logic        pools_write,
  input  logic [5:0]  pools_write_index,
  input  logic [63:0] pools_write_data,
  input  logic        pools_read,
  input  logic [5:0]  pools_read_index,
  output logic [63:0] pools_read_data,
  output logic [63:0] vlan_pools
);

  localparam int ENTRIES = rpc_pkg::VLAN_ENTRIES;
  localparam int NODES = 2 * ENTRIES - 1;

  logic [12:0]      entry [ENTRIES];
  logic [ENTRIES-1:0] hit_vector;
  logic [NODES-1:0] node_hit;
  logic [5:0]       node_index [NODES];
  logic             matched;
  logic [5:0]       read_index;

  // gate the clock of each VLAN ID entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [12:0] value;

    rpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (id_write & (id_index == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= id_write_data;
    end

    assign entry[i] = value;
  end

  // read back one VLAN ID
  assign id_read_data = entry[id_index];

  // compare every entry with the tag
  always_ff @(posedge clk) begin
    if (lookup) begin
      for (int i = 0; i < ENTRIES; i++)
        hit_vector[i] <= frame_tagged & entry[i][12] & (entry[i][11:0] == vid);
    end
  end

  // encode the lowest hit in a balanced tree
  for (genvar i = 0; i < ENTRIES; i++) begin : g_leaf
    assign node_hit[ENTRIES - 1 + i] = hit_vector[i];
    assign node_index[ENTRIES - 1 + i] = 6'(i);
  end

  for (genvar n = 0; n < ENTRIES - 1; n++) begin : g_node
    assign node_hit[n] = node_hit[2 * n + 1] | node_hit[2 * n + 2];
    assign node_index[n] = node_hit[2 * n + 1] ? node_index[2 * n + 1] : node_index[2 * n + 2];
  end

  always_ff @(posedge clk) begin
    matched <= search & node_hit[0];
  end

  // read the pool vector, a table read in any cycle without a search
  assign read_index = search ? node_index[0] : pools_read_index;

  rpc_sram_64x64_2p u_pools (
    .clk        (clk),
    .read       (search | pools_read),
    .read_addr  (read_index),
    .read_data  (pools_read_data),
    .write      (pools_write),
    .write_addr (pools_write_index),
    .write_data (pools_write_data)
  );

  // register the vector, zero without a match
  always_ff @(posedge clk) begin
    vlan_pools <= matched ? pools_read_data : '0;
  end

endmodule
