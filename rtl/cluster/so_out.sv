// =============================================================================
// so_out.sv : output word assembly and credit count
// =============================================================================

module so_out
  import so_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // placed lanes of the four packers
  input  logic [3:0][15:0]               write_enable,
  input  logic [3:0][LANES-1:0][31:0]    lane_data,

  // word description from the sequencer
  input  logic                           word_end,
  input  logic [3:0][4:0]                word_count,
  input  logic [15:0]                    word_seq,
  input  logic [1:0]                     word_nvert,
  input  logic                           word_last,

  // credits
  input  logic                           word_reserve,
  output logic                           credit_ok,

  // partition output
  output logic                           out_valid,
  output logic [511:0]                   out_data,
  output logic [15:0]                    out_strb,
  output logic [19:0]                    out_count,
  output logic [15:0]                    out_seq,
  output logic [1:0]                     out_nvert,
  output logic                           out_last,
  input  logic                           out_credit
);

  logic               rst_q;
  logic [15:0]        hit;
  logic [15:0][31:0]  merged;
  logic [15:0][31:0]  data_q;
  logic [15:0]        strb_q;
  logic               valid_q;
  logic [19:0]        count_q;
  logic [15:0]        seq_q;
  logic [1:0]         nvert_q;
  logic               last_q;
  logic               credit_in_q;
  logic [6:0]         credit_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // merge the packers
  for (genvar q = 0; q < 16; q++) begin : g_dword
    assign hit[q] = write_enable[0][q] | write_enable[1][q]
                  | write_enable[2][q] | write_enable[3][q];
    assign merged[q] = ({32{write_enable[0][q]}} & lane_data[0][q % LANES])
                     | ({32{write_enable[1][q]}} & lane_data[1][q % LANES])
                     | ({32{write_enable[2][q]}} & lane_data[2][q % LANES])
                     | ({32{write_enable[3][q]}} & lane_data[3][q % LANES]);
  end

  // word assembly, which is also the output register
  for (genvar q = 0; q < 16; q++) begin : g_data
    always_ff @(posedge clk) begin
      if (hit[q]) begin
        data_q[q] <= merged[q];
      end
    end
  end

  // Strobes of a sent word clear on the next edge unless the next word
  // writes them, so unwritten dwords of a word always read as strobe 0.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      strb_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      strb_q  <= hit | (strb_q & ~{16{valid_q}});
      valid_q <= word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_end) begin
      count_q <= word_count;
      seq_q   <= word_seq;
      nvert_q <= word_nvert;
      last_q  <= word_last;
    end
  end

  // credits, taken when the sequencer opens a word
  logic [6:0] credit_next;
  logic       credit_ok_q;

  assign credit_next = credit_q - 7'(word_reserve) + 7'(credit_in_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_in_q <= 1'b0;
      credit_q    <= 7'(OUT_CREDITS);
      credit_ok_q <= 1'b1;
    end else begin
      credit_in_q <= out_credit;
      credit_q    <= credit_next;
      credit_ok_q <= credit_next != 0;
    end
  end

  assign credit_ok = credit_ok_q;

  assign out_valid = valid_q & rst_q;
  assign out_data  = data_q;
  assign out_strb  = strb_q;
  assign out_count = count_q;
  assign out_seq   = seq_q;
  assign out_nvert = nvert_q;
  assign out_last  = last_q;

endmodule
