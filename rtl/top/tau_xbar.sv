// ----------------------------------------------------------------------------
// tau_xbar.sv  Crossbar hub between the slices
// ----------------------------------------------------------------------------
module tau_xbar
  import tau_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic [209:0]         boundary,
  input  logic [SLICES-1:0]    in_valid,
  input  logic [64*SLICES-1:0] in_data,
  output logic [SLICES-1:0]    in_credit,
  output logic [SLICES-1:0]    out_valid,
  output logic [64*SLICES-1:0] out_data,
  input  logic [SLICES-1:0]    out_credit,
  output logic                 empty
);

  // --------------------------------------------------------------------------
  // Ingress and range splitters, one per source
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]              split_valid;
  logic [64*SLICES-1:0]           split_entry;
  logic [SLICES-1:0][SLICES-1:0]  split_target;
  logic [SLICES-1:0][SLICES-1:0]  split_room;
  logic [SLICES-1:0][SLICES-1:0]  dest_request;
  logic [SLICES-1:0][SLICES-1:0]  dest_room;
  logic [SLICES-1:0]              ingress_busy;
  logic [SLICES-1:0]              dest_busy;

  for (genvar source = 0; source < SLICES; source++) begin : g_ingress
    tau_xb_ingress #(.SLICES(SLICES)) u_ingress (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_se       (test_se),
      .boundary      (boundary),
      .link_valid_in (in_valid[source]),
      .link_entry_in (in_data[64*source +: 64]),
      .credit        (in_credit[source]),
      .split_valid   (split_valid[source]),
      .split_entry   (split_entry[64*source +: 64]),
      .split_target  (split_target[source]),
      .split_room    (split_room[source]),
      .busy          (ingress_busy[source])
    );
  end

  // Source-major to destination-major
  always_comb begin
    for (int source = 0; source < SLICES; source++) begin
      for (int dest = 0; dest < SLICES; dest++) begin
        dest_request[dest][source] = split_valid[source] && split_target[source][dest];
        split_room[source][dest]   = dest_room[dest][source];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Destination buffers and egress, one per destination
  // --------------------------------------------------------------------------
  for (genvar dest = 0; dest < SLICES; dest++) begin : g_dest
    tau_xb_dest #(.SLICES(SLICES)) u_dest (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_se       (test_se),
      .write_request (dest_request[dest]),
      .write_entry   (split_entry),
      .room          (dest_room[dest]),
      .out_valid     (out_valid[dest]),
      .out_data      (out_data[64*dest +: 64]),
      .out_credit    (out_credit[dest]),
      .busy          (dest_busy[dest])
    );
  end

  // --------------------------------------------------------------------------
  // Empty flag
  // --------------------------------------------------------------------------
  // The incoming valids are part of the term, so the registered flag is
  // never high while an entry sits in a link register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (in_valid == '0) && (ingress_busy == '0) && (dest_busy == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Frame control changes the working boundaries only when it accepts a
  // start, with the crossbar empty, so every entry of a frame meets the same
  // boundaries. An entry still in a slice's send register takes the new ones,
  // because the ingress copies load as it enters the link register. Held off
  // until rst_n has been high for 4 cycles.
  logic occupied;

  assign occupied = (ingress_busy != '0) || (dest_busy != '0);

  boundary_in_traffic : assert property (
    @(posedge clk) (rst_n && $past(rst_n, 3) && (occupied || $past(occupied))) |-> $stable(boundary)
  );

endmodule
