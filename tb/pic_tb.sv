`timescale 1ns/1ps

module pic_tb;

  // SIZES
  localparam int MAX_WINDOWS = 8;
  localparam int TONES = 192;
  localparam int CHAN_BEATS = 64;
  localparam int PASS_BEATS = 768;
  localparam int CONFIG_WORDS = 6;
  localparam int SOFT_DEPTH = MAX_WINDOWS * 3 * TONES;
  localparam int RESULT_DEPTH = MAX_WINDOWS * 4 * PASS_BEATS;

  // REGISTER MAP
  localparam logic [11:0] PASSES_ADDR = 12'h000;
  localparam logic [11:0] BLEND_ADDR = 12'h004;
  localparam logic [11:0] NOISE0_ADDR = 12'h008;
  localparam logic [11:0] COMMIT_ADDR = 12'h020;
  localparam logic [11:0] STATUS_ADDR = 12'h024;
  localparam logic [11:0] ID_ADDR = 12'h028;
  localparam logic [11:0] HELD_ADDR = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5049_4301;

  localparam int CORE_RESET = 0;
  localparam int BUSY = 1;
  localparam int HELD_VALID = 2;
  localparam int CONFIGURED = 3;
  localparam int IDLE = 4;
  localparam int APPLIED = 5;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic tone_valid = 1'b0;
  logic tone_ready;
  logic [127:0] tone_data = '0;
  logic chan_valid = 1'b0;
  logic chan_ready;
  logic [127:0] chan_data = '0;
  logic soft_valid = 1'b0;
  logic soft_ready;
  logic [111:0] soft_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [47:0] res_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  // CASE DATA
  logic [127:0] tone_mem [0:MAX_WINDOWS*TONES-1];
  logic [127:0] chan_mem [0:MAX_WINDOWS*CHAN_BEATS-1];
  logic [111:0] soft_mem [0:SOFT_DEPTH-1];
  logic [47:0] result_mem [0:RESULT_DEPTH-1];
  logic [31:0] config_mem [0:MAX_WINDOWS*CONFIG_WORDS-1];
  logic [31:0] count_mem [0:2];

  int window_count = 0;
  int passes_of [0:MAX_WINDOWS-1];
  int soft_offset [0:MAX_WINDOWS];
  int result_offset [0:MAX_WINDOWS];
  int soft_need [0:SOFT_DEPTH-1];        // result beats the decoder must hold before sending a word

  // RUN SETTINGS
  string test_name = "workload";
  string case_names [0:1];
  int case_total = 0;
  int seed = 1;
  real period_ns = 0.889;
  int period_ps = 889;
  int stall_percent = 0;
  bit late_decoder = 1'b0;
  longint cycle_limit = 0;

  // BENCH STATE
  longint clk_cycle = 0;
  longint progress_cycle = 0;
  int core_edges_out = 0;                // clk edges seen since rst_n rose
  int apb_edges_out = 0;                 // pclk edges seen since presetn rose
  bit monitors_on = 1'b0;
  bit expect_unconfigured = 1'b0;
  bit failed = 1'b0;

  bit links_held = 1'b1;
  int tone_index = 0;
  int tone_stop = 0;
  int chan_index = 0;
  int chan_stop = 0;
  int soft_index = 0;
  int soft_stop = 0;
  int soft_probe_edges = 0;
  bit soft_probing = 1'b0;
  int res_index = 0;
  int res_stop = 0;
  bit res_block = 1'b0;
  bit res_pending = 1'b0;
  logic [47:0] res_pending_data = '0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint last_tone_cycle = -1;          // first beat of the latest tone
  int beats_seen = 0;
  int config_joins = 0;                  // window starts with a new configuration, one frame after the last tone

  bit apb_busy = 1'b0;

  logic [31:0] rng_state [0:3];
  int stall_left [0:3];
  logic [31:0] junk_state = 32'h2545_f491;
  logic [31:0] apb_junk_state = 32'h6c07_8965;

  // SLOW PARTNERS
  // In the late decoder run the decoder waits 0 to 25 cycles after each word, so the pass streams right
  // behind it and meets the soft writer in every phase of the frame. The front end also holds each
  // channel word of window 1 until the first beat of the last tone of an RB of window 0's blend pass,
  // and writes it 14 cycles later plus one cycle per RB. The blend's write-back and the next prefetch
  // fall inside that sweep, and the run fails if no write meets them, so a change of latency that moves
  // them out is seen.
  localparam int CHANNEL_SWEEP_BASE = 14;
  int soft_gap = 0;
  bit [12:0] soft_phases = '0;
  int chan_sweep_word = 0;
  longint chan_open_cycle = 0;
  longint chan_wait_check = -1;
  int chan_waits = 0;

  // LATE WINDOW
  // In the late window run the front end holds window 1's last channel beat back to a set edge, given by
  // +beat=N as edges after the first result beat of window 0's last tone (negative before it). That result
  // beat comes later, so the channel beat is timed from the first result beat of an earlier tone of the
  // same pass, 13 cycles a tone, and the run fails if it lands elsewhere. Every other input moves as soon
  // as it can be taken.
  localparam int CHANNEL_LEAD = 27;      // latest last channel beat for back to back, before that result beat
  localparam int TONE_LEAD = 28;         // the same for the last tone beat
  bit late_window = 1'b0;
  longint late_beat = 0;
  longint late_lead = 0;                 // anchor result beat to the channel beat
  int late_anchor_beat = 0;
  int late_reference_beat = 0;
  longint late_open_cycle = -1;
  longint late_channel_cycle = -1;
  longint late_tone_cycle = -1;
  longint late_reference_cycle = -1;
  longint late_next_cycle = -1;

  // CLOCKS
  initial begin : core_clock
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
      #(low_ps * 0.001);
    end
  end

  // The APB clock starts on an odd offset so that its edges drift across the core clock's.
  initial begin : apb_clock
    #1.37;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  // FAILURE
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL at %0t ps, core cycle %0d: %s", $time, clk_cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // RANDOM STALLS
  function automatic logic [31:0] draw(input int link);
    logic [31:0] x;
    x = rng_state[link];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[link] = x;
    return x;
  endfunction

  function automatic bit stalled(input int link);
    logic [31:0] r;
    if (stall_percent == 0)
      return 1'b0;
    if (stall_left[link] > 0) begin
      stall_left[link] = stall_left[link] - 1;
      return 1'b1;
    end
    r = draw(link);
    if (r[9:0] < 4) begin
      stall_left[link] = 20 + int'({16'h0, r[31:16]} % 32'd300);
      return 1'b1;
    end
    return int'({16'h0, r[31:16]} % 32'd100) < stall_percent;
  endfunction

  // JUNK
  // Data buses carry random values whenever their valid is low, so that a beat counts only in the
  // cycle in which it moves.
  function automatic logic [31:0] next_junk(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [127:0] junk();
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = next_junk(junk_state);
    return word;
  endfunction

  // CASE LOADING
  task automatic load_case(input string name);
    string directory;
    int windows;
    int soft_words;
    int beats;
    int first;
    directory = {"tests/cases/", name};
    first = window_count;
    count_mem[0] = '0;
    count_mem[1] = '0;
    count_mem[2] = '0;
    $readmemh({directory, "/count.hex"}, count_mem);
    windows = int'(count_mem[0]);
    soft_words = int'(count_mem[1]);
    beats = int'(count_mem[2]);
    if (windows < 1 || first + windows > MAX_WINDOWS)
      fail($sformatf("case %s: window count %0d does not fit", name, windows));

    $readmemh({directory, "/config.hex"}, config_mem, first * CONFIG_WORDS);
    $readmemh({directory, "/tone.hex"}, tone_mem, first * TONES);
    $readmemh({directory, "/chan.hex"}, chan_mem, first * CHAN_BEATS);
    if (soft_words > 0)
      $readmemh({directory, "/soft.hex"}, soft_mem, soft_offset[first]);
    $readmemh({directory, "/result.hex"}, result_mem, result_offset[first]);

    for (int w = first; w < first + windows; w++) begin
      passes_of[w] = int'(config_mem[w * CONFIG_WORDS][2:0]);
      if (passes_of[w] < 1 || passes_of[w] > 4)
        fail($sformatf("case %s: window %0d has pass count %0d", name, w - first, passes_of[w]));
      soft_offset[w + 1] = soft_offset[w] + (passes_of[w] - 1) * TONES;
      result_offset[w + 1] = result_offset[w] + passes_of[w] * PASS_BEATS;
    end
    window_count = first + windows;

    if (soft_offset[window_count] - soft_offset[first] != soft_words)
      fail($sformatf("case %s: count.hex gives %0d soft words, the pass counts give %0d", name,
                     soft_words, soft_offset[window_count] - soft_offset[first]));
    if (result_offset[window_count] - result_offset[first] != beats)
      fail($sformatf("case %s: count.hex gives %0d result beats, the pass counts give %0d", name,
                     beats, result_offset[window_count] - result_offset[first]));
    $display("case %s: %0d windows from window %0d, %0d soft words, %0d result beats", name, windows,
             first, soft_words, beats);
  endtask

  function automatic int window_of_beat(input int beat);
    int w;
    w = 0;
    while (w + 1 < window_count && result_offset[w + 1] <= beat)
      w++;
    return w;
  endfunction

  task automatic build_soft_need();
    for (int w = 0; w < window_count; w++) begin
      for (int p = 1; p < passes_of[w]; p++) begin
        for (int t = 0; t < TONES; t++) begin
          if (late_decoder)
            soft_need[soft_offset[w] + (p - 1) * TONES + t] = result_offset[w] + p * PASS_BEATS;
          else
            soft_need[soft_offset[w] + (p - 1) * TONES + t] = result_offset[w] + (p - 1) * PASS_BEATS + 4 * (t + 1);
        end
      end
    end
  endtask

  function automatic int segment_end(input int first);
    int w;
    w = first + 1;
    while (w < window_count && passes_of[w] == passes_of[first])
      w++;
    return w;
  endfunction

  function automatic bit config_differs(input int a, input int b);
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (config_mem[a * CONFIG_WORDS + i] != config_mem[b * CONFIG_WORDS + i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] field_mask(input int word);
    case (word)
      0: return 32'h0000_0007;
      1: return 32'h0000_00ff;
      default: return 32'h0000_ffff;
    endcase
  endfunction

  // RESULT CHECK
  task automatic report_mismatch(input int beat, input logic [47:0] got);
    int w;
    int local_beat;
    logic [47:0] want;
    w = window_of_beat(beat);
    local_beat = beat - result_offset[w];
    want = result_mem[beat];
    fail($sformatf("result beat %0d (window %0d, pass %0d, tone %0d, layer %0d): got I %0d Q %0d SINR %0d (%h), expected I %0d Q %0d SINR %0d (%h)",
                   beat, w, local_beat / PASS_BEATS, (local_beat % PASS_BEATS) / 4, local_beat % 4,
                   $signed(got[15:0]), $signed(got[31:16]), got[47:32], got,
                   $signed(want[15:0]), $signed(want[31:16]), want[47:32], want));
  endtask

  // CORE DOMAIN PARTNERS AND MONITORS
  task automatic sample_core_edge();
    bit quiet;
    clk_cycle++;
    if (!rst_n)
      core_edges_out = 0;
    else if (core_edges_out < 1000000)
      core_edges_out++;
    quiet = !rst_n || core_edges_out <= 2;

    // reset monitors
    if (monitors_on && quiet && (tone_ready || chan_ready || soft_ready || res_valid))
      fail($sformatf("handshake output high in core reset or the two edges after it: tone_ready %b chan_ready %b soft_ready %b res_valid %b",
                     tone_ready, chan_ready, soft_ready, res_valid));
    if (monitors_on && quiet && ((tone_valid && tone_ready) || (chan_valid && chan_ready) ||
                                 (soft_valid && soft_ready) || (res_valid && res_ready)))
      fail("a beat moved while the core domain was in reset");
    if (monitors_on && expect_unconfigured && (tone_ready || chan_ready))
      fail("tone_ready or chan_ready high before any configuration was committed");
    if (monitors_on && !quiet) begin
      if ($isunknown({tone_ready, chan_ready, soft_ready, res_valid}))
        fail("core handshake output unknown after reset");
      // scan_out is tied low in the RTL and carries the chains' last flops once they are stitched, so
      // a netlist is held only to a known value.
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %h, unknown after reset", scan_out));
      if (res_valid && $isunknown(res_data))
        fail("res_data unknown with res_valid high");
    end

    // result link hold rule
    if (res_pending && !quiet && (!res_valid || res_data !== res_pending_data))
      fail("res_valid fell or res_data changed before the beat moved");
    res_pending = rst_n && res_valid && !res_ready;
    res_pending_data = res_data;

    // tone, channel and soft links
    if (tone_valid && tone_ready) begin
      if (late_window && tone_index == 2 * TONES - 1)
        late_tone_cycle = clk_cycle;
      tone_index++;
      progress_cycle = clk_cycle;
    end
    // A complete channel word is written in the next cycle without a sequencer access, so chan_ready
    // still low two edges after a fourth row shows that the loader waited. The last word of a window
    // is left out, because the next buffer may be busy.
    if (clk_cycle == chan_wait_check && !quiet && chan_ready === 1'b0)
      chan_waits++;
    if (chan_valid && chan_ready) begin
      if (late_window && chan_index == 2 * CHAN_BEATS - 1)
        late_channel_cycle = clk_cycle;
      if (chan_index % 4 == 3 && chan_index % CHAN_BEATS != CHAN_BEATS - 1)
        chan_wait_check = clk_cycle + 2;
      chan_index++;
      progress_cycle = clk_cycle;
    end
    if (soft_valid && soft_ready) begin
      if (soft_probing)
        fail("a soft word moved in the first cycles after the core reset");
      if (late_decoder && last_tone_cycle >= 0)
        soft_phases[(clk_cycle - last_tone_cycle) % 13] = 1'b1;
      soft_index++;
      progress_cycle = clk_cycle;
    end
    if (soft_probe_edges > 0)
      soft_probe_edges--;

    // demapper
    if (res_valid && res_ready) begin
      if (res_index >= res_stop)
        fail($sformatf("result beat beyond the %0d expected", res_stop));
      else if (res_data !== result_mem[res_index])
        report_mismatch(res_index, res_data);
      if (beats_seen == 0)
        first_beat_cycle = clk_cycle;
      // In the config run every window with a new configuration must follow the last tone of the window
      // before by one frame, so that the normalization meets the old and the new noise back to back.
      if (test_name == "config" && res_index > 0 && window_of_beat(res_index) != window_of_beat(res_index - 1) &&
          config_differs(window_of_beat(res_index - 1), window_of_beat(res_index))) begin
        if (clk_cycle - last_tone_cycle != 13)
          fail($sformatf("window %0d started %0d cycles after the last tone of the window before, not back to back",
                         window_of_beat(res_index), clk_cycle - last_tone_cycle));
        config_joins++;
      end
      if (res_index % 4 == 0)
        last_tone_cycle = clk_cycle;
      if (late_window && res_index == late_anchor_beat)
        late_open_cycle = clk_cycle + late_lead;
      if (late_window && res_index == late_reference_beat)
        late_reference_cycle = clk_cycle;
      if (late_window && res_index == result_offset[1])
        late_next_cycle = clk_cycle;
      if (late_decoder && chan_sweep_word < 16 &&
          res_index == result_offset[0] + PASS_BEATS + 4 * (12 * chan_sweep_word + 11)) begin
        chan_open_cycle = clk_cycle + CHANNEL_SWEEP_BASE + chan_sweep_word - 4;
        chan_sweep_word++;
      end
      last_beat_cycle = clk_cycle;
      beats_seen++;
      res_index++;
      progress_cycle = clk_cycle;
    end

    // watchdogs
    if (clk_cycle > cycle_limit)
      fail($sformatf("watchdog: run limit of %0d core cycles reached (tone %0d, chan %0d, soft %0d, result %0d)",
                     cycle_limit, tone_index, chan_index, soft_index, res_index));
    if (!links_held && clk_cycle - progress_cycle > 40000)
      fail($sformatf("watchdog: no beat moved for 40000 cycles (tone %0d/%0d, chan %0d/%0d, soft %0d/%0d, result %0d/%0d, tone_ready %b chan_ready %b soft_ready %b soft_valid %b res_valid %b)",
                     tone_index, tone_stop, chan_index, chan_stop, soft_index, soft_stop, res_index, res_stop,
                     tone_ready, chan_ready, soft_ready, soft_valid, res_valid));
  endtask

  // Words of window 1 in the late decoder run wait for their RB of window 0, and then go as four
  // beats in a row, so that the write follows the opening by four cycles.
  function automatic bit chan_due();
    int word;
    if (late_window)
      return chan_index != 2 * CHAN_BEATS - 1 || (late_open_cycle >= 0 && clk_cycle + 1 >= late_open_cycle);
    if (!late_decoder || chan_index < CHAN_BEATS || chan_index >= 2 * CHAN_BEATS)
      return 1'b1;
    word = (chan_index - CHAN_BEATS) / 4;
    if (word + 1 < chan_sweep_word)
      return 1'b1;
    return word + 1 == chan_sweep_word && clk_cycle + 1 >= chan_open_cycle;
  endfunction

  task automatic drive_core_inputs(input bit tone_moved, input bit chan_moved, input bit soft_moved);
    // front end
    if (links_held) begin
      tone_valid = 1'b0;
      chan_valid = 1'b0;
    end
    else begin
      if (tone_moved || !tone_valid) begin
        tone_valid = tone_index < tone_stop && !stalled(0);
        if (tone_valid)
          tone_data = tone_mem[tone_index];
      end
      if (chan_moved || !chan_valid) begin
        chan_valid = chan_index < chan_stop && chan_due() && !stalled(1);
        if (chan_valid)
          chan_data = chan_mem[chan_index];
      end
    end

    // decoder
    if (soft_probe_edges > 0) begin
      soft_valid = 1'b1;
      soft_data = soft_mem[soft_index];
      soft_probing = 1'b1;
    end
    else begin
      if (soft_probing) begin
        soft_valid = 1'b0;
        soft_probing = 1'b0;
      end
      if (links_held)
        soft_valid = 1'b0;
      else if (soft_moved || !soft_valid) begin
        if (soft_moved && late_decoder)
          soft_gap = soft_index % 26;
        if (soft_gap > 0) begin
          soft_gap--;
          soft_valid = 1'b0;
        end
        else begin
          soft_valid = soft_index < soft_stop && res_index >= soft_need[soft_index] && !stalled(2);
        end
        if (soft_valid)
          soft_data = soft_mem[soft_index];
      end
    end

    // idle buses
    if (!tone_valid)
      tone_data = junk();
    if (!chan_valid)
      chan_data = junk();
    if (!soft_valid)
      soft_data = 112'(junk());

    // demapper
    res_ready = !res_block && !stalled(3);
  endtask

  initial begin : core_partners
    bit tone_moved;
    bit chan_moved;
    bit soft_moved;
    forever begin
      @(posedge clk);
      tone_moved = tone_valid && tone_ready;
      chan_moved = chan_valid && chan_ready;
      soft_moved = soft_valid && soft_ready;
      sample_core_edge();
      @(negedge clk);
      drive_core_inputs(tone_moved, chan_moved, soft_moved);
    end
  end

  // APB DOMAIN MONITOR
  initial begin : apb_monitor
    bit quiet;
    forever begin
      @(posedge pclk);
      if (!presetn)
        apb_edges_out = 0;
      else if (apb_edges_out < 1000000)
        apb_edges_out++;
      quiet = !presetn || apb_edges_out <= 2;
      if (monitors_on && quiet && apb_ready)
        fail("apb_ready high in APB reset or the two pclk edges after it");
      if (monitors_on && !quiet && $isunknown(apb_ready))
        fail("apb_ready unknown after reset");
      if (monitors_on && !quiet && apb_sel && apb_enable && apb_ready && $isunknown(apb_slverr))
        fail("apb_slverr unknown in a completing transfer");
      if (monitors_on && !quiet && apb_sel && apb_enable && apb_ready && !apb_write && $isunknown(apb_rdata))
        fail("apb_rdata unknown in a completing read");
    end
  end

  // APB MASTER
  // A transfer returns at its completing edge, so that the next one can take the following cycle as its
  // setup phase. The select falls here when no transfer follows, and the other signals carry junk.
  initial begin : apb_idle
    logic [31:0] address;
    forever begin
      @(negedge pclk);
      if (!apb_busy) begin
        address = next_junk(apb_junk_state);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = address[31];
        apb_addr = address[11:0];
        apb_wdata = next_junk(apb_junk_state);
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    int edges_at_setup;
    @(negedge pclk);
    apb_busy = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : next_junk(apb_junk_state);
    @(posedge pclk);
    edges_at_setup = apb_edges_out;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > 64)
        fail($sformatf("APB %s of %h: apb_ready never came", write ? "write" : "read", address));
    end
    rdata = apb_rdata;
    error = apb_slverr;
    if (waits != 0 && edges_at_setup > 6)
      fail($sformatf("APB access to %h took %0d wait states out of reset", address, waits));
    apb_busy = 1'b0;
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (error !== expect_error)
      fail($sformatf("APB write %h to %h: apb_slverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read_word(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (error !== 1'b0)
      fail($sformatf("APB read of %h returned apb_slverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read_word(STATUS_ADDR, status);
    if (status[31:6] !== '0)
      fail($sformatf("STATUS reads %h, bits above 5 set", status));
  endtask

  task automatic expect_status_bit(input int index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[index] !== value)
      fail($sformatf("%s: STATUS %h, bit %0d is not %b", what, status, index, value));
  endtask

  task automatic wait_status_bit(input int index, input bit value, input real limit_ns, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[index] === value)
        break;
      if ($realtime - start > limit_ns)
        fail($sformatf("%s: STATUS bit %0d not %b after %0.0f ns (STATUS %h)", what, index, value, limit_ns, status));
    end
  endtask

  // CONFIGURATION
  task automatic program_config(input int w);
    for (int i = 0; i < CONFIG_WORDS; i++)
      apb_write_word(PASSES_ADDR + 12'(4 * i), config_mem[w * CONFIG_WORDS + i], 1'b0);
    for (int i = 0; i < CONFIG_WORDS; i++)
      apb_expect(PASSES_ADDR + 12'(4 * i), config_mem[w * CONFIG_WORDS + i] & field_mask(i),
                 $sformatf("programming register %0d of window %0d", i, w));
  endtask

  task automatic expect_held(input int w, input string what);
    for (int i = 0; i < CONFIG_WORDS; i++)
      apb_expect(HELD_ADDR + 12'(4 * i), config_mem[w * CONFIG_WORDS + i] & field_mask(i),
                 $sformatf("%s, held word %0d", what, i));
  endtask

  // A commit refused while a transfer is open is repeated until it is taken.
  task automatic commit_config();
    logic [31:0] unused;
    logic [31:0] status;
    bit error;
    int waits;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_transfer(1'b1, COMMIT_ADDR, 32'h1, unused, error, waits);
      if (!error)
        return;
      read_status(status);
      if (!status[BUSY])
        fail($sformatf("COMMIT refused with no transfer open (STATUS %h)", status));
    end
    fail("COMMIT refused 40 times");
  endtask

  task automatic configure(input int w);
    program_config(w);
    commit_config();
    expect_unconfigured = 1'b0;
    wait_status_bit(APPLIED, 1'b1, 20000.0, $sformatf("configuration of window %0d", w));
    expect_status_bit(CONFIGURED, 1'b1, "after the first commit");
    expect_status_bit(HELD_VALID, 1'b1, "after the first commit");
    expect_held(w, "after the first commit");
  endtask

  // WAITS ON THE CORE SIDE
  task automatic wait_results(input int count);
    while (res_index < count) begin
      @(posedge clk);
      if (failed)
        return;
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic open_front_end(input int first);
    int last;
    last = segment_end(first);
    tone_stop = last * TONES;
    chan_stop = last * CHAN_BEATS;
  endtask

  // WINDOW SEQUENCE
  task automatic manage_windows(input int first);
    logic [31:0] status;
    bit applied_due;
    applied_due = 1'b0;
    for (int w = first; w < window_count; w++) begin
      wait_results(result_offset[w] + 1);
      if (applied_due) begin
        wait_status_bit(APPLIED, 1'b1, 20000.0, $sformatf("commit for window %0d after its start", w));
        applied_due = 1'b0;
      end
      if (w == first)
        expect_status_bit(IDLE, 1'b0, "a window running");
      if (w + 1 == window_count)
        break;

      // pass count change: drain, commit, then the next window
      if (passes_of[w + 1] != passes_of[w]) begin
        wait_results(result_offset[w + 1]);
        wait_status_bit(IDLE, 1'b1, 20000.0, "drain before the pass count change");
        program_config(w + 1);
        commit_config();
        wait_status_bit(APPLIED, 1'b1, 20000.0, "pass count change");
        expect_held(w + 1, "pass count change");
        $display("drained after window %0d, pass count %0d applied for window %0d", w, passes_of[w + 1], w + 1);
        open_front_end(w + 1);
      end

      // noise or blend change: written mid-window, committed early in the window
      else if (config_differs(w, w + 1)) begin
        program_config(w + 1);
        expect_held(w, "programming registers written but not committed");
        wait_core_cycles(300);
        commit_config();
        expect_held(w + 1, "after the commit");
        read_status(status);
        $display("configuration of window %0d committed at result beat %0d of window %0d, STATUS %h", w + 1,
                 res_index - result_offset[w], w, status);
        if (res_index + 40 < result_offset[w + 1] && status[APPLIED] !== 1'b0)
          fail($sformatf("STATUS %h shows APPLIED while the shadow waits for window %0d", status, w + 1));
        applied_due = 1'b1;
      end
    end
  endtask

  function automatic string from_reference(input longint offset);
    return $sformatf("R %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // frames that a last beat costs, none when it comes lead edges or more before the reference beat
  function automatic longint frames_late(input longint offset, input longint lead);
    if (offset + lead <= 0)
      return 0;
    return (offset + lead + 12) / 13;
  endfunction

  // Interface specification, section Throughput. With R the first result beat of window 0's last tone
  // and C and T the last channel and tone beats of window 1, window 1's first result beat comes at
  // R + 13 (1 + k), k the larger of the frames that C and T cost. Rule (a) is k = 0, back to back, and
  // rule (b) the later starts.
  task automatic check_late_window();
    longint channel;
    longint tone;
    longint frames;
    longint gap;
    longint rule_gap;
    string rule;
    if (late_channel_cycle < 0 || late_tone_cycle < 0 || late_reference_cycle < 0 || late_next_cycle < 0)
      fail($sformatf("late window: events not seen (edges C %0d, T %0d, R %0d, N %0d)", late_channel_cycle,
                     late_tone_cycle, late_reference_cycle, late_next_cycle));
    channel = late_channel_cycle - late_reference_cycle;
    tone = late_tone_cycle - late_reference_cycle;
    frames = frames_late(channel, CHANNEL_LEAD);
    if (frames_late(tone, TONE_LEAD) > frames)
      frames = frames_late(tone, TONE_LEAD);
    gap = late_next_cycle - late_reference_cycle;
    rule_gap = 13 * (1 + frames);
    rule = frames == 0 ? "a" : "b";
    $display("late window: beat %0d, gap %0d, latency %0d, rule (%s) gap %0d latency %0d, tone beat %0d (edges C %0d, T %0d, R %0d, N %0d)",
             channel, gap, gap - channel, rule, rule_gap, rule_gap - channel, tone, late_channel_cycle,
             late_tone_cycle, late_reference_cycle, late_next_cycle);
    if (late_channel_cycle != late_open_cycle)
      fail($sformatf("late window: window 1's last channel beat was offered at edge %0d and moved at %0d, chan_ready was low",
                     late_open_cycle, late_channel_cycle));
    if (channel != late_beat)
      fail($sformatf("late window: the last channel beat landed at %s, not %s, so window 0's last tones were not 13 cycles apart",
                     from_reference(channel), from_reference(late_beat)));
    if (gap != rule_gap)
      fail($sformatf("late window rule (%s) broken: last channel beat at %s, last tone beat at %s, first result beat of window 1 at %s (%0d cycles after the channel beat), the rule gives %s (%0d after)",
                     rule, from_reference(channel), from_reference(tone), from_reference(gap), gap - channel,
                     from_reference(rule_gap), rule_gap - channel));
  endtask

  task automatic finish_run();
    wait_results(res_stop);
    wait_core_cycles(400);
    if (res_index != res_stop)
      fail($sformatf("%0d result beats received, %0d expected", res_index, res_stop));
    if (tone_index != tone_stop || chan_index != chan_stop || soft_index != soft_stop)
      fail($sformatf("beats left unsent: tone %0d/%0d chan %0d/%0d soft %0d/%0d", tone_index, tone_stop,
                     chan_index, chan_stop, soft_index, soft_stop));
    wait_status_bit(IDLE, 1'b1, 2000.0, "end of the run");
    expect_status_bit(BUSY, 1'b0, "end of the run");
    expect_status_bit(CORE_RESET, 1'b0, "end of the run");
    // The figure spans first beats of tones, because the last tone's own four beats would add three
    // cycles that are not tone spacing.
    if (test_name == "workload") begin
      $display("first to last result beat: %0d cycles", last_beat_cycle - first_beat_cycle);
      $display("FIGURE tone_cycles %0.3f",
               real'(last_tone_cycle - first_beat_cycle) / real'(res_stop / 4 - 1));
    end
    if (late_window)
      check_late_window();
    if (late_decoder) begin
      $display("late decoder: soft words met %0d of 13 frame phases", $countones(soft_phases));
      if (soft_phases != '1)
        fail($sformatf("soft words met only frame phases %b", soft_phases));
      if (chan_sweep_word != 16)
        fail($sformatf("only %0d channel words of window 1 were opened", chan_sweep_word));
      if (chan_waits == 0)
        fail("no loader write met a sequencer access on the channel SRAM");
    end
    if (test_name == "config") begin
      $display("%0d windows with a new configuration ran back to back", config_joins);
      if (config_joins != window_count - 1)
        fail($sformatf("%0d of %0d window starts with a new configuration were checked", config_joins,
                       window_count - 1));
    end
    $display("%0d loader writes waited for the channel SRAM", chan_waits);
    $display("%0d result beats checked in %0d core cycles", beats_seen, clk_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // REGISTER MAP
  task automatic register_tests();
    logic [31:0] data;
    logic [11:0] unmapped [0:7];
    logic [11:0] read_only [0:7];
    logic [31:0] bad_passes [0:2];
    unmapped = '{12'h018, 12'h01c, 12'h02c, 12'h030, 12'h03c, 12'h058, 12'h100, 12'hffc};
    read_only = '{STATUS_ADDR, ID_ADDR, 12'h040, 12'h044, 12'h048, 12'h04c, 12'h050, 12'h054};
    bad_passes = '{32'd0, 32'd5, 32'd7};

    // reset values and identifier
    apb_read_word(STATUS_ADDR, data);
    if (data[4:0] !== 5'b10000 || data[31:6] !== '0)
      fail($sformatf("STATUS after reset reads %h, expected IDLE alone in bits 4:0", data));
    apb_expect(ID_ADDR, ID_VALUE, "ID");
    apb_expect(PASSES_ADDR, 32'd2, "PASSES reset value");
    apb_expect(BLEND_ADDR, 32'd0, "BLEND reset value");
    for (int i = 0; i < 4; i++)
      apb_expect(NOISE0_ADDR + 12'(4 * i), 32'd0, "NOISE reset value");

    // field widths
    for (int i = 0; i < CONFIG_WORDS; i++)
      apb_write_word(PASSES_ADDR + 12'(4 * i), 32'hffff_ffff, 1'b0);
    for (int i = 0; i < CONFIG_WORDS; i++)
      apb_expect(PASSES_ADDR + 12'(4 * i), field_mask(i), "bits above the field");
    apb_write_word(PASSES_ADDR, 32'h0000_0003, 1'b0);
    apb_write_word(12'h007, 32'h0000_1a5, 1'b0);
    apb_write_word(NOISE0_ADDR, 32'h0000_1234, 1'b0);
    apb_write_word(12'h00d, 32'h0000_8001, 1'b0);
    apb_write_word(12'h012, 32'h0000_7fff, 1'b0);
    apb_write_word(12'h017, 32'h0000_0100, 1'b0);
    apb_expect(12'h003, 32'h3, "PASSES with address bits 1:0 set");
    apb_expect(BLEND_ADDR, 32'ha5, "BLEND written through address 0x007");
    apb_expect(12'h009, 32'h1234, "NOISE0");
    apb_expect(12'h00c, 32'h8001, "NOISE1");
    apb_expect(12'h010, 32'h7fff, "NOISE2");
    apb_expect(12'h014, 32'h0100, "NOISE3");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0, "unmapped read");
      apb_write_word(unmapped[i], 32'hdead_beef, 1'b1);
    end
    foreach (read_only[i])
      apb_write_word(read_only[i], 32'h0000_0005, 1'b1);
    apb_expect(ID_ADDR, ID_VALUE, "ID after a refused write");
    apb_expect(PASSES_ADDR, 32'h3, "PASSES after refused writes");
    apb_expect(BLEND_ADDR, 32'ha5, "BLEND after refused writes");
    apb_expect(NOISE0_ADDR, 32'h1234, "NOISE0 after refused writes");
    apb_expect(12'h014, 32'h0100, "NOISE3 after refused writes");

    // invalid pass counts
    foreach (bad_passes[i]) begin
      apb_write_word(PASSES_ADDR, bad_passes[i], 1'b0);
      apb_write_word(COMMIT_ADDR, 32'h1, 1'b1);
    end
    apb_read_word(STATUS_ADDR, data);
    if (data[4:0] !== 5'b10000)
      fail($sformatf("STATUS after refused commits reads %h, expected IDLE alone in bits 4:0", data));

    // commit during an open transfer
    program_config(0);
    expect_unconfigured = 1'b0;
    apb_write_word(COMMIT_ADDR, 32'h1, 1'b0);
    apb_write_word(BLEND_ADDR, config_mem[1] ^ 32'h5a, 1'b0);
    apb_write_word(COMMIT_ADDR, 32'h1, 1'b1);
    wait_status_bit(BUSY, 1'b0, 2000.0, "transfer closing");
    expect_held(0, "after a refused commit");
    apb_write_word(BLEND_ADDR, config_mem[1], 1'b0);

    // status of a transfer in flight
    apb_write_word(COMMIT_ADDR, 32'h1, 1'b0);
    apb_read_word(STATUS_ADDR, data);
    if (data[BUSY] !== 1'b1 || data[HELD_VALID] !== 1'b1)
      fail($sformatf("STATUS right after a commit reads %h, expected BUSY and HELD_VALID", data));
    wait_status_bit(APPLIED, 1'b1, 2000.0, "commit to an idle core");
    apb_read_word(STATUS_ADDR, data);
    if (data[5:0] !== 6'b111100)
      fail($sformatf("STATUS of an idle configured core reads %h, expected 3c", data));
  endtask

  // POWER-UP WITHOUT COMMIT
  // The front end offers window 0 from the first cycle. No beat may move and STATUS must read IDLE alone
  // until software commits.
  task automatic power_up_without_commit();
    logic [31:0] status;
    longint start;
    open_front_end(0);
    links_held = 1'b0;
    progress_cycle = clk_cycle;
    start = clk_cycle;
    while (clk_cycle < start + 10000 && !failed) begin
      read_status(status);
      if (status[5:0] !== 6'b010000)
        fail($sformatf("STATUS reads %h before any commit, expected IDLE alone", status));
    end
    if (tone_index != 0 || chan_index != 0)
      fail($sformatf("%0d tone and %0d channel beats moved before any commit", tone_index, chan_index));
    $display("power-up without commit: unconfigured for %0d core cycles with the front end offering",
             clk_cycle - start);
  endtask

  // CORE RESET ALONE
  task automatic core_reset_once(input int restart, input bit commit_in_reset);
    longint start;
    $display("core reset at tone beat %0d, channel beat %0d, soft word %0d, result beat %0d", tone_index,
             chan_index, soft_index, res_index);

    // assert between edges and stop every partner
    @(posedge clk);
    #(period_ps * 0.00025);
    rst_n = 1'b0;
    links_held = 1'b1;
    start = clk_cycle;
    wait_status_bit(CORE_RESET, 1'b1, 500.0, "core reset seen from APB");
    expect_status_bit(CONFIGURED, 1'b0, "core in reset");
    if (commit_in_reset) begin
      commit_config();
      expect_status_bit(BUSY, 1'b1, "commit held while the core is in reset");
    end
    while (clk_cycle < start + 200)
      @(posedge clk);

    // release, restart at a window boundary and offer every link at once
    @(posedge clk);
    #(period_ps * 0.00025);
    rst_n = 1'b1;
    tone_index = restart * TONES;
    chan_index = restart * CHAN_BEATS;
    soft_index = soft_offset[restart];
    res_index = result_offset[restart];
    res_pending = 1'b0;
    soft_probe_edges = 2;
    links_held = 1'b0;
    progress_cycle = clk_cycle;

    wait_status_bit(CORE_RESET, 1'b0, 500.0, "core reset ended");
    wait_status_bit(CONFIGURED, 1'b1, 2000.0, "held copy sent again");
    expect_status_bit(HELD_VALID, 1'b1, "after the core reset");
    expect_held(0, "after the core reset");
  endtask

  // The first reset falls while window 2 is loading and relies on the resend of the held copy alone. The
  // second falls in window 3 with a commit taken during the reset.
  task automatic core_reset_flow();
    while (tone_index < 2 * TONES + 100 && !failed)
      @(posedge clk);
    core_reset_once(2, 1'b0);
    manage_windows(2);
    wait_results(result_offset[3] + 300);
    core_reset_once(3, 1'b1);
  endtask

  // APB RESET ALONE
  task automatic apb_reset_flow();
    logic [31:0] data;
    bit error;
    int waits;
    int beats_before;
    wait_results(result_offset[1] + 200);

    // reset while a transfer is open
    program_config(1);
    apb_write_word(COMMIT_ADDR, 32'h1, 1'b0);
    expect_status_bit(BUSY, 1'b1, "transfer open before the APB reset");
    #0.3;
    presetn = 1'b0;
    beats_before = res_index;
    repeat (30) @(posedge pclk);
    if (res_index < beats_before + 40)
      fail($sformatf("only %0d result beats moved during the APB reset", res_index - beats_before));

    // release, with an access in the first cycle after
    @(posedge pclk);
    #1.25;
    presetn = 1'b1;
    apb_transfer(1'b0, ID_ADDR, 32'h0, data, error, waits);
    if (data !== ID_VALUE || error !== 1'b0)
      fail($sformatf("first access after the APB reset read %h, apb_slverr %b", data, error));
    if (waits < 1)
      fail("first access after the APB reset completed without waiting");

    // programming registers cleared, held copy kept, valid flag cleared
    // Core status bits come through synchronizers that restart with presetn, so CONFIGURED is polled.
    apb_read_word(STATUS_ADDR, data);
    $display("STATUS %h in the first read after the APB reset", data);
    if (data[HELD_VALID] !== 1'b0 || data[CORE_RESET] !== 1'b0)
      fail($sformatf("STATUS after the APB reset reads %h", data));
    wait_status_bit(CONFIGURED, 1'b1, 100.0, "core configuration kept through the APB reset");
    apb_expect(PASSES_ADDR, 32'd2, "PASSES after the APB reset");
    apb_expect(BLEND_ADDR, 32'd0, "BLEND after the APB reset");
    for (int i = 0; i < 4; i++)
      apb_expect(NOISE0_ADDR + 12'(4 * i), 32'd0, "NOISE after the APB reset");
    expect_held(1, "held copy across the APB reset");
    wait_status_bit(BUSY, 1'b0, 2000.0, "open transfer cleared by the APB reset");

    // a commit works again
    program_config(2);
    apb_write_word(COMMIT_ADDR, 32'h1, 1'b0);
    expect_status_bit(HELD_VALID, 1'b1, "commit after the APB reset");
    expect_held(2, "commit after the APB reset");
    wait_status_bit(APPLIED, 1'b1, 20000.0, "commit after the APB reset");
    manage_windows(window_of_beat(res_index));
  endtask

  // RESULT LINK HELD ACROSS WINDOW ENDS
  task automatic res_end_flow();
    int held_at;
    for (int w = 1; w <= window_count; w++) begin
      wait_results(result_offset[w] - 12);
      res_block = 1'b1;
      @(negedge clk);
      held_at = res_index;
      wait_core_cycles(2000);
      if (res_index != held_at)
        fail("a result beat moved with res_ready low");
      res_block = 1'b0;
    end
  endtask

  // MAIN SEQUENCE
  initial begin : main_flow
    string forced_case;
    for (int i = 0; i < 4; i++) begin
      rng_state[i] = 32'h9e37_79b9;
      stall_left[i] = 0;
    end
    soft_offset[0] = 0;
    result_offset[0] = 0;
    for (int i = 0; i < SOFT_DEPTH; i++)
      soft_need[i] = 0;

    // run selection
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_total = 1;
    case (test_name)
      "workload", "core_reset", "apb_reset": case_names[0] = "workload";
      "stalls": begin
        case_names[0] = seed % 2 == 1 ? "pass3" : "workload";
        stall_percent = 25;
      end
      "late_decoder": case_names[0] = "pass3";
      "late_window": case_names[0] = "late_window_pass1";
      "res_end": begin
        case_names[0] = "pass3";
        case_names[1] = "corners";
        case_total = 2;
      end
      "pass1", "pass4", "corners", "config": case_names[0] = test_name;
      "apb": begin
        case_names[0] = "pass1";
        case_names[1] = "pass4";
        case_total = 2;
      end
      default: fail({"unknown test ", test_name});
    endcase
    if ($value$plusargs("case=%s", forced_case)) begin
      case_names[0] = forced_case;
      case_total = 1;
    end
    late_decoder = test_name == "late_decoder";
    late_window = test_name == "late_window";
    void'($value$plusargs("beat=%d", late_beat));
    for (int i = 0; i < 4; i++)
      rng_state[i] = rng_state[i] ^ (32'(seed) * 32'h0101_0101 + 32'(i) * 32'h1357_9bdf);
    junk_state = junk_state ^ (32'(seed) * 32'h0019_660d);
    apb_junk_state = apb_junk_state ^ (32'(seed) * 32'h0019_660d);
    $display("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps);

    for (int c = 0; c < case_total; c++)
      load_case(case_names[c]);
    build_soft_need();
    if (late_window) begin
      if (window_count < 2)
        fail("late window: the case has no next window");
      late_reference_beat = result_offset[1] - 4;
      late_anchor_beat = late_reference_beat;
      late_lead = late_beat;
      while (late_lead < 1) begin
        late_anchor_beat = late_anchor_beat - 4;
        late_lead = late_lead + 13;
      end
      if (late_anchor_beat < result_offset[1] - PASS_BEATS)
        fail($sformatf("late window: beat %0d lies before window 0's last pass", late_beat));
      $display("late window: last channel beat of window 1 at %s, timed %0d edges after result beat %0d",
               from_reference(late_beat), late_lead, late_anchor_beat);
    end
    soft_stop = soft_offset[window_count];
    res_stop = result_offset[window_count];
    cycle_limit = 13 * longint'(res_stop) / 4 * (stall_percent > 0 || late_decoder ? 4 : 2) + 60000;

    // both resets, asserted together and released apart, presetn first in the config run
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    monitors_on = 1'b1;
    expect_unconfigured = 1'b1;
    #40;
    if (test_name == "config") begin
      @(posedge pclk);
      #1.25;
      presetn = 1'b1;
      #20;
      @(posedge clk);
      #(period_ps * 0.00025);
      rst_n = 1'b1;
    end
    else begin
      @(posedge clk);
      #(period_ps * 0.00025);
      rst_n = 1'b1;
      #20;
      @(posedge pclk);
      #1.25;
      presetn = 1'b1;
    end
    repeat (4) @(posedge pclk);

    if (test_name == "apb")
      register_tests();
    else if (test_name == "config")
      power_up_without_commit();
    else
      expect_status_bit(CONFIGURED, 1'b0, "before the first commit");
    configure(0);

    // traffic
    open_front_end(0);
    links_held = 1'b0;
    progress_cycle = clk_cycle;
    case (test_name)
      "core_reset": begin
        core_reset_flow();
        manage_windows(3);
      end
      "apb_reset": apb_reset_flow();
      "res_end": begin
        fork
          res_end_flow();
        join_none
        manage_windows(0);
      end
      default: manage_windows(0);
    endcase
    finish_run();
  end

endmodule
