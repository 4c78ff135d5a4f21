// Position stepping testbench

`timescale 1ns/1ps

module position_tb;

  parameter TAPS = 6;
  parameter CHANNEL = 2;

  localparam signed [63:0] K1 = 64'sd604127268;
  localparam signed [63:0] K2 = 64'sd663876;
  localparam signed [63:0] K3 = 64'sd1327752;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.255 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;
  integer update_delay = 1;

  reg         ref_valid = 1'b0;
  reg [23:0]  ref_time = 24'd0;
  reg [11:0]  ref_addr = 12'd0;
  reg [63:0]  write_index = 64'd0;
  reg [3:0]   issue = 4'd0;
  reg         issue_header = 1'b0;

  wire [3:0]  line_active;
  wire [3:0]  header_pending;
  wire [19:0] position_phase;

  tbc_profile #(.TAPS(TAPS)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ref_valid(ref_valid),
    .ref_channel(CHANNEL[1:0]),
    .ref_time(ref_time),
    .ref_addr(ref_addr),
    .ref_predicted(1'b0),
    .ref_split(1'b0),
    .ref_cycle(2'd0),
    .restart(4'd0),
    .write_index(write_index),
    .head_switch(16'd1024),
    .issue(issue),
    .issue_header(issue_header),
    .line_active(line_active),
    .header_pending(header_pending),
    .move_shift(),
    .move_flush(),
    .sample_last(),
    .position_word(),
    .position_slot(),
    .position_phase(position_phase),
    .sample_group(),
    .sample_index(),
    .line_number(),
    .line_predicted(),
    .line_linear(),
    .dropped()
  );

  // Position registers of the channel under test, with first and V in their linear form
  wire [31:0]        fraction = u_dut.g_channel[CHANNEL].u_position.fraction;
  wire [8:0]         word = u_dut.g_channel[CHANNEL].u_position.word;
  wire [2:0]         slot = u_dut.g_channel[CHANNEL].u_position.slot;
  wire [31:0]        step_low = u_dut.g_channel[CHANNEL].u_position.step_low;
  wire signed [4:0]  step_words = u_dut.g_channel[CHANNEL].u_position.step_words;
  wire [2:0]         step_slots = u_dut.g_channel[CHANNEL].u_position.step_slots;
  wire [11:0]        first = 6 * word + slot;
  wire signed [63:0] step = ((6 * step_words + $signed({1'b0, step_slots})) * 64'sd4294967296) + $signed({32'd0, step_low});

  // Model the line by forward differences
  reg signed [63:0] times [0:2];
  reg [11:0]        addrs [0:2];
  reg signed [63:0] interval_prev;
  reg signed [63:0] interval_own;
  reg signed [63:0] second;
  reg signed [63:0] model_step;
  reg signed [63:0] model_curve;
  reg signed [63:0] model_fraction;
  reg signed [63:0] model_first;
  reg signed [63:0] sum;
  integer           reference;

  task model_advance;
    begin
      sum = model_fraction + model_step;
      model_fraction = sum & 64'hFFFF_FFFF;
      model_first = (model_first + (sum >>> 32) + 3072) % 3072;
      model_step = model_step + model_curve;
    end
  endtask

  // Checks
  // The registers must show sample k while it is issued, and sample k+1 exactly update_delay cycles later.
  integer           issued = 0;
  integer           back_to_back = 0;
  integer           changes = 0;
  integer           quiet = 0;
  reg               issued_last = 1'b0;
  reg [31:0]        previous_fraction;
  reg [11:0]        previous_first;
  reg signed [63:0] previous_step;
  reg [7:0]         pending_updates = 8'd0;

  task check_current;
    input [8*16-1:0] where;
    begin
      if (fraction !== model_fraction[31:0] || first !== model_first[11:0] || step !== model_step) begin
        if (errors < 10)
          $display("ERROR cycle %0d sample %0d %0s: frac %08h first %0d V %0d, expected %08h %0d %0d", cycle, issued, where,
                   fraction, first, step, model_fraction[31:0], model_first, model_step);
        errors = errors + 1;
      end
      if (position_phase[5*CHANNEL +: 5] !== fraction[31:27]) begin
        $display("ERROR cycle %0d: phase output %0d", cycle, position_phase[5*CHANNEL +: 5]);
        errors = errors + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && line_active[CHANNEL] && !header_pending[CHANNEL]) begin
      if (fraction !== previous_fraction || first !== previous_first || step !== previous_step) begin
        changes = changes + 1;
        if (!pending_updates[0]) begin
          if (errors < 10)
            $display("ERROR cycle %0d: position changed without an issue %0d cycles before", cycle, update_delay);
          errors = errors + 1;
        end
      end else if (pending_updates[0]) begin
        if (errors < 10)
          $display("ERROR cycle %0d: no update %0d cycles after the issue", cycle, update_delay);
        errors = errors + 1;
      end
      if (issue[CHANNEL]) begin
        check_current("at issue");
        if (issued_last)
          back_to_back = back_to_back + 1;
        issued = issued + 1;
        model_advance;
      end else begin
        quiet = quiet + 1;
      end
    end
    pending_updates = pending_updates >> 1;
    if (issue[CHANNEL] && !issue_header)
      pending_updates[update_delay - 1] = 1'b1;
    issued_last = issue[CHANNEL] & ~issue_header;
    previous_fraction = fraction;
    previous_first = first;
    previous_step = step;
  end

  // Issue pattern: bursts of up to five back-to-back issues with gaps of up to three cycles
  reg [15:0] pattern = 16'hB5E3;
  integer    k;

  initial begin
    if ($value$plusargs("update_delay=%d", update_delay))
      $display("expecting updates %0d cycles after an issue", update_delay);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Quadratic line: intervals 1820 samples plus 37/256 and plus 201/256
    times[0] = 64'sd5000000;
    times[1] = times[0] + 1820 * 256 + 37;
    times[2] = times[1] + 1820 * 256 + 201;
    addrs[0] = 12'd1000;
    addrs[1] = (addrs[0] + 1820) % 3072;
    addrs[2] = (addrs[1] + 1820) % 3072;
    for (reference = 0; reference < 3; reference = reference + 1) begin
      @(negedge clk);
      ref_valid = 1'b1;
      ref_time = times[reference][23:0];
      ref_addr = addrs[reference];
      write_index[16*CHANNEL +: 16] = times[reference][23:8] + 16'd230;
      @(negedge clk);
      ref_valid = 1'b0;
    end

    interval_prev = times[1] - times[0];
    interval_own = times[2] - times[1];
    second = interval_own - interval_prev;
    model_step = ((interval_prev + interval_own) * K1 + second * K2) >>> 16;
    model_curve = (second * K3) >>> 16;
    model_fraction = (times[1] % 256) << 24;
    model_first = (addrs[1] - (TAPS / 2 - 1) + 3072) % 3072;
    $display("model: V0 %0d, A %0d, first %0d", model_step, model_curve, model_first);

    wait (line_active[CHANNEL] && header_pending[CHANNEL]);
    @(negedge clk);
    issue[CHANNEL] = 1'b1;
    issue_header = 1'b1;
    @(negedge clk);
    issue_header = 1'b0;
    issue[CHANNEL] = 1'b0;
    check_current("after load");

    for (k = 0; k < 910; k = k + 1) begin
      issue[CHANNEL] = 1'b1;
      @(negedge clk);
      issue[CHANNEL] = 1'b0;
      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      if (pattern[2:0] == 3'd0)
        repeat (pattern[5:4] + 1) @(negedge clk);
    end
    repeat (4) @(negedge clk);

    $display("%0d samples issued, %0d of them back to back, %0d position changes, %0d idle cycles",
             issued, back_to_back, changes, quiet);
    if (line_active[CHANNEL]) begin
      $display("ERROR: the line did not end after sample 909");
      errors = errors + 1;
    end
    if (issued != 910 || changes != 909 || back_to_back == 0) begin
      $display("ERROR: expected 910 issues, 909 changes and some back-to-back issues");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
