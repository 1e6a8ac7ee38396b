// Set multiplexer, select correction and select register of the table read.
module table_ecc (
  input  logic            clk,
  input  logic [2:0]      set_copy,
  input  logic [4:0][63:0] capture_a,
  input  logic [4:0][63:0] capture_b,
  output logic [255:0]    select
);

  logic            set;
  logic [4:0][63:0] word;
  logic [255:0]    corrected;

  // The syndromes stay on the decoder ports for the table error flags of the second revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0] syndrome;
  /* verilator lint_on UNUSEDSIGNAL */

  vote3 #(
    .WIDTH (1)
  ) u_vote_set (
    .a (set_copy[0]),
    .b (set_copy[1]),
    .c (set_copy[2]),
    .y (set)
  );

  // SET MULTIPLEXER
  assign word = set ? capture_b : capture_a;

  // DECODERS
  ecc_decoder u_dec0 (
    .data      (word[0][31:0]),
    .check     (word[4][7:0]),
    .syndrome  (syndrome[0]),
    .corrected (corrected[31:0])
  );

  ecc_decoder u_dec1 (
    .data      (word[0][63:32]),
    .check     (word[4][15:8]),
    .syndrome  (syndrome[1]),
    .corrected (corrected[63:32])
  );

  ecc_decoder u_dec2 (
    .data      (word[1][31:0]),
    .check     (word[4][23:16]),
    .syndrome  (syndrome[2]),
    .corrected (corrected[95:64])
  );

  ecc_decoder u_dec3 (
    .data      (word[1][63:32]),
    .check     (word[4][31:24]),
    .syndrome  (syndrome[3]),
    .corrected (corrected[127:96])
  );

  ecc_decoder u_dec4 (
    .data      (word[2][31:0]),
    .check     (word[4][39:32]),
    .syndrome  (syndrome[4]),
    .corrected (corrected[159:128])
  );

  ecc_decoder u_dec5 (
    .data      (word[2][63:32]),
    .check     (word[4][47:40]),
    .syndrome  (syndrome[5]),
    .corrected (corrected[191:160])
  );

  ecc_decoder u_dec6 (
    .data      (word[3][31:0]),
    .check     (word[4][55:48]),
    .syndrome  (syndrome[6]),
    .corrected (corrected[223:192])
  );

  ecc_decoder u_dec7 (
    .data      (word[3][63:32]),
    .check     (word[4][63:56]),
    .syndrome  (syndrome[7]),
    .corrected (corrected[255:224])
  );

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    select <= corrected;
  end

endmodule
