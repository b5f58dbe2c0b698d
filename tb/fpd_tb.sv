`timescale 1ns/1ps

module fpd_tb;
  import fpd_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMB = 12'h004;
  localparam logic [11:0] ADDR_LOADING = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_SCALE = 12'h010;
  localparam logic [11:0] ADDR_CFAR = 12'h014;
  localparam logic [11:0] ADDR_PICK = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_REPORTS = 12'h104;
  localparam logic [11:0] ADDR_MALFORMED = 12'h108;
  localparam logic [31:0] ID_VALUE = 32'h4650_4401;
  localparam logic [31:0] CONFIG_MASK [6] = '{32'h0000_0003, 32'h0000_000F, 32'h0000_03FF, 32'h0000_3F1F,
                                              32'h00FF_071F, 32'h0000_003F};
  localparam logic [31:0] CONFIG_DEFAULT [6] = '{32'h0000_0000, 32'h0000_000A, 32'h0000_0000, 32'h0000_100C,
                                                 32'h0050_0208, 32'h0000_0002};

  // TIMING
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_PHASE_NS = 0.37;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_EDGES = 3;                             // two synchronizer flops, then the output flop
  localparam int MAX_ERRORS = 20;
  localparam real INPUT_SKEW_NS = 0.1;

  // RUN SETTINGS
  string test_name = "workload";
  real period_ns = 0.709;
  int unsigned seed = 1;
  int errors = 0;
  longint watchdog_cycles = 0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  longint core_cycle = 0;
  realtime last_core_edge = -1.0;
  real core_high_ns = 0.354;
  real core_low_ns = 0.355;

  initial begin : core_clock
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns);
      core_cycle = core_cycle + 1;
      last_core_edge = $realtime;
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  longint fabric_cycle = 0;

  initial begin : fabric_clock
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_cycle = fabric_cycle + 1;
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  logic fh_tvalid = 1'b0;
  wire fh_tready;
  logic [63:0] fh_tdata = '0;
  logic [7:0] fh_tuser = '0;
  logic fh_tlast = 1'b0;
  logic fh_first = 1'b0;                                     // bench marker of an occasion's first beat
  logic fh_good = 1'b0;                                      // bench marker of a well-formed occasion
  wire rpt_tvalid;
  logic rpt_tready = 1'b0;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready_hold = 1'b0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  assign ahb_hready = ahb_hready_hold ? 1'b0 : ahb_hreadyout;

  // INPUT SKEW
  // Inputs reach the design 100 ps after the bench sets them, so no register samples an input in the same
  // time step as the bench changes it, which a zero-delay simulation of a netlist resolves either way.
  wire rst_core_n_at_dut;
  wire rst_fabric_n_at_dut;
  wire test_mode_at_dut;
  wire scan_en_at_dut;
  wire [35:0] scan_in_at_dut;
  wire fh_tvalid_at_dut;
  wire [63:0] fh_tdata_at_dut;
  wire [7:0] fh_tuser_at_dut;
  wire fh_tlast_at_dut;
  wire rpt_tready_at_dut;
  wire ahb_hsel_at_dut;
  wire [11:0] ahb_haddr_at_dut;
  wire [1:0] ahb_htrans_at_dut;
  wire ahb_hwrite_at_dut;
  wire [2:0] ahb_hsize_at_dut;
  wire [31:0] ahb_hwdata_at_dut;
  wire ahb_hready_at_dut;

  assign #(INPUT_SKEW_NS) rst_core_n_at_dut = rst_core_n;
  assign #(INPUT_SKEW_NS) rst_fabric_n_at_dut = rst_fabric_n;
  assign #(INPUT_SKEW_NS) test_mode_at_dut = test_mode;
  assign #(INPUT_SKEW_NS) scan_en_at_dut = scan_en;
  assign #(INPUT_SKEW_NS) scan_in_at_dut = scan_in;
  assign #(INPUT_SKEW_NS) fh_tvalid_at_dut = fh_tvalid;
  assign #(INPUT_SKEW_NS) fh_tdata_at_dut = fh_tdata;
  assign #(INPUT_SKEW_NS) fh_tuser_at_dut = fh_tuser;
  assign #(INPUT_SKEW_NS) fh_tlast_at_dut = fh_tlast;
  assign #(INPUT_SKEW_NS) rpt_tready_at_dut = rpt_tready;
  assign #(INPUT_SKEW_NS) ahb_hsel_at_dut = ahb_hsel;
  assign #(INPUT_SKEW_NS) ahb_haddr_at_dut = ahb_haddr;
  assign #(INPUT_SKEW_NS) ahb_htrans_at_dut = ahb_htrans;
  assign #(INPUT_SKEW_NS) ahb_hwrite_at_dut = ahb_hwrite;
  assign #(INPUT_SKEW_NS) ahb_hsize_at_dut = ahb_hsize;
  assign #(INPUT_SKEW_NS) ahb_hwdata_at_dut = ahb_hwdata;
  assign #(INPUT_SKEW_NS) ahb_hready_at_dut = ahb_hready;

  fpd_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n_at_dut),
    .rst_fabric_n(rst_fabric_n_at_dut),
    .test_mode(test_mode_at_dut),
    .scan_en(scan_en_at_dut),
    .scan_in(scan_in_at_dut),
    .scan_out(scan_out),
    .fh_tvalid(fh_tvalid_at_dut),
    .fh_tready(fh_tready),
    .fh_tdata(fh_tdata_at_dut),
    .fh_tuser(fh_tuser_at_dut),
    .fh_tlast(fh_tlast_at_dut),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready_at_dut),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .ahb_hsel(ahb_hsel_at_dut),
    .ahb_haddr(ahb_haddr_at_dut),
    .ahb_htrans(ahb_htrans_at_dut),
    .ahb_hwrite(ahb_hwrite_at_dut),
    .ahb_hsize(ahb_hsize_at_dut),
    .ahb_hwdata(ahb_hwdata_at_dut),
    .ahb_hready(ahb_hready_at_dut),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // SAMPLING
  // Tasks wait for these events, not for the clock, so they see the outputs as the DUT's own edge saw them.
  event core_edge;
  event fabric_edge;
  logic fh_ready_sampled = 1'b0;
  logic [31:0] hrdata_sampled = '0;

  always @(posedge clk_core) begin
    fh_ready_sampled = fh_tready;
    -> core_edge;
  end

  always @(posedge clk_fabric) begin
    hrdata_sampled = ahb_hrdata;
    -> fabric_edge;
  end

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
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: run %s not finished after %0d core cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // CASE STORE
  logic [79:0] beat_pool [$];
  logic [63:0] report_pool [$];
  int occ_first [$];
  int occ_length [$];
  bit occ_good [$];
  logic [191:0] occ_config [$];                              // register 0x004 in bits 31:0, then upward
  int occ_report [$];                                        // first report line, -1 when aborted
  string occ_name [$];
  logic [95:0] file_words [$];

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

  function automatic bit well_formed(int first, int length);
    logic [3:0] symbol;
    if (length != BEATS_PER_OCCASION)
      return 1'b0;
    symbol = beat_pool[first][70:67];
    for (int n = 0; n < length; n++) begin
      if (int'(beat_pool[first + n][66:64]) != n / BEATS_PER_PORT)
        return 1'b0;
      if (beat_pool[first + n][70:67] != symbol)
        return 1'b0;
      if (beat_pool[first + n][72] != (n == length - 1))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int add_occasion(int first, int length, logic [191:0] config_words, string name);
    occ_first.push_back(first);
    occ_length.push_back(length);
    occ_good.push_back(well_formed(first, length));
    occ_config.push_back(config_words);
    occ_report.push_back(-1);
    occ_name.push_back(name);
    return occ_first.size() - 1;
  endfunction

  // Loads tests/cases/NAME and returns the index of its first occasion.
  function automatic int load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int counts [3];
    int first_occasion = occ_first.size();
    int start = beat_pool.size();
    int occasions = 0;
    int good = 0;
    int report_base;
    if (read_words({folder, "count.hex"}) != 3) begin
      fail({"count.hex of ", name, " does not hold three lines"});
      return first_occasion;
    end
    foreach (counts[i])
      counts[i] = int'(file_words[i]);

    // INPUT
    if (read_words({folder, "input.hex"}) != counts[0])
      fail($sformatf("input.hex of %s holds %0d beats, count.hex says %0d", name, file_words.size(), counts[0]));
    foreach (file_words[i])
      beat_pool.push_back(file_words[i][79:0]);
    for (int n = start; n < beat_pool.size(); n++)
      if (beat_pool[n][72]) begin
        void'(add_occasion(start, n - start + 1, '0, $sformatf("%s[%0d]", name, occasions)));
        occasions++;
        start = n + 1;
      end
    if (start != beat_pool.size())
      fail({"input.hex of ", name, " ends without tlast"});
    if (occasions != counts[1])
      fail($sformatf("%s: %0d occasions in input.hex, count.hex says %0d", name, occasions, counts[1]));

    // CONFIGURATION
    if (read_words({folder, "config.hex"}) != 6 * occasions)
      fail({"config.hex of ", name, " does not hold six lines per occasion"});
    for (int i = 0; i < occasions; i++)
      for (int r = 0; r < 6; r++)
        if (6 * i + r < file_words.size())
          occ_config[first_occasion + i][32 * r +: 32] = file_words[6 * i + r][31:0];

    // REPORTS
    report_base = report_pool.size();
    if (read_words({folder, "report.hex"}) != REPORT_BEATS * counts[2])
      fail({"report.hex of ", name, " does not hold twelve lines per report"});
    foreach (file_words[i])
      report_pool.push_back(file_words[i][63:0]);
    for (int i = first_occasion; i < occ_first.size(); i++)
      if (occ_good[i]) begin
        if (report_base + REPORT_BEATS * (good + 1) <= report_pool.size())
          occ_report[i] = report_base + REPORT_BEATS * good;
        good++;
      end
    if (good != counts[2])
      fail($sformatf("%s: %0d well-formed occasions, count.hex expects %0d reports", name, good, counts[2]));
    return first_occasion;
  endfunction

  // Copies the first beats of occasion BASE with a port or symbol error at beat AT, then TAIL beats and tlast.
  localparam int DEFECT_PORT = 0;
  localparam int DEFECT_SYMBOL = 1;

  function automatic int add_defect(int base, int defect, int at, int tail);
    int first = beat_pool.size();
    int length = at + 1 + tail;
    logic [79:0] beat;
    for (int n = 0; n < length; n++) begin
      beat = beat_pool[occ_first[base] + n];
      beat[72] = n == length - 1;
      if (n == at && defect == DEFECT_PORT)
        beat[66:64] = beat[66:64] + 3'd1;
      if (n == at && defect == DEFECT_SYMBOL)
        beat[70:67] = beat[70:67] + 4'd1;
      beat_pool.push_back(beat);
    end
    return add_occasion(first, length, occ_config[base], $sformatf("%s defect %0d at beat %0d", occ_name[base], defect, at));
  endfunction

  // REGISTER MIRROR
  logic [31:0] mirror [6] = CONFIG_DEFAULT;

  function automatic int config_index(logic [11:0] address);
    if (address[11:2] >= ADDR_COMB[11:2] && address[11:2] <= ADDR_PICK[11:2])
      return int'(address[11:2]) - 1;
    return -1;
  endfunction

  // AHB-LITE MASTER
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_reads [$];
  bit ahb_busy = 1'b0;
  bit fabric_checks_on = 1'b0;

  task automatic ahb_acquire();
    while (ahb_busy)
      @(fabric_edge);
    ahb_busy = 1'b1;
  endtask

  // Runs ahb_ops back to back; with NOW the first address phase is driven at once, else after the next edge.
  task automatic ahb_sequence(input bit now);
    int count = ahb_ops.size();
    ahb_reads.delete();
    if (!now)
      @(fabric_edge);
    for (int k = 0; k <= count; k++) begin
      if (k < count) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= ahb_ops[k].trans;
        ahb_haddr <= ahb_ops[k].address;
        ahb_hwrite <= ahb_ops[k].write;
        ahb_hsize <= ahb_ops[k].size;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
      end
      if (k > 0)
        ahb_hwdata <= ahb_ops[k - 1].write ? ahb_ops[k - 1].data : 32'hDEAD_BEEF;
      @(fabric_edge);
      if (k > 0 && !ahb_ops[k - 1].write)
        ahb_reads.push_back(hrdata_sampled);
      if (k > 0 && ahb_ops[k - 1].write && ahb_ops[k - 1].trans[1] && config_index(ahb_ops[k - 1].address) >= 0
          && rst_fabric_n)
        mirror[config_index(ahb_ops[k - 1].address)] = ahb_ops[k - 1].data & CONFIG_MASK[config_index(ahb_ops[k - 1].address)];
    end
    ahb_ops.delete();
  endtask

  function automatic void ahb_add(logic write, logic [11:0] address, logic [31:0] data);
    ahb_ops.push_back({write, address, data, 3'b010, 2'b10});
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_acquire();
    ahb_add(1'b1, address, data);
    ahb_sequence(1'b0);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_acquire();
    ahb_add(1'b0, address, '0);
    ahb_sequence(1'b0);
    data = ahb_reads[0];
    ahb_busy = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_config(input logic [191:0] words);
    ahb_acquire();
    for (int r = 0; r < 6; r++)
      ahb_add(1'b1, ADDR_COMB + 12'(4 * r), words[32 * r +: 32]);
    ahb_sequence(1'b0);
    ahb_busy = 1'b0;
  endtask

  // Reads the six configuration registers and compares them with the mirror.
  task automatic check_config_registers(input string what);
    ahb_acquire();
    for (int r = 0; r < 6; r++)
      ahb_add(1'b0, ADDR_COMB + 12'(4 * r), '0);
    ahb_sequence(1'b0);
    ahb_busy = 1'b0;
    for (int r = 0; r < 6; r++)
      if (ahb_reads[r] !== mirror[r])
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, 4 * (r + 1), ahb_reads[r], mirror[r]));
  endtask

  function automatic logic [191:0] default_words();
    logic [191:0] words;
    for (int r = 0; r < 6; r++)
      words[32 * r +: 32] = CONFIG_DEFAULT[r];
    return words;
  endfunction

  function automatic bit mirror_holds(logic [191:0] words);
    for (int r = 0; r < 6; r++)
      if ((words[32 * r +: 32] & CONFIG_MASK[r]) != mirror[r])
        return 1'b0;
    return 1'b1;
  endfunction

  bit read_phase = 1'b0;

  always @(posedge clk_fabric) begin
    if (fabric_checks_on) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!read_phase && ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata is 0x%08h outside the data phase of a read", ahb_hrdata));
    end
    read_phase = rst_fabric_n && ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
  end

  // RESET STATE
  int core_reset_epoch = 0;
  bit core_reset_window = 1'b0;                              // from assertion until the synchronizer has acted
  bit core_reset_hold = 1'b0;                                // outputs must stay low
  bit edge_checks_on = 1'b0;
  int reports_since_reset = 0;
  int malformed_since_reset = 0;

  // REPORT MONITOR
  int expect_jobs [$];
  int reports_due = 0;                                       // size of expect_jobs, for level waits
  int report_beat = 0;
  bit report_held = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  bit monitor_on = 1'b0;
  int ready_low_cycles = 0;
  int ready_low_epoch = 0;
  int lanes_seen = -1;

  int job_occ [$];
  longint job_first_cycle [$];
  longint job_last_cycle [$];
  longint job_report_cycle [$];
  logic [63:0] job_header [$];                               // report beat 0 as received
  logic [63:0] job_position [$];                             // report beat 1 as received

  function automatic logic [63:0] expected_beat(int job, int beat);
    logic [63:0] word = report_pool[occ_report[job_occ[job]] + beat];
    if (beat == 0) begin
      word[15:8] = 8'(reports_since_reset);
      word[27:24] = 4'(LANES);
    end
    return word;
  endfunction

  always @(posedge clk_core) begin : report_monitor
    logic [63:0] expected;
    int job;
    if (monitor_on) begin
      // Both profile halves hold unsent reports: no new occasion may start
      if (fh_tvalid && fh_tready && fh_first && expect_jobs.size() > 1)
        fail($sformatf("an occasion started while %0d reports were still unsent", expect_jobs.size()));

      // HANDSHAKE RULES
      if (report_held && !core_reset_hold && !core_reset_window) begin
        if (rpt_tvalid !== 1'b1)
          fail("rpt_tvalid fell before rpt_tready");
        else if (rpt_tdata !== held_data || rpt_tlast !== held_last)
          fail($sformatf("report beat changed while held: 0x%016h to 0x%016h", held_data, rpt_tdata));
      end
      report_held = rpt_tvalid === 1'b1 && rpt_tready === 1'b0;

      // READY AFTER THE LAST BEAT
      // The tone memories stay busy at least for the covariance wait and the 256 return beats.
      if (ready_low_cycles > 0) begin
        if (fh_tready !== 1'b0 && !core_reset_window && core_reset_epoch == ready_low_epoch) begin
          fail($sformatf("fh_tready is 1 %0d cycles after the last beat of an occasion, before its transform can end",
                         COV_WAIT + RETURN_BEATS + 1 - ready_low_cycles));
          ready_low_cycles = 0;
        end else begin
          ready_low_cycles--;
        end
      end
      if (fh_tvalid && fh_tready === 1'b1 && fh_tlast && fh_good) begin
        ready_low_cycles = COV_WAIT + RETURN_BEATS;
        ready_low_epoch = core_reset_epoch;
      end
      held_data = rpt_tdata;
      held_last = rpt_tlast;

      // REPORT BEATS
      if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
        if (expect_jobs.size() == 0) begin
          fail($sformatf("report beat 0x%016h with no report due", rpt_tdata));
        end else begin
          job = expect_jobs[0];
          expected = expected_beat(job, report_beat);
          if (report_beat == 1)
            job_position[job] = rpt_tdata;
          if (report_beat == 0) begin
            job_header[job] = rpt_tdata;
            lanes_seen = int'(rpt_tdata[27:24]);
            if (rpt_tdata[23] !== 1'b0)
              fail($sformatf("report of %s: covariance-late flag set", occ_name[job_occ[job]]));
          end
          if (rpt_tdata !== expected)
            fail($sformatf("report of %s, beat %0d: 0x%016h, expected 0x%016h", occ_name[job_occ[job]], report_beat,
                           rpt_tdata, expected));
          if (rpt_tlast !== (report_beat == REPORT_BEATS - 1))
            fail($sformatf("report of %s, beat %0d: rpt_tlast is %b", occ_name[job_occ[job]], report_beat, rpt_tlast));
          if (report_beat == REPORT_BEATS - 1) begin
            void'(expect_jobs.pop_front());
            reports_due = expect_jobs.size();
            job_report_cycle[job] = core_cycle;
            reports_since_reset++;
            report_beat = 0;
          end else begin
            report_beat++;
          end
        end
      end
    end
  end

  // OUTPUTS CHANGE ON CORE EDGES ONLY
  always @(fh_tready)
    if (edge_checks_on && $realtime != last_core_edge)
      fail("fh_tready changed between clk_core edges");

  always @(rpt_tvalid)
    if (edge_checks_on && $realtime != last_core_edge)
      fail("rpt_tvalid changed between clk_core edges");

  always @(posedge clk_core)
    if (core_reset_hold && (fh_tready !== 1'b0 || rpt_tvalid !== 1'b0))
      fail($sformatf("core reset: fh_tready %b, rpt_tvalid %b", fh_tready, rpt_tvalid));

  // REPORT READY
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  int ready_mode = READY_HIGH;

  always @(posedge clk_core)
    case (ready_mode)
      READY_HIGH: rpt_tready <= 1'b1;
      READY_LOW: rpt_tready <= 1'b0;
      READY_TOGGLE: rpt_tready <= !rpt_tready;
      default: rpt_tready <= $urandom_range(99) < 70;
    endcase

  // RESETS
  // The core checks run from assertion: outputs low after SYNC_EDGES core edges and until release.
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    if (test_mode)
      return;
    core_reset_epoch++;
    core_reset_window = 1'b1;
    fork
      begin
        // Edges count from the fall as the design sees it, after the input skew. Beats handed over before the
        // reset has acted still belong to the traffic in flight, so the expected reports are dropped only then.
        wait (rst_core_n_at_dut === 1'b0);
        repeat (SYNC_EDGES) @(core_edge);
        #0.05;
        if (fh_tready !== 1'b0 || rpt_tvalid !== 1'b0)
          fail($sformatf("%0d core edges after rst_core_n fell: fh_tready %b, rpt_tvalid %b", SYNC_EDGES, fh_tready,
                         rpt_tvalid));
        expect_jobs.delete();
        reports_due = 0;
        report_beat = 0;
        report_held = 1'b0;
        reports_since_reset = 0;
        malformed_since_reset = 0;
        core_reset_hold = !rst_core_n;
        core_reset_window = 1'b0;
      end
    join_none
  endtask

  realtime reset_end_time = 0.0;
  longint reset_end_cycle = 0;                               // fabric cycle of the last reset release

  // IMAGE RESENT AFTER A RESET
  // The fabric waits 4 cycles from the end of a reset as it sees it before it sends the image, so fh_tready
  // stays low until that many fabric edges after the release, plus the two synchronizer edges of a core reset.
  // One edge is left as margin for a release on a fabric edge.
  localparam int RESEND_WAIT = 4;
  localparam int FABRIC_SYNC_EDGES = 2;
  longint ready_low_until = 0;                               // fabric cycle
  bit fh_mid_occasion = 1'b0;                                // first beat accepted, last beat not yet

  function automatic void hold_ready_low(int edges);
    if (fabric_cycle + edges > ready_low_until)
      ready_low_until = fabric_cycle + edges;
  endfunction

  always @(posedge clk_core)
    if (fabric_cycle < ready_low_until && fh_tready === 1'b1) begin
      fail($sformatf("fh_tready rose %0d fabric cycles before the resent image can have arrived",
                     ready_low_until - fabric_cycle));
      ready_low_until = 0;
    end

  task automatic core_reset_release();
    core_reset_hold = 1'b0;
    rst_core_n = 1'b1;
    reset_end_time = $realtime;
    reset_end_cycle = fabric_cycle;
    if (!test_mode)
      hold_ready_low(FABRIC_SYNC_EDGES + RESEND_WAIT - 1);
  endtask

  localparam int AFTER_NOTHING = 0;
  localparam int AFTER_READS = 1;                            // read every register in the first cycle
  localparam int AFTER_WRITE_READ = 2;                       // write, then read back, from the first cycle

  task automatic first_cycle_access(input int after);
    if (after == AFTER_READS) begin
      for (int r = 0; r < 6; r++)
        ahb_add(1'b0, ADDR_COMB + 12'(4 * r), '0);
      ahb_sequence(1'b1);
      for (int r = 0; r < 6; r++)
        if (ahb_reads[r] !== mirror[r])
          fail($sformatf("first cycle after reset: register 0x%03h reads 0x%08h, expected 0x%08h", 4 * (r + 1),
                         ahb_reads[r], mirror[r]));
    end else if (after == AFTER_WRITE_READ) begin
      ahb_add(1'b1, ADDR_WINDOW, 32'h0000_0155);
      ahb_add(1'b0, ADDR_WINDOW, '0);
      ahb_add(1'b0, ADDR_COMB, '0);
      ahb_sequence(1'b1);
      if (ahb_reads[0] !== 32'h0000_0155)
        fail($sformatf("write in the first cycle after reset lost: WINDOW reads 0x%08h", ahb_reads[0]));
      if (ahb_reads[1] !== mirror[0])
        fail($sformatf("first cycle after reset: COMB reads 0x%08h, expected 0x%08h", ahb_reads[1], mirror[0]));
    end
  endtask

  // Core reset alone, asserted now (any phase), released LENGTH_NS later.
  task automatic core_reset(input real length_ns, input int after);
    int reports_before = reports_since_reset;
    realtime asserted;
    if (after != AFTER_NOTHING)
      ahb_acquire();
    core_reset_assert();
    asserted = $realtime;
    if (after != AFTER_NOTHING) begin
      // the fabric keeps the last status image, with config current low
      repeat (5) @(fabric_edge);
      ahb_add(1'b0, ADDR_STATUS, '0);
      ahb_add(1'b0, ADDR_REPORTS, '0);
      ahb_sequence(1'b1);
      if (ahb_reads[0][2] !== 1'b0)
        fail($sformatf("STATUS 0x%08h during a core reset: config current set", ahb_reads[0]));
      if (ahb_reads[1] !== 32'(reports_before))
        fail($sformatf("REPORTS 0x%08h during a core reset, expected the last image's %0d", ahb_reads[1],
                       reports_before));
      #(length_ns - ($realtime - asserted));
    end else begin
      #(length_ns);
    end
    if (after != AFTER_NOTHING) begin
      @(fabric_edge);
      #0.05;
    end
    core_reset_release();
    if (after != AFTER_NOTHING) begin
      first_cycle_access(after);
      ahb_busy = 1'b0;
    end
  endtask

  // Fabric reset alone, or both together, for CYCLES fabric cycles; released on a fabric edge.
  task automatic fabric_reset(input int cycles, input bit with_core, input int after);
    ahb_acquire();
    @(fabric_edge);
    rst_fabric_n <= 1'b0;
    if (with_core)
      core_reset_assert();
    mirror = CONFIG_DEFAULT;

    // transfers during the reset are not taken
    ahb_add(1'b1, ADDR_COMB, 32'h3);
    ahb_add(1'b0, ADDR_COMB, '0);
    ahb_sequence(1'b1);
    if (ahb_reads[0] !== 32'h0)
      fail($sformatf("read during the fabric reset returned 0x%08h", ahb_reads[0]));
    repeat (cycles - 3) @(fabric_edge);
    rst_fabric_n <= 1'b1;
    if (!fh_mid_occasion)
      hold_ready_low(RESEND_WAIT);
    if (with_core)
      core_reset_release();
    reset_end_time = $realtime;
    reset_end_cycle = fabric_cycle;
    if (after != AFTER_NOTHING) begin
      // the next edge is the first to sample the reset high; the transfer's address phase follows it
      @(fabric_edge);
      first_cycle_access(after);
    end
    ahb_busy = 1'b0;
  endtask

  // STATUS
  // Polls STATUS until config current reads 1. Fails when a read whose address phase starts LIMIT fabric cycles
  // after SINCE still shows 0.
  localparam int CURRENT_CYCLES = 12;                        // after a write's data phase or a reset's end

  task automatic wait_config_current(input longint since, input int limit, input string what);
    logic [31:0] status;
    longint address_cycle;
    forever begin
      address_cycle = fabric_cycle + 1;
      ahb_read(ADDR_STATUS, status);
      if (status[2] === 1'b1)
        return;
      if (address_cycle - since > limit) begin
        fail($sformatf("%s: STATUS config current still 0 %0d fabric cycles on (0x%08h)", what,
                       address_cycle - since, status));
        return;
      end
    end
  endtask

  // After traffic has drained: idle status and the counters since the last core reset.
  task automatic check_idle_status(input string what);
    repeat (64) @(fabric_edge);
    expect_read(ADDR_STATUS, 32'h0000_0004, {what, ", STATUS"});
    expect_read(ADDR_REPORTS, 32'(reports_since_reset), {what, ", REPORTS"});
    expect_read(ADDR_MALFORMED, 32'(malformed_since_reset), {what, ", MALFORMED"});
  endtask

  task automatic wait_reports();
    wait (reports_due == 0 && report_beat == 0);
  endtask

  // FRONTHAUL DRIVER
  int fh_job = -1;                                           // job being sent
  int fh_beat = -1;                                          // last beat accepted in it
  int jobs_sent = 0;                                         // jobs whose last beat was accepted or dropped
  int play_opened = 0;
  int play_configured = 0;
  int plan_occ [$];
  bit plan_write [$];
  int gap_percent = 0;
  bit reserved_random = 1'b0;                                // fh_tuser[7] random, which the DUT must ignore

  task automatic align_core();
    if ($realtime != last_core_edge)
      @(core_edge);
  endtask

  task automatic send_occasion(input int occ, input int index);
    int first = occ_first[occ];
    int length = occ_length[occ];
    bit good = occ_good[occ];
    int job = job_occ.size();
    int epoch;
    int n = 0;
    bit stalled = 1'b0;
    logic [79:0] beat;
    job_occ.push_back(occ);
    job_first_cycle.push_back(-1);
    job_last_cycle.push_back(-1);
    job_report_cycle.push_back(-1);
    job_header.push_back('x);
    job_position.push_back('x);
    align_core();
    while (core_reset_window)
      @(core_edge);
    epoch = core_reset_epoch;
    fh_job = job;
    fh_beat = -1;
    while (n < length) begin
      if (gap_percent > 0 && n > 0 && $urandom_range(99) < gap_percent) begin
        fh_tvalid <= 1'b0;
        fh_first <= 1'b0;
        @(core_edge);
        if (core_reset_epoch != epoch)
          break;
        continue;
      end
      beat = beat_pool[first + n];
      fh_tvalid <= 1'b1;
      fh_tdata <= beat[63:0];
      fh_tuser <= {reserved_random && $urandom_range(1) == 1, beat[70:64]};
      fh_tlast <= beat[72];
      fh_first <= n == 0;
      fh_good <= good;
      @(core_edge);
      while (fh_ready_sampled !== 1'b1 && core_reset_epoch == epoch) begin
        if (n > 0 && !stalled) begin
          fail($sformatf("%s: fh_tready low at beat %0d inside the occasion", occ_name[occ], n));
          stalled = 1'b1;
        end
        @(core_edge);
      end
      // The fronthaul does not see a core reset, so beats go on while the design still takes them.
      if (core_reset_epoch != epoch && fh_ready_sampled !== 1'b1)
        break;
      if (n == 0)
        job_first_cycle[job] = core_cycle;
      fh_mid_occasion = n < length - 1;
      fh_beat = n;
      if ((n == 63 || n == length - 1) && play_opened <= index)
        play_opened = index + 1;
      n++;
    end
    fh_mid_occasion = 1'b0;
    if (n == length) begin
      fh_tvalid <= 1'b0;
      fh_first <= 1'b0;
      job_last_cycle[job] = core_cycle;
      if (good) begin
        expect_jobs.push_back(job);
        reports_due = expect_jobs.size();
      end
      else
        malformed_since_reset++;
    end
    if (play_opened <= index)
      play_opened = index + 1;
    jobs_sent++;
  endtask

  function automatic void plan(int occ, bit write);
    plan_occ.push_back(occ);
    plan_write.push_back(write);
  endfunction

  // Sends the planned occasions back to back. The configuration of each is written once the previous one has
  // opened, and its first beat waits until the core holds that configuration.
  task automatic play();
    int count = plan_occ.size();
    play_opened = 0;
    play_configured = 0;
    fork
      begin : configure
        for (int i = 0; i < count; i++) begin
          if (i > 0)
            wait (play_opened >= i);
          if (plan_write[i]) begin
            write_config(occ_config[plan_occ[i]]);
            wait_config_current(fabric_cycle, CURRENT_CYCLES, occ_name[plan_occ[i]]);
          end else if (!mirror_holds(occ_config[plan_occ[i]])) begin
            fail({"the registers do not hold the configuration of ", occ_name[plan_occ[i]]});
          end
          play_configured = i + 1;
        end
      end
      begin : stream
        for (int i = 0; i < count; i++) begin
          wait (play_configured > i);
          send_occasion(plan_occ[i], i);
        end
      end
    join
    plan_occ.delete();
    plan_write.delete();
  endtask

  // START OF EVERY RUN
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (RESET_CYCLES + 4) @(fabric_edge);
    fabric_checks_on = 1'b1;
    rst_fabric_n <= 1'b1;
    rst_core_n <= 1'b1;
    mirror = CONFIG_DEFAULT;
    @(fabric_edge);
    edge_checks_on = 1'b1;
    monitor_on = 1'b1;
    wait_config_current(fabric_cycle, CURRENT_CYCLES + 4, "after the first reset");
  endtask

  // RUNS
  task automatic run_workload();
    int nominal = load_case("nominal");
    longint interval = 0;
    longint occasion = 0;
    logic [31:0] status;
    int base = job_occ.size();
    reset_all();
    plan(nominal, 1'b1);
    plan(nominal + 1, 1'b1);
    plan(nominal, 1'b1);
    fork
      play();
      begin
        wait (fh_job == base && fh_beat >= 6000);
        ahb_read(ADDR_STATUS, status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS 0x%08h during an occasion: busy not set", status));
      end
    join
    wait_reports();
    check_idle_status("workload");
    for (int j = base; j < job_occ.size(); j++) begin
      if (job_report_cycle[j] - job_last_cycle[j] > occasion)
        occasion = job_report_cycle[j] - job_last_cycle[j];
      if (j > base && job_first_cycle[j] - job_first_cycle[j - 1] > interval)
        interval = job_first_cycle[j] - job_first_cycle[j - 1];
    end
    $display("FIGURE occasion_cycles %0d", occasion);
    $display("FIGURE occasion_interval_cycles %0d", interval);
    $display("FIGURE lanes %0d", lanes_seen);
  endtask

  // Three occasions under sustained input with rpt_tready low for 100,000 cycles: the third must wait for the
  // first report, whose profile half it would overwrite (DR3).
  task automatic run_backpressure();
    int nominal = load_case("nominal");
    longint release_cycle;
    int base = job_occ.size();
    reset_all();
    ready_mode = READY_LOW;
    release_cycle = core_cycle + 100000;
    plan(nominal, 1'b1);
    plan(nominal + 1, 1'b1);
    plan(nominal, 1'b1);
    fork
      play();
      begin
        while (core_cycle < release_cycle)
          @(core_edge);
        if (job_first_cycle.size() > base + 2 && job_first_cycle[base + 2] >= 0)
          fail("the third occasion started while two reports were held");
        if (expect_jobs.size() != 2)
          fail($sformatf("%0d reports held after 100000 cycles, expected 2", expect_jobs.size()));
        ready_mode = READY_RANDOM;
      end
    join
    wait_reports();
    ready_mode = READY_HIGH;
    check_idle_status("backpressure");
  endtask

  // Comb offset 2 is written once, before the reset; the occasion after the reset must still use it (DR6).
  task automatic run_core_reset();
    int nominal = load_case("nominal");
    int base = job_occ.size();
    reset_all();
    ready_mode = READY_LOW;
    plan(nominal + 1, 1'b1);
    plan(nominal + 1, 1'b0);
    plan(nominal + 1, 1'b0);
    fork
      play();

      // MID-OCCASION, A REPORT HELD, A BEAT WAITING AFTERWARDS
      begin
        wait (fh_job == base + 1 && fh_beat >= 5000);
        wait (rpt_tvalid === 1'b1);
        #0.23;
        core_reset(53.0, AFTER_READS);
        ready_mode = READY_HIGH;
      end

      // TEST MODE HOLDS THE CORE RESET OFF
      begin
        wait (fh_job == base + 2 && fh_beat >= 3000);
        test_mode = 1'b1;
        #0.3;
        core_reset(50.0, AFTER_NOTHING);
        repeat (10) @(core_edge);
        test_mode = 1'b0;
      end
    join
    wait_reports();
    check_idle_status("core reset");
    if (reports_since_reset != 1)
      fail($sformatf("%0d reports since the core reset, expected 1", reports_since_reset));
  endtask

  task automatic run_fabric_reset();
    int nominal = load_case("nominal");
    int duplicate = load_case("duplicate_ports");
    int base = job_occ.size();
    if (occ_config[duplicate] != default_words())
      fail("duplicate_ports does not use the default registers");
    reset_all();
    register_tests();
    plan(nominal + 1, 1'b1);
    fork
      play();
      begin
        // MID-OCCASION: THE OCCASION FINISHES WITH ITS CONFIGURATION
        wait (fh_job == base && fh_beat >= 6000);
        fabric_reset(RESET_CYCLES + 4, 1'b0, AFTER_READS);

        // DURING THE TRANSFORM, COMB OFFSET 2 WRITTEN, THEN A BEAT WAITING: DEFAULTS IN FORCE AFTERWARDS
        wait (jobs_sent > base);
        write_config(occ_config[nominal + 1]);
        wait_config_current(fabric_cycle, CURRENT_CYCLES, "before the second fabric reset");
        fork
          fabric_reset(RESET_CYCLES, 1'b0, AFTER_READS);
          begin
            repeat (2) @(fabric_edge);
            repeat (SYNC_EDGES + 1) @(core_edge);
            plan(duplicate, 1'b0);
            play();
          end
        join
      end
    join
    wait_reports();
    check_idle_status("fabric reset");
    check_config_registers("fabric reset");

    // WRITE AND READ IN THE FIRST CYCLE
    fabric_reset(RESET_CYCLES, 1'b0, AFTER_WRITE_READ);
    check_config_registers("after the first-cycle write");
    wait_config_current(fabric_cycle, CURRENT_CYCLES, "after the first-cycle write");
    check_idle_status("fabric reset with a first-cycle write");
  endtask

  task automatic register_tests();
    logic [31:0] ones = 32'hFFFF_FFFF;

    // RESET VALUES AND READ-ONLY REGISTERS
    expect_read(ADDR_ID, ID_VALUE, "ID");
    check_config_registers("reset values");
    expect_read(ADDR_REPORTS, 32'h0, "REPORTS after reset");
    expect_read(ADDR_MALFORMED, 32'h0, "MALFORMED after reset");
    foreach (CONFIG_DEFAULT[r])
      ahb_write(ADDR_COMB + 12'(4 * r), ones);
    check_config_registers("all ones");
    foreach (CONFIG_DEFAULT[r])
      if (mirror[r] != CONFIG_MASK[r])
        fail("mirror of all ones");
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'h0);
    ahb_write(ADDR_REPORTS, ones);
    ahb_write(ADDR_MALFORMED, ones);
    ahb_write(12'h020, ones);
    ahb_write(12'hFFC, ones);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_REPORTS, 32'h0, "REPORTS after a write");
    expect_read(ADDR_MALFORMED, 32'h0, "MALFORMED after a write");
    expect_read(12'h020, 32'h0, "unmapped 0x020");
    expect_read(12'h0FC, 32'h0, "unmapped 0x0FC");
    expect_read(12'h10C, 32'h0, "unmapped 0x10C");
    expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");
    check_config_registers("after read-only writes");

    // READ RIGHT AFTER A WRITE, BYTE SIZE
    ahb_acquire();
    ahb_add(1'b1, ADDR_CFAR, 32'h0013_0405);
    ahb_add(1'b0, ADDR_CFAR, '0);
    ahb_ops.push_back({1'b1, ADDR_WINDOW, 32'h0000_0289, 3'b000, 2'b10});
    ahb_add(1'b0, ADDR_WINDOW, '0);
    ahb_add(1'b1, ADDR_PICK, 32'h0000_0011);
    ahb_add(1'b0, ADDR_STATUS, '0);
    ahb_sequence(1'b0);
    ahb_busy = 1'b0;
    if (ahb_reads[2][2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h right after a write: config current still set", ahb_reads[2]));
    if (ahb_reads[0] !== 32'h0013_0405)
      fail($sformatf("read after write: CFAR 0x%08h", ahb_reads[0]));
    if (ahb_reads[1] !== 32'h0000_0289)
      fail($sformatf("byte-size write: WINDOW 0x%08h, the whole word must be written", ahb_reads[1]));

    // TRANSFERS THAT MUST NOT WRITE
    ahb_acquire();
    @(fabric_edge);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= ADDR_COMB;
    @(fabric_edge);
    ahb_hwdata <= 32'h1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= ADDR_PICK;
    @(fabric_edge);
    ahb_hwdata <= 32'h5;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    @(fabric_edge);
    ahb_busy = 1'b0;
    check_config_registers("idle and unselected transfers");

    // SEQ WRITES, BUSY DOES NOT, ADDRESS BITS 1:0 IGNORED
    ahb_acquire();
    ahb_ops.push_back({1'b1, ADDR_LOADING, 32'h0000_0006, 3'b010, 2'b11});
    ahb_ops.push_back({1'b1, ADDR_PICK, 32'h0000_0015, 3'b010, 2'b01});
    ahb_add(1'b1, ADDR_COMB + 12'h1, 32'h0000_0002);
    ahb_add(1'b0, ADDR_COMB + 12'h3, '0);
    ahb_add(1'b0, ADDR_ID + 12'h2, '0);
    ahb_sequence(1'b0);
    ahb_busy = 1'b0;
    if (ahb_reads[0] !== 32'h2)
      fail($sformatf("COMB through byte address 0x007 reads 0x%08h after a write through 0x005", ahb_reads[0]));
    if (ahb_reads[1] !== ID_VALUE)
      fail($sformatf("ID through byte address 0x002 reads 0x%08h", ahb_reads[1]));
    check_config_registers("SEQ, BUSY and unaligned transfers");

    // ADDRESS PHASE WAITING FOR HREADY
    ahb_acquire();
    @(fabric_edge);
    ahb_hready_hold <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= ADDR_COMB;
    ahb_hwdata <= 32'h1;
    repeat (2) @(fabric_edge);
    ahb_hready_hold <= 1'b0;
    @(fabric_edge);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'h3;
    @(fabric_edge);
    ahb_hwdata <= 32'h1;
    mirror[0] = 32'h3;
    ahb_busy = 1'b0;
    check_config_registers("transfer held by hready");

    // DEFAULTS BACK
    write_config(default_words());
    wait_config_current(fabric_cycle, CURRENT_CYCLES, "after the register tests");
  endtask

  task automatic run_resets_min();
    int nominal = load_case("nominal");
    reset_all();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < (kind == 0 ? 40 : 16); offset++) begin
        ahb_write(ADDR_COMB, 32'(offset % 3 + 1));
        if (kind == 0) begin
          repeat (offset) @(core_edge);
          #((offset % 7) * 0.1);
          core_reset(FABRIC_PERIOD_NS * RESET_CYCLES, AFTER_NOTHING);
        end else begin
          repeat (offset) @(fabric_edge);
          fabric_reset(RESET_CYCLES, kind == 2, AFTER_NOTHING);
        end
        fork
          wait_config_current(reset_end_cycle, CURRENT_CYCLES + 3, $sformatf("reset kind %0d at offset %0d", kind,
                              offset));
          begin
            while (fh_tready !== 1'b1 && $realtime - reset_end_time < RESET_CYCLES * FABRIC_PERIOD_NS)
              @(core_edge);
            if (fh_tready !== 1'b1)
              fail($sformatf("reset kind %0d at offset %0d: fh_tready still 0 16 fabric cycles after the reset", kind,
                             offset));
          end
        join
        check_config_registers($sformatf("reset kind %0d at offset %0d", kind, offset));
        expect_read(ADDR_REPORTS, 32'(reports_since_reset), "REPORTS after a short reset");
      end

    // CORE RESET DURING THE TRANSFER OF COMB OFFSET 2
    write_config(occ_config[nominal + 1]);
    repeat (5) @(core_edge);
    core_reset(FABRIC_PERIOD_NS * RESET_CYCLES, AFTER_NOTHING);
    plan(nominal + 1, 1'b0);
    play();
    wait_reports();
    check_idle_status("short resets");
  endtask

  // Writes after open and during the delay transform must not reach this occasion's report.
  task automatic run_config_during_transform();
    int occasion = load_case("interferer_60db");
    int base;
    logic [191:0] other;
    logic [191:0] words;
    reset_all();
    words = occ_config[occasion];
    other[31:0] = words[31:0] ^ 32'h1;
    other[63:32] = (words[63:32] + 32'd3) & 32'hF;
    other[95:64] = words[95:64] ^ 32'h155;
    other[127:96] = words[127:96] ^ 32'h0403;
    other[159:128] = words[159:128] ^ 32'h0033_0105;
    other[191:160] = words[191:160] ^ 32'h7;
    base = job_occ.size();
    plan(occasion, 1'b1);
    fork
      play();
      begin
        // after open, before the start command
        wait (fh_job == base && fh_beat >= 3000);
        write_config(other);
        // during the delay transform
        wait (jobs_sent > base);
        repeat (500) @(core_edge);
        ahb_write(ADDR_CFAR, words[159:128] ^ 32'h00AA_0000);
        ahb_write(ADDR_WINDOW, words[95:64] ^ 32'h2A1);
        repeat (60000 / LANES) @(core_edge);
        ahb_write(ADDR_CFAR, words[159:128] ^ 32'h0011_0203);
        ahb_write(ADDR_WINDOW, words[95:64] ^ 32'h013);
        ahb_write(ADDR_PICK, words[191:160] ^ 32'h5);
        ahb_write(ADDR_SCALE, words[127:96] ^ 32'h0100);
      end
    join
    wait_reports();
    check_idle_status("configuration during the transform");
  endtask

  task automatic run_malformed();
    int malformed = load_case("malformed");
    int nominal = load_case("nominal");
    int defects [$];
    defects.push_back(add_defect(nominal, DEFECT_PORT, 0, 2));
    defects.push_back(add_defect(nominal, DEFECT_SYMBOL, 300, 0));
    reset_all();
    for (int i = malformed; i < nominal; i++) begin
      if (occ_good[i])
        foreach (defects[k]) begin
          if (occ_good[defects[k]])
            fail({"bench defect not malformed: ", occ_name[defects[k]]});
          plan(defects[k], 1'b0);
        end
      plan(i, 1'b1);
    end
    play();
    wait_reports();
    check_idle_status("malformed occasions");
  endtask

  // The scene's true delay, in 1/256 tap on the scale of the report's position, one line per occasion.
  task automatic load_delays(input string name, input int count, output int delays [$]);
    delays.delete();
    if (read_words({"tests/cases/", name, "/delay.hex"}) != count) begin
      fail($sformatf("delay.hex of %s does not hold %0d lines", name, count));
      return;
    end
    foreach (file_words[i])
      delays.push_back(int'(file_words[i]));
  endtask

  // A rank-one interferer 40 dB over a 2 LSB floor in partition 0, then the same occasion times 16. Besides the
  // model's reports, each must find the path within half a tap of the scene's delay.
  task automatic run_quiet();
    int quiet = load_case("quiet_floor");
    int base = job_occ.size();
    int delays [$];
    longint distance;
    load_delays("quiet_floor", 2, delays);
    reset_all();
    plan(quiet, 1'b1);
    plan(quiet + 1, 1'b0);
    play();
    wait_reports();
    check_idle_status("quiet floor");

    // PATH AGAINST THE SCENE
    for (int j = base; j < job_occ.size() && j - base < delays.size(); j++) begin
      distance = longint'(job_position[j][19:0]) - delays[j - base];
      if (distance < 0)
        distance = -distance;
      $display("%s: found %b, position %0.2f taps, path at %0.2f taps", occ_name[job_occ[j]], job_header[j][20],
               job_position[j][19:0] / 256.0, delays[j - base] / 256.0);
      if (job_header[j][20] !== 1'b1 || distance > 128)
        fail($sformatf("%s: the path at %0.2f taps is not reported within half a tap (found %b, position %0.2f)",
                       occ_name[job_occ[j]], delays[j - base] / 256.0, job_header[j][20],
                       job_position[j][19:0] / 256.0));
    end
  endtask

  // EDGES AFTER A CORE RESET
  // Counts clk_core edges from the fall of rst_core_n at the design to its release. Edges 1 to 3 are recorded for
  // the caller, and from edge 4 on both ports must be 0 and no report beat may pass.
  string edge_ready = "";
  string edge_valid = "";
  int edge_fronthaul_beats = 0;
  int edge_report_beats = 0;
  int edge_low_count = 0;

  task automatic watch_reset_edges();
    edge_ready = "";
    edge_valid = "";
    edge_fronthaul_beats = 0;
    edge_report_beats = 0;
    edge_low_count = 0;
    wait (rst_core_n_at_dut === 1'b0);
    for (int edge_number = 1; rst_core_n_at_dut === 1'b0; edge_number++) begin
      @(core_edge);
      if (rst_core_n_at_dut !== 1'b0)
        break;
      if (edge_number <= 3) begin
        edge_ready = {edge_ready, fh_tready === 1'b1 ? "1" : "0"};
        edge_valid = {edge_valid, rpt_tvalid === 1'b1 ? "1" : "0"};
        if (fh_tvalid_at_dut !== 1'b1)
          fail($sformatf("setup: fh_tvalid is 0 on edge %0d after the fall of rst_core_n", edge_number));
        edge_fronthaul_beats += int'(fh_tvalid_at_dut === 1'b1 && fh_tready === 1'b1);
        edge_report_beats += int'(rpt_tvalid === 1'b1 && rpt_tready === 1'b1);
      end else begin
        if (fh_tready !== 1'b0 || rpt_tvalid !== 1'b0)
          fail($sformatf("edge %0d after the fall of rst_core_n: fh_tready %b, rpt_tvalid %b", edge_number, fh_tready,
                         rpt_tvalid));
        if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1)
          fail($sformatf("report beat handed over on edge %0d after the fall of rst_core_n", edge_number));
        edge_low_count++;
      end
    end
  endtask

  // Core reset at the ports in mid-traffic. rst_core_n falls a quarter period after a core edge (edge 0), so its
  // synchronizer takes exactly two edges, while an occasion comes in at full rate and the previous report goes
  // out with rpt_tready toggling. The run needs both ports at 1 on edges 1 to 3. The occasion after the reset
  // must be taken and reported.
  task automatic run_reset_ports();
    int nominal = load_case("nominal");
    int base = job_occ.size();
    reset_all();
    ready_mode = READY_TOGGLE;
    plan(nominal, 1'b1);
    plan(nominal, 1'b0);
    plan(nominal, 1'b0);
    fork
      play();
      begin
        wait (fh_job == base + 1 && fh_beat >= 0);
        if (reports_due == 0) begin
          fail("setup: the first report was sent before the second occasion started");
        end else begin
          wait (report_beat >= 3);
          @(core_edge);
          #(period_ns / 4.0 - INPUT_SKEW_NS);
          fork
            core_reset(FABRIC_PERIOD_NS * RESET_CYCLES, AFTER_NOTHING);
            watch_reset_edges();
          join
          $display("edges 1 to 3 after the fall of rst_core_n: fh_tready %s, rpt_tvalid %s", edge_ready, edge_valid);
          $display("beats taken on them: %0d fronthaul, %0d report; both ports 0 on edges 4 to %0d",
                   edge_fronthaul_beats, edge_report_beats, 3 + edge_low_count);
          if (edge_ready != "111" || edge_valid != "111")
            fail($sformatf("setup: fh_tready %s and rpt_tvalid %s on edges 1 to 3 after the fall, 111 needed",
                           edge_ready, edge_valid));
        end
      end
    join
    wait_reports();
    check_idle_status("reset at the ports");
    if (reports_since_reset != 1)
      fail($sformatf("%0d reports since the core reset, expected 1", reports_since_reset));
  endtask

  task automatic run_cases(input string names [$], input int gaps, input int ready);
    int first [$];
    foreach (names[i])
      first.push_back(load_case(names[i]));
    first.push_back(occ_first.size());
    reset_all();
    gap_percent = gaps;
    ready_mode = ready;
    reserved_random = 1'b1;
    for (int c = 0; c < names.size(); c++)
      for (int i = first[c]; i < first[c + 1]; i++)
        plan(i, 1'b1);
    play();
    wait_reports();
    ready_mode = READY_HIGH;
    gap_percent = 0;
    check_idle_status(test_name);
  endtask

  // Cycles a run needs, from the occasions it sends: input, back end, and the fixed waits of some runs.
  function automatic longint run_budget(string name);
    longint occasion = BEATS_PER_OCCASION + 130000 / LANES;
    case (name)
      "workload": return 3 * occasion;
      "backpressure": return 100000 + 2 * occasion;
      "core_reset": return 3 * occasion;
      "fabric_reset": return 2 * occasion + 10000;
      "resets_min": return occasion + 40000;
      "config_during_transform": return occasion + 10000;
      "malformed": return 3 * occasion;
      "edges": return 3 * occasion;
      "degenerate": return 3 * occasion;
      "pick": return 3 * occasion;
      "quiet": return 2 * occasion;
      "reset_ports": return 3 * occasion;
      default: return 2 * occasion;
    endcase
  endfunction

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    watchdog_cycles = run_budget(test_name) * 5 / 4 + 20000;
    $display("run %s, clk_core %0.3f ns, %0d lanes", test_name, period_ns, LANES);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "resets_min": run_resets_min();
      "config_during_transform": run_config_during_transform();
      "malformed": run_malformed();
      "edges": run_cases('{"early_path", "edge_first", "edge_last"}, 3, READY_RANDOM);
      "degenerate": run_cases('{"zero_input", "dead_port", "quadrature_ports"}, 0, READY_RANDOM);
      "pick": run_cases('{"peak_climb", "flat_top", "fine_power"}, 3, READY_HIGH);
      "quiet": run_quiet();
      "reset_ports": run_reset_ports();
      default: fail({"unknown run ", test_name});
    endcase
    repeat (200) @(core_edge);
    if (expect_jobs.size() != 0)
      fail($sformatf("%0d reports never arrived", expect_jobs.size()));
    finish_run();
  end

endmodule
