// ----------------------------------------------------------------------------
// tau_slice_link.sv  Register stage between frame control and one slice
// ----------------------------------------------------------------------------
module tau_slice_link (
  input  logic        clk,
  input  logic        rst_n,

  // Hub side, control and configuration
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        ctl_start,
  input  logic        ctl_release,
  input  logic [3:0]  ctl_stat_sel,
  input  logic        mbist_start,
  input  logic        mbist_buffer,
  input  logic        mbist_abort,
  input  logic        mbist_clear,

  // Hub side, status
  output logic        ctl_sent,
  output logic        ctl_rx_idle,
  output logic        ctl_done,
  output logic [15:0] ctl_stat_data,
  output logic        ctl_flag_overflow,
  output logic        ctl_flag_order,
  output logic        ctl_flag_merge,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [15:0] mbist_fail,
  output logic        mbist_fail_any,

  // Slice side, control and configuration
  output logic        slice_cfg_valid,
  output logic [4:0]  slice_cfg_addr,
  output logic [31:0] slice_cfg_data,
  output logic        slice_ctl_start,
  output logic        slice_ctl_release,
  output logic [3:0]  slice_ctl_stat_sel,
  output logic        slice_mbist_start,
  output logic        slice_mbist_buffer,
  output logic        slice_mbist_abort,
  output logic        slice_mbist_clear,

  // Slice side, status
  input  logic        slice_ctl_sent,
  input  logic        slice_ctl_rx_idle,
  input  logic        slice_ctl_done,
  input  logic [15:0] slice_ctl_stat_data,
  input  logic        slice_ctl_flag_overflow,
  input  logic        slice_ctl_flag_order,
  input  logic        slice_ctl_flag_merge,
  input  logic        slice_mbist_busy,
  input  logic        slice_mbist_done,
  input  logic [15:0] slice_mbist_fail
);

  // --------------------------------------------------------------------------
  // Towards the slice
  // --------------------------------------------------------------------------
  // Every signal takes exactly one stage, so configuration writes still
  // arrive ahead of the start pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cfg_valid    <= 1'b0;
      slice_cfg_addr     <= '0;
      slice_cfg_data     <= '0;
      slice_ctl_start    <= 1'b0;
      slice_ctl_release  <= 1'b0;
      slice_ctl_stat_sel <= '0;
      slice_mbist_start  <= 1'b0;
      slice_mbist_buffer <= 1'b0;
      slice_mbist_abort  <= 1'b0;
      slice_mbist_clear  <= 1'b0;
    end else begin
      slice_cfg_valid    <= cfg_valid;
      slice_cfg_addr     <= cfg_addr;
      slice_cfg_data     <= cfg_data;
      slice_ctl_start    <= ctl_start;
      slice_ctl_release  <= ctl_release;
      slice_ctl_stat_sel <= ctl_stat_sel;
      slice_mbist_start  <= mbist_start;
      slice_mbist_buffer <= mbist_buffer;
      slice_mbist_abort  <= mbist_abort;
      slice_mbist_clear  <= mbist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Towards frame control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_sent          <= 1'b0;
      ctl_rx_idle       <= 1'b0;
      ctl_done          <= 1'b0;
      ctl_stat_data     <= '0;
      ctl_flag_overflow <= 1'b0;
      ctl_flag_order    <= 1'b0;
      ctl_flag_merge    <= 1'b0;
      mbist_busy        <= 1'b0;
      mbist_done        <= 1'b0;
      mbist_fail        <= '0;
      mbist_fail_any    <= 1'b0;
    end else begin
      ctl_sent          <= slice_ctl_sent;
      ctl_rx_idle       <= slice_ctl_rx_idle;
      ctl_done          <= slice_ctl_done;
      ctl_stat_data     <= slice_ctl_stat_data;
      ctl_flag_overflow <= slice_ctl_flag_overflow;
      ctl_flag_order    <= slice_ctl_flag_order;
      ctl_flag_merge    <= slice_ctl_flag_merge;
      mbist_busy        <= slice_mbist_busy;
      mbist_done        <= slice_mbist_done;
      mbist_fail        <= slice_mbist_fail;
      mbist_fail_any    <= |slice_mbist_fail;
    end
  end

endmodule
