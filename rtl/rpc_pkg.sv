// Receive pool classifier package

package rpc_pkg;

  // not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // sizing
  localparam int OVERFLOW_DEPTH = 32;
  localparam int POOLS = 64;
  localparam int VLAN_ENTRIES = 64;
  localparam int MIRROR_RULES = 4;

  // table select on the partition's table access
  localparam logic [1:0] TBL_FILTER = 2'd0;
  localparam logic [1:0] TBL_OVERFLOW = 2'd1;
  localparam logic [1:0] TBL_VLAN_POOLS = 2'd2;
  localparam logic [1:0] TBL_VLAN_ID = 2'd3;

  // mirror rule kinds
  localparam logic [1:0] MIRROR_POOL = 2'd0;
  localparam logic [1:0] MIRROR_VLAN = 2'd1;
  localparam logic [1:0] MIRROR_SMAC = 2'd2;

  // filter set index: XOR of the six address octets
  function automatic logic [7:0] filter_set(input logic [47:0] mac);
    return mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0];
  endfunction

  // multicast bin: XOR of four 10-bit slices and the first octet
  function automatic logic [9:0] mc_bin(input logic [47:0] mac);
    return mac[9:0] ^ mac[19:10] ^ mac[29:20] ^ mac[39:30] ^ {2'b00, mac[47:40]};
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
