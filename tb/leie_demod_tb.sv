`timescale 1ns/1ps

// Leie-DEMOD top-level testbench
module leie_demod_tb;

  // Register words are read whole and only some of their bits are checked.
  /* verilator lint_off UNUSEDSIGNAL */

  import leie_demod_pkg::LLR_LATENCY;
  import leie_demod_pkg::MF_NEED;

  // Register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] PHASE_GAIN = 8'h04;
  localparam logic [7:0] PHASE_SEED = 8'h0C;
  localparam logic [7:0] FREQ_SEED = 8'h10;
  localparam logic [7:0] TIMING_SEED = 8'h14;
  localparam logic [7:0] LOCK_THRESHOLD = 8'h18;
  localparam logic [7:0] STATUS = 8'h20;
  localparam logic [7:0] FREQ = 8'h24;
  localparam logic [7:0] LOCK_SCORE = 8'h28;

  localparam int CONFIG_REGISTERS = 7;
  localparam logic [31:0] CONFIG_MASK [CONFIG_REGISTERS] = '{
    32'h0000_0033, 32'h0000_0F0F, 32'h0000_0F0F, 32'h0000_FFFF,
    32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_03FF
  };

  // Reset values, Arithmetic Specification, section Register defaults.
  // The status registers read 0 while the core is in reset.
  localparam logic [31:0] CONFIG_DEFAULT [CONFIG_REGISTERS] = '{
    32'h0000_0003, 32'h0000_0609, 32'h0000_060B, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0080
  };
  localparam logic [31:0] STATUS_DEFAULT = 32'h0;
  localparam logic [31:0] FREQ_DEFAULT = 32'h0;
  localparam logic [31:0] LOCK_SCORE_DEFAULT = 32'h0;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_WRITES = 256;
  localparam int MAX_STATUS = 16;

  // First LLR pair with ddc_valid high from cycle 0 and no slip. The first filter
  // window loads at FIRST_FIRE, and three stages later the tick of step 0 begins.
  localparam int FIRST_FIRE = 3 + (MF_NEED + 3) / 4;
  localparam int NOMINAL_FIRST_LLR = FIRST_FIRE + 4 + LLR_LATENCY;

  // Design
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        ddc_valid = 1'b0;
  logic [63:0] ddc_data = '0;
  logic        frame_start = 1'b0;
  logic        llr_valid;
  logic [11:0] llr_data;
  logic [7:0]  paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  leie_demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .ddc_valid(ddc_valid),
    .ddc_data(ddc_data),
    .frame_start(frame_start),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real clk_period = 7.142;
  real apb_period = 20.0;
  real apb_offset = 3.3;
  real slow_period = 0.0;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #(apb_offset);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end
  /* verilator lint_on ZERODLY */

  // Verdict
  int errors = 0;

  // A run on a known bad design may raise this with +max_errors to reach its last check.
  int max_errors = 5;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;

    // The time step still completes after $finish, so the caller is held here.
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  // Vectors
  logic [71:0] stim [MAX_CYCLES + 1];
  logic [15:0] expect_words [MAX_CYCLES + 1];
  logic [39:0] apb_writes [MAX_WRITES + 1];
  logic [31:0] bits [2 * MAX_CYCLES + 1];
  logic [71:0] status_points [MAX_STATUS + 1];
  bit          decisions [2 * MAX_CYCLES];
  int          bit_count = 0;
  int          cycles = 0;
  int          write_count = 0;
  int          status_count = 0;
  int          expect_first_valid = -1;
  int          expect_valid_count = 0;

  // The weak and limits cases are not meant to demodulate, and restart is too short.
  function automatic bit demodulates(input string name);
    return !(name inside {"restart", "weak", "limits"});
  endfunction

  task automatic open_check(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    open_check({base, ".stim.hex"});
    open_check({base, ".expect.hex"});
    open_check({base, ".apb.hex"});
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".expect.hex"}, expect_words);
    $readmemh({base, ".apb.hex"}, apb_writes);
    open_check({base, ".status.hex"});
    $readmemh({base, ".status.hex"}, status_points);
    status_count = int'(status_points[0]);
    bit_count = 0;
    if (demodulates(name)) begin
      open_check({base, ".bits.hex"});
      $readmemh({base, ".bits.hex"}, bits);
      bit_count = int'(bits[0]);
    end

    cycles = int'(stim[0]);
    write_count = int'(apb_writes[0]);
    if (cycles < 1 || cycles > MAX_CYCLES || int'(expect_words[0]) != cycles) begin
      fail($sformatf("%s: %0d stimulus and %0d expected cycles", name, stim[0], expect_words[0]));
      finish_run();
    end
    if (write_count > MAX_WRITES) begin
      fail($sformatf("%s: %0d APB writes is more than the testbench holds", name, write_count));
      finish_run();
    end
    if (status_count < 1 || status_count > MAX_STATUS || int'(status_points[status_count][71:40]) != cycles) begin
      fail($sformatf("%s: %0d status points, the last not at the end of the stream", name, status_count));
      finish_run();
    end

    expect_first_valid = -1;
    expect_valid_count = 0;
    for (int c = 0; c < cycles; c++) begin
      if (expect_words[c + 1][12]) begin
        if (expect_first_valid < 0) expect_first_valid = c;
        expect_valid_count++;
      end
    end
    $display("%s: %0d cycles, %0d LLR pairs, first at cycle %0d, %0d APB writes",
             name, cycles, expect_valid_count, expect_first_valid, write_count);
  endtask

  // APB master
  int config_writes = 0;
  logic [31:0] shadow [CONFIG_REGISTERS];

  function automatic bit is_config(input logic [7:0] address);
    return address[1:0] == 2'b00 && address <= LOCK_THRESHOLD;
  endfunction

  function automatic int index_of(input logic [7:0] address);
    return int'(address) / 4;
  endfunction

  task automatic apb_align();
    @(posedge apb_clk);
    #1;
  endtask

  // APB reset window
  // The reset synchronizer is bypassed in test mode, so the hold after the release goes too.
  localparam int APB_MAX_WAIT = 16;
  int apb_sync_edges = 2;
  int apb_edges_since_release = 0;
  int wait_states = 0;

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_edges_since_release <= 0;
    else if (apb_edges_since_release <= apb_sync_edges) apb_edges_since_release <= apb_edges_since_release + 1;
  end

  // An access cycle overlaps the APB reset when apb_rst_n is low in it, or when it ends
  // at one of the first three edges after the release. An access whose setup phase is
  // sampled at the first edge after the release then has exactly two wait states, and
  // none in test mode.
  function automatic bit apb_in_reset();
    return apb_rst_n !== 1'b1 || apb_edges_since_release <= apb_sync_edges;
  endfunction

  // Starts and ends 1 ns after an apb_clk edge, so calls in a row are back to back.
  // Outputs are sampled at the falling edge of every access cycle.
  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;

    wait_states = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_in_reset() && pready !== 1'b0) begin
        fail($sformatf("pready is %b in an access cycle during the APB reset at 0x%02h", pready, address));
      end
      if (!apb_in_reset() && pready !== 1'b1) begin
        fail($sformatf("pready is %b in the access phase at 0x%02h after %0d wait states",
                       pready, address, wait_states));
      end
      if (pready === 1'b1) break;

      if (wait_states == APB_MAX_WAIT) begin
        fail($sformatf("no pready at 0x%02h after %0d wait states", address, wait_states));
        finish_run();
      end
      wait_states++;
      @(posedge apb_clk);
    end

    read_data = prdata;
    error = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write 0x%08h to 0x%02h: pslverr %b", data, address, error));
    end
    if (is_config(address)) begin
      shadow[index_of(address)] = data & CONFIG_MASK[index_of(address)];
      config_writes++;
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%02h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_read_check(input logic [7:0] address, input logic [31:0] want, input string when);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", when, address, data, want));
    end
  endtask

  task automatic apb_bad_access(input logic write, input logic [7:0] address);
    logic [31:0] data;
    logic error;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1 || data !== 32'h0) begin
      fail($sformatf("%s at 0x%02h: pslverr %b prdata 0x%08h, expected 1 and 0",
                     write ? "write" : "read", address, error, data));
    end
  endtask

  task automatic check_config(input string when);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      apb_read_check(8'(4 * i), shadow[i], when);
    end
  endtask

  task automatic reset_shadow();
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      shadow[i] = CONFIG_DEFAULT[i];
    end
    config_writes = 0;
  endtask

  // Writes the case's configuration. Extra writes repeat the last one, so that the
  // number of writes has the parity of the requested count.
  task automatic configure(input int requested);
    int total;
    logic [39:0] last;
    total = write_count > requested ? write_count + (write_count - requested) % 2 : requested;
    last = {CTRL, shadow[index_of(CTRL)]};
    for (int i = 0; i < total; i++) begin
      if (i < write_count) last = apb_writes[i + 1];
      apb_write(last[39:32], last[31:0]);
    end
  endtask

  task automatic wait_cfg_valid(input string when);
    logic [31:0] data;
    for (int i = 0; i < 2000; i++) begin
      apb_read(STATUS, data);
      if (data[0] === 1'b1) return;
    end
    fail($sformatf("%s: STATUS.cfg_valid did not rise within 2000 reads", when));
    finish_run();
  endtask

  // Clock domain drive and compare
  int   stream_cycle = 0;
  bit   quiet = 1'b0;
  bit   seen_valid = 1'b0;
  logic [11:0] held_data = '0;
  int   first_valid = -1;
  int   last_valid = -1;
  int   valid_count = 0;
  int   boundary_checks = 0;
  logic [11:0] first_data = '0;
  real  first_valid_ns = 0.0;
  real  last_valid_ns = 0.0;

  task automatic drive_line(input int line);
    ddc_data = stim[line][63:0];
    ddc_valid = stim[line][64];
    frame_start = stim[line][68];
  endtask

  task automatic drive_idle();
    ddc_valid = 1'b0;
    ddc_data = '0;
    frame_start = 1'b0;
  endtask

  task automatic clear_stream_counts();
    seen_valid = 1'b0;
    first_valid = -1;
    last_valid = -1;
    valid_count = 0;
    boundary_checks = 0;
  endtask

  task automatic check_cycle(input int c);
    logic [15:0] word;
    word = expect_words[c + 1];
    if (llr_valid !== word[12]) begin
      fail($sformatf("cycle %0d: llr_valid %b, expected %b", c, llr_valid, word[12]));
    end else if (word[12] && llr_data !== word[11:0]) begin
      fail($sformatf("cycle %0d, LLR pair %0d: llr_data 0x%03h, expected 0x%03h",
                     c, valid_count, llr_data, word[11:0]));
    end

    if (seen_valid && llr_valid === 1'b0 && llr_data !== held_data) begin
      fail($sformatf("cycle %0d: llr_data moved from 0x%03h to 0x%03h with llr_valid low",
                     c, held_data, llr_data));
    end
    held_data = llr_data;

    if (llr_valid === 1'b1) begin
      if (first_valid < 0) begin
        first_valid = c;
        first_data = llr_data;
        first_valid_ns = $realtime;
      end
      last_valid = c;
      last_valid_ns = $realtime;
      decisions[2 * valid_count] = !llr_data[5];
      decisions[2 * valid_count + 1] = !llr_data[11];
      if (valid_count % 64 == 0 || valid_count % 64 == 63) boundary_checks++;
      valid_count++;
      seen_valid = 1'b1;
    end
  endtask

  // Hard decisions against the transmitted bits, after the loops have locked. One
  // alignment must hold to the end, so a lost or repeated symbol shows as errors.
  localparam int LOCKED_FROM = 2400;
  localparam int ALIGN_SPAN = 512;

  task automatic check_bits(input string name);
    int symbols;
    int best_offset;
    int best_agree;
    int bit_errors;
    int checked;
    symbols = 2 * valid_count;
    if (bit_count < LOCKED_FROM + 2 * ALIGN_SPAN || symbols < LOCKED_FROM + 2 * ALIGN_SPAN) begin
      fail($sformatf("%s: %0d LLRs and %0d bits are too few for the bit check", name, symbols, bit_count));
      return;
    end

    best_offset = 0;
    best_agree = -1;
    for (int offset = -64; offset <= 256; offset++) begin
      int agree = 0;
      for (int j = LOCKED_FROM; j < LOCKED_FROM + ALIGN_SPAN; j++) begin
        if (j + offset >= 0 && j + offset < bit_count && decisions[j] == bits[j + offset + 1][0]) agree++;
      end
      if (agree > best_agree) begin
        best_agree = agree;
        best_offset = offset;
      end
    end

    bit_errors = 0;
    checked = 0;
    for (int j = LOCKED_FROM; j < symbols && j + best_offset < bit_count; j++) begin
      checked++;
      if (decisions[j] != bits[j + best_offset + 1][0]) bit_errors++;
    end
    $display("%s: %0d hard decisions from LLR %0d on, bit offset %0d, %0d errors",
             name, checked, LOCKED_FROM, best_offset, bit_errors);
    if (bit_errors != 0 || checked < 2 * ALIGN_SPAN) begin
      fail($sformatf("%s: %0d of %0d hard decisions differ from the transmitted bits", name, bit_errors, checked));
    end
  endtask

  // Starts 1 ns after a clk edge with ddc_valid low, and leaves the next line driven.
  task automatic run_stream(input int length);
    drive_line(1);
    for (int c = 0; c < length; c++) begin
      stream_cycle = c;
      @(posedge clk);
      #1;
      if (c + 2 <= cycles) drive_line(c + 2);
      else drive_idle();
      @(negedge clk);
      check_cycle(c);
    end
    stream_cycle = length;
  endtask

  function automatic int expected_pairs(input int length);
    int count = 0;
    for (int c = 0; c < length; c++) begin
      if (expect_words[c + 1][12]) count++;
    end
    return count;
  endfunction

  task automatic check_stream_end(input string name, input int length);
    if (valid_count != expected_pairs(length)) begin
      fail($sformatf("%s: %0d LLR pairs out, %0d expected", name, valid_count, expected_pairs(length)));
    end
    if (valid_count == 0) begin
      fail($sformatf("%s: no LLR pair was compared", name));
    end
    $display("%s: %0d LLR pairs compared, %0d at window positions 0 and 63",
             name, valid_count, boundary_checks);
  endtask

  always @(negedge clk) begin
    if (quiet && llr_valid !== 1'b0) begin
      fail($sformatf("llr_valid is %b during or after a core reset, before the new stream", llr_valid));
    end
  end

  // Reset and start-up
  task automatic power_up();
    // The reset pins start released and are then asserted, because in simulation a register
    // behind a stopped clock gate only takes its asynchronous reset on an edge of the reset.
    drive_idle();
    repeat (4) @(posedge apb_clk);
    #3;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #5;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    #1;
    reset_shadow();
  endtask

  // Ends 1 ns after an apb_clk edge, half a nanosecond after the release, so that the
  // next transfer has its setup phase sampled at the first edge after the reset.
  task automatic apb_reset_pulse();
    apb_align();
    #4;
    apb_rst_n = 1'b0;
    reset_shadow();
    repeat (3) @(posedge apb_clk);
    #0.5;
    apb_rst_n = 1'b1;
    #0.5;
  endtask

  function automatic real apb_phase();
    return $realtime - apb_offset - apb_period * $floor(($realtime - apb_offset) / apb_period);
  endfunction

  task automatic release_core();
    @(posedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  // From a released core: poll, idle 8 cycles, then the stream
  task automatic start_stream(input string name, input int length);
    stream_cycle = 0;
    apb_align();
    wait_cfg_valid(name);
    repeat (8) @(posedge clk);
    #1;
    clear_stream_counts();
    quiet = 1'b0;
    run_stream(length);
  endtask

  // Status against the model, read while no step can move it
  task automatic check_status(input int index, input string when);
    logic [71:0] point;
    logic [31:0] status_word;
    logic [31:0] frequency;
    logic [31:0] score;
    point = status_points[index + 1];
    apb_align();
    apb_read(STATUS, status_word);
    apb_read(FREQ, frequency);
    apb_read(LOCK_SCORE, score);
    $display("%s: STATUS 0x%01h, FREQ 0x%06h, LOCK_SCORE %0d", when, status_word[2:0], frequency[23:0], score[7:0]);
    if (status_word !== {24'h0, point[39:32]}) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", when, status_word, {24'h0, point[39:32]}));
    end
    if (frequency !== {8'h0, point[31:8]}) begin
      fail($sformatf("%s: FREQ 0x%08h, expected 0x%08h", when, frequency, {8'h0, point[31:8]}));
    end
    if (score !== {24'h0, point[7:0]}) begin
      fail($sformatf("%s: LOCK_SCORE %0d, expected %0d", when, score, point[7:0]));
    end
  endtask

  // Each pause in the stream has a point at the cycle where we read, and the reads
  // must be over before the next group is driven.
  task automatic check_status_pauses(input string name);
    for (int k = 0; k + 1 < status_count; k++) begin
      int read_cycle;
      read_cycle = int'(status_points[k + 1][71:40]);
      wait (stream_cycle >= read_cycle);
      check_status(k, $sformatf("%s, pause at cycle %0d", name, read_cycle));
      for (int c = read_cycle; c <= stream_cycle && c < cycles; c++) begin
        if (stim[c + 1][64]) begin
          fail($sformatf("%s: ddc_valid at cycle %0d, before the status reads of cycle %0d ended",
                         name, c, read_cycle));
          break;
        end
      end
    end
  endtask

  localparam real STATUS_DELAY_NS = 5000.0;

  task automatic check_status_end(input string name);
    #(STATUS_DELAY_NS);
    check_status(status_count - 1, $sformatf("%s, end of stream", name));
  endtask

  // Runs
  task automatic test_stream(input string name);
    load_case(name);
    power_up();
    configure(0);
    release_core();
    fork
      start_stream(name, cycles);
      check_status_pauses(name);
    join
    drive_idle();
    check_stream_end(name, cycles);
    if (demodulates(name)) check_bits(name);
    check_status_end(name);
  endtask

  task automatic test_workload();
    real symbols_per_clock;
    test_stream("workload");

    // Every timing slip before step LLR_LATENCY moves the first pair by one cycle.
    if (expect_first_valid < NOMINAL_FIRST_LLR - 2 || expect_first_valid > NOMINAL_FIRST_LLR + 2) begin
      fail($sformatf("workload vectors: first LLR pair at cycle %0d, more than 2 cycles from %0d",
                     expect_first_valid, NOMINAL_FIRST_LLR));
    end
    if (first_valid != expect_first_valid || first_data !== expect_words[expect_first_valid + 1][11:0]) begin
      fail($sformatf("workload: first LLR pair 0x%03h at cycle %0d, expected 0x%03h at cycle %0d",
                     first_data, first_valid, expect_words[expect_first_valid + 1][11:0], expect_first_valid));
    end

    symbols_per_clock = 2.0 * real'(valid_count) / real'(last_valid - first_valid + 1);
    $display("FIGURE symbols_per_clock %0.4f", symbols_per_clock);
    $display("FIGURE steady_start_ns %0.1f", first_valid_ns);
    $display("FIGURE steady_end_ns %0.1f", last_valid_ns);
  endtask

  task automatic test_acquire();
    logic [31:0] status_word;
    logic [31:0] score;
    logic [31:0] status_again;
    logic [31:0] score_again;
    logic [31:0] frequency;
    test_stream("acquire");

    // Lock detector after the stream, when no step moves it
    apb_align();
    apb_read(STATUS, status_word);
    apb_read(LOCK_SCORE, score);
    apb_read(FREQ, frequency);
    #5000;
    apb_align();
    apb_read(STATUS, status_again);
    apb_read(LOCK_SCORE, score_again);
    $display("acquire: lock_score %0d, locked %b, p_freq 0x%06h", score, status_word[1], frequency[23:0]);
    if (score[31:8] !== 24'h0 || frequency[31:24] !== 8'h0) begin
      fail($sformatf("acquire: unused bits set, LOCK_SCORE 0x%08h FREQ 0x%08h", score, frequency));
    end
    if (score !== score_again || status_word[1] !== status_again[1]) begin
      fail($sformatf("acquire: lock status moved without steps (%0d to %0d)", score, score_again));
    end
    if (status_word[1] !== (score[7:0] >= 8'd128)) begin
      fail($sformatf("acquire: STATUS.locked %b with lock_score %0d", status_word[1], score[7:0]));
    end

    test_timing_seed();
  endtask

  // Timed writes, {cycle[31:0], paddr[7:0], pwdata[31:0]}
  localparam int MAX_TIMED_WRITES = 8;
  localparam real LOAD_WAIT_NS = 1000.0;
  logic [71:0] timed_writes [MAX_TIMED_WRITES + 1];

  // Writes of one cycle go back to back, and the core must have loaded them before
  // the next group is driven, because the model loads them in a drained front end.
  task automatic run_timed_writes(input string name);
    string path;
    int count;
    int write_cycle;
    path = {"tests/cases/", name, ".writes.hex"};
    open_check(path);
    $readmemh(path, timed_writes);
    count = int'(timed_writes[0]);
    if (count < 1 || count > MAX_TIMED_WRITES) begin
      fail($sformatf("%s: %0d timed writes", name, count));
      finish_run();
    end

    for (int w = 1; w <= count; w++) begin
      write_cycle = int'(timed_writes[w][71:40]);
      if (w == 1 || int'(timed_writes[w - 1][71:40]) != write_cycle) begin
        wait (stream_cycle >= write_cycle);
        apb_align();
      end
      apb_write(timed_writes[w][39:32], timed_writes[w][31:0]);
      $display("%s: 0x%08h written to 0x%02h at cycle %0d", name, timed_writes[w][31:0],
               timed_writes[w][39:32], stream_cycle);
      if (w < count && int'(timed_writes[w + 1][71:40]) == write_cycle) continue;

      #(LOAD_WAIT_NS);
      for (int c = write_cycle; c <= stream_cycle && c < cycles; c++) begin
        if (stim[c + 1][64]) begin
          fail($sformatf("%s: ddc_valid at cycle %0d, before the writes of cycle %0d were loaded",
                         name, c, write_cycle));
          break;
        end
      end
    end
  endtask

  // Both loops learn from power-up. In the pause CTRL turns the timing loop off and
  // TIMING_SEED sets tau, and t_freq must keep the learned rate, so the filter goes
  // on slipping with the transmitter and every decision stays right.
  task automatic test_timing_seed();
    load_case("timing_seed");
    power_up();
    configure(0);
    release_core();

    // The acquire stream left stream_cycle at its end, which would release the writes at once.
    stream_cycle = -1;
    fork
      start_stream("timing_seed", cycles);
      begin
        run_timed_writes("timing_seed");
        check_status_pauses("timing_seed");
      end
    join
    drive_idle();
    check_stream_end("timing_seed", cycles);
    check_bits("timing_seed");
    check_status_end("timing_seed");
  endtask

  // Distinct nonzero FREQ_SEED values for the reset sweeps
  function automatic logic [31:0] sweep_seed(input int index);
    return {8'h0, 24'(24'h80_0123 + 24'h0B_3D07 * index)};
  endfunction

  // Core reset across the status transfer
  localparam int STATUS_SWEEP_STEPS = 24;
  localparam real STATUS_SWEEP_STEP_NS = 7.3;
  localparam real STATUS_SWEEP_RESET_NS = 70.0;
  localparam int STATUS_SWEEP_READS = 30;

  // A register goes from its earlier value to the reset value and on to its later value
  // after the restart, never back. A read taken wholly inside the reset must give the
  // reset value. Stage 0 is earlier, 1 reset and 2 later.
  task automatic read_across_reset(input logic [7:0] address, input logic [31:0] earlier, input logic [31:0] later,
                                   input real reset_at, input real release_at, input string when,
                                   inout int stage, inout int inside_count);
    logic [31:0] value;
    real setup_at;
    bit in_reset;
    string name;
    name = address == STATUS ? "STATUS" : "FREQ";
    setup_at = $realtime + apb_period - 1.0;
    apb_read(address, value);
    in_reset = setup_at > reset_at && setup_at + apb_period < release_at;
    if (in_reset) inside_count++;

    if (in_reset && value !== 32'h0) begin
      fail($sformatf("%s: %s 0x%08h in a read inside the reset", when, name, value));
    end else if (value === 32'h0) begin
      if (stage == 2) fail($sformatf("%s: %s back to 0 after 0x%08h", when, name, later));
      stage = 1;
    end else if (value === later && (stage != 0 || later !== earlier)) begin
      stage = 2;
    end else if (value === earlier && stage != 0) begin
      fail($sformatf("%s: %s back to 0x%08h from before the reset", when, name, value));
    end else if (value !== earlier) begin
      fail($sformatf("%s: %s 0x%08h, expected 0, 0x%08h before or 0x%08h after", when, name, value, earlier, later));
    end
  endtask

  // CTRL keeps the phase loop on, so each new FREQ_SEED waits for the first transfer after
  // the core reset, and FREQ tells the values before and after the reset apart.
  task automatic sweep_status_reset(input real first_offset);
    logic [31:0] status_before;
    logic [31:0] frequency_before;
    logic [31:0] seed;
    string when;
    real offset;
    real reset_at;
    real release_at;
    int status_stage;
    int frequency_stage;
    int inside_count;
    int settled_reads;

    status_before = {24'h0, status_points[status_count][39:32]};
    frequency_before = {8'h0, status_points[status_count][31:8]};
    inside_count = 0;
    quiet = 1'b1;
    for (int n = 0; n < STATUS_SWEEP_STEPS; n++) begin
      offset = first_offset + STATUS_SWEEP_STEP_NS * n;
      when = $sformatf("core reset %0.2f ns after an apb_clk edge", offset);
      seed = sweep_seed(n);
      apb_align();
      apb_write(FREQ_SEED, seed);
      #300;
      apb_align();
      reset_at = $realtime - 1.0 + offset;
      release_at = reset_at + STATUS_SWEEP_RESET_NS;
      status_stage = 0;
      frequency_stage = 0;
      settled_reads = 0;
      fork
        begin
          #(offset - 1.0);
          rst_n = 1'b0;
          #(STATUS_SWEEP_RESET_NS);
          rst_n = 1'b1;
        end
        for (int read = 0; read < STATUS_SWEEP_READS && settled_reads < 3; read++) begin
          read_across_reset(STATUS, status_before, 32'h1, reset_at, release_at, when, status_stage, inside_count);
          read_across_reset(FREQ, frequency_before, seed, reset_at, release_at, when, frequency_stage, inside_count);
          if (status_stage == 2 && frequency_stage == 2) settled_reads++;
        end
      join
      if (settled_reads == 0) begin
        fail($sformatf("%s: STATUS and FREQ not back %0.1f ns after the release", when, $realtime - release_at));
      end
      status_before = 32'h1;
      frequency_before = seed;
    end
    $display("status sweep, core reset %0.2f to %0.2f ns after an apb_clk edge: %0d reads inside the reset",
             first_offset, offset, inside_count);
  endtask

  task automatic test_core_reset(input int requested);
    int reset_cycle;
    bit traffic_stop;
    load_case("restart");
    power_up();
    configure(requested);
    $display("core_reset: %0d configuration writes before the reset", config_writes);
    release_core();

    // Reset in mid-traffic, once LLRs flow
    reset_cycle = expect_first_valid + 200 < cycles ? expect_first_valid + 200 : cycles;
    start_stream("restart", reset_cycle);
    if (valid_count != expected_pairs(reset_cycle) || valid_count == 0) begin
      fail($sformatf("core_reset: %0d LLR pairs before the reset, %0d expected", valid_count,
                     expected_pairs(reset_cycle)));
    end
    #1;
    rst_n = 1'b0;
    quiet = 1'b1;
    traffic_stop = 1'b0;

    fork
      begin
        while (!traffic_stop) begin
          @(posedge clk);
          #1;
          if (!traffic_stop) begin
            ddc_valid = 1'b1;
            ddc_data = {$urandom, $urandom};
          end
        end
      end
      begin
        apb_align();
        repeat (10) @(posedge apb_clk);
        #1;
        apb_read_check(STATUS, STATUS_DEFAULT, "core in reset");
        apb_read_check(FREQ, FREQ_DEFAULT, "core in reset");
        apb_read_check(LOCK_SCORE, LOCK_SCORE_DEFAULT, "core in reset");
        check_config("core in reset");

        // Release 2 ns after a clk edge and at least 5 ns before an apb_clk edge, and
        // start a read at once, so that its setup phase is sampled at the first
        // apb_clk edge after the reset. Samples go on for four edges after the
        // release, which covers the first cycle after the reset synchronizer, and
        // all of them must be dropped because no configuration can arrive that soon.
        do begin
          @(posedge clk);
          #2;
        end while (apb_phase() < 1.0 || apb_phase() > 15.0);
        rst_n = 1'b1;
        fork
          begin
            repeat (4) @(posedge clk);
            #2;
            traffic_stop = 1'b1;
            drive_idle();
          end
          apb_read_check(CTRL, shadow[index_of(CTRL)], "access in the first cycle after the core reset");
        join
      end
    join

    start_stream("restart", cycles);
    drive_idle();
    check_stream_end("restart after the core reset", cycles);
    check_config("after the core reset");
    check_status_end("restart after the core reset");

    // The two runs interleave their offsets.
    sweep_status_reset(requested % 2 == 0 ? 1.4 + STATUS_SWEEP_STEP_NS / 2.0 : 1.4);
  endtask

  task automatic check_wait_states(input int want, input string when);
    $display("%s: %0d wait states", when, wait_states);
    if (wait_states != want) begin
      fail($sformatf("%s: %0d wait states, expected %0d", when, wait_states, want));
    end
  endtask

  // Starts 1 ns after an apb_clk edge. apb_rst_n asserts 3 ns after penable rises.
  task automatic apb_write_across_reset(input logic [7:0] address, input logic [31:0] data);
    fork
      apb_write(address, data);
      begin
        @(posedge apb_clk);
        #4;
        apb_rst_n = 1'b0;
        reset_shadow();
        repeat (3) @(posedge apb_clk);
        #0.5;
        apb_rst_n = 1'b1;
      end
    join
  endtask

  task automatic check_frequency(input logic [31:0] want, input string when);
    logic [31:0] status_word;
    logic [31:0] frequency;
    #(STATUS_DELAY_NS);
    apb_align();
    apb_read(STATUS, status_word);
    apb_read(FREQ, frequency);
    $display("%s: STATUS 0x%01h, FREQ 0x%06h", when, status_word[2:0], frequency[23:0]);
    if (status_word[0] !== 1'b1 || frequency !== want) begin
      fail($sformatf("%s: STATUS 0x%08h, FREQ 0x%08h, expected cfg_valid and FREQ 0x%08h",
                     when, status_word, frequency, want));
    end
  endtask

  // APB reset across a configuration transfer
  localparam int CONFIG_SWEEP_STEPS = 48;
  localparam real CONFIG_SWEEP_STEP_NS = 2.5;
  localparam real CONFIG_SWEEP_RESET_NS = 25.0;
  localparam real CONFIG_SWEEP_WAIT_NS = 500.0;
  localparam logic [31:0] CONFIG_SWEEP_FIRST = 32'h005A_5A5A;

  task automatic read_frequency(output logic [31:0] frequency);
    logic [31:0] status_word;
    #(CONFIG_SWEEP_WAIT_NS);
    apb_align();
    apb_read(STATUS, status_word);
    apb_read(FREQ, frequency);
    if (status_word[0] !== 1'b1) begin
      fail($sformatf("configuration sweep: STATUS 0x%08h without cfg_valid", status_word));
    end
  endtask

  // The phase loop is off, so every FREQ_SEED that the core loads shows in FREQ. The
  // rewrite after each reset includes CTRL, so that a link that sends every register
  // passes too and only a corrupt or lost load fails.
  task automatic sweep_config_reset(input real first_offset);
    logic [31:0] previous;
    logic [31:0] next;
    logic [31:0] frequency;
    string outcomes;
    int new_count;
    int previous_count;
    real offset;

    apb_align();
    apb_write(CTRL, 32'h0);
    apb_write(FREQ_SEED, CONFIG_SWEEP_FIRST);
    read_frequency(frequency);
    if (frequency !== CONFIG_SWEEP_FIRST) begin
      fail($sformatf("configuration sweep: FREQ 0x%08h before the sweep, expected 0x%08h",
                     frequency, CONFIG_SWEEP_FIRST));
    end

    previous = CONFIG_SWEEP_FIRST;
    outcomes = "";
    new_count = 0;
    previous_count = 0;
    for (int n = 0; n < CONFIG_SWEEP_STEPS; n++) begin
      offset = first_offset + CONFIG_SWEEP_STEP_NS * n;
      next = sweep_seed(n);
      apb_align();
      fork
        apb_write(FREQ_SEED, next);
        begin
          @(posedge apb_clk);
          #(offset);
          apb_rst_n = 1'b0;
          #(CONFIG_SWEEP_RESET_NS);
          apb_rst_n = 1'b1;
        end
      join

      read_frequency(frequency);
      if (frequency === next) begin
        outcomes = {outcomes, "N"};
        new_count++;
      end else if (frequency === previous) begin
        outcomes = {outcomes, "P"};
        previous_count++;
      end else begin
        outcomes = {outcomes, "X"};
        fail($sformatf("APB reset %0.2f ns into the FREQ_SEED write: FREQ 0x%08h, expected 0x%08h or 0x%08h",
                       offset, frequency, previous, next));
      end

      apb_write(CTRL, 32'h0);
      apb_write(FREQ_SEED, next);
      read_frequency(frequency);
      if (frequency !== next) begin
        fail($sformatf("rewrite after the APB reset at %0.2f ns: FREQ 0x%08h, expected 0x%08h",
                       offset, frequency, next));
      end
      previous = next;
    end

    // Early resets hold the write or lose it, late ones come after the load, so both
    // outcomes must have been seen.
    $display("configuration sweep, APB reset %0.2f to %0.2f ns after the setup edge: %s",
             first_offset, offset, outcomes);
    if (new_count == 0 || previous_count == 0) begin
      fail($sformatf("configuration sweep: %0d new and %0d previous values, expected both",
                     new_count, previous_count));
    end
  endtask

  task automatic test_apb_reset(input int requested);
    int reset_cycle;
    int restore_cycle;
    logic [31:0] phase_gain;
    logic [31:0] final_frequency;
    load_case("restart");
    power_up();
    configure(requested);
    $display("apb_reset: %0d configuration writes before the reset", config_writes);
    release_core();

    // A core that took the APB defaults after the reset would scale every LLR differently.
    if (shadow[index_of(CTRL)] === CONFIG_DEFAULT[index_of(CTRL)]) begin
      fail("apb_reset: restart writes the CTRL default, so a reload of the defaults cannot be seen");
    end

    // Reset in mid-traffic, then PHASE_GAIN restored alone
    reset_cycle = expect_first_valid + 100 < cycles ? expect_first_valid + 100 : cycles / 2;
    phase_gain = shadow[index_of(PHASE_GAIN)];
    fork
      start_stream("restart", cycles);
      begin
        wait (stream_cycle >= reset_cycle);
        apb_reset_pulse();
        apb_read_check(CTRL, CONFIG_DEFAULT[0], "first access after the APB reset");
        check_wait_states(2, "first access after the APB reset");
        check_config("after the APB reset");
        wait_cfg_valid("after the APB reset");

        apb_write(PHASE_GAIN, phase_gain);
        restore_cycle = stream_cycle;
        check_config("PHASE_GAIN restored after the APB reset");
        $display("apb_reset: PHASE_GAIN restored at cycle %0d", restore_cycle);
        if (restore_cycle + LLR_LATENCY + 200 > cycles) begin
          fail($sformatf("apb_reset: PHASE_GAIN restored at cycle %0d, too late to see in the stream",
                         restore_cycle));
        end
      end
    join
    drive_idle();
    check_stream_end("restart across the APB reset", cycles);
    check_status_end("restart across the APB reset");

    // After a second reset, CTRL turns both loops off and then each seed reaches only its
    // own NCO. FREQ_SEED reads its default on APB, so a link that loaded every seed of a
    // disabled loop would show 0 in FREQ.
    final_frequency = {8'h0, status_points[status_count][31:8]};
    if (final_frequency === 32'h0) begin
      fail("apb_reset: p_freq ends at 0, so a seed load cannot be seen");
    end
    apb_reset_pulse();
    apb_write(CTRL, 32'h0);
    check_wait_states(2, "write in the first cycle after the APB reset");
    check_config("CTRL write in the first cycle after the APB reset");
    check_frequency(final_frequency, "apb_reset: both loops off");
    apb_write(TIMING_SEED, 32'h0000_2468);
    check_frequency(final_frequency, "apb_reset: TIMING_SEED written");
    apb_write(FREQ_SEED, 32'h00C0_FFEE);
    check_frequency(32'h00C0_FFEE, "apb_reset: FREQ_SEED written");

    // First-cycle write with no traffic
    apb_reset_pulse();
    apb_write(PHASE_SEED, 32'h0000_5A3C);
    check_wait_states(2, "write in the first cycle after the APB reset, no traffic");
    check_config("write in the first cycle after the APB reset");

    // Write in flight at the assertion
    apb_align();
    apb_write_across_reset(TIMING_SEED, 32'h0000_C35A);
    $display("write across the APB reset: %0d wait states", wait_states);
    check_config("write across the APB reset");

    // The two runs interleave their offsets.
    sweep_config_reset(requested % 2 == 0 ? 1.2 + CONFIG_SWEEP_STEP_NS / 2.0 : 1.2);
  endtask

  // Test mode with scan_en low. The reset synchronizers are bypassed, so an access right
  // after an APB reset has no wait states, and a core reset shorter than a clk period
  // must still clear the whole core.
  task automatic test_test_mode();
    int reset_cycle;
    bit traffic_stop;
    test_mode = 1'b1;
    apb_sync_edges = 0;
    load_case("limits");
    power_up();
    apb_reset_pulse();
    apb_read_check(CTRL, CONFIG_DEFAULT[0], "first access after the APB reset in test mode");
    check_wait_states(0, "first access after the APB reset in test mode");
    configure(0);
    release_core();

    reset_cycle = cycles / 2;
    fork
      start_stream("limits", cycles);
      begin
        wait (stream_cycle >= reset_cycle);
        apb_reset_pulse();
        apb_read_check(CTRL, CONFIG_DEFAULT[0], "access after a mid-stream APB reset in test mode");
        check_wait_states(0, "access after a mid-stream APB reset in test mode");
        check_config("after the APB reset in test mode");
        wait_cfg_valid("after the APB reset in test mode");
        if (stream_cycle >= cycles) begin
          fail("test_mode: stream ended before the checks after the APB reset");
        end
      end
    join
    drive_idle();
    check_stream_end("limits in test mode", cycles);
    check_status_end("limits in test mode");

    // Short core reset in traffic, while a configuration transfer is in flight
    load_case("restart");
    configure(0);
    apb_align();
    wait_cfg_valid("restart configuration in test mode");
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) begin
          @(posedge clk);
          #1;
          if (!traffic_stop) begin
            ddc_valid = 1'b1;
            ddc_data = {$urandom, $urandom};
          end
        end
      end
      begin
        repeat (20) @(posedge clk);
        apb_align();
        apb_write(LOCK_THRESHOLD, shadow[index_of(LOCK_THRESHOLD)]);

        // The transfer starts at the next apb_clk edge. The pulse sits between the first
        // two clk edges after it, so it cuts the request inside the core's synchronizer.
        @(posedge apb_clk);
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        quiet = 1'b1;
        #3;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #2;
        traffic_stop = 1'b1;
        drive_idle();
      end
    join

    start_stream("restart", cycles);
    drive_idle();
    check_stream_end("restart after a short core reset in test mode", cycles);
    check_config("after the short core reset");
    check_status_end("restart after a short core reset in test mode");
  endtask

  task automatic test_registers();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [7:0] bad_addresses [12] = '{8'h1C, 8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC,
                                       8'h01, 8'h02, 8'h03, 8'h05, 8'h22, 8'h29};
    logic [31:0] right_ctrl;
    logic [31:0] right_gain;
    logic [31:0] right_threshold;
    int length;

    load_case("workload");
    power_up();

    // Reset values, core in reset
    check_config("reset value");
    apb_read_check(STATUS, STATUS_DEFAULT, "reset value");
    apb_read_check(FREQ, FREQ_DEFAULT, "reset value");
    apb_read_check(LOCK_SCORE, LOCK_SCORE_DEFAULT, "reset value");

    // Write and read back
    foreach (patterns[p]) begin
      for (int i = 0; i < CONFIG_REGISTERS; i++) begin
        apb_write(8'(4 * i), patterns[p] ^ 32'(i));
      end
      check_config($sformatf("read-back of 0x%08h", patterns[p]));
    end
    apb_write(CTRL, 32'h0000_0100);
    apb_read_check(CTRL, 32'h0, "reserved CTRL bit 8");

    // Read-only registers
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(FREQ, 32'hFFFF_FFFF);
    apb_write(LOCK_SCORE, 32'hFFFF_FFFF);
    apb_read_check(STATUS, STATUS_DEFAULT, "STATUS after a write");
    apb_read_check(FREQ, FREQ_DEFAULT, "FREQ after a write");
    apb_read_check(LOCK_SCORE, LOCK_SCORE_DEFAULT, "LOCK_SCORE after a write");

    // Unmapped and misaligned addresses
    foreach (bad_addresses[a]) begin
      apb_bad_access(1'b0, bad_addresses[a]);
      apb_bad_access(1'b1, bad_addresses[a]);
    end
    check_config("after writes to unmapped and misaligned addresses");

    // Case configuration from the defaults, during the core reset
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      apb_write(8'(4 * i), CONFIG_DEFAULT[i]);
    end
    configure(0);
    right_ctrl = shadow[index_of(CTRL)];
    right_gain = shadow[index_of(PHASE_GAIN)];
    right_threshold = shadow[index_of(LOCK_THRESHOLD)];

    // The core starts with a wrong llr_shift, so only a later transfer can put it right.
    apb_write(CTRL, right_ctrl ^ 32'h0000_0020);
    check_config("configuration before the core starts");
    release_core();
    apb_align();
    wait_cfg_valid("registers");
    apb_read_check(FREQ, {8'h0, shadow[index_of(FREQ_SEED)][23:0]}, "FREQ after the seed load");

    // Back-to-back writes while the crossing is busy. The last values must reach the
    // core, and a wrong llr_shift would scale every LLR of the stream below.
    apb_write(CTRL, right_ctrl ^ 32'h0000_0020);
    apb_write(LOCK_THRESHOLD, right_threshold ^ 32'h0000_0001);
    apb_write(PHASE_GAIN, right_gain ^ 32'h0000_0101);
    apb_write(CTRL, right_ctrl);
    apb_write(PHASE_GAIN, right_gain);
    apb_write(LOCK_THRESHOLD, right_threshold);
    check_config("after back-to-back writes");
    #2000;

    length = expect_first_valid + 1000 < cycles ? expect_first_valid + 1000 : cycles;
    start_stream("workload", length);
    drive_idle();
    check_stream_end("workload after back-to-back writes", length);

    if (slow_period > 0.0) test_slow_clock();
  endtask

  // Core restarted with clk slower than apb_clk. A request or acknowledge that is high for
  // only one apb_clk cycle can then fall between two clk edges, and the transfer is lost.
  localparam int SLOW_WRITES = 8;

  task automatic test_slow_clock();
    logic [31:0] seed;
    if (slow_period <= apb_period) begin
      fail($sformatf("slow clk: %0.3f ns is not slower than apb_clk", slow_period));
      finish_run();
    end

    // The period is changed 1 ns after a falling edge, clear of the clock process, and the
    // first slow cycle starts at the next rising edge.
    apb_align();
    rst_n = 1'b0;
    quiet = 1'b1;
    @(negedge clk);
    #1;
    clk_period = slow_period;

    // Both loops off from the first transfer, so FREQ shows every FREQ_SEED load
    apb_write(CTRL, 32'h0);
    apb_write(FREQ_SEED, sweep_seed(SLOW_WRITES));
    release_core();
    apb_align();
    wait_cfg_valid("slow clk");
    check_frequency(shadow[index_of(FREQ_SEED)], "slow clk, restart");

    // Every other write waits one more apb_clk cycle, so the transfers start at both
    // phases of apb_clk against the slow clk.
    for (int n = 0; n < SLOW_WRITES; n++) begin
      seed = sweep_seed(n);
      apb_align();
      if (n % 2 == 1) apb_align();
      apb_write(FREQ_SEED, seed);
      check_frequency(seed, $sformatf("slow clk, FREQ_SEED write %0d", n));
    end
  endtask

  initial begin
    string test;
    int requested_writes;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("writes=%d", requested_writes)) requested_writes = 0;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("slow_period_ns=%f", slow_period));
    if (slow_period > 0.0 && test != "registers") begin
      fail($sformatf("+slow_period_ns applies to the registers test, not %s", test));
      finish_run();
    end

    fork
      begin
        #1ms;
        fail($sformatf("watchdog: %s still running after 1 ms", test));
        finish_run();
      end
    join_none

    case (test)
      "workload": test_workload();
      "gaps", "rate_slow", "rate_fast", "weak": test_stream(test);
      "acquire": test_acquire();
      "core_reset": test_core_reset(requested_writes);
      "apb_reset": test_apb_reset(requested_writes);
      "registers": test_registers();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
