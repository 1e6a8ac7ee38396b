class foix_elx_stimulus;

  localparam int SELECT_RANDOM      = 0;
  localparam int SELECT_PERMUTATION = 1;
  localparam int SELECT_WIDE        = 2;

  logic [7:0] select_buffer [8][32];

  // Fills the selects of one mapping. Wide selects may lie beyond the frame when SLOTS is below 8.
  function void make_selects(input int kind, input int slots);
    int order [256];
    int bits;
    bits = 32 * slots;
    for (int i = 0; i < 256; i++) order[i] = i;
    for (int i = bits - 1; i > 0; i--) begin
      int j, t;
      j = $urandom % (i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 32; b++)
        case (kind)
          SELECT_PERMUTATION: select_buffer[w][b] = 8'(order[(w * 32 + b) % bits]);
          SELECT_WIDE:        select_buffer[w][b] = 8'($urandom);
          default:            select_buffer[w][b] = 8'($urandom % bits);
        endcase
  endfunction

  // Mapping j of a series of 32 that together give every egress bit every select of the frame.
  function void make_sweep(input int j, input int slots);
    int bits;
    bits = 32 * slots;
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 32; b++)
        select_buffer[w][b] = 8'((slots * j + w + 37 * b) % bits);
  endfunction

  function logic [63:0] select_word(input int w, input int macro);
    logic [63:0] data;
    for (int k = 0; k < 8; k++) data[8*k +: 8] = select_buffer[w][8*macro + k];
    return data;
  endfunction

endclass
