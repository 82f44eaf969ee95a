// =============================================================================
// so_axi_wr_miter.sv : AXI write master against its reference, in lockstep
// =============================================================================

// Read by axi_wr_equiv.py after both versions have had their state registers
// exposed as ports. The clock toggles on every solver step, so gated clocks
// and the clock gates' latches are modelled as built.
module so_axi_wr_miter (
  input logic         rst_n,
  input logic         line_valid,
  input logic [39:6]  line_addr,
  input logic [511:0] line_data,
  input logic [15:0]  line_strb,
  input logic         store_empty_next,
  input logic         combine_idle_next,
  input logic         axi_awready,
  input logic         axi_wready,
  input logic         axi_bvalid,
  input logic [1:0]   axi_bresp
);

  // ---------------------------------------------------------------------------
  // Clock and first step
  // ---------------------------------------------------------------------------
  reg clk   = 1'b0;
  reg first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Both versions, functional mode
  // ---------------------------------------------------------------------------
  logic         gold_line_ready, gold_line_ready_next, gold_wr_idle, gold_err;
  logic         gold_axi_awvalid, gold_axi_wvalid, gold_axi_wlast, gold_axi_bready, gold_axi_idle;
  logic [39:0]  gold_axi_awaddr;
  logic [7:0]   gold_axi_awlen;
  logic [2:0]   gold_axi_awsize;
  logic [1:0]   gold_axi_awburst;
  logic [511:0] gold_axi_wdata;
  logic [63:0]  gold_axi_wstrb;
  logic         gold_rst_q, gold_aw_pend, gold_w_pend, gold_skid_valid;
  logic         gold_awvalid_q, gold_wvalid_q, gold_ready_q, gold_idle_q;
  logic [5:0]   gold_issued, gold_awaiting;
  logic [561:0] gold_out_line, gold_skid_line;

  logic         gate_line_ready, gate_line_ready_next, gate_wr_idle, gate_err;
  logic         gate_axi_awvalid, gate_axi_wvalid, gate_axi_wlast, gate_axi_bready, gate_axi_idle;
  logic [39:0]  gate_axi_awaddr;
  logic [7:0]   gate_axi_awlen;
  logic [2:0]   gate_axi_awsize;
  logic [1:0]   gate_axi_awburst;
  logic [511:0] gate_axi_wdata;
  logic [63:0]  gate_axi_wstrb;
  logic         gate_rst_q, gate_aw_pend, gate_w_pend, gate_skid_valid;
  logic         gate_awvalid_q, gate_wvalid_q, gate_ready_q, gate_idle_q;
  logic [5:0]   gate_issued, gate_awaiting;
  logic [561:0] gate_out_line, gate_skid_line;
  logic [8:0]   gate_out_from_skid;

  so_axi_wr_gold u_gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .line_valid        (line_valid),
    .line_ready        (gold_line_ready),
    .line_ready_next   (gold_line_ready_next),
    .line_addr         (line_addr),
    .line_data         (line_data),
    .line_strb         (line_strb),
    .store_empty_next  (store_empty_next),
    .combine_idle_next (combine_idle_next),
    .wr_idle           (gold_wr_idle),
    .err               (gold_err),
    .axi_awvalid       (gold_axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (gold_axi_awaddr),
    .axi_awlen         (gold_axi_awlen),
    .axi_awsize        (gold_axi_awsize),
    .axi_awburst       (gold_axi_awburst),
    .axi_wvalid        (gold_axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (gold_axi_wdata),
    .axi_wstrb         (gold_axi_wstrb),
    .axi_wlast         (gold_axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (gold_axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_idle          (gold_axi_idle),
    .rst_q             (gold_rst_q),
    .aw_pend           (gold_aw_pend),
    .w_pend            (gold_w_pend),
    .skid_valid        (gold_skid_valid),
    .awvalid_q         (gold_awvalid_q),
    .wvalid_q          (gold_wvalid_q),
    .ready_q           (gold_ready_q),
    .idle_q            (gold_idle_q),
    .issued            (gold_issued),
    .awaiting          (gold_awaiting),
    .out_line          (gold_out_line),
    .skid_line         (gold_skid_line)
  );

  so_axi_wr      u_gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .line_valid        (line_valid),
    .line_ready        (gate_line_ready),
    .line_ready_next   (gate_line_ready_next),
    .line_addr         (line_addr),
    .line_data         (line_data),
    .line_strb         (line_strb),
    .store_empty_next  (store_empty_next),
    .combine_idle_next (combine_idle_next),
    .wr_idle           (gate_wr_idle),
    .err               (gate_err),
    .axi_awvalid       (gate_axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (gate_axi_awaddr),
    .axi_awlen         (gate_axi_awlen),
    .axi_awsize        (gate_axi_awsize),
    .axi_awburst       (gate_axi_awburst),
    .axi_wvalid        (gate_axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (gate_axi_wdata),
    .axi_wstrb         (gate_axi_wstrb),
    .axi_wlast         (gate_axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (gate_axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_idle          (gate_axi_idle),
    .rst_q             (gate_rst_q),
    .aw_pend           (gate_aw_pend),
    .w_pend            (gate_w_pend),
    .skid_valid        (gate_skid_valid),
    .awvalid_q         (gate_awvalid_q),
    .wvalid_q          (gate_wvalid_q),
    .ready_q           (gate_ready_q),
    .idle_q            (gate_idle_q),
    .issued            (gate_issued),
    .awaiting          (gate_awaiting),
    .out_line          (gate_out_line),
    .skid_line         (gate_skid_line),
    .out_from_skid     (gate_out_from_skid)
  );

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  wire ports_equal =
       gold_line_ready      == gate_line_ready
    && gold_line_ready_next == gate_line_ready_next
    && gold_wr_idle         == gate_wr_idle
    && gold_err             == gate_err
    && gold_axi_awvalid     == gate_axi_awvalid
    && gold_axi_awaddr      == gate_axi_awaddr
    && gold_axi_awlen       == gate_axi_awlen
    && gold_axi_awsize      == gate_axi_awsize
    && gold_axi_awburst     == gate_axi_awburst
    && gold_axi_wvalid      == gate_axi_wvalid
    && gold_axi_wdata       == gate_axi_wdata
    && gold_axi_wstrb       == gate_axi_wstrb
    && gold_axi_wlast       == gate_axi_wlast
    && gold_axi_bready      == gate_axi_bready
    && gold_axi_idle        == gate_axi_idle;

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // The relation holds from the first reset on, whatever the unreset line
  // registers hold. Without a reset the skid line may be waiting while
  // line_ready is high, where the versions may differ, so that state is
  // outside the relation. The select copies agree from the first clock edge.
  wire state_related =
       gold_rst_q      == gate_rst_q
    && gold_aw_pend    == gate_aw_pend
    && gold_w_pend     == gate_w_pend
    && gold_skid_valid == gate_skid_valid
    && gold_awvalid_q  == gate_awvalid_q
    && gold_wvalid_q   == gate_wvalid_q
    && gold_ready_q    == gate_ready_q
    && gold_idle_q     == gate_idle_q
    && gold_issued     == gate_issued
    && gold_awaiting   == gate_awaiting
    && gold_err        == gate_err
    && gold_out_line   == gate_out_line
    && gold_skid_line  == gate_skid_line
    && !(gold_skid_valid && gold_ready_q)
    && (gate_out_from_skid == 9'h000 || gate_out_from_skid == 9'h1ff);

  always @* begin
    if (first)
      assume (state_related);
    assert (state_related);
    assert (ports_equal);
  end

endmodule
