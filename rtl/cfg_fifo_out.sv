// Eight-entry outbound byte FIFO from clk_core to clk_sc, with a registered output.
module cfg_fifo_out (
  input  logic       clk_core,
  input  logic       core_clear,
  input  logic [8:0] write_data,          // {last, byte}
  input  logic       write_push,
  output logic       write_full,
  input  logic       clk_sc,
  input  logic       sc_rst_n,
  output logic [7:0] out_data,
  output logic       out_last,
  output logic       out_valid,
  input  logic       out_ready
);

  logic [8:0] entry [8];
  logic [3:0] write_count;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_core;
  logic [3:0] read_count;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sc;
  logic       available;
  logic       load;

  // WRITE SIDE
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_read_gray (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign write_full = (write_gray == {~read_gray_core[3:2], read_gray_core[1:0]});
  assign write_next = write_count + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_push) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_push) begin
      entry[write_count[2:0]] <= write_data;
    end
  end

  // READ SIDE
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_write_gray (
    .clk   (clk_sc),
    .rst_n (sc_rst_n),
    .d     (write_gray),
    .q     (write_gray_sc)
  );

  assign available = (read_gray != write_gray_sc);
  assign load = available & (~out_valid | out_ready);
  assign read_next = read_count + 4'd1;

  // OUTPUT REGISTER
  always_ff @(posedge clk_sc or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= 8'd0;
    end else if (load) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      out_valid <= 1'b1;
      out_last <= entry[read_count[2:0]][8];
      out_data <= entry[read_count[2:0]][7:0];
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= 8'd0;
    end
  end

endmodule
