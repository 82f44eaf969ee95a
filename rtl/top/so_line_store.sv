// =============================================================================
// so_line_store.sv : 64-line output queue, bypassed when empty
// =============================================================================

module so_line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [39:6]  in_addr,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_strb,

  output logic         out_valid,
  input  logic         out_ready,
  input  logic         out_ready_next,
  output logic [39:6]  out_addr,
  output logic [511:0] out_data,
  output logic [15:0]  out_strb,

  output logic         empty,
  output logic         empty_next
);

  localparam int DEPTH = 64;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // ---------------------------------------------------------------------------
  // Control: reads first, a held line is read again until taken
  // ---------------------------------------------------------------------------
  logic [5:0]  wr_ptr;
  logic [5:0]  rd_ptr;
  logic [63:0] rd_hot;
  logic [6:0]  count;
  logic [6:0]  count_next;
  logic        read_wait;
  logic        read_wait_next;
  logic [7:0]  data_wait;
  logic        stored;
  logic        read;
  logic        hold;
  logic        bypass;
  logic        write;
  logic        ready_q;
  logic        ready_next;

  assign stored = count != '0;
  assign read   = stored & out_ready;
  assign hold   = read_wait & !out_ready;
  assign bypass = in_valid & !stored & !read_wait & out_ready;

  assign in_ready = ready_q;
  assign write    = in_valid & in_ready & !bypass;

  assign count_next     = rst_q ? count + {6'd0, write} - {6'd0, read} : '0;
  assign read_wait_next = rst_q & (read | hold);

  // in_ready is registered, worked out from the next count and the AXI
  // master's next ready, so that the count does not reach the combiner's
  // placement and its clock gates. No line is taken while a read line is
  // on the output, because a write in the cycle that the store empties
  // would refill it, and it would then take one line every two cycles for
  // as long as lines keep coming.
  assign ready_next = !read_wait_next
                    & !((count_next != '0) & out_ready_next)
                    & (count_next != 7'(DEPTH));

  always_ff @(posedge clk) begin
    count     <= count_next;
    read_wait <= read_wait_next;
    ready_q   <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      rd_hot    <= 64'd1;
    end else begin
      if (write)
        wr_ptr <= wr_ptr + 6'd1;
      if (read) begin
        rd_ptr <= rd_ptr + 6'd1;
        rd_hot <= {rd_hot[62:0], rd_hot[63]};
      end
    end
  end

  // Copies of read_wait select the output data, one per 64 bits, because a
  // single flip-flop cannot drive 512 loads in time. Each copy holds on its
  // own feedback, so synthesis keeps them apart.
  always_ff @(posedge clk) begin
    if (!rst_q)
      data_wait <= '0;
    else
      data_wait <= {8{read}} | (data_wait & {8{!out_ready}});
  end

  // Nothing is read while nothing is stored, so the store stays empty when
  // it takes no write and holds no line.
  assign empty      = !stored & !read_wait;
  assign empty_next = !stored & !write & !hold;

  // ---------------------------------------------------------------------------
  // Line data in the SRAM pair, address and strobes in flip-flops
  // ---------------------------------------------------------------------------
  logic         sram_ce;
  logic [5:0]   sram_addr;
  logic [511:0] sram_rdata;

  // A held line is read again every cycle, because the macro's output is
  // not specified to hold without a read.
  assign sram_ce   = read | write | hold;
  assign sram_addr = read ? rd_ptr : (hold ? rd_ptr - 6'd1 : wr_ptr);

  so_sram_64x256 u_sram_lo (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write),
    .addr  (sram_addr),
    .wdata (in_data[255:0]),
    .rdata (sram_rdata[255:0])
  );

  so_sram_64x256 u_sram_hi (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write),
    .addr  (sram_addr),
    .wdata (in_data[511:256]),
    .rdata (sram_rdata[511:256])
  );

  logic [49:0] tag_mem [DEPTH];
  logic [49:0] read_tag;

  for (genvar i = 0; i < DEPTH; i++) begin : g_tag
    logic        tag_clk;
    logic [49:0] entry;

    so_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (write && wr_ptr == 6'(i)),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk)
      entry <= {in_addr, in_strb};

    assign tag_mem[i] = entry;
  end

  logic [49:0] head_tag;

  always_comb begin
    head_tag = '0;
    for (int i = 0; i < DEPTH; i++)
      head_tag = head_tag | ({50{rd_hot[i]}} & tag_mem[i]);
  end

  always_ff @(posedge clk)
    if (read)
      read_tag <= head_tag;

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  assign out_valid = read_wait | (in_valid & !stored & !read_wait);
  for (genvar g = 0; g < 8; g++) begin : g_out
    assign out_data[64*g +: 64] = data_wait[g] ? sram_rdata[64*g +: 64] : in_data[64*g +: 64];
  end

  assign {out_addr, out_strb} = read_wait ? read_tag : {in_addr, in_strb};

endmodule
