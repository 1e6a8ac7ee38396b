package foix_elx_tb_pkg;

  // PACKET OPCODES
  localparam logic [3:0] OP_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OP_RAW_WRITE   = 4'd2;
  localparam logic [3:0] OP_READ_BACK   = 4'd3;
  localparam logic [3:0] OP_COMMIT      = 4'd4;
  localparam logic [3:0] OP_REG_WRITE   = 4'd5;
  localparam logic [3:0] OP_REG_READ    = 4'd6;

  // ANSWER CODES
  localparam logic [3:0] CODE_DONE    = 4'd0;
  localparam logic [3:0] CODE_LENGTH  = 4'd1;
  localparam logic [3:0] CODE_OPCODE  = 4'd2;
  localparam logic [3:0] CODE_ADDRESS = 4'd3;
  localparam logic [7:0] ANSWER_DISCARDED = 8'h0D;

  // REGISTERS
  localparam logic [7:0] REG_STATUS       = 8'h00;
  localparam logic [7:0] REG_MODE_NEXT_LO = 8'h01;
  localparam logic [7:0] REG_MODE_NEXT_HI = 8'h02;
  localparam logic [7:0] REG_MODE_LO      = 8'h03;
  localparam logic [7:0] REG_MODE_HI      = 8'h04;
  localparam logic [7:0] REG_SLOTS        = 8'h05;

  localparam int CHECK_MACRO = 4;

  // HSIAO (40,32) CODE
  localparam logic [7:0] HSIAO_COLUMN [32] = '{
    8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1a, 8'h23, 8'h25, 8'h2a, 8'h38, 8'h43, 8'h45, 8'h58,
    8'h62, 8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h94, 8'h98,
    8'ha4, 8'ha8, 8'hb0, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0
  };

  function automatic logic [7:0] hsiao_check(input logic [31:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 32; i++)
      if (data[i]) check ^= HSIAO_COLUMN[i];
    return check;
  endfunction

  // Applies the decode rule: only a syndrome equal to a data column flips a bit.
  function automatic logic [31:0] hsiao_correct(input logic [31:0] data, input logic [7:0] check);
    logic [7:0]  syndrome;
    logic [31:0] result;
    syndrome = check ^ hsiao_check(data);
    result = data;
    for (int i = 0; i < 32; i++)
      if (syndrome == HSIAO_COLUMN[i]) result[i] = ~result[i];
    return result;
  endfunction

  function automatic logic [7:0] header(input logic [3:0] opcode, input logic [3:0] argument);
    return {opcode, argument};
  endfunction

endpackage
