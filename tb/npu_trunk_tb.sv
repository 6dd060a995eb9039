module npu_trunk_tb;

  import npu_pkg::*;

  localparam int MAX_WORDS = 262144;
  localparam int MAX_PHASES = 32;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int TILES = 8;
  localparam longint CYCLE_LIMIT = 64'd6000000;

  localparam int SINK_DROP = 0;
  localparam int SINK_CHECK = 1;
  localparam int SINK_COUNT_DIFF = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W = 1;

  // ready windows in edges of the reset's own clock, the first edge after a fall or rise
  // being edge 1; no transfer completes from READY_LOW_EDGE after the fall until the ready
  // edge after the rise, where a transfer offered throughout completes
  localparam int READY_LOW_EDGE = 3;
  localparam int FABRIC_READY_EDGE = 4;
  localparam int CORE_READY_EDGE = 16;

  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_LOW = 1;
  localparam int WINDOW_RISEN = 2;

  real period_ns;
  realtime core_half;
  realtime fabric_half;
  string test_name;
  string case_dir;
  int unsigned seed;

  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;

  logic         fin_valid;
  logic         fin_ready;
  logic [127:0] fin_data;
  logic         fin_frame;
  logic         fin_line;
  logic         fin_packet;

  logic         fout_valid;
  logic         fout_ready;
  logic [127:0] fout_data;
  logic         fout_frame;
  logic         fout_line;
  logic         fout_packet;

  logic         axn_awvalid;
  logic         axn_awready;
  logic [7:0]   axn_awid;
  logic [39:0]  axn_awaddr;
  logic [7:0]   axn_awlen;
  logic [2:0]   axn_awsize;
  logic [1:0]   axn_awburst;
  logic         axn_awlock;
  logic [3:0]   axn_awcache;
  logic [2:0]   axn_awprot;
  logic [3:0]   axn_awqos;
  logic [3:0]   axn_awregion;
  logic         axn_wvalid;
  logic         axn_wready;
  logic [511:0] axn_wdata;
  logic [63:0]  axn_wstrb;
  logic         axn_wlast;

  logic         axs_awvalid;
  logic         axs_awready;
  logic [7:0]   axs_awid;
  logic [39:0]  axs_awaddr;
  logic [7:0]   axs_awlen;
  logic [2:0]   axs_awsize;
  logic [1:0]   axs_awburst;
  logic         axs_awlock;
  logic [3:0]   axs_awcache;
  logic [2:0]   axs_awprot;
  logic [3:0]   axs_awqos;
  logic [3:0]   axs_awregion;
  logic         axs_wvalid;
  logic         axs_wready;
  logic [511:0] axs_wdata;
  logic [63:0]  axs_wstrb;
  logic         axs_wlast;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  npu_trunk dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .fin_valid    (fin_valid),
    .fin_ready    (fin_ready),
    .fin_data     (fin_data),
    .fin_frame    (fin_frame),
    .fin_line     (fin_line),
    .fin_packet   (fin_packet),
    .fout_valid   (fout_valid),
    .fout_ready   (fout_ready),
    .fout_data    (fout_data),
    .fout_frame   (fout_frame),
    .fout_line    (fout_line),
    .fout_packet  (fout_packet),
    .axn_awvalid  (axn_awvalid),
    .axn_awready  (axn_awready),
    .axn_awid     (axn_awid),
    .axn_awaddr   (axn_awaddr),
    .axn_awlen    (axn_awlen),
    .axn_awsize   (axn_awsize),
    .axn_awburst  (axn_awburst),
    .axn_awlock   (axn_awlock),
    .axn_awcache  (axn_awcache),
    .axn_awprot   (axn_awprot),
    .axn_awqos    (axn_awqos),
    .axn_awregion (axn_awregion),
    .axn_wvalid   (axn_wvalid),
    .axn_wready   (axn_wready),
    .axn_wdata    (axn_wdata),
    .axn_wstrb    (axn_wstrb),
    .axn_wlast    (axn_wlast),
    .axs_awvalid  (axs_awvalid),
    .axs_awready  (axs_awready),
    .axs_awid     (axs_awid),
    .axs_awaddr   (axs_awaddr),
    .axs_awlen    (axs_awlen),
    .axs_awsize   (axs_awsize),
    .axs_awburst  (axs_awburst),
    .axs_awlock   (axs_awlock),
    .axs_awcache  (axs_awcache),
    .axs_awprot   (axs_awprot),
    .axs_awqos    (axs_awqos),
    .axs_awregion (axs_awregion),
    .axs_wvalid   (axs_wvalid),
    .axs_wready   (axs_wready),
    .axs_wdata    (axs_wdata),
    .axs_wstrb    (axs_wstrb),
    .axs_wlast    (axs_wlast),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case data
  logic [31:0]  count_mem [0:4*MAX_PHASES];
  logic [130:0] in_mem    [0:MAX_WORDS-1];
  logic [130:0] out_mem   [0:MAX_WORDS-1];
  int phase_count;
  int phase_reset [MAX_PHASES];
  int phase_in    [MAX_PHASES];
  int phase_out   [MAX_PHASES];
  string case_name;
  int phase;

  // source state
  int  source_total;
  int  source_index;
  bit  source_hold;
  bit  source_random;
  int  source_pace;
  int  source_gap;

  // sink state
  int  sink_mode;
  int  sink_total;
  int  sink_index;
  bit  sink_random;
  int  sink_left;
  int  long_stalls;
  int  diff_count;
  int  frame_offset;
  int  status_count;
  bit  pixel_timing;
  longint last_pixel_cycle;
  longint interval_sum;
  longint interval_count;

  // core side bookkeeping
  bit  core_reset_done;
  int  core_low_edges;
  int  core_high_edges;
  bit  fin_ready_seen;
  bit  fout_held;
  logic [130:0] fout_held_word;
  longint cycle_count;
  longint progress_count;
  longint progress_limit;
  int  frames_opened;
  int  statuses_sent;
  int  early_words;
  bit  failed;

  // axi state
  logic [76:0]  aw_queue [$];
  logic [576:0] w_queue [$];
  int  aw_lossy;
  int  w_lossy;
  bit  aw_hold;
  bit  w_hold;
  bit  aw_first;
  bit  w_first;
  bit  axs_aw_held;
  bit  axs_w_held;
  logic [76:0]  axs_aw_held_word;
  logic [576:0] axs_w_held_word;
  int  axi_valid_pct;
  int  axi_ready_pct;
  bit  axi_stop;
  bit  axi_full_rate;
  int  axi_full_cycles;
  int  aw_sent;
  int  w_sent;
  int  aw_received;
  int  w_received;
  int  aw_lost;
  int  w_lost;
  longint fabric_cycles;
  bit  fabric_reset_done;
  int  fabric_low_edges;
  int  fabric_high_edges;
  bit  fabric_ready_pending;
  bit  axn_awready_seen;
  bit  axn_wready_seen;

  // reset requests served by the axi process
  int  request_kind;
  int  request_channel;
  int  request_phase;
  bit  request_late;
  bit  pulse_busy;
  int  fabric_plan;
  int  fabric_plan_gap;
  int  pulse_kind;
  realtime pulse_offset;
  int  pulses_done;
  int  edge_kind;
  realtime edge_offset;

  // reset windows and the lossless axi scoreboard
  bit  source_free;
  bit  axi_source_free;
  bit  axi_exact;
  int  core_window;
  int  fabric_window;
  int  core_falls;
  int  fabric_falls;
  int  core_fall_phase;
  int  fabric_fall_phase;
  int  fin_last_edge;
  int  fin_first_edge;
  int  axn_last_edge [2];
  int  axn_first_edge [2];
  int  core_rounds;
  int  fabric_rounds;
  int  fin_open_rounds;
  int  axn_open_rounds [2];
  int  reset_misses;
  int  fin_taken;
  int  axn_taken [2];
  logic [576:0] exact_words [2][$];
  int  exact_numbers [2][$];
  string exact_notes [2][$];
  int  exact_checked [2];
  int  exact_lost [2];

  // clocks, fabric started at an odd offset so that its edges drift against the core's
  initial begin
    core_clk = 1'b0;
    period_ns = 0.9259;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9259;
    end
    core_half = $rtoi(period_ns * 500.0 + 0.5) * 1ps;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    fabric_half = 625ps;
    #(317ps);
    forever begin
      #(fabric_half);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      fabric_high_edges++;
      fabric_low_edges = 0;
    end
  end

  function automatic string hex_word(logic [130:0] word);
    return $sformatf("%01h_%032h", word[130:128], word[127:0]);
  endfunction

  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s", message);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic string where_now();
    return $sformatf("case %s phase %0d", case_name, phase);
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic int pick_stall();
    int unsigned roll;
    roll = $urandom % 100;
    if (roll < 50) return pick(1, 3);
    if (roll < 80) return pick(4, 60);
    if (roll < 94) return pick(150, 900);
    if (roll < 98 || long_stalls >= 3) return pick(900, 2500);

    // a few stalls long enough to back the whole chain up to fin_ready
    long_stalls++;
    return pick(3000, 8000);
  endfunction

  function automatic int pick_run();
    int unsigned roll;
    roll = $urandom % 100;
    if (roll < 40) return pick(1, 4);
    if (roll < 75) return pick(5, 300);
    return pick(300, 2000);
  endfunction

  function automatic int pick_gap();
    int unsigned roll;
    roll = $urandom % 100;
    if (roll < 70) return 0;
    if (roll < 90) return pick(1, 4);
    if (roll < 98) return pick(5, 160);
    return pick(160, 700);
  endfunction

  // data lines of a case file, or -1 when it is missing
  function automatic int count_words(string path);
    int fd;
    int words;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    words = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() > 0 && (text[0] inside {["0":"9"], ["a":"f"], ["A":"F"]})) words++;
    end
    $fclose(fd);
    return words;
  endfunction

  task automatic read_words(string file, int expected_words);
    string path;
    int words;
    path = $sformatf("%s/trunk/%s/%s", case_dir, case_name, file);
    words = count_words(path);
    if (words < 0) fail($sformatf("%s: missing %s", where_now(), path));
    if (words != expected_words) fail($sformatf("%s: %s holds %0d words, count.hex gives %0d", where_now(), path, words, expected_words));
  endtask

  // case files
  task automatic load_case(string name);
    string path;
    case_name = name;
    phase = 0;
    path = $sformatf("%s/trunk/%s/count.hex", case_dir, name);
    if (count_words(path) < 1) fail($sformatf("case %s: missing or empty %s", name, path));
    for (int i = 0; i <= 4 * MAX_PHASES; i++) count_mem[i] = '1;
    $readmemh(path, count_mem);
    phase_count = int'(count_mem[0]);
    if (phase_count < 1 || phase_count > MAX_PHASES) begin
      fail($sformatf("case %s: count.hex gives %0d phases", name, phase_count));
    end
    for (int p = 0; p < phase_count; p++) begin
      phase_reset[p] = int'(count_mem[1 + 4 * p]);
      phase_in[p] = int'(count_mem[3 + 4 * p]);
      phase_out[p] = int'(count_mem[4 + 4 * p]);
      if (phase_reset[p] > 1 || count_mem[2 + 4 * p] != 0 || phase_in[p] > MAX_WORDS || phase_out[p] > MAX_WORDS) begin
        fail($sformatf("case %s: count.hex phase %0d out of range", name, p));
      end
    end
  endtask

  task automatic load_phase(int p);
    string path;
    phase = p;
    if (phase_in[p] > 0) begin
      read_words($sformatf("in_%0d.hex", p), phase_in[p]);
      path = $sformatf("%s/trunk/%s/in_%0d.hex", case_dir, case_name, p);
      $readmemh(path, in_mem);
    end
    if (phase_out[p] > 0) begin
      read_words($sformatf("out_%0d.hex", p), phase_out[p]);
      path = $sformatf("%s/trunk/%s/out_%0d.hex", case_dir, case_name, p);
      $readmemh(path, out_mem);
    end
  endtask

  // the longest line in the phase sets how long the chain may take to fill
  task automatic set_progress_limit(int p);
    int run;
    int width;
    run = 0;
    width = 3;
    for (int i = 0; i < phase_in[p]; i++) begin
      if (!in_mem[i][130]) begin
        if (in_mem[i][128]) run = 0;
        run++;
        if (in_mem[i][129]) begin
          if (run > width) width = run;
          run = 0;
        end
      end
    end
    if (run > width) width = run;
    if (width > 240) width = 240;
    progress_limit = longint'(TILES * (2 * width + 4) + 64) * SLOT_CYCLES;
  endtask

  task automatic arm_source(int count);
    source_total = count;
    source_index = 0;
    source_hold = 1'b0;
    source_gap = 0;
  endtask

  // frame numbers of a phase replayed without a core reset follow on from the frames before
  task automatic arm_sink(int mode, int count, int offset);
    sink_mode = mode;
    sink_total = count;
    sink_index = 0;
    diff_count = 0;
    frame_offset = offset;
    last_pixel_cycle = -1;
  endtask

  // checks, drive and transfers of one core cycle
  task automatic cycle();
    logic [130:0] word;
    @(negedge core_clk);
    cycle_count++;
    if (cycle_count > CYCLE_LIMIT) fail($sformatf("%s: watchdog, run exceeds %0d cycles", where_now(), CYCLE_LIMIT));

    if (core_reset_done && $isunknown({fin_ready, fout_valid, fout_frame, fout_line, fout_packet})) begin
      fail($sformatf("%s: unknown value on fin_ready, fout_valid or sideband at cycle %0d", where_now(), cycle_count));
    end
    if (!core_rst_n && core_low_edges >= 3 && (fin_ready || fout_valid)) begin
      fail($sformatf("%s: fin_ready %0b fout_valid %0b %0d cycles into a core reset", where_now(), fin_ready, fout_valid, core_low_edges));
    end
    if (core_rst_n && fin_ready) fin_ready_seen = 1'b1;
    if (core_rst_n && !fin_ready_seen && core_high_edges >= 24) begin
      fail($sformatf("%s: fin_ready still low 24 cycles after core reset", where_now()));
    end
    word = {fout_packet, fout_line, fout_frame, fout_data};
    if (core_rst_n && fout_held && (!fout_valid || word !== fout_held_word)) begin
      fail($sformatf("%s: fout changed while stalled at output %0d: held %s, now valid %0b %s",
                     where_now(), sink_index, hex_word(fout_held_word), fout_valid, hex_word(word)));
    end
    if (core_rst_n && sink_mode != SINK_DROP && fout_valid && sink_index >= sink_total) begin
      fail($sformatf("%s: unexpected output after all %0d expected: %s", where_now(), sink_total, hex_word(word)));
    end

    // fabric resets alone in every phase of a transfer on both channels, one after another
    if (fabric_plan > 0 && !pulse_busy && request_kind == 0) begin
      if (fabric_plan_gap > 0) begin
        fabric_plan_gap--;
      end else begin
        fabric_plan--;
        request_channel = fabric_plan / 8;
        request_phase = 1 + (fabric_plan / 2) % 4;
        request_late = 1'(fabric_plan % 2);
        request_kind = RESET_FABRIC;
        fabric_plan_gap = pick(20, 60);
      end
    end

    // source
    if (!core_rst_n && !source_free) begin
      fin_valid = 1'b0;
      source_hold = 1'b0;
    end else if (!source_hold) begin
      fin_valid = 1'b0;
      if (source_index < source_total) begin
        if (source_gap > 0) begin
          source_gap--;
        end else begin
          fin_valid = 1'b1;
          {fin_packet, fin_line, fin_frame, fin_data} = in_mem[source_index];
          if (source_random) source_gap = pick_gap();
          else if (!fin_packet) source_gap = source_pace;
        end
      end
    end

    // sink
    if (sink_random) begin
      if (sink_left == 0) begin
        fout_ready = ~fout_ready;
        sink_left = fout_ready ? pick_run() : pick_stall();
      end
      sink_left--;
    end else begin
      fout_ready = 1'b1;
    end

    // transfers at the coming edge
    if (core_rst_n && fout_ready && (fin_valid || sink_index < sink_total)) progress_count++;
    // a fifth frame may not open before the oldest status word has left; a few of its words
    // may wait in the input registers in front of the sequencer
    if (core_rst_n && fin_valid && fin_ready && !fin_packet) begin
      if (fin_frame) frames_opened++;
      early_words = (frames_opened - statuses_sent > 4) ? early_words + 1 : 0;
      if (early_words > 4) begin
        fail($sformatf("%s: %0d words of a fifth frame taken before the oldest status word left", where_now(), early_words));
      end
    end
    if ((core_rst_n || source_free) && fin_valid && fin_ready) begin
      source_index++;
      source_hold = 1'b0;
      progress_count = 0;
    end else begin
      source_hold = fin_valid;
    end
    if (core_rst_n && fout_valid && fout_ready) begin
      progress_count = 0;
      if (fout_packet) statuses_sent++;
      take_output(word);
    end
    fout_held = core_rst_n && fout_valid && !fout_ready;
    fout_held_word = word;
    if (progress_count > progress_limit) begin
      fail($sformatf("%s: watchdog, no transfer for %0d cycles (input %0d of %0d, output %0d of %0d)",
                     where_now(), progress_limit, source_index, source_total, sink_index, sink_total));
    end
  endtask

  task automatic take_output(logic [130:0] word);
    logic [130:0] expected;
    if (sink_mode == SINK_DROP) return;
    if (sink_index >= sink_total) fail($sformatf("%s: unexpected output %s", where_now(), hex_word(word)));
    expected = out_mem[sink_index];
    if (expected[130]) begin
      expected[31:0] = expected[31:0] + 32'(frame_offset);
      status_count++;
    end
    if (word !== expected) begin
      if (sink_mode == SINK_COUNT_DIFF && !expected[130] && word[130:128] === expected[130:128]) begin
        diff_count++;
      end else begin
        fail($sformatf("%s: output word %0d expected %s actual %s", where_now(), sink_index, hex_word(expected), hex_word(word)));
      end
    end

    // pixel spacing counts only gaps between two pixels of one frame, which leaves out the fill
    // before each frame's first pixel, the status words and any bubble between frames
    if (!word[130]) begin
      if (pixel_timing && !word[128] && last_pixel_cycle >= 0) begin
        interval_sum += cycle_count - last_pixel_cycle;
        interval_count++;
      end
      last_pixel_cycle = cycle_count;
    end
    sink_index++;
  endtask

  // a reset edge exactly on a clock edge would leave the edge counts to scheduling order
  task automatic clear_of_edges();
    longint now_ps;
    longint core_ps;
    longint core_phase;
    longint fabric_phase;
    core_ps = longint'($rtoi(core_half / 1ps));
    for (int step = 0; step < 100; step++) begin
      now_ps = longint'($rtoi($realtime / 1ps + 0.5));
      core_phase = now_ps % core_ps;
      fabric_phase = (now_ps + 1250 - 317) % 625;
      if (core_phase >= 3 && core_phase <= core_ps - 3 && fabric_phase >= 3 && fabric_phase <= 622) break;
      #(4ps);
    end
  endtask

  // a reset falls at a random point of a cycle and stays low for exactly the minimum
  task automatic reset_pulse();
    int kind;
    kind = pulse_kind;
    #(pulse_offset);
    clear_of_edges();
    if (kind & RESET_FABRIC) begin
      fabric_rst_n = 1'b0;
      fabric_fall();
      aw_lossy = aw_queue.size();
      w_lossy = w_queue.size();
    end
    if (kind & RESET_CORE) begin
      core_rst_n = 1'b0;
      core_fall();
      status_count = 0;
      frames_opened = 0;
      statuses_sent = 0;
      early_words = 0;
    end
    fork
      begin
        if (kind & RESET_FABRIC) begin
          #(2 * FABRIC_RESET_CYCLES * fabric_half);
          fabric_end();
          fabric_rst_n = 1'b1;
          fabric_window = WINDOW_RISEN;
        end
      end
      begin
        if (kind & RESET_CORE) begin
          #(2 * CORE_RESET_CYCLES * core_half);
          fin_ready_seen = 1'b0;
          core_rst_n = 1'b1;
          core_window = WINDOW_RISEN;
        end
      end
    join
    pulses_done++;
    pulse_busy = 1'b0;
  endtask

  // a window opens at each fall, which is placed by its time after the last rising clock edge;
  // the low and high edge counts then give the edges since the fall and since the rise
  task automatic core_fall();
    core_falls++;
    core_window = WINDOW_LOW;
    core_fall_phase = int'(($rtoi($realtime / 1ps + 0.5) - $rtoi(core_half / 1ps)) % (2 * $rtoi(core_half / 1ps)));
    fin_last_edge = 0;
    fin_first_edge = 0;
  endtask

  task automatic fabric_fall();
    fabric_falls++;
    fabric_window = WINDOW_LOW;
    fabric_fall_phase = int'(($rtoi($realtime / 1ps + 0.5) - 317 - 625) % 1250);
    axn_last_edge = '{0, 0};
    axn_first_edge = '{0, 0};
  endtask

  // transfers in flight when the fabric reset fell are lost, and the slices hold none once it ends
  task automatic fabric_end();
    aw_lost += aw_queue.size();
    w_lost += w_queue.size();
    aw_queue.delete();
    w_queue.delete();
    aw_lossy = 0;
    w_lossy = 0;
    fabric_ready_pending = 1'b1;
    axn_awready_seen = 1'b0;
    axn_wready_seen = 1'b0;
  endtask

  task automatic start_pulse(int kind, realtime offset);
    pulse_busy = 1'b1;
    pulse_kind = kind;
    pulse_offset = offset;
    fork
      reset_pulse();
    join_none
  endtask

  task automatic core_reset_now();
    start_pulse(RESET_CORE, pick(5, 2 * $rtoi(core_half / 1ps) - 5) * 1ps);
    while (core_rst_n) cycle();
  endtask

  task automatic wait_pulses();
    while (pulse_busy || request_kind != 0) cycle();
  endtask

  // axi payloads
  function automatic logic [76:0] random_aw();
    logic [95:0] bits;
    for (int i = 0; i < 3; i++) bits[32 * i +: 32] = $urandom;
    return bits[76:0];
  endfunction

  function automatic logic [576:0] random_w();
    logic [607:0] bits;
    for (int i = 0; i < 19; i++) bits[32 * i +: 32] = $urandom;
    return bits[576:0];
  endfunction

  function automatic logic [76:0] axn_aw_word();
    return {axn_awid, axn_awaddr, axn_awlen, axn_awsize, axn_awburst, axn_awlock, axn_awcache, axn_awprot, axn_awqos, axn_awregion};
  endfunction

  function automatic logic [76:0] axs_aw_word();
    return {axs_awid, axs_awaddr, axs_awlen, axs_awsize, axs_awburst, axs_awlock, axs_awcache, axs_awprot, axs_awqos, axs_awregion};
  endfunction

  function automatic logic [576:0] axs_w_word();
    return {axs_wdata, axs_wstrb, axs_wlast};
  endfunction

  function automatic bit phase_seen(int channel, int which);
    logic in_valid;
    logic in_ready;
    logic out_valid;
    logic out_ready;
    if (channel == CHANNEL_AW) begin
      in_valid = axn_awvalid;
      in_ready = axn_awready;
      out_valid = axs_awvalid;
      out_ready = axs_awready;
    end else begin
      in_valid = axn_wvalid;
      in_ready = axn_wready;
      out_valid = axs_wvalid;
      out_ready = axs_wready;
    end
    case (which)
      1: return in_valid && !in_ready;
      2: return in_valid && in_ready;
      3: return out_valid && !out_ready;
      default: return out_valid && out_ready;
    endcase
  endfunction

  // checks, random traffic and scoreboard of one fabric cycle
  task automatic axi_cycle();
    logic [76:0] aw_word;
    logic [576:0] w_word;
    @(negedge fabric_clk);
    fabric_cycles++;

    if (fabric_reset_done && $isunknown({axn_awready, axn_wready, axs_awvalid, axs_wvalid})) begin
      fail($sformatf("unknown value on axn ready or axs valid at fabric cycle %0d", fabric_cycles));
    end
    if (!fabric_rst_n && fabric_low_edges >= 3 && (axn_awready || axn_wready || axs_awvalid || axs_wvalid)) begin
      fail($sformatf("axn_awready %0b axn_wready %0b axs_awvalid %0b axs_wvalid %0b %0d cycles into a fabric reset",
                     axn_awready, axn_wready, axs_awvalid, axs_wvalid, fabric_low_edges));
    end
    if (fabric_rst_n && fabric_ready_pending) begin
      if (axn_awready) axn_awready_seen = 1'b1;
      if (axn_wready) axn_wready_seen = 1'b1;
      if (axn_awready_seen && axn_wready_seen) fabric_ready_pending = 1'b0;
      else if (fabric_high_edges >= 4) fail("axn ready still low 4 cycles after fabric reset");
    end
    aw_word = axs_aw_word();
    w_word = axs_w_word();
    if (fabric_rst_n && axs_aw_held && (!axs_awvalid || aw_word !== axs_aw_held_word)) begin
      fail($sformatf("axs AW changed while stalled after %0d transfers", aw_received));
    end
    if (fabric_rst_n && axs_w_held && (!axs_wvalid || w_word !== axs_w_held_word)) begin
      fail($sformatf("axs W changed while stalled after %0d transfers", w_received));
    end

    // sources
    if (!fabric_rst_n && !axi_source_free) begin
      axn_awvalid = 1'b0;
      axn_wvalid = 1'b0;
      aw_hold = 1'b0;
      w_hold = 1'b0;
      aw_first = 1'b1;
      w_first = 1'b1;
    end else begin
      if (!aw_hold) begin
        axn_awvalid = 1'b0;
        if (!axi_stop && (aw_first || axi_full_rate || ($urandom % 100) < axi_valid_pct)) begin
          axn_awvalid = 1'b1;
          {axn_awid, axn_awaddr, axn_awlen, axn_awsize, axn_awburst, axn_awlock, axn_awcache, axn_awprot, axn_awqos, axn_awregion} = random_aw();
        end
      end
      if (!w_hold) begin
        axn_wvalid = 1'b0;
        if (!axi_stop && (w_first || axi_full_rate || ($urandom % 100) < axi_valid_pct)) begin
          axn_wvalid = 1'b1;
          {axn_wdata, axn_wstrb, axn_wlast} = random_w();
        end
      end
      aw_first = 1'b0;
      w_first = 1'b0;
    end

    // sinks
    axs_awready = axi_stop || axi_full_rate || ($urandom % 100) < axi_ready_pct;
    axs_wready = axi_stop || axi_full_rate || ($urandom % 100) < axi_ready_pct;

    // at full rate both slices take and give a transfer every cycle after the first few
    if (axi_full_rate) begin
      axi_full_cycles++;
      if (axi_full_cycles > 4 && fabric_rst_n && !(axn_awready && axn_wready && axs_awvalid && axs_wvalid)) begin
        fail($sformatf("axi slices below one transfer per cycle at full rate, cycle %0d", axi_full_cycles));
      end
    end

    // reset request, fired in the chosen phase of a transfer before or after its edge
    if (request_kind != 0 && !pulse_busy && fabric_rst_n && core_rst_n && phase_seen(request_channel, request_phase)) begin
      start_pulse(request_kind, (request_late ? pick(640, 1240) : pick(10, 610)) * 1ps);
      request_kind = 0;
    end

    // transfers at the coming edge
    if (axn_awvalid && axn_awready) begin
      aw_queue.push_back(axn_aw_word());
      aw_sent++;
      aw_hold = 1'b0;
    end else begin
      aw_hold = axn_awvalid;
    end
    if (axn_wvalid && axn_wready) begin
      w_queue.push_back({axn_wdata, axn_wstrb, axn_wlast});
      w_sent++;
      w_hold = 1'b0;
    end else begin
      w_hold = axn_wvalid;
    end
    if (axs_awvalid && axs_awready) begin
      while (aw_lossy > 0 && aw_queue.size() > 0 && aw_queue[0] !== aw_word) begin
        void'(aw_queue.pop_front());
        aw_lossy--;
        aw_lost++;
      end
      if (aw_queue.size() == 0) fail($sformatf("axs AW transfer %0d with none outstanding", aw_received));
      if (aw_queue[0] !== aw_word) fail($sformatf("axs AW transfer %0d expected %h actual %h", aw_received, aw_queue[0], aw_word));
      void'(aw_queue.pop_front());
      if (aw_lossy > 0) aw_lossy--;
      aw_received++;
    end
    if (axs_wvalid && axs_wready) begin
      while (w_lossy > 0 && w_queue.size() > 0 && w_queue[0] !== w_word) begin
        void'(w_queue.pop_front());
        w_lossy--;
        w_lost++;
      end
      if (w_queue.size() == 0) fail($sformatf("axs W transfer %0d with none outstanding", w_received));
      if (w_queue[0] !== w_word) fail($sformatf("axs W transfer %0d expected %h actual %h", w_received, w_queue[0], w_word));
      void'(w_queue.pop_front());
      if (w_lossy > 0) w_lossy--;
      w_received++;
    end
    axs_aw_held = fabric_rst_n && axs_awvalid && !axs_awready;
    axs_w_held = fabric_rst_n && axs_wvalid && !axs_wready;
    axs_aw_held_word = aw_word;
    axs_w_held_word = w_word;
  endtask

  initial begin : axi_process
    wait (fabric_reset_done);
    forever axi_cycle();
  end

  // misses around resets are listed as they occur and fail the run at its end
  task automatic reset_miss(string message);
    reset_misses++;
    $display("reset miss: %s", message);
  endtask

  function automatic string channel_name(int channel);
    if (channel == CHANNEL_AW) return "AW";
    return "W";
  endfunction

  function automatic string ready_name(int channel);
    if (channel == CHANNEL_AW) return "axn_awready";
    return "axn_wready";
  endfunction

  function automatic bit core_edge_closed();
    if (core_window == WINDOW_LOW) return core_low_edges + 1 >= READY_LOW_EDGE;
    if (core_window == WINDOW_RISEN) return core_high_edges + 1 < CORE_READY_EDGE;
    return 1'b0;
  endfunction

  function automatic bit fabric_edge_closed();
    if (fabric_window == WINDOW_LOW) return fabric_low_edges + 1 >= READY_LOW_EDGE;
    if (fabric_window == WINDOW_RISEN) return fabric_high_edges + 1 < FABRIC_READY_EDGE;
    return 1'b0;
  endfunction

  // the coming edge, from the last fall while the reset is low and from the rise after it
  function automatic string core_edge_name();
    if (core_window == WINDOW_LOW) return $sformatf("core_clk edge %0d after fall %0d of core_rst_n", core_low_edges + 1, core_falls);
    if (core_window == WINDOW_RISEN) return $sformatf("core_clk edge %0d after rise %0d of core_rst_n", core_high_edges + 1, core_falls);
    return $sformatf("core cycle %0d", cycle_count);
  endfunction

  function automatic string fabric_edge_name();
    if (fabric_window == WINDOW_LOW) return $sformatf("fabric_clk edge %0d after fall %0d of fabric_rst_n", fabric_low_edges + 1, fabric_falls);
    if (fabric_window == WINDOW_RISEN) return $sformatf("fabric_clk edge %0d after rise %0d of fabric_rst_n", fabric_high_edges + 1, fabric_falls);
    return $sformatf("fabric cycle %0d", fabric_cycles);
  endfunction

  task automatic note_fin_transfer();
    if (core_edge_closed()) begin
      reset_miss($sformatf("fin transfer %0d taken at %s, where fin_ready must be low", fin_taken, core_edge_name()));
    end
    fin_taken++;
    if (core_window == WINDOW_LOW) fin_last_edge = core_low_edges + 1;
    if (core_window == WINDOW_RISEN && fin_first_edge == 0) fin_first_edge = core_high_edges + 1;
  endtask

  task automatic note_axn_transfer(int channel, logic [576:0] word);
    int number;
    number = axn_taken[channel];
    axn_taken[channel]++;
    if (fabric_edge_closed()) begin
      reset_miss($sformatf("axn %s transfer %0d taken at %s, where %s must be low",
                           channel_name(channel), number, fabric_edge_name(), ready_name(channel)));
    end
    if (fabric_window == WINDOW_LOW) axn_last_edge[channel] = fabric_low_edges + 1;
    if (fabric_window == WINDOW_RISEN && axn_first_edge[channel] == 0) axn_first_edge[channel] = fabric_high_edges + 1;
    if (axi_exact) begin
      exact_words[channel].push_back(word);
      exact_numbers[channel].push_back(number);
      exact_notes[channel].push_back(fabric_edge_name());
    end
  endtask

  // handshakes are sampled just before each rising edge, where the edge counts still
  // stand at the edge before; the resets keep clear of the clock edges by more than that
  task automatic watch_core();
    forever begin
      @(negedge core_clk);
      #(core_half - 1ps);
      if (fin_valid && fin_ready) note_fin_transfer();
    end
  endtask

  task automatic watch_fabric();
    forever begin
      @(negedge fabric_clk);
      #(fabric_half - 1ps);
      if (axs_awvalid && axs_awready) exact_give(CHANNEL_AW, 577'(axs_aw_word()));
      if (axs_wvalid && axs_wready) exact_give(CHANNEL_W, axs_w_word());
      if (axn_awvalid && axn_awready) note_axn_transfer(CHANNEL_AW, 577'(axn_aw_word()));
      if (axn_wvalid && axn_wready) note_axn_transfer(CHANNEL_W, {axn_wdata, axn_wstrb, axn_wlast});
    end
  endtask

  // every transfer that axn took leaves on axs once and in order, resets or not
  task automatic exact_give(int channel, logic [576:0] word);
    int found;
    int next_number;
    found = -1;
    for (int i = 0; i < exact_words[channel].size() && found < 0; i++) begin
      if (exact_words[channel][i] === word) found = i;
    end
    if (found < 0) begin
      reset_miss($sformatf("axs %s gave a transfer that axn never took or that has already left: %h",
                           channel_name(channel), word));
      return;
    end
    next_number = exact_numbers[channel][found];
    for (int i = 0; i < found; i++) begin
      reset_miss($sformatf("axn %s transfer %0d, taken at %s, is lost: axs %s gave transfer %0d in its place",
                           channel_name(channel), exact_numbers[channel][0], exact_notes[channel][0],
                           channel_name(channel), next_number));
      void'(exact_words[channel].pop_front());
      void'(exact_numbers[channel].pop_front());
      void'(exact_notes[channel].pop_front());
      exact_lost[channel]++;
    end
    void'(exact_words[channel].pop_front());
    void'(exact_numbers[channel].pop_front());
    void'(exact_notes[channel].pop_front());
    exact_checked[channel]++;
  endtask

  // every transfer taken must come out once traffic stops
  task automatic axi_drain();
    axi_stop = 1'b1;
    repeat (400) begin
      cycle();
      if (aw_queue.size() == 0 && w_queue.size() == 0 && !axs_awvalid && !axs_wvalid && !aw_hold && !w_hold) break;
    end
    if (aw_queue.size() != 0 || w_queue.size() != 0) begin
      fail($sformatf("axi: %0d AW and %0d W transfers never left the slices", aw_queue.size(), w_queue.size()));
    end
    if (aw_received < 20 || w_received < 20) begin
      fail($sformatf("axi: only %0d AW and %0d W transfers checked", aw_received, w_received));
    end
    $display("axi: %0d AW and %0d W transfers checked, %0d and %0d lost to fabric resets", aw_received, w_received, aw_lost, w_lost);
  endtask

  // sequencing
  task automatic wait_stream();
    while (source_index < source_total || sink_index < sink_total) cycle();
    repeat (32) cycle();
  endtask

  task automatic run_phase(int p, int mode);
    load_phase(p);
    set_progress_limit(p);
    if (phase_reset[p] != 0) begin
      repeat (1500) cycle();
      arm_sink(SINK_DROP, 0, 0);
      arm_source(0);
      core_reset_now();
    end
    arm_sink(mode, phase_out[p], 0);
    arm_source(phase_in[p]);
    wait_stream();
  endtask

  // frame number of a phase's first status word in the case file
  function automatic int first_frame_number(int p);
    for (int i = 0; i < phase_out[p]; i++) begin
      if (out_mem[i][130]) return int'(out_mem[i][31:0]);
    end
    return 0;
  endfunction

  task automatic run_case(string name);
    load_case(name);
    core_reset_now();
    for (int p = 0; p < phase_count; p++) run_phase(p, SINK_CHECK);
    $display("case %s: %0d phases pass at cycle %0d", name, phase_count, cycle_count);
  endtask

  // tests
  task automatic test_workload();
    longint start_cycle;
    load_case("k_workload");
    core_reset_now();
    start_cycle = cycle_count;
    pixel_timing = 1'b1;
    for (int p = 0; p < phase_count; p++) run_phase(p, SINK_CHECK);
    pixel_timing = 1'b0;
    if (interval_count == 0) fail("case k_workload: no pixel interval measured");
    $display("FIGURE mac_lanes %0d", MAC_LANES);
    $display("FIGURE pixel_cycles %0.2f", real'(interval_sum) / real'(interval_count));
    $display("FIGURE cycles %0d", cycle_count - start_cycle);

    // one pixel a slot in steady state
    if (interval_sum > interval_count * SLOT_CYCLES) begin
      fail($sformatf("case k_workload: pixels %0.2f cycles apart on average, a slot is %0d cycles",
                     real'(interval_sum) / real'(interval_count), SLOT_CYCLES));
    end
  endtask

  // the case's first frame is sent again behind it, so that a fifth frame meets the
  // sequencer's four-frame queue, which the case alone never fills
  task automatic test_stalls();
    int last;
    int words_in;
    int words_out;
    int frames;
    int extra;
    logic [130:0] word;
    source_random = 1'b1;
    sink_random = 1'b1;
    load_case("k_workload");
    core_reset_now();
    last = phase_count - 1;
    for (int p = 0; p < last; p++) run_phase(p, SINK_CHECK);
    load_phase(last);
    set_progress_limit(last);
    frames = 0;
    for (int i = 0; i < phase_out[last]; i++) frames += int'(out_mem[i][130]);
    words_in = phase_in[last];
    extra = 0;
    for (int i = 0; i < phase_in[last] && words_in < MAX_WORDS; i++) begin
      if (!in_mem[i][130]) begin
        if (in_mem[i][128]) extra++;
        if (extra > 1) break;
        in_mem[words_in++] = in_mem[i];
      end
    end
    words_out = phase_out[last];
    extra = 0;
    for (int i = 0; i < phase_out[last] && extra < 1 && words_out < MAX_WORDS; i++) begin
      word = out_mem[i];
      if (word[130]) begin
        word[31:0] = word[31:0] + 32'(frames);
        extra++;
      end
      out_mem[words_out++] = word;
    end
    if (frames < 1 || words_in >= MAX_WORDS || words_out >= MAX_WORDS) fail("case k_workload: cannot send a frame again");
    arm_sink(SINK_CHECK, words_out, 0);
    arm_source(words_in);
    wait_stream();
    $display("case k_workload: %0d frames and one again with stalls pass at cycle %0d", frames, cycle_count);
    source_random = 1'b0;
    sink_random = 1'b0;
  endtask

  task automatic test_config();
    run_case("k_single");
    run_case("k_bringup");

    // pixels come a little slower than one a slot, so that tiles 0 to 6 open the second frame
    // while the first one's flush is still due and then wait for input; with a margin much
    // above 40 cycles the later tiles end that flush before the second frame reaches them
    source_pace = SLOT_CYCLES + 40;
    run_case("k_identity");
    source_pace = 0;
    for (int p = 0; p < phase_count; p++) begin
      int o;
      load_phase(p);
      o = 0;
      for (int i = 0; i < phase_in[p]; i++) begin
        if (!in_mem[i][130]) begin
          while (o < phase_out[p] && out_mem[o][130]) o++;
          if (o >= phase_out[p] || in_mem[i][127:0] !== out_mem[o][127:0]) begin
            fail($sformatf("%s: identity case file differs from its input at pixel word %0d", where_now(), i));
          end
          o++;
        end
      end
    end
  endtask

  task automatic test_malformed();
    run_case("k_malformed");
    run_case("k_packet_in_frame");
    run_case("k_close_by_packet");
    run_case("k_flags");
  endtask

  task automatic test_geometry();
    run_case("k_geometry");
  endtask

  // core reset in mid-traffic of the case's last phase, then that phase again from the start
  task automatic core_reset_in_traffic(int round, int kind, int channel, int which, bit late, longint span);
    int last;
    longint trigger;
    last = phase_count - 1;
    load_phase(last);
    set_progress_limit(last);
    arm_sink(SINK_CHECK, phase_out[last], status_count - first_frame_number(last));
    arm_source(phase_in[last]);
    // the reset falls while the input streams, while the output streams, or at any time of the phase
    if (round == 0 || round >= 3) begin
      trigger = longint'(pick(1, phase_in[last]));
      while (source_index < trigger && source_index < source_total) cycle();
      trigger = cycle_count;
    end else if (round == 1) begin
      trigger = longint'(pick(1, phase_out[last] - 1));
      while (sink_index < trigger) cycle();
      trigger = cycle_count;
    end else begin
      trigger = cycle_count + longint'(pick(1, int'(span) * 9 / 10));
      while (cycle_count < trigger && (source_index < source_total || sink_index < sink_total)) cycle();
    end
    request_channel = channel;
    request_phase = which;
    request_late = late;
    request_kind = kind;
    while (core_rst_n) begin
      cycle();
      if (request_kind != 0 && cycle_count > trigger + 20000) fail("axi transfer phase for the reset never seen");
    end
    $display("case %s: reset %0d at cycle %0d in axi phase %0d of channel %0d, input %0d, output %0d",
             case_name, kind, cycle_count, which, channel, source_index, sink_index);

    // outputs in flight are lost, and the phase is offered again in the first cycle after the reset
    arm_sink(SINK_CHECK, phase_out[last], 0);
    arm_source(phase_in[last]);
    wait_stream();
    wait_pulses();
    $display("case %s: phase %0d passes after the reset at cycle %0d", case_name, last, cycle_count);
  endtask

  task automatic test_resets();
    int last;
    longint start_cycle;
    longint span;
    load_case("k_reset_params");
    core_reset_now();

    // the fabric resets fall while phase 0 streams, and the trunk must not see them
    fabric_plan = 16;
    fabric_plan_gap = 100;
    for (int p = 0; p < phase_count; p++) begin
      start_cycle = cycle_count;
      run_phase(p, SINK_CHECK);
      span = cycle_count - start_cycle;
      if (p == 0 && (fabric_plan > 0 || pulse_busy)) fail($sformatf("case k_reset_params: %0d fabric resets not applied during phase 0", fabric_plan));
    end
    last = phase_count - 1;
    $display("case k_reset_params: %0d phases pass at cycle %0d, 16 fabric resets during phase 0", phase_count, cycle_count);

    // core resets alone and both together, each at a random point of the phase
    for (int round = 0; round < 5; round++) begin
      core_reset_in_traffic(round, round < 4 ? RESET_CORE : RESET_BOTH, round % 2, 1 + round % 4, 1'(round / 2 % 2), span);
    end
  endtask

  task automatic test_axi();
    int segment;
    fork
      begin
        run_case("k_single");
      end
      begin
        for (int part = 0; part < 24; part++) begin
          segment = part % 6;
          axi_full_rate = 1'b0;
          case (segment)
            0: begin axi_valid_pct = 100; axi_ready_pct = 100; end
            1: begin axi_valid_pct = 90;  axi_ready_pct = 10;  end
            2: begin axi_valid_pct = 10;  axi_ready_pct = 90;  end
            3: begin axi_valid_pct = 50;  axi_ready_pct = 50;  end
            4: begin axi_full_cycles = 0; axi_full_rate = 1'b1; end
            default: begin axi_valid_pct = pick(1, 100); axi_ready_pct = pick(1, 100); end
          endcase
          repeat (pick(100, 400)) @(negedge fabric_clk);
        end
        axi_full_rate = 1'b0;
        axi_valid_pct = 40;
        axi_ready_pct = 70;
      end
    join
  endtask

  // a reset falls a set time after a rising edge of its clock and stays low for the minimum
  // length; the rising edge is reached through the falling one, because in Verilator a process
  // that waits for a rising clock edge slows every run of the bench by about 7%
  task automatic edge_pulse();
    if (edge_kind == RESET_CORE) begin
      @(negedge core_clk);
      #(core_half);
    end else begin
      @(negedge fabric_clk);
      #(fabric_half);
    end
    start_pulse(edge_kind, edge_offset);
  endtask

  task automatic reset_at_edge(int kind, int offset_ps);
    edge_kind = kind;
    edge_offset = offset_ps * 1ps;
    fork
      edge_pulse();
    join_none
    while (!pulse_busy) cycle();
    while (pulse_busy) cycle();
  endtask

  // the sources offered in every cycle, so the first transfer after the rise is due at the ready edge
  task automatic fabric_round();
    fabric_rounds++;
    for (int c = 0; c < 2; c++) begin
      if (axn_last_edge[c] >= READY_LOW_EDGE - 1) axn_open_rounds[c]++;
      if (axn_first_edge[c] != FABRIC_READY_EDGE) begin
        reset_miss($sformatf("fabric reset %0d: first axn %s transfer after the rise at fabric_clk edge %0d, expected %0d",
                             fabric_falls, channel_name(c), axn_first_edge[c], FABRIC_READY_EDGE));
      end
    end
    $display("fabric reset %0d, fall %0d ps after an edge: AW and W last taken at edges %0d and %0d after the fall, first again at edges %0d and %0d after the rise, %0d AW and %0d W lost so far",
             fabric_falls, fabric_fall_phase, axn_last_edge[CHANNEL_AW], axn_last_edge[CHANNEL_W],
             axn_first_edge[CHANNEL_AW], axn_first_edge[CHANNEL_W], exact_lost[CHANNEL_AW], exact_lost[CHANNEL_W]);
  endtask

  task automatic core_round();
    core_rounds++;
    if (fin_last_edge >= READY_LOW_EDGE - 1) fin_open_rounds++;
    if (fin_first_edge != CORE_READY_EDGE) begin
      reset_miss($sformatf("core reset %0d: first fin transfer after the rise at core_clk edge %0d, expected %0d",
                           core_falls, fin_first_edge, CORE_READY_EDGE));
    end
    $display("core reset %0d, fall %0d ps after an edge: fin last taken at edge %0d after the fall, first again at edge %0d after the rise",
             core_falls, core_fall_phase, fin_last_edge, fin_first_edge);
  endtask

  // minimum-length resets at set points of the cycle, while the fin source and both axn
  // sources offer in every cycle through them and are not reset, and axs_*ready stays high
  task automatic test_reset_traffic();
    int fabric_offsets [9] = '{10, 66, 240, 480, 610, 640, 860, 1090, 1240};
    int core_offsets [7] = '{10, 130, 300, 450, 480, 700, 916};
    int joint_offsets [2] = '{30, 1200};

    // start from empty slices, so that the lossless scoreboard sees every transfer it checks
    axi_stop = 1'b1;
    for (int i = 0; i < 400 && (aw_queue.size() != 0 || w_queue.size() != 0 || aw_hold || w_hold); i++) cycle();
    if (aw_queue.size() != 0 || w_queue.size() != 0) fail("reset_traffic: the axi slices did not drain");
    axi_stop = 1'b0;
    fork
      watch_core();
      watch_fabric();
    join_none
    axi_valid_pct = 100;
    axi_ready_pct = 100;
    axi_source_free = 1'b1;
    axi_exact = 1'b1;

    // pixels outside any frame, which the sequencer takes one a cycle and drops
    for (int i = 0; i < 4096; i++) in_mem[i] = {3'b000, $urandom, $urandom, $urandom, $urandom};
    source_free = 1'b1;
    arm_sink(SINK_DROP, 0, 0);
    arm_source(4096);
    repeat (40) cycle();

    foreach (fabric_offsets[i]) begin
      repeat (pick(4, 16)) cycle();
      reset_at_edge(RESET_FABRIC, fabric_offsets[i]);
      repeat (12) cycle();
      fabric_round();
    end

    foreach (core_offsets[i]) begin
      repeat (pick(4, 16)) cycle();
      reset_at_edge(RESET_CORE, core_offsets[i]);
      repeat (CORE_READY_EDGE + 8) cycle();
      core_round();
    end

    // both falls at one instant, placed in the fabric cycle
    foreach (joint_offsets[i]) begin
      repeat (pick(4, 16)) cycle();
      reset_at_edge(RESET_BOTH, joint_offsets[i]);
      repeat (CORE_READY_EDGE + 8) cycle();
      fabric_round();
      core_round();
    end
    if (source_index >= source_total) fail("reset_traffic: the fin source ran dry");
  endtask

  // what the lossless scoreboard still holds after the drain never left
  task automatic reset_summary();
    for (int c = 0; c < 2; c++) begin
      while (exact_words[c].size() > 0) begin
        reset_miss($sformatf("axn %s transfer %0d taken at %s never left on axs",
                             channel_name(c), exact_numbers[c][0], exact_notes[c][0]));
        void'(exact_words[c].pop_front());
        void'(exact_numbers[c].pop_front());
        void'(exact_notes[c].pop_front());
        exact_lost[c]++;
      end
    end
    if (axi_exact) begin
      if (fin_open_rounds == 0 || axn_open_rounds[CHANNEL_AW] == 0 || axn_open_rounds[CHANNEL_W] == 0) begin
        reset_miss("no reset met fin_ready or both axn ready high up to the edge before its window");
      end
      $display("reset_traffic: %0d fabric and %0d core resets, %0d AW and %0d W transfers left in order, %0d AW and %0d W lost, fin_ready, axn_awready and axn_wready high up to edge 2 after the fall in %0d, %0d and %0d of them",
               fabric_rounds, core_rounds, exact_checked[CHANNEL_AW], exact_checked[CHANNEL_W],
               exact_lost[CHANNEL_AW], exact_lost[CHANNEL_W],
               fin_open_rounds, axn_open_rounds[CHANNEL_AW], axn_open_rounds[CHANNEL_W]);
    end
    if (reset_misses > 0) fail($sformatf("%0d misses around resets, listed above", reset_misses));
  endtask

  task automatic test_wrong_offset();
    load_case("k_wrong_offset");
    core_reset_now();
    for (int p = 0; p < phase_count; p++) begin
      run_phase(p, SINK_COUNT_DIFF);
      $display("case k_wrong_offset phase %0d: %0d of %0d outputs differ from the correct output", p, diff_count, phase_out[p]);
    end
    if (diff_count == 0) fail("case k_wrong_offset: every output matches the correct output");
  endtask

  initial begin
    failed = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fin_valid = 1'b0;
    fin_data = '0;
    fin_frame = 1'b0;
    fin_line = 1'b0;
    fin_packet = 1'b0;
    fout_ready = 1'b0;
    axn_awvalid = 1'b0;
    {axn_awid, axn_awaddr, axn_awlen, axn_awsize, axn_awburst, axn_awlock, axn_awcache, axn_awprot, axn_awqos, axn_awregion} = '0;
    axn_wvalid = 1'b0;
    {axn_wdata, axn_wstrb, axn_wlast} = '0;
    axs_awready = 1'b0;
    axs_wready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    source_total = 0;
    source_index = 0;
    source_hold = 1'b0;
    source_random = 1'b0;
    source_pace = 0;
    source_gap = 0;
    sink_mode = SINK_DROP;
    sink_total = 0;
    sink_index = 0;
    sink_random = 1'b0;
    sink_left = 0;
    long_stalls = 0;
    diff_count = 0;
    frame_offset = 0;
    status_count = 0;
    pixel_timing = 1'b0;
    last_pixel_cycle = -1;
    interval_sum = 0;
    interval_count = 0;
    core_reset_done = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    fin_ready_seen = 1'b1;
    fout_held = 1'b0;
    fout_held_word = '0;
    cycle_count = 0;
    progress_count = 0;
    frames_opened = 0;
    statuses_sent = 0;
    early_words = 0;
    progress_limit = longint'(TILES * (2 * 240 + 4) + 64) * SLOT_CYCLES;
    aw_lossy = 0;
    w_lossy = 0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    aw_first = 1'b0;
    w_first = 1'b0;
    axs_aw_held = 1'b0;
    axs_w_held = 1'b0;
    axs_aw_held_word = '0;
    axs_w_held_word = '0;
    axi_valid_pct = 40;
    axi_ready_pct = 70;
    axi_stop = 1'b0;
    axi_full_rate = 1'b0;
    axi_full_cycles = 0;
    aw_sent = 0;
    w_sent = 0;
    aw_received = 0;
    w_received = 0;
    aw_lost = 0;
    w_lost = 0;
    fabric_cycles = 0;
    fabric_reset_done = 1'b0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    fabric_ready_pending = 1'b0;
    axn_awready_seen = 1'b0;
    axn_wready_seen = 1'b0;
    request_kind = 0;
    request_channel = 0;
    request_phase = 1;
    request_late = 1'b0;
    pulse_busy = 1'b0;
    fabric_plan = 0;
    fabric_plan_gap = 0;
    pulse_kind = 0;
    pulse_offset = 0;
    pulses_done = 0;
    edge_kind = 0;
    edge_offset = 0;
    source_free = 1'b0;
    axi_source_free = 1'b0;
    axi_exact = 1'b0;
    core_window = WINDOW_NONE;
    fabric_window = WINDOW_NONE;
    core_falls = 0;
    fabric_falls = 0;
    core_fall_phase = 0;
    fabric_fall_phase = 0;
    fin_last_edge = 0;
    fin_first_edge = 0;
    axn_last_edge = '{0, 0};
    axn_first_edge = '{0, 0};
    core_rounds = 0;
    fabric_rounds = 0;
    fin_open_rounds = 0;
    axn_open_rounds = '{0, 0};
    reset_misses = 0;
    fin_taken = 0;
    axn_taken = '{0, 0};
    exact_checked = '{0, 0};
    exact_lost = '{0, 0};
    case_name = "none";
    phase = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // power-on resets, checks start once they have acted
    repeat (CORE_RESET_CYCLES + 8) @(negedge core_clk);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fabric_reset_done = 1'b1;
    core_reset_done = 1'b1;
    fabric_ready_pending = 1'b1;
    fin_ready_seen = 1'b0;

    case (test_name)
      "workload":     test_workload();
      "reset_bypass": run_case("k_reset_bypass");
      "config":       test_config();
      "stalls":       test_stalls();
      "malformed":    test_malformed();
      "geometry":     test_geometry();
      "resets":       test_resets();
      "reset_traffic": test_reset_traffic();
      "axi":          test_axi();
      "wrong_offset": test_wrong_offset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_pulses();
    axi_drain();
    reset_summary();
    if (!failed) begin
      $display("test %s seed %0d: %0d core cycles, %0d fabric cycles", test_name, seed, cycle_count, fabric_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
