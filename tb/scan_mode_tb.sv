`timescale 1ns/1ps

module scan_mode_tb;

  // CASE FILES
  localparam int IN_DEPTH = 300000;
  localparam int OUT_DEPTH = 20000;
  localparam logic [3:0] IN_BEAT = 4'h0;
  localparam logic [3:0] IN_IDLE = 4'h1;
  localparam logic [3:0] OUT_BEAT = 4'h0;
  localparam logic [3:0] ENTRY_END = 4'hf;
  localparam logic [3:0] UNREAD = 4'he;           // fill of entries that no file line wrote
  localparam string IN_FILE = "tests/cases/quarter.in.hex";
  localparam string OUT_FILE = "tests/cases/quarter.out.hex";

  // SEQUENCE
  localparam int START_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 12;
  localparam int SCAN_EN_STEADY = 10;             // clk cycles on each side of a scan_en change
  localparam int SHIFT_CYCLES = 50;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 3000;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  prach dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  real period_ns;
  real high_ns;
  real low_ns;
  int  max_cycles;                                // functional cycles allowed for the occasion

  logic [39:0] in_mem [0:IN_DEPTH-1];
  logic [71:0] out_mem [0:OUT_DEPTH-1];
  int          in_count;
  int          out_count;

  // RUN STATE
  typedef enum int {START, SCAN, RESET, OCCASION} phase_t;
  phase_t      phase;
  longint      cycle;                             // rising edges since the start
  int          occasion_cycles;
  int          shift_cycles;
  int          in_index;
  int          exp_index;
  int          beats_matched;
  int          beats_ignored;                     // left between scan_en rising and the reset
  logic        s_fire;
  logic        m_fire;
  logic [31:0] pattern_state;

  event        halt;                              // never triggered: a failed run stops here

  function automatic string place();
    return $sformatf("cycle %0d, %0s, input entry %0d of %0d, expected beat %0d",
                     cycle, phase.name(), in_index, in_count, exp_index);
  endfunction

  task automatic report();
    $display("scan_mode: %0d beats matched, %0d shift cycles", beats_matched, shift_cycles);
    if (beats_ignored != 0) begin
      $display("scan_mode: %0d beats left the block between scan_en rising and the reset, not compared",
               beats_ignored);
    end
  endtask

  task automatic fail(string message);
    $display("ERROR: %s (%s)", message, place());
    report();
    $display("SCAN_MODE FAIL");
    $error("scan_mode_tb: %s", message);
    $finish;
    @(halt);
  endtask

  // LOAD
  task automatic load_cases();
    logic [3:0] kind;

    for (int i = 0; i < IN_DEPTH; i++) begin
      in_mem[i] = {UNREAD, 36'd0};
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_mem[i] = {UNREAD, 68'd0};
    end
    $readmemh(IN_FILE, in_mem);
    $readmemh(OUT_FILE, out_mem);

    // Idle entries are skipped. Resets and stalls would move the expected beats, so a case with
    // them does not suit this bench.
    in_count = -1;
    for (int i = 0; i < IN_DEPTH && in_count < 0; i++) begin
      kind = in_mem[i][39:36];
      if ($isunknown(in_mem[i]) || !(kind inside {IN_BEAT, IN_IDLE, ENTRY_END})) begin
        fail($sformatf("%s entry %0d is %h, not a beat, idle or end", IN_FILE, i, in_mem[i]));
      end
      if (kind == ENTRY_END) begin
        in_count = i;
      end
    end
    if (in_count < 0) begin
      fail($sformatf("%s has no end entry within %0d entries", IN_FILE, IN_DEPTH));
    end

    out_count = -1;
    for (int i = 0; i < OUT_DEPTH && out_count < 0; i++) begin
      kind = out_mem[i][71:68];
      if ($isunknown(out_mem[i]) || !(kind inside {OUT_BEAT, ENTRY_END})) begin
        fail($sformatf("%s entry %0d is %h, not a beat or end", OUT_FILE, i, out_mem[i]));
      end
      if (kind == ENTRY_END) begin
        out_count = i;
      end
    end
    if (out_count < 0) begin
      fail($sformatf("%s has no end entry within %0d entries", OUT_FILE, OUT_DEPTH));
    end
  endtask

  // SAMPLE
  // Runs just before each rising edge, so it sees what the edge will see.
  task automatic sample();
    s_fire = s_axis_tvalid && (s_axis_tready === 1'b1);
    m_fire = (m_axis_tvalid === 1'b1) && m_axis_tready;

    if (phase == OCCASION) begin
      occasion_cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        fail($sformatf("unknown after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
      if (m_fire) begin
        if (exp_index >= out_count) begin
          fail($sformatf("output beat %h last %b was not expected, all %0d had arrived",
                         m_axis_tdata, m_axis_tlast, out_count));
        end
        if ({m_axis_tlast, m_axis_tdata} !== out_mem[exp_index][64:0]) begin
          fail($sformatf("output beat %h last %b differs from expected entry %0d, %h last %b",
                         m_axis_tdata, m_axis_tlast, exp_index, out_mem[exp_index][63:0], out_mem[exp_index][64]));
        end
        exp_index++;
        beats_matched++;
      end
      if (occasion_cycles > max_cycles) begin
        fail($sformatf("occasion not done within %0d cycles (+max_cycles)", max_cycles));
      end
    end else if (m_fire) begin
      // The chains leave arbitrary state behind, which only the reset clears.
      if (phase == START) begin
        fail($sformatf("output beat %h last %b before any input", m_axis_tdata, m_axis_tlast));
      end
      beats_ignored++;
    end
  endtask

  // DRIVE
  // Runs just after each falling edge and sets the inputs for the next rising edge.
  task automatic drive();
    if (phase != OCCASION) begin
      return;
    end
    if (s_fire) begin
      in_index++;
    end
    while (in_mem[in_index][39:36] == IN_IDLE) begin
      in_index++;
    end
    if (in_index < in_count) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_mem[in_index][31:0];
      s_axis_tlast = in_mem[in_index][32];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // CLOCK
  task automatic set_period(real period);
    high_ns = $rtoi(period * 500.0) / 1000.0;
    low_ns = period - high_ns;
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      #(low_ns);
      cycle++;
      sample();
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      drive();
    end
  endtask

  // SHIFT PATTERN
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // RUN
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;

    period_ns = 0.909;
    max_cycles = 120000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (period_ns <= 0.0) begin
      fail("+period_ns must be positive");
    end

    phase = START;
    cycle = 0;
    occasion_cycles = 0;
    shift_cycles = 0;
    in_index = 0;
    exp_index = 0;
    beats_matched = 0;
    beats_ignored = 0;
    s_fire = 1'b0;
    m_fire = 1'b0;
    pattern_state = 32'h2545f491;

    load_cases();
    $display("scan_mode_tb: %0d input entries, %0d expected beats, period %0.3f ns, shift %0.1f ns",
             in_count, out_count, period_ns, SHIFT_PERIOD_NS);

    // FUNCTIONAL START
    set_period(period_ns);
    cycles(START_RESET_CYCLES);
    rst_n = 1'b1;
    cycles(IDLE_CYCLES + SCAN_EN_STEADY);

    // SCAN SHIFT
    // scan_en and the period change together while clk is low. The ten quiet cycles inside
    // scan mode therefore run at the shift period, and those outside it at the functional one.
    phase = SCAN;
    scan_en = 1'b1;
    set_period(SHIFT_PERIOD_NS);
    cycles(SCAN_EN_STEADY);
    for (shift_cycles = 0; shift_cycles < SHIFT_CYCLES; shift_cycles++) begin
      pattern_state = next_random(pattern_state);
      scan_in = pattern_state[7:0];
      cycles(1);
    end
    scan_in = 8'd0;
    cycles(SCAN_EN_STEADY);
    scan_en = 1'b0;
    set_period(period_ns);
    cycles(SCAN_EN_STEADY);

    // RESET
    phase = RESET;
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;

    // OCCASION
    phase = OCCASION;
    drive();
    while (in_index < in_count || exp_index < out_count) begin
      cycles(1);
    end
    $display("scan_mode_tb: all %0d expected beats arrived after %0d cycles, draining", out_count, occasion_cycles);
    cycles(DRAIN_CYCLES);

    report();
    $display("SCAN_MODE PASS");
    $finish;
  end

endmodule
