// ============================================================================
//  mlse_axi_slave.sv  AXI4-Lite slave, axi_clk domain
// ============================================================================

module mlse_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite slave port
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Four-phase request to the clk domain (axi_clk registers)
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,          // byte address [11:2]
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,

  // From the clk domain (clk registers)
  input  logic        core_rst,          // core reset coming or in force
  input  logic        core_busy,         // an access is pending on the core side
  input  logic        core_ack,          // response held
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    S_IDLE,        // no access
    S_RSEL,        // read chosen; ARREADY up
    S_WCOL,        // part of a write taken
    S_HOLD,        // access taken, core side not free
    S_CORE,        // req up, waiting for core_ack
    S_BRESP,       // BVALID up
    S_RRESP        // RVALID up
  } state_t;

  // Unused protection and byte address bits
  logic unused_ok;
  assign unused_ok = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  state_t      state_q,   state_d;
  logic        aw_have_q, aw_have_d;     // write address taken
  logic        w_have_q,  w_have_d;      // write data taken
  logic        awready_q, awready_d;
  logic        wready_q,  wready_d;
  logic        arready_q, arready_d;
  logic        req_q,     req_d;
  logic        write_q,   write_d;
  logic [9:0]  addr_q,    addr_d;
  logic [31:0] wdata_q,   wdata_d;
  logic [3:0]  wstrb_q,   wstrb_d;
  logic        bvalid_q,  bvalid_d;
  logic [1:0]  bresp_q,   bresp_d;
  logic        rvalid_q,  rvalid_d;
  logic [1:0]  rresp_q,   rresp_d;
  logic [31:0] rdata_q,   rdata_d;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic hs_aw, hs_w, hs_ar;
  logic free;
  logic aw_now, w_now;

  always_comb begin
    hs_aw = s_axi_awvalid & awready_q;
    hs_w  = s_axi_wvalid  & wready_q;
    hs_ar = s_axi_arvalid & arready_q;

    // A ready signal is set only while the core side is out of reset and
    // holds no access, also after an AXI reset that left one pending there.
    // It is set a cycle after its valid is seen, so that an access presented
    // after rst_n rises is taken only once the core reset has ended.
    free = ~core_rst & ~core_busy;

    aw_now = aw_have_q | hs_aw;
    w_now  = w_have_q  | hs_w;

    state_d   = state_q;
    aw_have_d = aw_have_q;
    w_have_d  = w_have_q;
    awready_d = 1'b0;
    wready_d  = 1'b0;
    arready_d = 1'b0;
    req_d     = req_q;
    write_d   = write_q;
    addr_d    = addr_q;
    wdata_d   = wdata_q;
    wstrb_d   = wstrb_q;
    bvalid_d  = bvalid_q;
    bresp_d   = bresp_q;
    rvalid_d  = rvalid_q;
    rresp_d   = rresp_q;
    rdata_d   = rdata_q;

    // Payload capture (AW and AR are never taken together)
    if (hs_aw) addr_d = s_axi_awaddr[11:2];
    if (hs_ar) addr_d = s_axi_araddr[11:2];
    if (hs_w) begin
      wdata_d = s_axi_wdata;
      wstrb_d = s_axi_wstrb;
    end

    unique case (state_q)
      S_IDLE, S_WCOL: begin
        if (aw_now && w_now) begin
          // Write complete
          write_d   = 1'b1;
          aw_have_d = 1'b0;
          w_have_d  = 1'b0;
          req_d     = free;
          state_d   = free ? S_CORE : S_HOLD;
        end else if (aw_now || w_now) begin
          // Half a write taken
          aw_have_d = aw_now;
          w_have_d  = w_now;
          state_d   = S_WCOL;
          awready_d = ~aw_now & s_axi_awvalid & free;
          wready_d  = ~w_now  & s_axi_wvalid  & free;
        end else begin
          // Writes go first
          state_d = S_IDLE;
          if (free) begin
            if (s_axi_awvalid || s_axi_wvalid) begin
              awready_d = s_axi_awvalid;
              wready_d  = s_axi_wvalid;
            end else if (s_axi_arvalid) begin
              arready_d = 1'b1;
              state_d   = S_RSEL;
            end
          end
        end
      end

      S_RSEL: begin
        if (hs_ar) begin
          write_d = 1'b0;
          req_d   = free;
          state_d = free ? S_CORE : S_HOLD;
        end else begin
          arready_d = free;
        end
      end

      // An access taken as a core reset began is passed on when it ends
      S_HOLD: begin
        if (free) begin
          req_d   = 1'b1;
          state_d = S_CORE;
        end
      end

      // The core side answers every access, also one that a core reset
      // flushed, so the response follows core_ack alone.
      S_CORE: begin
        if (core_ack) begin
          req_d = 1'b0;
          if (write_q) begin
            bvalid_d = 1'b1;
            bresp_d  = core_err ? RESP_SLVERR : RESP_OKAY;
            state_d  = S_BRESP;
          end else begin
            rvalid_d = 1'b1;
            rresp_d  = core_err ? RESP_SLVERR : RESP_OKAY;
            rdata_d  = core_rdata;
            state_d  = S_RRESP;
          end
        end
      end

      S_BRESP: begin
        if (s_axi_bready) begin
          bvalid_d = 1'b0;
          state_d  = S_IDLE;
        end
      end

      S_RRESP: begin
        if (s_axi_rready) begin
          rvalid_d = 1'b0;
          state_d  = S_IDLE;
        end
      end

      default: state_d = S_IDLE;
    endcase
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state_q   <= S_IDLE;
      aw_have_q <= 1'b0;
      w_have_q  <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      req_q     <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      bresp_q   <= 2'b00;
      rresp_q   <= 2'b00;
    end else begin
      state_q   <= state_d;
      aw_have_q <= aw_have_d;
      w_have_q  <= w_have_d;
      awready_q <= awready_d;
      wready_q  <= wready_d;
      arready_q <= arready_d;
      req_q     <= req_d;
      bvalid_q  <= bvalid_d;
      rvalid_q  <= rvalid_d;
      bresp_q   <= bresp_d;
      rresp_q   <= rresp_d;
    end
  end

  // Payload and read data, not reset
  always_ff @(posedge axi_clk) begin
    write_q <= write_d;
    addr_q  <= addr_d;
    wdata_q <= wdata_d;
    wstrb_q <= wstrb_d;
    rdata_q <= rdata_d;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  assign req       = req_q;
  assign req_write = write_q;
  assign req_addr  = addr_q;
  assign req_wdata = wdata_q;
  assign req_wstrb = wstrb_q;

endmodule
