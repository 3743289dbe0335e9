// Complex multiply-accumulate lane of one layer.
module pic_lane (
  input  logic        clk,
  input  logic [31:0] own_data,         // own read port
  input  logic [31:0] broadcast_data,   // B1 read port
  // Controls arrive one cycle before their stage and are held in local flops.
  input  logic        x_broadcast,      // t+1: X from B1 (C slots), else from the own port
  input  logic        y_broadcast,      // t+1: Y from B1 (B slots), else from a hold
  input  logic        y_hold,           // t+1: hold that gives Y
  input  logic        hold_load,        // the own operand goes into a hold
  input  logic        hold_index,
  input  logic [1:0]  mode,             // t+3: 0 X Y, 1 conj(X) Y, 2 X conj(Y)
  input  logic        z_load,           // t+4
  input  logic        z_add,            // t+4
  output logic [65:0] product,          // I in 32:0, Q in 65:33, valid in t+4
  output logic [71:0] z                 // I in 35:0, Q in 71:36
);

  // CONTROL FLOPS
  logic       x_broadcast_q;
  logic       y_broadcast_q;
  logic       y_hold_q;
  logic       hold_load_q;
  logic       hold_index_q;
  logic       z_load_q;
  logic       z_add_q;

  always_ff @(posedge clk) begin
    x_broadcast_q <= x_broadcast;
    y_broadcast_q <= y_broadcast;
    y_hold_q <= y_hold;
    hold_load_q <= hold_load;
    hold_index_q <= hold_index;
    z_load_q <= z_load;
    z_add_q <= z_add;
  end

  // OPERAND FLOPS
  logic [31:0] own_operand_q;
  logic [31:0] broadcast_operand_q;
  logic [31:0] hold_q [2];

  always_ff @(posedge clk) begin
    own_operand_q <= own_data;
    broadcast_operand_q <= broadcast_data;
  end

  // The hold loads one cycle after its read, because the C slot of cycle 7 still takes the old soft
  // mean from it in cycle 8.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (hold_load_q && (hold_index_q == 1'(index)))
        hold_q[index] <= own_operand_q;
  end

  // OPERAND SELECT
  logic [31:0] x;
  logic [31:0] y;

  assign x = x_broadcast_q ? broadcast_operand_q : own_operand_q;
  assign y = y_broadcast_q ? broadcast_operand_q : hold_q[y_hold_q];

  // MULTIPLIERS
  // X = a + jb and Y = c + jd give ac, bd, ad and bc. Y is the Booth-recoded operand.
  logic [31:0] ac_sum;
  logic [31:0] ac_carry;
  logic [31:0] bd_sum;
  logic [31:0] bd_carry;
  logic [31:0] ad_sum;
  logic [31:0] ad_carry;
  logic [31:0] bc_sum;
  logic [31:0] bc_carry;

  pic_booth_mult ac_mult (
    .clk         (clk),
    .multiplicand(x[15:0]),
    .multiplier  (y[15:0]),
    .sum         (ac_sum),
    .carry       (ac_carry)
  );

  pic_booth_mult bd_mult (
    .clk         (clk),
    .multiplicand(x[31:16]),
    .multiplier  (y[31:16]),
    .sum         (bd_sum),
    .carry       (bd_carry)
  );

  pic_booth_mult ad_mult (
    .clk         (clk),
    .multiplicand(x[15:0]),
    .multiplier  (y[31:16]),
    .sum         (ad_sum),
    .carry       (ad_carry)
  );

  pic_booth_mult bc_mult (
    .clk         (clk),
    .multiplicand(x[31:16]),
    .multiplier  (y[15:0]),
    .sum         (bc_sum),
    .carry       (bc_carry)
  );

  // OVERFLOW CORNER
  // The carry-save pairs are mod 2^32, which holds every sum and difference of two products but one:
  // all four parts at -32768 make a sum of +2^31. That case is flagged here and clears the sign at t+3.
  logic corner_first_q;
  logic corner_second_q;

  always_ff @(posedge clk) begin
    corner_first_q <= (x == 32'h8000_8000) && (y == 32'h8000_8000);
    corner_second_q <= corner_first_q;
  end

  // COMPLEX COMBINE
  // Each part is a 4:2 compression of two carry-save pairs and one two-operand add. A subtracted pair
  // is inverted, and its +2 enters as the carry into column 0 and bit 0 of the shifted carry word.
  logic        negate_bd_q;
  logic        negate_ad_q;
  logic        negate_bc_q;
  logic        real_constant;
  logic        imag_constant;
  logic [31:0] real_sum;
  logic [31:0] real_carry;
  logic [32:0] real_lateral;
  logic [31:0] imag_sum;
  logic [31:0] imag_carry;
  logic [32:0] imag_lateral;
  logic [31:0] real_wrapped;
  logic [31:0] imag_wrapped;
  logic [65:0] product_q;

  always_ff @(posedge clk) begin
    negate_bd_q <= mode == 2'd0;
    negate_bc_q <= mode == 2'd1;
    negate_ad_q <= mode == 2'd2;
  end

  assign real_constant = negate_bd_q;
  assign imag_constant = negate_ad_q | negate_bc_q;
  assign real_lateral[0] = real_constant;
  assign imag_lateral[0] = imag_constant;

  for (genvar column = 0; column < 32; column++) begin : g_combine
    pic_compress_4to2 real_compressor (
      .a        (ac_sum[column]),
      .b        (ac_carry[column]),
      .c        (bd_sum[column] ^ negate_bd_q),
      .d        (bd_carry[column] ^ negate_bd_q),
      .carry_in (real_lateral[column]),
      .sum      (real_sum[column]),
      .carry    (real_carry[column]),
      .carry_out(real_lateral[column+1])
    );

    pic_compress_4to2 imag_compressor (
      .a        (ad_sum[column] ^ negate_ad_q),
      .b        (ad_carry[column] ^ negate_ad_q),
      .c        (bc_sum[column] ^ negate_bc_q),
      .d        (bc_carry[column] ^ negate_bc_q),
      .carry_in (imag_lateral[column]),
      .sum      (imag_sum[column]),
      .carry    (imag_carry[column]),
      .carry_out(imag_lateral[column+1])
    );
  end

  pic_adder real_adder (
    .a  (real_sum),
    .b  ({real_carry[30:0], real_constant}),
    .sum(real_wrapped)
  );

  pic_adder imag_adder (
    .a  (imag_sum),
    .b  ({imag_carry[30:0], imag_constant}),
    .sum(imag_wrapped)
  );

  always_ff @(posedge clk) begin
    product_q <= {imag_wrapped[31] & ~corner_second_q, imag_wrapped,
                  real_wrapped[31] & ~corner_second_q, real_wrapped};
  end

  assign product = product_q;

  // ACCUMULATOR
  logic [71:0] z_q;
  logic [35:0] product_real;
  logic [35:0] product_imag;

  assign product_real = {{3{product_q[32]}}, product_q[32:0]};
  assign product_imag = {{3{product_q[65]}}, product_q[65:33]};

  always_ff @(posedge clk) begin
    if (z_load_q)
      z_q <= {product_imag, product_real};
    else if (z_add_q)
      z_q <= {z_q[71:36] + product_imag, z_q[35:0] + product_real};
  end

  assign z = z_q;

endmodule
