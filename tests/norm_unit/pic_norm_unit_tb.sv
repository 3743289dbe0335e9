`timescale 1ns/1ps

// Unit testbench of the normalization on the frame grid, against beats and powers from the model.
module pic_norm_unit_tb;

  localparam int LANES = 4;
  localparam int MAX_STAGES = 512;
  localparam int MAX_TONES = 4096;
  localparam int MAX_BEATS = 4 * MAX_TONES;
  localparam int ALONE_LATENCY = 21;  // stage_valid to power_ready with nothing else in flight, as in 1.1
  localparam int LATENCY_BOUND = 37;  // the same with the squares pushed to the free cycles

  // PORTS
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [63:0]         noise = '0;
  logic                stage_valid = 1'b0;
  logic [511:0]        stage_word = '0;
  logic                power_ready;
  logic [63:0]         power_next;
  logic                tone_load = 1'b0;
  logic                tone_rb_first = 1'b0;
  logic [31:0]         variance = '0;
  logic                z_valid = 1'b0;
  logic [LANES*72-1:0] z = '0;
  logic                beat_valid;
  logic [47:0]         beat_data;

  pic_norm #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst          (rst),
    .noise        (noise),
    .stage_valid  (stage_valid),
    .stage_word   (stage_word),
    .power_ready  (power_ready),
    .power_next   (power_next),
    .tone_load    (tone_load),
    .tone_rb_first(tone_rb_first),
    .variance     (variance),
    .z_valid      (z_valid),
    .z            (z),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  int          stage_count = 0;
  int          tone_count = 0;
  int          beat_count = 0;
  int          stage_cycle [MAX_STAGES];
  bit          stage_kept [MAX_STAGES];
  logic [511:0] stage_words [MAX_STAGES];
  logic [63:0] stage_powers [MAX_STAGES];
  int          load_cycle [MAX_TONES];
  bit          load_first [MAX_TONES];
  logic [31:0] load_variance [MAX_TONES];
  logic [63:0] load_noise [MAX_TONES];
  int          z_cycle [MAX_TONES];
  logic [LANES*72-1:0] z_value [MAX_TONES];
  logic [47:0] expected_beat [MAX_BEATS];

  initial begin
    string path;
    int    file;
    int    fields;
    string kind;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("norm_unit: FAIL no +vectors= given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("norm_unit: FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "S") begin
        fields = $fscanf(file, "%d %d %h %h", stage_cycle[stage_count], stage_kept[stage_count],
                         stage_words[stage_count], stage_powers[stage_count]);
        stage_count++;
      end else if (kind == "T") begin
        fields = $fscanf(file, "%d %d %h %h %d %h", load_cycle[tone_count], load_first[tone_count],
                         load_variance[tone_count], load_noise[tone_count], z_cycle[tone_count], z_value[tone_count]);
        tone_count++;
      end else if (kind == "B") begin
        fields = $fscanf(file, "%h", expected_beat[beat_count]);
        beat_count++;
      end else begin
        $display("norm_unit: FAIL unknown record %s in %s", kind, path);
        $finish;
      end
    end
    $fclose(file);
    if (stage_count == 0 || tone_count == 0 || beat_count != 4 * tone_count) begin
      $display("norm_unit: FAIL unreadable vectors: %0d words, %0d tones, %0d beats", stage_count, tone_count,
               beat_count);
      $finish;
    end
  end

  // DRIVE AND CHECK
  // Inputs change at the falling edge. cycle is the cycle that the next rising edge ends.
  int cycle = 0;
  int next_stage = 0;
  int next_load = 0;
  int next_z = 0;
  int next_beat = 0;
  int current_stage = -1;
  int errors = 0;
  int powers_checked = 0;
  int latency_most = 0;
  bit power_ready_before = 1'b0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("norm_unit: cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);

      // outputs of the edge that began this cycle
      if (beat_valid) begin
        if (next_beat >= beat_count) begin
          error("beat beyond the last tone");
        end else if (beat_data !== expected_beat[next_beat]) begin
          error($sformatf("beat %0d is %h, model %h", next_beat, beat_data, expected_beat[next_beat]));
        end
        next_beat++;
      end
      if (power_ready && !power_ready_before && current_stage >= 0) begin
        if (!stage_kept[current_stage]) begin
          error($sformatf("dropped word %0d set power_ready", current_stage));
        end else begin
          if (power_next !== stage_powers[current_stage]) begin
            error($sformatf("powers of word %0d are %h, model %h", current_stage, power_next,
                            stage_powers[current_stage]));
          end
          if (cycle - stage_cycle[current_stage] > latency_most) begin
            latency_most = cycle - stage_cycle[current_stage];
          end
          if (current_stage == 0 && cycle - stage_cycle[0] != ALONE_LATENCY) begin
            error($sformatf("powers alone took %0d cycles, not %0d", cycle - stage_cycle[0], ALONE_LATENCY));
          end
          if (cycle - stage_cycle[current_stage] > LATENCY_BOUND) begin
            error($sformatf("powers of word %0d took %0d cycles", current_stage, cycle - stage_cycle[current_stage]));
          end
          powers_checked++;
        end
      end
      power_ready_before = power_ready;

      // inputs of this cycle
      stage_valid = 1'b0;
      tone_load = 1'b0;
      z_valid = 1'b0;
      if (next_stage < stage_count && stage_cycle[next_stage] == cycle) begin
        stage_valid = 1'b1;
        stage_word = stage_words[next_stage];
        current_stage = next_stage;
        next_stage++;
      end
      if (next_load < tone_count && load_cycle[next_load] == cycle) begin
        tone_load = 1'b1;
        tone_rb_first = load_first[next_load];
        variance = load_variance[next_load];
        noise = load_noise[next_load];
        if (load_first[next_load] && !power_ready) begin
          error($sformatf("tone %0d starts an RB before its powers are ready", next_load));
        end
        next_load++;
      end
      if (next_z < tone_count && z_cycle[next_z] == cycle) begin
        z_valid = 1'b1;
        z = z_value[next_z];
        next_z++;
      end
      cycle++;

      if (next_z == tone_count && next_beat == beat_count) begin
        repeat (20) begin
          @(negedge clk);
          if (beat_valid) begin
            error("beat beyond the last tone");
          end
        end
        if (next_stage != stage_count) begin
          error("words left unstaged");
        end
        if (errors == 0) begin
          $display("norm_unit: PASS %0d tones, %0d beats, %0d channel words, powers alone %0d cycles and at most %0d",
                   tone_count, beat_count, powers_checked, ALONE_LATENCY, latency_most);
        end else begin
          $display("norm_unit: FAIL %0d errors", errors);
        end
        $finish;
      end
      if (cycle > z_cycle[tone_count-1] + 100) begin
        $display("norm_unit: FAIL %0d of %0d beats by cycle %0d", next_beat, beat_count, cycle);
        $finish;
      end
    end
  end

endmodule
