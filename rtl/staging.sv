// Ping-pong staging banks, filled one nibble per group and slot.
module staging #(
  parameter int SLOTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slot,
  input  logic [2:0]          read_bank_copy,
  input  logic [31:0]         nibble,          // group g on bits 4g+3:4g
  output logic [32*SLOTS-1:0] read_bits
);

  localparam int FIELD = 4 * SLOTS;

  logic                     read_bank;
  logic [1:0]               fill_enable;
  logic [1:0][32*SLOTS-1:0] bank_bits;

  vote3 #(
    .WIDTH (1)
  ) u_vote_bank (
    .a (read_bank_copy[0]),
    .b (read_bank_copy[1]),
    .c (read_bank_copy[2]),
    .y (read_bank)
  );

  assign fill_enable[0] = read_bank;
  assign fill_enable[1] = ~read_bank;

  // BANK FIELDS
  // Each bank has one clock gate per group field, open only while the bank is filled.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    for (genvar g = 0; g < 8; g++) begin : g_group
      logic             field_clk;
      logic [FIELD-1:0] field_q;

      clock_gate u_cg (
        .clk     (clk),
        .enable  (fill_enable[k]),
        .scan_en (scan_en),
        .gclk    (field_clk)
      );

      always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
          field_q <= '0;
        end else begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slot == 3'(s)) begin
              field_q[4*s +: 4] <= nibble[4*g +: 4];
            end
          end
        end
      end

      assign bank_bits[k][FIELD*g +: FIELD] = field_q;
    end
  end

  // READ BANK
  assign read_bits = read_bank ? bank_bits[1] : bank_bits[0];

endmodule
