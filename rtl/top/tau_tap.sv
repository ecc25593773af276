// ----------------------------------------------------------------------------
// tau_tap.sv  IEEE 1149.1 test access port with BIST registers
// ----------------------------------------------------------------------------
module tau_tap #(
  parameter int SLICES = 8
) (
  input  logic                 test_clk,
  input  logic                 test_trst_n,
  input  logic                 test_tms,
  input  logic                 test_tdi,
  input  logic                 test_se,
  output logic                 test_tdo,

  // BIST command and status
  output logic                 mbist_command,
  input  logic                 status_done,
  input  logic                 status_pass,
  input  logic                 status_refused,
  input  logic [16*SLICES-1:0] status_fail
);

  // --------------------------------------------------------------------------
  // Instructions and register values
  // --------------------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CMD    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h17A0_1001;
  localparam int          STATUS_BITS     = 131;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t                 state_q;
  state_t                 state_next;
  logic [3:0]             ir_shift_q;
  logic [3:0]             ir_next;
  logic [3:0]             ir_q;
  logic [STATUS_BITS-1:0] dr_shift_q;
  logic [STATUS_BITS-1:0] dr_next;
  logic [STATUS_BITS-1:0] status_value;
  logic                   dr_enable;
  logic                   dr_out_next;
  logic                   dr_clk;
  logic                   tdo_q;
  logic                   command_q;
  logic                   done_sync;
  logic                   refused_sync;

  // --------------------------------------------------------------------------
  // Controller state
  // --------------------------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = test_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = test_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = test_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = test_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = test_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = test_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = test_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = test_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = test_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = test_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = test_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = test_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = test_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge test_clk or negedge test_trst_n) begin
    if (!test_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always_comb begin
    ir_next = ir_shift_q;
    if (state_q == CAPTURE_IR) begin
      ir_next = IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_next = {test_tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge test_clk or negedge test_trst_n) begin
    if (!test_trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else begin
      ir_shift_q <= ir_next;
    end
  end

  // The instruction is updated on the falling edge, as the standard requires.
  always_ff @(negedge test_clk or negedge test_trst_n) begin
    if (!test_trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // --------------------------------------------------------------------------
  // BIST status
  // --------------------------------------------------------------------------
  tau_sync u_sync_done (
    .clk      (test_clk),
    .data_in  (status_done),
    .data_out (done_sync)
  );

  tau_sync u_sync_refused (
    .clk      (test_clk),
    .data_in  (status_refused),
    .data_out (refused_sync)
  );

  // Pass and the fail map are held while done is high, so they are taken
  // only when the synchronized done is seen.
  always_comb begin
    status_value    = '0;
    status_value[0] = done_sync;
    status_value[1] = done_sync && status_pass;
    status_value[2] = refused_sync;
    if (done_sync) begin
      status_value[3 +: 16*SLICES] = status_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  always_comb begin
    dr_next = dr_shift_q;
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_next = {{(STATUS_BITS - 32){1'b0}}, IDCODE_VALUE};
        IR_MBIST_STATUS: dr_next = status_value;
        default:         dr_next = '0;
      endcase
    end else begin
      case (ir_q)
        IR_IDCODE:       dr_next = {dr_shift_q[STATUS_BITS-1:32], test_tdi, dr_shift_q[31:1]};
        IR_MBIST_STATUS: dr_next = {test_tdi, dr_shift_q[STATUS_BITS-1:1]};
        default:         dr_next = {dr_shift_q[STATUS_BITS-1:1], test_tdi};
      endcase
    end
  end

  assign dr_enable = state_q == CAPTURE_DR || state_q == SHIFT_DR;

  tau_clock_gate u_dr_gate (
    .clk       (test_clk),
    .enable    (dr_enable),
    .test_en   (test_se),
    .gated_clk (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge test_trst_n) begin
    if (!test_trst_n) begin
      dr_shift_q <= '0;
    end else begin
      dr_shift_q <= dr_next;
    end
  end

  // --------------------------------------------------------------------------
  // BIST command
  // --------------------------------------------------------------------------
  // High for one test clock period after Update-DR, which the core clock
  // samples many times over.
  always_ff @(negedge test_clk or negedge test_trst_n) begin
    if (!test_trst_n) begin
      command_q <= 1'b0;
    end else begin
      command_q <= state_q == UPDATE_DR && ir_q == IR_MBIST_CMD && dr_shift_q[0];
    end
  end

  assign mbist_command = command_q;

  // --------------------------------------------------------------------------
  // Test data output
  // --------------------------------------------------------------------------
  // TDO is launched on the rising edge and the SoC's TAP retimes it to the
  // falling edge at the chip's pin. The register takes the bit that the next
  // state shifts out, so the retimed TDO carries each bit in the same test
  // clock period as a falling-edge TDO would.
  assign dr_out_next = dr_enable ? dr_next[0] : dr_shift_q[0];

  always_ff @(posedge test_clk or negedge test_trst_n) begin
    if (!test_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      tdo_q <= ir_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo_q <= dr_out_next;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign test_tdo = tdo_q;

endmodule
