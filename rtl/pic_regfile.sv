// Register file of the current channel matrix, tone vector, soft means, residuals and channel powers.
module pic_regfile #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // READ PORTS
  // Addresses arrive one cycle ahead of the read and are held in local flops beside the muxes.
  input  logic [2:0]           own_row,        // own port of lane l reads entry 4 row + l
  input  logic [1:0]           y_antenna,      // B0 reads entry 16 + antenna
  input  logic [1:0]           e_antenna,      // B1 reads entry 24 + antenna
  output logic [LANES*32-1:0]  own_data,
  output logic [31:0]          y_data,
  output logic [31:0]          e_data,

  // WRITE PORTS
  // Controls and data arrive in the cycle before the entry loads.
  input  logic [2:0]           write_enable,
  input  logic [14:0]          write_address,  // port p in bits 5p+4:5p
  input  logic [95:0]          write_data,     // port p in bits 32p+31:32p
  input  logic                 write_sum,      // W0 takes the cross-lane sum instead of its data
  input  logic [71:0]          sum             // I in 35:0, Q in 71:36, loaded with the W0 flops
);

  // ENTRIES
  logic [31:0] entry_q [32];

  // READ ADDRESS FLOPS
  logic [2:0] read_address_q [LANES];
  logic [1:0] y_address_q;
  logic [1:0] e_address_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      read_address_q[lane] <= own_row;
    y_address_q <= y_antenna;
    e_address_q <= e_antenna;
  end

  // OWN PORTS
  // A lane only ever reads its own column of H, its s and its p, so each own port is a six-way mux.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_own
    always_comb begin
      case (read_address_q[lane])
        3'd0: own_data[32*lane +: 32] = entry_q[lane];
        3'd1: own_data[32*lane +: 32] = entry_q[4 + lane];
        3'd2: own_data[32*lane +: 32] = entry_q[8 + lane];
        3'd3: own_data[32*lane +: 32] = entry_q[12 + lane];
        3'd5: own_data[32*lane +: 32] = entry_q[20 + lane];
        default: own_data[32*lane +: 32] = {16'd0, entry_q[28 + lane][15:0]};
      endcase
    end
  end

  // BROADCAST PORTS
  assign y_data = entry_q[16 + 32'(y_address_q)];
  assign e_data = entry_q[24 + 32'(e_address_q)];

  // WRITE PORT FLOPS
  logic [2:0]  write_enable_q;
  logic [4:0]  write_address_q [3];
  logic [31:0] write_data_q [3];
  logic        write_sum_q;

  always_ff @(posedge clk) begin
    if (rst)
      write_enable_q <= '0;
    else
      write_enable_q <= write_enable;
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      write_address_q[port] <= write_address[5*port +: 5];
      write_data_q[port] <= write_data[32*port +: 32];
    end
    write_sum_q <= write_sum;
  end

  // W0 ROUNDING
  function automatic logic [15:0] round_saturate(input logic [35:0] value);
    logic [24:0] shifted;

    shifted = 25'((value + 36'd1024) >> 11);
    if (shifted[24:15] == '0 || shifted[24:15] == '1)
      return shifted[15:0];
    else if (shifted[24])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  logic [31:0] port_value [3];

  assign port_value[0] = write_sum_q ? {round_saturate(sum[71:36]), round_saturate(sum[35:0])} :
                                       write_data_q[0];
  assign port_value[1] = write_data_q[1];
  assign port_value[2] = write_data_q[2];

  // ENTRY LOADS
  // Every entry has exactly one writing port in the frame table: H entry i on port i mod 3, y and p_0
  // on W1, s on W2, e and p_1 to p_3 on W0. Only that port is decoded, so an entry has no data mux.
  // The p entries keep bits 15:0 alone. A power's upper half is always written as zero, so the own ports
  // return zero there.
  function automatic int writer(input int entry);
    if (entry < 16)
      return entry % 3;
    else if (entry < 20)
      return 1;
    else if (entry < 24)
      return 2;
    else if (entry == 28)
      return 1;
    else
      return 0;
  endfunction

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    localparam int PORT = writer(entry);
    localparam int WIDTH = (entry < 28) ? 32 : 16;

    always_ff @(posedge clk) begin
      if (write_enable_q[PORT] && (write_address_q[PORT] == 5'(entry)))
        entry_q[entry][WIDTH-1:0] <= port_value[PORT][WIDTH-1:0];
    end
  end

endmodule
