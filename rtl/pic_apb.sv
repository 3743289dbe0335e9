// APB slave with the programming registers and the sending side of the configuration transfer.
module pic_apb (
  input  logic        pclk,
  input  logic        rst,                 // synchronized presetn, active high
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,            // bits 1:0 ignored
  input  logic [31:0] apb_wdata,           // bits above a field ignored
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        config_request,
  output logic [74:0] config_data,         // passes 2:0, weight 10:3, noise 74:11
  input  logic        config_acknowledge,  // core domain
  input  logic        core_reset,          // core domain
  input  logic [2:0]  core_status          // core domain: bit 0 configured, 1 idle, 2 shadow waiting
);

  localparam logic [9:0] PASSES_WORD = 10'h000;
  localparam logic [9:0] BLEND_WORD = 10'h001;
  localparam logic [9:0] NOISE0_WORD = 10'h002;
  localparam logic [9:0] NOISE3_WORD = 10'h005;
  localparam logic [9:0] COMMIT_WORD = 10'h008;
  localparam logic [9:0] STATUS_WORD = 10'h009;
  localparam logic [9:0] ID_WORD = 10'h00A;
  localparam logic [9:0] HELD_PASSES_WORD = 10'h010;
  localparam logic [9:0] HELD_BLEND_WORD = 10'h011;
  localparam logic [9:0] HELD_NOISE0_WORD = 10'h012;
  localparam logic [9:0] HELD_NOISE3_WORD = 10'h015;
  localparam logic [23:0] BLOCK_ID = 24'h50_4943;
  localparam logic [7:0] REVISION = 8'h01;        // base layers; a metal revision moves tie pins

  // CROSSINGS FROM THE CORE
  logic       acknowledge_sync;
  logic [3:0] core_sync;
  logic       core_in_reset;
  logic       core_configured;
  logic       core_idle;
  logic       core_shadow_waiting;

  pic_sync #(.WIDTH(1)) acknowledge_synchronizer (
    .clk(pclk),
    .rst(rst),
    .d  (config_acknowledge),
    .q  (acknowledge_sync)
  );

  pic_sync #(.WIDTH(4)) core_synchronizer (
    .clk(pclk),
    .rst(rst),
    .d  ({core_status, core_reset}),
    .q  (core_sync)
  );

  assign core_in_reset = core_sync[0];
  assign core_configured = core_sync[1];
  assign core_idle = core_sync[2];
  assign core_shadow_waiting = core_sync[3];

  // ADDRESS DECODE
  logic [9:0] word;
  logic       judge;
  logic       access_done;
  logic       hit_programming;
  logic       hit_noise;
  logic       hit_commit;
  logic       hit_held_noise;
  logic       hit_read_only;
  logic [1:0] noise_index;

  assign word = apb_addr[11:2];
  assign noise_index = word[1:0] - 2'd2;
  assign access_done = apb_sel & apb_enable & apb_ready;
  assign judge = apb_sel & ~access_done;
  assign hit_noise = (word >= NOISE0_WORD) && (word <= NOISE3_WORD);
  assign hit_programming = (word == PASSES_WORD) || (word == BLEND_WORD) || hit_noise;
  assign hit_commit = word == COMMIT_WORD;
  assign hit_held_noise = (word >= HELD_NOISE0_WORD) && (word <= HELD_NOISE3_WORD);
  assign hit_read_only = (word == STATUS_WORD) || (word == ID_WORD) || (word == HELD_PASSES_WORD) ||
                         (word == HELD_BLEND_WORD) || hit_held_noise;

  // PROGRAMMING REGISTERS
  logic [2:0]  passes_q;
  logic [7:0]  blend_q;
  logic [15:0] noise_q [4];
  logic        write_done;

  assign write_done = access_done & apb_write & ~apb_slverr;

  always_ff @(posedge pclk) begin
    if (rst) begin
      passes_q <= 3'd2;
      blend_q <= '0;
      for (int layer = 0; layer < 4; layer++)
        noise_q[layer] <= '0;
    end else if (write_done) begin
      if (word == PASSES_WORD)
        passes_q <= apb_wdata[2:0];
      if (word == BLEND_WORD)
        blend_q <= apb_wdata[7:0];
      for (int layer = 0; layer < 4; layer++)
        if (word == NOISE0_WORD + 10'(layer))
          noise_q[layer] <= apb_wdata[15:0];
    end
  end

  // COMMIT
  // A commit is judged in the setup phase, and again in each waiting cycle of the access phase, and is
  // carried out when the access completes. In between no request may rise, so the held copy never
  // changes under a raised request. The judgement registers have no reset, because a setup phase in the
  // last reset cycle must still count.
  logic transfer_open;
  logic passes_legal;
  logic commit_accept;
  logic commit_armed_q;
  logic commit_done;

  assign transfer_open = config_request | acknowledge_sync;
  assign passes_legal = (passes_q >= 3'd1) && (passes_q <= 3'd4);
  assign commit_accept = judge & apb_write & hit_commit & ~transfer_open & passes_legal;
  assign commit_done = access_done & commit_armed_q;

  always_ff @(posedge pclk) begin
    commit_armed_q <= commit_accept;
  end

  // HELD COPY
  // The held copy has no reset, so that an APB reset under an open request never shows the core a
  // mixture of old and cleared bits.
  logic [2:0]  held_passes_q;
  logic [7:0]  held_blend_q;
  logic [63:0] held_noise_q;
  logic        held_valid_q;

  always_ff @(posedge pclk) begin
    if (commit_done) begin
      held_passes_q <= passes_q;
      held_blend_q <= blend_q;
      held_noise_q <= {noise_q[3], noise_q[2], noise_q[1], noise_q[0]};
    end
  end

  always_ff @(posedge pclk) begin
    if (rst)
      held_valid_q <= 1'b0;
    else if (commit_done)
      held_valid_q <= 1'b1;
  end

  assign config_data = {held_noise_q, held_blend_q, held_passes_q};

  // REQUEST
  // A core without a configuration gets the valid held copy again. Keying this on the core's own flag
  // rather than on the reset pulse also covers a core reset too short to be seen on pclk.
  logic send_pending_q;
  logic resend_wanted;
  logic raise_request;
  logic request_q;

  assign resend_wanted = held_valid_q & ~core_configured;
  assign raise_request = (send_pending_q | resend_wanted) & ~transfer_open & ~core_in_reset &
                         ~commit_accept & ~commit_armed_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      send_pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (commit_done)
        send_pending_q <= 1'b1;
      else if (raise_request)
        send_pending_q <= 1'b0;

      if (raise_request)
        request_q <= 1'b1;
      else if (acknowledge_sync)
        request_q <= 1'b0;
    end
  end

  assign config_request = request_q;

  // STATUS
  logic [5:0] status;
  logic       busy;
  logic       applied;

  assign busy = transfer_open | send_pending_q | resend_wanted;
  assign applied = held_valid_q & core_configured & ~core_shadow_waiting & ~busy;
  assign status = {applied, core_idle, core_configured, held_valid_q, busy, core_in_reset};

  // REVISION FIELD
  // Each bit of the ID's revision field comes from a tie cell of its own, kept through synthesis, so that
  // a metal-only change can move the read logic's pin to the tie of the other value beside it.
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : revision_bit
    pic_id_bit #(.VALUE(REVISION[bit_index])) tie (.value(revision[bit_index]));
  end

  // READ DATA AND RESPONSE
  // Read data and the error flag are registered in the setup phase, so they are valid for the whole
  // access phase and the access takes no wait state. An access phase waits only in an APB reset and
  // then judges again in every cycle.
  logic [31:0] read_value;
  logic        write_error;
  logic [31:0] rdata_q;
  logic        slverr_q;

  always_comb begin
    read_value = '0;
    case (word)
      PASSES_WORD:      read_value[2:0] = passes_q;
      BLEND_WORD:       read_value[7:0] = blend_q;
      STATUS_WORD:      read_value[5:0] = status;
      ID_WORD:          read_value = {BLOCK_ID, revision};
      HELD_PASSES_WORD: read_value[2:0] = held_passes_q;
      HELD_BLEND_WORD:  read_value[7:0] = held_blend_q;
      default: begin
        if (hit_noise)
          read_value[15:0] = noise_q[noise_index];
        if (hit_held_noise)
          read_value[15:0] = held_noise_q[16*noise_index +: 16];
      end
    endcase
  end

  assign write_error = hit_read_only | (hit_commit & ~commit_accept) | ~(hit_programming | hit_commit);

  always_ff @(posedge pclk) begin
    rdata_q <= (judge & ~apb_write) ? read_value : 32'h0;
    slverr_q <= judge & apb_write & write_error;
  end

  // Ready comes from the reset synchronizer's last flop, so it is low from the first edge of an APB
  // reset and rises two pclk edges after presetn.
  assign apb_ready = ~rst;
  assign apb_rdata = rdata_q;
  assign apb_slverr = slverr_q;

endmodule
