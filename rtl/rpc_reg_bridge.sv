// Register bridge

module rpc_reg_bridge
  import rpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             axi_active,
  input  logic             xfer_req,
  input  logic             xfer_write,
  input  logic [16:2]      xfer_addr,
  input  logic [31:0]      xfer_wdata,
  output logic             core_ready,
  output logic             xfer_busy,
  output logic             xfer_ack,
  output logic             xfer_error,
  output logic [31:0]      xfer_rdata,

  output logic [3:0]       tbl_req_valid,
  output logic             tbl_req_write,
  output logic [1:0]       tbl_req_table,
  output logic [9:0]       tbl_req_index,
  output logic [63:0]      tbl_req_data,
  input  logic [3:0]       tbl_rsp_valid,
  input  logic [3:0][63:0] tbl_rsp_data,
  input  logic [3:0]       tbl_rsp_busy,

  output logic             bm_req_valid,
  output logic             bm_req_write,
  output logic [9:0]       bm_req_bin,
  output logic [63:0]      bm_req_data,
  input  logic             bm_rsp_valid,
  input  logic [63:0]      bm_rsp_data,
  input  logic             bm_busy,

  output logic             cfg_write,
  output logic             cfg_read,
  output logic [8:2]       cfg_offset,
  output logic [31:0]      cfg_wdata,
  input  logic             cfg_rsp_valid,
  input  logic             cfg_rsp_hit,
  input  logic [31:0]      cfg_rsp_rdata
);

  localparam logic [6:0] OVERFLOW_LIMIT = 7'(OVERFLOW_DEPTH);
  localparam logic [11:0] STATUS_WORD = 12'h880;
  localparam logic [11:0] CAPABILITY_WORD = 12'h881;
  localparam logic [31:0] VLAN_ID_MASK = 32'h8000_0fff;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_EXECUTE,
    STEP_WAIT,
    STEP_FINISH
  } step_t;

  step_t       step;
  logic        start;

  // address decode, combinational on the held transfer fields
  logic        in_port_window;
  logic        in_shared_window;
  logic        hit_filter;
  logic        hit_overflow;
  logic        hit_vlan_pools;
  logic        hit_vlan_id;
  logic        hit_bitmap;
  logic        hit_config;
  logic        hit_status;
  logic        hit_capability;

  // decoded access
  logic        is_filter;
  logic        is_overflow;
  logic        is_vlan_pools;
  logic        is_vlan_id;
  logic        is_bitmap;
  logic        is_config;
  logic        is_status;
  logic        is_capability;
  logic        access_write;
  logic [16:2] access_addr;
  logic [31:0] access_wdata;

  // staging register
  logic        staged_valid;
  logic [16:3] staged_entry;
  logic [31:0] staged_lower;

  // status
  logic        tables_lost;
  logic        clearing;

  // execute terms
  logic        is_staged;
  logic        is_mapped;
  logic        stage_lower;
  logic        stage_upper;
  logic        stage_match;
  logic        blocked;
  logic        access_error;
  logic        to_port;
  logic        to_bitmap;
  logic        to_config;
  logic [3:0]  port_select;
  logic [1:0]  table_select;
  logic [9:0]  table_index;
  logic [63:0] entry_data;
  logic [31:0] local_rdata;

  // response
  logic [3:0]  wait_port;
  logic        wait_bitmap;
  logic        wait_config;
  logic        rsp_arrived;
  logic [31:0] rsp_word;
  logic        rsp_error;
  logic        upper_word;
  logic [63:0] port_entry;

  // decode the address
  assign in_port_window = ~xfer_addr[16];
  assign in_shared_window = xfer_addr[16] & (xfer_addr[15:14] == 2'b00);
  assign hit_filter = in_port_window & ~xfer_addr[13];
  assign hit_overflow = in_port_window & (xfer_addr[13:9] == 5'b10000) & ({1'b0, xfer_addr[8:3]} < OVERFLOW_LIMIT);
  assign hit_vlan_pools = in_port_window & (xfer_addr[13:9] == 5'b10001);
  assign hit_vlan_id = in_port_window & (xfer_addr[13:8] == 6'b100100);
  assign hit_bitmap = in_shared_window & ~xfer_addr[13];
  assign hit_config = in_shared_window & (xfer_addr[13:9] == 5'b10000);
  assign hit_status = in_shared_window & (xfer_addr[13:2] == STATUS_WORD);
  assign hit_capability = in_shared_window & (xfer_addr[13:2] == CAPABILITY_WORD);

  // take a new request
  assign start = (step == STEP_IDLE) & core_ready & axi_active & (xfer_req != xfer_ack);

  // classify the access
  assign is_staged = is_filter | is_overflow | is_vlan_pools | is_bitmap;
  assign is_mapped = is_staged | is_vlan_id | is_config | is_status | is_capability;
  assign stage_lower = is_staged & access_write & ~access_addr[2];
  assign stage_upper = is_staged & access_write & access_addr[2];
  assign stage_match = staged_valid & (staged_entry == access_addr[16:3]);
  assign blocked = clearing & ~((is_status | is_capability) & ~access_write);
  assign access_error = ~is_mapped | blocked | (is_capability & access_write) | (stage_upper & ~stage_match);
  assign to_port = (is_filter | is_overflow | is_vlan_pools | is_vlan_id) & ~access_error & ~stage_lower;
  assign to_bitmap = is_bitmap & ~access_error & ~stage_lower;
  assign to_config = is_config & ~blocked;

  // select the partition table and entry
  always_comb begin
    port_select = 4'b0000;
    port_select[access_addr[15:14]] = 1'b1;
    table_select = TBL_FILTER;
    table_index = access_addr[12:3];
    if (is_overflow) begin
      table_select = TBL_OVERFLOW;
      table_index = {4'b0000, access_addr[8:3]};
    end else if (is_vlan_pools) begin
      table_select = TBL_VLAN_POOLS;
      table_index = {4'b0000, access_addr[8:3]};
    end else if (is_vlan_id) begin
      table_select = TBL_VLAN_ID;
      table_index = {4'b0000, access_addr[7:2]};
    end
  end

  // form the whole entry
  always_comb begin
    entry_data = {access_wdata, staged_lower};
    if (is_filter | is_overflow) begin
      entry_data[63:56] = 8'h00;
    end
    if (is_vlan_id) begin
      entry_data = {32'd0, access_wdata & VLAN_ID_MASK};
    end
  end

  assign local_rdata = is_status ? {30'd0, clearing, tables_lost} : (is_capability ? 32'(OVERFLOW_DEPTH) : 32'd0);

  // pick the addressed word of the response
  assign upper_word = access_addr[2] & ~is_vlan_id;

  always_comb begin
    rsp_arrived = (|(tbl_rsp_valid & wait_port)) | (bm_rsp_valid & wait_bitmap) | (cfg_rsp_valid & wait_config);
    rsp_word = 32'd0;
    for (int p = 0; p < 4; p++) begin
      port_entry = tbl_rsp_data[p];
      if (wait_port[p]) begin
        rsp_word = rsp_word | (upper_word ? port_entry[63:32] : port_entry[31:0]);
      end
    end
    if (wait_bitmap) begin
      rsp_word = rsp_word | (upper_word ? bm_rsp_data[63:32] : bm_rsp_data[31:0]);
    end
    if (is_vlan_id) begin
      rsp_word = rsp_word & VLAN_ID_MASK;
    end
    rsp_error = wait_config & ~cfg_rsp_hit;
    if (wait_config & cfg_rsp_hit) begin
      rsp_word = cfg_rsp_rdata;
    end
  end

  // sequence one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      core_ready <= 1'b0;
      clearing <= 1'b1;
      xfer_busy <= 1'b0;
      xfer_ack <= 1'b0;
      xfer_error <= 1'b0;
      staged_valid <= 1'b0;
      tables_lost <= 1'b1;
      wait_port <= 4'b0000;
      wait_bitmap <= 1'b0;
      wait_config <= 1'b0;
      is_filter <= 1'b0;
      is_overflow <= 1'b0;
      is_vlan_pools <= 1'b0;
      is_vlan_id <= 1'b0;
      is_bitmap <= 1'b0;
      is_config <= 1'b0;
      is_status <= 1'b0;
      is_capability <= 1'b0;
      access_write <= 1'b0;
      tbl_req_valid <= 4'b0000;
      tbl_req_write <= 1'b0;
      tbl_req_table <= TBL_FILTER;
      tbl_req_index <= 10'd0;
      bm_req_valid <= 1'b0;
      bm_req_write <= 1'b0;
      bm_req_bin <= 10'd0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
      cfg_offset <= 7'd0;
    end else begin
      // Report only the reset to the AXI side. The clear is checked here,
      // because STATUS and CAPABILITY stay readable while it runs.
      core_ready <= 1'b1;
      clearing <= |tbl_rsp_busy | bm_busy;
      tbl_req_valid <= 4'b0000;
      bm_req_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;

      case (step)
        STEP_IDLE: begin
          // An AXI reset returns the request toggle to zero, so bring the
          // acknowledge there too and no stale difference reads as a request.
          if (!axi_active) begin
            xfer_ack <= 1'b0;
          end
          if (start) begin
            step <= STEP_EXECUTE;
            xfer_busy <= 1'b1;
            is_filter <= hit_filter;
            is_overflow <= hit_overflow;
            is_vlan_pools <= hit_vlan_pools;
            is_vlan_id <= hit_vlan_id;
            is_bitmap <= hit_bitmap;
            is_config <= hit_config;
            is_status <= hit_status;
            is_capability <= hit_capability;
            access_write <= xfer_write;
          end
        end

        STEP_EXECUTE: begin
          // update the staging register
          if (stage_lower & ~access_error) begin
            staged_valid <= 1'b1;
          end
          if (stage_upper & ~access_error) begin
            staged_valid <= 1'b0;
          end

          // clear the tables-lost flag
          if (is_status & access_write & access_wdata[0] & ~access_error) begin
            tables_lost <= 1'b0;
          end

          // send the table or register request
          if (to_port) begin
            tbl_req_valid <= port_select;
            tbl_req_write <= access_write;
            tbl_req_table <= table_select;
            tbl_req_index <= table_index;
            wait_port <= port_select;
          end
          if (to_bitmap) begin
            bm_req_valid <= 1'b1;
            bm_req_write <= access_write;
            bm_req_bin <= access_addr[12:3];
            wait_bitmap <= 1'b1;
          end
          if (to_config) begin
            cfg_write <= access_write;
            cfg_read <= ~access_write;
            cfg_offset <= access_addr[8:2];
            wait_config <= 1'b1;
          end

          if (to_port | to_bitmap | to_config) begin
            step <= STEP_WAIT;
          end else begin
            step <= STEP_FINISH;
            xfer_error <= access_error;
          end
        end

        STEP_WAIT: begin
          if (rsp_arrived) begin
            step <= STEP_FINISH;
            wait_port <= 4'b0000;
            wait_bitmap <= 1'b0;
            wait_config <= 1'b0;
            xfer_error <= rsp_error;
          end
        end

        STEP_FINISH: begin
          // Copy the request toggle rather than invert the acknowledge,
          // because after an AXI reset the request is back at zero and the
          // response must be dropped with the pair at its reset value.
          step <= STEP_IDLE;
          xfer_busy <= 1'b0;
          xfer_ack <= xfer_req;
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // held access fields
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= xfer_addr;
      access_wdata <= xfer_wdata;
    end
  end

  // staged lower word and its entry
  always_ff @(posedge clk) begin
    if ((step == STEP_EXECUTE) & stage_lower & ~access_error) begin
      staged_entry <= access_addr[16:3];
      staged_lower <= access_wdata;
    end
  end

  // request data, held until the response
  always_ff @(posedge clk) begin
    if ((step == STEP_EXECUTE) & to_port) begin
      tbl_req_data <= entry_data;
    end
    if ((step == STEP_EXECUTE) & to_bitmap) begin
      bm_req_data <= entry_data;
    end
    if ((step == STEP_EXECUTE) & to_config) begin
      cfg_wdata <= access_wdata;
    end
  end

  // read data, valid from the cycle before the acknowledge
  always_ff @(posedge clk) begin
    if (step == STEP_EXECUTE) begin
      xfer_rdata <= local_rdata;
    end
    if ((step == STEP_WAIT) & rsp_arrived) begin
      xfer_rdata <= rsp_error ? 32'd0 : rsp_word;
    end
  end

endmodule
