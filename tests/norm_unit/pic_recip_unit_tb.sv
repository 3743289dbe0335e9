`timescale 1ns/1ps

// Unit testbench of the reciprocal, one value a cycle, against the model's recip.
module pic_recip_unit_tb;

  localparam int MAX_VALUES = 65536;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [25:0] value = 26'd1;
  logic        exponent_valid;
  logic [4:0]  exponent;
  logic        out_valid;
  logic [15:0] mantissa;
  logic [30:0] product;

  pic_recip dut (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (in_valid),
    .value               (value),
    .exponent_valid      (exponent_valid),
    .exponent            (exponent),
    .out_valid           (out_valid),
    .mantissa            (mantissa),
    .product_select      (1'b0),
    .product_multiplicand(16'd0),
    .product_multiplier  (15'd0),
    .product             (product)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  int          count = 0;
  logic [25:0] values [MAX_VALUES];
  logic [15:0] expected_mantissa [MAX_VALUES];
  logic [4:0]  expected_exponent [MAX_VALUES];

  initial begin
    string path;
    int    file;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("recip_unit: FAIL no +vectors= given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("recip_unit: FAIL cannot open %s", path);
      $finish;
    end
    while (count < MAX_VALUES &&
           $fscanf(file, "%h %h %h", values[count], expected_mantissa[count], expected_exponent[count]) == 3) begin
      count++;
    end
    $fclose(file);
    if (count < 32768) begin
      $display("recip_unit: FAIL only %0d vectors in %s", count, path);
      $finish;
    end
  end

  // DRIVE AND CHECK
  int next_in = 0;
  int next_exponent = 0;
  int next_out = 0;
  int errors = 0;
  int m16_checked = 0;
  int drain = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      if (exponent_valid) begin
        if (exponent !== expected_exponent[next_exponent]) begin
          errors++;
          if (errors <= 10) begin
            $display("recip_unit: X = %0d gives k = %0d, model %0d", values[next_exponent], exponent,
                     expected_exponent[next_exponent]);
          end
        end
        next_exponent++;
      end
      if (out_valid) begin
        if (mantissa !== expected_mantissa[next_out]) begin
          errors++;
          if (errors <= 10) begin
            $display("recip_unit: X = %0d gives r = %0d, model %0d", values[next_out], mantissa,
                     expected_mantissa[next_out]);
          end
        end
        if (next_out < 32768 && values[next_out] == 26'(32768 + next_out)) begin
          m16_checked++;
        end
        next_out++;
      end
      in_valid = next_in < count;
      if (next_in < count) begin
        value = values[next_in];
        next_in++;
      end
      if (next_out == count) begin
        if (errors == 0 && next_exponent == count) begin
          $display("recip_unit: PASS %0d values, %0d of them m16", count, m16_checked);
        end else begin
          $display("recip_unit: FAIL %0d errors in %0d values", errors, count);
        end
        $finish;
      end
      if (next_in == count) begin
        drain++;
      end
      if (drain > 20) begin
        $display("recip_unit: FAIL %0d of %0d results", next_out, count);
        $finish;
      end
    end
  end

endmodule
