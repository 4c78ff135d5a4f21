// Profile, resampler, dropout and coefficient bank as wired in the core

module resampler_unit #(
  parameter TAPS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ref_valid,
  input  wire [1:0]   ref_channel,
  input  wire [23:0]  ref_time,
  input  wire [11:0]  ref_addr,
  input  wire         ref_predicted,
  input  wire [3:0]   restart,
  input  wire [63:0]  write_index,
  input  wire [15:0]  head_switch,
  input  wire [3:0]   guard,
  input  wire         coef_write,
  input  wire [3:0]   coef_row,
  input  wire [3:0]   coef_tap,
  input  wire [11:0]  coef_data,
  input  wire [3:0]   coef_read_row,
  input  wire [3:0]   coef_read_tap,
  output wire [11:0]  coef_read_data,
  output wire [3:0]   ls_read,
  output wire [35:0]  ls_read_addr,
  input  wire [3:0]   ls_grant,
  input  wire [3:0]   ls_read_valid,
  input  wire [243:0] ls_read_data,
  output wire [3:0]   rs_enable,
  output wire [3:0]   rs_write,
  output wire [35:0]  rs_addr,
  output wire [239:0] rs_write_data,
  input  wire [239:0] rs_read_data,
  output wire         out_write,
  output wire [15:0]  out_word,
  input  wire [5:0]   out_count,
  output wire [3:0]   dropped
);

  // Profile to resampler
  wire [3:0]  line_active;
  wire [3:0]  header_pending;
  wire [3:0]  move_shift;
  wire [3:0]  move_flush;
  wire [3:0]  sample_last;
  wire [35:0] position_word;
  wire [11:0] position_slot;
  wire [19:0] position_phase;
  wire [31:0] sample_group;
  wire [11:0] sample_index;
  wire [39:0] line_number;
  wire [3:0]  line_predicted;
  wire [3:0]  line_linear;

  // Resampler to profile and dropout
  wire [3:0]  issue;
  wire        issue_header;
  wire        issue_last;
  wire        lookup_valid;
  wire        lookup_header;
  wire [1:0]  lookup_channel;
  wire [11:0] lookup_info;
  wire        result_valid;
  wire        result_header;
  wire        result_flagged;
  wire [1:0]  result_channel;
  wire [11:0] result_info;
  wire [9:0]  result_value;

  // Coefficient select
  wire [4:0]        coef_phase;
  wire [12*TAPS-1:0] coefficients;

  tbc_profile #(
    .TAPS(TAPS)
  ) u_profile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ref_valid(ref_valid),
    .ref_channel(ref_channel),
    .ref_time(ref_time),
    .ref_addr(ref_addr),
    .ref_predicted(ref_predicted),
    .ref_split(1'b0),
    .ref_cycle(2'd0),
    .restart(restart),
    .write_index(write_index),
    .head_switch(head_switch),
    .issue(issue),
    .issue_header(issue_header),
    .line_active(line_active),
    .header_pending(header_pending),
    .move_shift(move_shift),
    .move_flush(move_flush),
    .sample_last(sample_last),
    .position_word(position_word),
    .position_slot(position_slot),
    .position_phase(position_phase),
    .sample_group(sample_group),
    .sample_index(sample_index),
    .line_number(line_number),
    .line_predicted(line_predicted),
    .line_linear(line_linear),
    .dropped(dropped)
  );

  tbc_resampler #(
    .TAPS(TAPS)
  ) u_resampler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .line_active(line_active),
    .header_pending(header_pending),
    .move_shift(move_shift),
    .move_flush(move_flush),
    .sample_last(sample_last),
    .position_word(position_word),
    .position_slot(position_slot),
    .position_phase(position_phase),
    .sample_group(sample_group),
    .sample_index(sample_index),
    .line_number(line_number),
    .line_predicted(line_predicted),
    .line_linear(line_linear),
    .issue(issue),
    .issue_header(issue_header),
    .issue_last(issue_last),
    .ls_read(ls_read),
    .ls_read_addr(ls_read_addr),
    .ls_grant(ls_grant),
    .ls_read_valid(ls_read_valid),
    .ls_read_data(ls_read_data),
    .coef_phase(coef_phase),
    .coefficients(coefficients),
    .out_write(out_write),
    .out_count(out_count),
    .lookup_valid(lookup_valid),
    .lookup_header(lookup_header),
    .lookup_channel(lookup_channel),
    .lookup_info(lookup_info),
    .result_valid(result_valid),
    .result_header(result_header),
    .result_flagged(result_flagged),
    .result_channel(result_channel),
    .result_info(result_info),
    .result_value(result_value)
  );

  tbc_coef_bank #(
    .TAPS(TAPS)
  ) u_coef_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .coef_write(coef_write),
    .coef_row(coef_row),
    .coef_tap(coef_tap),
    .coef_data(coef_data),
    .coef_read_row(coef_read_row),
    .coef_read_tap(coef_read_tap),
    .coef_read_data(coef_read_data),
    .phase(coef_phase),
    .coefficients(coefficients)
  );

  tbc_dropout u_dropout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .restart(restart),
    .dropped(dropped),
    .guard(guard),
    .issue(issue),
    .issue_header(issue_header),
    .issue_last(issue_last),
    .lookup_valid(lookup_valid),
    .lookup_header(lookup_header),
    .lookup_channel(lookup_channel),
    .lookup_info(lookup_info),
    .result_valid(result_valid),
    .result_header(result_header),
    .result_flagged(result_flagged),
    .result_channel(result_channel),
    .result_info(result_info),
    .result_value(result_value),
    .rs_enable(rs_enable),
    .rs_write(rs_write),
    .rs_addr(rs_addr),
    .rs_write_data(rs_write_data),
    .rs_read_data(rs_read_data),
    .out_write(out_write),
    .out_word(out_word)
  );

endmodule
