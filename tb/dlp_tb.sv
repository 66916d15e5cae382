`timescale 1ns/1ps

module dlp_tb;

  // CASE FILE FORMAT
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 16;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_RING_WRITE = 8'h03;
  localparam logic [7:0] OP_RING_READ = 8'h04;
  localparam logic [7:0] OP_RING_PASS = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_RING_RESET = 8'h08;
  localparam logic [7:0] OP_READY_MODE = 8'h09;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0A;
  localparam logic [7:0] OP_RING_GLITCH = 8'h0B;
  localparam logic [7:0] OP_RING_FIRST = 8'h0C;
  localparam logic [7:0] OP_FIRST_BEAT = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0F;

  // Kinds 00 and 01 are beats, with tlast in bit 0 of the kind
  localparam logic [7:0] KIND_PHASE_END = 8'h02;
  localparam logic [7:0] KIND_END = 8'h0F;

  // RING PROTOCOL
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_READ_RESPONSE = 2'd3;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h01;
  localparam logic [7:0] RX_TIMEOUT_ADDRESS = 8'h18;
  localparam int RX_TIMEOUT_RESET = 4096;      // RX_TIMEOUT reset value in 16-cycle units
  localparam int RING_LATENCY = 2;             // ring cycles from an input byte to its output byte
  localparam int RING_QUIET_CYCLES = 16;       // ring cycles watched after a packet that must vanish
  localparam int RING_RESPONSE_WAIT = 32;
  localparam int RING_RECORDS = 64;
  localparam logic [7:0] GLITCH_DATA = 8'hA5;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_OFFSET_NS = 7.3;        // keeps ring edges away from core edges

  // BENCH LIMITS
  localparam int REPORT_LIMIT = 8;             // messages printed per check
  localparam int ERROR_LIMIT = 1000;           // the run stops here
  localparam int SETTLE_CYCLES = 4;            // initial reset cycles before outputs are judged
  localparam int SYNC_STAGES = 2;              // reset synchronizer depth
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 44;
  localparam int TAIL_CYCLES = 2000;           // quiet clk cycles checked after the last expected beat
  localparam int STALL_MARGIN = 8192;          // added to the reception time-out for the progress watchdog
  localparam int BUDGET_MARGIN = 100000;

  // SCHEDULE
  localparam int RE_CYCLES = 16;               // clk cycles per RE with four MACs

  // BACK-PRESSURE PATTERN
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dlp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  logic [127:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [271:0] expected [0:EXPECTED_DEPTH-1];

  string test_name = "";
  real period_ns = 0.8138;
  real half_period_ns = 0.4069;
  real drive_delay_ns = 0.2;                   // inputs change this long after the rising edge
  bit setup_done = 1'b0;
  bit finished = 1'b0;
  int unsigned stimulus_count = 0;
  int unsigned expected_beats = 0;
  int unsigned cycle_budget = 0;
  int unsigned stall_limit = 16 * RX_TIMEOUT_RESET + STALL_MARGIN;
  int unsigned command_index = 0;
  logic [7:0] command_op = '0;
  bit explicit_wait = 1'b0;                   // timed wait or ring transfer in progress
  int unsigned staged_timeout = RX_TIMEOUT_RESET;
  int unsigned committed_timeout = RX_TIMEOUT_RESET;
  int unsigned previous_timeout = RX_TIMEOUT_RESET;

  // Input stream, resets and ring driver
  int unsigned beats_sent = 0;
  int unsigned cut_requests = 0;
  int unsigned ring_consumed = 0;
  int unsigned ring_ready_cycle = 0;          // first ring cycle in which a packet is taken
  int unsigned ring_bytes_driven = 0;

  // Output back-pressure
  logic [1:0] ready_mode = 2'd0;
  logic [31:0] ready_seed = '0;
  int unsigned ready_loads = 0;
  int unsigned ready_loads_seen = 0;
  logic [31:0] ready_lfsr = 32'd1;
  int unsigned ready_run = 0;

  // Output stream checks
  int unsigned core_cycle = 0;
  int unsigned expected_index = 0;
  int unsigned beats_received = 0;
  int unsigned cuts_done = 0;
  bit phase_drained = 1'b0;
  bit stalled = 1'b0;
  int unsigned stalled_cycles = 0;
  logic [264:0] stalled_beat = '0;
  int unsigned idle_cycles = 0;
  int unsigned beats_sent_seen = 0;
  int unsigned re_count = 0;
  int unsigned first_re_cycle = 0;
  int unsigned last_re_cycle = 0;
  bit re_previous_valid = 1'b0;               // an RE of the same phase left before
  int unsigned re_previous_cycle = 0;
  bit ready_since_re = 1'b0;                  // m_axis_tready high in every cycle since that RE
  bit held_since_reset = 1'b0;                // some beat was held back since the last core reset
  int unsigned release_cycles = 0;            // clk cycles since rst_n rose

  // First beat after a closing beat
  int unsigned first_beat_requests = 0;       // written by the command process
  int unsigned first_beat_latency = 0;
  int unsigned first_beats_armed = 0;
  bit first_beat_due = 1'b0;
  int unsigned first_beat_start = 0;          // core_cycle of the closing beat

  // Ring monitor
  int unsigned ring_cycle = 0;
  int unsigned ring_records = 0;
  int unsigned input_start = 0;
  bit input_previous = 1'b0;
  bit record_open = 1'b0;
  int unsigned open_start = 0;
  int unsigned open_length = 0;
  logic [47:0] open_bytes = '0;
  logic [47:0] record_bytes [0:RING_RECORDS-1];
  int unsigned record_length [0:RING_RECORDS-1];
  int unsigned record_latency [0:RING_RECORDS-1];

  // Error counts, each written by one process only
  int unsigned setup_errors = 0;
  int unsigned command_errors = 0;
  int unsigned ring_errors = 0;
  int unsigned beat_mismatches = 0;
  int unsigned extra_beats = 0;
  int unsigned stability_errors = 0;
  int unsigned cadence_errors = 0;
  int unsigned reset_port_errors = 0;
  int unsigned unknown_errors = 0;
  int unsigned ring_port_errors = 0;
  int unsigned latency_errors = 0;
  int unsigned watchdog_errors = 0;
  int unsigned ring_notes = 0;

  // CLOCKS
  initial begin
    wait (setup_done);
    forever #(half_period_ns) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Inputs change a quarter period after the rising edge and outputs are sampled at the
  // falling edge, so no check depends on the order of processes within one time step.
  task automatic core_drive_point();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic ring_drive_point();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
  endtask

  // RESULT
  function automatic int unsigned error_total();
    return setup_errors + command_errors + ring_errors + beat_mismatches + extra_beats
           + stability_errors + cadence_errors + reset_port_errors + unknown_errors
           + ring_port_errors + latency_errors + watchdog_errors;
  endfunction

  task automatic finish_run();
    int unsigned total;
    real figure;
    if (finished) return;
    finished = 1'b1;
    total = error_total();
    $display("dlp_tb: %0d beats received, %0d expected, %0d mismatched, %0d extra",
             beats_received, expected_beats, beat_mismatches, extra_beats);
    $display("dlp_tb: errors: setup %0d, command %0d, ring %0d, ring port %0d, stability %0d, cadence %0d, latency %0d, reset %0d, unknown %0d, watchdog %0d",
             setup_errors, command_errors, ring_errors, ring_port_errors, stability_errors,
             cadence_errors, latency_errors, reset_port_errors, unknown_errors, watchdog_errors);
    if (ring_notes != 0) begin
      $display("dlp_tb: %0d cut-short ring packets were partly forwarded", ring_notes);
    end
    $display("dlp_tb: %0d clk cycles, %0d of them with an output beat held back", core_cycle, stalled_cycles);
    if (test_name == "full" && setup_errors == 0) begin
      if (re_count >= 2) begin
        figure = real'(last_re_cycle - first_re_cycle) / real'(re_count - 1);
        $display("FIGURE cycles_per_re %0.3f", figure);
      end
      else begin
        $display("dlp_tb: cycles per RE not measured, %0d REs seen", re_count);
        total = total + 1;
      end
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("dlp_tb: %0d checks failed in test %s", total, test_name);
    end
    $finish;
  endtask

  // SETUP
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic setup_error(input string message);
    setup_errors = setup_errors + 1;
    $display("dlp_tb: SETUP ERROR: %s", message);
  endtask

  // Checks both files and derives the cycle budget from the stimulus
  task automatic load_case();
    string stimulus_path;
    string expected_path;
    logic [7:0] op;
    logic [7:0] kind;
    longint unsigned budget;
    int unsigned core_resets;
    int unsigned phase_ends;
    bit found_end;

    stimulus_path = {"tests/cases/", test_name, "/stim.hex"};
    expected_path = {"tests/cases/", test_name, "/expect.hex"};
    if (!file_exists(stimulus_path)) begin
      setup_error({"cannot read ", stimulus_path});
      return;
    end
    if (!file_exists(expected_path)) begin
      setup_error({"cannot read ", expected_path});
      return;
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    // Stimulus commands
    found_end = 1'b0;
    core_resets = 0;
    budget = 0;
    for (int i = 0; i < STIMULUS_DEPTH && !found_end; i++) begin
      op = stimulus[i][127:120];
      case (op)
        OP_BEAT: budget = budget + 4;
        OP_GAP: budget = budget + longint'(stimulus[i][31:0]);
        OP_RING_WRITE: budget = budget + 1000;
        OP_RING_READ: budget = budget + 1000;
        OP_RING_PASS: budget = budget + 1000;
        OP_RING_GLITCH: budget = budget + 1000;
        OP_RING_FIRST: budget = budget + 1000;
        OP_FIRST_BEAT: budget = budget + 0;
        OP_WAIT_OUT: budget = budget + 0;
        OP_CORE_RESET: begin
          budget = budget + longint'(stimulus[i][31:0]) + 64 + (stimulus[i][39:32] != 8'd0 ? 1000 : 0);
          core_resets = core_resets + 1;
        end
        OP_RING_RESET: budget = budget + 25 * (longint'(stimulus[i][31:0]) + 8);
        OP_READY_MODE: budget = budget + 0;
        OP_WAIT_CYCLES: budget = budget + longint'(stimulus[i][31:0]);
        OP_END: begin
          found_end = 1'b1;
          stimulus_count = i + 1;
        end
        default: begin
          setup_error($sformatf("unknown stimulus opcode %02h in word %0d", op, i));
          return;
        end
      endcase
    end
    if (!found_end) begin
      setup_error("no END word in stim.hex");
      return;
    end

    // Expected words
    found_end = 1'b0;
    phase_ends = 0;
    for (int i = 0; i < EXPECTED_DEPTH && !found_end; i++) begin
      kind = expected[i][271:264];
      if (kind[7:1] == 7'd0) expected_beats = expected_beats + 1;
      else if (kind == KIND_PHASE_END) phase_ends = phase_ends + 1;
      else if (kind == KIND_END) found_end = 1'b1;
      else begin
        setup_error($sformatf("unknown expected word kind %02h in word %0d", kind, i));
        return;
      end
    end
    if (!found_end) begin
      setup_error("no END word in expect.hex");
      return;
    end
    if (phase_ends != core_resets) begin
      setup_error($sformatf("%0d PHASE_END words for %0d CORE_RESET commands", phase_ends, core_resets));
      return;
    end

    // Output at one beat per 8 cycles, with room for back-pressure
    budget = 2 * (budget + 10 * longint'(expected_beats)) + longint'(BUDGET_MARGIN);
    if (budget > 64'hF000_0000) budget = 64'hF000_0000;
    cycle_budget = budget[31:0];
  endtask

  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    wait (setup_done);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    wait (setup_done);
    repeat (RING_RESET_CYCLES) ring_drive_point();
    ring_rst_n = 1'b1;
    ring_ready_cycle = ring_cycle + SYNC_STAGES + 2;
    ring_released = 1'b1;
  end

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      setup_error("no +test=NAME given");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        setup_error("+period_ns must be positive");
        period_ns = 0.8138;
      end
    end
    half_period_ns = period_ns / 2.0;
    drive_delay_ns = period_ns / 4.0;
    if (setup_errors == 0) load_case();
    $display("dlp_tb: test %s, %0d stimulus words, %0d expected beats, clk period %0.4f ns",
             test_name, stimulus_count, expected_beats, period_ns);
    if (setup_errors != 0) finish_run();
    setup_done = 1'b1;

    // Both resets start asserted and end at different times
    wait (core_released && ring_released);

    run_commands();
  end

  // INPUT STREAM DRIVER
  // Data stays on the port until the transfer, and tvalid stays high into a following beat.
  task automatic send_beat(input logic [127:0] word, input bit next_is_beat);
    int unsigned target;
    core_drive_point();
    s_axis_tdata = word[63:0];
    s_axis_tkeep = word[71:64];
    s_axis_tlast = word[72];
    s_axis_tvalid = 1'b1;
    target = beats_sent + 1;
    wait (beats_sent == target);
    if (!next_is_beat) begin
      core_drive_point();
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic wait_core_cycles(input int unsigned cycles);
    explicit_wait = 1'b1;
    repeat (cycles) @(posedge clk);
    explicit_wait = 1'b0;
  endtask

  // RESETS
  // The next command starts in the first cycle after the reset input rises.
  task automatic core_reset(input int unsigned cycles);
    explicit_wait = 1'b1;
    core_drive_point();
    rst_n = 1'b0;
    cut_requests = cut_requests + 1;
    repeat (cycles == 0 ? 1 : cycles) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    explicit_wait = 1'b0;
  endtask

  // Ring commands wait until the synchronized reset has ended and the node has seen
  // ring_in_valid low, except RING_FIRST, which starts in the first cycle after release.
  task automatic ring_reset(input int unsigned cycles);
    explicit_wait = 1'b1;
    ring_drive_point();
    ring_rst_n = 1'b0;
    repeat (cycles == 0 ? 1 : cycles) ring_drive_point();
    ring_rst_n = 1'b1;
    ring_ready_cycle = ring_cycle + SYNC_STAGES + 2;
    note_ring_reset();
    explicit_wait = 1'b0;
  endtask

  // The watchdog lets a symbol wait for its reception time-out
  task automatic update_stall_limit();
    int unsigned longest;
    longest = committed_timeout > previous_timeout ? committed_timeout : previous_timeout;
    stall_limit = 16 * longest + STALL_MARGIN;
  endtask

  function automatic int unsigned timeout_units(input logic [31:0] data);
    return data[15:0] == 16'd0 ? 65536 : {16'd0, data[15:0]};
  endfunction

  // RING DRIVER
  task automatic ring_error(input string message);
    ring_errors = ring_errors + 1;
    if (ring_errors <= REPORT_LIMIT) begin
      $display("dlp_tb: RING ERROR at command %0d (%0t): %s", command_index, $time, message);
    end
  endtask

  // Anything on ring_out that no command asked for
  task automatic drain_ring_records();
    int unsigned slot;
    while (ring_consumed != ring_records) begin
      slot = ring_consumed % RING_RECORDS;
      ring_error($sformatf("unexpected ring output: %0d bytes %012h", record_length[slot], record_bytes[slot]));
      ring_consumed = ring_consumed + 1;
    end
  endtask

  task automatic ring_drive(input logic [47:0] packet, input bit at_once);
    if (!at_once) begin
      while (ring_cycle < ring_ready_cycle) @(posedge ring_clk);
    end
    for (int i = 0; i < 6; i++) begin
      ring_drive_point();
      ring_in_valid = 1'b1;
      ring_in_data = packet[47 - 8 * i -: 8];
      ring_bytes_driven = ring_bytes_driven + 1;
    end
    ring_drive_point();
    ring_in_valid = 1'b0;
  endtask

  // Sends one packet and checks the single packet that comes back
  task automatic ring_transfer(input logic [47:0] request, input logic [47:0] response,
                               input logic [47:0] mask, input bit at_once);
    int unsigned first;
    int unsigned slot;
    drain_ring_records();
    explicit_wait = 1'b1;
    first = ring_records;
    ring_drive(request, at_once);
    for (int i = 0; i < RING_RESPONSE_WAIT && ring_records == first; i++) @(posedge ring_clk);
    explicit_wait = 1'b0;
    if (ring_records == first) begin
      ring_error($sformatf("no packet came back for %012h", request));
      return;
    end
    slot = first % RING_RECORDS;
    ring_consumed = first + 1;
    if (record_length[slot] != 6) begin
      ring_error($sformatf("packet %012h came back with %0d bytes", request, record_length[slot]));
    end
    else if (((record_bytes[slot] ^ response) & mask) != 48'd0) begin
      ring_error($sformatf("sent %012h, got %012h, expected %012h under mask %012h",
                           request, record_bytes[slot], response, mask));
    end
    else if (record_latency[slot] != RING_LATENCY) begin
      ring_error($sformatf("packet %012h forwarded with a latency of %0d ring cycles",
                           request, record_latency[slot]));
    end
  endtask

  // Staging and committed time-outs, followed for the watchdog
  task automatic note_ring_write(input logic [7:0] address, input logic [31:0] data);
    if (address == RX_TIMEOUT_ADDRESS) staged_timeout = timeout_units(data);
    if (address == COMMIT_ADDRESS && data[0]) begin
      previous_timeout = committed_timeout;
      committed_timeout = staged_timeout;
      update_stall_limit();
    end
  endtask

  task automatic note_ring_reset();
    staged_timeout = RX_TIMEOUT_RESET;
    previous_timeout = committed_timeout;
    committed_timeout = RX_TIMEOUT_RESET;
    update_stall_limit();
  endtask

  task automatic ring_write(input logic [127:0] word);
    ring_transfer({CMD_WRITE, 6'd0, word[39:32], word[31:0]},
                  {CMD_WRITE_RESPONSE, 6'd0, word[39:32], word[31:0]}, '1, 1'b0);
    note_ring_write(word[39:32], word[31:0]);
  endtask

  task automatic ring_read(input logic [127:0] word);
    ring_transfer({CMD_READ, 6'd0, word[39:32], 32'd0},
                  {CMD_READ_RESPONSE, 6'd0, word[39:32], word[31:0]},
                  {16'hFFFF, word[95:64]}, 1'b0);
  endtask

  // A request with hop 0 is executed and answered, a read's data is not checked. Any other
  // request loses one hop, and a response passes unchanged.
  task automatic ring_pass(input logic [127:0] word, input bit at_once);
    logic [1:0] cmd;
    logic [5:0] hop;
    logic [47:0] response;
    logic [47:0] mask;
    cmd = word[47:46];
    hop = word[45:40];
    response = word[47:0];
    mask = '1;
    if (cmd == CMD_WRITE || cmd == CMD_READ) begin
      if (hop == 6'd0) begin
        response[47:46] = cmd | 2'b10;
        if (cmd == CMD_READ) mask[31:0] = '0;
      end
      else begin
        response[45:40] = hop - 6'd1;
      end
    end
    ring_transfer(word[47:0], response, mask, at_once);
    if (cmd == CMD_WRITE && hop == 6'd0) note_ring_write(word[39:32], word[31:0]);
  endtask

  // The node has not seen ring_in_valid low since its reset, so the packet must vanish
  task automatic ring_reset_in_packet(input logic [127:0] word);
    int unsigned cycles;
    cycles = {24'd0, word[63:56]};
    drain_ring_records();
    explicit_wait = 1'b1;
    while (ring_cycle < ring_ready_cycle) @(posedge ring_clk);
    ring_drive_point();
    ring_in_valid = 1'b1;
    ring_in_data = GLITCH_DATA;
    ring_drive_point();
    ring_rst_n = 1'b0;
    repeat (cycles == 0 ? 1 : cycles) ring_drive_point();
    ring_rst_n = 1'b1;
    note_ring_reset();
    for (int i = 0; i < 6; i++) begin
      ring_drive_point();
      ring_in_data = word[47 - 8 * i -: 8];
    end
    ring_drive_point();
    ring_in_valid = 1'b0;
    ring_ready_cycle = ring_cycle + 2;
    repeat (RING_QUIET_CYCLES) @(posedge ring_clk);
    explicit_wait = 1'b0;
    while (ring_consumed != ring_records) begin
      ring_error($sformatf("packet %012h after a reset released in mid-packet produced %0d bytes %012h",
                           word[47:0], record_length[ring_consumed % RING_RECORDS],
                           record_bytes[ring_consumed % RING_RECORDS]));
      ring_consumed = ring_consumed + 1;
    end
  endtask

  // The core reset falls in the clk cycle after byte [39:32] of the ring packet in [87:40] has been
  // driven, and rises [31:0] clk cycles later. The packet is checked as for RING_PASS, and its reply
  // must have left the node before the core reset ends.
  task automatic core_reset_in_packet(input logic [127:0] word);
    int unsigned first_byte;
    int unsigned first_record;
    if (word[39:32] > 8'd6) begin
      command_errors = command_errors + 1;
      $display("dlp_tb: COMMAND ERROR: CORE_RESET %0d falls after byte %0d of a ring packet", command_index, word[39:32]);
      return;
    end
    first_byte = ring_bytes_driven;
    first_record = ring_records;
    fork
      ring_pass({80'd0, word[87:40]}, 1'b0);
      begin
        wait (ring_bytes_driven == first_byte + {24'd0, word[39:32]});
        explicit_wait = 1'b1;
        core_drive_point();
        rst_n = 1'b0;
        cut_requests = cut_requests + 1;
        repeat (word[31:0] == 0 ? 1 : word[31:0]) @(posedge clk);
        if (ring_records == first_record) begin
          command_errors = command_errors + 1;
          $display("dlp_tb: COMMAND ERROR: CORE_RESET %0d ended before the reply to ring packet %012h had left",
                   command_index, word[87:40]);
        end
        #(drive_delay_ns);
        rst_n = 1'b1;
        explicit_wait = 1'b0;
      end
    join
  endtask

  // A cut-short packet is never executed. With a fixed forwarding latency its first bytes
  // may already be on ring_out before the cut is seen, so a burst of its own bytes that is
  // shorter than a packet is tolerated and counted.
  task automatic ring_glitch(input int unsigned length);
    int unsigned slot;
    bit partial;
    if (length == 0 || length >= 6) begin
      command_errors = command_errors + 1;
      $display("dlp_tb: COMMAND ERROR: RING_GLITCH %0d has length %0d", command_index, length);
      return;
    end
    drain_ring_records();
    explicit_wait = 1'b1;
    while (ring_cycle < ring_ready_cycle) @(posedge ring_clk);
    for (int i = 0; i < length; i++) begin
      ring_drive_point();
      ring_in_valid = 1'b1;
      ring_in_data = GLITCH_DATA;
    end
    ring_drive_point();
    ring_in_valid = 1'b0;
    repeat (RING_QUIET_CYCLES) @(posedge ring_clk);
    explicit_wait = 1'b0;
    while (ring_consumed != ring_records) begin
      slot = ring_consumed % RING_RECORDS;
      partial = record_length[slot] <= length && record_latency[slot] == RING_LATENCY;
      for (int i = 0; i < 6; i++) begin
        if (i < record_length[slot] && record_bytes[slot][47 - 8 * i -: 8] != GLITCH_DATA) partial = 1'b0;
      end
      if (partial) ring_notes = ring_notes + 1;
      else ring_error($sformatf("packet cut after %0d bytes produced %0d bytes %012h",
                                length, record_length[slot], record_bytes[slot]));
      ring_consumed = ring_consumed + 1;
    end
  endtask

  // COMMANDS
  task automatic finish_commands();
    wait (phase_drained);
    if (expected[expected_index][271:264] != KIND_END) begin
      command_errors = command_errors + 1;
      $display("dlp_tb: COMMAND ERROR: END reached at expected word %0d, which is not END", expected_index);
    end
    wait_core_cycles(TAIL_CYCLES);
    if (first_beats_armed != first_beat_requests || first_beat_due) begin
      command_errors = command_errors + 1;
      $display("dlp_tb: COMMAND ERROR: %0d of %0d timed first beats were seen", first_beats_armed - first_beat_due, first_beat_requests);
    end
    drain_ring_records();
    if (record_open) ring_error("ring_out still busy at the end");
    finish_run();
  endtask

  task automatic run_commands();
    logic [127:0] word;
    logic [7:0] next_op;
    for (int unsigned index = 0; index < stimulus_count; index++) begin
      word = stimulus[index];
      command_index = index;
      command_op = word[127:120];
      next_op = index + 1 < stimulus_count ? stimulus[index + 1][127:120] : OP_END;
      case (command_op)
        OP_BEAT: send_beat(word, next_op == OP_BEAT);
        OP_GAP: wait_core_cycles(word[31:0]);
        OP_RING_WRITE: ring_write(word);
        OP_RING_READ: ring_read(word);
        OP_RING_PASS: ring_pass(word, 1'b0);
        OP_RING_FIRST: begin
          if (word[48]) ring_reset_in_packet(word);
          else ring_pass(word, 1'b1);
        end
        OP_RING_GLITCH: ring_glitch({24'd0, word[7:0]});
        OP_FIRST_BEAT: begin
          first_beat_latency = word[31:0];
          first_beat_requests = first_beat_requests + 1;
        end
        OP_WAIT_OUT: wait (expected_index >= word[31:0]);
        OP_CORE_RESET: begin
          if (word[39:32] != 8'd0) core_reset_in_packet(word);
          else core_reset(word[31:0]);
        end
        OP_RING_RESET: ring_reset(word[31:0]);
        OP_READY_MODE: begin
          ready_mode = word[1:0];
          ready_seed = word[63:32];
          ready_loads = ready_loads + 1;
        end
        OP_WAIT_CYCLES: wait_core_cycles(word[31:0]);
        OP_END: finish_commands();
        default: ;
      endcase
    end
  endtask

  // OUTPUT BACK-PRESSURE
  // Mode 1 gives random runs of 1 to 32 cycles, three in four of them ready. Mode 2 holds
  // m_axis_tready low.
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 16; i++) begin
      value = {1'b0, value[31:1]} ^ (value[0] ? LFSR_TAPS : 32'd0);
    end
    return value;
  endfunction

  initial begin
    wait (setup_done);
    forever begin
      core_drive_point();
      if (ready_loads != ready_loads_seen) begin
        ready_loads_seen = ready_loads;
        ready_lfsr = ready_seed == 32'd0 ? 32'd1 : ready_seed;
        ready_run = 0;
      end
      if (ready_mode[1]) begin
        m_axis_tready = 1'b0;
      end
      else if (!ready_mode[0]) begin
        m_axis_tready = 1'b1;
      end
      else if (ready_run == 0) begin
        ready_lfsr = lfsr_next(ready_lfsr);
        m_axis_tready = ready_lfsr[1:0] != 2'd0;
        ready_run = {27'd0, ready_lfsr[6:2]};
      end
      else begin
        ready_run = ready_run - 1;
      end
    end
  end

  // OUTPUT STREAM CHECKS
  task automatic report_mismatch(input logic [271:0] want);
    int unsigned antenna_base;
    $display("dlp_tb: MISMATCH beat %0d (expected word %0d, cycle %0d): tuser %02h want %02h, tlast %0b want %0b",
             beats_received, expected_index, core_cycle, m_axis_tuser, want[263:256],
             m_axis_tlast, want[264]);
    antenna_base = want[262] ? 8 : 0;
    for (int j = 0; j < 8; j++) begin
      if (m_axis_tdata[32 * j +: 32] !== want[32 * j +: 32]) begin
        $display("dlp_tb:   antenna %0d: I %0d want %0d, Q %0d want %0d", antenna_base + j,
                 $signed(m_axis_tdata[32 * j +: 16]), $signed(want[32 * j +: 16]),
                 $signed(m_axis_tdata[32 * j + 16 +: 16]), $signed(want[32 * j + 16 +: 16]));
      end
    end
  endtask

  task automatic check_beat();
    logic [271:0] want;
    want = expected[expected_index];
    if (want[271:265] != 7'd0) begin
      extra_beats = extra_beats + 1;
      if (extra_beats <= REPORT_LIMIT) begin
        $display("dlp_tb: EXTRA beat %0d (cycle %0d) beyond the expected beats of the phase: tuser %02h, tlast %0b, tdata %064h",
                 beats_received, core_cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata);
      end
    end
    else begin
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== want[264:0]) begin
        beat_mismatches = beat_mismatches + 1;
        if (beat_mismatches <= REPORT_LIMIT) report_mismatch(want);
      end
      expected_index = expected_index + 1;
    end
    beats_received = beats_received + 1;
    if (!m_axis_tuser[6]) begin
      if (re_count == 0) first_re_cycle = core_cycle;
      last_re_cycle = core_cycle;
      re_count = re_count + 1;
      check_cadence();
    end
  endtask

  // Within a symbol the REs leave exactly one frame apart until a beat is held back. After
  // that the window may hold a backlog, and the frame is only an upper bound while
  // m_axis_tready stays high. A symbol's first RE is not timed.
  task automatic check_cadence();
    int unsigned gap;
    string rule;
    gap = core_cycle - re_previous_cycle;
    rule = held_since_reset ? "limit" : "expected";
    if (re_previous_valid && !m_axis_tuser[7]) begin
      if ((!held_since_reset && gap != RE_CYCLES) || (ready_since_re && gap > RE_CYCLES)) begin
        cadence_errors = cadence_errors + 1;
        if (cadence_errors <= REPORT_LIMIT) begin
          $display("dlp_tb: CADENCE ERROR at cycle %0d: RE of symbol %0d left %0d cycles after the one before (%s %0d)",
                   core_cycle, m_axis_tuser[5:0], gap, rule, RE_CYCLES);
        end
      end
    end
    re_previous_valid = 1'b1;
    re_previous_cycle = core_cycle;
    ready_since_re = 1'b1;
  endtask

  // A symbol's first beat leaves a fixed number of cycles after its closing beat, the last beat
  // of the message that closes it, when nothing else is sent or held in between.
  task automatic latency_error(input string message);
    latency_errors = latency_errors + 1;
    first_beat_due = 1'b0;
    if (latency_errors <= REPORT_LIMIT) begin
      $display("dlp_tb: LATENCY ERROR at cycle %0d: %s", core_cycle, message);
    end
  endtask

  task automatic check_first_beat();
    int unsigned latency;
    latency = core_cycle - first_beat_start;
    if (!m_axis_tuser[7] || m_axis_tuser[6]) begin
      latency_error($sformatf("the beat %0d cycles after the closing beat is not a symbol's first beat (tuser %02h)",
                              latency, m_axis_tuser));
    end
    else if (latency != first_beat_latency) begin
      latency_error($sformatf("first beat of symbol %0d left %0d cycles after its closing beat (expected %0d)",
                              m_axis_tuser[5:0], latency, first_beat_latency));
    end
    first_beat_due = 1'b0;
  endtask

  // A core reset ends the phase: the beats not yet received are no longer expected
  task automatic cut_phase();
    while (expected[expected_index][271:265] == 7'd0) expected_index = expected_index + 1;
    if (expected[expected_index][271:264] == KIND_PHASE_END) expected_index = expected_index + 1;
    cuts_done = cuts_done + 1;
  endtask

  // Every value read here is the one the DUT sees at the next rising edge
  always @(negedge clk) begin
    bit transfer;
    bit armed;
    bit progress;
    armed = core_cycle >= SETTLE_CYCLES;
    transfer = m_axis_tvalid === 1'b1 && m_axis_tready;

    // Input transfers
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_sent = beats_sent + 1;
      if (first_beat_due) latency_error("an input beat arrived before the timed first beat");
      if (s_axis_tlast && first_beats_armed != first_beat_requests) begin
        first_beats_armed = first_beats_armed + 1;
        first_beat_due = 1'b1;
        first_beat_start = core_cycle;
      end
    end

    // Output beats
    if (!m_axis_tready) ready_since_re = 1'b0;
    if (first_beat_due && (!m_axis_tready || !rst_n)) latency_error("m_axis_tready or rst_n fell before the timed first beat");
    if (transfer && first_beat_due) check_first_beat();
    if (transfer) check_beat();
    if (cut_requests != cuts_done && !rst_n) cut_phase();
    if (!rst_n) begin
      re_previous_valid = 1'b0;
      held_since_reset = 1'b0;
    end
    phase_drained = expected[expected_index][271:265] != 7'd0;

    // Stability under back-pressure
    if (stalled && rst_n) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== stalled_beat) begin
        stability_errors = stability_errors + 1;
        if (stability_errors <= REPORT_LIMIT) begin
          $display("dlp_tb: STABILITY ERROR at cycle %0d: m_axis changed while tvalid was high and tready low", core_cycle);
        end
      end
    end
    stalled = m_axis_tvalid === 1'b1 && !m_axis_tready && rst_n;
    if (stalled) begin
      stalled_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      stalled_cycles = stalled_cycles + 1;
      held_since_reset = 1'b1;
    end

    // Ports in reset and unknown values
    // The core stays in reset until its synchronizer releases, two edges after rst_n rises.
    if (!rst_n) release_cycles = 0;
    else if (release_cycles <= SYNC_STAGES) release_cycles = release_cycles + 1;
    if (armed && release_cycles <= SYNC_STAGES && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      reset_port_errors = reset_port_errors + 1;
      if (reset_port_errors <= REPORT_LIMIT) begin
        $display("dlp_tb: RESET ERROR at cycle %0d: s_axis_tready %b, m_axis_tvalid %b while the core is in reset (rst_n %b)",
                 core_cycle, s_axis_tready, m_axis_tvalid, rst_n);
      end
    end
    if (armed && ((^{s_axis_tready, m_axis_tvalid}) === 1'bx
                  || (m_axis_tvalid === 1'b1 && (^{m_axis_tlast, m_axis_tuser, m_axis_tdata}) === 1'bx))) begin
      unknown_errors = unknown_errors + 1;
      if (unknown_errors <= REPORT_LIMIT) begin
        $display("dlp_tb: UNKNOWN VALUE at cycle %0d: s_axis_tready %b, m_axis_tvalid %b, tuser %b, tlast %b",
                 core_cycle, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
      end
    end

    // Progress watchdog and cycle budget
    progress = transfer || explicit_wait || beats_sent != beats_sent_seen;
    beats_sent_seen = beats_sent;
    idle_cycles = progress ? 0 : idle_cycles + 1;
    if (!finished && idle_cycles > stall_limit) begin
      watchdog_errors = watchdog_errors + 1;
      $display("dlp_tb: WATCHDOG: no progress for %0d cycles at command %0d (opcode %02h), %0d of %0d beats received, expected word %0d",
               idle_cycles, command_index, command_op, beats_received, expected_beats, expected_index);
      finish_run();
    end
    if (!finished && core_cycle > cycle_budget) begin
      watchdog_errors = watchdog_errors + 1;
      $display("dlp_tb: WATCHDOG: cycle budget of %0d exceeded at command %0d (opcode %02h), %0d of %0d beats received",
               cycle_budget, command_index, command_op, beats_received, expected_beats);
      finish_run();
    end
    if (!finished && error_total() >= ERROR_LIMIT) begin
      $display("dlp_tb: stopped after %0d errors", error_total());
      finish_run();
    end
    core_cycle = core_cycle + 1;
  end

  // RING MONITOR
  // Output bursts are recorded with their latency from the start of the last input burst.
  task automatic close_record();
    int unsigned slot;
    slot = ring_records % RING_RECORDS;
    record_bytes[slot] = open_bytes;
    record_length[slot] = open_length;
    record_latency[slot] = open_start - input_start;
    record_open = 1'b0;
    ring_records = ring_records + 1;
  endtask

  always @(negedge ring_clk) begin
    bit armed;
    armed = ring_cycle >= SETTLE_CYCLES;
    if (ring_in_valid && !input_previous) input_start = ring_cycle;
    input_previous = ring_in_valid;

    if (ring_out_valid === 1'b1) begin
      if (!record_open) begin
        record_open = 1'b1;
        open_start = ring_cycle;
        open_length = 0;
        open_bytes = '0;
      end
      if (open_length < 6) open_bytes[47 - 8 * open_length -: 8] = ring_out_data;
      open_length = open_length + 1;
    end
    else if (record_open) begin
      close_record();
    end

    if (armed && !ring_rst_n && ring_out_valid !== 1'b0) begin
      ring_port_errors = ring_port_errors + 1;
      if (ring_port_errors <= REPORT_LIMIT) begin
        $display("dlp_tb: RESET ERROR at ring cycle %0d: ring_out_valid %b while ring_rst_n is low",
                 ring_cycle, ring_out_valid);
      end
    end
    if (armed && ((^ring_out_valid) === 1'bx || (ring_out_valid === 1'b1 && (^ring_out_data) === 1'bx))) begin
      ring_port_errors = ring_port_errors + 1;
      if (ring_port_errors <= REPORT_LIMIT) begin
        $display("dlp_tb: UNKNOWN VALUE at ring cycle %0d: ring_out_valid %b, ring_out_data %b",
                 ring_cycle, ring_out_valid, ring_out_data);
      end
    end
    ring_cycle = ring_cycle + 1;
  end

endmodule
