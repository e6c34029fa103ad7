// Lag-2 delay line of 512 samples kept two samples a word in the FFT delay and profile files.
module lag_delay
  import prach_pkg::*;
#(
  parameter int SLOTS = 8               // prefetched words, a power of two dividing 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        occasion_start,
  input  logic        lag_finished,     // last lag-2 product accumulated
  input  logic        rx_valid,
  input  logic [11:0] rx_index,
  input  logic [31:0] rx_sample,
  output logic        lag_mode,
  output logic        fft_lag_wr_valid,
  output logic [6:0]  fft_lag_wr_addr,
  output logic [63:0] fft_lag_wr_data,
  output logic        fft_lag_rd_valid,
  output logic [6:0]  fft_lag_rd_addr,
  input  logic [63:0] fft_lag_rd_data,
  input  logic        fft_lag_rd_data_valid,
  output logic        profile_lag_wr_valid,
  output logic [6:0]  profile_lag_wr_addr,
  output logic [63:0] profile_lag_wr_data,
  output logic        profile_lag_rd_valid,
  output logic [6:0]  profile_lag_rd_addr,
  input  logic [63:0] profile_lag_rd_data,
  input  logic        profile_lag_rd_data_valid,
  output logic        pair_valid,
  output logic        pair_last,
  output logic [31:0] pair_lead,
  output logic [31:0] pair_trail
);

  localparam int SLOT_W = $clog2(SLOTS);

  localparam int LAG_SAMPLES = 2 * SYMBOL_SAMPLES;

  localparam logic [11:0] FIRST_PRODUCT = 12'(LAG_SAMPLES);
  localparam logic [11:0] LAST_SAMPLE   = 12'(PREAMBLE_SAMPLES - 1);
  localparam logic [10:0] WRITE_PAIRS   = 11'((PREAMBLE_SAMPLES - LAG_SAMPLES) / 2);
  localparam logic [10:0] FIRST_READ    = 11'(LAG_SAMPLES / 2);
  localparam logic [10:0] READ_END      = 11'(PREAMBLE_SAMPLES / 2);
  localparam logic [10:0] READ_MARGIN   = 11'd4;      // pairs from a word's write to its next read

  // LAG MODE
  always_ff @(posedge clk) begin
    if (rst) begin
      lag_mode <= 1'b0;
    end else if (occasion_start) begin
      lag_mode <= 1'b1;
    end else if (lag_finished) begin
      lag_mode <= 1'b0;
    end
  end

  // INPUT REGISTERS
  logic        sample_valid;
  logic [11:0] sample_index;
  logic [31:0] sample_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      sample_index <= rx_index;
      sample_data  <= rx_sample;
    end
  end

  logic [10:0] sample_pair;
  logic        sample_odd;
  logic        pair_complete;

  assign sample_pair   = sample_index[11:1];
  assign sample_odd    = sample_index[0];
  assign pair_complete = sample_valid && sample_odd;

  // WRITES
  logic [31:0] even_sample;
  logic        write_go;
  logic        write_fft;
  logic        write_profile;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (sample_valid && !sample_odd) begin
      even_sample <= sample_data;
    end
  end

  assign write_go = pair_complete && (sample_pair < WRITE_PAIRS);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_fft     <= 1'b0;
      write_profile <= 1'b0;
    end else begin
      write_fft     <= write_go && !sample_pair[7];
      write_profile <= write_go && sample_pair[7];
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      write_addr <= sample_pair[6:0];
      write_data <= {sample_data, even_sample};
    end
  end

  logic [10:0] pairs_done;

  always_ff @(posedge clk) begin
    if (rst || occasion_start) begin
      pairs_done <= '0;
    end else if (pair_complete) begin
      pairs_done <= pairs_done + 11'd1;
    end
  end

  // CONSUMPTION
  // The partner word of pair w waits in slot w mod SLOTS. Each file's reads run in blocks
  // of 128 consecutive pairs, so a count of that file's returns gives the slot.
  logic              consume;
  logic              release_slot;
  logic [SLOT_W-1:0] consume_slot;

  assign consume      = sample_valid && (sample_index >= FIRST_PRODUCT);
  assign release_slot = consume && sample_odd;
  assign consume_slot = sample_pair[SLOT_W-1:0];

  // PREFETCH READS
  // A word is read up to SLOTS pairs ahead of its samples, long before the pair that
  // overwrites it is complete, and only once the pair it holds was written READ_MARGIN
  // pairs earlier.
  logic [10:0]     read_pair;
  logic [SLOT_W:0] slots_used;
  logic            read_go;
  logic            read_fft;
  logic            read_profile;
  logic [6:0]      read_addr;

  assign read_go = lag_mode
                && !occasion_start
                && (read_pair < READ_END)
                && ({1'b0, read_pair} + {1'b0, READ_MARGIN} < {1'b0, pairs_done} + {1'b0, FIRST_READ})
                && ((slots_used < (SLOT_W + 1)'(SLOTS)) || release_slot);

  always_ff @(posedge clk) begin
    if (rst || occasion_start) begin
      read_pair  <= FIRST_READ;
      slots_used <= '0;
    end else begin
      if (read_go) begin
        read_pair <= read_pair + 11'd1;
      end
      if (read_go && !release_slot) begin
        slots_used <= slots_used + 1'b1;
      end else if (!read_go && release_slot) begin
        slots_used <= slots_used - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_fft     <= 1'b0;
      read_profile <= 1'b0;
    end else begin
      read_fft     <= read_go && !read_pair[7];
      read_profile <= read_go && read_pair[7];
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_addr <= read_pair[6:0];
    end
  end

  // PORTS
  assign fft_lag_wr_valid     = write_fft;
  assign fft_lag_wr_addr      = write_addr;
  assign fft_lag_wr_data      = write_data;
  assign fft_lag_rd_valid     = read_fft;
  assign fft_lag_rd_addr      = read_addr;
  assign profile_lag_wr_valid = write_profile;
  assign profile_lag_wr_addr  = write_addr;
  assign profile_lag_wr_data  = write_data;
  assign profile_lag_rd_valid = read_profile;
  assign profile_lag_rd_addr  = read_addr;

  // READS IN FLIGHT
  // Reads of an abandoned occasion may still return after the next occasion_start, so
  // they are counted and their data is dropped.
  logic [SLOT_W:0] fft_in_flight;
  logic [SLOT_W:0] profile_in_flight;
  logic [SLOT_W:0] fft_stale;
  logic [SLOT_W:0] profile_stale;
  logic            fft_return;
  logic            profile_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_in_flight     <= '0;
      profile_in_flight <= '0;
    end else begin
      fft_in_flight     <= fft_in_flight + (SLOT_W + 1)'(read_fft) - (SLOT_W + 1)'(fft_lag_rd_data_valid);
      profile_in_flight <= profile_in_flight + (SLOT_W + 1)'(read_profile)
                         - (SLOT_W + 1)'(profile_lag_rd_data_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_stale     <= '0;
      profile_stale <= '0;
    end else if (occasion_start) begin
      fft_stale     <= fft_in_flight + (SLOT_W + 1)'(read_fft) - (SLOT_W + 1)'(fft_lag_rd_data_valid);
      profile_stale <= profile_in_flight + (SLOT_W + 1)'(read_profile)
                     - (SLOT_W + 1)'(profile_lag_rd_data_valid);
    end else begin
      if (fft_lag_rd_data_valid && fft_stale != '0) begin
        fft_stale <= fft_stale - 1'b1;
      end
      if (profile_lag_rd_data_valid && profile_stale != '0) begin
        profile_stale <= profile_stale - 1'b1;
      end
    end
  end

  assign fft_return     = fft_lag_rd_data_valid && (fft_stale == '0);
  assign profile_return = profile_lag_rd_data_valid && (profile_stale == '0);

  // RETURNS
  logic [SLOT_W-1:0] fft_slot;
  logic [SLOT_W-1:0] profile_slot;

  always_ff @(posedge clk) begin
    if (rst || occasion_start) begin
      fft_slot     <= '0;
      profile_slot <= '0;
    end else begin
      if (fft_return) begin
        fft_slot <= fft_slot + 1'b1;
      end
      if (profile_return) begin
        profile_slot <= profile_slot + 1'b1;
      end
    end
  end

  logic [63:0]       slot_data [SLOTS];
  logic [SLOTS-1:0]  slot_full;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic fill_fft;
    logic fill_profile;

    assign fill_fft     = fft_return && (fft_slot == SLOT_W'(s));
    assign fill_profile = profile_return && (profile_slot == SLOT_W'(s));

    always_ff @(posedge clk) begin
      if (fill_fft) begin
        slot_data[s] <= fft_lag_rd_data;
      end else if (fill_profile) begin
        slot_data[s] <= profile_lag_rd_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || occasion_start) begin
        slot_full[s] <= 1'b0;
      end else if (fill_fft || fill_profile) begin
        slot_full[s] <= 1'b1;
      end else if (release_slot && (consume_slot == SLOT_W'(s))) begin
        slot_full[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && !occasion_start && (fill_fft || fill_profile)) begin
        assert (!slot_full[s] && !(fill_fft && fill_profile))
          else $error("lag_delay: unexpected read data for slot %0d", s);
      end
    end
  end

  // LAG-2 PAIRS
  // A partner that is not back in time is dropped rather than taken from a stale slot.
  logic [63:0] consume_word;

  assign consume_word = slot_data[consume_slot];
  assign pair_valid   = consume && slot_full[consume_slot];
  assign pair_last    = consume && (sample_index == LAST_SAMPLE);
  assign pair_lead    = sample_odd ? consume_word[63:32] : consume_word[31:0];
  assign pair_trail   = sample_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && consume) begin
      assert (slot_full[consume_slot])
        else $error("lag_delay: partner of sample %0d not back from the register file", sample_index);
    end
  end

endmodule
