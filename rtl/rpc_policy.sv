// Pool policy of one port

module rpc_policy #(
  // With results at most 19 cycles after their accept, at most four lookups
  // wait here at once.
  parameter int LOOKUP_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // lookup result from the partition
  input  logic             lkp_valid,
  input  logic [1:0]       lkp_kind,
  input  logic             lkp_hit,
  input  logic [5:0]       lkp_pool,
  input  logic             lkp_bypass,
  input  logic             lkp_tagged,
  input  logic [11:0]      lkp_vid,
  input  logic [63:0]      lkp_vlan_pools,
  input  logic             lkp_loopback,
  input  logic [5:0]       lkp_src_pool,
  input  logic [47:0]      lkp_smac,

  // bitmap row of the oldest multicast lookup
  input  logic             row_valid,
  input  logic [63:0]      row_data,
  output logic             row_pop,

  // pool configuration
  input  logic [63:0]      uc_promisc,
  input  logic [63:0]      mc_promisc,
  input  logic [63:0]      bc_accept,
  input  logic [63:0]      untagged_accept,
  input  logic [63:0]      vlan_promisc,
  input  logic [3:0]       mirror_enable,
  input  logic [3:0][1:0]  mirror_kind,
  input  logic [3:0][5:0]  mirror_dest,
  input  logic [3:0][5:0]  mirror_pool,
  input  logic [3:0][11:0] mirror_vid,
  input  logic [3:0][47:0] mirror_mac,

  // result
  output logic             res_valid,
  output logic [63:0]      res_pools,
  output logic [5:0]       res_primary
);

  import rpc_pkg::*;

  localparam logic [1:0] KIND_MULTICAST = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;
  localparam int POINTER_BITS = $clog2(LOOKUP_DEPTH);
  localparam int COUNT_BITS = $clog2(LOOKUP_DEPTH + 1);

  typedef struct packed {
    logic [1:0]  kind;
    logic        hit;
    logic [5:0]  pool;
    logic        bypass;
    logic        vlan_tagged;
    logic [63:0] vlan_pools;
    logic        loopback;
    logic [5:0]  src_pool;
    logic [3:0]  other_match;
  } lookup_t;

  logic [3:0]              arriving_match;
  lookup_t                 entry [LOOKUP_DEPTH];
  lookup_t                 head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    start;

  logic                    unicast;
  logic                    unicast_hit;
  logic [63:0]             pool_bit;
  logic [63:0]             source_bit;
  logic [63:0]             address_vector;
  logic [63:0]             vlan_mask;
  logic [63:0]             masked;
  logic [63:0]             pruned;

  logic                    e6_valid;
  logic [63:0]             e6_vector;
  logic [3:0]              e6_other_match;
  logic                    e6_unicast_hit;
  logic [5:0]              e6_pool;

  logic [3:0]              rule_match;
  logic [63:0]             mirrored;
  logic                    pool_kept;

  logic                    e7_valid;
  logic [63:0]             e7_vector;
  logic                    e7_keep;
  logic [5:0]              e7_pool;

  logic [7:0]              group_any;
  logic [7:0][2:0]         group_lowest;
  logic [5:0]              lowest;

  // Match the VLAN and source-MAC mirror rules as the lookup is written, so
  // that the VLAN ID and source MAC need no room in the buffer.
  always_comb begin
    for (int r = 0; r < MIRROR_RULES; r++) begin
      arriving_match[r] = 1'b0;
      if (mirror_kind[r] == MIRROR_VLAN) begin
        arriving_match[r] = mirror_enable[r] & lkp_tagged & (lkp_vid == mirror_vid[r]);
      end else if (mirror_kind[r] == MIRROR_SMAC) begin
        arriving_match[r] = mirror_enable[r] & (lkp_smac == mirror_mac[r]);
      end
    end
  end

  // hold the lookups until their rows arrive (E5)
  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKUP_DEPTH; i++) begin
      if (lkp_valid && write_pointer == POINTER_BITS'(i)) begin
        entry[i] <= '{
          kind:        lkp_kind,
          hit:         lkp_hit,
          pool:        lkp_pool,
          bypass:      lkp_bypass,
          vlan_tagged: lkp_tagged,
          vlan_pools:  lkp_vlan_pools,
          loopback:    lkp_loopback,
          src_pool:    lkp_src_pool,
          other_match: arriving_match
        };
      end
    end
  end

  assign head = entry[read_pointer];
  assign start = (count != '0) & ((head.kind != KIND_MULTICAST) | row_valid);
  assign row_pop = start & (head.kind == KIND_MULTICAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (lkp_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(LOOKUP_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (start) begin
        read_pointer <= (read_pointer == POINTER_BITS'(LOOKUP_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(lkp_valid) - COUNT_BITS'(start);
    end
  end

  // form the address vector and the VLAN mask
  always_comb begin
    unicast = (head.kind != KIND_MULTICAST) & (head.kind != KIND_BROADCAST);
    unicast_hit = unicast & head.hit;
    for (int i = 0; i < 64; i++) begin
      pool_bit[i] = head.pool == 6'(i);
      source_bit[i] = head.src_pool == 6'(i);
    end
    if (head.kind == KIND_MULTICAST) begin
      address_vector = row_data | mc_promisc;
    end else if (head.kind == KIND_BROADCAST) begin
      address_vector = bc_accept;
    end else begin
      address_vector = uc_promisc | (unicast_hit ? pool_bit : 64'd0);
    end
    if (head.vlan_tagged) begin
      vlan_mask = head.vlan_pools | vlan_promisc;
    end else begin
      vlan_mask = untagged_accept;
    end
    if (unicast_hit && head.bypass) begin
      vlan_mask = vlan_mask | pool_bit;
    end
    masked = address_vector & vlan_mask;
    pruned = head.loopback ? masked & ~source_bit : masked;
  end

  // register the pruned vector (E6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    e6_vector <= pruned;
    e6_other_match <= head.other_match;
    e6_unicast_hit <= unicast_hit;
    e6_pool <= head.pool;
  end

  // add the mirror destinations
  always_comb begin
    mirrored = e6_vector;
    pool_kept = e6_vector[e6_pool];
    for (int r = 0; r < MIRROR_RULES; r++) begin
      rule_match[r] = e6_other_match[r] | (mirror_enable[r] & (mirror_kind[r] == MIRROR_POOL) & e6_vector[mirror_pool[r]]);
      for (int i = 0; i < 64; i++) begin
        mirrored[i] = mirrored[i] | (rule_match[r] & (mirror_dest[r] == 6'(i)));
      end
      pool_kept = pool_kept | (rule_match[r] & (mirror_dest[r] == e6_pool));
    end
  end

  // register the final vector (E7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= e6_valid;
    end
  end

  always_ff @(posedge clk) begin
    e7_vector <= mirrored;
    e7_keep <= e6_unicast_hit & pool_kept;
    e7_pool <= e6_pool;
  end

  // find the lowest pool, eight bits at a time
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |e7_vector[8*g +: 8];
      group_lowest[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (e7_vector[8*g + i]) begin
          group_lowest[g] = 3'(i);
        end
      end
    end
    lowest = 6'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest = {3'(g), group_lowest[g]};
      end
    end
  end

  // register the result (E8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= e7_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_pools <= e7_vector;
    res_primary <= e7_keep ? e7_pool : lowest;
  end

endmodule
