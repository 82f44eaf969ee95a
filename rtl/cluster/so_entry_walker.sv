// =============================================================================
// so_entry_walker.sv : one buffer's declaration entries, in table order
// =============================================================================

// The walker runs round its list without a break at the end, so the first
// entry of the next vertex is already waiting when a vertex ends.  Two entries
// are held, so that one can be used every cycle.  The one-hot position of the
// entry to fetch is kept in a register to keep the fetch shallow.
module so_entry_walker (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               restart,
  input  logic               reload,
  input  logic [31:0]        mask,
  input  logic [31:0][10:0]  entries,
  input  logic               pop,
  output logic               entry_valid,
  output logic [10:0]        entry,
  output logic               entry_last
);

  logic [31:0] mask_q;
  logic [31:0] first_q;
  logic [31:0] remain_q;
  logic [31:0] hot_q;
  logic        current_valid_q;
  logic [10:0] current_q;
  logic        current_last_q;
  logic        next_valid_q;
  logic [10:0] next_q;
  logic        next_last_q;

  function automatic logic [31:0] lowest(input logic [31:0] bits);
    logic [31:0] below;
    below = bits;
    for (int level = 0; level < 5; level++) begin
      below = below | (below << (1 << level));
    end
    return bits & ~(below << 1);
  endfunction

  // fetch
  logic [31:0] rest;
  logic [10:0] fetched;
  logic        fetched_last;
  logic        fetched_valid;

  always_comb begin
    rest    = remain_q & ~hot_q;
    fetched = '0;
    for (int e = 0; e < 32; e++) begin
      fetched = fetched | ({11{hot_q[e]}} & entries[e]);
    end
    fetched_last  = rest == 0;
    fetched_valid = hot_q != 0;
  end

  // next position, wrapping to the list start
  logic [31:0] rest_hot;
  logic [31:0] mask_hot;

  assign rest_hot = lowest(rest);
  assign mask_hot = lowest(mask);

  // The list and its first entry are copied when a new set reloads the
  // walker, so the wrap needs neither the set select nor a priority search.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mask_q  <= '0;
      first_q <= '0;
    end else if (reload) begin
      mask_q  <= mask;
      first_q <= mask_hot;
    end
  end

  // two-entry window
  logic shifted_valid;
  logic fetch;

  assign shifted_valid = pop ? next_valid_q : current_valid_q;
  assign fetch         = !shifted_valid || pop || !next_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      remain_q        <= '0;
      hot_q           <= '0;
      current_valid_q <= 1'b0;
      next_valid_q    <= 1'b0;
    end else if (restart) begin
      remain_q        <= reload ? mask : mask_q;
      hot_q           <= reload ? mask_hot : first_q;
      current_valid_q <= 1'b0;
      next_valid_q    <= 1'b0;
    end else begin
      if (pop) begin
        current_valid_q <= next_valid_q;
        next_valid_q    <= 1'b0;
      end
      if (!shifted_valid) begin
        current_valid_q <= fetched_valid;
      end else if (fetch) begin
        next_valid_q    <= fetched_valid;
      end
      if (fetch) begin
        remain_q <= fetched_last ? mask_q : rest;
        hot_q    <= fetched_last ? first_q : rest_hot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_q      <= next_q;
      current_last_q <= next_last_q;
    end
    if (!shifted_valid) begin
      current_q      <= fetched;
      current_last_q <= fetched_last;
    end else if (fetch) begin
      next_q         <= fetched;
      next_last_q    <= fetched_last;
    end
  end

  assign entry_valid = current_valid_q;
  assign entry       = current_q;
  assign entry_last  = current_last_q;

endmodule
