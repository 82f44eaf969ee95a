// =============================================================================
// tropea_so.sv : stream-output unit top with four cluster partitions
// =============================================================================

module tropea_so (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // cluster 0
  input  logic          cl0_valid,
  output logic          cl0_ready,
  input  logic [127:0]  cl0_data,
  input  logic [15:0]   cl0_seq,
  input  logic [15:0]   cl0_draw,
  input  logic          cl0_last_attr,
  input  logic          cl0_last_vtx,

  // cluster 1
  input  logic          cl1_valid,
  output logic          cl1_ready,
  input  logic [127:0]  cl1_data,
  input  logic [15:0]   cl1_seq,
  input  logic [15:0]   cl1_draw,
  input  logic          cl1_last_attr,
  input  logic          cl1_last_vtx,

  // cluster 2
  input  logic          cl2_valid,
  output logic          cl2_ready,
  input  logic [127:0]  cl2_data,
  input  logic [15:0]   cl2_seq,
  input  logic [15:0]   cl2_draw,
  input  logic          cl2_last_attr,
  input  logic          cl2_last_vtx,

  // cluster 3
  input  logic          cl3_valid,
  output logic          cl3_ready,
  input  logic [127:0]  cl3_data,
  input  logic [15:0]   cl3_seq,
  input  logic [15:0]   cl3_draw,
  input  logic          cl3_last_attr,
  input  logic          cl3_last_vtx,

  // command stream
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  // position bus
  input  logic          pos_in_valid,
  input  logic [511:0]  pos_in_data,
  output logic          pos_out_valid,
  output logic [511:0]  pos_out_data,

  // AXI4 write master
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_idle
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The top's units and the partitions take their reset from registers fed by
  // the same synchroniser output, so every unit's own reset register falls
  // after the same edge.
  logic        rst_sync_n;
  logic        rst_held_n;
  logic        rst_top_q;
  logic [3:0]  rst_cl_q;

  so_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .rst_held_n (rst_held_n)
  );

  always_ff @(posedge clk) begin
    rst_top_q <= rst_sync_n;
    rst_cl_q  <= {4{rst_sync_n}};
  end

  // chains are stitched in the netlist
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic         cfg_valid;
  logic         cfg_set;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic [1:0][15:0] cfg_win_start;
  logic [1:0][15:0] cfg_win_end;
  logic [1:0]   cfg_win_wrap;
  logic [1:0]   cfg_win_all;

  logic [3:0]        cl_out_valid;
  logic [3:0][511:0] cl_out_data;
  logic [3:0][15:0]  cl_out_strb;
  logic [3:0][19:0]  cl_out_count;
  logic [3:0][15:0]  cl_out_seq;
  logic [3:0][1:0]   cl_out_nvert;
  logic [3:0]        cl_out_last;
  logic [3:0]        cl_out_credit;

  // Partition scan outputs are left open until the chains are stitched in
  // the netlist.
  /* verilator lint_off PINCONNECTEMPTY */
  so_cluster u_cluster0 (
    .clk           (clk),
    .rst_n         (rst_cl_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (),
    .att_valid     (cl0_valid),
    .att_ready     (cl0_ready),
    .att_data      (cl0_data),
    .att_seq       (cl0_seq),
    .att_draw      (cl0_draw),
    .att_last_attr (cl0_last_attr),
    .att_last_vtx  (cl0_last_vtx),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_win_start (cfg_win_start),
    .cfg_win_end   (cfg_win_end),
    .cfg_win_wrap  (cfg_win_wrap),
    .cfg_win_all   (cfg_win_all),
    .out_valid     (cl_out_valid[0]),
    .out_data      (cl_out_data[0]),
    .out_strb      (cl_out_strb[0]),
    .out_count     (cl_out_count[0]),
    .out_seq       (cl_out_seq[0]),
    .out_nvert     (cl_out_nvert[0]),
    .out_last      (cl_out_last[0]),
    .out_credit    (cl_out_credit[0])
  );

  so_cluster u_cluster1 (
    .clk           (clk),
    .rst_n         (rst_cl_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (),
    .att_valid     (cl1_valid),
    .att_ready     (cl1_ready),
    .att_data      (cl1_data),
    .att_seq       (cl1_seq),
    .att_draw      (cl1_draw),
    .att_last_attr (cl1_last_attr),
    .att_last_vtx  (cl1_last_vtx),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_win_start (cfg_win_start),
    .cfg_win_end   (cfg_win_end),
    .cfg_win_wrap  (cfg_win_wrap),
    .cfg_win_all   (cfg_win_all),
    .out_valid     (cl_out_valid[1]),
    .out_data      (cl_out_data[1]),
    .out_strb      (cl_out_strb[1]),
    .out_count     (cl_out_count[1]),
    .out_seq       (cl_out_seq[1]),
    .out_nvert     (cl_out_nvert[1]),
    .out_last      (cl_out_last[1]),
    .out_credit    (cl_out_credit[1])
  );

  so_cluster u_cluster2 (
    .clk           (clk),
    .rst_n         (rst_cl_q[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (),
    .att_valid     (cl2_valid),
    .att_ready     (cl2_ready),
    .att_data      (cl2_data),
    .att_seq       (cl2_seq),
    .att_draw      (cl2_draw),
    .att_last_attr (cl2_last_attr),
    .att_last_vtx  (cl2_last_vtx),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_win_start (cfg_win_start),
    .cfg_win_end   (cfg_win_end),
    .cfg_win_wrap  (cfg_win_wrap),
    .cfg_win_all   (cfg_win_all),
    .out_valid     (cl_out_valid[2]),
    .out_data      (cl_out_data[2]),
    .out_strb      (cl_out_strb[2]),
    .out_count     (cl_out_count[2]),
    .out_seq       (cl_out_seq[2]),
    .out_nvert     (cl_out_nvert[2]),
    .out_last      (cl_out_last[2]),
    .out_credit    (cl_out_credit[2])
  );

  so_cluster u_cluster3 (
    .clk           (clk),
    .rst_n         (rst_cl_q[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (),
    .att_valid     (cl3_valid),
    .att_ready     (cl3_ready),
    .att_data      (cl3_data),
    .att_seq       (cl3_seq),
    .att_draw      (cl3_draw),
    .att_last_attr (cl3_last_attr),
    .att_last_vtx  (cl3_last_vtx),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_win_start (cfg_win_start),
    .cfg_win_end   (cfg_win_end),
    .cfg_win_wrap  (cfg_win_wrap),
    .cfg_win_all   (cfg_win_all),
    .out_valid     (cl_out_valid[3]),
    .out_data      (cl_out_data[3]),
    .out_strb      (cl_out_strb[3]),
    .out_count     (cl_out_count[3]),
    .out_seq       (cl_out_seq[3]),
    .out_nvert     (cl_out_nvert[3]),
    .out_last      (cl_out_last[3]),
    .out_credit    (cl_out_credit[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Command decoder
  // ---------------------------------------------------------------------------

  logic         dq_valid;
  logic         dq_ready;
  logic [15:0]  dq_draw;
  logic         dq_set;
  logic [15:0]  dq_first_seq;
  logic [31:0]  dq_count;

  logic         decided;
  logic         drained;

  logic         sw_valid;
  logic         sw_set;
  logic [1:0]   sw_buffer;
  logic [11:0]  sw_stride;

  logic         bs_valid;
  logic [1:0]   bs_buffer;
  logic         bs_enable;
  logic [39:2]  bs_addr;
  logic [31:0]  bs_limit;
  logic [31:0]  bs_remain;

  logic         mode_valid;
  logic         mode_independent;
  logic         cr_valid;

  logic         br_valid;
  logic         br_ready;
  logic         br_kind;
  logic [39:6]  br_addr;
  logic         cw_done;
  logic         br_taken;
  logic         barrier_done;

  so_cmd_dec u_cmd_dec (
    .clk              (clk),
    .rst_n            (rst_top_q),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cfg_valid        (cfg_valid),
    .cfg_set          (cfg_set),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_draw          (dq_draw),
    .dq_set           (dq_set),
    .dq_first_seq     (dq_first_seq),
    .dq_count         (dq_count),
    .decided          (decided),
    .drained          (drained),
    .sw_valid         (sw_valid),
    .sw_set           (sw_set),
    .sw_buffer        (sw_buffer),
    .sw_stride        (sw_stride),
    .bs_valid         (bs_valid),
    .bs_buffer        (bs_buffer),
    .bs_enable        (bs_enable),
    .bs_addr          (bs_addr),
    .bs_limit         (bs_limit),
    .bs_remain        (bs_remain),
    .mode_valid       (mode_valid),
    .mode_independent (mode_independent),
    .cr_valid         (cr_valid),
    .br_valid         (br_valid),
    .br_ready         (br_ready),
    .br_kind          (br_kind),
    .br_addr          (br_addr),
    .cw_done          (cw_done),
    .br_taken         (br_taken)
  );

  // ---------------------------------------------------------------------------
  // Reorder store
  // ---------------------------------------------------------------------------

  logic         desc_valid;
  logic         desc_ready;
  logic [15:0]  desc_seq;
  logic [1:0]   desc_nvert;
  logic         desc_set;
  logic         desc_first;
  logic         desc_last;

  logic         word_valid;
  logic         word_ready;
  logic [511:0] word_data;
  logic [15:0]  word_strb;
  logic [19:0]  word_count;
  logic         word_last;

  so_reorder u_reorder (
    .clk          (clk),
    .rst_n        (rst_top_q),
    .scan_en      (scan_en),
    .out_valid    (cl_out_valid),
    .out_data     (cl_out_data),
    .out_strb     (cl_out_strb),
    .out_count    (cl_out_count),
    .out_seq      (cl_out_seq),
    .out_nvert    (cl_out_nvert),
    .out_last     (cl_out_last),
    .out_credit   (cl_out_credit),
    .dq_valid     (dq_valid),
    .dq_ready     (dq_ready),
    .dq_draw      (dq_draw),
    .dq_set       (dq_set),
    .dq_first_seq (dq_first_seq),
    .dq_count     (dq_count),
    .win_start    (cfg_win_start),
    .win_end      (cfg_win_end),
    .win_wrap     (cfg_win_wrap),
    .win_all      (cfg_win_all),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_seq     (desc_seq),
    .desc_nvert   (desc_nvert),
    .desc_set     (desc_set),
    .desc_first   (desc_first),
    .desc_last    (desc_last),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_strb    (word_strb),
    .word_count   (word_count),
    .word_last    (word_last),
    .drained      (drained)
  );

  // ---------------------------------------------------------------------------
  // Commit loop
  // ---------------------------------------------------------------------------

  logic         rec_valid;
  logic         rec_ready;
  logic [1:0]   rec_kind;
  logic [3:0]   rec_we;
  logic [1:0]   rec_buffer;
  logic [39:2]  rec_addr;

  logic [31:0]  snap_written;
  logic [31:0]  snap_needed;
  logic [31:0]  snap_offset0;
  logic [31:0]  snap_offset1;
  logic [31:0]  snap_offset2;
  logic [31:0]  snap_offset3;
  logic         snap_halt;

  so_commit u_commit (
    .clk              (clk),
    .rst_n            (rst_top_q),
    .scan_en          (scan_en),
    .sw_valid         (sw_valid),
    .sw_set           (sw_set),
    .sw_buffer        (sw_buffer),
    .sw_stride        (sw_stride),
    .bs_valid         (bs_valid),
    .bs_buffer        (bs_buffer),
    .bs_enable        (bs_enable),
    .bs_addr          (bs_addr),
    .bs_limit         (bs_limit),
    .bs_remain        (bs_remain),
    .mode_valid       (mode_valid),
    .mode_independent (mode_independent),
    .cr_valid         (cr_valid),
    .br_valid         (br_valid),
    .br_ready         (br_ready),
    .br_kind          (br_kind),
    .br_addr          (br_addr),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_seq         (desc_seq),
    .desc_nvert       (desc_nvert),
    .desc_set         (desc_set),
    .desc_first       (desc_first),
    .desc_last        (desc_last),
    .decided          (decided),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_kind         (rec_kind),
    .rec_we           (rec_we),
    .rec_buffer       (rec_buffer),
    .rec_addr         (rec_addr),
    .snap_written     (snap_written),
    .snap_needed      (snap_needed),
    .snap_offset0     (snap_offset0),
    .snap_offset1     (snap_offset1),
    .snap_offset2     (snap_offset2),
    .snap_offset3     (snap_offset3),
    .snap_halt        (snap_halt)
  );

  // ---------------------------------------------------------------------------
  // Line combiner, line store and AXI master
  // ---------------------------------------------------------------------------

  logic         line_valid;
  logic         line_ready;
  logic [39:6]  line_addr;
  logic [511:0] line_data;
  logic [15:0]  line_strb;

  logic         store_valid;
  logic         store_ready;
  logic         store_ready_next;
  logic [39:6]  store_addr;
  logic [511:0] store_data;
  logic [15:0]  store_strb;

  logic         store_empty;
  logic         store_empty_next;
  logic         combine_idle_next;
  logic         wr_idle;
  logic         axi_err;

  so_combine u_combine (
    .clk          (clk),
    .rst_n        (rst_top_q),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_strb    (word_strb),
    .word_count   (word_count),
    .word_last    (word_last),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_kind     (rec_kind),
    .rec_we       (rec_we),
    .rec_buffer   (rec_buffer),
    .rec_addr     (rec_addr),
    .snap_written (snap_written),
    .snap_needed  (snap_needed),
    .snap_offset0 (snap_offset0),
    .snap_offset1 (snap_offset1),
    .snap_offset2 (snap_offset2),
    .snap_offset3 (snap_offset3),
    .snap_halt    (snap_halt),
    .axi_err      (axi_err),
    .store_empty  (store_empty),
    .wr_idle      (wr_idle),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_addr    (line_addr),
    .line_data    (line_data),
    .line_strb    (line_strb),
    .cw_done      (cw_done),
    .idle_next    (combine_idle_next),
    .barrier_done (barrier_done)
  );

  so_line_store u_line_store (
    .clk            (clk),
    .rst_n          (rst_top_q),
    .scan_en        (scan_en),
    .in_valid       (line_valid),
    .in_ready       (line_ready),
    .in_addr        (line_addr),
    .in_data        (line_data),
    .in_strb        (line_strb),
    .out_valid      (store_valid),
    .out_ready      (store_ready),
    .out_ready_next (store_ready_next),
    .out_addr       (store_addr),
    .out_data       (store_data),
    .out_strb       (store_strb),
    .empty          (store_empty),
    .empty_next     (store_empty_next)
  );

  so_axi_wr u_axi_wr (
    .clk               (clk),
    .rst_n             (rst_top_q),
    .rst_port_n        (rst_held_n),
    .scan_en           (scan_en),
    .line_valid        (store_valid),
    .line_ready        (store_ready),
    .line_ready_next   (store_ready_next),
    .line_addr         (store_addr),
    .line_data         (store_data),
    .line_strb         (store_strb),
    .store_empty_next  (store_empty_next),
    .combine_idle_next (combine_idle_next),
    .barrier_taken     (br_taken),
    .barrier_done      (barrier_done),
    .wr_idle           (wr_idle),
    .err               (axi_err),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_idle          (axi_idle)
  );

  // ---------------------------------------------------------------------------
  // Position bus
  // ---------------------------------------------------------------------------

  so_pos_pipe u_pos_pipe (
    .clk           (clk),
    .pos_in_valid  (pos_in_valid),
    .pos_in_data   (pos_in_data),
    .pos_out_valid (pos_out_valid),
    .pos_out_data  (pos_out_data)
  );

endmodule
