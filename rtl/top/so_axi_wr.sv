// =============================================================================
// so_axi_wr.sv : AXI4 write master, one single-beat burst per line
// =============================================================================

module so_axi_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         scan_en,

  input  logic         line_valid,
  output logic         line_ready,
  output logic         line_ready_next,
  input  logic [39:6]  line_addr,
  input  logic [511:0] line_data,
  input  logic [15:0]  line_strb,

  input  logic         store_empty_next,
  input  logic         combine_idle_next,
  input  logic         barrier_taken,
  input  logic         barrier_done,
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
  // Pending flags and valid ports
  // ---------------------------------------------------------------------------
  // Both channels of a line are raised together from one register, and the
  // next line is loaded only when both handshakes of this one are done. One
  // skid line keeps line_ready a register output.
  logic         aw_pend;
  logic         w_pend;
  logic         skid_valid;
  logic         out_free;
  logic         out_load;
  logic         skid_next;
  logic         awvalid_q;
  logic         wvalid_q;

  assign out_free  = (!aw_pend | axi_awready) & (!w_pend | axi_wready);
  assign out_load  = out_free & (skid_valid | accept);
  assign skid_next = out_free ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      aw_pend    <= 1'b0;
      w_pend     <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      aw_pend    <= out_load | (aw_pend & !axi_awready);
      w_pend     <= out_load | (w_pend & !axi_wready);
      skid_valid <= skid_next;
    end
  end

  // Each valid port is driven by a flip-flop of its own that holds the
  // pending flag ANDed with rst_q, so no gate lies behind the register.
  // rst_port_n is low from the edge that first samples the port's reset
  // until the unit's own reset is under way, so both valids fall at once, as
  // AXI requires, and stay low until the unit leaves reset.
  always_ff @(posedge clk) begin
    awvalid_q <= rst_port_n & rst_n & rst_q & (out_load | (aw_pend & !axi_awready));
    wvalid_q  <= rst_port_n & rst_n & rst_q & (out_load | (w_pend & !axi_wready));
  end

  // ---------------------------------------------------------------------------
  // Line registers
  // ---------------------------------------------------------------------------
  // The ready inputs reach only out_from_skid among the line's registers.
  // The skid line takes every accepted line, straight from line_data, which
  // arrives late from the combiner through the line store's bypass. A loaded
  // line is shown from the skid line for one cycle and copied meanwhile into
  // the held line, which shows it from then on. An accepted line never meets
  // a waiting skid line, because line_ready is low while one waits.
  logic [561:0] skid_line;
  logic [561:0] held_line;
  logic [561:0] out_line;
  logic [8:0]   out_from_skid;
  logic         skid_clk;
  logic         held_clk;

  // Copies of the select, one per 64 bits of data and one for the address
  // and strobes, because one flip-flop cannot drive 562 loads in time. They
  // share their input, so each is kept against merging. No reset: a waiting
  // skid line can still move out in the first cycle of a reset, and out_load
  // is low once the reset has cleared the flags.
  for (genvar c = 0; c < 9; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk)
      out_from_skid[c] <= out_load;
  end

  so_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  so_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (out_from_skid[8]),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge skid_clk)
    skid_line <= {line_addr, line_strb, line_data};

  always_ff @(posedge held_clk)
    held_line <= skid_line;

  for (genvar g = 0; g < 8; g++) begin : g_data
    assign out_line[64*g +: 64] = out_from_skid[g] ? skid_line[64*g +: 64] : held_line[64*g +: 64];
  end

  assign out_line[561:512] = out_from_skid[8] ? skid_line[561:512] : held_line[561:512];

  // ---------------------------------------------------------------------------
  // Outstanding lines and responses
  // ---------------------------------------------------------------------------
  // issued counts lines from acceptance to response, awaiting only lines
  // whose address and data have both been sent
  logic [5:0] issued;
  logic [5:0] awaiting;
  logic       both_sent;
  logic       response;
  logic       stray;
  logic       counted;
  logic       none_next;
  logic       room_next;
  logic       idle_q;
  logic       ready_next;

  assign both_sent = (aw_pend | w_pend) & out_free;
  assign response  = axi_bvalid & axi_bready;
  assign stray     = response & (awaiting == '0);
  assign counted   = response & !stray;

  // The next count is compared through decodes of the present one, so that
  // a response from the port reaches ready_q and idle_q in a few gates.
  assign none_next = !accept & ((issued == 6'd0) | ((issued == 6'd1) & counted));
  assign room_next = !((issued == 6'(MAX_OUTSTANDING)) & (accept | !counted))
                   & !((issued == 6'(MAX_OUTSTANDING - 1)) & accept & !counted);

  // the line store registers its own ready from the next value of this one
  assign ready_next      = !skid_next & room_next;
  assign line_ready_next = rst_n & rst_q & ready_next;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issued   <= '0;
      awaiting <= '0;
      ready_q  <= 1'b0;
      idle_q   <= 1'b1;
      err      <= 1'b0;
    end else begin
      issued   <= issued + {5'd0, accept} - {5'd0, counted};
      awaiting <= awaiting + {5'd0, both_sent} - {5'd0, counted};
      ready_q  <= ready_next;
      idle_q   <= none_next & store_empty_next & combine_idle_next;
      if (response && (stray || axi_bresp != 2'b00))
        err <= 1'b1;
    end
  end

  assign wr_idle = issued == '0;

  // Flushes and counter writes from their last command word until their
  // records are done in the combiner. The decoder's flag arrives registered
  // and takes axi_idle low from the cycle after that word, while the count
  // takes over a cycle later. At most one is held in the decoder, four in
  // the commit loop's record queue and two in the combiner.
  logic [3:0] barriers;
  logic [3:0] barriers_next;
  logic       barrier_taken_q;
  logic       barrier_busy_q;

  assign barriers_next = barriers + {3'd0, barrier_taken_q} - {3'd0, barrier_done};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      barriers        <= '0;
      barrier_taken_q <= 1'b0;
      barrier_busy_q  <= 1'b0;
    end else begin
      barriers        <= barriers_next;
      barrier_taken_q <= barrier_taken;
      barrier_busy_q  <= barriers_next != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  assign axi_awvalid = awvalid_q;
  assign axi_awaddr  = {out_line[561:528], 6'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_wvalid  = wvalid_q;
  assign axi_wdata   = out_line[511:0];
  assign axi_wlast   = 1'b1;
  assign axi_bready  = rst_q;
  assign axi_idle    = idle_q & rst_q & !barrier_taken_q & !barrier_busy_q;

  for (genvar j = 0; j < 16; j++) begin : g_strb
    assign axi_wstrb[4*j +: 4] = {4{out_line[512 + j]}};
  end

endmodule
