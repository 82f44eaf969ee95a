// =============================================================================
// so_decl_table.sv : two draw sets of declarations and strides
// =============================================================================

// An entry is held as {buffer, gap, size, component, attribute}, where size is
// the count of dwords that the entry takes (0 for an unused entry).
module so_decl_table (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // configuration broadcast
  input  logic                      cfg_valid,
  input  logic                      cfg_set,
  input  logic [5:0]                cfg_addr,
  input  logic [15:0]               cfg_data,

  // draw sets
  output logic [1:0]                set_valid,
  output logic [1:0][15:0]          set_draw,
  output logic [1:0]                set_write,
  output logic [1:0][3:0][8:0]      set_stride,
  output logic [1:0][3:0][31:0]     set_mask,
  output logic [1:0][31:0][10:0]    set_entry
);

  logic        rst_q;
  logic        cfg_valid_q;
  logic        cfg_set_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // configuration landing
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_set_q  <= cfg_set;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // entry decode
  logic [2:0]  count;
  logic [2:0]  room;
  logic [2:0]  size;
  logic [12:0] entry_word;

  always_comb begin
    count = cfg_data_q[11:9];
    if (count[2]) begin
      count = 3'd4;
    end
    room = 3'd4 - {1'b0, cfg_data_q[8:7]};
    size = count;
    if (!cfg_data_q[12] && count > room) begin
      size = room;
    end
    entry_word = {cfg_data_q[1:0], cfg_data_q[12], size, cfg_data_q[8:7], cfg_data_q[6:2]};
  end

  // Every entry, stride and draw number sits behind its own clock gate. The
  // gates stay open during reset so that the synchronous clear takes effect.
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic set_hit;

    assign set_hit      = cfg_valid_q && cfg_set_q == 1'(s);
    assign set_write[s] = set_hit;

    for (genvar e = 0; e < 32; e++) begin : g_entry
      logic        entry_clk;
      logic [12:0] entry_q;

      so_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_q || (set_hit && cfg_addr_q == 6'(e))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_q) begin
          entry_q <= '0;
        end else begin
          entry_q <= entry_word;
        end
      end

      assign set_entry[s][e] = entry_q[10:0];

      for (genvar b = 0; b < 4; b++) begin : g_mask
        assign set_mask[s][b][e] = entry_q[9:7] != 0 && entry_q[12:11] == 2'(b);
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_stride
      logic       stride_clk;
      logic [8:0] stride_q;

      so_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_q || (set_hit && cfg_addr_q == 6'(32 + b))),
        .scan_en (scan_en),
        .gclk    (stride_clk)
      );

      always_ff @(posedge stride_clk) begin
        if (!rst_q) begin
          stride_q <= '0;
        end else begin
          stride_q <= cfg_data_q[10:2];
        end
      end

      assign set_stride[s][b] = stride_q;
    end

    // draw number, made valid by address 36 and invalid by any other
    logic        draw_clk;
    logic        valid_q;
    logic [15:0] draw_q;

    so_clock_gate u_draw_gate (
      .clk     (clk),
      .enable  (!rst_q || (set_hit && cfg_addr_q == 6'd36)),
      .scan_en (scan_en),
      .gclk    (draw_clk)
    );

    always_ff @(posedge draw_clk) begin
      if (!rst_q) begin
        draw_q <= '0;
      end else begin
        draw_q <= cfg_data_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        valid_q <= 1'b0;
      end else if (set_hit) begin
        valid_q <= cfg_addr_q == 6'd36;
      end
    end

    assign set_valid[s] = valid_q;
    assign set_draw[s]  = draw_q;
  end

endmodule
