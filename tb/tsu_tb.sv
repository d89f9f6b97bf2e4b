// ----------------------------------------------------------------------------
// tsu_tb.sv                Self-checking top-level testbench of the TSU
// ----------------------------------------------------------------------------

module tsu_tb;

  import tsu_ref_pkg::*;
  import tsu_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LANE_PERIOD_NS  = 10.0;
  localparam int  MAX_REPORTS     = 40;
  localparam int  LATENCY_CYCLES  = 17;
  localparam int  QUEUE_DEPTH     = 8;

  // Register addresses
  localparam int ADDR_ID       = 'h000;
  localparam int ADDR_CONTROL  = 'h001;
  localparam int ADDR_STATUS   = 'h002;
  localparam int ADDR_FRAME    = 'h003;
  localparam int ADDR_MARKER   = 'h004;
  localparam int ADDR_CONFIG   = 'h010;
  localparam int ADDR_LSTATUS  = 'h011;
  localparam int ADDR_DONE     = 'h012;
  localparam int ADDR_LATENCY  = 'h013;
  localparam int ADDR_HOLD     = 'h014;
  localparam int ADDR_CONFLICT = 'h015;
  localparam int ADDR_ELAPSED  = 'h016;
  localparam int ADDR_TABLE    = 'h100;

  localparam bit [31:0] STICKY_BITS = 32'h0000_FF7F;

  // Lines of the block. The two-line build gives the instance no parameter,
  // because the netlist runs use the same instance and a netlist has none.
`ifdef TSU_ONE_LINE
  localparam int BENCH_LINES = 1;
  `define TSU_BENCH_LINES #(.LINES(1))
`else
  localparam int BENCH_LINES = 2;
  `define TSU_BENCH_LINES
`endif

  // Line states
  localparam int STATE_IDLE  = 0;
  localparam int STATE_ARMED = 1;

  // Ready patterns of the output streams
  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_LOW      = 2;
  localparam int READY_STALL    = 3;
  localparam int READY_PERIODIC = 4;
  localparam int READY_LATER    = 5;

  // Verdicts on a rate miss of lines whose reads are not all shared
  localparam bit MISS_FAILS  = 0;
  localparam bit MISS_LISTED = 1;

  // Lane rates
  localparam int RATE_FULL  = 0;
  localparam int RATE_BURST = 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  string  test_name = "workload";
  real    core_period_ns = 9.523;
  real    root_period_ns = 9.523;
  real    watchdog_ns = 3.0e6;
  longint cycle = 0;

  logic        core_clk = 0;
  logic        rx_clk [NUM_LANES];
  logic        core_rst_n = 0;
  logic        rx_rst_n [NUM_LANES];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    root_period_ns = core_period_ns;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Scan clock, only while a test drives the block in test mode
  localparam real SCAN_PERIOD_NS = 40.0;
  logic scan_clk = 0;
  logic test_mode = 0;
  bit   scan_running = 0;

  always begin
    wait (scan_running);
    #(SCAN_PERIOD_NS / 2.0) scan_clk = 1;
    #(SCAN_PERIOD_NS / 2.0) scan_clk = 0;
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_rx_clock
    initial begin
      rx_clk[l]   = 0;
      rx_rst_n[l] = 0;
      #(1.3 + 2.35 * l);
      forever #(LANE_PERIOD_NS / 2.0) rx_clk[l] = ~rx_clk[l];
    end
  end

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic [31:0]  lane_data [NUM_LANES];
  logic         lane_marker [NUM_LANES];
  logic         lane_valid [NUM_LANES];

  logic [1:0]   fp_valid;
  logic [1:0]   fp_last;
  logic [511:0] fp_data;
  logic [1:0]   fp_ready = 0;

  logic         cfg_req = 0;
  logic         cfg_write = 0;
  logic [9:0]   cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic [15:0]  scan_out;

  tsu `TSU_BENCH_LINES dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst0_n    (rx_rst_n[0]),
    .rx_rst1_n    (rx_rst_n[1]),
    .rx_rst2_n    (rx_rst_n[2]),
    .rx_rst3_n    (rx_rst_n[3]),
    .lane0_data   (lane_data[0]),
    .lane0_marker (lane_marker[0]),
    .lane0_valid  (lane_valid[0]),
    .lane1_data   (lane_data[1]),
    .lane1_marker (lane_marker[1]),
    .lane1_valid  (lane_valid[1]),
    .lane2_data   (lane_data[2]),
    .lane2_marker (lane_marker[2]),
    .lane2_valid  (lane_valid[2]),
    .lane3_data   (lane_data[3]),
    .lane3_marker (lane_marker[3]),
    .lane3_valid  (lane_valid[3]),
    .fp_valid     (fp_valid),
    .fp_last      (fp_last),
    .fp_data      (fp_data),
    .fp_ready     (fp_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Reference model, random numbers, errors
  // ==========================================================================

  tsu_ref_model     model = new();
  tsu_tb_scoreboard scoreboard = new(model);

  // The bench keeps its own generator so that a run repeats on any simulator
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[43:12];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Both half-words nonzero, so that every zero at the output is a zero read
  function automatic bit [31:0] sample_word();
    bit [31:0] word;
    word = random_word();
    if (word[15:0] == 0)
      word[15:0] = 16'h0001;
    if (word[31:16] == 0)
      word[31:16] = 16'h0001;
    return word;
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    foreach (model.errors[i])
      fail({"model: ", model.errors[i]});
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  // A queue entry is one word, or a run of random words when count > 0
  typedef struct {
    int        count;
    bit        marker;
    bit [31:0] data;
  } lane_entry_t;

  lane_entry_t lane_queue [NUM_LANES][$];
  int          lane_rate = RATE_FULL;
  longint      lane_tick [NUM_LANES];
  int          lane_edges [NUM_LANES];
  int          lane_probes [NUM_LANES];
  bit          lanes_by_hand = 0;

  function automatic bit lane_in_reset(int l);
    return !(rx_rst_n[l] && core_rst_n);
  endfunction

  function automatic bit lane_slot_open(int l);
    if (lane_rate == RATE_BURST)
      return 1;
    return lane_tick[l] % 5 != 4;
  endfunction

  function automatic void lane_idle(int l);
    bit [31:0] noise;
    noise = random_word();
    lane_valid[l]  = 0;
    lane_data[l]   = noise;
    lane_marker[l] = noise[7];
  endfunction

  // Next queued word, or a random one from a run
  function automatic lane_entry_t lane_take(int l);
    lane_entry_t entry;
    entry = lane_queue[l][0];
    if (entry.count > 0) begin
      entry.data   = sample_word();
      entry.marker = 0;
      lane_queue[l][0].count--;
      if (lane_queue[l][0].count == 0)
        void'(lane_queue[l].pop_front());
    end
    else
      void'(lane_queue[l].pop_front());
    return entry;
  endfunction

  // Words at the first two edges after a reset are dropped and the third is
  // free, so only probes go out there and queued words wait for the fourth.
  function automatic void lane_drive(int l);
    int          next_edge;
    lane_entry_t entry;

    next_edge = lane_in_reset(l) ? 0 : lane_edges[l] + 1;
    lane_tick[l]++;

    if (next_edge >= 1 && next_edge <= 2 && lane_probes[l] > 0) begin
      lane_probes[l]--;
      lane_valid[l]  = 1;
      lane_marker[l] = 1;
      lane_data[l]   = sample_word();
      return;
    end

    if (next_edge >= 1 && next_edge <= 3) begin
      lane_idle(l);
      return;
    end
    lane_probes[l] = 0;

    if (!lane_slot_open(l) || lane_queue[l].size() == 0) begin
      lane_idle(l);
      return;
    end

    entry = lane_take(l);
    lane_valid[l]  = 1;
    lane_marker[l] = entry.marker;
    lane_data[l]   = entry.data;
    if (next_edge >= 4)
      model.push(l, entry.data, entry.marker, $realtime);
  endfunction

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane_driver
    initial begin
      lane_tick[l]   = 0;
      lane_edges[l]  = 0;
      lane_probes[l] = 0;
      lane_idle(l);
      forever begin
        @(posedge rx_clk[l]);
        if (lane_in_reset(l))
          lane_edges[l] = 0;
        else if (lane_edges[l] < 1000)
          lane_edges[l]++;
        @(negedge rx_clk[l]);
        if (!lanes_by_hand)
          lane_drive(l);
      end
    end
  end

  // A word every lane cycle, where the core drains faster than that
  function automatic int burst_rate();
    return core_period_ns < LANE_PERIOD_NS * 0.98 ? RATE_BURST : RATE_FULL;
  endfunction

  function automatic bit lanes_idle();
    foreach (lane_queue[l])
      if (lane_queue[l].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_idle();
    while (!lanes_idle())
      @(posedge core_clk);
    repeat (40) @(posedge core_clk);
  endtask

  function automatic void queue_word(int l, bit [31:0] data, bit marker);
    lane_queue[l].push_back('{0, marker, data});
  endfunction

  function automatic void queue_random(int l, int count);
    if (count > 0)
      lane_queue[l].push_back('{count, 0, 0});
  endfunction

  // An acquisition: skew words before the marker, then frames of samples
  function automatic void queue_acquisition(int frames, int skew [NUM_LANES]);
    foreach (lane_queue[l]) begin
      queue_random(l, skew[l]);
      queue_word(l, sample_word(), 1);
      queue_random(l, frames * WORDS_PER_LANE - 1);
    end
  endfunction

  function automatic void queue_frames(int frames);
    foreach (lane_queue[l])
      queue_random(l, frames * WORDS_PER_LANE);
  endfunction

  function automatic string offset_text(int skew [NUM_LANES]);
    return $sformatf("%0d,%0d,%0d,%0d", skew[0], skew[1], skew[2], skew[3]);
  endfunction

  function automatic void queue_marker_frames(int frames);
    int skew [NUM_LANES];
    skew = '{default: 0};
    queue_acquisition(frames, skew);
  endfunction

  // ==========================================================================
  // Output streams
  // ==========================================================================

  focal_t     focal_seen [NUM_LINES][$];
  int         ready_mode [NUM_LINES];
  int         ready_low_left [NUM_LINES];
  int         ready_percent [NUM_LINES];
  int         ready_long_low [NUM_LINES];
  int         stall_after [NUM_LINES];
  int         stall_length [NUM_LINES];
  int         stall_period [NUM_LINES];
  longint     start_cycle [NUM_LINES];
  bit         beat0_held [NUM_LINES];
  focal_t     beat0 [NUM_LINES];
  bit         stall_open [NUM_LINES];
  bit [256:0] stall_beat [NUM_LINES];
  int         reset_cycles = 0;

  initial
    foreach (ready_mode[line]) begin
      ready_mode[line]     = READY_HIGH;
      ready_low_left[line] = 0;
      ready_percent[line]  = 70;
      ready_long_low[line] = 0;
      stall_after[line]    = -1;
      stall_length[line]   = 0;
      stall_period[line]   = 1;
      start_cycle[line]    = 0;
      beat0_held[line]     = 0;
      stall_open[line]     = 0;
    end

  // Ready for the next rising edge
  function automatic bit next_ready(int line);
    case (ready_mode[line])
      READY_HIGH: return 1;
      READY_LOW:  return 0;
      READY_STALL: begin
        if (stall_after[line] >= 0 && focal_seen[line].size() >= stall_after[line]) begin
          ready_low_left[line] = stall_length[line];
          stall_after[line]    = -1;
        end
        if (ready_low_left[line] > 0) begin
          ready_low_left[line]--;
          return 0;
        end
        return 1;
      end
      READY_PERIODIC: return (cycle - start_cycle[line]) % stall_period[line] >= stall_length[line];
      READY_LATER: begin
        if (focal_seen[line].size() < stall_after[line])
          return 1;
        ready_mode[line]  = READY_PERIODIC;
        start_cycle[line] = cycle;
        return stall_length[line] == 0;
      end
      default: begin
        if (ready_low_left[line] > 0) begin
          ready_low_left[line]--;
          return 0;
        end
        if (ready_long_low[line] > 0 && random_range(0, 199) == 0) begin
          ready_low_left[line] = random_range(20, ready_long_low[line]);
          return 0;
        end
        return random_range(0, 99) < ready_percent[line];
      end
    endcase
  endfunction

  // fp_ready low for a number of cycles once the line has sent some focal
  // points, and high otherwise
  function automatic void stall_once(int line, int after, int cycles);
    ready_mode[line]     = READY_STALL;
    ready_low_left[line] = 0;
    stall_after[line]    = after;
    stall_length[line]   = cycles;
  endfunction

  // fp_ready low for the first cycles of every period, counted from the
  // line's last START write
  function automatic void stall_every(int line, int period, int cycles);
    ready_mode[line]   = READY_PERIODIC;
    stall_period[line] = period;
    stall_length[line] = cycles;
  endfunction

  // The same pattern, counted from the cycle in which the line has sent a
  // number of focal points. fp_ready is high until then.
  function automatic void stall_every_after(int line, int after, int period, int cycles);
    ready_mode[line]   = READY_LATER;
    stall_after[line]  = after;
    stall_period[line] = period;
    stall_length[line] = cycles;
  endfunction

  // Outputs are sampled at the falling edge, where fp_ready is also set for
  // the next rising edge, at which the handshake then happens.
  function automatic void watch_line(int line);
    bit         valid;
    bit         last;
    bit [255:0] data;

    fp_ready[line] = next_ready(line);
    valid = fp_valid[line];
    last  = fp_last[line];
    data  = fp_data[256 * line +: 256];

    if (stall_open[line]) begin
      if (!valid)
        fail($sformatf("line %0d: fp_valid fell without a transfer", line));
      else if ({last, data} != stall_beat[line])
        fail($sformatf("line %0d: beat changed while fp_ready was low", line));
    end

    stall_open[line] = valid && !fp_ready[line];
    stall_beat[line] = {last, data};

    if (!(valid && fp_ready[line]))
      return;

    if (!beat0_held[line]) begin
      if (last)
        fail($sformatf("line %0d: beat 0 of focal point %0d has fp_last set", line, focal_seen[line].size()));
      beat0[line].data0  = data;
      beat0[line].cycle0 = cycle + 1;
      beat0[line].time0  = $realtime + core_period_ns / 2.0;
      beat0_held[line]   = 1;
    end
    else begin
      if (!last)
        fail($sformatf("line %0d: beat 1 of focal point %0d has fp_last clear", line, focal_seen[line].size()));
      beat0[line].data1  = data;
      beat0[line].cycle1 = cycle + 1;
      beat0[line].time1  = $realtime + core_period_ns / 2.0;
      beat0_held[line]   = 0;
      focal_seen[line].push_back(beat0[line]);
    end
  endfunction

  // Port rules while the core is in reset, and the register handshake
  bit         ack_seen = 0;
  bit [31:0]  ack_data = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2) begin
        if (fp_valid !== 2'b00)
          fail("fp_valid is high during core reset");
        if (cfg_ack !== 1'b0)
          fail("cfg_ack is high during core reset");
      end
      foreach (stall_open[line]) begin
        stall_open[line] = 0;
        beat0_held[line] = 0;
      end
      fp_ready = 2'(random_word());
      ack_seen = 0;
    end
    else begin
      reset_cycles = 0;
      for (int line = 0; line < NUM_LINES; line++)
        watch_line(line);
      if (cfg_ack && ack_seen && cfg_rdata !== ack_data)
        fail("cfg_rdata changed while cfg_ack was high");
      if (cfg_ack && !cfg_busy)
        fail("cfg_ack is high with no access under way");
      ack_seen = cfg_ack;
      ack_data = cfg_rdata;
    end
  end

  // Outputs of line 1 where the block has one line, which are 0 in every
  // cycle, reset included. Each is reported once.
  bit line1_absent = 0;
  bit line1_valid_reported = 0;
  bit line1_data_reported = 0;

  always @(negedge core_clk)
    if (line1_absent) begin
      if ({fp_valid[1], fp_last[1]} !== 2'b00 && !line1_valid_reported) begin
        fail($sformatf("line 1 absent: fp_valid[1] %b, fp_last[1] %b, expected 0", fp_valid[1], fp_last[1]));
        line1_valid_reported = 1;
      end
      if (fp_data[511:256] !== '0 && !line1_data_reported) begin
        fail("line 1 absent: fp_data[511:256] is not 0");
        line1_data_reported = 1;
      end
    end

`ifdef TSU_QUEUE_PROBES
  // ==========================================================================
  // Replay queues against the hub counters
  // ==========================================================================

  // The hub counts a bank's queue two cycles ahead of the bank, through the
  // offer broadcast register and the bank's offer register. These probes
  // reach into the RTL, so only the probe runs define TSU_QUEUE_PROBES.
  // Netlist runs and the sign-off bench, which must not look inside the
  // design, leave it undefined.
  int    queue_peak [NUM_BANKS];
  string inject = "";

  initial
    void'($value$plusargs("inject=%s", inject));

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_queue_check
    logic [3:0] hub_count;
    logic [3:0] queue_count;
    logic [3:0] push_count;
    logic       grant;
    logic [3:0] hub_before [2];
    int         cycles_seen = 0;

    assign hub_count   = dut.u_arbiter.occupancy[b];
    assign queue_count = dut.gen_bank[b].u_bank.queue_occupancy;
    assign push_count  = dut.gen_bank[b].u_bank.u_replay_queue.push_count;
    assign grant       = dut.gen_bank[b].u_bank.grant_valid;

    // Sampled at the falling edge, like the ports. Test mode runs the core
    // on scan_clk, where these edges say nothing.
    always @(negedge core_clk) begin
      if (!core_rst_n || test_mode)
        cycles_seen = 0;
      else begin
        if (cycles_seen >= 2)
          assert (queue_count == hub_before[1])
          else fail($sformatf("queue occupancy: bank %0d holds %0d, the hub counted %0d two cycles before",
                              b, queue_count, hub_before[1]));
        assert (5'(queue_count) + 5'(push_count) - 5'(grant) <= 5'(QUEUE_DEPTH))
        else fail($sformatf("queue occupancy: bank %0d holds %0d and takes %0d pushes, %0d grants",
                            b, queue_count, push_count, grant));
        if (5'(queue_count) + 5'(push_count) > 5'(queue_peak[b]))
          queue_peak[b] = 32'(queue_count) + 32'(push_count);
        hub_before[1] = hub_before[0];
        hub_before[0] = hub_count;
        cycles_seen++;
      end
    end
  end

  // Focal point starts, for the step rule. A start is the cycle in which
  // group 0 of a focal point is taken for its first delay update, which no
  // port shows.
  longint focal_start [NUM_LINES][$];

  for (genvar line = 0; line < BENCH_LINES; line++) begin : gen_start_probe
    always @(negedge core_clk)
      if (core_rst_n && !test_mode && dut.gen_line[line].group_valid && dut.gen_line[line].group_taken
          && dut.gen_line[line].group_index == 0)
        focal_start[line].push_back(cycle + 1);
  end

  // A wrong hub counter for one cycle, which the check above must report
  localparam int INJECT_BANK = 4;

  initial begin
    logic [3:0] wrong;
    #1;
    if (inject == "hub_counter") begin
      wait (focal_seen[0].size() >= 2);
      @(negedge core_clk);
      wrong = ~dut.u_arbiter.occupancy[INJECT_BANK];
      force dut.u_arbiter.occupancy[INJECT_BANK] = wrong;
      @(negedge core_clk);
      release dut.u_arbiter.occupancy[INJECT_BANK];
      $display("inject: hub counter of bank %0d forced to %0d for one cycle", INJECT_BANK, wrong);
    end
    else if (inject == "step_distance") begin
      step_shift = 1;
      $display("inject: lines after a stall expected one focal point further apart than they are");
    end
    else if (inject != "")
      fail($sformatf("unknown injection %s", inject));
  end
`endif

  // ==========================================================================
  // Register port
  // ==========================================================================

  real last_request_ns;
  real last_ack_ns;
  bit  cfg_busy = 0;

  task automatic wait_ack(bit level, real limit_ns, string what);
    real start_ns;
    start_ns = $realtime;
    while (cfg_ack !== level) begin
      @(cfg_ack or posedge core_clk);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("cfg_ack did not go to %0d within %0.0f ns (%s)", level, limit_ns, what));
        finish_run();
      end
    end
  endtask

  // One four-phase access. The host answers each edge of cfg_ack after a
  // short random delay, and raises the next request as soon as it may.
  task automatic cfg_access(input bit write, input int address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    real rise_ns;
    real fall_ns;
    string what;

    what = $sformatf("%s 0x%03x", write ? "write" : "read", address);
    cfg_write = write;
    cfg_addr  = address[9:0];
    cfg_wdata = wdata;
    #(0.2 + 0.1 * random_range(0, 9));
    cfg_busy = 1;
    cfg_req = 1;
    rise_ns = $realtime;
    last_request_ns = rise_ns;

    wait_ack(1, 20 * root_period_ns, what);
    last_ack_ns = $realtime;
    if (core_rst_n && $realtime - rise_ns < 1.0 * root_period_ns)
      fail($sformatf("cfg_ack rose %0.1f ns after cfg_req (%s)", $realtime - rise_ns, what));
    if (core_rst_n && $realtime - rise_ns > 11.0 * root_period_ns)
      fail($sformatf("cfg_ack rose %0.1f ns after cfg_req (%s)", $realtime - rise_ns, what));
    #(0.1 * random_range(1, 30));
    rdata = cfg_rdata;
    if (core_rst_n && !cfg_ack)
      fail($sformatf("cfg_ack fell while cfg_req was high (%s)", what));

    cfg_req = 0;
    fall_ns = $realtime;
    wait_ack(0, 20 * root_period_ns, what);
    cfg_busy = 0;
    if ($realtime - fall_ns < 1.0 * root_period_ns)
      fail($sformatf("cfg_ack fell %0.1f ns after cfg_req (%s)", $realtime - fall_ns, what));
    if ($realtime - fall_ns > 5.0 * root_period_ns)
      fail($sformatf("cfg_ack fell %0.1f ns after cfg_req (%s)", $realtime - fall_ns, what));
    cfg_write = random_word();
    cfg_addr  = random_word();
    cfg_wdata = random_word();
  endtask

  // One process drives the port. Callers queue a request and wait for its
  // turn, so the access code exists once in the compiled bench.
  typedef struct {
    bit        write;
    int        address;
    bit [31:0] data;
  } cfg_request_t;

  cfg_request_t cfg_requests [$];
  bit [31:0]    cfg_result;
  int           cfg_issued = 0;
  int           cfg_finished = 0;
  event         cfg_submitted;
  event         cfg_completed;

  initial begin : cfg_server
    cfg_request_t request;
    bit [31:0]    rdata;
    forever begin
      while (cfg_requests.size() == 0)
        @(cfg_submitted);
      request = cfg_requests.pop_front();
      cfg_access(request.write, request.address, request.data, rdata);
      cfg_result = rdata;
      cfg_finished++;
      ->cfg_completed;
    end
  end

  task automatic reg_access(bit write, int address, bit [31:0] data, output bit [31:0] rdata);
    cfg_requests.push_back('{write, address, data});
    cfg_issued++;
    ->cfg_submitted;
    while (cfg_finished != cfg_issued)
      @(cfg_completed);
    rdata = cfg_result;
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic expect_reg(int address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, address, data, expected, mask));
  endtask

  // ==========================================================================
  // Lines and tables
  // ==========================================================================

  function automatic int table_address(int line, int word);
    return ADDR_TABLE * (line + 1) + word;
  endfunction

  // Table words are undefined after power-up, so only written ones are known
  bit table_known [NUM_LINES][TABLE_WORDS];

  // The model sets TABLE_REFUSED where the block must refuse the write
  task automatic table_write(int line, int word, bit [31:0] data);
    reg_write(table_address(line, word), data);
    if (!model.table_write(line, word, data))
      table_known[line][word] = 1;
  endtask

  // Frame number that the next marker will start
  function automatic int next_marker_number();
    return model.number_of(model.frame_next);
  endfunction

  task automatic load_profile(int line, int profile, profile_t words);
    for (int i = 0; i < PROFILE_WORDS; i++)
      table_write(line, PROFILE_WORDS * profile + i, words[i]);
  endtask

  // A preset is taken within eight cycles of cfg_ack
  task automatic write_frame(int number);
    reg_write(ADDR_FRAME, number);
    repeat (10) @(posedge core_clk);
  endtask

  task automatic configure_line(int line, int profile, int count);
    bit [31:0] value;
    value = {count[15:0], 14'h0, profile[1:0]};
    reg_write(ADDR_CONFIG + 8 * line, value);
    model.line_config[line] = value;
  endtask

  // One CONTROL write with START bits
  task automatic start_lines(bit [1:0] lines);
    reg_write(ADDR_CONTROL, {30'h0, lines});
    for (int line = 0; line < NUM_LINES; line++)
      if (lines[line]) begin
        void'(model.start(line, last_request_ns, last_ack_ns));
        start_cycle[line] = cycle;
      end
  endtask

  task automatic abort_lines(bit [1:0] lines);
    reg_write(ADDR_CONTROL, {26'h0, lines, 4'h0});
    for (int line = 0; line < NUM_LINES; line++)
      if (lines[line])
        model.abort(line, last_request_ns, last_ack_ns);
  endtask

  task automatic read_line_state(int line, output int state, output bit [31:0] value);
    reg_read(ADDR_LSTATUS + 8 * line, value);
    state = value[2:0];
  endtask

  // FRAME and LINE_DONE while traffic runs, against what the bench has seen
  // between the request and the acknowledge
  task automatic check_live(int line);
    bit [31:0] value;
    int        seen_before;
    longint    low;
    longint    high;

    reg_read(ADDR_FRAME, value);
    if (!model.counting_lost && !model.uncertain) begin
      low  = model.frame_low(last_request_ns);
      high = model.frame_high(last_ack_ns);
      if (!model.frame_number_possible(value[15:0], last_request_ns, last_ack_ns))
        fail($sformatf("FRAME reads %0d during traffic, expected %0d to %0d",
                       value[15:0], model.number_of(low), model.number_of(high)));
    end

    seen_before = focal_seen[line].size();
    reg_read(ADDR_DONE + 8 * line, value);
    if (value[15:0] + 1 < seen_before || value[15:0] > focal_seen[line].size() + 1)
      fail($sformatf("line %0d: LINE_DONE reads %0d while %0d to %0d focal points had left",
                     line, value[15:0], seen_before, focal_seen[line].size()));
  endtask

  // Wait until the line has sent its count and reads IDLE
  task automatic wait_line_done(int line, real limit_ns);
    tsu_ref_run run;
    real        start_ns;
    int         state;
    bit [31:0]  value;

    run = model.newest(line);
    start_ns = $realtime;
    while (run != null && !run.aborted && focal_seen[line].size() < run.count) begin
      repeat (32) @(posedge core_clk);
      check_live(line);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("line %0d: %0d of %0d focal points after %0.0f ns", line,
                       focal_seen[line].size(), run.count, limit_ns));
        finish_run();
      end
    end
    do begin
      repeat (8) @(posedge core_clk);
      read_line_state(line, state, value);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("line %0d: still in state %0d after %0.0f ns", line, state, limit_ns));
        finish_run();
      end
    end while (state != STATE_IDLE);
    model.finish(line);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void drain_messages();
    foreach (scoreboard.messages[i])
      fail(scoreboard.messages[i]);
    scoreboard.messages.delete();
  endfunction

  // Compare the focal points seen on a line with one run of the model
  function automatic void check_run(int line, tsu_ref_run run, int expected_count);
    focal_t seen [$];
    seen = focal_seen[line];
    focal_seen[line].delete();
    scoreboard.check_run(line, run, seen, expected_count);
    drain_messages();
  endfunction

  // Compare STATUS with the model, then clear the sticky bits
  task automatic check_status(string what);
    bit [31:0] status;
    bit [31:0] must;
    bit [31:0] may;

    reg_read(ADDR_STATUS, status);
    must = (model.status_must | scoreboard.flags_must) & STICKY_BITS;
    may  = must | model.status_may | scoreboard.flags_may;
    if ((status & must) != must)
      fail($sformatf("%s: STATUS 0x%05x lacks bits 0x%05x", what, status, must & ~status));
    if ((status & STICKY_BITS & ~may) != 0)
      fail($sformatf("%s: STATUS 0x%05x has unexpected bits 0x%05x", what, status, status & STICKY_BITS & ~may));

    reg_write(ADDR_STATUS, STICKY_BITS);
    model.status_must     = 0;
    model.status_may      = 0;
    scoreboard.flags_must = 0;
    scoreboard.flags_may  = 0;
    expect_reg(ADDR_STATUS, STICKY_BITS, 0, {what, ", STATUS after clearing"});
  endtask

  task automatic check_aligned(bit expected, string what);
    expect_reg(ADDR_STATUS, 1 << STATUS_ALIGNED, 32'(expected) << STATUS_ALIGNED, what);
    expect_reg(ADDR_FRAME, 1 << STATUS_ALIGNED, 32'(expected) << STATUS_ALIGNED, what);
    if (model.aligned != expected)
      fail($sformatf("%s: the model is %0saligned", what, model.aligned ? "" : "un"));
  endtask

  // FRAME read while the lanes are quiet, which also settles the model
  // after a loss of alignment
  task automatic settle_frame(string what);
    bit [31:0] value;
    reg_read(ADDR_FRAME, value);
    if (value[16] != model.aligned)
      fail($sformatf("%s: FRAME shows aligned %0d, expected %0d", what, value[16], model.aligned));
    model.resolve_frame(value[15:0]);
  endtask

  task automatic check_marker(string what);
    bit [31:0] value;
    reg_read(ADDR_MARKER, value);
    if (!model.marker_known)
      return;
    if (value[16] != model.marker_seen)
      fail($sformatf("%s: MARKER seen bit %0d, expected %0d", what, value[16], model.marker_seen));
    else if (model.marker_seen && value[15:0] != model.number_of(model.marker_frame))
      fail($sformatf("%s: MARKER reads %0d, expected %0d", what, value[15:0],
                     model.number_of(model.marker_frame)));
  endtask

  // Counters and state of a line after it finished
  task automatic check_line_registers(int line, tsu_ref_run run, int done);
    bit [31:0] value;
    int        state;

    read_line_state(line, state, value);
    if (state != STATE_IDLE)
      fail($sformatf("line %0d: state %0d after the run, expected IDLE", line, state));
    if (run.bound && value[31:16] != run.marker_number)
      fail($sformatf("line %0d: F0 reads %0d, bound to %0d", line, value[31:16], run.marker_number));
    if (run.bound && value[5] != run.limit_set)
      fail($sformatf("line %0d: LIMIT bit %0d after the run, expected %0d", line, value[5], run.limit_set));
    expect_reg(ADDR_DONE + 8 * line, 32'hFFFF, done, $sformatf("line %0d LINE_DONE", line));
  endtask

  // LATENCY and ELAPSED against the transfers of beat 1
  task automatic check_line_timing(int line, focal_t seen [$], output int latency);
    bit [31:0] elapsed;
    bit [31:0] value;
    longint    span;

    reg_read(ADDR_LATENCY + 8 * line, value);
    latency = value[7:0];
    if (value[31:8] != 0)
      fail($sformatf("line %0d: LINE_LATENCY reads 0x%08x", line, value));
    reg_read(ADDR_ELAPSED + 8 * line, elapsed);
    if (seen.size() == 0)
      return;
    span = seen[$].cycle1 - seen[0].cycle1;
    if (latency < 255 && longint'(elapsed) != span + latency)
      fail($sformatf("line %0d: ELAPSED %0d, LATENCY %0d, %0d cycles between the first and last beat 1",
                     line, elapsed, latency, span));
    if (latency == 255 && longint'(elapsed) < span + 255)
      fail($sformatf("line %0d: ELAPSED %0d with LATENCY saturated, span %0d", line, elapsed, span));
    if (latency < LATENCY_CYCLES)
      fail($sformatf("line %0d: LATENCY %0d is below the pipeline depth", line, latency));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic reset_block();
    core_rst_n = 0;
    foreach (rx_rst_n[l])
      rx_rst_n[l] = 0;
    repeat (10) @(posedge core_clk);
    foreach (rx_rst_n[l])
      rx_rst_n[l] = 1;
    #1;
    core_rst_n = 1;
    model.reset_core($realtime);
    repeat (10) @(posedge core_clk);
  endtask

  // Run one acquisition on the lines given, and check every focal point
  task automatic run_lines(bit [1:0] lines, int frames, real limit_ns);
    tsu_ref_run run [NUM_LINES];
    start_lines(lines);
    queue_marker_frames(frames);
    for (int line = 0; line < NUM_LINES; line++)
      if (lines[line])
        wait_line_done(line, limit_ns);
    for (int line = 0; line < NUM_LINES; line++)
      if (lines[line]) begin
        run[line] = model.newest(line);
        check_run(line, run[line], run[line].count);
        check_line_registers(line, run[line], run[line].count);
      end
  endtask

  // Zero half-words that LATE explains, per line, in the last rate case
  int case_late_zeros [NUM_LINES];

  // Cycles per focal point from beat 1 of focal point first to that of last,
  // or -1 if the line did not send them
  function automatic real rate_of(focal_t seen [$], int first, int last);
    if (seen.size() <= last)
      return -1.0;
    return real'(seen[last].cycle1 - seen[first].cycle1) / (last - first);
  endfunction

  // Lines started by one write run in step: beat 1 of every focal point in
  // the same cycle on both lines
  function automatic void check_in_step(string what, focal_t seen0 [$], focal_t seen1 [$]);
    int reports;
    reports = 0;
    if (seen0.size() != seen1.size())
      fail($sformatf("%s: %0d focal points on line 0 and %0d on line 1", what, seen0.size(), seen1.size()));
    for (int k = 0; k < seen0.size() && k < seen1.size(); k++)
      if (seen1[k].cycle1 != seen0[k].cycle1) begin
        reports++;
        if (reports <= 3)
          fail($sformatf("%s: focal point %0d, beat 1 of line 1 %0d cycles after that of line 0, expected 0",
                         what, k, seen1[k].cycle1 - seen0[k].cycle1));
      end
    if (reports > 3)
      fail($sformatf("%s: beat 1 of line 1 off that of line 0 in %0d more focal points", what, reports - 3));
  endfunction

  // Distance in focal points added to the one seen, which only the
  // injection step_distance sets
  int step_shift = 0;

  // Index of the beat 1 nearest to the given cycle
  function automatic int nearest_beat(focal_t seen [$], longint at);
    int  best;
    best = 0;
    foreach (seen[k])
      if ((seen[k].cycle1 > at ? seen[k].cycle1 - at : at - seen[k].cycle1)
          < (seen[best].cycle1 > at ? seen[best].cycle1 - at : at - seen[best].cycle1))
        best = k;
    return best;
  endfunction

  // Lines on one profile after a stall of one output: from focal point
  // first on, every focal point of line 1 starts in the same cycle as one
  // of line 0, a constant number of focal points away. Lines on different
  // focal points share no reads, so their beats can leave a few cycles
  // apart even where their starts are paired. The ports therefore show
  // only the distance, and the starts are compared in the probe runs.
  function automatic void check_paired(string what, focal_t seen0 [$], focal_t seen1 [$], int first);
    int     distance;
    int     partner;
    int     paired;
    int     reports;
    longint offset;
    longint offset_low;
    longint offset_high;

    if (seen0.size() <= first || seen1.size() <= first) begin
      fail($sformatf("%s: no focal point %0d on both lines", what, first));
      return;
    end

    // Distance at the ports
    distance = nearest_beat(seen0, seen1[first].cycle1) - first + step_shift;
    reports = 0;
    paired = 0;
    offset_low = 0;
    offset_high = 0;
    for (int k = first; k < seen1.size() && k + distance < seen0.size(); k++) begin
      partner = nearest_beat(seen0, seen1[k].cycle1);
      offset = seen1[k].cycle1 - seen0[k + distance].cycle1;
      if (paired == 0 || offset < offset_low)
        offset_low = offset;
      if (paired == 0 || offset > offset_high)
        offset_high = offset;
      paired++;
      if (partner != k + distance) begin
        reports++;
        if (reports <= 3)
          fail($sformatf("%s: beat 1 of focal point %0d of line 1 nearest that of focal point %0d of line 0, expected %0d",
                         what, k, partner, k + distance));
      end
    end
    if (reports > 3)
      fail($sformatf("%s: line 1 off the distance of %0d focal points in %0d more", what, distance, reports - 3));
    $display("%s: from focal point %0d, line 1 behind line 0 by %0d in %0d pairs, beat 1 %0d to %0d cycles after its partner's",
             what, first, distance, paired, offset_low, offset_high);

`ifdef TSU_QUEUE_PROBES
    // Starts in the same cycle
    reports = 0;
    for (int k = first; k < seen1.size() && k + distance < seen0.size(); k++)
      if (k >= focal_start[1].size() || k + distance >= focal_start[0].size()) begin
        fail($sformatf("%s: no start seen for focal point %0d of line 1 or %0d of line 0", what, k, k + distance));
        break;
      end
      else if (focal_start[1][k] != focal_start[0][k + distance]) begin
        reports++;
        if (reports <= 3)
          fail($sformatf("%s: focal point %0d of line 1 started %0d cycles after focal point %0d of line 0, expected 0",
                         what, k, focal_start[1][k] - focal_start[0][k + distance], k + distance));
      end
    if (reports > 3)
      fail($sformatf("%s: starts of line 1 apart from those of line 0 in %0d more focal points", what, reports - 3));
`endif
  endfunction

  // One acquisition on both lines for the sustained rate: profile 0 of each
  // table, one CONTROL write with both START bits, then lead frames, a
  // marker behind the given lane skew and the frames that the lines read.
  // Checks the data and the line registers, and returns each line's rate
  // over focal points first to count - 1. LINE_HOLD must not move over the
  // timed focal points on the lines of hold_checked. With one profile on
  // both lines, the lines must also run in step and have their offers
  // refused in the same cycles. Where an output stalls at focal point
  // stalled_at, the lines must run in step before it and start their focal
  // points together from paired_from on. trail frames follow those that
  // the lines read, so that the write side keeps running while they read.
  task automatic rate_case(string name, profile_t words0, profile_t words1, bit one_profile,
                           int count, int first, int lead, int skew [NUM_LANES],
                           output real rate [NUM_LINES], output bit [31:0] conflict [NUM_LINES],
                           input bit [1:0] hold_checked = 2'b11, input int stalled_at = -1,
                           input int paired_from = -1, input int trail = 0);
    focal_t     seen [NUM_LINES][$];
    tsu_ref_run run;
    int         frames;
    int         latency;
    real        start_ns;
    bit [1:0]   sampled;
    bit [31:0]  hold_before [NUM_LINES];
    bit [31:0]  hold_after [NUM_LINES];
    int         late_before [NUM_LINES];

    load_profile(0, 0, words0);
    load_profile(1, 0, words1);
    configure_line(0, 0, count);
    configure_line(1, 0, count);
    frames = tsu_tb_profiles::frames_read(words0, count);
    if (tsu_tb_profiles::frames_read(words1, count) > frames)
      frames = tsu_tb_profiles::frames_read(words1, count);

`ifdef TSU_QUEUE_PROBES
    foreach (focal_start[line])
      focal_start[line].delete();
`endif
    start_lines(2'b11);
    queue_frames(lead);
    queue_acquisition(frames + 4 + trail, skew);

    // HOLD as the timed focal points of each line enter the pipeline
    sampled  = 0;
    start_ns = $realtime;
    while (sampled != 2'b11) begin
      for (int line = 0; line < NUM_LINES; line++)
        if (!sampled[line]
            && (focal_seen[line].size() >= first - 2 || $realtime - start_ns >= 200000.0)) begin
          reg_read(ADDR_HOLD + 8 * line, hold_before[line]);
          sampled[line] = 1;
        end
      @(posedge core_clk);
    end

    wait_line_done(0, 200000.0);
    wait_line_done(1, 200000.0);
    wait_lanes_idle();

    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      seen[line] = focal_seen[line];
      late_before[line] = scoreboard.late_zeros[line];
      check_run(line, run, count);
      case_late_zeros[line] = scoreboard.late_zeros[line] - late_before[line];
      check_line_registers(line, run, count);
      check_line_timing(line, seen[line], latency);
      reg_read(ADDR_CONFLICT + 8 * line, conflict[line]);
      reg_read(ADDR_HOLD + 8 * line, hold_after[line]);
      rate[line] = rate_of(seen[line], first, count - 1);
    end
    $display("%s: %0.3f and %0.3f cycles per focal point over focal points %0d to %0d, LINE_CONFLICT %0d and %0d",
             name, rate[0], rate[1], first, count - 1, conflict[0], conflict[1]);

    // A window hold in the timed span would measure the lanes, not the banks
    for (int line = 0; line < NUM_LINES; line++)
      if (hold_checked[line] && hold_after[line] != hold_before[line])
        fail($sformatf("%s: line %0d: LINE_HOLD went from %0d to %0d over the timed focal points",
                       name, line, hold_before[line], hold_after[line]));

    // Stall of one output
    if (stalled_at > 0 && seen[0].size() >= stalled_at && seen[1].size() >= stalled_at) begin
      focal_t before0 [$];
      focal_t before1 [$];
      before0 = seen[0][0:stalled_at - 1];
      before1 = seen[1][0:stalled_at - 1];
      check_in_step($sformatf("%s, before focal point %0d", name, stalled_at), before0, before1);
    end
    if (paired_from >= 0)
      check_paired(name, seen[0], seen[1], paired_from);

    if (one_profile) begin
      check_in_step(name, seen[0], seen[1]);
      if (conflict[0] != conflict[1])
        fail($sformatf("%s: LINE_CONFLICT %0d and %0d on one profile, where only pairs are offered",
                       name, conflict[0], conflict[1]));
    end
    check_status(name);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained traffic at the ends of the gradient range, for throughput and
  // for the activity of the power analysis. Then, for the rate alone, steep
  // gradients of both signs with one profile on both lines, nearby profiles,
  // nearby gradients at a low slope across lane skews and marker frames,
  // one profile on both lines after an output stall of line 1, two
  // unrelated gradients, and one line held back by the write side or by a
  // slow consumer, where only the other line is judged. Last, lines on one
  // marker whose reads are not all shared, judged on their rate and on late
  // zeros, or recorded as a listed miss.
  task automatic test_workload();
    localparam int COUNT = 640;
    localparam int FIRST = 128;
    localparam real RATE_LIMIT = 8.4;
    profile_t  profile_a;
    profile_t  profile_b;
    profile_t  steep_n;
    profile_t  steep_p;
    profile_t  steep_n_low;
    real       worst;
    real       rate;
    real       rates [NUM_LINES];
    bit [31:0] conflicts [NUM_LINES];
    focal_t    seen [NUM_LINES][$];
    tsu_ref_run run;
    int        latency;
    bit [31:0] hold;
    int        aligned [NUM_LANES];
    string     name;
    profile_t  nearby0;
    profile_t  nearby1;
    profile_t  unrelated0;
    profile_t  unrelated1;
    profile_t  free_line;
    profile_t  frame_bound;
    int        nearby_lead [5] = '{0, 1, 0, 5, 9};
    int        nearby_skew [5][NUM_LANES] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{1, 3, 7, 6},
                                              '{5, 7, 3, 2}, '{2, 6, 4, 5}};
    int        stall_lengths [5] = '{15, 18, 22, 15, 22};
    int        stall_skew [5][NUM_LANES] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0},
                                             '{3, 0, 6, 1}, '{7, 2, 0, 4}};

    aligned = '{default: 0};
    profile_a = tsu_tb_profiles::steered(-3.0, 8.0, 7.0, 1.2, 40);
    profile_b = tsu_tb_profiles::steered(3.0, 8.0, 7.0, 1.2, -40);
    load_profile(0, 1, profile_a);
    load_profile(1, 2, profile_b);
    configure_line(0, 1, COUNT);
    configure_line(1, 2, COUNT);

    start_lines(2'b11);
    queue_marker_frames(480);
    wait_line_done(0, 200000.0);
    wait_line_done(1, 200000.0);

    worst = 0.0;
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      seen[line] = focal_seen[line];
      check_run(line, run, COUNT);
      check_line_registers(line, run, COUNT);
      check_line_timing(line, seen[line], latency);
      reg_read(ADDR_HOLD + 8 * line, hold);
      if (hold == 0)
        fail($sformatf("line %0d: LINE_HOLD is 0, but focal point 0 waits for its frames", line));
      if (seen[line].size() == COUNT) begin
        rate = real'(seen[line][COUNT - 1].cycle1 - seen[line][FIRST].cycle1) / (COUNT - 1 - FIRST);
        $display("line %0d: %0.3f cycles per focal point over focal points %0d to %0d",
                 line, rate, FIRST, COUNT - 1);
        if (rate > worst)
          worst = rate;
      end
    end
    check_status("workload");
    $display("FIGURE activity_end_ns %0d", longint'($realtime));
    if (worst > RATE_LIMIT)
      fail($sformatf("workload: %0.3f cycles per focal point on the worse line, the limit is %0.1f",
                     worst, RATE_LIMIT));
    wait_lanes_idle();

    // N: steep negative gradient, one profile on both lines
    steep_n = tsu_tb_profiles::ramp(-181, 31, 0.75, 32'h11F9_0000);
    steep_p = tsu_tb_profiles::ramp(182, 0, 7.375, 32'h1695_0000);
    rate_case("case N", steep_n, steep_n, 1, 300, 100, 0, aligned, rates, conflicts);
    check_rate("case N", rates, RATE_LIMIT, worst);

    // P: steep positive gradient, one profile on both lines
    rate_case("case P", steep_p, steep_p, 1, 300, 100, 0, aligned, rates, conflicts);
    check_rate("case P", rates, RATE_LIMIT, worst);

    // G: gradients one 1/64 step apart
    rate_case("case G", steep_n, tsu_tb_profiles::ramp(-182, 31, 0.75, 32'h11F9_0000), 0, 200, 60,
              0, aligned, rates, conflicts);
    check_rate("case G", rates, RATE_LIMIT, worst);

    // H: start phases half a sample apart
    rate_case("case H", steep_p, tsu_tb_profiles::ramp(182, 0, 7.875, 32'h1695_0000), 0, 200, 60,
              0, aligned, rates, conflicts);
    check_rate("case H", rates, RATE_LIMIT, worst);

    // L: gradients of 46/64 and 45/64 at SLOPE 0.484. The read pattern
    // moves by less than half a sample a focal point, so one bank stays the
    // heaviest for many focal points. Conflicts depend on the lane timing
    // and the marker frame, so several of each are run.
    nearby0 = tsu_tb_profiles::ramp(46, 0, 8.8125, 32'h07BE_0000);
    nearby1 = tsu_tb_profiles::ramp(45, 0, 8.8125, 32'h07BE_0000);
    foreach (nearby_lead[i]) begin
      name = $sformatf("case L%0d, skew %s, lead %0d", i, offset_text(nearby_skew[i]), nearby_lead[i]);
      rate_case(name, nearby0, nearby1, 0, 200, 60, nearby_lead[i], nearby_skew[i], rates, conflicts);
      check_rate(name, rates, RATE_LIMIT, worst);
    end

    // S: one profile on both lines, with fp_ready[1] low for a while once
    // line 1 has sent 20 focal points. The lines run in step up to the
    // stall. After it line 1 keeps the focal points that it lost, and from
    // focal point 100 on the lines must start their focal points in the
    // same cycle, a constant number of focal points apart.
    foreach (stall_lengths[i]) begin
      name = $sformatf("case S%0d, stall %0d, skew %s", i, stall_lengths[i], offset_text(stall_skew[i]));
      stall_once(1, 20, stall_lengths[i]);
      rate_case(name, steep_n, steep_n, 0, 300, 100, 0, stall_skew[i], rates, conflicts, 2'b11, 20, 100);
      ready_mode[1] = READY_HIGH;
      check_rate(name, rates, RATE_LIMIT, worst);
    end

    // U: gradients of 51/64 and -185/64, unrelated, at SLOPE 0.689
    unrelated0 = tsu_tb_profiles::ramp(51, 0, 0.625, tsu_tb_profiles::step_word(0.689, 0));
    unrelated1 = tsu_tb_profiles::ramp(-185, 0, 100.625, tsu_tb_profiles::step_word(0.689, 0));
    rate_case("case U", unrelated0, unrelated1, 0, 300, 100, 0, aligned, rates, conflicts);
    check_rate("case U", rates, RATE_LIMIT, worst);

    // F: line 1 needs a new frame every focal point, so the write side
    // holds it for its window in every focal point and it runs at the frame
    // rate, about 10.5 cycles. Line 0 must keep its own rate. LINE_HOLD of
    // line 1 moves by design and is checked on line 0 alone.
    free_line   = tsu_tb_profiles::ramp(20, 0, 4.0, tsu_tb_profiles::step_word(0.5, 0));
    frame_bound = tsu_tb_profiles::ramp(0, 0, 4.0, tsu_tb_profiles::step_word(2.0, 0));
    rate_case("case F, line 0 judged", free_line, frame_bound, 0, 300, 100, 0, aligned, rates, conflicts,
              2'b01);
    check_line_rate("case F", 0, rates, RATE_LIMIT, worst);

    // Q: one profile on both lines, fp_ready[0] low for 48 cycles in every
    // 160. Line 1 must keep its own rate.
    stall_every(0, 160, 48);
    rate_case("case Q, line 1 judged", steep_n, steep_n, 0, 300, 100, 0, aligned, rates, conflicts);
    ready_mode[0] = READY_HIGH;
    check_line_rate("case Q", 1, rates, RATE_LIMIT, worst);

    // Q1: the same with fp_ready[1] low 48 of every 160 cycles. Line 0 must
    // keep its own rate: a line does not wait for one whose output stalls.
    stall_every(1, 160, 48);
    rate_case("case Q1, line 0 judged", steep_n, steep_n, 0, 300, 100, 0, aligned, rates, conflicts);
    ready_mode[1] = READY_HIGH;
    check_line_rate("case Q1", 0, rates, RATE_LIMIT, worst);

    // Q2: fp_ready[1] high until line 1 has sent 20 focal points, then low
    // for the first 40 cycles of every 400. Line 0 must not follow line 1's
    // rate.
    stall_every_after(1, 20, 400, 40);
    rate_case("case Q2, line 0 judged", steep_n, steep_n, 0, 400, 100, 0, aligned, rates, conflicts);
    ready_mode[1] = READY_HIGH;
    check_line_rate("case Q2", 0, rates, RATE_LIMIT, worst);

    // Q3: one profile at SLOPE 0.12, fp_ready[1] low for the first 60
    // cycles of every 600 once line 1 has sent 20 focal points. The pauses
    // put the lines on different focal points, where their reads keep
    // meeting in the same banks at this SLOPE. Only line 1, the line
    // behind, may give up focal points for that, and line 0 must keep its
    // own rate. A line 0 that also gave them up while ahead ran at about
    // 8.9 cycles on this input.
    steep_n_low = tsu_tb_profiles::ramp(-181, 31, 0.75, tsu_tb_profiles::step_word(0.12, 0));
    stall_every_after(1, 20, 600, 60);
    rate_case("case Q3, line 0 judged", steep_n_low, steep_n_low, 0, 800, 100, 0, aligned, rates,
              conflicts);
    ready_mode[1] = READY_HIGH;
    check_line_rate("case Q3", 0, rates, RATE_LIMIT, worst);

    // S5: as case N at SLOPE 0.1, fp_ready[1] low for 100 cycles once line
    // 1 has sent 20 focal points. The lines stay on different focal points
    // after the stall and no longer share their reads, so this is of the
    // class of the known miss and is recorded, not failed.
    steep_n_low = tsu_tb_profiles::ramp(-181, 31, 0.75, tsu_tb_profiles::step_word(0.1, 0));
    stall_once(1, 20, 100);
    rate_case("case S5, stall 100, SLOPE 0.1", steep_n_low, steep_n_low, 0, 300, 100, 0, aligned,
              rates, conflicts);
    ready_mode[1] = READY_HIGH;
    judge_unshared("case S5", rates, MISS_LISTED, RATE_LIMIT, worst);

    // M: both lines on one marker at a low SLOPE, so that a read pattern
    // stays for many focal points, with reads that are not all shared. In
    // M1 and M2 line 1 is one or one and a half samples later on the same
    // gradient, and half of the channels read the two halves of one word.
    // In M3 the gradients are unrelated. M1 fails the run over the limit or
    // on a late zero. M2, and M3 on unrelated gradients, are recorded as
    // the design's known miss, rates and late zeros alike.
    // In M3 the lanes go on for 200 frames after those read, as a live
    // stream does, so X keeps moving while the lines read. By the last
    // focal point, channel 0 of line 1 reads about 184 frames behind X at
    // 8.0 cycles a focal point, and beyond the age limit of 186 from about
    // 8.1 cycles on.
    rate_case("case M1, gradient 46/64, one sample later",
              tsu_tb_profiles::ramp(46, 0, 8.8125, tsu_tb_profiles::step_word(0.2, 0)),
              tsu_tb_profiles::ramp(46, 0, 9.8125, tsu_tb_profiles::step_word(0.2, 0)),
              0, 200, 60, 0, aligned, rates, conflicts);
    judge_unshared("case M1", rates, MISS_FAILS, RATE_LIMIT, worst);
    rate_case("case M2, gradient -100/64, one and a half samples later",
              tsu_tb_profiles::ramp(-100, 0, 80.0, tsu_tb_profiles::step_word(0.2, 0)),
              tsu_tb_profiles::ramp(-100, 0, 81.5, tsu_tb_profiles::step_word(0.2, 0)),
              0, 200, 60, 0, aligned, rates, conflicts);
    record_rate_miss("case M2", rates, RATE_LIMIT, worst);
    rate_case("case M3, gradients 138/64 and 180/64, line 1 70 samples later",
              tsu_tb_profiles::ramp(138, 0, 1.6875, 32'h01E8_0000),
              tsu_tb_profiles::ramp(180, 0, 71.6875, 32'h01E8_0000),
              0, 200, 60, 0, aligned, rates, conflicts, 2'b11, -1, -1, 200);
    judge_unshared("case M3", rates, MISS_LISTED, RATE_LIMIT, worst);

    rate_sweep(48, 32'h2026_1226, "cases R", RATE_LIMIT, worst);

    $display("FIGURE focal_cycles %0.3f", worst);
  endtask

  // R: a fixed draw of acquisitions of the class of cases M1 and M2, two
  // lines on one marker whose reads are not all shared: one gradient of
  // the covered range (-3 to +3 samples a channel in steps of 1/64) with
  // line 1 0.5 to 3 samples later on every channel, or line 1 one to three
  // gradient steps away, at SLOPE 0.05 to 0.5 and a start phase in steps
  // of 1/16. The draw has its own generator, so that it does not move with
  // the rest of the run. Each rate enters the worst so far as a known miss
  // (specification 4.5), and the count over the limit is printed.
  //
  // With broad set, each acquisition is one of three kinds, drawn alike: the
  // class above, both lines on one profile, or line 1 on an unrelated
  // gradient of the covered range and 0 to 100 samples later, all on one
  // marker and at SLOPE 0.05 to 1.55. Every third of them is followed by
  // one of a fourth kind: both lines on one profile of that range, with
  // the output of line 0 or line 1 stalled once for 15 to 300 cycles after
  // 20 focal points, timed over focal points 100 to 299. The fourth kind
  // is drawn from a generator of its own, so the other three draw the
  // same acquisitions as without it.
  task automatic rate_sweep(int cases, bit [31:0] seed, string label, real limit, ref real worst,
                            input bit broad = 0);
    bit [31:0] state;
    bit [31:0] stall_state;
    real       rates [NUM_LINES];
    bit [31:0] conflicts [NUM_LINES];
    int        aligned [NUM_LANES];
    real       sweep_worst;
    int        over;
    int        gradient;
    int        step;
    int        later;
    int        pivot;
    int        pivot1;
    int        kind;
    real       base;
    real       slope;
    string     name;
    int        stalled;
    int        stall_cycles;
    int        kind_cases [4];
    int        kind_over [4];
    real       kind_worst [4];
    string     kind_names [4] = '{"class of R", "one profile", "unrelated gradients", "one output stalled"};

    aligned = '{default: 0};
    state = seed == 0 ? 32'h2026_1226 : seed;
    stall_state = state ^ 32'h6D2B_79F5;
    if (stall_state == 0)
      stall_state = 32'h6D2B_79F5;
    kind_cases = '{default: 0};
    kind_over = '{default: 0};
    kind_worst = '{default: 0.0};
    for (int i = 0; i < cases; i++) begin
      gradient = sweep_draw(state, 385) - 192;
      pivot    = gradient < 0 ? 31 : 0;
      base     = 8.0 + real'(sweep_draw(state, 32)) / 16.0;
      slope    = 0.05 * (1 + sweep_draw(state, 10));
      later    = 0;
      step     = 0;
      kind     = 0;
      if (sweep_draw(state, 2) == 0)
        later = 8 * (1 + sweep_draw(state, 6));
      else begin
        step = 1 + sweep_draw(state, 3);
        if (sweep_draw(state, 2) == 1)
          step = -step;
        if (gradient + step > 192 || gradient + step < -192)
          step = -step;
      end
      if (broad) begin
        kind  = sweep_draw(state, 3);
        slope = 0.05 * (1 + sweep_draw(state, 31));
        if (kind == 1) begin
          later = 0;
          step  = 0;
        end else if (kind == 2) begin
          step  = sweep_draw(state, 385) - 192 - gradient;
          later = sweep_draw(state, 1601);
        end
      end
      pivot1 = gradient + step < 0 ? 31 : 0;
      name = $sformatf("%s %0d, gradient %0d/64, line 1 %0d steps and %0.1f samples away, SLOPE %0.2f, base %0.4f",
                       label, i, gradient, step, real'(later) / 16.0, slope, base);
      rate_case(name,
                tsu_tb_profiles::ramp(gradient, pivot, base, tsu_tb_profiles::step_word(slope, 0)),
                tsu_tb_profiles::ramp(gradient + step, pivot1, base + real'(later) / 16.0,
                                      tsu_tb_profiles::step_word(slope, 0)),
                0, 200, 60, 0, aligned, rates, conflicts, 2'b00);
      sweep_tally(name, kind, rates, limit, kind_cases, kind_over, kind_worst);

      // Fourth kind
      if (broad && i % 3 == 2) begin
        gradient     = sweep_draw(stall_state, 385) - 192;
        pivot        = gradient < 0 ? 31 : 0;
        base         = 8.0 + real'(sweep_draw(stall_state, 32)) / 16.0;
        slope        = 0.05 * (1 + sweep_draw(stall_state, 31));
        stalled      = sweep_draw(stall_state, 2);
        stall_cycles = 15 + sweep_draw(stall_state, 286);
        name = $sformatf("%s %0d stall, gradient %0d/64 on both lines, fp_ready[%0d] low %0d cycles, SLOPE %0.2f, base %0.4f",
                         label, i, gradient, stalled, stall_cycles, slope, base);
        stall_once(stalled, 20, stall_cycles);
        rate_case(name,
                  tsu_tb_profiles::ramp(gradient, pivot, base, tsu_tb_profiles::step_word(slope, 0)),
                  tsu_tb_profiles::ramp(gradient, pivot, base, tsu_tb_profiles::step_word(slope, 0)),
                  0, 300, 100, 0, aligned, rates, conflicts, 2'b00);
        ready_mode[stalled] = READY_HIGH;
        sweep_tally(name, 3, rates, limit, kind_cases, kind_over, kind_worst);
      end
    end

    over = 0;
    sweep_worst = 0.0;
    foreach (kind_cases[k]) begin
      over += kind_over[k];
      if (kind_worst[k] > sweep_worst)
        sweep_worst = kind_worst[k];
    end
    $display("RECORD %s: %0d of %0d over %0.1f cycles per focal point, worst %0.3f%s", label, over,
             kind_cases.sum(), limit, sweep_worst, over > 0 ? " (known miss, judged by the goal)" : "");
    if (broad)
      foreach (kind_cases[k])
        $display("RECORD %s, %s: %0d of %0d over %0.1f cycles per focal point, worst %0.3f", label,
                 kind_names[k], kind_over[k], kind_cases[k], limit, kind_worst[k]);
    if (sweep_worst > worst)
      worst = sweep_worst;
  endtask

  // One acquisition of a sweep into the counts of its kind
  function automatic void sweep_tally(string name, int kind, real rate [NUM_LINES], real limit,
                                      ref int kind_cases [4], ref int kind_over [4], ref real kind_worst [4]);
    real worse;
    if (rate[0] < 0.0 || rate[1] < 0.0)
      fail($sformatf("%s: a line did not send the focal points of its rate", name));
    worse = rate[0] > rate[1] ? rate[0] : rate[1];
    kind_cases[kind]++;
    if (worse > limit)
      kind_over[kind]++;
    if (worse > kind_worst[kind])
      kind_worst[kind] = worse;
  endfunction

  // A longer draw of the same class, outside sign-off (make rate-sweep):
  // +cases=N acquisitions from +sweep_seed=S, and the broad draw with
  // +broad. It judges nothing; its RECORD line gives the count over the
  // limit, and in the broad draw one more line per kind does.
  task automatic test_rate_sweep();
    int  cases;
    int  seed;
    bit  broad;
    real worst;
    cases = 300;
    seed  = 1;
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("sweep_seed=%d", seed));
    broad = $test$plusargs("broad");
    worst = 0.0;
    rate_sweep(cases, 32'(seed) * 32'h9E37_79B9,
               $sformatf("%ssweep seed %0d", broad ? "broad " : "", seed), 8.4, worst, broad);
  endtask

  // A draw of 0 to range - 1 from the sweep's own generator
  function automatic int sweep_draw(ref bit [31:0] state, input int range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % range);
  endfunction

  // The worse line of an acquisition against the limit, and the worst so far
  function automatic void check_rate(string name, real rate [NUM_LINES], real limit, ref real worst);
    real worse;
    worse = rate[0] > rate[1] ? rate[0] : rate[1];
    if (rate[0] < 0.0 || rate[1] < 0.0)
      fail($sformatf("%s: a line did not send the focal points of its rate", name));
    else if (worse > limit)
      fail($sformatf("%s: %0.3f cycles per focal point on the worse line, the limit is %0.1f",
                     name, worse, limit));
    if (worse > worst)
      worst = worse;
  endfunction

  // The worse line of an acquisition of the design's known miss: into the
  // worst so far, and printed against the limit, without failing the run
  function automatic void record_rate_miss(string name, real rate [NUM_LINES], real limit,
                                           ref real worst);
    real worse;
    worse = rate[0] > rate[1] ? rate[0] : rate[1];
    if (rate[0] < 0.0 || rate[1] < 0.0)
      fail($sformatf("%s: a line did not send the focal points of its rate", name));
    $display("RECORD %s: %0.3f cycles per focal point on the worse line, limit %0.1f, %s", name,
             worse, limit, worse > limit ? "over (known miss, judged by the goal)" : "met");
    if (worse > worst)
      worst = worse;
  endfunction

  // Two lines whose reads are not all shared: the worse line against the
  // limit, and no half-word may come back zero with LATE. The rate enters
  // the worst so far either way. A listed miss is only recorded.
  function automatic void judge_unshared(string name, real rate [NUM_LINES], bit verdict, real limit,
                                         ref real worst);
    real   worse;
    int    zeros;
    string outcome;

    worse = rate[0] > rate[1] ? rate[0] : rate[1];
    zeros = case_late_zeros[0] + case_late_zeros[1];
    if (rate[0] < 0.0 || rate[1] < 0.0)
      fail($sformatf("%s: a line did not send the focal points of its rate", name));

    if (worse <= limit && zeros == 0)
      outcome = "met";
    else if (verdict == MISS_LISTED)
      outcome = "missed (listed)";
    else
      outcome = "missed";
    $display("RECORD %s: %0.3f and %0.3f cycles per focal point, limit %0.1f on the worse line, %0d and %0d half-words zero with LATE, %s",
             name, rate[0], rate[1], limit, case_late_zeros[0], case_late_zeros[1], outcome);

    if (verdict == MISS_FAILS) begin
      if (worse > limit)
        fail($sformatf("%s: %0.3f cycles per focal point on the worse line, the limit is %0.1f",
                       name, worse, limit));
      if (zeros > 0)
        fail($sformatf("%s: %0d half-words zero with LATE on line 0 and %0d on line 1", name,
                       case_late_zeros[0], case_late_zeros[1]));
    end
    if (worse > worst)
      worst = worse;
  endfunction

  // One line of an acquisition against the limit, where the other line is
  // held back by design
  function automatic void check_line_rate(string name, int line, real rate [NUM_LINES], real limit,
                                          ref real worst);
    if (rate[line] < 0.0)
      fail($sformatf("%s: line %0d did not send the focal points of its rate", name, line));
    else if (rate[line] > limit)
      fail($sformatf("%s: %0.3f cycles per focal point on line %0d, the limit is %0.1f",
                     name, rate[line], line, limit));
    if (rate[line] > worst)
      worst = rate[line];
  endfunction

  task automatic check_conflict_free(int line, tsu_ref_run run, focal_t seen [$], output int latency);
    bit [31:0] conflict;
    bit [31:0] hold;
    check_run(line, run, run.count);
    check_line_registers(line, run, run.count);
    check_line_timing(line, seen, latency);
    scoreboard.check_spacing(line, seen);
    drain_messages();
    reg_read(ADDR_CONFLICT + 8 * line, conflict);
    reg_read(ADDR_HOLD + 8 * line, hold);
    if (conflict != 0)
      fail($sformatf("line %0d: LINE_CONFLICT %0d on a conflict-free profile", line, conflict));
    if (latency != LATENCY_CYCLES)
      fail($sformatf("line %0d: LATENCY %0d without conflicts, expected %0d", line, latency, LATENCY_CYCLES));
    $display("line %0d: LATENCY %0d, HOLD %0d, CONFLICT %0d", line, latency, hold, conflict);
  endtask

  // Conflict-free focal points on each line alone, then on both lines
  // started by one write, which run in step: first on one profile, where
  // line 1 shares every read of line 0, then on profiles of their own whose
  // groups g take eight banks together
  task automatic test_latency();
    int        offset [NUM_CHANNELS];
    int        offset1 [NUM_CHANNELS];
    int        latency;
    int        worst;
    focal_t    seen [NUM_LINES][$];
    string     what;

    worst = 0;
    for (int line = 0; line < NUM_LINES; line++) begin
      if (!tsu_tb_profiles::spread(next_marker_number(), offset))
        fail("no offsets put every group in four banks");
      load_profile(line, 3, tsu_tb_profiles::frames(offset, 0.0));
      configure_line(line, 3, 8);
      start_lines(2'b01 << line);
      queue_marker_frames(12);
      wait_line_done(line, 50000.0);
      wait_lanes_idle();
      seen[line] = focal_seen[line];
      check_conflict_free(line, model.newest(line), seen[line], latency);
      if (latency > worst)
        worst = latency;
    end

    for (int part = 0; part < 2; part++) begin
      if (part == 0) begin
        what = "both lines on one profile";
        if (!tsu_tb_profiles::spread(next_marker_number(), offset))
          fail("no offsets put every group in four banks");
        offset1 = offset;
      end
      else begin
        what = "both lines on profiles of their own";
        if (!tsu_tb_profiles::in_step(next_marker_number(), offset, offset1))
          fail("no offsets put group g of both lines in eight banks");
      end
      load_profile(0, 1, tsu_tb_profiles::frames(offset, 0.0));
      load_profile(1, 1, tsu_tb_profiles::frames(offset1, 0.0));
      for (int line = 0; line < NUM_LINES; line++)
        configure_line(line, 1, 12);
      start_lines(2'b11);
      queue_marker_frames(16);
      wait_line_done(0, 50000.0);
      wait_line_done(1, 50000.0);
      wait_lanes_idle();
      for (int line = 0; line < NUM_LINES; line++) begin
        seen[line] = focal_seen[line];
        check_conflict_free(line, model.newest(line), seen[line], latency);
        if (latency > worst)
          worst = latency;
      end
      check_in_step(what, seen[0], seen[1]);
    end

    check_status("latency");
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Lanes offset by up to the full eight words, each lane at its own
  // offset. A spread of nine is beyond the reach that always aligns, and
  // there the deskew may align or set SKEW_ERROR.
  task automatic test_lane_offset();
    localparam int COUNT  = 160;
    localparam int FRAMES = 220;
    int         offsets [4][NUM_LANES] = '{'{0, 3, 5, 8}, '{8, 1, 6, 0}, '{2, 8, 0, 5}, '{6, 0, 8, 3}};
    int         beyond [NUM_LANES] = '{0, 3, 5, 9};
    int         halves;
    int         mismatches;
    int         focal_points;
    bit [31:0]  status;
    tsu_ref_run run;

    load_profile(0, 0, tsu_tb_profiles::steered(1.5, 4.0, 5.0, 1.6, 20));
    load_profile(1, 1, tsu_tb_profiles::steered(-2.0, 4.0, 5.0, 2.0, -20));

    foreach (offsets[i]) begin
      if (i > 0)
        reset_block();
      halves     = scoreboard.checked_halves;
      mismatches = scoreboard.mismatched_halves;
      configure_line(0, 0, COUNT);
      configure_line(1, 1, COUNT);
      start_lines(2'b11);
      queue_acquisition(FRAMES, offsets[i]);
      wait_line_done(0, 100000.0);
      wait_line_done(1, 100000.0);
      wait_lanes_idle();

      focal_points = focal_seen[0].size() + focal_seen[1].size();
      for (int line = 0; line < NUM_LINES; line++) begin
        run = model.newest(line);
        check_run(line, run, COUNT);
        check_line_registers(line, run, COUNT);
      end
      check_aligned(1, {"after offsets ", offset_text(offsets[i])});
      check_marker({"after offsets ", offset_text(offsets[i])});
      check_status({"offsets ", offset_text(offsets[i])});
      $display("RECORD lane_offset offsets=%s focal_points=%0d samples=%0d mismatches=%0d",
               offset_text(offsets[i]), focal_points, scoreboard.checked_halves - halves,
               scoreboard.mismatched_halves - mismatches);
    end

    // One word beyond the spread. The model cannot tell which outcome the
    // lane clocks give, so it follows no word until the core reset.
    reset_block();
    model.begin_uncertain($realtime);
    queue_acquisition(20, beyond);
    wait_lanes_idle();
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_ALIGNED] == status[STATUS_SKEW_ERROR])
      fail($sformatf("offsets %s: STATUS 0x%05x, expected ALIGNED alone or SKEW_ERROR alone",
                     offset_text(beyond), status));
    if (status[STATUS_MARKER_ERROR] || status[3:0] != 0)
      fail($sformatf("offsets %s: STATUS 0x%05x has other error bits", offset_text(beyond), status));
    $display("RECORD lane_offset offsets=%s focal_points=0 samples=0 mismatches=0 aligned=%0d skew_error=%0d",
             offset_text(beyond), status[STATUS_ALIGNED], status[STATUS_SKEW_ERROR]);
    reset_block();
  endtask

  // Offsets of 0 to 3 frames from the marker of each line, so that group g
  // of both lines, offered together, takes eight different banks
  function automatic bit paired_offsets(int number0, int number1, ref int offset0 [NUM_CHANNELS],
                                        ref int offset1 [NUM_CHANNELS]);
    bit used [NUM_BANKS];
    bit clash;
    bit found;
    int bank;
    for (int g = 0; g < NUM_CHANNELS / 4; g++) begin
      found = 0;
      for (int code = 0; code < (1 << 16) && !found; code++) begin
        used  = '{default: 0};
        clash = 0;
        for (int i = 0; i < 8 && !clash; i++) begin
          bank = tsu_tb_profiles::bank_of(4 * g + i % 4,
                                          (i < 4 ? number0 : number1) + ((code >> (2 * i)) & 3));
          clash = used[bank];
          used[bank] = 1;
        end
        if (!clash) begin
          for (int i = 0; i < 4; i++) begin
            offset0[4 * g + i] = (code >> (2 * i)) & 3;
            offset1[4 * g + i] = (code >> (2 * i + 8)) & 3;
          end
          found = 1;
        end
      end
      if (!found)
        return 0;
    end
    return 1;
  endfunction

  // One line (first) bound to one marker and the other, started after it,
  // bound to the next, GAP_FRAMES later. The first line is then a few focal
  // points ahead, and as the lines are on different markers it must not wait
  // for the other to catch up. Both lines read only frames written long
  // before, so neither is held for its window, and no group of the two
  // lines shares a bank. The case runs with either line first, since each
  // line decides for itself whether the other is on its marker.
  task automatic later_marker_case(int first);
    localparam int COUNT       = 60;
    localparam int GAP_FRAMES  = 4;
    localparam int LEAD_LIMIT  = 7;
    localparam int MAX_SPACING = 20;
    int         offset_first [NUM_CHANNELS];
    int         offset_second [NUM_CHANNELS];
    int         second;
    int         number0;
    int         lead;
    int         reports;
    real        marker_before;
    focal_t     seen [NUM_LINES][$];
    tsu_ref_run run;
    bit [31:0]  hold [NUM_LINES];
    bit [31:0]  conflict [NUM_LINES];
    longint     spacing;
    string      name;

    second = 1 - first;
    name   = $sformatf("later marker, line %0d first", first);
    number0 = next_marker_number();
    if (!paired_offsets(number0, (number0 + GAP_FRAMES) % FRAME_COUNT, offset_first, offset_second))
      fail($sformatf("%s: no offsets put group g of both lines in eight banks", name));
    load_profile(first, 1, tsu_tb_profiles::frames(offset_first, 0.0));
    load_profile(second, 1, tsu_tb_profiles::frames(offset_second, 0.0));
    configure_line(0, 1, COUNT);
    configure_line(1, 1, COUNT);

    // The second line armed between the two markers. START goes out right
    // after the first marker, because the write and the seeding of the
    // second line alone last longer than seven focal points of the first.
    // The second marker sets the limit of the first line, so it reads only
    // frames before it.
    marker_before = model.marker_ns;
    start_lines(2'(1 << first));
    queue_marker_frames(GAP_FRAMES);
    while (model.marker_ns == marker_before)
      @(posedge core_clk);
    while ($realtime < model.marker_ns + model.start_margin_ns)
      @(posedge core_clk);
    start_lines(2'(1 << second));
    queue_marker_frames(8);

    wait_line_done(0, 50000.0);
    wait_line_done(1, 50000.0);
    wait_lanes_idle();
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      seen[line] = focal_seen[line];
      check_run(line, run, COUNT);
      check_line_registers(line, run, COUNT);
      reg_read(ADDR_HOLD + 8 * line, hold[line]);
      reg_read(ADDR_CONFLICT + 8 * line, conflict[line]);
      if (hold[line] != 0)
        fail($sformatf("%s: line %0d: LINE_HOLD %0d on frames written before they are read",
                       name, line, hold[line]));
    end
    if (seen[0].size() == 0 || seen[1].size() == 0)
      return;

    // Lead of the first line as the second sends its first focal point
    lead = 0;
    foreach (seen[first][k])
      if (seen[first][k].cycle1 < seen[second][0].cycle1)
        lead++;
    $display("%s: line %0d %0d focal points ahead, LINE_CONFLICT %0d and %0d",
             name, first, lead, conflict[0], conflict[1]);
    if (lead < 1 || lead > LEAD_LIMIT)
      fail($sformatf("%s: line %0d was %0d focal points ahead, the case needs 1 to %0d",
                     name, first, lead, LEAD_LIMIT));

    // A focal point takes eight cycles, and a line at group 0 waits at most
    // eight more for the other line's focal point and its start. Waiting for
    // the second line to catch up would add eight cycles for every focal
    // point of the lead.
    reports = 0;
    for (int k = 1; k < seen[first].size(); k++) begin
      spacing = seen[first][k].cycle1 - seen[first][k - 1].cycle1;
      if (spacing > MAX_SPACING) begin
        reports++;
        if (reports <= 3)
          fail($sformatf("%s: line %0d: beat 1 of focal point %0d %0d cycles after the last, at most %0d",
                         name, first, k, spacing, MAX_SPACING));
      end
    end
    if (reports > 3)
      fail($sformatf("%s: line %0d: %0d more focal points spaced beyond %0d cycles",
                     name, first, reports - 3, MAX_SPACING));
    check_status(name);
  endtask

  // Both lines on one profile. Then one profile whose first focal point
  // waits for its frames, where the lines must stay in step after the
  // window hold. Last, lines bound to different markers, where the line
  // ahead keeps its own focal points.
  task automatic test_same_profile();
    profile_t   words;
    int         offset [NUM_CHANNELS];
    focal_t     seen [NUM_LINES][$];
    tsu_ref_run run;
    int         latency;
    bit [31:0]  hold;
    bit [31:0]  conflict;

    words = tsu_tb_profiles::steered(2.5, 6.0, 6.0, 1.8, 30);
    load_profile(0, 2, words);
    load_profile(1, 2, words);
    configure_line(0, 2, 240);
    configure_line(1, 2, 240);
    run_lines(2'b11, 320, 100000.0);
    check_status("same profile");
    wait_lanes_idle();

    // INITIAL_DELAY of 40 to 70 samples, SLOPE 1.0, CURVE 0. The channels of
    // a group read four different banks, so that one line alone has no
    // conflict, and every read of line 1 is shared with line 0.
    if (!tsu_tb_profiles::spread(next_marker_number(), offset))
      fail("no offsets put every group in four banks");
    for (int c = 0; c < NUM_CHANNELS; c++)
      offset[c] += 20 + 12 * ((c / 3) % 2);
    words = tsu_tb_profiles::frames(offset, 1.0);
    load_profile(0, 3, words);
    load_profile(1, 3, words);
    configure_line(0, 3, 48);
    configure_line(1, 3, 48);
    start_lines(2'b11);
    queue_marker_frames(tsu_tb_profiles::frames_read(words, 48) + 4);
    wait_line_done(0, 100000.0);
    wait_line_done(1, 100000.0);
    wait_lanes_idle();
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      seen[line] = focal_seen[line];
      check_run(line, run, 48);
      check_line_registers(line, run, 48);
      check_line_timing(line, seen[line], latency);
      reg_read(ADDR_HOLD + 8 * line, hold);
      reg_read(ADDR_CONFLICT + 8 * line, conflict);
      $display("line offset after a hold: line %0d: LINE_HOLD %0d, LINE_CONFLICT %0d, LATENCY %0d",
               line, hold, conflict, latency);
      if (hold == 0)
        fail($sformatf("line %0d: LINE_HOLD is 0, but focal point 0 waits for its frames", line));
      if (conflict != 0)
        fail($sformatf("line %0d: LINE_CONFLICT %0d on one profile that one line reads without conflicts",
                       line, conflict));
    end
    check_in_step("line offset after a hold", seen[0], seen[1]);
    check_status("line offset after a hold");
    wait_lanes_idle();

    later_marker_case(0);
    later_marker_case(1);
  endtask

  // Every read of both lines in one bank
  task automatic test_crowd();
    int        offset [NUM_CHANNELS];
    bit [31:0] conflict;
    longint    total;

    tsu_tb_profiles::crowd(next_marker_number(), 7, offset);
    load_profile(0, 0, tsu_tb_profiles::frames(offset, 2.0));
    load_profile(1, 1, tsu_tb_profiles::frames(offset, 2.0));
    configure_line(0, 0, 24);
    configure_line(1, 1, 24);
    run_lines(2'b11, 48, 200000.0);

    total = 0;
    for (int line = 0; line < NUM_LINES; line++) begin
      reg_read(ADDR_CONFLICT + 8 * line, conflict);
      total += conflict;
    end
    if (total == 0)
      fail("LINE_CONFLICT is 0 on both lines with every read in one bank");
    check_status("crowd");
  endtask

  // Both lines crowd one bank while the lanes are quiet, so the queue of
  // that bank stays full and X stands still at every request after the
  // first three focal points. Channel c reads the frame 176 to 187 behind
  // X that falls in the bank, which puts some reads at exactly 186 and 187.
  task automatic age_boundary(string what, int bank, bit random_ready);
    localparam int FRAMES = 200;
    localparam int COUNT  = 16;
    int           offset [NUM_CHANNELS];
    int           marker_number;
    longint       frame_x;
    longint       age;
    int           read_count;
    int           late_count;
    longint       conflicts;
    bit [31:0]    value;
    real          late_ns;
    half_expect_t want;
    focal_t       seen [NUM_LINES][$];
    tsu_ref_run   run [NUM_LINES];

    marker_number = next_marker_number();
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int back = 176; back <= 187; back++)
        if (tsu_tb_profiles::bank_of(c, marker_number + FRAMES - back) == bank)
          offset[c] = FRAMES - back;
    load_profile(0, 3, tsu_tb_profiles::frames(offset, 0.0));
    load_profile(1, 3, tsu_tb_profiles::frames(offset, 0.0));
    configure_line(0, 3, COUNT);
    configure_line(1, 3, COUNT);

    // Three focal points of each line read while the frames arrive and then
    // wait for fp_ready, which rises only after the write side has stopped
    foreach (ready_mode[line])
      ready_mode[line] = READY_LOW;
    start_lines(2'b11);
    queue_marker_frames(FRAMES);
    wait_lanes_idle();
    repeat (100) @(posedge core_clk);
    frame_x = model.frame_next;
`ifdef TSU_QUEUE_PROBES
    queue_peak[bank] = 0;
`endif
    foreach (ready_mode[line]) begin
      ready_mode[line]     = random_ready ? READY_RANDOM : READY_HIGH;
      ready_percent[line]  = 55;
      ready_long_low[line] = 100;
    end
    wait_line_done(0, 100000.0);
    wait_line_done(1, 100000.0);

    // The model must be exact at the limit, or the case proves nothing
    read_count = 0;
    late_count = 0;
    for (int line = 0; line < NUM_LINES; line++) begin
      seen[line] = focal_seen[line];
      run[line]  = model.newest(line);
      for (int k = 3; k < seen[line].size(); k++)
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          age = frame_x - run[line].frame_of(k, c);
          if (age != LATE_AGE && age != LATE_AGE + 1)
            continue;
          late_ns = c < 16 ? seen[line][k].time0 : seen[line][k].time1;
          want = model.expect_half(run[line], k, c, seen[line][k - 3].time1, late_ns);
          if (age == LATE_AGE && want.kind == EXPECT_VALUE)
            read_count++;
          else if (age == LATE_AGE + 1 && want.kind == EXPECT_ZERO)
            late_count++;
          else
            fail($sformatf("%s: line %0d focal point %0d channel %0d, %0d behind, has no exact expectation",
                           what, line, k, c, age));
        end
    end
    if (read_count == 0 || late_count == 0)
      fail($sformatf("%s: %0d reads %0d behind and %0d reads %0d behind", what,
                     read_count, LATE_AGE, late_count, LATE_AGE + 1));
    $display("%s: bank %0d, X %0d, %0d reads %0d behind, %0d reads %0d behind", what, bank,
             model.number_of(frame_x), read_count, LATE_AGE, late_count, LATE_AGE + 1);

    conflicts = 0;
    for (int line = 0; line < NUM_LINES; line++) begin
      check_run(line, run[line], COUNT);
      check_line_registers(line, run[line], COUNT);
      reg_read(ADDR_CONFLICT + 8 * line, value);
      conflicts += value;
    end
    if (conflicts == 0)
      fail($sformatf("%s: no offer was refused, so the queue of bank %0d never filled", what, bank));
`ifdef TSU_QUEUE_PROBES
    if (queue_peak[bank] != QUEUE_DEPTH)
      fail($sformatf("%s: bank %0d held at most %0d entries", what, bank, queue_peak[bank]));
`endif
    if (!scoreboard.flags_must[STATUS_LATE] || !scoreboard.flags_must[STATUS_LATE + 1])
      fail($sformatf("%s: a line returned no certain late zero", what));
    check_status(what);
    foreach (ready_mode[line])
      ready_mode[line] = READY_HIGH;
  endtask

  // Random and long ready gaps, then a stall until the line expires across
  // the wrap of the frame counter
  task automatic test_backpressure();
    tsu_ref_run run;
    bit [31:0]  value;
    int         state;

    // Random gaps on both lines
    load_profile(0, 0, tsu_tb_profiles::steered(-1.0, 6.0, 6.0, 1.2, 10));
    load_profile(1, 0, tsu_tb_profiles::steered(2.0, 6.0, 6.0, 1.4, -10));
    configure_line(0, 0, 300);
    configure_line(1, 0, 300);
    foreach (ready_mode[line]) begin
      ready_mode[line]     = READY_RANDOM;
      ready_percent[line]  = 55;
      ready_long_low[line] = 300;
    end
    run_lines(2'b11, 300, 300000.0);
    wait_lanes_idle();
    check_status("random ready");

    // Line 1 stalls for more than 8192 frames, while line 0 reads across
    // the wrap and then waits in IDLE for as long. An IDLE line keeps the
    // EXPIRED bit of its last run, which was clear.
    reset_block();
    write_frame(FRAME_COUNT - 100);
    void'(model.preset_frame(FRAME_COUNT - 100));
    load_profile(0, 1, tsu_tb_profiles::steered(-1.0, 4.0, 4.0, 3.0, 0));
    load_profile(1, 1, tsu_tb_profiles::steered(1.0, 4.0, 4.0, 2.0, 0));
    configure_line(0, 1, 200);
    configure_line(1, 1, 40);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    start_lines(2'b11);
    lane_rate = burst_rate();
    queue_marker_frames(9000);

    while (focal_seen[1].size() < 10)
      @(posedge core_clk);
    ready_mode[1] = READY_LOW;
    wait_line_done(0, 1000000.0);
    wait_lanes_idle();

    lane_rate = RATE_FULL;
    read_line_state(1, state, value);
    if (!value[4])
      fail("line 1: EXPIRED is clear after a stall of more than 8192 frames");
    read_line_state(0, state, value);
    if (value[4])
      fail("line 0: EXPIRED is set after more than 8192 frames in IDLE");
    ready_mode[1] = READY_HIGH;
    wait_line_done(1, 100000.0);

    run = model.newest(0);
    check_run(0, run, 200);
    check_line_registers(0, run, 200);
    run = model.newest(1);
    check_run(1, run, 40);
    check_line_registers(1, run, 40);
    check_status("expiry");

    // Age limit behind a full queue, with random ready gaps
    reset_block();
    age_boundary("age limit with ready gaps", 9, 1);
  endtask

  // A line that lags behind crowded queues until its reads go late, while
  // the other line reads across the wrap of the frame counter
  task automatic test_late_wrap();
    int        offset [NUM_CHANNELS];
    bit [31:0] status;

    write_frame(FRAME_COUNT - 120);
    if (!model.preset_frame(FRAME_COUNT - 120))
      fail("the model refused the FRAME preset");
    expect_reg(ADDR_FRAME, 32'h1_FFFF, FRAME_COUNT - 120, "FRAME after the preset");

    tsu_tb_profiles::crowd(next_marker_number(), 3, offset);
    load_profile(0, 2, tsu_tb_profiles::frames(offset, 2.0));
    load_profile(1, 2, tsu_tb_profiles::steered(-1.5, 4.0, 6.0, 2.0, 20));
    configure_line(0, 2, 150);
    configure_line(1, 2, 280);
    ready_mode[0]     = READY_RANDOM;
    ready_percent[0]  = 80;
    ready_long_low[0] = 400;
    lane_rate = burst_rate();
    run_lines(2'b11, 600, 400000.0);
    lane_rate = RATE_FULL;
    wait_lanes_idle();

    if (!scoreboard.flags_must[STATUS_LATE])
      fail("line 0 returned no certain late zero; the run does not reach the age limit");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_LATE])
      fail("LATE of line 0 is clear after late reads");
    check_status("late and wrap");

    // Age limit behind a full queue, with X past the wrap and the oldest
    // frames before it
    reset_block();
    write_frame(FRAME_COUNT - 100);
    if (!model.preset_frame(FRAME_COUNT - 100))
      fail("the model refused the FRAME preset");
    age_boundary("age limit across the wrap", 5, 0);
  endtask

  // With test_mode high and scan_en low every root runs on scan_clk. Each
  // lane word is strobed 10 ns either side of a rising edge of scan_clk, so
  // a root that took the falling edge would see no word and never align.
  task automatic test_mode_capture();
    core_rst_n = 0;
    foreach (rx_rst_n[l])
      rx_rst_n[l] = 0;
    lanes_by_hand = 1;
    foreach (lane_valid[l])
      lane_idle(l);
    test_mode      = 1;
    root_period_ns = SCAN_PERIOD_NS;
    scan_running   = 1;
    repeat (4) @(negedge scan_clk);
    foreach (rx_rst_n[l])
      rx_rst_n[l] = 1;
    core_rst_n = 1;
    repeat (8) @(negedge scan_clk);

    // Two frames on every lane, marker first
    for (int word = 0; word < 2 * WORDS_PER_LANE; word++) begin
      @(negedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0);
      foreach (lane_valid[l]) begin
        lane_valid[l]  = 1;
        lane_marker[l] = word == 0;
        lane_data[l]   = sample_word();
      end
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0);
      foreach (lane_valid[l])
        lane_idle(l);
    end
    repeat (20) @(negedge scan_clk);

    expect_reg(ADDR_STATUS, 32'h1_FFFF, 32'h1_0000, "STATUS after two frames in test mode");
    expect_reg(ADDR_MARKER, 32'h1_0000, 32'h1_0000, "MARKER after two frames in test mode");

    // Back to mode func
    @(negedge scan_clk);
    core_rst_n = 0;
    foreach (rx_rst_n[l])
      rx_rst_n[l] = 0;
    scan_running   = 0;
    test_mode      = 0;
    root_period_ns = core_period_ns;
    lanes_by_hand  = 0;
    reset_block();
  endtask

  // Each reset alone in traffic, with an access in the first cycle after it
  task automatic test_resets();
    tsu_ref_run run;
    bit [31:0]  table_before [NUM_LINES][TABLE_WORDS];
    bit [31:0]  value;
    int         word;

    load_profile(0, 0, tsu_tb_profiles::steered(1.0, 4.0, 4.0, 2.0, 0));
    load_profile(1, 1, tsu_tb_profiles::steered(-2.0, 4.0, 4.0, 2.0, 0));

    // Lane resets
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      configure_line(0, 0, 120);
      configure_line(1, 1, 120);
      start_lines(2'b11);
      queue_marker_frames(200);
      while (focal_seen[0].size() < 30)
        @(posedge core_clk);

      @(posedge rx_clk[lane]);
      #3.1;
      rx_rst_n[lane] = 0;
      model.lane_reset(lane, $realtime);
      repeat (5) @(posedge rx_clk[lane]);
      #1;
      lane_probes[lane] = 2;
      rx_rst_n[lane] = 1;

      wait_line_done(0, 100000.0);
      wait_line_done(1, 100000.0);
      wait_lanes_idle();
      settle_frame($sformatf("after the reset of lane %0d", lane));
      check_aligned(0, $sformatf("after the reset of lane %0d", lane));
      for (int line = 0; line < NUM_LINES; line++) begin
        run = model.newest(line);
        check_run(line, run, 120);
        check_line_registers(line, run, 120);
      end
      if (!scoreboard.flags_must[STATUS_ALIGN_LOST] && !scoreboard.flags_must[STATUS_ALIGN_LOST + 1])
        fail($sformatf("no line read a zero after the reset of lane %0d", lane));
      check_status($sformatf("reset of lane %0d", lane));
      check_marker($sformatf("after the reset of lane %0d", lane));
    end

    // Core reset while both lines run and a table write is under way
    foreach (table_before[line])
      foreach (table_before[line][i])
        table_before[line][i] = model.table_words[line][i];
    configure_line(0, 0, 400);
    configure_line(1, 1, 400);
    start_lines(2'b11);
    queue_marker_frames(300);
    while (focal_seen[1].size() < 20)
      @(posedge core_clk);

    word = 3 * PROFILE_WORDS + 13;
    cfg_write = 1;
    cfg_addr  = table_address(1, word);
    cfg_wdata = 32'h5A5A_00CD;
    #0.7;
    cfg_busy = 1;
    cfg_req = 1;
    repeat (2) @(posedge core_clk);
    #2.3;
    core_rst_n = 0;
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      check_run(line, run, -1);
    end
    model.reset_core($realtime);

    // A marker on every lane during the reset must be dropped
    foreach (lane_queue[l])
      lane_queue[l].delete();
    queue_marker_frames(4);
    repeat (30) @(posedge core_clk);
    if (cfg_ack !== 0)
      fail("cfg_ack is high during core reset");

    // Release with the request still high, and probes on every lane
    foreach (lane_probes[l])
      lane_probes[l] = 2;
    @(posedge core_clk);
    #1;
    core_rst_n = 1;
    wait_ack(1, 20 * core_period_ns, "request held across the core reset");
    cfg_req = 0;
    wait_ack(0, 20 * core_period_ns, "request held across the core reset");
    cfg_busy = 0;
    void'(model.table_write(1, word, 32'h5A5A_00CD));
    table_before[1][word] = 32'h5A5A_00CD;
    table_known[1][word]  = 1;
    wait_lanes_idle();

    // Registers are back at their reset values, tables kept
    expect_reg(ADDR_STATUS, 32'h1_FFFF, 0, "STATUS after core reset");
    expect_reg(ADDR_FRAME, 32'h1_FFFF, 0, "FRAME after core reset");
    expect_reg(ADDR_MARKER, 32'h1_FFFF, 0, "MARKER after core reset");
    for (int line = 0; line < NUM_LINES; line++) begin
      expect_reg(ADDR_CONFIG + 8 * line, 32'hFFFF_0003, 0, "LINE_CONFIG after core reset");
      expect_reg(ADDR_LSTATUS + 8 * line, 32'hFFFF_0007, 0, "LINE_STATUS after core reset");
      expect_reg(ADDR_DONE + 8 * line, 32'hFFFF, 0, "LINE_DONE after core reset");
      for (int i = 0; i < TABLE_WORDS; i++)
        if (table_known[line][i])
          expect_reg(table_address(line, i), 32'hFFFF_FFFF, table_before[line][i],
                     $sformatf("table %0d word %0d after core reset", line, i));
    end

    // A request in the first cycle after another core reset
    @(posedge core_clk);
    #2;
    core_rst_n = 0;
    model.reset_core($realtime);
    repeat (6) @(posedge core_clk);
    #1;
    core_rst_n = 1;
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5453_5512, "ID in the first cycle after core reset");

    // Traffic after the resets
    configure_line(0, 0, 80);
    configure_line(1, 1, 80);
    run_lines(2'b11, 200, 100000.0);
    check_marker("after the core reset");
    check_status("after the core reset");

    test_mode_capture();
  endtask

  // Every register, the tables and the refused and ignored writes
  task automatic test_registers();
    int        unmapped [8] = '{'h005, 'h00F, 'h017, 'h01F, 'h020, 'h0FF, 'h300, 'h3FF};
    bit [31:0] config_patterns [4] = '{32'hFFFF_0003, 32'h5555_0001, 32'hAAAA_0002, 32'h0001_0000};
    bit [31:0] value;
    bit [31:0] pattern;
    profile_t  words;
    int        state;
    int        offset [NUM_CHANNELS];
    int        frame_number;
    tsu_ref_run run;

    expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5453_5512, "ID");
    expect_reg(ADDR_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL");
    expect_reg(ADDR_STATUS, 32'h1_FFFF, 0, "STATUS after reset");
    expect_reg(ADDR_FRAME, 32'h1_FFFF, 0, "FRAME after reset");
    expect_reg(ADDR_MARKER, 32'h1_FFFF, 0, "MARKER after reset");
    for (int line = 0; line < NUM_LINES; line++) begin
      expect_reg(ADDR_CONFIG + 8 * line, 32'hFFFF_FFFF, 0, "LINE_CONFIG after reset");
      expect_reg(ADDR_LSTATUS + 8 * line, 32'hFFFF_FFFF, 0, "LINE_STATUS after reset");
      for (int r = ADDR_DONE; r <= ADDR_ELAPSED; r++)
        expect_reg(r + 8 * line, 32'hFFFF_FFFF, 0, "line counter after reset");
    end

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'hFFFF_FFFF, 0, $sformatf("unmapped 0x%03x", unmapped[i]));
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 0);
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5453_5512, "ID after a write");
    reg_write(ADDR_MARKER, 32'h1_2345);
    expect_reg(ADDR_MARKER, 32'h1_FFFF, 0, "MARKER after a write");
    reg_write(ADDR_DONE, 32'h1234);
    expect_reg(ADDR_DONE, 32'hFFFF_FFFF, 0, "LINE_DONE after a write");

    // LINE_CONFIG fields
    for (int line = 0; line < NUM_LINES; line++)
      foreach (config_patterns[i]) begin
        reg_write(ADDR_CONFIG + 8 * line, config_patterns[i]);
        expect_reg(ADDR_CONFIG + 8 * line, 32'hFFFF_0003, config_patterns[i], "LINE_CONFIG");
      end

    // Tables: every word, back to back
    for (int line = 0; line < NUM_LINES; line++)
      for (int i = 0; i < TABLE_WORDS; i++)
        table_write(line, i, random_word());
    for (int line = 0; line < NUM_LINES; line++)
      for (int i = 0; i < TABLE_WORDS; i++)
        expect_reg(table_address(line, i), 32'hFFFF_FFFF, model.table_words[line][i],
                   $sformatf("table %0d word %0d", line, i));

    // FRAME preset: taken while unaligned below 49152, else ignored
    write_frame(49151);
    expect_reg(ADDR_FRAME, 32'h1_FFFF, 49151, "FRAME preset 49151");
    write_frame(49152);
    expect_reg(ADDR_FRAME, 32'h1_FFFF, 49151, "FRAME preset 49152");
    write_frame(32'hFFFF_0BCD);
    expect_reg(ADDR_FRAME, 32'h1_FFFF, 'h0BCD, "FRAME preset with high bits");
    write_frame(1000);
    void'(model.preset_frame(1000));

    // START with COUNT 0 is ignored
    configure_line(0, 0, 0);
    start_lines(2'b01);
    read_line_state(0, state, value);
    if (state != STATE_IDLE)
      fail($sformatf("line 0: state %0d after START with COUNT 0", state));

    // A running line: ARMED, refused and accepted table writes, ignored START
    words = tsu_tb_profiles::steered(0.5, 4.0, 3.0, 2.0, 0);
    load_profile(0, 2, words);
    load_profile(1, 1, words);
    configure_line(0, 2, 100);
    configure_line(1, 1, 100);
    start_lines(2'b11);
    for (int line = 0; line < NUM_LINES; line++) begin
      read_line_state(line, state, value);
      if (state != STATE_ARMED)
        fail($sformatf("line %0d: state %0d after START, expected ARMED", line, state));
    end
    expect_reg(ADDR_DONE, 32'hFFFF_FFFF, 0, "LINE_DONE cleared by START");

    // Refused while ARMED
    pattern = model.table_words[0][PROFILE_WORDS * 2 + 5];
    table_write(0, PROFILE_WORDS * 2 + 5, ~pattern);
    expect_reg(table_address(0, PROFILE_WORDS * 2 + 5), 32'hFFFF_FFFF, pattern, "refused table word");
    expect_reg(ADDR_STATUS, 32'h0000_C000, 32'h0000_4000, "TABLE_REFUSED of line 0");

    // Other profiles stay writable
    table_write(0, PROFILE_WORDS * 3 + 9, 32'h1234_5678);
    expect_reg(table_address(0, PROFILE_WORDS * 3 + 9), 32'hFFFF_FFFF, 32'h1234_5678, "table word of another profile");

    // A FRAME preset while aligned is ignored
    queue_marker_frames(40);
    wait_lanes_idle();
    check_aligned(1, "after the marker");
    write_frame(5);
    settle_frame("preset while aligned");
    expect_reg(ADDR_MARKER, 32'h1_FFFF, {15'h1, 16'(1000)}, "MARKER after the preset acquisition");

    // START while running and a new LINE_CONFIG do not change the run
    configure_line(0, 0, 7);
    start_lines(2'b01);
    table_write(1, PROFILE_WORDS * 1 + 2, 32'hDEAD_BEEF);
    queue_frames(260);
    wait_line_done(0, 200000.0);
    wait_line_done(1, 200000.0);
    wait_lanes_idle();
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      check_run(line, run, 100);
      check_line_registers(line, run, 100);
    end
    expect_reg(ADDR_CONFIG, 32'hFFFF_0003, {16'd7, 16'd0}, "LINE_CONFIG written while running");

    // Table writes are taken again in IDLE
    table_write(0, PROFILE_WORDS * 2 + 5, ~pattern);
    expect_reg(table_address(0, PROFILE_WORDS * 2 + 5), 32'hFFFF_FFFF, ~pattern, "table word in IDLE");

    // Line 0 reads stored frames at a fixed delay, so that it runs on after
    // a marker on lanes 0 and 1 alone drops the alignment. A preset then
    // would move X by 20,000 frames and make every later read late.
    for (int c = 0; c < NUM_CHANNELS; c++)
      offset[c] = 6 + (7 * c) % 17;
    load_profile(0, 1, tsu_tb_profiles::frames(offset, 0.0));
    configure_line(0, 1, 600);
    start_lines(2'b01);
    queue_marker_frames(60);
    for (int l = 0; l < NUM_LANES; l++) begin
      if (l < 2)
        queue_word(l, sample_word(), 1);
      else
        queue_random(l, 1);
      queue_random(l, 4 * WORDS_PER_LANE - 1);
    end
    wait_lanes_idle();
    check_aligned(0, "after the marker on two lanes");

    // Ignored while line 0 runs
    frame_number = (model.number_of(model.frame_next) + 20000) % FRAME_COUNT;
    read_line_state(0, state, value);
    if (state == STATE_IDLE)
      fail("line 0 is IDLE before the FRAME preset, so the case proves nothing");
    write_frame(frame_number);
    if (model.preset_frame(frame_number))
      fail("the model took a FRAME preset while line 0 runs");
    read_line_state(0, state, value);
    if (state == STATE_IDLE)
      fail("line 0 went IDLE while its FRAME preset was written");
    expect_reg(ADDR_FRAME, 32'h1_FFFF, model.number_of(model.frame_next), "FRAME preset while line 0 runs");

    // Ignored while line 1 is ARMED
    configure_line(1, 0, 20);
    start_lines(2'b10);
    wait_line_done(0, 200000.0);
    write_frame(frame_number);
    if (model.preset_frame(frame_number))
      fail("the model took a FRAME preset while line 1 is ARMED");
    expect_reg(ADDR_FRAME, 32'h1_FFFF, model.number_of(model.frame_next), "FRAME preset while line 1 is ARMED");
    abort_lines(2'b10);
    expect_reg(ADDR_LSTATUS + 8, 32'h7, STATE_IDLE, "line 1 after ABORT in ARMED");
    model.finish(1);

    run = model.newest(0);
    check_run(0, run, 600);
    check_line_registers(0, run, 600);
    check_status("FRAME preset while the lines run");

    // Taken with both lines IDLE and the lanes unaligned, and the next
    // marker starts that frame
    write_frame(frame_number);
    if (!model.preset_frame(frame_number))
      fail("the model refused a FRAME preset with the lines IDLE");
    expect_reg(ADDR_FRAME, 32'h1_FFFF, frame_number, "FRAME preset with the lines IDLE");
    queue_marker_frames(3);
    wait_lanes_idle();
    check_marker("after the preset with the lines IDLE");
    expect_reg(ADDR_MARKER, 32'h1_FFFF, 32'h1_0000 | frame_number, "MARKER after the preset with the lines IDLE");

    // STATUS: write 0 clears nothing, write 1 clears
    reg_write(ADDR_STATUS, 0);
    check_status("registers");
    expect_reg(ADDR_STATUS, STICKY_BITS, 0, "STATUS after clearing");
  endtask

  // Marker on some lanes only, skew beyond eight words, buffer overflow
  task automatic test_align_errors();
    int skew [NUM_LANES];
    int marker_number;
    tsu_ref_run run;

    // Lane 1 holds its marker while the other lanes are quiet, then gets 17
    // more words, more than its buffer holds. One word goes ahead of the
    // marker so that the read pointer is not at its reset value. After the
    // lane drains, its next word must carry the loss to LANE_OVERFLOW[1].
    model.begin_uncertain($realtime);
    queue_random(1, 1);
    queue_word(1, sample_word(), 1);
    wait_lanes_idle();
    queue_random(1, 17);
    wait_lanes_idle();

    // Lane 0 discards past the skew limit, which drops the waiting marker
    queue_random(0, 12);
    wait_lanes_idle();
    queue_random(1, 1);
    wait_lanes_idle();
    expect_reg(ADDR_STATUS, 32'h2, 32'h2, "LANE_OVERFLOW[1] after 18 words into a held lane");
    reset_block();

    load_profile(0, 0, tsu_tb_profiles::steered(1.0, 4.0, 4.0, 2.0, 0));
    load_profile(1, 0, tsu_tb_profiles::steered(-1.0, 4.0, 4.0, 2.0, 0));

    // A marker on lanes 0 and 1 only, with the lines running
    configure_line(0, 0, 150);
    configure_line(1, 0, 150);
    start_lines(2'b11);
    queue_marker_frames(100);
    for (int l = 0; l < NUM_LANES; l++) begin
      queue_random(l, 3 * WORDS_PER_LANE);
      if (l < 2)
        queue_word(l, sample_word(), 1);
      else
        queue_random(l, 1);
      queue_random(l, 4 * WORDS_PER_LANE - 1);
    end
    wait_line_done(0, 200000.0);
    wait_line_done(1, 200000.0);
    wait_lanes_idle();
    check_aligned(0, "after the marker on two lanes");
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      check_run(line, run, 150);
      check_line_registers(line, run, 150);
    end
    if (!scoreboard.flags_must[STATUS_ALIGN_LOST] || !scoreboard.flags_must[STATUS_ALIGN_LOST + 1])
      fail("a line read no zero after the marker error");
    check_status("marker on two lanes");

    // Each lane in turn twelve words late, never aligned
    configure_line(0, 0, 40);
    start_lines(2'b01);
    for (int late = 0; late < NUM_LANES; late++) begin
      skew = '{default: 0};
      skew[late] = 12;
      queue_acquisition(6, skew);
      wait_lanes_idle();
      check_aligned(0, $sformatf("after lane %0d lagged by twelve words", late));
      expect_reg(ADDR_LSTATUS, 32'h7, STATE_ARMED,
                 $sformatf("line 0 after lane %0d lagged by twelve words", late));
      check_status($sformatf("lane %0d twelve words late", late));
    end

    // Lane 1 discards twelve words while the other lanes hold nothing but
    // their markers, so that only the discard count can find the skew
    for (int l = 0; l < NUM_LANES; l++)
      if (l != 1)
        queue_word(l, sample_word(), 1);
    queue_random(1, 12);
    queue_word(1, sample_word(), 1);
    wait_lanes_idle();
    queue_frames(6);
    wait_lanes_idle();
    check_aligned(0, "after twelve discards behind waiting markers");
    expect_reg(ADDR_LSTATUS, 32'h7, STATE_ARMED, "line 0 after twelve discards");
    check_status("twelve discards behind waiting markers");

    queue_marker_frames(100);
    wait_line_done(0, 100000.0);
    wait_lanes_idle();
    run = model.newest(0);
    check_run(0, run, 40);
    check_marker("after the good acquisition");

    // Overflow of each lane: it sends a marker and 30 words while the others
    // are quiet, so its buffer holds exactly 16 words. When the others
    // follow, two frames are written before its marked word drops the
    // alignment.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      marker_number = next_marker_number();
      model.begin_uncertain($realtime);
      queue_word(lane, sample_word(), 1);
      queue_random(lane, 30);
      repeat (60) @(posedge core_clk);
      for (int l = 0; l < NUM_LANES; l++) begin
        if (l != lane)
          queue_word(l, sample_word(), 1);
        queue_random(l, 40);
      end
      wait_lanes_idle();
      expect_reg(ADDR_FRAME, 32'h1_FFFF, (marker_number + 2) % FRAME_COUNT,
                 $sformatf("FRAME after the overflow of lane %0d", lane));
      expect_reg(ADDR_MARKER, 32'h1_FFFF, 32'h1_0000 | marker_number,
                 $sformatf("MARKER after the overflow of lane %0d", lane));
      settle_frame($sformatf("after the overflow of lane %0d", lane));
      model.status_must[lane] = 1;
      check_status($sformatf("overflow of lane %0d", lane));
      queue_marker_frames(3);
      wait_lanes_idle();
    end

    // The lanes recover on the next marker
    configure_line(1, 0, 40);
    run_lines(2'b10, 100, 100000.0);
    check_marker("after the recovery");
    check_status("recovery");
  endtask

  // Abort with quiet lanes, a marker that ends a line, joint start, binding
  task automatic test_abort();
    tsu_ref_run run;
    bit [31:0]  value;
    bit [31:0]  other;
    int         state;
    int         expected;

    load_profile(0, 0, tsu_tb_profiles::steered(0.5, 4.0, 4.0, 2.0, 0));
    load_profile(1, 0, tsu_tb_profiles::steered(-0.5, 4.0, 4.0, 2.0, 0));

    // Quiet lanes hold a group on both lines, then ABORT completes them
    // with zeros that carry no flag
    configure_line(0, 0, 500);
    configure_line(1, 0, 500);
    start_lines(2'b11);
    queue_marker_frames(60);
    wait_lanes_idle();
    repeat (200) @(posedge core_clk);
    for (int line = 0; line < NUM_LINES; line++) begin
      read_line_state(line, state, value);
      if (state != 3)
        fail($sformatf("line %0d: state %0d while held, expected RUNNING", line, state));
      reg_read(ADDR_HOLD + 8 * line, value);
      if (value < 200)
        fail($sformatf("line %0d: LINE_HOLD %0d after more than 200 cycles held", line, value));
    end
    abort_lines(2'b11);
    for (int line = 0; line < NUM_LINES; line++)
      wait_line_done(line, 50000.0);
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      expected = run.first_needing(model.frame_next) + 1;
      check_run(line, run, expected);
      check_line_registers(line, run, expected);
    end
    check_status("abort with quiet lanes");

    // ABORT while ARMED returns to IDLE and the next marker binds nothing
    configure_line(1, 0, 30);
    start_lines(2'b10);
    expect_reg(ADDR_LSTATUS + 8, 32'h7, STATE_ARMED, "line 1 after START");
    abort_lines(2'b10);
    expect_reg(ADDR_LSTATUS + 8, 32'h7, STATE_IDLE, "line 1 after ABORT in ARMED");
    queue_marker_frames(20);
    wait_lanes_idle();
    repeat (100) @(posedge core_clk);
    if (focal_seen[1].size() != 0)
      fail("line 1 sent focal points after ABORT in ARMED");
    model.finish(1);

    // A new marker ends a running line with ENDED, and one CONTROL write
    // binds both lines to one marker
    configure_line(0, 0, 150);
    configure_line(1, 0, 150);
    start_lines(2'b11);
    queue_marker_frames(80);
    wait_lanes_idle();
    reg_read(ADDR_LSTATUS, value);
    reg_read(ADDR_LSTATUS + 8, other);
    if (value[31:16] != other[31:16])
      fail($sformatf("lines bound to frames %0d and %0d after one START write", value[31:16], other[31:16]));
    queue_marker_frames(300);
    wait_line_done(0, 200000.0);
    wait_line_done(1, 200000.0);
    wait_lanes_idle();
    for (int line = 0; line < NUM_LINES; line++) begin
      run = model.newest(line);
      check_run(line, run, 150);
      check_line_registers(line, run, 150);
    end
    if (!scoreboard.flags_must[STATUS_ENDED] || !scoreboard.flags_must[STATUS_ENDED + 1])
      fail("a line read no zero after the new marker");
    check_status("new marker");

    // START binds to the first marker after the write, never an earlier one
    configure_line(0, 0, 40);
    queue_marker_frames(30);
    wait_lanes_idle();
    start_lines(2'b01);
    expect_reg(ADDR_LSTATUS, 32'h7, STATE_ARMED, "line 0 after a marker before its START");
    queue_marker_frames(100);
    wait_line_done(0, 100000.0);
    wait_lanes_idle();
    run = model.newest(0);
    check_run(0, run, 40);
    check_line_registers(0, run, 40);
    check_status("start binding");
  endtask

  // Seeding from start frames across the whole counter range, with random
  // delays, slopes and second differences on both lines. Delays reach 260
  // samples, so that the division by 24 gives block numbers up to 10.
  task automatic test_seeding();
    int        preset [8] = '{FRAME_COUNT - 1, 12, FRAME_COUNT / 2, FRAME_COUNT - 40, 0, 0, 0, 0};
    profile_t  words;
    tsu_ref_run run;

    for (int line = 0; line < NUM_LINES; line++)
      for (int profile = 0; profile < 4; profile++) begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          words[2 * c]     = tsu_tb_profiles::delay_word(3.0 + random_range(0, 257000) / 1000.0);
          words[2 * c + 1] = tsu_tb_profiles::step_word(random_range(-1000, 3000) / 1000.0,
                                                        random_range(-300, 300));
        end
        load_profile(line, profile, words);
      end

    for (int round = 0; round < 8; round++) begin
      if (round >= 4)
        preset[round] = random_range(0, FRAME_COUNT - 1);
      write_frame(preset[round]);
      if (!model.preset_frame(preset[round]))
        fail("the model refused a FRAME preset while unaligned");

      configure_line(0, round % 4, 3);
      configure_line(1, (round + 1) % 4, 3);
      run_lines(2'b11, 150, 50000.0);
      wait_lanes_idle();
      check_marker($sformatf("seeding round %0d", round));

      // A marker on lane 0 alone drops the alignment for the next preset
      queue_word(0, sample_word(), 1);
      for (int l = 1; l < NUM_LANES; l++)
        queue_random(l, 1);
      queue_frames(2);
      wait_lanes_idle();
      check_aligned(0, $sformatf("seeding round %0d", round));
      check_status($sformatf("seeding round %0d", round));
    end
  endtask

  // The block built with one line (TSU_ONE_LINE). Line 0 runs from
  // power-up on a marker that follows its START, while profile 0 of table 1
  // is written with the same words. Then the line-1 registers, table and
  // command bits must do nothing, and line 1's outputs stay at 0
  // throughout. fp_ready[1] is driven at random, since it is not read.
  task automatic test_one_line();
    localparam int COUNT        = 48;
    localparam int LINE1_COUNT  = 20;
    localparam int LIMIT_CYCLES = 40000;
    profile_t   words;
    focal_t     seen [$];
    tsu_ref_run run;
    int         latency;

    if (BENCH_LINES != 1)
      fail("one_line: the bench is built with two lines, define TSU_ONE_LINE");
    line1_absent  = 1;
    ready_mode[1] = READY_RANDOM;
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h5453_5511, "ID with one line");

    // Lanes aligned, a word in every lane cycle
    lane_rate = burst_rate();
    queue_marker_frames(24);
    wait_lanes_idle();
    check_aligned(1, "one line, lanes aligned");

    // Delays of 0 to 10 samples, SLOPE 1.0, CURVE 0
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      words[2 * c]     = tsu_tb_profiles::delay_word(real'(random_range(0, 10000)) / 1000.0);
      words[2 * c + 1] = 32'h1000_0000;
    end
    load_profile(0, 0, words);
    configure_line(0, 0, COUNT);
    start_lines(2'b01);
    queue_marker_frames(tsu_tb_profiles::frames_read(words, COUNT) + 4);
    for (int i = 0; i < PROFILE_WORDS; i++)
      reg_write(table_address(1, i), words[i]);
    wait_line_done(0, LIMIT_CYCLES * core_period_ns);
    wait_lanes_idle();

    seen = focal_seen[0];
    run  = model.newest(0);
    check_run(0, run, COUNT);
    check_line_registers(0, run, COUNT);
    check_line_timing(0, seen, latency);
    check_status("one line");

    // Line 1's registers and table are unmapped
    reg_write(ADDR_CONFIG + 8, {16'(LINE1_COUNT), 16'h0});
    for (int address = ADDR_CONFIG + 8; address <= ADDR_ELAPSED + 8; address++)
      expect_reg(address, 32'hFFFF_FFFF, 0, "line 1 register with one line");
    for (int i = 0; i < PROFILE_WORDS; i++)
      expect_reg(table_address(1, i), 32'hFFFF_FFFF, 0, "table 1 with one line");

    // START and ABORT of line 1 are ignored, and a marker binds nothing
    reg_write(ADDR_CONTROL, 32'h0000_0022);
    queue_marker_frames(LINE1_COUNT + 8);
    wait_lanes_idle();
    repeat (200) @(posedge core_clk);
    expect_reg(ADDR_LSTATUS, 32'h7, STATE_IDLE, "line 0 after the commands of line 1");
    expect_reg(ADDR_STATUS, 32'h0000_AA00, 0, "STATUS bits of line 1 with one line");
    check_status("commands of line 1");
    lane_rate = RATE_FULL;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    #0.1;
    model.start_margin_ns = 16 * core_period_ns;
    reset_block();

    if (BENCH_LINES == 1 && test_name != "one_line")
      fail($sformatf("test %s needs the block with two lines", test_name));
    else case (test_name)
      "one_line":     test_one_line();
      "workload":     test_workload();
      "latency":      test_latency();
      "lane_offset":  test_lane_offset();
      "same_profile": test_same_profile();
      "crowd":        test_crowd();
      "backpressure": test_backpressure();
      "late_wrap":    test_late_wrap();
      "resets":       test_resets();
      "registers":    test_registers();
      "align_errors": test_align_errors();
      "abort":        test_abort();
      "seeding":      test_seeding();
      "rate_sweep":   test_rate_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge core_clk);
    for (int line = 0; line < NUM_LINES; line++)
      if (focal_seen[line].size() != 0)
        fail($sformatf("line %0d: %0d focal points left unchecked", line, focal_seen[line].size()));
    $display("%0d half-words checked, %0d of them zero", scoreboard.checked_halves, scoreboard.checked_zeros);
    finish_run();
  end

endmodule
