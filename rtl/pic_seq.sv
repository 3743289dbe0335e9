// Frame sequencer: tone, pass and window order, memory accesses and the datapath's frame table.
module pic_seq (
  input  logic        clk,
  input  logic        rst,

  // CONFIGURATION
  input  logic        configured,
  input  logic [2:0]  passes,
  output logic        window_start,
  output logic        idle,

  // LOADER
  input  logic [1:0]  tone_full,
  input  logic [1:0]  chan_full,
  input  logic        chan_write_slot,
  input  logic [3:0]  chan_write_rb,
  input  logic        loading,
  output logic [1:0]  buffer_release,

  // SOFT WRITER
  input  logic [15:0] words_written,     // buffer b in 8b+7:8b
  output logic [1:0]  soft_read_this_cycle,
  output logic        set_release,

  // SRAM READS
  output logic        tone_read,
  output logic        tone_read_buffer,
  output logic [7:0]  tone_read_address,
  output logic [7:0]  soft_read_address,

  // CHANNEL SRAM AND STAGING
  output logic        chan_access,
  output logic        chan_access_write,
  output logic        chan_access_slot,
  output logic [3:0]  chan_access_rb,
  output logic        stage_capture,
  output logic        stage_capture_prefetch,
  output logic        stage_capture_slot,
  output logic [3:0]  stage_capture_rb,
  output logic [1:0]  stage_capture_pass,
  output logic        stage_tag_clear,
  input  logic        stage_tag_valid,
  input  logic        stage_tag_slot,
  input  logic [3:0]  stage_tag_rb,
  input  logic [1:0]  stage_tag_pass,

  // OUTPUT CREDITS
  input  logic        beat_taken,

  // NORMALIZATION
  output logic        stage_valid,
  input  logic        power_ready,
  output logic        tone_load,
  output logic        tone_rb_first,
  output logic        z_valid,

  // RE-ESTIMATION
  output logic        corr_valid,
  output logic [1:0]  corr_antenna,
  output logic        corr_first,
  output logic        energy_valid,
  output logic        energy_first,
  output logic        energy_last,
  output logic        blend_start,
  input  logic        blend_done,

  // REGISTER FILE
  output logic [2:0]  own_row,
  output logic [1:0]  y_antenna,
  output logic [1:0]  e_antenna,
  output logic [2:0]  write_enable,
  output logic [14:0] write_address,
  output logic        write_sum,

  // LOAD PATH
  output logic        tone_capture,
  output logic        tone_capture_buffer,
  output logic        soft_capture,
  output logic        soft_capture_buffer,
  output logic        soft_prior,
  output logic        w0_power,
  output logic [2:0]  w0_index,
  output logic [1:0]  w1_source,
  output logic [2:0]  w1_index,
  output logic        w2_stage,
  output logic [2:0]  w2_index,

  // LANES
  output logic        x_broadcast,
  output logic        y_broadcast,
  output logic        y_hold,
  output logic        hold_load,
  output logic        hold_index,
  output logic [1:0]  mode,
  output logic        z_load,
  output logic        z_add,

  // CLOCK GATES
  output logic        lane_enable,
  output logic        reest_enable,
  output logic        norm_enable
);

  localparam int TONES = 192;
  localparam int RB_TONES = 12;
  localparam logic [3:0] LAST_CYCLE = 4'd12;
  localparam logic [3:0] DECIDE_CYCLE = 4'd10;

  // A tone in flight, as the compute and correlate slots need it.
  typedef struct packed {
    logic       window;
    logic [3:0] rb;
    logic       first;   // starts its RB
    logic       last;    // ends its RB
    logic       blend;   // belongs to a blend pass
  } tone_t;

  // The work of one frame. Load fields describe the tone that the frame loads.
  typedef struct packed {
    logic       compute;
    logic       correlate;
    logic       load;
    logic       blend;
    tone_t      compute_tone;
    tone_t      correlate_tone;
    logic       compute_hold;
    logic       correlate_hold;
    logic       load_hold;
    logic       boundary;
    logic       window_first;
    logic       soft_read;
    logic       load_blend;
    logic       load_rb_last;
    logic       load_release;
    logic       load_set_end;
    logic       load_window;
    logic       load_set;
    logic [7:0] load_tone;
  } slot_t;

  // FRAME COUNTER
  // Frames sit on a fixed 13-cycle grid. A slot of the grid runs a frame when the decision in cycle 10
  // of the slot before found work for it, so a stall costs whole slots.
  logic [3:0] cycle_q;
  logic [3:0] cycle_ahead;  // frame cycle two cycles on
  logic       decide;

  always_ff @(posedge clk) begin
    if (rst || cycle_q == LAST_CYCLE)
      cycle_q <= '0;
    else
      cycle_q <= cycle_q + 4'd1;
  end

  assign cycle_ahead = (cycle_q >= 4'd11) ? cycle_q - 4'd11 : cycle_q + 4'd2;
  assign decide = cycle_q == DECIDE_CYCLE;

  // SLOTS
  // next_q is decided in cycle 10, current_q is the running frame and previous_q the frame before,
  // whose cycles 13 to 25 overlap the running one.
  slot_t next_q;
  slot_t current_q;
  slot_t previous_q;
  slot_t next_d;

  // LOAD POINTER
  logic       load_window_q;
  logic [1:0] load_pass_q;
  logic [7:0] load_tone_q;
  logic [3:0] load_rb_q;
  logic [3:0] load_index_q;   // tone within the RB
  logic       load_set_q;     // soft buffer of the set being read
  logic [2:0] passes_q;       // pass count of the window being loaded

  // PREFETCH POINTER
  logic       fetch_window_q;
  logic [1:0] fetch_pass_q;
  logic [3:0] fetch_rb_q;

  // PENDING TONE
  // At most one tone is loaded and not yet computed, because y and s have one set of entries.
  logic       pending_q;
  tone_t      pending_tone_q;
  logic       loaded_hold_q;  // hold with the soft means of the latest loaded tone

  // OUTPUT CREDITS
  logic [4:0] credits_q;

  // CHANNEL SRAM STATE
  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_FETCH,
    CHANNEL_BLEND
  } channel_t;

  channel_t channel_q;
  logic     power_pending_q;
  logic     stage_valid_q;

  // DECISION
  logic  compute_go;
  logic  blend_go;
  logic  window_first;
  logic  soft_present;
  logic  stage_ready;
  logic  load_present;
  logic  load_go;
  logic  last_pass;
  tone_t load_tone_info;

  assign compute_go = pending_q && (credits_q >= 5'd4);
  assign blend_go = current_q.compute && current_q.compute_tone.last && current_q.compute_tone.blend;
  assign window_first = (load_tone_q == '0) && (load_pass_q == '0);
  assign soft_present = words_written[8*load_set_q +: 8] > load_tone_q;
  assign last_pass = ({1'b0, load_pass_q} + 3'd1) == passes_q;

  assign stage_ready = stage_tag_valid && (stage_tag_slot == load_window_q) && (stage_tag_rb == load_rb_q) &&
                       (stage_tag_pass == load_pass_q) && power_ready && !power_pending_q && !stage_valid_q;

  // A boundary load also waits when the next frame blends, because the blend takes the staging
  // register in cycle 1, before the boundary's H writes would read it.
  assign load_present = tone_full[load_window_q] && chan_full[load_window_q] &&
                        (configured || !window_first) &&
                        ((load_pass_q == '0) || soft_present) &&
                        ((load_index_q != '0) || (stage_ready && !blend_go));

  assign load_go = load_present && (!pending_q || compute_go);

  assign load_tone_info.window = load_window_q;
  assign load_tone_info.rb = load_rb_q;
  assign load_tone_info.first = load_index_q == '0;
  assign load_tone_info.last = load_index_q == 4'(RB_TONES - 1);
  assign load_tone_info.blend = (load_pass_q != '0) && (({1'b0, load_pass_q} + 3'd2) <= passes_q);

  always_comb begin
    next_d = '0;
    next_d.compute = compute_go;
    next_d.compute_tone = pending_tone_q;
    next_d.compute_hold = loaded_hold_q;
    next_d.correlate = current_q.compute;
    next_d.correlate_tone = current_q.compute_tone;
    next_d.correlate_hold = current_q.compute_hold;
    next_d.blend = blend_go;
    next_d.load = load_go;
    next_d.load_hold = ~loaded_hold_q;
    next_d.boundary = load_go && load_tone_info.first;
    next_d.window_first = load_go && window_first;
    next_d.soft_read = load_go && (load_pass_q != '0);
    next_d.load_blend = load_go && load_tone_info.blend;
    next_d.load_rb_last = load_go && load_tone_info.last;
    next_d.load_release = load_go && (load_tone_q == 8'(TONES - 1)) && last_pass;
    next_d.load_set_end = load_go && (load_tone_q == 8'(TONES - 1)) && (load_pass_q != '0);
    next_d.load_window = load_window_q;
    next_d.load_set = load_set_q;
    next_d.load_tone = load_tone_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_q <= '0;
      current_q <= '0;
      previous_q <= '0;
    end else if (decide) begin
      next_q <= next_d;
    end else if (cycle_q == LAST_CYCLE) begin
      next_q <= '0;
      current_q <= next_q;
      previous_q <= current_q;
    end
  end

  // PENDING TONE AND HOLDS
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      loaded_hold_q <= 1'b0;
    end else if (decide) begin
      pending_q <= load_go || (pending_q && !compute_go);
      loaded_hold_q <= loaded_hold_q ^ load_go;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && load_go)
      pending_tone_q <= load_tone_info;
  end

  // LOAD POINTER ADVANCE
  always_ff @(posedge clk) begin
    if (rst) begin
      load_window_q <= 1'b0;
      load_pass_q <= '0;
      load_tone_q <= '0;
      load_rb_q <= '0;
      load_index_q <= '0;
      load_set_q <= 1'b0;
    end else if (decide && load_go) begin
      if (load_tone_q == 8'(TONES - 1)) begin
        load_tone_q <= '0;
        load_rb_q <= '0;
        load_index_q <= '0;
        if (load_pass_q != '0)
          load_set_q <= ~load_set_q;
        if (last_pass) begin
          load_pass_q <= '0;
          load_window_q <= ~load_window_q;
        end else begin
          load_pass_q <= load_pass_q + 2'd1;
        end
      end else begin
        load_tone_q <= load_tone_q + 8'd1;
        if (load_index_q == 4'(RB_TONES - 1)) begin
          load_index_q <= '0;
          load_rb_q <= load_rb_q + 4'd1;
        end else begin
          load_index_q <= load_index_q + 4'd1;
        end
      end
    end
  end

  // The active configuration changes in cycle 0 of the window's first frame, so the pass count is
  // taken two cycles later. Nothing reads it before tone 191 of that window.
  always_ff @(posedge clk) begin
    if (rst)
      passes_q <= '0;
    else if (current_q.window_first && (cycle_q == 4'd2))
      passes_q <= passes;
  end

  // PREFETCH POINTER ADVANCE
  // A boundary load consumes the staging word, and the pointer moves to the next word that a boundary
  // will need: the next RB, the next pass's RB 0, or the next window's.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_window_q <= 1'b0;
      fetch_pass_q <= '0;
      fetch_rb_q <= '0;
    end else if (decide && next_d.boundary) begin
      fetch_rb_q <= fetch_rb_q + 4'd1;
      if (fetch_rb_q == 4'd15) begin
        if (({1'b0, fetch_pass_q} + 3'd1) == passes_q) begin
          fetch_pass_q <= '0;
          fetch_window_q <= ~fetch_window_q;
        end else begin
          fetch_pass_q <= fetch_pass_q + 2'd1;
        end
      end
    end
  end

  // OUTPUT CREDITS
  logic [4:0] credits_used;

  assign credits_used = (decide && compute_go) ? 5'd4 : 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      credits_q <= 5'd16;
    else
      credits_q <= credits_q - credits_used + 5'(beat_taken);
  end

  // CHANNEL SRAM ACCESS
  // The blend read of cycle 1 has priority. Prefetches stay clear of it by a full frame, and of a
  // boundary frame until its p writes are done in cycle 17, because power_next must hold until then.
  logic       protect;
  logic       blend_coming;
  logic       fetch_written;
  logic       fetch_allowed;
  logic       access_d;
  logic       access_write_d;
  logic       access_slot_d;
  logic [3:0] access_rb_d;
  logic       fetch_d;
  logic       blend_read;
  logic       blend_slot_q;
  logic [3:0] blend_rb_q;
  channel_t   channel_d;

  assign protect = next_q.boundary || current_q.boundary || (previous_q.boundary && (cycle_q < 4'd4));
  assign blend_coming = (next_q.compute && next_q.compute_tone.last && next_q.compute_tone.blend) ||
                        (current_q.compute && current_q.compute_tone.last && current_q.compute_tone.blend) ||
                        next_q.blend || current_q.blend;
  // A word is fetched once its window's last beat is taken or the loader's count is past it, so that the
  // last channel beat does not wait for the prefetch and the channel powers. RB 15 is read much later.
  assign fetch_written = chan_full[fetch_window_q] ||
                         ((chan_write_slot == fetch_window_q) && (chan_write_rb > fetch_rb_q));
  assign fetch_allowed = (channel_q == CHANNEL_IDLE) && !stage_tag_valid && fetch_written &&
                         !protect && !blend_coming && !power_pending_q;
  assign blend_read = current_q.blend && (cycle_q == 4'd0);

  always_comb begin
    access_d = 1'b0;
    access_write_d = 1'b0;
    access_slot_d = fetch_window_q;
    access_rb_d = fetch_rb_q;
    fetch_d = 1'b0;
    channel_d = channel_q;
    if (blend_read) begin
      access_d = 1'b1;
      access_slot_d = current_q.correlate_tone.window;
      access_rb_d = current_q.correlate_tone.rb;
      channel_d = CHANNEL_BLEND;
    end else if ((channel_q == CHANNEL_BLEND) && blend_done) begin
      access_d = 1'b1;
      access_write_d = 1'b1;
      access_slot_d = blend_slot_q;
      access_rb_d = blend_rb_q;
      channel_d = CHANNEL_IDLE;
    end else if (fetch_allowed) begin
      access_d = 1'b1;
      fetch_d = 1'b1;
      channel_d = CHANNEL_FETCH;
    end else if ((channel_q == CHANNEL_FETCH) && power_pending_q && power_ready) begin
      channel_d = CHANNEL_IDLE;
    end
  end

  logic       access_q;
  logic       access_write_q;
  logic       access_slot_q;
  logic [3:0] access_rb_q;
  logic       capture_q;
  logic       capture_prefetch_q;
  logic       fetch_q;
  logic [1:0] fetch_pass_access_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_q <= CHANNEL_IDLE;
      access_q <= 1'b0;
      access_write_q <= 1'b0;
      fetch_q <= 1'b0;
      capture_q <= 1'b0;
      capture_prefetch_q <= 1'b0;
      stage_valid_q <= 1'b0;
      power_pending_q <= 1'b0;
    end else begin
      channel_q <= channel_d;
      access_q <= access_d;
      access_write_q <= access_write_d;
      fetch_q <= fetch_d;
      capture_q <= access_q && !access_write_q;
      capture_prefetch_q <= fetch_q;
      stage_valid_q <= capture_q && capture_prefetch_q;
      if (stage_valid_q)
        power_pending_q <= 1'b1;
      else if (power_ready)
        power_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    access_slot_q <= access_slot_d;
    access_rb_q <= access_rb_d;
    if (fetch_d)
      fetch_pass_access_q <= fetch_pass_q;
    if (blend_read) begin
      blend_slot_q <= current_q.correlate_tone.window;
      blend_rb_q <= current_q.correlate_tone.rb;
    end
  end

  // The capture's tag is the address of the access one cycle before.
  logic       capture_slot_q;
  logic [3:0] capture_rb_q;
  logic [1:0] capture_pass_q;

  always_ff @(posedge clk) begin
    capture_slot_q <= access_slot_q;
    capture_rb_q <= access_rb_q;
    capture_pass_q <= fetch_pass_access_q;
  end

  assign chan_access = access_q;
  assign chan_access_write = access_write_q;
  assign chan_access_slot = access_slot_q;
  assign chan_access_rb = access_rb_q;
  assign stage_capture = capture_q;
  assign stage_capture_prefetch = capture_prefetch_q;
  assign stage_capture_slot = capture_slot_q;
  assign stage_capture_rb = capture_rb_q;
  assign stage_capture_pass = capture_pass_q;
  assign stage_tag_clear = decide && next_d.boundary;
  assign stage_valid = stage_valid_q;

  // FRAME TABLE DECODE
  // Every control is registered. The register file and the lanes hold theirs again in local flops, so
  // those are decided two cycles before use and the rest one cycle before.
  logic [2:0]  own_row_q;
  logic [1:0]  y_antenna_q;
  logic [1:0]  e_antenna_q;
  logic        x_broadcast_q;
  logic        y_broadcast_q;
  logic        y_hold_q;
  logic        hold_load_q;
  logic        hold_index_q;
  logic [1:0]  mode_q;
  logic        z_load_q;
  logic        z_add_q;

  // READ ADDRESSES
  always_ff @(posedge clk) begin
    if (cycle_ahead <= 4'd3)
      own_row_q <= cycle_ahead[2:0];
    else if (cycle_ahead == 4'd7)
      own_row_q <= 3'd5;
    else if (cycle_ahead == 4'd8)
      own_row_q <= 3'd7;
    else
      own_row_q <= 3'(cycle_ahead - 4'd9);
    y_antenna_q <= cycle_ahead[1:0];
    if (cycle_ahead >= 4'd9)
      e_antenna_q <= 2'(cycle_ahead - 4'd9);
    else
      e_antenna_q <= 2'(cycle_ahead - 4'd4);
  end

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_load_q <= 1'b0;
      z_load_q <= 1'b0;
      z_add_q <= 1'b0;
    end else begin
      hold_load_q <= current_q.load && (cycle_q == 4'd6);
      z_load_q <= cycle_q == 4'd10;
      z_add_q <= (cycle_q >= 4'd11) || (cycle_q <= 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    x_broadcast_q <= (cycle_q >= 4'd3) && (cycle_q <= 4'd6);
    y_broadcast_q <= (cycle_q >= 4'd8) && (cycle_q <= 4'd11);
    if (cycle_q == LAST_CYCLE)
      y_hold_q <= next_q.compute_hold;
    else if ((cycle_q >= 4'd3) && (cycle_q <= 4'd6))
      y_hold_q <= current_q.correlate_hold;
    else
      y_hold_q <= current_q.compute_hold;
    hold_index_q <= current_q.load_hold;
    if ((cycle_ahead >= 4'd7) && (cycle_ahead <= 4'd10))
      mode_q <= 2'd2;
    else if ((cycle_ahead >= 4'd3) && (cycle_ahead <= 4'd11))
      mode_q <= 2'd0;
    else
      mode_q <= 2'd1;
  end

  // REGISTER FILE WRITES
  // The boundary's p_1 to p_3 fall in the next slot.
  logic [2:0]  write_enable_q;
  logic [4:0]  write_address_q [3];
  logic        write_sum_q;
  logic        w0_power_q;
  logic [2:0]  w0_index_q;
  logic [1:0]  w1_source_q;
  logic [2:0]  w1_index_q;
  logic        w2_stage_q;
  logic [2:0]  w2_index_q;
  logic [3:0]  step;

  assign step = cycle_q - 4'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q[0] <= (current_q.compute && (cycle_q >= 4'd3) && (cycle_q <= 4'd6)) ||
                           (current_q.boundary && (cycle_q >= 4'd7)) ||
                           (previous_q.boundary && (cycle_q <= 4'd2));
      write_enable_q[1] <= (current_q.load && (cycle_q >= 4'd2) && (cycle_q <= 4'd5)) ||
                           (current_q.boundary && (cycle_q >= 4'd7));
      write_enable_q[2] <= (current_q.load && (cycle_q <= 4'd3)) ||
                           (current_q.boundary && (cycle_q >= 4'd7) && (cycle_q <= 4'd11));
    end
  end

  always_ff @(posedge clk) begin
    write_sum_q <= (cycle_q >= 4'd3) && (cycle_q <= 4'd6);
    w0_power_q <= cycle_q <= 4'd2;
    if (cycle_q <= 4'd2) begin
      write_address_q[0] <= 5'd29 + 5'(cycle_q);
      w0_index_q <= 3'(cycle_q + 4'd1);
    end else if (cycle_q <= 4'd6) begin
      write_address_q[0] <= 5'd24 + 5'(cycle_q - 4'd3);
      w0_index_q <= 3'd0;
    end else begin
      write_address_q[0] <= 5'(3 * step);
      w0_index_q <= 3'(step);
    end

    if (cycle_q <= 4'd5) begin
      write_address_q[1] <= 5'd16 + 5'(cycle_q - 4'd2);
      w1_source_q <= 2'd0;
      w1_index_q <= 3'(cycle_q - 4'd2);
    end else if (cycle_q == LAST_CYCLE) begin
      write_address_q[1] <= 5'd28;
      w1_source_q <= 2'd2;
      w1_index_q <= 3'd0;
    end else begin
      write_address_q[1] <= 5'(3 * step + 1);
      w1_source_q <= 2'd1;
      w1_index_q <= 3'(step);
    end

    if (cycle_q <= 4'd3) begin
      write_address_q[2] <= 5'd20 + 5'(cycle_q);
      w2_stage_q <= 1'b0;
      w2_index_q <= 3'(cycle_q);
    end else begin
      write_address_q[2] <= 5'(3 * step + 2);
      w2_stage_q <= 1'b1;
      w2_index_q <= 3'(step);
    end
  end

  // LOADS
  logic       tone_read_q;
  logic       tone_read_buffer_q;
  logic [7:0] tone_read_address_q;
  logic       tone_capture_q;
  logic       tone_capture_buffer_q;
  logic       soft_read_q;
  logic       soft_read_buffer_q;
  logic [7:0] soft_read_address_q;
  logic       soft_capture_q;
  logic       soft_capture_buffer_q;
  logic       soft_prior_q;
  logic       set_release_q;
  logic [1:0] buffer_release_q;
  logic       window_start_q;
  logic       tone_load_q;
  logic       tone_rb_first_q;
  logic       energy_valid_q;
  logic       energy_first_q;
  logic       energy_last_q;

  // The soft word is read in cycle -1 for the W2 writes of cycles 2 to 5, the tone word in cycle 1
  // for the W1 writes of cycles 4 to 7. Releases follow the last read of a set or window.
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_read_q <= 1'b0;
      tone_capture_q <= 1'b0;
      soft_read_q <= 1'b0;
      soft_capture_q <= 1'b0;
      set_release_q <= 1'b0;
      buffer_release_q <= '0;
      window_start_q <= 1'b0;
      tone_load_q <= 1'b0;
      energy_valid_q <= 1'b0;
    end else begin
      tone_read_q <= current_q.load && (cycle_q == 4'd0);
      tone_capture_q <= current_q.load && (cycle_q == 4'd1);
      soft_read_q <= next_q.soft_read && (cycle_q == 4'd11);
      soft_capture_q <= next_q.load && (cycle_q == LAST_CYCLE);
      set_release_q <= current_q.load_set_end && (cycle_q == 4'd0);
      buffer_release_q[0] <= current_q.load_release && !current_q.load_window && (cycle_q == 4'd1);
      buffer_release_q[1] <= current_q.load_release && current_q.load_window && (cycle_q == 4'd1);
      window_start_q <= next_q.window_first && (cycle_q == LAST_CYCLE);
      tone_load_q <= current_q.load && (cycle_q == 4'd0);
      energy_valid_q <= current_q.load_blend && (cycle_q == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    tone_read_buffer_q <= current_q.load_window;
    tone_read_address_q <= current_q.load_tone;
    tone_capture_buffer_q <= current_q.load_window;
    soft_read_buffer_q <= next_q.load_set;
    soft_read_address_q <= next_q.load_tone;
    soft_capture_buffer_q <= next_q.load_set;
    soft_prior_q <= !next_q.soft_read;
    tone_rb_first_q <= current_q.boundary;
    energy_first_q <= current_q.boundary;
    energy_last_q <= current_q.load_rb_last;
  end

  // CORRELATION, BLEND AND RESULTS
  logic       z_valid_q;
  logic       corr_valid_q;
  logic [1:0] corr_antenna_q;
  logic       corr_first_q;
  logic       blend_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid_q <= 1'b0;
      corr_valid_q <= 1'b0;
      blend_start_q <= 1'b0;
    end else begin
      z_valid_q <= previous_q.compute && (cycle_q == 4'd3);
      corr_valid_q <= current_q.correlate && current_q.correlate_tone.blend &&
                      (cycle_q >= 4'd7) && (cycle_q <= 4'd10);
      blend_start_q <= current_q.blend && (cycle_q == 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    corr_antenna_q <= 2'(cycle_q - 4'd7);
    corr_first_q <= current_q.correlate_tone.first;
  end

  // ACTIVITY AND CLOCK GATES
  // The enables are registered, so they open one cycle after the first decided slot, which is still
  // before the first gated flop that has to load. The normalization clock stays on for 16 cycles
  // after the last frame, so the last tone's beats get out.
  logic       active;
  logic       blend_active;
  logic       norm_busy;
  logic [3:0] norm_hold_q;
  logic       lane_enable_q;
  logic       reest_enable_q;
  logic       norm_enable_q;

  assign active = next_q.compute || next_q.correlate || next_q.load ||
                  current_q.compute || current_q.correlate || current_q.load ||
                  previous_q.compute || previous_q.correlate || previous_q.load;

  assign blend_active = next_q.load_blend || current_q.load_blend || previous_q.load_blend ||
                        (next_q.compute && next_q.compute_tone.blend) ||
                        (current_q.compute && current_q.compute_tone.blend) ||
                        (previous_q.compute && previous_q.compute_tone.blend) ||
                        (next_q.correlate && next_q.correlate_tone.blend) ||
                        (current_q.correlate && current_q.correlate_tone.blend) ||
                        (previous_q.correlate && previous_q.correlate_tone.blend) ||
                        (pending_q && pending_tone_q.blend) ||
                        (channel_q == CHANNEL_BLEND);

  assign norm_busy = active || (channel_q != CHANNEL_IDLE) || power_pending_q || stage_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_hold_q <= '0;
      lane_enable_q <= 1'b0;
      reest_enable_q <= 1'b0;
      norm_enable_q <= 1'b0;
    end else begin
      norm_hold_q <= norm_busy ? 4'd15 : norm_hold_q - 4'(norm_hold_q != '0);
      lane_enable_q <= active;
      reest_enable_q <= blend_active;
      norm_enable_q <= norm_busy || (norm_hold_q != '0);
    end
  end

  // IDLE STATUS
  assign idle = !loading && (tone_full == '0) && (chan_full == '0) && !pending_q && !active &&
                (channel_q == CHANNEL_IDLE) && (credits_q == 5'd16);

  // OUTPUTS
  assign window_start = window_start_q;
  assign buffer_release = buffer_release_q;
  assign soft_read_this_cycle = {soft_read_q && soft_read_buffer_q, soft_read_q && !soft_read_buffer_q};
  assign set_release = set_release_q;
  assign tone_read = tone_read_q;
  assign tone_read_buffer = tone_read_buffer_q;
  assign tone_read_address = tone_read_address_q;
  assign soft_read_address = soft_read_address_q;
  assign tone_load = tone_load_q;
  assign tone_rb_first = tone_rb_first_q;
  assign z_valid = z_valid_q;
  assign corr_valid = corr_valid_q;
  assign corr_antenna = corr_antenna_q;
  assign corr_first = corr_first_q;
  assign energy_valid = energy_valid_q;
  assign energy_first = energy_first_q;
  assign energy_last = energy_last_q;
  assign blend_start = blend_start_q;
  assign own_row = own_row_q;
  assign y_antenna = y_antenna_q;
  assign e_antenna = e_antenna_q;
  assign write_enable = write_enable_q;
  assign write_address = {write_address_q[2], write_address_q[1], write_address_q[0]};
  assign write_sum = write_sum_q;
  assign tone_capture = tone_capture_q;
  assign tone_capture_buffer = tone_capture_buffer_q;
  assign soft_capture = soft_capture_q;
  assign soft_capture_buffer = soft_capture_buffer_q;
  assign soft_prior = soft_prior_q;
  assign w0_power = w0_power_q;
  assign w0_index = w0_index_q;
  assign w1_source = w1_source_q;
  assign w1_index = w1_index_q;
  assign w2_stage = w2_stage_q;
  assign w2_index = w2_index_q;
  assign x_broadcast = x_broadcast_q;
  assign y_broadcast = y_broadcast_q;
  assign y_hold = y_hold_q;
  assign hold_load = hold_load_q;
  assign hold_index = hold_index_q;
  assign mode = mode_q;
  assign z_load = z_load_q;
  assign z_add = z_add_q;
  assign lane_enable = lane_enable_q;
  assign reest_enable = reest_enable_q;
  assign norm_enable = norm_enable_q;

endmodule
