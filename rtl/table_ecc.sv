// Set multiplexers, select correction and the corrected select register of the table read.
module table_ecc (
  input  logic            clk,
  input  logic [2:0]      set_next_copy,    // next ECC set select of each controller copy
  input  logic [4:0][63:0] capture_a,
  input  logic [4:0][63:0] capture_b,
  output logic [255:0]    corrected_select,
  output logic            set_differ
);

  logic [4:0][63:0] word;
  logic [4:0]      channel_differ;
  logic [255:0]    corrected;
  logic [255:0]    corrected_q;

  // The syndromes stay on the decoder ports for the table error flags of the second revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0] syndrome;
  /* verilator lint_on UNUSEDSIGNAL */

  // SET MULTIPLEXERS
  // Each channel loads its own three set select flops with what the controller copies load
  // into theirs and votes them itself, so no set select net spans two channels. The flops are
  // kept, or synthesis would merge those of the five channels.
  for (genvar m = 0; m < 5; m++) begin : g_channel
    logic [2:0] set_q;
    logic       set;

    (* keep *)
    always_ff @(posedge clk) begin
      set_q <= set_next_copy;
    end

    vote3 #(
      .WIDTH (1)
    ) u_vote_set (
      .a (set_q[0]),
      .b (set_q[1]),
      .c (set_q[2]),
      .y (set)
    );

    assign word[m] = set ? capture_b[m] : capture_a[m];
    assign channel_differ[m] = (set_q[0] != set_q[1]) | (set_q[0] != set_q[2]);
  end

  assign set_differ = |channel_differ;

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

  // CORRECTED SELECT REGISTER
  always_ff @(posedge clk) begin
    corrected_q <= corrected;
  end

  assign corrected_select = corrected_q;

endmodule
