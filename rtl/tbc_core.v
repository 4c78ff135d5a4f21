// Amudarya-TBC core

module tbc_core #(
  parameter TAPS = 6
) (
  input  wire        clk_core,
  input  wire        clk_adc,
  input  wire        cfg_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  input  wire [9:0]  adc0_data,
  input  wire [9:0]  adc1_data,
  input  wire [9:0]  adc2_data,
  input  wire [9:0]  adc3_data,
  input  wire [3:0]  adc_dropout,
  input  wire        cfg_in,
  input  wire        cfg_load,
  output wire        cfg_out,
  output wire [15:0] out_data,
  output wire        out_valid,
  output wire        out_line_start,
  output wire        out_clk,
  output wire [1:0]  scan_out
);

  // Clocks and resets
  wire adc_clock;
  wire cfg_clock;
  wire half_clock;
  wire half_phase;
  wire core_rst_n;
  wire cfg_rst_n;
  wire datapath_rst_n;
  wire capture_rst_n;
  wire fifo_write_rst_n;

  // Input path
  wire [43:0] capture_data;
  wire        fifo_valid;
  wire [43:0] fifo_data;
  wire        fifo_take;

  // Pack to measurement, resampler and line stores
  wire        sample_valid;
  wire [1:0]  sample_channel;
  wire [9:0]  sample_data;
  wire        sample_dropout;
  wire [15:0] sample_index;
  wire [11:0] sample_addr;
  wire [63:0] write_index;
  wire [3:0]  ls_write;
  wire [8:0]  ls_write_addr;
  wire [60:0] ls_write_data;

  // Resampler and line stores
  wire [3:0]   ls_read;
  wire [35:0]  ls_read_addr;
  wire [3:0]   ls_grant;
  wire [3:0]   ls_read_valid;
  wire [243:0] ls_read_data;

  // Measurement to profile, dropout and registers
  wire        ref_valid;
  wire [1:0]  ref_channel;
  wire [23:0] ref_time;
  wire [11:0] ref_addr;
  wire        ref_predicted;
  wire        ref_split;
  wire [1:0]  ref_cycle;
  wire [3:0]  restart;
  wire [3:0]  locked;

  // Dropout and replacement stores
  wire [3:0]   rs_enable;
  wire [3:0]   rs_write;
  wire [35:0]  rs_addr;
  wire [239:0] rs_write_data;
  wire [239:0] rs_read_data;

  // Dropout to output
  wire        out_write;
  wire [15:0] out_word;
  wire [5:0]  out_count;

  // Registers and coefficient bank
  wire        coef_write;
  wire [3:0]  coef_row;
  wire [3:0]  coef_tap;
  wire [11:0] coef_data;
  wire [3:0]  coef_read_row;
  wire [3:0]  coef_read_tap;
  wire [11:0] coef_read_data;

  // Settings and status
  wire        core_reset;
  wire        adc_reset;
  wire [9:0]  window;
  wire [15:0] head_switch;
  wire [3:0]  guard;
  wire [9:0]  slice;
  wire [15:0] burst_min;
  wire [3:0]  dropped;

  // Ring crossing
  wire        ring_request;
  wire [31:0] ring_command;
  wire        ring_acknowledge;
  wire [31:0] ring_response;

  // Derive the clocks and resets
  tbc_clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .adc_reset(adc_reset),
    .adc_clock(adc_clock),
    .cfg_clock(cfg_clock),
    .half_clock(half_clock),
    .half_phase(half_phase),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .capture_rst_n(capture_rst_n),
    .fifo_write_rst_n(fifo_write_rst_n)
  );

  // Capture, cross and pack the samples
  tbc_adc_capture u_adc_capture (
    .clk(adc_clock),
    .rst_n(capture_rst_n),
    .adc0_data(adc0_data),
    .adc1_data(adc1_data),
    .adc2_data(adc2_data),
    .adc3_data(adc3_data),
    .adc_dropout(adc_dropout),
    .capture_data(capture_data)
  );

  tbc_sample_cdc u_sample_cdc (
    .write_clk(adc_clock),
    .write_rst_n(fifo_write_rst_n),
    .write_data(capture_data),
    .read_clk(clk_core),
    .read_rst_n(datapath_rst_n),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_take(fifo_take)
  );

  tbc_pack u_pack (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_take(fifo_take),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .sample_dropout(sample_dropout),
    .sample_index(sample_index),
    .sample_addr(sample_addr),
    .write_index(write_index),
    .ls_write(ls_write),
    .ls_write_addr(ls_write_addr),
    .ls_write_data(ls_write_data)
  );

  // Store the packed words
  tbc_line_store u_line_store_0 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .write(ls_write[0]),
    .write_addr(ls_write_addr),
    .write_data(ls_write_data),
    .read(ls_read[0]),
    .read_addr(ls_read_addr[8:0]),
    .grant(ls_grant[0]),
    .read_valid(ls_read_valid[0]),
    .read_data(ls_read_data[60:0])
  );

  tbc_line_store u_line_store_1 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .write(ls_write[1]),
    .write_addr(ls_write_addr),
    .write_data(ls_write_data),
    .read(ls_read[1]),
    .read_addr(ls_read_addr[17:9]),
    .grant(ls_grant[1]),
    .read_valid(ls_read_valid[1]),
    .read_data(ls_read_data[121:61])
  );

  tbc_line_store u_line_store_2 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .write(ls_write[2]),
    .write_addr(ls_write_addr),
    .write_data(ls_write_data),
    .read(ls_read[2]),
    .read_addr(ls_read_addr[26:18]),
    .grant(ls_grant[2]),
    .read_valid(ls_read_valid[2]),
    .read_data(ls_read_data[182:122])
  );

  tbc_line_store u_line_store_3 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .write(ls_write[3]),
    .write_addr(ls_write_addr),
    .write_data(ls_write_data),
    .read(ls_read[3]),
    .read_addr(ls_read_addr[35:27]),
    .grant(ls_grant[3]),
    .read_valid(ls_read_valid[3]),
    .read_data(ls_read_data[243:183])
  );

  // Time the sync edges and bursts
  tbc_measure u_measure (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .sample_dropout(sample_dropout),
    .sample_index(sample_index),
    .sample_addr(sample_addr),
    .window(window),
    .slice_init(slice),
    .burst_min(burst_min),
    .ref_valid(ref_valid),
    .ref_channel(ref_channel),
    .ref_time(ref_time),
    .ref_addr(ref_addr),
    .ref_predicted(ref_predicted),
    .ref_split(ref_split),
    .ref_cycle(ref_cycle),
    .restart(restart),
    .locked(locked)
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
  wire [11:0] line_sample;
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

  // Fit the profile and step the positions
  tbc_profile #(
    .TAPS(TAPS)
  ) u_profile (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .ref_valid(ref_valid),
    .ref_channel(ref_channel),
    .ref_time(ref_time),
    .ref_addr(ref_addr),
    .ref_predicted(ref_predicted),
    .ref_split(ref_split),
    .ref_cycle(ref_cycle),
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
    .sample_index(line_sample),
    .line_number(line_number),
    .line_predicted(line_predicted),
    .line_linear(line_linear),
    .dropped(dropped)
  );

  // Resample one output per cycle
  tbc_resampler #(
    .TAPS(TAPS)
  ) u_resampler (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .line_active(line_active),
    .header_pending(header_pending),
    .move_shift(move_shift),
    .move_flush(move_flush),
    .sample_last(sample_last),
    .position_word(position_word),
    .position_slot(position_slot),
    .position_phase(position_phase),
    .sample_group(sample_group),
    .sample_index(line_sample),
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

  // Hold the coefficients through core_reset
  tbc_coef_bank #(
    .TAPS(TAPS)
  ) u_coef_bank (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // Repair dropouts from two lines back
  tbc_dropout u_dropout (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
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


  // Keep the replacement lines
  tbc_replace_store u_replace_store_0 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .enable(rs_enable[0]),
    .write(rs_write[0]),
    .addr(rs_addr[8:0]),
    .write_data(rs_write_data[59:0]),
    .read_data(rs_read_data[59:0])
  );

  tbc_replace_store u_replace_store_1 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .enable(rs_enable[1]),
    .write(rs_write[1]),
    .addr(rs_addr[17:9]),
    .write_data(rs_write_data[119:60]),
    .read_data(rs_read_data[119:60])
  );

  tbc_replace_store u_replace_store_2 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .enable(rs_enable[2]),
    .write(rs_write[2]),
    .addr(rs_addr[26:18]),
    .write_data(rs_write_data[179:120]),
    .read_data(rs_read_data[179:120])
  );

  tbc_replace_store u_replace_store_3 (
    .clk(clk_core),
    .rst_n(datapath_rst_n),
    .enable(rs_enable[3]),
    .write(rs_write[3]),
    .addr(rs_addr[35:27]),
    .write_data(rs_write_data[239:180]),
    .read_data(rs_read_data[239:180])
  );

  // Carry ring commands to the register file
  tbc_ring u_ring (
    .clk(cfg_clock),
    .rst_n(cfg_rst_n),
    .cfg_in(cfg_in),
    .cfg_load(cfg_load),
    .cfg_out(cfg_out),
    .request(ring_request),
    .command(ring_command),
    .acknowledge(ring_acknowledge),
    .response(ring_response)
  );

  tbc_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .request(ring_request),
    .command(ring_command),
    .acknowledge(ring_acknowledge),
    .response(ring_response),
    .core_reset(core_reset),
    .adc_reset(adc_reset),
    .window(window),
    .head_switch(head_switch),
    .guard(guard),
    .slice(slice),
    .burst_min(burst_min),
    .locked(locked),
    .dropped(dropped),
    .coef_write(coef_write),
    .coef_row(coef_row),
    .coef_tap(coef_tap),
    .coef_data(coef_data),
    .coef_read_row(coef_read_row),
    .coef_read_tap(coef_read_tap),
    .coef_read_data(coef_read_data)
  );

  // Send the output words
  tbc_out u_out (
    .clk(clk_core),
    .half_clock(half_clock),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .half_phase(half_phase),
    .scan_en(scan_en),
    .out_write(out_write),
    .out_word(out_word),
    .out_count(out_count),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_line_start(out_line_start),
    .out_clk(out_clk)
  );

  // Tie the scan outputs, because the chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
