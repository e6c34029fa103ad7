// Occasion state machine, pass loop, stage-two frame schedule and region clock enables.
module sequencer
  import prach_pkg::*;
#(
  parameter int SAMPLE_SETTLE = 8,    // samples_done to lag4_start, covers the lag-1 read pipeline
  parameter int CREDIT_SETTLE = 8,    // descriptor push until credits_free shows it
  parameter int DRAIN_CYCLES  = 16    // last stage-two request until the error counts are final
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  hyp_count_m1,
  input  logic [23:0] hyp_step,
  input  logic [6:0]  root_enable,
  input  logic [6:0]  root_loaded,

  input  logic        occasion_start,
  input  logic        occasion_abort,
  input  logic        samples_done,
  input  logic        root_cfg_active,
  output logic        input_open,

  output logic        lag4_start,
  input  logic        lag4_done,
  input  logic        estimate_valid,
  input  logic [23:0] estimate,

  output logic        header_valid,
  output logic [63:0] header_data,
  input  logic [3:0]  credits_free,
  output logic        desc_valid,
  output logic [3:0]  desc_hyp,
  output logic [2:0]  desc_root,
  output logic        desc_loaded,

  output logic        s2_req_valid,
  output logic        s2_req_zero,
  output logic        s2_req_first,
  output frame_tag_t  s2_req_tag,
  output logic [10:0] s2_req_addr,
  output logic [23:0] pass_step,
  input  logic        product_done,
  input  logic [3:0]  product_symbol,

  output logic        trailer_request,
  input  logic        trailer_queued,

  output logic        west_enable,
  output logic        engine_enable,
  output logic        east_enable
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_RECEIVE,
    S_SETTLE,
    S_LAG4,
    S_ANGLES,
    S_PREPARE,
    S_STAGE_TWO,
    S_DRAIN,
    S_TRAILER,
    S_FLUSH
  } state_t;

  localparam logic [7:0] LAST_INDEX      = 8'd255;
  localparam logic [7:0] ZERO_FIRST      = 8'd70;
  localparam logic [7:0] ZERO_LAST       = 8'd186;
  localparam logic [7:0] PRODUCT_ROTATE  = 8'd69;
  localparam logic [2:0] PRODUCT_ROW     = 3'd6;
  localparam logic [3:0] LAST_SYMBOL     = 4'd11;
  localparam logic [4:0] SETTLE_TIME     = 5'(SAMPLE_SETTLE);
  localparam logic [4:0] DRAIN_TIME      = 5'(DRAIN_CYCLES);
  localparam logic [3:0] CREDIT_TIME     = 4'(CREDIT_SETTLE);

  function automatic logic [2:0] lowest_root(input logic [6:0] roots);
    lowest_root = 3'd0;
    for (int r = 6; r >= 0; r--) begin
      if (roots[r]) begin
        lowest_root = 3'(r);
      end
    end
  endfunction

  // OCCASION STATE
  state_t      state;
  state_t      state_next;
  logic        in_flight;
  logic [4:0]  timer;
  logic        estimate_seen;
  logic [23:0] estimate_q;
  logic        prepare_done;
  logic        stage_two_done;
  logic [15:0] occasion_count;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (occasion_start) begin
          state_next = S_RECEIVE;
        end
      end
      S_RECEIVE: begin
        if (occasion_abort) begin
          state_next = S_FLUSH;
        end else if (samples_done) begin
          state_next = S_SETTLE;
        end
      end
      S_SETTLE: begin
        if (timer == 5'd0) begin
          state_next = S_LAG4;
        end
      end
      S_LAG4: begin
        if (lag4_done) begin
          state_next = S_ANGLES;
        end
      end
      S_ANGLES: begin
        if (estimate_seen) begin
          state_next = S_PREPARE;
        end
      end
      S_PREPARE: begin
        if (prepare_done) begin
          state_next = S_STAGE_TWO;
        end
      end
      S_STAGE_TWO: begin
        if (stage_two_done) begin
          state_next = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (timer == 5'd0) begin
          state_next = S_TRAILER;
        end
      end
      S_TRAILER: begin
        if (trailer_queued) begin
          state_next = S_IDLE;
        end
      end
      S_FLUSH: begin
        if (timer == 5'd0) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_IDLE;
      in_flight       <= 1'b0;
      input_open      <= 1'b0;
      timer           <= 5'd0;
      lag4_start      <= 1'b0;
      trailer_request <= 1'b0;
    end else begin
      state      <= state_next;
      in_flight  <= (state_next != S_IDLE);
      input_open <= (state_next == S_IDLE);

      if ((state == S_RECEIVE) && samples_done) begin
        timer <= SETTLE_TIME;
      end else if ((state == S_RECEIVE) && occasion_abort) begin
        timer <= DRAIN_TIME;
      end else if ((state == S_STAGE_TWO) && stage_two_done) begin
        timer <= DRAIN_TIME;
      end else if (timer != 5'd0) begin
        timer <= timer - 5'd1;
      end

      lag4_start      <= (state == S_SETTLE) && (timer == 5'd0);
      trailer_request <= (state == S_DRAIN) && (timer == 5'd0);
    end
  end

  // REGION CLOCK ENABLES
  assign west_enable   = occasion_start || in_flight;
  assign engine_enable = occasion_start || in_flight;
  assign east_enable   = occasion_start || in_flight || root_cfg_active;

  // ESTIMATE
  always_ff @(posedge clk) begin
    if (rst || (state == S_IDLE)) begin
      estimate_seen <= 1'b0;
    end else if (estimate_valid) begin
      estimate_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      estimate_q <= estimate;
    end
  end

  // PASS LIST
  // The first hypothesis step is estimate - floor(N / 2) * hyp_step, built by repeated subtraction
  // while the pass count is built by repeated addition, one hypothesis a cycle.
  logic [3:0]  half_count;
  logic [2:0]  root_count;
  logic [3:0]  prepare_index;
  logic [7:0]  pass_total;
  logic [23:0] hyp_phase;           // step of the hypothesis of the next pass
  logic [3:0]  next_hyp;
  logic [2:0]  next_root;
  logic [7:0]  passes_left;
  logic        next_loaded;
  logic [7:0]  loaded_roots;
  logic [6:0]  roots_above;
  logic        pass_push;
  logic        header_push;

  // floor(N / 2) with N = hyp_count_m1 + 1
  assign half_count = {1'b0, hyp_count_m1[3:1]} + {3'd0, hyp_count_m1[0]};

  always_comb begin
    root_count = 3'd0;
    for (int r = 0; r < 7; r++) begin
      root_count = root_count + 3'(root_enable[r]);
    end
  end

  assign prepare_done = (state == S_PREPARE) && (prepare_index == hyp_count_m1);
  assign header_push  = prepare_done;
  assign loaded_roots = {1'b0, root_loaded};
  assign next_loaded  = loaded_roots[next_root];
  assign roots_above  = root_enable & ~((7'd2 << next_root) - 7'd1);

  always_ff @(posedge clk) begin
    if (state == S_ANGLES) begin
      prepare_index <= 4'd0;
      pass_total    <= 8'd0;
      hyp_phase     <= estimate_q;
    end else if (state == S_PREPARE) begin
      prepare_index <= prepare_index + 4'd1;
      pass_total    <= pass_total + {5'd0, root_count};
      if (prepare_index < half_count) begin
        hyp_phase <= hyp_phase - hyp_step;
      end
    end else if (pass_push && (roots_above == 7'd0)) begin
      hyp_phase <= hyp_phase + hyp_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      passes_left <= 8'd0;
    end else if (prepare_done) begin
      passes_left <= pass_total + {5'd0, root_count};
    end else if (pass_push) begin
      passes_left <= passes_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_done) begin
      next_hyp  <= 4'd0;
      next_root <= lowest_root(root_enable);
    end else if (pass_push) begin
      if (roots_above != 7'd0) begin
        next_root <= lowest_root(roots_above);
      end else begin
        next_hyp  <= next_hyp + 4'd1;
        next_root <= lowest_root(root_enable);
      end
    end
  end

  // HEADER
  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid   <= 1'b0;
      occasion_count <= 16'd0;
    end else begin
      header_valid <= header_push;
      if (header_push) begin
        occasion_count <= occasion_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_data <= {BEAT_HEADER, occasion_count, pass_total + {5'd0, root_count}, 12'd0, estimate_q};
    end
  end

  // FRAME SCHEDULE
  // Each forward frame leaves its inverse frame outstanding. After a forward frame the older
  // of two outstanding inverse frames follows. With no forward frame to follow, the last one
  // goes at once. An inverse frame waits for the last product of its forward frame.
  logic        frame_run;
  logic [7:0]  frame_index;
  logic        frame_inverse;
  logic [3:0]  frame_symbol;
  logic [2:0]  frame_root;
  logic        pass_active;         // forward frames of the running pass remain
  logic [3:0]  forward_symbol;
  logic [2:0]  pass_root;
  logic        last_forward;
  logic [1:0]  pending_count;
  logic [3:0]  pending_symbol [2];
  logic [2:0]  pending_root [2];
  logic [11:0] product_ready;
  logic [15:0] symbol_ready;
  logic [3:0]  credit_wait;

  logic        slot_free;
  logic        inverse_turn;
  logic        inverse_ready;
  logic        credit_ok;
  logic        passes_remain;
  logic        forward_blocked;
  logic        start_forward;
  logic        start_pass;
  logic        start_inverse;
  logic        push_unloaded;
  logic [3:0]  start_symbol;
  logic [2:0]  start_root;

  assign slot_free     = (state == S_STAGE_TWO) && (!frame_run || (frame_index == LAST_INDEX));
  assign inverse_turn  = last_forward && (pending_count == 2'd2);
  assign symbol_ready  = {4'd0, product_ready};
  assign inverse_ready     = (pending_count != 2'd0) && symbol_ready[pending_symbol[0]];
  assign credit_ok     = (credits_free >= 4'd2) && (credit_wait == 4'd0);
  assign passes_remain = (passes_left != 8'd0);

  // No forward frame can follow: no pass left, or no room for the next pass's report
  assign forward_blocked = !pass_active && (!passes_remain || ((credit_wait == 4'd0) && (credits_free < 4'd2)));

  assign start_forward = slot_free && !inverse_turn && pass_active;
  assign start_pass    = slot_free && !inverse_turn && !pass_active && passes_remain && credit_ok && next_loaded;
  assign start_inverse = slot_free && inverse_ready && (inverse_turn || forward_blocked);
  assign push_unloaded = (state == S_STAGE_TWO) && !pass_active && passes_remain && credit_ok && !next_loaded;
  assign pass_push     = start_pass || push_unloaded;

  assign stage_two_done = slot_free && !pass_active && !passes_remain && (pending_count == 2'd0);

  assign start_symbol = start_pass ? 4'd0 : forward_symbol;
  assign start_root   = start_pass ? next_root : pass_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_run     <= 1'b0;
      frame_index   <= 8'd0;
      pass_active   <= 1'b0;
      last_forward  <= 1'b0;
      pending_count <= 2'd0;
      credit_wait   <= 4'd0;
    end else begin
      if (start_forward || start_pass || start_inverse) begin
        frame_run   <= 1'b1;
        frame_index <= 8'd0;
      end else if (frame_run) begin
        frame_run   <= (frame_index != LAST_INDEX);
        frame_index <= frame_index + 8'd1;
      end

      if (start_pass) begin
        pass_active <= 1'b1;
      end else if (start_forward && (forward_symbol == LAST_SYMBOL)) begin
        pass_active <= 1'b0;
      end

      if (start_forward || start_pass) begin
        last_forward  <= 1'b1;
        pending_count <= pending_count + 2'd1;
      end else if (start_inverse) begin
        last_forward  <= 1'b0;
        pending_count <= pending_count - 2'd1;
      end

      if (pass_push) begin
        credit_wait <= CREDIT_TIME;
      end else if (credit_wait != 4'd0) begin
        credit_wait <= credit_wait - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_forward || start_pass) begin
      frame_inverse  <= 1'b0;
      frame_symbol   <= start_symbol;
      frame_root     <= start_root;
      forward_symbol <= start_symbol + 4'd1;
    end else if (start_inverse) begin
      frame_inverse <= 1'b1;
      frame_symbol  <= pending_symbol[0];
      frame_root    <= pending_root[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      pass_root <= next_root;
      pass_step <= hyp_phase;
    end
  end

  // Outstanding inverse frames, oldest in entry 0
  always_ff @(posedge clk) begin
    if (start_forward || start_pass) begin
      if (pending_count == 2'd0) begin
        pending_symbol[0] <= start_symbol;
        pending_root[0]   <= start_root;
      end else begin
        pending_symbol[1] <= start_symbol;
        pending_root[1]   <= start_root;
      end
    end else if (start_inverse) begin
      pending_symbol[0] <= pending_symbol[1];
      pending_root[0]   <= pending_root[1];
    end
  end

  // Products written, one bit a symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      product_ready <= 12'd0;
    end else begin
      for (int s = 0; s < 12; s++) begin
        if ((start_forward || start_pass) && (start_symbol == 4'(s))) begin
          product_ready[s] <= 1'b0;
        end else if (product_done && (product_symbol == 4'(s))) begin
          product_ready[s] <= 1'b1;
        end
      end
    end
  end

  // DESCRIPTORS
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= pass_push;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_push) begin
      desc_hyp    <= next_hyp;
      desc_root   <= next_root;
      desc_loaded <= next_loaded;
    end
  end

  // READ REQUESTS
  logic [7:0] product_index;

  assign product_index = frame_index + PRODUCT_ROTATE;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_req_valid <= 1'b0;
    end else begin
      s2_req_valid <= frame_run;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_run) begin
      s2_req_first <= (frame_index == 8'd0);
      s2_req_zero  <= frame_inverse && (frame_index >= ZERO_FIRST) && (frame_index <= ZERO_LAST);
      s2_req_tag   <= '{root: frame_root, symbol: frame_symbol, inverse: frame_inverse};
      s2_req_addr  <= frame_inverse ? {PRODUCT_ROW, product_index} : {frame_symbol[3:1], frame_index};
    end
  end

  // CHECKS
  // The checks start once a reset has been seen, since the state is undefined before it
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(occasion_start && (state != S_IDLE)))
        else $error("sequencer: occasion started while one is in flight");
      assert (!((start_forward || start_pass) && (pending_count == 2'd2)))
        else $error("sequencer: third outstanding inverse frame");
      assert (!(start_inverse && !symbol_ready[pending_symbol[0]]))
        else $error("sequencer: inverse frame before its products");
      assert (!(estimate_valid && (state != S_LAG4) && (state != S_ANGLES)))
        else $error("sequencer: estimate outside stage one");
    end
  end

endmodule
