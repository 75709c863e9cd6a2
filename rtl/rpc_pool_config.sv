// Pool flags and mirror rules

module rpc_pool_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // register access from the bridge
  input  logic             cfg_write,
  input  logic             cfg_read,
  input  logic [8:2]       cfg_offset,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_rsp_valid,
  output logic             cfg_rsp_hit,
  output logic [31:0]      cfg_rsp_rdata,

  // configuration to the policies
  output logic [63:0]      uc_promisc,
  output logic [63:0]      mc_promisc,
  output logic [63:0]      bc_accept,
  output logic [63:0]      untagged_accept,
  output logic [63:0]      vlan_promisc,
  output logic [3:0]       mirror_enable,
  output logic [3:0][1:0]  mirror_kind,
  output logic [3:0][5:0]  mirror_dest,
  output logic [3:0][5:0]  mirror_pool,
  output logic [3:0][11:0] mirror_vid,
  output logic [3:0][47:0] mirror_mac
);

  localparam int FLAG_WORDS = 10;
  localparam logic [6:0] RULE_BASE = 7'h40;

  logic [FLAG_WORDS-1:0][31:0] flag_word;
  logic [31:0]                 read_word;
  logic                        mapped;

  // Open each word's clock gate on its write and during reset, because the
  // gated registers see the synchronous reset only on a clock edge.
  for (genvar w = 0; w < FLAG_WORDS; w++) begin : g_flag
    logic        gated_clk;
    logic [31:0] word_q;

    rpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (cfg_write & (cfg_offset == 7'(w)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        word_q <= 32'd0;
      end else begin
        word_q <= cfg_wdata;
      end
    end

    assign flag_word[w] = word_q;
  end

  assign uc_promisc = {flag_word[1], flag_word[0]};
  assign mc_promisc = {flag_word[3], flag_word[2]};
  assign bc_accept = {flag_word[5], flag_word[4]};
  assign untagged_accept = {flag_word[7], flag_word[6]};
  assign vlan_promisc = {flag_word[9], flag_word[8]};

  // keep the four words of each mirror rule
  for (genvar r = 0; r < 4; r++) begin : g_rule
    logic [3:0]  gated_clk;
    logic        enable_q;
    logic [5:0]  dest_q;
    logic [1:0]  kind_q;
    logic [5:0]  pool_q;
    logic [11:0] vid_q;
    logic [31:0] mac_low_q;
    logic [15:0] mac_high_q;

    for (genvar w = 0; w < 4; w++) begin : g_word
      rpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | (cfg_write & (cfg_offset == RULE_BASE + 7'(4 * r + w)))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[w])
      );
    end

    always_ff @(posedge gated_clk[0]) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        dest_q <= 6'd0;
        kind_q <= 2'd0;
      end else begin
        enable_q <= cfg_wdata[31];
        dest_q <= cfg_wdata[13:8];
        kind_q <= cfg_wdata[1:0];
      end
    end

    always_ff @(posedge gated_clk[1]) begin
      if (!rst_n) begin
        pool_q <= 6'd0;
        vid_q <= 12'd0;
      end else begin
        pool_q <= cfg_wdata[21:16];
        vid_q <= cfg_wdata[11:0];
      end
    end

    always_ff @(posedge gated_clk[2]) begin
      if (!rst_n) begin
        mac_low_q <= 32'd0;
      end else begin
        mac_low_q <= cfg_wdata;
      end
    end

    always_ff @(posedge gated_clk[3]) begin
      if (!rst_n) begin
        mac_high_q <= 16'd0;
      end else begin
        mac_high_q <= cfg_wdata[15:0];
      end
    end

    assign mirror_enable[r] = enable_q;
    assign mirror_dest[r] = dest_q;
    assign mirror_kind[r] = kind_q;
    assign mirror_pool[r] = pool_q;
    assign mirror_vid[r] = vid_q;
    assign mirror_mac[r] = {mac_high_q, mac_low_q};
  end

  // select the word being read
  always_comb begin
    mapped = 1'b0;
    read_word = 32'd0;
    for (int w = 0; w < FLAG_WORDS; w++) begin
      if (cfg_offset == 7'(w)) begin
        mapped = 1'b1;
        read_word = flag_word[w];
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (cfg_offset == RULE_BASE + 7'(4 * r)) begin
        mapped = 1'b1;
        read_word = {mirror_enable[r], 17'd0, mirror_dest[r], 6'd0, mirror_kind[r]};
      end
      if (cfg_offset == RULE_BASE + 7'(4 * r + 1)) begin
        mapped = 1'b1;
        read_word = {10'd0, mirror_pool[r], 4'd0, mirror_vid[r]};
      end
      if (cfg_offset == RULE_BASE + 7'(4 * r + 2)) begin
        mapped = 1'b1;
        read_word = mirror_mac[r][31:0];
      end
      if (cfg_offset == RULE_BASE + 7'(4 * r + 3)) begin
        mapped = 1'b1;
        read_word = {16'd0, mirror_mac[r][47:32]};
      end
    end
  end

  // answer in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_hit <= 1'b0;
      cfg_rsp_rdata <= 32'd0;
    end else begin
      cfg_rsp_valid <= cfg_write | cfg_read;
      cfg_rsp_hit <= (cfg_write | cfg_read) & mapped;
      cfg_rsp_rdata <= (cfg_read & mapped) ? read_word : 32'd0;
    end
  end

endmodule
