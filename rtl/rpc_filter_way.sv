// Filter way

module rpc_filter_way (
  input  logic        clk,
  input  logic        lookup,
  input  logic [7:0]  set_index,
  input  logic [47:0] mac,
  input  logic        compare,
  input  logic        table_access,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_data,
  output logic [63:0] read_data,
  output logic        hit,
  output logic [5:0]  pool,
  output logic        bypass
);

  logic [7:0]  address;
  logic [47:0] key;
  logic        match;

  // give a lookup the SRAM, a table access any other cycle
  assign address = lookup ? set_index : table_index;

  rpc_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (lookup | table_access),
    .we    (table_access & table_write),
    .addr  (address),
    .wdata (table_data),
    .rdata (read_data)
  );

  // copy the key beside the SRAM
  always_ff @(posedge clk) begin
    if (lookup)
      key <= mac;
  end

  // compare the entry read
  assign match = read_data[54] & (read_data[47:0] == key);

  always_ff @(posedge clk) begin
    hit <= compare & match;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      pool <= read_data[53:48];
      bypass <= read_data[55];
    end
  end

endmodule
