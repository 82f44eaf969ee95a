// =============================================================================
// so_cluster.sv : stream-output partition of one shader cluster
// =============================================================================

module so_cluster
  import so_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // attribute stream
  input  logic          att_valid,
  output logic          att_ready,
  input  logic [127:0]  att_data,
  input  logic [15:0]   att_seq,
  input  logic [15:0]   att_draw,
  input  logic          att_last_attr,
  input  logic          att_last_vtx,

  // configuration broadcast
  input  logic          cfg_valid,
  input  logic          cfg_set,
  input  logic [5:0]    cfg_addr,
  input  logic [15:0]   cfg_data,
  input  logic [1:0][15:0] cfg_win_start,
  input  logic [1:0][15:0] cfg_win_end,
  input  logic [1:0]    cfg_win_wrap,
  input  logic [1:0]    cfg_win_all,

  // packed words
  output logic          out_valid,
  output logic [511:0]  out_data,
  output logic [15:0]   out_strb,
  output logic [19:0]   out_count,
  output logic [15:0]   out_seq,
  output logic [1:0]    out_nvert,
  output logic          out_last,
  input  logic          out_credit
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Draw sets
  // ---------------------------------------------------------------------------

  logic [1:0]               set_valid;
  logic [1:0][15:0]         set_draw;
  logic [1:0]               set_write;
  logic [1:0][3:0][8:0]     set_stride;
  logic [1:0][3:0][31:0]    set_mask;
  logic [1:0][31:0][10:0]   set_entry;

  so_decl_table u_decl_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .set_valid  (set_valid),
    .set_draw   (set_draw),
    .set_write  (set_write),
    .set_stride (set_stride),
    .set_mask   (set_mask),
    .set_entry  (set_entry)
  );

  // ---------------------------------------------------------------------------
  // Sequence windows of the sets' draws
  // ---------------------------------------------------------------------------

  logic [1:0][15:0] win_start;
  logic [1:0][15:0] win_end;
  logic [1:0]       win_wrap;
  logic [1:0]       win_all;

  always_ff @(posedge clk) begin
    win_start <= cfg_win_start;
    win_end   <= cfg_win_end;
    win_wrap  <= cfg_win_wrap;
    win_all   <= cfg_win_all;
  end

  // ---------------------------------------------------------------------------
  // Intake and banks
  // ---------------------------------------------------------------------------

  logic [3:0]          read_enable;
  logic [3:0][7:0]     read_address;
  logic [31:0]         free_slots;
  logic [3:0]          bank_busy;
  logic [3:0]          bank_chip_enable;
  logic [3:0]          bank_write_enable;
  logic [3:0][7:0]     bank_address;
  logic [127:0]        bank_write_data;
  logic [3:0][127:0]   bank_read_data;
  logic                desc_valid;
  logic                desc_pop;
  logic [15:0]         desc_seq;
  logic                desc_set;
  logic [1:0]          desc_nvert;
  logic [2:0][4:0]     desc_slots;

  so_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .att_valid         (att_valid),
    .att_ready         (att_ready),
    .att_data          (att_data),
    .att_seq           (att_seq),
    .att_draw          (att_draw),
    .att_last_attr     (att_last_attr),
    .att_last_vtx      (att_last_vtx),
    .set_valid         (set_valid),
    .set_draw          (set_draw),
    .set_write         (set_write),
    .win_start         (win_start),
    .win_end           (win_end),
    .win_wrap          (win_wrap),
    .win_all           (win_all),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .free_slots        (free_slots),
    .bank_busy         (bank_busy),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .desc_valid        (desc_valid),
    .desc_pop          (desc_pop),
    .desc_seq          (desc_seq),
    .desc_set          (desc_set),
    .desc_nvert        (desc_nvert),
    .desc_slots        (desc_slots)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank
    so_sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (bank_chip_enable[k]),
      .write_enable (bank_write_enable[k]),
      .address      (bank_address[k]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic                            credit_ok;
  logic                            word_reserve;
  logic [3:0][1:0]                 xbar_bank;
  logic [3:0][1:0]                 xbar_rotate;
  logic [3:0][LANES-1:0]           pack_strobe;
  logic [3:0][$clog2(SLOTS)-1:0]   pack_slot;
  logic [3:0][$clog2(LANES)-1:0]   pack_fill;
  logic [3:0]                      bank_load;
  logic                            word_end;
  logic [3:0][4:0]                 word_count;
  logic [15:0]                     word_seq;
  logic [1:0]                      word_nvert;
  logic                            word_last;

  so_decl_seq u_decl_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .set_stride   (set_stride),
    .set_mask     (set_mask),
    .set_entry    (set_entry),
    .set_write    (set_write),
    .desc_valid   (desc_valid),
    .desc_pop     (desc_pop),
    .desc_seq     (desc_seq),
    .desc_set     (desc_set),
    .desc_nvert   (desc_nvert),
    .desc_slots   (desc_slots),
    .free_slots   (free_slots),
    .bank_busy    (bank_busy),
    .read_enable  (read_enable),
    .read_address (read_address),
    .credit_ok    (credit_ok),
    .word_reserve (word_reserve),
    .xbar_bank    (xbar_bank),
    .xbar_rotate  (xbar_rotate),
    .pack_strobe  (pack_strobe),
    .pack_slot    (pack_slot),
    .pack_fill    (pack_fill),
    .bank_load    (bank_load),
    .word_end     (word_end),
    .word_count   (word_count),
    .word_seq     (word_seq),
    .word_nvert   (word_nvert),
    .word_last    (word_last)
  );

  // ---------------------------------------------------------------------------
  // Crossbar, packers and output
  // ---------------------------------------------------------------------------

  logic [3:0][LANES-1:0][31:0] lane_data;
  logic [3:0][15:0]            write_enable;

  so_xbar u_xbar (
    .clk         (clk),
    .scan_en     (scan_en),
    .bank_data   (bank_read_data),
    .bank_load   (bank_load),
    .source_bank (xbar_bank),
    .rotate      (xbar_rotate),
    .fill        (pack_fill),
    .lane_data   (lane_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_packer
    so_packer u_packer (
      .clk          (clk),
      .rst_n        (rst_n),
      .strobe       (pack_strobe[b]),
      .slot         (pack_slot[b]),
      .fill         (pack_fill[b]),
      .write_enable (write_enable[b])
    );
  end

  so_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (write_enable),
    .lane_data    (lane_data),
    .word_end     (word_end),
    .word_count   (word_count),
    .word_seq     (word_seq),
    .word_nvert   (word_nvert),
    .word_last    (word_last),
    .word_reserve (word_reserve),
    .credit_ok    (credit_ok),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_strb     (out_strb),
    .out_count    (out_count),
    .out_seq      (out_seq),
    .out_nvert    (out_nvert),
    .out_last     (out_last),
    .out_credit   (out_credit)
  );

endmodule
