  // The mutant's loaded_hold_q is inverted, so every decided slot names the other hold and every lane
  // keeps hold_q[0] and hold_q[1] swapped. A slot that no decision wrote is zero on both sides, and a hold
  // select taken from it feeds only products that are never read. Each lane's pipeline is tracked by
  // flags on the lane clock: the shared multipliers' own input matches, then product_same_q and z_same_q.
  `define SEQ_ORIGINAL original.seq
  `define SEQ_MUTANT mutant.seq

  logic [3:0] frame_cycle;
  logic       compute;
  logic       correlate;
  logic       computed;
  logic       lane_clock;
  logic       started;

  assign frame_cycle = `SEQ_ORIGINAL.cycle_q;
  assign compute = `SEQ_ORIGINAL.current_q.compute;
  assign correlate = `SEQ_ORIGINAL.current_q.correlate;
  assign computed = `SEQ_ORIGINAL.previous_q.compute;
  assign lane_clock = original.lane_clk;
  assign started = original.started_q;

  // Before the first reset edge every register is still at its start value of zero.
  always_comb
    if (!started)
      assert ((`SEQ_ORIGINAL.next_q == '0) && (`SEQ_ORIGINAL.current_q == '0) && (`SEQ_ORIGINAL.previous_q == '0) &&
              (`SEQ_MUTANT.next_q == '0) && (`SEQ_MUTANT.current_q == '0) && (`SEQ_MUTANT.previous_q == '0) &&
              !`SEQ_ORIGINAL.loaded_hold_q && !`SEQ_MUTANT.loaded_hold_q && !`SEQ_ORIGINAL.y_hold_q &&
              !`SEQ_MUTANT.y_hold_q && !`SEQ_ORIGINAL.hold_index_q && !`SEQ_MUTANT.hold_index_q &&
              (frame_cycle == 4'd0) && !`SEQ_ORIGINAL.hold_load_q && (`SEQ_ORIGINAL.write_enable_q == '0) &&
              !`SEQ_ORIGINAL.write_sum_q && !`SEQ_ORIGINAL.corr_valid_q && !`SEQ_ORIGINAL.z_valid_q &&
              !`SEQ_ORIGINAL.z_load_q && !`SEQ_ORIGINAL.z_add_q && !`SEQ_ORIGINAL.y_broadcast_q &&
              !`SEQ_ORIGINAL.lane_enable_q);

  // SLOTS
  always_comb if (started) begin
    assert (frame_cycle <= 4'd12);
    assert (`SEQ_MUTANT.loaded_hold_q == !`SEQ_ORIGINAL.loaded_hold_q);
    if (`SEQ_ORIGINAL.hold_load_q)
      assert ((frame_cycle == 4'd7) && `SEQ_ORIGINAL.current_q.load &&
              (`SEQ_MUTANT.hold_index_q == !`SEQ_ORIGINAL.hold_index_q));
    if (frame_cycle != 4'd0)
      assert (`SEQ_ORIGINAL.y_broadcast_q == (frame_cycle >= 4'd9));
    assert (`SEQ_ORIGINAL.z_load_q == (frame_cycle == 4'd11));
    if ((frame_cycle == 4'd12) || (frame_cycle == 4'd1) || (frame_cycle == 4'd2) || ((frame_cycle == 4'd0) && computed))
      assert (`SEQ_ORIGINAL.z_add_q);
    if (compute || correlate || `SEQ_ORIGINAL.current_q.load || computed || `SEQ_ORIGINAL.previous_q.correlate ||
        `SEQ_ORIGINAL.previous_q.load)
      assert (`SEQ_ORIGINAL.lane_enable_q);
    if (!clk && `SEQ_ORIGINAL.lane_enable_q)
      assert (original.lane_gate.gate.enable_latch);

    // where the lane products are read
    if (`SEQ_ORIGINAL.write_enable_q[0] && `SEQ_ORIGINAL.write_sum_q)
      assert ((frame_cycle >= 4'd4) && (frame_cycle <= 4'd7) && compute);
    if (`SEQ_ORIGINAL.corr_valid_q)
      assert ((frame_cycle >= 4'd8) && (frame_cycle <= 4'd11) && correlate);
    if (`SEQ_ORIGINAL.z_valid_q)
      assert ((frame_cycle == 4'd4) && computed);
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic [39:0] original_slot;
    logic [39:0] mutant_slot;
    logic        decided;

    assign original_slot = (slot == 0) ? `SEQ_ORIGINAL.next_q : (slot == 1) ? `SEQ_ORIGINAL.current_q :
                           `SEQ_ORIGINAL.previous_q;
    assign mutant_slot = (slot == 0) ? `SEQ_MUTANT.next_q : (slot == 1) ? `SEQ_MUTANT.current_q :
                         `SEQ_MUTANT.previous_q;

    // compute_hold is bit 19, correlate_hold 18 and load_hold 17, and a decision always makes the first
    // and the last differ.
    assign decided = original_slot[19] != original_slot[17];

    always_comb if (started) begin
      assert (((original_slot ^ mutant_slot) & ~40'h0_000E_0000) == '0);
      if (decided) begin
        assert ((mutant_slot[19] == !original_slot[19]) && (mutant_slot[17] == !original_slot[17]));
      end else begin
        assert ((original_slot == '0) && (mutant_slot == '0));
      end
      if (original_slot[38])
        assert (mutant_slot[18] == !original_slot[18]);
    end
  end

  // The seq hold select was taken in the cycle before from next_q (cycle 12), the correlate slot (cycles 3
  // to 6) or the compute slot.
  always_comb if (started) begin
    if ((((frame_cycle <= 4'd3) || (frame_cycle >= 4'd8)) && compute) ||
        ((frame_cycle >= 4'd4) && (frame_cycle <= 4'd7) && correlate))
      assert (`SEQ_MUTANT.y_hold_q == !`SEQ_ORIGINAL.y_hold_q);
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    `define LANE_ORIGINAL original.g_lane[lane].lane_datapath
    `define LANE_MUTANT mutant.g_lane[lane].lane_datapath

    logic [3:0] same_first;
    logic [3:0] same_second;
    logic       good;
    logic       product_same_q;
    logic       z_same_q;

    assign same_first = {`LANE_MUTANT.ac_mult_same_q[0], `LANE_MUTANT.bd_mult_same_q[0],
                         `LANE_MUTANT.ad_mult_same_q[0], `LANE_MUTANT.bc_mult_same_q[0]};
    assign same_second = {`LANE_MUTANT.ac_mult_same_q[1], `LANE_MUTANT.bd_mult_same_q[1],
                          `LANE_MUTANT.ad_mult_same_q[1], `LANE_MUTANT.bc_mult_same_q[1]};
    assign good = `LANE_ORIGINAL.y_broadcast_q || (`LANE_MUTANT.y_hold_q == !`LANE_ORIGINAL.y_hold_q);

    always_ff @(posedge lane_clock) begin
      product_same_q <= &same_second;
      if (`LANE_ORIGINAL.z_load_q)
        z_same_q <= product_same_q;
      else if (`LANE_ORIGINAL.z_add_q)
        z_same_q <= z_same_q && product_same_q;
    end

    // Before the first reset edge every register is still at its start value of zero.
    always_comb
      if (!started)
        assert ((`LANE_ORIGINAL.hold_q[0] == '0) && (`LANE_ORIGINAL.hold_q[1] == '0) &&
                (`LANE_MUTANT.hold_q[0] == '0) && (`LANE_MUTANT.hold_q[1] == '0) && !`LANE_ORIGINAL.hold_load_q && !`LANE_ORIGINAL.y_broadcast_q && !`LANE_ORIGINAL.z_load_q && !`LANE_ORIGINAL.z_add_q &&
                !`LANE_ORIGINAL.y_hold_q && !`LANE_MUTANT.y_hold_q && !`LANE_ORIGINAL.hold_index_q && !`LANE_MUTANT.hold_index_q &&
                (same_first == '0) && (same_second == '0) && !product_same_q && !z_same_q);

    always_comb if (started) begin
      // holds and their writes
      assert ((`LANE_MUTANT.hold_q[0] == `LANE_ORIGINAL.hold_q[1]) &&
              (`LANE_MUTANT.hold_q[1] == `LANE_ORIGINAL.hold_q[0]));
      if (`LANE_ORIGINAL.hold_load_q)
        assert (`LANE_MUTANT.hold_index_q == !`LANE_ORIGINAL.hold_index_q);

      // registers that follow the flags
      if (same_first[3] && same_first[2])
        assert (`LANE_MUTANT.corner_first_q == `LANE_ORIGINAL.corner_first_q);
      if (same_second[3] && same_second[2])
        assert (`LANE_MUTANT.corner_second_q == `LANE_ORIGINAL.corner_second_q);
      if (product_same_q)
        assert (`LANE_MUTANT.product_q == `LANE_ORIGINAL.product_q);
      if (z_same_q)
        assert (`LANE_MUTANT.z_q == `LANE_ORIGINAL.z_q);

      // flags through the frame
      if ((frame_cycle >= 4'd10) && compute || (frame_cycle == 4'd0) && computed)
        assert (`LANE_ORIGINAL.y_broadcast_q);
      if ((frame_cycle == 4'd12) && compute)
        assert (`LANE_ORIGINAL.z_load_q);
      if ((frame_cycle <= 4'd3) && computed)
        assert (`LANE_ORIGINAL.z_add_q && !`LANE_ORIGINAL.z_load_q);
      if (((frame_cycle >= 4'd1) && (frame_cycle <= 4'd4) || (frame_cycle >= 4'd9)) && compute ||
          (frame_cycle >= 4'd5) && (frame_cycle <= 4'd8) && correlate || (frame_cycle == 4'd0) && computed)
        assert (good);
      if (((frame_cycle >= 4'd2) && (frame_cycle <= 4'd5) || (frame_cycle >= 4'd10)) && compute ||
          (frame_cycle >= 4'd6) && (frame_cycle <= 4'd9) && correlate || (frame_cycle <= 4'd1) && computed)
        assert (&same_first);
      if (((frame_cycle >= 4'd3) && (frame_cycle <= 4'd6) || (frame_cycle >= 4'd11)) && compute ||
          (frame_cycle >= 4'd7) && (frame_cycle <= 4'd10) && correlate || (frame_cycle <= 4'd2) && computed)
        assert (&same_second);
      if (((frame_cycle >= 4'd4) && (frame_cycle <= 4'd7) || (frame_cycle == 4'd12)) && compute ||
          (frame_cycle >= 4'd8) && (frame_cycle <= 4'd11) && correlate || (frame_cycle <= 4'd3) && computed)
        assert (product_same_q);
      if ((frame_cycle <= 4'd4) && computed)
        assert (z_same_q);
    end

    `undef LANE_ORIGINAL
    `undef LANE_MUTANT
  end
