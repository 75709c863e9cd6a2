// Multicast hash bitmap

module rpc_mc_bitmap #(
  // A request waits at most 12 cycles (two requests of its own port ahead,
  // three other grants before each of the three, one forced table access),
  // so a result leaves at most 19 cycles after its accept. The row buffer
  // depth follows from that bound.
  parameter int QUEUE_DEPTH = 3,
  parameter int ROW_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // requests from the partitions
  input  logic [3:0]       mc_valid,
  input  logic [3:0][9:0]  mc_bin,
  output logic [3:0]       mc_stall,

  // rows to the policies, in request order per port
  output logic [3:0]       row_valid,
  output logic [3:0][63:0] row_data,
  input  logic [3:0]       row_pop,

  // table access from the register bridge
  input  logic             bm_req_valid,
  input  logic             bm_req_write,
  input  logic [9:0]       bm_req_bin,
  input  logic [63:0]      bm_req_data,
  output logic             bm_rsp_valid,
  output logic [63:0]      bm_rsp_data,
  output logic             bm_busy
);

  localparam int ROW_POINTER_BITS = $clog2(ROW_DEPTH);
  localparam int ROW_COUNT_BITS = $clog2(ROW_DEPTH + 1);

  logic             clearing;
  logic [7:0]       clear_row;
  logic [3:0]       head_valid;
  logic [3:0][9:0]  head_bin;
  logic [3:0]       served;
  logic [3:0]       last_valid;
  logic [3:0][7:0]  last_row;
  logic [3:0][63:0] last_data;
  logic [3:0][63:0] read_data;
  logic [3:0]       repeat_hit;
  logic [3:0]       need_read;
  logic [3:0][3:0]  same_bin;
  logic [3:0]       claimed;
  logic [3:0][3:0]  request;
  logic [3:0][3:0]  grant;
  logic [3:0]       granted_port;
  logic [3:0]       lookup_read;
  logic [3:0][7:0]  lookup_row;
  logic             table_pending;
  logic             table_write;
  logic [9:0]       table_bin;
  logic [4:0]       table_wait;
  logic             table_force;
  logic             table_go;
  logic [3:0]       table_access;
  logic             table_done;
  logic [1:0]       table_bank_q;
  logic             table_write_q;
  logic [3:0]       return_valid;
  logic [3:0]       return_from_sram;
  logic [3:0][1:0]  return_bank;

  // clear every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign bm_busy = clearing;

  // queue the requests of each port
  for (genvar p = 0; p < 4; p++) begin : g_queue
    rpc_mc_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .mc_valid   (mc_valid[p]),
      .mc_bin     (mc_bin[p]),
      .mc_stall   (mc_stall[p]),
      .head_valid (head_valid[p]),
      .head_bin   (head_bin[p]),
      .served     (served[p])
    );
  end

  // answer repeats from the last-row register of the bank
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      repeat_hit[p] = head_valid[p] & last_valid[head_bin[p][9:8]] & (last_row[head_bin[p][9:8]] == head_bin[p][7:0]);
      need_read[p] = head_valid[p] & !repeat_hit[p];
    end
  end

  // compare the waiting bins pairwise so that one read serves them all
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        same_bin[p][q] = head_bin[p] == head_bin[q];
      end
    end
  end

  // hold back the lookups of a bank for a table access that has waited
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      claimed[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        request[b][p] = need_read[p] & (head_bin[p][9:8] == 2'(b)) & !clearing & !(table_force & table_bin[9:8] == 2'(b));
        claimed[b] = claimed[b] | (need_read[p] & (head_bin[p][9:8] == 2'(b)));
      end
    end
  end

  // arbitrate each bank
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    rpc_mc_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );
  end

  // route the granted bins to the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_read[b] = |grant[b];
      lookup_row[b] = 8'd0;
      for (int p = 0; p < 4; p++) begin
        lookup_row[b] = lookup_row[b] | (head_bin[p][7:0] & {8{grant[b][p]}});
      end
    end
  end

  // serve every waiting port on a granted bin
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granted_port[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
    end
    for (int p = 0; p < 4; p++) begin
      served[p] = repeat_hit[p];
      for (int q = 0; q < 4; q++) begin
        served[p] = served[p] | (need_read[p] & granted_port[q] & same_bin[q][p]);
      end
    end
  end

  // hold the table access until a bank slot is free
  assign table_force = table_pending & (table_wait == 5'd16);
  assign table_go = table_pending & !clearing & (table_force | !claimed[table_bin[9:8]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_wait <= 5'd0;
    end else if (bm_req_valid) begin
      table_pending <= 1'b1;
      table_wait <= 5'd0;
    end else if (table_go) begin
      table_pending <= 1'b0;
    end else if (table_pending && !table_force) begin
      table_wait <= table_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (bm_req_valid) begin
      table_write <= bm_req_write;
      table_bin <= bm_req_bin;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      table_access[b] = table_go & (table_bin[9:8] == 2'(b));
    end
  end

  // instantiate the banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rpc_mc_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .clearing     (clearing),
      .clear_row    (clear_row),
      .lookup_read  (lookup_read[b]),
      .lookup_row   (lookup_row[b]),
      .table_access (table_access[b]),
      .table_write  (table_write),
      .table_row    (table_bin[7:0]),
      .table_data   (bm_req_data),
      .last_valid   (last_valid[b]),
      .last_row     (last_row[b]),
      .last_data    (last_data[b]),
      .read_data    (read_data[b])
    );
  end

  // answer the table access when its read data is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
      bm_rsp_valid <= 1'b0;
    end else begin
      table_done <= table_go;
      bm_rsp_valid <= table_done;
    end
  end

  always_ff @(posedge clk) begin
    if (table_go) begin
      table_bank_q <= table_bin[9:8];
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_done) begin
      bm_rsp_data <= table_write_q ? 64'd0 : read_data[table_bank_q];
    end
  end

  // note where each served row comes from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= served;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      return_from_sram[p] <= !repeat_hit[p];
      return_bank[p] <= head_bin[p][9:8];
    end
  end

  // buffer the rows of each port
  for (genvar p = 0; p < 4; p++) begin : g_row
    logic [63:0]                 entry_data [ROW_DEPTH];
    logic [ROW_POINTER_BITS-1:0] write_pointer;
    logic [ROW_POINTER_BITS-1:0] read_pointer;
    logic [ROW_COUNT_BITS-1:0]   count;
    logic [63:0]                 returned;

    assign returned = return_from_sram[p] ? read_data[return_bank[p]] : last_data[return_bank[p]];

    always_ff @(posedge clk) begin
      for (int i = 0; i < ROW_DEPTH; i++) begin
        if (return_valid[p] && write_pointer == ROW_POINTER_BITS'(i)) begin
          entry_data[i] <= returned;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (return_valid[p]) begin
          write_pointer <= (write_pointer == ROW_POINTER_BITS'(ROW_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (row_pop[p]) begin
          read_pointer <= (read_pointer == ROW_POINTER_BITS'(ROW_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + ROW_COUNT_BITS'(return_valid[p]) - ROW_COUNT_BITS'(row_pop[p]);
      end
    end

    assign row_valid[p] = count != '0;
    assign row_data[p] = entry_data[read_pointer];
  end

endmodule
