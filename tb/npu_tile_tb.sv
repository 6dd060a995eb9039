module npu_tile_tb;

  import npu_pkg::*;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_CFG = 8192;
  localparam int MAX_PHASES = 32;
  localparam int RESET_CYCLES = 4;
  localparam int POWER_ON_RESET_CYCLES = 8;

  // a hang is called after this many cycles of offered traffic without a transfer
  localparam int PROGRESS_LIMIT = 20 * SLOT_CYCLES;
  localparam longint CYCLE_LIMIT = 64'd2000000;

  localparam int SINK_DROP = 0;
  localparam int SINK_CHECK = 1;
  localparam int SINK_COUNT_DIFF = 2;

  real period_ns;
  realtime half_period;
  string test_name;
  string case_dir;
  int unsigned seed;

  logic core_clk;
  logic rst_n;

  logic         tin_valid;
  logic         tin_ready;
  logic [127:0] tin_data;
  logic         tin_frame;
  logic         tin_line;
  logic         tin_last;

  logic         tout_valid;
  logic         tout_ready;
  logic [127:0] tout_data;
  logic         tout_frame;
  logic         tout_line;
  logic         tout_last;

  logic         cfg_valid;
  logic [1:0]   cfg_target;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         sts_idle;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  npu_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .tin_valid  (tin_valid),
    .tin_ready  (tin_ready),
    .tin_data   (tin_data),
    .tin_frame  (tin_frame),
    .tin_line   (tin_line),
    .tin_last   (tin_last),
    .tout_valid (tout_valid),
    .tout_ready (tout_ready),
    .tout_data  (tout_data),
    .tout_frame (tout_frame),
    .tout_line  (tout_line),
    .tout_last  (tout_last),
    .cfg_valid  (cfg_valid),
    .cfg_target (cfg_target),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .sts_idle   (sts_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case data
  logic [31:0]  count_mem [0:4*MAX_PHASES];
  logic [43:0]  cfg_mem   [0:MAX_CFG-1];
  logic [130:0] in_mem    [0:MAX_WORDS-1];
  logic [130:0] out_mem   [0:MAX_WORDS-1];
  int phase_count;
  int phase_reset [MAX_PHASES];
  int phase_cfg   [MAX_PHASES];
  int phase_in    [MAX_PHASES];
  int phase_out   [MAX_PHASES];
  string case_name;
  int phase;

  // stimulus and reference
  logic [130:0] source_mem [0:MAX_WORDS-1];
  logic [130:0] expect_mem [0:MAX_WORDS-1];
  logic [43:0]  write_mem  [0:MAX_CFG-1];

  // source state
  int  source_total;
  int  source_index;
  bit  source_hold;
  bit  source_random;
  int  source_pace;
  int  source_gap;
  int  source_frames;
  int  back_to_back_frame;
  int  long_gap_frame;
  int  long_gap_wait;
  bit  long_gap_idle;

  // sink state
  int  sink_mode;
  int  sink_total;
  int  sink_index;
  bit  sink_random;
  int  sink_left;
  int  diff_count;
  bit  pixel_timing;
  longint last_output_cycle;
  longint interval_sum;
  longint interval_count;

  // configuration writes
  int  write_total;
  int  write_index;
  bit  write_random;
  int  write_gap;

  // reset and bookkeeping
  int  reset_left;
  bit  reset_done;
  bit  last_edge_reset;
  int  reset_edges;
  bit  tout_held;
  logic [130:0] tout_held_word;
  longint cycle_count;
  int  progress_count;
  int  accepted_count;
  int  busy_cycles;
  int  quiet_cycles;
  logic last_idle;
  int  idle_lag;
  logic [31:0] current_ctrl;
  logic [31:0] current_skip;
  bit  failed;

  // clock
  initial begin
    core_clk = 1'b0;
    period_ns = 0.9259;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9259;
    end
    half_period = $rtoi(period_ns * 500.0 + 0.5) * 1ps;
    forever begin
      #(half_period);
      core_clk = ~core_clk;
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
    if (roll < 95) return pick(150, 700);
    return pick(700, 2000);
  endfunction

  function automatic int pick_run();
    int unsigned roll;
    roll = $urandom % 100;
    if (roll < 40) return pick(1, 4);
    if (roll < 75) return pick(5, 300);
    return pick(300, 1500);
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
    path = $sformatf("%s/tile/%s/%s", case_dir, case_name, file);
    words = count_words(path);
    if (words < 0) fail($sformatf("%s: missing %s", where_now(), path));
    if (words != expected_words) fail($sformatf("%s: %s holds %0d words, count.hex gives %0d", where_now(), path, words, expected_words));
  endtask

  // case files
  task automatic load_case(string name);
    string path;
    case_name = name;
    phase = 0;
    path = $sformatf("%s/tile/%s/count.hex", case_dir, name);
    if (count_words(path) < 1) fail($sformatf("case %s: missing or empty %s", name, path));
    for (int i = 0; i <= 4 * MAX_PHASES; i++) count_mem[i] = '1;
    $readmemh(path, count_mem);
    phase_count = int'(count_mem[0]);
    if (phase_count < 1 || phase_count > MAX_PHASES) begin
      fail($sformatf("case %s: count.hex gives %0d phases", name, phase_count));
    end
    for (int p = 0; p < phase_count; p++) begin
      phase_reset[p] = int'(count_mem[1 + 4 * p]);
      phase_cfg[p] = int'(count_mem[2 + 4 * p]);
      phase_in[p] = int'(count_mem[3 + 4 * p]);
      phase_out[p] = int'(count_mem[4 + 4 * p]);
      if (phase_reset[p] > 1 || phase_cfg[p] > MAX_CFG || phase_in[p] > MAX_WORDS || phase_out[p] > MAX_WORDS) begin
        fail($sformatf("case %s: count.hex phase %0d out of range", name, p));
      end
    end
  endtask

  task automatic load_phase(int p);
    string path;
    phase = p;
    if (phase_cfg[p] > 0) begin
      read_words($sformatf("cfg_%0d.hex", p), phase_cfg[p]);
      path = $sformatf("%s/tile/%s/cfg_%0d.hex", case_dir, case_name, p);
      $readmemh(path, cfg_mem);
    end
    if (phase_in[p] > 0) begin
      read_words($sformatf("in_%0d.hex", p), phase_in[p]);
      path = $sformatf("%s/tile/%s/in_%0d.hex", case_dir, case_name, p);
      $readmemh(path, in_mem);
    end
    if (phase_out[p] > 0) begin
      read_words($sformatf("out_%0d.hex", p), phase_out[p]);
      path = $sformatf("%s/tile/%s/out_%0d.hex", case_dir, case_name, p);
      $readmemh(path, out_mem);
    end
  endtask

  // stimulus setup
  task automatic arm_source(int count);
    for (int i = 0; i < count; i++) source_mem[i] = in_mem[i];
    source_total = count;
    source_index = 0;
    source_hold = 1'b0;
    source_gap = 0;
    source_frames = 0;
    accepted_count = 0;
  endtask

  task automatic arm_sink(int mode, int count);
    for (int i = 0; i < count; i++) expect_mem[i] = out_mem[i];
    sink_mode = mode;
    sink_total = count;
    sink_index = 0;
    diff_count = 0;
    last_output_cycle = -1;
  endtask

  task automatic arm_writes(int count);
    for (int i = 0; i < count; i++) write_mem[i] = cfg_mem[i];
    write_total = count;
    write_index = 0;
    write_gap = 0;
  endtask

  // checks, drive and transfers of one cycle
  task automatic cycle();
    logic [130:0] word;
    @(negedge core_clk);
    cycle_count++;
    if (cycle_count > CYCLE_LIMIT) fail($sformatf("%s: watchdog, run exceeds %0d cycles", where_now(), CYCLE_LIMIT));

    if (reset_done && $isunknown({tin_ready, tout_valid, tout_frame, tout_line, tout_last, sts_idle})) begin
      fail($sformatf("%s: unknown value on tin_ready, tout_valid, sideband or sts_idle at cycle %0d", where_now(), cycle_count));
    end
    // rst_n may pass the tile's input register first, so the ports are judged from the second reset edge
    if (reset_edges >= 2 && (tout_valid || tin_ready)) begin
      fail($sformatf("%s: tout_valid %0b tin_ready %0b after %0d reset edges", where_now(), tout_valid, tin_ready, reset_edges));
    end
    word = {tout_last, tout_line, tout_frame, tout_data};
    if (tout_held && !last_edge_reset && (!tout_valid || word !== tout_held_word)) begin
      fail($sformatf("%s: tout changed while stalled at output %0d: held %s, now valid %0b %s",
                     where_now(), sink_index, hex_word(tout_held_word), tout_valid, hex_word(word)));
    end
    if (sink_mode != SINK_DROP && tout_valid && sink_index >= sink_total && !last_edge_reset) begin
      fail($sformatf("%s: unexpected output after all %0d expected: %s", where_now(), sink_total, hex_word(word)));
    end

    // the tile holds a pixel while an accepted input still owes its output
    if (sink_mode != SINK_DROP && accepted_count > sink_index) busy_cycles++;
    else busy_cycles = 0;
    if (busy_cycles > 2 && sts_idle) begin
      fail($sformatf("%s: sts_idle high with %0d outputs outstanding", where_now(), sink_total - sink_index));
    end
    if (reset_done && last_idle && !sts_idle && quiet_cycles > 3) begin
      fail($sformatf("%s: sts_idle fell with no input taken and no reset", where_now()));
    end
    last_idle = sts_idle;

    // reset
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    // source
    if (!rst_n) begin
      tin_valid = 1'b0;
      source_hold = 1'b0;
    end else if (!source_hold) begin
      tin_valid = 1'b0;
      if (source_index < source_total) begin
        word = source_mem[source_index];
        if (word[128] && source_frames == long_gap_frame) begin
          if (sts_idle && accepted_count == sink_index) long_gap_idle = 1'b1;
          if (long_gap_idle && long_gap_wait > 0) long_gap_wait--;
          if (long_gap_idle && long_gap_wait == 0) source_gap = 0;
          else source_gap = 1;
        end else if (word[128] && source_frames == back_to_back_frame) begin
          source_gap = 0;
        end
        if (source_gap > 0) begin
          source_gap--;
        end else begin
          tin_valid = 1'b1;
          {tin_last, tin_line, tin_frame, tin_data} = word;
          if (word[128]) source_frames++;
          if (source_random) source_gap = pick_gap();
          else source_gap = source_pace;
        end
      end
    end

    // sink
    if (sink_random) begin
      if (sink_left == 0) begin
        tout_ready = ~tout_ready;
        sink_left = tout_ready ? pick_run() : pick_stall();
      end
      sink_left--;
    end else begin
      tout_ready = 1'b1;
    end

    // configuration
    cfg_valid = 1'b0;
    if (rst_n && write_index < write_total) begin
      if (write_gap > 0) begin
        write_gap--;
      end else begin
        cfg_valid = 1'b1;
        {cfg_target, cfg_addr, cfg_data} = write_mem[write_index];
        write_index++;
        if (write_random && ($urandom % 4) == 0) write_gap = pick(1, 6);
      end
    end

    // transfers at the coming edge
    if (rst_n && tout_ready && (tin_valid || accepted_count > sink_index)) progress_count++;
    if (cfg_valid) progress_count = 0;
    quiet_cycles = (!rst_n || (tin_valid && tin_ready)) ? 0 : quiet_cycles + 1;
    if (rst_n && tin_valid && tin_ready) begin
      source_index++;
      accepted_count++;
      source_hold = 1'b0;
      progress_count = 0;
    end else begin
      source_hold = tin_valid;
    end
    word = {tout_last, tout_line, tout_frame, tout_data};
    if (rst_n && tout_valid && tout_ready) begin
      progress_count = 0;
      take_output(word);
    end
    tout_held = rst_n && tout_valid && !tout_ready;
    tout_held_word = word;
    last_edge_reset = !rst_n;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (progress_count > PROGRESS_LIMIT) begin
      fail($sformatf("%s: watchdog, no transfer for %0d cycles (input %0d of %0d, output %0d of %0d, sts_idle %0b)",
                     where_now(), PROGRESS_LIMIT, source_index, source_total, sink_index, sink_total, sts_idle));
    end
  endtask

  task automatic take_output(logic [130:0] word);
    logic [130:0] expected;
    if (sink_mode == SINK_DROP) return;
    expected = expect_mem[sink_index];
    if (word !== expected) begin
      if (sink_mode == SINK_COUNT_DIFF && word[130:128] === expected[130:128]) begin
        diff_count++;
      end else begin
        fail($sformatf("%s: output word %0d expected %s actual %s", where_now(), sink_index, hex_word(expected), hex_word(word)));
      end
    end

    // pixel spacing counts only gaps between two pixels of one frame, which leaves out the fill
    // before each frame's first pixel and any bubble between frames
    if (pixel_timing && !word[128] && last_output_cycle >= 0) begin
      interval_sum += cycle_count - last_output_cycle;
      interval_count++;
    end
    last_output_cycle = cycle_count;
    sink_index++;
  endtask

  // sequencing
  task automatic apply_reset(int cycles);
    reset_left = cycles;
    current_ctrl = 32'd0;
    current_skip = 32'd483;
    while (reset_left > 0) cycle();
  endtask

  task automatic wait_idle(string what, int limit);
    int waited;
    waited = 0;
    while (!sts_idle) begin
      cycle();
      waited++;
      if (waited > limit) fail($sformatf("%s: sts_idle stays low %0d cycles %s", where_now(), limit, what));
    end
  endtask

  task automatic wait_writes();
    while (write_index < write_total) cycle();
  endtask

  // waits for every output of the armed stream and for the tile to drain
  task automatic wait_stream();
    while (source_index < source_total || sink_index < sink_total) cycle();

    // after the last output at most the slot in progress may still run
    wait_idle("after the last output", 2 * SLOT_CYCLES + 16);
    repeat (8) cycle();
  endtask

  task automatic write_cfg(int count);
    if (count == 0) return;
    wait_idle("before configuration", PROGRESS_LIMIT);
    arm_writes(count);
    for (int i = 0; i < count; i++) begin
      if (cfg_mem[i][43:32] == 12'h000) current_ctrl = cfg_mem[i][31:0];
      if (cfg_mem[i][43:32] == 12'h001) current_skip = cfg_mem[i][31:0];
    end
    wait_writes();
  endtask

  task automatic run_phase(int p, int mode);
    load_phase(p);
    if (phase_reset[p] != 0) apply_reset(RESET_CYCLES);
    write_cfg(phase_cfg[p]);
    arm_sink(mode, phase_out[p]);
    arm_source(phase_in[p]);
    wait_stream();
  endtask

  task automatic run_case(string name);
    load_case(name);
    apply_reset(RESET_CYCLES);
    for (int p = 0; p < phase_count; p++) run_phase(p, SINK_CHECK);
    $display("case %s: %0d phases pass at cycle %0d", name, phase_count, cycle_count);
  endtask

  // parameter words 144 to 149 of both convolutions and the registers
  function automatic int keep_parameter_writes(int p);
    int kept;
    logic [43:0] write;
    kept = 0;
    for (int i = 0; i < phase_cfg[p]; i++) begin
      write = cfg_mem[i];
      if (write[43:42] == 2'd0 || (write[41:34] >= 8'd144 && write[41:34] <= 8'd149)) begin
        cfg_mem[kept] = write;
        kept++;
      end
    end
    return kept;
  endfunction

  // busy configuration writes that would change the output if they were taken
  task automatic queue_busy_writes();
    int n;
    n = 0;
    write_mem[n++] = {2'd0, 10'd0, current_ctrl ^ 32'd1};
    write_mem[n++] = {2'd0, 10'd1, current_skip ^ 32'h0001_0001};
    for (int part = 0; part < 4; part++) write_mem[n++] = {2'd2, 8'd147, 2'(part), $urandom | 32'h0101_0101};
    for (int part = 0; part < 4; part++) write_mem[n++] = {2'd1, 8'd5, 2'(part), $urandom};
    for (int part = 0; part < 4; part++) write_mem[n++] = {2'd1, 8'd144, 2'(part), $urandom};
    for (int part = 0; part < 4; part++) write_mem[n++] = {2'd2, 8'd149, 2'(part), $urandom | 32'h0303_0303};
    write_mem[n++] = {2'd2, 8'd148, 2'd3, $urandom};
    write_total = n;
    write_index = 0;
    write_gap = 0;
  endtask

  // tests
  task automatic test_workload();
    longint start_cycle;
    load_case("t_workload");
    apply_reset(RESET_CYCLES);
    start_cycle = cycle_count;
    pixel_timing = 1'b1;
    for (int p = 0; p < phase_count; p++) run_phase(p, SINK_CHECK);
    pixel_timing = 1'b0;
    if (interval_count == 0) fail("case t_workload: no pixel interval measured");
    $display("FIGURE mac_lanes %0d", MAC_LANES);
    $display("FIGURE pixel_cycles %0.2f", real'(interval_sum) / real'(interval_count));
    $display("FIGURE cycles %0d", cycle_count - start_cycle);

    // one pixel a slot in steady state
    if (interval_sum > interval_count * SLOT_CYCLES) begin
      fail($sformatf("case t_workload: pixels %0.2f cycles apart on average, a slot is %0d cycles",
                     real'(interval_sum) / real'(interval_count), SLOT_CYCLES));
    end
  endtask

  // pixels come a little slower than one a slot, so that the tile waits for input inside a
  // frame, and the second frame opens while the first one's flush is still due
  task automatic test_identity();
    source_pace = SLOT_CYCLES + 40;
    run_case("t_identity");
    source_pace = 0;
    for (int p = 0; p < phase_count; p++) begin
      load_phase(p);
      if (phase_in[p] != phase_out[p]) fail($sformatf("%s: identity case with %0d inputs and %0d outputs", where_now(), phase_in[p], phase_out[p]));
      for (int i = 0; i < phase_out[p]; i++) begin
        if (in_mem[i] !== out_mem[i]) fail($sformatf("%s: identity case file differs from its input at word %0d", where_now(), i));
      end
    end
  endtask

  task automatic test_config();
    run_case("t_relu");
    run_case("t_reconfig");
    run_case("t_saturate");
    run_case("t_skip_mult");
    run_case("t_geometry");
  endtask

  task automatic test_stalls();
    load_case("t_workload");
    apply_reset(RESET_CYCLES);
    source_random = 1'b1;
    sink_random = 1'b1;
    write_random = 1'b1;

    // frame 1 back to back, frame 2 after the tile has gone idle
    back_to_back_frame = 1;
    long_gap_frame = 2;
    long_gap_wait = 200;
    long_gap_idle = 1'b0;
    for (int p = 0; p < phase_count; p++) run_phase(p, SINK_CHECK);
    $display("case t_workload: random stalls pass at cycle %0d", cycle_count);

    // again without reconfiguration, long gap before frame 1
    back_to_back_frame = 2;
    long_gap_frame = 1;
    long_gap_wait = 37 * SLOT_CYCLES;
    long_gap_idle = 1'b0;
    for (int p = 0; p < phase_count; p++) begin
      load_phase(p);
      arm_sink(SINK_CHECK, phase_out[p]);
      arm_source(phase_in[p]);
      wait_stream();
    end
    $display("case t_workload: second pass with stalls passes at cycle %0d", cycle_count);
    source_random = 1'b0;
    sink_random = 1'b0;
    write_random = 1'b0;
    back_to_back_frame = -1;
    long_gap_frame = -1;
  endtask

  task automatic test_resets();
    int first_frame;
    int trigger;
    int delay;
    run_case("t_reset_params");

    load_case("t_workload");
    load_phase(0);
    first_frame = 0;
    while (first_frame < phase_in[0] && !in_mem[first_frame][130]) first_frame++;
    first_frame++;
    apply_reset(RESET_CYCLES);
    write_cfg(phase_cfg[0]);
    for (int round = 0; round < 3; round++) begin
      load_phase(0);
      arm_sink(SINK_CHECK, phase_out[0]);
      arm_source(phase_in[0]);

      // reset early in the input, late in the output, or in the last flush
      delay = pick(0, SLOT_CYCLES - 1);
      if (round == 0) begin
        trigger = pick(1, phase_in[0] / 2);
        while (source_index < trigger) cycle();
      end else if (round == 1) begin
        trigger = pick(phase_out[0] / 2, phase_out[0] - 2);
        while (sink_index < trigger) cycle();
      end else begin
        trigger = phase_out[0] - pick(1, 30);
        while (source_index < source_total || sink_index < trigger) cycle();
      end
      repeat (delay) cycle();
      $display("case t_workload: tile reset at cycle %0d, input %0d, output %0d", cycle_count, source_index, sink_index);

      // outputs in flight are lost, and a frame offered right after the reset sees zero parameters
      arm_sink(SINK_DROP, 0);
      source_total = 0;
      reset_left = RESET_CYCLES;
      current_ctrl = 32'd0;
      current_skip = 32'd483;
      for (int i = 0; i < first_frame; i++) out_mem[i] = {out_mem[i][130:128], 128'd0};
      arm_source(first_frame);
      arm_sink(SINK_CHECK, first_frame);
      while (reset_left > 0) cycle();
      wait_stream();

      // parameters and registers rewritten, the weights kept
      load_phase(0);
      write_cfg(keep_parameter_writes(0));
      load_phase(0);
      arm_sink(SINK_CHECK, phase_out[0]);
      arm_source(phase_in[0]);
      wait_stream();
      $display("case t_workload: phase passes after tile reset %0d at cycle %0d", round, cycle_count);
    end
  endtask

  task automatic test_wrong_offset();
    load_case("t_wrong_offset");
    apply_reset(RESET_CYCLES);
    for (int p = 0; p < phase_count; p++) begin
      run_phase(p, SINK_COUNT_DIFF);
      $display("case t_wrong_offset phase %0d: %0d of %0d outputs differ from the correct output", p, diff_count, phase_out[p]);
      if (diff_count == 0) fail($sformatf("case t_wrong_offset phase %0d: every output matches the correct output", p));
    end
  endtask

  task automatic test_busy_cfg();
    int points [4];
    int point;
    load_case("t_workload");
    apply_reset(RESET_CYCLES);
    for (int p = 0; p < phase_count; p++) begin
      load_phase(p);
      write_cfg(phase_cfg[p]);
      arm_sink(SINK_CHECK, phase_out[p]);
      arm_source(phase_in[p]);
      points[0] = 3;
      points[1] = phase_out[p] / 3;
      points[2] = (2 * phase_out[p]) / 3;
      points[3] = phase_out[p] - 3;
      point = 0;
      idle_lag = 0;
      while (source_index < source_total || sink_index < sink_total) begin
        cycle();
        idle_lag = sts_idle ? 0 : idle_lag + 1;
        if (point < 4 && sink_index >= points[point] && idle_lag > 8 && sink_total - sink_index >= 3 && write_index >= write_total) begin
          queue_busy_writes();
          $display("case t_workload phase %0d: %0d writes while busy at output %0d", p, write_total, sink_index);
          point++;
        end
      end
      if (point < 4) fail($sformatf("%s: only %0d of 4 busy write bursts were sent", where_now(), point));
      wait_stream();

      // a following pass shows whether any busy write was taken
      arm_sink(SINK_CHECK, phase_out[p]);
      arm_source(phase_in[p]);
      wait_stream();
      $display("case t_workload phase %0d: busy writes discarded, pass at cycle %0d", p, cycle_count);
    end
  endtask

  initial begin
    failed = 1'b0;
    rst_n = 1'b0;
    tin_valid = 1'b0;
    tin_data = '0;
    tin_frame = 1'b0;
    tin_line = 1'b0;
    tin_last = 1'b0;
    tout_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_target = '0;
    cfg_addr = '0;
    cfg_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    source_total = 0;
    source_index = 0;
    source_hold = 1'b0;
    source_random = 1'b0;
    source_pace = 0;
    source_gap = 0;
    source_frames = 0;
    back_to_back_frame = -1;
    long_gap_frame = -1;
    long_gap_wait = 0;
    long_gap_idle = 1'b0;
    sink_mode = SINK_DROP;
    sink_total = 0;
    sink_index = 0;
    sink_random = 1'b0;
    sink_left = 0;
    diff_count = 0;
    pixel_timing = 1'b0;
    last_output_cycle = -1;
    interval_sum = 0;
    interval_count = 0;
    write_total = 0;
    write_index = 0;
    write_random = 1'b0;
    write_gap = 0;
    reset_left = 0;
    reset_done = 1'b0;
    last_edge_reset = 1'b0;
    reset_edges = 0;
    tout_held = 1'b0;
    tout_held_word = '0;
    current_ctrl = 32'd0;
    current_skip = 32'd483;
    cycle_count = 0;
    progress_count = 0;
    accepted_count = 0;
    busy_cycles = 0;
    quiet_cycles = 0;
    last_idle = 1'b0;
    idle_lag = 0;
    case_name = "none";
    phase = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // power-on reset, checks start once it has acted
    apply_reset(POWER_ON_RESET_CYCLES);
    reset_done = 1'b1;

    case (test_name)
      "workload":     test_workload();
      "identity":     test_identity();
      "config":       test_config();
      "stalls":       test_stalls();
      "resets":       test_resets();
      "wrong_offset": test_wrong_offset();
      "busy_cfg":     test_busy_cfg();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (16) cycle();
    if (!failed) begin
      $display("test %s seed %0d: %0d cycles", test_name, seed, cycle_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
