`timescale 1ns/1ps

// Unit testbench of the re-estimation's blend on the frame grid, against blended words from the model.
module pic_blend_unit_tb;

  localparam int LANES = 4;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_BLENDS = 1024;
  localparam int ENTRY_DELAY = 5;  // blend_start to entry 0, cycles 9 and 14 of the blend frame
  localparam int DONE_DELAY = 21;

  // PORTS
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [7:0]          weight = '0;
  logic                corr_valid = 1'b0;
  logic [1:0]          corr_antenna = '0;
  logic                corr_first = 1'b0;
  logic [LANES*66-1:0] corr_product = '0;
  logic                energy_valid = 1'b0;
  logic                energy_first = 1'b0;
  logic                energy_last = 1'b0;
  logic [79:0]         soft_mean = '0;
  logic                blend_start = 1'b0;
  logic [511:0]        stage_word = '0;
  logic                blend_entry_valid;
  logic [3:0]          blend_entry_index;
  logic [31:0]         blend_entry;
  logic                blend_done;

  pic_reest #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .weight           (weight),
    .corr_valid       (corr_valid),
    .corr_antenna     (corr_antenna),
    .corr_first       (corr_first),
    .corr_product     (corr_product),
    .energy_valid     (energy_valid),
    .energy_first     (energy_first),
    .energy_last      (energy_last),
    .soft_mean        (soft_mean),
    .blend_start      (blend_start),
    .stage_word       (stage_word),
    .blend_entry_valid(blend_entry_valid),
    .blend_entry_index(blend_entry_index),
    .blend_entry      (blend_entry),
    .blend_done       (blend_done)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  // Every record starts with the cycle in which it drives the unit, and the file is in cycle order.
  int                  record_count = 0;
  int                  blend_count = 0;
  int                  record_cycle [MAX_RECORDS];
  byte                 record_kind [MAX_RECORDS];
  logic                record_first [MAX_RECORDS];
  logic                record_last [MAX_RECORDS];
  logic [1:0]          record_antenna [MAX_RECORDS];
  logic [LANES*66-1:0] record_data [MAX_RECORDS];
  logic [511:0]        record_word [MAX_RECORDS];
  int                  blend_cycle [MAX_BLENDS];
  int                  blend_rb [MAX_BLENDS];
  logic [511:0]        expected_word [MAX_BLENDS];

  initial begin
    string path;
    string kind;
    int    file;
    int    cycle;
    int    fields;
    int    first;
    int    last;
    int    antenna;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("blend_unit: FAIL no +vectors= given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("blend_unit: FAIL cannot open %s", path);
      $finish;
    end
    while (record_count < MAX_RECORDS && $fscanf(file, "%d %s", cycle, kind) == 2) begin
      record_cycle[record_count] = cycle;
      record_kind[record_count] = kind[0];
      fields = 0;
      case (kind)
        "W": fields = $fscanf(file, "%h", record_data[record_count]);
        "E": begin
          fields = $fscanf(file, "%d %d %h", first, last, record_data[record_count]) - 2;
          record_first[record_count] = first[0];
          record_last[record_count] = last[0];
        end
        "C": begin
          fields = $fscanf(file, "%d %d %h", antenna, first, record_data[record_count]) - 2;
          record_antenna[record_count] = antenna[1:0];
          record_first[record_count] = first[0];
        end
        "S": fields = $fscanf(file, "%h", record_word[record_count]);
        "B": begin
          if (blend_count < MAX_BLENDS) begin
            fields = $fscanf(file, "%d %h", blend_rb[blend_count], expected_word[blend_count]) - 1;
            blend_cycle[blend_count] = cycle;
            blend_count++;
          end
        end
        default: begin
          $display("blend_unit: FAIL unknown record %s in %s", kind, path);
          $finish;
        end
      endcase
      if (fields != 1) begin
        $display("blend_unit: FAIL unreadable record %0d (%s) in %s", record_count, kind, path);
        $finish;
      end
      record_count++;
    end
    $fclose(file);
    if (record_count == 0 || blend_count == 0 || record_count == MAX_RECORDS || blend_count == MAX_BLENDS) begin
      $display("blend_unit: FAIL unreadable vectors: %0d records, %0d blends", record_count, blend_count);
      $finish;
    end
  end

  // DRIVE AND CHECK
  // Inputs change at the falling edge. cycle is the cycle that the next rising edge ends. The bench holds
  // the staging register: the capture of the stored word and then the blend's own entries.
  int cycle = 0;
  int next_record = 0;
  int next_blend = 0;  // blend whose entries come next
  int next_entry = 0;
  int started = 0;
  int done_count = 0;
  int entries_checked = 0;
  int entries_changed = 0;
  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("blend_unit: cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    logic [31:0] want;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);

      // outputs of the edge that began this cycle
      if (blend_entry_valid) begin
        if (next_blend >= started) begin
          error("entry with no blend started");
        end else begin
          want = expected_word[next_blend][32*next_entry +: 32];
          if (blend_entry_index !== 4'(next_entry)) begin
            error($sformatf("RB %0d: entry index %0d, expected %0d", blend_rb[next_blend], blend_entry_index, next_entry));
          end else if (cycle != blend_cycle[next_blend] + ENTRY_DELAY + next_entry) begin
            error($sformatf("RB %0d: entry %0d at cycle %0d, expected %0d", blend_rb[next_blend], next_entry, cycle,
                            blend_cycle[next_blend] + ENTRY_DELAY + next_entry));
          end else if (blend_entry !== want) begin
            error($sformatf("RB %0d entry %0d (antenna %0d, layer %0d): I %0d Q %0d, model I %0d Q %0d",
                            blend_rb[next_blend], next_entry, next_entry / 4, next_entry % 4,
                            $signed(blend_entry[15:0]), $signed(blend_entry[31:16]), $signed(want[15:0]),
                            $signed(want[31:16])));
          end
          if (stage_word[32*next_entry +: 32] !== want) begin
            entries_changed++;
          end
          stage_word[32*blend_entry_index +: 32] = blend_entry;
          entries_checked++;
          if (next_entry == 15) begin
            next_entry = 0;
            next_blend++;
          end else begin
            next_entry++;
          end
        end
      end
      if (blend_done) begin
        if (done_count >= started || cycle != blend_cycle[done_count] + DONE_DELAY) begin
          error("blend_done out of place");
        end
        done_count++;
      end

      // inputs of this cycle, with junk on the data buses while their valid is low
      energy_valid = 1'b0;
      corr_valid = 1'b0;
      blend_start = 1'b0;
      soft_mean = {$urandom, $urandom, $urandom};
      corr_product = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      corr_antenna = 2'($urandom);
      corr_first = 1'($urandom);
      energy_first = 1'($urandom);
      energy_last = 1'($urandom);
      while (next_record < record_count && record_cycle[next_record] == cycle) begin
        case (record_kind[next_record])
          "W": weight = record_data[next_record][7:0];
          "E": begin
            energy_valid = 1'b1;
            energy_first = record_first[next_record];
            energy_last = record_last[next_record];
            soft_mean = record_data[next_record][79:0];
          end
          "C": begin
            corr_valid = 1'b1;
            corr_antenna = record_antenna[next_record];
            corr_first = record_first[next_record];
            corr_product = record_data[next_record];
          end
          "S": stage_word = record_word[next_record];
          "B": begin
            blend_start = 1'b1;
            started++;
          end
          default: error("bad record");
        endcase
        next_record++;
      end
      if (next_record < record_count && record_cycle[next_record] < cycle) begin
        error($sformatf("record %0d for cycle %0d is out of order", next_record, record_cycle[next_record]));
        next_record++;
      end
      cycle++;

      if (next_record == record_count && next_blend == blend_count && done_count == blend_count) begin
        repeat (40) begin
          @(negedge clk);
          if (blend_entry_valid || blend_done) begin
            error("entry beyond the last blend");
          end
        end
        if (errors == 0) begin
          $display("blend_unit: PASS %0d RBs, %0d entries, %0d of them changed by the blend",
                   blend_count, entries_checked, entries_changed);
        end else begin
          $display("blend_unit: FAIL %0d errors", errors);
        end
        $finish;
      end
      if (next_record == record_count && cycle > record_cycle[record_count-1] + 100) begin
        $display("blend_unit: FAIL %0d of %0d blends done by cycle %0d", done_count, blend_count, cycle);
        $finish;
      end
    end
  end

endmodule
