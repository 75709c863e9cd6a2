// Four-state reset check of rpc_top

`timescale 1ns/1ps

module xcheck_tb;

  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int AXI_TIMEOUT = 200;
  localparam int IDLE_CYCLES = 200;
  localparam int DESCRIPTORS = 3;
  localparam int MAX_REPORTS = 10;

  localparam logic [16:0] PORT0_FILTER_5 = 17'h00028;
  localparam logic [16:0] PORT2_VLAN_ID_7 = 17'h0a41c;
  localparam logic [16:0] UC_PROMISC = 17'h12000;
  localparam logic [16:0] STATUS = 17'h12200;
  localparam logic [16:0] CAPABILITY = 17'h12204;
  localparam logic [16:0] UNMAPPED = 17'h1f000;
  localparam logic [1:0] OKAY = 2'b00;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic [3:0]   desc_valid = '0;
  logic [3:0]   desc_ready;
  logic [127:0] desc_data [PORTS];
  logic [3:0]   res_valid;
  logic [63:0]  res_pools [PORTS];
  logic [5:0]   res_primary [PORTS];

  logic [511:0] htx_in_data;
  logic [63:0]  htx_in_side;
  logic [511:0] htx_out_data;
  logic [63:0]  htx_out_side;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [16:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [16:0]  s_axi_araddr = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [8:0]   scan_out;

  logic         checking = 1'b0;
  int           edges = 0;
  int           unknowns = 0;
  int           samples = 0;
  logic [1:0]   response;
  logic [31:0]  read_data;
  int           accepted [PORTS];
  int           results [PORTS];

  // clk at 0.943 ns, axi_clk at half its rate with rising edges aligned
  initial begin
    forever begin
      #0.472;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.471;
      clk = 1'b0;
    end
  end

  rpc_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .res0_valid    (res_valid[0]),
    .res0_pools    (res_pools[0]),
    .res0_primary  (res_primary[0]),
    .res1_valid    (res_valid[1]),
    .res1_pools    (res_pools[1]),
    .res1_primary  (res_primary[1]),
    .res2_valid    (res_valid[2]),
    .res2_pools    (res_pools[2]),
    .res2_primary  (res_primary[2]),
    .res3_valid    (res_valid[3]),
    .res3_pools    (res_pools[3]),
    .res3_primary  (res_primary[3]),
    .htx_in_data   (htx_in_data),
    .htx_in_side   (htx_in_side),
    .htx_out_data  (htx_out_data),
    .htx_out_side  (htx_out_side),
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
    .s_axi_rresp   (s_axi_rresp)
  );

  // drive known pass-through data on every cycle
  always @(negedge clk) begin
    htx_in_data <= {16{$urandom}};
    htx_in_side <= {2{$urandom}};
  end

  task automatic report(input string name, input string value);
    if (unknowns < MAX_REPORTS)
      $display("xcheck: %0t ps: %0s is %0s", $time, name, value);
    unknowns++;
  endtask

  // Check the control outputs at every falling edge of clk. Data outputs
  // are checked only where they carry data: res*_pools and res*_primary
  // while res*_valid is high, s_axi_rdata while s_axi_rvalid is high, and
  // htx_out once two edges have passed, since its registers have no reset.
  always @(negedge clk) begin
    edges++;
    if (edges > 2 && ^{htx_out_data, htx_out_side} === 1'bx)
      report("htx_out_data or htx_out_side", "unknown");
    if (checking) begin
      samples++;
      if (^desc_ready === 1'bx)
        report("desc*_ready", $sformatf("%b", desc_ready));
      if (^res_valid === 1'bx)
        report("res*_valid", $sformatf("%b", res_valid));
      for (int p = 0; p < PORTS; p++) begin
        if (res_valid[p] === 1'b1 && ^{res_pools[p], res_primary[p]} === 1'bx)
          report($sformatf("res%0d_pools or res%0d_primary", p, p), $sformatf("%b", {res_pools[p], res_primary[p]}));
      end
      if (^{s_axi_awready, s_axi_wready, s_axi_arready} === 1'bx)
        report("s_axi_awready, s_axi_wready, s_axi_arready", $sformatf("%b", {s_axi_awready, s_axi_wready, s_axi_arready}));
      if (^{s_axi_bvalid, s_axi_rvalid} === 1'bx)
        report("s_axi_bvalid, s_axi_rvalid", $sformatf("%b", {s_axi_bvalid, s_axi_rvalid}));
      if (^{s_axi_bresp, s_axi_rresp} === 1'bx)
        report("s_axi_bresp, s_axi_rresp", $sformatf("%b", {s_axi_bresp, s_axi_rresp}));
      if (s_axi_rvalid === 1'b1 && ^s_axi_rdata === 1'bx)
        report("s_axi_rdata", $sformatf("%b", s_axi_rdata));
      if (^scan_out === 1'bx)
        report("scan_out", $sformatf("%b", scan_out));
    end
  end

  task automatic axi_write(input logic [16:0] address, input logic [31:0] data, output logic [1:0] answer);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    answer = 2'bxx;
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      #0.1;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (++waited > AXI_TIMEOUT) begin
        $display("xcheck: write to %h not taken", address);
        unknowns++;
        return;
      end
    end
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) begin
        $display("xcheck: write to %h not answered", address);
        unknowns++;
        return;
      end
    end while (s_axi_bvalid !== 1'b1);
    answer = s_axi_bresp;
    $display("xcheck: write %h to %h, response %b", data, address, answer);
  endtask

  task automatic axi_read(input logic [16:0] address, output logic [31:0] data, output logic [1:0] answer);
    int waited;
    waited = 0;
    answer = 2'bxx;
    data = 'x;
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) begin
        $display("xcheck: read of %h not taken", address);
        unknowns++;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) begin
        $display("xcheck: read of %h not answered", address);
        unknowns++;
        return;
      end
    end while (s_axi_rvalid !== 1'b1);
    answer = s_axi_rresp;
    data = s_axi_rdata;
    $display("xcheck: read %h from %h, response %b", data, address, answer);
  endtask

  // offer a few descriptors on one port: unicast, multicast and broadcast
  task automatic send_descriptors(input int port);
    logic [47:0] destination [DESCRIPTORS];
    int waited;
    destination[0] = 48'h02_00_00_00_00_05;
    destination[1] = 48'h01_00_5e_00_00_01;
    destination[2] = 48'hff_ff_ff_ff_ff_ff;
    for (int n = 0; n < DESCRIPTORS; n++) begin
      @(posedge clk);
      #0.1;
      desc_valid[port] = 1'b1;
      desc_data[port] = {destination[n], 48'h02_00_00_00_01_00 + 48'(port), 4'd0, 12'd7, 16'h0001};
      waited = 0;
      do begin
        @(posedge clk);
        if (++waited > AXI_TIMEOUT) begin
          $display("xcheck: port %0d took no descriptor", port);
          unknowns++;
          break;
        end
      end while (desc_ready[port] !== 1'b1);
      if (waited <= AXI_TIMEOUT)
        accepted[port]++;
      #0.1;
      desc_valid[port] = 1'b0;
      desc_data[port] = 'x;
    end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (res_valid[p] === 1'b1)
        results[p]++;
    end
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      desc_data[p] = 'x;
      accepted[p] = 0;
      results[p] = 0;
    end

    // hold both resets, then release them together
    $display("xcheck: both resets low for %0d cycles of clk", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    $display("xcheck: resets released, checking control outputs from %0t ps", $time);

    // wait for the clear to end
    for (int n = 0; n < CLEAR_TIMEOUT; n++) begin
      axi_read(STATUS, read_data, response);
      if (response === OKAY && read_data[1] === 1'b0)
        break;
    end
    $display("xcheck: clear over at %0t ps", $time);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles done", IDLE_CYCLES);

    // a few register accesses, with errors among them
    axi_write(STATUS, 32'h1, response);
    axi_read(CAPABILITY, read_data, response);
    axi_write(UC_PROMISC, 32'h0000_0020, response);
    axi_read(UC_PROMISC, read_data, response);
    axi_write(PORT0_FILTER_5 + 17'h4, 32'h0000_0000, response);
    axi_write(PORT0_FILTER_5, 32'h0000_0005, response);
    axi_write(PORT0_FILTER_5 + 17'h4, 32'h0045_0200, response);
    axi_read(PORT0_FILTER_5 + 17'h4, read_data, response);
    axi_write(PORT2_VLAN_ID_7, 32'h8000_0007, response);
    axi_read(UNMAPPED, read_data, response);
    axi_write(UNMAPPED, 32'h1234_5678, response);

    // a few descriptors on every port, then idle again
    fork
      send_descriptors(0);
      send_descriptors(1);
      send_descriptors(2);
      send_descriptors(3);
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      $display("xcheck: port %0d took %0d descriptors and returned %0d results", p, accepted[p], results[p]);

    $display("xcheck: %0d samples, %0d unknown or missing", samples, unknowns);
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
