// Burst phase refinement

module tbc_measure_refine (
  input clk,
  input rst_n,
  input start,
  input [13:0] burst_i,
  input [13:0] burst_q,
  input burst_clean,
  input [15:0] burst_min,
  input [15:0] edge_index,
  input [11:0] edge_addr,
  input [7:0] edge_fraction,
  input [13:0] sch,
  input sch_valid,
  input [10:0] burst_last,
  input burst_last_valid,
  input burst_half,
  input searching,
  input second,
  input after_split,
  input [23:0] expected,
  input [23:0] last_time,
  input accept,
  output ready,
  output reg usable,
  output reg split,
  output reg [10:0] burst_distance,
  output reg [13:0] sch_next,
  output reg [23:0] ref_time,
  output reg [11:0] ref_addr,
  output reg [23:0] next_expected
);

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] ROTATE = 4'd1;
  localparam [3:0] PHASE = 4'd2;
  localparam [3:0] OFFSET = 4'd3;
  localparam [3:0] ERROR = 4'd4;
  localparam [3:0] SHIFT = 4'd5;
  localparam [3:0] TIME = 4'd6;
  localparam [3:0] STEP = 4'd7;
  localparam [3:0] NEXT = 4'd8;
  localparam [3:0] READY = 4'd9;

  // Line period in time units
  localparam [23:0] LINE_STEP = 24'd465920;

  // Arctangent of 2^-i in 2^-16 turn
  function [14:0] angle;
    input [3:0] step;
    begin
      case (step)
        4'd0: angle = 15'd8192;
        4'd1: angle = 15'd4836;
        4'd2: angle = 15'd2555;
        4'd3: angle = 15'd1297;
        4'd4: angle = 15'd651;
        4'd5: angle = 15'd326;
        4'd6: angle = 15'd163;
        4'd7: angle = 15'd81;
        4'd8: angle = 15'd41;
        4'd9: angle = 15'd20;
        4'd10: angle = 15'd10;
        4'd11: angle = 15'd5;
        default: angle = 15'd0;
      endcase
    end
  endfunction

  reg [3:0] stage;
  reg [3:0] step;
  reg signed [20:0] x;
  reg signed [20:0] y;
  reg [15:0] z;
  reg [14:0] magnitude;
  reg [10:0] error;
  reg [11:0] shift_sum;
  reg [12:0] addr_sum;

  assign ready = stage == READY;

  // Fold into the right half-plane with X = I, Y = -Q
  wire [14:0] wide_i = {burst_i[13], burst_i};
  wire [14:0] wide_q = {burst_q[13], burst_q};
  wire [14:0] start_x = burst_i[13] ? 15'd0 - wide_i : wide_i;
  wire [14:0] start_y = burst_i[13] ? wide_q : 15'd0 - wide_q;

  // Rotate toward the x axis
  wire signed [20:0] x_shift = x >>> step;
  wire signed [20:0] y_shift = y >>> step;
  wire [14:0] step_angle = angle(step);
  wire [15:0] y_top = y[20:5];
  wire [15:0] y_size = y[20] ? 16'd0 - y_top : y_top;

  // Compare the burst distance with the last usable one, less the alternation over the lines since
  wire [10:0] alternation = burst_distance - burst_last - {burst_half, 10'd0};
  wire        moved = alternation[10] ? alternation < 11'd1664 : alternation > 11'd384;
  wire        split_found = usable && burst_last_valid && moved;

  // Keep only e >>> 4 of the phase error, or of the last usable burst's for a split reference
  wire [9:0]  phase_operand = split_found ? burst_last[9:0] : burst_distance[9:0];
  wire [13:0] difference = {phase_operand, 4'd0} - sch;

  // Move a split edge by the burst's move and the last usable burst's refinement
  // This puts a split reference on the new time base, to the nearest subcarrier cycle.
  wire [10:0] jump = alternation + {difference[13], difference[13:4]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      step <= 4'd0;
      x <= 21'sd0;
      y <= 21'sd0;
      z <= 16'd0;
      magnitude <= 15'd0;
      usable <= 1'b0;
      split <= 1'b0;
      burst_distance <= 11'd0;
      error <= 11'd0;
      shift_sum <= 12'd0;
      sch_next <= 14'd0;
      ref_time <= 24'd0;
      addr_sum <= 13'd0;
      ref_addr <= 12'd0;
      next_expected <= 24'd0;
    end else begin
      case (stage)
        IDLE: begin
          if (start) begin
            x <= {start_x[14], start_x, 5'd0};
            y <= {start_y[14], start_y, 5'd0};
            z <= burst_i[13] ? 16'h8000 : 16'd0;
            step <= 4'd0;
            stage <= ROTATE;
          end
        end
        ROTATE: begin
          if (step == 4'd0)
            magnitude <= x[19:5] + y_size[14:0];
          if (y[20]) begin
            x <= x - y_shift;
            y <= y + x_shift;
            z <= z - {1'b0, step_angle};
          end else begin
            x <= x + y_shift;
            y <= y - x_shift;
            z <= z + {1'b0, step_angle};
          end
          step <= step + 4'd1;
          if (step == 4'd11)
            stage <= PHASE;
        end
        PHASE: begin
          usable <= burst_clean && {1'b0, magnitude} >= burst_min;
          z <= z + 16'd16;
          stage <= OFFSET;
        end
        // Form (t_b - E) mod 2048, where B - 256 ip = 161 x 256 leaves 256 - ph - f
        OFFSET: begin
          burst_distance <= 11'd256 - z[15:5] - {3'd0, edge_fraction};
          stage <= ERROR;
        end
        ERROR: begin
          split <= split_found;
          if (split_found)
            error <= jump;
          else if (usable && sch_valid)
            error <= {difference[13], difference[13:4]};
          else
            error <= 11'd0;
          stage <= SHIFT;
        end
        SHIFT: begin
          shift_sum <= {4'd0, edge_fraction} + {error[10], error};
          sch_next <= sch_valid ? sch + {{4{error[9]}}, error[9:0]} : {burst_distance[9:0], 4'd0};

          // Keep r, the last usable burst's refinement, for a split T(1)'s step
          // The job reads error no more after this stage.
          error <= {difference[13], difference[13:4]};
          stage <= TIME;
        end
        // Add e >>> 4, or the jump of a split reference, to E
        // The recorded index and address are those of the candidate's first sample, one past ip and ap.
        TIME: begin
          ref_time <= {edge_index + {{12{shift_sum[11]}}, shift_sum[11:8]} - 16'd1, shift_sum[7:0]};
          addr_sum <= {1'b0, edge_addr} + {{9{shift_sum[11]}}, shift_sum[11:8]} - 13'd1;
          stage <= STEP;
        end
        STEP: begin
          if (addr_sum[12])
            ref_addr <= addr_sum[11:0] + 12'd3072;
          else if (addr_sum[11:10] == 2'd3)
            ref_addr <= {2'd0, addr_sum[9:0]};
          else
            ref_addr <= addr_sum[11:0];

          // Hold the step to the next line here until the sum is formed
          // Across a split, keep the period from before the switch until a measured edge follows. A split
          // T(1) has no such period yet, so it steps by E + r - T(0), whose ends both lie before the switch,
          // where r is the refinement of the last usable burst that its jump carries, so that both ends
          // carry that burst's refinement against sch.
          if (searching)
            next_expected <= LINE_STEP;
          else if (split && second)
            next_expected <= {edge_index - 16'd1, edge_fraction} + {{13{error[10]}}, error} - last_time;
          else
            next_expected <= (split || after_split ? expected : ref_time) - last_time;
          stage <= NEXT;
        end
        NEXT: begin
          next_expected <= ref_time + next_expected;
          stage <= READY;
        end
        READY: begin
          if (accept)
            stage <= IDLE;
        end
      endcase
    end
  end

endmodule
