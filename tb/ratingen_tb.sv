// ============================================================================
// ratingen_tb.sv
// Self-checking chip testbench, one run per +test
// ============================================================================

`timescale 1ns/1ps

module ratingen_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       tnr_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire  [7:0] tnr_data;
  wire        tnr_frame;
  wire        tnr_agc;
  wire        host_clk;
  wire  [3:0] host_data;
  wire        host_frame;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_tdo;
  wire        jtag_trst_n;
  wire  [1:0] scan_out;

  logic       restart_window = 1'b0;

  ratingen dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .tnr_clk     (tnr_clk),
    .tnr_data    (tnr_data),
    .tnr_frame   (tnr_frame),
    .tnr_agc     (tnr_agc),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_frame  (host_frame),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  link_driver u_link (
    .tnr_clk   (tnr_clk),
    .tnr_data  (tnr_data),
    .tnr_frame (tnr_frame)
  );

  link_monitor u_link_pins (
    .tnr_clk   (tnr_clk),
    .tnr_data  (tnr_data),
    .tnr_frame (tnr_frame)
  );

  host_monitor u_host (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .host_data      (host_data),
    .host_frame     (host_frame),
    .domain_reset   (!rst_n),
    .restart_window (restart_window)
  );

  agc_monitor u_agc (
    .tnr_clk        (tnr_clk),
    .tnr_frame      (tnr_frame),
    .tnr_agc        (tnr_agc),
    .domain_reset   (!rst_n),
    .restart_window (restart_window)
  );

  jtag_driver u_jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real TNR_PERIOD_NS  = 26.874;
  localparam real JTAG_PERIOD_NS = 100.0;

  real core_period_ns = 8.398;
  real tnr_period_ns  = TNR_PERIOD_NS;
  real next_tnr_change = 0.0;
  real next_core_change = 0.0;

  // Edges are placed on absolute times, so a period that is not a whole
  // number of picoseconds still gives the right mean frequency.
  initial begin
    next_core_change = 2.0;
    forever begin
      #(next_core_change - $realtime);
      core_clk = !core_clk;
      next_core_change = next_core_change + core_period_ns / 2.0;
    end
  end

  initial begin
    next_tnr_change = 5.3;
    forever begin
      #(next_tnr_change - $realtime);
      tnr_clk = !tnr_clk;
      next_tnr_change = next_tnr_change + tnr_period_ns / 2.0;
    end
  end

  initial begin
    #(13.1);
    forever begin
      jtag_tck = 1'b1;
      #(JTAG_PERIOD_NS / 2.0);
      jtag_tck = 1'b0;
      #(JTAG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
    errors++;
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_host.errors + u_agc.errors;
    $display("%s: %0d checks, %0d bench errors, %0d host errors, %0d gain code errors", test_name, checks, errors,
             u_host.errors, u_agc.errors);
    if (total == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int TNR_MAX  = 1 << 22;
  localparam int HOST_MAX = 1 << 15;
  localparam int AGC_MAX  = 1 << 18;

  logic [15:0] case_tnr[TNR_MAX];
  logic [31:0] case_host[8 * HOST_MAX];
  logic [63:0] case_agc[AGC_MAX];
  logic [31:0] case_expect[16];
  logic [31:0] case_symbols[8 * HOST_MAX / 520 + 1];
  logic [7:0]  case_lock[TNR_MAX / 32];
  int          case_words = 0;
  int          case_nibbles[8];
  int          case_vectors = 0;
  string       case_name = "";

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Every file of a case must be there, or the run fails
  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_tnr[i]) begin
      case_tnr[i] = 16'hFFFF;
    end
    if (!file_exists({directory, "tnr.mem"}) || !file_exists({directory, "agc.mem"}) ||
        !file_exists({directory, "expect.mem"}) || !file_exists({directory, "symbols.mem"}) ||
        !file_exists({directory, "lock.mem"})) begin
      fail($sformatf("case %s is incomplete in %s", name, directory));
      finish_run();
    end
    $readmemh({directory, "tnr.mem"}, case_tnr);
    case_words = 0;
    while (case_words < TNR_MAX && case_tnr[case_words] != 16'hFFFF) begin
      case_words++;
    end
    for (int s = 0; s < 8; s++) begin
      string path;
      path = $sformatf("%shost_s%0d.mem", directory, s);
      if (!file_exists(path)) begin
        fail($sformatf("case %s has no %s", name, path));
        finish_run();
      end
      case_host[s * HOST_MAX] = 32'hFFFF_FFFF;
      $readmemh(path, case_host, s * HOST_MAX);
      case_nibbles[s] = int'(case_host[s * HOST_MAX]);
      if (case_nibbles[s] < 0 || case_nibbles[s] >= HOST_MAX || case_nibbles[s] % 520 != 0) begin
        fail($sformatf("case %s station %0d holds %0d nibbles", name, s, case_nibbles[s]));
        finish_run();
      end
    end
    case_agc[0] = '1;
    $readmemh({directory, "agc.mem"}, case_agc);
    case_vectors = int'(case_agc[0]);
    for (int i = 0; i < 16; i++) begin
      case_expect[i] = 32'h0;
    end
    $readmemh({directory, "expect.mem"}, case_expect);
    case_symbols[0] = '1;
    $readmemh({directory, "symbols.mem"}, case_symbols);
    case_lock[0] = '1;
    $readmemh({directory, "lock.mem"}, case_lock);
    spoil_case();
    note($sformatf("case %s: %0d link words, %0d gain code vectors, data packets %0d %0d %0d %0d %0d %0d %0d %0d",
                   name, case_words, case_vectors, case_nibbles[0] / 520, case_nibbles[1] / 520,
                   case_nibbles[2] / 520, case_nibbles[3] / 520, case_nibbles[4] / 520, case_nibbles[5] / 520,
                   case_nibbles[6] / 520, case_nibbles[7] / 520));
  endtask

  // +spoil=<item> alters one expected value, to see the check that reads it
  // fail: nibble (first data nibble of station 0), vector (first gain code
  // vector), counter (frame errors) or lock (lock flags of station 0)
  task automatic spoil_case();
    string item;
    if (!$value$plusargs("spoil=%s", item)) begin
      return;
    end
    case (item)
      "nibble":  case_host[1] = case_host[1] ^ 32'h1;
      "vector":  case_agc[1] = case_agc[1] ^ 64'h1;
      "counter": case_expect[2] = case_expect[2] + 1;
      "lock": begin
        case_expect[7] = case_expect[7] ^ 32'h1;
        foreach (case_lock[k]) begin
          case_lock[k] = case_lock[k] ^ 8'h01;
        end
      end
      default:   fail($sformatf("unknown item %s to spoil", item));
    endcase
    note($sformatf("expected %s of case %s altered on purpose", item, case_name));
  endtask

  function automatic logic [3:0] expected_nibble(input int station, input int index);
    return case_host[station * HOST_MAX + 1 + index][3:0];
  endfunction

  // ==========================================================================
  // Case replay
  // ==========================================================================

  // Output marks of a replay, so that earlier packets and words are not judged
  int      mark_data = 0;
  int      mark_status = 0;
  int      mark_agc = 0;
  int      extra_frame_errors = 0;

  // Queue a case on the link, whole or up to a number of frames. Frame
  // reshaping (shape 1) cuts the idle tail of some frames, down to 32 bytes,
  // and inserts idle gaps after some whole frames. Frame completions then
  // fall on every cycle of the 19-cycle slot, rounds run back to back, idle
  // slots and whole skipped rounds occur, and the mean frame stays longer
  // than a round (48.25 bytes against 47.5), so that no frame is dropped.
  // Every gap after a whole frame, and the idle line after the last one,
  // loses alignment once and is counted as a frame error.
  localparam int CUT_PATTERN[16] = '{0, 0, 18, 0, 0, 0, 1, 0, 0, 0, 6, 0, 0, 3, 0, 0};

  int queued_frames = 0;

  task automatic queue_case_body(input int shape, input int max_frames);
    int   frame_index;
    int   position;
    int   last_length;
    extra_frame_errors = 0;
    queued_frames = 0;
    position = 0;
    frame_index = 0;
    last_length = 0;
    while (position < case_words) begin
      int   next;
      int   length;
      int   keep;
      logic idle_tail;
      if (case_tnr[position][8] != 1'b1) begin
        u_link.push_word(case_tnr[position][8:0]);
        position++;
        last_length++;
        continue;
      end
      if (max_frames > 0 && frame_index >= max_frames) begin
        break;
      end
      next = position + 1;
      while (next < case_words && case_tnr[next][8] != 1'b1) begin
        next++;
      end
      length = next - position;
      idle_tail = (length == 50) && (case_tnr[position + 32][7:0] == 8'h00);
      keep = length;
      if (shape == 1 && idle_tail) begin
        keep = 50 - CUT_PATTERN[frame_index % 16];
      end
      for (int i = 0; i < keep; i++) begin
        u_link.push_word(case_tnr[position + i][8:0]);
      end
      last_length = keep;
      if (shape == 1 && idle_tail && keep == 50 && (frame_index % 37) == 20) begin
        u_link.push_idle(51 + 3 * (frame_index % 29));
        extra_frame_errors++;
        last_length = 0;
      end
      frame_index++;
      position = next;
    end
    if (last_length >= 50) begin
      extra_frame_errors++;
    end
    queued_frames = frame_index;
  endtask

  task automatic mark_outputs();
    mark_data = u_host.data_q.size();
    mark_status = u_host.status_q.size();
    mark_agc = u_agc.words.size();
  endtask

  function automatic int received_packets(input int station);
    int count = 0;
    for (int i = mark_data; i < u_host.data_q.size(); i++) begin
      if (u_host.data_q[i].station == station) begin
        count++;
      end
    end
    return count;
  endfunction

  // Data packets expected per station: those whose symbol completes in a
  // frame of the replay
  function automatic int expected_packets(input int station);
    int count = 0;
    for (int i = 1; i <= int'(case_symbols[0]); i++) begin
      if (int'(case_symbols[i][31:28]) == station && int'(case_symbols[i][27:0]) < queued_frames) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int expected_total();
    int total = 0;
    for (int s = 0; s < 8; s++) begin
      total += expected_packets(s);
    end
    return total;
  endfunction

  function automatic logic all_packets_in();
    for (int s = 0; s < 8; s++) begin
      if (received_packets(s) < expected_packets(s)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait for the link to drain, the expected data packets and two status
  // packets after that, so that every link event has been reported.
  // The time limit counts from the end of the stream
  task automatic wait_case_end_body(input realtime limit_ns);
    realtime deadline;
    int      status_seen;
    u_link.drain();
    deadline = $realtime + limit_ns;
    while (!all_packets_in() && $realtime < deadline) begin
      wait_core(1000);
    end
    status_seen = u_host.status_q.size();
    while (u_host.status_q.size() < status_seen + 2 && $realtime < deadline) begin
      wait_core(200);
    end
  endtask

  // Data packets, nibble for nibble, per station and in order
  task automatic check_data_packets();
    for (int s = 0; s < 8; s++) begin
      int packet_index = 0;
      int expected_count;
      int mismatches = 0;
      expected_count = expected_packets(s);
      for (int i = mark_data; i < u_host.data_q.size(); i++) begin
        if (u_host.data_q[i].station != s) begin
          continue;
        end
        if (packet_index >= expected_count) begin
          fail($sformatf("case %s station %0d: data packet %0d at %0.1f ns beyond the %0d expected", case_name, s,
                         packet_index, u_host.data_q[i].time_ns, expected_count));
          packet_index++;
          continue;
        end
        for (int n = 0; n < 520; n++) begin
          logic [3:0] expected;
          expected = expected_nibble(s, 520 * packet_index + n);
          if (u_host.data_q[i].nibbles[n] !== expected) begin
            if (mismatches < 4) begin
              fail($sformatf("case %s station %0d packet %0d (symbol %0d, at %0.1f ns) nibble %0d is %h, expected %h",
                             case_name, s, packet_index, u_host.data_q[i].symbol, u_host.data_q[i].time_ns, n,
                             u_host.data_q[i].nibbles[n], expected));
            end
            mismatches++;
          end
        end
        packet_index++;
      end
      check(packet_index == expected_count, $sformatf("case %s station %0d: %0d data packets, expected %0d",
                                                      case_name, s, packet_index, expected_count));
      check(mismatches == 0, $sformatf("case %s station %0d: %0d nibbles differ from the model", case_name, s,
                                       mismatches));
    end
  endtask

  // Gain code words walk the model's vectors in order, repeats and skips
  // allowed. The search takes the earliest match, which can only help a
  // later word find its own.
  task automatic check_gain_walk();
    int position = 1;
    int words = 0;
    int unmatched = 0;
    int last = 0;
    int end_vector;
    for (int i = mark_agc; i < u_agc.words.size(); i++) begin
      int found = -1;
      for (int j = position; j <= case_vectors; j++) begin
        if (case_agc[j][47:0] == u_agc.words[i].codes) begin
          found = j;
          break;
        end
      end
      words++;
      if (found < 0) begin
        if (unmatched == 0) begin
          fail($sformatf("case %s: gain code word %012h at %0.1f ns is not in the model's sequence after vector %0d (%012h)",
                         case_name, u_agc.words[i].codes, u_agc.words[i].time_ns, position - 1,
                         case_agc[position][47:0]));
        end
        unmatched++;
      end else begin
        position = found;
        last = found;
      end
    end
    // The last word must be one of the last few vectors. A run of equal
    // vectors is matched at its start, so the search looks at values.
    end_vector = (queued_frames < int'(case_expect[10])) ? queued_frames : case_vectors;
    check(words > 0, $sformatf("case %s: no gain code word on tnr_agc", case_name));
    check(unmatched == 0, $sformatf("case %s: %0d of %0d gain code words off the model's sequence", case_name,
                                    unmatched, words));
    if (words > 0 && unmatched == 0) begin
      logic near_end = 1'b0;
      for (int j = end_vector - 8; j <= end_vector; j++) begin
        if (j >= 1 && j <= case_vectors && case_agc[j][47:0] == u_agc.words[u_agc.words.size() - 1].codes) begin
          near_end = 1'b1;
        end
      end
      check(near_end, $sformatf("case %s: last gain code word %012h is not among vectors %0d to %0d", case_name,
                                u_agc.words[u_agc.words.size() - 1].codes, end_vector - 8, end_vector));
    end
    note($sformatf("case %s: %0d gain code words, last at vector %0d of %0d", case_name, words, last, end_vector));
  endtask

  // Link counters of the last status packet
  task automatic check_counters(input int dropped, input int frame_errors, input int packet_errors,
                                input int status_packets);
    int count;
    count = u_host.status_q.size() - mark_status;
    check(count >= status_packets, $sformatf("case %s: %0d status packets, expected at least %0d", case_name, count,
                                             status_packets));
    if (count > 0) begin
      int last;
      last = u_host.status_q.size() - 1;
      check(u_host.status_q[last].dropped == 16'(dropped),
            $sformatf("case %s: %0d dropped frames reported, expected %0d", case_name, u_host.status_q[last].dropped,
                      dropped));
      check(u_host.status_q[last].frame_errors == 16'(frame_errors),
            $sformatf("case %s: %0d frame errors reported, expected %0d", case_name,
                      u_host.status_q[last].frame_errors, frame_errors));
      check(u_host.status_q[last].packet_errors == 16'(packet_errors),
            $sformatf("case %s: %0d packet errors reported, expected %0d", case_name,
                      u_host.status_q[last].packet_errors, packet_errors));
    end
  endtask

  // A shortened replay of a case without link errors expects none, and
  // status packets in proportion to its length. The link case has all its
  // errors in frames 4 to 60, so 61 frames or more expect them all.
  task automatic check_case_body();
    logic whole;
    whole = queued_frames >= int'(case_expect[10]) || (case_name == "link" && queued_frames > 60);
    check_data_packets();
    check_gain_walk();
    if (whole) begin
      check_counters(int'(case_expect[1]), int'(case_expect[2]) + extra_frame_errors, int'(case_expect[3]),
                     int'(real'(case_expect[4]) * real'(queued_frames) / real'(case_expect[10]) * 0.8));
    end else begin
      check(case_expect[1] == 0 && case_expect[2] == 0 && case_expect[3] == 0,
            $sformatf("case %s has link errors and cannot be shortened", case_name));
      check_counters(0, extra_frame_errors, 0, int'(real'(case_expect[4]) * real'(queued_frames) /
                                                    real'(case_expect[10]) * 0.8));
    end
    check_status_gain_walk();
  endtask

  // Gain codes in status packets walk the same vectors. Before the first
  // round completes they are not specified, and only code 32 (the front
  // end's reset value) or zero is accepted there.
  task automatic check_status_gain_walk();
    int position = 1;
    for (int i = mark_status; i < u_host.status_q.size(); i++) begin
      int found = -1;
      if (position == 1 && (u_host.status_q[i].gain == 48'h8208_2082_0820 || u_host.status_q[i].gain == 48'h0)) begin
        continue;
      end
      for (int j = position; j <= case_vectors; j++) begin
        if (case_agc[j][47:0] == u_host.status_q[i].gain) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("case %s: status packet at %0.1f ns reports gain codes %012h, not in the model's sequence after vector %0d",
                       case_name, u_host.status_q[i].time_ns, u_host.status_q[i].gain, position - 1));
        break;
      end
      position = found;
    end
  endtask


  // ==========================================================================
  // Services
  // ==========================================================================

  // Queueing, judging a case and shifting the TAP each run in a process of
  // their own, which the runs call through a request flag. Their code then
  // exists once in the compiled bench, instead of once per call.
  logic         queue_request = 1'b0;
  int           queue_shape;
  int           queue_frames;
  logic         judge_request = 1'b0;
  realtime      judge_limit_ns;
  logic         tap_request = 1'b0;
  logic         tap_is_ir;
  int           tap_length;
  logic [127:0] tap_in;
  logic [127:0] tap_out;

  always begin
    wait (queue_request);
    queue_case_body(queue_shape, queue_frames);
    queue_request = 1'b0;
  end

  always begin
    wait (judge_request);
    wait_case_end_body(judge_limit_ns);
    check_case_body();
    judge_request = 1'b0;
  end

  always begin
    wait (tap_request);
    u_jtag.shift(tap_is_ir, tap_length, tap_in, tap_out);
    tap_request = 1'b0;
  end

  task automatic queue_case(input int shape, input int max_frames);
    queue_shape = shape;
    queue_frames = max_frames;
    queue_request = 1'b1;
    wait (!queue_request);
  endtask

  // Wait for the end of the replay and judge it
  task automatic judge_case(input realtime limit_ns);
    judge_limit_ns = limit_ns;
    judge_request = 1'b1;
    wait (!judge_request);
  endtask

  task automatic tap_shift(input logic is_ir, input int length, input logic [127:0] data_in,
                           output logic [127:0] data_out);
    tap_is_ir = is_ir;
    tap_length = length;
    tap_in = data_in;
    tap_request = 1'b1;
    wait (!tap_request);
    data_out = tap_out;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is released a quarter core period after an edge, away from every
  // tnr_clk edge, so that each synchronizer releases on its second edge.
  task automatic release_reset();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    while (tnr_clk_edge_near(2.0)) begin
      @(posedge core_clk);
      #(core_period_ns / 4.0);
    end
    rst_n = 1'b1;
  endtask

  function automatic logic tnr_clk_edge_near(input real window_ns);
    real since;
    since = $realtime - last_tnr_rise;
    return since < window_ns || (tnr_period_ns - since) < window_ns;
  endfunction

  realtime last_tnr_rise = 0.0;

  always @(posedge tnr_clk) begin
    last_tnr_rise = $realtime;
  end

  // Word 0 of the link queue is sampled on the first edge of the tuner
  // domain, the third tnr_clk edge after rst_n rises.
  task automatic start_link_at_release();
    u_link.running = 1'b0;
    @(posedge rst_n);
    @(posedge tnr_clk);
    @(posedge tnr_clk);
    #1.0;
    u_link.running = 1'b1;
  endtask

  // Host output after a release of rst_n: first rise on domain edge 16
  task automatic check_host_release();
    realtime deadline;
    deadline = $realtime + 2000.0;
    while (u_host.first_rise_ns < 0.0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    check(u_host.first_rise_edge == 18 || u_host.first_rise_edge == 19,
          $sformatf("host_clk first rose on core edge %0d after rst_n, expected 18 (domain edge 16)",
                    u_host.first_rise_edge));
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE         = 32'h11B0_C001;
  localparam logic [10:0] ALL_MACROS     = 11'h7FF;

  typedef struct {
    logic        done;
    logic        busy;
    logic        aborted;
    logic        pending;
    logic [10:0] fail_flags;
    logic        log_valid;
    logic [3:0]  log_macro;
    logic [8:0]  log_address;
    logic [2:0]  log_background;
    logic [2:0]  log_element;
    logic        log_operation;
    logic [63:0] log_syndrome;
  } mbist_status_t;

  logic [3:0] current_ir = IR_IDCODE;

  task automatic load_ir(input logic [3:0] code);
    logic [127:0] captured;
    tap_shift(1'b1, 4, {124'h0, code}, captured);
    check(captured[3:0] == 4'b0101, $sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
    current_ir = code;
  endtask

  task automatic select_ir(input logic [3:0] code);
    if (current_ir != code) begin
      load_ir(code);
    end
  endtask

  task automatic tap_reset_by_tms();
    u_jtag.tms_reset();
    current_ir = IR_IDCODE;
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic [127:0] captured;
    select_ir(IR_IDCODE);
    tap_shift(1'b0, 32, 128'h0, captured);
    value = captured[31:0];
  endtask

  realtime status_capture_ns = 0.0;

  task automatic read_status(output mbist_status_t status);
    logic [127:0] captured;
    select_ir(IR_MBIST_STATUS);
    status_capture_ns = $realtime + 3.0 * JTAG_PERIOD_NS;
    tap_shift(1'b0, 100, 128'h0, captured);
    status.done           = captured[0];
    status.busy           = captured[1];
    status.aborted        = captured[2];
    status.pending        = captured[3];
    status.fail_flags     = captured[14:4];
    status.log_valid      = captured[15];
    status.log_macro      = captured[19:16];
    status.log_address    = captured[28:20];
    status.log_background = captured[31:29];
    status.log_element    = captured[34:32];
    status.log_operation  = captured[35];
    status.log_syndrome   = captured[99:36];
  endtask

  task automatic write_ctrl(input logic start, input logic abort, input logic quick, input logic [10:0] selection,
                            output logic [13:0] captured_ctrl);
    logic [127:0] captured;
    select_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 14, {114'h0, selection, quick, abort, start}, captured);
    captured_ctrl = captured[13:0];
  endtask

  task automatic expect_clean_status(input mbist_status_t status, input string when);
    check(status.fail_flags == 11'h0, $sformatf("%s: fail flags %03h", when, status.fail_flags));
    check(status.log_valid == 1'b0, $sformatf("%s: log valid for macro %0d address %03h", when, status.log_macro,
                                             status.log_address));
    check(status.log_syndrome == 64'h0 && status.log_address == 9'h0,
          $sformatf("%s: log fields not zero without a failure", when));
  endtask

  // Poll MBIST_STATUS until DONE, with a time limit
  task automatic wait_mbist_done(input realtime limit_ns, input realtime poll_ns, output mbist_status_t status,
                                 output realtime done_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    status.done = 1'b0;
    done_ns = -1.0;
    while ($realtime < deadline) begin
      read_status(status);
      if (status.done) begin
        done_ns = status_capture_ns;
        break;
      end
      #(poll_ns);
    end
  endtask


  // ==========================================================================
  // Common sequences
  // ==========================================================================

  // Both resets fall after time 0, so that their asynchronous action is an
  // event in every simulation, netlists with random starting states included
  realtime power_on_reset_ns = 1000.0;

  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    u_jtag.jtag_trst_n = 1'b0;
    #(power_on_reset_ns);
    release_trst();
  endtask

  // The first rising edge of TCK with TMS low after the release enters
  // Run-Test/Idle with IDCODE selected
  task automatic release_trst();
    @(negedge jtag_tck);
    u_jtag.jtag_tms = 1'b0;
    u_jtag.jtag_trst_n = 1'b1;
    current_ir = IR_IDCODE;
    @(posedge jtag_tck);
  endtask

  // Reset, then replay the loaded case from the first tuner edge
  task automatic reset_and_replay(input int shape, input int frames, input realtime limit_ns);
    rst_n = 1'b0;
    u_link.running = 1'b0;
    u_link.flush();
    wait_core(10);
    restart_window = 1'b0;
    mark_outputs();
    queue_case(shape, frames);
    fork
      start_link_at_release();
    join_none
    release_reset();
    check_host_release();
    judge_case(limit_ns);
  endtask

  // Host output and tnr_agc stay low while a memory test owns the core
  task automatic check_quiet(input realtime from_ns, input realtime until_ns);
    while ($realtime < until_ns) begin
      @(posedge core_clk);
      if ($realtime >= from_ns) begin
        check(host_clk === 1'b0 && host_data === 4'h0 && host_frame === 1'b0,
              "host output not low while the memory test owns the core");
        check(tnr_agc === 1'b0, "tnr_agc not low while the memory test owns the core");
      end
    end
  endtask

  // A case whose symbols start late reads buffer locations that it never
  // wrote, so the quick memory test clears them first: March C- ends on
  // background 0. The clear is left out when no symbol completes in the
  // replay.
  task automatic clear_banks();
    mbist_status_t status;
    logic [13:0]   ctrl;
    realtime       done_ns;
    if (case_expect[11][10:0] == 11'h0) begin
      return;
    end
    restart_window = 1'b1;
    if (!rst_n) begin
      release_reset();
    end
    write_ctrl(1'b1, 1'b0, 1'b1, case_expect[11][10:0], ctrl);
    #(5000.0 * real'($countones(case_expect[11][10:0])) * core_period_ns);
    wait_mbist_done(100000.0, 2000.0, status, done_ns);
    check(status.done && !status.aborted && status.fail_flags == 11'h0,
          $sformatf("memory test of macros %03h before the case: done %b aborted %b flags %03h",
                    case_expect[11][10:0], status.done, status.aborted, status.fail_flags));
    note($sformatf("macros %03h cleared by the quick memory test", case_expect[11][10:0]));
  endtask

  // ==========================================================================
  // Runs on model cases
  // ==========================================================================

  // Shortened replays keep the runs within the time budget of the bench.
  // In the model's carrier case all eight stations are locked from frame
  // 1,130 to the end. The regen case completes the short symbols of its
  // preset stations in frames 535 and 567, and their jobs end after the
  // stream.
  localparam int      CARRIER_FRAMES = 1180;
  localparam int      REGEN_FRAMES   = 600;
  localparam int      SHORT_FRAMES   = 200;
  localparam int      LINK_FRAMES    = 100;
  localparam realtime JOBS_NS        = 1.2e6;

  // Lock flags of the last status packet against the model's after the last
  // frame replayed, which must have held for the last 40 frames
  task automatic check_lock();
    logic [7:0] expected;
    logic       steady = 1'b1;
    expected = case_lock[queued_frames];
    if (queued_frames >= int'(case_expect[10])) begin
      expected = case_expect[7][7:0];
    end
    for (int k = queued_frames - 40; k < queued_frames; k++) begin
      if (case_lock[k + 1] != case_lock[queued_frames]) begin
        steady = 1'b0;
      end
    end
    check(steady, $sformatf("case %s: lock flags change within 40 frames of the end of the replay", case_name));
    check(u_host.status_q.size() > mark_status &&
          u_host.status_q[u_host.status_q.size() - 1].lock == expected,
          $sformatf("lock flags %02h in the last status packet, expected %02h",
                    u_host.status_q[u_host.status_q.size() - 1].lock, expected));
  endtask

  task automatic test_carrier();
    load_case("carrier");
    power_on();
    reset_and_replay(0, CARRIER_FRAMES, JOBS_NS);
    check_lock();
  endtask

  // The preset stations' short symbols carry the regenerated hosts, the
  // full-scale tone and the corner samples to the host output. Frame
  // lengths and gaps move frame completions over every cycle of the slot,
  // with back-to-back rounds, idle slots and whole skipped rounds, so the
  // same packets also show the tail of every round.
  task automatic test_regen();
    load_case("regen");
    power_on();
    clear_banks();
    reset_and_replay(1, REGEN_FRAMES, JOBS_NS);
    check(extra_frame_errors > 2, "no gap inserted in the slot sweep");
    check(expected_total() == 4, $sformatf("%0d data packets expected in the regen replay, 4 planned",
                                          expected_total()));
  endtask

  task automatic test_ppm();
    load_case("carrier");
    power_on();
    reset_and_replay(0, SHORT_FRAMES, JOBS_NS);
    note($sformatf("%0d frames at tnr_clk %0.6f ns without a drop", queued_frames, tnr_period_ns));
  endtask

  // Core cycles per accepted station-sample, from the strobes sent over a
  // window and the drop and error counts that the chip reports
  task automatic report_throughput(input realtime first_ns, input longint first_strobes, input string figure);
    int  last;
    real cycles;
    real accepted;
    last = u_host.status_q.size() - 1;
    if (last < mark_status) begin
      fail($sformatf("no status packet, so no figure %s", figure));
      return;
    end
    cycles = (u_link.last_strobe_ns - first_ns) / core_period_ns;
    accepted = real'(u_link.sent_strobes - first_strobes) - real'(u_host.status_q[last].dropped) -
               real'(u_host.status_q[last].frame_errors - 16'(extra_frame_errors));
    if (accepted > 0.0) begin
      $display("FIGURE %s %0.3f", figure, cycles / (8.0 * accepted));
    end else begin
      fail("no frame accepted");
    end
  endtask

  task automatic test_saturation();
    realtime first_ns;
    longint  first_strobes;
    load_case("agc_step");
    power_on();
    fork
      begin
        wait (u_link.sent_strobes > 0);
        first_ns = u_link.last_strobe_ns;
        first_strobes = u_link.sent_strobes;
      end
    join_none
    reset_and_replay(0, SHORT_FRAMES, JOBS_NS);
    report_throughput(first_ns, first_strobes, "station_sample_cycles");
  endtask

  // Peak workload: every station acquiring on full-scale noise and
  // completing a symbol in the same round, so the FFT and equalizer run back
  // to back. The eight data packets are the OFDM comparison of the bench.
  // The power window opens one transform before the first data packet of
  // that stretch and closes with its last packet. +workload_case=NAME runs
  // another case through the same checks.
  task automatic test_workload();
    realtime first_ns;
    longint  first_strobes;
    realtime busy_start;
    realtime busy_end;
    int      count;
    string   name;
    if (!$value$plusargs("workload_case=%s", name)) begin
      name = "workload";
    end
    load_case(name);
    power_on();
    clear_banks();
    u_link_pins.clear();
    fork
      begin
        wait (u_link.sent_strobes > 0);
        first_ns = u_link.last_strobe_ns;
        first_strobes = u_link.sent_strobes;
      end
    join_none
    reset_and_replay(0, 0, JOBS_NS);
    if (u_host.status_q.size() > mark_status) begin
      $display("FIGURE dropped_frames %0d", u_host.status_q[u_host.status_q.size() - 1].dropped);
    end else begin
      fail("no status packet, so no count of dropped frames");
    end
    report_throughput(first_ns, first_strobes, "workload_station_sample_cycles");

    // The first eight packets are the symbols that complete together. The
    // second symbols of stations 2 and 3 come 800 frames later.
    count = u_host.data_q.size() - mark_data;
    check(count == 10 && expected_total() == 10,
          $sformatf("%0d data packets in the workload, expected %0d of 10 planned", count, expected_total()));
    if (count >= 8) begin
      busy_start = u_host.data_q[mark_data].time_ns - 9600.0 * core_period_ns;
      busy_end = u_host.data_q[mark_data + 7].time_ns + 520.0 * 8.0 * core_period_ns;
      check(busy_end <= u_link.last_strobe_ns, "the front end stopped before the power window ends");
      check_acquiring(busy_start, busy_end);
      $display("FIGURE busy_start_ns %0.0f", busy_start);
      $display("FIGURE busy_end_ns %0.0f", busy_end);
    end
  endtask

  // Conditions of the peak workload over the power window, from the pins.
  // Every station has EN, LOOP_EN and AGC_EN set in the frame before the
  // window and in every frame of it, and carries noise at full scale on I
  // and Q. No status packet in the window shows a lock flag, and every
  // station's gain code moves. The window holds a data packet of every
  // station, each starting within one worst-case job of the one before.
  localparam real NOISE_DEVIATION_MIN = 15000.0;
  localparam int  NOISE_PEAK_MIN      = 29000;
  localparam real JOB_CYCLES_MAX      = 16417.0;

  task automatic check_acquiring(input realtime from_ns, input realtime to_ns);
    int          frames = 0;
    int          first = -1;
    int          control_off[8];
    real         sum[16];
    real         square[16];
    int          peak[16];
    int          status_count = 0;
    logic [7:0]  locked = 8'h00;
    logic [47:0] first_gain;
    logic [47:0] last_gain;
    logic [7:0]  stations = 8'h00;
    realtime     previous_ns = 0.0;
    realtime     widest_gap = 0.0;
    int          packets = 0;

    for (int c = 0; c < 16; c++) begin
      sum[c] = 0.0;
      square[c] = 0.0;
      peak[c] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      control_off[s] = 0;
    end

    // Link side
    foreach (u_link_pins.frames[f]) begin
      if (u_link_pins.frames[f].time_ns < from_ns || u_link_pins.frames[f].time_ns > to_ns) begin
        continue;
      end
      if (first < 0) begin
        first = f;
      end
      frames++;
      for (int s = 0; s < 8; s++) begin
        int values[2];
        values[0] = int'($signed(u_link_pins.frames[f].i_value[s]));
        values[1] = int'($signed(u_link_pins.frames[f].q_value[s]));
        for (int k = 0; k < 2; k++) begin
          sum[2 * s + k] += real'(values[k]);
          square[2 * s + k] += real'(values[k]) * real'(values[k]);
          if ((values[k] < 0 ? -values[k] : values[k]) > peak[2 * s + k]) begin
            peak[2 * s + k] = values[k] < 0 ? -values[k] : values[k];
          end
        end
      end
    end
    check(frames > 0 && first > 0, $sformatf("no link frame in the power window %0.0f to %0.0f ns", from_ns, to_ns));
    if (first > 0) begin
      for (int f = first - 1; f < first + frames; f++) begin
        for (int s = 0; s < 8; s++) begin
          if (u_link_pins.frames[f].control[s][2:0] != 3'b111) begin
            control_off[s]++;
          end
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      check(control_off[s] == 0,
            $sformatf("workload station %0d: EN, LOOP_EN or AGC_EN clear in %0d frames of the power window", s,
                      control_off[s]));
      for (int k = 0; k < 2; k++) begin
        real mean;
        real deviation;
        mean = frames > 0 ? sum[2 * s + k] / real'(frames) : 0.0;
        deviation = frames > 0 ? $sqrt(square[2 * s + k] / real'(frames) - mean * mean) : 0.0;
        check(deviation >= NOISE_DEVIATION_MIN && peak[2 * s + k] >= NOISE_PEAK_MIN,
              $sformatf("workload station %0d %s: deviation %0.0f and peak %0d in the power window, not full-scale noise",
                        s, k == 0 ? "I" : "Q", deviation, peak[2 * s + k]));
      end
    end

    // Status packets
    for (int i = mark_status; i < u_host.status_q.size(); i++) begin
      if (u_host.status_q[i].time_ns < from_ns || u_host.status_q[i].time_ns > to_ns) begin
        continue;
      end
      if (status_count == 0) begin
        first_gain = u_host.status_q[i].gain;
      end
      last_gain = u_host.status_q[i].gain;
      locked |= u_host.status_q[i].lock;
      status_count++;
    end
    check(status_count >= 2, $sformatf("%0d status packets in the power window, expected at least 2", status_count));
    check(locked == 8'h00, $sformatf("lock flags %02h in the power window, expected every station acquiring", locked));
    if (status_count >= 2) begin
      for (int s = 0; s < 8; s++) begin
        check(first_gain[6 * s +: 6] != last_gain[6 * s +: 6],
              $sformatf("workload station %0d: gain code %0d through the power window", s, first_gain[6 * s +: 6]));
      end
    end

    // Data packets
    for (int i = mark_data; i < u_host.data_q.size(); i++) begin
      if (u_host.data_q[i].time_ns < from_ns || u_host.data_q[i].time_ns > to_ns) begin
        continue;
      end
      if (packets > 0 && u_host.data_q[i].time_ns - previous_ns > widest_gap) begin
        widest_gap = u_host.data_q[i].time_ns - previous_ns;
      end
      previous_ns = u_host.data_q[i].time_ns;
      stations[u_host.data_q[i].station] = 1'b1;
      packets++;
    end
    check(stations == 8'hFF, $sformatf("data packets of stations %02h in the power window, expected every station",
                                       stations));
    check(widest_gap <= JOB_CYCLES_MAX * core_period_ns,
          $sformatf("data packets %0.0f cycles apart in the power window, more than one job", widest_gap /
                    core_period_ns));
    note($sformatf("power window: %0d frames, %0d status packets, %0d data packets at most %0.0f cycles apart",
                   frames, status_count, packets, widest_gap / core_period_ns));
  endtask

  // Gain code steps of station 7 at the upper edge of its dead band, with
  // its loop open, beside the same eight jobs as the workload
  task automatic test_agc_step();
    load_case("agc_step");
    power_on();
    clear_banks();
    reset_and_replay(0, 0, JOBS_NS);
    check(u_host.data_q.size() - mark_data == 10 && expected_total() == 10,
          $sformatf("%0d data packets in the agc_step case, expected %0d of 10 planned", u_host.data_q.size() - mark_data,
                    expected_total()));
  endtask

  // ==========================================================================
  // Link errors, overflow and underflow
  // ==========================================================================

  // Status packets every 64 host periods from here on
  task automatic fast_status();
    logic [31:0] samples[8];
    logic [7:0]  address[5];
    logic [15:0] data[5];
    logic [7:0]  tail[18];
    for (int s = 0; s < 8; s++) begin
      samples[s] = 32'h0800_0000;
    end
    address = '{8'h50, 8'h00, 8'h00, 8'h00, 8'h00};
    data = '{16'h0100, 16'h0, 16'h0, 16'h0, 16'h0};
    u_link.make_packet(1, address, data, tail);
    u_link.push_frame(samples, tail, 50);
    u_link.push_fill_frame();
    u_link.push_fill_frame();
  endtask

  task automatic last_status(output int dropped, output int frame_errors, output int packet_errors);
    int last;
    last = u_host.status_q.size() - 1;
    dropped = int'(u_host.status_q[last].dropped);
    frame_errors = int'(u_host.status_q[last].frame_errors);
    packet_errors = int'(u_host.status_q[last].packet_errors);
  endtask

  // Wait until the link has sent what is queued and two status packets
  // have followed, then compare the counters
  task automatic expect_counters(input int dropped, input int frame_errors, input int packet_errors,
                                 input string step);
    int seen;
    int got_dropped;
    int got_frame;
    int got_packet;
    while (u_link.pending() > 0) begin
      @(posedge tnr_clk);
    end
    seen = u_host.status_q.size();
    while (u_host.status_q.size() < seen + 2) begin
      wait_core(64);
    end
    last_status(got_dropped, got_frame, got_packet);
    check(got_dropped == dropped && got_frame == frame_errors && got_packet == packet_errors,
          $sformatf("%s: counters dropped %0d, frame errors %0d, packet errors %0d, expected %0d, %0d, %0d", step,
                    got_dropped, got_frame, got_packet, dropped, frame_errors, packet_errors));
  endtask

  // Status interval in host periods between the last two status packets
  function automatic real status_interval();
    int last;
    last = u_host.status_q.size() - 1;
    return (u_host.status_q[last].time_ns - u_host.status_q[last - 1].time_ns) / (8.0 * core_period_ns);
  endfunction

  task automatic send_packet_frame(input logic [7:0] tail[18], input int length);
    logic [31:0] samples[8];
    for (int s = 0; s < 8; s++) begin
      samples[s] = 32'h0400_0400;
    end
    u_link.push_frame(samples, tail, length);
  endtask

  task automatic test_link();
    int          dropped;
    int          frame_errors;
    int          packet_errors;
    int          burst;
    logic [7:0]  tail[18];
    logic [7:0]  address[5];
    logic [15:0] data[5];
    logic [31:0] samples[8];

    // Errors of the model's link case, counted and walked
    load_case("link");
    power_on();
    reset_and_replay(0, 0, 1.0e6);

    // The link went idle after the case: underflow, one alignment loss
    last_status(dropped, frame_errors, packet_errors);
    note($sformatf("after the case: dropped %0d, frame errors %0d, packet errors %0d", dropped, frame_errors,
                   packet_errors));
    wait_core(4000);
    u_link.auto_fill = 1'b1;
    fast_status();
    expect_counters(dropped, frame_errors, packet_errors, "link restarted after underflow");
    check(status_interval() > 63.5 && status_interval() < 64.5,
          $sformatf("status interval %0.1f host periods after STATUS_RATE 0, expected 64", status_interval()));

    // Rejected packets write nothing: each would set STATUS_RATE to 5
    address = '{8'h50, 8'h00, 8'h00, 8'h00, 8'h00};
    data = '{16'h0B00, 16'h0, 16'h0, 16'h0, 16'h0};
    u_link.make_packet(1, address, data, tail);
    tail[17] = tail[17] ^ 8'h01;
    send_packet_frame(tail, 50);
    u_link.make_packet(1, address, data, tail);
    tail[1] = 8'h00;
    tail[17] = u_link.crc8(tail, 17);
    send_packet_frame(tail, 50);
    u_link.make_packet(1, address, data, tail);
    tail[1] = 8'h06;
    tail[17] = u_link.crc8(tail, 17);
    send_packet_frame(tail, 50);
    u_link.make_packet(1, address, data, tail);
    tail[0] = 8'hA5;
    send_packet_frame(tail, 50);
    u_link.make_packet(1, address, data, tail);
    send_packet_frame(tail, 45);
    u_link.make_packet(1, address, data, tail);
    send_packet_frame(tail, 49);
    packet_errors += 6;
    expect_counters(dropped, frame_errors, packet_errors, "six rejected packets");
    check(status_interval() > 63.5 && status_interval() < 64.5,
          $sformatf("status interval %0.1f host periods after rejected packets, expected 64", status_interval()));

    // Strobe one byte early in the payload, strobe on slot 1, strobe missing
    u_link.idle_tail(tail);
    send_packet_frame(tail, 31);
    send_packet_frame(tail, 1);
    frame_errors += 2;
    send_packet_frame(tail, 50);
    for (int i = 0; i < 50; i++) begin
      u_link.push_word({1'b0, 8'h3C});
    end
    frame_errors += 1;
    expect_counters(dropped, frame_errors, packet_errors, "short frames and a missing strobe");

    // A valid packet in a frame that loses alignment after slot 49 still
    // applies: STATUS_RATE 1 doubles the interval
    data[0] = 16'h0300;
    u_link.make_packet(1, address, data, tail);
    send_packet_frame(tail, 50);
    u_link.push_idle(20);
    frame_errors += 1;
    expect_counters(dropped, frame_errors, packet_errors, "packet before an alignment loss");
    check(status_interval() > 127.5 && status_interval() < 128.5,
          $sformatf("status interval %0.1f host periods after STATUS_RATE 1, expected 128", status_interval()));

    // Overflow: frames of 32 bytes arrive every 860 ns against one round
    // of 1,277 ns, so the FIFO fills and then takes about two frames in
    // three. A model of the FIFO rules and the slot schedule gives 11 drops
    // for 40 frames over every slot phase and crossing latency, and in each
    // case one to six of the frames find exactly 7 free entries, so a FIFO
    // that took such a frame would report fewer drops.
    u_link.auto_fill = 1'b0;
    u_link.idle_tail(tail);
    for (int s = 0; s < 8; s++) begin
      samples[s] = {16'(1000 * s), 16'(-1000 * s)};
    end
    burst = 40;
    for (int i = 0; i < burst; i++) begin
      u_link.push_frame(samples, tail, 32);
    end
    u_link.auto_fill = 1'b1;
    begin
      int got_dropped;
      int got_frame;
      int got_packet;
      int low;
      int high;
      while (u_link.pending() > 0) begin
        @(posedge tnr_clk);
      end
      wait_core(3000);
      last_status(got_dropped, got_frame, got_packet);
      low = 11;
      high = 11;
      check(got_frame == frame_errors && got_packet == packet_errors,
            $sformatf("overflow counted as errors: frame errors %0d, packet errors %0d", got_frame, got_packet));
      check(got_dropped - dropped >= low && got_dropped - dropped <= high,
            $sformatf("overflow burst of %0d frames dropped %0d, expected %0d to %0d", burst, got_dropped - dropped,
                      low, high));
      dropped = got_dropped;
    end
    expect_counters(dropped, frame_errors, packet_errors, "after the overflow burst");
    u_link.auto_fill = 1'b0;
  endtask

  // ==========================================================================
  // Test access port and memory test
  // ==========================================================================

  localparam longint QUICK_RUN_CYCLES = 53788;

  task automatic check_tap_basics();
    logic [31:0]  idcode;
    logic [127:0] captured;
    logic [13:0]  ctrl;

    // IDCODE is selected in Test-Logic-Reset
    tap_reset_by_tms();
    read_idcode(idcode);
    check(idcode == IDCODE, $sformatf("IDCODE after Test-Logic-Reset is %08h, expected %08h", idcode, IDCODE));
    load_ir(IR_IDCODE);
    tap_shift(1'b0, 32, 128'h0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE instruction gives %08h", captured[31:0]));

    // Both scans again with a stop in Pause-IR and Pause-DR
    u_jtag.pause_after = 2;
    load_ir(IR_IDCODE);
    u_jtag.pause_after = 13;
    tap_shift(1'b0, 32, 128'h0, captured);
    u_jtag.pause_after = 0;
    check(captured[31:0] == IDCODE, $sformatf("IDCODE read with a pause gives %08h", captured[31:0]));

    // BYPASS delays TDI by one bit, also for an unused code
    load_ir(IR_BYPASS);
    tap_shift(1'b0, 17, 128'h1_2D4B, captured);
    check(captured[0] == 1'b0 && captured[16:1] == 16'h2D4B,
          $sformatf("BYPASS shifted %05h for 12D4B sent", captured[16:0]));
    load_ir(4'b0011);
    tap_shift(1'b0, 9, 128'h0A5, captured);
    check(captured[0] == 1'b0 && captured[8:1] == 8'hA5, $sformatf("unused code 0011 shifted %03h for 0A5 sent",
                                                                   captured[8:0]));

    // MBIST_CTRL reset value, written back unchanged
    write_ctrl(1'b0, 1'b0, 1'b0, ALL_MACROS, ctrl);
    check(ctrl == {ALL_MACROS, 3'b000}, $sformatf("MBIST_CTRL captured %04h, expected %04h", ctrl,
                                                   {ALL_MACROS, 3'b000}));
  endtask

  // Queue idle bytes until a time, then the loaded case from its first
  // strobe, so that the case meets a chip that has just left reset
  task automatic queue_case_at(input realtime start_ns, input int frames);
    int idle_words;
    u_link.auto_fill = 1'b0;
    u_link.flush();
    idle_words = int'((start_ns - $realtime) / tnr_period_ns);
    if (idle_words < 0) begin
      idle_words = 0;
    end
    u_link.push_idle(idle_words);
    queue_case(0, frames);
  endtask

  // Replay the case that queue_case_at queued and judge it
  task automatic finish_case_replay();
    judge_case(1.0e6);
  endtask

  task automatic test_mbist();
    mbist_status_t status;
    logic [13:0]   ctrl;
    realtime       start_ns;
    realtime       done_ns;
    realtime       exit_ns;

    load_case("link");
    power_on();
    release_reset();
    check_tap_basics();

    // March C- on all eleven macros with traffic and packets at entry
    u_link.fill_packet_every = 5;
    u_link.auto_fill = 1'b1;
    u_link.running = 1'b1;
    wait_core(3000);
    restart_window = 1'b1;
    write_ctrl(1'b1, 1'b0, 1'b1, ALL_MACROS, ctrl);
    start_ns = $realtime;
    exit_ns = start_ns + real'(QUICK_RUN_CYCLES + 4) * core_period_ns;
    #(20000.0);
    read_status(status);
    check(status.busy && !status.done, "March C- run not busy 20 us after its start");
    check_quiet($realtime, $realtime + 5000.0);

    // The case starts 40 tuner cycles after the specified end of the run
    #(exit_ns - 30000.0 - $realtime);
    read_status(status);
    check(status.busy && !status.done, "March C- run done more than 30 us before its 53,788 cycles");
    queue_case_at(exit_ns + 40.0 * tnr_period_ns, LINK_FRAMES);
    mark_outputs();
    wait_mbist_done(60000.0, 0.0, status, done_ns);
    check(status.done && !status.aborted && !status.busy, "March C- run not done after its 53,788 cycles");
    check(done_ns >= exit_ns - 300.0 && done_ns <= exit_ns + 15000.0,
          $sformatf("March C- run seen done %0.0f ns after its start, expected %0.0f", done_ns - start_ns,
                    exit_ns - start_ns));
    expect_clean_status(status, "March C- on all macros");
    note($sformatf("March C- on all macros done %0.1f us after the start", (done_ns - start_ns) / 1000.0));
    wait_core(200);
    restart_window = 1'b0;
    finish_case_replay();

    // Abort through MBIST_CTRL, then a start that ABORT holds off
    u_link.auto_fill = 1'b1;
    wait_core(2000);
    restart_window = 1'b1;
    write_ctrl(1'b1, 1'b0, 1'b0, ALL_MACROS, ctrl);
    #(20000.0);
    read_status(status);
    check(status.busy, "full run not busy before the abort");
    u_link.auto_fill = 1'b0;
    u_link.drain();
    write_ctrl(1'b0, 1'b1, 1'b0, ALL_MACROS, ctrl);
    wait_mbist_done(20000.0, 0.0, status, done_ns);
    check(status.done && status.aborted && !status.busy, "abort through MBIST_CTRL did not end the run");
    expect_clean_status(status, "aborted run");
    queue_case_at($realtime + 2000.0, LINK_FRAMES);
    mark_outputs();
    write_ctrl(1'b1, 1'b1, 1'b1, 11'h001, ctrl);
    check(ctrl[1] == 1'b1, "ABORT not captured back from MBIST_CTRL");
    read_status(status);
    check(!status.busy && status.done && status.aborted, "a start with ABORT set was taken");
    write_ctrl(1'b0, 1'b0, 1'b0, ALL_MACROS, ctrl);
    wait_core(200);
    restart_window = 1'b0;
    finish_case_replay();
    u_link.fill_packet_every = 0;

    check_stuck_cell();
    note("full March C- with all seven backgrounds (366,108 cycles) is not run here, for the time budget");
  endtask

  // Stuck-at-1 cell in the DLY model, armed for one run
  localparam logic [8:0]  STUCK_ADDRESS = 9'h16B;
  localparam int          STUCK_BIT     = 27;
  localparam logic [10:0] DLY_MACROS    = 11'h006;

  // The cell reads 1 first in r0 of element 1 in DLY0, before any read of
  // DLY1. Elements 3 and 5 fail at the same word, so a log that took a later
  // failure would show their element.
  task automatic check_stuck_cell();
    mbist_status_t status;
    logic [13:0]   ctrl;
    realtime       done_ns;

    sram_fault_pkg::address = STUCK_ADDRESS;
    sram_fault_pkg::position = STUCK_BIT;
    sram_fault_pkg::value = 1'b1;
    sram_fault_pkg::armed = 1'b1;
    restart_window = 1'b1;
    write_ctrl(1'b1, 1'b0, 1'b1, DLY_MACROS, ctrl);
    #(10240.0 * core_period_ns);
    wait_mbist_done(40000.0, 0.0, status, done_ns);
    check(status.done && !status.busy && !status.aborted,
          $sformatf("run with a stuck cell: done %b busy %b aborted %b", status.done, status.busy, status.aborted));
    check(status.fail_flags == DLY_MACROS,
          $sformatf("run with a stuck cell: fail flags %03h, expected %03h", status.fail_flags, DLY_MACROS));
    check(status.log_valid, "run with a stuck cell: no failing read logged");
    check(status.log_macro == 4'd1, $sformatf("stuck cell logged in macro %0d, expected 1 (DLY0)", status.log_macro));
    check(status.log_address == STUCK_ADDRESS, $sformatf("stuck cell logged at address %03h, expected %03h",
                                                         status.log_address, STUCK_ADDRESS));
    check(status.log_background == 3'd0, $sformatf("stuck cell logged in background %0d, expected 0",
                                                   status.log_background));
    check(status.log_element == 3'd1, $sformatf("stuck cell logged in element %0d, expected 1", status.log_element));
    check(status.log_operation == 1'b0, $sformatf("stuck cell logged with operation %0d, expected 0 (r0)",
                                                  status.log_operation));
    check(status.log_syndrome == 64'h1 << STUCK_BIT, $sformatf("stuck cell logged with syndrome %016h, expected %016h",
                                                              status.log_syndrome, 64'h1 << STUCK_BIT));
    note($sformatf("stuck cell logged: macro %0d, address %03h, element %0d, syndrome %016h", status.log_macro,
                   status.log_address, status.log_element, status.log_syndrome));

    // The next run clears the flags and VALID, and rewrites the word
    sram_fault_pkg::armed = 1'b0;
    write_ctrl(1'b1, 1'b0, 1'b1, DLY_MACROS, ctrl);
    #(10240.0 * core_period_ns);
    wait_mbist_done(40000.0, 0.0, status, done_ns);
    check(status.done && !status.busy && !status.aborted,
          $sformatf("run after the stuck cell: done %b busy %b aborted %b", status.done, status.busy, status.aborted));
    expect_clean_status(status, "run after the stuck cell");
    wait_core(200);
    restart_window = 1'b0;
  endtask

  // ==========================================================================
  // Reset of one domain alone
  // ==========================================================================

  // Queue the case from its first strobe, which the chip samples on the
  // first edge of the tuner domain after rst_n rises
  task automatic queue_case_from_strobe(input int frames);
    int first;
    first = 0;
    while (first < case_words && case_tnr[first][8] != 1'b1) begin
      first++;
    end
    u_link.running = 1'b0;
    u_link.auto_fill = 1'b0;
    u_link.flush();
    queue_case(0, frames);
    repeat (first) begin
      void'(u_link.words.pop_front());
    end
  endtask

  task automatic test_rst_core();
    mbist_status_t status;
    logic [13:0]   ctrl;
    logic [31:0]   idcode;

    load_case("link");
    power_on();

    // rst_n alone in mid-traffic, released into a frame and a TAP access
    mark_outputs();
    queue_case(0, 0);
    fork
      start_link_at_release();
    join_none
    release_reset();
    wait (u_link.sent_strobes == 60);
    #(3.7 + 11.0 * core_period_ns);
    rst_n = 1'b0;
    #(1500.0);
    check(u_host.cut_packets > 0 || u_host.status_q.size() > 0, "no host traffic before the reset");
    queue_case_from_strobe(LINK_FRAMES);
    mark_outputs();
    fork
      start_link_at_release();
      begin
        @(posedge rst_n);
        read_idcode(idcode);
        check(idcode == IDCODE, $sformatf("IDCODE %08h read across the release of rst_n", idcode));
      end
    join_none
    release_reset();
    check_host_release();
    finish_case_replay();

    // rst_n alone while the memory test runs, with a start requested in reset
    u_link.auto_fill = 1'b1;
    u_link.running = 1'b1;
    wait_core(2000);
    restart_window = 1'b1;
    write_ctrl(1'b1, 1'b0, 1'b1, ALL_MACROS, ctrl);
    #(10000.0);
    read_status(status);
    check(status.busy, "memory test not busy before rst_n");
    rst_n = 1'b0;
    #(3.0 * JTAG_PERIOD_NS);
    read_status(status);
    check(!status.busy && !status.done && status.fail_flags == 11'h0,
          $sformatf("status busy %b done %b flags %03h three TCK cycles into rst_n", status.busy, status.done,
                    status.fail_flags));
    write_ctrl(1'b1, 1'b0, 1'b1, 11'h001, ctrl);
    read_status(status);
    check(status.pending, "start request in rst_n not pending");
    queue_case_from_strobe(LINK_FRAMES);
    mark_outputs();
    restart_window = 1'b0;
    fork
      start_link_at_release();
    join_none
    release_reset();
    #(6.0 * JTAG_PERIOD_NS);
    read_status(status);
    check(!status.pending && !status.busy && !status.done,
          $sformatf("start request from before the release not ignored (pending %b busy %b done %b)",
                    status.pending, status.busy, status.done));
    check_host_release();
    finish_case_replay();
    read_status(status);
    check(!status.busy && !status.done, "a memory test ran after the release of rst_n");
  endtask

  task automatic test_rst_tap();
    mbist_status_t status;
    logic [13:0]   ctrl;
    logic [31:0]   idcode;
    logic [127:0]  captured;

    load_case("link");
    power_on();

    // jtag_trst_n alone in mid-traffic and mid-shift: the link case is
    // unaffected, and IDCODE is selected in the first cycle after release
    mark_outputs();
    queue_case(0, LINK_FRAMES);
    fork
      start_link_at_release();
    join_none
    release_reset();
    wait (u_link.sent_strobes == 50);
    select_ir(IR_MBIST_STATUS);
    tap_is_ir = 1'b0;
    tap_length = 100;
    tap_in = 128'h0;
    tap_request = 1'b1;
    #(2300.0);
    u_jtag.jtag_trst_n = 1'b0;
    wait (!tap_request);
    #(1000.0);
    release_trst();
    tap_shift(1'b0, 32, 128'h0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE %08h after jtag_trst_n", captured[31:0]));
    finish_case_replay();

    // jtag_trst_n while the memory test writes EQ2, in its first element
    // (w0 over 512 words, about 0.2 to 4.5 us after the start). The link
    // stops after the start, since the tuner domain ignores it in the run.
    u_link.auto_fill = 1'b1;
    wait_core(2000);
    restart_window = 1'b1;
    write_ctrl(1'b1, 1'b0, 1'b1, 11'h200, ctrl);
    u_link.auto_fill = 1'b0;
    #(2500.0);
    @(posedge core_clk);
    #(2.1);
    u_jtag.jtag_trst_n = 1'b0;
    queue_case_at($realtime + 2000.0, LINK_FRAMES);
    mark_outputs();
    #(500.0);
    release_trst();
    read_idcode(idcode);
    check(idcode == IDCODE, $sformatf("IDCODE %08h after jtag_trst_n in the memory test", idcode));
    read_status(status);
    check(status.done && status.aborted && !status.busy,
          $sformatf("memory test not aborted by jtag_trst_n (done %b aborted %b busy %b)", status.done,
                    status.aborted, status.busy));
    expect_clean_status(status, "run aborted by jtag_trst_n");
    wait_core(200);
    restart_window = 1'b0;
    finish_case_replay();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  realtime watchdog_ns = 3.0e6;
  int      run_index = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    void'($value$plusargs("reset_ns=%f", power_on_reset_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    u_host.period_ns = core_period_ns;
    case (test_name)
      "saturation": tnr_period_ns = TNR_PERIOD_NS / 1.04;
      "ppm_fast":   tnr_period_ns = TNR_PERIOD_NS / (1.0 + 100.0e-6);
      "ppm_slow":   tnr_period_ns = TNR_PERIOD_NS / (1.0 - 100.0e-6);
      default:      tnr_period_ns = TNR_PERIOD_NS;
    endcase
    case (test_name)
      "carrier":  watchdog_ns = 3.0e6;
      "regen":    watchdog_ns = 3.0e6;
      "workload": watchdog_ns = 4.0e6;
      "agc_step": watchdog_ns = 4.0e6;
      default:    watchdog_ns = 3.0e6;
    endcase
    note($sformatf("run %s, core_clk %0.3f ns, tnr_clk %0.6f ns, jtag_tck %0.1f ns", test_name, core_period_ns,
                   tnr_period_ns, JTAG_PERIOD_NS));

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "link":       run_index = 1;
      "carrier":    run_index = 2;
      "regen":      run_index = 3;
      "rst_core":   run_index = 4;
      "rst_tap":    run_index = 5;
      "mbist":      run_index = 6;
      "workload":   run_index = 7;
      "saturation": run_index = 8;
      "ppm_fast":   run_index = 9;
      "ppm_slow":   run_index = 9;
      "agc_step":   run_index = 10;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // One process per run, which keeps each run's code in a function of its own
  initial begin
    wait (run_index == 1);
    test_link();
    finish_run();
  end

  initial begin
    wait (run_index == 2);
    test_carrier();
    finish_run();
  end

  initial begin
    wait (run_index == 3);
    test_regen();
    finish_run();
  end

  initial begin
    wait (run_index == 4);
    test_rst_core();
    finish_run();
  end

  initial begin
    wait (run_index == 5);
    test_rst_tap();
    finish_run();
  end

  initial begin
    wait (run_index == 6);
    test_mbist();
    finish_run();
  end

  initial begin
    wait (run_index == 7);
    test_workload();
    finish_run();
  end

  initial begin
    wait (run_index == 8);
    test_saturation();
    finish_run();
  end

  initial begin
    wait (run_index == 9);
    test_ppm();
    finish_run();
  end

  initial begin
    wait (run_index == 10);
    test_agc_step();
    finish_run();
  end


endmodule
