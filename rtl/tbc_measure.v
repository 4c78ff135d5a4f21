// Sync edge and burst measurement

module tbc_measure (
  input clk,
  input rst_n,
  input scan_en,
  input sample_valid,
  input [1:0] sample_channel,
  input [9:0] sample_data,
  input sample_dropout,
  input [15:0] sample_index,
  input [11:0] sample_addr,
  input [9:0] window,
  input [9:0] slice_init,
  input [15:0] burst_min,
  output reg ref_valid,
  output reg [1:0] ref_channel,
  output reg [23:0] ref_time,
  output reg [11:0] ref_addr,
  output reg ref_predicted,
  output reg ref_split,
  output reg [1:0] ref_cycle,
  output reg [3:0] restart,
  output [3:0] locked
);

  localparam [1:0] SEARCH = 2'd0;
  localparam [1:0] SECOND = 2'd1;
  localparam [1:0] LOCKED = 2'd2;

  // Restoring division step, quotient bit on top
  function [10:0] divide_step;
    input [9:0] remainder;
    input [9:0] divisor;
    reg [11:0] trial;
    begin
      trial = {1'b0, remainder, 1'b0} - {2'b00, divisor};
      if (trial[11])
        divide_step = {1'b0, remainder[8:0], 1'b0};
      else
        divide_step = {1'b1, trial[9:0]};
    end
  endfunction

  // Residue modulo 3 from the sum of base-4 digits
  function [1:0] residue3;
    input [7:0] value;
    reg [3:0] digits;
    reg [3:0] rest;
    begin
      digits = {2'd0, value[1:0]} + {2'd0, value[3:2]} + {2'd0, value[5:4]} + {2'd0, value[7:6]};
      rest = digits % 4'd3;
      residue3 = rest[1:0];
    end
  endfunction

  // Reduce a signed address sum modulo 3072
  // The 1024-sample block number is offset by 192, a multiple of 3, so that its residue is taken of a positive value.
  function [11:0] wrap_addr;
    input [16:0] sum;
    begin
      wrap_addr = {residue3({1'b1, ~sum[16], sum[15:10]}), sum[9:0]};
    end
  endfunction

  // Channel state
  reg slice_loaded;
  reg [3:0][9:0] slice;
  reg [3:0] low;
  reg [3:0][9:0] last_data;
  reg [3:0] last_dropout;
  reg [3:0] measuring;
  reg [3:0][7:0] edge_count;
  reg [3:0][15:0] level_sum;
  reg [3:0][9:0] tip;
  reg [3:0] tip_clean;
  reg [3:0] burst_clean;
  reg [3:0][13:0] burst_i;
  reg [3:0][13:0] burst_q;
  wire [3:0][15:0] edge_index;
  wire [3:0][11:0] edge_addr;
  reg [3:0][7:0] edge_fraction;
  reg [3:0][1:0] lock_state;
  reg [3:0][1:0] miss_count;
  wire [3:0][23:0] expected;
  wire [3:0][23:0] last_time;
  wire [3:0][11:0] last_addr;
  wire [3:0][13:0] sch;
  reg [3:0] sch_valid;
  wire [3:0][10:0] burst_last;
  reg [3:0] burst_last_valid;
  reg [3:0] burst_half;
  reg [3:0] after_split;
  reg [3:0] job_pending;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lock_flags
      assign locked[lane] = lock_state[lane] == LOCKED;
    end
  endgenerate

  // Slice the arriving sample and set up the edge fraction
  wire [9:0] arrival_slice = slice[sample_channel];
  wire [9:0] arrival_last = last_data[sample_channel];
  wire arrival_low = low[sample_channel];
  wire [10:0] arrival_margin = {1'b0, sample_data} - {1'b0, arrival_slice};
  wire [9:0] arrival_numerator = arrival_last - arrival_slice;
  wire [9:0] arrival_denominator = arrival_last - sample_data;
  wire arrival_below = arrival_margin[10];
  wire arrival_above = !arrival_margin[10] && arrival_margin[9:4] != 6'd0;
  wire arrival_low_next = arrival_low ? !arrival_above : arrival_below;
  wire arrival_edge = !arrival_low && arrival_below && !sample_dropout && !last_dropout[sample_channel];

  // Keep the previous sample and the slicer state
  // The dropout flag resets high so that the first sample of a channel, which has no predecessor, never starts a clean candidate.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= 4'd0;
      last_data <= '0;
      last_dropout <= 4'hf;
    end else if (sample_valid) begin
      low[sample_channel] <= arrival_low_next;
      last_data[sample_channel] <= sample_data;
      last_dropout[sample_channel] <= sample_dropout;
    end
  end

  // Stage 1 registers
  reg p1_valid;
  reg [1:0] p1_channel;
  reg [9:0] p1_data;
  reg p1_dropout;
  reg [15:0] p1_index;
  reg [11:0] p1_addr;
  reg p1_edge;
  reg p1_low;
  reg [9:0] p1_remainder;
  reg [9:0] p1_divisor;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_channel <= 2'd0;
      p1_data <= 10'd0;
      p1_dropout <= 1'b0;
      p1_index <= 16'd0;
      p1_addr <= 12'd0;
      p1_edge <= 1'b0;
      p1_low <= 1'b0;
      p1_remainder <= 10'd0;
      p1_divisor <= 10'd0;
    end else begin
      p1_valid <= sample_valid;
      p1_channel <= sample_channel;
      p1_data <= sample_data;
      p1_dropout <= sample_dropout;
      p1_index <= sample_index;
      p1_addr <= sample_addr;
      p1_edge <= sample_valid && arrival_edge;
      p1_low <= arrival_low_next;
      p1_remainder <= arrival_numerator;
      p1_divisor <= arrival_denominator;
    end
  end

  // Stage 1: advance the measurement count
  // A candidate taken in stage 5 is forwarded to the next sample of its channel when that sample is in stage 1 in the same cycle.
  // Such a sample is never an edge start, because the taken edge left low set.
  reg [1:0] p5_channel;
  wire p5_take;
  wire p1_forward = p5_take && p5_channel == p1_channel;
  wire p1_measuring = measuring[p1_channel];
  wire p1_busy = p1_measuring || p1_forward;
  wire [7:0] p1_count = edge_count[p1_channel] + 8'd1;
  wire p1_drop = p1_forward ? !p1_low : p1_count <= 8'd30 && !p1_low;
  wire p1_end = !p1_forward && p1_count == 8'd255;
  wire p1_accumulate = p1_valid && p1_measuring && !p1_forward;
  wire p1_tip = p1_count >= 8'd16 && p1_count <= 8'd47;
  wire p1_blank = p1_count >= 8'd160 && p1_count <= 8'd223;
  wire [10:0] p1_step7 = divide_step(p1_remainder, p1_divisor);
  wire [10:0] p1_step6 = divide_step(p1_step7[9:0], p1_divisor);

  // Record where a candidate starts
  // A channel's start registers load a few times a line, so each channel has its own clock gate.
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_start
      wire start_clk;
      reg [15:0] start_index;
      reg [11:0] start_addr;

      tbc_clock_gate u_gate (
        .clk(clk),
        .enable(p1_edge && !p1_measuring && p1_channel == lane),
        .test_enable(scan_en),
        .gated_clk(start_clk)
      );

      always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
          start_index <= 16'd0;
          start_addr <= 12'd0;
        end else begin
          start_index <= p1_index;
          start_addr <= p1_addr;
        end
      end

      assign edge_index[lane] = start_index;
      assign edge_addr[lane] = start_addr;
    end
  endgenerate

  // Stage 2 registers
  reg [1:0] p2_channel;
  reg [9:0] p2_data;
  reg p2_dropout;
  reg [15:0] p2_index;
  reg [9:0] p2_remainder;
  reg [9:0] p2_divisor;
  reg [1:0] p2_quotient;
  reg p2_edge;
  reg p2_idle;
  reg p2_sum;
  reg p2_burst;
  reg p2_first;
  reg p2_tip_last;
  reg p2_level;
  reg p2_i;
  reg p2_q;
  reg p2_negate;
  reg p2_iq_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_channel <= 2'd0;
      p2_data <= 10'd0;
      p2_dropout <= 1'b0;
      p2_index <= 16'd0;
      p2_remainder <= 10'd0;
      p2_divisor <= 10'd0;
      p2_quotient <= 2'd0;
      p2_edge <= 1'b0;
      p2_idle <= 1'b0;
      p2_sum <= 1'b0;
      p2_burst <= 1'b0;
      p2_first <= 1'b0;
      p2_tip_last <= 1'b0;
      p2_level <= 1'b0;
      p2_i <= 1'b0;
      p2_q <= 1'b0;
      p2_negate <= 1'b0;
      p2_iq_first <= 1'b0;
    end else begin
      p2_channel <= p1_channel;
      p2_data <= p1_data;
      p2_dropout <= p1_dropout;
      p2_index <= p1_index;
      p2_remainder <= p1_step6[9:0];
      p2_divisor <= p1_divisor;
      p2_quotient <= {p1_step7[10], p1_step6[10]};
      p2_edge <= p1_edge && !p1_measuring;
      p2_idle <= p1_valid && (!p1_busy || p1_drop || p1_end);
      p2_sum <= p1_accumulate && (p1_tip || p1_blank);
      p2_burst <= p1_blank;
      p2_first <= p1_count == 8'd16 || p1_count == 8'd160;
      p2_tip_last <= p1_accumulate && p1_count == 8'd47;
      p2_level <= p1_accumulate && p1_count == 8'd223;
      p2_i <= p1_accumulate && p1_blank && p1_count[1:0] == 2'd0;
      p2_q <= p1_accumulate && p1_blank && p1_count[1:0] == 2'd2;
      p2_negate <= p1_count[2];
      p2_iq_first <= p1_count == 8'd160 || p1_count == 8'd162;
    end
  end

  // Stage 2: accumulate levels and burst
  wire [10:0] p2_step5 = divide_step(p2_remainder, p2_divisor);
  wire [10:0] p2_step4 = divide_step(p2_step5[9:0], p2_divisor);
  wire [15:0] p2_sum_base = p2_first ? 16'd0 : level_sum[p2_channel];
  wire [15:0] p2_sum_next = p2_sum_base + {6'd0, p2_data};
  wire p2_clean = p2_burst ? burst_clean[p2_channel] : tip_clean[p2_channel];
  wire p2_clean_next = (p2_first || p2_clean) && !p2_dropout;
  wire [13:0] p2_iq = p2_q ? burst_q[p2_channel] : burst_i[p2_channel];
  wire [13:0] p2_iq_base = p2_iq_first ? 14'd0 : p2_iq;
  wire [13:0] p2_iq_next = p2_negate ? p2_iq_base - {4'd0, p2_data} : p2_iq_base + {4'd0, p2_data};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_sum <= '0;
      tip <= '0;
      tip_clean <= 4'd0;
      burst_clean <= 4'd0;
      burst_i <= '0;
      burst_q <= '0;
    end else begin
      if (p2_sum) begin
        level_sum[p2_channel] <= p2_sum_next;
        if (p2_burst)
          burst_clean[p2_channel] <= p2_clean_next;
        else
          tip_clean[p2_channel] <= p2_clean_next;
      end
      if (p2_tip_last)
        tip[p2_channel] <= p2_sum_next[14:5];
      if (p2_i)
        burst_i[p2_channel] <= p2_iq_next;
      if (p2_q)
        burst_q[p2_channel] <= p2_iq_next;
    end
  end

  // Stage 3 registers
  reg [1:0] p3_channel;
  reg [15:0] p3_index;
  reg [9:0] p3_remainder;
  reg [9:0] p3_divisor;
  reg [3:0] p3_quotient;
  reg p3_edge;
  reg p3_idle;
  reg p3_level;
  reg [9:0] p3_blank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_channel <= 2'd0;
      p3_index <= 16'd0;
      p3_remainder <= 10'd0;
      p3_divisor <= 10'd0;
      p3_quotient <= 4'd0;
      p3_edge <= 1'b0;
      p3_idle <= 1'b0;
      p3_level <= 1'b0;
      p3_blank <= 10'd0;
    end else begin
      p3_channel <= p2_channel;
      p3_index <= p2_index;
      p3_remainder <= p2_step4[9:0];
      p3_divisor <= p2_divisor;
      p3_quotient <= {p2_quotient, p2_step5[10], p2_step4[10]};
      p3_edge <= p2_edge;
      p3_idle <= p2_idle;
      p3_level <= p2_level && tip_clean[p2_channel] && p2_clean_next;
      p3_blank <= p2_sum_next[15:6];
    end
  end

  // Stage 3: update the levels and place the sample against the expected time
  wire [10:0] p3_step3 = divide_step(p3_remainder, p3_divisor);
  wire [10:0] p3_step2 = divide_step(p3_step3[9:0], p3_divisor);
  wire [9:0] p3_tip = tip[p3_channel];
  wire [10:0] p3_swing = {1'b0, p3_blank} - {1'b0, p3_tip};
  wire [10:0] p3_middle = {1'b0, p3_blank} + {1'b0, p3_tip};
  wire p3_update = p3_level && !p3_swing[10] && p3_swing[9:6] != 4'd0;
  wire [23:0] p3_expected = expected[p3_channel];
  wire [23:0] p3_last_time = last_time[p3_channel];
  wire [15:0] p3_offset = p3_index - p3_expected[23:8] - {15'd0, p3_expected[7:0] != 8'd0};

  // Load the slice once after reset, then from the measured levels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_loaded <= 1'b0;
      slice <= '0;
    end else begin
      slice_loaded <= 1'b1;
      if (!slice_loaded)
        slice <= {4{slice_init}};
      else if (p3_update)
        slice[p3_channel] <= p3_middle[10:1];
    end
  end

  // Stage 4 registers
  reg [1:0] p4_channel;
  reg [9:0] p4_remainder;
  reg [9:0] p4_divisor;
  reg [5:0] p4_quotient;
  reg [15:0] p4_offset;
  reg p4_edge;
  reg p4_idle;
  reg [15:0] p4_delta;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_channel <= 2'd0;
      p4_remainder <= 10'd0;
      p4_divisor <= 10'd0;
      p4_quotient <= 6'd0;
      p4_offset <= 16'd0;
      p4_edge <= 1'b0;
      p4_idle <= 1'b0;
      p4_delta <= 16'd0;
    end else begin
      p4_channel <= p3_channel;
      p4_remainder <= p3_step2[9:0];
      p4_divisor <= p3_divisor;
      p4_quotient <= {p3_quotient, p3_step3[10], p3_step2[10]};
      p4_offset <= p3_offset;
      p4_edge <= p3_edge;
      p4_idle <= p3_idle;
      p4_delta <= p3_expected[23:8] - p3_last_time[23:8];
    end
  end

  // Stage 4: finish the fraction, classify the window distance
  // The window test is split on the whole-sample distance (Gi - WINDOW and Gi + WINDOW), so only a sample on either boundary depends on g + f.
  wire [10:0] p4_step1 = divide_step(p4_remainder, p4_divisor);
  wire [10:0] p4_step0 = divide_step(p4_step1[9:0], p4_divisor);
  wire [16:0] p4_late = {p4_offset[15], p4_offset} - {7'd0, window};
  wire [16:0] p4_early = {p4_offset[15], p4_offset} + {7'd0, window};
  wire [23:0] p4_expected = expected[p4_channel];
  wire [16:0] p4_addr_sum = {5'd0, last_addr[p4_channel]} + {p4_delta[15], p4_delta};
  wire [11:0] p4_addr = wrap_addr(p4_addr_sum);

  // Stage 5 registers
  reg [7:0] p5_fraction;
  reg [7:0] p5_lead;
  reg p5_upper_clear;
  reg p5_upper_edge;
  reg p5_upper_touch;
  reg p5_lower_clear;
  reg p5_lower_edge;
  reg p5_edge;
  reg p5_idle;
  reg [11:0] p5_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_channel <= 2'd0;
      p5_fraction <= 8'd0;
      p5_lead <= 8'd0;
      p5_upper_clear <= 1'b0;
      p5_upper_edge <= 1'b0;
      p5_upper_touch <= 1'b0;
      p5_lower_clear <= 1'b0;
      p5_lower_edge <= 1'b0;
      p5_edge <= 1'b0;
      p5_idle <= 1'b0;
      p5_addr <= 12'd0;
    end else begin
      p5_channel <= p4_channel;
      p5_fraction <= {p4_quotient, p4_step1[10], p4_step0[10]};
      p5_lead <= 8'd0 - p4_expected[7:0];
      p5_upper_clear <= p4_late[16];
      p5_upper_edge <= p4_late == 17'd0;
      p5_upper_touch <= p4_late == 17'd1;
      p5_lower_clear <= !p4_early[16] && p4_early != 17'd0;
      p5_lower_edge <= p4_early == 17'd0;
      p5_edge <= p4_edge;
      p5_idle <= p4_idle;
      p5_addr <= p4_addr;
    end
  end

  // Stage 5: accept the candidate or note a passed window
  wire [8:0] p5_position = {1'b0, p5_lead} + {1'b0, p5_fraction};
  wire p5_upper_ok = p5_upper_clear || (p5_upper_edge && p5_position <= 9'd256) || (p5_upper_touch && p5_position == 9'd0);
  wire p5_lower_ok = p5_lower_clear || (p5_lower_edge && p5_position[8]);
  wire [1:0] p5_state = lock_state[p5_channel];
  wire p5_search = p5_state == SEARCH;
  assign p5_take = p5_edge && (p5_search || (p5_upper_ok && p5_lower_ok));
  wire p5_late = !p5_upper_clear && !p5_upper_edge;
  wire p5_passed = p5_idle && !p5_take && !p5_search && (p5_late || (p5_upper_edge && p5_lead != 8'd0));
  wire p5_lost = p5_state == SECOND || miss_count[p5_channel] == 2'd3;
  wire [23:0] p5_expected = expected[p5_channel];
  wire [23:0] p5_next = {p5_expected[22:0], 1'b0} - last_time[p5_channel];

  // Measurement progress
  // The stage 1 update comes last so that it overrides a take forwarded from stage 5.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 4'd0;
      edge_count <= '0;
      edge_fraction <= '0;
    end else begin
      if (p5_take) begin
        measuring[p5_channel] <= 1'b1;
        edge_count[p5_channel] <= 8'd0;
        edge_fraction[p5_channel] <= p5_fraction;
      end
      if (p1_valid && p1_busy) begin
        measuring[p1_channel] <= !p1_drop && !p1_end;
        edge_count[p1_channel] <= p1_forward ? 8'd1 : p1_count;
      end
    end
  end

  // Stage 6 registers
  reg [1:0] p6_channel;
  reg p6_predict;
  reg p6_lost;
  reg [11:0] p6_addr;
  reg [23:0] p6_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_channel <= 2'd0;
      p6_predict <= 1'b0;
      p6_lost <= 1'b0;
      p6_addr <= 12'd0;
      p6_next <= 24'd0;
    end else begin
      p6_channel <= p5_channel;
      p6_predict <= p5_passed && !p5_lost;
      p6_lost <= p5_passed && p5_lost;
      p6_addr <= p5_addr;
      p6_next <= p5_next;
    end
  end

  wire [23:0] p6_expected = expected[p6_channel];

  // Burst refinement jobs, lowest channel first
  // A job takes 22 cycles, so even one queued behind the other three is issued well inside the 32 samples after c = 223 during which its channel stays busy.
  reg job_active;
  reg job_start;
  reg [1:0] job_channel;
  wire job_ready;
  wire job_issue = job_ready && !p6_predict;
  wire job_usable;
  wire job_split;
  wire [10:0] job_burst;
  wire [13:0] job_sch;
  wire [23:0] job_time;
  wire [11:0] job_addr;
  wire [23:0] job_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_start <= 1'b0;
      job_channel <= 2'd0;
    end else begin
      job_start <= !job_active && job_pending != 4'd0;
      if (job_issue)
        job_active <= 1'b0;
      else if (job_pending != 4'd0)
        job_active <= 1'b1;
      if (!job_active) begin
        if (job_pending[0])
          job_channel <= 2'd0;
        else if (job_pending[1])
          job_channel <= 2'd1;
        else if (job_pending[2])
          job_channel <= 2'd2;
        else
          job_channel <= 2'd3;
      end
    end
  end

  tbc_measure_refine u_refine (
    .clk(clk),
    .rst_n(rst_n),
    .start(job_start),
    .burst_i(burst_i[job_channel]),
    .burst_q(burst_q[job_channel]),
    .burst_clean(burst_clean[job_channel]),
    .burst_min(burst_min),
    .edge_index(edge_index[job_channel]),
    .edge_addr(edge_addr[job_channel]),
    .edge_fraction(edge_fraction[job_channel]),
    .sch(sch[job_channel]),
    .sch_valid(sch_valid[job_channel]),
    .burst_last(burst_last[job_channel]),
    .burst_last_valid(burst_last_valid[job_channel]),
    .burst_half(burst_half[job_channel]),
    .searching(lock_state[job_channel] == SEARCH),
    .second(lock_state[job_channel] == SECOND),
    .after_split(after_split[job_channel]),
    .expected(expected[job_channel]),
    .last_time(last_time[job_channel]),
    .accept(job_issue),
    .ready(job_ready),
    .usable(job_usable),
    .split(job_split),
    .burst_distance(job_burst),
    .sch_next(job_sch),
    .ref_time(job_time),
    .ref_addr(job_addr),
    .next_expected(job_next)
  );

  // Track acquisition
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state <= {4{SEARCH}};
      miss_count <= '0;
      sch_valid <= 4'd0;
      burst_last_valid <= 4'd0;
      burst_half <= 4'd0;
      after_split <= 4'd0;
      job_pending <= 4'd0;
    end else begin
      if (p2_level)
        job_pending[p2_channel] <= 1'b1;
      if (p6_lost) begin
        lock_state[p6_channel] <= SEARCH;
        burst_last_valid[p6_channel] <= 1'b0;
        after_split[p6_channel] <= 1'b0;
      end

      // Count the lines since the last usable burst, whose alternation the split test expects
      if (p6_predict) begin
        miss_count[p6_channel] <= miss_count[p6_channel] + 2'd1;
        burst_half[p6_channel] <= !burst_half[p6_channel];
      end
      if (job_issue) begin
        job_pending[job_channel] <= 1'b0;
        lock_state[job_channel] <= lock_state[job_channel] == SEARCH ? SECOND : LOCKED;
        miss_count[job_channel] <= 2'd0;
        burst_half[job_channel] <= job_usable || !burst_half[job_channel];
        after_split[job_channel] <= job_split;
        if (job_usable) begin
          sch_valid[job_channel] <= 1'b1;
          burst_last_valid[job_channel] <= !job_split;
        end
      end
    end
  end

  // Keep each channel's line timing
  // These load once a line, from a prediction or a finished job, so each channel has its own clock
  // gate. A job for the channel takes priority over its prediction in the same cycle.
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_track
      wire track_clk;
      wire track_job = job_issue && job_channel == lane;
      reg [23:0] track_expected;
      reg [23:0] track_last_time;
      reg [11:0] track_last_addr;
      reg [13:0] track_sch;
      reg [10:0] track_burst;

      tbc_clock_gate u_gate (
        .clk(clk),
        .enable(track_job || (p6_predict && p6_channel == lane)),
        .test_enable(scan_en),
        .gated_clk(track_clk)
      );

      always @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
          track_expected <= 24'd0;
          track_last_time <= 24'd0;
          track_last_addr <= 12'd0;
          track_sch <= 14'd0;
          track_burst <= 11'd0;
        end else if (track_job) begin
          track_expected <= job_next;
          track_last_time <= job_time;
          track_last_addr <= job_addr;

          // Leave sch alone on a split reference, whose error term holds its jump
          if (job_usable && !job_split)
            track_sch <= job_sch;
          if (job_usable)
            track_burst <= job_burst;
        end else begin
          track_expected <= p6_next;
          track_last_time <= p6_expected;
          track_last_addr <= p6_addr;
        end
      end

      assign expected[lane] = track_expected;
      assign last_time[lane] = track_last_time;
      assign last_addr[lane] = track_last_addr;
      assign sch[lane] = track_sch;
      assign burst_last[lane] = track_burst;
    end
  endgenerate

  // Count whole cycles off the expected time, modulo 4
  wire [23:0] job_expected = expected[job_channel];
  wire [12:0] job_offset = job_time[12:0] - job_expected[12:0] + 13'd1024;

  // Issue references and restarts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_channel <= 2'd0;
      ref_time <= 24'd0;
      ref_addr <= 12'd0;
      ref_predicted <= 1'b0;
      ref_split <= 1'b0;
      ref_cycle <= 2'd0;
      restart <= 4'd0;
    end else begin
      ref_valid <= p6_predict || job_issue;
      ref_channel <= p6_predict ? p6_channel : job_channel;
      ref_time <= p6_predict ? p6_expected : job_time;
      ref_addr <= p6_predict ? p6_addr : job_addr;
      ref_predicted <= p6_predict;
      ref_split <= p6_predict ? after_split[p6_channel] : job_split;
      ref_cycle <= p6_predict || !after_split[job_channel] ? 2'd0 : job_offset[12:11];
      restart <= p6_lost ? 4'd1 << p6_channel : 4'd0;
    end
  end

endmodule
