// Single-error correcting, double-error detecting decoder of one (40,32) Hsiao code word.
(* keep_hierarchy *)
module ecc_decoder (
  input  logic [31:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome,
  output logic [31:0] corrected
);

  // H matrix columns of data bits 31 down to 0
  localparam logic [255:0] COLUMNS = {
    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hb0, 8'ha8, 8'ha4,
    8'h98, 8'h94, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64, 8'h62,
    8'h58, 8'h45, 8'h43, 8'h38, 8'h2a, 8'h25, 8'h23, 8'h1a,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
  };

  logic [7:0] computed;

  ecc_encoder u_encoder (
    .data  (data),
    .check (computed)
  );

  assign syndrome = computed ^ check;

  // CORRECTION
  // Check bit errors and uncorrectable syndromes match no column and leave the data as read.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign corrected[i] = data[i] ^ (syndrome == COLUMNS[8*i +: 8]);
  end

endmodule
