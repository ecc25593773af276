// ----------------------------------------------------------------------------
// tau_transform.sv  Rigid transform of a voxel key
// ----------------------------------------------------------------------------
module tau_transform
  import tau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,
  input  logic [143:0] rotation,
  input  logic [59:0]  translation,
  input  logic         in_valid,
  input  logic [63:0]  in_entry,
  output logic         out_valid,
  output logic         out_drop,
  output logic [63:0]  out_entry
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The sum of three 16 x 11-bit products and t * 128 stays inside
  // +-2^28, so every carry-save row is kept modulo 2^29.
  localparam int SUM_W     = 29;
  localparam int COORD_W   = 10;
  localparam int FIELD_W   = KEY_LSB;
  localparam int DIGITS    = 6;
  localparam int ROWS      = 3 * DIGITS + 2;
  localparam int FRACTION  = 15;

  typedef logic [SUM_W-1:0] row_t;

  // Each Booth row is stored as its value plus 2^16 and the translation row
  // as its value plus 2^26, so that no row needs sign extension. The bias
  // row takes these offsets out again.
  localparam longint BIAS = -(longint'(3) * 65536 * 1365) - (longint'(1) << 26);
  localparam row_t   BIAS_ROW = row_t'(BIAS);

  // --------------------------------------------------------------------------
  // Carry-save helpers
  // --------------------------------------------------------------------------
  function automatic int reduced_rows(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic logic [ROWS-1:0][SUM_W-1:0] compress(
    input logic [ROWS-1:0][SUM_W-1:0] rows_in,
    input int                         count
  );
    logic [ROWS-1:0][SUM_W-1:0] rows_out;
    int groups;
    groups = count / 3;
    rows_out = '0;
    for (int group = 0; group < ROWS / 3; group++) begin
      if (group < groups) begin
        rows_out[2*group]   = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
        rows_out[2*group+1] = ((rows_in[3*group] & rows_in[3*group+1])
                             | (rows_in[3*group] & rows_in[3*group+2])
                             | (rows_in[3*group+1] & rows_in[3*group+2])) << 1;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row >= 3 * groups && row < count) begin
        rows_out[2*groups + row - 3*groups] = rows_in[row];
      end
    end
    return rows_out;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: Morton decode and Booth digits
  // --------------------------------------------------------------------------
  logic [2:0][COORD_W-1:0]  coord;
  logic [2:0][12:0]         booth_bits;
  logic [2:0][DIGITS-1:0]   digit_neg;
  logic [2:0][DIGITS-1:0]   digit_one;
  logic [2:0][DIGITS-1:0]   digit_two;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int bit_index = 0; bit_index < COORD_W; bit_index++) begin
        coord[axis][bit_index] = in_entry[KEY_LSB + 3*bit_index + axis];
      end
    end
  end

  // Radix-4 digits of 2 * coord + 1, which is always odd and below 2^11
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      booth_bits[axis] = {1'b0, coord[axis], 1'b1, 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        digit_neg[axis][digit] = booth_bits[axis][2*digit+2];
        digit_one[axis][digit] = booth_bits[axis][2*digit+1] ^ booth_bits[axis][2*digit];
        digit_two[axis][digit] = (booth_bits[axis][2*digit+2] & ~booth_bits[axis][2*digit+1] & ~booth_bits[axis][2*digit])
                               | (~booth_bits[axis][2*digit+2] & booth_bits[axis][2*digit+1] & booth_bits[axis][2*digit]);
      end
    end
  end

  // Stage 1 register
  logic                         valid_s1;
  logic [2:0][DIGITS-1:0]       neg_s1;
  logic [2:0][DIGITS-1:0]       one_s1;
  logic [2:0][DIGITS-1:0]       two_s1;
  logic [FIELD_W-1:0]           fields_s1;
  logic                         clk_s1;

  tau_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_se),
    .gated_clk (clk_s1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
    end
  end

  always_ff @(posedge clk_s1) begin
    neg_s1    <= digit_neg;
    one_s1    <= digit_one;
    two_s1    <= digit_two;
    fields_s1 <= in_entry[FIELD_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products and three carry-save levels
  // --------------------------------------------------------------------------
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_booth;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level1;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level2;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level3;

  // Partial product rows per output axis. Rotation and translation are read
  // here, one cycle after the entry, and must hold while entries are in flight.
  always_comb begin
    logic [15:0] coefficient;
    logic [16:0] magnitude;
    logic [16:0] product;
    logic [19:0] shift;
    row_t        row;
    for (int out_axis = 0; out_axis < 3; out_axis++) begin
      rows_booth[out_axis] = '0;
      for (int in_axis = 0; in_axis < 3; in_axis++) begin
        coefficient = rotation[16*(3*out_axis+in_axis) +: 16];
        for (int digit = 0; digit < DIGITS; digit++) begin
          magnitude = ({17{one_s1[in_axis][digit]}} & {coefficient[15], coefficient})
                    | ({17{two_s1[in_axis][digit]}} & {coefficient, 1'b0});
          product   = magnitude ^ {17{neg_s1[in_axis][digit]}};
          row       = row_t'({~product[16], product[15:0]}) << (2 * digit);
          // The +1 of a negated digit sits in the free low bits of the next row
          if (digit > 0) begin
            row[2*digit-2] = neg_s1[in_axis][digit-1];
          end
          rows_booth[out_axis][DIGITS*in_axis + digit] = row;
        end
      end
      shift = translation[20*out_axis +: 20];
      rows_booth[out_axis][3*DIGITS]     = row_t'({~shift[19], shift[18:0]}) << 7;
      rows_booth[out_axis][3*DIGITS + 1] = BIAS_ROW;
    end
  end

  // Carry-save levels
  localparam int ROWS_L1 = reduced_rows(ROWS);
  localparam int ROWS_L2 = reduced_rows(ROWS_L1);
  localparam int ROWS_S2 = reduced_rows(ROWS_L2);

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      rows_level1[axis] = compress(rows_booth[axis], ROWS);
      rows_level2[axis] = compress(rows_level1[axis], ROWS_L1);
      rows_level3[axis] = compress(rows_level2[axis], ROWS_L2);
    end
  end

  // Stage 2 register
  logic                                valid_s2;
  logic [2:0][ROWS_S2-1:0][SUM_W-1:0]  rows_s2;
  logic [FIELD_W-1:0]                  fields_s2;
  logic                                clk_s2;

  tau_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (valid_s1),
    .test_en   (test_se),
    .gated_clk (clk_s2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk_s2) begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int row = 0; row < ROWS_S2; row++) begin
        rows_s2[axis][row] <= rows_level3[axis][row];
      end
    end
    fields_s2 <= fields_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-save levels down to two rows
  // --------------------------------------------------------------------------
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level4;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level5;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level6;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_level7;
  logic [2:0][ROWS-1:0][SUM_W-1:0]  rows_widened;

  localparam int ROWS_L4 = reduced_rows(ROWS_S2);
  localparam int ROWS_L5 = reduced_rows(ROWS_L4);
  localparam int ROWS_L6 = reduced_rows(ROWS_L5);

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      rows_widened[axis] = '0;
      for (int row = 0; row < ROWS_S2; row++) begin
        rows_widened[axis][row] = rows_s2[axis][row];
      end
      rows_level4[axis] = compress(rows_widened[axis], ROWS_S2);
      rows_level5[axis] = compress(rows_level4[axis], ROWS_L4);
      rows_level6[axis] = compress(rows_level5[axis], ROWS_L5);
      rows_level7[axis] = compress(rows_level6[axis], ROWS_L6);
    end
  end

  // Stage 3 register
  logic                          valid_s3;
  logic [2:0][1:0][SUM_W-1:0]    rows_s3;
  logic [FIELD_W-1:0]            fields_s3;
  logic                          clk_s3;

  tau_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (valid_s2),
    .test_en   (test_se),
    .gated_clk (clk_s3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk_s3) begin
    for (int axis = 0; axis < 3; axis++) begin
      rows_s3[axis][0] <= rows_level7[axis][0];
      rows_s3[axis][1] <= rows_level7[axis][1];
    end
    fields_s3 <= fields_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: final addition
  // --------------------------------------------------------------------------
  logic [2:0][SUM_W-1:0] sum;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis] = rows_s3[axis][0] + rows_s3[axis][1];
    end
  end

  // Only the integer part is kept, which is the floor of the sum
  logic                                    valid_s4;
  logic [2:0][SUM_W-1:FRACTION]            whole_s4;
  logic [FIELD_W-1:0]                      fields_s4;
  logic                                    clk_s4;

  tau_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (valid_s3),
    .test_en   (test_se),
    .gated_clk (clk_s4)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk_s4) begin
    for (int axis = 0; axis < 3; axis++) begin
      whole_s4[axis] <= sum[axis][SUM_W-1:FRACTION];
    end
    fields_s4 <= fields_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: range check and Morton encode
  // --------------------------------------------------------------------------
  logic               outside;
  logic [KEY_W-1:0]   key_new;

  always_comb begin
    outside = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      if (whole_s4[axis][SUM_W-1:FRACTION+COORD_W] != '0) begin
        outside = 1'b1;
      end
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int bit_index = 0; bit_index < COORD_W; bit_index++) begin
        key_new[3*bit_index + axis] = whole_s4[axis][FRACTION + bit_index];
      end
    end
  end

  logic clk_s5;

  tau_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (valid_s4),
    .test_en   (test_se),
    .gated_clk (clk_s5)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_drop  <= 1'b0;
    end else begin
      out_valid <= valid_s4;
      out_drop  <= valid_s4 & outside;
    end
  end

  always_ff @(posedge clk_s5) begin
    out_entry <= {key_new, fields_s4};
  end

endmodule
