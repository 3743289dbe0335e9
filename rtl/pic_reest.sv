// Correlation and soft-energy accumulators, and the blend of an RB's stored channel word.
module pic_reest #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [7:0]          weight,
  input  logic                corr_valid,
  input  logic [1:0]          corr_antenna,
  input  logic                corr_first,
  input  logic [LANES*66-1:0] corr_product,
  input  logic                energy_valid,
  input  logic                energy_first,
  input  logic                energy_last,
  input  logic [79:0]         soft_mean,
  input  logic                blend_start,
  input  logic [511:0]        stage_word,
  output logic                blend_entry_valid,
  output logic [3:0]          blend_entry_index,
  output logic [31:0]         blend_entry,
  output logic                blend_done
);

  localparam int LAYERS = 4;
  localparam int ANTENNAS = 4;

  // BLEND SEQUENCE
  // Entry i = 4j + l reads C'[j][l] at blend_start + i, because the next RB may load row j from
  // blend_start + 12 + j on.
  logic       blend_active_q;
  logic [3:0] blend_count_q;
  logic [3:0] read_index;
  logic       read_valid;
  logic       read_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_active_q <= 1'b0;
      blend_count_q <= '0;
    end else if (blend_start) begin
      blend_active_q <= 1'b1;
      blend_count_q <= 4'd1;
    end else if (blend_active_q) begin
      blend_active_q <= blend_count_q != 4'd15;
      blend_count_q <= blend_count_q + 4'd1;
    end
  end

  assign read_index = blend_active_q ? blend_count_q : 4'd0;
  assign read_valid = blend_start | blend_active_q;

  // The last tone still writes rows 1 to 3 while row 0 of layers 0 to 2 is read, so those three entries
  // are read directly. Every other entry is read through its layer's row select.
  logic [LAYERS-1:0] read_direct;
  logic [LAYERS-1:0] read_through_select;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      read_direct[l] = read_valid && (read_index == 4'(l)) && (l != LAYERS - 1);
      read_through_select[l] = read_valid && (read_index[1:0] == 2'(l)) && !read_direct[l];
    end
  end

  // CORRELATION
  // C' = C / 8 is kept, because bits 2:0 of every lane product are zero. One antenna row arrives a cycle,
  // so one adder pair per layer serves its four accumulators.
  logic [59:0] correlation_q [ANTENNAS][LAYERS];  // C'[j][l], I in 29:0, Q in 59:30
  logic [59:0] row_selected [LAYERS];
  logic [59:0] correlation_base [LAYERS];
  logic [59:0] correlation_sum [LAYERS];

  for (genvar l = 0; l < LAYERS; l++) begin : g_correlation
    logic [ANTENNAS-1:0] row_select;

    always_comb begin
      for (int j = 0; j < ANTENNAS; j++) begin
        row_select[j] = read_through_select[l] ? (read_index[3:2] == 2'(j)) : (corr_antenna == 2'(j));
      end
    end

    always_comb begin
      row_selected[l] = '0;
      for (int j = 0; j < ANTENNAS; j++) begin
        row_selected[l] = row_selected[l] | (correlation_q[j][l] & {60{row_select[j]}});
      end
    end

    // A blend read can hold the select while the next RB's first products land, so the first-tone zero
    // comes after the select.
    assign correlation_base[l] = row_selected[l] & {60{~corr_first}};

    pic_adder #(
      .WIDTH(30)
    ) in_phase_adder (
      .a  (correlation_base[l][29:0]),
      .b  (corr_product[66*l+3 +: 30]),
      .sum(correlation_sum[l][29:0])
    );

    pic_adder #(
      .WIDTH(30)
    ) quadrature_adder (
      .a  (correlation_base[l][59:30]),
      .b  (corr_product[66*l+36 +: 30]),
      .sum(correlation_sum[l][59:30])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ANTENNAS; j++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (corr_valid && corr_antenna == 2'(j)) begin
          correlation_q[j][l] <= correlation_sum[l];
        end
      end
    end
  end

  // SOFT ENERGY
  // The tone's four layers go through one pair of squarers, a layer a cycle.
  logic [79:0] mean_q;  // layer of this cycle in 19:0
  logic        mean_first_q;
  logic        mean_last_q;
  logic        energy_active_q;
  logic [1:0]  energy_count_q;
  logic signed [9:0] mean_in_phase;
  logic signed [9:0] mean_quadrature;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      mean_q <= soft_mean;
      mean_first_q <= energy_first;
      mean_last_q <= energy_last;
    end else begin
      mean_q <= {20'd0, mean_q[79:20]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_active_q <= 1'b0;
      energy_count_q <= '0;
    end else if (energy_valid) begin
      energy_active_q <= 1'b1;
      energy_count_q <= '0;
    end else if (energy_active_q) begin
      energy_active_q <= energy_count_q != 2'd3;
      energy_count_q <= energy_count_q + 2'd1;
    end
  end

  assign mean_in_phase = mean_q[9:0];
  assign mean_quadrature = mean_q[19:10];

  // squares
  logic [1:0]  square_layer_q;
  logic        square_first_q;
  logic        square_last_q;
  logic        square_valid_q;
  logic [18:0] square_i_sum;
  logic [18:0] square_i_carry;
  logic [18:0] square_q_sum;
  logic [18:0] square_q_carry;

  pic_square #(
    .WIDTH(10)
  ) square_in_phase (
    .value(mean_in_phase),
    .sum  (square_i_sum),
    .carry(square_i_carry)
  );

  pic_square #(
    .WIDTH(10)
  ) square_quadrature (
    .value(mean_quadrature),
    .sum  (square_q_sum),
    .carry(square_q_carry)
  );

  // A square's rows hold no negative terms, so each pair adds up to the square without a wrap. The
  // two pairs go on as one pair, and the energy sum takes it.
  logic [19:0] square_sum;
  logic [19:0] square_carry;
  logic [19:0] square_sum_q;
  logic [19:0] square_carry_q;

  pic_carry_save #(
    .ROWS (4),
    .WIDTH(20)
  ) square_rows (
    .rows ({20'(square_q_carry), 20'(square_q_sum), 20'(square_i_carry), 20'(square_i_sum)}),
    .sum  (square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    square_layer_q <= energy_count_q;
    square_first_q <= mean_first_q;
    square_last_q <= mean_last_q;
  end

  // sums over the RB
  logic [22:0] energy_q [LAYERS];  // E_l
  logic [22:0] energy_sum;
  logic [22:0] energy_carry;
  logic [22:0] energy_next;
  logic [22:0] recip_value_q;
  logic        recip_request_q;

  pic_carry_save #(
    .ROWS (3),
    .WIDTH(23)
  ) energy_rows (
    .rows ({square_first_q ? 23'd0 : energy_q[square_layer_q], 23'(square_carry_q), 23'(square_sum_q)}),
    .sum  (energy_sum),
    .carry(energy_carry)
  );

  pic_adder #(
    .WIDTH(23)
  ) energy_adder (
    .a  (energy_sum),
    .b  (energy_carry),
    .sum(energy_next)
  );

  // Written decoded, because Yosys's SystemVerilog reader loses bits of a part-select write with a
  // variable base.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (square_valid_q && square_layer_q == 2'(l)) begin
        energy_q[l] <= energy_next;
      end
    end
    recip_value_q <= (energy_next == 23'd0) ? 23'd1 : energy_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid_q <= 1'b0;
      recip_request_q <= 1'b0;
    end else begin
      square_valid_q <= energy_active_q;
      recip_request_q <= square_valid_q & square_last_q;
    end
  end

  // BLEND FACTORS
  // f_l = w recip(E_l) is formed on the blend multipliers, which are idle from energy_last until
  // blend_start. The Newton-Raphson step of the reciprocal takes m16 T on the in-phase multiplier and
  // T (t - 2^31) on the quadrature one, then w r goes back to the in-phase one. Layer l enters in cycle
  // 3 + l after energy_last:
  //
  //   step  0 normalize   1 seed   2 m16 T   3 t   4 T (t - 2^31)   5 r   6 r and w
  //         7 w r   8 f   9 factor ring
  //
  // so the in-phase multiplier takes steps 2 and 7 and the quadrature one step 4, and four layers
  // never meet on one of them. An energy_last must therefore not come from 13 cycles before to 12
  // cycles after a blend_start. Its own blend starts at least 15 cycles later, and the next RB's
  // energy_last is 11 tones away.
  localparam int STEPS = 10;

  // SEED TABLE
  // T[i] = 2^25 / (513 + 2i) rounded half up, built at elaboration.
  function automatic logic [4095:0] seed_table();
    for (int i = 0; i < 256; i++) begin
      seed_table[16*i +: 16] = 16'(((1 << 26) + 513 + 2 * i) / (2 * (513 + 2 * i)));
    end
  endfunction

  localparam logic [4095:0] SEED = seed_table();

  logic [STEPS-1:1] recip_step_q;  // a layer is in step s

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_step_q <= '0;
    end else begin
      recip_step_q <= {recip_step_q[STEPS-2:1], recip_request_q};
    end
  end

  // normalize
  logic [4:0]  lead;
  logic [14:0] normal_fraction_q;  // m[24:10]

  always_comb begin
    lead = '0;
    for (int b = 1; b < 23; b++) begin
      if (recip_value_q[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    normal_fraction_q <= 15'((26'(recip_value_q) << (5'd25 - lead)) >> 10);
  end

  // seed lookup, held to step 5
  logic [14:0] seed_fraction_q;
  logic [15:0] seed_q [2:5];

  always_ff @(posedge clk) begin
    seed_q[2] <= SEED[16*normal_fraction_q[14:7] +: 16];
    seed_fraction_q <= normal_fraction_q;
    for (int s = 3; s <= 5; s++) begin
      seed_q[s] <= seed_q[s-1];
    end
  end

  // r = rnd(T (2^32 - t), 31) comes out of the step 5 sum as its bits 47:31 (see BLEND PRODUCTS).
  // The weight is sampled in step 6, nine cycles after energy_last for layer 0.
  logic [16:0] refined;
  logic [15:0] recip_mantissa_q;
  logic [7:0]  recip_weight_q;

  always_ff @(posedge clk) begin
    recip_mantissa_q <= refined[16] ? 16'hffff : refined[15:0];
    recip_weight_q <= weight;
  end

  // FACTOR AND EXPONENT RINGS
  // Each ring shifts a new value in at its tail and turns once in every multiplier cycle of a blend,
  // so stalls between frames never move it. Four fills leave layer 0 at the head, and the 16 turns of
  // a blend bring it back. A fill wins over a turn, which the schedule above never asks for.
  logic [23:0] factor_q [LAYERS];           // f_l = w r
  logic [4:0]  factor_exponent_q [LAYERS];  // k of E_l
  logic [23:0] factor;
  logic        ring_turn;

  assign ring_turn = read_valid_q;

  always_ff @(posedge clk) begin
    if (recip_step_q[9] || ring_turn) begin
      for (int l = 0; l < LAYERS - 1; l++) begin
        factor_q[l] <= factor_q[l+1];
      end
      factor_q[LAYERS-1] <= recip_step_q[9] ? factor : factor_q[0];
    end
    if (recip_request_q || ring_turn) begin
      for (int l = 0; l < LAYERS - 1; l++) begin
        factor_exponent_q[l] <= factor_exponent_q[l+1];
      end
      factor_exponent_q[LAYERS-1] <= recip_request_q ? lead : factor_exponent_q[0];
    end
  end

  // BLEND READ
  logic [59:0] read_correlation;
  logic [59:0] read_correlation_q;

  always_comb begin
    read_correlation = '0;
    for (int l = 0; l < LAYERS; l++) begin
      read_correlation = read_correlation | (row_selected[l] & {60{read_through_select[l]}}) |
                         (correlation_q[0][l] & {60{read_direct[l]}});
    end
  end

  always_ff @(posedge clk) begin
    read_correlation_q <= read_correlation;
  end

  // BLEND PRODUCTS
  // C' f as carry-save pairs, f recoded. The reciprocal steps take the multipliers over in their
  // cycles.
  logic [29:0] multiplicand_i;
  logic [24:0] multiplier_i;
  logic [29:0] multiplicand_q;
  logic [24:0] multiplier_q;
  logic [53:0] partial_i_sum;
  logic [53:0] partial_i_carry;
  logic [53:0] partial_q_sum;
  logic [53:0] partial_q_carry;
  logic [53:0] partial_i_sum_q;
  logic [53:0] partial_i_carry_q;
  logic [53:0] partial_q_sum_q;
  logic [53:0] partial_q_carry_q;
  logic [4:0]  partial_exponent_q;
  logic        partial_valid_q;
  logic [53:0] sum_i_q;  // bit 24 unused

  always_comb begin
    if (recip_step_q[2]) begin
      multiplicand_i = 30'({2'b01, seed_fraction_q});
      multiplier_i = 25'(seed_q[2]);
    end else if (recip_step_q[7]) begin
      multiplicand_i = 30'(recip_mantissa_q);
      multiplier_i = 25'(recip_weight_q);
    end else begin
      multiplicand_i = read_correlation_q[29:0];
      multiplier_i = {1'b0, factor_q[0]};
    end
    if (recip_step_q[4]) begin
      multiplicand_q = 30'($signed(sum_i_q[22:0]));
      multiplier_q = 25'(seed_q[4]);
    end else begin
      multiplicand_q = read_correlation_q[59:30];
      multiplier_q = {1'b0, factor_q[0]};
    end
  end

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(30),
    .MULTIPLIER_WIDTH  (25),
    .WIDTH             (54)
  ) product_in_phase (
    .multiplicand(multiplicand_i),
    .multiplier  (multiplier_i),
    .sum         (partial_i_sum),
    .carry       (partial_i_carry)
  );

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(30),
    .MULTIPLIER_WIDTH  (25),
    .WIDTH             (54)
  ) product_quadrature (
    .multiplicand(multiplicand_q),
    .multiplier  (multiplier_q),
    .sum         (partial_q_sum),
    .carry       (partial_q_carry)
  );

  always_ff @(posedge clk) begin
    partial_i_sum_q <= partial_i_sum;
    partial_i_carry_q <= partial_i_carry;
    partial_q_sum_q <= partial_q_sum;
    partial_q_carry_q <= partial_q_carry;
    partial_exponent_q <= factor_exponent_q[0];
  end

  // sums
  // In step 5 the quadrature sum forms T 2^31 + 2^30 - T (t - 2^31), the product negated as the
  // inverted pair plus two. The blend's rounding half is added later, as the carry into the blend add.
  logic [53:0]  addend_q;
  logic [53:0]  invert_q;
  logic [53:0]  total_q_sum;
  logic [53:0]  total_q_carry;
  logic [53:0]  total_i;
  logic [53:0]  total_q;
  logic [53:25] sum_q_q;
  logic [4:0]   sum_exponent_q;
  logic         sum_valid_q;

  assign addend_q = recip_step_q[5] ? (54'(seed_q[5]) << 31) + (54'd1 << 30) + 54'd2 : 54'd0;
  assign invert_q = {54{recip_step_q[5]}};

  pic_carry_save #(
    .ROWS (3),
    .WIDTH(54)
  ) total_quadrature_rows (
    .rows ({addend_q, partial_q_carry_q ^ invert_q, partial_q_sum_q ^ invert_q}),
    .sum  (total_q_sum),
    .carry(total_q_carry)
  );

  pic_adder #(
    .WIDTH(54)
  ) total_in_phase (
    .a  (partial_i_sum_q),
    .b  (partial_i_carry_q),
    .sum(total_i)
  );

  pic_adder #(
    .WIDTH(54)
  ) total_quadrature (
    .a  (total_q_sum),
    .b  (total_q_carry),
    .sum(total_q)
  );

  always_ff @(posedge clk) begin
    sum_i_q <= total_i;
    sum_q_q <= total_q[53:25];
    sum_exponent_q <= partial_exponent_q;
  end

  assign refined = sum_q_q[47:31];
  assign factor = sum_i_q[23:0];

  // CLIP
  // y = C' f >> (15 + k), so the correction rnd(C' f, 16 + k) is y / 2 rounded up. A blended layer has
  // k of 10 to 22. Beyond 20 bits h + y / 2 saturates the same way, so y saturates there.
  function automatic logic [19:0] clip(input logic signed [53:25] sum, input logic [4:0] exponent);
    logic signed [28:0] shifted;

    shifted = sum >>> 4'(exponent - 5'd10);
    if (shifted > 29'sd524287) begin
      return 20'h7ffff;
    end else if (shifted < -29'sd524288) begin
      return 20'h80000;
    end
    return shifted[19:0];
  endfunction

  logic [19:0] clip_i_q;
  logic [19:0] clip_q_q;
  logic        clip_guard_q;  // E_l < 1024, column kept
  logic        clip_valid_q;
  logic [3:0]  entry_count_q;

  always_ff @(posedge clk) begin
    clip_i_q <= clip(sum_i_q[53:25], sum_exponent_q);
    clip_q_q <= clip(sum_q_q, sum_exponent_q);
    clip_guard_q <= sum_exponent_q < 5'd10;
  end

  // BLEND ENTRY
  // Entry i stays in the staging register until its own write, so it is selected here. The half of the
  // rounding is y[0], taken as the carry in.
  function automatic logic [15:0] blend_part(input logic signed [15:0] entry, input logic signed [19:0] correction);
    logic signed [19:0] half;
    logic signed [19:0] total;

    half = correction >>> 1;
    total = 20'(entry) + half + 20'(correction[0]);
    if (total > 20'sd32767) begin
      return 16'h7fff;
    end else if (total < -20'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  logic [15:0][31:0] stage_entry;  // h[a][l] at 4a + l
  logic [31:0]       clip_entry;

  assign stage_entry = stage_word;
  assign clip_entry = stage_entry[entry_count_q];

  always_ff @(posedge clk) begin
    if (clip_guard_q) begin
      blend_entry <= clip_entry;
    end else begin
      blend_entry[15:0] <= blend_part(clip_entry[15:0], clip_i_q);
      blend_entry[31:16] <= blend_part(clip_entry[31:16], clip_q_q);
    end
    blend_entry_index <= entry_count_q;
  end

  // Blends are always 16 entries, so the count is back at 0 when the next one starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_count_q <= '0;
    end else if (clip_valid_q) begin
      entry_count_q <= entry_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      clip_valid_q <= 1'b0;
      blend_entry_valid <= 1'b0;
      blend_done <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
      partial_valid_q <= read_valid_q;
      sum_valid_q <= partial_valid_q;
      clip_valid_q <= sum_valid_q;
      blend_entry_valid <= clip_valid_q;
      blend_done <= blend_entry_valid && blend_entry_index == 4'd15;
    end
  end

endmodule
