// ----------------------------------------------------------------------------
// tau_merge.sv  Merge of the sorted run with the current lane
// ----------------------------------------------------------------------------
module tau_merge
  import tau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic [4:0]  age_limit,
  input  logic        run_valid,
  output logic        run_ready,
  input  logic        run_end,
  input  logic [63:0] run_entry,
  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic        cur_end,
  input  logic [63:0] cur_entry,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_end,
  output logic [63:0] out_entry,
  output logic        aged_drop,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  function automatic logic [KEY_W-1:0] key_of(input logic [63:0] entry);
    return entry[63:KEY_LSB];
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] first, input logic [7:0] second);
    return (first > second) ? first : second;
  endfunction

  function automatic logic [7:0] saturating_sum(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] total;
    total = {1'b0, first} + {1'b0, second};
    return total[8] ? 8'hFF : total[7:0];
  endfunction

  // Two prior entries of one voxel keep the lower age
  function automatic logic [63:0] combine_prior(input logic [63:0] first, input logic [63:0] second);
    logic [3:0] age;
    age = (first[9:6] < second[9:6]) ? first[9:6] : second[9:6];
    return {first[63:34],
            maximum(first[33:26], second[33:26]),
            maximum(first[25:18], second[25:18]),
            saturating_sum(first[17:10], second[17:10]),
            age,
            first[5:0] | second[5:0]};
  endfunction

  function automatic logic [63:0] combine_match(input logic [63:0] prior, input logic [63:0] current);
    return {prior[63:34],
            maximum(prior[33:26], current[33:26]),
            maximum(prior[25:18], current[25:18]),
            saturating_sum(prior[17:10], current[17:10]),
            4'd0,
            prior[5:0] | current[5:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic        run_head_valid;
  logic        run_head_end;
  logic [63:0] run_head_entry;
  logic        run_next_valid;
  logic        run_next_end;
  logic [63:0] run_next_entry;
  logic        run_closed;
  logic        run_accept;
  logic        run_pop;

  logic        cur_head_valid;
  logic        cur_head_end;
  logic [63:0] cur_head_entry;
  logic        cur_next_valid;
  logic        cur_next_end;
  logic [63:0] cur_next_entry;
  logic        cur_closed;
  logic        cur_accept;
  logic        cur_pop;

  logic        prior_valid;
  logic        prior_end;
  logic [63:0] prior_entry;

  logic        skid_valid;
  logic        skid_end;
  logic [63:0] skid_entry;
  logic        end_taken;

  // --------------------------------------------------------------------------
  // Run input: head and next registers
  // --------------------------------------------------------------------------
  // Ready comes from registers only. An input closes after its end beat and
  // reopens when the output end beat is taken.
  assign run_ready  = !run_next_valid && !run_closed;
  assign run_accept = run_valid && run_ready;

  logic run_remaining;
  logic run_head_load;
  logic run_next_load;
  logic clk_run_head;
  logic clk_run_next;

  assign run_remaining = run_pop ? run_next_valid : run_head_valid;
  assign run_head_load = (run_pop && run_next_valid) || (run_accept && !run_remaining);
  assign run_next_load = run_accept && run_remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_head_valid <= 1'b0;
      run_head_end   <= 1'b0;
      run_next_valid <= 1'b0;
      run_next_end   <= 1'b0;
      run_closed     <= 1'b0;
    end else begin
      run_head_valid <= run_remaining || run_accept;
      run_next_valid <= (run_next_valid && !run_pop) || run_next_load;
      if (run_head_load) begin
        run_head_end <= run_next_valid ? run_next_end : run_end;
      end
      if (run_next_load) begin
        run_next_end <= run_end;
      end
      run_closed <= (run_closed || (run_accept && run_end)) && !end_taken;
    end
  end

  tau_clock_gate u_gate_run_head (
    .clk       (clk),
    .enable    (run_head_load),
    .test_en   (test_se),
    .gated_clk (clk_run_head)
  );

  tau_clock_gate u_gate_run_next (
    .clk       (clk),
    .enable    (run_next_load),
    .test_en   (test_se),
    .gated_clk (clk_run_next)
  );

  // While next is valid the input is not ready, so the head can only load
  // from next. The select therefore comes from a register.
  always_ff @(posedge clk_run_head) begin
    run_head_entry <= run_next_valid ? run_next_entry : run_entry;
  end

  always_ff @(posedge clk_run_next) begin
    run_next_entry <= run_entry;
  end

  // --------------------------------------------------------------------------
  // Current input: head and next registers
  // --------------------------------------------------------------------------
  assign cur_ready  = !cur_next_valid && !cur_closed;
  assign cur_accept = cur_valid && cur_ready;

  logic cur_remaining;
  logic cur_head_load;
  logic cur_next_load;
  logic clk_cur_head;
  logic clk_cur_next;

  assign cur_remaining = cur_pop ? cur_next_valid : cur_head_valid;
  assign cur_head_load = (cur_pop && cur_next_valid) || (cur_accept && !cur_remaining);
  assign cur_next_load = cur_accept && cur_remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_head_valid <= 1'b0;
      cur_head_end   <= 1'b0;
      cur_next_valid <= 1'b0;
      cur_next_end   <= 1'b0;
      cur_closed     <= 1'b0;
    end else begin
      cur_head_valid <= cur_remaining || cur_accept;
      cur_next_valid <= (cur_next_valid && !cur_pop) || cur_next_load;
      if (cur_head_load) begin
        cur_head_end <= cur_next_valid ? cur_next_end : cur_end;
      end
      if (cur_next_load) begin
        cur_next_end <= cur_end;
      end
      cur_closed <= (cur_closed || (cur_accept && cur_end)) && !end_taken;
    end
  end

  tau_clock_gate u_gate_cur_head (
    .clk       (clk),
    .enable    (cur_head_load),
    .test_en   (test_se),
    .gated_clk (clk_cur_head)
  );

  tau_clock_gate u_gate_cur_next (
    .clk       (clk),
    .enable    (cur_next_load),
    .test_en   (test_se),
    .gated_clk (clk_cur_next)
  );

  always_ff @(posedge clk_cur_head) begin
    cur_head_entry <= cur_next_valid ? cur_next_entry : cur_entry;
  end

  always_ff @(posedge clk_cur_next) begin
    cur_next_entry <= cur_entry;
  end

  // --------------------------------------------------------------------------
  // Combining of equal keys in the run
  // --------------------------------------------------------------------------
  // The prior register collects every run entry of one key. It is complete
  // once the run head holds another key or the end beat.
  logic same_key_run;
  logic prior_fill;
  logic prior_combine;
  logic prior_complete;
  logic prior_consume;
  logic prior_load;
  logic clk_prior;

  assign same_key_run   = key_of(run_head_entry) == key_of(prior_entry);
  assign prior_fill     = !prior_valid && run_head_valid;
  assign prior_combine  = prior_valid && !prior_end && run_head_valid && !run_head_end && same_key_run;
  assign prior_complete = prior_valid && (prior_end || (run_head_valid && (run_head_end || !same_key_run)));
  assign prior_load     = prior_fill || prior_combine || (prior_consume && !prior_end);
  assign run_pop        = prior_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_valid <= 1'b0;
      prior_end   <= 1'b0;
    end else begin
      if (prior_consume && prior_end) begin
        prior_valid <= 1'b0;
        prior_end   <= 1'b0;
      end else if (prior_fill || prior_consume) begin
        prior_valid <= 1'b1;
        prior_end   <= run_head_end;
      end
    end
  end

  tau_clock_gate u_gate_prior (
    .clk       (clk),
    .enable    (prior_load),
    .test_en   (test_se),
    .gated_clk (clk_prior)
  );

  always_ff @(posedge clk_prior) begin
    prior_entry <= prior_combine ? combine_prior(prior_entry, run_head_entry) : run_head_entry;
  end

  // --------------------------------------------------------------------------
  // Compare and advance
  // --------------------------------------------------------------------------
  logic       key_less;
  logic       key_equal;
  logic       take_end;
  logic       take_prior;
  logic       take_match;
  logic       take_current;
  logic       advance;
  logic [4:0] age_next;
  logic [4:0] age_bound;
  logic       too_old;
  logic       push;
  logic       drop;

  assign key_less  = key_of(prior_entry) < key_of(cur_head_entry);
  assign key_equal = key_of(prior_entry) == key_of(cur_head_entry);

  assign take_end     = prior_end && cur_head_end;
  assign take_prior   = !prior_end && (cur_head_end || key_less);
  assign take_match   = !prior_end && !cur_head_end && key_equal;
  assign take_current = !cur_head_end && (prior_end || (!key_less && !key_equal));

  // The age is incremented in 5 bits, so age 15 never wraps to 0
  assign age_next  = {1'b0, prior_entry[9:6]} + 5'd1;
  assign age_bound = (age_limit > 5'd16) ? 5'd16 : age_limit;
  assign too_old   = age_next >= age_bound;

  // Every decision needs a free output slot, even a drop
  assign advance       = prior_complete && cur_head_valid && !skid_valid;
  assign prior_consume = advance && (take_prior || take_match || take_end);
  assign cur_pop       = advance && (take_current || take_match || take_end);
  assign drop          = advance && take_prior && too_old;
  assign push          = advance && !(take_prior && too_old);

  logic [63:0] result_entry;

  always_comb begin
    if (take_match) begin
      result_entry = combine_match(prior_entry, cur_head_entry);
    end else if (take_prior) begin
      result_entry = {prior_entry[63:10], age_next[3:0], prior_entry[5:0]};
    end else if (take_current) begin
      result_entry = {cur_head_entry[63:10], 4'd0, cur_head_entry[5:0]};
    end else begin
      result_entry = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Output register and skid register
  // --------------------------------------------------------------------------
  logic out_load;
  logic skid_load;
  logic clk_out;
  logic clk_skid;

  assign out_load  = (skid_valid && out_ready) || (push && (!out_valid || out_ready));
  assign skid_load = push && out_valid && !out_ready;
  assign end_taken = out_valid && out_ready && out_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_end    <= 1'b0;
      skid_valid <= 1'b0;
      skid_end   <= 1'b0;
      aged_drop  <= 1'b0;
      busy       <= 1'b0;
    end else begin
      out_valid  <= push || skid_valid || (out_valid && !out_ready);
      skid_valid <= skid_load || (skid_valid && !out_ready);
      if (out_load) begin
        out_end <= skid_valid ? skid_end : take_end;
      end
      if (skid_load) begin
        skid_end <= take_end;
      end
      aged_drop <= drop;
      busy      <= (busy || run_accept || cur_accept) && !end_taken;
    end
  end

  tau_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .test_en   (test_se),
    .gated_clk (clk_out)
  );

  tau_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .test_en   (test_se),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_out) begin
    out_entry <= skid_valid ? skid_entry : result_entry;
  end

  always_ff @(posedge clk_skid) begin
    skid_entry <= result_entry;
  end

endmodule
