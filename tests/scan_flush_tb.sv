`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHAINS = 16;
  localparam integer RING_CHAIN = 15;
  localparam integer MAX_CYCLES = 16384;
  localparam integer MIN_MATCH = 64;            // samples a length must explain
  localparam integer RESET_CYCLES = 4;
  localparam real CLOCK_PERIOD = 8.0;

  // The ring clock runs at 11 ns instead of the shift mode's 8 ns, and the two clocks never rise
  // together. Each chain is counted in edges of its own clock, so a flop on the slower clock drops
  // bits and one on the faster clock shortens its chain by one.
  localparam real RING_PERIOD = 11.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [RING_CHAIN-1:0] core_scan_in = '0;
  reg ring_scan_in = 1'b0;

  // IDLE INPUTS
  reg [63:0] s_axis_tdata = 64'd0;
  reg [7:0] s_axis_tkeep = 8'd0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg m_axis_tready = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_valid = 1'b0;

  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [15:0] scan_out;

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
    .scan_in({ring_scan_in, core_scan_in}),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CLOCK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // PATTERNS
  reg [MAX_CYCLES-1:0] applied [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] observed [0:CHAINS-1];
  reg [31:0] generator [0:CHAINS-1];
  integer core_cycles = 0;
  integer ring_cycles = 0;
  integer pattern_cycles = 0;
  integer chain;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      generator[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end
  end

  function [31:0] xorshift;
    input [31:0] state;
    reg [31:0] next;
    begin
      next = state ^ (state << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // Each chain's scan_out is sampled at the falling edge of its clock, before the next bit is
  // driven, so sample k shows the chain after k shift edges. Only the first pattern_cycles bits
  // are random and scan_in then holds. The longest chain shows no later bit, and a steady input
  // leaves the logic behind the flops still, which more than halves the run.
  task automatic shift_step;
    input integer first;
    input integer last;
    input integer cycle;
    integer index;
    begin
      for (index = first; index <= last; index = index + 1) begin
        observed[index][cycle] = scan_out[index];
        if (cycle < pattern_cycles) begin
          generator[index] = xorshift(generator[index]);
        end
        applied[index][cycle] = generator[index][0];
        if (index == RING_CHAIN) begin
          ring_scan_in = generator[index][0];
        end else begin
          core_scan_in[index] = generator[index][0];
        end
      end
    end
  endtask

  // RESET AND SHIFT
  // Each reset is low for a few cycles of its clock with scan_en low, then stays high for the
  // rest of the run. scan_en rises once both domains are out of reset.
  reg core_released = 1'b0;
  reg ring_released = 1'b0;
  reg core_done = 1'b0;
  reg ring_done = 1'b0;
  integer cycle;
  integer ring_cycle;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    wait (ring_released);
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    for (cycle = 0; cycle < core_cycles; cycle = cycle + 1) begin
      @(negedge clk);
      shift_step(0, RING_CHAIN - 1, cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    wait (scan_en);
    for (ring_cycle = 0; ring_cycle < ring_cycles; ring_cycle = ring_cycle + 1) begin
      @(negedge ring_clk);
      shift_step(RING_CHAIN, RING_CHAIN, ring_cycle);
    end
    ring_done = 1'b1;
  end

  // LENGTH SEARCH
  // A chain of L flops shows at sample k the bit applied at sample k - L, inverted when the
  // path inverts. The smallest L and inversion that explain every later sample are printed.
  function integer unknown_samples;
    input integer index;
    input integer samples;
    integer position;
    begin
      unknown_samples = 0;
      for (position = 0; position < samples; position = position + 1) begin
        if (observed[index][position] !== 1'b0 && observed[index][position] !== 1'b1) begin
          unknown_samples = unknown_samples + 1;
        end
      end
    end
  endfunction

  task measure;
    input integer index;
    input integer samples;
    integer length;
    integer inversion;
    integer position;
    reg matched;
    reg found;
    begin
      found = 1'b0;
      for (length = 1; length <= samples - MIN_MATCH && !found; length = length + 1) begin
        for (inversion = 0; inversion < 2 && !found; inversion = inversion + 1) begin
          matched = 1'b1;
          for (position = length; position < samples && matched; position = position + 1) begin
            if (observed[index][position] !== (applied[index][position - length] ^ inversion[0])) begin
              matched = 1'b0;
            end
          end
          if (matched) begin
            found = 1'b1;
            $display("scan_flush_tb: chain %0d clock %0s length %0d inversion %0d samples %0d", index,
              index == RING_CHAIN ? "ring_clk" : "clk", length, inversion, samples);
          end
        end
      end
      if (!found) begin
        $display("scan_flush_tb: chain %0d clock %0s no length up to %0d unknown %0d of %0d", index,
          index == RING_CHAIN ? "ring_clk" : "clk", samples - MIN_MATCH, unknown_samples(index, samples), samples);
      end
    end
  endtask

  // VERDICT
  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles)
        || !$value$plusargs("pattern_cycles=%d", pattern_cycles) || pattern_cycles < MIN_MATCH
        || core_cycles <= pattern_cycles || ring_cycles <= pattern_cycles
        || core_cycles > MAX_CYCLES || ring_cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: error, needs %0d <= +pattern_cycles < +core_cycles, +ring_cycles <= %0d", MIN_MATCH,
        MAX_CYCLES);
      $finish;
    end
    wait (core_done && ring_done);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measure(chain, chain == RING_CHAIN ? ring_cycles : core_cycles);
    end
    $display("scan_flush_tb: done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
