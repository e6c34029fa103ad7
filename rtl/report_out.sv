// Report formatting, the output queue with its credit count, and the two-entry output stage.
module report_out
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  credit_take,
  input  logic        credit_return,
  output logic [3:0]  credits_free,

  input  logic        echo_valid,
  input  logic [63:0] echo_data,
  input  logic        header_valid,
  input  logic [63:0] header_data,

  input  logic        desc_valid,
  input  logic [3:0]  desc_hyp,
  input  logic [2:0]  desc_root,
  input  logic        desc_loaded,

  input  logic        result_valid,
  input  logic [7:0]  result_bin,
  input  logic [31:0] result_peak,
  input  logic [39:0] result_sum,
  input  logic        result_detect,

  input  logic        trailer_request,
  input  logic [15:0] ecc_corrected,
  input  logic [15:0] ecc_uncorrectable,
  output logic        trailer_queued,
  output logic        busy,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int QUEUE_DEPTH = 8;
  localparam int DESC_DEPTH  = 4;

  // DESCRIPTOR QUEUE
  logic [3:0] desc_hyp_entry    [DESC_DEPTH];
  logic [2:0] desc_root_entry   [DESC_DEPTH];
  logic       desc_loaded_entry [DESC_DEPTH];
  logic [1:0] desc_write;
  logic [1:0] desc_read;
  logic [2:0] desc_count;
  logic       desc_pop;

  logic [3:0] head_hyp;
  logic [2:0] head_root;
  logic       head_loaded;

  assign head_hyp    = desc_hyp_entry[desc_read];
  assign head_root   = desc_root_entry[desc_read];
  assign head_loaded = desc_loaded_entry[desc_read];

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      desc_hyp_entry[desc_write]    <= desc_hyp;
      desc_root_entry[desc_write]   <= desc_root;
      desc_loaded_entry[desc_write] <= desc_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write <= 2'd0;
      desc_read  <= 2'd0;
      desc_count <= 3'd0;
    end else begin
      if (desc_valid) begin
        desc_write <= desc_write + 2'd1;
      end
      if (desc_pop) begin
        desc_read <= desc_read + 2'd1;
      end
      if (desc_valid && !desc_pop) begin
        desc_count <= desc_count + 3'd1;
      end else if (!desc_valid && desc_pop) begin
        desc_count <= desc_count - 3'd1;
      end
    end
  end

  // RESULT HOLD
  logic        result_held;
  logic        result_used;
  logic [7:0]  held_bin;
  logic [31:0] held_peak;
  logic [39:0] held_sum;
  logic        held_detect;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      held_bin    <= result_bin;
      held_peak   <= result_peak;
      held_sum    <= result_sum;
      held_detect <= result_detect;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_held <= 1'b0;
    end else if (result_valid) begin
      result_held <= 1'b1;
    end else if (result_used) begin
      result_held <= 1'b0;
    end
  end

  // BEAT SELECTION
  // Echoes and the header cannot wait, so the queue's one write port goes to them first.
  logic        external_push;
  logic        second_pending;      // first pass beat written, second next
  logic        trailer_pending;
  logic        head_ready;
  logic        emit_first;
  logic        emit_second;
  logic        emit_trailer;
  logic        push;
  logic [64:0] push_word;
  logic [7:0]  pass_bin;
  logic [39:0] pass_sum;
  logic [31:0] pass_peak;
  logic        pass_detect;

  assign external_push = echo_valid || header_valid;
  assign head_ready    = (desc_count != 3'd0) && (!head_loaded || result_held);
  assign emit_first    = head_ready && !second_pending && !external_push;
  assign emit_second   = second_pending && !external_push;
  assign emit_trailer  = trailer_pending && (desc_count == 3'd0) && !external_push;
  assign push          = external_push || emit_first || emit_second || emit_trailer;
  assign desc_pop      = emit_second;
  assign result_used   = emit_second && head_loaded;

  assign pass_bin    = head_loaded ? held_bin : 8'd0;
  assign pass_sum    = head_loaded ? held_sum : 40'd0;
  assign pass_peak   = head_loaded ? held_peak : 32'd0;
  assign pass_detect = head_loaded && held_detect;

  always_comb begin
    if (echo_valid) begin
      push_word = {1'b1, echo_data};
    end else if (header_valid) begin
      push_word = {1'b0, header_data};
    end else if (second_pending) begin
      push_word = {1'b0, BEAT_PASS_B, 28'd0, pass_peak};
    end else if (trailer_pending && (desc_count == 3'd0)) begin
      push_word = {1'b1, BEAT_TRAILER, 28'd0, ecc_corrected, ecc_uncorrectable};
    end else begin
      push_word = {1'b0, BEAT_PASS_A, head_root, head_hyp, pass_bin, pass_detect, head_loaded, 3'd0, pass_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending  <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_queued  <= 1'b0;
    end else begin
      if (emit_first) begin
        second_pending <= 1'b1;
      end else if (emit_second) begin
        second_pending <= 1'b0;
      end

      if (trailer_request) begin
        trailer_pending <= 1'b1;
      end else if (emit_trailer) begin
        trailer_pending <= 1'b0;
      end

      trailer_queued <= emit_trailer;
    end
  end

  // OUTPUT QUEUE
  logic [64:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_filled;
  logic        pop;

  // OUTPUT STAGE
  // Two entries at the east edge, read in turn. m_axis_tready reaches only the stage's read
  // pointer, its count and the valid register; the queue, its pop and the credits follow the
  // registered count, so that the port is registered ahead of the credit logic. A beat moves
  // from the queue to the stage whenever the stage had room at the last edge, so with
  // m_axis_tready held high a beat still leaves in every cycle.
  logic [63:0] stage_data [2];
  logic [1:0]  stage_last;          // reset, so that m_axis_tlast is known from reset on
  logic        stage_write;
  logic        stage_read;
  logic [1:0]  stage_count;
  logic        out_valid;
  logic        take;

  assign queue_filled = (queue_count != 4'd0);
  assign pop          = queue_filled && (stage_count != 2'd2);
  assign take         = out_valid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_write] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (!push && pop) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_data[stage_write] <= queue_entry[queue_read][63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_last <= 2'b00;
    end else if (pop) begin
      stage_last[stage_write] <= queue_entry[queue_read][64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= 1'b0;
      stage_read  <= 1'b0;
      stage_count <= 2'd0;
      out_valid   <= 1'b0;
    end else begin
      if (pop) begin
        stage_write <= !stage_write;
      end
      if (take) begin
        stage_read <= !stage_read;
      end
      if (pop && !take) begin
        stage_count <= stage_count + 2'd1;
      end else if (!pop && take) begin
        stage_count <= stage_count - 2'd1;
      end
      out_valid <= pop || (stage_count == 2'd2) || ((stage_count == 2'd1) && !take);
    end
  end

  assign m_axis_tdata  = stage_data[stage_read];
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast  = stage_last[stage_read];

  // CREDITS
  logic [3:0] reserved;             // beats reserved and not yet pushed
  logic [3:0] free_count;
  logic [2:0] take_count;
  logic [3:0] reserved_next;
  logic [3:0] free_next;

  assign take_count    = {1'b0, credit_take} + {1'b0, desc_valid, 1'b0};
  assign reserved_next = reserved + {1'b0, take_count} - {3'd0, push} - {3'd0, credit_return};
  assign free_next     = free_count + {3'd0, credit_return} - {1'b0, take_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved   <= 4'd0;
      free_count <= 4'(QUEUE_DEPTH);
    end else begin
      reserved <= reserved_next;
      if (pop) begin
        free_count <= free_next + 4'd1;
      end else begin
        free_count <= free_next;
      end
    end
  end

  assign credits_free = free_count;

  assign busy = queue_filled || (stage_count != 2'd0) || (desc_count != 3'd0) || result_held || trailer_pending
                || (reserved != 4'd0) || trailer_queued;

  // CHECKS
  logic [4:0] reserved_supply;
  logic [4:0] reserved_demand;
  logic [4:0] free_supply;

  assign reserved_supply = {1'b0, reserved} + {2'b00, take_count};
  assign reserved_demand = {4'd0, push} + {4'd0, credit_return};
  assign free_supply     = {1'b0, free_count} + {4'd0, credit_return} + {4'd0, pop};

  // The checks start once a reset has been seen, since the state is undefined before it
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(push && (queue_count == 4'(QUEUE_DEPTH))))
        else $error("report_out: output queue overflow");
      assert (out_valid == (stage_count != 2'd0))
        else $error("report_out: output valid out of step with the output stage");
      assert (reserved_supply >= reserved_demand)
        else $error("report_out: beat pushed or credit returned without a reservation");
      assert (free_supply >= {2'b00, take_count})
        else $error("report_out: more credits taken than free");
      assert ({1'b0, free_count} + {1'b0, queue_count} + {1'b0, reserved} == 5'(QUEUE_DEPTH))
        else $error("report_out: credit count out of step with the queue");
      assert (!(echo_valid && header_valid))
        else $error("report_out: echo and header pushed in one cycle");
      assert (!(desc_valid && (desc_count == 3'(DESC_DEPTH)) && !desc_pop))
        else $error("report_out: descriptor queue overflow");
      assert (!(result_valid && result_held && !result_used))
        else $error("report_out: result arrived before the previous one was reported");
      assert (!(trailer_request && trailer_pending))
        else $error("report_out: trailer requested twice");
    end
  end

endmodule
