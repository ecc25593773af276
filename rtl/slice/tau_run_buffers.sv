// ----------------------------------------------------------------------------
// tau_run_buffers.sv  Two run buffers of eight SRAM macros
// ----------------------------------------------------------------------------
module tau_run_buffers (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_se,

  input  logic          read_buffer,
  input  logic          read_enable,
  input  logic [10:0]   read_address,
  output logic          read_busy,
  output logic          read_valid,
  output logic [63:0]   read_data,

  input  logic          write_enable,
  input  logic [10:0]   write_address,
  input  logic [63:0]   write_data,

  input  logic          mbist_busy,
  input  logic          mbist_buffer,
  input  logic          mbist_enable,
  input  logic          mbist_write,
  input  logic [7:0]    mbist_address,
  input  logic          mbist_data,
  output logic [1023:0] mbist_read_data
);

  // ---------------------------------------------------------------------------
  // Macro inputs
  // ---------------------------------------------------------------------------
  logic [15:0] macro_enable;
  logic [15:0] macro_write;
  logic [7:0]  buffer_address [2];
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data [16];

  assign macro_write_data = mbist_busy ? {64{mbist_data}} : write_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic        is_read;
    logic        access_enable;
    logic [10:0] access_address;

    assign is_read        = (read_buffer == 1'(buffer));
    assign access_enable  = is_read ? read_enable : write_enable;
    assign access_address = is_read ? read_address : write_address;

    assign buffer_address[buffer] = mbist_busy ? mbist_address : access_address[7:0];

    for (genvar macro = 0; macro < 8; macro++) begin : g_select
      always_comb begin
        if (mbist_busy) begin
          macro_enable[8*buffer+macro] = mbist_enable && (mbist_buffer == 1'(buffer));
          macro_write[8*buffer+macro]  = mbist_write;
        end else begin
          macro_enable[8*buffer+macro] = access_enable && (access_address[10:8] == 3'(macro));
          macro_write[8*buffer+macro]  = !is_read;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < 16; index++) begin : g_bank
    tau_sram u_bank (
      .clk   (clk),
      .ce    (macro_enable[index]),
      .we    (macro_write[index]),
      .addr  (buffer_address[index / 8]),
      .wdata (macro_write_data),
      .rdata (macro_read_data[index])
    );

    assign mbist_read_data[64*index +: 64] = macro_read_data[index];
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  logic       access_valid;
  logic [3:0] access_select;
  logic       read_data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      access_valid <= read_enable && !mbist_busy;
      read_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      access_select <= {read_buffer, read_address[10:8]};
    end
  end

  tau_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_valid),
    .test_en   (test_se),
    .gated_clk (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= macro_read_data[access_select];
  end

  assign read_busy = access_valid || read_valid;

endmodule
