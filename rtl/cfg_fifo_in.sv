// Eight-entry inbound byte FIFO from clk_sc to clk_core.
module cfg_fifo_in (
  input  logic       clk_sc,
  input  logic       sc_rst_n,
  input  logic [8:0] write_data,          // {last, byte}
  input  logic       write_valid,
  output logic       write_ready,
  input  logic       clk_core,
  input  logic       core_clear,
  output logic [8:0] read_data,
  output logic       read_valid,
  input  logic       read_pop
);

  logic [8:0] entry [8];
  logic [3:0] write_count;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sc;
  logic       accept;
  logic       full;
  logic       push;
  logic [3:0] read_count;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_core;

  // WRITE SIDE
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_read_gray (
    .clk   (clk_sc),
    .rst_n (sc_rst_n),
    .d     (read_gray),
    .q     (read_gray_sc)
  );

  assign full = (write_gray == {~read_gray_sc[3:2], read_gray_sc[1:0]});
  assign write_ready = accept & ~full;
  assign push = write_valid & write_ready;
  assign write_next = write_count + 4'd1;

  always_ff @(posedge clk_sc or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      accept <= 1'b0;
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      accept <= 1'b1;
      if (push) begin
        write_count <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_sc) begin
    if (push) begin
      entry[write_count[2:0]] <= write_data;
    end
  end

  // READ SIDE
  // The read side is cleared synchronously. A third stage on the write pointer keeps any
  // pointer change from a clk_sc reset at least one edge behind the clear, so the parser
  // never sees a false byte before it is cleared.
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_write_gray (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk_core) begin
    write_gray_core <= write_gray_sync;
  end

  assign read_valid = (read_gray != write_gray_core);
  assign read_data = entry[read_count[2:0]];
  assign read_next = read_count + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_pop) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
