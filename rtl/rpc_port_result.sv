// Lookup result

module rpc_port_result (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            lookup_valid,
  input  logic [1:0]      kind,
  input  logic [3:0]      way_hit,
  input  logic [3:0][5:0] way_pool,
  input  logic [3:0]      way_bypass,
  input  logic            overflow_hit,
  input  logic [5:0]      overflow_pool,
  input  logic            overflow_bypass,
  input  logic [47:0]     smac,
  input  logic [11:0]     vid,
  input  logic            frame_tagged,
  input  logic            loopback,
  input  logic [5:0]      src_pool,
  input  logic [63:0]     vlan_pools,
  output logic            lkp_valid,
  output logic [1:0]      lkp_kind,
  output logic            lkp_hit,
  output logic [5:0]      lkp_pool,
  output logic            lkp_bypass,
  output logic            lkp_tagged,
  output logic [11:0]     lkp_vid,
  output logic [63:0]     lkp_vlan_pools,
  output logic            lkp_loopback,
  output logic [5:0]      lkp_src_pool,
  output logic [47:0]     lkp_smac
);

  localparam logic [1:0] KIND_UNICAST = 2'd0;

  logic        valid_e2;
  logic [1:0]  kind_e2;
  logic        overflow_hit_e2;
  logic [5:0]  overflow_pool_e2;
  logic        overflow_bypass_e2;
  logic        unicast_hit;
  logic [5:0]  selected_pool;
  logic        selected_bypass;
  logic        valid_e3;
  logic [1:0]  kind_e3;
  logic        hit_e3;
  logic [5:0]  pool_e3;
  logic        bypass_e3;
  logic [47:0] smac_e3;
  logic [11:0] vid_e3;
  logic        tagged_e3;
  logic        loopback_e3;
  logic [5:0]  src_pool_e3;

  // align the overflow hit with the way compares
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_e2 <= 1'b0;
    else
      valid_e2 <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    overflow_hit_e2 <= overflow_hit;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      kind_e2 <= kind;
      overflow_pool_e2 <= overflow_pool;
      overflow_bypass_e2 <= overflow_bypass;
    end
  end

  // resolve the unicast hit, lowest way first, then the overflow bucket
  assign unicast_hit = (kind_e2 == KIND_UNICAST) & ((|way_hit) | overflow_hit_e2);

  always_comb begin
    selected_pool = overflow_pool_e2;
    selected_bypass = overflow_bypass_e2;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        selected_pool = way_pool[w];
        selected_bypass = way_bypass[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_e3 <= 1'b0;
    else
      valid_e3 <= valid_e2;
  end

  always_ff @(posedge clk) begin
    if (valid_e2) begin
      kind_e3 <= kind_e2;
      hit_e3 <= unicast_hit;
      pool_e3 <= unicast_hit ? selected_pool : 6'd0;
      bypass_e3 <= unicast_hit & selected_bypass;
    end
  end

  // The side fields are taken from the intake register at E3 with no copy in
  // between. The issue spacing holds the intake for the three edges after an
  // accept, and the next descriptor overwrites it at E3 at the earliest.
  always_ff @(posedge clk) begin
    if (valid_e2) begin
      smac_e3 <= smac;
      vid_e3 <= vid;
      tagged_e3 <= frame_tagged;
      loopback_e3 <= loopback;
      src_pool_e3 <= src_pool;
    end
  end

  // register the result at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= 1'b0;
      lkp_kind <= KIND_UNICAST;
      lkp_hit <= 1'b0;
      lkp_bypass <= 1'b0;
      lkp_tagged <= 1'b0;
      lkp_loopback <= 1'b0;
    end else begin
      lkp_valid <= valid_e3;
      if (valid_e3) begin
        lkp_kind <= kind_e3;
        lkp_hit <= hit_e3;
        lkp_bypass <= bypass_e3;
        lkp_tagged <= tagged_e3;
        lkp_loopback <= loopback_e3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e3) begin
      lkp_pool <= pool_e3;
      lkp_vid <= vid_e3;
      lkp_vlan_pools <= vlan_pools;
      lkp_src_pool <= src_pool_e3;
      lkp_smac <= smac_e3;
    end
  end

endmodule
