// Self-checking top-level testbench of the seam-window stitching unit.
module wsu_tb;

  typedef wsu_tb_model::seam_window window_t;

  localparam int LEFT = wsu_tb_model::LEFT;
  localparam int RIGHT = wsu_tb_model::RIGHT;
  localparam int BEATS = wsu_tb_model::BEATS;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_WINDOWS = 12'h010;
  localparam logic [11:0] REG_RECORDS = 12'h014;
  localparam logic [11:0] REG_IGNORED = 12'h018;
  localparam logic [11:0] REG_ROUNDS = 12'h01C;
  localparam logic [11:0] REG_CLUSTERS = 12'h020;
  localparam logic [11:0] REG_ODD = 12'h024;
  localparam logic [11:0] REG_BOUNDARY = 12'h028;
  localparam logic [11:0] REG_LINKS = 12'h02C;
  localparam logic [11:0] REG_RESIDUAL = 12'h030;
  localparam logic [11:0] REG_CYCLES = 12'h034;
  localparam logic [11:0] REG_MAX_CYCLES = 12'h038;
  localparam logic [11:0] REG_ERRORS = 12'h03C;
  localparam logic [11:0] REG_EXPERIMENT = 12'h040;
  localparam logic [11:0] REG_WINDOW = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h5753_0200;
  localparam logic [31:0] CTRL_RESET = 32'h0000_6001;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_FF03;
  localparam logic [31:0] CTRL_CLOSE_FIRST = 32'h0000_0002;
  localparam logic [31:0] EXPERIMENT_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] STATUS_FACES = 32'h0000_000C;
  localparam int MAX_ROUNDS_RESET = wsu_tb_model::MAX_ROUNDS_RESET;
  localparam int FACE_LOWER = wsu_tb_model::FACE_LOWER;
  localparam int FACE_UPPER = wsu_tb_model::FACE_UPPER;
  localparam int SCAN_CHAINS = 19;

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  real drive_delay_ns = 0.15;
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  longint cycle = 0;
  int rst_low_count = 0;
  int cfg_rst_low_count = 0;

  // PORTS
  logic stream_valid[2];
  logic [255:0] stream_data[2];
  logic stream_last[2];
  logic stream_ready[2];
  logic cor_valid;
  logic cor_ready;
  logic [127:0] cor_data;
  logic cor_last;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [SCAN_CHAINS-1:0] scan_out;

  // TEST STATE
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  int epoch = 0;
  window_t side_queue[2][$];
  window_t drain_queue[$];
  window_t status_queue[$];
  int epoch_windows = 0;
  int epoch_status_done = 0;
  int window_count = 0;
  int current_max_rounds = MAX_ROUNDS_RESET;
  bit current_close_first = 0;
  int current_length = 0;
  int next_number = 1;                         // number the unit gives the next window submitted
  window_t last_submitted;
  logic [31:0] ctrl_expected = CTRL_RESET;
  logic [31:0] experiment_expected = 0;
  int windows_since_clear = 0;
  longint max_cycles_seen = 0;
  logic [2:0] errors_expected = 0;
  longint worst_window_cycles = 0;
  int drain_phase_seen[2] = '{0, 0};
  int clear_after_drain = 0;
  int clear_before_drain = 0;
  longint last_progress_cycle = 0;
  longint cycle_limit = 3000000;
  longint progress_limit = 200000;
  longint wake_cycle = -1;                     // a resting test wakes at this cycle, -1 for none

  // PARKING
  localparam int THREADS = 9;                  // the eight forked threads and the test itself
  int resting = 0;
  longint resting_cycle = -1;
  bit parked = 0;
  int park_count = 0;
  longint idle_until = -1;                     // end of the test's wait_cycles, -1 outside one
  event unparked;

  // STIMULUS KNOBS
  int stream_gap_permille = 0;
  int empty_slot_permille = 0;
  int cor_ready_permille = 1000;
  bit cor_hold = 0;
  bit offer_in_reset = 0;
  bit background_reads = 0;

  // CLOCK GENERATION
  // cfg_clk toggles on every clk rising edge, so its rising edges fall on every other clk rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 8.0;
    u_axil.drive_delay_ns = drive_delay_ns;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_count <= rst_n ? 0 : rst_low_count + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_low_count <= cfg_rst_n ? 0 : cfg_rst_low_count + 1;
  end

  // DESIGN
  wsu_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .lft_valid(stream_valid[LEFT]),
    .lft_ready(stream_ready[LEFT]),
    .lft_data(stream_data[LEFT]),
    .lft_last(stream_last[LEFT]),
    .rgt_valid(stream_valid[RIGHT]),
    .rgt_ready(stream_ready[RIGHT]),
    .rgt_data(stream_data[RIGHT]),
    .rgt_last(stream_last[RIGHT]),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  wsu_tb_axil u_axil (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // REPORTING
  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("BENCH FAIL %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // TIMING POINTS
  // Resets change on the clk falling edge, and streams, sink and registers are sampled and driven a little later
  // in the same low phase, so the design sees settled inputs at the next rising edge.
  task automatic tick();
    if (parked) unpark();
    @(negedge clk);
    #(drive_delay_ns);
  endtask

  // A thread rests instead of ticking when its last step changed nothing and only a port or another thread can
  // give it work. Once every thread rests at one drive point they all sleep and clk runs alone, because a drive
  // point costs the simulator about a third of what the unit costs. A change of either stream ready or of
  // cor_valid wakes them in the cycle it shows, so they see every cycle that a polling bench would act on. So
  // does any thread that ticks, and a timer wakes them for the watchdog and for the end of the test's wait.
  task automatic rest();
    if (resting_cycle != cycle) begin
      resting_cycle = cycle;
      resting = 0;
    end
    resting++;
    if (resting == THREADS && !parked) park();
    if (parked) @(unparked);
    @(negedge clk);
    #(drive_delay_ns);
  endtask

  task automatic park();
    longint deadline = idle_until >= 0 ? idle_until : last_progress_cycle + progress_limit + 1;
    int serial;
    real delay_ns;
    if (deadline > cycle_limit + 1) deadline = cycle_limit + 1;
    if (wake_cycle >= 0 && deadline > wake_cycle) deadline = wake_cycle;
    if (deadline <= cycle) return;
    serial = ++park_count;
    delay_ns = real'(deadline - cycle - 1) * period_ns + period_ns / 2.0 - drive_delay_ns + period_ns / 4.0;
    parked = 1;
    fork
      begin
        #(delay_ns);
        if (parked && park_count == serial) unpark();
      end
    join_none
  endtask

  // The test's own wait counts as progress in every cycle.
  function automatic void unpark();
    parked = 0;
    if (idle_until >= 0) last_progress_cycle = cycle;
    -> unparked;
  endfunction

  always @(stream_ready[LEFT] or stream_ready[RIGHT] or cor_valid) begin
    if (parked) unpark();
  end

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // The clk rising edge after this falling edge is a cfg_clk rising edge when phase is 0.
  task automatic align_core(int phase);
    @(negedge clk);
    if (phase < 0) phase = $urandom_range(1);
    while (cfg_clk != phase[0]) @(negedge clk);
  endtask

  task automatic align_cfg();
    do @(negedge clk); while (cfg_clk);
  endtask

  // REGISTER ACCESS
  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    bit done;
    logic [1:0] response;
    do u_axil.write(address, data, strobes, done, response); while (!done);
    if (response != 2'b00) fail($sformatf("write of 0x%03h answered %0d, not OKAY", address, response));
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit done;
    logic [1:0] response;
    do u_axil.read(address, data, done, response); while (!done);
    if (response != 2'b00) fail($sformatf("read of 0x%03h answered %0d, not OKAY", address, response));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s: register 0x%03h expected 0x%08h got 0x%08h", what, address, expected & mask, value & mask));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    write_reg(REG_CTRL, value);
    ctrl_expected = value & CTRL_FIELDS;
  endtask

  task automatic write_experiment(logic [31:0] value);
    write_reg(REG_EXPERIMENT, value);
    experiment_expected = value & EXPERIMENT_FIELDS;
  endtask

  // The configuration that the windows made from here on sample at their first beat.
  function automatic void set_configuration(int max_rounds, bit close_first = 0, int length = 0);
    current_max_rounds = max_rounds;
    current_close_first = close_first;
    current_length = length;
  endfunction

  function automatic logic [31:0] ctrl_value(int max_rounds, bit close_first = 0, bit enable = 1);
    return {16'd0, 8'(max_rounds), 6'd0, close_first, enable};
  endfunction

  // The clear takes effect within 4 clk cycles of the write.
  task automatic clear_status();
    write_reg(REG_COMMAND, 32'h1);
    ticks(4);
    windows_since_clear = 0;
    max_cycles_seen = 0;
    errors_expected = 0;
  endtask

  task automatic expect_status_clear(string what);
    for (int address = REG_WINDOWS; address <= REG_ERRORS; address += 4) begin
      expect_reg(12'(address), 0, '1, what);
    end
  endtask

  // WINDOWS
  function automatic window_t make_window(string label);
    window_t window = new(-1);
    window.label = label;
    window.max_rounds = current_max_rounds;
    window.close_first = current_close_first;
    window.experiment_length = current_length;
    return window;
  endfunction

  function automatic window_t density_window(string label, window_t previous = null, int reuse_permille = 0,
                                             int ignored_permille = 0, int shuffle_permille = 0,
                                             int start_permille = 15, int round_ceiling = 30);
    window_t window;
    do begin
      window = make_window(label);
      window.fill_density(start_permille, ignored_permille, previous, reuse_permille, shuffle_permille);
      window.resolve();
    end while (window.rounds > round_ceiling || window.stuck || window.round_limit);
    return window;
  endfunction

  function automatic window_t quick_window(string label, int events = 25);
    window_t window = make_window(label);
    window.fill_quick(events);
    return window;
  endfunction

  // A window takes its number, its faces and MAX_ROUNDS at its first accepted beat, so windows are numbered in
  // the order they are submitted. Numbers restart at 1 after rst_n and after ENABLE was 0. A window whose own
  // writes clear ENABLE has its number by then, so the one after it is number 1.
  // A window that must be numbered before its last beats go out, to check its number, write registers or hold
  // its last beats, gets an empty beat ahead of its records when each side would send a single beat.
  task automatic submit(window_t window);
    window.pack(LEFT, empty_slot_permille);
    window.pack(RIGHT, empty_slot_permille);
    if ((window.check_open || window.write_address.size() > 0 || window.hold_last) &&
        window.beats[LEFT].size() == 1 && window.beats[RIGHT].size() == 1) window.beats[LEFT].push_front('0);
    if (last_submitted != null && disables(last_submitted)) next_number = 1;
    window.set_faces(next_number);
    if (next_number < 65535) next_number++;
    last_submitted = window;
    window.resolve();
    if (window.expected_rounds >= 0 && window.rounds != window.expected_rounds) fail($sformatf("bench model: %s takes %0d rounds, not the %0d it is written for", window.label, window.rounds, window.expected_rounds));
    window.number = window_count++;
    window.epoch = epoch;
    window.epoch_index = epoch_windows++;
    side_queue[LEFT].push_back(window);
    side_queue[RIGHT].push_back(window);
    drain_queue.push_back(window);
    note($sformatf("window %0d %s: number %0d, %0d left and %0d right roots, %s", window.number, window.label,
                   window.open_number, window.root_count(LEFT), window.root_count(RIGHT), window.summary()));
  endtask

  function automatic bit disables(window_t window);
    foreach (window.write_address[k]) begin
      if (window.write_address[k] == REG_CTRL && !window.write_data[k][0]) return 1;
    end
    return 0;
  endfunction

  // ENABLE written 0 with no submitted window in flight clears the count. A window that the unit holds open
  // without a beat has no number yet, so the next window submitted is number 1.
  function automatic void count_cleared();
    next_number = 1;
  endfunction

  function automatic void flush_windows();
    side_queue[LEFT].delete();
    side_queue[RIGHT].delete();
    drain_queue.delete();
    status_queue.delete();
    epoch_windows = 0;
    epoch_status_done = 0;
  endfunction

  function automatic bit last_released(window_t window);
    if (window.hold_last) return 0;
    if (window.write_address.size() > 0 && !window.writes_done) return 0;
    if (window.check_open && !window.open_checked) return 0;
    return window.early_last || epoch_status_done >= window.epoch_index;
  endfunction

  task automatic wait_idle();
    while (drain_queue.size() > 0 || epoch_status_done < epoch_windows) rest();
  endtask

  task automatic wait_cycles(int count);
    longint end_cycle = cycle + count;
    idle_until = end_cycle;
    while (cycle < end_cycle) begin
      rest();
      last_progress_cycle = cycle;
    end
    idle_until = -1;
  endtask

  // DECODER STREAMS
  // The last beat of a window waits until the figures of the window before it have been read, so that no
  // later window can overwrite them first. A window cut off by rst_n hands over to the next one at the same
  // drive point, so that with offer_in_reset its first beat is offered to the first edge of the reset. A beat
  // whose handshake falls on an edge that samples rst_n low is lost with the reset, so it is offered again.
  // A window with first_beat_at offers its first beat on both sides for that clk edge and no earlier.
  task automatic drive_side(int side);
    bit empty = 0;
    bit cut = 0;
    forever begin
      window_t window;
      int my_epoch;
      int beat = 0;
      bit offered = 0;
      stream_valid[side] = 0;
      stream_last[side] = 0;
      if (cut) cut = 0;
      else if (empty) rest();
      else tick();
      empty = side_queue[side].size() == 0;
      if (empty) continue;
      if (!rst_n && !offer_in_reset) continue;
      window = side_queue[side][0];
      my_epoch = epoch;
      for (int k = 0; k < window.skew && epoch == my_epoch; k++) tick();
      while (epoch == my_epoch && beat < window.beats[side].size()) begin
        bit final_beat = beat == window.beats[side].size() - 1;
        bit was_opened = window.opened;
        bit was_offered = offered;
        if (stream_ready[side] && rst_n) window.opened = 1;
        if (!offered && beat == 0 && cycle + 1 < window.first_beat_at) begin
          stream_valid[side] = 0;
          tick();
          continue;
        end
        if (!offered) begin
          if ((stream_gap_permille > 0 && $urandom_range(999) < stream_gap_permille) || (final_beat && !last_released(window))) begin
            bit was_holding = window.holding[side];
            window.holding[side] = final_beat;
            if (final_beat && stream_ready[side] === 1 && window.hold_from[side] < 0) window.hold_from[side] = cycle;
            stream_valid[side] = 0;
            if (stream_gap_permille == 0 && was_holding && was_opened == window.opened) rest();
            else tick();
            continue;
          end
          offered = 1;
          window.holding[side] = 0;
          if (window.hold_from[side] >= 0 && cycle - window.hold_from[side] > window.held_cycles) window.held_cycles = cycle - window.hold_from[side];
          stream_valid[side] = 1;
          stream_data[side] = window.beats[side][beat];
          stream_last[side] = final_beat;
        end
        if (stream_ready[side] && rst_n) begin
          if (window.first_beat_cycle < 0) window.first_beat_cycle = cycle + 1;
          if (final_beat) window.last_beat_cycle[side] = cycle + 1;
          last_progress_cycle = cycle;
          offered = 0;
          beat++;
        end
        if (was_offered && offered && was_opened == window.opened) rest();
        else tick();
      end
      if (epoch != my_epoch) begin
        cut = 1;
        continue;
      end
      void'(side_queue[side].pop_front());
      if (stream_ready[side]) fail($sformatf("%s ready still 1 in the cycle after the last beat of window %0d", side == LEFT ? "lft" : "rgt", window.number));
    end
  endtask

  // CORRECTION STREAM
  task automatic collect_corrections();
    window_t window;
    bit draining = 0;
    int beat = 0;
    bit stalled = 0;
    bit orphan_reported = 0;
    logic [127:0] held_data;
    logic held_last;
    logic [127:0] data[BEATS];
    bit quiet = 0;
    forever begin
      logic ready_before;
      bit idle_before;
      if (quiet) rest();
      else tick();
      quiet = 0;
      ready_before = cor_ready;
      if (!rst_n) begin
        draining = 0;
        beat = 0;
        stalled = 0;
        cor_ready = 0;
        continue;
      end

      idle_before = !draining && !stalled;
      if (stalled && (cor_valid !== 1 || cor_data !== held_data || cor_last !== held_last)) fail("correction beat changed while cor_ready was 0");
      if (draining && cor_valid !== 1) fail($sformatf("cor_valid fell at beat %0d of window %0d", beat, window.number));

      if (cor_valid === 1 && !draining) begin
        if (drain_queue.size() == 0) begin
          if (!orphan_reported) fail("correction beat with no window loaded");
          orphan_reported = 1;
        end else begin
          window = drain_queue[0];
          draining = 1;
          if (window.last_beat_cycle[LEFT] < 0 || window.last_beat_cycle[RIGHT] < 0) fail($sformatf("window %0d drains before both last beats were taken", window.number));
          window.drain_cycle = cycle;
          window.drain_phase = cfg_clk;
          drain_phase_seen[cfg_clk]++;
          status_queue.push_back(window);
        end
      end

      cor_ready = !cor_hold && (cor_ready_permille >= 1000 || $urandom_range(999) < cor_ready_permille);
      if (cor_valid === 1 && cor_ready && draining) begin
        data[beat] = cor_data;
        if (cor_last !== (beat == BEATS - 1)) fail($sformatf("cor_last is %b at beat %0d of window %0d", cor_last, beat, window.number));
        last_progress_cycle = cycle;
        beat++;
        stalled = 0;
        if (beat == BEATS) begin
          window.done_cycle = cycle + 1;
          finish_window(window, data);
          void'(drain_queue.pop_front());
          draining = 0;
          beat = 0;
        end
      end else begin
        stalled = cor_valid === 1 && draining;
        held_data = cor_data;
        held_last = cor_last;
      end

      // held_data follows cor_data only to be compared once stalled, so it may lag while the thread sleeps
      quiet = idle_before && !draining && !stalled && cor_valid !== 1 && cor_ready === ready_before &&
              (cor_hold || cor_ready_permille >= 1000);
    end
  endtask

  function automatic void finish_window(window_t window, ref logic [127:0] data[BEATS]);
    string messages[$];
    string growth_exit = "resolved";
    int errors = window.check_corrections(data, messages) + window.check_expected_bits(data, messages);
    longint cycles = window.done_cycle - window.first_beat_cycle;
    foreach (messages[k]) begin
      if (k < 8) fail($sformatf("window %0d corrections: %s", window.number, messages[k]));
    end
    if (errors > 8) fail($sformatf("window %0d corrections: %0d errors in all", window.number, errors));
    if (!window.lead && cycles > worst_window_cycles) worst_window_cycles = cycles;
    note($sformatf("window %0d drained: %0d cycles from first record beat to cor_last, %0d correction bits, %0d correction errors",
                   window.number, cycles, count_bits(data), errors));
    if (window.set_index < 0) return;
    if (window.held_cycles > 0) note($sformatf("window %0d (set index %0d): a last record beat was held %0d cycles for the figures of the window before",
                                               window.number, window.set_index, window.held_cycles));
    if (window.stuck) growth_exit = "stuck";
    if (window.round_limit) growth_exit = "limit";
    if (window.lead) note($sformatf("lead window %0d: %0d cycles, not counted", window.set_index, cycles));
    else $display("WINDOW %0d cycles %0d rounds %0d exit %s", window.set_index, cycles, window.rounds, growth_exit);
  endfunction

  function automatic int count_bits(ref logic [127:0] data[BEATS]);
    int count = 0;
    foreach (data[k]) count += $countones(data[k]);
    return count;
  endfunction

  // STATUS FIGURES
  task automatic read_status(output logic [31:0] value[16]);
    for (int index = 3; index < 16; index++) read_reg(12'(4 * index), value[index]);
  endtask

  task automatic read_figures();
    bit empty = 0;
    forever begin
      window_t window;
      int my_epoch;
      logic [31:0] value[16];
      if (empty) rest();
      else tick();
      empty = status_queue.size() == 0;
      if (empty) continue;
      window = status_queue[0];
      my_epoch = epoch;
      while (window.clear_sweep && epoch == my_epoch && (window.done_cycle < 0 || window.clear_pending)) tick();
      read_status(value);
      if (epoch != my_epoch) continue;
      void'(status_queue.pop_front());
      if (window.clear_sweep) compare_after_clear(window, value);
      else compare_figures(window, value);
      epoch_status_done++;
    end
  endtask

  function automatic void expect_figure(window_t window, string name, logic [31:0] got, longint expected);
    if (got !== 32'(expected)) fail($sformatf("window %0d %s: %s expected %0d got %0d", window.number, window.label, name, expected, got));
  endfunction

  // The figures are read after the first correction beat, before the window's cor_last, so WINDOWS may or may
  // not count the window yet. CYCLES must lie between the window's last record beat and its first correction
  // beat. RESIDUAL after a growth error depends on the order of peel messages and is not compared.
  function automatic void compare_figures(window_t window, logic [31:0] value[16]);
    int expected_windows = windows_since_clear + 1;
    longint low = window.last_beat_cycle[LEFT] > window.last_beat_cycle[RIGHT] ? window.last_beat_cycle[LEFT] : window.last_beat_cycle[RIGHT];
    longint cycles = value[REG_CYCLES / 4];
    logic [2:0] errors;
    low -= window.first_beat_cycle;
    if (window.done_cycle < 0 && !value[REG_STATUS / 4][1]) fail($sformatf("window %0d: STATUS.DRAINING is 0 during its drain", window.number));
    if (value[REG_WINDOWS / 4] != expected_windows && value[REG_WINDOWS / 4] != expected_windows - 1) fail($sformatf("window %0d: WINDOWS expected %0d or %0d got %0d", window.number, expected_windows - 1, expected_windows, value[REG_WINDOWS / 4]));
    expect_figure(window, "RECORDS", value[REG_RECORDS / 4], window.record_count);
    expect_figure(window, "IGNORED", value[REG_IGNORED / 4], window.ignored_count);
    expect_figure(window, "ROUNDS", value[REG_ROUNDS / 4], window.rounds);
    expect_figure(window, "CLUSTERS", value[REG_CLUSTERS / 4], window.cluster_count);
    expect_figure(window, "ODD", value[REG_ODD / 4], window.odd_count);
    expect_figure(window, "BOUNDARY", value[REG_BOUNDARY / 4], window.boundary_count);
    expect_figure(window, "LINKS", value[REG_LINKS / 4], window.link_count);
    if (!window.stuck && !window.round_limit) expect_figure(window, "RESIDUAL", value[REG_RESIDUAL / 4], 0);
    if (cycles < low || cycles > window.drain_cycle - window.first_beat_cycle + 1) fail($sformatf("window %0d: CYCLES %0d outside %0d to %0d", window.number, cycles, low, window.drain_cycle - window.first_beat_cycle + 1));
    if (cycles > max_cycles_seen) max_cycles_seen = cycles;
    expect_figure(window, "MAX_CYCLES", value[REG_MAX_CYCLES / 4], max_cycles_seen);
    errors = errors_expected | {value[REG_RESIDUAL / 4] != 0, window.round_limit, window.stuck};
    expect_figure(window, "ERRORS", value[REG_ERRORS / 4], errors);
    errors_expected = errors;
    windows_since_clear = expected_windows;
  endfunction

  // A clear aimed at a drain acts either after the window latched its figures, leaving every status register
  // at 0, or before or with it, leaving the window counted once with its own figures.
  function automatic void compare_after_clear(window_t window, logic [31:0] value[16]);
    if (value[REG_WINDOWS / 4] == 0) begin
      for (int index = REG_RECORDS / 4; index <= REG_ERRORS / 4; index++) begin
        if (value[index] != 0) fail($sformatf("window %0d: register 0x%03h is 0x%08h after a clear that left WINDOWS 0", window.number, 4 * index, value[index]));
      end
      clear_after_drain++;
      windows_since_clear = 0;
      max_cycles_seen = 0;
      errors_expected = 0;
    end else if (value[REG_WINDOWS / 4] == 1) begin
      clear_before_drain++;
      windows_since_clear = 0;
      max_cycles_seen = 0;
      errors_expected = 0;
      compare_figures(window, value);
    end else begin
      fail($sformatf("window %0d: WINDOWS is %0d after a clear aimed at its drain, not 0 or 1", window.number, value[REG_WINDOWS / 4]));
      windows_since_clear = value[REG_WINDOWS / 4];
    end
  endfunction

  task automatic expect_windows(string what);
    expect_reg(REG_WINDOWS, windows_since_clear, '1, what);
  endtask

  // CONFIGURATION WRITES TIED TO A WINDOW
  // The writes go out once the window has taken its first beat and before its last beats, so the window keeps
  // the values it sampled and the next window takes the new ones. A window that checks its opening reads its
  // faces in STATUS and its number in WINDOW first. Both wait FIRST_BEAT_SETTLE cycles past the first beat,
  // since the unit may take a few cycles to carry the beat to its registers.
  localparam int FIRST_BEAT_SETTLE = 8;

  task automatic apply_window_writes();
    bit none = 0;
    forever begin
      int found = -1;
      if (none) rest();
      else tick();
      foreach (drain_queue[k]) begin
        if (found < 0 && drain_queue[k].first_beat_cycle >= 0 && ((drain_queue[k].check_open && !drain_queue[k].open_checked) ||
                                                   (drain_queue[k].write_address.size() > 0 && !drain_queue[k].writes_done))) found = k;
      end
      none = found < 0;
      if (none) continue;
      begin
        window_t window = drain_queue[found];
        int my_epoch = epoch;
        while (epoch == my_epoch && cycle < window.first_beat_cycle + FIRST_BEAT_SETTLE) tick();
        if (window.check_open && !window.open_checked) begin
          logic [31:0] value;
          logic [31:0] faces = {28'd0, window.face_closed[FACE_UPPER], window.face_closed[FACE_LOWER], 2'd0};
          read_reg(REG_STATUS, value);
          if (epoch == my_epoch && (value & STATUS_FACES) !== faces)
            fail($sformatf("window %0d %s: STATUS faces 0x%01h, expected 0x%01h", window.number, window.label, value[3:0] & 4'hC, faces[3:0]));
          read_reg(REG_WINDOW, value);
          if (epoch == my_epoch && value !== 32'(window.open_number))
            fail($sformatf("window %0d %s: WINDOW %0d, expected %0d", window.number, window.label, value, window.open_number));
          window.open_checked = 1;
        end
        foreach (window.write_address[k]) begin
          if (epoch != my_epoch) break;
          if (window.write_address[k] == REG_CTRL) write_ctrl(window.write_data[k]);
          else if (window.write_address[k] == REG_EXPERIMENT) write_experiment(window.write_data[k]);
          else write_reg(window.write_address[k], window.write_data[k]);
        end
        window.writes_done = 1;
      end
    end
  endtask

  // RESET RULES
  // Each output is judged at the drive point before the edge that samples it. The stream readies are 0 at
  // every clk edge that samples rst_n low and at the first edge after, so a beat offered in the first cycle
  // after the reset waits. cor_valid is 0 from the second edge of rst_n on, and the AXI4-Lite response valids
  // from the second cfg_clk edge of cfg_rst_n on. The drive point after a reset's last edge still counts it,
  // so the first edge after the reset is judged as well.
  task automatic check_reset_outputs();
    forever begin
      string core_edge;
      string cfg_edge;
      if (rst_n && cfg_rst_n && rst_low_count == 0 && cfg_rst_low_count == 0) rest();
      else tick();
      core_edge = rst_n ? "the first clk edge after rst_n" : $sformatf("clk edge %0d of rst_n", rst_low_count + 1);
      cfg_edge = cfg_rst_n ? "the first cfg_clk edge after cfg_rst_n" : $sformatf("cfg_clk edge %0d of cfg_rst_n", cfg_rst_low_count + 1);
      if (!rst_n || rst_low_count > 0) begin
        if (stream_ready[LEFT] !== 0) fail($sformatf("lft_ready is %b at %s", stream_ready[LEFT], core_edge));
        if (stream_ready[RIGHT] !== 0) fail($sformatf("rgt_ready is %b at %s", stream_ready[RIGHT], core_edge));
      end
      if (rst_low_count > 0 && cor_valid !== 0) fail($sformatf("cor_valid is %b at %s", cor_valid, core_edge));
      if (cfg_rst_low_count > 0 && !cfg_clk) begin
        if (s_axil_bvalid !== 0) fail($sformatf("s_axil_bvalid is %b at %s", s_axil_bvalid, cfg_edge));
        if (s_axil_rvalid !== 0) fail($sformatf("s_axil_rvalid is %b at %s", s_axil_rvalid, cfg_edge));
      end
    end
  endtask

  // With access_after set, the master is kept free through the reset, and a read of WINDOWS and a write of
  // EXPERIMENT go out in the first cfg_clk cycle after it. The beats of the windows after the reset are offered
  // from the first edge of the reset on when offer_in_reset is set.
  task automatic core_reset(int length, int phase, window_t after[$] = {}, bit access_after = 0);
    if (access_after) begin
      u_axil.reserved = 1;
      while (u_axil.write_busy || u_axil.read_busy) @(negedge clk);
    end
    align_core(phase);
    note($sformatf("rst_n low for %0d clk cycles, first sampled on clk cycle %0d of the cfg_clk period", length, cfg_clk));
    rst_n = 0;
    epoch++;
    flush_windows();
    stream_valid[LEFT] = 0;
    stream_valid[RIGHT] = 0;
    windows_since_clear = 0;
    max_cycles_seen = 0;
    errors_expected = 0;
    next_number = 1;
    last_submitted = null;
    foreach (after[k]) submit(after[k]);
    repeat (length) @(negedge clk);
    if (rst_low_count != length) $fatal(1, "bench: rst_n was sampled low on %0d edges, not %0d", rst_low_count, length);
    rst_n = 1;
    last_progress_cycle = cycle;
    if (access_after) access_after_core_reset();
  endtask

  // The written LENGTH is beyond any window number a run reaches, so no face closes by it.
  task automatic access_after_core_reset();
    logic [31:0] value;
    logic [31:0] length = 32'h0000_8000 | 32'($urandom_range(16'h7FFF));
    bit read_done;
    bit write_done;
    logic [1:0] read_response;
    logic [1:0] write_response;
    if (cfg_clk) @(negedge clk);
    fork
      u_axil.read(REG_WINDOWS, value, read_done, read_response, 1);
      u_axil.write(REG_EXPERIMENT, length, 4'hF, write_done, write_response, 1);
    join
    if (!read_done || !write_done || read_response != 0 || write_response != 0) fail("access in the first cfg_clk cycle after rst_n did not complete with OKAY");
    if (read_done && value !== 0) fail($sformatf("WINDOWS read in the first cycle after rst_n returned %0d", value));
    experiment_expected = length;
    u_axil.reserved = 0;
    expect_reg(REG_EXPERIMENT, experiment_expected, EXPERIMENT_FIELDS, "EXPERIMENT written in the first cycle after rst_n");
    current_length = length;
  endtask

  // With probe set, the master offers a transfer on every channel in the middle of the reset, and none may be
  // taken. With access_after set, a read and a write of CTRL go out in the first cfg_clk cycle after it.
  task automatic cfg_reset(int length, bit probe = 0, bit access_after = 0);
    align_cfg();
    note($sformatf("cfg_rst_n low for %0d cfg_clk cycles", length));
    cfg_rst_n = 0;
    u_axil.reserved = 1;
    u_axil.abort();
    for (int k = 0; k < length; k++) begin
      align_cfg();
      if (!probe) continue;
      #(drive_delay_ns);
      if (cfg_rst_low_count >= 3 && k < length - 2) begin
        if (u_axil.probing && (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0)) fail("an AXI4-Lite channel is ready during cfg_rst_n");
        u_axil.probe(1);
      end else begin
        u_axil.probe(0);
      end
    end
    if (cfg_rst_low_count != length) $fatal(1, "bench: cfg_rst_n was sampled low on %0d edges, not %0d", cfg_rst_low_count, length);
    cfg_rst_n = 1;
    ctrl_expected = CTRL_RESET;
    experiment_expected = 0;
    set_configuration(MAX_ROUNDS_RESET);
    if (access_after) begin
      logic [31:0] value;
      bit read_done;
      bit write_done;
      logic [1:0] read_response;
      logic [1:0] write_response;
      fork
        u_axil.read(REG_CTRL, value, read_done, read_response, 1);
        u_axil.write(REG_CTRL, ctrl_value(MAX_ROUNDS_RESET + 1), 4'hF, write_done, write_response, 1);
      join
      if (!read_done || !write_done || read_response != 0 || write_response != 0) fail("access in the first cfg_clk cycle after cfg_rst_n did not complete with OKAY");
      if (value !== CTRL_RESET && value !== ctrl_value(MAX_ROUNDS_RESET + 1)) fail($sformatf("CTRL read in the first cycle after cfg_rst_n returned 0x%08h", value));
      ctrl_expected = ctrl_value(MAX_ROUNDS_RESET + 1);
      current_max_rounds = MAX_ROUNDS_RESET + 1;
    end
    u_axil.reserved = 0;
    last_progress_cycle = cycle;
  endtask

  // A reader of the identifier and of unmapped addresses that runs beside the traffic.
  task automatic read_in_background();
    logic [11:0] unmapped[4] = '{12'h048, 12'h100, 12'h804, 12'hFFC};
    forever begin
      logic [31:0] value;
      bit done;
      logic [1:0] response;
      if (!background_reads) rest();
      else tick();
      if (!background_reads) continue;
      u_axil.read(REG_ID, value, done, response);
      if (done && value !== ID_VALUE) fail($sformatf("ID read 0x%08h", value));
      u_axil.read(unmapped[$urandom_range(3)], value, done, response);
      if (done && value !== 0) fail($sformatf("unmapped read returned 0x%08h", value));
      ticks($urandom_range(20));
    end
  endtask

  // WATCHDOG
  task automatic watchdog();
    forever begin
      rest();
      if (cycle - last_progress_cycle > progress_limit || cycle > cycle_limit) begin
        fail($sformatf("watchdog: no progress since cycle %0d; %0d windows waiting to drain, %0d and %0d beats in the next left and right windows, lft_ready %b rgt_ready %b cor_valid %b",
                       last_progress_cycle, drain_queue.size(), side_queue[LEFT].size() > 0 ? side_queue[LEFT][0].beats[LEFT].size() : 0,
                       side_queue[RIGHT].size() > 0 ? side_queue[RIGHT][0].beats[RIGHT].size() : 0,
                       stream_ready[LEFT], stream_ready[RIGHT], cor_valid));
        foreach (drain_queue[k]) note($sformatf("waiting: window %0d %s, first beat cycle %0d, last beats %0d and %0d, drain cycle %0d",
                                                drain_queue[k].number, drain_queue[k].label, drain_queue[k].first_beat_cycle,
                                                drain_queue[k].last_beat_cycle[LEFT], drain_queue[k].last_beat_cycle[RIGHT], drain_queue[k].drain_cycle));
        finish();
      end
    end
  endtask

  task automatic finish();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
    $finish;
  endtask

  task automatic power_on_reset(logic [31:0] ctrl_value = CTRL_RESET);
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (20) @(negedge clk);
    align_cfg();
    cfg_rst_n = 1;
    if (ctrl_value != CTRL_RESET) begin
      write_ctrl(ctrl_value);
      set_configuration(ctrl_value[15:8], ctrl_value[1]);
    end
    @(negedge clk);
    rst_n = 1;
    last_progress_cycle = cycle;
  endtask

  task automatic end_test();
    wait_idle();
    wait_cycles(20);
    expect_windows("final window count");
    note($sformatf("drains started on both cfg_clk phases: %0d on a cfg_clk edge, %0d between", drain_phase_seen[1], drain_phase_seen[0]));
    finish();
  endtask

  // DIRECTED WINDOWS
  function automatic window_t pair_window(string label, int row_a, int col_a, int row_b, int col_b,
                                          bit boundary_b = 0);
    window_t window = make_window(label);
    window.add_run(LEFT, row_a, col_a, 1, $urandom_range(255), 1, 0);
    window.add_run(RIGHT, row_b, col_b, 1, $urandom_range(255), 1, boundary_b);
    return window;
  endfunction

  // Every vertex lies next to a record vertex of one odd root, so growth covers the seam in two rounds and the
  // third grow pass finds nothing left to grow.
  function automatic window_t stuck_window();
    window_t window = make_window("single odd cluster without boundary");
    bit chosen[wsu_tb_model::VERTICES];
    int root = $urandom_range(255);
    for (int vertex = 0; vertex < wsu_tb_model::VERTICES; vertex++) begin
      chosen[vertex] = (vertex / 64 + 2 * (vertex % 64)) % 5 == 0;
    end
    for (int vertex = 0; vertex < wsu_tb_model::VERTICES; vertex++) begin
      int row = vertex / 64;
      int col = vertex % 64;
      bit covered = chosen[vertex];
      if (col > 0) covered |= chosen[vertex - 1];
      if (col < 63) covered |= chosen[vertex + 1];
      if (row > 0) covered |= chosen[vertex - 64];
      if (row < 63) covered |= chosen[vertex + 64];
      if (!covered) chosen[vertex] = 1;
    end
    for (int vertex = 0; vertex < wsu_tb_model::VERTICES; vertex++) begin
      if (chosen[vertex]) window.add_record(LEFT, vertex, root, 1, 0);
    end
    return window;
  endfunction

  // TIME FACES
  localparam int FACE_ROUND_LIMIT = 10;        // MAX_ROUNDS of the cases that end at the round limit

  function automatic window_t lone_root_window(string label, int row, int col, int side, int rounds = -1);
    window_t window = make_window(label);
    window.add_run(side, row, col, 1, $urandom_range(255), 1, 0);
    window.expected_rounds = rounds;
    window.check_open = 1;
    return window;
  endfunction

  // Lone odd roots two columns apart on a face row join through the vertex between them in two rounds and
  // fill both face edges, so after the leaves every tree is a path between two face nodes. Each period of
  // five columns holds one tree, and its corrections are the two in-plane edges and the two crossing edges.
  function automatic window_t face_pairs_window(string label, bit lower, bit upper);
    window_t window = make_window(label);
    for (int col = 0; col + 2 < wsu_tb_model::COLUMNS; col += 5) begin
      if (upper) begin
        window.add_run(LEFT, 63, col, 1, window.next_root(LEFT), 1, 0);
        window.add_run(LEFT, 63, col + 2, 1, window.next_root(LEFT), 1, 0);
        window.expect_bit(63, col, wsu_tb_model::EDGE_L);
        window.expect_bit(63, col + 2, wsu_tb_model::EDGE_L);
        window.expect_bit(63, col, wsu_tb_model::EDGE_E);
        window.expect_bit(63, col + 1, wsu_tb_model::EDGE_E);
      end
      if (lower) begin
        window.add_run(RIGHT, 0, col, 1, window.next_root(RIGHT), 1, 0);
        window.add_run(RIGHT, 0, col + 2, 1, window.next_root(RIGHT), 1, 0);
        window.expect_bit(0, col, wsu_tb_model::EDGE_R);
        window.expect_bit(0, col + 2, wsu_tb_model::EDGE_R);
        window.expect_bit(0, col, wsu_tb_model::EDGE_E);
        window.expect_bit(0, col + 1, wsu_tb_model::EDGE_E);
      end
    end
    window.records[LEFT].shuffle();
    window.records[RIGHT].shuffle();
    window.expected_rounds = 2;
    return window;
  endfunction

  // Lone odd roots three columns apart on both face rows never meet, so every tree holds a single face edge
  // and its charge ends at that face node after two rounds. The three offsets cover every column, and so
  // every round-0 and round-63 vertex of each bank.
  function automatic window_t face_columns_window(int offset);
    window_t window = make_window($sformatf("lone odd roots on both faces, every third column from %0d", offset));
    for (int col = offset; col < wsu_tb_model::COLUMNS; col += 3) begin
      int side = (col / 3) % 2;
      window.add_run(side, 0, col, 1, window.next_root(side), 1, 0);
      window.add_run(1 - side, 63, col, 1, window.next_root(1 - side), 1, 0);
      window.expect_bit(0, col, wsu_tb_model::EDGE_L + side);
      window.expect_bit(col, 63, wsu_tb_model::EDGE_E);
      window.expect_bit(63, col, wsu_tb_model::EDGE_L + 1 - side);
      window.expect_bit(63, col, wsu_tb_model::EDGE_N);
    end
    window.expected_rounds = 2;
    return window;
  endfunction

  // One lone odd root at each end of a face row, on one window each, so that the window is stuck at the round
  // limit whenever one of them meets a closed face.
  function automatic window_t experiment_window(string label, int rounds);
    window_t window = make_window(label);
    window.add_run(RIGHT, 0, 21, 1, 3, 1, 0);
    window.add_run(LEFT, 63, 50, 1, 4, 1, 0);
    window.expected_rounds = rounds;
    window.check_open = 1;
    return window;
  endfunction

  // Two hundred single-vertex roots a side, apart from each other on each side.
  function automatic window_t singleton_window();
    window_t window = make_window("200 single-vertex roots a side");
    for (int side = 0; side < 2; side++) begin
      int placed = 0;
      while (placed < 200) begin
        int vertex = $urandom_range(wsu_tb_model::VERTICES - 1);
        if (window.used[side][vertex]) continue;
        window.add_run(side, vertex / 64, vertex % 64, 1, window.next_root(side), $urandom_range(1), $urandom_range(9) == 0);
        placed++;
      end
    end
    return window;
  endfunction

  // Whole rows of left and right runs on the same vertices, each pair of runs an even cluster at load.
  function automatic window_t paired_rows_window(string label, int first_row, int rows, int length);
    window_t window = make_window(label);
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int col = 0; col + length <= wsu_tb_model::COLUMNS; col += length) begin
        window.add_run(LEFT, row, col, length, window.next_root(LEFT), 1, 0);
        window.add_run(RIGHT, row, col, length, window.next_root(RIGHT), 1, 0);
      end
    end
    return window;
  endfunction

  // Single-vertex boundary roots on every vertex of four rows. Split, the side follows col[0] ^ col[2], so that
  // the arbiter's round robin over the banks alternates between the two root maps.
  function automatic window_t boundary_rows_window(string label, bit split);
    window_t window = make_window(label);
    for (int row = 20; row < 24; row++) begin
      for (int col = 0; col < wsu_tb_model::COLUMNS; col++) begin
        int side = split ? ((col ^ (col >> 2)) & 1) : LEFT;
        window.add_run(side, row, col, 1, window.next_root(side), $urandom_range(1), 1);
      end
    end
    return window;
  endfunction

  // A window is offered only once both streams are ready, on the chosen clk cycle of a cfg_clk period, so that
  // copies of one window pass through the unit in the same number of cycles.
  task automatic submit_aligned(window_t window, int phase);
    while (stream_ready[LEFT] !== 1 || stream_ready[RIGHT] !== 1) tick();
    align_core(phase);
    #(drive_delay_ns);
    submit(window);
  endtask

  // CASE FILES
  // A case file is read with $readmemh, a 64-bit word a line: word 0 is the number of windows, and each window
  // is a header (bit 63 set for a lead window, which only sets up the window after it and is not counted, bits
  // 62:32 its index in its set, 31:16 its left and 15:0 its right record count) followed by
  // its left and then its right records, each a record slot of the decoder streams in the order the side sends
  // them. Words that the file does not fill keep CASE_UNREAD, which is neither a header nor a record.
  localparam int CASE_WORDS = 2 ** 20;
  localparam logic [63:0] CASE_UNREAD = '1;
  localparam int CASE_AHEAD = 4;               // windows queued at once, more than the unit holds
  localparam string CASE_SLOWEST = "tests/cases/throughput/slowest.hex";
  logic [63:0] case_words[CASE_WORDS];
  int case_start[$];                           // word of each window's header
  longint window_cycle_limit = 400000;

  // A malformed file ends the run before any window is sent.
  task automatic case_error(string path, string message);
    fail($sformatf("case file %s: %s", path, message));
    finish();
    forever @(negedge clk);
  endtask

  task automatic load_cases(string path);
    int position = 1;
    longint windows;
    bit used[2][wsu_tb_model::VERTICES];
    foreach (case_words[k]) case_words[k] = CASE_UNREAD;
    $readmemh(path, case_words);
    case_start.delete();
    windows = case_words[0];
    if (case_words[0] === CASE_UNREAD) case_error(path, "missing, empty or unreadable");
    if (windows >= CASE_WORDS / 2) case_error(path, $sformatf("word 0 gives %0d windows", windows));
    for (int window = 0; window < windows; window++) begin
      logic [63:0] header;
      int count[2];
      if (position >= CASE_WORDS || case_words[position] === CASE_UNREAD) case_error(path, $sformatf("ends before window %0d of %0d", window, windows));
      header = case_words[position];
      count[LEFT] = header[31:16];
      count[RIGHT] = header[15:0];
      if (count[LEFT] > wsu_tb_model::VERTICES || count[RIGHT] > wsu_tb_model::VERTICES) case_error(path, $sformatf("window %0d (word %0d) has %0d left and %0d right records", window, position, count[LEFT], count[RIGHT]));
      case_start.push_back(position);
      foreach (used[side, vertex]) used[side][vertex] = 0;
      for (int side = 0; side < 2; side++) begin
        for (int k = 0; k < count[side]; k++) begin
          logic [63:0] slot;
          position++;
          if (position >= CASE_WORDS || case_words[position] === CASE_UNREAD) case_error(path, $sformatf("ends inside window %0d of %0d", window, windows));
          slot = case_words[position];
          if (slot[63] !== 1 || slot[38:0] !== 0 || slot[40:39] == 3) case_error(path, $sformatf("word %0d of window %0d is no valid record slot: %016h", position, window, slot));
          if (used[side][slot[62:51]]) case_error(path, $sformatf("window %0d repeats %s on side %0d", window, wsu_tb_model::vertex_name(slot[62:51]), side));
          used[side][slot[62:51]] = 1;
        end
      end
      position++;
    end
    if (position < CASE_WORDS && case_words[position] !== CASE_UNREAD) case_error(path, $sformatf("holds words after its %0d windows", windows));
  endtask

  function automatic window_t case_window(int window);
    int position = case_start[window];
    logic [63:0] header = case_words[position];
    window_t result = make_window($sformatf("%sset index %0d", header[63] ? "lead, " : "", header[62:32]));
    int count[2];
    count[LEFT] = header[31:16];
    count[RIGHT] = header[15:0];
    result.set_index = header[62:32];
    result.lead = header[63];
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < count[side]; k++) begin
        logic [63:0] slot = case_words[++position];
        result.add_record(side, slot[62:51], slot[50:43], slot[42], slot[41], slot[40:39]);
      end
    end
    return result;
  endfunction

  // The windows go back to back as in the stress run, with cor_ready high and no gaps, a few queued ahead so
  // that the streams always have the next one. Each drained window prints its WINDOW line. A window not drained
  // window_cycle_limit cycles after its first accepted beat prints a timeout line and ends the run.
  task automatic play_cases(string path, int first, int count);
    int next;
    load_cases(path);
    if (count < 0) count = case_start.size() - first;
    if (first < 0 || count < 0 || first + count > case_start.size()) case_error(path, $sformatf("has %0d windows, not windows %0d to %0d", case_start.size(), first, first + count - 1));
    note($sformatf("case file %s: windows %0d to %0d of %0d, %0d cycles a window at most", path, first, first + count - 1, case_start.size(), window_cycle_limit));
    progress_limit = window_cycle_limit + 200000;
    cycle_limit = cycle + longint'(count + 1) * (window_cycle_limit + progress_limit);
    next = first;
    while (next < first + count || drain_queue.size() > 0) begin
      while (next < first + count && drain_queue.size() < CASE_AHEAD) submit(case_window(next++));
      wake_cycle = -1;
      if (drain_queue.size() > 0 && drain_queue[0].first_beat_cycle >= 0) begin
        window_t oldest = drain_queue[0];
        wake_cycle = oldest.first_beat_cycle + window_cycle_limit;
        if (oldest.done_cycle < 0 && cycle >= wake_cycle) begin
          $display("WINDOW %0d timeout %0d", oldest.set_index, window_cycle_limit);
          fail($sformatf("window %0d (set index %0d) not drained %0d cycles after its first record beat",
                         oldest.number, oldest.set_index, window_cycle_limit));
          finish();
        end
      end
      rest();
    end
    wake_cycle = -1;
    wait_idle();
  endtask

  // TESTS
  // The stress run is release 1.0's workload: eight windows drawn at the design density by assumption, each
  // needing at most 30 rounds.
  task automatic test_stress();
    window_t previous = null;
    for (int k = 0; k < 8; k++) begin
      window_t window = density_window("design density", previous, k == 0 ? 0 : 400);
      submit(window);
      previous = window;
    end
    wait_idle();
    $display("FIGURE stress_window_cycles %0d", worst_window_cycles);
  endtask

  // Windows of a case file: +cases=FILE, +first=I (0), +count=K (all from I on), +cycle_limit=C (400000).
  task automatic test_replay();
    string path = "";
    int first = 0;
    int count = -1;
    void'($value$plusargs("cases=%s", path));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("cycle_limit=%d", window_cycle_limit));
    if (path == "") case_error("(none)", "no +cases=FILE given");
    play_cases(path, first, count);
  endtask

  // The workload is every window of the slowest design-density windows measured by make throughput, and its
  // figure is the most cycles any of them took. +cases=FILE replaces the file.
  task automatic test_workload();
    string path = CASE_SLOWEST;
    void'($value$plusargs("cases=%s", path));
    void'($value$plusargs("cycle_limit=%d", window_cycle_limit));
    play_cases(path, 0, -1);
    $display("FIGURE window_cycles %0d", worst_window_cycles);
  endtask

  task automatic test_backpressure();
    window_t previous = null;
    stream_gap_permille = 300;
    empty_slot_permille = 150;
    cor_ready_permille = 500;
    u_axil.gap_permille = 400;
    for (int k = 0; k < 6; k++) begin
      window_t window = density_window("design density under back-pressure", previous, 300, 100, 500);
      submit(window);
      previous = window;
    end
  endtask

  task automatic test_collide();
    window_t window;
    int root;

    // one new root four times in one beat and again in the next, both sides on the same vertices
    window = make_window("one new root in consecutive beats, both sides on its vertices");
    window.add_run(LEFT, 10, 4, 8, 42, 1, 0);
    window.add_run(RIGHT, 10, 6, 8, 17, 0, 0);
    window.add_run(LEFT, 10, 15, 1, 43, 1, 0);
    window.add_run(LEFT, 40, 30, 4, 7, 0, 0);
    window.add_run(RIGHT, 40, 30, 4, 9, 1, 1);
    submit(window);

    // many records of one root
    window = make_window("one root over three rows");
    for (int row = 30; row < 33; row++) window.add_run(LEFT, row, 0, 64, 200, 1, 0);
    window.add_run(RIGHT, 31, 10, 40, 3, 0, 0);
    window.add_run(RIGHT, 36, 20, 1, 4, 1, 0);
    window.add_run(LEFT, 50, 5, 3, 201, 1, 1);
    window.add_run(RIGHT, 52, 5, 2, 5, 1, 0);
    submit(window);

    // a new root whose first vertex is already live from the other side
    window = make_window("new roots on vertices already live from the other side");
    for (int k = 0; k < 40; k++) window.add_run(LEFT, 2 + (k % 8), 8 * (k / 8), 1, 100 + k, 0, 0);
    window.add_run(RIGHT, 50, 10, 4, 11, 1, 0);
    window.add_run(LEFT, 50, 12, 4, 12, 1, 0);
    window.add_run(RIGHT, 20, 40, 2, 13, 0, 0);
    window.add_run(LEFT, 20, 41, 4, 14, 1, 0);
    window.add_run(RIGHT, 20, 47, 1, 15, 1, 0);
    window.add_run(RIGHT, 60, 30, 3, 16, 1, 0);
    window.add_run(LEFT, 60, 32, 1, 17, 0, 0);
    window.add_run(LEFT, 60, 34, 1, 18, 1, 1);
    submit(window);

    // joined at load and peeled through crossing edges only
    window = make_window("clusters joined at load, peeled through crossing edges");
    window.add_run(LEFT, 5, 20, 2, 1, 1, 0);
    window.add_run(RIGHT, 5, 21, 3, 2, 0, 0);
    window.add_run(LEFT, 5, 23, 2, 3, 1, 0);
    window.add_run(LEFT, 40, 40, 2, 4, 1, 0);
    window.add_run(RIGHT, 40, 41, 1, 5, 0, 1);
    window.add_run(LEFT, 25, 10, 1, 6, 1, 0);
    window.add_record(LEFT, wsu_tb_model::vertex_of(25, 14), 6, 1, 0);
    window.add_run(RIGHT, 25, 14, 1, 7, 1, 0);
    window.add_run(RIGHT, 55, 50, 1, 8, 1, 0);
    window.add_run(RIGHT, 55, 53, 1, 9, 1, 0);
    window.add_run(LEFT, 55, 50, 1, 10, 0, 0);
    window.add_run(LEFT, 55, 53, 1, 10, 0, 0);
    submit(window);

    // charged singletons merged by the tie rule, a boundary cluster with an odd neighbour
    window = make_window("tie-rule merge of charged singletons and a boundary cluster");
    window.add_run(LEFT, 20, 8, 1, 30, 1, 0);
    window.add_run(RIGHT, 20, 9, 1, 31, 1, 0);
    window.add_run(LEFT, 45, 50, 1, 32, 1, 1);
    window.add_run(RIGHT, 45, 52, 1, 33, 1, 0);
    window.add_run(LEFT, 12, 33, 1, 34, 1, 0);
    window.add_run(LEFT, 13, 33, 1, 35, 1, 0);
    submit(window);

    // consecutive corrections in one bitmap word
    window = make_window("pairs along one bitmap word");
    root = 0;
    for (int col = 0; col < 30; col += 3) begin
      window.add_run(LEFT, 60, col, 1, root++, 1, 0);
      window.add_run(RIGHT, 60, col + 1, 1, root++, 1, 0);
    end
    for (int col = 0; col < 32; col += 2) begin
      window.add_run(LEFT, 62, col, 1, root++, 1, 0);
      window.add_run(RIGHT, 63, col, 1, root++, 1, 0);
    end
    submit(window);

    submit(singleton_window());
    submit(quick_window("short window, records of all roots interleaved", 40));
  endtask

  // Rows packed with distinct roots give bursts of degree, peel and toggle updates from all four banks at once,
  // more than the ingress retires, so the update credits run out.
  task automatic test_dense();
    window_t window;
    window_t previous;

    submit(paired_rows_window("paired runs of two over four whole rows", 20, 4, 2));

    window = make_window("odd single-vertex left roots over four whole rows");
    for (int row = 40; row < 44; row++) begin
      for (int col = 0; col < wsu_tb_model::COLUMNS; col++) window.add_run(LEFT, row, col, 1, window.next_root(LEFT), 1, 0);
    end
    window.add_run(RIGHT, 41, 30, 4, 7, 1, 1);
    window.add_run(RIGHT, 46, 10, 3, 8, 1, 0);
    submit(window);

    window = make_window("paired runs of three, shuffled, with boundary roots");
    for (int row = 8; row < 12; row++) begin
      for (int col = 0; col + 3 <= wsu_tb_model::COLUMNS; col += 3) begin
        bit boundary = $urandom_range(7) == 0;
        window.add_run(LEFT, row, col, 3, window.next_root(LEFT), $urandom_range(1), boundary);
        window.add_run(RIGHT, row, col + 1, 3, window.next_root(RIGHT), $urandom_range(1), 0);
      end
    end
    window.records[LEFT].shuffle();
    window.records[RIGHT].shuffle();
    submit(window);

    // slow correction stream
    cor_ready_permille = 600;
    for (int k = 0; k < 3; k++) begin
      submit(paired_rows_window($sformatf("paired runs over whole rows behind a slow drain %0d", k), 4 + 6 * k, 3, 1 + k));
    end
    wait_idle();
    cor_ready_permille = 1000;

    for (int k = 0; k < 2; k++) begin
      window = paired_rows_window("left and right roots on every vertex of four rows, in random order", 50 + 4 * k, 4, 1);
      window.records[LEFT].shuffle();
      window.records[RIGHT].shuffle();
      submit(window);
    end

    // A short window sent in full as soon as it opens reaches its peel while the window before it still drains,
    // and the drain holds its toggles back. Its own drain comes long after the figures of the window before are
    // read, so its last beat need not wait for them.
    cor_ready_permille = 800;
    for (int k = 0; k < 4; k++) begin
      submit(quick_window("short window ahead of a peel during its drain", 6));
      window = make_window($sformatf("left and right roots on %0d vertices of one row", 6 + 2 * k));
      for (int col = 0; col < 6 + 2 * k; col++) begin
        window.add_run(LEFT, 30 + k, 5 * col, 1, window.next_root(LEFT), 1, 0);
        window.add_run(RIGHT, 30 + k, 5 * col, 1, window.next_root(RIGHT), 1, 0);
      end
      window.early_last = 1;
      submit(window);
      wait_idle();
    end
    cor_ready_permille = 1000;

    previous = null;
    for (int k = 0; k < 2; k++) begin
      window = density_window("every column a run start", previous, k == 0 ? 0 : 500, 0, 1000, 1000, 20);
      submit(window);
      previous = window;
    end

    // whole seam on both sides, counted first as records and then as ignored records
    submit(full_seam_window("every vertex on both sides, crossing growth 2", 2));
    submit(full_seam_window("every vertex on both sides again, crossing growth 0", 0));
    wait_idle();

    test_update_rate();
  endtask

  // RECORD COUNTS
  // One even record a side on each of the 4,096 vertices, in vertex order. Left roots are 4 row + col mod 4 and
  // right roots vertex / 16, so every root has 16 records and every row ends as one even cluster.
  function automatic window_t full_seam_window(string label, int growth);
    window_t window = make_window(label);
    for (int vertex = 0; vertex < wsu_tb_model::VERTICES; vertex++) begin
      int row = vertex / wsu_tb_model::COLUMNS;
      int col = vertex % wsu_tb_model::COLUMNS;
      window.add_record(LEFT, vertex, 4 * row + col % 4, 0, 0, growth);
      window.add_record(RIGHT, vertex, vertex / 16, 0, 0, growth);
    end
    return window;
  endfunction

  // UPDATE RATE
  // Each vertex sends one UPD_VDEG and, as a leaf, one UPD_VPEEL to its boundary root, and the two windows differ
  // in nothing else. On one side the updates wait for one root map at two cycles each, and split they move at four
  // in five cycles, 3/4 of a cycle sooner. The check asks for half a cycle, which three credits could not give.
  task automatic test_update_rate();
    window_t window[2];
    longint tail_cycles[2];
    int updates = 2 * 4 * wsu_tb_model::COLUMNS;
    longint saved;
    wait_idle();
    for (int split = 0; split < 2; split++) begin
      window[split] = boundary_rows_window(split ? "boundary roots on four rows, sides alternating"
                                                 : "boundary roots on four rows, all on the left", split);
      submit_aligned(window[split], 0);
      wait_idle();
      tail_cycles[split] = window[split].drain_cycle - (window[split].last_beat_cycle[LEFT] > window[split].last_beat_cycle[RIGHT] ?
                                                        window[split].last_beat_cycle[LEFT] : window[split].last_beat_cycle[RIGHT]);
    end
    saved = tail_cycles[0] - tail_cycles[1];
    note($sformatf("last record beat to first correction beat: %0d cycles on one side, %0d split, %0d saved for %0d updates",
                   tail_cycles[0], tail_cycles[1], saved, updates));
    if (2 * saved < updates) fail($sformatf("splitting %0d updates between the sides saved %0d cycles, less than %0d", updates, saved, updates / 2));
  endtask

  // CLEAR SWEEP
  // The same window is sent again and again with a status clear started one cycle earlier each time, from the
  // cycle its first correction beat appeared in the measured copy, on both clk cycles of a cfg_clk period.
  task automatic test_clear_sweep();
    window_t reference = quick_window("clear sweep reference", 8);
    submit(quick_window("before the sweep", 40));
    wait_idle();
    for (int phase = 0; phase < 2; phase++) begin
      window_t window = make_window($sformatf("measured copy, phase %0d", phase));
      longint latency;
      window.fill_copy(reference);
      submit_aligned(window, phase);
      wait_idle();
      latency = window.drain_cycle - window.first_beat_cycle;
      note($sformatf("first correction beat %0d cycles after the first record beat", latency));
      for (int offset = 0; offset < 16; offset++) begin
        window = make_window($sformatf("clear %0d cycles ahead of the drain, phase %0d", offset, phase));
        window.fill_copy(reference);
        window.clear_sweep = 1;
        window.clear_pending = 1;
        submit_aligned(window, phase);
        while (window.first_beat_cycle < 0) tick();
        while (cycle < window.first_beat_cycle + latency - offset) tick();
        write_reg(REG_COMMAND, 32'h1);
        ticks(4);
        window.clear_pending = 0;
        wait_idle();
        if (window.drain_cycle - window.first_beat_cycle != latency) begin
          latency = window.drain_cycle - window.first_beat_cycle;
          note($sformatf("copy drained %0d cycles after its first record beat, and the next aims at that", latency));
        end
      end
    end
    note($sformatf("clears aimed at a drain: %0d acted after it, %0d before or with it", clear_after_drain, clear_before_drain));
    if (clear_after_drain == 0 || clear_before_drain == 0) fail("the clear sweep did not reach across the drain");
  endtask

  // The run starts with CLOSE_FIRST set, so its first window has the lower face closed. Every window checks
  // its faces in STATUS and its number in WINDOW once it has taken its first beat, and the cases with one
  // outcome check their correction bits exactly.
  task automatic test_faces();
    window_t window;
    window_t three[3];
    localparam int E = wsu_tb_model::EDGE_E;
    localparam int N = wsu_tb_model::EDGE_N;
    localparam int L = wsu_tb_model::EDGE_L;
    localparam int R = wsu_tb_model::EDGE_R;

    // face_lower_closed, face_lower_open
    window = lone_root_window("face_lower_closed: lone odd root at (0, 37), lower face closed", 0, 37, RIGHT, FACE_ROUND_LIMIT);
    window.add_write(REG_CTRL, CTRL_RESET);
    submit(window);
    set_configuration(MAX_ROUNDS_RESET);
    window = lone_root_window("face_lower_open: lone odd root at (0, 37)", 0, 37, RIGHT, 2);
    window.expect_bit(0, 37, R);
    window.expect_bit(37, 63, E);
    submit(window);

    // face_upper_open, face_upper_closed
    window = lone_root_window("face_upper_open: lone odd root at (63, 5)", 63, 5, LEFT, 2);
    window.expect_bit(63, 5, L);
    window.expect_bit(63, 5, N);
    window.add_write(REG_EXPERIMENT, next_number + 1);
    window.add_write(REG_CTRL, ctrl_value(FACE_ROUND_LIMIT));
    submit(window);
    set_configuration(FACE_ROUND_LIMIT, 0, next_number);
    window = lone_root_window("face_upper_closed: lone odd root at (63, 5), upper face closed", 63, 5, LEFT, FACE_ROUND_LIMIT);
    window.add_write(REG_CTRL, CTRL_RESET);
    window.add_write(REG_EXPERIMENT, 0);
    submit(window);
    set_configuration(MAX_ROUNDS_RESET);

    // face_pair_upper: both face edges full, one of them released
    window = make_window("face_pair_upper: lone odd roots at (63, 10) and (63, 12)");
    window.add_run(LEFT, 63, 10, 1, 10, 1, 0);
    window.add_run(LEFT, 63, 12, 1, 12, 1, 0);
    window.expect_bit(63, 10, E);
    window.expect_bit(63, 11, E);
    window.expect_bit(63, 10, L);
    window.expect_bit(63, 12, L);
    window.expected_rounds = 2;
    window.check_open = 1;
    submit(window);

    // face_boundary_root: the ingress releases the boundary root before any face edge, so the charge of
    // (63, 20) ends at its face node
    window = make_window("face_boundary_root: lone odd root at (63, 20) beside an even boundary root at (63, 21)");
    window.add_run(LEFT, 63, 20, 1, 30, 1, 0);
    window.add_run(RIGHT, 63, 21, 1, 31, 0, 1);
    window.expect_bit(63, 20, L);
    window.expect_bit(63, 20, N);
    window.expected_rounds = 2;
    window.check_open = 1;
    submit(window);

    // face_growth: (63, 20) joins in round 6, and its face edge fills in rounds 7 and 8
    window = lone_root_window("face_growth: lone odd root at (60, 20)", 60, 20, LEFT, 8);
    submit(window);

    // both faces at all four corners; the lower face bit of (0, 0) is the E bit of (0, 63), whose own face
    // bit is the E bit of (63, 63)
    window = make_window("face corners: lone odd roots at (0, 0), (0, 63), (63, 0) and (63, 63)");
    window.add_run(LEFT, 0, 0, 1, 1, 1, 0);
    window.add_run(RIGHT, 0, 63, 1, 2, 1, 0);
    window.add_run(RIGHT, 63, 0, 1, 3, 1, 0);
    window.add_run(LEFT, 63, 63, 1, 4, 1, 0);
    window.expect_bit(0, 0, L);
    window.expect_bit(0, 63, E);
    window.expect_bit(0, 63, R);
    window.expect_bit(63, 63, E);
    window.expect_bit(63, 0, R);
    window.expect_bit(63, 0, N);
    window.expect_bit(63, 63, L);
    window.expect_bit(63, 63, N);
    window.expected_rounds = 2;
    window.check_open = 1;
    submit(window);

    // a face release in every tree, 13 on each face, then ENABLE 0 so that windows count from 1 again
    window = face_pairs_window("face pairs on both faces", 1, 1);
    window.check_open = 1;
    window.add_write(REG_CTRL, ctrl_value(MAX_ROUNDS_RESET, 0, 0));
    submit(window);
    wait_idle();
    expect_reg(REG_WINDOW, 0, '1, "WINDOW with ENABLE 0");

    // experiment_three: LENGTH is written while window 2 runs and closes the upper face of window 3
    write_ctrl(ctrl_value(FACE_ROUND_LIMIT, 1));
    set_configuration(FACE_ROUND_LIMIT, 1, 0);
    three[0] = experiment_window("experiment_three window 1, lower face closed", FACE_ROUND_LIMIT);
    three[1] = experiment_window("experiment_three window 2, both faces open", 2);
    three[1].add_write(REG_EXPERIMENT, 3);
    submit(three[0]);
    submit(three[1]);
    set_configuration(FACE_ROUND_LIMIT, 1, 3);
    three[2] = experiment_window("experiment_three window 3, upper face closed", FACE_ROUND_LIMIT);
    three[2].add_write(REG_CTRL, ctrl_value(FACE_ROUND_LIMIT, 1, 0));
    submit(three[2]);
    wait_idle();
    if (three[0].open_number != 1 || three[2].open_number != 3 || !three[0].face_closed[FACE_LOWER] || three[0].face_closed[FACE_UPPER] ||
        three[1].face_closed[FACE_LOWER] || three[1].face_closed[FACE_UPPER] || three[2].face_closed[FACE_LOWER] || !three[2].face_closed[FACE_UPPER])
      fail("bench model: experiment_three does not close the lower face of window 1 and the upper face of window 3 alone");

    // experiment_one: both faces of window 1 closed
    write_experiment(1);
    write_ctrl(ctrl_value(FACE_ROUND_LIMIT, 1));
    set_configuration(FACE_ROUND_LIMIT, 1, 1);
    window = experiment_window("experiment_one, both faces closed", FACE_ROUND_LIMIT);
    window.add_write(REG_CTRL, CTRL_RESET);
    window.add_write(REG_EXPERIMENT, 0);
    submit(window);
    set_configuration(MAX_ROUNDS_RESET);
    submit(experiment_window("window 2 after experiment_one, both faces open", 2));
    wait_idle();
    expect_reg(REG_EXPERIMENT, 0, EXPERIMENT_FIELDS, "EXPERIMENT after the experiments");

    test_experiment_procedure();
  endtask

  // EXPERIMENT PROCEDURE
  // Between experiments software writes ENABLE 0, then LENGTH, then CTRL with CLOSE_FIRST and ENABLE. By then
  // the unit holds the next window open without a beat, and that window must still become window 1 of the new
  // experiment, with the faces and MAX_ROUNDS written. Experiment A runs with both faces open, and experiment B
  // is two windows long, after waits from a few cycles to several hundred and once right after both resets.
  localparam int PROCEDURE_ROUNDS = 3;

  // A lone odd root on each face row reaches its open face in two rounds, and a closed face holds it to the
  // round limit.
  function automatic window_t procedure_window(string label, int rounds);
    window_t window = make_window(label);
    window.add_run(LEFT, 0, 10, 1, 1, 1, 0);
    window.add_run(RIGHT, 63, 40, 1, 2, 1, 0);
    window.expected_rounds = rounds;
    window.check_open = 1;
    return window;
  endfunction

  task automatic test_experiment_procedure();
    int waits[4] = '{$urandom_range(8, 2), $urandom_range(80, 20), $urandom_range(300, 100), $urandom_range(900, 400)};

    // right after both resets, with nothing written during them
    both_resets(0);
    while (stream_ready[LEFT] !== 1 || stream_ready[RIGHT] !== 1) tick();
    wait_cycles($urandom_range(20));
    experiment_procedure();
    experiment_two_windows("right after both resets");

    // after experiment A, with CTRL and EXPERIMENT written during rst_n
    both_resets(1, ctrl_value(PROCEDURE_ROUNDS), 0);
    foreach (waits[k]) begin
      submit(procedure_window("experiment A, both faces open", 2));
      submit(procedure_window("experiment A, both faces open", 2));
      wait_idle();
      wait_cycles(waits[k]);
      experiment_procedure();
      experiment_two_windows($sformatf("%0d cycles after experiment A", waits[k]));
    end
  endtask

  // Both resets as at power-up. With write_in_reset, CTRL and EXPERIMENT are written once cfg_rst_n has ended
  // and while rst_n is still low.
  task automatic both_resets(bit write_in_reset, logic [31:0] ctrl = CTRL_RESET, logic [31:0] experiment = 0);
    wait_idle();
    fork
      core_reset(write_in_reset ? 64 : 16, -1);
      begin
        cfg_reset(8);
        if (write_in_reset) begin
          write_ctrl(ctrl);
          write_experiment(experiment);
          if (rst_n) fail("bench: CTRL and EXPERIMENT were not written while rst_n was low");
        end
      end
    join
    set_configuration(ctrl_expected[15:8], ctrl_expected[1], experiment_expected);
  endtask

  task automatic experiment_procedure();
    write_ctrl(ctrl_value(PROCEDURE_ROUNDS, 0, 0));
    count_cleared();
    expect_reg(REG_WINDOW, 0, '1, "WINDOW with ENABLE 0 between experiments");
    write_experiment(2);
    write_ctrl(ctrl_value(PROCEDURE_ROUNDS, 1));
    set_configuration(PROCEDURE_ROUNDS, 1, 2);
  endtask

  // The window after the experiment is the first of the next one, and its writes bring back experiment A's
  // registers.
  task automatic experiment_two_windows(string when);
    window_t window[3];
    window[0] = procedure_window($sformatf("experiment B window 1 %s, lower face closed", when), PROCEDURE_ROUNDS);
    window[1] = procedure_window($sformatf("experiment B window 2 %s, upper face closed", when), PROCEDURE_ROUNDS);
    window[2] = procedure_window($sformatf("first window after experiment B %s, both faces open", when), 2);
    window[2].add_write(REG_CTRL, ctrl_value(PROCEDURE_ROUNDS));
    window[2].add_write(REG_EXPERIMENT, 0);
    foreach (window[k]) submit(window[k]);
    set_configuration(PROCEDURE_ROUNDS);
    wait_idle();
    foreach (window[k]) begin
      if (window[k].open_number != k + 1 || window[k].face_closed[FACE_LOWER] != (k == 0) || window[k].face_closed[FACE_UPPER] != (k == 1))
        fail($sformatf("bench model: %s is number %0d with lower face %s and upper face %s", window[k].label, window[k].open_number,
                       window[k].face_closed[FACE_LOWER] ? "closed" : "open", window[k].face_closed[FACE_UPPER] ? "closed" : "open"));
    end
  endtask

  // CYCLES and MAX_CYCLES are 32-bit registers, so a window held in its load past 2^20 cycles reads its full count.
  task automatic test_long_window();
    window_t window = quick_window("held in its load past 2^20 cycles", 6);
    window.hold_last = 1;
    submit(window);
    while (window.first_beat_cycle < 0) tick();
    wait_cycles(1100000);
    window.hold_last = 0;
    submit(quick_window("short window after the long one", 6));
  endtask

  task automatic test_rounds();
    window_t window;
    submit(pair_window("odd singletons 1 apart along the cut", 20, 8, 20, 9));
    submit(pair_window("odd singletons 2 apart along the cut", 20, 8, 20, 10));
    submit(pair_window("odd singletons 3 apart along the cut", 20, 8, 20, 11));
    submit(pair_window("odd singletons 1 apart across rounds", 20, 8, 21, 8));
    submit(pair_window("odd singletons 2 apart across rounds", 20, 8, 22, 8));
    submit(pair_window("odd singletons 3 apart across rounds", 20, 8, 23, 8));
    submit(pair_window("odd singleton 3 from a boundary singleton", 40, 30, 40, 33, 1));
    submit(pair_window("odd singletons 2 apart on the last column", 61, 63, 63, 63));
    submit(pair_window("odd singletons 6 apart, more than four rounds", 30, 10, 30, 16));

    // face edges of every column, ahead of the writes that close faces
    for (int offset = 0; offset < 3; offset++) submit(face_columns_window(offset));

    window = pair_window("odd singletons 2 apart diagonally", 10, 60, 11, 61);
    window.add_write(REG_CTRL, ctrl_value(3));
    submit(window);
    current_max_rounds = 3;
    window = pair_window("MAX_ROUNDS 3 against a pair 6 apart", 30, 10, 30, 16);
    window.add_write(REG_CTRL, CTRL_RESET);
    submit(window);
    current_max_rounds = MAX_ROUNDS_RESET;

    // both faces closed, so that the seam has no boundary to reach
    window = pair_window("odd singletons 5 apart after the round limit", 0, 0, 0, 5);
    window.add_write(REG_CTRL, ctrl_value(MAX_ROUNDS_RESET, 0, 0));
    submit(window);
    wait_idle();
    write_experiment(1);
    write_ctrl(ctrl_value(MAX_ROUNDS_RESET, 1));
    set_configuration(MAX_ROUNDS_RESET, 1, 1);
    window = stuck_window();
    window.check_open = 1;
    window.add_write(REG_CTRL, CTRL_RESET);
    window.add_write(REG_EXPERIMENT, 0);
    submit(window);
    set_configuration(MAX_ROUNDS_RESET);
    submit(quick_window("short window after the errors"));
    wait_idle();
    clear_status();
    expect_status_clear("after a clear that follows both growth errors");
    submit(pair_window("odd singletons 4 apart after the clear", 50, 50, 54, 50));
    wait_idle();
    test_scan_rate();
  endtask

  // SCAN RATE
  // Two copies of one window that differ only in MAX_ROUNDS differ by their extra rounds. With even single-vertex
  // roots on one word in four of the upper half, the three passes of each extra round read those words and write
  // none, so at a word a cycle they add 3 cycles a word, against 6 if every word went back through the write buffer.
  // The same pair without the even roots takes out the commands and the odd singleton's own growth. 4.5 is allowed.
  task automatic test_scan_rate();
    localparam int FIRST_LIMIT = 2;
    localparam int EXTRA_ROUNDS = 6;
    window_t lead;
    window_t window;
    longint latency[2][2];
    longint extra[2];
    int words[4] = '{0, 0, 0, 0};
    int busiest = 0;
    longint allowed;

    lead = quick_window("sets MAX_ROUNDS for the scan rate windows", 6);
    lead.add_write(REG_CTRL, ctrl_value(FIRST_LIMIT));
    submit(lead);
    wait_idle();

    for (int even_roots = 0; even_roots < 2; even_roots++) begin
      for (int copy = 0; copy < 2; copy++) begin
        bit last = even_roots == 1 && copy == 1;
        string place = even_roots ? "below even roots" : "alone";
        current_max_rounds = FIRST_LIMIT + copy * EXTRA_ROUNDS;
        window = make_window($sformatf("odd singleton %0s, MAX_ROUNDS %0d", place, current_max_rounds));
        if (even_roots) begin
          int root[2] = '{0, 0};
          for (int row = 32; row < wsu_tb_model::ROWS - 1; row++) begin
            int side = row < 47 ? LEFT : RIGHT;
            for (int col = 0; col < wsu_tb_model::COLUMNS; col++) begin
              if ((col / 4) % 4 != 0) continue;
              window.add_run(side, row, col, 1, root[side]++, 0, 0);
              if (copy == 0) words[col % 4]++;
            end
          end
        end
        window.add_run(LEFT, 4, 30, 1, 255, 1, 0);
        window.add_write(REG_CTRL, last ? CTRL_RESET : ctrl_value(FIRST_LIMIT + (1 - copy) * EXTRA_ROUNDS));
        submit(window);
        wait_idle();
        latency[even_roots][copy] = window.drain_cycle - window.first_beat_cycle;
      end
      extra[even_roots] = latency[even_roots][1] - latency[even_roots][0];
    end
    current_max_rounds = MAX_ROUNDS_RESET;

    foreach (words[bank]) if (words[bank] > busiest) busiest = words[bank];
    allowed = longint'(EXTRA_ROUNDS) * busiest * 9 / 2;
    note($sformatf("%0d extra rounds took %0d cycles alone and %0d with %0d live words a bank of even roots, %0d allowed for them",
                   EXTRA_ROUNDS, extra[0], extra[1], busiest, allowed));
    if (extra[1] - extra[0] > allowed) fail($sformatf("even roots on %0d words a bank added %0d cycles to %0d rounds, more than %0d",
                                                      busiest, extra[1] - extra[0], EXTRA_ROUNDS, allowed));
  endtask

  // RESETS IN EVERY PHASE
  // A window of each kind spends most of its time in the phase named: held before its last beats (load), a
  // lone odd root 8 rows from the lower face (grow), even pairs joined at load (peel), pairs of lone odd
  // roots on both faces that leave a face edge in every tree (release), and a slow correction stream (drain).
  // The lone root in row 8 reaches the lower face in 18 rounds, long enough to be met and short enough to
  // keep the run short, since every round scans its whole cluster three times.
  // Peel and release are found from a copy sent first on the same cycle of a cfg_clk period, which takes
  // exactly as long, by a fraction of its time from the last record beat to the first correction beat.
  localparam int PHASE_LOAD = 0;
  localparam int PHASE_GROW = 1;
  localparam int PHASE_PEEL = 2;
  localparam int PHASE_RELEASE = 3;
  localparam int PHASE_DRAIN = 4;
  localparam int PHASES = 5;
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_BOTH = 2;
  localparam string PHASE_NAMES[PHASES] = '{"load", "grow", "peel", "release", "drain"};
  localparam string RESET_NAMES[3] = '{"rst_n", "cfg_rst_n", "both resets"};

  function automatic longint last_beat(window_t window);
    return window.last_beat_cycle[LEFT] > window.last_beat_cycle[RIGHT] ? window.last_beat_cycle[LEFT] : window.last_beat_cycle[RIGHT];
  endfunction

  function automatic window_t phase_window(int phase, string label);
    window_t window;
    case (phase)
      PHASE_GROW: begin
        window = make_window(label);
        window.add_run(LEFT, 8, 9, 1, $urandom_range(255), 1, 0);
        window.add_run(RIGHT, 50, 40, 3, $urandom_range(255), 1, 0);
        window.add_run(LEFT, 50, 41, 2, $urandom_range(255), 1, 0);
      end
      PHASE_PEEL: window = paired_rows_window(label, 20, 3, 2);
      PHASE_RELEASE: window = face_pairs_window(label, 1, 1);
      default: window = quick_window(label);
    endcase
    return window;
  endfunction

  // Puts the window in the phase and returns at the cycle the reset should start.
  task automatic reach_phase(window_t window, int phase, longint tail);
    case (phase)
      PHASE_LOAD: begin
        while (!window.holding[LEFT] || !window.holding[RIGHT]) tick();
        wait_cycles($urandom_range(40));
      end
      PHASE_GROW: begin
        while (window.last_beat_cycle[LEFT] < 0 || window.last_beat_cycle[RIGHT] < 0) tick();
        wait_cycles($urandom_range(1000, 100));
      end
      PHASE_PEEL, PHASE_RELEASE: begin
        int low = phase == PHASE_PEEL ? 45 : 70;
        int high = phase == PHASE_PEEL ? 80 : 90;
        longint at;
        while (window.last_beat_cycle[LEFT] < 0 || window.last_beat_cycle[RIGHT] < 0) tick();
        at = last_beat(window) + tail * $urandom_range(high, low) / 100;
        while (cycle < at) tick();
      end
      default: begin
        while (window.drain_cycle < 0) tick();
        wait_cycles($urandom_range(100, 10));
      end
    endcase
  endtask

  // A reset of the core loses the window, and a window on the same roots and vertices follows. The first
  // window after it is held before its last beats until the cleared status has been read. A reset of the
  // configuration alone leaves the window to finish with its own figures.
  task automatic reset_in_phase(int phase, int kind, bit minimum, string tag);
    window_t target;
    window_t after[$];
    longint tail = 0;
    int core_length = minimum ? 16 : 16 + $urandom_range(8);
    int cfg_length = minimum ? 8 : 8 + $urandom_range(4);
    string label = $sformatf("%s %s in its %s", tag, RESET_NAMES[kind], PHASE_NAMES[phase]);
    offer_in_reset = 1;
    if (phase == PHASE_PEEL || phase == PHASE_RELEASE) begin
      window_t measured = phase_window(phase, $sformatf("%s, measured copy", label));
      submit_aligned(measured, 0);
      wait_idle();
      tail = measured.drain_cycle - last_beat(measured);
      target = make_window($sformatf("%s, copy that meets the reset", label));
      target.fill_copy(measured);
      submit_aligned(target, 0);
    end else begin
      target = phase_window(phase, label);
      target.hold_last = phase == PHASE_LOAD;
      if (phase == PHASE_DRAIN) cor_ready_permille = 250;
      submit(target);
    end
    reach_phase(target, phase, tail);
    if (kind != RESET_CFG) begin
      window_t again = make_window($sformatf("same roots and vertices after %s in a %s", RESET_NAMES[kind], PHASE_NAMES[phase]));
      again.fill_reused(target);
      again.hold_last = 1;
      after = '{again, quick_window($sformatf("short window after %s in a %s", RESET_NAMES[kind], PHASE_NAMES[phase]), 10)};
    end
    case (kind)
      RESET_CORE: core_reset(core_length, -1, after, 1);
      RESET_CFG: cfg_reset(cfg_length, 1, 1);
      default: begin
        int offset = $urandom_range(6);
        fork
          core_reset(core_length, -1, after);
          begin
            repeat (offset) @(negedge clk);
            cfg_reset(cfg_length, 1, 1);
          end
        join
      end
    endcase
    cor_ready_permille = 1000;
    if (kind != RESET_CFG) begin
      expect_status_clear($sformatf("after %s", label));
      while (after[0].first_beat_cycle < 0 || cycle < after[0].first_beat_cycle + FIRST_BEAT_SETTLE) tick();
      expect_reg(REG_WINDOW, 1, '1, $sformatf("WINDOW after %s with the first window after it loading", label));
    end
    if (kind == RESET_CORE) expect_reg(REG_CTRL, ctrl_expected, CTRL_FIELDS, $sformatf("CTRL kept through %s", label));
    else expect_reg(REG_EXPERIMENT, 0, EXPERIMENT_FIELDS, $sformatf("EXPERIMENT after %s", label));
    target.hold_last = 0;
    foreach (after[k]) after[k].hold_last = 0;
    wait_idle();
    offer_in_reset = 0;
  endtask

  task automatic test_core_reset();
    window_t window;
    window_t lost;
    window_t after[$];
    offer_in_reset = 1;

    // beats offered from the first edge of rst_n to a window open without a beat
    while (stream_ready[LEFT] !== 1 || stream_ready[RIGHT] !== 1) tick();
    wait_cycles($urandom_range(30));
    window = quick_window("offered from the first edge of rst_n, after a window open without a beat", 10);
    after = '{window};
    fork
      begin
        wait (!rst_n);
        if (stream_ready[LEFT] !== 1 || stream_ready[RIGHT] !== 1) fail("bench: no window was open when rst_n fell");
        @(posedge clk);
        if (stream_valid[LEFT] !== 1 || stream_valid[RIGHT] !== 1 || stream_last[LEFT] !== 0 || stream_last[RIGHT] !== 0)
          fail("bench: no first beats without last at the first edge of rst_n");
      end
    join_none
    core_reset(16 + $urandom_range(4), -1, after);
    wait_idle();

    // reset during the load
    lost = quick_window("lost in its load");
    lost.hold_last = 1;
    submit(lost);
    while (!lost.holding[LEFT] || !lost.holding[RIGHT]) tick();
    wait_cycles($urandom_range(50));
    window = make_window("same roots and vertices after a reset in the load");
    window.fill_reused(lost);
    window.hold_last = 1;
    after = '{window};
    core_reset(16 + $urandom_range(4), -1, after, 1);
    expect_status_clear("after rst_n in the load");
    expect_reg(REG_CTRL, ctrl_expected, CTRL_FIELDS, "CTRL kept through rst_n");
    window.hold_last = 0;
    wait_idle();

    // reset during growth
    lost = quick_window("lost in its growth");
    submit(lost);
    while (lost.last_beat_cycle[LEFT] < 0 || lost.last_beat_cycle[RIGHT] < 0) tick();
    wait_cycles($urandom_range(500, 30));
    window = make_window("same roots and vertices after a reset in growth");
    window.fill_reused(lost);
    window.hold_last = 1;
    after = '{window, quick_window("short window after a reset in growth")};
    core_reset(16, 0, after, 1);
    expect_status_clear("after rst_n in growth");
    window.hold_last = 0;
    wait_idle();

    // reset in a slow drain while the next window loads
    cor_ready_permille = 250;
    lost = quick_window("lost in its drain");
    submit(lost);
    submit(quick_window("lost in its load behind a drain"));
    while (lost.drain_cycle < 0) tick();
    wait_cycles($urandom_range(150, 10));
    window = make_window("same roots and vertices after a reset in the drain");
    window.fill_reused(lost);
    window.hold_last = 1;
    after = '{window};
    core_reset(17, 1, after, 1);
    cor_ready_permille = 1000;
    expect_status_clear("after rst_n in a drain");
    window.hold_last = 0;
    wait_idle();

    // every phase, the peel and its release among them
    for (int phase = 0; phase < PHASES; phase++) reset_in_phase(phase, RESET_CORE, 0, "random-length");
    reset_in_phase(PHASE_PEEL, RESET_CORE, 0, "second random-length");
    offer_in_reset = 1;

    // odd number of clears, then rst_n alone
    clear_status();
    clear_status();
    clear_status();
    submit(quick_window("before rst_n after three clears"));
    wait_idle();
    expect_windows("after three clears and a window");
    core_reset(16, 1);
    expect_status_clear("after rst_n that followed three clears");
    submit(quick_window("first after rst_n that followed three clears"));
    wait_idle();
    wait_cycles(8);
    expect_windows("window after rst_n is counted");
    clear_status();
    expect_status_clear("clear after rst_n");
    submit(quick_window("after the clear that followed rst_n"));
    wait_idle();

    // reset in a held drain on either bitmap half, then a window on each half
    for (int k = 0; k < 2; k++) begin
      window_t held;
      if (k == 1) submit(quick_window("moves the held drain to the other half"));
      wait_idle();
      cor_hold = 1;
      held = quick_window($sformatf("lost in a held drain %0d", k));
      submit(held);
      while (held.drain_cycle < 0) tick();
      wait_cycles(40);
      after = '{quick_window($sformatf("first after a held drain %0d", k)),
                quick_window($sformatf("second after a held drain %0d", k))};
      core_reset(16, k, after, 1);
      cor_hold = 0;
      wait_idle();
    end

    // CLOSE_FIRST closes the lower face of the first window after rst_n, which numbers windows from 1 again
    write_ctrl(ctrl_value(8, 1));
    set_configuration(8, 1, current_length);
    window = make_window("lone odd root at (0, 44), first after rst_n with CLOSE_FIRST");
    window.add_run(RIGHT, 0, 44, 1, 9, 1, 0);
    window.check_open = 1;
    window.add_write(REG_CTRL, CTRL_RESET);
    after = '{window};
    core_reset(16, -1, after, 1);
    set_configuration(MAX_ROUNDS_RESET, 0, current_length);
    window = make_window("lone odd root at (0, 44), second after rst_n");
    window.add_run(RIGHT, 0, 44, 1, 9, 1, 0);
    window.check_open = 1;
    window.expected_rounds = 2;
    submit(window);
    wait_idle();
  endtask

  task automatic test_cfg_reset();
    window_t window;
    window_t paused;
    background_reads = 1;

    // the window in growth keeps the MAX_ROUNDS and closed upper face that it sampled
    window = quick_window("sets LENGTH for the window after it", 6);
    window.add_write(REG_EXPERIMENT, 2);
    submit(window);
    set_configuration(32, 0, 2);
    window = make_window("lone odd root at (40, 9), upper face closed, MAX_ROUNDS 32");
    window.add_run(LEFT, 40, 9, 1, 77, 1, 0);
    window.check_open = 1;
    submit(window);
    while (window.last_beat_cycle[LEFT] < 0 || window.last_beat_cycle[RIGHT] < 0) tick();
    wait_cycles($urandom_range(1000, 200));
    cfg_reset(8 + $urandom_range(4), 1, 1);
    wait_idle();
    if (!window.round_limit || window.rounds != 32) fail($sformatf("bench model: the window kept through cfg_rst_n takes %0d rounds, not the round limit of 32", window.rounds));
    expect_reg(REG_EXPERIMENT, 0, EXPERIMENT_FIELDS, "EXPERIMENT after cfg_rst_n");

    // mid-traffic, with transfers offered during the reset and an access in the first cycle after
    for (int k = 0; k < 4; k++) submit(quick_window("carried through cfg_rst_n"));
    while (drain_queue[1].first_beat_cycle < 0) tick();
    wait_cycles($urandom_range(600, 50));
    cfg_reset(8 + $urandom_range(4), 1, 1);
    expect_reg(REG_CTRL, ctrl_expected, CTRL_FIELDS, "CTRL written in the first cycle after cfg_rst_n");
    wait_idle();
    expect_windows("window count kept through cfg_rst_n");

    // every phase
    for (int phase = 0; phase < PHASES; phase++) reset_in_phase(phase, RESET_CFG, 0, "random-length");
    background_reads = 1;

    // ENABLE is 0 until cfg_rst_n returns it to 1
    window = quick_window("last before ENABLE 0");
    window.add_write(REG_CTRL, ctrl_value(MAX_ROUNDS_RESET, 0, 0));
    submit(window);
    paused = quick_window("waits for ENABLE");
    submit(paused);
    while (window.done_cycle < 0) tick();
    wait_cycles(400);
    if (paused.first_beat_cycle >= 0) fail("a window opened while ENABLE was 0");
    expect_reg(REG_STATUS, 0, 32'h3, "STATUS with ENABLE 0 and nothing in flight");
    expect_reg(REG_WINDOW, 0, '1, "WINDOW with ENABLE 0");
    cfg_reset(8);
    wait_idle();
    expect_reg(REG_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after cfg_rst_n");

    // odd number of clears, then cfg_rst_n alone
    clear_status();
    clear_status();
    clear_status();
    submit(quick_window("before cfg_rst_n after three clears"));
    wait_idle();
    cfg_reset(8);
    wait_cycles(8);
    expect_windows("cfg_rst_n after three clears issues no clear");
    submit(quick_window("after cfg_rst_n that followed three clears"));
    wait_idle();
    clear_status();
    expect_status_clear("clear after cfg_rst_n");
    submit(quick_window("after the clear that followed cfg_rst_n"));
    wait_idle();

    // a write response and a read response left waiting when cfg_rst_n falls
    background_reads = 0;
    for (int channel = 0; channel < 2; channel++) begin
      if (channel == 0) u_axil.write_unanswered(REG_EXPERIMENT, 32'h0000_0005);
      else u_axil.read_unanswered(REG_ID);
      if ((channel == 0 ? s_axil_bvalid : s_axil_rvalid) !== 1) fail($sformatf("bench: no %s response waiting before cfg_rst_n", channel == 0 ? "write" : "read"));
      cfg_reset(8 + $urandom_range(4));
      u_axil.release_unanswered();
      expect_reg(REG_EXPERIMENT, 0, EXPERIMENT_FIELDS, "EXPERIMENT after cfg_rst_n cut a write response off");
    end
  endtask

  // Each reset alone and both together at their minimum lengths, in every phase of a window, from a random
  // state: random clears and MAX_ROUNDS, with rst_n starting on either clk cycle of a cfg_clk period.
  task automatic test_reset_min();
    background_reads = 1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        repeat ($urandom_range(2)) clear_status();
        if ($urandom_range(1)) write_ctrl(ctrl_value($urandom_range(255, 60)));
        if ($urandom_range(1)) submit(quick_window("before a minimum reset", 10));
        wait_idle();
        reset_in_phase(phase, kind, 1, "minimum");
        background_reads = 1;
        expect_windows("window count after a minimum reset");
      end
    end
  endtask

  task automatic test_registers();
    window_t window;
    logic [31:0] value;
    logic [31:0] id_value;
    bit read_done;
    bit write_done;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [11:0] unmapped[5] = '{12'h048, 12'h0FC, 12'h400, 12'h804, 12'hFFC};

    // map
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL reset value");
    expect_reg(REG_EXPERIMENT, 0, '1, "EXPERIMENT reset value");
    expect_reg(REG_COMMAND, 0, '1, "COMMAND read");
    expect_status_clear("status after power-on reset");
    wait_cycles(20);
    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS with an open window, both faces open and no records");
    expect_reg(REG_WINDOW, 0, '1, "WINDOW with the first window open and no beat taken");
    foreach (unmapped[k]) expect_reg(unmapped[k], 0, '1, "unmapped read");
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_WINDOWS, 32'h0000_0055);
    write_reg(REG_ERRORS, 32'h0000_0007);
    write_reg(REG_WINDOW, 32'h0000_0055);
    write_reg(12'h804, 32'h0000_0000);
    write_reg(12'h200, 32'h0000_0000);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_status_clear("status after writes to read-only registers");
    expect_reg(REG_WINDOW, 0, '1, "WINDOW after a write to it");
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after writes elsewhere");
    expect_reg(REG_EXPERIMENT, 0, '1, "EXPERIMENT after writes elsewhere");

    // EXPERIMENT, with a LENGTH that no window of the run reaches
    write_experiment(32'hFFFF_ABCD);
    expect_reg(REG_EXPERIMENT, 32'h0000_ABCD, EXPERIMENT_FIELDS, "EXPERIMENT after a write");
    expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after a write of EXPERIMENT");
    write_experiment(0);
    expect_reg(REG_EXPERIMENT, 0, EXPERIMENT_FIELDS, "EXPERIMENT written back to 0");

    // byte strobes; ENABLE 0 clears the window count, and the open window has no number yet
    write_reg(REG_CTRL, 32'hFFFF_FF00, 4'b0010);
    expect_reg(REG_CTRL, 32'h0000_FF01, CTRL_FIELDS, "CTRL after a byte 1 write");
    write_reg(REG_CTRL, 32'hFFFF_FF03, 4'b0001);
    expect_reg(REG_CTRL, 32'h0000_FF03, CTRL_FIELDS, "CTRL after a byte 0 write of CLOSE_FIRST");
    write_reg(REG_CTRL, 32'h0000_0000, 4'b0001);
    expect_reg(REG_CTRL, 32'h0000_FF00, CTRL_FIELDS, "CTRL after a byte 0 write");
    count_cleared();
    wait_cycles(8);
    expect_reg(REG_WINDOW, 0, '1, "WINDOW with ENABLE 0");
    write_reg(REG_CTRL, 32'hFFFF_FFFF, 4'b1100);
    expect_reg(REG_CTRL, 32'h0000_FF00, CTRL_FIELDS, "CTRL after a byte 2 and 3 write");

    // both channels at once
    fork
      u_axil.write(REG_CTRL, 32'h0000_3001, 4'hF, write_done, write_response);
      u_axil.read(REG_ID, id_value, read_done, read_response);
    join
    if (!write_done || !read_done || write_response != 0 || read_response != 0 || id_value !== ID_VALUE) fail("write and read at once");
    expect_reg(REG_CTRL, 32'h0000_3001, CTRL_FIELDS, "CTRL after a write beside a read");
    write_ctrl(CTRL_RESET);
    wait_cycles(8);
    expect_reg(REG_WINDOW, 0, '1, "WINDOW after ENABLE rose, before a window opened");

    // a clear acts exactly once
    submit(quick_window("before the first clear"));
    wait_idle();
    clear_status();
    expect_status_clear("after one clear");
    submit(quick_window("after one clear"));
    wait_idle();
    wait_cycles(8);
    expect_windows("window after one clear is counted once");
    clear_status();
    clear_status();
    expect_status_clear("after two clears");
    submit(quick_window("after two clears"));
    wait_idle();
    wait_cycles(8);
    expect_windows("window after two clears");

    // drains that start on either clk cycle of a cfg_clk period
    for (int k = 0; k < 8; k++) begin
      window = quick_window("short window, drain phase", 6);
      window.skew = $urandom_range(1);
      submit(window);
    end
    wait_idle();
    if (drain_phase_seen[0] == 0 || drain_phase_seen[1] == 0) fail("drains did not start on both clk cycles of a cfg_clk period");

    // STATUS while loading and draining
    window = quick_window("held in its load");
    window.hold_last = 1;
    submit(window);
    while (window.first_beat_cycle < 0) tick();
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY while loading");
    cor_hold = 1;
    window.hold_last = 0;
    while (window.drain_cycle < 0) tick();
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.DRAINING while cor_ready is 0");

    // next window resolved behind the held drain
    window = quick_window("resolved while the drain before it is held");
    submit(window);
    while (window.first_beat_cycle < 0) tick();
    begin
      logic [31:0] value;
      longint deadline = cycle + 40000;
      do read_reg(REG_STATUS, value); while (value[0] && cycle < deadline);
      if (value[1:0] !== 2'b10) fail($sformatf("STATUS 0x%08h, not DRAINING alone, with the next window peeled behind a held drain", value));
    end
    cor_hold = 0;
    wait_idle();

    // ENABLE 0 holds the next window back
    window = quick_window("last before ENABLE 0");
    window.add_write(REG_CTRL, ctrl_value(MAX_ROUNDS_RESET, 0, 0));
    submit(window);
    submit(quick_window("waits for ENABLE 1"));
    while (window.done_cycle < 0) tick();
    wait_cycles(300);
    if (stream_ready[LEFT] !== 0 || stream_ready[RIGHT] !== 0) fail("a stream is ready while ENABLE is 0");
    expect_reg(REG_STATUS, 0, 32'h3, "STATUS with ENABLE 0");
    expect_reg(REG_WINDOW, 0, '1, "WINDOW with ENABLE 0 after windows");
    write_ctrl(CTRL_RESET);
    wait_idle();

    test_clear_sweep();
    test_write_timing();
  endtask

  // WRITE TIMING
  // A LENGTH write is timed against the first beat of a window held open without a beat, for each offset from
  // the edge that takes the later of AW and W to the edge that takes the beat. AW and W go at one cfg_clk edge,
  // or one of them a cfg_clk cycle after the other. The later one is always taken on a cfg_clk edge, so even
  // offsets put the beat on a cfg_clk edge and odd offsets between two.
  // LENGTH holds the window's own number n before the write and n + 1 after it. The window's upper face is
  // therefore open when the write applies to it and closed when it comes too late, and the window after it,
  // number n + 1, closes its upper face in either case. Each write is the only one in flight, so no earlier
  // write response is waiting when it is taken.
  localparam int WRITE_AHEAD = 2;              // clk cycles by which a write must lead the first beat
  localparam int WRITE_OFFSET_FIRST = -2;
  localparam int WRITE_OFFSET_LAST = 6;
  localparam int WRITE_ORDERS = 3;
  localparam string WRITE_ORDER_NAMES[WRITE_ORDERS] = '{"AW and W at one edge", "W a cfg_clk cycle after AW",
                                                         "AW a cfg_clk cycle after W"};

  longint timed_address_edge;
  longint timed_data_edge;
  longint timed_beat_edge;

  // Handshakes are sampled late in the clk low phase, after every drive point, and dated by the edge that
  // takes them.
  task automatic watch_handshakes(longint last_edge);
    timed_address_edge = -1;
    timed_data_edge = -1;
    timed_beat_edge = -1;
    while (cycle < last_edge) begin
      @(negedge clk);
      #(period_ns * 3.0 / 8.0);
      if (timed_address_edge < 0 && s_axil_awvalid && s_axil_awready) timed_address_edge = cycle + 1;
      if (timed_data_edge < 0 && s_axil_wvalid && s_axil_wready) timed_data_edge = cycle + 1;
      if (timed_beat_edge < 0 && rst_n && ((stream_valid[LEFT] && stream_ready[LEFT]) || (stream_valid[RIGHT] && stream_ready[RIGHT])))
        timed_beat_edge = cycle + 1;
    end
  endtask

  task automatic test_write_timing();
    wait_idle();
    for (int order = 0; order < WRITE_ORDERS; order++) begin
      string this_window = "";
      string next_window = "";
      for (int offset = WRITE_OFFSET_FIRST; offset <= WRITE_OFFSET_LAST; offset++) begin
        bit outcome;
        write_before_beat(order, offset, outcome);
        if (outcome) this_window = {this_window, $sformatf(" %0d", offset)};
        else next_window = {next_window, $sformatf(" %0d", offset)};
      end
      note($sformatf("LENGTH write with %s, clk cycles ahead of the first beat: applied to that window at%s, to the next at%s",
                     WRITE_ORDER_NAMES[order], this_window == "" ? " none" : this_window, next_window == "" ? " none" : next_window));
    end
    write_experiment(0);
    set_configuration(MAX_ROUNDS_RESET);
  endtask

  task automatic write_before_beat(int order, int offset, output bit applied);
    window_t window;
    window_t following;
    int number = next_number;
    int address_lag = order == 2;
    int data_lag = order == 1;
    longint address_edge;
    longint data_edge;
    longint later_edge;
    longint beat_edge;
    longint measured;
    logic [31:0] status;
    logic [31:0] window_value;
    bit done;
    logic [1:0] response;
    string what = $sformatf("LENGTH write with %s, %0d clk cycles ahead of the first beat of window %0d", WRITE_ORDER_NAMES[order], offset, number);

    // window open without a beat, LENGTH at its number
    write_experiment(number);
    while (stream_ready[LEFT] !== 1 || stream_ready[RIGHT] !== 1) tick();

    // planned edges
    // The earlier of AW and W goes two cfg_clk cycles ahead, so that a beat two cycles before the later one
    // can still be planned.
    align_cfg();
    address_edge = cycle + 5 + 2 * address_lag;
    data_edge = cycle + 5 + 2 * data_lag;
    later_edge = address_edge > data_edge ? address_edge : data_edge;
    beat_edge = later_edge + offset;

    set_configuration(MAX_ROUNDS_RESET, 0, offset >= WRITE_AHEAD ? number + 1 : number);
    window = pair_window(what, 20, 8, 20, 9);
    window.first_beat_at = beat_edge;
    window.hold_last = 1;
    submit(window);
    set_configuration(MAX_ROUNDS_RESET, 0, number + 1);
    following = pair_window($sformatf("after the %s", what), 20, 8, 20, 9);
    submit(following);

    // timed write
    fork
      watch_handshakes((beat_edge > later_edge ? beat_edge : later_edge) + 1);
      begin
        while (cycle < (address_edge < data_edge ? address_edge : data_edge) - 1) @(negedge clk);
        u_axil.write(REG_EXPERIMENT, number + 1, 4'hF, done, response, 1, address_lag, data_lag);
      end
    join
    experiment_expected = number + 1;
    if (!done || response != 2'b00) fail($sformatf("%s: not completed with OKAY", what));
    if (timed_address_edge != address_edge || timed_data_edge != data_edge || timed_beat_edge != beat_edge)
      fail($sformatf("bench: %s planned AW, W and beat at edges %0d, %0d and %0d, taken at %0d, %0d and %0d", what,
                     address_edge, data_edge, beat_edge, timed_address_edge, timed_data_edge, timed_beat_edge));
    measured = timed_beat_edge - (timed_address_edge > timed_data_edge ? timed_address_edge : timed_data_edge);

    // faces of the window
    while (window.first_beat_cycle < 0 || cycle < window.first_beat_cycle + FIRST_BEAT_SETTLE) tick();
    read_reg(REG_STATUS, status);
    read_reg(REG_WINDOW, window_value);
    window.hold_last = 0;
    applied = !status[3];
    if (window_value !== number) fail($sformatf("%s: WINDOW %0d, expected %0d", what, window_value, number));
    if (status[2] !== 0) fail($sformatf("%s: lower face closed", what));
    if (applied != (measured >= WRITE_AHEAD))
      fail($sformatf("%s: applies to %s window, but a write whose address and data are taken %0d clk cycles ahead of the beat applies to %s",
                     what, applied ? "that" : "the next", measured, measured >= WRITE_AHEAD ? "that window" : "the next"));

    // faces of the next window
    wait_idle();
    read_reg(REG_STATUS, status);
    read_reg(REG_WINDOW, window_value);
    if (window_value !== number + 1 || status[3:2] !== 2'b10)
      fail($sformatf("%s: the next window reads WINDOW %0d and STATUS faces 0x%01h, expected %0d with the upper face closed",
                     what, window_value, status[3:0] & 4'hC, number + 1));
  endtask

  // MAIN
  initial begin
    stream_valid = '{0, 0};
    stream_last = '{0, 0};
    stream_data = '{'0, '0};
    cor_ready = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    fork
      drive_side(LEFT);
      drive_side(RIGHT);
      collect_corrections();
      read_figures();
      apply_window_writes();
      check_reset_outputs();
      read_in_background();
      watchdog();
    join_none

    case (test_name)
      "stress": begin
        power_on_reset();
        test_stress();
      end
      "workload": begin
        power_on_reset();
        test_workload();
      end
      "replay": begin
        power_on_reset();
        test_replay();
      end
      "backpressure": begin
        power_on_reset();
        test_backpressure();
      end
      "collide": begin
        power_on_reset();
        test_collide();
      end
      "rounds": begin
        power_on_reset();
        test_rounds();
      end
      "core_reset": begin
        power_on_reset(32'h0000_5001);
        test_core_reset();
      end
      "cfg_reset": begin
        power_on_reset(32'h0000_2001);
        test_cfg_reset();
      end
      "reset_min": begin
        power_on_reset();
        test_reset_min();
      end
      "registers": begin
        power_on_reset();
        test_registers();
      end
      "dense": begin
        power_on_reset();
        test_dense();
      end
      "faces": begin
        power_on_reset(ctrl_value(FACE_ROUND_LIMIT, 1));
        test_faces();
      end
      "long_window": begin
        power_on_reset();
        test_long_window();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
