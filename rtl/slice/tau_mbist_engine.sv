// ----------------------------------------------------------------------------
// tau_mbist_engine.sv  March C- sequencer and comparators
// ----------------------------------------------------------------------------
module tau_mbist_engine (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          mbist_start,
  input  logic          mbist_buffer,
  input  logic          mbist_abort,
  output logic          mbist_busy,
  output logic          mbist_done,
  output logic [15:0]   mbist_fail,

  output logic          ram_buffer,
  output logic          ram_enable,
  output logic          ram_write,
  output logic [7:0]    ram_address,
  output logic          ram_data,
  input  logic [1023:0] ram_read_data
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // Element 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0),
  // 5 up(r0). Data 0 is the all-zero word and data 1 the all-one word.
  localparam int LAST_ELEMENT = 5;

  logic [2:0] element;
  logic       second_operation;
  logic [7:0] address;
  logic       running;

  logic       two_operations;
  logic       descending;
  logic       read_value;
  logic       operation_read;
  logic       operation_data;
  logic       last_address;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign read_value     = (element == 3'd2) || (element == 3'd4);

  assign operation_read = (element != 3'd0) && !second_operation;
  assign operation_data = operation_read ? read_value : (element != 3'd0) && !read_value;
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= 8'd0;
    end else if (mbist_abort) begin
      running <= 1'b0;
    end else if (mbist_start) begin
      running          <= 1'b1;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= 8'd0;
    end else if (running) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (last_address) begin
          if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
          end
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  logic compare_enable;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable     <= 1'b0;
      ram_write      <= 1'b0;
      ram_address    <= 8'd0;
      ram_data       <= 1'b0;
      compare_enable <= 1'b0;
      expected       <= 1'b0;
    end else begin
      ram_enable     <= running && !mbist_abort;
      ram_write      <= !operation_read;
      ram_address    <= address;
      ram_data       <= operation_data;
      compare_enable <= ram_enable && !ram_write && !mbist_abort;
      expected       <= ram_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
    end else if (mbist_abort) begin
      mbist_busy <= 1'b0;
    end else if (mbist_start) begin
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
    end else if (mbist_busy && !running && !ram_enable && !compare_enable) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparators
  // ---------------------------------------------------------------------------
  logic tested_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tested_buffer <= 1'b0;
    end else if (mbist_start) begin
      tested_buffer <= mbist_buffer;
    end
  end

  // The macro enables take the buffer held at start, not the port, which
  // would otherwise reach every macro enable in the cycle it arrives.
  assign ram_buffer = tested_buffer;

  for (genvar macro = 0; macro < 16; macro++) begin : g_compare
    logic mismatch;

    // Reduce first and select by the expected value last, to keep the
    // expected bit off 1024 comparator inputs.
    assign mismatch = expected ? !(&ram_read_data[64*macro +: 64]) : |ram_read_data[64*macro +: 64];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mbist_fail[macro] <= 1'b0;
      end else if (mbist_start && (mbist_buffer == 1'(macro / 8))) begin
        mbist_fail[macro] <= 1'b0;
      end else if (compare_enable && (tested_buffer == 1'(macro / 8)) && mismatch) begin
        mbist_fail[macro] <= 1'b1;
      end
    end
  end

endmodule
