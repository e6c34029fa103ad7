// Input stream parser with the configuration registers, root-spectrum writes and echoes.
module stream_in
  import prach_pkg::*;
#(
  parameter int CREDIT_LATENCY = 1     // cycles from credit_take out to credits_free back
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pin,           // the reset one stage ahead of rst

  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output config_t      cfg,

  output logic         smp_valid,
  output logic [11:0]  smp_index,
  output logic [31:0]  smp_data,

  output logic         root_wr_valid,
  output logic [7:0]   root_wr_addr,
  output logic [127:0] root_wr_data,
  output logic         root_cfg_active,

  output logic         echo_valid,
  output logic [63:0]  echo_data,

  output logic [1:0]   credit_take,
  output logic         credit_return,
  input  logic [3:0]   credits_free,
  input  logic         input_open,
  output logic         input_wake,

  output logic         occasion_start,
  output logic         occasion_abort,
  output logic         samples_done
);

  // A header is let in only once credits_free shows every earlier reservation.
  localparam logic [3:0] CREDIT_HOLD = 4'(CREDIT_LATENCY + 1);
  localparam logic [2:0] ROOT_TAIL   = 3'd5;
  localparam logic [11:0] LAST_SAMPLE_INDEX = 12'(OCCASION_SAMPLES - 1);
  localparam logic [11:0] LAST_BIN_INDEX    = 12'(PREAMBLE_BINS - 1);
  localparam logic [11:0] LAST_WORD_BIN     = 12'(4 * ROOT_WORDS - 1);

  // PACKET STATE SEEN BY THE HANDSHAKE
  logic        packet_is_samples;
  logic        wait_close;          // occasion started, input_open not yet seen low

  // INPUT HANDSHAKE
  logic        take;
  logic        at_boundary;         // next beat is a header
  logic [15:0] payload_count;       // payload beats taken in this packet, saturating
  logic        payload_full;
  logic        samples_stopped;     // 4096 samples taken, packet runs long
  logic        resume;
  logic [3:0]  credit_hold;
  logic        boundary_next;
  logic        final_sample;
  logic        stop_now;
  logic        header_ok;
  logic        resume_ok;
  logic        ready_q;

  // The ready register is cleared two edges after rst_n is first sampled low, so the port is held
  // low from the first edge on, while the reset is still on its way.
  assign s_axis_tready = ready_q && !rst_pin && !rst;
  assign take          = s_axis_tvalid && s_axis_tready;
  assign boundary_next = take ? s_axis_tlast : at_boundary;
  assign final_sample  = packet_is_samples && !at_boundary && (payload_count == 16'(OCCASION_SAMPLES - 1));
  assign stop_now      = take && final_sample && !s_axis_tlast;

  // The header type is not known before the beat is taken, so every header waits for two credits.
  assign header_ok = input_open && !wait_close && (credit_hold == 4'd0) && (credits_free >= 4'd2)
                     && !(take && at_boundary);
  assign resume_ok = samples_stopped && !resume && input_open && !wait_close && (credit_hold == 4'd0)
                     && (credits_free != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q         <= 1'b0;
      at_boundary     <= 1'b1;
      payload_count   <= 16'd0;
      payload_full    <= 1'b0;
      samples_stopped <= 1'b0;
      resume          <= 1'b0;
      credit_hold     <= 4'd0;
    end else begin
      if (samples_stopped) begin
        ready_q <= resume;
      end else if (stop_now) begin
        ready_q <= 1'b0;
      end else if (boundary_next) begin
        ready_q <= header_ok;
      end else begin
        ready_q <= 1'b1;
      end

      if (take) begin
        at_boundary <= s_axis_tlast;
      end

      if (take && at_boundary) begin
        payload_count <= 16'd0;
        payload_full  <= 1'b0;
      end else if (take && !payload_full) begin
        payload_count <= payload_count + 16'd1;
        payload_full  <= (payload_count == 16'hfffe);
      end

      if (stop_now) begin
        samples_stopped <= 1'b1;
      end else if (resume) begin
        samples_stopped <= 1'b0;
      end

      resume <= resume_ok;

      if ((take && at_boundary) || resume) begin
        credit_hold <= CREDIT_HOLD;
      end else if (credit_hold != 4'd0) begin
        credit_hold <= credit_hold - 4'd1;
      end
    end
  end

  // INPUT REGISTERS
  logic        beat_valid;
  logic        beat_header;
  logic        beat_last;
  logic [31:0] beat_data;
  logic [11:0] beat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // The beat registers load in every cycle with the ready register high, whether a beat is offered
  // or not: their clock gate's enable is then a register, set a cycle ahead, and s_axis_tvalid
  // reaches only beat_valid and the counters. Every use of a beat is qualified by beat_valid.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_header <= at_boundary;
      beat_last   <= s_axis_tlast;
      beat_data   <= s_axis_tdata;
      beat_index  <= payload_count[11:0];
    end
  end

  // BEAT DECODE
  logic       header_beat;
  logic       payload_beat;
  logic [3:0] beat_type;
  logic [2:0] beat_root;
  logic       header_is_samples;
  logic       header_is_root;
  logic       header_is_config;
  logic [6:0] header_root_bit;

  assign header_beat       = beat_valid && beat_header;
  assign payload_beat      = beat_valid && !beat_header;
  assign beat_type         = beat_data[31:28];
  assign beat_root         = beat_data[2:0];
  assign header_is_samples = (beat_type == PKT_SAMPLES);
  assign header_is_root    = (beat_type == PKT_ROOT);
  assign header_is_config  = (beat_type == PKT_GRID) || (beat_type == PKT_DETECT) || (beat_type == PKT_SETUP);
  assign header_root_bit   = 7'(8'd1 << beat_root);

  // PACKET REGISTERS
  logic        packet_is_root;
  logic        packet_is_config;
  logic [3:0]  packet_type;
  logic [2:0]  packet_root;
  logic        samples_over;        // payload past sample 4095 is dropped
  logic        root_full;           // payload past bin 143 is dropped
  logic        payload_seen;
  logic        field_bad;
  logic [31:0] first_payload;

  logic        root_valid;
  logic        sample_beat;
  logic        last_sample;
  logic        root_beat;
  logic        first_config;
  logic        beat_field_bad;

  assign root_valid     = (packet_root != 3'd7);
  assign sample_beat    = payload_beat && packet_is_samples && !samples_over;
  assign last_sample    = sample_beat && (beat_index == LAST_SAMPLE_INDEX);
  assign root_beat      = payload_beat && packet_is_root && root_valid && !root_full;
  assign first_config   = payload_beat && packet_is_config && !payload_seen;
  assign beat_field_bad = ((packet_type == PKT_DETECT) && ((beat_data[3:0] > 4'd8) || (beat_data[3:0] < 4'd2)))
                          || ((packet_type == PKT_SETUP) && (beat_data[10:0] > 11'(MAX_OFFSET)));

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_is_samples <= 1'b0;
      packet_is_root    <= 1'b0;
      packet_is_config  <= 1'b0;
      samples_over      <= 1'b0;
      root_full         <= 1'b0;
      payload_seen      <= 1'b0;
    end else if (header_beat) begin
      packet_is_samples <= header_is_samples;
      packet_is_root    <= header_is_root;
      packet_is_config  <= header_is_config;
      samples_over      <= 1'b0;
      root_full         <= 1'b0;
      payload_seen      <= 1'b0;
    end else begin
      if (last_sample) begin
        samples_over <= 1'b1;
      end
      if (root_beat && (beat_index == LAST_WORD_BIN)) begin
        root_full <= 1'b1;
      end
      if (first_config) begin
        payload_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      packet_type <= beat_type;
      packet_root <= beat_root;
    end
  end

  always_ff @(posedge clk) begin
    if (first_config) begin
      first_payload <= beat_data;
      field_bad     <= beat_field_bad;
    end
  end

  // PACKET END
  logic        packet_end;
  logic        header_samples_end;
  logic        echo_now;
  logic        echo_load;
  logic        abort_now;
  logic        config_apply;
  logic        root_done;
  logic [3:0]  end_status;
  logic        current_is_root;
  logic [2:0]  current_root;
  logic [3:0]  current_type;
  logic [31:0] echo_payload;

  assign packet_end         = beat_valid && beat_last;
  assign header_samples_end = packet_end && header_beat && header_is_samples;
  assign echo_now           = packet_end && !header_samples_end && !last_sample;
  assign echo_load          = echo_now || header_samples_end;
  assign abort_now          = packet_end && sample_beat && !last_sample;
  assign config_apply       = first_config && beat_last && !beat_field_bad;
  assign root_done          = packet_end && payload_beat && packet_is_root && root_valid && !root_full
                              && (beat_index == LAST_BIN_INDEX);

  assign current_type    = header_beat ? beat_type : packet_type;
  assign current_is_root = header_beat ? header_is_root : packet_is_root;
  assign current_root    = header_beat ? beat_root : packet_root;
  assign echo_payload    = !(payload_beat && packet_is_config) ? 32'd0 :
                           payload_seen ? first_payload : beat_data;

  always_comb begin
    end_status = STATUS_UNKNOWN;
    if (header_beat) begin
      if (header_is_root && (beat_root == 3'd7)) begin
        end_status = STATUS_BAD_FIELD;
      end else if (header_is_samples || header_is_root || header_is_config) begin
        end_status = STATUS_SHORT;
      end
    end else if (packet_is_samples) begin
      end_status = samples_over ? STATUS_LONG : STATUS_SHORT;
    end else if (packet_is_root) begin
      if (!root_valid) begin
        end_status = STATUS_BAD_FIELD;
      end else if (root_full || (beat_index > LAST_BIN_INDEX)) begin
        end_status = STATUS_LONG;
      end else if (beat_index == LAST_BIN_INDEX) begin
        end_status = STATUS_OK;
      end else begin
        end_status = STATUS_SHORT;
      end
    end else if (packet_is_config) begin
      if (payload_seen) begin
        end_status = field_bad ? STATUS_BAD_FIELD : STATUS_LONG;
      end else begin
        end_status = beat_field_bad ? STATUS_BAD_FIELD : STATUS_OK;
      end
    end
  end

  // CONTROL OUTPUTS
  // A samples header with tlast starts and aborts its occasion, so the abort waits one cycle.
  logic abort_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid      <= 1'b0;
      samples_done   <= 1'b0;
      occasion_start <= 1'b0;
      occasion_abort <= 1'b0;
      abort_pending  <= 1'b0;
      credit_take    <= 2'd0;
      credit_return  <= 1'b0;
      echo_valid     <= 1'b0;
      root_wr_valid  <= 1'b0;
    end else begin
      smp_valid      <= sample_beat;
      samples_done   <= last_sample;
      occasion_start <= header_beat && header_is_samples;
      abort_pending  <= header_samples_end;
      occasion_abort <= abort_now || abort_pending;
      credit_return  <= abort_now || abort_pending;
      echo_valid     <= echo_now || abort_pending;
      root_wr_valid  <= root_beat && ((beat_index[1:0] == 2'd3) || beat_last);

      if (header_beat) begin
        credit_take <= header_is_samples ? 2'd2 : 2'd1;
      end else begin
        credit_take <= {1'b0, resume};
      end
    end
  end

  // The report region clock must run in the cycle of each reservation, so it is woken a cycle ahead.
  assign input_wake = header_beat || resume || (credit_take != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_close <= 1'b0;
    end else if (header_beat && header_is_samples) begin
      wait_close <= 1'b1;
    end else if (!input_open) begin
      wait_close <= 1'b0;
    end
  end

  // SAMPLE STREAM
  always_ff @(posedge clk) begin
    if (sample_beat) begin
      smp_index <= beat_index;
      smp_data  <= beat_data;
    end
  end

  // ECHO
  always_ff @(posedge clk) begin
    if (echo_load) begin
      echo_data <= {BEAT_ECHO, current_type, end_status, 1'b0,
                    current_is_root ? current_root : 3'd0, payload_count, echo_payload};
    end
  end

  // ROOT WORDS
  logic [3:0][31:0] root_lane;
  logic [7:0]       root_address;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (root_beat && (beat_index[1:0] == 2'(lane))) begin
        root_lane[lane] <= beat_data;
      end else if (root_beat && (beat_index[1:0] == 2'd0)) begin
        root_lane[lane] <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat && header_is_root) begin
      root_address <= {5'd0, beat_root} * 8'd36;
    end else if (root_wr_valid) begin
      root_address <= root_address + 8'd1;
    end
  end

  assign root_wr_addr = root_address;
  assign root_wr_data = root_lane;

  // Root writes pass through root_multiply's input registers, so the east region stays on a few cycles more.
  logic [2:0] root_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_cfg_active <= 1'b0;
      root_tail       <= 3'd0;
    end else begin
      if (packet_end && current_is_root && (current_root != 3'd7)) begin
        root_tail <= ROOT_TAIL;
      end else if (header_beat && header_is_root) begin
        root_tail <= 3'd0;
      end else if (root_tail != 3'd0) begin
        root_tail <= root_tail - 3'd1;
      end

      if (root_tail == 3'd1) begin
        root_cfg_active <= 1'b0;
      end
      if (header_beat && header_is_root && (beat_root != 3'd7)) begin
        root_cfg_active <= 1'b1;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= CONFIG_RESET;
    end else begin
      if (config_apply && (packet_type == PKT_GRID)) begin
        cfg.hyp_step     <= beat_data[23:0];
        cfg.hyp_count_m1 <= beat_data[27:24];
      end
      if (config_apply && (packet_type == PKT_DETECT)) begin
        cfg.threshold    <= beat_data[31:16];
        cfg.window_start <= beat_data[15:8];
        cfg.window_log2  <= beat_data[3:0];
      end
      if (config_apply && (packet_type == PKT_SETUP)) begin
        cfg.offset       <= beat_data[10:0];
        cfg.root_enable  <= beat_data[22:16];
      end

      if (header_beat && header_is_root) begin
        cfg.root_loaded <= cfg.root_loaded & ~header_root_bit;
      end else if (root_done) begin
        cfg.root_loaded <= cfg.root_loaded | 7'(8'd1 << packet_root);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && samples_stopped))
        else $error("stream_in: beat taken while the input is stopped");
      assert (!(root_wr_valid && (root_address >= ({5'd0, packet_root} * 8'd36) + 8'(ROOT_WORDS))))
        else $error("stream_in: root write beyond the root's words");
      assert (!(abort_pending && (echo_now || abort_now)))
        else $error("stream_in: deferred abort meets another packet end");
      assert (!(header_beat && resume))
        else $error("stream_in: header parsed while resuming a long samples packet");
    end
  end

endmodule
