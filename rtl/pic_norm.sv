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
  localparam int SLOTS = 3;          // tones loaded and not yet matched by z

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

  // CHANNEL POWER
  // One entry a cycle, layer by layer, over 16 cycles. A new stage_valid restarts the count and
  // drops the entries still in flight.
  logic [15:0][31:0] stage_entry;  // h[a][l] at 4a + l
  logic              power_active_q;
  logic [3:0]        power_count_q;  // layer in 3:2, antenna in 1:0

  assign stage_entry = stage_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_active_q <= 1'b0;
      power_count_q <= '0;
    end else if (stage_valid) begin
      power_active_q <= 1'b1;
      power_count_q <= '0;
    end else if (power_active_q) begin
      power_active_q <= power_count_q != 4'd15;
      power_count_q <= power_count_q + 4'd1;
    end
  end

  logic [31:0] power_entry_q;
  logic        power_entry_valid_q;
  logic [3:0]  power_entry_count_q;

  // entry of this count
  always_ff @(posedge clk) begin
    power_entry_q <= stage_entry[{power_count_q[1:0], power_count_q[3:2]}];
    power_entry_count_q <= power_count_q;
  end

  // squares as carry-save pairs
  logic [30:0] square_i_sum;
  logic [30:0] square_i_carry;
  logic [30:0] square_q_sum;
  logic [30:0] square_q_carry;
  logic [30:0] square_i_sum_q;
  logic [30:0] square_i_carry_q;
  logic [30:0] square_q_sum_q;
  logic [30:0] square_q_carry_q;
  logic        square_valid_q;
  logic [3:0]  square_count_q;

  pic_square #(
    .WIDTH(16)
  ) square_in_phase (
    .value(power_entry_q[15:0]),
    .sum  (square_i_sum),
    .carry(square_i_carry)
  );

  pic_square #(
    .WIDTH(16)
  ) square_quadrature (
    .value(power_entry_q[31:16]),
    .sum  (square_q_sum),
    .carry(square_q_carry)
  );

  always_ff @(posedge clk) begin
    square_i_sum_q <= square_i_sum;
    square_i_carry_q <= square_i_carry;
    square_q_sum_q <= square_q_sum;
    square_q_carry_q <= square_q_carry;
    square_count_q <= power_entry_count_q;
  end

  // hI^2 + hQ^2
  // A square's rows hold no negative terms, so each pair adds up to the square without a wrap.
  logic [31:0] square_total_sum;
  logic [31:0] square_total_carry;
  logic [31:0] square_total;
  logic [31:0] square_sum_q;
  logic        square_sum_valid_q;
  logic [3:0]  square_sum_count_q;

  pic_carry_save #(
    .ROWS (4),
    .WIDTH(32)
  ) square_total_rows (
    .rows ({32'(square_q_carry_q), 32'(square_q_sum_q), 32'(square_i_carry_q), 32'(square_i_sum_q)}),
    .sum  (square_total_sum),
    .carry(square_total_carry)
  );

  pic_adder #(
    .WIDTH(32)
  ) square_total_adder (
    .a  (square_total_sum),
    .b  (square_total_carry),
    .sum(square_total)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_total;
    square_sum_count_q <= square_count_q;
  end

  // sum over antennas
  logic [33:0] power_total;
  logic [33:0] power_sum_q;
  logic        sum_done_q;
  logic [1:0]  sum_layer_q;
  logic [22:0] power_rounded;

  pic_adder #(
    .WIDTH(34)
  ) power_adder (
    .a  ((square_sum_count_q[1:0] == 2'd0) ? 34'd0 : power_sum_q),
    .b  (34'(square_sum_q)),
    .sum(power_total)
  );

  always_ff @(posedge clk) begin
    if (square_sum_valid_q) begin
      power_sum_q <= power_total;
    end
    sum_layer_q <= square_sum_count_q[3:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_entry_valid_q <= 1'b0;
      square_valid_q <= 1'b0;
      square_sum_valid_q <= 1'b0;
      sum_done_q <= 1'b0;
    end else begin
      power_entry_valid_q <= power_active_q & ~stage_valid;
      square_valid_q <= power_entry_valid_q & ~stage_valid;
      square_sum_valid_q <= square_valid_q & ~stage_valid;
      sum_done_q <= square_sum_valid_q & (square_sum_count_q[1:0] == 2'd3) & ~stage_valid;
    end
  end

  // p_l into power_next
  assign power_rounded = 23'((power_sum_q + 34'd1024) >> 11);

  // Decoded per layer, because Yosys's SystemVerilog reader loses bits of a part-select write with a
  // variable base.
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

  // TONE LOAD
  // Steps count the cycles from tone_load. Tone loads are at least 13 cycles apart, so one tone's
  // steps end before the next tone's begin.
  logic [LAYERS-1:0][7:0] variance_q;
  logic [15:0]            tone_power_q [LAYERS];  // p_l of the RB of the last loaded tone
  logic [3:0]             tone_step_q;            // 0 when idle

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

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_step_q <= '0;
    end else if (tone_load) begin
      tone_step_q <= 4'd1;
    end else if (tone_step_q != '0) begin
      tone_step_q <= (tone_step_q == 4'd12) ? 4'd0 : tone_step_q + 4'd1;
    end
  end

  // INTERFERENCE PRODUCTS
  // One multiplier forms v_m p_m for m = 1, 2, 3, 0 in steps 0 to 3. Step 0 is the tone_load cycle
  // and takes the ports, since the tone registers load in that cycle.
  logic [1:0]        weight_layer;
  logic              weight_active;
  logic [1:0]        weight_layer_q;   // layer of steps 1 to 3
  logic              weight_active_q;
  logic [7:0]        weight_variance;
  logic [14:0]       weight_power;
  logic [22:0]       weight_sum;
  logic [22:0]       weight_carry;
  logic [22:0]       weight_total;
  logic [22:0]       weighted_q [LAYERS];  // v_m p_m

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_active_q <= 1'b0;
      weight_layer_q <= '0;
    end else if (tone_load) begin
      weight_active_q <= 1'b1;
      weight_layer_q <= 2'd2;
    end else if (weight_active_q) begin
      weight_active_q <= weight_layer_q != 2'd0;
      weight_layer_q <= weight_layer_q + 2'd1;
    end
  end

  assign weight_layer = tone_load ? 2'd1 : weight_layer_q;
  assign weight_active = tone_load || weight_active_q;

  always_comb begin
    if (tone_load) begin
      weight_variance = variance[15:8];
      weight_power = tone_rb_first ? power_next[30:16] : tone_power_q[1][14:0];
    end else begin
      weight_variance = variance_q[weight_layer];
      weight_power = tone_power_q[weight_layer][14:0];
    end
  end

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (9),
    .WIDTH             (23)
  ) weight_product (
    .multiplicand({1'b0, weight_power}),
    .multiplier  ({1'b0, weight_variance}),
    .sum         (weight_sum),
    .carry       (weight_carry)
  );

  pic_adder #(
    .WIDTH  (23),
    .SECTION(4)
  ) weight_adder (
    .a  (weight_sum),
    .b  (weight_carry),
    .sum(weight_total)
  );

  always_ff @(posedge clk) begin
    for (int m = 0; m < LAYERS; m++) begin
      if (weight_active && weight_layer == 2'(m)) begin
        weighted_q[m] <= weight_total;
      end
    end
  end

  // DENOMINATORS
  // Steps 3 to 10 form I_l for d_0 to d_3, then n_0 to n_3. Steps 4 to 11 add N_l, and p_l for d_l,
  // and feed the reciprocal in steps 5 to 12. The d_l go first, because the result beats may read them
  // from cycle 15 after tone_load, while the SINR is read from cycle 18. Noise is taken in step 3.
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

  // The SINR products run up to step 18, after the next tone may have loaded its p_l, so they take a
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
    end else if (tone_step_q == 4'd2) begin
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
  // come in steps 15 to 18, after this tone's last estimate in step 14 and before the next tone's
  // first in step 20 at the earliest.
  logic        recip_valid;
  logic [15:0] recip_mantissa;
  logic [4:0]  recip_exponent;
  logic [2:0]  result_count_q;  // 0-3 d_l, 4-7 n_l
  logic        sinr_select;
  logic [30:0] sinr_product;

  assign sinr_select = recip_valid & result_count_q[2];

  pic_recip reciprocal (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (denominator_valid_q),
    .value               (26'(denominator_q)),
    .out_valid           (recip_valid),
    .mantissa            (recip_mantissa),
    .exponent            (recip_exponent),
    .product_select      (sinr_select),
    .product_multiplicand(recip_mantissa),
    .product_multiplier  (sinr_power_q[result_count_q[1:0]]),
    .product             (sinr_product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_count_q <= '0;
    end else if (recip_valid) begin
      result_count_q <= result_count_q + 3'd1;
    end
  end

  // TONE SLOTS
  // Written decoded, for the same reason as power_next.
  logic [15:0] slot_mantissa_q [SLOTS][LAYERS];
  logic [4:0]  slot_exponent_q [SLOTS][LAYERS];
  logic [15:0] slot_sinr_q [SLOTS][LAYERS];
  logic [1:0]  write_slot_q;
  logic [1:0]  read_slot_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (recip_valid && !result_count_q[2] && write_slot_q == 2'(s) && result_count_q[1:0] == 2'(l)) begin
          slot_mantissa_q[s][l] <= recip_mantissa;
          slot_exponent_q[s][l] <= recip_exponent;
        end
      end
    end
  end

  // SINR
  logic [4:0]  sinr_exponent_q;
  logic [1:0]  sinr_layer_q;
  logic        sinr_valid_q;
  logic [4:0]  sinr_product_exponent_q;
  logic [1:0]  sinr_product_layer_q;
  logic        sinr_product_valid_q;
  logic [31:0] sinr_rounded;

  always_ff @(posedge clk) begin
    sinr_exponent_q <= recip_exponent;
    sinr_layer_q <= result_count_q[1:0];
    sinr_product_exponent_q <= sinr_exponent_q;
    sinr_product_layer_q <= sinr_layer_q;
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

  assign sinr_rounded = ((32'(sinr_product) >> (6'd7 + 6'(sinr_product_exponent_q))) + 32'd1) >> 1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (sinr_product_valid_q && write_slot_q == 2'(s) && sinr_product_layer_q == 2'(l)) begin
          slot_sinr_q[s][l] <= (sinr_rounded > 32'd65535) ? 16'hffff : sinr_rounded[15:0];
        end
      end
    end
  end

  // The SINR of n_3 is the tone's last write.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= '0;
    end else if (sinr_product_valid_q && sinr_product_layer_q == 2'd3) begin
      write_slot_q <= (write_slot_q == 2'(SLOTS - 1)) ? 2'd0 : write_slot_q + 2'd1;
    end
  end

  // MATCHED FILTER CAPTURE
  logic [31:0] matched_q [LAYERS];  // z16_l, I in 15:0
  logic [1:0]  beat_slot_q;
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
      read_slot_q <= '0;
      beat_active_q <= 1'b0;
      beat_count_q <= '0;
    end else if (z_valid) begin
      read_slot_q <= (read_slot_q == 2'(SLOTS - 1)) ? 2'd0 : read_slot_q + 2'd1;
      beat_active_q <= 1'b1;
      beat_count_q <= '0;
    end else if (beat_active_q) begin
      beat_active_q <= beat_count_q != 2'd3;
      beat_count_q <= beat_count_q + 2'd1;
    end
  end

  // OPERANDS
  logic [31:0] operand_matched_q;
  logic [15:0] operand_mantissa_q;
  logic [4:0]  operand_exponent_q;
  logic [1:0]  operand_layer_q;
  logic        operand_valid_q;

  always_ff @(posedge clk) begin
    operand_matched_q <= matched_q[beat_count_q];
    operand_mantissa_q <= slot_mantissa_q[beat_slot_q][beat_count_q];
    operand_exponent_q <= slot_exponent_q[beat_slot_q][beat_count_q];
    operand_layer_q <= beat_count_q;
  end

  // RESULT PRODUCTS
  // z16 r as carry-save pairs, z16 recoded
  logic [32:0] product_i_sum;
  logic [32:0] product_i_carry;
  logic [32:0] product_q_sum;
  logic [32:0] product_q_carry;
  logic [32:0] product_i_sum_q;
  logic [32:0] product_i_carry_q;
  logic [32:0] product_q_sum_q;
  logic [32:0] product_q_carry_q;
  logic [4:0]  product_exponent_q;
  logic [1:0]  product_layer_q;
  logic        product_valid_q;

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (33)
  ) product_in_phase (
    .multiplicand({1'b0, operand_mantissa_q}),
    .multiplier  (operand_matched_q[15:0]),
    .sum         (product_i_sum),
    .carry       (product_i_carry)
  );

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (33)
  ) product_quadrature (
    .multiplicand({1'b0, operand_mantissa_q}),
    .multiplier  (operand_matched_q[31:16]),
    .sum         (product_q_sum),
    .carry       (product_q_carry)
  );

  always_ff @(posedge clk) begin
    product_i_sum_q <= product_i_sum;
    product_i_carry_q <= product_i_carry;
    product_q_sum_q <= product_q_sum;
    product_q_carry_q <= product_q_carry;
    product_exponent_q <= operand_exponent_q;
    product_layer_q <= operand_layer_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= beat_active_q;
      product_valid_q <= operand_valid_q;
    end
  end

  // full products
  // The rounding half of 2^(5 + k) joins the sum here, one column wider than the product, so the beat
  // stage only shifts and saturates.
  logic [32:0]        product_half;
  logic [32:0]        total_i_sum;
  logic [32:0]        total_i_carry;
  logic [32:0]        total_q_sum;
  logic [32:0]        total_q_carry;
  logic [32:0]        total_i;
  logic [32:0]        total_q;
  logic signed [32:0] product_i_q;
  logic signed [32:0] product_q_q;
  logic [4:0]         full_exponent_q;
  logic [1:0]         full_layer_q;
  logic               full_valid_q;

  assign product_half = 33'd1 << (5'd4 + product_exponent_q);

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
    full_exponent_q <= product_exponent_q;
    full_layer_q <= product_layer_q;
  end

  // BEAT
  function automatic logic [15:0] shift_saturate(input logic signed [32:0] value, input logic [4:0] shift);
    logic signed [32:0] shifted;

    shifted = value >>> shift;
    if (shifted > 33'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -33'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    beat_data[15:0] <= shift_saturate(product_i_q, 5'd5 + full_exponent_q);
    beat_data[31:16] <= shift_saturate(product_q_q, 5'd5 + full_exponent_q);
    beat_data[47:32] <= slot_sinr_q[beat_slot_q][full_layer_q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full_valid_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      full_valid_q <= product_valid_q;
      beat_valid <= full_valid_q;
    end
  end

endmodule
