// Loader of the tone and channel links into the tone buffers and the channel SRAM slots.
module pic_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         configured,
  input  logic         tone_valid,
  input  logic [127:0] tone_data,
  output logic         tone_ready,          // registered, gated by the reset outside
  input  logic         chan_valid,
  input  logic [127:0] chan_data,
  output logic         chan_ready,          // registered, gated by the reset outside
  output logic         tone_write,
  output logic         tone_write_buffer,
  output logic [7:0]   tone_write_address,
  output logic [127:0] tone_write_data,
  output logic         chan_write_request,
  output logic         chan_write_slot,
  output logic [3:0]   chan_write_rb,
  output logic [511:0] chan_write_word,     // row a in bits 128a+127:128a
  input  logic         chan_write_grant,    // same cycle as the request
  output logic [1:0]   tone_full,           // all 192 tones of the buffer's window are written
  output logic [1:0]   chan_full,           // all 64 channel beats of the slot's window are in
  input  logic [1:0]   buffer_release,      // pulse: the window in that buffer and slot is done
  output logic         loading
);

  localparam int TONES = 192;
  localparam int RBS = 16;

  // TONE LINK
  logic         tone_ready_q;
  logic         tone_accept;
  logic [7:0]   tone_index_q;
  logic         tone_buffer_q;
  logic [1:0]   tone_full_q;
  logic [7:0]   tone_index_next;
  logic         tone_buffer_next;
  logic [1:0]   tone_full_next;
  logic         tone_last_written;

  assign tone_accept = tone_valid & tone_ready_q;

  always_comb begin
    tone_index_next = tone_index_q;
    tone_buffer_next = tone_buffer_q;
    if (tone_accept) begin
      if (tone_index_q == 8'(TONES - 1)) begin
        tone_index_next = '0;
        tone_buffer_next = ~tone_buffer_q;
      end else begin
        tone_index_next = tone_index_q + 8'd1;
      end
    end
  end

  // TONE WRITE
  // The beat goes to the SRAM from registers in the cycle after it moves. The data register loads every
  // cycle, because only the write pulse gives it meaning.
  logic         tone_write_q;
  logic         tone_write_buffer_q;
  logic [7:0]   tone_write_address_q;
  logic [127:0] tone_write_data_q;

  always_ff @(posedge clk) begin
    tone_write_buffer_q <= tone_buffer_q;
    tone_write_address_q <= tone_index_q;
    tone_write_data_q <= tone_data;
  end

  assign tone_last_written = tone_write_q && (tone_write_address_q == 8'(TONES - 1));

  always_comb begin
    tone_full_next = tone_full_q & ~buffer_release;
    if (tone_last_written)
      tone_full_next[tone_write_buffer_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_ready_q <= 1'b0;
      tone_index_q <= '0;
      tone_buffer_q <= 1'b0;
      tone_full_q <= '0;
      tone_write_q <= 1'b0;
    end else begin
      tone_ready_q <= configured & ~tone_full_next[tone_buffer_next];
      tone_index_q <= tone_index_next;
      tone_buffer_q <= tone_buffer_next;
      tone_full_q <= tone_full_next;
      tone_write_q <= tone_accept;
    end
  end

  assign tone_ready = tone_ready_q;
  assign tone_write = tone_write_q;
  assign tone_write_buffer = tone_write_buffer_q;
  assign tone_write_address = tone_write_address_q;
  assign tone_write_data = tone_write_data_q;
  assign tone_full = tone_full_q;

  // CHANNEL LINK
  // Four rows make one word. A complete word waits for its grant and holds the link until then, because
  // the macros have no write mask and the word register is the only copy.
  logic         chan_ready_q;
  logic         chan_accept;
  logic [1:0]   chan_row_q;
  logic [3:0]   chan_rb_q;
  logic         chan_buffer_q;
  logic         chan_waiting_q;
  logic [1:0]   chan_full_q;
  logic [511:0] chan_word_q;
  logic         chan_written;
  logic [3:0]   chan_rb_next;
  logic         chan_buffer_next;
  logic         chan_waiting_next;
  logic [1:0]   chan_full_next;

  assign chan_accept = chan_valid & chan_ready_q;
  assign chan_written = chan_waiting_q & chan_write_grant;

  // A row loads in every cycle that the link is ready for it, valid or not, and keeps the beat that
  // moved because the row count then passes on. This keeps the late chan_valid off the 512 enables.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++)
      if (chan_ready_q && (chan_row_q == 2'(row)))
        chan_word_q[128*row +: 128] <= chan_data;
  end

  always_comb begin
    chan_rb_next = chan_rb_q;
    chan_buffer_next = chan_buffer_q;
    chan_waiting_next = chan_waiting_q;
    chan_full_next = chan_full_q & ~buffer_release;
    // The full flag rises with the window's last beat, a cycle before that word is written. The word is
    // first read by the prefetch after the RB 14 boundary, long after the write.
    if (chan_accept && (chan_row_q == 2'd3)) begin
      chan_waiting_next = 1'b1;
      if (chan_rb_q == 4'(RBS - 1))
        chan_full_next[chan_buffer_q] = 1'b1;
    end
    if (chan_written) begin
      chan_waiting_next = 1'b0;
      chan_rb_next = chan_rb_q + 4'd1;
      if (chan_rb_q == 4'(RBS - 1))
        chan_buffer_next = ~chan_buffer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_ready_q <= 1'b0;
      chan_row_q <= '0;
      chan_rb_q <= '0;
      chan_buffer_q <= 1'b0;
      chan_waiting_q <= 1'b0;
      chan_full_q <= '0;
    end else begin
      chan_ready_q <= configured & ~chan_waiting_next & ~chan_full_next[chan_buffer_next];
      chan_row_q <= chan_row_q + 2'(chan_accept);
      chan_rb_q <= chan_rb_next;
      chan_buffer_q <= chan_buffer_next;
      chan_waiting_q <= chan_waiting_next;
      chan_full_q <= chan_full_next;
    end
  end

  assign chan_ready = chan_ready_q;
  assign chan_write_request = chan_waiting_q;
  assign chan_write_slot = chan_buffer_q;
  assign chan_write_rb = chan_rb_q;
  assign chan_write_word = chan_word_q;
  assign chan_full = chan_full_q;

  // LOAD STATUS
  assign loading = (tone_index_q != '0) | tone_write_q | (chan_row_q != '0) | (chan_rb_q != '0) |
                   chan_waiting_q;

endmodule
