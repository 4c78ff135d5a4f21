// Amudarya-TBC top-level testbench

module amudarya_tb;

  // Set memory and line sizes
  localparam int ADC_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int ALIGNMENTS = 6;
  localparam int META_DEPTH = 64;
  localparam int COMMAND_DEPTH = 4096;
  localparam int LINE_WORDS = 911;
  localparam int SAMPLE_WORDS = 910;
  localparam int ERROR_LIMIT = 8;
  localparam int TAPS = 6;
  localparam real MIN_SAMPLES_PER_CYCLE = 0.487;
  localparam int LONE_LINE_CYCLES = 916;

  // Name the registers
  localparam logic [14:0] ADDR_CONTROL = 15'h0000;
  localparam logic [14:0] ADDR_STATUS = 15'h0001;
  localparam logic [14:0] ADDR_WINDOW = 15'h0002;
  localparam logic [14:0] ADDR_HEAD_SWITCH = 15'h0003;
  localparam logic [14:0] ADDR_GUARD = 15'h0004;
  localparam logic [14:0] ADDR_SLICE = 15'h0005;
  localparam logic [14:0] ADDR_BURST_MIN = 15'h0006;
  localparam logic [14:0] ADDR_ID = 15'h0007;
  localparam logic [14:0] ADDR_COEF = 15'h1000;
  localparam logic [15:0] CHIP_ID = 16'h7BC1;

  // Set board timing (ns)
  localparam real ADC_PERIOD = 34.92;
  localparam real CFG_PERIOD = 100.0;
  localparam real ADC_DRIVE_DELAY = 6.0;
  localparam real CFG_DRIVE_DELAY = 10.0;
  localparam real CFG_SAMPLE_DELAY = 70.0;
  localparam real PAD_RESET_WAIT = 400.0;
  localparam real HELD_OUTPUT_QUIET = 100000.0;

  // Set the first clock edges (ns) and the drain time (ADC cycles)
  localparam real CORE_ORIGIN = 1.37;
  localparam real ADC_ORIGIN = 5.03;
  localparam real CFG_ORIGIN = 13.1;
  localparam int DRAIN_CYCLES = 4000;

  // Tag ring responses
  localparam logic [1:0] RESPONSE_ANY = 2'd0;
  localparam logic [1:0] RESPONSE_ZERO = 2'd1;
  localparam logic [1:0] RESPONSE_COMMAND = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic required;
    logic check_data;
    logic [31:0] command;
    logic [15:0] expected;
    logic [15:0] alternate;
  } ring_entry_t;

  // Drive the pins
  logic [9:0] adc0_data = '0;
  logic [9:0] adc1_data = '0;
  logic [9:0] adc2_data = '0;
  logic [9:0] adc3_data = '0;
  logic [3:0] adc_dropout = '0;
  logic clk_adc = 0;
  logic clk_core = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic powered = 0;
  logic cfg_in = 0;
  logic cfg_load = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [1:0] scan_in = '0;
  wire [15:0] out_data;
  wire out_valid;
  wire out_line_start;
  wire out_clk;
  wire cfg_out;
  wire [1:0] scan_out;

  amudarya dut (
    .adc0_data(adc0_data),
    .adc1_data(adc1_data),
    .adc2_data(adc2_data),
    .adc3_data(adc3_data),
    .adc_dropout(adc_dropout),
    .clk_adc(clk_adc),
    .clk_core(clk_core),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_in(cfg_in),
    .cfg_load(cfg_load),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_line_start(out_line_start),
    .out_clk(out_clk),
    .cfg_out(cfg_out),
    .scan_out(scan_out)
  );

  // Check the output clock
  // datapath_reset lets out_data change with out_valid low while a ring write resets the datapath.
  int rises_checked;
  int changes_checked;
  logic datapath_reset = 0;

  out_clock_monitor out_clock_check (
    .clk_core(clk_core),
    .rst_n(rst_n & powered),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_line_start(out_line_start),
    .datapath_reset(datapath_reset),
    .rises_checked(rises_checked),
    .changes_checked(changes_checked)
  );

  // Hold run settings
  real core_period = 8.51;
  string test_name = "";
  string cases_dir = "tests/cases";
  string case_dir = "";
  bit ring_run = 0;
  bit workload_run = 0;

  // Hold the vectors
  logic [32:0] meta [META_DEPTH];
  logic [44:0] adc_word [ADC_DEPTH];
  logic [16:0] expected_word [ALIGNMENTS * 8 * EXPECT_DEPTH];
  logic [32:0] setup_command [COMMAND_DEPTH];
  logic [32:0] late_command [COMMAND_DEPTH];
  int adc_lines = 0;
  int expected_lines [8] = '{default: 0};
  int alignments [2] = '{1, 1};
  logic [ALIGNMENTS - 1:0] alive [2] = '{default: '0};
  int setup_count = 0;
  int late_count = 0;
  int event_kind = 0;
  int event_assert_cycle = 0;
  int event_release_cycle = 0;
  bit drop_allowed = 0;
  bit lone_run = 0;
  bit late_in_traffic = 0;
  int late_cycle = 0;

  // Generate clocks
  // clk_core parks low while core_clock_run is clear, so that test_mode can change with the clock stopped.
  bit core_clock_run = 1;
  bit core_clock_parked = 0;

  initial begin
    #(CORE_ORIGIN);
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
      if (!core_clock_run) begin
        core_clock_parked = 1;
        wait (core_clock_run);
        core_clock_parked = 0;
      end
    end
  end

  initial begin
    #(ADC_ORIGIN);
    forever begin
      clk_adc = 1;
      #(ADC_PERIOD / 2.0);
      clk_adc = 0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #(CFG_ORIGIN);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // Count cfg_clk edges
  int cfg_edges = 0;
  real cfg_edge_time = 0.0;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_edge_time = $realtime;
  end

  // Report failures and errors
  int errors = 0;

  // The simulator completes the time step after $finish, so the failing process stops here and later ones stay
  // quiet.
  bit failed = 0;
  event halt;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s", reason);
    failed = 1;
    $finish;
    @(halt);
  endtask

  task automatic report_error(input string text);
    if (failed)
      return;
    errors++;
    $display("ERROR at %.3f us: %s", $realtime / 1000.0, text);
    if (errors >= ERROR_LIMIT)
      fail($sformatf("stopping after %0d errors", errors));
  endtask

  // Load vectors
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path))
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_vectors();
    string path;
    int region;
    int count;
    int base;

    path = {case_dir, "/meta.hex"};
    need_file(path);
    foreach (meta[index])
      meta[index] = {1'b1, 32'h0};
    $readmemh(path, meta);
    for (int index = 0; index < 16; index++)
      if (meta[index][32])
        fail($sformatf("%s has fewer than 16 values", path));

    adc_lines = meta[0][31:0];
    setup_count = meta[9][31:0];
    event_kind = meta[10][31:0];
    event_assert_cycle = meta[11][31:0];
    event_release_cycle = meta[12][31:0];
    drop_allowed = meta[13][0];
    late_in_traffic = meta[13][1];
    lone_run = meta[13][2];
    late_cycle = meta[14][31:0];
    late_count = meta[15][31:0];

    if (adc_lines < 1 || adc_lines > ADC_DEPTH)
      fail($sformatf("adc.hex length %0d is outside 1 to %0d", adc_lines, ADC_DEPTH));
    if (setup_count > COMMAND_DEPTH || late_count > 16)
      fail("too many ring commands in setup.hex or coef_late.hex");
    if (event_kind > 3)
      fail($sformatf("unknown event kind %0d in meta.hex", event_kind));

    // Read the ADC stream
    path = {case_dir, "/adc.hex"};
    need_file(path);
    foreach (adc_word[index])
      adc_word[index] = {1'b1, 44'h0};
    $readmemh(path, adc_word);
    if (adc_word[adc_lines - 1][44] || (adc_lines < ADC_DEPTH && !adc_word[adc_lines][44]))
      fail($sformatf("%s does not hold exactly %0d lines", path, adc_lines));

    // Read ring commands
    path = {case_dir, "/setup.hex"};
    need_file(path);
    foreach (setup_command[index])
      setup_command[index] = {1'b1, 32'h0};
    $readmemh(path, setup_command);
    if ((setup_count > 0 && setup_command[setup_count - 1][32]) || !setup_command[setup_count][32])
      fail($sformatf("%s does not hold exactly %0d commands", path, setup_count));

    foreach (late_command[index])
      late_command[index] = {1'b1, 32'h0};
    if (late_count > 0) begin
      path = {case_dir, "/coef_late.hex"};
      need_file(path);
      $readmemh(path, late_command);
      if (late_command[late_count - 1][32] || !late_command[late_count][32])
        fail($sformatf("%s does not hold exactly %0d commands", path, late_count));
    end

    // Read and check expected words
    // Alignment k holds the words for a chip whose first sample falls k places later in a line-store word.
    for (int epoch_index = 0; epoch_index < 2; epoch_index++) begin
      if (!meta[16 + epoch_index][32])
        alignments[epoch_index] = meta[16 + epoch_index][31:0];
      if (alignments[epoch_index] < 1 || alignments[epoch_index] > ALIGNMENTS)
        fail($sformatf("%0d alignments in meta.hex, 1 to %0d allowed", alignments[epoch_index], ALIGNMENTS));
      alive[epoch_index] = ALIGNMENTS'((1 << alignments[epoch_index]) - 1);
    end
    foreach (expected_word[index])
      expected_word[index] = {1'b1, 16'h0};
    for (region = 0; region < 8; region++) begin
      count = meta[1 + region][31:0];
      if (count % LINE_WORDS != 0 || count > EXPECT_DEPTH)
        fail($sformatf("expected word count %0d of channel %0d epoch %0d is not whole lines or too large",
                       count, region % 4, region / 4));
      expected_lines[region] = count / LINE_WORDS;
      for (int alignment = 0; alignment < alignments[region / 4] && count > 0; alignment++) begin
        path = $sformatf("%s/expect%0d_%0d.hex", case_dir, region % 4, region / 4);
        if (alignment > 0)
          path = $sformatf("%s/expect%0d_%0d_%0d.hex", case_dir, region % 4, region / 4, alignment);
        base = (alignment * 8 + region) * EXPECT_DEPTH;
        need_file(path);
        $readmemh(path, expected_word, base);
        if (expected_word[base + count - 1][16] || (count < EXPECT_DEPTH && !expected_word[base + count][16]))
          fail($sformatf("%s does not hold exactly %0d words", path, count));
        for (int index = 0; index < count; index++)
          if (expected_word[base + index][15] != (index % LINE_WORDS == 0)
              || expected_word[base + index][14:13] != region % 4)
            fail($sformatf("%s word %0d is not a %s of channel %0d", path, index,
                           index % LINE_WORDS == 0 ? "header" : "sample", region % 4));
      end
    end

    $display("Loaded %s: %0d ADC cycles, %0d setup commands, %0d late commands, event %0d at %0d to %0d, flags %0d",
             case_dir, adc_lines, setup_count, late_count, event_kind, event_assert_cycle, event_release_cycle,
             meta[13][31:0]);
    $display("  alignments: %0d in epoch 0, %0d in epoch 1", alignments[0], alignments[1]);
    for (region = 0; region < 8; region++)
      if (expected_lines[region] > 0)
        $display("  channel %0d epoch %0d: %0d expected lines", region % 4, region / 4, expected_lines[region]);
  endtask

  // Drive the ADC stream
  // Cycle 0 starts at the first clk_adc edge after the ring load that releases core_reset. Each word is driven
  // 6 ns after its edge, inside the 2.0 ns hold and 22.7 ns valid window. The first word can be up to 10 ns late
  // when the edge falls just after the load, which stays inside the window.
  bit stream_on = 0;
  int stream_cycle = -1;
  real stream_origin = 0.0;

  initial begin
    logic [43:0] word;
    real edge_time;
    wait (stream_on);
    edge_time = ADC_ORIGIN + $floor(($realtime - ADC_ORIGIN) / ADC_PERIOD) * ADC_PERIOD;
    if (edge_time <= load_time) begin
      @(posedge clk_adc);
      edge_time = $realtime;
    end
    stream_origin = edge_time;
    $display("[%9.3f us] ADC stream starts %.3f ns after the ring load", stream_origin / 1000.0,
             stream_origin - load_time);
    forever begin
      stream_cycle++;
      word = adc_word[stream_cycle < adc_lines ? stream_cycle : adc_lines - 1][43:0];
      if ($realtime < edge_time + ADC_DRIVE_DELAY)
        #(edge_time + ADC_DRIVE_DELAY - $realtime);
      {adc_dropout, adc3_data, adc2_data, adc1_data, adc0_data} = word;
      @(posedge clk_adc);
      edge_time = $realtime;
    end
  end

  // Track register contents
  logic [15:0] shadow_register [8];
  logic [11:0] shadow_coef [16][TAPS];

  function automatic logic [15:0] register_mask(input logic [14:0] address);
    case (address)
      ADDR_CONTROL: return 16'h0003;
      ADDR_WINDOW: return 16'h03FF;
      ADDR_HEAD_SWITCH: return 16'hFFFF;
      ADDR_GUARD: return 16'h000F;
      ADDR_SLICE: return 16'h03FF;
      ADDR_BURST_MIN: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_coef(input logic [14:0] address);
    return address[14:8] == ADDR_COEF[14:8] && address[3:0] < TAPS;
  endfunction

  function automatic logic [14:0] coef_address(input int row, input int tap);
    return ADDR_COEF + 15'(16 * row + tap);
  endfunction

  function automatic logic [15:0] reset_value(input logic [14:0] address);
    int row;
    int tap;
    if (is_coef(address)) begin
      row = address[7:4];
      tap = address[3:0];
      return tap == TAPS / 2 - 1 ? 16'(2016 - 64 * row) : tap == TAPS / 2 ? 16'(64 * row + 32) : 16'h0000;
    end
    case (address)
      ADDR_WINDOW: return 16'd128;
      ADDR_HEAD_SWITCH: return 16'd1024;
      ADDR_GUARD: return 16'd4;
      ADDR_SLICE: return 16'd160;
      ADDR_BURST_MIN: return 16'd64;
      ADDR_ID: return CHIP_ID;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic shadow_reset();
    for (int address = 0; address <= ADDR_ID; address++)
      shadow_register[address] = reset_value(15'(address));
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < TAPS; tap++)
        shadow_coef[row][tap] = reset_value(coef_address(row, tap))[11:0];
  endtask

  function automatic logic [15:0] shadow_value(input logic [14:0] address);
    if (is_coef(address))
      return {{4{shadow_coef[address[7:4]][address[2:0]][11]}}, shadow_coef[address[7:4]][address[2:0]]};
    if (address <= ADDR_ID)
      return shadow_register[address[2:0]];
    return 16'h0000;
  endfunction

  task automatic shadow_write(input logic [14:0] address, input logic [15:0] data);
    if (is_coef(address))
      shadow_coef[address[7:4]][address[2:0]] = data[11:0];
    else if (register_mask(address) != 0)
      shadow_register[address[2:0]] = data & register_mask(address);
  endtask

  // Drive the register ring
  // The segment shifts on every cfg_clk edge without a load, so a pause between transfers destroys the pending
  // response. Only the transfer after a pause loses its response.
  ring_entry_t ring_older = '0;
  ring_entry_t ring_newer = '0;
  int parked_edge = -1;
  real load_time = 0.0;
  int transfers = 0;

  // Shift one command through the segment
  task automatic ring_transfer(input logic [31:0] command, output logic [31:0] response, output bit fresh);
    fresh = cfg_edges == parked_edge && $realtime - cfg_edge_time < CFG_DRIVE_DELAY + 1.0;
    if (!fresh) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY);
    end

    // Shift the command in and the response out
    for (int position = 31; position >= 0; position--) begin
      cfg_load = 0;
      cfg_in = command[position];
      #(CFG_SAMPLE_DELAY - CFG_DRIVE_DELAY);
      response[position] = cfg_out;
      @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY);
    end

    // Load the command
    cfg_load = 1;
    cfg_in = 0;
    @(posedge cfg_clk);
    load_time = $realtime;
    #(CFG_DRIVE_DELAY);
    cfg_load = 0;
    parked_edge = cfg_edges;
    transfers++;
  endtask

  function automatic string describe(input logic [31:0] command);
    if (command[31])
      return $sformatf("write 0x%04h = 0x%04h", command[30:16], command[15:0]);
    return $sformatf("read 0x%04h", command[30:16]);
  endfunction

  // Check a response against its command
  task automatic check_response(input ring_entry_t entry, input logic [31:0] response);
    case (entry.kind)
      RESPONSE_ZERO:
        if (response != 0)
          fail($sformatf("ring response 0x%08h before the first command after rst_n, expected 0", response));
      RESPONSE_COMMAND: begin
        if (response[31] != !entry.command[31] || response[30:16] != entry.command[30:16])
          fail($sformatf("ring response 0x%08h to %s carries the wrong kind or address", response,
                         describe(entry.command)));
        if (entry.check_data && response[15:0] != entry.expected && response[15:0] != entry.alternate)
          fail($sformatf("ring response to %s: data 0x%04h, expected 0x%04h", describe(entry.command),
                         response[15:0], entry.expected));
      end
      default: ;
    endcase
  endtask

  task automatic ring_command(input ring_entry_t entry, output logic [31:0] response);
    bit fresh;
    ring_transfer(entry.command, response, fresh);
    if (fresh)
      check_response(ring_older, response);
    else if (ring_older.kind == RESPONSE_COMMAND && ring_older.required)
      fail($sformatf("bench lost the response to %s", describe(ring_older.command)));
    ring_older = ring_newer;
    ring_newer = entry;
  endtask

  // Write and read registers
  task automatic ring_write(input logic [14:0] address, input logic [15:0] data);
    ring_entry_t entry;
    logic [31:0] response;
    shadow_write(address, data);
    entry.kind = RESPONSE_COMMAND;
    entry.required = 1;
    entry.check_data = address != ADDR_STATUS;
    entry.command = {1'b1, address, data};
    entry.expected = data;
    entry.alternate = shadow_value(address);
    ring_command(entry, response);
  endtask

  task automatic ring_read(input logic [14:0] address);
    ring_entry_t entry;
    logic [31:0] response;
    entry.kind = RESPONSE_COMMAND;
    entry.required = 1;
    entry.check_data = address != ADDR_STATUS;
    entry.command = {1'b0, address, 16'h0000};
    entry.expected = shadow_value(address);
    entry.alternate = entry.expected;
    ring_command(entry, response);
  endtask

  task automatic ring_send(input logic [31:0] command);
    if (command[31])
      ring_write(command[30:16], command[15:0]);
    else
      ring_read(command[30:16]);
  endtask

  function automatic ring_entry_t id_read();
    ring_entry_t entry;
    entry.kind = RESPONSE_COMMAND;
    entry.required = 0;
    entry.check_data = 1;
    entry.command = {1'b0, ADDR_ID, 16'h0000};
    entry.expected = CHIP_ID;
    entry.alternate = CHIP_ID;
    return entry;
  endfunction

  // Flush pending responses
  task automatic ring_flush();
    logic [31:0] response;
    repeat (2)
      ring_command(id_read(), response);
  endtask

  task automatic ring_read_expect(input logic [14:0] address, input logic [15:0] expected);
    ring_entry_t entry;
    logic [31:0] response;
    entry = id_read();
    entry.required = 1;
    entry.command = {1'b0, address, 16'h0000};
    entry.expected = expected;
    entry.alternate = expected;
    ring_command(entry, response);
  endtask

  // Read a register at once
  task automatic ring_read_now(input logic [14:0] address, output logic [15:0] data);
    ring_entry_t entry;
    logic [31:0] response;
    entry = id_read();
    entry.check_data = 0;
    entry.command = {1'b0, address, 16'h0000};
    ring_command(entry, response);
    ring_command(id_read(), response);
    ring_command(id_read(), response);
    data = response[15:0];
  endtask

  // Forget ring state at rst_n
  task automatic ring_pad_reset();
    if (ring_older.required || ring_newer.required)
      fail("bench lost a ring response to rst_n");
    ring_older = '0;
    ring_older.kind = RESPONSE_ANY;
    ring_newer = '0;
    ring_newer.kind = RESPONSE_ZERO;
    parked_edge = -1;
    shadow_reset();
  endtask

  // Capture output words
  logic [15:0] line_word [4][LINE_WORDS];
  int word_count [4] = '{default: 0};
  bit in_line [4] = '{default: 0};
  bit line_touched [4] = '{default: 0};
  real line_start_time [4] = '{default: 0.0};
  int line_start_cycle [4] = '{default: 0};
  int out_cycle = 0;
  int lone_lines = 0;
  int lone_worst = 0;
  int next_line [4] = '{default: 0};
  int lines_received [4] = '{default: 0};
  int lines_matched [4] = '{default: 0};
  int previous_number [4] = '{default: 0};
  bit have_previous [4] = '{default: 0};
  bit channel_dropped [4] = '{default: 0};
  int drops_seen = 0;
  int epoch = 0;
  bit all_received = 0;
  bit window_open = 0;
  int lines_not_compared = 0;

  int figure_lines [4] = '{default: 0};
  real figure_first_header [4] = '{default: 0.0};
  real figure_last_header [4] = '{default: 0.0};
  real figure_last_end [4] = '{default: 0.0};

  function automatic int region_of(input int channel);
    return epoch * 4 + channel;
  endfunction

  function automatic logic [15:0] expected_at(input int alignment, input int channel, input int line,
                                             input int index);
    return expected_word[(alignment * 8 + region_of(channel)) * EXPECT_DEPTH + line * LINE_WORDS + index][15:0];
  endfunction

  function automatic bit line_matches(input int alignment, input int channel, input int line, input int count,
                                      input logic [15:0] header_mask);
    if (((line_word[channel][0] ^ expected_at(alignment, channel, line, 0)) & header_mask) != 0)
      return 0;
    for (int index = 1; index < count && !line_touched[channel]; index++)
      if (line_word[channel][index] != expected_at(alignment, channel, line, index))
        return 0;
    return 1;
  endfunction

  // Print the words that differ
  task automatic report_mismatches(input int alignment, input int channel, input int line, input int count,
                                   input logic [15:0] header_mask);
    logic [15:0] expected;
    string place;
    expected = expected_at(alignment, channel, line, 0);
    place = $sformatf("channel %0d line %0d", channel, expected[9:0]);
    if (alignments[epoch] > 1)
      place = $sformatf("%s alignment %0d", place, alignment);
    if (((line_word[channel][0] ^ expected) & header_mask) != 0)
      report_error($sformatf("MISMATCH %s header: got 0x%04h expected 0x%04h", place, line_word[channel][0],
                             expected));
    for (int index = 1; index < count && !line_touched[channel]; index++) begin
      expected = expected_at(alignment, channel, line, index);
      if (line_word[channel][index] != expected)
        report_error($sformatf("MISMATCH %s word %0d: got 0x%04h expected 0x%04h", place, index,
                               line_word[channel][index], expected));
    end
  endtask

  function automatic string alignment_list(input int epoch_index);
    string list;
    list = "";
    for (int alignment = 0; alignment < alignments[epoch_index]; alignment++)
      if (alive[epoch_index][alignment])
        list = $sformatf("%s %0d", list, alignment);
    return list;
  endfunction

  // Compare a line with every alignment that has matched so far, and keep those that still match
  task automatic compare_line(input int channel, input int line, input int count, input logic [15:0] header_mask);
    logic [ALIGNMENTS - 1:0] survivors;
    int first;
    survivors = '0;
    first = -1;
    for (int alignment = 0; alignment < alignments[epoch]; alignment++)
      if (alive[epoch][alignment]) begin
        if (first < 0)
          first = alignment;
        if (line_matches(alignment, channel, line, count, header_mask))
          survivors[alignment] = 1;
      end
    if (line_touched[channel])
      lines_not_compared++;
    if (survivors != 0)
      alive[epoch] = survivors;
    else
      report_mismatches(first, channel, line, count, header_mask);
  endtask

  task automatic update_all_received();
    all_received = 1;
    for (int channel = 0; channel < 4; channel++)
      if (next_line[channel] < expected_lines[region_of(channel)])
        all_received = 0;
  endtask

  // Match a line that may follow dropped lines
  task automatic match_dropping(input int channel, output string note);
    int total;
    int position;
    int number;
    int last_number;
    bit skipped;
    logic [15:0] header;

    total = expected_lines[region_of(channel)];
    header = line_word[channel][0];
    number = header[9:0];
    position = -1;
    for (int line = next_line[channel]; line < total && position < 0; line++)
      if (expected_at(0, channel, line, 0) % 1024 == number)
        position = line;

    if (have_previous[channel])
      skipped = number != (previous_number[channel] + 1) % 1024;
    else
      skipped = position != 0;

    if (position >= 0) begin
      compare_line(channel, position, LINE_WORDS, 16'hFBFF);
      next_line[channel] = position + 1;
      lines_matched[channel]++;
      note = $sformatf("%0d of %0d", position + 1, total);
    end else begin
      last_number = total > 0 ? expected_at(0, channel, total - 1, 0) % 1024 : 0;
      if (total == 0 || (number - last_number + 1024) % 1024 == 0 || (number - last_number + 1024) % 1024 > 64)
        report_error($sformatf("channel %0d: line %0d is not among the lines expected next", channel, number));
      next_line[channel] = total;
      note = "beyond the expected lines, not compared";
    end

    if (header[10] && !skipped)
      report_error($sformatf("channel %0d line %0d: overrun bit set, but no line number was skipped", channel,
                             number));
    if (!header[10] && skipped)
      report_error($sformatf("channel %0d line %0d: line numbers skip, but the overrun bit is clear", channel,
                             number));
    if (skipped) begin
      channel_dropped[channel] = 1;
      drops_seen++;
      note = {note, ", after dropped lines"};
    end
  endtask

  // Judge a whole line
  task automatic finish_line(input int channel);
    int total;
    int number;
    int span;
    string note;

    in_line[channel] = 0;
    lines_received[channel]++;
    total = expected_lines[region_of(channel)];
    number = line_word[channel][0][9:0];

    if (epoch == 1 && lines_received[channel] == 1 && number != 1)
      report_error($sformatf("channel %0d: the first line after the reset is line %0d, not line 1", channel,
                             number));

    if (drop_allowed) begin
      match_dropping(channel, note);
    end else if (next_line[channel] < total) begin
      compare_line(channel, next_line[channel], LINE_WORDS, 16'hFFFF);
      next_line[channel]++;
      lines_matched[channel]++;
      note = $sformatf("%0d of %0d", next_line[channel], total);
    end else begin
      note = "beyond the expected lines, not compared";
    end
    if (line_touched[channel])
      note = {note, ", samples not compared (coefficient change)"};

    previous_number[channel] = number;
    have_previous[channel] = 1;

    // Time a line that had the bus to itself
    if (lone_run) begin
      span = out_cycle - line_start_cycle[channel] + 1;
      lone_lines++;
      if (span > lone_worst)
        lone_worst = span;
      note = $sformatf("%s, %0d clk_half cycles", note, span);
      if (span > LONE_LINE_CYCLES)
        report_error($sformatf("channel %0d line %0d: %0d clk_half cycles alone on the bus, limit %0d", channel,
                               number, span, LONE_LINE_CYCLES));
    end

    // Record line times
    if (figure_lines[channel] == 0)
      figure_first_header[channel] = line_start_time[channel];
    figure_lines[channel]++;
    figure_last_header[channel] = line_start_time[channel];
    figure_last_end[channel] = $realtime;

    $display("[%9.3f us] channel %0d line %4d epoch %0d: %s", $realtime / 1000.0, channel, number, epoch, note);
    update_all_received();
  endtask

  // Sort a word into the line of its channel
  task automatic take_word(input logic [15:0] word, input logic line_start);
    int channel;
    channel = word[14:13];

    if (lone_run && expected_lines[region_of(channel)] == 0) begin
      report_error($sformatf("idle channel %0d sent word 0x%04h", channel, word));
      return;
    end

    if (line_start != word[15])
      report_error($sformatf("out_line_start %0d with word 0x%04h", line_start, word));

    if (word[15]) begin
      if (in_line[channel]) begin
        report_error($sformatf("channel %0d line %0d cut after %0d samples by a new header", channel,
                               line_word[channel][0][9:0], word_count[channel] - 1));
        if (!drop_allowed && next_line[channel] < expected_lines[region_of(channel)]) begin
          compare_line(channel, next_line[channel], word_count[channel], 16'hFFFF);
          next_line[channel]++;
        end
      end
      in_line[channel] = 1;
      word_count[channel] = 0;
      line_touched[channel] = window_open;
      line_start_time[channel] = $realtime;
      line_start_cycle[channel] = out_cycle;
    end else if (!in_line[channel]) begin
      report_error($sformatf("channel %0d sample word 0x%04h outside a line", channel, word));
      return;
    end

    line_word[channel][word_count[channel]] = word;
    word_count[channel]++;
    if (window_open)
      line_touched[channel] = 1;
    if (word_count[channel] == LINE_WORDS)
      finish_line(channel);
  endtask

  always @(posedge out_clk) begin
    out_cycle++;
    if (powered && rst_n && out_valid)
      take_word(out_data, out_line_start);
  end

  // Close epoch 0 at the release of a mid-run reset
  // Only the last expected line of a channel may be cut or missing.
  task automatic close_epoch();
    int total;
    int received;
    for (int channel = 0; channel < 4; channel++) begin
      total = expected_lines[region_of(channel)];
      received = next_line[channel];
      if (in_line[channel] && received < total)
        compare_line(channel, received, word_count[channel], 16'hFFFF);
      $display("Channel %0d epoch 0: %0d of %0d expected lines whole%s", channel, received, total,
               in_line[channel] ? $sformatf(", a line cut after %0d words", word_count[channel]) : "");
      if (total - received > 1)
        report_error($sformatf("channel %0d: %0d expected lines missing before the reset", channel,
                               total - received));
      in_line[channel] = 0;
      word_count[channel] = 0;
      next_line[channel] = 0;
      lines_received[channel] = 0;
      lines_matched[channel] = 0;
      have_previous[channel] = 0;
    end
    if (alignments[0] > 1)
      $display("Epoch 0: alignments that match:%s", alignment_list(0));
    epoch = 1;
    update_all_received();
  endtask

  // Check out_valid while the datapath is held
  real quiet_from = 1.0e30;
  real quiet_until = 1.0e30;
  bit quiet_checked = 0;

  // Expect out_valid low from a given time until the release
  task automatic hold_output_quiet(input real from);
    quiet_from = from;
    quiet_until = 1.0e30;
    fork
      begin
        #(quiet_from - $realtime);
        if (out_valid)
          fail($sformatf("out_valid high at %.3f us while the datapath is held", $realtime / 1000.0));
        quiet_checked = 1;
      end
    join_none
  endtask

  always @(posedge out_valid)
    if ($realtime >= quiet_from && $realtime <= quiet_until)
      fail($sformatf("out_valid high at %.3f us while the datapath is held", $realtime / 1000.0));

  // Schedule events
  // Events are placed by time from the first stream edge, so that the chip sees the same phases in every run.
  function automatic real cycle_time(input int cycle);
    return stream_origin + cycle * ADC_PERIOD;
  endfunction

  task automatic wait_for_cycle(input int cycle, input real delay, input string what);
    if ($realtime > cycle_time(cycle) + delay)
      fail($sformatf("%s is due at ADC cycle %0d, but the bench is at cycle %0d", what, cycle, stream_cycle));
    #(cycle_time(cycle) + delay - $realtime);
  endtask

  // Start a transfer so that its load is the first cfg_clk edge after the clk_adc edge of the given cycle. The
  // transfer starts on the edge 33 cycles earlier, from a pause or straight after the previous load.
  task automatic wait_to_load_at(input int cycle, input string what);
    real load_edge;
    real start_edge;
    load_edge = CFG_ORIGIN + $ceil((cycle_time(cycle) - CFG_ORIGIN) / CFG_PERIOD) * CFG_PERIOD;
    start_edge = load_edge - 33.0 * CFG_PERIOD;
    if (parked_edge == cfg_edges && $realtime - start_edge > 0.0 && $realtime - start_edge < CFG_DRIVE_DELAY + 1.0)
      return;
    if ($realtime > start_edge - CFG_PERIOD + 2.0 * CFG_DRIVE_DELAY)
      fail($sformatf("%s is due at ADC cycle %0d, but the ring is busy until cycle %0d", what, cycle, stream_cycle));
    #(start_edge - CFG_PERIOD + 2.0 * CFG_DRIVE_DELAY - $realtime);
  endtask

  function automatic string load_place();
    int cycle;
    cycle = int'($floor((load_time - stream_origin) / ADC_PERIOD));
    return $sformatf("ADC cycle %0d + %.3f ns", cycle, load_time - cycle_time(cycle));
  endfunction

  // Check reset values
  task automatic check_reset_values();
    $display("Ring: reset values");
    for (int address = 0; address <= ADDR_ID; address++)
      if (address == ADDR_STATUS)
        ring_read_expect(ADDR_STATUS, 16'h0000);
      else
        ring_read(15'(address));
    for (int row = 0; row < 16; row += 5) begin
      ring_read(coef_address(row, TAPS / 2 - 1));
      ring_read(coef_address(row, TAPS / 2));
    end
    ring_read(coef_address(7, 0));
    ring_read(coef_address(7, TAPS - 1));
    ring_read(15'h0008);
    ring_read(15'h0FFF);
    ring_read(15'h1008);
    ring_read(15'h10FF);
    ring_read(15'h1100);
    ring_read(15'h7FFF);
  endtask

  // Check register access
  task automatic check_register_access();
    logic [15:0] pattern [2] = '{16'h5555, 16'hAAAA};
    int coef_row [6] = '{0, 15, 9, 3, 6, 10};
    int coef_tap [6] = '{0, 7, 5, 2, 4, 1};
    logic [15:0] coef_value [6] = '{16'h0800, 16'h07FF, 16'hF123, 16'h0FFF, 16'h0AAA, 16'h0555};

    $display("Ring: read/write registers");
    for (int address = ADDR_WINDOW; address <= ADDR_BURST_MIN; address++)
      foreach (pattern[index]) begin
        ring_write(15'(address), pattern[index]);
        ring_read(15'(address));
      end
    ring_write(ADDR_CONTROL, 16'hFFFE);
    ring_read(ADDR_CONTROL);
    ring_write(ADDR_CONTROL, 16'h5555);
    ring_read(ADDR_CONTROL);

    $display("Ring: read-only registers and unused addresses");
    ring_write(ADDR_ID, 16'h0000);
    ring_read(ADDR_ID);
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_read_expect(ADDR_STATUS, 16'h0000);
    ring_write(15'h0008, 16'hFFFF);
    ring_read(15'h0008);
    ring_write(15'h1008, 16'h0123);
    ring_read(15'h1008);
    ring_read(ADDR_COEF);
    ring_write(15'h1100, 16'h0456);
    ring_read(15'h1100);
    ring_read(ADDR_COEF);

    // Check coefficient sign extension
    $display("Ring: coefficients");
    foreach (coef_row[index])
      ring_write(coef_address(coef_row[index], coef_tap[index]), coef_value[index]);
    foreach (coef_row[index])
      ring_read(coef_address(coef_row[index], coef_tap[index]));
    ring_read(coef_address(0, 1));

    // Restore reset values
    for (int address = ADDR_WINDOW; address <= ADDR_BURST_MIN; address++)
      ring_write(15'(address), reset_value(15'(address)));
    foreach (coef_row[index])
      ring_write(coef_address(coef_row[index], coef_tap[index]),
                 reset_value(coef_address(coef_row[index], coef_tap[index])));
    ring_flush();
  endtask

  // Read back setup writes
  task automatic check_setup_values();
    int step;
    step = setup_count / 16 + 1;
    $display("Ring: setup values");
    for (int index = 0; index < setup_count; index += step)
      if (setup_command[index][31])
        ring_read(setup_command[index][30:16]);
  endtask

  // Read back to back in traffic
  task automatic check_reads_in_traffic();
    $display("Ring: back-to-back reads in traffic");
    for (int address = ADDR_CONTROL; address <= ADDR_ID; address++)
      if (address != ADDR_STATUS)
        ring_read(15'(address));
    ring_read(15'h0008);
    ring_read(coef_address(0, TAPS / 2 - 1));
    ring_read(coef_address(15, TAPS / 2));
    ring_read(15'h1008);
    ring_flush();
  endtask

  // Check STATUS in traffic
  task automatic check_status_in_traffic();
    logic [15:0] status;

    wait ((lines_received[0] >= 2 && lines_received[1] >= 2 && lines_received[2] >= 2 && lines_received[3] >= 2)
          || stream_cycle >= adc_lines - 2000);
    if (stream_cycle >= adc_lines - 2000)
      fail("STATUS in traffic not checked: a channel sent fewer than two lines before the last 2,000 ADC cycles");

    ring_read_now(ADDR_STATUS, status);
    $display("Ring: STATUS in traffic 0x%04h", status);
    if (status != 16'h000F)
      fail($sformatf("STATUS 0x%04h in traffic, expected 0x000F (all locked, none dropped)", status));
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_read_now(ADDR_STATUS, status);
    if (status != 16'h000F)
      fail($sformatf("STATUS 0x%04h after writing 0xFFFF, expected 0x000F", status));
  endtask

  // Send late coefficients
  task automatic send_late_coefficients();
    for (int index = 0; index < late_count; index++) begin
      if (late_command[index][31] && late_command[index][30:16] == ADDR_CONTROL)
        fail("coef_late.hex writes CONTROL");
      ring_send(late_command[index][31:0]);
      if (index == 0)
        $display("[%9.3f us] Ring: first of %0d late coefficient writes loaded at %s", $realtime / 1000.0,
                 late_count, load_place());
    end
  endtask

  // Change coefficients in traffic
  // Lines on the bus from the start of the first write until the flush after the last one (6.6 us, over the
  // 1.4 us that a write needs to reach the bus) may mix both coefficient sets, so only their headers are compared.
  task automatic change_coefficients_in_traffic();
    wait_to_load_at(late_cycle, "the late coefficient change");
    window_open = 1;
    send_late_coefficients();
    $display("[%9.3f us] Ring: last late coefficient loaded at %s", $realtime / 1000.0, load_place());
    ring_flush();
    window_open = 0;
    for (int index = 0; index < late_count; index++)
      if (late_command[index][31])
        ring_read(late_command[index][30:16]);
    ring_flush();
  endtask

  int changes_at_release = 0;
  real release_time = 0.0;

  // Reset in traffic
  task automatic reset_in_traffic();
    string name;
    logic [15:0] bit_value;
    logic [15:0] window;

    name = event_kind == 1 ? "rst_n" : event_kind == 2 ? "core_reset" : "adc_reset";
    bit_value = event_kind == 2 ? 16'h0001 : 16'h0002;

    // Assert the reset
    if (event_kind == 1) begin
      // Pulse rst_n for less than a clk_core period with the ring request toggle high
      // No clock edge falls inside the pulse, so only the asynchronous clears act. The first response
      // after it must still be 0, and the long reset follows as planned.
      if (transfers % 2 == 0) begin
        ring_read(ADDR_ID);
        ring_flush();
      end
      $display("Ring: %0d transfers before the short pad reset", transfers);
      wait_for_cycle(event_assert_cycle - 600, 0.0, "the short pad reset");
      @(posedge clk_core);
      #2.0;
      rst_n = 0;
      #3.0;
      rst_n = 1;
      ring_pad_reset();
      $display("[%9.3f us] rst_n pulsed for 3 ns", $realtime / 1000.0);
      repeat (4)
        @(posedge cfg_clk);
      ring_read(ADDR_ID);
      ring_flush();
      wait_for_cycle(event_assert_cycle, 7.7, name);
      rst_n = 0;
      hold_output_quiet($realtime + 2.0 * core_period);
      ring_pad_reset();
      $display("[%9.3f us] rst_n asserted at ADC cycle %0d + 7.7 ns", $realtime / 1000.0, event_assert_cycle);
    end else begin
      wait_to_load_at(event_assert_cycle, name);
      datapath_reset = 1;
      ring_write(ADDR_CONTROL, bit_value);
      hold_output_quiet(load_time + 4.0 * CFG_PERIOD + 8.0 * core_period);
      $display("[%9.3f us] %s set by the load at %s", $realtime / 1000.0, name, load_place());
    end

    // Use the ring while the datapath is held
    if (event_kind != 1) begin
      $display("Ring: WINDOW and CONTROL while %s is set", name);
      window = shadow_value(ADDR_WINDOW);
      ring_write(ADDR_WINDOW, ~window);
      ring_read(ADDR_WINDOW);
      ring_write(ADDR_WINDOW, window);
      ring_read(ADDR_CONTROL);
      if (event_kind == 2)
        send_late_coefficients();
      ring_flush();
    end

    // Release the reset
    if (event_kind == 1) begin
      wait_for_cycle(event_release_cycle, 3.3, {name, " release"});
      rst_n = 1;
      release_time = $realtime;
      $display("[%9.3f us] rst_n released at ADC cycle %0d + 3.3 ns", $realtime / 1000.0, event_release_cycle);
    end else begin
      wait_to_load_at(event_release_cycle, {name, " release"});
      ring_write(ADDR_CONTROL, 16'h0000);
      release_time = load_time;
      $display("[%9.3f us] %s cleared by the load at %s", $realtime / 1000.0, name, load_place());
      fork
        #1000.0 datapath_reset = 0;
      join_none
    end
    quiet_until = release_time + HELD_OUTPUT_QUIET;
    changes_at_release = changes_checked;
    close_epoch();

    // Use the ring at once
    if (event_kind == 1)
      #(PAD_RESET_WAIT);
    ring_read(ADDR_ID);
    ring_read(ADDR_CONTROL);
    ring_read(ADDR_WINDOW);
    ring_read(coef_address(0, TAPS / 2 - 1));
    for (int index = 0; index < late_count && index < 4; index++)
      if (event_kind == 2 && late_command[index][31])
        ring_read(late_command[index][30:16]);
    ring_flush();
  endtask

  // Check dropped lines in STATUS
  // The datapath is held first so that no line is dropped while the write-1-to-clear bits are checked.
  task automatic check_dropped_status();
    logic [15:0] status;
    logic [3:0] seen;
    logic [3:0] dropped_bits;
    logic [3:0] first;

    seen = {channel_dropped[3], channel_dropped[2], channel_dropped[1], channel_dropped[0]};
    if (drops_seen == 0)
      fail("no line was dropped in a run that expects drops");

    datapath_reset = 1;
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_read_now(ADDR_STATUS, status);
    $display("Ring: STATUS 0x%04h, lines dropped on channels %04b", status, seen);
    if ((status[7:4] & seen) != seen)
      fail($sformatf("STATUS 0x%04h lacks dropped bits for channels %04b", status, seen));

    // Clear the lowest bit, then the rest
    dropped_bits = status[7:4];
    first = dropped_bits & -dropped_bits;
    ring_write(ADDR_STATUS, {8'h00, first, 4'h0});
    ring_read_now(ADDR_STATUS, status);
    if (status[7:4] != (dropped_bits & ~first))
      fail($sformatf("STATUS 0x%04h after clearing dropped bits %04b of %04b", status, first, dropped_bits));
    ring_write(ADDR_STATUS, 16'h00F0);
    ring_read_now(ADDR_STATUS, status);
    if (status[7:4] != 0)
      fail($sformatf("STATUS 0x%04h after writing 0x00F0", status));
  endtask

  // Shift one command through the segment in test mode
  // The ring then runs on clk_core, so the bench drives cfg_in 1 ns after each rising edge and reads cfg_out
  // half a period later. Call it 1 ns after a rising edge.
  task automatic test_mode_transfer(input logic [31:0] command, output logic [31:0] response);
    for (int position = 31; position >= 0; position--) begin
      cfg_load = 0;
      cfg_in = command[position];
      #(core_period / 2.0);
      response[position] = cfg_out;
      @(posedge clk_core);
      #1.0;
    end
    cfg_load = 1;
    cfg_in = 0;
    @(posedge clk_core);
    #1.0;
    cfg_load = 0;
  endtask

  // Pulse rst_n in test mode with the ring request high
  // Every reset follows rst_n directly in test mode, so a pulse between two clk_core edges must clear both ends
  // of the request handshake. A stage that kept the request would run a command after the pulse and load a
  // non-zero response.
  task automatic check_test_mode_reset();
    logic [31:0] command;
    logic [31:0] response;

    // Stop the output checks and enter test mode with clk_core stopped
    powered = 0;
    quiet_from = 1.0e30;
    cfg_load = 0;
    cfg_in = 0;
    core_clock_run = 0;
    #(2.0 * core_period);
    if (!core_clock_parked || clk_core)
      fail("clk_core did not stop for test mode");
    test_mode = 1;
    #(core_period);
    core_clock_run = 1;
    $display("[%9.3f us] test_mode set with clk_core stopped", $realtime / 1000.0);

    // Reset the chip for four cycles
    rst_n = 0;
    repeat (4)
      @(posedge clk_core);
    #1.0;
    rst_n = 1;
    repeat (4)
      @(posedge clk_core);
    #1.0;

    // Load a read of ID, then pulse rst_n once the request has reached the first synchronizer stage
    command = {1'b0, ADDR_ID, 16'h0000};
    test_mode_transfer(command, response);
    @(posedge clk_core);
    #2.0;
    rst_n = 0;
    #3.0;
    rst_n = 1;
    $display("[%9.3f us] test mode: rst_n pulsed for 3 ns with the ring request high", $realtime / 1000.0);

    // Check the first response after the pulse, then a read of ID
    repeat (16)
      @(posedge clk_core);
    #1.0;
    test_mode_transfer(command, response);
    test_mode_transfer(command, response);
    $display("Ring: test mode response 0x%08h before the first command after rst_n", response);
    if (response != 0)
      fail($sformatf("test mode: ring response 0x%08h before the first command after rst_n, expected 0", response));
    test_mode_transfer(command, response);
    $display("Ring: test mode response 0x%08h to a read of ID", response);
    if (response != {1'b1, ADDR_ID, CHIP_ID})
      fail($sformatf("test mode: ring response 0x%08h to a read of ID, expected 0x%08h", response,
                     {1'b1, ADDR_ID, CHIP_ID}));
  endtask

  // Stop a hung run
  initial begin
    wait (adc_lines > 0);
    #((setup_count + late_count + 200) * 34.0 * CFG_PERIOD + (adc_lines + DRAIN_CYCLES + 3000) * ADC_PERIOD);
    fail($sformatf("watchdog at %.3f us, ADC cycle %0d", $realtime / 1000.0, stream_cycle));
  end

  // Run the sequence
  initial begin
    real figure;
    real drain_figure;
    real rate;
    real span;

    // Read run settings
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<run>");
    case (test_name)
      "workload", "head_switch", "dropout", "vertical", "overspeed", "reset_pad", "core_reset", "adc_reset", "ring",
      "lone", "relock", "switch_burst": ;
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    ring_run = test_name == "ring";
    workload_run = test_name == "workload";
    case_dir = {cases_dir, "/", test_name};
    $display("Run %s, clk_core period %.3f ns", test_name, core_period);
    load_vectors();

    if (event_kind != (test_name == "reset_pad" ? 1 : test_name == "core_reset" ? 2
                       : test_name == "adc_reset" ? 3 : 0))
      fail($sformatf("meta.hex event kind %0d does not suit run %s", event_kind, test_name));
    if (ring_run && !late_in_traffic)
      fail("the ring run needs a coefficient change in traffic");
    if (test_name == "overspeed" && !drop_allowed)
      fail("the overspeed run needs lines that may be dropped");
    if (lone_run != (test_name == "lone" || test_name == "relock" || test_name == "switch_burst"))
      fail($sformatf("meta.hex lone flag %0d does not suit run %s", lone_run, test_name));
    if (event_kind != 0 && (event_release_cycle <= event_assert_cycle || event_release_cycle >= adc_lines))
      fail("meta.hex reset cycles out of order");
    if (event_kind == 2 && late_count > 0 && late_in_traffic)
      fail("coef_late.hex cannot serve both core_reset and traffic");

    // Apply the pad reset
    // Let every clock run first and then assert it with an edge. Registers on gated clocks take an
    // asynchronous reset in simulation only on that edge, and the synchronizers must have left
    // their random start for it to reach them.
    #253.1;
    rst_n = 0;
    #1000.8;
    rst_n = 1;
    powered = 1;
    #(PAD_RESET_WAIT);
    ring_pad_reset();
    $display("[%9.3f us] rst_n released", $realtime / 1000.0);

    // Set up under core_reset
    ring_read(ADDR_ID);
    if (ring_run)
      check_reset_values();
    ring_write(ADDR_CONTROL, 16'h0001);
    if (ring_run)
      check_register_access();
    $display("Ring: %0d setup commands", setup_count);
    for (int index = 0; index < setup_count; index++) begin
      if (setup_command[index][31] && setup_command[index][30:16] == ADDR_CONTROL)
        fail("setup.hex writes CONTROL");
      ring_send(setup_command[index][31:0]);
    end
    if (ring_run)
      check_setup_values();

    // Start traffic
    ring_write(ADDR_CONTROL, 16'h0000);
    stream_on = 1;
    $display("[%9.3f us] core_reset released", $realtime / 1000.0);
    ring_read(ADDR_ID);
    ring_read(ADDR_CONTROL);
    ring_flush();

    // Run traffic events
    if (late_in_traffic && (event_kind == 0 || late_cycle < event_assert_cycle))
      change_coefficients_in_traffic();
    if (event_kind != 0)
      reset_in_traffic();
    if (late_in_traffic && event_kind != 0 && late_cycle >= event_assert_cycle)
      change_coefficients_in_traffic();
    if (ring_run) begin
      check_reads_in_traffic();
      check_status_in_traffic();
    end

    // Wait for the output
    wait (all_received || stream_cycle >= adc_lines + DRAIN_CYCLES);
    $display("[%9.3f us] output done at ADC cycle %0d of %0d", $realtime / 1000.0, stream_cycle, adc_lines);
    if (drop_allowed)
      check_dropped_status();

    // Judge the run
    for (int channel = 0; channel < 4; channel++) begin
      $display("Channel %0d epoch %0d: %0d lines received, %0d matched of %0d expected", channel, epoch,
               lines_received[channel], lines_matched[channel], expected_lines[region_of(channel)]);
      if (!drop_allowed && next_line[channel] < expected_lines[region_of(channel)])
        report_error($sformatf("channel %0d: only %0d of %0d expected lines arrived", channel, next_line[channel],
                               expected_lines[region_of(channel)]));
      if (drop_allowed && lines_matched[channel] == 0)
        report_error($sformatf("channel %0d: no expected line arrived", channel));
      if (expected_lines[region_of(channel)] == 0 && !lone_run)
        report_error($sformatf("channel %0d: no line expected, nothing checked", channel));
    end
    if (lone_run) begin
      $display("Lone lines: %0d timed, the longest took %0d clk_half cycles (limit %0d)", lone_lines, lone_worst,
               LONE_LINE_CYCLES);
      if (lone_lines == 0)
        report_error("no line timed in a lone run");
    end
    if (alignments[epoch] > 1)
      $display("Epoch %0d: alignments that match:%s", epoch, alignment_list(epoch));
    if (lines_not_compared > 0)
      $display("%0d lines compared by header only", lines_not_compared);
    $display("Ring: %0d transfers", transfers);
    $display("out_clk: %0d rising edges and %0d output changes checked", rises_checked, changes_checked);
    if (event_kind != 0)
      $display("out_clk: %0d output changes checked after the reset", changes_checked - changes_at_release);
    if (changes_checked < 1000)
      report_error($sformatf("only %0d output changes checked against out_clk", changes_checked));
    if (event_kind != 0 && changes_checked - changes_at_release < 1000)
      report_error("too few output changes checked against out_clk after the reset");
    if (event_kind != 0 && !quiet_checked)
      report_error("out_valid was not checked while the datapath was held");

    // Reset the ring in test mode
    if (event_kind == 1)
      check_test_mode_reset();

    // Measure throughput
    // Each channel is measured from the header of its first whole line to the header of its last one, so every
    // interval holds one whole line. The end of the last line is not used because a line sent while the other
    // channels are idle drains up to four times faster.
    if (workload_run) begin
      figure = 0.0;
      drain_figure = 0.0;
      for (int channel = 0; channel < 4; channel++) begin
        if (figure_lines[channel] < 3) begin
          report_error($sformatf("channel %0d: %0d whole lines, too few for the throughput figure", channel,
                                 figure_lines[channel]));
          continue;
        end
        span = (figure_last_header[channel] - figure_first_header[channel]) / core_period;
        rate = SAMPLE_WORDS * (figure_lines[channel] - 1) / span;
        figure += rate;
        $display("Channel %0d: %0d whole lines, %.5f samples per cycle", channel, figure_lines[channel], rate);
        span = (figure_last_end[channel] - figure_first_header[channel]) / core_period + 2.0;
        drain_figure += SAMPLE_WORDS * figure_lines[channel] / span;
      end
      $display("Throughput to the end of the last line: %.5f samples per cycle", drain_figure);
      $display("FIGURE samples_per_cycle %.5f", figure);
      if (figure < MIN_SAMPLES_PER_CYCLE)
        report_error($sformatf("throughput %.5f samples per cycle, below the %.3f that four channels need",
                               figure, MIN_SAMPLES_PER_CYCLE));
    end
    $display("FIGURE cycles %0d", longint'($floor(($realtime - CORE_ORIGIN) / core_period)) + 1);
    if (errors > 0)
      fail($sformatf("errors: %0d", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
