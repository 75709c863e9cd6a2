// Partition table access

module rpc_port_tables (
  input  logic             clk,
  input  logic             early_rst_n,
  input  logic             rst_n,
  input  logic             tbl_req_valid,
  input  logic             tbl_req_write,
  input  logic [1:0]       tbl_req_table,
  input  logic [9:0]       tbl_req_index,
  input  logic [63:0]      tbl_req_data,
  output logic             tbl_rsp_valid,
  output logic [63:0]      tbl_rsp_data,
  output logic             tbl_rsp_busy,
  output logic             clearing,
  input  logic             lookup,
  input  logic             search,
  output logic [3:0]       way_access,
  output logic             way_write,
  output logic [7:0]       way_index,
  output logic [63:0]      way_write_data,
  input  logic [3:0][63:0] way_read_data,
  output logic             overflow_write,
  output logic [4:0]       overflow_index,
  output logic [55:0]      overflow_write_data,
  input  logic [55:0]      overflow_read_data,
  output logic             id_write,
  output logic [5:0]       id_index,
  output logic [12:0]      id_write_data,
  input  logic [12:0]      id_read_data,
  output logic             pools_write,
  output logic [5:0]       pools_write_index,
  output logic [63:0]      pools_write_data,
  output logic             pools_read,
  output logic [5:0]       pools_read_index,
  input  logic [63:0]      pools_read_data
);

  import rpc_pkg::TBL_FILTER;
  import rpc_pkg::TBL_OVERFLOW;
  import rpc_pkg::TBL_VLAN_POOLS;
  import rpc_pkg::TBL_VLAN_ID;

  localparam int DEPTH = rpc_pkg::OVERFLOW_DEPTH;

  logic        pending;
  logic        request_write;
  logic [1:0]  request_table;
  logic [9:0]  request_index;
  logic [63:0] request_data;
  logic [7:0]  clear_count;
  logic        granted;
  logic        start;
  logic        sram_read;
  logic        read_wait;
  logic [63:0] overflow_word;
  logic [63:0] id_word;
  logic [63:0] immediate_data;
  logic [63:0] sram_data;
  logic [63:0] filter_data;

  // register the request at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= tbl_req_valid | (pending & ~start);
  end

  always_ff @(posedge clk) begin
    if (tbl_req_valid) begin
      request_write <= tbl_req_write;
      request_table <= tbl_req_table;
      request_index <= tbl_req_index;
      request_data <= tbl_req_data;
    end
  end

  // clear every table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= 8'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (&clear_count)
        clearing <= 1'b0;
    end
  end

  // flag reset and the clear
  always_ff @(posedge clk) begin
    if (!early_rst_n)
      tbl_rsp_busy <= 1'b1;
    else
      tbl_rsp_busy <= clearing;
  end

  // The way SRAMs are free in every cycle without a lookup read, and the
  // pool vector read port in every cycle without a search, so a request
  // waits at most one cycle.
  always_comb begin
    case (request_table)
      TBL_FILTER:
        granted = ~lookup;
      TBL_VLAN_POOLS:
        granted = request_write | ~search;
      default:
        granted = 1'b1;
    endcase
  end

  assign start = pending & ~clearing & granted;
  assign sram_read = ~request_write & ((request_table == TBL_FILTER) | (request_table == TBL_VLAN_POOLS));

  // drive the filter ways
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_access[w] = clearing | (start & (request_table == TBL_FILTER) & (request_index[9:8] == 2'(w)));
  end

  assign way_write = clearing | request_write;
  assign way_index = clearing ? clear_count : request_index[7:0];
  assign way_write_data = clearing ? '0 : {8'd0, request_data[55:0]};

  // drive the flop tables
  assign overflow_write = clearing ? (clear_count < 8'(DEPTH)) : (start & request_write & (request_table == TBL_OVERFLOW));
  assign overflow_index = clearing ? clear_count[4:0] : request_index[4:0];
  assign overflow_write_data = clearing ? '0 : request_data[55:0];

  assign id_write = clearing ? (clear_count[7:6] == 2'd0) : (start & request_write & (request_table == TBL_VLAN_ID));
  assign id_index = clearing ? clear_count[5:0] : request_index[5:0];
  assign id_write_data = clearing ? '0 : {request_data[31], request_data[11:0]};

  // drive the pool vector SRAM
  assign pools_write = clearing ? (clear_count[7:6] == 2'd0) : (start & request_write & (request_table == TBL_VLAN_POOLS));
  assign pools_write_index = clearing ? clear_count[5:0] : request_index[5:0];
  assign pools_write_data = clearing ? '0 : request_data;
  assign pools_read = start & ~request_write & (request_table == TBL_VLAN_POOLS);
  assign pools_read_index = request_index[5:0];

  // answer a write or a flop table read at once
  assign overflow_word = {8'd0, overflow_read_data};
  assign id_word = {32'd0, id_read_data[12], 19'd0, id_read_data[11:0]};

  always_comb begin
    case (request_table)
      TBL_OVERFLOW:
        immediate_data = overflow_word;
      TBL_VLAN_ID:
        immediate_data = id_word;
      default:
        immediate_data = '0;
    endcase
    if (request_write)
      immediate_data = '0;
  end

  // answer an SRAM read one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_wait <= 1'b0;
    else
      read_wait <= start & sram_read;
  end

  assign filter_data = way_read_data[request_index[9:8]];
  assign sram_data = (request_table == TBL_FILTER) ? filter_data : pools_read_data;

  // register the response at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n)
      tbl_rsp_valid <= 1'b0;
    else
      tbl_rsp_valid <= (start & ~sram_read) | read_wait;
  end

  // The data register loads in every cycle that a flop table or write
  // request waits, not only in its answering cycle, so that its enable
  // does not wait for the clear and the grant. It holds the answer once
  // tbl_rsp_valid rises, because the request stays as it was until then.
  always_ff @(posedge clk) begin
    if (read_wait)
      tbl_rsp_data <= sram_data;
    else if (pending & ~sram_read)
      tbl_rsp_data <= immediate_data;
  end

endmodule
