// =============================================================================
// so_axi_wr.sv : AXI4 write master, one single-beat burst per line
// =============================================================================

module so_axi_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [39:6]  line_addr,
  input  logic [511:0] line_data,
  input  logic [15:0]  line_strb,

  input  logic         store_empty,
  input  logic         combine_idle,
  output logic         wr_idle,
  output logic         err,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_idle
);

  localparam int MAX_OUTSTANDING = 32;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  logic accept;
  logic ready_q;

  assign line_ready = ready_q & rst_q;
  assign accept     = line_valid & line_ready;

  // ---------------------------------------------------------------------------
  // Write address channel: output register and one skid entry
  // ---------------------------------------------------------------------------
  logic        aw_valid;
  logic [33:0] aw_addr;
  logic        aw_skid_valid;
  logic [33:0] aw_skid_addr;
  logic        aw_fire;
  logic        aw_move;
  logic        aw_skid_next;

  assign aw_fire = aw_valid & axi_awready;
  assign aw_move = !aw_valid | aw_fire;
  assign aw_skid_next = aw_move ? (aw_skid_valid & accept) : (aw_skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      aw_valid      <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_move)
        aw_valid <= aw_skid_valid | accept;
      aw_skid_valid <= aw_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_move)
      aw_addr <= aw_skid_valid ? aw_skid_addr : line_addr;
    if (accept && (aw_skid_valid || !aw_move))
      aw_skid_addr <= line_addr;
  end

  // ---------------------------------------------------------------------------
  // Write data channel: output register and one skid entry
  // ---------------------------------------------------------------------------
  logic         w_valid;
  logic [511:0] w_data;
  logic [15:0]  w_strb;
  logic         w_skid_valid;
  logic [511:0] w_skid_data;
  logic [15:0]  w_skid_strb;
  logic         w_fire;
  logic         w_move;
  logic         w_skid_next;
  logic         w_load;
  logic         w_skid_load;
  logic         w_clk;
  logic         w_skid_clk;

  assign w_fire      = w_valid & axi_wready;
  assign w_move      = !w_valid | w_fire;
  assign w_skid_next = w_move ? (w_skid_valid & accept) : (w_skid_valid | accept);
  assign w_load      = w_move & (w_skid_valid | accept);
  assign w_skid_load = accept & (w_skid_valid | !w_move);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      w_valid      <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_move)
        w_valid <= w_skid_valid | accept;
      w_skid_valid <= w_skid_next;
    end
  end

  so_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (w_load),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  so_clock_gate u_w_skid_gate (
    .clk     (clk),
    .enable  (w_skid_load),
    .scan_en (scan_en),
    .gclk    (w_skid_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= w_skid_valid ? w_skid_data : line_data;
    w_strb <= w_skid_valid ? w_skid_strb : line_strb;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= line_data;
    w_skid_strb <= line_strb;
  end

  // ---------------------------------------------------------------------------
  // Outstanding lines and responses
  // ---------------------------------------------------------------------------
  // issued counts lines from acceptance to response, awaiting only lines
  // whose address and data have both been sent
  logic [5:0] issued;
  logic [5:0] awaiting;
  logic [2:0] aw_lead;
  logic       both_sent;
  logic       response;
  logic       stray;
  logic [5:0] issued_next;

  assign both_sent = (aw_fire & w_fire)
                   | (aw_fire & aw_lead[2])
                   | (w_fire & !aw_lead[2] & (aw_lead != '0));
  assign response  = axi_bvalid & axi_bready;
  assign stray     = response & (awaiting == '0);

  assign issued_next = issued + {5'd0, accept} - {5'd0, response & !stray};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issued   <= '0;
      awaiting <= '0;
      aw_lead  <= '0;
      ready_q  <= 1'b0;
      err      <= 1'b0;
    end else begin
      issued   <= issued_next;
      awaiting <= awaiting + {5'd0, both_sent} - {5'd0, response & !stray};
      aw_lead  <= aw_lead + {2'd0, aw_fire} - {2'd0, w_fire};
      ready_q  <= !aw_skid_next & !w_skid_next & (issued_next < 6'(MAX_OUTSTANDING));
      if (response && (stray || axi_bresp != 2'b00))
        err <= 1'b1;
    end
  end

  assign wr_idle = issued == '0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  assign axi_awvalid = aw_valid & rst_q;
  assign axi_awaddr  = {aw_addr, 6'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_wvalid  = w_valid & rst_q;
  assign axi_wdata   = w_data;
  assign axi_wlast   = 1'b1;
  assign axi_bready  = rst_q;
  assign axi_idle    = wr_idle & store_empty & combine_idle & rst_q;

  for (genvar j = 0; j < 16; j++) begin : g_strb
    assign axi_wstrb[4*j +: 4] = {4{w_strb[j]}};
  end

endmodule
