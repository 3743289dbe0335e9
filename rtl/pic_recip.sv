// Pipelined reciprocal from a 256-entry seed table and one Newton-Raphson step.
module pic_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [25:0] value,           // X >= 1
  output logic        exponent_valid,  // one cycle after in_valid
  output logic [4:0]  exponent,        // k
  output logic        out_valid,       // six cycles after in_valid
  output logic [15:0] mantissa,        // r
  // spare product on the estimate multiplier
  input  logic        product_select,
  input  logic [15:0] product_multiplicand,
  input  logic [14:0] product_multiplier,
  output logic [30:0] product          // two cycles after product_select
);

  localparam int RECIP_LATENCY = 6;

  // SEED TABLE
  // T[i] = 2^25 / (513 + 2i) rounded half up, built at elaboration.
  function automatic logic [4095:0] seed_table();
    for (int i = 0; i < 256; i++) begin
      seed_table[16*i +: 16] = 16'(((1 << 26) + 513 + 2 * i) / (2 * (513 + 2 * i)));
    end
  endfunction

  localparam logic [4095:0] SEED = seed_table();

  // VALID PIPELINE
  logic [RECIP_LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[RECIP_LATENCY-2:0], in_valid};
    end
  end

  assign exponent_valid = valid_q[0];
  assign out_valid = valid_q[RECIP_LATENCY-1];

  // NORMALIZE
  // The exponent leaves here, and the caller keeps it with the layer, so it does not ride the pipeline.
  logic [4:0]  lead;
  logic [14:0] normalized;  // m[24:10]
  logic [14:0] normal_fraction_q;

  always_comb begin
    lead = '0;
    for (int b = 1; b < 26; b++) begin
      if (value[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign normalized = 15'((value << (5'd25 - lead)) >> 10);

  always_ff @(posedge clk) begin
    exponent <= lead;
    normal_fraction_q <= normalized;
  end

  // SEED LOOKUP
  logic [15:0] seed_q;
  logic [14:0] seed_fraction_q;  // m16 without its leading one

  always_ff @(posedge clk) begin
    seed_q <= SEED[16*normal_fraction_q[14:7] +: 16];
    seed_fraction_q <= normal_fraction_q;
  end

  // ESTIMATE
  // t = m16 T lies within 2^22 of 2^31 for every table entry, so its low 23 bits, read as a signed
  // number, are exactly t - 2^31. The multiplier is built 31 columns wide, so that a caller can use it
  // for its own 16 x 15 product in a cycle without a reciprocal in this stage. The later stages then
  // run on that product and load the outputs with a value that no out_valid marks.
  logic [16:0] estimate_multiplicand;
  logic [16:0] estimate_multiplier;
  logic [30:0] estimate_sum;
  logic [30:0] estimate_carry;
  logic [30:0] estimate_sum_q;
  logic [30:0] estimate_carry_q;
  logic [15:0] estimate_seed_q;

  assign estimate_multiplicand = product_select ? {1'b0, product_multiplicand} : {2'b01, seed_fraction_q};
  assign estimate_multiplier = product_select ? {2'b00, product_multiplier} : {1'b0, seed_q};

  pic_multiplier #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH  (17),
    .WIDTH             (31)
  ) estimate_product (
    .multiplicand(estimate_multiplicand),
    .multiplier  (estimate_multiplier),
    .sum         (estimate_sum),
    .carry       (estimate_carry)
  );

  always_ff @(posedge clk) begin
    estimate_sum_q <= estimate_sum;
    estimate_carry_q <= estimate_carry;
    estimate_seed_q <= seed_q;
  end

  logic [30:0] estimate;
  logic [30:0] estimate_q;
  logic [15:0] deviation_seed_q;

  pic_adder #(
    .WIDTH(31)
  ) estimate_adder (
    .a  (estimate_sum_q),
    .b  (estimate_carry_q),
    .sum(estimate)
  );

  always_ff @(posedge clk) begin
    estimate_q <= estimate;
    deviation_seed_q <= estimate_seed_q;
  end

  assign product = estimate_q;

  // REFINE
  // r = rnd(T (2^32 - t), 31) = bits 47:31 of T 2^31 + 2^30 + T (2^31 - t). The deviation t - 2^31 is
  // recoded with every Booth digit negated, so the tree forms T (2^31 - t) directly, and T 2^31 + 2^30
  // shares one row with the digit signs, which sit in columns 0 to 22. The sum stays within 2^47.
  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 2;

  function automatic logic [47:0] sign_constant();
    logic [47:0] total;

    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (48'd1 << (17 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [47:0] SIGN_CONSTANT = sign_constant();

  logic [24:0]            deviation_padded;
  logic [DIGITS-1:0]      digit_negative;
  logic [DIGITS-1:0]      digit_one;
  logic [DIGITS-1:0]      digit_two;
  logic [17:0]            seed_single;
  logic [17:0]            seed_double;
  logic [ROWS-1:0][47:0]  refine_rows;
  logic [47:0]            seed_row;
  logic [47:0]            refine_sum;
  logic [47:0]            refine_carry;
  logic [47:0]            refine_sum_q;
  logic [47:0]            refine_carry_q;

  assign deviation_padded = {estimate_q[22], estimate_q[22:0], 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_recode
    logic high;
    logic middle;
    logic low;

    assign high = deviation_padded[2*i+2];
    assign middle = deviation_padded[2*i+1];
    assign low = deviation_padded[2*i];
    assign digit_negative[i] = ~high;
    assign digit_one[i] = middle ^ low;
    assign digit_two[i] = (~high & middle & low) | (high & ~middle & ~low);
  end

  assign seed_single = {2'b00, deviation_seed_q};
  assign seed_double = {1'b0, deviation_seed_q, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [17:0] partial;

    assign partial = ((seed_single & {18{digit_one[i]}}) | (seed_double & {18{digit_two[i]}})) ^
                     {18{digit_negative[i]}};
    assign refine_rows[i] = 48'({~partial[17], partial[16:0]}) << (2 * i);
  end

  always_comb begin
    seed_row = (48'(deviation_seed_q) << 31) | (48'd1 << 30);
    for (int i = 0; i < DIGITS; i++) begin
      seed_row[2*i] = digit_negative[i];
    end
  end

  assign refine_rows[DIGITS] = seed_row;
  assign refine_rows[DIGITS+1] = SIGN_CONSTANT;

  pic_carry_save #(
    .ROWS (ROWS),
    .WIDTH(48)
  ) refine_tree (
    .rows (refine_rows),
    .sum  (refine_sum),
    .carry(refine_carry)
  );

  always_ff @(posedge clk) begin
    refine_sum_q <= refine_sum;
    refine_carry_q <= refine_carry;
  end

  // ROUND
  // Columns 30:0 only produce their carry into column 31, but every one of them takes part, because
  // X = 2^k depends on it. Sections of eight select their carry as in the adders, and only the
  // sections of columns 47:31 also select a sum.
  localparam int LOW = 31;
  localparam int SECTIONS = 7;  // four below column 31, then 8, 8 and 1 columns

  logic [SECTIONS:0] section_carry;
  logic [16:0]       refined;

  assign section_carry[0] = 1'b0;

  for (genvar s = 0; s < SECTIONS; s++) begin : g_section
    localparam int BASE = (s < 4) ? 8 * s : LOW + 8 * (s - 4);
    localparam int TOP = (s < 3) ? BASE + 8 : (s == 3) ? LOW : (BASE + 8 < 48) ? BASE + 8 : 48;
    localparam int BITS = TOP - BASE;

    logic [BITS:0] total_zero;
    logic [BITS:0] total_one;

    assign total_zero = {1'b0, refine_sum_q[BASE +: BITS]} + {1'b0, refine_carry_q[BASE +: BITS]};
    assign total_one = {1'b0, refine_sum_q[BASE +: BITS]} + {1'b0, refine_carry_q[BASE +: BITS]} + (BITS + 1)'(1);

    if (s < 4) begin : g_carry
      (* keep *) logic carry_zero;
      (* keep *) logic carry_one;

      assign carry_zero = total_zero[BITS];
      assign carry_one = total_one[BITS];
      assign section_carry[s+1] = section_carry[s] ? carry_one : carry_zero;
    end else begin : g_sum
      (* keep *) logic [BITS:0] sum_zero;
      (* keep *) logic [BITS:0] sum_one;

      assign sum_zero = total_zero;
      assign sum_one = total_one;
      assign section_carry[s+1] = section_carry[s] ? sum_one[BITS] : sum_zero[BITS];
      assign refined[BASE-LOW +: BITS] = section_carry[s] ? sum_one[BITS-1:0] : sum_zero[BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    mantissa <= refined[16] ? 16'hffff : refined[15:0];
  end

endmodule
