// Two SECDED-protected sample banks with the lag reads, stage-two reads and product writes.
module occasion_buffer
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [10:0] offset,
  input  logic        occasion_start,

  input  logic        smp_valid,
  input  logic [11:0] smp_index,
  input  logic [31:0] smp_data,

  output logic        rx_valid,
  output logic [11:0] rx_index,
  output logic [31:0] rx_sample,

  output logic        pair_valid,
  output logic        pair_lag4,
  output logic [31:0] pair_lead,
  output logic [31:0] pair_trail,
  input  logic        lag4_start,
  output logic        lag4_done,

  input  logic        s2_req_valid,
  input  logic        s2_req_zero,
  input  logic        s2_req_first,
  input  frame_tag_t  s2_req_tag,
  input  logic [10:0] s2_req_addr,

  output logic        s2_rd_valid,
  output logic        s2_rd_zero,
  output logic        s2_rd_first,
  output frame_tag_t  s2_rd_tag,
  output logic [31:0] s2_rd_data,

  input  logic        prod_valid,
  input  logic        prod_bank,
  input  logic [10:0] prod_addr,
  input  logic [31:0] prod_data,

  output logic [15:0] ecc_corrected,
  output logic [15:0] ecc_uncorrectable
);

  // SAMPLE ENTRY
  logic [11:0] place;
  logic        sample_valid_q;
  logic [11:0] sample_place_q;
  logic [31:0] sample_data_q;

  assign place = smp_index - {1'b0, offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid_q <= 1'b0;
      rx_valid       <= 1'b0;
    end else begin
      sample_valid_q <= smp_valid;
      rx_valid       <= smp_valid && (place[11:10] != 2'b11);
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_place_q <= place;
      sample_data_q  <= smp_data;
    end
  end

  assign rx_index  = sample_place_q;
  assign rx_sample = sample_data_q;

  // SAMPLE WRITE AND LAG-1 READ
  // The lag-1 partner m - 256 is always in the other bank
  logic        sample_bank;
  logic [10:0] sample_word;
  logic        lag1_read;
  logic [2:0]  lag1_row;
  logic [10:0] lag1_word;

  assign sample_bank = sample_place_q[8];
  assign sample_word = {sample_place_q[11:9], sample_place_q[7:0]};
  assign lag1_read   = sample_valid_q && (sample_place_q[11:8] != 4'd0) && (sample_place_q[11:10] != 2'b11);
  assign lag1_row    = sample_place_q[11:9] - {2'b00, !sample_place_q[8]};
  assign lag1_word   = {lag1_row, sample_place_q[7:0]};

  // LAG-4 PASS
  // Count bit 0 selects leading (symbols s, s + 1) or lagging (s + 4, s + 5) words of both banks.
  logic        lag4_active;
  logic [10:0] lag4_count;
  logic [2:0]  lag4_row;
  logic [10:0] lag4_word;
  logic        lag4_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag4_active <= 1'b0;
      lag4_count  <= 11'd0;
    end else if (lag4_start) begin
      lag4_active <= 1'b1;
      lag4_count  <= 11'd0;
    end else if (lag4_active) begin
      lag4_active <= !lag4_last;
      lag4_count  <= lag4_count + 11'd1;
    end
  end

  assign lag4_row  = {1'b0, lag4_count[10:9]} + {1'b0, lag4_count[0], 1'b0};
  assign lag4_word = {lag4_row, lag4_count[8:1]};
  assign lag4_last = (lag4_count == 11'd2047);

  // STAGE-TWO READ AND PRODUCT WRITE
  logic s2_read;
  logic s2_bank;

  assign s2_read = s2_req_valid && !s2_req_zero;
  assign s2_bank = s2_req_tag.symbol[0];

  // WRITE ENCODE
  logic        sample_write;
  logic [31:0] write_data;
  logic [38:0] write_word;

  assign sample_write = sample_valid_q;
  assign write_data   = sample_write ? sample_data_q : prod_data;

  secded_encode u_encode (
    .data (write_data),
    .word (write_word)
  );

  // BANK PORTS
  logic        wr_a;
  logic        wr_b;
  logic [10:0] wr_addr;
  logic        rd_a;
  logic        rd_b;
  logic [10:0] rd_addr_a;
  logic [10:0] rd_addr_b;

  assign wr_a    = (sample_write && !sample_bank) || (prod_valid && !prod_bank);
  assign wr_b    = (sample_write && sample_bank) || (prod_valid && prod_bank);
  assign wr_addr = sample_write ? sample_word : prod_addr;

  assign rd_a = (lag1_read && sample_bank) || lag4_active || (s2_read && !s2_bank);
  assign rd_b = (lag1_read && !sample_bank) || lag4_active || (s2_read && s2_bank);

  always_comb begin
    if (lag4_active) begin
      rd_addr_a = lag4_word;
      rd_addr_b = lag4_word;
    end else if (lag1_read) begin
      rd_addr_a = lag1_word;
      rd_addr_b = lag1_word;
    end else begin
      rd_addr_a = s2_req_addr;
      rd_addr_b = s2_req_addr;
    end
  end

  logic [38:0] bank_a_data;
  logic [38:0] bank_b_data;
  logic        bank_a_data_valid;
  logic        bank_b_data_valid;

  buffer_bank u_bank_a (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (wr_a),
    .wr_addr       (wr_addr),
    .wr_data       (write_word),
    .rd_valid      (rd_a),
    .rd_addr       (rd_addr_a),
    .rd_data       (bank_a_data),
    .rd_data_valid (bank_a_data_valid)
  );

  buffer_bank u_bank_b (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (wr_b),
    .wr_addr       (wr_addr),
    .wr_data       (write_word),
    .rd_valid      (rd_b),
    .rd_addr       (rd_addr_b),
    .rd_data       (bank_b_data),
    .rd_data_valid (bank_b_data_valid)
  );

  // READ TRACKING
  // Stage k of these registers travels k cycles behind the bank request, so stage 3 meets the bank data.
  typedef struct packed {
    logic lag1;
    logic lag4;
    logic s2;
  } read_kind_t;

  typedef struct packed {
    logic       lag4_lagging;
    logic       lag4_last;
    logic       zero;
    logic       first;
    logic       from_b;
    frame_tag_t tag;
  } read_info_t;

  read_kind_t  kind_0;
  read_info_t  info_0;
  read_kind_t  kind_q [3];
  read_info_t  info_q [3];
  logic [31:0] trail_q [3];

  assign kind_0 = '{lag1: lag1_read, lag4: lag4_active, s2: s2_req_valid};

  always_comb begin
    info_0.lag4_lagging = lag4_count[0];
    info_0.lag4_last    = lag4_last;
    info_0.zero         = s2_req_zero;
    info_0.first        = s2_req_first;
    info_0.from_b       = lag1_read ? !sample_bank : (s2_bank && !lag4_active);
    info_0.tag          = s2_req_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_q <= '{default: '0};
    end else begin
      kind_q[0] <= kind_0;
      kind_q[1] <= kind_q[0];
      kind_q[2] <= kind_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (kind_0 != '0) begin
      info_q[0] <= info_0;
    end
    for (int k = 1; k < 3; k++) begin
      if (kind_q[k-1] != '0) begin
        info_q[k] <= info_q[k-1];
      end
    end
  end

  // Lag-1 trailing sample, held until its partner returns
  always_ff @(posedge clk) begin
    if (lag1_read) begin
      trail_q[0] <= sample_data_q;
    end
    for (int k = 1; k < 3; k++) begin
      if (kind_q[k-1].lag1) begin
        trail_q[k] <= trail_q[k-1];
      end
    end
  end

  // DECODE
  read_kind_t  kind_3;
  read_info_t  info_3;
  logic        read_3;
  logic [31:0] data_0;
  logic [31:0] data_1;
  logic        corrected_0;
  logic        corrected_1;
  logic        uncorrectable_0;
  logic        uncorrectable_1;

  assign kind_3 = kind_q[2];
  assign info_3 = info_q[2];
  assign read_3 = kind_3.lag1 || kind_3.lag4 || (kind_3.s2 && !info_3.zero);

  secded_decode u_decode_0 (
    .word          (info_3.from_b ? bank_b_data : bank_a_data),
    .data          (data_0),
    .corrected     (corrected_0),
    .uncorrectable (uncorrectable_0)
  );

  secded_decode u_decode_1 (
    .word          (bank_b_data),
    .data          (data_1),
    .corrected     (corrected_1),
    .uncorrectable (uncorrectable_1)
  );

  // STAGE-TWO READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_rd_valid <= 1'b0;
    end else begin
      s2_rd_valid <= kind_3.s2;
    end
  end

  always_ff @(posedge clk) begin
    if (kind_3.s2) begin
      s2_rd_zero  <= info_3.zero;
      s2_rd_first <= info_3.first;
      s2_rd_tag   <= info_3.tag;
      s2_rd_data  <= info_3.zero ? 32'd0 : data_0;
    end
  end

  // PAIRS
  // A lag-4 read pair gives two products: bank A's on the lagging read, bank B's a cycle later.
  logic        lag4_lead_load;
  logic        lag4_pair_a;
  logic        lag4_pair_b_q;
  logic        lag4_final_q;
  logic        lag4_done_q;
  logic [31:0] lead_a_q;
  logic [31:0] lead_b_q;
  logic [31:0] lag_b_q;

  assign lag4_lead_load = kind_3.lag4 && !info_3.lag4_lagging;
  assign lag4_pair_a    = kind_3.lag4 && info_3.lag4_lagging;

  always_ff @(posedge clk) begin
    if (lag4_lead_load) begin
      lead_a_q <= data_0;
      lead_b_q <= data_1;
    end
  end

  always_ff @(posedge clk) begin
    if (lag4_pair_a) begin
      lag_b_q <= data_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid    <= 1'b0;
      lag4_pair_b_q <= 1'b0;
      lag4_final_q  <= 1'b0;
      lag4_done_q   <= 1'b0;
      lag4_done     <= 1'b0;
    end else begin
      pair_valid    <= kind_3.lag1 || lag4_pair_a || lag4_pair_b_q;
      lag4_pair_b_q <= lag4_pair_a;
      lag4_final_q  <= lag4_pair_a && info_3.lag4_last;
      lag4_done_q   <= lag4_final_q;
      lag4_done     <= lag4_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (kind_3.lag1) begin
      pair_lag4  <= 1'b0;
      pair_lead  <= data_0;
      pair_trail <= trail_q[2];
    end else if (lag4_pair_a) begin
      pair_lag4  <= 1'b1;
      pair_lead  <= lead_a_q;
      pair_trail <= data_0;
    end else if (lag4_pair_b_q) begin
      pair_lag4  <= 1'b1;
      pair_lead  <= lead_b_q;
      pair_trail <= lag_b_q;
    end
  end

  // ERROR COUNTS
  logic       count_valid_q;
  logic [1:0] corrected_q;
  logic [1:0] uncorrectable_q;
  logic [1:0] corrected_step;
  logic [1:0] uncorrectable_step;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= read_3;
    end
  end

  always_ff @(posedge clk) begin
    if (read_3) begin
      corrected_q     <= {kind_3.lag4 && corrected_1, corrected_0};
      uncorrectable_q <= {kind_3.lag4 && uncorrectable_1, uncorrectable_0};
    end
  end

  assign corrected_step     = {1'b0, corrected_q[0]} + {1'b0, corrected_q[1]};
  assign uncorrectable_step = {1'b0, uncorrectable_q[0]} + {1'b0, uncorrectable_q[1]};
  assign corrected_sum      = {1'b0, ecc_corrected} + {15'd0, corrected_step};
  assign uncorrectable_sum  = {1'b0, ecc_uncorrectable} + {15'd0, uncorrectable_step};

  always_ff @(posedge clk) begin
    if (rst || occasion_start) begin
      ecc_corrected     <= 16'd0;
      ecc_uncorrectable <= 16'd0;
    end else if (count_valid_q) begin
      ecc_corrected     <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      ecc_uncorrectable <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
    end
  end

  // ONE ACCESS PER BANK A CYCLE
  logic [2:0] bank_a_uses;
  logic [2:0] bank_b_uses;

  assign bank_a_uses = 3'(sample_write && !sample_bank) + 3'(prod_valid && !prod_bank)
                     + 3'(lag1_read && sample_bank) + 3'(lag4_active) + 3'(s2_read && !s2_bank);
  assign bank_b_uses = 3'(sample_write && sample_bank) + 3'(prod_valid && prod_bank)
                     + 3'(lag1_read && !sample_bank) + 3'(lag4_active) + 3'(s2_read && s2_bank);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (bank_a_uses <= 3'd1)
        else $error("occasion_buffer: %0d accesses to bank A in one cycle", bank_a_uses);
      assert (bank_b_uses <= 3'd1)
        else $error("occasion_buffer: %0d accesses to bank B in one cycle", bank_b_uses);
      assert (!(lag4_start && (lag4_active || sample_valid_q || kind_q[0].lag1 || kind_q[1].lag1 || kind_q[2].lag1)))
        else $error("occasion_buffer: lag-4 pass started while the buffer is busy");
      assert (!(read_3 && !(info_3.from_b ? bank_b_data_valid : bank_a_data_valid)))
        else $error("occasion_buffer: bank read data missing");
    end
  end

endmodule
