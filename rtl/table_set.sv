// One table set: five SRAMs with their address stages, capture registers and read-back byte.
module table_set #(
  parameter bit SET = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             core_clear,
  input  logic             cfg_clear,
  input  logic [2:0]       set_copy,          // set read at the table address
  input  logic [2:0][2:0]  mapping_copy,
  input  logic [2:0]       word,
  input  logic             request,
  input  logic             write,
  input  logic [4:0]       macro_enable,
  input  logic [5:0]       address,
  input  logic [4:0][63:0] write_data,        // write registers of each pair, check pair on 4
  input  logic [4:0][7:0]  byte_mask,
  input  logic [2:0]       readback_macro,
  input  logic [2:0]       readback_byte,
  output logic [4:0][63:0] capture,
  output logic [7:0]       readback
);

  logic             readback_set;
  logic [4:0][5:0]  mem_address;
  logic [4:0]       mem_enable;
  logic [4:0]       mem_write;
  logic [4:0]       mem_read;
  logic [4:0]       capture_enable;
  logic [4:0][63:0] bit_mask;
  logic [4:0][63:0] data_out;
  logic [4:0]       capture_clk;
  logic [4:0][7:0]  macro_byte;
  logic             readback_clk;

  // ADDRESS STAGES
  // Each macro has its own address stage, placed in its channel. These registers drive the
  // macro pins, so they have no asynchronous reset and a reset can never move a pin inside its
  // setup or hold window. The enables are cleared synchronously. Synthesis would merge the five
  // stages into one, since they load the same values, so they are kept.
  // Each channel votes the set and mapping copies itself and decodes its own access, so no logic
  // after the controller copies is shared between channels.
  for (genvar m = 0; m < 5; m++) begin : g_channel
    logic       read_set;
    logic [2:0] read_mapping;
    logic       active;
    logic       access;
    logic [5:0] address_q;
    logic       enable_q;
    logic       write_q;
    logic       read_q;
    logic       capture_enable_q;

    vote3 #(
      .WIDTH (1)
    ) u_vote_set (
      .a (set_copy[0]),
      .b (set_copy[1]),
      .c (set_copy[2]),
      .y (read_set)
    );

    vote3 #(
      .WIDTH (3)
    ) u_vote_mapping (
      .a (mapping_copy[0]),
      .b (mapping_copy[1]),
      .c (mapping_copy[2]),
      .y (read_mapping)
    );

    assign active = (read_set == SET);
    assign access = request & ~cfg_clear & ~active;

    (* keep *)
    always_ff @(posedge clk) begin
      address_q <= active ? {read_mapping, word} : address;
      write_q <= access & write;
      read_q <= active | (access & ~write);
      enable_q <= (active | (access & macro_enable[m])) & ~core_clear;
      capture_enable_q <= enable_q & read_q;
    end

    assign mem_address[m] = address_q;
    assign mem_enable[m] = enable_q;
    assign mem_write[m] = write_q;
    assign mem_read[m] = read_q;
    assign capture_enable[m] = capture_enable_q;

    for (genvar k = 0; k < 8; k++) begin : g_mask
      assign bit_mask[m][8*k +: 8] = {8{byte_mask[m][k]}};
    end
  end

  // MACROS
  sram_64x64 u_mem0 (
    .clk      (clk),
    .enable   (mem_enable[0]),
    .write    (mem_write[0]),
    .read     (mem_read[0]),
    .address  (mem_address[0]),
    .data_in  (write_data[0]),
    .bit_mask (bit_mask[0]),
    .data_out (data_out[0])
  );

  sram_64x64 u_mem1 (
    .clk      (clk),
    .enable   (mem_enable[1]),
    .write    (mem_write[1]),
    .read     (mem_read[1]),
    .address  (mem_address[1]),
    .data_in  (write_data[1]),
    .bit_mask (bit_mask[1]),
    .data_out (data_out[1])
  );

  sram_64x64 u_mem2 (
    .clk      (clk),
    .enable   (mem_enable[2]),
    .write    (mem_write[2]),
    .read     (mem_read[2]),
    .address  (mem_address[2]),
    .data_in  (write_data[2]),
    .bit_mask (bit_mask[2]),
    .data_out (data_out[2])
  );

  sram_64x64 u_mem3 (
    .clk      (clk),
    .enable   (mem_enable[3]),
    .write    (mem_write[3]),
    .read     (mem_read[3]),
    .address  (mem_address[3]),
    .data_in  (write_data[3]),
    .bit_mask (bit_mask[3]),
    .data_out (data_out[3])
  );

  sram_64x64 u_mem4 (
    .clk      (clk),
    .enable   (mem_enable[4]),
    .write    (mem_write[4]),
    .read     (mem_read[4]),
    .address  (mem_address[4]),
    .data_in  (write_data[4]),
    .bit_mask (bit_mask[4]),
    .data_out (data_out[4])
  );

  // CAPTURE REGISTERS
  // Nothing but the capture register may follow A_DOUT in the cycle after the read.
  for (genvar m = 0; m < 5; m++) begin : g_capture
    logic [63:0] capture_q;

    clock_gate u_cg (
      .clk     (clk),
      .enable  (capture_enable[m]),
      .scan_en (scan_en),
      .gclk    (capture_clk[m])
    );

    always_ff @(posedge capture_clk[m]) begin
      capture_q <= data_out[m];
    end

    assign capture[m] = capture_q;
  end

  // READ-BACK BYTE
  // Each channel registers its own copy of the byte select at its mouth, picks the byte and
  // registers it there, so a channel sends 8 bits to the spine and no read-back logic joins two
  // channels before a register. The select copies are kept, since synthesis would merge them.
  // The gate's enable has a set voter of its own, so no channel voter drives a net out of its
  // channel.
  vote3 #(
    .WIDTH (1)
  ) u_vote_readback (
    .a (set_copy[0]),
    .b (set_copy[1]),
    .c (set_copy[2]),
    .y (readback_set)
  );

  clock_gate u_cg_readback (
    .clk     (clk),
    .enable  (readback_set != SET),
    .scan_en (scan_en),
    .gclk    (readback_clk)
  );

  for (genvar m = 0; m < 5; m++) begin : g_readback
    logic [2:0] select_q;
    logic [7:0] byte_q;

    (* keep *)
    always_ff @(posedge readback_clk) begin
      select_q <= readback_byte;
    end

    always_ff @(posedge readback_clk) begin
      byte_q <= capture[m][8*select_q +: 8];
    end

    assign macro_byte[m] = byte_q;
  end

  always_comb begin
    case (readback_macro)
      3'd0: readback = macro_byte[0];
      3'd1: readback = macro_byte[1];
      3'd2: readback = macro_byte[2];
      3'd3: readback = macro_byte[3];
      default: readback = macro_byte[4];
    endcase
  end

endmodule
