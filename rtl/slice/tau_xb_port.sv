// ----------------------------------------------------------------------------
// tau_xb_port.sv  Crossbar link send queue, credits and receive
// ----------------------------------------------------------------------------
module tau_xb_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        issue,
  input  logic        discard,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        space,
  output logic        send_idle,

  output logic        xb_tx_valid,
  output logic [63:0] xb_tx_data,
  input  logic        xb_tx_credit,

  input  logic        xb_rx_valid,
  input  logic [63:0] xb_rx_data,
  output logic        xb_rx_credit,

  output logic        rx_valid,
  output logic [63:0] rx_data
);

  // The queue must cover the reservation round trip: issue, SRAM read and read
  // register, transform, queue write and pop, about 9 cycles.
  localparam int QUEUE_DEPTH  = 12;
  localparam int CREDITS      = tau_pkg::XB_INGRESS_DEPTH;

  // ---------------------------------------------------------------------------
  // Reservations
  // ---------------------------------------------------------------------------
  logic [3:0] reserved;
  logic       pop;

  assign space = (reserved < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(issue) - 4'(pop) - 4'(discard);
    end
  end

  // ---------------------------------------------------------------------------
  // Send queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      queue_count   <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 4'(slot))),
      .test_en   (test_se),
      .gated_clk (slot_clock)
    );

    logic [63:0] slot_data;

    always_ff @(posedge slot_clock) begin
      slot_data <= push_data;
    end

    assign queue_data[slot] = slot_data;
  end

  // ---------------------------------------------------------------------------
  // Send register and credits
  // ---------------------------------------------------------------------------
  logic [3:0]  credits;
  logic        send_clock;
  logic [63:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_pointer == 4'(slot)) begin
        queue_head = queue_data[slot];
      end
    end
  end

  assign pop = (queue_count != 4'd0) && (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 4'(CREDITS);
      xb_tx_valid <= 1'b0;
    end else begin
      credits     <= credits - 4'(pop) + 4'(xb_tx_credit);
      xb_tx_valid <= pop;
    end
  end

  tau_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (!rst_n || pop),
    .test_en   (test_se),
    .gated_clk (send_clock)
  );

  always_ff @(posedge send_clock) begin
    if (!rst_n) begin
      xb_tx_data <= 64'd0;
    end else begin
      xb_tx_data <= queue_head;
    end
  end

  assign send_idle = (reserved == 4'd0) && !xb_tx_valid && (credits == 4'(CREDITS));

  // ---------------------------------------------------------------------------
  // Receive register and credit return
  // ---------------------------------------------------------------------------
  logic receive_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid     <= 1'b0;
      xb_rx_credit <= 1'b0;
    end else begin
      rx_valid     <= xb_rx_valid;
      xb_rx_credit <= rx_valid;
    end
  end

  tau_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (xb_rx_valid),
    .test_en   (test_se),
    .gated_clk (receive_clock)
  );

  always_ff @(posedge receive_clock) begin
    rx_data <= xb_rx_data;
  end

endmodule
