// One bit of the ID register's revision field, held as a tie cell that a metal change can swap.
module pic_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
