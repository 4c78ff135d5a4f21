// Line profile and position

module tbc_profile #(
  parameter TAPS = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        ref_valid,
  input  wire [1:0]  ref_channel,
  input  wire [23:0] ref_time,
  input  wire [11:0] ref_addr,
  input  wire        ref_predicted,
  input  wire        ref_split,
  input  wire [1:0]  ref_cycle,
  input  wire [3:0]  restart,
  input  wire [63:0] write_index,
  input  wire [15:0] head_switch,

  input  wire [3:0]  issue,
  input  wire        issue_header,

  output wire [3:0]  line_active,
  output wire [3:0]  header_pending,
  output wire [3:0]  move_shift,
  output wire [3:0]  move_flush,
  output wire [3:0]  sample_last,
  output wire [35:0] position_word,
  output wire [11:0] position_slot,
  output wire [19:0] position_phase,
  output wire [31:0] sample_group,
  output wire [11:0] sample_index,
  output wire [39:0] line_number,
  output wire [3:0]  line_predicted,
  output wire [3:0]  line_linear,
  output wire [3:0]  dropped
);

  localparam [1:0] MODE_SLOPE = 2'd0;
  localparam [1:0] MODE_CURVE = 2'd1;
  localparam [1:0] MODE_LINEAR = 2'd2;

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] FETCH = 4'd1;
  localparam [3:0] DIVIDE = 4'd2;
  localparam [3:0] DECIDE = 4'd3;
  localparam [3:0] SLOPE = 4'd4;
  localparam [3:0] SLOPE_WAIT = 4'd5;
  localparam [3:0] CURVE = 4'd6;
  localparam [3:0] CURVE_WAIT = 4'd7;
  localparam [3:0] FINISH = 4'd8;
  localparam [3:0] ADDRESS = 4'd9;

  localparam [12:0] TAP_OFFSET = TAPS / 2 - 1;

  // Reduce a signed address sum modulo 3072
  // The 1024-sample block number is offset by 192, a multiple of 3, so that its residue is taken of a positive value.
  function [11:0] wrap_addr;
    input [16:0] sum;
    reg [7:0] block;
    reg [3:0] digits;
    reg [3:0] rest;
    begin
      block = {1'b1, ~sum[16], sum[15:10]};
      digits = {2'd0, block[1:0]} + {2'd0, block[3:2]} + {2'd0, block[5:4]} + {2'd0, block[7:6]};
      rest = digits % 4'd3;
      wrap_addr = {rest[1:0], sum[9:0]};
    end
  endfunction

  // Hold the shared engine state
  reg [3:0]  state;
  reg [1:0]  channel;
  reg [23:0] interval_prev;
  reg [23:0] interval_own;
  reg        predicted_held;
  reg        split_held;
  reg        split_start_held;
  reg        split_before_held;
  reg [23:0] start_held;
  reg [11:0] base_held;
  reg [15:0] back_held;
  reg        linear_held;
  reg        choose_prev;
  reg        choose_last;
  reg [11:0] remainder;
  reg [8:0]  quotient;
  reg [3:0]  divide_step;

  wire        multiplier_busy;
  wire [40:0] multiplier_result;

  // Collect per-channel state for the engine
  wire [3:0]  pending;
  wire [95:0] time_old_all;
  wire [95:0] time_mid_all;
  wire [95:0] time_new_all;
  wire [47:0] addr_mid_all;
  wire [47:0] addr_new_all;
  wire [3:0]  predicted_mid_all;
  wire [3:0]  split_old_all;
  wire [3:0]  split_mid_all;
  wire [3:0]  split_new_all;
  wire [95:0] interval_last_all;

  // Pick the lowest pending channel
  wire [3:0] candidates = pending & ~restart;
  wire [1:0] pick = candidates[0] ? 2'd0 :
                    candidates[1] ? 2'd1 :
                    candidates[2] ? 2'd2 : 2'd3;
  wire       start_line = (state == IDLE) & (candidates != 4'd0);

  // Abandon a line on a restart or on a newer reference, which replaces it
  wire [3:0] arrivals = {4{ref_valid}} & (4'd1 << ref_channel);
  wire       aborted = (state != IDLE) & (restart[channel] | arrivals[channel]);

  // Form L = T(1) - T(0) for the channel receiving a reference
  // The cycle count is zero except on a measured edge after a split one, which moves L after a split
  // T(1) by whole subcarrier cycles onto the period from before the switch.
  wire [23:0] interval_first = ref_time - time_new_all[24*ref_channel +: 24] - {{11{ref_cycle[1]}}, ref_cycle, 11'd0};

  // Read the intervals of the channel taken
  wire [23:0] fetch_time_old = time_old_all[24*channel +: 24];
  wire [23:0] fetch_time_mid = time_mid_all[24*channel +: 24];
  wire [23:0] fetch_time_new = time_new_all[24*channel +: 24];
  wire [23:0] fetch_last = interval_last_all[24*channel +: 24];
  wire        fetch_split_mid = split_mid_all[channel];

  // Start a line with a split T(n) at T(n+1) - L, whose integer part lies L[23:8] plus a borrow before T(n+1)
  wire [23:0] split_start = fetch_time_new - fetch_last;
  wire [15:0] split_back = 16'd0 - fetch_last[23:8] - {15'd0, fetch_time_new[7:0] < fetch_last[7:0]};

  // Move the start address one cycle after the fetch
  wire [11:0] split_addr = wrap_addr({5'd0, base_held} + {back_held[15], back_held});
  wire [11:0] start_addr = split_start_held ? split_addr : base_held;
  wire [12:0] first_raw = {1'b0, start_addr} - TAP_OFFSET;
  wire [12:0] first_wrapped = first_raw[12] ? first_raw + 13'd3072 : first_raw;

  // Form the second difference and the interval sum
  wire signed [24:0] prev_wide = {interval_prev[23], interval_prev};
  wire signed [24:0] own_wide = {interval_own[23], interval_own};
  wire signed [24:0] second_difference = own_wide - prev_wide;
  wire signed [24:0] interval_sum = own_wide + prev_wide;

  // Test for a head switch
  wire signed [25:0] threshold = {10'd0, head_switch};
  wire signed [25:0] difference_wide = {second_difference[24], second_difference};
  wire               line_is_linear = predicted_held | split_held | split_before_held | (difference_wide > threshold) |
                                    (difference_wide + threshold < 26'sd0);

  // Choose the interval nearer L
  // |I_prev - L| <= |I_own - L| exactly when D2 and I_prev + I_own - 2L are zero or share a sign.
  wire signed [23:0] interval_last = interval_last_all[24*channel +: 24];
  wire signed [26:0] balance = {{2{interval_sum[24]}}, interval_sum} - {{2{interval_last[23]}}, interval_last, 1'b0};
  wire               prefer_prev = (second_difference == 25'sd0) | (balance == 27'sd0) | (second_difference[24] == balance[26]);

  // Divide the first-tap address by 6
  wire [11:0] divisor = 12'd6 << (4'd8 - divide_step);
  wire        divide_fits = (remainder >= divisor);

  // Select the multiplier operands
  wire [24:0] linear_operand = choose_last ? {interval_last[23], interval_last} : choose_prev ? prev_wide : own_wide;
  wire        curve_pass = (state == CURVE);
  wire [1:0]  multiplier_mode = curve_pass ? MODE_CURVE : linear_held ? MODE_LINEAR : MODE_SLOPE;
  wire [24:0] operand_x = curve_pass ? second_difference : linear_held ? linear_operand : interval_sum;
  wire [24:0] operand_y = (curve_pass | linear_held) ? 25'd0 : second_difference;

  tbc_profile_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .start(curve_pass | (state == SLOPE)),
    .mode(multiplier_mode),
    .operand_x(operand_x),
    .operand_y(operand_y),
    .busy(multiplier_busy),
    .result(multiplier_result)
  );

  // Split the whole samples of V0 into words of 6 and a slot
  wire [7:0]  slope_offset = {multiplier_result[38], multiplier_result[38:32]} + 8'd66;
  wire [15:0] slope_scaled = slope_offset * 8'd171;
  wire [5:0]  slope_sixes = slope_scaled[15:10];
  wire [4:0]  slope_words = slope_sixes[4:0] - 5'd11;
  wire [7:0]  slope_slots = slope_offset - {slope_sixes, 2'b00} - {1'b0, slope_sixes, 1'b0};

  // Write results into the waiting line
  wire slope_done = (state == SLOPE_WAIT) & ~multiplier_busy & ~aborted;
  wire curve_done = (state == CURVE_WAIT) & ~multiplier_busy & ~aborted;
  wire write_decide = (state == DECIDE) & ~aborted;
  wire write_finish = (state == FINISH) & ~aborted;
  wire write_curve = curve_done | (slope_done & linear_held);
  wire [21:0] curve_value = linear_held ? 22'd0 : multiplier_result[21:0];

  // Step the profile engine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 2'd0;
      interval_prev <= 24'd0;
      interval_own <= 24'd0;
      predicted_held <= 1'b0;
      split_held <= 1'b0;
      split_start_held <= 1'b0;
      split_before_held <= 1'b0;
      start_held <= 24'd0;
      base_held <= 12'd0;
      back_held <= 16'd0;
      linear_held <= 1'b0;
      choose_prev <= 1'b0;
      choose_last <= 1'b0;
      remainder <= 12'd0;
      quotient <= 9'd0;
      divide_step <= 4'd0;
    end else if (aborted) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_line) begin
            channel <= pick;
            state <= FETCH;
          end
        end
        FETCH: begin
          interval_prev <= fetch_time_mid - fetch_time_old;
          interval_own <= fetch_time_new - fetch_time_mid;
          predicted_held <= predicted_mid_all[channel];
          split_held <= fetch_split_mid | split_new_all[channel];
          split_start_held <= fetch_split_mid;
          split_before_held <= split_old_all[channel];
          start_held <= fetch_split_mid ? split_start : fetch_time_mid;
          base_held <= fetch_split_mid ? addr_new_all[12*channel +: 12] : addr_mid_all[12*channel +: 12];
          back_held <= split_back;
          state <= ADDRESS;
        end
        ADDRESS: begin
          remainder <= first_wrapped[11:0];
          quotient <= 9'd0;
          divide_step <= 4'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          quotient <= {quotient[7:0], divide_fits};
          if (divide_fits)
            remainder <= remainder - divisor;
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd8)
            state <= DECIDE;
        end
        DECIDE: begin
          linear_held <= line_is_linear;
          // Take I_own after a split T(n-1), because I_prev spans the switch
          choose_prev <= prefer_prev & ~split_before_held;
          choose_last <= split_held;
          state <= SLOPE;
        end
        SLOPE: begin
          state <= SLOPE_WAIT;
        end
        SLOPE_WAIT: begin
          if (!multiplier_busy)
            state <= linear_held ? FINISH : CURVE;
        end
        CURVE: begin
          state <= CURVE_WAIT;
        end
        CURVE_WAIT: begin
          if (!multiplier_busy)
            state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Build the channels
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      wire       arrival = arrivals[c];
      wire [1:0] count_base;
      wire       engine_here = (channel == c);
      wire       computing = (state != IDLE) & engine_here;
      wire       write_pick = start_line & (pick == c);
      wire       line_ready = arrival & count_base[1];
      wire       write_interval = write_decide & engine_here & ~line_is_linear;

      reg [1:0]  ref_count;
      reg [9:0]  line_count;
      reg        line_pending;
      reg [23:0] time_old;
      reg [23:0] time_mid;
      reg [23:0] time_new;
      reg [11:0] addr_mid;
      reg [11:0] addr_new;
      reg        predicted_mid;
      reg        predicted_new;
      reg        split_old;
      reg        split_mid;
      reg        split_new;
      reg [23:0] interval_last_channel;

      assign count_base = restart[c] ? 2'd0 : ref_count;

      // Count references since the last restart
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ref_count <= 2'd0;
          line_count <= 10'd0;
          line_pending <= 1'b0;
        end else begin
          if (restart[c]) begin
            ref_count <= 2'd0;
            line_count <= 10'd0;
          end
          if (arrival) begin
            ref_count <= (count_base == 2'd3) ? 2'd3 : count_base + 2'd1;
            if (count_base[1])
              line_count <= line_count + 10'd1;
          end

          if (line_ready)
            line_pending <= 1'b1;
          else if (restart[c] || write_pick)
            line_pending <= 1'b0;
        end
      end

      // Shift in references
      wire reference_clk;

      tbc_clock_gate u_reference_gate (
        .clk(clk),
        .enable(arrival),
        .test_enable(scan_en),
        .gated_clk(reference_clk)
      );

      always @(posedge reference_clk or negedge rst_n) begin
        if (!rst_n) begin
          time_old <= 24'd0;
          time_mid <= 24'd0;
          time_new <= 24'd0;
          addr_mid <= 12'd0;
          addr_new <= 12'd0;
          predicted_mid <= 1'b0;
          predicted_new <= 1'b0;
          split_old <= 1'b0;
          split_mid <= 1'b0;
          split_new <= 1'b0;
        end else begin
          time_old <= time_mid;
          time_mid <= time_new;
          time_new <= ref_time;
          addr_mid <= addr_new;
          addr_new <= ref_addr;
          predicted_mid <= predicted_new;
          predicted_new <= ref_predicted;
          split_old <= split_mid;
          split_mid <= split_new;
          split_new <= ref_split;
        end
      end

      // Keep L, first T(1) - T(0), then I_own of each quadratic line
      // Take L from T(2) instead when T(1) is split, because T(1) then lies on the new time base.
      wire interval_start = arrival & ((count_base == 2'd1) | ((count_base == 2'd2) & split_new));
      wire interval_clk;

      tbc_clock_gate u_interval_gate (
        .clk(clk),
        .enable(interval_start | write_interval),
        .test_enable(scan_en),
        .gated_clk(interval_clk)
      );

      always @(posedge interval_clk or negedge rst_n) begin
        if (!rst_n)
          interval_last_channel <= 24'd0;
        else if (write_interval)
          interval_last_channel <= interval_own;
        else
          interval_last_channel <= interval_first;
      end

      assign pending[c] = line_pending;
      assign time_old_all[24*c +: 24] = time_old;
      assign time_mid_all[24*c +: 24] = time_mid;
      assign time_new_all[24*c +: 24] = time_new;
      assign addr_mid_all[12*c +: 12] = addr_mid;
      assign addr_new_all[12*c +: 12] = addr_new;
      assign predicted_mid_all[c] = predicted_mid;
      assign split_old_all[c] = split_old;
      assign split_mid_all[c] = split_mid;
      assign split_new_all[c] = split_new;
      assign interval_last_all[24*c +: 24] = interval_last_channel;

      // Hold the waiting line
      wire write_slope = slope_done & engine_here;
      wire write_steady = write_curve & engine_here;
      wire write_shape = write_decide & engine_here;
      wire waiting_clk;

      // T(n)'s flag and the line number stay in the reference registers while the line waits,
      // because a newer reference replaces the waiting line.
      reg        waiting_valid;
      reg [23:0] waiting_start;
      reg [8:0]  waiting_word;
      reg [2:0]  waiting_slot;
      reg [31:0] waiting_step_low;
      reg [4:0]  waiting_step_words;
      reg [2:0]  waiting_step_slots;
      reg [21:0] waiting_acceleration;
      reg        waiting_linear;

      tbc_clock_gate u_waiting_gate (
        .clk(clk),
        .enable(write_shape | write_slope | write_steady),
        .test_enable(scan_en),
        .gated_clk(waiting_clk)
      );

      always @(posedge waiting_clk or negedge rst_n) begin
        if (!rst_n) begin
          waiting_start <= 24'd0;
          waiting_word <= 9'd0;
          waiting_slot <= 3'd0;
          waiting_step_low <= 32'd0;
          waiting_step_words <= 5'd0;
          waiting_step_slots <= 3'd0;
          waiting_acceleration <= 22'd0;
          waiting_linear <= 1'b0;
        end else begin
          if (write_shape) begin
            waiting_start <= start_held;
            waiting_word <= quotient;
            waiting_slot <= remainder[2:0];
            waiting_linear <= line_is_linear;
          end
          if (write_slope) begin
            waiting_step_low <= multiplier_result[31:0];
            waiting_step_words <= slope_words;
            waiting_step_slots <= slope_slots[2:0];
          end
          if (write_steady)
            waiting_acceleration <= curve_value;
        end
      end

      // Start or drop the waiting line once the channel is free
      // The lag is taken on the sample index, which a waiting line cannot see wrap.
      wire [15:0] lag = write_index[16*c +: 16] - waiting_start[23:8];
      wire        too_late = lag > 16'd2880;
      wire               position_active;
      wire               release_line = waiting_valid & ~position_active & ~restart[c];
      wire               load = release_line & ~too_late;
      wire               drop_late = release_line & too_late;
      wire               drop_replaced = line_ready & ~restart[c] & ((waiting_valid & ~release_line) | line_pending | computing);

      reg line_dropped;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          waiting_valid <= 1'b0;
          line_dropped <= 1'b0;
        end else begin
          line_dropped <= drop_late | drop_replaced;
          if (restart[c] || release_line || line_ready)
            waiting_valid <= 1'b0;
          else if (write_finish && engine_here)
            waiting_valid <= 1'b1;
        end
      end

      // Step the active line
      wire [31:0] fraction;

      tbc_profile_position u_position (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(load),
        .load_fraction(waiting_start[7:0]),
        .load_word(waiting_word),
        .load_slot(waiting_slot),
        .load_step_low(waiting_step_low),
        .load_step_words(waiting_step_words),
        .load_step_slots(waiting_step_slots),
        .load_acceleration(waiting_acceleration),
        .load_line(line_count),
        .load_predicted(predicted_mid),
        .load_linear(waiting_linear),
        .issue(issue[c]),
        .issue_header(issue_header),
        .active(position_active),
        .header_pending(header_pending[c]),
        .move_shift(move_shift[c]),
        .move_flush(move_flush[c]),
        .last(sample_last[c]),
        .fraction(fraction),
        .word(position_word[9*c +: 9]),
        .slot(position_slot[3*c +: 3]),
        .step_low(),
        .step_words(),
        .step_slots(),
        .acceleration(),
        .group(sample_group[8*c +: 8]),
        .index(sample_index[3*c +: 3]),
        .line(line_number[10*c +: 10]),
        .predicted(line_predicted[c]),
        .linear(line_linear[c])
      );

      assign line_active[c] = position_active;
      assign dropped[c] = line_dropped;
      assign position_phase[5*c +: 5] = fraction[31:27];
    end
  endgenerate

endmodule
