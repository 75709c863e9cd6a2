// AXI4-Lite register slave

module rpc_axil (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // The byte lane bits of both addresses are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        axi_active,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [16:2] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        core_ready,
  input  logic        xfer_busy,
  input  logic        xfer_ack,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_RESPOND
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        synced;
  logic        synced_next;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [16:2] aw_addr;
  logic [16:2] ar_addr;
  logic [31:0] w_data;
  logic        w_full;
  logic        current_write;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        issue_write;
  logic        issue_read;
  logic        issue;
  logic        local_error;
  logic        core_done;
  logic        core_error;
  logic        respond;
  logic        respond_write;
  logic        respond_error;
  logic        open_next;

  // handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done = s_axi_bvalid & s_axi_bready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  // pick the next access, write first
  assign issue_write = (phase == PHASE_IDLE) & aw_held & w_held;
  assign issue_read = (phase == PHASE_IDLE) & ar_held & ~aw_held & ~w_held;
  assign issue = issue_write | issue_read;

  // answer locally when the core can't take it
  assign local_error = ~core_ready | (issue_write & ~w_full);

  // A core in reset wins over an acknowledge, so an access that the reset
  // cut off is never answered OKAY.
  assign core_done = (phase == PHASE_WAIT) & (~core_ready | (xfer_ack == xfer_req));
  assign core_error = ~core_ready | xfer_error;

  assign respond = (issue & local_error) | core_done;
  assign respond_write = issue ? issue_write : current_write;
  assign respond_error = issue | core_error;

  // next state
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (issue & local_error) begin
          phase_next = PHASE_RESPOND;
        end else if (issue) begin
          phase_next = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (core_done) begin
          phase_next = PHASE_RESPOND;
        end
      end
      PHASE_RESPOND: begin
        if (b_done | r_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  assign aw_held_next = (aw_held | aw_take) & ~b_done;
  assign w_held_next = (w_held | w_take) & ~b_done;
  assign ar_held_next = (ar_held | ar_take) & ~r_done;

  // Hold the ready outputs low after an AXI reset until the core has
  // finished any access handed over before it and its acknowledge is back
  // at zero, because a new request would otherwise meet a stale toggle.
  assign synced_next = synced | (~xfer_busy & ~xfer_ack);

  assign open_next = synced_next & (phase_next == PHASE_IDLE);

  // control state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      phase <= PHASE_IDLE;
      synced <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      current_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      axi_active <= 1'b0;
      xfer_req <= 1'b0;
      xfer_write <= 1'b0;
    end else begin
      phase <= phase_next;
      synced <= synced_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      axi_active <= 1'b1;

      // take one access at a time
      s_axi_awready <= open_next & ~aw_held_next & ~(ar_held_next & ~w_held_next);
      s_axi_wready <= open_next & ~w_held_next & ~(ar_held_next & ~aw_held_next);
      s_axi_arready <= open_next & ~aw_held_next & ~w_held_next & ~ar_held_next;

      // toggle the request, or clear it while the core is in reset
      if (!core_ready) begin
        xfer_req <= 1'b0;
      end else if (issue & ~local_error) begin
        xfer_req <= ~xfer_req;
      end
      if (issue) begin
        current_write <= issue_write;
        xfer_write <= issue_write;
      end

      // raise the response
      if (respond & respond_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (respond & ~respond_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // access buffers
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[16:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_full <= (s_axi_wstrb == 4'b1111);
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[16:2];
    end
  end

  // transfer fields, held until the acknowledge
  always_ff @(posedge axi_clk) begin
    if (issue) begin
      xfer_addr <= issue_write ? aw_addr : ar_addr;
      xfer_wdata <= w_data;
    end
  end

  // read data, zero with SLVERR
  always_ff @(posedge axi_clk) begin
    if (respond & ~respond_write) begin
      s_axi_rdata <= respond_error ? 32'd0 : xfer_rdata;
    end
  end

endmodule
