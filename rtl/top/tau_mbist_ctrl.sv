// ----------------------------------------------------------------------------
// tau_mbist_ctrl.sv  Memory BIST schedule and result collection
// ----------------------------------------------------------------------------
module tau_mbist_ctrl #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic                 test_trst_n,

  // Arbitration in frame control
  input  logic                 grant,
  input  logic                 refused,

  // Slice engines
  output logic                 mbist_start,
  output logic                 mbist_buffer,
  output logic                 mbist_abort,
  output logic                 mbist_clear,
  input  logic [SLICES-1:0]    slice_busy,
  input  logic [SLICES-1:0]    slice_done,
  input  logic [16*SLICES-1:0] slice_fail,
  input  logic [SLICES-1:0]    slice_fail_any,

  // Results
  output logic                 busy,
  output logic                 done,
  output logic                 pass,
  output logic                 refused_status,
  output logic [16*SLICES-1:0] fail_map
);

  // The start pulse and the slice status each pass a link register
  localparam int HOLDOFF = 6;
  localparam int SETTLE  = 4;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    CLEAR,
    ABORT
  } state_t;

  state_t      state_q;
  logic        trst_sync;
  logic        bist_select_q;
  logic        session_q;
  logic [2:0]  wait_q;
  logic        start_q;
  logic        abort_q;
  logic        clear_q;
  logic        done_q;
  logic        pass_q;
  logic        refused_q;
  logic        all_done_q;
  logic        any_busy_q;
  logic        capture;
  logic        map_clk;
  logic [16*SLICES-1:0] fail_map_q;

  // --------------------------------------------------------------------------
  // Test reset from the test access port
  // --------------------------------------------------------------------------
  tau_sync u_sync_trst (
    .clk      (clk),
    .data_in  (test_trst_n),
    .data_out (trst_sync)
  );

  // --------------------------------------------------------------------------
  // Slice status registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done_q <= 1'b0;
      any_busy_q <= 1'b0;
    end else begin
      all_done_q <= &slice_done;
      any_busy_q <= |slice_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Session sequence
  // --------------------------------------------------------------------------
  // Session 0 tests run buffer 0 of every slice at once, session 1 run
  // buffer 1. The end of each session clears every stored count.
  assign capture = state_q == CLEAR && session_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      bist_select_q <= 1'b0;
      session_q     <= 1'b0;
      wait_q        <= '0;
      start_q       <= 1'b0;
      abort_q       <= 1'b0;
      clear_q       <= 1'b0;
    end else begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      clear_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (grant) begin
            bist_select_q <= 1'b1;
            session_q     <= 1'b0;
            state_q       <= START;
          end
        end
        START: begin
          start_q <= 1'b1;
          wait_q  <= '0;
          state_q <= RUN;
        end
        RUN: begin
          if (!trst_sync) begin
            abort_q <= 1'b1;
            wait_q  <= '0;
            state_q <= ABORT;
          end else if (wait_q != 3'(HOLDOFF)) begin
            wait_q <= wait_q + 3'd1;
          end else if (all_done_q && !any_busy_q) begin
            clear_q <= 1'b1;
            state_q <= CLEAR;
          end
        end
        CLEAR: begin
          if (session_q) begin
            bist_select_q <= 1'b0;
            state_q       <= IDLE;
          end else begin
            session_q <= 1'b1;
            state_q   <= START;
          end
        end
        default: begin
          // Give the engines time to stop before the counts are cleared.
          if (wait_q == 3'(SETTLE)) begin
            clear_q       <= 1'b1;
            bist_select_q <= 1'b0;
            state_q       <= IDLE;
          end else begin
            wait_q <= wait_q + 3'd1;
          end
        end
      endcase
    end
  end

  assign mbist_start  = start_q;
  assign mbist_buffer = session_q;
  assign mbist_abort  = abort_q;
  assign mbist_clear  = clear_q;
  assign busy         = bist_select_q;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // Each slice's link register ORs its own fail bits, and the eight results
  // are ORed into a register here, because the links are spread over the
  // die. The TAP reads pass and the fail map only while its synchronized done
  // is high. Both are therefore written only at the end of a run, while done
  // is low, and never cleared, because a clear by reset or request would
  // reach them before the TAP sees done fall. pass follows done by one cycle,
  // which the TAP never sees.
  logic fail_any_q;
  logic capture_q;

  always_ff @(posedge clk) begin
    fail_any_q <= |slice_fail_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q    <= 1'b0;
      refused_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture && !grant;
      if (grant) begin
        done_q    <= 1'b0;
        refused_q <= 1'b0;
      end else if (capture) begin
        done_q <= 1'b1;
      end
      if (refused) begin
        refused_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      pass_q <= ~fail_any_q;
    end
  end

  tau_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (capture),
    .test_en   (test_se),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    fail_map_q <= slice_fail;
  end

  assign done           = done_q;
  assign pass           = pass_q;
  assign refused_status = refused_q;
  assign fail_map       = fail_map_q;

endmodule
