// Boundary register cell, BC_1 style
module msd_bsr_cell #(
  // 1 for output and control cells, 0 for input and clock cells
  parameter bit DRIVE = 1'b0
) (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic mode,
  input  logic serial_in,
  output logic serial_out,
  input  logic data_in,
  output logic data_out
);

  logic shift_q;

  // capture and shift stage
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_q <= 1'b0;
    end else if (capture) begin
      shift_q <= data_in;
    end else if (shift) begin
      shift_q <= serial_in;
    end
  end

  assign serial_out = shift_q;

  // Input and clock cells only observe, so the functional path has no
  // mux and a clock pad keeps a clean net into its tree.
  if (DRIVE) begin : g_drive
    logic update_q;

    always_ff @(negedge tck or negedge trst_n) begin
      if (!trst_n) begin
        update_q <= 1'b0;
      end else if (update) begin
        update_q <= shift_q;
      end
    end

    assign data_out = mode ? update_q : data_in;
  end else begin : g_observe
    assign data_out = data_in;
  end

endmodule
