// Checks the edge at which the channel SRAM reads the next window's RB 0 word for the staging register.
module pic_prefetch_check (
  input logic       clk,
  input logic       rst,
  input logic       chan_chip_enable,
  input logic       chan_write_enable,
  input logic [5:0] chan_address,
  input logic [1:0] tone_read,          // buffer b in bit b
  input logic [7:0] tone_read_address,
  input logic       tone_load,
  input logic [2:0] passes
);

  localparam longint FRAME_CYCLES = 13;
  localparam logic [7:0] LAST_BOUNDARY_TONE = 8'd180;

  // The tone word of a load frame is read at the edge that ends its cycle 1, where tone_load is
  // asserted. Cycle 5 of the next frame ends 17 edges later.
  localparam longint FREE_AFTER_LOAD = 17;
  localparam longint WRITE_TO_READ = 2;

  // EDGES AND FRAME GRID
  longint clock_edge = 0;
  longint load_edge = -1;   // latest edge with tone_load, which ends cycle 1 of a frame

  function automatic string frame_cycle(input longint at);
    longint offset;
    if (load_edge < 0)
      return "unknown";
    offset = (at - load_edge + 1) % FRAME_CYCLES;
    return $sformatf("%0d", offset < 0 ? offset + FRAME_CYCLES : offset);
  endfunction

  // NEXT WINDOW
  logic   next_slot;        // slot of the window whose RB 0 is prefetched next
  logic   written;          // its RB 0 word is in the SRAM and not yet read
  longint write_edge;
  logic   free;             // the window before it has made its last boundary load, or none runs
  longint free_edge;
  int     boundaries;       // loads of tone 180 since the last RB 0 prefetch
  int     checked = 0;
  string  cause;

  logic   read;
  logic   write;
  logic   next_word;
  logic   last_boundary;
  longint due;

  assign read = chan_chip_enable && !chan_write_enable;
  assign write = chan_chip_enable && chan_write_enable;
  assign next_word = chan_address == {1'b0, next_slot, 4'd0};
  assign last_boundary = (tone_read != '0) && (tone_read_address == LAST_BOUNDARY_TONE) &&
                         (boundaries + 1 == int'(passes));
  assign due = (write_edge + WRITE_TO_READ > free_edge) ? write_edge + WRITE_TO_READ : free_edge;

  task automatic fail(input string message);
    $display("prefetch check: FAIL at edge %0d: %s", clock_edge, message);
    $fatal(1, "prefetch check failed");
  endtask

  // Every test below samples the SRAM inputs as the macros do, before the edge.
  always @(posedge clk) begin
    clock_edge = clock_edge + 1;

    if (rst) begin
      next_slot <= 1'b0;
      written <= 1'b0;
      free <= 1'b1;
      free_edge <= 0;
      boundaries <= 0;
    end else begin
      if (tone_load)
        load_edge <= clock_edge;

      // last boundary load of the running window
      if ((tone_read != '0) && (tone_read_address == LAST_BOUNDARY_TONE)) begin
        if (!tone_load)
          fail("tone 180 read without tone_load, so its load frame is not known");
        boundaries <= boundaries + 1;
        if (last_boundary && !free) begin
          free <= 1'b1;
          free_edge <= clock_edge + FREE_AFTER_LOAD;
        end
      end

      // loader write of the next window's RB 0
      if (write && next_word) begin
        if (written)
          fail($sformatf("slot %0d RB 0 written again at edge %0d before the prefetch read the write of edge %0d",
                         next_slot, clock_edge, write_edge));
        written <= 1'b1;
        write_edge <= clock_edge;
      end

      // prefetch read, two edges after the write or once the staging register is free
      if (read && next_word) begin
        if (!free)
          fail($sformatf("slot %0d RB 0 read before the window before it made its last boundary load", next_slot));
        else if (!written)
          fail($sformatf("slot %0d RB 0 read before the loader wrote it", next_slot));
        else if (clock_edge != due)
          fail($sformatf("slot %0d RB 0 read at edge %0d, the rule gives %0d (write at %0d in frame cycle %s, staging register free from %0d)",
                         next_slot, clock_edge, due, write_edge, frame_cycle(write_edge), free_edge));
        else begin
          cause = (write_edge + WRITE_TO_READ >= free_edge) ? "write" : "last boundary load";
          $display("prefetch check: slot %0d RB 0 read at edge %0d, write at %0d in frame cycle %s, staging register free from %0d, set by the %s",
                   next_slot, clock_edge, write_edge, frame_cycle(write_edge), free_edge, cause);
          checked <= checked + 1;
        end
        next_slot <= !next_slot;
        written <= 1'b0;
        free <= 1'b0;
        boundaries <= 0;
      end else if (written && free && clock_edge == due) begin
        fail($sformatf("slot %0d RB 0 not read at edge %0d, the rule's edge (write at %0d in frame cycle %s, staging register free from %0d)",
                       next_slot, clock_edge, write_edge, frame_cycle(write_edge), free_edge));
      end
    end
  end

  final
    $display("prefetch check: %0d prefetch reads of a next window's RB 0 checked", checked);

endmodule

bind pic pic_prefetch_check prefetch_check (
  .clk              (clk),
  .rst              (rst),
  .chan_chip_enable (chan_chip_enable),
  .chan_write_enable(chan_write_enable),
  .chan_address     (chan_address),
  .tone_read        ({tone_read1, tone_read0}),
  .tone_read_address(tone_read_address),
  .tone_load        (tone_load),
  .passes           (passes)
);
