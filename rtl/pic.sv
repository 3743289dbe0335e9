// Soft parallel interference cancellation detector with channel re-estimation.
module pic #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // TONE LINK
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [127:0] tone_data,

  // CHANNEL LINK
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,

  // SOFT LINK
  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic [111:0] soft_data,

  // RESULT LINK
  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,

  // APB
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic apb_rst;

  pic_reset_sync core_reset_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .rst    (rst)
  );

  pic_reset_sync apb_reset_sync (
    .clk    (pclk),
    .reset_n(presetn),
    .rst    (apb_rst)
  );

  // CLOCK GATES
  logic lane_enable;
  logic reest_enable;
  logic norm_enable;
  logic lane_clk;
  logic reest_clk;
  logic norm_clk;

  pic_clock_gate lane_gate (
    .clk        (clk),
    .enable     (lane_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  pic_clock_gate reest_gate (
    .clk        (clk),
    .enable     (reest_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (reest_clk)
  );

  pic_clock_gate norm_gate (
    .clk        (clk),
    .enable     (norm_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (norm_clk)
  );

  // CONFIGURATION
  logic        config_request;
  logic [74:0] config_data;
  logic        config_acknowledge;
  logic [2:0]  core_status;
  logic        window_start;
  logic        idle;
  logic        configured;
  logic [2:0]  passes;
  logic [7:0]  weight;
  logic [63:0] noise;

  pic_apb apb (
    .pclk              (pclk),
    .rst               (apb_rst),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .config_request    (config_request),
    .config_data       (config_data),
    .config_acknowledge(config_acknowledge),
    .core_reset        (rst),
    .core_status       (core_status)
  );

  // A drained core takes a committed configuration at once, so that software's drain protocol, which
  // waits for APPLIED before it sends the next window, does not wait for a window start.
  pic_config_sync config_sync (
    .clk               (clk),
    .rst               (rst),
    .config_request    (config_request),
    .config_data       (config_data),
    .config_acknowledge(config_acknowledge),
    .window_start      (window_start | idle),
    .idle              (idle),
    .status            (core_status),
    .configured        (configured),
    .passes            (passes),
    .weight            (weight),
    .noise             (noise)
  );

  // LOADER
  logic         tone_ready_q;
  logic         chan_ready_q;
  logic         tone_write;
  logic         tone_write_buffer;
  logic [7:0]   tone_write_address;
  logic [127:0] tone_write_data;
  logic         chan_write_request;
  logic         chan_write_slot;
  logic [3:0]   chan_write_rb;
  logic [511:0] chan_write_word;
  logic         chan_write_grant;
  logic [1:0]   tone_full;
  logic [1:0]   chan_full;
  logic [1:0]   buffer_release;
  logic         loading;

  pic_loader loader (
    .clk               (clk),
    .rst               (rst),
    .configured        (configured),
    .tone_valid        (tone_valid),
    .tone_data         (tone_data),
    .tone_ready        (tone_ready_q),
    .chan_valid        (chan_valid),
    .chan_data         (chan_data),
    .chan_ready        (chan_ready_q),
    .tone_write        (tone_write),
    .tone_write_buffer (tone_write_buffer),
    .tone_write_address(tone_write_address),
    .tone_write_data   (tone_write_data),
    .chan_write_request(chan_write_request),
    .chan_write_slot   (chan_write_slot),
    .chan_write_rb     (chan_write_rb),
    .chan_write_word   (chan_write_word),
    .chan_write_grant  (chan_write_grant),
    .tone_full         (tone_full),
    .chan_full         (chan_full),
    .buffer_release    (buffer_release),
    .loading           (loading)
  );

  // SOFT WRITER
  logic         soft_ready_q;
  logic [1:0]   soft_read_this_cycle;
  logic         set_release;
  logic [1:0]   soft_write;
  logic [7:0]   soft_write_address;
  logic [111:0] soft_write_data;
  logic [15:0]  words_written;

  pic_soft_writer soft_writer (
    .clk               (clk),
    .rst               (rst),
    .soft_valid        (soft_valid),
    .soft_data         (soft_data),
    .soft_ready        (soft_ready_q),
    .read_this_cycle   (soft_read_this_cycle),
    .set_release       (set_release),
    .soft_write        (soft_write),
    .soft_write_address(soft_write_address),
    .soft_write_data   (soft_write_data),
    .words_written     (words_written)
  );

  // SEQUENCER
  logic         tone_read;
  logic         tone_read_buffer;
  logic [7:0]   tone_read_address;
  logic [7:0]   soft_read_address;
  logic         chan_access;
  logic         chan_access_write;
  logic         chan_access_slot;
  logic [3:0]   chan_access_rb;
  logic         stage_capture;
  logic         stage_capture_prefetch;
  logic         stage_capture_slot;
  logic [3:0]   stage_capture_rb;
  logic [1:0]   stage_capture_pass;
  logic         stage_tag_clear;
  logic         stage_tag_valid;
  logic         stage_tag_slot;
  logic [3:0]   stage_tag_rb;
  logic [1:0]   stage_tag_pass;
  logic         beat_taken;
  logic         stage_valid;
  logic         power_ready;
  logic         tone_load;
  logic         tone_rb_first;
  logic         z_valid;
  logic         corr_valid;
  logic [1:0]   corr_antenna;
  logic         corr_first;
  logic         energy_valid;
  logic         energy_first;
  logic         energy_last;
  logic         blend_start;
  logic         blend_done;
  logic [2:0]   own_row;
  logic [1:0]   y_antenna;
  logic [1:0]   e_antenna;
  logic [2:0]   write_enable;
  logic [14:0]  write_address;
  logic         write_sum;
  logic         tone_capture;
  logic         tone_capture_buffer;
  logic         soft_capture;
  logic         soft_capture_buffer;
  logic         soft_prior;
  logic         w0_power;
  logic [2:0]   w0_index;
  logic [1:0]   w1_source;
  logic [2:0]   w1_index;
  logic         w2_stage;
  logic [2:0]   w2_index;
  logic         x_broadcast;
  logic         y_broadcast;
  logic         y_hold;
  logic         hold_load;
  logic         hold_index;
  logic [1:0]   mode;
  logic         z_load;
  logic         z_add;

  pic_seq seq (
    .clk                   (clk),
    .rst                   (rst),
    .configured            (configured),
    .passes                (passes),
    .window_start          (window_start),
    .idle                  (idle),
    .tone_full             (tone_full),
    .chan_full             (chan_full),
    .chan_write_slot       (chan_write_slot),
    .chan_write_rb         (chan_write_rb),
    .loading               (loading),
    .buffer_release        (buffer_release),
    .words_written         (words_written),
    .soft_read_this_cycle  (soft_read_this_cycle),
    .set_release           (set_release),
    .tone_read             (tone_read),
    .tone_read_buffer      (tone_read_buffer),
    .tone_read_address     (tone_read_address),
    .soft_read_address     (soft_read_address),
    .chan_access           (chan_access),
    .chan_access_write     (chan_access_write),
    .chan_access_slot      (chan_access_slot),
    .chan_access_rb        (chan_access_rb),
    .stage_capture         (stage_capture),
    .stage_capture_prefetch(stage_capture_prefetch),
    .stage_capture_slot    (stage_capture_slot),
    .stage_capture_rb      (stage_capture_rb),
    .stage_capture_pass    (stage_capture_pass),
    .stage_tag_clear       (stage_tag_clear),
    .stage_tag_valid       (stage_tag_valid),
    .stage_tag_slot        (stage_tag_slot),
    .stage_tag_rb          (stage_tag_rb),
    .stage_tag_pass        (stage_tag_pass),
    .beat_taken            (beat_taken),
    .stage_valid           (stage_valid),
    .power_ready           (power_ready),
    .tone_load             (tone_load),
    .tone_rb_first         (tone_rb_first),
    .z_valid               (z_valid),
    .corr_valid            (corr_valid),
    .corr_antenna          (corr_antenna),
    .corr_first            (corr_first),
    .energy_valid          (energy_valid),
    .energy_first          (energy_first),
    .energy_last           (energy_last),
    .blend_start           (blend_start),
    .blend_done            (blend_done),
    .own_row               (own_row),
    .y_antenna             (y_antenna),
    .e_antenna             (e_antenna),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_sum             (write_sum),
    .tone_capture          (tone_capture),
    .tone_capture_buffer   (tone_capture_buffer),
    .soft_capture          (soft_capture),
    .soft_capture_buffer   (soft_capture_buffer),
    .soft_prior            (soft_prior),
    .w0_power              (w0_power),
    .w0_index              (w0_index),
    .w1_source             (w1_source),
    .w1_index              (w1_index),
    .w2_stage              (w2_stage),
    .w2_index              (w2_index),
    .x_broadcast           (x_broadcast),
    .y_broadcast           (y_broadcast),
    .y_hold                (y_hold),
    .hold_load             (hold_load),
    .hold_index            (hold_index),
    .mode                  (mode),
    .z_load                (z_load),
    .z_add                 (z_add),
    .lane_enable           (lane_enable),
    .reest_enable          (reest_enable),
    .norm_enable           (norm_enable)
  );

  // TONE BUFFERS
  // The loader fills only a buffer that no window owns, so it never meets the sequencer's read.
  logic         tone_write0;
  logic         tone_write1;
  logic         tone_read0;
  logic         tone_read1;
  logic [127:0] tone_read_data0;
  logic [127:0] tone_read_data1;

  assign tone_write0 = tone_write & ~tone_write_buffer;
  assign tone_write1 = tone_write & tone_write_buffer;
  assign tone_read0 = tone_read & ~tone_read_buffer;
  assign tone_read1 = tone_read & tone_read_buffer;

  pic_sram_256x128 tone0 (
    .clk         (clk),
    .chip_enable (tone_write0 | tone_read0),
    .write_enable(tone_write0),
    .address     (tone_write0 ? tone_write_address : tone_read_address),
    .write_data  (tone_write_data),
    .read_data   (tone_read_data0)
  );

  pic_sram_256x128 tone1 (
    .clk         (clk),
    .chip_enable (tone_write1 | tone_read1),
    .write_enable(tone_write1),
    .address     (tone_write1 ? tone_write_address : tone_read_address),
    .write_data  (tone_write_data),
    .read_data   (tone_read_data1)
  );

  // SOFT BUFFERS
  // On a soft buffer the sequencer's read wins and the writer holds its word.
  logic [127:0] soft_read_data0;
  logic [127:0] soft_read_data1;

  pic_sram_256x128 soft0 (
    .clk         (clk),
    .chip_enable (soft_write[0] | soft_read_this_cycle[0]),
    .write_enable(soft_write[0]),
    .address     (soft_read_this_cycle[0] ? soft_read_address : soft_write_address),
    .write_data  ({16'd0, soft_write_data}),
    .read_data   (soft_read_data0)
  );

  pic_sram_256x128 soft1 (
    .clk         (clk),
    .chip_enable (soft_write[1] | soft_read_this_cycle[1]),
    .write_enable(soft_write[1]),
    .address     (soft_read_this_cycle[1] ? soft_read_address : soft_write_address),
    .write_data  ({16'd0, soft_write_data}),
    .read_data   (soft_read_data1)
  );

  // CHANNEL SRAM AND STAGING
  // chan0 holds bits 255:0 of the word, chan1 bits 511:256.
  logic         chan_chip_enable;
  logic         chan_write_enable;
  logic [5:0]   chan_address;
  logic [511:0] chan_write_data;
  logic [511:0] chan_read_data;
  logic         blend_entry_valid;
  logic [3:0]   blend_entry_index;
  logic [31:0]  blend_entry;
  logic [511:0] stage_word;

  pic_sram_64x256 chan0 (
    .clk         (clk),
    .chip_enable (chan_chip_enable),
    .write_enable(chan_write_enable),
    .address     (chan_address),
    .write_data  (chan_write_data[255:0]),
    .read_data   (chan_read_data[255:0])
  );

  pic_sram_64x256 chan1 (
    .clk         (clk),
    .chip_enable (chan_chip_enable),
    .write_enable(chan_write_enable),
    .address     (chan_address),
    .write_data  (chan_write_data[511:256]),
    .read_data   (chan_read_data[511:256])
  );

  pic_staging staging (
    .clk             (clk),
    .rst             (rst),
    .access          (chan_access),
    .access_write    (chan_access_write),
    .access_slot     (chan_access_slot),
    .access_rb       (chan_access_rb),
    .loader_request  (chan_write_request),
    .loader_slot     (chan_write_slot),
    .loader_rb       (chan_write_rb),
    .loader_word     (chan_write_word),
    .loader_grant    (chan_write_grant),
    .chip_enable     (chan_chip_enable),
    .write_enable    (chan_write_enable),
    .address         (chan_address),
    .write_data      (chan_write_data),
    .read_data       (chan_read_data),
    .capture         (stage_capture),
    .capture_prefetch(stage_capture_prefetch),
    .capture_slot    (stage_capture_slot),
    .capture_rb      (stage_capture_rb),
    .capture_pass    (stage_capture_pass),
    .tag_clear       (stage_tag_clear),
    .tag_valid       (stage_tag_valid),
    .tag_slot        (stage_tag_slot),
    .tag_rb          (stage_tag_rb),
    .tag_pass        (stage_tag_pass),
    .entry_valid     (blend_entry_valid),
    .entry_index     (blend_entry_index),
    .entry           (blend_entry),
    .word            (stage_word)
  );

  // LOAD PATH
  logic [79:0]  soft_mean;
  logic [31:0]  variance;
  logic [63:0]  power_next;
  logic [95:0]  write_data;

  pic_load_path load_path (
    .clk            (lane_clk),
    .tone_read_data0(tone_read_data0),
    .tone_read_data1(tone_read_data1),
    .tone_capture   (tone_capture),
    .tone_buffer    (tone_capture_buffer),
    .soft_read_data0(soft_read_data0[111:0]),
    .soft_read_data1(soft_read_data1[111:0]),
    .soft_capture   (soft_capture),
    .soft_buffer    (soft_capture_buffer),
    .soft_prior     (soft_prior),
    .soft_mean      (soft_mean),
    .variance       (variance),
    .stage_word     (stage_word),
    .power          (power_next),
    .w0_power       (w0_power),
    .w0_index       (w0_index),
    .w1_source      (w1_source),
    .w1_index       (w1_index),
    .w2_stage       (w2_stage),
    .w2_index       (w2_index),
    .write_data     (write_data)
  );

  // REGISTER FILE
  logic [LANES*32-1:0] own_data;
  logic [31:0]         y_data;
  logic [31:0]         e_data;
  logic [71:0]         sum;

  pic_regfile #(.LANES(LANES)) regfile (
    .clk          (lane_clk),
    .rst          (rst),
    .own_row      (own_row),
    .y_antenna    (y_antenna),
    .e_antenna    (e_antenna),
    .own_data     (own_data),
    .y_data       (y_data),
    .e_data       (e_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_sum    (write_sum),
    .sum          (sum)
  );

  // LANES
  logic [LANES*66-1:0] product;
  logic [LANES*72-1:0] z;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pic_lane lane_datapath (
      .clk           (lane_clk),
      .own_data      (own_data[32*lane +: 32]),
      .broadcast_data(e_data),
      .x_broadcast   (x_broadcast),
      .y_broadcast   (y_broadcast),
      .y_hold        (y_hold),
      .hold_load     (hold_load),
      .hold_index    (hold_index),
      .mode          (mode),
      .z_load        (z_load),
      .z_add         (z_add),
      .product       (product[66*lane +: 66]),
      .z             (z[72*lane +: 72])
    );
  end

  pic_cross_sum #(.LANES(LANES)) cross_sum (
    .clk    (lane_clk),
    .y_data (y_data),
    .product(product),
    .sum    (sum)
  );

  // NORMALIZATION
  logic        beat_valid;
  logic [47:0] beat_data;

  pic_norm #(.LANES(LANES)) norm (
    .clk          (norm_clk),
    .rst          (rst),
    .noise        (noise),
    .stage_valid  (stage_valid),
    .stage_word   (stage_word),
    .power_ready  (power_ready),
    .power_next   (power_next),
    .tone_load    (tone_load),
    .tone_rb_first(tone_rb_first),
    .variance     (variance),
    .z_valid      (z_valid),
    .z            (z),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  // RE-ESTIMATION
  pic_reest #(.LANES(LANES)) reest (
    .clk              (reest_clk),
    .rst              (rst),
    .weight           (weight),
    .corr_valid       (corr_valid),
    .corr_antenna     (corr_antenna),
    .corr_first       (corr_first),
    .corr_product     (product),
    .energy_valid     (energy_valid),
    .energy_first     (energy_first),
    .energy_last      (energy_last),
    .soft_mean        (soft_mean),
    .blend_start      (blend_start),
    .stage_word       (stage_word),
    .blend_entry_valid(blend_entry_valid),
    .blend_entry_index(blend_entry_index),
    .blend_entry      (blend_entry),
    .blend_done       (blend_done)
  );

  // RESULT FIFO
  logic res_valid_q;

  pic_result_fifo result_fifo (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .res_valid_q(res_valid_q),
    .res_ready  (res_ready),
    .res_data_q (res_data),
    .beat_taken (beat_taken)
  );

  // LINK HANDSHAKES
  // The ready and valid registers are cleared synchronously, so they are also masked by the reset
  // itself, which asserts at once.
  assign tone_ready = tone_ready_q & ~rst;
  assign chan_ready = chan_ready_q & ~rst;
  assign soft_ready = soft_ready_q & ~rst;
  assign res_valid = res_valid_q & ~rst;

  // SCAN
  // The chains are stitched after placement and replace this tie.
  assign scan_out = '0;

endmodule
