// ----------------------------------------------------------------------------
// tau_lane_out.sv  Skid buffer on the map lane
// ----------------------------------------------------------------------------
module tau_lane_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  input  logic [63:0] in_entry,

  output logic        map_valid,
  input  logic        map_ready,
  output logic        map_last,
  output logic [63:0] map_data,
  output logic        end_sent
);

  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        main_load;
  logic        skid_load;
  logic        main_clock;
  logic        skid_clock;

  assign in_ready  = !skid_valid;
  assign main_load = !map_valid || map_ready;
  assign skid_load = in_valid && in_ready && !main_load;
  assign end_sent  = map_valid && map_ready && map_last;

  // ---------------------------------------------------------------------------
  // Valid and last
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid  <= 1'b0;
      map_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      if (main_load) begin
        if (skid_valid) begin
          map_valid  <= 1'b1;
          map_last   <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          map_valid <= in_valid;
          map_last  <= in_valid && in_end;
        end
      end else if (skid_load) begin
        skid_valid <= 1'b1;
        skid_last  <= in_end;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  tau_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (!rst_n || (main_load && (skid_valid || in_valid))),
    .test_en   (test_se),
    .gated_clk (main_clock)
  );

  tau_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_en   (test_se),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (!rst_n) begin
      map_data <= 64'd0;
    end else if (skid_valid) begin
      map_data <= skid_data;
    end else begin
      map_data <= in_end ? 64'd0 : in_entry;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_end ? 64'd0 : in_entry;
  end

endmodule
