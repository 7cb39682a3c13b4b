// Self-checking top-level testbench of furlong

module furlong_tb;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_SEED = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_MATCH_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_ROUND_CYCLES = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h464D_4501;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_04CC;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0000_0030;
  localparam logic [31:0] SEED_DEFAULT = 32'h0000_0001;

  // Status codes
  localparam logic [3:0] CODE_ESTIMATE = 4'd0;
  localparam logic [3:0] CODE_FEW_MATCHES = 4'd4;
  localparam logic [3:0] CODE_DEGENERATE = 4'd5;

  // Throughput goals
  localparam int MATCH_GOAL = 4200;
  localparam int ROUND_GOAL = 2400;
  // Neither goal covers building the correspondence list (one pass over at most 512 results),
  // taking the frame in and handing out its ten words, so each frame gets 700 cycles on top.
  localparam int BUILD_ALLOWANCE = 700;

  // Case files
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_REGS = 128;
  localparam int MAX_FRAMES = MAX_WORDS / 10 + 2;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  // Register host states
  localparam int HOST_IDLE = 0;
  localparam int HOST_REQUEST = 1;
  localparam int HOST_RELEASE = 2;

  // Read checks
  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_EXACT = 2'd1;
  localparam logic [1:0] CHECK_EITHER = 2'd2;
  localparam logic [1:0] CHECK_RANGE = 2'd3;

  localparam int QUEUE_SIZE = 256;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_first = 1'b0;
  logic         desc_last = 1'b0;
  logic         desc_empty = 1'b0;
  logic [287:0] desc_data = '0;
  logic         homography_valid;
  logic         homography_ready = 1'b0;
  logic         homography_last;
  logic [31:0]  homography_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         pixel_in_valid;
  logic [511:0] pixel_in_data;
  logic         pixel_out_valid;
  logic [511:0] pixel_out_data;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  furlong dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_first       (desc_first),
    .desc_last        (desc_last),
    .desc_empty       (desc_empty),
    .desc_data        (desc_data),
    .homography_valid (homography_valid),
    .homography_ready (homography_ready),
    .homography_last  (homography_last),
    .homography_data  (homography_data),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pixel_in_valid   (pixel_in_valid),
    .pixel_in_data    (pixel_in_data),
    .pixel_out_valid  (pixel_out_valid),
    .pixel_out_data   (pixel_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_half_ns = 0.5;
  // 5.004 ns rather than 5.0 lets the two clocks drift, so the synchronizers see every phase.
  real cfg_half_ns = 2.502;
  real cfg_phase_ns = 0.3;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint watchdog_cycles = 200000;
  // Outputs are judged only once the first reset has acted, because gate-level runs start from random state.
  logic bench_running = 1'b0;
  int errors = 0;
  logic [31:0] main_random = 32'h0000_0001;

  // Checkers
  logic core_in_reset;
  logic cfg_in_reset;
  int core_window_errors;
  int cfg_window_errors;
  int pixel_errors;
  longint pixel_beats;
  logic [31:0] pixel_seed = 32'd1;

  furlong_tb_reset_check #(.NAME("core")) core_check (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .busy     (desc_ready | homography_valid),
    .in_reset (core_in_reset),
    .errors   (core_window_errors)
  );

  furlong_tb_reset_check #(.NAME("cfg")) cfg_check (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .busy     (reg_ack),
    .in_reset (cfg_in_reset),
    .errors   (cfg_window_errors)
  );

  furlong_tb_pixel_check pixel_check (
    .clk       (core_clk),
    .seed      (pixel_seed),
    .in_valid  (pixel_in_valid),
    .in_data   (pixel_in_data),
    .out_valid (pixel_out_valid),
    .out_data  (pixel_out_data),
    .errors    (pixel_errors),
    .beats     (pixel_beats)
  );

  // Loaded case
  string       case_name = "";
  logic [63:0]  case_regs [MAX_REGS];
  logic [303:0] case_beats [MAX_BEATS];
  logic [35:0]  case_words [MAX_WORDS];
  int case_reg_count = 0;
  int case_beat_count = 0;
  int case_word_count = 0;
  int case_frames = 0;
  int case_rounds = 4;
  int case_keypoints [MAX_FRAMES];
  int case_frame_start [MAX_FRAMES];
  int case_first_stop = 0;

  // Descriptor source
  int source_next = 0;
  int source_stop = 0;
  int source_gap_percent = 0;
  int source_restart_request = 0;
  int source_restart_done = 0;
  int source_taken = 0;
  int source_frames = 0;
  longint source_first_accept = 0;
  logic source_ready_must_fall = 1'b0;
  logic [31:0] source_random = 32'h0000_0002;
  longint frame_last_edge [MAX_FRAMES];

  // Homography sink
  int sink_index = 0;
  int sink_count = 0;
  int sink_stall_percent = 0;
  int sink_offset = 0;
  int sink_rounds = 4;
  logic sink_timing = 1'b0;
  logic sink_clear = 1'b0;
  int sink_restart_request = 0;
  int sink_restart_done = 0;
  int sink_results = 0;
  int results_since_reset = 0;
  logic [3:0] last_code = 4'd0;
  int last_matched_keypoints = -1;
  logic sink_held = 1'b0;
  logic sink_in_result = 1'b0;
  logic [32:0] sink_held_word = '0;
  logic [31:0] sink_random = 32'h0000_0003;
  longint result_edge [MAX_FRAMES];
  longint frame_cycles [MAX_FRAMES];
  longint frame_budget [MAX_FRAMES];

  // Register host queue, filled by the test sequence
  logic        queue_write [QUEUE_SIZE];
  logic [11:0] queue_address [QUEUE_SIZE];
  logic [31:0] queue_data [QUEUE_SIZE];
  logic [1:0]  queue_check [QUEUE_SIZE];
  logic [31:0] queue_expect [QUEUE_SIZE];
  logic [31:0] queue_other [QUEUE_SIZE];
  logic [31:0] queue_mask [QUEUE_SIZE];
  logic [31:0] queue_read_data [QUEUE_SIZE];
  int          queue_cycles [QUEUE_SIZE];
  int queue_tail = 0;
  int host_queued = 0;

  // Register host state
  int host_state = HOST_IDLE;
  int host_slot = 0;
  int host_started = 0;
  int host_done = 0;
  int host_flush_request = 0;
  int host_flush_done = 0;
  int host_reset_request = 0;
  int host_reset_done = 0;
  int host_reset_left = 0;
  int host_reset_length = CFG_RESET_CYCLES;
  longint host_access_start = 0;
  logic host_relaxed = 1'b0;
  logic [31:0] host_random = 32'h0000_0004;
  int core_reset_write_count = 0;
  logic [11:0] core_reset_write_address = '0;
  logic [31:0] core_reset_write_data = '0;
  int abandoned_write_count = 0;
  logic [11:0] abandoned_write_address = '0;
  logic [31:0] abandoned_write_data = '0;

  // Register contents as the test sequence expects them
  logic [31:0] shadow_config = CONFIG_DEFAULT;
  logic [31:0] shadow_threshold = THRESHOLD_DEFAULT;
  logic [31:0] shadow_seed = SEED_DEFAULT;
  logic [11:0] last_write_address = '0;
  logic [31:0] last_write_previous = '0;

  // Common functions

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] register_default(input logic [11:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_CONFIG: return CONFIG_DEFAULT;
      ADDRESS_THRESHOLD: return THRESHOLD_DEFAULT;
      ADDRESS_SEED: return SEED_DEFAULT;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      ADDRESS_CONFIG: return 32'h0000_FFFF;
      ADDRESS_THRESHOLD: return 32'h0000_0FFF;
      ADDRESS_SEED: return 32'hFFFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic int rounds_of(input logic [31:0] config_value);
    return (config_value[15:8] == 8'd0) ? 1 : int'(config_value[15:8]);
  endfunction

  function automatic int passes_of(input int keypoints);
    return (keypoints + 31) / 32;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    end
  endtask

  task automatic finish_bench();
    int total;
    total = errors + core_window_errors + cfg_window_errors + pixel_errors;
    $display("pixel bus: %0d valid beats checked", pixel_beats);
    $display("%0d core cycles, %0d errors", core_cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (first ones above)", total);
    end
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    main_random = step(main_random);
    return main_random;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(next_random() % limit);
  endfunction

  // Clocks

  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half_ns = period / 2.0;
    end
    forever begin
      #(core_half_ns) core_clk = 1'b1;
      #(core_half_ns) core_clk = 1'b0;
    end
  end

  initial begin : cfg_clock
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    cfg_phase_ns = 0.3 + 0.61 * (phase_seed % 7);
    #(cfg_phase_ns);
    forever begin
      #(cfg_half_ns) cfg_clk = 1'b1;
      #(cfg_half_ns) cfg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d core cycles", test_name, core_cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (errors > 200) begin
      finish_bench();
    end
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Case files

  function automatic logic readable(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // A register line holds {end, 5'b0, frame[9:0], 4'b0, address[11:0], data[31:0]}. The writes of
  // frame 0 are made before the case starts, and those of frame k > 0 once frame k-1 has been taken
  // for processing and before the first beat of frame k is offered.
  function automatic int register_frame(input int index);
    return int'(case_regs[index][57:48]);
  endfunction

  function automatic logic frame_has_writes(input int frame);
    for (int i = 0; i < case_reg_count; i++) begin
      if (register_frame(i) == frame) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_case(input string name);
    string base;
    int keypoints;
    int rounds;

    base = {"tests/cases/", name};
    for (int i = 0; i < MAX_REGS; i++) begin
      case_regs[i] = {1'b1, 63'd0};
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_beats[i] = {1'b1, 303'd0};
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_words[i] = {1'b1, 35'd0};
    end
    if (!readable({base, ".regs"}) || !readable({base, ".beats"}) || !readable({base, ".expect"})) begin
      fail($sformatf("case %s: a case file cannot be read", name));
      finish_bench();
      return;
    end
    $readmemh({base, ".regs"}, case_regs);
    $readmemh({base, ".beats"}, case_beats);
    $readmemh({base, ".expect"}, case_words);

    case_reg_count = 0;
    while (case_reg_count < MAX_REGS && !case_regs[case_reg_count][63]) begin
      case_reg_count++;
    end
    case_beat_count = 0;
    while (case_beat_count < MAX_BEATS && !case_beats[case_beat_count][303]) begin
      case_beat_count++;
    end
    case_word_count = 0;
    while (case_word_count < MAX_WORDS && !case_words[case_word_count][35]) begin
      case_word_count++;
    end
    if (case_reg_count == MAX_REGS || case_beat_count == MAX_BEATS || case_word_count == MAX_WORDS) begin
      fail($sformatf("case %s: a list has no end marker", name));
    end

    // Frames, keypoints per frame and rounds. The frame budget takes the rounds that the case
    // starts with, or more if a write ahead of a later frame asks for more.
    case_frames = 0;
    keypoints = 0;
    for (int i = 0; i < case_beat_count; i++) begin
      if (keypoints == 0 && case_frames < MAX_FRAMES) begin
        case_frame_start[case_frames] = i;
      end
      if (!case_beats[i][290] && keypoints < 512) begin
        keypoints++;
      end
      if (case_beats[i][288]) begin
        if (case_frames < MAX_FRAMES) begin
          case_keypoints[case_frames] = keypoints;
        end
        case_frames++;
        keypoints = 0;
      end
    end
    case_rounds = rounds_of(CONFIG_DEFAULT);
    for (int i = 0; i < case_reg_count; i++) begin
      if (case_regs[i][43:32] == ADDRESS_CONFIG) begin
        rounds = rounds_of(case_regs[i][31:0]);
        if (register_frame(i) == 0 || rounds > case_rounds) begin
          case_rounds = rounds;
        end
      end
      if (register_frame(i) >= case_frames) begin
        fail($sformatf("case %s: register write %0d is for frame %0d of %0d", name, i, register_frame(i),
                       case_frames));
      end
    end
    case_first_stop = case_beat_count;
    for (int frame = case_frames - 1; frame > 0; frame--) begin
      if (frame < MAX_FRAMES && frame_has_writes(frame)) begin
        case_first_stop = case_frame_start[frame];
      end
    end

    // The expected words must form one ten-word result a frame
    if (case_word_count != 10 * case_frames || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: %0d frames but %0d expected words", name, case_frames, case_word_count));
    end
    for (int i = 0; i < case_word_count; i++) begin
      if (case_words[i][32] != (i % 10 == 9)) begin
        fail($sformatf("case %s: expected word %0d has a wrong last flag", name, i));
      end
    end
    case_name = name;
    $display("case %s: %0d register writes, %0d beats, %0d frames, %0d rounds", name, case_reg_count,
             case_beat_count, case_frames, case_rounds);
  endtask

  // Descriptor source

  always @(posedge core_clk) begin : source
    logic [31:0] random;
    logic transferred;
    logic present;
    int next;
    int taken;
    int frames;
    logic [303:0] beat;

    random = step(source_random);
    source_random <= random;
    next = source_next;
    taken = source_taken;
    frames = source_frames;
    transferred = desc_valid && desc_ready;

    if (source_ready_must_fall && desc_ready && bench_running) begin
      fail("desc_ready is high in the cycle after a last beat");
    end
    source_ready_must_fall <= transferred && desc_last;

    if (transferred) begin
      if (taken == 0) begin
        source_first_accept <= core_cycle + 1;
      end
      taken++;
      if (desc_last) begin
        if (frames < MAX_FRAMES) begin
          frame_last_edge[frames] <= core_cycle + 1;
        end
        frames++;
      end
    end

    // A reset of the block also restarts the source, so a held beat may be dropped then.
    present = !desc_valid || transferred;
    if (source_restart_request != source_restart_done) begin
      source_restart_done <= source_restart_request;
      next = 0;
      taken = 0;
      frames = 0;
      present = 1'b1;
    end

    if (present) begin
      if (next < source_stop && next < case_beat_count && (int'(random[31:16]) % 100 >= source_gap_percent)) begin
        beat = case_beats[next];
        desc_valid <= 1'b1;
        desc_data <= beat[287:0];
        desc_last <= beat[288];
        desc_first <= beat[289];
        desc_empty <= beat[290];
        next++;
      end else begin
        desc_valid <= 1'b0;
        desc_data <= {9{random}};
        desc_last <= random[0];
        desc_first <= random[1];
        desc_empty <= random[2];
      end
    end

    source_next <= next;
    source_taken <= taken;
    source_frames <= frames;
  end

  // Homography sink

  always @(posedge core_clk) begin : sink
    logic [31:0] random;
    logic [35:0] expected;
    logic [31:0] expected_data;
    int index;
    int results;
    int frame;
    longint taken_at;
    longint budget;
    logic [3:0] code;

    random = step(sink_random);
    sink_random <= random;
    index = sink_index;
    results = sink_results;

    // A stalled word stays until it is taken, unless the domain goes into reset.
    if (sink_held && !core_in_reset && bench_running) begin
      if (!homography_valid || {homography_last, homography_data} !== sink_held_word) begin
        fail($sformatf("homography word changed while stalled: %b %h, held %b %h", homography_valid,
                       homography_data, sink_held_word[32], sink_held_word[31:0]));
      end
    end
    sink_held <= homography_valid && !homography_ready;
    sink_held_word <= {homography_last, homography_data};

    // The ten words of a result leave one per cycle while homography_ready is high.
    if (sink_in_result && !core_in_reset && !homography_valid && bench_running) begin
      fail("homography_valid fell inside a result");
    end
    if (core_in_reset) begin
      sink_in_result <= 1'b0;
    end else if (homography_valid && homography_ready && bench_running) begin
      sink_in_result <= !homography_last;
    end

    if (homography_valid && homography_ready && bench_running) begin
      if (index >= sink_count) begin
        fail($sformatf("unexpected homography word %h last %b (case %s, %0d words expected)", homography_data,
                       homography_last, case_name, sink_count));
      end else begin
        expected = case_words[index];
        expected_data = expected[31:0];
        if (expected[32]) begin
          expected_data[31:16] = expected_data[31:16] + 16'(sink_offset);
        end
        if (homography_data !== expected_data || homography_last !== expected[32]) begin
          fail($sformatf("case %s frame %0d word %0d: got %h last %b, expected %h last %b", case_name, index / 10,
                         index % 10, homography_data, homography_last, expected_data, expected[32]));
        end
      end
      index++;
      if (homography_last) begin
        frame = results;
        code = homography_data[3:0];
        last_code <= code;
        results_since_reset <= results_since_reset + 1;
        if (frame < MAX_FRAMES && frame < case_frames) begin
          if (code == CODE_ESTIMATE || code == CODE_FEW_MATCHES || code == CODE_DEGENERATE) begin
            last_matched_keypoints <= case_keypoints[frame];
          end
          result_edge[frame] <= core_cycle + 1;
          taken_at = frame_last_edge[frame];
          if (frame > 0 && result_edge[frame - 1] > taken_at) begin
            taken_at = result_edge[frame - 1];
          end
          budget = longint'(BUILD_ALLOWANCE);
          if (code == CODE_ESTIMATE || code == CODE_DEGENERATE) begin
            budget = budget + 2 * MATCH_GOAL + sink_rounds * ROUND_GOAL;
          end else if (code == CODE_FEW_MATCHES) begin
            budget = budget + 2 * MATCH_GOAL;
          end
          frame_cycles[frame] <= core_cycle + 1 - taken_at;
          frame_budget[frame] <= budget;
          if (sink_timing && core_cycle + 1 - taken_at > budget) begin
            fail($sformatf("case %s frame %0d took %0d cycles from being taken to its last word, budget %0d",
                           case_name, frame, core_cycle + 1 - taken_at, budget));
          end
        end
        results++;
      end
    end

    if (sink_restart_request != sink_restart_done) begin
      sink_restart_done <= sink_restart_request;
      index = 0;
      results = 0;
      if (sink_clear) begin
        results_since_reset <= 0;
        sink_offset <= 0;
        last_matched_keypoints <= -1;
      end else begin
        sink_offset <= results_since_reset;
      end
    end

    homography_ready <= (int'(random[31:16]) % 100 >= sink_stall_percent);
    sink_index <= index;
    sink_results <= results;
  end

  // Register host on cfg_clk

  always @(posedge cfg_clk) begin : host
    logic [31:0] random;
    int started;
    int done;
    int slot;
    logic [31:0] value;
    logic [31:0] other;
    logic [1:0] check;
    logic start_next;
    logic running;

    random = step(host_random);
    host_random <= random;
    started = host_started;
    done = host_done;
    slot = host_slot;
    start_next = 1'b0;
    running = 1'b1;

    // Accesses not yet started are dropped when the core domain is reset.
    if (host_flush_request != host_flush_done) begin
      host_flush_done <= host_flush_request;
      done = done + (host_queued - started);
      started = host_queued;
    end

    // Configuration reset, driven here so that a request can rise in the cycle the pin is released
    if (host_reset_left > 0) begin
      host_reset_left <= host_reset_left - 1;
      if (host_reset_left == 1) begin
        cfg_rst_n <= 1'b1;
      end else begin
        running = 1'b0;
      end
    end else if (host_reset_request != host_reset_done) begin
      host_reset_done <= host_reset_request;
      cfg_rst_n <= 1'b0;
      host_reset_left <= host_reset_length;
      running = 1'b0;
      if (host_state != HOST_IDLE) begin
        if (host_state == HOST_REQUEST && queue_write[slot]) begin
          abandoned_write_count <= abandoned_write_count + 1;
          abandoned_write_address <= queue_address[slot];
          abandoned_write_data <= queue_data[slot];
        end
        done++;
        host_state <= HOST_IDLE;
      end
      reg_req <= 1'b0;
    end

    if (running) begin
      case (host_state)
        HOST_IDLE: begin
          if (reg_ack && cfg_rst_n && !cfg_in_reset && bench_running) begin
            fail("reg_ack is high with no request");
          end
          start_next = 1'b1;
        end
        HOST_REQUEST: begin
          if (!core_rst_n) begin
            host_relaxed <= 1'b1;
            if (queue_write[slot]) begin
              core_reset_write_count <= core_reset_write_count + 1;
              core_reset_write_address <= queue_address[slot];
              core_reset_write_data <= queue_data[slot];
            end
          end
          if (reg_ack) begin
            queue_read_data[slot] <= reg_rdata;
            check = queue_check[slot];
            value = queue_expect[slot];
            other = queue_other[slot];
            // A read that meets a core reset returns the value before it or the default.
            if ((host_relaxed || !core_rst_n) && check == CHECK_EXACT) begin
              check = CHECK_EITHER;
              other = register_default(queue_address[slot]);
            end
            if (!queue_write[slot]) begin
              case (check)
                CHECK_EXACT: begin
                  if ((reg_rdata & queue_mask[slot]) !== (value & queue_mask[slot])) begin
                    fail($sformatf("register %h read %h, expected %h (mask %h)", queue_address[slot], reg_rdata, value,
                                   queue_mask[slot]));
                  end
                end
                CHECK_EITHER: begin
                  if ((reg_rdata & queue_mask[slot]) !== (value & queue_mask[slot]) &&
                      (reg_rdata & queue_mask[slot]) !== (other & queue_mask[slot])) begin
                    fail($sformatf("register %h read %h, expected %h or %h", queue_address[slot], reg_rdata, value,
                                   other));
                  end
                end
                CHECK_RANGE: begin
                  if (reg_rdata < value || reg_rdata > other) begin
                    fail($sformatf("register %h read %0d, expected %0d to %0d", queue_address[slot], reg_rdata, value,
                                   other));
                  end
                end
                default: begin
                end
              endcase
            end
            reg_req <= 1'b0;
            reg_addr <= random[11:0];
            reg_wdata <= step(random);
            reg_write <= random[12];
            host_state <= HOST_RELEASE;
          end
        end
        HOST_RELEASE: begin
          if (!reg_ack) begin
            queue_cycles[slot] <= int'(cfg_cycle - host_access_start);
            done++;
            host_state <= HOST_IDLE;
            start_next = 1'b1;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase

      // Back to back: a new request rises in the cycle the acknowledge is seen low.
      if (start_next) begin
        if (started != host_queued) begin
          slot = started % QUEUE_SIZE;
          reg_req <= 1'b1;
          reg_write <= queue_write[slot];
          reg_addr <= queue_address[slot];
          reg_wdata <= queue_data[slot];
          host_relaxed <= 1'b0;
          host_access_start <= cfg_cycle;
          host_state <= HOST_REQUEST;
          started++;
        end else begin
          reg_req <= 1'b0;
          reg_addr <= random[11:0];
          reg_wdata <= step(random);
          reg_write <= random[12];
          host_state <= HOST_IDLE;
        end
      end
    end

    host_slot <= slot;
    host_started <= started;
    host_done <= done;
  end

  // The test sequence acts a quarter period after a clock edge, so that the bench's own processes
  // and the design see its writes at the next edge in every simulator.
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_half_ns / 2.0);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(cfg_half_ns / 2.0);
  endtask

  // Register access from the test sequence

  task automatic register_queue(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] check, input logic [31:0] expected, input logic [31:0] other,
                                input logic [31:0] mask);
    int slot;
    while (queue_tail - host_done >= QUEUE_SIZE - 2) begin
      core_wait(1);
    end
    slot = queue_tail % QUEUE_SIZE;
    queue_write[slot] <= write;
    queue_address[slot] <= address;
    queue_data[slot] <= data;
    queue_check[slot] <= check;
    queue_expect[slot] <= expected;
    queue_other[slot] <= other;
    queue_mask[slot] <= mask;
    queue_tail++;
    host_queued <= queue_tail;
  endtask

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_CONFIG: return shadow_config;
      ADDRESS_THRESHOLD: return shadow_threshold;
      ADDRESS_SEED: return shadow_seed;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_CONFIG: shadow_config = data & register_mask(address);
      ADDRESS_THRESHOLD: shadow_threshold = data & register_mask(address);
      ADDRESS_SEED: shadow_seed = data & register_mask(address);
      default: begin
      end
    endcase
  endfunction

  function automatic void shadow_defaults();
    shadow_config = CONFIG_DEFAULT;
    shadow_threshold = THRESHOLD_DEFAULT;
    shadow_seed = SEED_DEFAULT;
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    register_queue(1'b1, address, data, CHECK_NONE, 32'd0, 32'd0, 32'd0);
    last_write_address = address;
    last_write_previous = shadow_value(address);
    shadow_write(address, data);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected);
    register_queue(1'b0, address, 32'd0, CHECK_EXACT, expected, 32'd0, 32'hFFFF_FFFF);
  endtask

  task automatic register_expect_masked(input logic [11:0] address, input logic [31:0] expected,
                                        input logic [31:0] mask);
    register_queue(1'b0, address, 32'd0, CHECK_EXACT, expected, 32'd0, mask);
  endtask

  task automatic register_expect_range(input logic [11:0] address, input logic [31:0] low, input logic [31:0] high);
    register_queue(1'b0, address, 32'd0, CHECK_RANGE, low, high, 32'hFFFF_FFFF);
  endtask

  task automatic registers_settle();
    while (host_done != queue_tail) begin
      core_wait(1);
    end
    core_wait(1);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int slot;
    slot = queue_tail % QUEUE_SIZE;
    register_queue(1'b0, address, 32'd0, CHECK_NONE, 32'd0, 32'd0, 32'd0);
    registers_settle();
    data = queue_read_data[slot];
  endtask

  // Defined registers against the shadow, the live ones by mask or not at all
  task automatic registers_expect_shadow();
    register_expect(ADDRESS_ID, ID_VALUE);
    register_expect(ADDRESS_CONFIG, shadow_config);
    register_expect(ADDRESS_THRESHOLD, shadow_threshold);
    register_expect(ADDRESS_SEED, shadow_seed);
  endtask

  task automatic registers_expect_defaults();
    shadow_defaults();
    registers_expect_shadow();
    register_expect(ADDRESS_STATUS, 32'd0);
    register_expect(ADDRESS_MATCH_CYCLES, 32'd0);
    register_expect(ADDRESS_ROUND_CYCLES, 32'd0);
  endtask

  // Cases

  task automatic case_registers();
    register_write(ADDRESS_CONFIG, CONFIG_DEFAULT);
    register_write(ADDRESS_THRESHOLD, THRESHOLD_DEFAULT);
    register_write(ADDRESS_SEED, SEED_DEFAULT);
    for (int i = 0; i < case_reg_count; i++) begin
      if (register_frame(i) == 0) begin
        register_write(case_regs[i][43:32], case_regs[i][31:0]);
      end
    end
  endtask

  // Source and sink pick up the loaded case at the next edge.
  task automatic case_start(input int gap, input int stall, input logic clear, input logic hold);
    source_stop <= hold ? 1 : case_first_stop;
    source_gap_percent <= gap;
    source_restart_request <= source_restart_request + 1;
    sink_count <= case_word_count;
    sink_stall_percent <= stall;
    sink_rounds <= case_rounds;
    sink_timing <= (stall == 0);
    sink_clear <= clear;
    sink_restart_request <= sink_restart_request + 1;
  endtask

  // The source stops in front of every frame that has register writes of its own. Once the frame
  // before it has been taken, which desc_ready shows by rising after that frame's last beat, the
  // writes are made and the source moves on.
  task automatic case_feed();
    for (int frame = 1; frame < case_frames && frame < MAX_FRAMES; frame++) begin
      if (frame_has_writes(frame)) begin
        source_stop <= case_frame_start[frame];
        core_wait(1);
        while (source_frames < frame || !desc_ready) begin
          core_wait(1);
        end
        for (int i = 0; i < case_reg_count; i++) begin
          if (register_frame(i) == frame) begin
            register_write(case_regs[i][43:32], case_regs[i][31:0]);
          end
        end
        registers_settle();
      end
    end
    source_stop <= case_beat_count;
  endtask

  task automatic case_wait();
    longint start;
    start = core_cycle;
    core_wait(1);
    core_wait(1);
    while (sink_index < sink_count || source_next < case_beat_count || desc_valid) begin
      core_wait(1);
    end
    // Stray words after the last result would show here.
    core_wait(40);
    if (sink_index != sink_count) begin
      fail($sformatf("case %s: %0d homography words, expected %0d", case_name, sink_index, sink_count));
    end
  endtask

  // STATUS and MATCH_CYCLES after a case that ran to its end
  task automatic case_expect_status();
    register_expect(ADDRESS_STATUS, {11'd0, 1'b0, last_code, 16'(results_since_reset)});
    if (last_matched_keypoints > 0) begin
      register_expect_range(ADDRESS_MATCH_CYCLES, 256 * passes_of(last_matched_keypoints), 32'hFFFF_FFFF);
    end
    registers_settle();
  endtask

  task automatic run_case(input string name, input int gap, input int stall, input logic clear);
    longint start;
    load_case(name);
    case_registers();
    registers_settle();
    core_wait(1);
    start = core_cycle;
    case_start(gap, stall, clear, 1'b0);
    case_feed();
    case_wait();
    case_expect_status();
    $display("case %s: %0d words checked, %0d cycles (gaps %0d%%, stalls %0d%%)", name, sink_count,
             core_cycle - start, gap, stall);
  endtask

  // Random register traffic that leaves every setting as it is
  task automatic register_traffic(input int count);
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      data = next_random();
      case (random_below(10))
        0: register_expect(ADDRESS_ID, ID_VALUE);
        1: register_expect(ADDRESS_CONFIG, shadow_config);
        2: register_expect(ADDRESS_THRESHOLD, shadow_threshold);
        3: register_expect(ADDRESS_SEED, shadow_seed);
        4: register_queue(1'b0, ADDRESS_STATUS + 12'(4 * random_below(3)), 32'd0, CHECK_NONE, 32'd0, 32'd0, 32'd0);
        5: begin
          address = ADDRESS_CONFIG + 12'(4 * random_below(3));
          register_write(address, shadow_value(address));
        end
        6: register_write(ADDRESS_STATUS + 12'(4 * random_below(3)), data);
        7: register_write(12'h01C + 12'(4 * random_below(1000)), data);
        8: register_expect(12'h01C + 12'(4 * random_below(1000)), 32'd0);
        default: register_write(ADDRESS_ID, data);
      endcase
    end
  endtask

  // Resets

  task automatic initial_reset();
    host_reset_length <= CFG_RESET_CYCLES + 1;
    host_reset_request <= host_reset_request + 1;
    core_wait(CORE_RESET_CYCLES + 2);
    core_rst_n <= 1'b1;
    bench_running = 1'b1;
    core_wait(20);
    while (!cfg_rst_n || cfg_in_reset) begin
      core_wait(1);
    end
    shadow_defaults();
  endtask

  // Core reset at the next edge, optionally with the configuration reset, then the next case from
  // scratch: its first beat is offered from the first edge where a transfer may happen, the registers
  // are read back, the case's own writes follow and every word is checked.
  task automatic core_reset_then_case(input string next_case, input logic with_cfg, input logic full_case);
    longint rise;
    int writes_before;
    int abandoned_before;
    logic [11:0] address;

    writes_before = core_reset_write_count;
    abandoned_before = abandoned_write_count;
    core_wait(1);
    core_rst_n <= 1'b0;
    host_flush_request <= host_flush_request + 1;
    if (with_cfg) begin
      host_reset_length <= CFG_RESET_CYCLES;
      host_reset_request <= host_reset_request + 1;
    end
    core_wait(3);
    source_stop <= 0;
    load_case(next_case);
    core_wait(CORE_RESET_CYCLES - 3);
    core_rst_n <= 1'b1;
    rise = core_cycle;
    case_start(0, 0, 1'b1, 1'b1);

    // Access left over from before the reset, then the registers
    while (host_done != queue_tail || (with_cfg && (host_reset_left > 0 || host_reset_request != host_reset_done))) begin
      core_wait(1);
    end
    shadow_defaults();
    register_expect(ADDRESS_ID, ID_VALUE);
    for (int i = 1; i < 4; i++) begin
      address = 12'(4 * i);
      if (core_reset_write_count != writes_before && core_reset_write_address == address) begin
        register_queue(1'b0, address, 32'd0, CHECK_EITHER, register_default(address),
                       core_reset_write_data & register_mask(address), 32'hFFFF_FFFF);
        register_write(address, register_default(address));
      end else if (abandoned_write_count != abandoned_before && abandoned_write_address == address) begin
        register_queue(1'b0, address, 32'd0, CHECK_EITHER, register_default(address),
                       abandoned_write_data & register_mask(address), 32'hFFFF_FFFF);
        register_write(address, register_default(address));
      end else begin
        register_expect(address, register_default(address));
      end
    end
    // Busy may already show the first beat.
    register_expect_masked(ADDRESS_STATUS, 32'd0, 32'hFFEF_FFFF);
    register_expect(ADDRESS_MATCH_CYCLES, 32'd0);
    register_expect(ADDRESS_ROUND_CYCLES, 32'd0);
    registers_settle();
    if (source_taken == 0) begin
      fail("first beat after the core reset was not taken");
    end else if (source_first_accept - rise != 3) begin
      fail($sformatf("first beat after the core reset taken at edge %0d after the release, not at edge 3",
                     source_first_accept - rise));
    end

    if (full_case) begin
      case_registers();
      registers_settle();
      case_feed();
      case_wait();
      case_expect_status();
      if (with_cfg) begin
        $display("case %s after core and cfg reset: %0d words checked", next_case, sink_count);
      end else begin
        $display("case %s after core reset: %0d words checked", next_case, sink_count);
      end
    end
  endtask

  // Configuration reset at the next cfg edge. A read raised in the first cycle after the release
  // must return its own register.
  task automatic cfg_reset_then_access(input logic flush);
    int abandoned_before;
    logic [11:0] address;
    logic [31:0] old_value;

    abandoned_before = abandoned_write_count;
    host_reset_length <= CFG_RESET_CYCLES;
    host_reset_request <= host_reset_request + 1;
    if (flush) begin
      host_flush_request <= host_flush_request + 1;
    end
    core_wait(1);
    while (host_reset_request != host_reset_done) begin
      core_wait(1);
    end
    register_expect(ADDRESS_THRESHOLD, shadow_threshold);
    registers_settle();
    // An abandoned write may or may not have landed, so it is checked loosely and then repeated.
    if (abandoned_write_count != abandoned_before) begin
      address = abandoned_write_address;
      old_value = (address == last_write_address) ? last_write_previous : shadow_value(address);
      register_queue(1'b0, address, 32'd0, CHECK_EITHER, old_value, abandoned_write_data & register_mask(address),
                     32'hFFFF_FFFF);
      register_write(address, shadow_value(address));
    end
    registers_expect_shadow();
    registers_settle();
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] match_cycles;
    logic [31:0] round_cycles;
    longint first_edge;
    watchdog_cycles = 120000;
    load_case("workload");
    case_registers();
    registers_settle();
    core_wait(1);
    first_edge = core_cycle;
    case_start(0, 0, 1'b1, 1'b0);
    core_wait(3000);
    register_expect_masked(ADDRESS_STATUS, 32'h0010_0000, 32'h0010_0000);
    case_wait();
    for (int frame = 0; frame < case_frames; frame++) begin
      $display("frame %0d: %0d keypoints, %0d cycles from taken to last word, budget %0d", frame,
               case_keypoints[frame], frame_cycles[frame], frame_budget[frame]);
    end
    case_expect_status();
    register_read(ADDRESS_MATCH_CYCLES, match_cycles);
    register_read(ADDRESS_ROUND_CYCLES, round_cycles);
    $display("FIGURE match_cycles %0d", match_cycles);
    $display("FIGURE round_cycles %0d", round_cycles);
    $display("FIGURE cycles %0d", result_edge[case_frames - 1] - first_edge);
    if (match_cycles < 16 * 256) begin
      fail($sformatf("MATCH_CYCLES %0d is below the 4096 cycles of 16 passes", match_cycles));
    end
    if (round_cycles < 4 * case_words[case_word_count - 1][13:4]) begin
      fail($sformatf("ROUND_CYCLES %0d is below 4 cycles a correspondence", round_cycles));
    end
  endtask

  // +case names one case or several separated by colons, played in order without a reset between
  task automatic test_case(input logic stalls);
    string list;
    int start;
    int gap;
    int stall;
    if (!$value$plusargs("case=%s", list)) begin
      list = "sizes";
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ":") begin
        load_case(list.substr(start, i - 1));
        watchdog_cycles = core_cycle + 100000 + 4000 * case_frames;
        gap = stalls ? 10 + random_below(50) : 0;
        stall = stalls ? 10 + random_below(60) : 0;
        run_case(list.substr(start, i - 1), gap, stall, start == 0);
        start = i + 1;
      end
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [12];
    logic [31:0] patterns [5];
    logic [11:0] address;
    int slot;
    int longest;
    watchdog_cycles = 250000;
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h104, 12'h404, 12'h808, 12'hC0C, 12'hFFC, 12'h005,
                 12'h00E};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    patterns[4] = next_random();

    // Defaults and unmapped reads
    registers_expect_defaults();
    for (int i = 0; i < 12; i++) begin
      register_expect(unmapped[i], 32'd0);
    end
    registers_settle();

    // Every RW register with each pattern, read straight after the write
    for (int p = 0; p < 5; p++) begin
      for (int i = 1; i < 4; i++) begin
        address = 12'(4 * i);
        register_write(address, patterns[p]);
        register_expect(address, patterns[p] & register_mask(address));
      end
    end
    register_write(ADDRESS_CONFIG, 32'h1234_0A7F);
    register_write(ADDRESS_THRESHOLD, 32'h0000_0123);
    register_write(ADDRESS_SEED, 32'hDEAD_BEEF);
    registers_expect_shadow();
    registers_settle();

    // Read-only and unmapped writes change nothing
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_MATCH_CYCLES, 32'hFFFF_FFFF);
    register_write(ADDRESS_ROUND_CYCLES, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
    end
    registers_expect_shadow();
    register_expect(ADDRESS_STATUS, 32'd0);
    register_expect(ADDRESS_MATCH_CYCLES, 32'd0);
    register_expect(ADDRESS_ROUND_CYCLES, 32'd0);
    for (int i = 0; i < 12; i++) begin
      register_expect(unmapped[i], 32'd0);
    end
    registers_settle();

    // Back-to-back burst, queued at once
    slot = queue_tail;
    for (int i = 0; i < 24; i++) begin
      address = 12'(4 + 4 * (i % 3));
      if (i % 2 == 0) begin
        register_write(address, next_random());
      end else begin
        register_expect(address, shadow_value(address));
      end
    end
    registers_settle();
    longest = 0;
    for (int i = slot; i < queue_tail; i++) begin
      if (queue_cycles[i % QUEUE_SIZE] > longest) begin
        longest = queue_cycles[i % QUEUE_SIZE];
      end
    end
    $display("register accesses take up to %0d cfg_clk cycles", longest);

    run_case("small_b", 0, 0, 1'b1);

    // Configuration reset in every cycle of a read and of a write, each followed by a case
    for (int k = 0; k < longest + 3; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        address = (kind == 1) ? ADDRESS_SEED : ADDRESS_CONFIG;
        slot = queue_tail;
        if (kind == 1) begin
          register_write(address, next_random());
        end else begin
          register_expect(address, shadow_config);
        end
        while (host_started <= slot) begin
          core_wait(1);
        end
        cfg_wait(k);
        cfg_reset_then_access(1'b0);
        run_case(((k + kind) % 2 == 1) ? "small_b" : "small", 0, 0, 1'b0);
      end
    end
    $display("configuration reset swept over %0d cycles of a read and of a write", longest + 3);
  endtask

  task automatic test_core_sweep();
    logic [11:0] address;
    int slot;
    int longest;
    watchdog_cycles = 250000;

    // Length of one access
    register_write(ADDRESS_CONFIG, 32'h0000_07C0);
    register_expect(ADDRESS_CONFIG, 32'h0000_07C0);
    registers_settle();
    longest = queue_cycles[(queue_tail - 1) % QUEUE_SIZE];
    if (queue_cycles[(queue_tail - 2) % QUEUE_SIZE] > longest) begin
      longest = queue_cycles[(queue_tail - 2) % QUEUE_SIZE];
    end

    // Core reset in every cfg_clk cycle of a read and of a write, each followed by a case
    for (int k = 0; k < longest + 3; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        register_write(ADDRESS_THRESHOLD, 32'h0000_0155);
        registers_settle();
        slot = queue_tail;
        if (kind == 1) begin
          register_queue(1'b1, ADDRESS_SEED, 32'h0BAD_F00D, CHECK_NONE, 32'd0, 32'd0, 32'd0);
        end else begin
          register_expect(ADDRESS_THRESHOLD, shadow_threshold);
        end
        while (host_started <= slot) begin
          core_wait(1);
        end
        cfg_wait(k);
        core_reset_then_case(((k + kind) % 2 == 1) ? "small_b" : "small", 1'b0, 1'b1);
      end
    end
    $display("core reset swept over %0d cycles of a read and of a write", longest + 3);
  endtask

  // Resets from random states: a case runs on from the last one with random gaps, stalls and
  // register traffic until the reset, and the next case runs from scratch after it.
  task automatic test_random_resets(input logic core, input logic cfg, input int rounds);
    string names [2];
    longint duration;
    longint start;
    int moment;
    int last_frame_cycles;
    int gap;
    int stall;
    watchdog_cycles = 150000;
    names = '{"small", "small_b"};

    load_case("small");
    case_registers();
    registers_settle();
    start = core_cycle;
    case_start(0, 0, 1'b1, 1'b0);
    case_wait();
    case_expect_status();
    duration = core_cycle - start;
    last_frame_cycles = int'(result_edge[2] - frame_last_edge[2]);

    // A core reset inside a frame that began with desc_first. Both banks hold zero keypoints after
    // it, so the first frame of restart, sent without desc_first, must give FEW_KEYPOINTS.
    if (core) begin
      load_case("small");
      case_registers();
      registers_settle();
      case_start(0, 0, 1'b0, 1'b0);
      core_wait(2);
      while (source_taken < 12) begin
        core_wait(1);
      end
      core_reset_then_case("restart", cfg, 1'b1);

      // Then small once more, with a core reset in the last hypothesis round of its last frame. That
      // round takes about 370 cycles up to the result, and the first run gave the timing.
      load_case("small");
      case_registers();
      registers_settle();
      case_start(0, 0, 1'b0, 1'b0);
      core_wait(2);
      while (source_frames < 3) begin
        core_wait(1);
      end
      core_wait(last_frame_cycles - 300);
      $display("reset %0d cycles after the last beat of case small, %0d words out", last_frame_cycles - 300,
               sink_index);
      core_reset_then_case("restart", cfg, 1'b1);
    end

    for (int round = 0; round < rounds; round++) begin
      load_case(names[(round + 1) % 2]);
      case_registers();
      registers_settle();
      gap = random_below(40);
      stall = random_below(40);
      case_start(gap, stall, 1'b0, 1'b0);
      // Some resets fall while a frame loads, and every fourth one inside a result.
      moment = (random_below(3) == 0) ? random_below(300) : random_below(int'(duration) + 400);
      register_traffic(moment / 40 + 4);
      if (round % 4 == 1) begin
        moment = 0;
        while (!sink_in_result && moment < int'(duration) + 1000) begin
          core_wait(1);
          moment++;
        end
      end else begin
        core_wait(moment);
      end
      $display("reset %0d at cycle %0d of case %s (gaps %0d%%, stalls %0d%%), %0d words out", round, moment, case_name,
               gap, stall, sink_index);
      if (core) begin
        core_reset_then_case(names[round % 2], cfg, 1'b1);
      end else begin
        cfg_wait(1);
        cfg_reset_then_access(1'b1);
        case_wait();
        case_expect_status();
      end
    end
  endtask

  // Core reset pulses of random length during pixel and descriptor traffic
  task automatic test_pixel();
    int length;
    watchdog_cycles = 60000;
    load_case("small");
    case_registers();
    registers_settle();
    case_start(random_below(30), random_below(30), 1'b1, 1'b0);
    for (int pulse = 0; pulse < 16; pulse++) begin
      core_wait(3 + random_below(300));
      length = CORE_RESET_CYCLES + random_below(12);
      core_rst_n <= 1'b0;
      core_wait(3);
      // Nothing more goes in, so nothing comes out after the first pulse.
      source_stop <= 0;
      source_restart_request <= source_restart_request + 1;
      core_wait(length - 3);
      core_rst_n <= 1'b1;
    end
    core_wait(10);
    core_reset_then_case("small_b", 1'b0, 1'b1);
  endtask

  // Test sequence

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    main_random = 32'h9E37_79B9 ^ seed;
    source_random = 32'h85EB_CA6B ^ seed;
    sink_random = 32'hC2B2_AE35 ^ seed;
    host_random = 32'h27D4_EB2F ^ seed;
    pixel_seed = 32'h1656_67B1 ^ seed;
    $display("test %s, seed %0d", test_name, seed);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "case": test_case(1'b0);
      "stalls": test_case(1'b1);
      "registers": test_registers();
      "core_sweep": test_core_sweep();
      "core_reset": test_random_resets(1'b1, 1'b0, 5);
      "cfg_reset": test_random_resets(1'b0, 1'b1, 5);
      "both_resets": test_random_resets(1'b1, 1'b1, 5);
      "pixel": test_pixel();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    finish_bench();
  end

endmodule
