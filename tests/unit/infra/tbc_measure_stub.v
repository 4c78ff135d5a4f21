// Measurement stand-in for the infrastructure testbench

module tbc_measure (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sample_valid,
  input  wire [1:0]  sample_channel,
  input  wire [9:0]  sample_data,
  input  wire        sample_dropout,
  input  wire [15:0] sample_index,
  input  wire [11:0] sample_addr,
  input  wire [9:0]  window,
  input  wire [9:0]  slice_init,
  input  wire [15:0] burst_min,
  output wire        ref_valid,
  output wire [1:0]  ref_channel,
  output wire [23:0] ref_time,
  output wire [11:0] ref_addr,
  output wire        ref_predicted,
  output wire        ref_split,
  output wire [1:0]  ref_cycle,
  output wire [3:0]  restart,
  output wire [3:0]  locked
);

  // Set from the testbench
  reg [3:0] locked_value = 4'b0000;

  assign ref_valid = 1'b0;
  assign ref_channel = 2'd0;
  assign ref_time = 24'd0;
  assign ref_addr = 12'd0;
  assign ref_predicted = 1'b0;
  assign ref_split = 1'b0;
  assign ref_cycle = 2'd0;
  assign restart = 4'd0;
  assign locked = locked_value;

endmodule
