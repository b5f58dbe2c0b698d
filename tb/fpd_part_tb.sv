`timescale 1ns/1ps

module fpd_part_tb;
  import fpd_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam real INPUT_SKEW_NS = 0.1;
  localparam int BUSY_LATENCY = 4;                           // cycles for sts_busy to follow a command or the last beat
  localparam int FRAMING_LATENCY = 2;                        // cycles from the input register to sts_error
  localparam int TONES = PORTS * PART_BEATS_PER_PORT;

  // RUN SETTINGS
  string test_name = "part";
  int part = 0;
  real period_ns = 0.709;
  int errors = 0;
  longint watchdog_cycles = 0;

  // CLOCK
  logic clk_core = 1'b0;
  longint cycle = 0;
  real high_ns = 0.354;
  real low_ns = 0.355;

  initial begin : clock
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic tone_valid = 1'b0;
  logic [63:0] tone_data = '0;
  logic [15:0] tone_tag = '0;
  logic [1:0] occ_cmd = OCC_IDLE;
  logic [15:0] occ_param = '0;
  wire ret_valid;
  wire [95:0] ret_data;
  wire sts_busy;
  wire sts_error;

  // INPUT SKEW
  // Inputs reach the design 100 ps after the bench sets them, so no register samples an input in the same
  // time step as the bench changes it, which a zero-delay simulation of a netlist resolves either way.
  wire rst_core_n_at_dut;
  wire test_mode_at_dut;
  wire scan_en_at_dut;
  wire [7:0] scan_in_at_dut;
  wire tone_valid_at_dut;
  wire [63:0] tone_data_at_dut;
  wire [15:0] tone_tag_at_dut;
  wire [1:0] occ_cmd_at_dut;
  wire [15:0] occ_param_at_dut;

  assign #(INPUT_SKEW_NS) rst_core_n_at_dut = rst_core_n;
  assign #(INPUT_SKEW_NS) test_mode_at_dut = test_mode;
  assign #(INPUT_SKEW_NS) scan_en_at_dut = scan_en;
  assign #(INPUT_SKEW_NS) scan_in_at_dut = scan_in;
  assign #(INPUT_SKEW_NS) tone_valid_at_dut = tone_valid;
  assign #(INPUT_SKEW_NS) tone_data_at_dut = tone_data;
  assign #(INPUT_SKEW_NS) tone_tag_at_dut = tone_tag;
  assign #(INPUT_SKEW_NS) occ_cmd_at_dut = occ_cmd;
  assign #(INPUT_SKEW_NS) occ_param_at_dut = occ_param;

  fpd_part dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n_at_dut),
    .test_mode(test_mode_at_dut),
    .scan_en(scan_en_at_dut),
    .scan_in(scan_in_at_dut),
    .scan_out(scan_out),
    .tone_valid(tone_valid_at_dut),
    .tone_data(tone_data_at_dut),
    .tone_tag(tone_tag_at_dut),
    .occ_cmd(occ_cmd_at_dut),
    .occ_param(occ_param_at_dut),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .sts_busy(sts_busy),
    .sts_error(sts_error)
  );

  // VERDICT
  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // CASE FILES
  logic [95:0] file_words [$];
  logic [79:0] tones [TONES];
  logic [95:0] returns [RETURN_BEATS];
  logic [15:0] open_param;
  logic [15:0] start_param;
  string loaded;

  function automatic int read_words(string path);
    int fd;
    int status;
    logic [95:0] word;
    file_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      return -1;
    end
    forever begin
      status = $fscanf(fd, "%h", word);
      if (status != 1)
        break;
      file_words.push_back(word);
    end
    $fclose(fd);
    return file_words.size();
  endfunction

  function automatic void load(string name, int q);
    string folder = {"tests/cases/", name, "/"};
    loaded = $sformatf("%s partition %0d", name, q);
    if (read_words($sformatf("%spart%0d_tone.hex", folder, q)) != TONES)
      fail({"tone file of ", loaded, " is not ", $sformatf("%0d", TONES), " lines"});
    foreach (tones[i])
      tones[i] = i < file_words.size() ? file_words[i][79:0] : '0;
    if (read_words($sformatf("%spart%0d_return_l%0d.hex", folder, q, LANES)) != RETURN_BEATS)
      fail({"return file of ", loaded, " is not ", $sformatf("%0d", RETURN_BEATS), " lines"});
    foreach (returns[i])
      returns[i] = i < file_words.size() ? file_words[i] : '0;
    if (read_words({folder, "part_param.hex"}) != 2)
      fail({"part_param.hex of ", name, " is not two lines"});
    open_param = file_words.size() > 0 ? file_words[0][15:0] : '0;
    start_param = file_words.size() > 1 ? file_words[1][15:0] : '0;
  endfunction

  // RETURN MONITOR
  bit compare_on = 1'b0;
  int return_count = 0;
  longint start_cycle = 0;
  longint first_return = -1;
  longint last_return = -1;

  always @(posedge clk_core)
    if (rst_core_n && ret_valid === 1'b1) begin
      if (return_count == 0)
        first_return = cycle - start_cycle;
      last_return = cycle - start_cycle;
      if (return_count >= RETURN_BEATS)
        fail($sformatf("%s: return beat %0d beyond the %0d of an occasion", loaded, return_count, RETURN_BEATS));
      else if (compare_on && ret_data !== returns[return_count])
        fail($sformatf("%s: return beat %0d is 0x%024h, expected 0x%024h", loaded, return_count, ret_data,
                       returns[return_count]));
      return_count++;
    end

  // STATUS MONITOR
  bit busy_expected = 1'b0;
  bit busy_checked = 1'b0;
  bit error_allowed = 1'b0;
  bit error_expected = 1'b0;

  always @(posedge clk_core)
    if (rst_core_n && busy_checked) begin
      if (sts_busy !== busy_expected)
        fail($sformatf("%s: sts_busy is %b, expected %b", loaded, sts_busy, busy_expected));
      if (sts_error !== 1'b0 && !error_allowed && !error_expected)
        fail($sformatf("%s: sts_error is %b", loaded, sts_error));
    end

  // A framing error holds until the next open, through the rest of its occasion and any abort.
  always @(posedge clk_core)
    if (rst_core_n && error_expected && sts_error !== 1'b1)
      fail($sformatf("%s: sts_error is %b after a framing error, expected 1 until the next open", loaded,
                     sts_error));

  // Sets the expected busy level once the partition has had time to follow.
  task automatic expect_busy(input bit level);
    busy_checked = 1'b0;
    repeat (BUSY_LATENCY) @(posedge clk_core);
    busy_expected = level;
    busy_checked = 1'b1;
  endtask

  // OCCASION BUS
  task automatic command(input logic [1:0] code, input logic [15:0] param);
    occ_cmd <= code;
    occ_param <= param;
    @(posedge clk_core);
    occ_cmd <= OCC_IDLE;
    occ_param <= '0;
  endtask

  // TONE BUS
  localparam int TIMING_TOP = 0;                             // the router's order: a 384-beat burst every 1536 cycles
  localparam int TIMING_DENSE = 1;                           // all tones back to back

  // Sends the tones of partition Q, up to but not including tone STOP, in the router's order or back to back.
  task automatic send_tones(input int q, input int timing, input int stop);
    int sent = 0;
    int slots = timing == TIMING_TOP ? BEATS_PER_OCCASION : TONES;
    int index;
    for (int slot = 0; slot < slots && sent < stop; slot++) begin
      if (timing == TIMING_TOP) begin
        if ((slot % BEATS_PER_PORT) / PART_BEATS_PER_PORT == q)
          index = (slot / BEATS_PER_PORT) * PART_BEATS_PER_PORT + slot % PART_BEATS_PER_PORT;
        else
          index = -1;
      end else begin
        index = slot;
      end
      if (index >= 0) begin
        tone_valid <= 1'b1;
        tone_data <= tones[index][63:0];
        tone_tag <= tones[index][79:64];
        sent++;
      end else begin
        tone_valid <= 1'b0;
      end
      @(posedge clk_core);
    end
    tone_valid <= 1'b0;
  endtask

  // One beat, returning at the edge where it enters the partition's input register.
  task automatic send_beat(input logic [15:0] tag, input logic [63:0] data);
    tone_valid <= 1'b1;
    tone_data <= data;
    tone_tag <= tag;
    @(posedge clk_core);
    tone_valid <= 1'b0;
  endtask

  task automatic open_occasion();
    return_count = 0;
    first_return = -1;
    last_return = -1;
    command(OCC_OPEN, open_param);
    fork
      expect_busy(1'b1);
    join_none
  endtask

  task automatic wait_returns(input int count);
    wait (return_count >= count);
    @(posedge clk_core);
  endtask

  // One whole occasion: open, tones, start, every return beat compared.
  task automatic occasion(input int q, input int timing);
    compare_on = 1'b1;
    open_occasion();
    send_tones(q, timing, TONES);
    start_cycle = cycle;
    command(OCC_START, start_param);
    finish_occasion();
  endtask

  // The rest of an occasion after its start: every return beat, then idle.
  task automatic finish_occasion();
    wait_returns(RETURN_BEATS);
    expect_busy(1'b0);
    repeat (200) @(posedge clk_core);
    if (return_count != RETURN_BEATS)
      fail($sformatf("%s: %0d return beats, expected %0d", loaded, return_count, RETURN_BEATS));
    $display("%s: first return beat %0d cycles after start, last %0d", loaded, first_return, last_return);
  endtask

  task automatic reset_partition(input int cycles);
    busy_checked = 1'b0;
    rst_core_n <= 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_core);
  endtask

  // RUNS
  // Each partition takes nominal, one degenerate case and its quarter of subband_levels, whose quarters differ.
  // Partitions 0 and 1 also take the two kinds of quarter of word_limits, and partition 3 takes quiet_floor,
  // where every subband is raised.
  task automatic run_part(input int q);
    string names [$] = '{"nominal", "interferer_60db", "subband_levels"};
    names[1] = q == 1 ? "dead_port" : q == 2 ? "duplicate_ports" : q == 3 ? "zero_input" : "interferer_60db";
    if (q <= 1)
      names.push_back("word_limits");
    if (q == 3)
      names.push_back("quiet_floor");
    foreach (names[i]) begin
      load(names[i], q);
      occasion(q, TIMING_TOP);
    end
  endtask

  // The four partitions' schedules must match, so their return streams stay in lockstep at the top.
  task automatic run_schedule();
    longint first [4];
    longint last [4];
    for (int q = 0; q < 4; q++) begin
      load("nominal", q);
      occasion(q, TIMING_TOP);
      first[q] = first_return;
      last[q] = last_return;
    end
    for (int q = 1; q < 4; q++)
      if (first[q] != first[0] || last[q] != last[0])
        fail($sformatf("partition %0d returns from %0d to %0d cycles after start, partition 0 from %0d to %0d", q,
                       first[q], last[q], first[0], last[0]));
  endtask

  task automatic run_abort();
    load("nominal", part);

    // ABORT WHILE TONES ARRIVE
    compare_on = 1'b1;
    open_occasion();
    send_tones(part, TIMING_TOP, 4 * PART_BEATS_PER_PORT);
    command(OCC_ABORT, 16'h0);
    expect_busy(1'b0);
    repeat (3000) @(posedge clk_core);
    if (return_count != 0)
      fail($sformatf("%0d return beats after an abort during the tones", return_count));

    // ABORT DURING THE RETURN
    open_occasion();
    send_tones(part, TIMING_TOP, TONES);
    start_cycle = cycle;
    command(OCC_START, start_param);
    wait_returns(40);
    command(OCC_ABORT, 16'h0);
    fork
      expect_busy(1'b0);
    join_none
    repeat (BUSY_LATENCY) @(posedge clk_core);
    compare_on = 1'b0;
    return_count = 0;
    repeat (2000) @(posedge clk_core);
    if (return_count != 0)
      fail($sformatf("%0d return beats more than %0d cycles after an abort", return_count, BUSY_LATENCY));

    // RESET MID-OCCASION, COMMANDS IN RESET IGNORED
    compare_on = 1'b1;
    open_occasion();
    send_tones(part, TIMING_TOP, 2 * PART_BEATS_PER_PORT);
    busy_checked = 1'b0;
    rst_core_n <= 1'b0;
    @(posedge clk_core);
    command(OCC_OPEN, open_param);
    send_tones(part, TIMING_DENSE, 16);
    command(OCC_START, start_param);
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1'b1;
    busy_expected = 1'b0;
    @(posedge clk_core);
    busy_checked = 1'b1;
    repeat (3000) @(posedge clk_core);
    if (return_count != 0)
      fail($sformatf("%0d return beats after a reset", return_count));

    // IDLE: ABORT AND TONES IGNORED
    command(OCC_ABORT, 16'h0);
    send_tones(part, TIMING_DENSE, 64);
    repeat (100) @(posedge clk_core);
    if (return_count != 0 || sts_busy !== 1'b0)
      fail("an idle partition reacted to an abort or to tone beats");

    // GOOD OCCASION
    occasion(part, TIMING_TOP);
  endtask

  // Back-to-back tones give more covariance work after the start than the fixed wait allows.
  task automatic run_late();
    load("nominal", part);
    compare_on = 1'b0;
    error_allowed = 1'b1;
    open_occasion();
    send_tones(part, TIMING_DENSE, TONES);
    start_cycle = cycle;
    command(OCC_START, start_param);
    wait_returns(RETURN_BEATS);
    expect_busy(1'b0);
    if (sts_error !== 1'b1)
      fail("sts_error not set after back-to-back tones");
    repeat (100) @(posedge clk_core);
    if (sts_error !== 1'b1)
      fail("sts_error not sticky");

    // ABORT IN THE LAST CYCLE OF THE WAIT
    // The abort enters the partition COV_WAIT cycles after the start, the last cycle of the wait, with the
    // covariance still late. The occasion is dropped before its whitening, so no return beat or error follows.
    open_occasion();
    repeat (BUSY_LATENCY) @(posedge clk_core);
    error_allowed = 1'b0;
    if (sts_error !== 1'b0)
      fail("sts_error not cleared by the next open");
    send_tones(part, TIMING_DENSE, TONES);
    start_cycle = cycle;
    command(OCC_START, start_param);
    repeat (COV_WAIT - 1) @(posedge clk_core);
    command(OCC_ABORT, 16'h0);
    expect_busy(1'b0);
    repeat (8000) @(posedge clk_core);
    if (return_count != 0)
      fail($sformatf("%0d return beats after an abort at the end of the covariance wait", return_count));

    // GOOD OCCASION
    occasion(part, TIMING_TOP);
  endtask

  // Back-to-back tones with the start held back until the covariance has caught up: the returns must be exact.
  task automatic run_dense();
    load("interferer_60db", part);
    compare_on = 1'b1;
    open_occasion();
    send_tones(part, TIMING_DENSE, TONES);
    repeat (BEATS_PER_OCCASION) @(posedge clk_core);
    start_cycle = cycle;
    command(OCC_START, start_param);
    wait_returns(RETURN_BEATS);
    expect_busy(1'b0);
    repeat (200) @(posedge clk_core);
    if (return_count != RETURN_BEATS)
      fail($sformatf("%s: %0d return beats, expected %0d", loaded, return_count, RETURN_BEATS));
  endtask

  // FRAMING
  function automatic logic [15:0] tone_tag_of(input int port, input int index, input bit first, input bit last);
    return {last, first, 11'(index), 3'(port)};
  endfunction

  function automatic int final_index(input int q);
    return q * PART_BEATS_PER_PORT + PART_BEATS_PER_PORT - 1;
  endfunction

  // Called at the edge where the faulty beat or start enters the input register. The flag must rise exactly
  // FRAMING_LATENCY cycles later and then hold until the next open.
  task automatic expect_framing_error(input string fault);
    repeat (FRAMING_LATENCY) @(posedge clk_core);
    if (sts_error !== 1'b0)
      fail($sformatf("%s: sts_error is %b before the framing error can show", fault, sts_error));
    error_allowed = 1'b1;
    @(posedge clk_core);
    if (sts_error !== 1'b1)
      fail($sformatf("%s: sts_error is %b %0d cycles after the fault, expected 1", fault, sts_error,
                     FRAMING_LATENCY));
    error_expected = 1'b1;
  endtask

  // Opens an occasion, and checks that the open clears a framing error of the occasion before.
  task automatic open_checked();
    error_expected = 1'b0;
    open_occasion();
    repeat (BUSY_LATENCY) @(posedge clk_core);
    error_allowed = 1'b0;
    if (sts_error !== 1'b0)
      fail($sformatf("%s: sts_error is %b after the open", loaded, sts_error));
  endtask

  // A short occasion that is aborted after the beat TAG. It is led by the first beat, and by the final beat too
  // when AFTER_FINAL is set. The abort leaves a framing error in place.
  task automatic framing_probe(input string name, input logic [15:0] tag, input bit with_first, input bit after_final,
                               input bit fault);
    loaded = name;
    compare_on = 1'b0;
    open_checked();
    if (with_first)
      send_beat(tones[0][79:64], tones[0][63:0]);
    if (after_final)
      send_beat(tones[TONES - 1][79:64], tones[TONES - 1][63:0]);
    send_beat(tag, tones[TONES - 2][63:0]);
    if (fault) begin
      expect_framing_error(name);
    end else begin
      repeat (4 * FRAMING_LATENCY) @(posedge clk_core);
    end
    command(OCC_ABORT, 16'h0);
    expect_busy(1'b0);
    repeat (20) @(posedge clk_core);
    if (return_count != 0)
      fail($sformatf("%s: %0d return beats after the abort", name, return_count));
  endtask

  // An occasion with one framing fault, run to its end: it carries on with its 256 return beats, not compared.
  localparam int FAULT_STRAY_LAST = 0;                       // last flag on the last beat of port 3
  localparam int FAULT_EXTRA_BEAT = 1;                       // a plain beat right after the final one
  localparam int FAULT_NO_FINAL = 2;                         // start with the final beat left out

  task automatic faulty_occasion(input int q, input int fault);
    int stray = 3 * PART_BEATS_PER_PORT + PART_BEATS_PER_PORT - 1;
    string name = fault == FAULT_STRAY_LAST ? "stray last flag" : fault == FAULT_EXTRA_BEAT ? "beat after the final"
                  : "start without the final beat";
    load("nominal", q);
    compare_on = 1'b0;
    open_checked();
    loaded = {name, ", ", loaded};
    case (fault)
      FAULT_STRAY_LAST: begin
        tones[stray][79] = 1'b1;
        fork
          send_tones(q, TIMING_TOP, TONES);
          begin
            repeat ((stray / PART_BEATS_PER_PORT) * BEATS_PER_PORT + q * PART_BEATS_PER_PORT +
                    stray % PART_BEATS_PER_PORT + 1) @(posedge clk_core);
            expect_framing_error(loaded);
          end
        join
        tones[stray][79] = 1'b0;
        start_cycle = cycle;
        command(OCC_START, start_param);
      end
      FAULT_EXTRA_BEAT: begin
        send_tones(q, TIMING_TOP, TONES);
        send_beat(tones[TONES - 2][79:64], tones[TONES - 2][63:0]);
        expect_framing_error(loaded);
        start_cycle = cycle;
        command(OCC_START, start_param);
      end
      default: begin
        send_tones(q, TIMING_TOP, TONES - 1);
        start_cycle = cycle;
        command(OCC_START, start_param);
        expect_framing_error(loaded);
      end
    endcase
    finish_occasion();
  endtask

  // Each framing fault in its own occasion, each followed by a clean one; legal beats never raise the flag.
  task automatic run_framing(input int q);
    int other = (q + 1) % 4;

    // IDLE BEATS IGNORED
    load("nominal", q);
    loaded = "idle";
    expect_busy(1'b0);
    send_beat(tones[TONES - 1][79:64], tones[TONES - 1][63:0]);
    send_beat(tone_tag_of(3, final_index(q), 1'b0, 1'b1), tones[0][63:0]);
    send_beat(tones[5][79:64], tones[5][63:0]);
    repeat (4 * FRAMING_LATENCY) @(posedge clk_core);

    // SHORT OCCASIONS, ABORTED
    framing_probe("last flag two beats before the final", tone_tag_of(7, final_index(q) - 2, 1'b0, 1'b1), 1'b1,
                  1'b0, 1'b1);
    framing_probe("last flag on the final index of the next quarter", tone_tag_of(7, final_index(other), 1'b0, 1'b1),
                  1'b1, 1'b0, 1'b1);
    framing_probe("final beat sent twice", tones[TONES - 1][79:64], 1'b1, 1'b1, 1'b1);
    framing_probe("abort without a final beat", tones[7][79:64], 1'b1, 1'b0, 1'b0);
    framing_probe("final beat of the next quarter with both flags", tone_tag_of(7, final_index(other), 1'b1, 1'b1),
                  1'b0, 1'b0, 1'b0);
    framing_probe("final beat of the held quarter, no first beat", tone_tag_of(7, final_index(other), 1'b0, 1'b1),
                  1'b0, 1'b0, 1'b0);
    framing_probe("final beat of another quarter than the held one", tones[TONES - 1][79:64], 1'b0, 1'b0, 1'b1);

    // WHOLE OCCASIONS
    // Every faulty occasion is followed by a clean one, whose open clears the flag.
    faulty_occasion(q, FAULT_STRAY_LAST);
    load("nominal", q);
    compare_on = 1'b1;
    open_checked();
    send_tones(q, TIMING_TOP, TONES);
    start_cycle = cycle;
    command(OCC_START, start_param);
    finish_occasion();

    faulty_occasion(q, FAULT_EXTRA_BEAT);
    load("interferer_60db", q);
    compare_on = 1'b1;
    open_checked();
    send_tones(q, TIMING_TOP, TONES);
    start_cycle = cycle;
    command(OCC_START, start_param);
    finish_occasion();

    // The final beat in the cycle of the start counts as taken.
    faulty_occasion(q, FAULT_NO_FINAL);
    load("nominal", q);
    compare_on = 1'b1;
    open_checked();
    send_tones(q, TIMING_TOP, TONES - 1);
    tone_valid <= 1'b1;
    tone_data <= tones[TONES - 1][63:0];
    tone_tag <= tones[TONES - 1][79:64];
    start_cycle = cycle;
    command(OCC_START, start_param);
    tone_valid <= 1'b0;
    finish_occasion();
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%d", part));
    watchdog_cycles = (test_name == "framing" ? 7 : test_name == "part" || test_name == "schedule" ? 4 : 2) *
                      (BEATS_PER_OCCASION + 130000 / LANES) * 5 / 4 + 20000;
    $display("run %s, partition %0d, %0d lanes", test_name, part, LANES);
    reset_partition(20);
    case (test_name)
      "part": run_part(part);
      "schedule": run_schedule();
      "abort": run_abort();
      "late": run_late();
      "dense": run_dense();
      "framing": run_framing(part);
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
