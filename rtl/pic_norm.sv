// Channel power per RB, layer reciprocals and SINR per tone, and the scaled result beats.
module pic_norm #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [63:0]         noise,
  input  logic                stage_valid,
  input  logic [511:0]        stage_word,
  output logic                power_ready,
  output logic [63:0]         power_next,
  input  logic                tone_load,
  input  logic                tone_rb_first,
  input  logic [31:0]         variance,
  input  logic                z_valid,
  input  logic [LANES*72-1:0] z,
  output logic                beat_valid,
  output logic [47:0]         beat_data
);

  localparam int LAYERS = 4;
  localparam int SLOTS = 2;  // r, k and SINR of a tone, from its reciprocals to its beats

  // rnd(value, shift + 1) as ((value >>> shift) + 1) >>> 1, then sat16
  function automatic logic [15:0] round_saturate(input logic signed [35:0] value, input logic [4:0] shift);
    logic signed [35:0] rounded;

    rounded = ((value >>> shift) + 36'sd1) >>> 1;
    if (rounded > 36'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -36'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // sat16(total >>> (5 + k)) of a product that already holds its rounding half. The range is decided
  // on the columns from 20 + k up, after the half, so a kept field of all ones whose half carries
  // out saturates.
  function automatic logic [15:0] beat_saturate(input logic [32:0] total, input logic [4:0] exponent);
    logic [32:0] high_mask;
    logic [32:0] shifted;

    high_mask = ~((33'd1 << (6'd20 + 6'(exponent))) - 33'd1);
    shifted = 33'($signed(total) >>> (6'd5 + 6'(exponent)));
    if (!total[32] && ((total & high_mask) != '0)) begin
      return 16'h7fff;
    end else if (total[32] && ((~total & high_mask) != '0)) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // TONE LOAD
  // Steps count the cycles from tone_load. Tone loads are at least 13 cycles apart, so one tone's
  // steps end before the next tone's begin.
  logic [LAYERS-1:0][7:0] variance_q;
  logic [15:0]            tone_power_q [LAYERS];  // p_l of the RB of the last loaded tone
  logic [3:0]             tone_step_q;            // 0 when idle
  logic                   weight_second_q;
  logic                   tone_slot_q;            // slot of the tone in steps 0 to 12
  logic                   write_slot_q;           // slot of the tone whose r and SINR are written

  always_ff @(posedge clk) begin
    if (tone_load) begin
      variance_q <= variance;
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (tone_load && tone_rb_first) begin
        tone_power_q[l] <= power_next[16*l +: 16];
      end
    end
  end

  // A tone's r and SINR are written up to step 21, after the next tone has loaded, so they take the
  // slot that was the tone's own in step 11.
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_step_q <= '0;
      weight_second_q <= 1'b0;
      tone_slot_q <= 1'b0;
      write_slot_q <= 1'b0;
    end else begin
      if (tone_load) begin
        tone_step_q <= 4'd1;
      end else if (tone_step_q != '0) begin
        tone_step_q <= (tone_step_q == 4'd12) ? 4'd0 : tone_step_q + 4'd1;
      end
      weight_second_q <= tone_load;
      if (tone_step_q == 4'd11) begin
        write_slot_q <= tone_slot_q;
      end
      if (tone_step_q == 4'd12) begin
        tone_slot_q <= ~tone_slot_q;
      end
    end
  end

  // MATCHED FILTER CAPTURE
  logic [31:0] matched_q [LAYERS];  // z16_l, I in 15:0
  logic        read_slot_q;
  logic        beat_slot_q;
  logic        beat_active_q;
  logic [1:0]  beat_count_q;

  always_ff @(posedge clk) begin
    if (z_valid) begin
      for (int l = 0; l < LAYERS; l++) begin
        matched_q[l] <= {round_saturate(z[72*l+36 +: 36], 5'd10), round_saturate(z[72*l +: 36], 5'd10)};
      end
      beat_slot_q <= read_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_q <= 1'b0;
      beat_active_q <= 1'b0;
      beat_count_q <= '0;
    end else if (z_valid) begin
      read_slot_q <= ~read_slot_q;
      beat_active_q <= 1'b1;
      beat_count_q <= '0;
    end else if (beat_active_q) begin
      beat_active_q <= beat_count_q != 2'd3;
      beat_count_q <= beat_count_q + 2'd1;
    end
  end

  // TONE SLOTS
  // Written decoded, because Yosys's SystemVerilog reader loses bits of a part-select write with a
  // variable base.
  logic [15:0] slot_mantissa_q [SLOTS][LAYERS];
  logic [4:0]  slot_exponent_q [SLOTS][LAYERS];
  logic [15:0] slot_sinr_q [SLOTS][LAYERS];

  // CHANNEL POWER COUNT
  // One entry a cycle, layer by layer, in every cycle that the result and weight products leave the
  // multipliers free. A new stage_valid restarts the count and drops the entries still in flight.
  logic [15:0][31:0] stage_entry;  // h[a][l] at 4a + l
  logic              power_active_q;
  logic [3:0]        power_count_q;  // layer in 3:2, antenna in 1:0
  logic              weight_issue;
  logic              square_issue;

  assign stage_entry = stage_word;
  assign weight_issue = tone_load | weight_second_q;
  assign square_issue = power_active_q & ~beat_active_q & ~weight_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_active_q <= 1'b0;
      power_count_q <= '0;
    end else if (stage_valid) begin
      power_active_q <= 1'b1;
      power_count_q <= '0;
    end else if (square_issue) begin
      power_active_q <= power_count_q != 4'd15;
      power_count_q <= power_count_q + 4'd1;
    end
  end

  // MULTIPLIER OPERANDS
  // The result products come in frame cycles 5 to 8 and the weight products v_m p_m in cycles 1 and
  // 2, so the two never meet. The squares hI^2 and hQ^2 of one entry take any other cycle.
  logic [31:0] power_entry;
  logic [14:0] load_power [LAYERS];  // p_l for the weight products
  logic [16:0] in_phase_multiplicand_q;
  logic [15:0] in_phase_multiplier_q;
  logic [16:0] quadrature_multiplicand_q;
  logic [15:0] quadrature_multiplier_q;
  logic        operand_result_q;
  logic        operand_weight_q;
  logic        operand_square_q;
  logic [3:0]  operand_index_q;  // layer of a result, weight pair, or power count
  logic [4:0]  operand_exponent_q;

  assign power_entry = stage_entry[{power_count_q[1:0], power_count_q[3:2]}];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      load_power[l] = (tone_load && tone_rb_first) ? power_next[16*l +: 15] : tone_power_q[l][14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_active_q) begin
      in_phase_multiplicand_q <= {1'b0, slot_mantissa_q[beat_slot_q][beat_count_q]};
      in_phase_multiplier_q <= matched_q[beat_count_q][15:0];
      quadrature_multiplicand_q <= {1'b0, slot_mantissa_q[beat_slot_q][beat_count_q]};
      quadrature_multiplier_q <= matched_q[beat_count_q][31:16];
      operand_index_q <= {2'b00, beat_count_q};
    end else if (tone_load) begin
      in_phase_multiplicand_q <= 17'(variance[7:0]);
      in_phase_multiplier_q <= {1'b0, load_power[0]};
      quadrature_multiplicand_q <= 17'(variance[23:16]);
      quadrature_multiplier_q <= {1'b0, load_power[2]};
      operand_index_q <= 4'd0;
    end else if (weight_second_q) begin
      in_phase_multiplicand_q <= 17'(variance_q[1]);
      in_phase_multiplier_q <= {1'b0, load_power[1]};
      quadrature_multiplicand_q <= 17'(variance_q[3]);
      quadrature_multiplier_q <= {1'b0, load_power[3]};
      operand_index_q <= 4'd1;
    end else begin
      in_phase_multiplicand_q <= {power_entry[15], power_entry[15:0]};
      in_phase_multiplier_q <= power_entry[15:0];
      quadrature_multiplicand_q <= {power_entry[31], power_entry[31:16]};
      quadrature_multiplier_q <= power_entry[31:16];
      operand_index_q <= power_count_q;
    end
    operand_exponent_q <= slot_exponent_q[beat_slot_q][beat_count_q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_result_q <= 1'b0;
      operand_weight_q <= 1'b0;
      operand_square_q <= 1'b0;
    end else begin
      operand_result_q <= beat_active_q;
      operand_weight_q <= weight_issue & ~beat_active_q;
      operand_square_q <= square_issue & ~stage_valid;
    end
  end

  // PRODUCTS
  // As carry-save pairs, the second operand recoded
  logic [32:0] product_i_sum;
  logic [32:0] product_i_carry;
  logic [32:0] product_q_sum;
  logic [32:0] product_q_carry;
  logic [32:0] product_i_sum_q;
  logic [32:0] product_i_carry_q;
  logic [32:0] product_q_sum_q;
  logic [32:0] product_q_carry_q;
  logic        product_result_q;
  logic        product_weight_q;
  logic        product_square_q;
  logic [3:0]  product_index_q;
  logic [4:0]  product_exponent_q;

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (33)
  ) product_in_phase (
    .multiplicand(in_phase_multiplicand_q),
    .multiplier  (in_phase_multiplier_q),
    .sum         (product_i_sum),
    .carry       (product_i_carry)
  );

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (33)
  ) product_quadrature (
    .multiplicand(quadrature_multiplicand_q),
    .multiplier  (quadrature_multiplier_q),
    .sum         (product_q_sum),
    .carry       (product_q_carry)
  );

  always_ff @(posedge clk) begin
    product_i_sum_q <= product_i_sum;
    product_i_carry_q <= product_i_carry;
    product_q_sum_q <= product_q_sum;
    product_q_carry_q <= product_q_carry;
    product_index_q <= operand_index_q;
    product_exponent_q <= operand_exponent_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_result_q <= 1'b0;
      product_weight_q <= 1'b0;
      product_square_q <= 1'b0;
    end else begin
      product_result_q <= operand_result_q;
      product_weight_q <= operand_weight_q;
      product_square_q <= operand_square_q & ~stage_valid;
    end
  end

  // FULL PRODUCTS
  // The rounding half of 2^(5 + k) joins a result product here, so the beat stage only shifts and
  // saturates. Squares and weight products take no half.
  logic [32:0]        product_half;
  logic [32:0]        total_i_sum;
  logic [32:0]        total_i_carry;
  logic [32:0]        total_q_sum;
  logic [32:0]        total_q_carry;
  logic [32:0]        total_i;
  logic [32:0]        total_q;
  logic [32:0]        product_i_q;
  logic [32:0]        product_q_q;
  logic [22:0]        weighted_q [LAYERS];  // v_m p_m
  logic               full_result_q;
  logic               full_square_q;
  logic [3:0]         full_index_q;
  logic [4:0]         full_exponent_q;

  assign product_half = product_result_q ? (33'd1 << (5'd4 + product_exponent_q)) : 33'd0;

  pic_carry_save #(
    .ROWS (3),
    .WIDTH(33)
  ) total_in_phase_rows (
    .rows ({product_half, product_i_carry_q, product_i_sum_q}),
    .sum  (total_i_sum),
    .carry(total_i_carry)
  );

  pic_carry_save #(
    .ROWS (3),
    .WIDTH(33)
  ) total_quadrature_rows (
    .rows ({product_half, product_q_carry_q, product_q_sum_q}),
    .sum  (total_q_sum),
    .carry(total_q_carry)
  );

  pic_adder #(
    .WIDTH(33)
  ) total_in_phase (
    .a  (total_i_sum),
    .b  (total_i_carry),
    .sum(total_i)
  );

  pic_adder #(
    .WIDTH(33)
  ) total_quadrature (
    .a  (total_q_sum),
    .b  (total_q_carry),
    .sum(total_q)
  );

  always_ff @(posedge clk) begin
    product_i_q <= total_i;
    product_q_q <= total_q;
    full_index_q <= product_index_q;
    full_exponent_q <= product_exponent_q;
  end

  // m and m + 2, decoded
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (product_weight_q && product_index_q[0] == 1'(m)) begin
        weighted_q[m] <= total_i[22:0];
        weighted_q[m+2] <= total_q[22:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full_result_q <= 1'b0;
      full_square_q <= 1'b0;
    end else begin
      full_result_q <= product_result_q;
      full_square_q <= product_square_q & ~stage_valid;
    end
  end

  // BEAT
  always_ff @(posedge clk) begin
    beat_data[15:0] <= beat_saturate(product_i_q, full_exponent_q);
    beat_data[31:16] <= beat_saturate(product_q_q, full_exponent_q);
    beat_data[47:32] <= slot_sinr_q[beat_slot_q][full_index_q[1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= full_result_q;
    end
  end

  // CHANNEL POWER SUM
  // hI^2 + hQ^2 of each antenna into the layer's sum, which the first antenna restarts
  logic [33:0] power_rows_sum;
  logic [33:0] power_rows_carry;
  logic [33:0] power_total;
  logic [33:0] power_sum_q;
  logic        sum_done_q;
  logic [1:0]  sum_layer_q;
  logic [22:0] power_rounded;

  pic_carry_save #(
    .ROWS (3),
    .WIDTH(34)
  ) power_rows (
    .rows ({(full_index_q[1:0] == 2'd0) ? 34'd0 : power_sum_q, 34'(product_q_q[30:0]), 34'(product_i_q[30:0])}),
    .sum  (power_rows_sum),
    .carry(power_rows_carry)
  );

  pic_adder #(
    .WIDTH(34)
  ) power_adder (
    .a  (power_rows_sum),
    .b  (power_rows_carry),
    .sum(power_total)
  );

  always_ff @(posedge clk) begin
    if (full_square_q) begin
      power_sum_q <= power_total;
    end
    sum_layer_q <= full_index_q[3:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done_q <= 1'b0;
    end else begin
      sum_done_q <= full_square_q & (full_index_q[1:0] == 2'd3) & ~stage_valid;
    end
  end

  // p_l into power_next
  assign power_rounded = 23'((power_sum_q + 34'd1024) >> 11);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (sum_done_q && sum_layer_q == 2'(l)) begin
        power_next[16*l +: 16] <= (power_rounded > 23'd32767) ? 16'h7fff : power_rounded[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_ready <= 1'b0;
    end else if (stage_valid) begin
      power_ready <= 1'b0;
    end else if (sum_done_q && sum_layer_q == 2'd3) begin
      power_ready <= 1'b1;
    end
  end

  // DENOMINATORS
  // Steps 4 to 11 form I_l for d_0 to d_3, then n_0 to n_3. Steps 5 to 12 add N_l, and p_l for d_l,
  // and feed the reciprocal in steps 6 to 13. The d_l go first, because the result beats may read them
  // from step 30. Noise is taken in step 3, as the configuration rules assume.
  logic [LAYERS-1:0][15:0] noise_q;
  logic [14:0]             sinr_power_q [LAYERS];
  logic                    others_active_q;
  logic [2:0]              others_index_q;  // 0-3 d_l, 4-7 n_l
  logic [4:0][24:0]        others_rows;
  logic [24:0]             others_sum;
  logic [24:0]             others_carry;
  logic [24:0]             others;
  logic [14:0]             interference_q;  // I_l
  logic [2:0]              interference_index_q;
  logic                    interference_valid_q;
  logic [16:0]             denominator;
  logic [16:0]             denominator_q;
  logic                    denominator_valid_q;

  always_ff @(posedge clk) begin
    if (tone_step_q == 4'd3) begin
      noise_q <= noise;
    end
  end

  // The SINR products run up to step 19, after the next tone may have loaded its p_l, so they take a
  // copy made in the last step.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (tone_step_q == 4'd12) begin
        sinr_power_q[l] <= tone_power_q[l][14:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      others_active_q <= 1'b0;
      others_index_q <= '0;
    end else if (tone_step_q == 4'd3) begin
      others_active_q <= 1'b1;
      others_index_q <= '0;
    end else if (others_active_q) begin
      others_active_q <= others_index_q != 3'd7;
      others_index_q <= others_index_q + 3'd1;
    end
  end

  always_comb begin
    for (int m = 0; m < LAYERS; m++) begin
      others_rows[m] = (others_index_q[1:0] == 2'(m)) ? 25'd0 : 25'(weighted_q[m]);
    end
    others_rows[4] = 25'd512;
  end

  pic_carry_save #(
    .ROWS (5),
    .WIDTH(25)
  ) others_tree (
    .rows (others_rows),
    .sum  (others_sum),
    .carry(others_carry)
  );

  pic_adder #(
    .WIDTH(25)
  ) others_adder (
    .a  (others_sum),
    .b  (others_carry),
    .sum(others)
  );

  always_ff @(posedge clk) begin
    interference_q <= 15'(others >> 10);
    interference_index_q <= others_index_q;
  end

  assign denominator = 17'(noise_q[interference_index_q[1:0]]) + 17'(interference_q)
                     + (interference_index_q[2] ? 17'd0 : 17'(tone_power_q[interference_index_q[1:0]][14:0]));

  always_ff @(posedge clk) begin
    denominator_q <= (denominator == 17'd0) ? 17'd1 : denominator;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      interference_valid_q <= 1'b0;
      denominator_valid_q <= 1'b0;
    end else begin
      interference_valid_q <= others_active_q;
      denominator_valid_q <= interference_valid_q;
    end
  end

  // RECIPROCAL
  // The SINR products p_l r'_l run on the reciprocal's estimate multiplier as its spare product. They
  // come in steps 16 to 19, after this tone's last estimate in step 15 and before the next tone's
  // first in step 21 at the earliest.
  logic        exponent_valid;
  logic [4:0]  recip_exponent;
  logic        recip_valid;
  logic [15:0] recip_mantissa;
  logic [2:0]  exponent_count_q;  // 0-3 d_l, 4-7 n_l
  logic [2:0]  result_count_q;
  logic [4:0]  sinr_exponent_q [LAYERS];
  logic        sinr_select;
  logic [30:0] sinr_product;

  assign sinr_select = recip_valid & result_count_q[2];

  pic_recip reciprocal (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (denominator_valid_q),
    .value               (26'(denominator_q)),
    .exponent_valid      (exponent_valid),
    .exponent            (recip_exponent),
    .out_valid           (recip_valid),
    .mantissa            (recip_mantissa),
    .product_select      (sinr_select),
    .product_multiplicand(recip_mantissa),
    .product_multiplier  (sinr_power_q[result_count_q[1:0]]),
    .product             (sinr_product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_count_q <= '0;
      result_count_q <= '0;
    end else begin
      if (exponent_valid) begin
        exponent_count_q <= exponent_count_q + 3'd1;
      end
      if (recip_valid) begin
        result_count_q <= result_count_q + 3'd1;
      end
    end
  end

  // k of d_l goes to the tone slot in steps 7 to 10, three cycles after the tone two back has read its
  // k of the same layer for its result products.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (exponent_valid && !exponent_count_q[2] && tone_slot_q == 1'(s) && exponent_count_q[1:0] == 2'(l)) begin
          slot_exponent_q[s][l] <= recip_exponent;
        end
        if (recip_valid && !result_count_q[2] && write_slot_q == 1'(s) && result_count_q[1:0] == 2'(l)) begin
          slot_mantissa_q[s][l] <= recip_mantissa;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (exponent_valid && exponent_count_q[2] && exponent_count_q[1:0] == 2'(l)) begin
        sinr_exponent_q[l] <= recip_exponent;
      end
    end
  end

  // SINR
  // satu16(rnd(p r', 8 + k')) from the product shifted by 7 + k'. The rounded value overflows when
  // the field above its half is 2^17 - 1 or more, so the carry of the half decides as well. k' is
  // selected a cycle early, because the select would otherwise sit in front of the shift.
  logic [1:0]  sinr_layer_q;
  logic        sinr_valid_q;
  logic [1:0]  sinr_product_layer_q;
  logic        sinr_product_valid_q;
  logic [4:0]  sinr_product_exponent_q;
  logic [23:0] sinr_field;
  logic        sinr_over;
  logic [15:0] sinr_rounded;

  always_ff @(posedge clk) begin
    sinr_layer_q <= result_count_q[1:0];
    sinr_product_layer_q <= sinr_layer_q;
    sinr_product_exponent_q <= sinr_exponent_q[sinr_layer_q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sinr_valid_q <= 1'b0;
      sinr_product_valid_q <= 1'b0;
    end else begin
      sinr_valid_q <= sinr_select;
      sinr_product_valid_q <= sinr_valid_q;
    end
  end

  assign sinr_field = 24'(sinr_product >> (6'd7 + 6'(sinr_product_exponent_q)));
  assign sinr_over = (sinr_field[23:17] != '0) || (&sinr_field[16:0]);
  assign sinr_rounded = sinr_field[16:1] + 16'(sinr_field[0]);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (sinr_product_valid_q && write_slot_q == 1'(s) && sinr_product_layer_q == 2'(l)) begin
          slot_sinr_q[s][l] <= sinr_over ? 16'hffff : sinr_rounded;
        end
      end
    end
  end

endmodule
