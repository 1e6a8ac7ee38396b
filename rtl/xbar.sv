// Select register, egress crossbar over the staging read register, and the egress register.
module xbar #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [32*SLOTS-1:0]   read_bits,
  input  logic [255:0]          corrected_select, // egress bit b on bits 8b+7:8b
  input  logic                  first_word,
  input  logic [2:0]            read_valid_copy,
  input  logic [2:0][1:0]       read_frame_copy,
  output logic [31:0]           egress_data,
  output logic                  egress_valid,
  output logic                  egress_sof,
  output logic [1:0]            egress_frame
);

  localparam int BLOCKS = 2 * SLOTS;

  logic [255:0]            select_q;
  logic [BLOCKS-1:0][15:0] block_bits;
  logic [31:0][15:0]       block_pick;
  logic [31:0]             mapped;
  logic                    read_valid;
  logic [1:0]              read_frame;

  assign block_bits = read_bits;

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    select_q <= corrected_select;
  end

  // One of 16 as a tree of 2:1 multiplexers, least significant select bit first.
  function automatic logic pick16(input logic [15:0] bits, input logic [3:0] sel);
    logic [7:0] stage1;
    logic [3:0] stage2;
    logic [1:0] stage3;
    for (int i = 0; i < 8; i++) begin
      stage1[i] = sel[0] ? bits[2*i+1] : bits[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      stage2[i] = sel[1] ? stage1[2*i+1] : stage1[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      stage3[i] = sel[2] ? stage2[2*i+1] : stage2[2*i];
    end
    return sel[3] ? stage3[1] : stage3[0];
  endfunction

  // LEVEL 1
  // Each block of 16 staging bits gives one candidate per egress bit, picked by select bits 3:0.
  // Blocks beyond the frame read as 0, so a select at or above 32*SLOTS maps to 0.
  for (genvar b = 0; b < 32; b++) begin : g_egress_bit
    for (genvar k = 0; k < 16; k++) begin : g_block
      if (k < BLOCKS) begin : g_present
        assign block_pick[b][k] = pick16(block_bits[k], select_q[8*b +: 4]);
      end else begin : g_absent
        assign block_pick[b][k] = 1'b0;
      end
    end

    // LEVEL 2
    assign mapped[b] = pick16(block_pick[b], select_q[8*b+4 +: 4]);
  end

  // FRAME TAG VOTE
  vote3 #(
    .WIDTH (1)
  ) u_vote_valid (
    .a (read_valid_copy[0]),
    .b (read_valid_copy[1]),
    .c (read_valid_copy[2]),
    .y (read_valid)
  );

  vote3 #(
    .WIDTH (2)
  ) u_vote_frame (
    .a (read_frame_copy[0]),
    .b (read_frame_copy[1]),
    .c (read_frame_copy[2]),
    .y (read_frame)
  );

  // EGRESS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_data <= '0;
      egress_valid <= 1'b0;
      egress_sof <= 1'b0;
      egress_frame <= 2'b00;
    end else begin
      egress_data <= mapped & {32{read_valid}};
      egress_valid <= read_valid;
      egress_sof <= read_valid & first_word;
      egress_frame <= read_frame & {2{read_valid}};
    end
  end

endmodule
