// Check byte of the (40,32) Hsiao code over one 32-bit select group.
module ecc_encoder (
  input  logic [31:0] data,
  output logic [7:0]  check
);

  // H matrix columns of data bits 31 down to 0
  localparam logic [255:0] COLUMNS = {
    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hb0, 8'ha8, 8'ha4,
    8'h98, 8'h94, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64, 8'h62,
    8'h58, 8'h45, 8'h43, 8'h38, 8'h2a, 8'h25, 8'h23, 8'h1a,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
  };

  always_comb begin
    check = 8'h00;
    for (int i = 0; i < 32; i++) begin
      check = check ^ (COLUMNS[8*i +: 8] & {8{data[i]}});
    end
  end

endmodule
