// Receive pool classifier top

module rpc_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // scan
  input  logic         scan_en,
  // Chain 8 and the end of chains 0 to 7 are joined by the flow's own
  // top segments, so scan_in[8] has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  // descriptor port 0
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [127:0] desc0_data,

  // descriptor port 1
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [127:0] desc1_data,

  // descriptor port 2
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [127:0] desc2_data,

  // descriptor port 3
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [127:0] desc3_data,

  // result port 0
  output logic         res0_valid,
  output logic [63:0]  res0_pools,
  output logic [5:0]   res0_primary,

  // result port 1
  output logic         res1_valid,
  output logic [63:0]  res1_pools,
  output logic [5:0]   res1_primary,

  // result port 2
  output logic         res2_valid,
  output logic [63:0]  res2_pools,
  output logic [5:0]   res2_primary,

  // result port 3
  output logic         res3_valid,
  output logic [63:0]  res3_pools,
  output logic [5:0]   res3_primary,

  // transmit pass-through
  input  logic [511:0] htx_in_data,
  input  logic [63:0]  htx_in_side,
  output logic [511:0] htx_out_data,
  output logic [63:0]  htx_out_side,

  // register port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [16:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [16:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic                    core_rst_n;

  logic [3:0]              desc_valid;
  logic [3:0]              desc_ready;
  logic [3:0][127:0]       desc_data;
  logic [3:0]              res_valid;
  logic [3:0][63:0]        res_pools;
  logic [3:0][5:0]         res_primary;

  // The last partition's chain ends are picked up by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][7:0]         scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]              mc_valid;
  logic [3:0][9:0]         mc_bin;
  logic [3:0]              mc_stall;
  logic [3:0]              lkp_valid;
  logic [3:0][1:0]         lkp_kind;
  logic [3:0]              lkp_hit;
  logic [3:0][5:0]         lkp_pool;
  logic [3:0]              lkp_bypass;
  logic [3:0]              lkp_tagged;
  logic [3:0][11:0]        lkp_vid;
  logic [3:0][63:0]        lkp_vlan_pools;
  logic [3:0]              lkp_loopback;
  logic [3:0][5:0]         lkp_src_pool;
  logic [3:0][47:0]        lkp_smac;

  logic [3:0]              tbl_req_valid;
  logic                    tbl_req_write;
  logic [1:0]              tbl_req_table;
  logic [9:0]              tbl_req_index;
  logic [63:0]             tbl_req_data;
  logic [3:0]              tbl_rsp_valid;
  logic [3:0][63:0]        tbl_rsp_data;
  logic [3:0]              tbl_rsp_busy;

  logic                    bm_req_valid;
  logic                    bm_req_write;
  logic [9:0]              bm_req_bin;
  logic [63:0]             bm_req_data;
  logic                    bm_rsp_valid;
  logic [63:0]             bm_rsp_data;
  logic                    bm_busy;

  logic                    cfg_write;
  logic                    cfg_read;
  logic [8:2]              cfg_offset;
  logic [31:0]             cfg_wdata;
  logic                    cfg_rsp_valid;
  logic                    cfg_rsp_hit;
  logic [31:0]             cfg_rsp_rdata;

  logic [63:0]             uc_promisc;
  logic [63:0]             mc_promisc;
  logic [63:0]             bc_accept;
  logic [63:0]             untagged_accept;
  logic [63:0]             vlan_promisc;
  logic [3:0]              mirror_enable;
  logic [3:0][1:0]         mirror_kind;
  logic [3:0][5:0]         mirror_dest;
  logic [3:0][5:0]         mirror_pool;
  logic [3:0][11:0]        mirror_vid;
  logic [3:0][47:0]        mirror_mac;

  logic [3:0]              row_valid;
  logic [3:0][63:0]        row_data;
  logic [3:0]              row_pop;

  logic                    axi_active;
  logic                    xfer_req;
  logic                    xfer_write;
  logic [16:2]             xfer_addr;
  logic [31:0]             xfer_wdata;
  logic                    core_ready;
  logic                    xfer_busy;
  logic                    xfer_ack;
  logic                    xfer_error;
  logic [31:0]             xfer_rdata;

  // register the core reset once
  // The AXI slave takes axi_rst_n straight from its pin, so that its valid
  // outputs fall at the first edge of an AXI reset, as AXI4-Lite requires.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // gather the west and east ports
  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  assign res0_valid = res_valid[0];
  assign res0_pools = res_pools[0];
  assign res0_primary = res_primary[0];
  assign res1_valid = res_valid[1];
  assign res1_pools = res_pools[1];
  assign res1_primary = res_primary[1];
  assign res2_valid = res_valid[2];
  assign res2_pools = res_pools[2];
  assign res2_primary = res_primary[2];
  assign res3_valid = res_valid[3];
  assign res3_pools = res_pools[3];
  assign res3_primary = res_primary[3];

  // chain the partitions' scan segments
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out = 9'd0;

  rpc_port u_port0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .desc_valid     (desc_valid[0]),
    .desc_ready     (desc_ready[0]),
    .desc_data      (desc_data[0]),
    .mc_valid       (mc_valid[0]),
    .mc_bin         (mc_bin[0]),
    .mc_stall       (mc_stall[0]),
    .lkp_valid      (lkp_valid[0]),
    .lkp_kind       (lkp_kind[0]),
    .lkp_hit        (lkp_hit[0]),
    .lkp_pool       (lkp_pool[0]),
    .lkp_bypass     (lkp_bypass[0]),
    .lkp_tagged     (lkp_tagged[0]),
    .lkp_vid        (lkp_vid[0]),
    .lkp_vlan_pools (lkp_vlan_pools[0]),
    .lkp_loopback   (lkp_loopback[0]),
    .lkp_src_pool   (lkp_src_pool[0]),
    .lkp_smac       (lkp_smac[0]),
    .tbl_req_valid  (tbl_req_valid[0]),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_table  (tbl_req_table),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_data   (tbl_req_data),
    .tbl_rsp_valid  (tbl_rsp_valid[0]),
    .tbl_rsp_data   (tbl_rsp_data[0]),
    .tbl_rsp_busy   (tbl_rsp_busy[0])
  );

  rpc_port u_port1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .desc_valid     (desc_valid[1]),
    .desc_ready     (desc_ready[1]),
    .desc_data      (desc_data[1]),
    .mc_valid       (mc_valid[1]),
    .mc_bin         (mc_bin[1]),
    .mc_stall       (mc_stall[1]),
    .lkp_valid      (lkp_valid[1]),
    .lkp_kind       (lkp_kind[1]),
    .lkp_hit        (lkp_hit[1]),
    .lkp_pool       (lkp_pool[1]),
    .lkp_bypass     (lkp_bypass[1]),
    .lkp_tagged     (lkp_tagged[1]),
    .lkp_vid        (lkp_vid[1]),
    .lkp_vlan_pools (lkp_vlan_pools[1]),
    .lkp_loopback   (lkp_loopback[1]),
    .lkp_src_pool   (lkp_src_pool[1]),
    .lkp_smac       (lkp_smac[1]),
    .tbl_req_valid  (tbl_req_valid[1]),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_table  (tbl_req_table),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_data   (tbl_req_data),
    .tbl_rsp_valid  (tbl_rsp_valid[1]),
    .tbl_rsp_data   (tbl_rsp_data[1]),
    .tbl_rsp_busy   (tbl_rsp_busy[1])
  );

  rpc_port u_port2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .desc_valid     (desc_valid[2]),
    .desc_ready     (desc_ready[2]),
    .desc_data      (desc_data[2]),
    .mc_valid       (mc_valid[2]),
    .mc_bin         (mc_bin[2]),
    .mc_stall       (mc_stall[2]),
    .lkp_valid      (lkp_valid[2]),
    .lkp_kind       (lkp_kind[2]),
    .lkp_hit        (lkp_hit[2]),
    .lkp_pool       (lkp_pool[2]),
    .lkp_bypass     (lkp_bypass[2]),
    .lkp_tagged     (lkp_tagged[2]),
    .lkp_vid        (lkp_vid[2]),
    .lkp_vlan_pools (lkp_vlan_pools[2]),
    .lkp_loopback   (lkp_loopback[2]),
    .lkp_src_pool   (lkp_src_pool[2]),
    .lkp_smac       (lkp_smac[2]),
    .tbl_req_valid  (tbl_req_valid[2]),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_table  (tbl_req_table),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_data   (tbl_req_data),
    .tbl_rsp_valid  (tbl_rsp_valid[2]),
    .tbl_rsp_data   (tbl_rsp_data[2]),
    .tbl_rsp_busy   (tbl_rsp_busy[2])
  );

  rpc_port u_port3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .desc_valid     (desc_valid[3]),
    .desc_ready     (desc_ready[3]),
    .desc_data      (desc_data[3]),
    .mc_valid       (mc_valid[3]),
    .mc_bin         (mc_bin[3]),
    .mc_stall       (mc_stall[3]),
    .lkp_valid      (lkp_valid[3]),
    .lkp_kind       (lkp_kind[3]),
    .lkp_hit        (lkp_hit[3]),
    .lkp_pool       (lkp_pool[3]),
    .lkp_bypass     (lkp_bypass[3]),
    .lkp_tagged     (lkp_tagged[3]),
    .lkp_vid        (lkp_vid[3]),
    .lkp_vlan_pools (lkp_vlan_pools[3]),
    .lkp_loopback   (lkp_loopback[3]),
    .lkp_src_pool   (lkp_src_pool[3]),
    .lkp_smac       (lkp_smac[3]),
    .tbl_req_valid  (tbl_req_valid[3]),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_table  (tbl_req_table),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_data   (tbl_req_data),
    .tbl_rsp_valid  (tbl_rsp_valid[3]),
    .tbl_rsp_data   (tbl_rsp_data[3]),
    .tbl_rsp_busy   (tbl_rsp_busy[3])
  );

  // pass the transmit bus through
  rpc_htx_pipe u_htx (
    .clk          (clk),
    .htx_in_data  (htx_in_data),
    .htx_in_side  (htx_in_side),
    .htx_out_data (htx_out_data),
    .htx_out_side (htx_out_side)
  );

  // look up the multicast rows
  rpc_mc_bitmap u_bitmap (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mc_valid     (mc_valid),
    .mc_bin       (mc_bin),
    .mc_stall     (mc_stall),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_pop      (row_pop),
    .bm_req_valid (bm_req_valid),
    .bm_req_write (bm_req_write),
    .bm_req_bin   (bm_req_bin),
    .bm_req_data  (bm_req_data),
    .bm_rsp_valid (bm_rsp_valid),
    .bm_rsp_data  (bm_rsp_data),
    .bm_busy      (bm_busy)
  );

  // classify each port's lookups
  for (genvar p = 0; p < 4; p++) begin : g_policy
    rpc_policy u_policy (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .lkp_valid       (lkp_valid[p]),
      .lkp_kind        (lkp_kind[p]),
      .lkp_hit         (lkp_hit[p]),
      .lkp_pool        (lkp_pool[p]),
      .lkp_bypass      (lkp_bypass[p]),
      .lkp_tagged      (lkp_tagged[p]),
      .lkp_vid         (lkp_vid[p]),
      .lkp_vlan_pools  (lkp_vlan_pools[p]),
      .lkp_loopback    (lkp_loopback[p]),
      .lkp_src_pool    (lkp_src_pool[p]),
      .lkp_smac        (lkp_smac[p]),
      .row_valid       (row_valid[p]),
      .row_data        (row_data[p]),
      .row_pop         (row_pop[p]),
      .uc_promisc      (uc_promisc),
      .mc_promisc      (mc_promisc),
      .bc_accept       (bc_accept),
      .untagged_accept (untagged_accept),
      .vlan_promisc    (vlan_promisc),
      .mirror_enable   (mirror_enable),
      .mirror_kind     (mirror_kind),
      .mirror_dest     (mirror_dest),
      .mirror_pool     (mirror_pool),
      .mirror_vid      (mirror_vid),
      .mirror_mac      (mirror_mac),
      .res_valid       (res_valid[p]),
      .res_pools       (res_pools[p]),
      .res_primary     (res_primary[p])
    );
  end

  // hold the pool flags and mirror rules
  rpc_pool_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_offset      (cfg_offset),
    .cfg_wdata       (cfg_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_hit     (cfg_rsp_hit),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .uc_promisc      (uc_promisc),
    .mc_promisc      (mc_promisc),
    .bc_accept       (bc_accept),
    .untagged_accept (untagged_accept),
    .vlan_promisc    (vlan_promisc),
    .mirror_enable   (mirror_enable),
    .mirror_kind     (mirror_kind),
    .mirror_dest     (mirror_dest),
    .mirror_pool     (mirror_pool),
    .mirror_vid      (mirror_vid),
    .mirror_mac      (mirror_mac)
  );

  // serve the register port on axi_clk
  rpc_axil u_axil (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_active    (axi_active),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .core_ready    (core_ready),
    .xfer_busy     (xfer_busy),
    .xfer_ack      (xfer_ack),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata)
  );

  // decode the registers and reach the tables
  rpc_reg_bridge u_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .axi_active    (axi_active),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .core_ready    (core_ready),
    .xfer_busy     (xfer_busy),
    .xfer_ack      (xfer_ack),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata),
    .tbl_req_valid (tbl_req_valid),
    .tbl_req_write (tbl_req_write),
    .tbl_req_table (tbl_req_table),
    .tbl_req_index (tbl_req_index),
    .tbl_req_data  (tbl_req_data),
    .tbl_rsp_valid (tbl_rsp_valid),
    .tbl_rsp_data  (tbl_rsp_data),
    .tbl_rsp_busy  (tbl_rsp_busy),
    .bm_req_valid  (bm_req_valid),
    .bm_req_write  (bm_req_write),
    .bm_req_bin    (bm_req_bin),
    .bm_req_data   (bm_req_data),
    .bm_rsp_valid  (bm_rsp_valid),
    .bm_rsp_data   (bm_rsp_data),
    .bm_busy       (bm_busy),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_offset    (cfg_offset),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_hit   (cfg_rsp_hit),
    .cfg_rsp_rdata (cfg_rsp_rdata)
  );

endmodule
