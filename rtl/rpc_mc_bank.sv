// Multicast bitmap bank

module rpc_mc_bank (
  input  logic        clk,
  input  logic        rst_n,

  // clear after reset
  input  logic        clearing,
  input  logic [7:0]  clear_row,

  // lookup read
  input  logic        lookup_read,
  input  logic [7:0]  lookup_row,

  // table access
  input  logic        table_access,
  input  logic        table_write,
  input  logic [7:0]  table_row,
  input  logic [63:0] table_data,

  // last-row register
  output logic        last_valid,
  output logic [7:0]  last_row,
  output logic [63:0] last_data,

  // read data, valid in the cycle after the read
  output logic [63:0] read_data
);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_wdata;
  logic        lookup_read_q;

  // drive the macro
  always_comb begin
    sram_enable = clearing | lookup_read | table_access;
    sram_write = clearing | (table_access & table_write);
    if (clearing) begin
      sram_address = clear_row;
    end else if (table_access) begin
      sram_address = table_row;
    end else begin
      sram_address = lookup_row;
    end
    sram_wdata = clearing ? 64'd0 : table_data;
  end

  rpc_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (read_data)
  );

  // track the row of the last lookup read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      lookup_read_q <= 1'b0;
    end else begin
      lookup_read_q <= lookup_read;
      if (lookup_read) begin
        last_valid <= 1'b1;
      end else if (table_access && table_write && table_row == last_row) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      last_row <= lookup_row;
    end
  end

  // keep the row of the last lookup read
  always_ff @(posedge clk) begin
    if (lookup_read_q) begin
      last_data <= read_data;
    end
  end

endmodule
