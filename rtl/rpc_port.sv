// Port partition

module rpc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan chains are stitched by the flow, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         mc_valid,
  output logic [9:0]   mc_bin,
  input  logic         mc_stall,
  output logic         lkp_valid,
  output logic [1:0]   lkp_kind,
  output logic         lkp_hit,
  output logic [5:0]   lkp_pool,
  output logic         lkp_bypass,
  output logic         lkp_tagged,
  output logic [11:0]  lkp_vid,
  output logic [63:0]  lkp_vlan_pools,
  output logic         lkp_loopback,
  output logic [5:0]   lkp_src_pool,
  output logic [47:0]  lkp_smac,
  input  logic         tbl_req_valid,
  input  logic         tbl_req_write,
  input  logic [1:0]   tbl_req_table,
  input  logic [9:0]   tbl_req_index,
  input  logic [63:0]  tbl_req_data,
  output logic         tbl_rsp_valid,
  output logic [63:0]  tbl_rsp_data,
  output logic         tbl_rsp_busy
);

  logic            reset_first_n;
  logic            reset_n;
  logic            clearing;
  logic            intake_valid;
  // Bits [31:28] and [15:8] of the descriptor are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]    intake_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]     dmac;
  logic [7:0]      set_index;
  logic [1:0]      kind;
  logic            lookup_valid;
  logic [3:0]      way_access;
  logic            way_write;
  logic [7:0]      way_index;
  logic [63:0]     way_write_data;
  logic [3:0][63:0] way_read_data;
  logic [3:0]      way_hit;
  logic [3:0][5:0] way_pool;
  logic [3:0]      way_bypass;
  logic            overflow_write;
  logic [4:0]      overflow_index;
  logic [55:0]     overflow_write_data;
  logic [55:0]     overflow_read_data;
  logic            overflow_hit;
  logic [5:0]      overflow_pool;
  logic            overflow_bypass;
  logic            id_write;
  logic [5:0]      id_index;
  logic [12:0]     id_write_data;
  logic [12:0]     id_read_data;
  logic            pools_write;
  logic [5:0]      pools_write_index;
  logic [63:0]     pools_write_data;
  logic            pools_read;
  logic [5:0]      pools_read_index;
  logic [63:0]     pools_read_data;
  logic [63:0]     vlan_pools;

  // leave the chains to the flow
  assign scan_out = '0;

  // distribute the reset in two stages
  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
    reset_n <= reset_first_n;
  end

  // E0 intake
  rpc_port_intake u_intake (
    .clk          (clk),
    .early_rst_n  (reset_first_n),
    .rst_n        (reset_n),
    .hold         (clearing),
    .mc_stall     (mc_stall),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .intake_valid (intake_valid),
    .intake_data  (intake_data)
  );

  assign dmac = intake_data[127:80];

  // E1 hash and stage valid
  rpc_mac_hash u_hash (
    .clk             (clk),
    .rst_n           (reset_n),
    .intake_valid    (intake_valid),
    .mac             (dmac),
    .set_index       (set_index),
    .kind            (kind),
    .multicast_valid (mc_valid),
    .multicast_bin   (mc_bin)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= intake_valid;
  end

  // E1 and E2 filter ways
  for (genvar w = 0; w < 4; w++) begin : g_way
    rpc_filter_way u_way (
      .clk          (clk),
      .lookup       (intake_valid),
      .set_index    (set_index),
      .mac          (dmac),
      .compare      (lookup_valid),
      .table_access (way_access[w]),
      .table_write  (way_write),
      .table_index  (way_index),
      .table_data   (way_write_data),
      .read_data    (way_read_data[w]),
      .hit          (way_hit[w]),
      .pool         (way_pool[w]),
      .bypass       (way_bypass[w])
    );
  end

  // E1 overflow bucket
  rpc_overflow u_overflow (
    .clk        (clk),
    .scan_en    (scan_en),
    .lookup     (intake_valid),
    .mac        (dmac),
    .write      (overflow_write),
    .index      (overflow_index),
    .write_data (overflow_write_data),
    .read_data  (overflow_read_data),
    .hit        (overflow_hit),
    .pool       (overflow_pool),
    .bypass     (overflow_bypass)
  );

  // E1 to E3 VLAN match
  rpc_vlan_match u_vlan (
    .clk               (clk),
    .scan_en           (scan_en),
    .lookup            (intake_valid),
    .frame_tagged      (intake_data[0]),
    .vid               (intake_data[27:16]),
    .search            (lookup_valid),
    .id_write          (id_write),
    .id_index          (id_index),
    .id_write_data     (id_write_data),
    .id_read_data      (id_read_data),
    .pools_write       (pools_write),
    .pools_write_index (pools_write_index),
    .pools_write_data  (pools_write_data),
    .pools_read        (pools_read),
    .pools_read_index  (pools_read_index),
    .pools_read_data   (pools_read_data),
    .vlan_pools        (vlan_pools)
  );

  // table access and clear
  rpc_port_tables u_tables (
    .clk                 (clk),
    .early_rst_n         (reset_first_n),
    .rst_n               (reset_n),
    .tbl_req_valid       (tbl_req_valid),
    .tbl_req_write       (tbl_req_write),
    .tbl_req_table       (tbl_req_table),
    .tbl_req_index       (tbl_req_index),
    .tbl_req_data        (tbl_req_data),
    .tbl_rsp_valid       (tbl_rsp_valid),
    .tbl_rsp_data        (tbl_rsp_data),
    .tbl_rsp_busy        (tbl_rsp_busy),
    .clearing            (clearing),
    .lookup              (intake_valid),
    .search              (lookup_valid),
    .way_access          (way_access),
    .way_write           (way_write),
    .way_index           (way_index),
    .way_write_data      (way_write_data),
    .way_read_data       (way_read_data),
    .overflow_write      (overflow_write),
    .overflow_index      (overflow_index),
    .overflow_write_data (overflow_write_data),
    .overflow_read_data  (overflow_read_data),
    .id_write            (id_write),
    .id_index            (id_index),
    .id_write_data       (id_write_data),
    .id_read_data        (id_read_data),
    .pools_write         (pools_write),
    .pools_write_index   (pools_write_index),
    .pools_write_data    (pools_write_data),
    .pools_read          (pools_read),
    .pools_read_index    (pools_read_index),
    .pools_read_data     (pools_read_data)
  );

  // E3 and E4 result
  rpc_port_result u_result (
    .clk             (clk),
    .rst_n           (reset_n),
    .lookup_valid    (lookup_valid),
    .kind            (kind),
    .way_hit         (way_hit),
    .way_pool        (way_pool),
    .way_bypass      (way_bypass),
    .overflow_hit    (overflow_hit),
    .overflow_pool   (overflow_pool),
    .overflow_bypass (overflow_bypass),
    .smac            (intake_data[79:32]),
    .vid             (intake_data[27:16]),
    .frame_tagged    (intake_data[0]),
    .loopback        (intake_data[1]),
    .src_pool        (intake_data[7:2]),
    .vlan_pools      (vlan_pools),
    .lkp_valid       (lkp_valid),
    .lkp_kind        (lkp_kind),
    .lkp_hit         (lkp_hit),
    .lkp_pool        (lkp_pool),
    .lkp_bypass      (lkp_bypass),
    .lkp_tagged      (lkp_tagged),
    .lkp_vid         (lkp_vid),
    .lkp_vlan_pools  (lkp_vlan_pools),
    .lkp_loopback    (lkp_loopback),
    .lkp_src_pool    (lkp_src_pool),
    .lkp_smac        (lkp_smac)
  );

endmodule
