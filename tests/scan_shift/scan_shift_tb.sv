`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 160;       // PRBS-15 part of each pattern
  localparam int ALTERNATING_BITS = 32;   // 0101 part that follows it
  localparam int PATTERN_BITS = RANDOM_BITS + ALTERNATING_BITS;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 4.0;           // 250 MHz shift

  // PORTS
  // Functional inputs are held low and both resets inactive. Flops, latches and memories start unknown.
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         tone_valid = 1'b0;
  wire          tone_ready;
  logic [127:0] tone_data = '0;
  logic         chan_valid = 1'b0;
  wire          chan_ready;
  logic [127:0] chan_data = '0;
  logic         soft_valid = 1'b0;
  wire          soft_ready;
  logic [111:0] soft_data = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [47:0]  res_data;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  pic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_data  (tone_data),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_data  (chan_data),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_data  (soft_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN RECORD
  int    length [CHAINS];
  bit    on_pclk [CHAINS];
  bit    record_ok = 1'b1;
  int    core_cycles = 0;
  int    apb_cycles = 0;

  task automatic read_record();
    int    value;
    string clock_name;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("chain %0d: no length given", c);
        record_ok = 1'b0;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("clock%0d=%%s", c), clock_name) || (clock_name != "clk" && clock_name != "pclk")) begin
        $display("chain %0d: no clock given", c);
        record_ok = 1'b0;
      end
      on_pclk[c] = clock_name == "pclk";
      if (on_pclk[c] && length[c] + PATTERN_BITS > apb_cycles)
        apb_cycles = length[c] + PATTERN_BITS;
      if (!on_pclk[c] && length[c] + PATTERN_BITS > core_cycles)
        core_cycles = length[c] + PATTERN_BITS;
    end
    if (core_cycles > MAX_CYCLES || apb_cycles > MAX_CYCLES) begin
      $display("chain record: chains longer than %0d flops are not supported", MAX_CYCLES - PATTERN_BITS);
      record_ok = 1'b0;
    end
  endtask

  // PATTERNS
  // Each chain starts its PRBS-15 from its own seed, so a link that crosses to another chain shows.
  logic [MAX_CYCLES:0] pattern [CHAINS];

  task automatic make_patterns();
    logic [14:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 15'h1 + 15'(c) * 15'h0b35;
      for (int k = 0; k <= MAX_CYCLES; k++) begin
        if (k < RANDOM_BITS) begin
          pattern[c][k] = lfsr[14];
          lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
        end else begin
          pattern[c][k] = k[0];
        end
      end
    end
  endtask

  // SHIFT
  // Sample k is scan_out after k rising edges of the chain's own clock. Inputs change and outputs are
  // sampled in the middle of the low phase. The clocks run one after the other, so a chain that is not
  // on the clock of its record stands still in its window and fails.
  logic [MAX_CYCLES:0] observed [CHAINS];

  task automatic sample_and_drive(input bit apb, input int k);
    for (int c = 0; c < CHAINS; c++) begin
      if (on_pclk[c] == apb) begin
        observed[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
    end
  endtask

  task automatic shift_core();
    for (int k = 0; k < core_cycles; k++) begin
      #(PERIOD / 4);
      sample_and_drive(1'b0, k);
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (k % 200 == 199) begin
        $display("shift: %0d of %0d clk cycles", k + 1, core_cycles);
        $fflush;
      end
    end
    #(PERIOD / 4);
    sample_and_drive(1'b0, core_cycles);
  endtask

  task automatic shift_apb();
    for (int k = 0; k < apb_cycles; k++) begin
      #(PERIOD / 4);
      sample_and_drive(1'b1, k);
      #(PERIOD / 4);
      pclk = 1'b1;
      #(PERIOD / 2);
      pclk = 1'b0;
    end
    #(PERIOD / 4);
    sample_and_drive(1'b1, apb_cycles);
  endtask

  // JUDGEMENT
  // Every flop inverts, so after L edges scan_out shows the bit shifted in L edges earlier, inverted when
  // L is odd. Every sample from edge L to the end is compared, an unknown one too.
  function automatic int mismatches(input int c, input int delay, input bit invert, input int last);
    int count = 0;
    for (int k = delay; k <= last; k++)
      if (observed[c][k] !== (pattern[c][k - delay] ^ invert))
        count++;
    return count;
  endfunction

  // Icarus gives $isunknown true for every bit selected this way, so the test is spelled out.
  function automatic int unknowns(input int c, input int first, input int last);
    int count = 0;
    for (int k = first; k <= last; k++)
      if (observed[c][k] !== 1'b0 && observed[c][k] !== 1'b1)
        count++;
    return count;
  endfunction

  function automatic bit reproduces(input int c, input int delay, input bit invert, input int last);
    bit same = 1'b1;
    for (int k = delay; k <= last && same; k++)
      same = observed[c][k] === (pattern[c][k - delay] ^ invert);
    return same;
  endfunction

  function automatic string polarity(input bit invert);
    string name = "not inverted";
    if (invert)
      name = "inverted";
    return name;
  endfunction

  // A broken chain is described by the delay and polarity at which the pattern does show, if any.
  // Icarus crashes on a return from inside a loop of a string function, so the search runs to its end.
  function automatic string diagnosis(input int c, input int last);
    string result = "no delay or polarity reproduces the pattern";
    bit    found = 1'b0;
    for (int delay = 0; delay <= last - ALTERNATING_BITS; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (!found && reproduces(c, delay, invert[0], last)) begin
          result = $sformatf("the pattern shows after %0d edges, %s", delay, polarity(invert[0]));
          found = 1'b1;
        end
      end
    end
    return result;
  endfunction

  int failed_chains = 0;

  task automatic judge();
    int    last;
    int    wrong;
    int    unknown;
    string clock_name;
    for (int c = 0; c < CHAINS; c++) begin
      last = on_pclk[c] ? apb_cycles : core_cycles;
      clock_name = "clk";
      if (on_pclk[c])
        clock_name = "pclk";
      wrong = mismatches(c, length[c], length[c][0], last);
      unknown = unknowns(c, length[c], last);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, PASS (%s, %0d bits, %s)", c, length[c], clock_name, last - length[c] + 1,
                 polarity(length[c][0]));
      end else begin
        failed_chains++;
        $display("chain %0d: %0d flops, FAIL (%s) %0d of %0d bits wrong, %0d unknown; %s", c, length[c], clock_name,
                 wrong, last - length[c] + 1, unknown, diagnosis(c, last));
      end
    end
  endtask

  // SEQUENCE
  initial begin : watchdog
    #(2 * (MAX_CYCLES + 2) * PERIOD);   // both clocks at their longest
    $display("scan_shift: FAIL time-out");
    $finish;
  end

  initial begin : flush
    read_record();
    if (!record_ok) begin
      $display("scan_shift: FAIL chain record incomplete");
      $finish;
    end
    make_patterns();
    shift_core();
    shift_apb();
    judge();
    if (failed_chains == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
