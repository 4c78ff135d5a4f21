// Measurement unit testbench

`timescale 1ns / 1ps

module tb_measure;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg sample_valid = 1'b0;
  reg [1:0] sample_channel = 2'd0;
  reg [9:0] sample_data = 10'd0;
  reg sample_dropout = 1'b0;
  reg [15:0] sample_index = 16'd0;
  reg [11:0] sample_addr = 12'd0;
  reg [9:0] window = 10'd128;
  reg [9:0] slice_init = 10'd160;
  reg [15:0] burst_min = 16'd64;
  wire ref_valid;
  wire [1:0] ref_channel;
  wire [23:0] ref_time;
  wire [11:0] ref_addr;
  wire ref_predicted;
  wire ref_split;
  wire [1:0] ref_cycle;
  wire [3:0] restart;
  wire [3:0] locked;

  tbc_measure dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .sample_dropout(sample_dropout),
    .sample_index(sample_index),
    .sample_addr(sample_addr),
    .window(window),
    .slice_init(slice_init),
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

  always #4.255 clk = ~clk;

  // Stimulus word: gap[44:41], channel[40:39], dropout[38], data[37:28], index[27:12], addr[11:0]
  reg [44:0] stimulus [0:399999];
  reg [44:0] word;
  reg [1023:0] stimulus_file;
  reg [1023:0] event_file;
  integer samples;
  integer position;
  integer events;
  integer errors;
  integer lane;
  integer value;

  initial begin
    errors = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("events=%s", event_file) || !$value$plusargs("samples=%d", samples)) begin
      $display("FAIL: plusargs stimulus, events and samples are required");
      $finish;
    end
    if ($value$plusargs("window=%d", value))
      window = value;
    if ($value$plusargs("burst_min=%d", value))
      burst_min = value;
    $readmemh(stimulus_file, stimulus, 0, samples - 1);
    events = $fopen(event_file, "w");

    // Release reset between clock edges
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Drive one sample per word after its gap
    for (position = 0; position < samples; position = position + 1) begin
      word = stimulus[position];
      repeat (word[44:41]) begin
        @(posedge clk);
        #1 sample_valid = 1'b0;
      end
      @(posedge clk);
      #1;
      sample_valid = 1'b1;
      sample_channel = word[40:39];
      sample_dropout = word[38];
      sample_data = word[37:28];
      sample_index = word[27:12];
      sample_addr = word[11:0];
      if (position % 100000 == 0)
        $display("tb_measure: sample %0d of %0d", position, samples);
    end
    @(posedge clk);
    #1 sample_valid = 1'b0;

    // Let the last jobs finish
    repeat (400) @(posedge clk);
    $fclose(events);
    if (errors == 0)
      $display("tb_measure: done, %0d samples", samples);
    else
      $display("FAIL: tb_measure saw %0d protocol errors", errors);
    $finish;
  end

  // Record references and restarts
  always @(posedge clk) begin
    if (rst_n) begin
      if (ref_valid)
        $fdisplay(events, "ref %0d %0d %0d %0d %0d %0d", ref_channel, ref_time, ref_addr, ref_predicted, ref_split,
                  ref_cycle);
      for (lane = 0; lane < 4; lane = lane + 1)
        if (restart[lane])
          $fdisplay(events, "restart %0d", lane);
    end
  end

  // Check that a measured reference is out before its channel settles
  always @(posedge clk) begin
    if (rst_n && dut.p1_accumulate && dut.p1_end && dut.job_pending[dut.p1_channel]) begin
      $display("FAIL: channel %0d settled before its reference was issued", dut.p1_channel);
      errors = errors + 1;
    end
  end

endmodule
