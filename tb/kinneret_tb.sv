// ============================================================================
// kinneret_tb.sv  Self-checking top-level testbench of kinneret_chip
// ============================================================================

`default_nettype none

module kinneret_tb;

  // ==========================================================================
  // Map and sizes
  // ==========================================================================
  localparam int          CHANNELS       = 48;
  localparam logic [31:0] ID_VALUE       = 32'h4B4E_0001;
  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CONTROL      = 16'h0001;
  localparam logic [15:0] A_STATUS       = 16'h0002;
  localparam logic [15:0] A_IRQ_ENABLE   = 16'h0003;
  localparam logic [15:0] A_IRQ_STATUS   = 16'h0004;
  localparam logic [15:0] A_SNAP_COUNT   = 16'h0005;
  localparam logic [15:0] A_TM_IN_WINDOW = 16'h0006;
  localparam logic [15:0] A_TM_OUT_MATCH = 16'h0007;
  localparam logic [15:0] A_WINDOW       = 16'h0008;
  localparam logic [15:0] A_VISIT_COUNT  = 16'h0009;
  localparam logic [15:0] A_CODE_LENGTH  = 16'h0010;
  localparam logic [15:0] A_PENDING0     = 16'h0020;
  localparam logic [15:0] A_OVERRUN0     = 16'h0022;
  localparam logic [15:0] A_CONFIG       = 16'h0040;
  localparam logic [15:0] A_CODE         = 16'h1000;
  localparam logic [15:0] A_DUMP         = 16'h2000;
  localparam logic [15:0] A_STATE        = 16'h4000;
  localparam logic [15:0] A_SNAP         = 16'h6000;

  localparam int FE_MAX    = 1 << 20;
  localparam int SETUP_MAX = 1 << 14;
  localparam int REC_MAX   = 1 << 18;
  localparam int SNAP_MAX  = 1 << 16;
  localparam int DUMPS_MAX = 1024;

  // Host-owned bits of W0, W1 and W2, and the defined bits of every word
  localparam logic [95:0] HOST_W0 = 96'h0000_0000_07F0_0000_0000_0000_0000_0000;
  localparam logic [95:0] USED_W0 = 96'h0000_0000_07FF_FFFF_FFFF_FFFF_FFFF_FFFF;
  localparam logic [95:0] USED_W1 = 96'h0000_0000_000F_FFFF_FFFF_FFFF_FFFF_FFFF;
  localparam logic [95:0] HOST_W2 = 96'h0000_0000_0000_0000_0000_0FFF;
  localparam logic [95:0] USED_W2 = 96'h0000_0000_0000_0000_00FF_0FFF;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       clk       = 1'b0;
  logic       rst_n     = 1'b0;
  logic       fe0_clk   = 1'b0;
  logic [1:0] fe0_i     = 2'b00;
  logic [1:0] fe0_q     = 2'b00;
  logic       fe1_clk   = 1'b0;
  logic [1:0] fe1_i     = 2'b00;
  logic [1:0] fe1_q     = 2'b00;
  logic       spi_sclk  = 1'b0;
  logic       spi_csn   = 1'b1;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        err;
  logic       tm_in     = 1'b0;
  wire        tm_out;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [3:0] scan_in   = 4'h0;
  wire  [3:0] scan_out;

  kinneret_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe0_clk   (fe0_clk),
    .fe0_i     (fe0_i),
    .fe0_q     (fe0_q),
    .fe1_clk   (fe1_clk),
    .fe1_i     (fe1_i),
    .fe1_q     (fe1_q),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .err       (err),
    .tm_in     (tm_in),
    .tm_out    (tm_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string   test_name      = "";
  real     clk_period     = 8.51;
  real     spi_period     = 40.0;
  real     watchdog_ns    = 1.0e6;
  realtime test_start     = 0.0;
  int      seed           = 1;
  longint  cycle          = 0;
  int      failures       = 0;

  // The process stops here, so that nothing after a failure can still pass
  task automatic fail(input string reason);
    failures = failures + 1;
    if (failures == 1) $display("BENCH FAIL %s (at %0.1f ns, test %s)", reason, $realtime, test_name);
    $finish;
    forever #(1.0e9);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    forever begin
      #(10000.0);
      if ($realtime - test_start > watchdog_ns) fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    end
  end

  // ==========================================================================
  // Pin monitors
  // ==========================================================================
  bit      check_on       = 1'b0;
  bit      err_flag       = 1'b0;
  int      err_cycles     = 0;
  bit      err_allowed    = 1'b0;
  bit      tm_out_allowed = 1'b0;
  bit      irq_low        = 1'b1;
  realtime csn_rise_time  = 0.0;
  int      tm_high        = 0;
  int      tm_pulses      = 0;
  realtime tm_rise_time   = 0.0;
  bit      tm_cut         = 1'b0;

  always @(negedge clk) begin
    if (check_on) begin
      if (!test_mode && scan_out !== 4'h0)
        fail($sformatf("scan_out %h with test_mode and scan_en low", scan_out));
      if (!err_allowed && err !== 1'b0) begin
        if (err_cycles == 0) err_flag = 1'b1;
        err_cycles = err_cycles + 1;
        if (err_cycles > 40000) fail("err high with no overrun expected");
      end else begin
        err_cycles = 0;
      end
      if (!tm_out_allowed && tm_out !== 1'b0)
        fail("tm_out high with no TM_OUT_MATCH pulse expected");
      if (irq_low && irq !== 1'b0)
        fail("irq high with no enabled event expected");
      if (spi_csn && ($realtime - csn_rise_time) > 20.0 && spi_miso !== 1'b0)
        fail("spi_miso not 0 while spi_csn is high");
    end
  end

  // tm_out pulse width, counted on falling clk edges
  always @(negedge clk) begin
    if (!rst_n) tm_cut <= 1'b1;
    if (tm_out === 1'b1) begin
      if (tm_high == 0) begin
        tm_rise_time = $realtime;
        tm_pulses    = tm_pulses + 1;
      end
      tm_high = tm_high + 1;
      if (tm_high > 8 && check_on) fail("tm_out high for more than 8 core cycles");
    end else begin
      if (tm_high != 0 && tm_high != 8 && check_on && !tm_cut)
        fail($sformatf("tm_out pulse of %0d core cycles, 8 expected", tm_high));
      tm_high = 0;
      tm_cut  = 1'b0;
    end
  end

  // Scan inputs move freely, since nothing may depend on them in functional mode
  bit scan_hold = 1'b0;

  initial begin
    forever begin
      #(97.0);
      if (!scan_hold) scan_in = 4'($urandom);
    end
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  bit clk_stop = 1'b0;

  // A stopped clock is held low
  task automatic core_clock();
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_stop) clk = ~clk;
    end
  endtask

  // The SPI flops are cleared only by a reset edge, so the first call gives rst_n a falling
  // edge and spi_csn a rising edge after time zero. A derived reset flop that starts at 0
  // would never fall, and the front-end flops behind it would keep their start values with
  // their clocks stopped, so test_mode is held high across that edge, which makes every
  // derived reset rst_n itself. No clock edge falls inside it.
  task automatic chip_reset(input real low_ns);
    if ($realtime == 0.0) begin
      rst_n     = 1'b1;
      spi_csn   = 1'b0;
      test_mode = 1'b1;
      #(1.0);
      spi_csn = 1'b1;
      rst_n   = 1'b0;
      #(1.0);
      test_mode = 1'b0;
    end
    spi_csn = 1'b1;
    rst_n   = 1'b0;
    #(20.0);
    check_on = 1'b1;
    #(low_ns - 20.0);
    rst_n = 1'b1;
    shadow_reset();
    foreach (cfg_init[c]) cfg_init[c] = 2'b00;
  endtask

  // ==========================================================================
  // Front-end drivers
  // ==========================================================================
  logic [3:0] fe0_mem [0:FE_MAX-1];
  logic [3:0] fe1_mem [0:FE_MAX-1];
  real        fe_period  [2];
  real        fe_delay   [2];
  bit         fe_run     [2];
  int         fe_mode    [2];
  int         fe_count   [2];
  int         fe_total   [2];
  int         fe_limit   [2];
  int         fe_case_n  [2];
  realtime    fe_edge_time [2];
  bit         fe_active  [2];
  // Case streams and FE_SELECT bits exchanged between the front-ends
  bit         fe_swap = 1'b0;
  // The front-end reset is released on fe*_clk, which the RTL does on the second edge, so the bench
  // gives two edges before sample 0 whenever a front-end starts from a stopped clock.
  int         fe_lead = 2;

  localparam int FE_CASE   = 0;
  localparam int FE_RANDOM = 1;
  localparam int FE_ZERO   = 2;

  task automatic fe_drive(input int f);
    logic [3:0] sample;
    forever begin
      wait (fe_run[f]);
      fe_active[f] = 1'b1;
      if (fe_delay[f] > 0.0) #(fe_delay[f]);
      for (int k = 0; k < fe_lead; k++) begin
        #(fe_period[f] / 2.0);
        if (f == 0) fe0_clk = 1'b1;
        else        fe1_clk = 1'b1;
        #(fe_period[f] / 2.0);
        if (f == 0) fe0_clk = 1'b0;
        else        fe1_clk = 1'b0;
      end
      while (fe_run[f]) begin
        if (fe_mode[f] == FE_CASE)
          sample = (fe_count[f] < fe_case_n[f]) ? (((f == 0) != fe_swap) ? fe0_mem[fe_count[f]] : fe1_mem[fe_count[f]]) : 4'h0;
        else if (fe_mode[f] == FE_RANDOM)
          sample = 4'($urandom);
        else
          sample = 4'h0;
        if (f == 0) {fe0_i, fe0_q} = sample;
        else        {fe1_i, fe1_q} = sample;
        #(fe_period[f] / 2.0);
        if (f == 0) fe0_clk = 1'b1;
        else        fe1_clk = 1'b1;
        fe_count[f]     = fe_count[f] + 1;
        fe_total[f]     = fe_total[f] + 1;
        fe_edge_time[f] = $realtime;
        #(fe_period[f] / 2.0);
        if (f == 0) fe0_clk = 1'b0;
        else        fe1_clk = 1'b0;
        if (fe_limit[f] > 0 && fe_count[f] >= fe_limit[f]) fe_run[f] = 1'b0;
      end
      fe_active[f] = 1'b0;
    end
  endtask

  // Start both front-ends, fe1 offset in phase from fe0
  task automatic fe_start(input int mode, input int limit0, input int limit1, input real offset);
    for (int f = 0; f < 2; f++) begin
      fe_mode[f]  = mode;
      fe_count[f] = 0;
    end
    fe_limit[0] = limit0;
    fe_limit[1] = limit1;
    fe_delay[0] = 0.0;
    fe_delay[1] = offset;
    fe_run[0]   = (limit0 >= 0);
    fe_run[1]   = (limit1 >= 0);
  endtask

  task automatic fe_stop();
    fe_run[0] = 1'b0;
    fe_run[1] = 1'b0;
    wait (!fe_active[0] && !fe_active[1]);
  endtask

  task automatic fe_wait_count(input int f, input int n);
    while (fe_count[f] < n) begin
      if (f == 0) @(posedge fe0_clk);
      else        @(posedge fe1_clk);
    end
  endtask

  // ==========================================================================
  // SPI master
  // ==========================================================================
  logic [31:0] wbuf [0:1023];
  logic [31:0] rbuf [0:1023];
  realtime     frame_start  = 0.0;
  real         bus_time     = 0.0;

  task automatic spi_gap();
    realtime ready;
    ready = csn_rise_time + 100.0;
    if ($realtime < ready) #(ready - $realtime);
  endtask

  task automatic spi_begin();
    spi_gap();
    spi_csn     = 1'b0;
    frame_start = $realtime;
  endtask

  task automatic spi_end();
    #(10.0);
    spi_csn       = 1'b1;
    spi_mosi      = 1'b0;
    csn_rise_time = $realtime;
    bus_time      = bus_time + ($realtime - frame_start);
  endtask

  // Shift n bits out and in, MSB first; quiet bits must see spi_miso at 0
  task automatic spi_shift(input logic [31:0] out, input int n, input bit quiet, output logic [31:0] in);
    in = '0;
    for (int i = n - 1; i >= 0; i--) begin
      spi_mosi = out[i];
      #(spi_period / 2.0);
      if (quiet && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b before read data is shifted out", spi_miso));
      in       = {in[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(spi_period / 2.0);
      spi_sclk = 1'b0;
    end
  endtask

  // Write and read frames run in one process, so that a call site holds a request and
  // no copy of the shifting loops, which keeps the compiled bench small
  localparam int FRAME_WRITE = 0;
  localparam int FRAME_READ  = 1;

  int          frame_kind    = FRAME_WRITE;
  logic [15:0] frame_address = 16'h0;
  int          frame_words   = 0;
  event        frame_go;
  event        frame_done;

  initial begin
    logic [31:0] unused;
    forever begin
      @(frame_go);
      spi_begin();
      spi_shift(frame_kind == FRAME_WRITE ? 32'h02 : 32'h03, 8, 1'b1, unused);
      spi_shift({16'h0, frame_address}, 16, 1'b1, unused);
      if (frame_kind == FRAME_WRITE) begin
        for (int w = 0; w < frame_words; w++) spi_shift(wbuf[w], 32, 1'b1, unused);
      end else begin
        spi_shift($urandom, 8, 1'b1, unused);
        for (int w = 0; w < frame_words; w++) spi_shift($urandom, 32, 1'b0, rbuf[w]);
      end
      spi_end();
      ->frame_done;
    end
  end

  task automatic spi_frame(input int kind, input logic [15:0] addr, input int n);
    frame_kind    = kind;
    frame_address = addr;
    frame_words   = n;
    ->frame_go;
    @(frame_done);
  endtask

  task automatic spi_write(input logic [15:0] addr, input int n);
    spi_frame(FRAME_WRITE, addr, n);
  endtask

  task automatic spi_read(input logic [15:0] addr, input int n);
    spi_frame(FRAME_READ, addr, n);
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    wbuf[0] = data;
    spi_write(addr, 1);
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    spi_read(addr, 1);
    data = rbuf[0];
  endtask

  task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s read %h, expected %h", what, got, want));
  endtask

  task automatic rd_expect(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    rd(addr, got);
    expect_word($sformatf("%s (0x%h)", what, addr), got, want);
  endtask

  // Posted writes are carried out within 24 core cycles
  task automatic settle();
    wait_cycles(30);
  endtask

  // ==========================================================================
  // Shadow of host-visible state
  // ==========================================================================
  logic [11:0] len_reg   [16];
  logic [2:0]  irq_en;
  logic [95:0] st_init   [CHANNELS][8];
  logic [1:0]  cfg_init  [CHANNELS];
  logic [31:0] code_init [0:2047];
  bit          code_set  [0:2047];
  int          snap_done = 0;

  task automatic shadow_reset();
    for (int n = 0; n < 16; n++) len_reg[n] = 12'd1022;
    irq_en    = 3'b000;
    snap_done = 0;
  endtask

  task automatic set_irq_enable(input logic [2:0] value);
    irq_low = 1'b0;
    wr(A_IRQ_ENABLE, {29'h0, value});
    settle();
    irq_en  = value;
  endtask

  // ==========================================================================
  // Test cases from the reference model
  // ==========================================================================
  logic [31:0] info      [0:15];
  logic [47:0] setup_mem [0:SETUP_MAX-1];
  logic [31:0] rec_mem   [0:REC_MAX-1];
  logic [31:0] snap_mem  [0:SNAP_MAX-1];
  int          n_setup, n_rec, n_snap, n_enabled;
  int          rec_of    [CHANNELS][DUMPS_MAX];
  int          rec_count [CHANNELS];
  int          rec_next  [CHANNELS];
  bit          rec_bad   [CHANNELS];
  bit          rec_ignore[CHANNELS];
  int          rec_errors = 0;
  int          overruns   = 0;
  string       case_name  = "";

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    c, k;
    logic [15:0] addr;
    logic [31:0] data;
    dir       = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (info[i]) info[i] = '0;
    foreach (code_set[i]) code_set[i] = 1'b0;
    if (!file_exists({dir, "info.hex"}))    fail({"missing ", dir, "info.hex"});
    if (!file_exists({dir, "setup.hex"}))   fail({"missing ", dir, "setup.hex"});
    if (!file_exists({dir, "fe0.hex"}))     fail({"missing ", dir, "fe0.hex"});
    if (!file_exists({dir, "fe1.hex"}))     fail({"missing ", dir, "fe1.hex"});
    if (!file_exists({dir, "records.hex"})) fail({"missing ", dir, "records.hex"});
    $readmemh({dir, "info.hex"}, info);
    n_setup      = int'(info[0]);
    fe_case_n[0] = int'(info[fe_swap ? 2 : 1]);
    fe_case_n[1] = int'(info[fe_swap ? 1 : 2]);
    n_rec        = int'(info[3]);
    n_snap       = int'(info[4]);
    n_enabled    = int'(info[5]);
    if (n_setup <= 0 || n_setup > SETUP_MAX)              fail($sformatf("case %s: %0d setup writes", name, n_setup));
    if (fe_case_n[0] > FE_MAX || fe_case_n[1] > FE_MAX)   fail($sformatf("case %s: sample count too large", name));
    if (n_rec * 11 > REC_MAX || n_snap * 4 > SNAP_MAX)    fail($sformatf("case %s: record count too large", name));
    $readmemh({dir, "setup.hex"}, setup_mem, 0, n_setup - 1);
    if (int'(info[1]) > 0) $readmemh({dir, "fe0.hex"}, fe0_mem, 0, int'(info[1]) - 1);
    if (int'(info[2]) > 0) $readmemh({dir, "fe1.hex"}, fe1_mem, 0, int'(info[2]) - 1);
    if (fe_swap)
      for (int e = 0; e < n_setup; e++)
        if (setup_mem[e][47:32] >= A_CONFIG && setup_mem[e][47:32] < A_CONFIG + CHANNELS) setup_mem[e][1] = ~setup_mem[e][1];
    if (n_rec > 0) $readmemh({dir, "records.hex"}, rec_mem, 0, 11 * n_rec - 1);
    if (n_snap > 0) begin
      if (!file_exists({dir, "snapshots.hex"})) fail({"missing ", dir, "snapshots.hex"});
      $readmemh({dir, "snapshots.hex"}, snap_mem, 0, 4 * n_snap - 1);
    end

    // Expected records by channel and dump index
    for (c = 0; c < CHANNELS; c++) begin
      rec_count[c]  = 0;
      rec_next[c]   = 0;
      rec_bad[c]    = 1'b0;
      rec_ignore[c] = 1'b0;
    end
    for (int r = 0; r < n_rec; r++) begin
      c = int'(rec_mem[11 * r][15:0]);
      k = int'(rec_mem[11 * r][31:16]);
      if (c >= CHANNELS || k != rec_count[c] || k >= DUMPS_MAX)
        fail($sformatf("case %s: record %0d names channel %0d dump %0d out of order", name, r, c, k));
      rec_of[c][k] = r;
      rec_count[c] = rec_count[c] + 1;
    end

    // Initial state of every channel as the setup leaves it
    for (c = 0; c < CHANNELS; c++) begin
      cfg_init[c] = 2'b00;
      for (int w = 0; w < 8; w++) st_init[c][w] = '0;
    end
    for (int e = 0; e < n_setup; e++) begin
      addr = setup_mem[e][47:32];
      data = setup_mem[e][31:0];
      if (addr >= A_CODE_LENGTH && addr < A_CODE_LENGTH + 16) len_reg[addr - A_CODE_LENGTH] = data[11:0];
      else if (addr >= A_CONFIG && addr < A_CONFIG + CHANNELS) cfg_init[addr - A_CONFIG] = data[1:0];
      else if (addr >= A_CODE && addr < A_CODE + 2048) begin
        code_init[addr - A_CODE] = data;
        code_set[addr - A_CODE]  = 1'b1;
      end else if (addr >= A_STATE && addr < A_STATE + 16'h600 && addr[1:0] != 2'd3)
        st_init[(addr - A_STATE) >> 5][addr[4:2]][32 * addr[1:0] +: 32] = data;
    end
    $display("case %s: %0d setup writes, %0d and %0d samples, %0d records, %0d snapshot entries, %0d channels",
             name, n_setup, fe_case_n[0], fe_case_n[1], n_rec, n_snap, n_enabled);
  endtask

  // Setup writes, consecutive addresses grouped into bursts
  task automatic apply_setup();
    int e, n;
    logic [15:0] base;
    e = 0;
    while (e < n_setup) begin
      base = setup_mem[e][47:32];
      n    = 0;
      while (e < n_setup && n < 256 && setup_mem[e][47:32] == base + 16'(n)) begin
        wbuf[n] = setup_mem[e][31:0];
        n       = n + 1;
        e       = e + 1;
      end
      spi_write(base, n);
    end
    settle();
  endtask

  // Read back what the setup wrote to registers and to a few channels
  task automatic check_setup(input int c0, input int c1);
    spi_read(A_CODE_LENGTH, 16);
    for (int n = 0; n < 16; n++) expect_word($sformatf("CODE_LENGTH %0d", n), rbuf[n], {20'h0, len_reg[n]});
    spi_read(A_CONFIG, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) expect_word($sformatf("CHANNEL_CONFIG %0d", c), rbuf[c], {30'h0, cfg_init[c]});
    for (int c = c0; c <= c1; c += (c1 > c0 ? c1 - c0 : 1)) begin
      for (int w = 0; w < 8; w++) begin
        spi_read(A_STATE + 16'(32 * c + 4 * w), 4);
        for (int f = 0; f < 3; f++)
          expect_word($sformatf("channel %0d W%0d frame %0d", c, w, f), rbuf[f], st_init[c][w][32 * f +: 32]);
        expect_word($sformatf("channel %0d W%0d frame 3", c, w), rbuf[3], 32'h0);
      end
      if (c1 == c0) break;
    end
    for (int j = 0; j < 2048; j += 61) begin
      if (code_set[j]) rd_expect(A_CODE + 16'(j), code_init[j], "code memory");
    end
  endtask

  // ==========================================================================
  // Dump records
  // ==========================================================================
  int  records_read  = 0;
  int  service_count = 0;
  bit  overrun_ok    = 1'b0;
  bit  fail_fast     = 1'b1;
  logic [47:0] last_pending;

  task automatic check_record(input int c);
    int r;
    if (rec_ignore[c]) return;
    if (rec_next[c] >= rec_count[c]) begin
      rec_bad[c] = 1'b1;
      rec_errors = rec_errors + 1;
      if (fail_fast) fail($sformatf("channel %0d dumped record %0d, the model has %0d", c, rec_next[c], rec_count[c]));
      $display("channel %0d: unexpected record %0d", c, rec_next[c]);
      return;
    end
    r = rec_of[c][rec_next[c]];
    for (int i = 0; i < 10; i++) begin
      if (rbuf[i] !== rec_mem[11 * r + 1 + i]) begin
        if (!rec_bad[c] || fail_fast)
          $display("channel %0d record %0d word %0d: read %h, model %h", c, rec_next[c], i, rbuf[i], rec_mem[11 * r + 1 + i]);
        rec_bad[c] = 1'b1;
      end
    end
    if (rec_bad[c]) begin
      rec_errors = rec_errors + 1;
      if (fail_fast) fail($sformatf("channel %0d record %0d differs from the model", c, rec_next[c]));
    end
    rec_next[c]  = rec_next[c] + 1;
    records_read = records_read + 1;
  endtask

  // err rose unexpectedly: fail with the flags behind it
  task automatic report_err();
    logic [31:0] status;
    realtime rose;
    rose = $realtime - err_cycles * clk_period;
    spi_read(A_STATUS, 1);
    status = rbuf[0];
    spi_read(A_PENDING0, 4);
    fail($sformatf("err rose at %0.1f ns with STATUS %h, DUMP_OVERRUN %h_%h, DUMP_PENDING %h_%h, fe0 sample %0d",
                   rose, status, rbuf[3], rbuf[2], rbuf[1], rbuf[0], fe_count[0]));
  endtask

  // Read DUMP_PENDING and DUMP_OVERRUN, then every pending record from word 0
  task automatic service_dumps(output int n_read);
    logic [47:0] pending, overrun;
    bit irq_before;
    irq_before = irq;
    n_read     = 0;
    spi_read(A_PENDING0, 4);
    pending = {rbuf[1][15:0], rbuf[0]};
    overrun = {rbuf[3][15:0], rbuf[2]};
    last_pending = pending;
    if (rbuf[1][31:16] !== 16'h0 || rbuf[3][31:16] !== 16'h0)
      fail($sformatf("unused bits of DUMP_PENDING1 %h or DUMP_OVERRUN1 %h", rbuf[1], rbuf[3]));
    if (overrun != 48'h0) begin
      overruns = overruns + $countones(overrun);
      if (!overrun_ok) fail($sformatf("DUMP_OVERRUN %h", overrun));
    end

    // irq follows DUMP_PENDING when only the dump event is enabled
    if (irq_en == 3'b001 && !overrun_ok) begin
      if (irq_before && pending == 48'h0) fail("irq high while no DUMP_PENDING bit is set");
      if (!irq && pending != 48'h0) fail($sformatf("irq low while DUMP_PENDING is %h", pending));
    end
    service_count = service_count + 1;

    for (int c = 0; c < CHANNELS; c++) begin
      if (err_flag && !err_allowed) report_err();

      if (pending[c]) begin
        spi_read(A_DUMP + 16'(10 * c), 10);
        check_record(c);
        n_read = n_read + 1;
      end
    end
  endtask

  // Records still expected after the samples have ended
  task automatic drain_records();
    int n_read, idle;
    wait_cycles(1500);
    idle = 0;
    while (idle < 2) begin
      service_dumps(n_read);
      if (n_read == 0) begin
        idle = idle + 1;
        wait_cycles(200);
      end else begin
        idle = 0;
      end
    end
  endtask

  task automatic check_records_complete();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rec_ignore[c] && rec_next[c] != rec_count[c]) begin
        rec_bad[c] = 1'b1;
        $display("channel %0d: %0d records read, the model has %0d", c, rec_next[c], rec_count[c]);
        if (fail_fast) fail($sformatf("channel %0d: %0d records read, the model has %0d", c, rec_next[c], rec_count[c]));
      end
    end
  endtask

  // ==========================================================================
  // Channel state arithmetic
  // ==========================================================================
  function automatic longint unsigned code_modulus(input int c);
    return longint'(len_reg[st_init[c][0][87:84]] + 1) << 16;
  endfunction

  // W0 phases after v visits from the setup state
  function automatic logic [95:0] phases_after(input int c, input longint v);
    logic [95:0]      w0, w1;
    longint unsigned  modulus, code;
    logic [31:0]      carrier;
    logic [23:0]      sub;
    w0      = st_init[c][0];
    w1      = st_init[c][1];
    modulus = code_modulus(c);
    carrier = w0[31:0] + 32'(64 * v * longint'(w1[31:0]));
    code    = (longint'(w0[59:32]) + 64 * v * longint'(w1[59:32])) % modulus;
    sub     = w0[83:60] + 24'(64 * v * longint'(w1[83:60]));
    return {w0[95:84], sub, code[27:0], carrier};
  endfunction

  // Epoch counter after v visits (defined when it starts below N, or N is 0)
  function automatic int epochs_after(input int c, input longint v);
    longint unsigned modulus, epochs;
    int n, e0;
    modulus = code_modulus(c);
    epochs  = (longint'(st_init[c][0][59:32]) + 64 * v * longint'(st_init[c][1][59:32])) / modulus;
    n       = int'(st_init[c][2][7:0]);
    e0      = int'(st_init[c][2][23:16]);
    if (n == 0) return int'((longint'(e0) + epochs) % 256);
    return int'((longint'(e0) + epochs) % longint'(n));
  endfunction

  function automatic bit epoch_defined(input int c);
    return st_init[c][2][7:0] == 8'd0 || st_init[c][2][23:16] < st_init[c][2][7:0];
  endfunction

  // Visit count of a W0 read somewhere in [v_low, v_high], or -1
  function automatic int match_visits(input int c, input logic [95:0] w0, input int v_low, input int v_high);
    for (int v = (v_low < 0 ? 0 : v_low); v <= v_high; v++)
      if (phases_after(c, v) == w0) return v;
    return -1;
  endfunction

  // ==========================================================================
  // Case run
  // ==========================================================================
  localparam real FE_PERIOD = 61.09;
  localparam real FE_OFFSET = 23.3;

  real case_period [2] = '{FE_PERIOD, FE_PERIOD};

  // Per-test work inside the host loop, kept short when nothing is due
  bit     hook_busy = 1'b0;

  // A few zero samples follow the case to flush the capture stages, never a whole window
  function automatic int pad_count(input int n);
    if (n <= 0) return -1;
    return n + ((n % 64 == 0) ? 16 : ((63 - n % 64) < 16 ? 63 - n % 64 : 16));
  endfunction

  task automatic stream_loop();
    int n_read;
    bit did;
    logic [31:0] status;
    while (fe_run[0] || fe_run[1] || fe_active[0] || fe_active[1]) begin
      if (err_flag && !err_allowed) report_err();
      hook_busy = 1'b1;
      hooks(did);
      hook_busy = 1'b0;
      if (did) continue;
      if (irq_en[0] && irq === 1'b1) service_dumps(n_read);
      else #(150.0);
    end
  endtask

  // VISIT_COUNT and WINDOW once the stream has ended
  task automatic check_end_counts();
    int windows0, windows1;
    longint visits;
    windows0 = fe_case_n[0] / 64;
    windows1 = fe_case_n[1] / 64;
    visits   = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (cfg_init[c][0]) visits += (cfg_init[c][1] ? windows1 : windows0);
    spi_read(A_STATUS, 3);
    expect_word("STATUS at the end", rbuf[0], 32'h0);
    spi_read(A_WINDOW, 2);
    expect_word("WINDOW at the end", rbuf[0], {16'(windows1), 16'(windows0)});
    expect_word("VISIT_COUNT at the end", rbuf[1], 32'(visits));
    wait_cycles(10);
    if (irq !== 1'b0) fail("irq high after every record was read");
    if (err !== 1'b0) fail("err high at the end");
  endtask

  // ==========================================================================
  // Snapshots
  // ==========================================================================
  int snap_key [int];

  bit snap_listed [CHANNELS];

  task automatic build_snap_index();
    snap_key.delete();
    foreach (snap_listed[c]) snap_listed[c] = 1'b0;
    for (int i = 0; i < n_snap; i++) begin
      snap_key[int'(snap_mem[4 * i])] = i;
      if (snap_mem[4 * i][15:0] < CHANNELS) snap_listed[snap_mem[4 * i][15:0]] = 1'b1;
    end
  endtask

  // The window counters trail the pins by about 1.5 samples, so a tm_in edge just after a
  // window boundary would be counted in the earlier window. The edge waits until both
  // running front-ends are at least three samples into their windows.
  task automatic clear_of_boundary();
    while ((fe_run[0] && fe_count[0] % 64 < 3) || (fe_run[1] && fe_count[1] % 64 < 3)) #(FE_PERIOD / 4.0);
  endtask

  task automatic pulse_tm_in(input int cycles);
    tm_in = 1'b1;
    wait_cycles(cycles);
    tm_in = 1'b0;
    wait_cycles(cycles);
  endtask

  // One channel's snapshot word against the state arithmetic and, in a case, the model
  task automatic check_snapshot(input int c, input int w_low, input int w_high, input int count, input bit use_model);
    logic [95:0] word, want;
    logic [31:0] frame2;
    int window, key, e;
    spi_read(A_SNAP + 16'(4 * c), 4);
    word = {rbuf[2], rbuf[1], rbuf[0]};
    expect_word($sformatf("snapshot %0d frame 3", c), rbuf[3], 32'h0);
    window = int'(word[83:68]);
    if (window < w_low || window > w_high)
      fail($sformatf("snapshot of channel %0d names window %0d, outside %0d to %0d", c, window, w_low, w_high));
    if (word[95:92] !== 4'h0) fail($sformatf("snapshot of channel %0d bits 95:92 are %h", c, word[95:92]));
    if (word[91:84] !== 8'(count))
      fail($sformatf("snapshot of channel %0d SNAP_COUNT field %0d, expected %0d", c, word[91:84], count));
    want = phases_after(c, window);
    if (word[59:0] !== want[59:0])
      fail($sformatf("snapshot of channel %0d window %0d phases %h, expected %h", c, window, word[59:0], want[59:0]));
    if (epoch_defined(c) && word[67:60] !== 8'(epochs_after(c, window)))
      fail($sformatf("snapshot of channel %0d window %0d epoch counter %0d, expected %0d", c, window, word[67:60], epochs_after(c, window)));
    if (use_model && snap_listed[c]) begin
      key = {window[15:0], c[15:0]};
      if (!snap_key.exists(key)) fail($sformatf("the model lists no snapshot of channel %0d at window %0d", c, window));
      e      = snap_key[key];
      frame2 = rbuf[2] & ~32'h0FF0_0000;
      expect_word($sformatf("snapshot %0d window %0d frame 0", c, window), rbuf[0], snap_mem[4 * e + 1]);
      expect_word($sformatf("snapshot %0d window %0d frame 1", c, window), rbuf[1], snap_mem[4 * e + 2]);
      expect_word($sformatf("snapshot %0d window %0d frame 2", c, window), frame2, snap_mem[4 * e + 3]);
    end
  endtask

  // Request a snapshot by SNAP_REQUEST or tm_in, wait for it and check every enabled channel
  task automatic snapshot_cycle(input bit by_tm_in, input bit second_request, input bit use_model);
    int win [2];
    int count, n_read, polls;
    logic [31:0] tm_window;
    bit busy;
    if (by_tm_in) begin
      clear_of_boundary();
      win[0] = fe_count[0] / 64;
      win[1] = fe_count[1] / 64;
      tm_window = {16'(win[1]), 16'(win[0])};
      pulse_tm_in(6);
    end else begin
      wr(A_CONTROL, 32'h10);
      win[0] = fe_count[0] / 64;
      win[1] = fe_count[1] / 64;
    end
    if (second_request) begin
      wait_cycles(40);
      if (by_tm_in) wr(A_CONTROL, 32'h10);
      else          pulse_tm_in(5);
    end
    count = snap_done + 1;

    polls = 0;
    busy  = 1'b1;
    while (busy) begin
      spi_read(A_STATUS, 1);
      busy = rbuf[0][3];
      if (busy) begin
        polls = polls + 1;
        if (polls > 40) fail("SNAP_BUSY stays set");
        if (irq_en[0] && irq === 1'b1) service_dumps(n_read);
      end
    end
    snap_done = count;
    $display("snapshot %0d: requested at fe0 sample %0d, SNAP_BUSY clear after %0d polls at fe0 sample %0d",
             count, 64 * win[0], polls, fe_count[0]);
    rd_expect(A_SNAP_COUNT, 32'(count % 256), "SNAP_COUNT after a snapshot");
    if (by_tm_in || second_request) rd_expect(A_TM_IN_WINDOW, tm_window_expected(by_tm_in, tm_window), "TM_IN_WINDOW");
    for (int c = 0; c < CHANNELS; c++) begin
      if (cfg_init[c][0]) check_snapshot(c, win[cfg_init[c][1]] - 3, win[cfg_init[c][1]] + 1, count, use_model);
      if (irq_en[0] && irq === 1'b1) service_dumps(n_read);
    end
    if ((by_tm_in || second_request) && irq_en[1] == 1'b0) begin
      rd_expect(A_STATUS, 32'h10, "STATUS with TM_EVENT");
      wr(A_STATUS, 32'h10);
    end
  endtask

  logic [31:0] tm_window_last = 32'h0;
  function automatic logic [31:0] tm_window_expected(input bit by_tm_in, input logic [31:0] value);
    if (by_tm_in) tm_window_last = value;
    return tm_window_last;
  endfunction

  // ==========================================================================
  // Channel set-up outside the cases
  // ==========================================================================
  // Random legal state: code rate up to 24,576, tap spacing up to one chip
  task automatic random_channel(input int c, input int fe, input int period, input bit enable);
    logic [95:0] w [8];
    logic [3:0]  code;
    longint unsigned modulus;
    code    = 4'($urandom);
    modulus = longint'(len_reg[code] + 1) << 16;
    w[0] = '0;
    w[0][31:0]  = $urandom;
    w[0][59:32] = 28'(longint'({$urandom, $urandom}) % modulus);
    w[0][83:60] = 24'($urandom);
    w[0][87:84] = code;
    w[0][90:88] = 3'($urandom);
    w[1] = '0;
    w[1][31:0]  = $urandom;
    w[1][59:32] = 28'($urandom % 24577);
    w[1][83:60] = 24'($urandom);
    w[2] = '0;
    w[2][7:0]   = 8'(period);
    w[2][11:8]  = 4'($urandom);
    for (int k = 3; k < 8; k++) w[k] = '0;
    for (int k = 0; k < 8; k++) begin
      wbuf[0] = w[k][31:0];
      wbuf[1] = w[k][63:32];
      wbuf[2] = w[k][95:64];
      spi_write(A_STATE + 16'(32 * c + 4 * k), 3);
      st_init[c][k] = w[k];
    end
    cfg_init[c] = {1'(fe), enable};
    if (enable) wr(A_CONFIG + 16'(c), {30'h0, 1'(fe), 1'b1});
  endtask

  task automatic clear_config();
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_init[c] = 2'b00;
      wbuf[c]     = 32'h0;
    end
    spi_write(A_CONFIG, CHANNELS);
  endtask

  // Phases and epoch counter of a stopped channel after exactly v visits
  task automatic check_state_exact(input int c, input int v);
    logic [95:0] want;
    want = phases_after(c, v);
    spi_read(A_STATE + 16'(32 * c), 3);
    if ({rbuf[2], rbuf[1], rbuf[0]} !== want)
      fail($sformatf("channel %0d W0 after %0d visits %h, expected %h", c, v, {rbuf[2], rbuf[1], rbuf[0]}, want));
    spi_read(A_STATE + 16'(32 * c + 4), 3);
    if ({rbuf[2], rbuf[1], rbuf[0]} !== st_init[c][1]) fail($sformatf("channel %0d W1 changed", c));
    spi_read(A_STATE + 16'(32 * c + 8), 3);
    if (({rbuf[2], rbuf[1], rbuf[0]} & HOST_W2) !== (st_init[c][2] & HOST_W2)) fail($sformatf("channel %0d W2 host fields changed", c));
    if (epoch_defined(c) && rbuf[0][23:16] !== 8'(epochs_after(c, v)))
      fail($sformatf("channel %0d epoch counter %0d after %0d visits, expected %0d", c, rbuf[0][23:16], v, epochs_after(c, v)));
  endtask

  // A short stream from sample 0 on some fresh channels, checked by arithmetic alone
  task automatic short_stream_check(input int windows, input int n_channels);
    int channel [8];
    longint visits;
    fe_stop();
    soft_reset(3'b111);
    for (int k = 0; k < n_channels; k++) begin
      channel[k] = (k * 13 + windows) % CHANNELS;
      random_channel(channel[k], k % 2, 0, 1'b1);
    end
    settle();
    fe_start(FE_RANDOM, 64 * windows + 16, 64 * windows + 16, FE_OFFSET);
    fe_stop_wait();
    wait_cycles(1200);
    spi_read(A_WINDOW, 2);
    expect_word("WINDOW after a short stream", rbuf[0], {16'(windows), 16'(windows)});
    expect_word("VISIT_COUNT after a short stream", rbuf[1], 32'(n_channels * windows));
    for (int k = 0; k < n_channels; k++) check_state_exact(channel[k], windows);
    spi_read(A_STATUS, 1);
    expect_word("STATUS after a short stream", rbuf[0], 32'h0);
  endtask

  task automatic fe_stop_wait();
    while (fe_run[0] || fe_run[1] || fe_active[0] || fe_active[1]) #(200.0);
  endtask

  // Register reset values (WINDOW is left out while a front-end runs)
  task automatic check_reset_values(input bit window_too);
    spi_read(16'h0000, 16'h30);
    expect_word("ID", rbuf[0], ID_VALUE);
    for (int a = 1; a < 16'h30; a++) begin
      if (a == A_WINDOW && !window_too) continue;
      expect_word($sformatf("register 0x%h after rst_n", a[7:0]), rbuf[a],
                  (a >= A_CODE_LENGTH && a < A_CODE_LENGTH + 16) ? 32'd1022 : 32'h0);
    end
    spi_read(A_CONFIG, 64);
    for (int a = 0; a < 64; a++) expect_word($sformatf("register 0x%h after rst_n", 8'(A_CONFIG + a)), rbuf[a], 32'h0);
    rd_expect(16'h00FF, 32'h0, "unmapped register");
  endtask

  // ==========================================================================
  // Hooks
  // ==========================================================================
  // Sustained rate: VISIT_COUNT at the same phase of two fe0 windows
  int      meas_target [2] = '{0, 0};
  bit      meas_done   [2] = '{1'b0, 1'b0};
  bit      meas_on     = 1'b0;
  longint  meas_visits [2];
  realtime meas_time   [2];
  real     meas_bus    [2];

  task automatic measure_hook(output bit did);
    did = 1'b0;
    for (int m = 0; m < 2; m++) begin
      if (!meas_done[m] && fe_run[0] && fe_count[0] >= meas_target[m] - 330) begin
        while (fe_count[0] > meas_target[m]) meas_target[m] += 64;
        fe_wait_count(0, meas_target[m]);
        meas_bus[m] = bus_time;
        spi_read(A_VISIT_COUNT, 1);
        meas_time[m]   = frame_start;
        meas_visits[m] = longint'(rbuf[0]);
        meas_done[m]   = 1'b1;
        did            = 1'b1;
      end
    end
  endtask

  // Host writes and reads of tracking channels at drifting offsets to the visits
  int hw_next  = 0;
  int hw_step  = 0;
  int hw_chan  = 0;
  bit hw_on    = 1'b0;

  task automatic host_write_hook(output bit did);
    logic [95:0] word, garbage;
    int c, f, v_low, v_high, v, kind;
    did = 1'b0;
    if (!fe_run[0] || fe_count[0] < hw_next) return;
    did     = 1'b1;
    hw_next = fe_count[0] + 29 + (hw_step % 19);
    c = hw_chan;
    for (int k = 0; k < CHANNELS; k++) begin
      c = (c + 1) % CHANNELS;
      if (cfg_init[c][0]) break;
    end
    hw_chan = c;
    f       = cfg_init[c][1];
    kind    = hw_step % 9;
    #(1.9 * (hw_step % 37));
    garbage = {$urandom, $urandom, $urandom};
    case (kind)
      0, 5: begin
        word = st_init[c][1];
        wbuf[0] = word[31:0];
        wbuf[1] = word[63:32];
        wbuf[2] = word[95:64];
        spi_write(A_STATE + 16'(32 * c + 4), 3);
      end
      1: begin
        word = (st_init[c][0] & HOST_W0) | (garbage & USED_W0 & ~HOST_W0);
        wbuf[0] = word[31:0];
        wbuf[1] = word[63:32];
        wbuf[2] = word[95:64];
        spi_write(A_STATE + 16'(32 * c), 3);
      end
      2: begin
        word = (st_init[c][2] & HOST_W2) | (garbage & USED_W2 & ~HOST_W2);
        wbuf[0] = word[31:0];
        wbuf[1] = word[63:32];
        wbuf[2] = word[95:64];
        spi_write(A_STATE + 16'(32 * c + 8), 3);
      end
      3: begin
        wbuf[0] = garbage[31:0];
        wbuf[1] = garbage[63:32];
        wbuf[2] = garbage[95:64];
        spi_write(A_STATE + 16'(32 * c + 4 * (3 + hw_step % 5)), 3);
      end
      4: wr(A_CONFIG + 16'(c), {30'h0, cfg_init[c]});
      6, 8: begin
        v_low = fe_count[f] / 64 - 3;
        spi_read(A_STATE + 16'(32 * c), 3);
        v_high = fe_count[f] / 64 + 1;
        word = {rbuf[2], rbuf[1], rbuf[0]};
        v = match_visits(c, word, v_low, v_high);
        if (v < 0)
          fail($sformatf("channel %0d W0 %h matches no visit count from %0d to %0d", c, word, v_low, v_high));
        if (kind == 8) begin
          spi_read(A_STATE + 16'(32 * c + 8), 3);
          word = {rbuf[2], rbuf[1], rbuf[0]};
          if ((word & ~USED_W2) !== 96'h0 || (word & HOST_W2) !== (st_init[c][2] & HOST_W2))
            fail($sformatf("channel %0d W2 %h, host fields %h expected", c, word, st_init[c][2] & HOST_W2));
          if (epoch_defined(c) && int'(word[23:16]) != epochs_after(c, v) && int'(word[23:16]) != epochs_after(c, v + 1)
              && int'(word[23:16]) != epochs_after(c, v + 2) && int'(word[23:16]) != epochs_after(c, v - 1))
            fail($sformatf("channel %0d epoch counter %0d does not follow visit %0d", c, word[23:16], v));
        end
      end
      7: begin
        spi_read(A_STATE + 16'(32 * c + 4), 3);
        word = {rbuf[2], rbuf[1], rbuf[0]};
        if (word !== st_init[c][1]) fail($sformatf("channel %0d W1 read %h, written %h", c, word, st_init[c][1]));
      end
      default: ;
    endcase
    hw_step = hw_step + 1;
  endtask

  // Snapshots at chosen fe0 sample counts, mid-window
  int snap_plan [$];
  int snap_step = 0;

  task automatic snapshot_hook(output bit did);
    did = 1'b0;
    if (snap_step >= snap_plan.size() || !fe_run[0] || fe_count[0] < snap_plan[snap_step]) return;
    did = 1'b1;
    snapshot_cycle(snap_step % 2 == 1, snap_step == 2, 1'b1);
    snap_step = snap_step + 1;
  endtask

  // Record words 1 to 7 read while a round of dumps is written. A burst stops at
  // word 7, because its prefetch of word 9 from the read buffer would clear DUMP_PENDING.
  int hammer_fe   = -1;
  int hammer_from [$];
  int hammer_step = 0;

  task automatic hammer_hook(output bit did);
    int c, r0, r1;
    did = 1'b0;
    if (hammer_fe < 0 || !fe_run[hammer_fe]) return;
    foreach (hammer_from[i]) if (fe_count[hammer_fe] >= hammer_from[i] && fe_count[hammer_fe] <= hammer_from[i] + 110) did = 1'b1;
    if (!did) return;
    c = (7 * hammer_step + 3) % CHANNELS;
    if (rec_count[c] < 2) fail($sformatf("channel %0d has %0d records, two expected", c, rec_count[c]));
    r0 = rec_of[c][0];
    r1 = rec_of[c][1];
    if (hammer_step % 3 == 2) spi_read(A_DUMP + 16'(10 * c + 1 + hammer_step % 7), 1);
    else                      spi_read(A_DUMP + 16'(10 * c + 1), 7);
    for (int i = 0; i < (hammer_step % 3 == 2 ? 1 : 7); i++) begin
      int word;
      word = (hammer_step % 3 == 2) ? 1 + hammer_step % 7 : 1 + i;
      if (rbuf[i] !== rec_mem[11 * r0 + 1 + word] && rbuf[i] !== rec_mem[11 * r1 + 1 + word])
        fail($sformatf("channel %0d record word %0d read %h during dumps, neither dump %h nor %h", c, word, rbuf[i],
                       rec_mem[11 * r0 + 1 + word], rec_mem[11 * r1 + 1 + word]));
    end
    hammer_step = hammer_step + 1;
  endtask

  task automatic hooks(output bit did);
    did = 1'b0;
    if (hammer_fe >= 0) hammer_hook(did);
    if (!did && meas_on) measure_hook(did);
    if (!did && hw_on) host_write_hook(did);
    if (!did && snap_plan.size() > 0) snapshot_hook(did);
  endtask

  // ==========================================================================
  // Runs on the model's cases
  // ==========================================================================
  task automatic test_workload();
    real msps, load;
    int  good;
    fail_fast   = 1'b0;
    watchdog_ns = 60.0e6;
    chip_reset(300.0);
    load_case("workload");
    meas_target[0] = 64 * 8 + 38;
    meas_target[1] = 64 * (fe_case_n[0] / 64 - 6) + 38;
    meas_on = 1'b1;
    run_loaded_case();
    if (!meas_done[0] || !meas_done[1]) fail("VISIT_COUNT was not measured twice");
    msps = real'(meas_visits[1] - meas_visits[0]) * 64.0 / ((meas_time[1] - meas_time[0]) / 1000.0);
    load = 100.0 * (meas_bus[1] - meas_bus[0]) / (meas_time[1] - meas_time[0]);
    good = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (cfg_init[c][0] && rec_count[c] > 0 && !rec_bad[c] && rec_next[c] == rec_count[c]) good++;
    $display("%0d visits in %0.1f us over %0d windows", meas_visits[1] - meas_visits[0],
             (meas_time[1] - meas_time[0]) / 1000.0, (meas_target[1] - meas_target[0]) / 64);
    $display("%0d records read in %0d services, SPI bus busy %0.1f %% of the steady part", records_read, service_count, load);
    $display("FIGURE channels %0d", good);
    $display("FIGURE overruns %0d", overruns);
    $display("FIGURE sustained_msps %0.2f", msps);
    $display("FIGURE bus_load_pct %0.1f", load);
    if (rec_errors != 0) fail($sformatf("%0d records differ from the model", rec_errors));
    if (overruns != 0) fail($sformatf("%0d overruns", overruns));
    if (good != n_enabled) fail($sformatf("%0d of %0d channels matched", good, n_enabled));
  endtask

  task automatic run_loaded_case();
    int c0, c1;
    c0 = -1;
    c1 = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (cfg_init[c][0] && c0 < 0) c0 = c;
      if (cfg_init[c][0]) c1 = c;
    end
    if (c0 < 0) fail($sformatf("case %s enables no channel", case_name));
    records_read = 0;
    apply_setup();
    check_setup(c0, c1);
    set_irq_enable(3'b001);
    fe_period[0] = case_period[0];
    fe_period[1] = case_period[1];
    fe_start(FE_CASE, pad_count(fe_case_n[0]), pad_count(fe_case_n[1]), FE_OFFSET);
    stream_loop();
    drain_records();
    check_records_complete();
    check_end_counts();
    $display("case %s: %0d records read and matched", case_name, records_read);
  endtask

  task automatic test_case(input string name);
    watchdog_ns = 60.0e6;
    chip_reset(300.0);
    load_case(name);
    run_loaded_case();
  endtask

  // dump_all on fe0, then on fe1 with record reads during both rounds of dumps
  task automatic test_dump_all();
    test_case("dump_all");
    fe_stop();
    chip_reset(300.0);
    fe_swap = 1'b1;
    load_case("dump_all");
    // The dump memory still holds the first run's records, so both rounds have two known dumps
    hammer_fe   = 1;
    hammer_from = '{64 * 4 - 20, 64 * 260 - 20};
    run_loaded_case();
    $display("%0d record reads during dumps", hammer_step);
    if (hammer_step < 2) fail("too few record reads during the rounds of dumps");
  endtask

  task automatic test_host_writes(input string name);
    watchdog_ns = 60.0e6;
    chip_reset(300.0);
    load_case(name);
    hw_on   = 1'b1;
    hw_next = 64;
    run_loaded_case();
    $display("%0d host accesses to tracking channels", hw_step);
    if (hw_step < 50) fail($sformatf("only %0d host accesses during the stream", hw_step));
  endtask

  task automatic test_snapshot();
    watchdog_ns = 60.0e6;
    chip_reset(300.0);
    load_case("snapshot");
    build_snap_index();
    if (n_snap == 0) fail("case snapshot lists no snapshot");
    for (int w = 2; w < fe_case_n[0] / 64 - 3; w += 4 + snap_plan.size() % 3) snap_plan.push_back(64 * w + 28);
    run_loaded_case();
    $display("%0d snapshots checked", snap_step);
    if (snap_step < 1) fail("no snapshot was taken during the stream");
  endtask

  // ==========================================================================
  // Front-end clocks at different rates
  // ==========================================================================
  // Half periods fall on the 1 ps grid, so the rates are 61.090 ns +- 131.0 ppm (the
  // nearest outside the +-100 ppm tolerance) and +- 687.5 ppm, with which the fe1
  // windows slide 1.23 window periods against fe0's over the workload case.
  task automatic test_drift();
    watchdog_ns = 60.0e6;
    drift_case("epochs", 61.098, 61.082, 0.0);
    drift_case("workload", 61.048, 61.132, 1.0);
  endtask

  task automatic drift_case(input string name, input real period0, input real period1, input real slide_min);
    real slide;
    fe_stop();
    chip_reset(300.0);
    load_case(name);
    case_period = '{period0, period1};
    slide = real'(fe_case_n[0]) * (period1 - period0) / (64.0 * period0);
    $display("case %s with fe0 at %0.3f ns (%0.1f ppm) and fe1 at %0.3f ns (%0.1f ppm): fe1 windows slide %0.3f fe0 window periods",
             name, period0, 1.0e6 * (period0 / FE_PERIOD - 1.0), period1, 1.0e6 * (period1 / FE_PERIOD - 1.0), slide);
    if ((slide < 0.0 ? -slide : slide) < slide_min) fail($sformatf("fe1 windows slide only %0.3f window periods", slide));
    run_loaded_case();
    case_period = '{FE_PERIOD, FE_PERIOD};
  endtask

  // ==========================================================================
  // SPI frames and the register map
  // ==========================================================================
  // A frame cut short after the given number of bits
  task automatic spi_cut(input logic [7:0] command, input logic [15:0] addr, input logic [31:0] data, input int bits);
    logic [63:0] frame;
    logic [31:0] unused;
    frame = {command, addr, data, 8'h0};
    spi_begin();
    for (int b = 0; b < bits; b++) spi_shift({31'h0, frame[63 - b]}, 1, (command != 8'h03) || b < 32, unused);
    spi_end();
  endtask

  // Ignored commands: the whole frame shifts with spi_miso at 0 and writes nothing
  task automatic spi_ignored(input logic [7:0] command, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_begin();
    spi_shift({24'h0, command}, 8, 1'b1, unused);
    spi_shift({16'h0, addr}, 16, 1'b1, unused);
    spi_shift(data, 32, 1'b1, unused);
    spi_shift(~data, 32, 1'b1, unused);
    spi_end();
  endtask

  task automatic test_spi();
    logic [31:0] value, word;
    logic [95:0] state;
    watchdog_ns = 5.0e6;

    // First traffic after rst_n: a write frame, then a read frame
    chip_reset(250.0);
    #(10.0);
    wr(A_TM_OUT_MATCH, 32'h0000_2D4B);
    rd_expect(A_TM_OUT_MATCH, 32'h0000_2D4B, "TM_OUT_MATCH written by the first frame after rst_n");

    // First traffic after rst_n: a read frame, then a burst write
    chip_reset(250.0);
    #(10.0);
    rd_expect(A_ID, ID_VALUE, "ID read by the first frame after rst_n");
    rd_expect(A_TM_OUT_MATCH, 32'h0, "TM_OUT_MATCH after rst_n");
    for (int n = 0; n < 16; n++) wbuf[n] = 32'hFFFF_F000 | 32'(n * 12'h111 ^ 12'h5A5);
    spi_write(A_CODE_LENGTH, 16);
    spi_read(A_CODE_LENGTH, 16);
    for (int n = 0; n < 16; n++) expect_word($sformatf("CODE_LENGTH %0d", n), rbuf[n], 32'(12'(n * 12'h111 ^ 12'h5A5)));

    // Reset values
    chip_reset(250.0);
    check_reset_values(1'b1);

    // Read and write registers
    wr(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    rd_expect(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    wr(A_IRQ_ENABLE, 32'h5);
    rd_expect(A_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    wr(A_IRQ_ENABLE, 32'h2);
    rd_expect(A_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    wr(A_IRQ_ENABLE, 32'h0);
    rd_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    wr(A_TM_OUT_MATCH, 32'hFFFF_FFFF);
    rd_expect(A_TM_OUT_MATCH, 32'h1_FFFF, "TM_OUT_MATCH");
    wr(A_TM_OUT_MATCH, 32'hA5A5_A5A5);
    rd_expect(A_TM_OUT_MATCH, 32'h1_A5A5, "TM_OUT_MATCH");
    wr(A_TM_OUT_MATCH, 32'h5A5A_5A5A);
    rd_expect(A_TM_OUT_MATCH, 32'h0_5A5A, "TM_OUT_MATCH");
    for (int n = 0; n < 16; n++) wbuf[n] = ~(32'(n) * 32'h0101_0111);
    spi_write(A_CODE_LENGTH, 16);
    spi_read(A_CODE_LENGTH, 16);
    for (int n = 0; n < 16; n++) expect_word($sformatf("CODE_LENGTH %0d", n), rbuf[n], 32'(12'(~(32'(n) * 32'h0101_0111))));
    for (int c = 0; c < CHANNELS; c++) wbuf[c] = 32'hFFFF_FFF0 | 32'((c * 7 + 3) % 4);
    spi_write(A_CONFIG, CHANNELS);
    spi_read(A_CONFIG, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) expect_word($sformatf("CHANNEL_CONFIG %0d", c), rbuf[c], 32'((c * 7 + 3) % 4));
    for (int c = 0; c < CHANNELS; c++) wbuf[c] = 32'((c * 5 + 2) % 4);
    spi_write(A_CONFIG, CHANNELS);
    spi_read(A_CONFIG, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) expect_word($sformatf("CHANNEL_CONFIG %0d", c), rbuf[c], 32'((c * 5 + 2) % 4));
    clear_config();

    // Read-only registers and unmapped addresses keep their values
    wr(A_TM_OUT_MATCH, 32'h0000_1357);
    wbuf[0] = 32'hFFFF_FFFF;
    spi_write(A_ID, 1);
    spi_write(A_STATUS, 1);
    spi_write(A_IRQ_STATUS, 1);
    spi_write(A_SNAP_COUNT, 1);
    spi_write(A_TM_IN_WINDOW, 1);
    spi_write(A_WINDOW, 1);
    spi_write(A_VISIT_COUNT, 1);
    spi_write(A_PENDING0, 4);
    spi_write(16'h000A, 6);
    spi_write(16'h0024, 1);
    spi_write(16'h003F, 1);
    spi_write(16'h0070, 1);
    spi_write(16'h0087, 1);
    spi_write(16'h00FF, 1);
    spi_write(16'h0107, 1);
    spi_write(16'h8007, 1);
    spi_write(16'hF047, 1);
    spi_write(A_CONTROL, 1);
    wbuf[0] = 32'hFFFF_FFE8;
    spi_write(A_CONTROL, 1);
    settle();
    spi_read(16'h0000, 16'h10);
    expect_word("ID after a write", rbuf[0], ID_VALUE);
    for (int a = 1; a < 16; a++)
      expect_word($sformatf("register 0x%h after writes to read-only and unmapped addresses", a[7:0]), rbuf[a],
                  a == A_TM_OUT_MATCH ? 32'h0000_1357 : 32'h0);
    spi_read(A_PENDING0, 4);
    for (int a = 0; a < 4; a++) expect_word("DUMP_PENDING and DUMP_OVERRUN after writes", rbuf[a], 32'h0);
    spi_read(A_CONFIG, 64);
    for (int a = 0; a < 64; a++) expect_word($sformatf("register 0x%h", 8'(A_CONFIG + a)), rbuf[a], 32'h0);
    foreach (unmapped_list[i]) rd_expect(unmapped_list[i], 32'h0, "unmapped address");

    // Code memory in every macro, and addresses beside it
    for (int n = 0; n < 8; n++) wbuf[n] = {$urandom};
    for (int n = 0; n < 8; n++) code_init[n] = wbuf[n];
    spi_write(A_CODE, 8);
    for (int n = 0; n < 8; n++) wbuf[n] = {$urandom};
    for (int n = 0; n < 8; n++) code_init[1024 + n] = wbuf[n];
    spi_write(A_CODE + 16'd1024, 8);
    for (int n = 0; n < 8; n++) wbuf[n] = {$urandom};
    for (int n = 0; n < 8; n++) code_init[2040 + n] = wbuf[n];
    spi_write(A_CODE + 16'd2040, 8);
    for (int n = 0; n < 4; n++) wbuf[n] = {$urandom};
    for (int n = 0; n < 4; n++) code_init[636 + n] = wbuf[n];
    spi_write(A_CODE + 16'd636, 4);
    wbuf[0] = 32'hDEAD_BEEF;
    spi_write(16'h1800, 1);
    spi_write(16'h0800, 1);
    spi_write(16'h3000, 1);
    spi_read(A_CODE, 8);
    for (int n = 0; n < 8; n++) expect_word($sformatf("code word %0d", n), rbuf[n], code_init[n]);
    spi_read(A_CODE + 16'd1024, 8);
    for (int n = 0; n < 8; n++) expect_word($sformatf("code word %0d", 1024 + n), rbuf[n], code_init[1024 + n]);
    spi_read(A_CODE + 16'd2040, 8);
    for (int n = 0; n < 8; n++) expect_word($sformatf("code word %0d", 2040 + n), rbuf[n], code_init[2040 + n]);
    spi_read(A_CODE + 16'd636, 4);
    for (int n = 0; n < 4; n++) expect_word($sformatf("code word %0d", 636 + n), rbuf[n], code_init[636 + n]);
    rd_expect(16'h1800, 32'h0, "unmapped address above code memory");

    // Dump records are read only
    rd(A_DUMP + 16'd17, value);
    wr(A_DUMP + 16'd17, ~value);
    rd_expect(A_DUMP + 16'd17, value, "dump word after a host write");
    rd_expect(16'h21E0, 32'h0, "unmapped address above dump records");

    // Channel state of disabled channels, every bit of every field
    foreach (state_channels[i]) begin
      for (int w = 0; w < 8; w++) begin
        state = {$urandom, $urandom, $urandom} & (w == 0 ? USED_W0 : w == 1 ? USED_W1 : w == 2 ? USED_W2 : {96{1'b1}});
        st_init[state_channels[i]][w] = state;
        wbuf[0] = state[31:0];
        wbuf[1] = state[63:32];
        wbuf[2] = state[95:64];
        wbuf[3] = 32'hFFFF_FFFF;
        spi_write(A_STATE + 16'(32 * state_channels[i] + 4 * w), 4);
      end
    end
    foreach (state_channels[i]) begin
      for (int w = 0; w < 8; w++) begin
        spi_read(A_STATE + 16'(32 * state_channels[i] + 4 * w), 4);
        for (int f = 0; f < 3; f++)
          expect_word($sformatf("channel %0d W%0d frame %0d", state_channels[i], w, f), rbuf[f],
                      st_init[state_channels[i]][w][32 * f +: 32]);
        expect_word("state frame 3", rbuf[3], 32'h0);
      end
    end

    // Frames 1 and 2 read alone come from the word, not from a stale latch
    spi_read(A_STATE + 16'(32 * 47 + 4 * 5 + 2), 1);
    expect_word("channel 47 W5 frame 2 read alone", rbuf[0], st_init[47][5][95:64]);
    spi_read(A_STATE + 16'(32 * 0 + 4 * 1 + 1), 2);
    expect_word("channel 0 W1 frame 1 read alone", rbuf[0], st_init[0][1][63:32]);
    expect_word("channel 0 W1 frame 2 after frame 1", rbuf[1], st_init[0][1][95:64]);
    spi_read(A_STATE + 16'(32 * 21 + 4 * 7 + 1), 1);
    expect_word("channel 21 W7 frame 1 read alone", rbuf[0], st_init[21][7][63:32]);

    // Frames 0 and 1 alone commit nothing, frame 2 commits the word
    wbuf[0] = ~st_init[21][3][31:0];
    wbuf[1] = ~st_init[21][3][63:32];
    spi_write(A_STATE + 16'(32 * 21 + 12), 2);
    settle();
    spi_read(A_STATE + 16'(32 * 21 + 12), 3);
    for (int f = 0; f < 3; f++) expect_word("channel 21 W3 before frame 2", rbuf[f], st_init[21][3][32 * f +: 32]);
    wbuf[0] = ~st_init[21][3][31:0];
    wbuf[1] = ~st_init[21][3][63:32];
    spi_write(A_STATE + 16'(32 * 21 + 12), 2);
    wbuf[0] = ~st_init[21][3][95:64];
    spi_write(A_STATE + 16'(32 * 21 + 14), 1);
    st_init[21][3] = ~st_init[21][3];
    spi_read(A_STATE + 16'(32 * 21 + 12), 3);
    for (int f = 0; f < 3; f++) expect_word("channel 21 W3 after frame 2", rbuf[f], st_init[21][3][32 * f +: 32]);
    rd_expect(A_SNAP + 16'd3, 32'h0, "snapshot frame 3");
    rd_expect(A_SNAP + 16'd191, 32'h0, "snapshot frame 3");
    rd_expect(16'h60C0, 32'h0, "unmapped address above snapshots");
    rd_expect(16'h4600, 32'h0, "unmapped address above channel state");

    // Select aborts, each followed by a clean frame
    wr(A_TM_OUT_MATCH, 32'h0000_0A0A);
    spi_cut(8'h02, A_TM_OUT_MATCH, 32'h0001_F0F0, 5);
    rd_expect(A_TM_OUT_MATCH, 32'h0000_0A0A, "TM_OUT_MATCH after an abort in the command");
    spi_cut(8'h02, A_TM_OUT_MATCH, 32'h0001_F0F0, 17);
    rd_expect(A_TM_OUT_MATCH, 32'h0000_0A0A, "TM_OUT_MATCH after an abort in the address");
    spi_cut(8'h02, A_TM_OUT_MATCH, 32'h0001_F0F0, 24 + 20);
    rd_expect(A_TM_OUT_MATCH, 32'h0000_0A0A, "TM_OUT_MATCH after a write cut at bit 20");
    spi_cut(8'h02, A_TM_OUT_MATCH, 32'h0001_F0F1, 24 + 31);
    rd_expect(A_TM_OUT_MATCH, 32'h0000_0A0A, "TM_OUT_MATCH after a write cut at bit 31");
    spi_cut(8'h03, A_TM_OUT_MATCH, 32'h0, 30);
    rd_expect(A_ID, ID_VALUE, "ID after an abort in the dummy bits");
    spi_cut(8'h03, A_ID, 32'h0, 32 + 13);
    rd_expect(A_TM_OUT_MATCH, 32'h0000_0A0A, "TM_OUT_MATCH after an abort in read data");
    wbuf[0] = 32'h0000_0111;
    wbuf[1] = 32'h0000_0222;
    spi_begin();
    spi_shift(32'h02, 8, 1'b1, value);
    spi_shift({16'h0, A_CODE_LENGTH}, 16, 1'b1, value);
    spi_shift(wbuf[0], 32, 1'b1, value);
    spi_shift(wbuf[1], 19, 1'b1, value);
    spi_end();
    spi_read(A_CODE_LENGTH, 2);
    expect_word("CODE_LENGTH 0 from a cut burst", rbuf[0], 32'h111);
    expect_word("CODE_LENGTH 1 cut short in a burst", rbuf[1], 32'(12'(~(32'(1) * 32'h0101_0111))));

    // Ignored commands
    foreach (ignored_commands[i]) begin
      spi_ignored(ignored_commands[i], A_TM_OUT_MATCH, 32'h0001_5555);
      spi_ignored(ignored_commands[i], A_ID, 32'h0001_5555);
    end
    rd_expect(A_TM_OUT_MATCH, 32'h0000_0A0A, "TM_OUT_MATCH after ignored commands");
    rd_expect(A_ID, ID_VALUE, "ID after ignored commands");

    // SNAP_REQUEST always reads 0
    wr(A_CONTROL, 32'h10);
    rd_expect(A_CONTROL, 32'h0, "CONTROL after SNAP_REQUEST");
  endtask

  logic [15:0] unmapped_list [] = '{16'h000A, 16'h000F, 16'h0024, 16'h003F, 16'h0070, 16'h0087, 16'h00FF,
                                    16'h0100, 16'h0107, 16'h0FFF, 16'h17FF + 16'h1, 16'h1FFF, 16'h3FFF,
                                    16'h45FF + 16'h1, 16'h5FFF, 16'h7000, 16'h8007, 16'hA000, 16'hF047, 16'hFFFF};
  int          state_channels [] = '{0, 21, 47};
  logic [7:0]  ignored_commands [] = '{8'h00, 8'h01, 8'h06, 8'h0A, 8'h12, 8'h22, 8'h42, 8'h82,
                                       8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83, 8'hFF};

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  int code_words [8];

  // Channels, codes and events left unserviced, so flags and pending records pile up
  task automatic random_traffic(input int n_channels, input int windows);
    err_allowed    = 1'b1;
    tm_out_allowed = 1'b1;
    irq_low        = 1'b0;
    for (int k = 0; k < 8; k++) begin
      code_words[k] = (k * 293 + 17) % 2048;
      code_init[code_words[k]] = $urandom;
      wr(A_CODE + 16'(code_words[k]), code_init[code_words[k]]);
    end
    for (int n = 0; n < 16; n++) begin
      len_reg[n] = 12'(63 + $urandom % 4033);
      wr(A_CODE_LENGTH + 16'(n), {20'h0, len_reg[n]});
    end
    for (int k = 0; k < n_channels; k++) random_channel((k * 11 + 5) % CHANNELS, k % 2, 1 + k % 2, 1'b1);
    wr(A_IRQ_ENABLE, 32'h7);
    wr(A_TM_OUT_MATCH, 32'h1_0000 | 32'(fe_count[0] / 64 + 2));
    fe_period[0] = FE_PERIOD;
    fe_period[1] = FE_PERIOD;
    if (!fe_run[0]) fe_start(FE_RANDOM, 0, 0, FE_OFFSET);
    fe_wait_count(0, fe_count[0] + 64 * windows / 2);
    pulse_tm_in(5);
    wr(A_CONTROL, 32'h10);
    fe_wait_count(0, fe_count[0] + 64 * windows / 2);
  endtask

  // Code words and host-owned state fields that no reset may change
  task automatic check_memories_kept(input string after);
    for (int k = 0; k < 8; k++) rd_expect(A_CODE + 16'(code_words[k]), code_init[code_words[k]], {"code word after ", after});
    for (int c = 0; c < CHANNELS; c++) begin
      if (!cfg_init[c][0]) continue;
      spi_read(A_STATE + 16'(32 * c), 3);
      if (({rbuf[2], rbuf[1], rbuf[0]} & HOST_W0) !== (st_init[c][0] & HOST_W0))
        fail($sformatf("channel %0d W0 host fields after %s", c, after));
      spi_read(A_STATE + 16'(32 * c + 4), 3);
      if ({rbuf[2], rbuf[1], rbuf[0]} !== st_init[c][1]) fail($sformatf("channel %0d W1 after %s", c, after));
    end
  endtask

  // ==========================================================================
  // rst_n
  // ==========================================================================
  task automatic test_chip_reset();
    logic [31:0] old_value, new_value, got, unused;
    int          word, since;
    realtime     fall_at;
    watchdog_ns = 20.0e6;
    chip_reset(300.0);
    random_traffic(10, 8);

    // Minimum length in mid-traffic, asserted inside a read frame
    spi_begin();
    spi_shift(32'h03, 8, 1'b1, unused);
    spi_shift({16'h0, A_VISIT_COUNT}, 16, 1'b1, unused);
    spi_shift(32'h0, 5, 1'b1, unused);
    rst_n   = 1'b0;
    fall_at = $realtime;
    spi_shift(32'h0, 3, 1'b0, unused);
    spi_end();
    #(fall_at + 250.0 - $realtime);
    rst_n = 1'b1;
    shadow_reset();
    since = fe_total[0];
    #(10.0);
    rd_expect(A_WINDOW, 32'h0, "WINDOW by the first frame after rst_n");
    err_allowed    = 1'b0;
    tm_out_allowed = 1'b0;
    wait_cycles(4);
    if (irq !== 1'b0 || err !== 1'b0 || tm_out !== 1'b0) fail("irq, err or tm_out high after rst_n");
    irq_low = 1'b1;
    check_reset_values(1'b0);
    check_memories_kept("rst_n");
    for (int c = 0; c < CHANNELS; c++) cfg_init[c] = 2'b00;
    fe_wait_count(0, fe_count[0] + 64);
    while ((fe_total[0] - since) % 64 != 32) fe_wait_count(0, fe_count[0] + 1);
    rd_expect(A_WINDOW, {16'((fe_total[1] - since) / 64), 16'((fe_total[0] - since) / 64)}, "WINDOW counting after rst_n");
    rd_expect(A_VISIT_COUNT, 32'h0, "VISIT_COUNT with no channel enabled");

    // Long reset: frames and samples during it are not accepted
    rst_n = 1'b0;
    #(100.0);
    wr(A_TM_OUT_MATCH, 32'h0001_0003);
    wr(A_IRQ_ENABLE, 32'h7);
    wr(A_CODE_LENGTH, 32'h0000_0040);
    spi_cut(8'h03, A_ID, 32'h0, 64);
    #(1500.0);
    rst_n = 1'b1;
    since = fe_total[0];
    #(10.0);
    rd_expect(A_WINDOW, 32'h0, "WINDOW after a reset of 5 us with running front-ends");
    rd_expect(A_TM_OUT_MATCH, 32'h0, "TM_OUT_MATCH written during rst_n");
    rd_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written during rst_n");
    rd_expect(A_CODE_LENGTH, 32'd1022, "CODE_LENGTH written during rst_n");

    // Across the SPI write handshake
    for (int k = 0; k < 24; k++) begin
      word      = 100 + 3 * k;
      rd(A_CODE + 16'(word), old_value);
      new_value = ~old_value ^ 32'(k);
      spi_begin();
      spi_shift(32'h02, 8, 1'b1, unused);
      spi_shift({16'h0, A_CODE + 16'(word)}, 16, 1'b1, unused);
      spi_shift(new_value, 32, 1'b1, unused);
      spi_end();
      #(real'(k) * 9.7);
      rst_n = 1'b0;
      #(250.0);
      rst_n = 1'b1;
      #(10.0);
      rd(A_CODE + 16'(word), got);
      if (got !== old_value && got !== new_value)
        fail($sformatf("code word written across rst_n at offset %0d reads %h, neither %h nor %h", k, got, old_value, new_value));
      wr(A_TM_OUT_MATCH, 32'(k));
      rd_expect(A_TM_OUT_MATCH, 32'(k), "TM_OUT_MATCH after rst_n across a write");
    end

    // Across the SPI read request and response
    for (int k = 0; k < 24; k++) begin
      word = 100 + 3 * k;
      rd(A_CODE + 16'(word), old_value);
      spi_begin();
      spi_shift(32'h03, 8, 1'b1, unused);
      spi_shift({16'h0, A_CODE + 16'(word)}, 16, 1'b1, unused);
      #(real'(k) * 9.7);
      rst_n = 1'b0;
      spi_shift(32'h0, 4, 1'b0, unused);
      spi_end();
      #(250.0);
      rst_n = 1'b1;
      #(10.0);
      rd_expect(A_CODE + 16'(word), old_value, "code word read after rst_n across a read");
      rd_expect(A_ID, ID_VALUE, "ID after rst_n across a read");
    end

    // Across FIFO writes, at twelve phases of the fe0 clock
    for (int j = 0; j < 12; j++) begin
      fe_wait_count(0, fe_count[0] + 1);
      #(real'(j) * FE_PERIOD / 12.0);
      rst_n = 1'b0;
      #(250.0);
      rst_n = 1'b1;
      since = fe_total[0];
      while (fe_total[0] - since < 96) fe_wait_count(0, fe_count[0] + 1);
      rd_expect(A_WINDOW, 32'h0001_0001, $sformatf("WINDOW after rst_n at fe0 phase %0d", j));
      rd_expect(A_STATUS, 32'h0, "STATUS after rst_n across FIFO writes");
    end

    // rst_n together with all three soft resets, then a case from sample 0
    fe_stop();
    wr(A_CONTROL, 32'h7);
    wait_cycles(12);
    chip_reset(250.0);
    #(10.0);
    rd_expect(A_CONTROL, 32'h0, "CONTROL after rst_n during soft resets");
    check_reset_values(1'b1);
    load_case("reset");
    run_loaded_case();
    short_stream_check(5, 4);
  endtask

  // ==========================================================================
  // Soft resets
  // ==========================================================================
  task automatic soft_reset(input logic [2:0] which);
    wr(A_CONTROL, {29'h0, which});
    wait_cycles(40);
    rd_expect(A_CONTROL, 32'h0, "CONTROL once the soft reset has ended");
  endtask

  // fe1 reset part way through the reset case: fe0 channels keep matching the model
  bit fe1_reset_due = 1'b0;
  int partial_fe    = 1;
  int partial_at    = 64 * 6 + 30;

  task automatic test_soft_reset();
    logic [31:0] status, window, pending, tm_window;
    logic [47:0] pending_before;
    int since0, since1, n_read;
    watchdog_ns = 20.0e6;
    chip_reset(300.0);
    random_traffic(12, 8);

    // Overrun flags to be cleared or kept
    fe_period[0] = 4.0;
    fe_period[1] = 4.0;
    fe_wait_count(0, fe_count[0] + 200);
    fe_period[0] = FE_PERIOD;
    fe_period[1] = FE_PERIOD;
    fe_wait_count(0, fe_count[0] + 8);
    rd(A_STATUS, status);
    if (status[1:0] !== 2'b11) fail($sformatf("STATUS %h after both front-ends ran too fast", status));
    if (err !== 1'b1) fail("err low while FE0_OVERRUN and FE1_OVERRUN are set");

    // FE0_RESET alone
    wait (fe_count[1] % 64 == 8);
    rd(A_WINDOW, tm_window);
    spi_read(A_PENDING0, 2);
    pending_before = {rbuf[1][15:0], rbuf[0]};
    wait (fe_count[0] % 64 == 20);
    wr(A_CONTROL, 32'h2);
    since0 = fe_total[0];
    wait_cycles(40);
    rd(A_WINDOW, window);
    if (window[15:0] !== 16'h0) fail($sformatf("fe0 window counter %0d after FE0_RESET", window[15:0]));
    if (window[31:16] < tm_window[31:16] || window[31:16] > tm_window[31:16] + 16'd3)
      fail($sformatf("fe1 window counter %0d after FE0_RESET, %0d before", window[31:16], tm_window[31:16]));
    rd_expect(A_CONTROL, 32'h0, "CONTROL once FE0_RESET has ended");
    rd(A_STATUS, status);
    if (status[1:0] !== 2'b10) fail($sformatf("STATUS %h after FE0_RESET, FE1_OVERRUN only expected", status));
    spi_read(A_PENDING0, 2);
    if (({rbuf[1][15:0], rbuf[0]} & pending_before) !== pending_before)
      fail($sformatf("DUMP_PENDING %h_%h after FE0_RESET, %h before", rbuf[1], rbuf[0], pending_before));

    // FE1_RESET alone
    wait (fe_count[1] % 64 == 20);
    wr(A_CONTROL, 32'h4);
    wait_cycles(40);
    spi_read(A_WINDOW, 1);
    window = rbuf[0];
    if (window[31:16] !== 16'h0) fail($sformatf("fe1 window counter %0d after FE1_RESET", window[31:16]));
    if (window[15:0] !== 16'((fe_total[0] - since0) / 64) && window[15:0] !== 16'((fe_total[0] - since0 - 8) / 64))
      fail($sformatf("fe0 window counter %0d after FE1_RESET, %0d expected", window[15:0], (fe_total[0] - since0) / 64));
    rd_expect(A_CONTROL, 32'h0, "CONTROL once FE1_RESET has ended");
    rd(A_STATUS, status);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS %h after FE1_RESET", status));

    // CORR_RESET alone, with a snapshot pending and a time mark held
    pulse_tm_in(5);
    rd(A_TM_IN_WINDOW, tm_window);
    wr(A_CONTROL, 32'h10);
    soft_reset(3'b001);
    spi_read(A_STATUS, 8);
    if (rbuf[0][4:2] !== 3'b100) fail($sformatf("STATUS %h after CORR_RESET, only TM_EVENT expected", rbuf[0]));
    expect_word("IRQ_ENABLE after CORR_RESET", rbuf[1], 32'h7);
    expect_word("IRQ_STATUS after CORR_RESET", rbuf[2], 32'h2);
    expect_word("TM_IN_WINDOW after CORR_RESET", rbuf[4], tm_window);
    if (rbuf[5][16] !== 1'b1) fail("TM_OUT_MATCH enable lost by CORR_RESET");
    expect_word("VISIT_COUNT after CORR_RESET", rbuf[7], 32'h0);
    spi_read(A_PENDING0, 4);
    for (int a = 0; a < 4; a++) expect_word("DUMP_PENDING and DUMP_OVERRUN after CORR_RESET", rbuf[a], 32'h0);
    spi_read(A_CODE_LENGTH, 16);
    for (int n = 0; n < 16; n++) expect_word("CODE_LENGTH after CORR_RESET", rbuf[n], {20'h0, len_reg[n]});
    spi_read(A_CONFIG, CHANNELS);
    for (int c = 0; c < CHANNELS; c++)
      expect_word($sformatf("CHANNEL_CONFIG %0d after CORR_RESET", c), rbuf[c], {30'h0, cfg_init[c][1], 1'b0});
    if (err !== 1'b0) fail("err high after CORR_RESET cleared every overrun flag");
    err_allowed = 1'b0;
    fe_wait_count(0, fe_count[0] + 130);
    rd_expect(A_VISIT_COUNT, 32'h0, "VISIT_COUNT two windows after CORR_RESET");
    check_memories_kept("soft resets");
    wr(A_STATUS, 32'h10);
    wr(A_TM_OUT_MATCH, 32'h0);
    wr(A_IRQ_ENABLE, 32'h0);
    settle();
    irq_low        = 1'b1;
    tm_out_allowed = 1'b0;

    // CORR_RESET at drifting offsets to the visits, then one channel visited per window
    for (int c = 0; c < CHANNELS; c++) cfg_init[c][0] = 1'b0;
    for (int j = 0; j < 16; j++) begin
      for (int c = 0; c < 4; c++) begin
        cfg_init[4 * c + 1] = 2'b00;
        wr(A_CONFIG + 16'(4 * c + 1), 32'h1);
      end
      fe_wait_count(0, fe_count[0] + 20);
      #(real'(j) * 9.1);
      soft_reset(3'b001);
      rd_expect(A_VISIT_COUNT, 32'h0, $sformatf("VISIT_COUNT after CORR_RESET at offset %0d", j));
      spi_read(A_CONFIG, 16);
      for (int c = 0; c < 16; c++) expect_word("CHANNEL_CONFIG after CORR_RESET", rbuf[c], {30'h0, cfg_init[c][1], 1'b0});
    end
    for (int c = 0; c < CHANNELS; c++) cfg_init[c] = 2'b00;

    // FE0_RESET across FIFO writes, at twelve phases of the fe0 clock
    for (int j = 0; j < 12; j++) begin
      fe_wait_count(0, fe_count[0] + 1);
      #(real'(j) * FE_PERIOD / 12.0);
      since0 = fe_total[0];
      soft_reset(3'b010);
      while (fe_total[0] - since0 < 100) fe_wait_count(0, fe_count[0] + 1);
      rd(A_WINDOW, window);
      if (window[15:0] !== 16'h1) fail($sformatf("fe0 window counter %0d after FE0_RESET at phase %0d", window[15:0], j));
      rd_expect(A_STATUS, 32'h0, "STATUS after FE0_RESET across FIFO writes");
    end

    // All three together from a stopped front-end, then the reset case
    fe_stop();
    soft_reset(3'b111);
    rd_expect(A_WINDOW, 32'h0, "WINDOW after all soft resets");
    clear_config();
    load_case("reset");
    run_loaded_case();

    // Again with FE1_RESET part way through: fe0 channels must still match
    fe_stop();
    soft_reset(3'b111);
    clear_config();
    load_case("reset");
    fe1_reset_due = 1'b1;
    run_loaded_case_partial();

    // FE0_RESET inside the fe0 pass, with filler channels to lengthen the pass
    fe_stop();
    soft_reset(3'b111);
    clear_config();
    load_case("reset");
    run_cut_case();

    // FE1_RESET inside the fe1 pass of window 2, twice with different samples in it
    cut_fe1_twice();
  endtask

  task automatic run_loaded_case_partial();
    int n_read;
    bit did;
    apply_setup();
    set_irq_enable(3'b001);
    fe_start(FE_CASE, pad_count(fe_case_n[0]), pad_count(fe_case_n[1]), FE_OFFSET);
    while (fe_run[0] || fe_run[1] || fe_active[0] || fe_active[1]) begin
      if (fe1_reset_due && fe_count[partial_fe] >= partial_at - 64) begin
        fe1_reset_due = 1'b0;
        while (fe_count[partial_fe] > partial_at) partial_at += 64;
        fe_wait_count(partial_fe, partial_at);
        for (int c = 0; c < CHANNELS; c++) if (cfg_init[c][1] == partial_fe[0]) rec_ignore[c] = 1'b1;
        soft_reset(partial_fe == 1 ? 3'b100 : 3'b010);
      end
      if (irq === 1'b1) service_dumps(n_read);
      else #(150.0);
    end
    drain_records();
    check_records_complete();
    for (int c = 0; c < CHANNELS; c++)
      if (cfg_init[c][0] && cfg_init[c][1] != partial_fe[0] && rec_count[c] == 0)
        fail($sformatf("channel %0d on the running front-end has no records in case %s", c, case_name));
    rd_expect(A_STATUS, 32'h0, $sformatf("STATUS after FE%0d_RESET in a case", partial_fe));
  endtask

  // ==========================================================================
  // Front-end reset inside its own pass
  // ==========================================================================
  localparam int FILL_FIRST = 6;
  localparam int FILL_COUNT = 12;

  // Cut windows of the fe0 stream and the reset times after the expected pass start (ns)
  int  cut_window [5] = '{2, 4, 7, 10, 12};
  real cut_offset [5] = '{30.0, 70.0, 110.0, 450.0, 800.0};
  int  cut_visits [CHANNELS];
  int  cut_checked [CHANNELS];
  bit  cut_probe  [CHANNELS];

  // Phases, rates and an empty dump period in one burst; the accumulators are never dumped
  task automatic filler_channel(input int c);
    logic [95:0] w [3];
    logic [3:0]  code;
    longint unsigned modulus;
    code    = 4'($urandom);
    modulus = longint'(len_reg[code] + 1) << 16;
    w[0] = '0;
    w[0][31:0]  = $urandom;
    w[0][59:32] = 28'(longint'({$urandom, $urandom}) % modulus);
    w[0][83:60] = 24'($urandom);
    w[0][87:84] = code;
    w[0][90:88] = 3'($urandom);
    w[1] = '0;
    w[1][31:0]  = $urandom;
    w[1][59:32] = 28'($urandom % 24577);
    w[1][83:60] = 24'($urandom);
    w[2] = '0;
    w[2][11:8]  = 4'($urandom);
    for (int k = 0; k < 3; k++) begin
      wbuf[4 * k]     = w[k][31:0];
      wbuf[4 * k + 1] = w[k][63:32];
      wbuf[4 * k + 2] = w[k][95:64];
      wbuf[4 * k + 3] = 32'h0;
      st_init[c][k]   = w[k];
    end
    spi_write(A_STATE + 16'(32 * c), 12);
  endtask

  // Visits of an fe0 channel in the cut pass, from its carrier phase
  task automatic cut_visited(input int c, input int earlier, output bit visited);
    logic [95:0] zero_visits, one_visit;
    zero_visits = phases_after(c, earlier);
    one_visit   = phases_after(c, earlier + 1);
    spi_read(A_STATE + 16'(32 * c), 1);
    if (rbuf[0] === zero_visits[31:0])     visited = 1'b0;
    else if (rbuf[0] === one_visit[31:0])  visited = 1'b1;
    else fail($sformatf("channel %0d carrier phase %h after a cut pass, neither %0d nor %0d visits", c, rbuf[0], earlier, earlier + 1));
  endtask

  // The reset case with fillers on fe0. Each cut stops fe0 two samples into the
  // next window, lands FE0_RESET inside the pass of the window and restarts the
  // stream from that window, so channels that the pass did not reach see the
  // model's samples in order. Dumps are served only while fe0 is stopped.
  task automatic run_cut_case();
    int n_read, trigger, last, count, begun, kept;
    int n0, n1, e_prev, e;
    bit visited, previous, found;
    longint visits;
    logic [31:0] window;
    apply_setup();
    for (int c = FILL_FIRST; c < FILL_FIRST + FILL_COUNT; c++) begin
      filler_channel(c);
      cfg_init[c] = 2'b01;
    end
    for (int k = 0; k < FILL_COUNT; k++) wbuf[k] = 32'h1;
    spi_write(A_CONFIG + 16'(FILL_FIRST), FILL_COUNT);
    foreach (cut_visits[c]) cut_visits[c] = 0;
    foreach (cut_probe[c]) cut_probe[c] = cfg_init[c] == 2'b01 && (c < FILL_FIRST || c == FILL_FIRST + FILL_COUNT / 2 || c == FILL_FIRST + FILL_COUNT - 1);
    set_irq_enable(3'b001);
    fe_period[0] = FE_PERIOD;
    fe_period[1] = FE_PERIOD;
    fe_start(FE_CASE, 64 * (cut_window[0] + 1) + 2, pad_count(fe_case_n[1]), FE_OFFSET);
    begun = 0;

    foreach (cut_window[j]) begin
      trigger = 64 * cut_window[j] + 27;
      if (fe_count[0] > trigger) fail($sformatf("fe0 passed sample %0d before the cut of window %0d", trigger, cut_window[j]));
      fe_wait_count(0, trigger);

      // The write takes effect about 2,275 ns after its frame starts, and the pass
      // starts about 2,360 ns after this edge
      if (j == 0) foreach (rec_next[c]) cut_checked[c] = rec_next[c];
      #(86.0 + cut_offset[j]);
      wr(A_CONTROL, 32'h2);
      wait_cycles(40);
      rd_expect(A_CONTROL, 32'h0, "CONTROL once FE0_RESET in a pass has ended");
      wait (!fe_active[0]);
      wait_cycles(300);
      rd(A_WINDOW, window);
      if (window[15:0] !== 16'h0) fail($sformatf("fe0 window counter %0d after FE0_RESET in a pass", window[15:0]));
      rd_expect(A_STATUS, 32'h0, "STATUS after FE0_RESET in a pass");

      // The channels that the cut pass reached come first in channel order. Their
      // visit read a window that was being cleared, so their later records follow
      // no model and are left unchecked.
      count    = 0;
      last     = -1;
      previous = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!cut_probe[c]) continue;
        cut_visited(c, cut_window[j] + cut_visits[c], visited);
        if (visited && !previous) fail($sformatf("channel %0d visited by the cut pass of window %0d after a channel before it was not", c, cut_window[j]));
        previous      = visited;
        cut_visits[c] = cut_visits[c] + int'(visited);
        count         = count + int'(visited);
        if (visited) last = c;
        if (visited && c < FILL_FIRST) rec_ignore[c] = 1'b1;
      end
      if (previous) fail($sformatf("the cut pass of fe0 window %0d reached the last channel", cut_window[j]));
      if (count > 0) begun = begun + 1;
      $display("FE0_RESET %0.0f ns into the pass of fe0 window %0d: %0d probed channels visited, last %0d",
               cut_offset[j], cut_window[j], count, last);

      if (irq === 1'b1) service_dumps(n_read);

      // Restart from the cut window, in step with fe1 while it runs
      fe_count[0] = 64 * cut_window[j];
      fe_limit[0] = (j + 1 < $size(cut_window)) ? 64 * (cut_window[j + 1] + 1) + 2 : pad_count(fe_case_n[0]);
      fe_delay[0] = 0.0;
      if (fe_run[1] && fe_limit[1] - fe_count[1] > 140) begin
        wait (fe_count[1] % 64 == 61);
        wait (fe_count[1] % 64 == 62);
        fe_delay[0] = FE_PERIOD / 2.0 - FE_OFFSET;
      end
      fe_run[0] = 1'b1;
    end
    if (begun < 3) fail($sformatf("only %0d cut passes had begun when FE0_RESET landed", begun));

    // Rest of the stream and every record
    while (fe_run[0] || fe_run[1] || fe_active[0] || fe_active[1]) begin
      if (err_flag && !err_allowed) report_err();
      if (irq === 1'b1) service_dumps(n_read);
      else #(150.0);
    end
    drain_records();
    check_records_complete();
    kept = 0;
    for (int c = 0; c < FILL_FIRST; c++) if (cfg_init[c] == 2'b01) kept = kept + rec_next[c] - cut_checked[c];
    if (kept == 0) fail("no fe0 record of the case was checked after a cut");

    // Phases of every channel, where a cut pass added at most one visit per cut
    n0     = fe_case_n[0] / 64;
    n1     = fe_case_n[1] / 64;
    visits = 0;
    e_prev = $size(cut_window);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!cfg_init[c][0]) continue;
      if (cfg_init[c][1]) begin
        check_state_exact(c, n1);
        visits = visits + n1;
        continue;
      end
      spi_read(A_STATE + 16'(32 * c), 3);
      found = 1'b0;
      for (e = 0; e <= e_prev && !found; e++) found = ({rbuf[2], rbuf[1], rbuf[0]} === phases_after(c, n0 + e));
      e = e - 1;
      if (!found) fail($sformatf("fe0 channel %0d W0 %h after the cuts matches no visit count", c, {rbuf[2], rbuf[1], rbuf[0]}));
      if (cut_probe[c] && e != cut_visits[c]) fail($sformatf("fe0 channel %0d has %0d cut visits, %0d seen", c, e, cut_visits[c]));
      check_state_exact(c, n0 + e);
      e_prev = e;
      visits = visits + n0 + e;
    end
    spi_read(A_STATUS, 1);
    expect_word("STATUS after the cut passes", rbuf[0], 32'h0);
    spi_read(A_WINDOW, 2);
    expect_word("WINDOW after the cut passes", rbuf[0], {16'(n1), 16'(n0 - cut_window[$size(cut_window) - 1])});
    expect_word("VISIT_COUNT after the cut passes", rbuf[1], 32'(visits));
    $display("%0d fe0 records matched the model after FE0_RESET in a pass", kept);
  endtask

  // ==========================================================================
  // Front-end 1 reset inside its own pass, twice
  // ==========================================================================
  localparam int TWICE_FIRST  = 20;
  localparam int TWICE_COUNT  = 8;
  localparam int TWICE_WINDOW = 2;

  logic [3:0] twice_samples [2][0:64 * (TWICE_WINDOW + 1) + 1];

  // Visits read lane-cycle m in visit cycle 5 + m, and the next visit is named 8 cycles
  // after the last one, so the last visit named before the reset reads all of its
  // samples from the cleared half. The two runs differ only in the samples of the cut
  // window (window 2, the first half again), so that visit must leave the same
  // accumulators (W3 to W7) in both.
  task automatic cut_fe1_twice();
    logic [95:0] words [2][5];
    bit          visited [2][TWICE_COUNT];
    int          last [2];
    int          n;
    bit          seen;
    n = 64 * (TWICE_WINDOW + 1) + 2;
    for (int k = 0; k < n; k++) begin
      twice_samples[0][k] = 4'($urandom);
      twice_samples[1][k] = (k >= 64 * TWICE_WINDOW && k < 64 * (TWICE_WINDOW + 1)) ? ~twice_samples[0][k] : twice_samples[0][k];
    end
    for (int c = TWICE_FIRST; c < TWICE_FIRST + TWICE_COUNT; c++) begin
      filler_channel(c);
      for (int w = 3; w < 8; w++) st_init[c][w] = '0;
    end

    for (int run = 0; run < 2; run++) begin
      fe_stop();
      soft_reset(3'b111);
      clear_config();
      for (int c = TWICE_FIRST; c < TWICE_FIRST + TWICE_COUNT; c++) begin
        for (int w = 0; w < 8; w++) begin
          wbuf[4 * w]     = st_init[c][w][31:0];
          wbuf[4 * w + 1] = st_init[c][w][63:32];
          wbuf[4 * w + 2] = st_init[c][w][95:64];
          wbuf[4 * w + 3] = 32'h0;
        end
        spi_write(A_STATE + 16'(32 * c), 32);
        cfg_init[c] = 2'b11;
      end
      for (int k = 0; k < TWICE_COUNT; k++) wbuf[k] = 32'h3;
      spi_write(A_CONFIG + 16'(TWICE_FIRST), TWICE_COUNT);
      for (int k = 0; k < n; k++) fe1_mem[k] = twice_samples[run][k];
      fe_case_n[1] = n;
      settle();
      fe_period[1] = FE_PERIOD;
      fe_start(FE_CASE, -1, n, 0.0);

      // As in the fe0 cuts, this lands the reset about 300 ns into the pass
      fe_wait_count(1, 64 * TWICE_WINDOW + 27);
      #(86.0 + 300.0);
      wr(A_CONTROL, 32'h4);
      wait_cycles(40);
      rd_expect(A_CONTROL, 32'h0, "CONTROL once FE1_RESET in a pass has ended");
      wait (!fe_active[1]);
      wait_cycles(300);
      clear_config();

      last[run] = -1;
      seen      = 1'b1;
      for (int c = TWICE_FIRST; c < TWICE_FIRST + TWICE_COUNT; c++) begin
        cut_visited(c, TWICE_WINDOW, visited[run][c - TWICE_FIRST]);
        if (visited[run][c - TWICE_FIRST] && !seen)
          fail($sformatf("channel %0d visited by the cut fe1 pass after a channel before it was not", c));
        seen = visited[run][c - TWICE_FIRST];
        if (seen) last[run] = c;
      end
      if (last[run] < 0 || seen) fail($sformatf("FE1_RESET missed the pass of fe1 window %0d (last visited %0d)", TWICE_WINDOW, last[run]));
      for (int w = 3; w < 8; w++) begin
        spi_read(A_STATE + 16'(32 * last[run] + 4 * w), 3);
        words[run][w - 3] = {rbuf[2], rbuf[1], rbuf[0]};
      end
    end

    for (int k = 0; k < TWICE_COUNT; k++)
      if (visited[1][k] != visited[0][k]) fail("the two cut fe1 passes visited different channels");
    for (int w = 3; w < 8; w++)
      if (words[1][w - 3] !== words[0][w - 3])
        fail($sformatf("channel %0d W%0d after a visit cut by FE1_RESET depends on the cleared samples: %h, then %h",
                       last[0], w, words[0][w - 3], words[1][w - 3]));
    $display("FE1_RESET in the fe1 pass: channels %0d to %0d visited, channel %0d read a cleared half in both runs",
             TWICE_FIRST, last[0], last[0]);
    for (int c = TWICE_FIRST; c < TWICE_FIRST + TWICE_COUNT; c++) cfg_init[c] = 2'b00;
  endtask

  // ==========================================================================
  // Overruns
  // ==========================================================================
  task automatic test_overrun();
    logic [31:0] status, value;
    int since;
    watchdog_ns = 20.0e6;
    chip_reset(300.0);
    set_irq_enable(3'b100);

    // fe0 faster than the core can take samples
    fe_period[0] = 4.0;
    fe_period[1] = FE_PERIOD;
    fe_start(FE_RANDOM, 0, 0, FE_OFFSET);
    err_allowed = 1'b1;
    fe_wait_count(0, 300);
    fe_period[0] = FE_PERIOD;
    fe_wait_count(0, fe_count[0] + 4);
    if (err !== 1'b1) fail("err low after fe0 overran its FIFO");
    if (irq !== 1'b1) fail("irq low with FE0_OVERRUN set and the error event enabled");
    rd_expect(A_STATUS, 32'h1, "STATUS after fe0 overran");
    rd_expect(A_IRQ_STATUS, 32'h4, "IRQ_STATUS after fe0 overran");
    wr(A_STATUS, 32'hFFFF_FFEE);
    rd_expect(A_STATUS, 32'h1, "STATUS after writing 0 to FE0_OVERRUN");
    wr(A_IRQ_ENABLE, 32'h3);
    irq_en = 3'b011;
    settle();
    if (irq !== 1'b0) fail("irq high with only FE0_OVERRUN set and the error event disabled");
    if (err !== 1'b1) fail("err low with FE0_OVERRUN set");
    wr(A_IRQ_ENABLE, 32'h4);
    irq_en = 3'b100;
    wr(A_STATUS, 32'h1);
    settle();
    if (err !== 1'b0 || irq !== 1'b0) fail("err or irq high after FE0_OVERRUN was cleared");
    err_allowed = 1'b0;
    rd_expect(A_STATUS, 32'h0, "STATUS after clearing FE0_OVERRUN");

    // Normal rate again: windows count on and nothing overruns
    wait (fe_count[0] % 64 == 32);
    since = fe_count[0];
    spi_read(A_WINDOW, 1);
    value = rbuf[0];
    fe_wait_count(0, since + 64 * 4);
    rd_expect(A_WINDOW, {value[31:16] + 16'd4, value[15:0] + 16'd4}, "WINDOW after an overrun");
    rd_expect(A_STATUS, 32'h0, "STATUS four windows after an overrun");

    // fe1 overrun, cleared by FE1_RESET; CORR_RESET keeps FE0_OVERRUN
    err_allowed  = 1'b1;
    fe_period[1] = 4.0;
    fe_wait_count(1, fe_count[1] + 300);
    fe_period[1] = FE_PERIOD;
    fe_wait_count(1, fe_count[1] + 4);
    rd_expect(A_STATUS, 32'h2, "STATUS after fe1 overran");
    wr(A_STATUS, 32'h1);
    rd_expect(A_STATUS, 32'h2, "STATUS after clearing FE0_OVERRUN only");
    soft_reset(3'b100);
    rd_expect(A_STATUS, 32'h0, "STATUS after FE1_RESET");
    settle();
    if (err !== 1'b0) fail("err high after FE1_RESET");
    fe_period[0] = 4.0;
    fe_wait_count(0, fe_count[0] + 300);
    fe_period[0] = FE_PERIOD;
    fe_wait_count(0, fe_count[0] + 4);
    soft_reset(3'b001);
    rd_expect(A_STATUS, 32'h1, "STATUS after CORR_RESET with FE0_OVERRUN set");
    chip_reset(250.0);
    settle();
    if (err !== 1'b0) fail("err high after rst_n");
    err_allowed = 1'b0;
    irq_low     = 1'b1;
    rd_expect(A_STATUS, 32'h0, "STATUS after rst_n");

    // A busy correlator: 24 channels on fe0 with windows shorter than their pass
    fe_stop();
    chip_reset(250.0);
    for (int c = 0; c < 24; c++) random_channel(2 * c, 0, 0, 1'b1);
    settle();
    set_irq_enable(3'b100);
    err_allowed  = 1'b1;
    fe_period[0] = 20.0;
    fe_start(FE_RANDOM, 0, -1, 0.0);
    fe_wait_count(0, 64 * 8);
    rd(A_STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS %h with fe0 windows shorter than their pass", status));
    fe_period[0] = FE_PERIOD;
    fe_wait_count(0, fe_count[0] + 64 * 2);
    wr(A_STATUS, 32'h1);
    settle();
    err_allowed = 1'b0;
    fe_wait_count(0, fe_count[0] + 64 * 3);
    rd_expect(A_STATUS, 32'h0, "STATUS after the correlator caught up");
    irq_low = 1'b1;
    if (irq !== 1'b0) fail("irq high after the correlator caught up");
    fe_stop();

    // Dump overrun: one record every three windows that the host leaves unread
    chip_reset(250.0);
    wr(A_CODE_LENGTH + 16'd3, 32'd63);
    len_reg[3] = 12'd63;
    for (int k = 0; k < 2; k++) begin
      random_channel(k == 0 ? 5 : 40, 0, 1, 1'b0);
      st_init[k == 0 ? 5 : 40][0][87:84] = 4'd3;
      st_init[k == 0 ? 5 : 40][0][59:32] = 28'h3F_0000;
      st_init[k == 0 ? 5 : 40][1][59:32] = 28'd24576;
      for (int w = 0; w < 2; w++) begin
        wbuf[0] = st_init[k == 0 ? 5 : 40][w][31:0];
        wbuf[1] = st_init[k == 0 ? 5 : 40][w][63:32];
        wbuf[2] = st_init[k == 0 ? 5 : 40][w][95:64];
        spi_write(A_STATE + 16'(32 * (k == 0 ? 5 : 40) + 4 * w), 3);
      end
    end
    set_irq_enable(3'b101);
    irq_low     = 1'b0;
    err_allowed = 1'b1;
    wr(A_CONFIG + 16'd5, 32'h1);
    wr(A_CONFIG + 16'd40, 32'h1);
    fe_start(FE_RANDOM, 0, -1, 0.0);
    fe_wait_count(0, 64 * 10);
    wr(A_CONFIG + 16'd5, 32'h0);
    wr(A_CONFIG + 16'd40, 32'h0);
    fe_wait_count(0, fe_count[0] + 64 * 2);
    spi_read(A_STATUS, 3);
    expect_word("STATUS after unread dumps", rbuf[0], 32'h4);
    expect_word("IRQ_STATUS after unread dumps", rbuf[2], 32'h5);
    spi_read(A_PENDING0, 4);
    expect_word("DUMP_PENDING0", rbuf[0], 32'h20);
    expect_word("DUMP_PENDING1", rbuf[1], 32'h100);
    expect_word("DUMP_OVERRUN0", rbuf[2], 32'h20);
    expect_word("DUMP_OVERRUN1", rbuf[3], 32'h100);
    if (err !== 1'b1 || irq !== 1'b1) fail("err or irq low with DUMP_OVERRUN set");
    wr(A_OVERRUN0, 32'hFFFF_FFDF);
    wbuf[0] = 32'h20;
    wbuf[1] = 32'h0;
    spi_write(A_OVERRUN0, 2);
    spi_read(A_OVERRUN0, 2);
    expect_word("DUMP_OVERRUN0 after W1C", rbuf[0], 32'h0);
    expect_word("DUMP_OVERRUN1 before W1C", rbuf[1], 32'h100);
    if (err !== 1'b1) fail("err low with DUMP_OVERRUN1 set");
    wr(A_OVERRUN0 + 16'd1, 32'hFFFF_FFFF);
    settle();
    if (err !== 1'b0) fail("err high after every DUMP_OVERRUN bit was cleared");
    err_allowed = 1'b0;
    rd_expect(A_STATUS, 32'h0, "STATUS after clearing DUMP_OVERRUN");
    spi_read(A_DUMP + 16'd50, 10);
    for (int i = 0; i < 10; i++) kept_record[i] = rbuf[i];
    rd_expect(A_PENDING0, 32'h0, "DUMP_PENDING0 after the record was read");
    rd_expect(A_PENDING0 + 16'd1, 32'h100, "DUMP_PENDING1 with its record unread");
    spi_read(A_DUMP + 16'd400, 10);
    settle();
    if (irq !== 1'b0) fail("irq high after every record was read");
    irq_low = 1'b1;
    rd_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after every record was read");
    scan_probe();
    scan_enable_read(5);
    fe_stop();
    twin_overrun();
    test_mode_overrun();
  endtask

  // ==========================================================================
  // scan_en in functional mode
  // ==========================================================================
  logic [31:0] kept_record [10];
  bit          scan_chains = 1'b0;

  // With test_mode and scan_en high a stitched netlist shifts scan_in to scan_out, while
  // the RTL and the synthesized netlist tie scan_out low. The chains hold about 2,200
  // flops each, so 4,000 shifts pass a level through any of them. Shifting sets the
  // output flops at random, so the pin monitors rest until the chip reset after it.
  task automatic scan_probe();
    check_on    = 1'b0;
    err_allowed = 1'b1;
    irq_low     = 1'b0;
    scan_hold   = 1'b1;
    scan_in     = 4'hF;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    wait_cycles(4000);
    scan_chains = (scan_out === 4'hF);
    if (scan_out !== 4'hF && scan_out !== 4'h0) fail($sformatf("scan_out %h after 4,000 shifts of ones", scan_out));
    if (scan_chains) begin
      scan_in = 4'h0;
      wait_cycles(4000);
      if (scan_out !== 4'h0) fail($sformatf("scan_out %h after 4,000 shifts of zeros", scan_out));
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_hold = 1'b0;
    chip_reset(250.0);
    err_allowed = 1'b0;
    irq_low     = 1'b1;
    if (scan_chains) $display("scan chains at scan_out: four, each passes ones and zeros");
    else             $display("scan chains at scan_out: none");
  endtask

  // scan_en opens every clock gate, so the read buffer of the dump records takes the
  // memory's output register in every cycle. A burst then returns word 0 from the memory
  // and words 1 to 9 as word 9, the last that the copy read. Where chains are stitched,
  // scan_en also selects the scan inputs, so the check is left to the RTL and the
  // synthesized netlist.
  task automatic scan_enable_read(input int c);
    if (scan_chains) begin
      $display("read buffer under scan_en not checked: scan_en shifts the stitched chains");
      return;
    end
    if (kept_record[2] === kept_record[9]) fail($sformatf("channel %0d record words 2 and 9 are equal", c));
    settle();
    scan_en = 1'b1;
    spi_read(A_DUMP + 16'(10 * c), 10);
    scan_en = 1'b0;
    expect_word("record word 0 with scan_en high", rbuf[0], kept_record[0]);
    for (int i = 1; i < 10; i++) expect_word($sformatf("record word %0d with scan_en high", i), rbuf[i], kept_record[9]);
    settle();
    spi_read(A_DUMP + 16'(10 * c), 10);
    for (int i = 0; i < 10; i++) expect_word($sformatf("record word %0d after scan_en", i), rbuf[i], kept_record[i]);
  endtask

  // Two channels with one state, fed the same constant samples: fe1 overruns in
  // bursts of several lengths and fe0 never does. A dropped sample leaves a
  // constant stream unchanged, so both channels must dump the same records.
  task automatic twin_overrun();
    localparam int TWIN_FE0 = 9;
    localparam int TWIN_FE1 = 30;
    localparam int ROUNDS   = 3;
    logic [31:0] records [2][ROUNDS][10];
    int got [2];
    int bursts [4] = '{9, 23, 38, 61};
    int burst_at, burst_step;
    logic [47:0] pending;
    chip_reset(250.0);
    wr(A_CODE_LENGTH + 16'd3, 32'd63);
    len_reg[3] = 12'd63;
    wbuf[0] = $urandom;
    wbuf[1] = $urandom;
    spi_write(A_CODE + 16'd384, 2);
    random_channel(TWIN_FE0, 0, 2, 1'b0);
    st_init[TWIN_FE0][0][87:84] = 4'd3;
    st_init[TWIN_FE0][0][59:32] = 28'h30_0000;
    st_init[TWIN_FE0][1][59:32] = 28'd8192;
    st_init[TWIN_FE0][2][11:8]  = 4'd0;
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 8; w++) begin
        wbuf[4 * w]     = st_init[TWIN_FE0][w][31:0];
        wbuf[4 * w + 1] = st_init[TWIN_FE0][w][63:32];
        wbuf[4 * w + 2] = st_init[TWIN_FE0][w][95:64];
        wbuf[4 * w + 3] = 32'h0;
      end
      spi_write(A_STATE + 16'(32 * (c == 0 ? TWIN_FE0 : TWIN_FE1)), 32);
    end
    wr(A_CONFIG + 16'(TWIN_FE0), 32'h1);
    wr(A_CONFIG + 16'(TWIN_FE1), 32'h3);
    set_irq_enable(3'b001);
    err_allowed  = 1'b1;
    fe_period[0] = FE_PERIOD;
    fe_period[1] = FE_PERIOD;
    fe_start(FE_ZERO, 0, 0, FE_OFFSET);

    // Each burst drops samples while older ones wait in the fe1 FIFO
    got        = '{0, 0};
    burst_at   = 300;
    burst_step = 0;
    while (got[0] < ROUNDS || got[1] < ROUNDS) begin
      if (burst_step < 4 && fe_count[1] >= burst_at) begin
        fe_period[1] = 4.0;
        fe_wait_count(1, fe_count[1] + 40 + bursts[burst_step]);
        fe_period[1] = FE_PERIOD;
        fe_wait_count(1, fe_count[1] + 2);
        burst_at   = burst_at + 512;
        burst_step = burst_step + 1;
      end
      if (irq !== 1'b1) begin
        #(200.0);
        continue;
      end
      spi_read(A_PENDING0, 2);
      pending = {rbuf[1][15:0], rbuf[0]};
      for (int t = 0; t < 2; t++) begin
        if (!pending[t == 0 ? TWIN_FE0 : TWIN_FE1]) continue;
        spi_read(A_DUMP + 16'(10 * (t == 0 ? TWIN_FE0 : TWIN_FE1)), 10);
        if (got[t] < ROUNDS) for (int i = 0; i < 10; i++) records[t][got[t]][i] = rbuf[i];
        got[t] = got[t] + 1;
      end
      if (fe_count[0] > 64 * 16 * (ROUNDS + 2)) fail("twin channels dumped too few records");
    end
    fe_stop();
    spi_read(A_OVERRUN0, 2);
    if (rbuf[0] !== 32'h0 || rbuf[1] !== 32'h0) fail($sformatf("DUMP_OVERRUN %h_%h with the twin channels", rbuf[1], rbuf[0]));
    rd_expect(A_STATUS, 32'h2, "STATUS after fe1 overran with the twin channels");
    for (int r = 0; r < ROUNDS; r++)
      for (int i = 0; i < 10; i++)
        if (records[1][r][i] !== records[0][r][i])
          fail($sformatf("record %0d word %0d of the fe1 twin %h after overruns, fe0 twin %h", r, i, records[1][r][i], records[0][r][i]));
    chip_reset(250.0);
    settle();
    err_allowed = 1'b0;
    irq_low     = 1'b1;
    for (int c = 0; c < CHANNELS; c++) cfg_init[c] = 2'b00;
  endtask

  // Exactly n rising clk edges from a stopped clock, which stops again after the last
  task automatic clock_edges(input int n);
    clk_stop = 1'b0;
    repeat (n) @(posedge clk);
    clk_stop = 1'b1;
    #(2.0 * clk_period);
  endtask

  task automatic stopped_clock_reset();
    clk_stop = 1'b1;
    #(3.0 * clk_period);
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    #(3.0 * clk_period);
  endtask

  // Samples of a test_mode stretch, counted once the mode has ended. After rst_n every
  // clk edge from the second on writes one sample into each FIFO, so 176 edges leave
  // 175 samples, which make two windows. The first stretch leaves the fe0 write pointer
  // at 210, whose Gray code has bit 3 set in both synchronizer stages when the second
  // rst_n comes, so a stage that rst_n failed to clear would show a phantom pointer
  // and the read side would run a lap (32 samples) ahead into a third window.
  task automatic test_mode_samples();
    stopped_clock_reset();
    shadow_reset();
    clock_edges(211);
    stopped_clock_reset();
    clock_edges(176);
    test_mode = 1'b0;
    #(3.0 * clk_period);
    clk_stop = 1'b0;
    wait_cycles(200);
    rd_expect(A_WINDOW, 32'h0002_0002, "WINDOW after 175 samples in test_mode");
    rd_expect(A_STATUS, 32'h0, "STATUS after 175 samples in test_mode");
  endtask

  // In test_mode every domain runs on clk, so stopped front-ends still deliver samples
  task automatic test_mode_overrun();
    int waited;
    chip_reset(250.0);
    code_init[1700] = $urandom;
    wr(A_CODE + 16'd1700, code_init[1700]);
    rd_expect(A_CODE + 16'd1700, code_init[1700], "code word before test_mode");
    for (int c = 0; c < 24; c++) random_channel(2 * c, 0, 0, 1'b1);
    settle();
    wait_cycles(3000);
    if (err !== 1'b0) fail("err high with stopped front-end clocks");
    rd_expect(A_STATUS, 32'h0, "STATUS with stopped front-end clocks");

    // 24 channels cannot keep up with a sample every core cycle
    err_allowed = 1'b1;
    test_mode   = 1'b1;
    waited      = 0;
    while (err !== 1'b1) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > 2000) fail("err low 2,000 core cycles into test_mode with 24 channels on fe0");
    end
    $display("err rose %0d core cycles into test_mode", waited);

    // rst_n with clk stopped, released at several FIFO pointer values. In test_mode every
    // derived reset is rst_n itself, so the first clk edge already runs every domain.
    for (int k = 0; k < 8; k++) begin
      wait_cycles(3);
      clk_stop = 1'b1;
      #(3.0 * clk_period);
      rst_n = 1'b0;
      #(250.0);
      rst_n = 1'b1;
      shadow_reset();
      #(3.0 * clk_period);
      clk_stop = 1'b0;
      err_allowed = 1'b0;
      for (int n = 0; n < 200 + 5 * k; n++) begin
        @(negedge clk);
        if (err !== 1'b0) fail($sformatf("err high %0d core cycles after rst_n in test_mode with no channel enabled", n));
      end
    end
    for (int c = 0; c < CHANNELS; c++) cfg_init[c] = 2'b00;

    // In test_mode SCLK reaches no flop, so a write frame must not reach the code memory
    clk_stop = 1'b1;
    #(3.0 * clk_period);
    wbuf[0] = ~code_init[1700];
    spi_write(A_CODE + 16'd1700, 1);
    #(3.0 * clk_period);
    clk_stop = 1'b0;
    wait_cycles(200);
    test_mode_samples();

    wait_cycles(4);
    chip_reset(250.0);
    settle();
    if (err !== 1'b0 || irq !== 1'b0) fail("err or irq high after leaving test_mode");
    check_reset_values(1'b1);
    rd_expect(A_CODE + 16'd1700, code_init[1700], "code word after an SPI write frame in test_mode");
  endtask

  // ==========================================================================
  // Time marks
  // ==========================================================================
  task automatic test_time_mark();
    logic [31:0] value;
    int target, pulses;
    realtime edge_at;
    watchdog_ns = 20.0e6;
    chip_reset(300.0);
    for (int k = 0; k < 24; k++) random_channel((k * 7 + 1) % CHANNELS, k % 2, 0, 1'b1);
    settle();
    set_irq_enable(3'b010);
    fe_start(FE_RANDOM, 0, 0, FE_OFFSET);

    // tm_in edges mid-window, at the shortest high and low times
    for (int k = 0; k < 4; k++) begin
      fe_wait_count(0, 64 * (2 + 3 * k) + 24);
      if (irq !== 1'b0) fail("irq high before TM_EVENT");
      snapshot_cycle(1'b1, k == 1, 1'b0);
      if (irq !== 1'b1) fail("irq low with TM_EVENT set and enabled");
      rd_expect(A_STATUS, 32'h10, "STATUS with TM_EVENT");
      rd_expect(A_IRQ_STATUS, 32'h2, "IRQ_STATUS with TM_EVENT");
      wr(A_STATUS, 32'hFFFF_FFEF);
      rd_expect(A_STATUS, 32'h10, "STATUS after writing 0 to TM_EVENT");
      wr(A_STATUS, 32'h10);
      settle();
      if (irq !== 1'b0) fail("irq high after TM_EVENT was cleared");
      rd_expect(A_STATUS, 32'h0, "STATUS after clearing TM_EVENT");
    end
    fe_wait_count(0, fe_count[0] + 32);
    tm_in = 1'b1;
    wait_cycles(4);
    tm_in = 1'b0;
    wait_cycles(4);
    tm_in = 1'b1;
    wait_cycles(4);
    tm_in = 1'b0;
    fe_wait_count(0, fe_count[0] + 64 * 3);
    rd_expect(A_STATUS, 32'h10, "STATUS after two short tm_in pulses");
    rd_expect(A_SNAP_COUNT, 32'(snap_done + 1), "SNAP_COUNT after two short tm_in pulses, the second while busy");
    snap_done = snap_done + 1;
    wr(A_STATUS, 32'h10);

    // tm_out at TM_OUT_MATCH, 8 cycles wide and only when enabled
    tm_out_allowed = 1'b1;
    for (int k = 0; k < 3; k++) begin
      target = fe_count[0] / 64 + 3;
      pulses = tm_pulses;
      wr(A_TM_OUT_MATCH, 32'h1_0000 | 32'(target));
      fe_wait_count(0, 64 * target);
      edge_at = fe_edge_time[0];
      fe_wait_count(0, 64 * target + 8);
      if (tm_pulses != pulses + 1) fail($sformatf("%0d tm_out pulses at TM_OUT_MATCH window %0d", tm_pulses - pulses, target));
      if (tm_rise_time < edge_at || tm_rise_time > edge_at + 40.0 * clk_period)
        fail($sformatf("tm_out rose %0.1f ns after the last sample of window %0d", tm_rise_time - edge_at, target - 1));
      fe_wait_count(0, fe_count[0] + 64 * 2);
      if (tm_pulses != pulses + 1) fail("tm_out pulsed again after its window");
    end
    target = fe_count[0] / 64 + 2;
    wr(A_TM_OUT_MATCH, 32'(target));
    rd_expect(A_TM_OUT_MATCH, 32'(target), "TM_OUT_MATCH with enable low");
    tm_out_allowed = 1'b0;
    fe_wait_count(0, 64 * target + 64);
    wr(A_TM_OUT_MATCH, 32'h1_0000 | 32'(fe_count[0] / 64 - 1));
    fe_wait_count(0, fe_count[0] + 64 * 2);
    wr(A_TM_OUT_MATCH, 32'h0);
    fe_stop();
  endtask

  // ==========================================================================
  // tm_in across rst_n
  // ==========================================================================
  // rst_n low for 260 ns. tm_in rises and falls at the given times into it, and a
  // negative time leaves it as it is.
  task automatic tm_reset(input real rise_ns, input real fall_ns, output int since [2]);
    rst_n = 1'b0;
    fork
      begin
        if (rise_ns >= 0.0) begin
          #(rise_ns);
          tm_in = 1'b1;
        end
      end
      begin
        if (fall_ns >= 0.0) begin
          #(fall_ns);
          tm_in = 1'b0;
        end
      end
      #(260.0);
    join
    rst_n = 1'b1;
    since = fe_total;
    shadow_reset();
    foreach (cfg_init[c]) cfg_init[c] = 2'b00;
  endtask

  // Nothing may be set after the release while tm_in does not rise again
  task automatic tm_expect_quiet(input string what);
    bit irq_seen;
    #(10.0);
    wr(A_IRQ_ENABLE, 32'h2);
    irq_en   = 3'b010;
    irq_seen = 1'b0;
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      if (irq !== 1'b0) irq_seen = 1'b1;
    end
    spi_read(A_STATUS, 5);
    if (rbuf[0] !== 32'h0 || rbuf[2] !== 32'h0 || rbuf[3] !== 32'h0 || rbuf[4] !== 32'h0 || irq_seen)
      fail($sformatf("%s: STATUS %h, IRQ_STATUS %h, SNAP_COUNT %h, TM_IN_WINDOW %h, irq %s, all 0 expected",
                     what, rbuf[0], rbuf[2], rbuf[3], rbuf[4], irq_seen ? "high" : "low"));
  endtask

  // tm_in rises at sample 32 of a window at least one window on, and stays high
  task automatic tm_rise_mid_window(input int since [2], output logic [31:0] window);
    fe_wait_count(0, fe_count[0] + 64);
    while ((fe_total[0] - since[0]) % 64 != 32) fe_wait_count(0, fe_count[0] + 1);
    window = {16'((fe_total[1] - since[1]) / 64), 16'((fe_total[0] - since[0]) / 64)};
    tm_in  = 1'b1;
    wait_cycles(6);
  endtask

  // One time mark since rst_n, then TM_EVENT cleared
  task automatic tm_expect_event(input string what, input logic [31:0] window);
    int polls;
    polls = 0;
    do begin
      spi_read(A_STATUS, 5);
      polls = polls + 1;
      if (polls > 40) fail($sformatf("%s: SNAP_BUSY stays set", what));
    end while (rbuf[0][3]);
    if (rbuf[0] !== 32'h10 || rbuf[2] !== 32'h2 || rbuf[3] !== 32'h1 || rbuf[4] !== window || irq !== 1'b1)
      fail($sformatf("%s: STATUS %h, IRQ_STATUS %h, SNAP_COUNT %h, TM_IN_WINDOW %h, irq %b, expected 10, 2, 1, %h, 1",
                     what, rbuf[0], rbuf[2], rbuf[3], rbuf[4], irq, window));
    wr(A_STATUS, 32'h10);
    settle();
    if (irq !== 1'b0) fail($sformatf("%s: irq high after TM_EVENT was cleared", what));
    rd_expect(A_STATUS, 32'h0, {what, ": STATUS after clearing TM_EVENT"});
  endtask

  task automatic test_tm_reset();
    logic [31:0] window;
    int since [2];
    watchdog_ns = 5.0e6;
    chip_reset(300.0);
    since = fe_total;
    set_irq_enable(3'b010);
    fe_start(FE_RANDOM, 0, 0, FE_OFFSET);

    // Time mark before the reset
    tm_rise_mid_window(since, window);
    tm_expect_event("tm_in rising after chip reset", window);

    // tm_in high before rst_n falls and after it rises
    tm_reset(-1.0, -1.0, since);
    tm_expect_quiet("tm_in high across rst_n");
    tm_in = 1'b0;
    tm_rise_mid_window(since, window);
    tm_expect_event("tm_in rising after rst_n with tm_in high across it", window);

    // tm_in rising while rst_n is low
    tm_in = 1'b0;
    wait_cycles(6);
    tm_reset(100.0, -1.0, since);
    tm_expect_quiet("tm_in rising during rst_n");
    tm_in = 1'b0;
    tm_rise_mid_window(since, window);
    tm_expect_event("tm_in rising after rst_n with tm_in rising during it", window);

    // Pulse inside the reset
    tm_in = 1'b0;
    wait_cycles(6);
    tm_reset(60.0, 140.0, since);
    tm_expect_quiet("tm_in pulse inside rst_n");

    // Rising edge 24 core cycles after the release
    tm_reset(-1.0, -1.0, since);
    wait_cycles(24);
    tm_in = 1'b1;
    wait_cycles(6);
    wr(A_IRQ_ENABLE, 32'h2);
    irq_en = 3'b010;
    settle();
    tm_expect_event("tm_in rising 24 core cycles after rst_n", 32'h0);
    tm_in = 1'b0;
    fe_stop();
  endtask

  // ==========================================================================
  // Scheduler
  // ==========================================================================
  task automatic test_scheduler();
    logic [31:0] window;
    int target;
    watchdog_ns = 20.0e6;
    chip_reset(300.0);

    // Channel 47 disabled at drifting offsets to the fe1 pass, so that it is dropped just
    // before or after channel 45 is named. The disable write takes effect about 2,265 ns
    // after its frame starts.
    random_channel(45, 1, 0, 1'b1);
    random_channel(47, 1, 0, 1'b0);
    random_channel(2, 0, 0, 1'b1);
    settle();
    fe_period[0] = FE_PERIOD;
    fe_period[1] = FE_PERIOD;
    fe_start(FE_RANDOM, 0, 0, FE_OFFSET);
    for (int k = 0; k < 32; k++) begin
      wr(A_CONFIG + 16'd47, 32'h3);
      target = 64 * (fe_count[1] / 64 + 2);
      fe_wait_count(1, target - 38);
      #(16.0 + 12.0 * real'(k));
      wr(A_CONFIG + 16'd47, 32'h2);
      fe_wait_count(1, fe_count[1] + 150);
      if (err !== 1'b0) fail($sformatf("err high after channel 47 was disabled at offset %0d", k));
      rd_expect(A_STATUS, 32'h0, $sformatf("STATUS after channel 47 was disabled at offset %0d", k));
    end

    // The channels that stayed enabled were visited in every window
    fe_stop();
    wait_cycles(1500);
    spi_read(A_WINDOW, 1);
    window = rbuf[0];
    if (window[31:16] < 16'd64) fail($sformatf("only %0d fe1 windows", window[31:16]));
    check_state_exact(45, int'(window[31:16]));
    check_state_exact(2, int'(window[15:0]));
    rd_expect(A_STATUS, 32'h0, "STATUS after the disable sweep");

    // Channel 47 alone on fe1, disabled around the start of its pass, so that some
    // passes lose their only channel before naming it. Frames begun 224 to 299 ns
    // after the wait take effect in the first cycles of the fe1 pass.
    wr(A_CONFIG + 16'd45, 32'h2);
    cfg_init[45] = 2'b10;
    fe_start(FE_RANDOM, 0, 0, FE_OFFSET);
    for (int k = 0; k < 16; k++) begin
      wr(A_CONFIG + 16'd47, 32'h3);
      target = 64 * (fe_count[1] / 64 + 2);
      fe_wait_count(1, target - 38);
      #(224.0 + 5.0 * real'(k));
      wr(A_CONFIG + 16'd47, 32'h2);
      fe_wait_count(1, fe_count[1] + 150);
      if (err !== 1'b0) fail($sformatf("err high after channel 47 alone was disabled at offset %0d", k));
      rd_expect(A_STATUS, 32'h0, $sformatf("STATUS after channel 47 alone was disabled at offset %0d", k));
    end
    fe_stop();
    wait_cycles(1500);
    spi_read(A_WINDOW, 1);
    check_state_exact(2, int'(rbuf[0][15:0]));
    rd_expect(A_STATUS, 32'h0, "STATUS after the second disable sweep");

    // FE1_RESET part way through the epochs case while an fe1 window waits behind an fe0
    // pass. The reset takes effect about 7 samples after both windows are complete.
    soft_reset(3'b111);
    clear_config();
    load_case("epochs");
    fe1_reset_due = 1'b1;
    partial_fe    = 1;
    partial_at    = 64 * 40 - 30;
    run_loaded_case_partial();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string tests [$];
  string part;

  // Every test starts with chip_reset, so only the bench's own state is put back here
  task automatic between_tests();
    fe_stop();
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    clk_stop       = 1'b0;
    tm_in          = 1'b0;
    err_allowed    = 1'b0;
    tm_out_allowed = 1'b0;
    irq_low        = 1'b1;
    overrun_ok     = 1'b0;
    fail_fast      = 1'b1;
    fe_swap        = 1'b0;
    meas_on        = 1'b0;
    hw_on          = 1'b0;
    hammer_fe      = -1;
    fe1_reset_due  = 1'b0;
    snap_plan.delete();
    snap_step      = 0;
    case_period    = '{FE_PERIOD, FE_PERIOD};
    tm_window_last = 32'h0;
    partial_fe     = 1;
    partial_at     = 64 * 6 + 30;
    for (int f = 0; f < 2; f++) begin
      fe_period[f] = FE_PERIOD;
      fe_delay[f]  = 0.0;
      fe_mode[f]   = FE_ZERO;
    end
  endtask

  initial begin
    for (int f = 0; f < 2; f++) begin
      fe_period[f]    = FE_PERIOD;
      fe_delay[f]     = 0.0;
      fe_run[f]       = 1'b0;
      fe_mode[f]      = FE_ZERO;
      fe_count[f]     = 0;
      fe_total[f]     = 0;
      fe_limit[f]     = 0;
      fe_case_n[f]    = 0;
      fe_edge_time[f] = 0.0;
      fe_active[f]    = 1'b0;
    end
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.51;
    $display("test %s, core clock %0.3f ns", test_name, clk_period);

    fork
      core_clock();
      fe_drive(0);
      fe_drive(1);
    join_none

    // Tests joined by '+' run one after the other in one run
    tests = {};
    part  = "";
    foreach (test_name[i]) begin
      if (test_name[i] == "+") begin
        tests.push_back(part);
        part = "";
      end else begin
        part = {part, test_name.substr(i, i)};
      end
    end
    tests.push_back(part);
    foreach (tests[t]) begin
      if (t > 0) between_tests();
      test_start = $realtime;
      $display("test %s from %0.1f ns", tests[t], $realtime);
      case (tests[t])
        "workload":    test_workload();
        "dump_all":    test_dump_all();
        "codes":       test_case("codes");
        "wrap":        test_case("wrap");
        "epochs":      test_case("epochs");
        "snapshot":    test_snapshot();
        "host_writes": test_host_writes("epochs");
        "spi":         test_spi();
        "chip_reset":  test_chip_reset();
        "soft_reset":  test_soft_reset();
        "overrun":     test_overrun();
        "time_mark":   test_time_mark();
        "tm_reset":    test_tm_reset();
        "scheduler":   test_scheduler();
        "drift":       test_drift();
        default: fail({"unknown test ", tests[t]});
      endcase
    end

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule

`default_nettype wire
