// Rules of the second revision's error registers against a model built from their inputs.
module errors_props (
  input logic       clk,
  input logic       clear,
  input logic [7:0] class_single,
  input logic [7:0] class_double,
  input logic       ecc_set,
  input logic       read_valid_next,
  input logic       errors_read,
  input logic       corrected_read,
  input logic       errors_given,
  input logic       corrected_given,
  input logic [7:0] given_value
);
  logic [1:0] seen;
  logic [7:0] count;

  table_errors dut (.clk, .clear, .class_single, .class_double, .ecc_set, .read_valid_next,
                    .errors_read, .corrected_read, .errors_given, .corrected_given, .given_value,
                    .double_seen(seen), .corrected(count));

  logic [1:0] age = 2'd0;
  logic       set_model;                  // set of the word in the class registers
  logic [1:0] seen_q;
  logic [7:0] count_q;
  logic [1:0] event_q;
  logic       single_q;
  logic       clear_q, errors_read_q, corrected_read_q;
  logic [1:0] flags_given_q;
  logic [7:0] count_given_q;
  logic [8:0] count_sum;
  logic       double_now;

  // A give-back comes at the release of the configuration reset, when no read is carried out.
  always_comb assume (!(corrected_read && corrected_given));

  assign double_now = read_valid_next & (class_double != 8'd0);

  always_ff @(posedge clk) begin
    if (age != 2'd2) age <= age + 2'd1;
    set_model <= ecc_set;
    seen_q <= seen;
    count_q <= count;
    event_q <= {double_now & set_model, double_now & ~set_model};
    single_q <= read_valid_next & (class_single != 8'd0);
    clear_q <= clear;
    errors_read_q <= errors_read;
    corrected_read_q <= corrected_read;
    flags_given_q <= errors_given ? given_value[1:0] : 2'b00;
    count_given_q <= corrected_given ? given_value : 8'd0;
  end

  assign count_sum = 9'(count_q) + 9'(count_given_q) + 9'(single_q);

  always_comb begin
    if (age == 2'd2) begin
      if (clear_q) begin
        assert (seen == 2'b00);
        assert (count == 8'd0);
      end else begin
        // an event at the edge of the read is kept, the read clears the rest, a give-back returns
        assert (seen == ((errors_read_q ? 2'b00 : seen_q) | event_q | flags_given_q));
        // the read returns the old count and keeps an event of the same edge
        if (corrected_read_q) assert (count == {7'd0, single_q});
        else if (count_sum > 9'd255) assert (count == 8'hff);
        else assert (count == count_sum[7:0]);
      end
    end
  end
endmodule
