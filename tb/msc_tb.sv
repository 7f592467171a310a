// Slice testbench
module msc_tb;
  import msc_pkg::*;
  import msc_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real  period_ns = 1.111;
  real  clk_high_ns = 0.555;
  real  clk_low_ns = 0.556;
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint max_cycles = 200000;

  // link
  logic         lk_req_valid;
  logic         lk_req_ready;
  logic [35:0]  lk_req_addr;
  logic [1:0]   lk_req_opcode;
  logic [7:0]   lk_req_tag;
  logic [511:0] lk_req_wdata;
  logic [2:0]   lk_req_pin;
  logic         lk_rsp_valid;
  logic         lk_rsp_ready;
  logic [7:0]   lk_rsp_tag;
  logic [1:0]   lk_rsp_status;
  logic [511:0] lk_rsp_data;

  // controller
  logic         mc_req_valid;
  logic         mc_req_write;
  logic [29:0]  mc_req_addr;
  logic [5:0]   mc_req_id;
  logic [511:0] mc_req_wdata;
  logic         mc_req_credit;
  logic         mc_rsp_valid;
  logic [5:0]   mc_rsp_id;
  logic [511:0] mc_rsp_data;
  logic         mc_rsp_credit;
  logic         mc_slice_ready;
  logic         mc_ctrl_ready;

  // AHB-Lite
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // test
  logic [7:0]   scan_out;

  msc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .lk_req_valid   (lk_req_valid),
    .lk_req_ready   (lk_req_ready),
    .lk_req_addr    (lk_req_addr),
    .lk_req_opcode  (lk_req_opcode),
    .lk_req_tag     (lk_req_tag),
    .lk_req_wdata   (lk_req_wdata),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_ready   (lk_rsp_ready),
    .lk_rsp_tag     (lk_rsp_tag),
    .lk_rsp_status  (lk_rsp_status),
    .lk_rsp_data    (lk_rsp_data),
    .mc_req_valid   (mc_req_valid),
    .mc_req_write   (mc_req_write),
    .mc_req_addr    (mc_req_addr),
    .mc_req_id      (mc_req_id),
    .mc_req_wdata   (mc_req_wdata),
    .mc_req_credit  (mc_req_credit),
    .mc_rsp_valid   (mc_rsp_valid),
    .mc_rsp_id      (mc_rsp_id),
    .mc_rsp_data    (mc_rsp_data),
    .mc_rsp_credit  (mc_rsp_credit),
    .mc_slice_ready (mc_slice_ready),
    .mc_ctrl_ready  (mc_ctrl_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  msc_tb_link_driver driver (
    .clk           (clk),
    .lk_req_valid  (lk_req_valid),
    .lk_req_ready  (lk_req_ready),
    .lk_req_addr   (lk_req_addr),
    .lk_req_opcode (lk_req_opcode),
    .lk_req_tag    (lk_req_tag),
    .lk_req_wdata  (lk_req_wdata),
    .lk_req_pin    (lk_req_pin),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_ready  (lk_rsp_ready),
    .lk_rsp_tag    (lk_rsp_tag)
  );

  msc_ref_model model (
    .clk           (clk),
    .lk_req_valid  (lk_req_valid),
    .lk_req_ready  (lk_req_ready),
    .lk_req_addr   (lk_req_addr),
    .lk_req_opcode (lk_req_opcode),
    .lk_req_tag    (lk_req_tag),
    .lk_req_wdata  (lk_req_wdata),
    .lk_req_pin    (lk_req_pin),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_ready  (lk_rsp_ready),
    .lk_rsp_tag    (lk_rsp_tag),
    .lk_rsp_status (lk_rsp_status),
    .lk_rsp_data   (lk_rsp_data)
  );

  msc_tb_controller controller (
    .clk            (clk),
    .rst_n          (rst_n),
    .mc_req_valid   (mc_req_valid),
    .mc_req_write   (mc_req_write),
    .mc_req_addr    (mc_req_addr),
    .mc_req_id      (mc_req_id),
    .mc_req_wdata   (mc_req_wdata),
    .mc_req_credit  (mc_req_credit),
    .mc_rsp_valid   (mc_rsp_valid),
    .mc_rsp_id      (mc_rsp_id),
    .mc_rsp_data    (mc_rsp_data),
    .mc_rsp_credit  (mc_rsp_credit),
    .mc_slice_ready (mc_slice_ready),
    .mc_ctrl_ready  (mc_ctrl_ready)
  );

  msc_tb_ahb_master ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  // The slice is the only slave, so its hreadyout closes the loop.
  assign ahb_hready = ahb_hreadyout;

  // core clock from +period_ns, split into whole picoseconds
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: core clock period %0.3f ns", period_ns);
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #0.1;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // fabric clock, 2.5 ns, offset from the core clock
  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Check the core-side outputs through a core reset. The synchronized reset reaches the logic by the third edge.
  int reset_edges = 0;
  int release_edges = 0;
  bit ready_seen = 1'b1;
  bit slice_ready_seen = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      ready_seen = 1'b0;
      slice_ready_seen = 1'b0;
      if (reset_edges >= 3) begin
        if (lk_req_ready) begin
          bench_fail("lk_req_ready high during the core reset");
        end
        if (lk_rsp_valid) begin
          bench_fail("lk_rsp_valid high during the core reset");
        end
        if (mc_req_valid) begin
          bench_fail("mc_req_valid high during the core reset");
        end
        if (mc_rsp_credit) begin
          bench_fail("mc_rsp_credit high during the core reset");
        end
        if (mc_slice_ready) begin
          bench_fail("mc_slice_ready high during the core reset");
        end
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      if (lk_req_ready) begin
        ready_seen = 1'b1;
      end
      if (mc_slice_ready) begin
        slice_ready_seen = 1'b1;
      end
      if (release_edges <= 64 && lk_req_ready) begin
        bench_fail($sformatf("lk_req_ready high %0d cycles after the core reset, before a 64-set tag walk can end",
                             release_edges));
      end
      if (release_edges > 80 && !ready_seen) begin
        bench_fail("lk_req_ready not up within 80 cycles of the core reset's release");
      end
      if (release_edges > 10 && !slice_ready_seen) begin
        bench_fail("mc_slice_ready not up within 10 cycles of the core reset's release");
      end
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        bench_fail($sformatf("watchdog: %0d cycles without the end of test %s", max_cycles, test_name));
      end
      if (driver.outstanding > 0 && cycle - driver.last_response_cycle > 20000 &&
          cycle - driver.last_accept_cycle > 20000) begin
        bench_fail($sformatf("watchdog: no link progress for 20000 cycles with %0d tags outstanding",
                             driver.outstanding));
      end
    end
  end

  // results of register accesses run in a forked process
  logic [31:0] forked_value;
  bit          forked_error;
  bit          forked_done;

  // Common steps

  // wait for the edge at which an address phase is taken
  task automatic wait_address_phase();
    do begin
      @(posedge hclk);
    end while (!(ahb_htrans == 2'b10 && ahb_hready));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_access(logic [7:0] offset, bit write, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    ahb.transfer({24'h0, offset}, write, wdata, size, 1'b0, rdata, error);
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] value);
    bit error;
    reg_access(offset, 1'b0, '0, 3'd2, value, error);
    if (error) begin
      bench_fail($sformatf("register read 0x%02h answered ERROR", offset));
    end
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    reg_access(offset, 1'b1, value, 3'd2, ignored, error);
    if (error) begin
      bench_fail($sformatf("register write 0x%02h answered ERROR", offset));
    end
  endtask

  task automatic reg_expect(logic [7:0] offset, logic [31:0] expected);
    logic [31:0] value;
    reg_read(offset, value);
    if (value !== expected) begin
      bench_fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", offset, value, expected));
    end
  endtask

  task automatic reg_expect_error(logic [7:0] offset, bit write, logic [2:0] size);
    logic [31:0] value;
    bit error;
    reg_access(offset, write, 32'h5A5A_5A5A, size, value, error);
    if (!error) begin
      bench_fail($sformatf("register %s of 0x%02h size %0d answered OKAY, expected ERROR", write ? "write" : "read",
                           offset, size));
    end
  endtask

  // Poll STATUS until the core is ready. ERROR answers are expected while the core is still in reset.
  task automatic wait_core_ready(int limit);
    logic [31:0] value;
    bit error;
    int polls;
    polls = 0;
    forever begin
      reg_access(REG_STATUS, 1'b0, '0, 3'd2, value, error);
      if (!error && value[0]) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        bench_fail($sformatf("STATUS.core_ready not set after %0d polls", limit));
      end
    end
  endtask

  function automatic void link(logic [1:0] opcode, line_t line, data_t data, int pin, int gap);
    driver.push(opcode, line, data, pin, gap);
  endfunction

  function automatic void read_line(line_t line, int pin);
    driver.push(LK_OP_READ, line, '0, pin, 0);
  endfunction

  function automatic void write_line(line_t line, int pin);
    driver.push(LK_OP_WRITE, line, random_line(), pin, 0);
  endfunction

  function automatic void flush_line(line_t line, int pin);
    driver.push(LK_OP_FLUSH, line, '0, pin, 0);
  endfunction

  // list what is still outstanding and stop
  function automatic void report_outstanding(string label);
    int shown;
    shown = 0;
    for (int i = 0; i < 256; i++) begin
      if (model.live[i] && shown < 8) begin
        $display("  tag %0d opcode %0d line %08h accepted at model cycle %0d", i, model.table_entry[i].opcode,
                 model.table_entry[i].line, model.table_entry[i].accept_cycle);
        shown++;
      end
    end
    bench_fail($sformatf("%s: %0d tags unanswered, %0d requests not accepted (controller holds %0d reads)", label,
                         model.live_count, driver.pending.size() + (driver.presenting ? 1 : 0),
                         controller.outstanding_reads));
  endfunction

  task automatic drain(string label, int limit);
    int count;
    count = 0;
    while (!driver.idle()) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        report_outstanding(label);
      end
    end
    $display("[%0.3f ns] %s: done, %0d requests answered so far", $realtime, label, model.answered);
  endtask

  // wait until the controller has performed everything and the write buffer has drained to it
  task automatic settle(int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (controller.quiet() && !mc_req_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // count responses over a window between falling edges, so that every response edge lies inside
  task automatic measure_gbps(int skip, int window, output real gbps, output real start_ns, output real end_ns);
    longint first;
    longint last;
    first = model.answered + skip;
    while (model.answered < first) begin
      @(negedge clk);
    end
    first = model.answered;
    start_ns = $realtime;
    repeat (window) @(negedge clk);
    last = model.answered;
    end_ns = $realtime;
    gbps = real'(last - first) * 64.0 / (end_ns - start_ns);
  endtask

  // Assert the core reset at an offset after a clock edge, hold it and release it.
  task automatic core_reset(int hold, real assert_offset_ns, real release_offset_ns);
    @(posedge clk);
    #(assert_offset_ns);
    model.check_stable = 1'b0;
    rst_n = 1'b0;
    $display("[%0.3f ns] core reset asserted with %0d tags outstanding, %0d reads at the controller", $realtime,
             model.live_count, controller.outstanding_reads);
    repeat (hold) @(posedge clk);
    #(release_offset_ns);
    rst_n = 1'b1;
    driver.void_all();
    model.void_all();
    model.load_memory(controller.dram);
    model.check_stable = 1'b1;
    $display("[%0.3f ns] core reset released", $realtime);
  endtask

  // Tests

  // working set of the hit tests: two lines per set in every bank
  function automatic line_t warm_line(int index);
    return make_line(22'h1000 + ((index / 256) % 2), (index / 4) % 64, index % 4);
  endfunction

  task automatic test_workload();
    real gbps;
    real start_ns;
    real end_ns;
    int worst;

    // fill the working set
    $display("workload: writing 512 lines");
    for (int i = 0; i < 512; i++) begin
      write_line(warm_line(i), ST_MISS);
    end
    drain("workload warm-up", 20000);

    // isolated hit latency in every bank
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      read_line(warm_line(bank), ST_HIT);
      drain("workload latency", 1000);
      $display("workload: bank %0d hit latency %0d cycles", bank, model.last_latency);
      if (model.last_latency != HIT_LATENCY) begin
        bench_error($sformatf("hit latency %0d", bank), $sformatf("bank %0d read hit latency %0d cycles, expected %0d",
                                                                   bank, model.last_latency, HIT_LATENCY));
      end
      if (model.last_latency > worst) begin
        worst = model.last_latency;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // sustained hits spread across the banks
    $display("workload: streaming 3000 read hits");
    for (int i = 0; i < 3000; i++) begin
      read_line(warm_line(int'(random_below(128)) * 4 + (i % 4)), ST_HIT);
    end
    measure_gbps(200, 2000, gbps, start_ns, end_ns);
    $display("FIGURE hit_window_start_ns %0.3f", start_ns);
    $display("FIGURE hit_window_end_ns %0.3f", end_ns);
    $display("FIGURE hit_gbps %0.2f", gbps);
    if (gbps < 57.6) begin
      bench_fail($sformatf("read-hit throughput %0.2f GB/s, below 57.6", gbps));
    end
    drain("workload stream", 20000);
  endtask

  // small address set: two sets per bank with six lines each, so that dirty victims are frequent
  function automatic line_t mixed_line(int index);
    return make_line(22'h2000 + (index % 6), ((index / 6) % 2) * 37 + 3, (index / 12) % 4);
  endfunction

  task automatic mixed_traffic(int count, int lines, int illegal_percent);
    for (int i = 0; i < count; i++) begin
      int choice;
      line_t line;
      int gap;
      choice = int'(random_below(100));
      line = mixed_line(int'(random_below(lines)));
      gap = random_below(100) < 60 ? 0 : int'(random_range(1, 3));
      if (choice < illegal_percent) begin
        link(LK_OP_ILLEGAL, line, random_line(), ST_ILLEGAL, gap);
      end else if (choice < 50) begin
        link(LK_OP_READ, line, '0, PIN_ANY, gap);
      end else if (choice < 85) begin
        link(LK_OP_WRITE, line, random_line(), PIN_ANY, gap);
      end else begin
        link(LK_OP_FLUSH, line, '0, PIN_ANY, gap);
      end
    end
  endtask

  task automatic test_mixed();
    controller.latency_min = 5;
    controller.latency_max = 120;
    driver.rsp_ready_mode = 1;
    driver.rsp_ready_percent = 85;
    $display("mixed: 2500 random requests over 48 lines");
    mixed_traffic(2500, 48, 4);
    drain("mixed traffic", 60000);

    // Read back, then flush and read back every line with the prefetcher off, so that each read must miss.
    driver.rsp_ready_mode = 0;
    for (int i = 0; i < 48; i++) begin
      read_line(mixed_line(i), PIN_ANY);
    end
    drain("mixed read-back", 20000);
    reg_write(REG_CTRL, 32'h0);
    settle(50);
    for (int i = 0; i < 48; i++) begin
      flush_line(mixed_line(i), PIN_ANY);
    end
    drain("mixed flush", 20000);
    for (int i = 0; i < 48; i++) begin
      read_line(mixed_line(i), ST_MISS);
    end
    drain("mixed read after flush", 20000);
    $display("mixed: %0d hits, %0d misses, %0d illegal, controller %0d reads %0d writes", model.hits, model.misses,
             model.illegal, controller.reads, controller.writes);
  endtask

  // first memory read and first demand read of each line, in core cycles, and the id of that memory read
  longint memory_read_cycle[line_t];
  longint demand_read_cycle[line_t];
  logic [5:0] memory_read_id[line_t];

  // cycles in which the link offered a request that was not taken
  longint held_off = 0;

  always @(posedge clk) begin
    if (lk_req_valid && !lk_req_ready) begin
      held_off++;
    end
    if (mc_req_valid && !mc_req_write && !memory_read_cycle.exists(mc_req_addr)) begin
      memory_read_cycle[mc_req_addr] = cycle;
      memory_read_id[mc_req_addr] = mc_req_id;
    end
    if (lk_req_valid && lk_req_ready && lk_req_opcode == LK_OP_READ && !demand_read_cycle.exists(lk_req_addr[35:6])) begin
      demand_read_cycle[lk_req_addr[35:6]] = cycle;
    end
  end

  function automatic int memory_reads(line_t line);
    return controller.reads_per_line.exists(line) ? controller.reads_per_line[line] : 0;
  endfunction

  // Check that lines first to first + count - 1 were each read from memory once, or never.
  function automatic void expect_memory_reads(line_t first, int count, int expected, string label);
    for (int i = 0; i < count; i++) begin
      if (memory_reads(first + line_t'(i)) != expected) begin
        bench_error($sformatf("%s %0d", label, i), $sformatf("%s: line %08h read %0d times from memory, expected %0d",
                                                             label, first + line_t'(i), memory_reads(first + line_t'(i)),
                                                             expected));
      end
    end
  endfunction

  task automatic counter_delta(logic [7:0] offset, logic [31:0] start_value, int expected, string name);
    logic [31:0] value;
    reg_read(offset, value);
    $display("counter: %s rose by %0d", name, value - start_value);
    if (value - start_value != 32'(expected)) begin
      bench_error(name, $sformatf("%s rose by %0d, expected %0d", name, value - start_value, expected));
    end
  endtask

  task automatic test_prefetch();
    line_t last;
    line_t burst;
    line_t region;
    line_t row;
    logic [31:0] prefetches;
    logic [31:0] useful;
    logic [31:0] value;
    real gbps;
    real start_ns;
    real end_ns;

    merge_each_entry();

    // Confirm a stream on the last two lines of a DRAM row, so that nothing can be prefetched yet.
    reg_expect(REG_CTRL, CTRL_RESET);
    last = make_dram_line(40, 3, 31);
    reg_read(REG_PREFETCHES, prefetches);
    $display("prefetch: stream confirmed at the end of a DRAM row");
    read_line(last - 1, ST_MISS);
    read_line(last, ST_MISS);
    drain("prefetch confirm", 2000);
    settle(50);
    expect_memory_reads(last + 1, 8, 0, "line past the end of the row");
    counter_delta(REG_PREFETCHES, prefetches, 0, "PREFETCHES");

    // R14: the stream goes on into the next row at full rate. Its tracked read missed and every miss entry is free
    // when the burst starts, so the forced slots must bring prefetches before the misses fill the tables.
    burst = last + 1;
    reg_read(REG_PREFETCH_USEFUL, useful);
    held_off = 0;
    $display("prefetch: 24 sequential misses at full rate");
    for (int i = 0; i < 24; i++) begin
      read_line(burst + line_t'(i), PIN_ANY);
    end
    drain("prefetch burst", 5000);
    $display("prefetch: %0d offered cycles not taken during the burst", held_off);
    settle(50);
    reg_read(REG_PREFETCHES, value);
    $display("FIGURE prefetches %0d", value - prefetches);

    // Every line of the burst is demanded, so a prefetch of any of them counts in PREFETCH_USEFUL.
    reg_read(REG_PREFETCH_USEFUL, value);
    $display("FIGURE prefetch_useful %0d", value - useful);
    if (value == useful) begin
      bench_error("full-rate prefetch", "no line of a confirmed stream of misses at full rate was prefetched (PREFETCH_USEFUL is 0) although every miss entry was free when it started");
    end
    expect_memory_reads(burst, 24, 1, "stream line");
    expect_memory_reads(burst + 32, 16, 0, "line past the end of the row");

    // S3: sequential hits on present lines keep the full rate. The region ends at the end of a DRAM row.
    region = make_dram_line(44, 0, 0);
    for (int i = 0; i < 128; i++) begin
      write_line(region + line_t'(i), ST_MISS);
    end
    drain("prefetch region", 5000);
    $display("prefetch: four sequential passes over 128 present lines");
    for (int pass = 0; pass < 4; pass++) begin
      for (int i = 0; i < 128; i++) begin
        read_line(region + line_t'(i), ST_HIT);
      end
    end
    measure_gbps(100, 300, gbps, start_ns, end_ns);
    $display("FIGURE seq_hit_gbps %0.2f", gbps);
    if (gbps < 57.6) begin
      bench_fail($sformatf("sequential read-hit throughput %0.2f GB/s, below 57.6", gbps));
    end
    drain("prefetch hits", 20000);
    settle(50);
    expect_memory_reads(region, 136, 0, "present line or line past the end of the row");

    // A stream of hits stops in the middle of a DRAM row, and the idle link leaves every miss entry free.
    row = make_dram_line(41, 8, 0);
    for (int i = 0; i < 16; i++) begin
      write_line(row + line_t'(i), ST_MISS);
    end
    drain("prefetch row set-up", 5000);
    settle(50);
    reg_read(REG_PREFETCHES, prefetches);
    reg_read(REG_PREFETCH_USEFUL, useful);
    $display("prefetch: stream of hits stopping at column 15");
    for (int i = 0; i < 16; i++) begin
      read_line(row + line_t'(i), ST_HIT);
    end
    drain("prefetch stop", 5000);
    settle(50);
    expect_memory_reads(row + 16, 8, 1, "line after the stream");
    expect_memory_reads(row + 24, 8, 0, "line past the prefetch distance");
    counter_delta(REG_PREFETCHES, prefetches, 8, "PREFETCHES");

    // Continue to column 27, so that the eight lines ahead would cross the end of the row. The link has no idle slot
    // until the stream stops, so columns 24 to 27 may be read on demand.
    $display("prefetch: stream continued to column 27");
    for (int i = 16; i < 28; i++) begin
      read_line(row + line_t'(i), PIN_ANY);
    end
    drain("prefetch row end", 5000);
    settle(50);
    expect_memory_reads(row + 24, 8, 1, "line before the end of the row");
    expect_memory_reads(row + 32, 16, 0, "line past the end of the row");

    // Read the prefetched lines again with the prefetcher off. Their first demand hit cleared the prefetched bit,
    // so these hits must not count as useful again.
    $display("prefetch: second hits on prefetched lines");
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_PREFETCH_USEFUL, useful);
    reg_read(REG_READ_HITS, value);
    for (int i = 16; i < 24; i++) begin
      read_line(row + line_t'(i), ST_HIT);
    end
    drain("prefetch second hits", 2000);
    settle(20);
    counter_delta(REG_PREFETCH_USEFUL, useful, 0, "PREFETCH_USEFUL");
    counter_delta(REG_READ_HITS, value, 8, "READ_HITS");
    reg_write(REG_CTRL, CTRL_RESET);

    // Allocate 17 streams, so that the last one replaces the first, then confirm them one at a time.
    $display("prefetch: 17 streams over 16 slots");
    for (int i = 0; i < 17; i++) begin
      read_line(stream_start(i), PIN_ANY);
      drain("prefetch allocate", 2000);
    end
    settle(50);
    for (int i = 1; i < 17; i++) begin
      read_line(stream_start(i) + 1, PIN_ANY);
      drain("prefetch stream confirm", 2000);
      settle(50);
      expect_memory_reads(stream_start(i) + 2, 8, 1, $sformatf("stream %0d line", i));
    end
    read_line(stream_start(0) + 1, PIN_ANY);
    drain("prefetch replaced stream", 2000);
    settle(50);
    expect_memory_reads(stream_start(0) + 2, 8, 0, "replaced stream line");
  endtask

  // Hold k demand misses in bank 2 behind a slow controller, so that the prefetch of a confirmed stream takes miss
  // entry k there, and merge a demand read onto it. Entries 6 and 7 never hold a prefetch, because a prefetch needs
  // three free entries. The stream is confirmed by two read hits, because the controller's six credits must cover
  // the five held misses and the prefetch.
  task automatic merge_each_entry();
    line_t base;
    line_t target;
    bit found;

    $display("prefetch: demand merge onto a prefetch in miss entries 0 to 5 of bank 2");
    reg_write(REG_CTRL, CTRL_RESET);
    controller.latency_min = 400;
    controller.latency_max = 400;
    for (int k = 0; k < 6; k++) begin
      base = make_dram_line(900 + k, 10 + k, 0);
      target = base + 2;
      write_line(base, ST_MISS);
      write_line(base + 1, ST_MISS);
      drain("prefetch merge set-up", 2000);
      for (int i = 0; i < k; i++) begin
        read_line(make_line(22'h7000 + 8 * k + i, 40 + i, 2), ST_MISS);
      end
      for (int i = 0; i < 300 && controller.outstanding_reads < k; i++) begin
        @(posedge clk);
      end
      read_line(base, ST_HIT);
      read_line(base + 1, ST_HIT);
      found = 1'b0;
      for (int i = 0; i < 300 && !found; i++) begin
        @(posedge clk);
        found = memory_read_id.exists(target);
      end
      if (!found) begin
        int later;
        later = 0;
        for (int j = 3; j < 10; j++) begin
          later += memory_read_id.exists(base + line_t'(j)) ? 1 : 0;
        end
        bench_error($sformatf("merge entry %0d", k),
                    $sformatf("merge on entry %0d: line %08h was not prefetched (%0d of the next 7 were, %0d reads at the controller)",
                              k, target, later, controller.outstanding_reads));
      end else if (memory_read_id[target] != {1'b0, 2'd2, 3'(k)}) begin
        bench_error($sformatf("merge entry %0d", k),
                    $sformatf("merge on entry %0d: the prefetch of line %08h went out with id %0d, expected bank 2 entry %0d",
                              k, target, memory_read_id[target], k));
      end

      // the fill is still 400 cycles away, so the read must merge and answer with status 1
      read_line(target, ST_MISS);
      drain($sformatf("prefetch merge on entry %0d", k), 3000);
      settle(20);
    end
    controller.latency_min = 10;
    controller.latency_max = 40;
  endtask

  function automatic line_t stream_start(int index);
    return make_dram_line(60 + index, index, 0);
  endfunction

  task automatic test_backpressure();
    longint answered_before;

    // 64 present lines spread over the banks
    for (int i = 0; i < 64; i++) begin
      write_line(warm_line(i), PIN_ANY);
    end
    drain("backpressure warm-up", 5000);

    // hits to every bank while lk_rsp_ready is held low, then toggled
    $display("backpressure: 800 hits with lk_rsp_ready held low");
    for (int i = 0; i < 800; i++) begin
      read_line(warm_line(int'(random_below(64))), ST_HIT);
    end
    driver.rsp_ready_mode = 2;
    cycles(300);
    answered_before = model.answered;
    driver.rsp_ready_mode = 1;
    driver.rsp_ready_percent = 40;
    cycles(300);
    driver.rsp_ready_mode = 2;
    cycles(200);
    if (model.answered == answered_before) begin
      bench_fail("no response while lk_rsp_ready toggled");
    end
    driver.rsp_ready_mode = 1;
    driver.rsp_ready_percent = 10;
    cycles(200);
    driver.rsp_ready_mode = 0;
    drain("backpressure hits", 20000);

    // misses and writes under random backpressure
    $display("backpressure: mixed requests with lk_rsp_ready at 30 percent");
    driver.rsp_ready_mode = 1;
    driver.rsp_ready_percent = 30;
    mixed_traffic(600, 48, 2);
    drain("backpressure mixed", 40000);
    driver.rsp_ready_mode = 0;
  endtask

  task automatic test_credits();
    // One credit and slow, rare returns.
    $display("credits: one controller credit, slow returns");
    mixed_traffic(150, 48, 0);
    drain("credits slow", 80000);

    // Starve the slice of credits while traffic continues, then release.
    $display("credits: credits withheld for 3000 cycles");
    controller.latency_min = 2;
    controller.latency_max = 10;
    controller.return_percent = 100;
    controller.hold_credits = 1'b1;
    mixed_traffic(400, 48, 0);
    cycles(3000);
    if (driver.idle()) begin
      bench_fail("traffic finished while the controller held every credit");
    end
    controller.hold_credits = 1'b0;
    drain("credits starved", 40000);

    // returns in order at full rate
    controller.in_order = 1'b1;
    controller.latency_min = 1;
    controller.latency_max = 1;
    mixed_traffic(400, 48, 0);
    drain("credits fast", 20000);
  endtask

  // Wait for the transfer of a read of a line, then for its answer. The latency is counted from the acceptance,
  // and is -1 if the read was not answered within the limit.
  task automatic read_answer(line_t line, int limit, output bit accepted, output int latency);
    int count;
    accepted = 1'b0;
    latency = -1;
    for (count = 0; count < limit && !accepted; count++) begin
      @(posedge clk);
      accepted = lk_req_valid && lk_req_ready && lk_req_opcode == LK_OP_READ && lk_req_addr[35:6] == line;
    end
    if (!accepted) begin
      return;
    end
    for (count = 0; count < limit + 2 && !model.read_latency.exists(line); count++) begin
      @(posedge clk);
    end
    if (model.read_latency.exists(line)) begin
      latency = model.read_latency[line];
    end
  endtask

  // Let the controller grant a number of request credits at power-up and nothing else, then send one read miss.
  // The read must reach the controller and be answered within the issue bound of 2,000 cycles.
  task automatic test_credit_count();
    int counts[5] = '{63, 64, 65, 128, 255};
    int credits_before;

    credits_before = controller.credits;
    controller.latency_min = 5;
    controller.latency_max = 40;
    controller.return_percent = 100;
    foreach (counts[k]) begin
      line_t line;
      int first_issue;
      bit accepted;
      int latency;

      // power up with the count granted
      $display("credit_count: controller grants %0d request credits", counts[k]);
      controller.credits = counts[k];
      core_reset(6, 0.3, 0.2);
      for (int i = 0; i < 2000 && !controller.granted; i++) begin
        @(posedge clk);
      end
      if (!controller.granted) begin
        bench_fail($sformatf("credit_count: controller granted %0d of %0d credits within 2000 cycles",
                             counts[k] - controller.grant_left, counts[k]));
      end
      cycles(10);
      if (controller.slice_credits != counts[k]) begin
        bench_fail($sformatf("credit_count: the slice holds %0d credits, %0d granted", controller.slice_credits,
                             counts[k]));
      end

      // one read miss
      first_issue = controller.issued.size();
      line = make_line(22'h3A00 + k, 9 + 5 * k, k % 4);
      model.read_latency.delete(line);
      read_line(line, ST_MISS);
      read_answer(line, 2000, accepted, latency);
      if (!accepted) begin
        bench_fail($sformatf("credit_count: read of line %08h not accepted within 2000 cycles", line));
      end
      if (latency < 0 || latency > 2000) begin
        bench_error($sformatf("credit count %0d", counts[k]),
                    $sformatf("credit_count: with %0d request credits held, the read of line %08h was not answered within 2000 cycles of its acceptance (%0d controller requests sent)",
                              counts[k], line, controller.issued.size() - first_issue));
        continue;
      end
      if (!controller.reads_per_line.exists(line)) begin
        bench_error($sformatf("credit count %0d read", counts[k]),
                    $sformatf("credit_count: read of line %08h answered without a controller read", line));
      end
      $display("credit_count: %0d credits held, read of line %08h answered %0d cycles after its acceptance",
               counts[k], line, latency);

      // Send eight more misses, two per bank, so that the count moves both ways around the granted number.
      for (int i = 0; i < 8; i++) begin
        read_line(make_line(22'h3A10 + 16 * k + i, 40 + i, i % 4), ST_MISS);
      end
      drain($sformatf("credit_count with %0d credits", counts[k]), 3000);
    end
    controller.credits = credits_before;
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    longint accepted_before;

    // write some lines and push half of them to memory
    for (int i = 0; i < 64; i++) begin
      write_line(mixed_line(i % 48) + line_t'((i / 48) << 12), PIN_ANY);
    end
    for (int i = 0; i < 32; i++) begin
      flush_line(mixed_line(i % 48) + line_t'((i / 48) << 12), PIN_ANY);
    end
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SCHED, 32'h5);
    drain("core_reset setup", 20000);

    // Reset in mid-traffic with reads outstanding at the controller and a request offered.
    $display("core_reset: reset with reads outstanding at the controller");
    controller.latency_min = 150;
    controller.latency_max = 300;
    for (int i = 0; i < 400; i++) begin
      line_t line;
      line = make_line(22'h3000 + int'(random_below(8)), int'(random_below(64)), int'(random_below(4)));
      if (random_below(100) < 70) begin
        read_line(line, PIN_ANY);
      end else begin
        write_line(line, PIN_ANY);
      end
    end
    for (int i = 0; i < 3000 && controller.outstanding_reads < 6; i++) begin
      @(posedge clk);
    end
    if (controller.outstanding_reads == 0) begin
      bench_fail("no read outstanding at the controller before the core reset");
    end
    accepted_before = driver.accepted;
    fork
      core_reset(60, 0.3, 0.2);
      begin
        // AHB-Lite access during the reset answers ERROR at once
        cycles(20);
        reg_access(REG_ID, 1'b0, '0, 3'd2, value, error);
        if (!error) begin
          bench_fail($sformatf("AHB read during the core reset: error %0d after %0d wait states", error,
                               ahb.last_waits));
        end
        reg_access(REG_CTRL, 1'b1, 32'h0000_00F1, 3'd2, value, error);
        if (!error) begin
          bench_fail("AHB write during the core reset answered OKAY");
        end
      end
    join
    controller.latency_min = 5;
    controller.latency_max = 60;

    // registers are back at their reset values
    wait_core_ready(2000);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_SCHED, SCHED_RESET);
    reg_expect(REG_READ_HITS, 32'h0);
    reg_expect(REG_WRITEBACKS, 32'h0);
    drain("core_reset first round", 40000);
    if (driver.accepted == accepted_before) begin
      bench_fail("no request accepted after the core reset");
    end

    // New misses to the lines of the first phase return memory contents. The prefetcher may turn some into hits.
    for (int i = 0; i < 64; i++) begin
      read_line(mixed_line(i % 48) + line_t'((i / 48) << 12), PIN_ANY);
    end
    drain("core_reset read-back", 20000);

    // Reset with responses held and the controller coming up late.
    $display("core_reset: reset with lk_rsp_ready low and a late controller");
    controller.ready_delay = 120;
    mixed_traffic(300, 48, 2);
    cycles(100);
    driver.rsp_ready_mode = 2;
    cycles(20);
    core_reset(8, 0.0, 0.0);
    driver.rsp_ready_mode = 0;
    drain("core_reset second round", 40000);

    // Reset again during the tag walk.
    $display("core_reset: reset during the tag walk");
    controller.ready_delay = 0;
    mixed_traffic(200, 48, 0);
    cycles(200);
    core_reset(5, 0.7, 0.4);
    cycles(30);
    core_reset(5, 0.1, 0.9);
    drain("core_reset third round", 40000);
    for (int i = 0; i < 48; i++) begin
      read_line(mixed_line(i), PIN_ANY);
    end
    drain("core_reset final read-back", 20000);

    // Ten misses per bank behind a slow controller fill the eight miss entries, so that the last two wait in the
    // bank's landing buffer when the reset comes. Nothing of them may come back after the reset.
    $display("core_reset: reset with requests waiting in every bank's landing buffer");
    reg_write(REG_CTRL, 32'h0);
    settle(50);
    controller.latency_min = 400;
    controller.latency_max = 400;
    for (int i = 0; i < 10; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_line(make_line(22'h3100 + i, 5 + i, bank), PIN_ANY);
      end
    end
    cycles(200);
    if (model.live_count < 40) begin
      bench_fail($sformatf("only %0d of 40 misses outstanding before the reset", model.live_count));
    end
    core_reset(6, 0.3, 0.2);
    controller.latency_min = 5;
    controller.latency_max = 60;
    wait_core_ready(2000);
    reg_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 10; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_line(make_line(22'h3100 + i, 5 + i, bank), ST_MISS);
      end
    end
    drain("core_reset waiting requests", 20000);
    core_reset_cut_writes();
    core_reset_then_fabric_reset();
  endtask

  // inputs and results of the forked reset pulse, and the last clk edge
  logic [7:0]  reset_write_offset;
  logic [31:0] reset_write_value;
  real         reset_fall_delay;
  real         reset_fall_time;
  real         reset_fall_phase;
  real         clk_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  // Write SCHED or DRAM_TIMING while rst_n falls for exactly 4 clk periods, either in the first hclk cycle of the
  // write's data phase or in the 3 ns before its address phase is taken at h0. The write may end with OKAY or ERROR,
  // but once the slave takes accesses again the register must read its reset value.
  task automatic core_reset_cut_writes();
    logic [31:0] value;
    logic [31:0] reset_value;
    bit error;
    string name;
    string response;
    string side;
    string failures;
    real offset;
    real target_phase;
    real best_distance;
    real start_time;
    real sweep_start;
    int best_edge;
    int trials;
    int write_waits;
    int refused;
    int most_refused;
    int window;
    int error_count[2];
    int okay_count[2];
    int failed_count[2];
    int trial_count[2];

    if (!driver.idle()) begin
      bench_fail("core_reset: link traffic outstanding before the cut register writes");
    end
    $display("[%0.3f ns] core_reset: register writes met by a core reset of 4 clk periods", $realtime);
    sweep_start = $realtime;
    trials = 70;
    failures = "";
    most_refused = 0;
    for (int i = 0; i < 2; i++) begin
      error_count[i] = 0;
      okay_count[i] = 0;
      failed_count[i] = 0;
      trial_count[i] = 0;
    end

    for (int trial = 0; trial < trials; trial++) begin
      // Place the fall every 25 ps up to 0.6 ns after h0, every 125 ps from 0.7 to 2.45 ns after it, and every
      // 100 ps up to 3 ns before it.
      if (trial < 25) begin
        offset = 0.025 * trial;
      end else if (trial < 40) begin
        offset = 0.7 + 0.125 * (trial - 25);
      end else begin
        offset = -0.1 * (trial - 39);
      end

      // alternate the registers
      if (trial % 2 == 0) begin
        name = "SCHED";
        reset_write_offset = REG_SCHED;
        reset_write_value = 32'h0000_000A;
        reset_value = SCHED_RESET;
      end else begin
        name = "DRAM_TIMING";
        reset_write_offset = REG_DRAM_TIMING;
        reset_write_value = 32'h001D_061E;
        reset_value = DRAM_TIMING_RESET;
      end

      // Four hclk edges in a row meet the core clock at four phases about a quarter period apart. Start from the
      // one that puts the fall nearest a target phase, so that the phases spread over the core period whatever
      // the length of the trials before. Keep the fall and the rise 5 ps off the clk edges, where the order of
      // events in the simulator would decide what the reset synchronizer samples.
      @(posedge hclk);
      target_phase = period_ns * (0.618 * trial - $floor(0.618 * trial));
      best_edge = 0;
      best_distance = period_ns;
      for (int k = 0; k < 4; k++) begin
        real phase;
        real distance;
        phase = $realtime + 2.5 * k + 5.0 + offset - clk_edge_time;
        phase = phase - period_ns * $floor(phase / period_ns);
        distance = phase - target_phase;
        distance = distance - period_ns * $floor(distance / period_ns + 0.5);
        if (distance < 0.0) begin
          distance = -distance;
        end
        if (phase > 0.005 && phase < period_ns - 0.005 && distance < best_distance) begin
          best_distance = distance;
          best_edge = k;
        end
      end
      repeat (best_edge) @(posedge hclk);

      // The slave is idle, so the address phase driven after the next edge is taken at the edge after it (h0).
      // The cut write may end with ERROR after any number of wait states.
      start_time = $realtime;
      reset_fall_delay = 5.0 + offset;
      ahb.exact_error = 1'b0;
      fork
        begin
          #(reset_fall_delay);
          model.check_stable = 1'b0;
          rst_n = 1'b0;
          reset_fall_time = $realtime;
          reset_fall_phase = $realtime - clk_edge_time;
          #(4.0 * period_ns);
          rst_n = 1'b1;
          driver.void_all();
          model.void_all();
          model.load_memory(controller.dram);
          model.check_stable = 1'b1;
        end
        ahb.transfer({24'h0, reset_write_offset}, 1'b1, reset_write_value, 3'd2, 1'b0, forked_value, forked_error);
      join
      ahb.exact_error = 1'b1;
      write_waits = ahb.last_waits;
      if (ahb.address_time - start_time > 5.001 || ahb.address_time - start_time < 4.999) begin
        bench_fail($sformatf("core_reset: cut %s write took its address phase %0.3f ns after the start, not 5 ns",
                             name, ahb.address_time - start_time));
      end
      offset = reset_fall_time - ahb.address_time;

      // count the response
      window = offset < 0.0 ? 1 : 0;
      side = offset < 0.0 ? "before" : "after";
      trial_count[window]++;
      if (forked_error) begin
        response = "ERROR";
        error_count[window]++;
      end else begin
        response = "OKAY";
        okay_count[window]++;
      end

      // Read the register back. ERROR answers are allowed while the slave still sees the core in reset.
      refused = 0;
      forever begin
        reg_access(reset_write_offset, 1'b0, '0, 3'd2, value, error);
        if (!error) begin
          break;
        end
        refused++;
        if (refused > 32) begin
          bench_fail($sformatf("core_reset: %s read refused %0d times after rst_n fell %0.3f ns from h0", name,
                               refused, offset));
        end
      end
      if (refused > most_refused) begin
        most_refused = refused;
      end

      // check the reset value
      $display("[%0.3f ns] core_reset: trial %0d, %s write, rst_n falls %0.3f ns %s h0 and %0.3f ns after a clk edge",
               $realtime, trial, name, offset < 0.0 ? -offset : offset, side, reset_fall_phase);
      $display("core_reset: trial %0d, write %s after %0d wait states, reads 0x%08h after %0d refused reads", trial,
               response, write_waits, value, refused);
      if (value !== reset_value) begin
        failed_count[window]++;
        failures = {failures, $sformatf(" %0.3f (%s 0x%08h, %s)", offset, name, value, response)};
        $display("core_reset: trial %0d, %s reads 0x%08h, not its reset value 0x%08h", trial, name, value,
                 reset_value);
      end
    end

    // summary
    $display("core_reset: %0d writes with rst_n falling after h0: %0d ERROR, %0d OKAY, %0d off the reset value",
             trial_count[0], error_count[0], okay_count[0], failed_count[0]);
    $display("core_reset: %0d writes with rst_n falling before h0: %0d ERROR, %0d OKAY, %0d off the reset value",
             trial_count[1], error_count[1], okay_count[1], failed_count[1]);
    $display("core_reset: up to %0d refused reads after a reset, %0.1f ns for %0d trials", most_refused,
             $realtime - sweep_start, trials);
    if (failed_count[0] + failed_count[1] > 0) begin
      bench_fail({$sformatf("core_reset: %0d of %0d registers written as a core reset began were off their reset",
                            failed_count[0] + failed_count[1], trials),
                  " value after it, rst_n falling at (ns from h0, negative before it):", failures});
    end
    wait_core_ready(2000);
  endtask

  // last rising edge of hclk
  real hclk_edge_time = 0.0;

  always @(posedge hclk) begin
    hclk_edge_time = $realtime;
  end

  function automatic bit near_edge(real since, real period, real high, real margin);
    real phase;
    phase = since - period * $floor(since / period);
    return phase < margin || period - phase < margin || (phase > high - margin && phase < high + margin);
  endfunction

  // Move a planned time later until it lies at least margin from every edge of clk and of hclk (2.5 ns).
  function automatic real clear_of_edges(real planned, real margin);
    real moved;
    moved = planned;
    for (int step = 0; step < 100; step++) begin
      if (!near_edge(moved - clk_edge_time, clk_high_ns + clk_low_ns, clk_high_ns, margin) &&
          !near_edge(moved - hclk_edge_time, 2.5, 1.25, margin)) begin
        break;
      end
      moved = moved + margin;
    end
    return moved;
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  function automatic void release_core_reset();
    rst_n = 1'b1;
    driver.void_all();
    model.void_all();
    model.load_memory(controller.dram);
    model.check_stable = 1'b1;
  endfunction

  // Read a register once the slave takes accesses again. ERROR answers before that are counted.
  task automatic read_when_open(logic [7:0] offset, output logic [31:0] value, output int refused);
    bit error;
    refused = 0;
    forever begin
      reg_access(offset, 1'b0, '0, 3'd2, value, error);
      if (!error) begin
        break;
      end
      refused++;
      if (refused > 32) begin
        bench_fail($sformatf("core_reset: read of 0x%02h refused %0d times after a reset", offset, refused));
      end
    end
  endtask

  // Write SCHED, reset the core alone for exactly 4 clk periods, and reset the fabric at an offset from the rise of
  // rst_n. SCHED must then read its reset value. A fabric reset that the slave sees while it still sees the core in
  // reset can clear the request flag after the register file has stopped following it. If the flag was 1, the
  // register file would take the change for a request and repeat the last access, the SCHED write. The flag is 0
  // after both resets together and toggles once per access, so the two trials of a pair make an odd and an even
  // number of accesses before the core reset.
  task automatic core_reset_then_fabric_reset();
    logic [31:0] value;
    logic [31:0] sched_value;
    logic [31:0] timing_value;
    string failures;
    string timing_text;
    real offset;
    real planned;
    real core_fall;
    real core_rise;
    real fabric_fall;
    real fabric_release;
    real first_edge;
    real rise_phase;
    real fall_phase;
    real sweep_start;
    int pairs;
    int accesses;
    int refused;
    int most_refused;
    int parity;
    bit timing_written;
    int trial_count[2];
    int failed_count[2];

    if (!driver.idle()) begin
      bench_fail("core_reset: link traffic outstanding before the core and fabric reset trials");
    end
    $display("[%0.3f ns] core_reset: SCHED write, core reset of 4 clk periods, then a fabric reset", $realtime);
    sweep_start = $realtime;
    pairs = 27;
    failures = "";
    most_refused = 0;
    for (int i = 0; i < 2; i++) begin
      trial_count[i] = 0;
      failed_count[i] = 0;
    end

    for (int trial = 0; trial < 2 * pairs; trial++) begin
      // Place the fabric reset's fall 4 and 2 ns before the rise of rst_n, then every 0.6 ns from the rise to 14.4 ns
      // after it. Both trials of a pair use the same offset.
      if (trial / 2 < 2) begin
        offset = -4.0 + 2.0 * (trial / 2);
      end else begin
        offset = 0.6 * (trial / 2 - 2);
      end

      // reset both sides together, which clears the request flag
      core_fall = clear_of_edges($realtime + 0.3, 0.03);
      wait_until(core_fall);
      model.check_stable = 1'b0;
      rst_n = 1'b0;
      hresetn = 1'b0;
      wait_until(core_fall + 17.0 * period_ns);
      release_core_reset();
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;

      // Count the accesses from the cleared flag. The first trial of a pair also writes DRAM_TIMING, which makes
      // the count odd.
      read_when_open(REG_ID, value, refused);
      if (value !== ID_VALUE) begin
        bench_fail($sformatf("core_reset: ID reads 0x%08h after both resets", value));
      end
      accesses = 1;
      timing_written = trial % 2 == 0;
      if (timing_written) begin
        reg_write(REG_DRAM_TIMING, 32'h001D_061E);
        accesses++;
      end
      reg_write(REG_SCHED, 32'h0000_000A);
      accesses++;
      parity = accesses % 2;

      // Plan both resets from the next clk edge. The core reset falls at a phase of clk that moves on by the golden
      // ratio from trial to trial. Every fall and rise is kept 30 ps off the edges of both clocks.
      @(posedge clk);
      planned = $realtime + period_ns * (0.618 * trial - $floor(0.618 * trial));
      core_fall = clear_of_edges(planned, 0.03);
      core_rise = core_fall + 4.0 * period_ns;
      fabric_fall = clear_of_edges(core_rise + offset, 0.03);
      first_edge = hclk_edge_time + 2.5 * $ceil((fabric_fall - hclk_edge_time) / 2.5);
      fabric_release = first_edge + 5.0 + 0.1;
      rise_phase = core_rise - clk_edge_time;
      rise_phase = rise_phase - period_ns * $floor(rise_phase / period_ns);
      fall_phase = fabric_fall - (first_edge - 2.5);
      offset = fabric_fall - core_rise;

      // Reset the core alone, then the fabric for three hclk edges. The master drives IDLE throughout, and hresetn
      // rises just after an hclk edge.
      wait_until(core_fall);
      model.check_stable = 1'b0;
      rst_n = 1'b0;
      if (fabric_fall < core_rise) begin
        wait_until(fabric_fall);
        hresetn = 1'b0;
        wait_until(core_rise);
        release_core_reset();
      end else begin
        wait_until(core_rise);
        release_core_reset();
        wait_until(fabric_fall);
        hresetn = 1'b0;
      end
      wait_until(fabric_release);
      hresetn = 1'b1;

      // read the written registers back
      read_when_open(REG_SCHED, sched_value, refused);
      timing_value = DRAM_TIMING_RESET;
      if (timing_written) begin
        reg_read(REG_DRAM_TIMING, timing_value);
      end
      if (refused > most_refused) begin
        most_refused = refused;
      end
      trial_count[parity]++;
      timing_text = timing_written ? $sformatf(", DRAM_TIMING 0x%08h", timing_value) : "";
      $display("[%0.3f ns] core_reset: trial %0d, %0d accesses, hresetn falls %0.3f ns after rst_n rises", $realtime,
               trial, accesses, offset);
      $display("core_reset: trial %0d, rst_n rises %0.3f ns after clk, hresetn falls %0.3f ns after hclk",
               trial, rise_phase, fall_phase);
      $display("core_reset: trial %0d, SCHED 0x%08h%s after %0d refused reads", trial, sched_value, timing_text,
               refused);
      if (sched_value !== SCHED_RESET || timing_value !== DRAM_TIMING_RESET) begin
        failed_count[parity]++;
        failures = {failures, $sformatf(" %0.3f (%0d accesses, SCHED 0x%08h%s)", offset, accesses, sched_value,
                                        timing_text)};
        $display("core_reset: trial %0d, registers off their reset values after the core and fabric resets", trial);
      end
    end

    // summary
    $display("core_reset: %0d trials with an odd number of accesses before the core reset, %0d off the reset values",
             trial_count[1], failed_count[1]);
    $display("core_reset: %0d trials with an even number of accesses before the core reset, %0d off the reset values",
             trial_count[0], failed_count[0]);
    $display("core_reset: up to %0d refused reads after a reset, %0.1f ns for %0d trials", most_refused,
             $realtime - sweep_start, 2 * pairs);
    if (failed_count[0] + failed_count[1] > 0) begin
      bench_fail({$sformatf("core_reset: %0d of %0d trials left a register off its reset value after a core reset",
                            failed_count[0] + failed_count[1], 2 * pairs),
                  " and a fabric reset, hresetn falling at (ns after rst_n rises, negative before it):", failures});
    end
    wait_core_ready(2000);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    bit error;
    longint accepted_before;

    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SCHED, 32'h5);
    $display("fabric_reset: link traffic with a fabric reset during a register read");
    mixed_traffic(1500, 48, 2);
    cycles(300);

    // Reset the fabric side just after the first edge of a register read's data phase, which stops the read
    // before its request is raised.
    accepted_before = driver.accepted;
    forked_done = 1'b0;
    fork
      begin
        reg_access(REG_READ_MISSES, 1'b0, '0, 3'd2, forked_value, forked_error);
        forked_done = 1'b1;
      end
    join_none
    wait_address_phase();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    while (!forked_done) begin
      @(posedge hclk);
    end

    // write in the first cycle after the reset ends
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    ahb.transfer({24'h0, REG_SCHED}, 1'b1, 32'h3, 3'd2, 1'b1, value, error);
    if (error) begin
      bench_fail("AHB write in the first cycle after hresetn rose answered ERROR");
    end
    reg_expect(REG_SCHED, 32'h3);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_DRAM_TIMING, DRAM_TIMING_RESET);

    // Reset during a register write, then read in the first cycle after it.
    forked_done = 1'b0;
    fork
      begin
        reg_access(REG_SCHED, 1'b1, 32'h9, 3'd2, forked_value, forked_error);
        forked_done = 1'b1;
      end
    join_none
    wait_address_phase();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    while (!forked_done) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    ahb.transfer({24'h0, REG_ID}, 1'b0, '0, 3'd2, 1'b1, value, error);
    if (error || value !== ID_VALUE) begin
      bench_fail($sformatf("ID read in the first cycle after hresetn rose: 0x%08h error %0d", value, error));
    end
    reg_read(REG_SCHED, value);
    if (value !== 32'h3 && value !== 32'h9) begin
      bench_fail($sformatf("SCHED reads 0x%08h after a write cut by the fabric reset", value));
    end
    reg_expect(REG_CTRL, 32'h0);

    // Reset the fabric side for one cycle just after the first edge of a write's data phase, which stops the
    // write before its request is raised, and write again in the first cycle after the release. The new write's
    // value is the one that stays. The trials start at different phases of the core clock.
    $display("fabric_reset: one-cycle fabric reset before a write raises its request");
    for (int trial = 0; trial < 6; trial++) begin
      fork
        reg_access(REG_SCHED, 1'b1, 32'h9, 3'd2, forked_value, forked_error);
      join_none
      wait_address_phase();
      @(posedge hclk);
      #0.1;
      hresetn = 1'b0;
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      ahb.transfer({24'h0, REG_SCHED}, 1'b1, 32'(trial), 3'd2, 1'b1, value, error);
      $display("fabric_reset: write after the one-cycle reset took %0d wait states", ahb.last_waits);
      if (error) begin
        bench_fail("AHB write in the first cycle after a one-cycle fabric reset answered ERROR");
      end
      reg_expect(REG_SCHED, 32'(trial));
      cycles(int'(trial));
    end
    if (driver.accepted == accepted_before) begin
      bench_fail("link traffic stopped during the fabric reset");
    end
    drain("fabric_reset traffic", 60000);
    for (int i = 0; i < 48; i++) begin
      read_line(mixed_line(i), PIN_ANY);
    end
    drain("fabric_reset read-back", 20000);
    fabric_reset_write_data();
  endtask

  // Write a register, cut the write with a fabric reset that falls just after edge h<cut_edge> (h0 takes the
  // address) and holds hresetn low for reset_edges edges, and drive bus_value on ahb_hwdata from the fall on. The
  // register must then read old_value or new_value. With late_release set, hresetn rises 1.5 ns after the last
  // edge, behind the falling edge that samples it, and the caller runs the next access.
  task automatic cut_write(logic [7:0] offset, string name, int cut_edge, int reset_edges, logic [31:0] old_value,
                           logic [31:0] new_value, logic [31:0] bus_value, bit late_release, output bit kept_old);
    string label;
    string outcome;
    logic [31:0] value;
    int write_waits;

    label = $sformatf("%s write of 0x%08h cut after h%0d by a %0d-edge reset", name, new_value, cut_edge,
                      reset_edges);
    kept_old = 1'b0;

    // known value
    reg_write(offset, old_value);
    write_waits = ahb.last_waits;
    reg_expect(offset, old_value);

    // data phase up to the cut, with the master in reset from the fall on
    ahb.address_phase({24'h0, offset}, 1'b1, 3'd2);
    for (int edge_index = 0; edge_index <= cut_edge; edge_index++) begin
      if (edge_index > 0) begin
        @(posedge hclk);
      end
      #0.05;
      if (ahb_hreadyout) begin
        bench_fail($sformatf("fabric_reset: %s ended its data phase at h%0d, before the reset", label,
                             edge_index + 1));
      end
      #0.05;
      if (edge_index == 0) begin
        ahb.drive_idle(cut_edge == 0 ? bus_value : new_value);
      end
      if (edge_index == cut_edge) begin
        hresetn = 1'b0;
        ahb.hwdata = bus_value;
      end
    end

    // check the idle slave after each edge of the reset
    for (int edge_index = cut_edge + 1; edge_index <= cut_edge + reset_edges; edge_index++) begin
      @(posedge hclk);
      #0.05;
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== '0) begin
        bench_fail($sformatf("fabric_reset: %s: after h%0d hreadyout %0b, hresp %0b, hrdata 0x%08h, expected 1, 0, 0",
                             label, edge_index, ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end

    // release
    if (late_release) begin
      #1.45;
      hresetn = 1'b1;
      return;
    end
    #0.05;
    hresetn = 1'b1;

    // old or written value
    reg_read(offset, value);
    if (value === bus_value) begin
      bench_fail($sformatf("fabric_reset: %s reads 0x%08h, the value on ahb_hwdata during the reset", label, value));
      return;
    end
    if (value !== old_value && value !== new_value) begin
      bench_fail($sformatf("fabric_reset: %s reads 0x%08h, expected 0x%08h (old) or 0x%08h (written)", label, value,
                           old_value, new_value));
      return;
    end
    kept_old = value === old_value;
    outcome = "written";
    if (kept_old) begin
      outcome = "old";
    end
    $display("fabric_reset: %s, 0x%08h on hwdata, reads the %s value (uncut write %0d, read-back %0d wait states)",
             label, bus_value, outcome, write_waits, ahb.last_waits);
  endtask

  // Cut word writes of DRAM_TIMING and SCHED with the fabric reset while other data is on ahb_hwdata. The values
  // carry the case number, so that a wrong read names its case. No link traffic runs, because the DRAM timing
  // values are below the ones that the controller model checks.
  task automatic fabric_reset_write_data();
    logic [31:0] sched_value;
    logic [31:0] timing_value;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] bus_value;
    bit error;
    bit kept_old;
    int old_count[3];
    int written_count[3];
    real release_time;

    reg_read(REG_SCHED, sched_value);
    reg_read(REG_DRAM_TIMING, timing_value);
    for (int cut_edge = 0; cut_edge < 3; cut_edge++) begin
      old_count[cut_edge] = 0;
      written_count[cut_edge] = 0;
    end

    // every register, cut point and reset length
    $display("fabric_reset: DRAM_TIMING and SCHED writes cut by the fabric reset, other data on hwdata");
    for (int register_index = 0; register_index < 2; register_index++) begin
      for (int cut_edge = 0; cut_edge < 3; cut_edge++) begin
        for (int reset_edges = 2; reset_edges <= 5; reset_edges++) begin
          int number;
          number = 4 * cut_edge + reset_edges - 2;
          if (register_index == 0) begin
            old_value = 32'h0010_032F + (32'(number) << 16);
            new_value = 32'h0010_0720 + (32'(number) << 16);
            bus_value = 32'h0010_041A + (32'(number) << 16);
            cut_write(REG_DRAM_TIMING, "DRAM_TIMING", cut_edge, reset_edges, old_value, new_value, bus_value, 1'b0,
                      kept_old);
          end else begin
            old_value = 32'(number % 16);
            new_value = 32'((number + 5) % 16);
            bus_value = 32'((number + 10) % 16);
            cut_write(REG_SCHED, "SCHED", cut_edge, reset_edges, old_value, new_value, bus_value, 1'b0, kept_old);
          end
          if (kept_old) begin
            old_count[cut_edge]++;
          end else begin
            written_count[cut_edge]++;
          end
        end
      end
    end
    for (int cut_edge = 0; cut_edge < 3; cut_edge++) begin
      $display("fabric_reset: writes cut after h%0d: %0d kept the old value, %0d took the written one", cut_edge,
               old_count[cut_edge], written_count[cut_edge]);
    end

    // Release hresetn after the falling edge that samples it, and write in the first cycle after the release. The
    // reset spans a single rising edge, close behind the cut write's request.
    $display("fabric_reset: 1-edge reset released 1.5 ns after an hclk edge, DRAM_TIMING write in the next cycle");
    cut_write(REG_DRAM_TIMING, "DRAM_TIMING", 2, 1, 32'h001C_032F, 32'h001C_0720, 32'h001C_041A, 1'b1, kept_old);
    release_time = $realtime;
    ahb.transfer({24'h0, REG_DRAM_TIMING}, 1'b1, 32'h001C_0931, 3'd2, 1'b1, value, error);
    if (ahb.address_time - release_time > 1.25) begin
      bench_fail($sformatf("fabric_reset: address phase %0.2f ns after the late release, not at the next edge",
                           ahb.address_time - release_time));
    end
    if (error) begin
      bench_fail("fabric_reset: DRAM_TIMING write in the first cycle after a late release of hresetn answered ERROR");
    end
    $display("fabric_reset: write after the late release took %0d wait states", ahb.last_waits);
    reg_expect(REG_DRAM_TIMING, 32'h001C_0931);

    // restore
    reg_write(REG_SCHED, sched_value);
    reg_write(REG_DRAM_TIMING, timing_value);
    reg_expect(REG_SCHED, sched_value);
    reg_expect(REG_DRAM_TIMING, timing_value);
  endtask

  task automatic core_period(real ns);
    clk_high_ns = $floor(ns * 500.0) / 1000.0;
    clk_low_ns = ns - clk_high_ns;
  endtask

  // Forked processes take their inputs and give their results through module variables, because a fork that
  // captures a task's automatic variables keeps Verilator from flattening the bench and makes its build slow.
  logic [7:0] cut_offset;
  real        core_edge;

  // A one-cycle fabric reset cuts a register read A just after edge data_edges of its data phase, and a write B of
  // CTRL has its address phase in the first cycle after the release. A must be performed at most once and as
  // itself, and B as written. Link writes to fresh lines run meanwhile, so that a parity_flip bit set in CTRL at
  // any time, even for a few cycles, leaves a tag with flipped parity that the read-back answers with status 2.
  task automatic test_fabric_reset_cut_read(int data_edges, int tag_start, string name);
    logic [7:0] first_offsets[4] = '{REG_READ_HITS, REG_DRAM_TIMING, REG_ID, REG_WRITEBACKS};
    logic [31:0] sched_value;
    logic [31:0] timing_value;
    logic [31:0] parity_start;
    logic [31:0] value;
    bit error;
    int wait_limit_before;
    int most_waits;
    int late_trials;
    real slow_ns;
    real request_edge;
    real third_edge;
    string cut_point;

    cut_point = "";
    if (data_edges > 1) begin
      cut_point = " after its request";
    end
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_SCHED, sched_value);
    reg_read(REG_DRAM_TIMING, timing_value);
    reg_read(REG_PARITY_ERRORS, parity_start);
    wait_limit_before = ahb.wait_limit;
    most_waits = 0;
    late_trials = 0;
    slow_ns = 2.2;
    for (int trial = 0; trial < 8; trial++) begin
      logic [7:0] first;
      logic [31:0] ctrl_value;
      longint accepted_start;
      int tag_base;

      first = first_offsets[trial % 4];
      ctrl_value = 32'(trial % 2);
      tag_base = tag_start + 2 * trial;

      // write two fresh lines into every set of every bank
      accepted_start = driver.accepted;
      for (int i = 0; i < 512; i++) begin
        write_line(make_line(tag_base + i / 256, (i / 4) % 64, i % 4), PIN_ANY);
      end
      while (driver.accepted < accepted_start + 64 + trial) begin
        @(posedge clk);
      end

      // The core takes a request at the third clk edge after the first synchronizer flop samples it. The trials
      // count from the last data-phase edge before the reset. With the core clock at 2.2 ns that edge falls after
      // B's address phase in most of the trials. The limit of 8 wait states holds only at the specified clocks.
      core_period(slow_ns);
      ahb.wait_limit = 16;

      // A read's data phase leaves the write-data bus to the master, so put parity_flip bits on it.
      ahb.hwdata = 32'h0000_00F0;
      $display("[%0.3f ns] %s: trial %0d, read of 0x%02h cut%s by a one-cycle fabric reset, then CTRL = 0x%08h",
               $realtime, name, trial, first, cut_point, ctrl_value);
      cut_offset = first;
      fork
        reg_access(cut_offset, 1'b0, '0, 3'd2, forked_value, forked_error);
      join_none
      wait_address_phase();

      // A reset after the first edge is sampled before the edge that would raise A's request, so A is dropped.
      // After the second edge the request is raised, so the core can still have A to perform when B's address
      // phase is taken.
      repeat (data_edges) @(posedge hclk);
      request_edge = $realtime;
      fork
        begin
          @(posedge clk);
          core_edge = $realtime;
        end
      join_none
      #0.1;
      hresetn = 1'b0;
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      third_edge = core_edge - request_edge + 2.0 * slow_ns;
      $display("%s: trial %0d, the third clk edge falls %0.2f ns after A's request, %s B's address phase",
               name, trial, third_edge, third_edge > 5.0 ? "after" : "before");
      ahb.transfer({24'h0, REG_CTRL}, 1'b1, ctrl_value, 3'd2, 1'b1, value, error);
      if (error) begin
        bench_fail($sformatf("%s: CTRL write in the first cycle after hresetn rose answered ERROR", name));
      end
      if (ahb.last_waits > most_waits) begin
        most_waits = ahb.last_waits;
      end
      cycles(20);
      core_period(period_ns);
      ahb.wait_limit = wait_limit_before;
      if (third_edge > 5.0) begin
        late_trials++;
      end

      // B as written, and nothing else changed
      reg_expect(REG_CTRL, ctrl_value);
      reg_expect(REG_SCHED, sched_value);
      reg_expect(REG_DRAM_TIMING, timing_value);
      reg_expect(REG_ID, ID_VALUE);

      // read the newer line of every set back
      drain({name, " writes"}, 20000);
      for (int i = 256; i < 512; i++) begin
        read_line(make_line(tag_base + 1, (i / 4) % 64, i % 4), PIN_ANY);
      end
      drain({name, " read-back"}, 20000);
      reg_read(REG_PARITY_ERRORS, value);
      if (value != parity_start) begin
        bench_fail($sformatf("%s: trial %0d: PARITY_ERRORS rose by %0d", name, trial, value - parity_start));
      end
    end
    $display("%s: %0d of 8 trials with the third clk edge after B's address phase, CTRL writes took up to %0d wait states",
             name, late_trials, most_waits);
    if (late_trials == 0) begin
      bench_fail($sformatf("%s: no trial put the core's third clk edge after B's address phase, so the case was not exercised",
                           name));
    end
  endtask

  task automatic counter_expect(logic [7:0] offset, int expected, string name);
    logic [31:0] value;
    reg_read(offset, value);
    $display("registers: %s = %0d", name, value);
    if (value != 32'(expected)) begin
      bench_fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit error;
    line_t line;
    logic [31:0] useful_before;
    logic [31:0] parity_before;
    longint parity_seen;

    // reset values and read-write fields
    $display("registers: reset values");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_SCHED, SCHED_RESET);
    reg_expect(REG_DRAM_TIMING, DRAM_TIMING_RESET);
    for (int offset = 'h20; offset <= 'h4C; offset += 4) begin
      reg_expect(8'(offset), 32'h0);
    end
    reg_write(REG_SCHED, 32'hFFFF_FFFA);
    reg_expect(REG_SCHED, 32'hA);
    reg_write(REG_DRAM_TIMING, 32'hFFFF_FFFF);
    reg_expect(REG_DRAM_TIMING, 32'h003F_0F3F);
    reg_write(REG_DRAM_TIMING, DRAM_TIMING_RESET);
    reg_write(REG_SCHED, SCHED_RESET);
    reg_write(REG_CTRL, 32'hFFFF_FFF0);
    reg_expect(REG_CTRL, 32'h0000_00F0);
    reg_write(REG_CTRL, 32'h0);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_READ_HITS, 32'h55);
    reg_expect(REG_READ_HITS, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1);

    // upper address bits ignored
    ahb.transfer(32'hABCD_E000, 1'b0, '0, 3'd2, 1'b0, value, error);
    if (error || value !== ID_VALUE) begin
      bench_fail($sformatf("ID at 0xABCDE000 reads 0x%08h error %0d", value, error));
    end

    // unselected, IDLE and BUSY transfers have no effect and no wait state
    ahb.select = 1'b0;
    ahb.transfer({24'h0, REG_SCHED}, 1'b1, 32'h2, 3'd2, 1'b0, value, error);
    ahb.select = 1'b1;
    for (int trans = 0; trans < 2; trans++) begin
      ahb.trans = 2'(trans);
      ahb.transfer({24'h0, REG_SCHED}, 1'b1, 32'h3, 3'd2, 1'b0, value, error);
      if (error || ahb.last_waits != 0) begin
        bench_fail($sformatf("htrans %0d transfer answered error %0d after %0d wait states", trans, error,
                             ahb.last_waits));
      end
    end
    ahb.trans = 2'b10;
    reg_expect(REG_SCHED, SCHED_RESET);

    // unmapped offsets, misaligned addresses and sizes other than a word
    $display("registers: ERROR responses");
    reg_expect_error(8'h18, 1'b0, 3'd2);
    reg_expect_error(8'h06, 1'b0, 3'd2);
    reg_expect_error(8'h0D, 1'b1, 3'd2);
    ahb.transfer(32'h0000_0800, 1'b0, '0, 3'd2, 1'b0, value, error);
    if (!error) begin
      bench_fail("read of offset 0x800 answered OKAY, expected ERROR");
    end
    reg_expect_error(8'h14, 1'b0, 3'd2);
    reg_expect_error(8'h1C, 1'b1, 3'd2);
    reg_expect_error(8'h50, 1'b0, 3'd2);
    reg_expect_error(8'hFC, 1'b0, 3'd2);
    reg_expect_error(REG_ID, 1'b0, 3'd0);
    reg_expect_error(REG_CTRL, 1'b1, 3'd1);
    reg_expect(REG_CTRL, 32'h0);

    // counters on a fixed sequence, prefetch off
    $display("registers: counters");
    line = make_line(22'h4000, 9, 1);
    write_line(line, ST_MISS);
    drain("counter write miss", 2000);
    write_line(line, ST_HIT);
    drain("counter write hit", 2000);
    read_line(line, ST_HIT);
    drain("counter read hit", 2000);
    read_line(line + line_t'(4), ST_MISS);
    drain("counter read miss", 2000);
    flush_line(line, ST_HIT);
    drain("counter flush", 2000);
    flush_line(line, ST_MISS);
    drain("counter flush absent", 2000);
    read_line(line, ST_MISS);
    drain("counter read after flush", 2000);
    link(LK_OP_ILLEGAL, line, '0, ST_ILLEGAL, 0);
    drain("counter illegal", 2000);
    settle(50);
    counter_expect(REG_READ_HITS, 1, "READ_HITS");
    counter_expect(REG_READ_MISSES, 2, "READ_MISSES");
    counter_expect(REG_WRITE_HITS, 1, "WRITE_HITS");
    counter_expect(REG_WRITE_MISSES, 1, "WRITE_MISSES");
    counter_expect(REG_WRITEBACKS, 1, "WRITEBACKS");
    counter_expect(REG_PREFETCHES, 0, "PREFETCHES");
    counter_expect(REG_PARITY_ERRORS, 0, "PARITY_ERRORS");
    counter_expect(REG_WBUF_WAITING, 0, "WBUF_WAITING");

    // tag parity error in every bank: the line is dropped with its data
    $display("registers: tag parity injection");
    for (int bank = 0; bank < 4; bank++) begin
      line = make_line(22'h4100, 20 + bank, bank);
      reg_write(REG_CTRL, 32'h1 << (4 + bank));
      write_line(line, ST_MISS);
      drain("parity write", 2000);
      reg_write(REG_CTRL, 32'h0);
      model.parity_allowed[bank] = 1'b1;
      read_line(line, PIN_ANY);
      drain("parity read", 2000);
      model.parity_allowed[bank] = 1'b0;
      if (model.parity_errors != longint'(bank + 1)) begin
        bench_fail($sformatf("bank %0d: no parity error on a tag written with parity_flip", bank));
      end
      model.revert_line(line, controller.peek(line));
      read_line(line, ST_MISS);
      drain("parity read-back", 2000);
    end
    counter_expect(REG_PARITY_ERRORS, 4, "PARITY_ERRORS");

    // Prefetch a stream into bank 0 with its parity inverted. A demand read of a prefetched line then answers
    // status 2 and counts in PARITY_ERRORS only, never as a useful prefetch.
    $display("registers: parity error on prefetched lines");
    line = make_dram_line(50, 6, 1);
    reg_write(REG_CTRL, 32'h0000_0011);
    read_line(line, ST_MISS);
    read_line(line + 1, ST_MISS);
    drain("parity stream", 2000);
    settle(50);
    reg_write(REG_CTRL, 32'h0);
    expect_memory_reads(line + 3, 1, 1, "prefetched bank 0 line");
    expect_memory_reads(line + 7, 1, 1, "prefetched bank 0 line");
    reg_read(REG_PREFETCH_USEFUL, useful_before);
    reg_read(REG_PARITY_ERRORS, parity_before);
    parity_seen = model.parity_errors;
    model.parity_allowed[0] = 1'b1;
    read_line(line + 3, PIN_ANY);
    drain("parity prefetched read", 2000);
    read_line(line + 7, PIN_ANY);
    drain("parity prefetched read", 2000);
    model.parity_allowed[0] = 1'b0;
    if (model.parity_errors != parity_seen + 2) begin
      bench_fail($sformatf("%0d of 2 reads of prefetched lines with inverted parity answered status 2",
                           model.parity_errors - parity_seen));
    end
    settle(20);
    counter_delta(REG_PARITY_ERRORS, parity_before, 2, "PARITY_ERRORS");
    counter_delta(REG_PREFETCH_USEFUL, useful_before, 0, "PREFETCH_USEFUL");
    for (int k = 3; k < 8; k += 4) begin
      model.revert_line(line + line_t'(k), controller.peek(line + line_t'(k)));
      read_line(line + line_t'(k), ST_MISS);
    end
    drain("parity prefetched read-back", 2000);

    // R6: core reset with an access in flight, accesses during it and in the first cycle after it
    $display("registers: core reset seen from the fabric side");
    reg_write(REG_CTRL, 32'h0000_0011);
    ahb.exact_error = 1'b0;
    fork
      reg_access(REG_READ_HITS, 1'b0, '0, 3'd2, forked_value, forked_error);
      begin
        wait_address_phase();
        #0.3;
        rst_n = 1'b0;
        model.check_stable = 1'b0;
      end
    join
    ahb.exact_error = 1'b1;
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      reg_access(i[0] ? REG_STATUS : REG_CTRL, i[1], 32'h0000_0001, 3'd2, value, error);
      if (!error) begin
        bench_fail($sformatf("AHB access during the core reset: error %0d after %0d wait states", error,
                             ahb.last_waits));
      end
    end
    @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    driver.void_all();
    model.void_all();
    model.load_memory(controller.dram);
    model.check_stable = 1'b1;
    ahb.transfer({24'h0, REG_SCHED}, 1'b1, 32'h6, 3'd2, 1'b1, value, error);
    $display("registers: write in the first fabric cycle after the core reset answered %s", error ? "ERROR" : "OKAY");
    wait_core_ready(2000);
    reg_expect(REG_SCHED, error ? SCHED_RESET : 32'h6);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_PARITY_ERRORS, 32'h0);
    reg_expect(REG_READ_MISSES, 32'h0);

    // Move the core reset across the first cycles of a register write, so that the slave sees the core go down
    // in each step of the handshake. Every outcome ends with OKAY or ERROR and leaves SCHED at its reset value.
    $display("registers: core reset swept across a register write");
    ahb.exact_error = 1'b0;
    for (int step = 0; step < 10; step++) begin
      @(posedge hclk);
      fork
        reg_access(REG_SCHED, 1'b1, 32'h0000_0007, 3'd2, forked_value, forked_error);
        begin
          #(0.1 + 0.4 * step);
          rst_n = 1'b0;
          model.check_stable = 1'b0;
        end
      join
      cycles(8);
      @(posedge hclk);
      #0.1;
      rst_n = 1'b1;
      driver.void_all();
      model.void_all();
      model.load_memory(controller.dram);
      model.check_stable = 1'b1;
      wait_core_ready(2000);
      reg_expect(REG_SCHED, SCHED_RESET);
    end
    ahb.exact_error = 1'b1;

    // row hits in every DRAM bank, on row 0 and on the all-ones row, with a long t_row_hit
    $display("registers: DRAM row hits with t_row_hit = 12");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_DRAM_TIMING, 32'h001B_0C1C);
    controller.t_row_hit = 12;
    dram_row_pass(20'h00000, 3);
    dram_row_pass(20'hFFFFF, 3);

    // Writebacks followed by row hits and row misses in every DRAM bank, once with t_write_recovery below
    // t_row_miss and once above it. The controller model checks every spacing.
    $display("registers: DRAM spacing after writes with other timings");
    dram_timing_pass(20, 3, 16, 20'h00100);
    dram_timing_pass(20, 3, 40, 20'h00200);
    write_recovery_pass(20'h00300);
    reg_write(REG_DRAM_TIMING, DRAM_TIMING_RESET);
    controller.t_row_miss = 28;
    controller.t_row_hit = 5;
    controller.t_write_recovery = 27;
  endtask

  task automatic dram_timing_pass(int t_row_miss, int t_row_hit, int t_write_recovery, logic [19:0] row);
    reg_write(REG_DRAM_TIMING, {10'd0, 6'(t_write_recovery), 4'd0, 4'(t_row_hit), 2'd0, 6'(t_row_miss)});
    controller.t_row_miss = t_row_miss;
    controller.t_row_hit = t_row_hit;
    controller.t_write_recovery = t_write_recovery;
    for (int dram_bank = 0; dram_bank < 32; dram_bank++) begin
      write_line({row, 5'(dram_bank), 5'd5}, ST_MISS);
      flush_line({row, 5'(dram_bank), 5'd5}, ST_HIT);
      link(LK_OP_READ, {row, 5'(dram_bank), 5'd7}, '0, ST_MISS, int'(random_below(8)));
      link(LK_OP_READ, {row + 20'd1, 5'(dram_bank), 5'd6}, '0, ST_MISS, int'(random_below(8)));
    end
    drain("DRAM timing pass", 8000);
    settle(60);
  endtask

  // In every DRAM bank, a writeback and then a row-miss read that reaches the queue 8 to 39 cycles behind it, with a
  // read of another DRAM bank in between. The read mostly arrives after the write has left for the controller, and
  // must still wait out write recovery (above t_row_miss here).
  task automatic write_recovery_pass(logic [19:0] row);
    $display("registers: row misses right behind writebacks in every DRAM bank");
    reg_write(REG_DRAM_TIMING, {10'd0, 6'd40, 4'd0, 4'd3, 2'd0, 6'd20});
    controller.t_row_miss = 20;
    controller.t_row_hit = 3;
    controller.t_write_recovery = 40;
    for (int round = 0; round < 3; round++) begin
      for (int dram_bank = 0; dram_bank < 32; dram_bank++) begin
        line_t written;
        written = {row + 20'(2 * round), 5'(dram_bank), 5'd5};
        write_line(written, ST_MISS);
        flush_line(written, ST_HIT);
        link(LK_OP_READ, {row + 20'(100 + round), 5'((dram_bank + 7) % 32), 5'd9}, '0, ST_MISS, 0);
        link(LK_OP_READ, {row + 20'(2 * round + 1), 5'(dram_bank), 5'd6}, '0, ST_MISS,
             8 + (5 * dram_bank + 11 * round) % 32);
      end
    end
    drain("write recovery pass", 8000);
    settle(60);
  endtask

  // Open the row in each DRAM bank with one read, then send a pair of reads to it in each bank. Every read of
  // the pairs must count in ROW_HITS and follow its partner by t_row_hit at least.
  task automatic dram_row_pass(logic [19:0] row, int first_column);
    logic [31:0] start_value;
    longint spacings;
    for (int dram_bank = 0; dram_bank < 32; dram_bank++) begin
      read_line({row, 5'(dram_bank), 5'(first_column)}, PIN_ANY);
    end
    drain("open rows", 4000);
    settle(40);
    reg_read(REG_ROW_HITS, start_value);
    spacings = controller.row_hit_spacings;
    for (int dram_bank = 0; dram_bank < 32; dram_bank++) begin
      read_line({row, 5'(dram_bank), 5'(first_column + 1)}, PIN_ANY);
      read_line({row, 5'(dram_bank), 5'(first_column + 2)}, PIN_ANY);
    end
    drain("row hits", 8000);
    settle(40);
    counter_delta(REG_ROW_HITS, start_value, 64, "ROW_HITS");
    if (controller.row_hit_spacings - spacings != 64) begin
      bench_fail($sformatf("row %05h: %0d controller requests were row hits, expected 64", row,
                           controller.row_hit_spacings - spacings));
    end
  endtask

  // lines of one set in one bank
  function automatic line_t set_line(int bank, int set, int way);
    return make_line(22'h5000 + way, set, bank);
  endfunction

  // Fill an empty set with four dirty lines, use some of them again, then write a fifth line. The victim's
  // writeback names the evicted line, which must not be one of the two lines used last: a three-bit pseudo-LRU
  // tree always points away from the latest use, and within the other pair away from the later use there.
  task automatic victim_order(int bank, int set, int uses, int order[4], int tag_base);
    line_t lines[4];
    line_t recent[2];
    line_t incoming;
    int evicted;
    int count;

    for (int k = 0; k < 4; k++) begin
      lines[k] = make_line(tag_base + 8 * set + k, set, bank);
      write_line(lines[k], ST_MISS);
      drain("victim order set-up", 2000);
    end
    recent[0] = lines[2];
    recent[1] = lines[3];
    for (int i = 0; i < uses; i++) begin
      read_line(lines[order[i]], ST_HIT);
      drain("victim order use", 2000);
      if (lines[order[i]] != recent[1]) begin
        recent[0] = recent[1];
        recent[1] = lines[order[i]];
      end
    end
    incoming = make_line(tag_base + 8 * set + 4, set, bank);
    write_line(incoming, ST_MISS);
    drain("victim order eviction", 2000);
    settle(20);
    evicted = -1;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (controller.writes_per_line.exists(lines[k])) begin
        evicted = k;
        count++;
      end
    end
    if (count != 1) begin
      bench_fail($sformatf("bank %0d set %0d: a write into a full set wrote back %0d lines, expected 1", bank, set,
                           count));
    end
    if (lines[evicted] == recent[0] || lines[evicted] == recent[1]) begin
      bench_error($sformatf("victim %0d %0d", bank, set),
                  $sformatf("bank %0d set %0d: the miss evicted line %08h, one of the two lines used last", bank, set,
                            lines[evicted]));
    end

    // empty the set again for the later cases
    for (int k = 0; k < 4; k++) begin
      if (k != evicted) begin
        flush_line(lines[k], ST_HIT);
      end
    end
    flush_line(incoming, ST_HIT);
    drain("victim order clean-up", 2000);
  endtask

  // Let two streams prefetch four lines into bank 0, into sets that already hold zero to three lines, so that the
  // prefetched lines sit in every way. The first demand hit on each clears its prefetched bit, so a second hit
  // with the prefetcher off must not count in PREFETCH_USEFUL.
  task automatic prefetched_ways();
    line_t streams[2];
    line_t targets[4];
    logic [31:0] useful;

    $display("ordering: prefetched lines in every way of bank 0");
    streams[0] = make_dram_line(800, 20, 0);
    streams[1] = make_dram_line(801, 21, 0);
    for (int t = 0; t < 4; t++) begin
      targets[t] = streams[t / 2] + line_t'(4 + 4 * (t % 2));
      for (int k = 0; k < t; k++) begin
        write_line(make_line(22'h5400 + 4 * t + k, set_of(targets[t]), 0), ST_MISS);
      end
    end
    drain("prefetched ways set-up", 2000);
    reg_write(REG_CTRL, CTRL_RESET);
    for (int t = 0; t < 2; t++) begin
      read_line(streams[t], ST_MISS);
      read_line(streams[t] + 1, ST_MISS);
      drain("prefetched ways stream", 2000);
      settle(50);
    end
    reg_write(REG_CTRL, 32'h0);
    for (int t = 0; t < 4; t++) begin
      expect_memory_reads(targets[t], 1, 1, "prefetched bank 0 line");
      read_line(targets[t], ST_HIT);
    end
    drain("prefetched ways first hits", 2000);
    settle(20);
    reg_read(REG_PREFETCH_USEFUL, useful);
    for (int t = 0; t < 4; t++) begin
      read_line(targets[t], ST_HIT);
    end
    drain("prefetched ways second hits", 2000);
    settle(20);
    counter_delta(REG_PREFETCH_USEFUL, useful, 0, "PREFETCH_USEFUL");

    // empty the sets again
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < t; k++) begin
        flush_line(make_line(22'h5400 + 4 * t + k, set_of(targets[t]), 0), ST_HIT);
      end
    end
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 10; k++) begin
        flush_line(streams[t] + line_t'(k), PIN_ANY);
      end
    end
    drain("prefetched ways clean-up", 2000);
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  // Fill the write buffer with 64 flushed lines while the controller holds its credits, then read every one back,
  // which only a forward from the write buffer can answer. The second pass inverts every address bit of the first,
  // and both fill the slots in the same order, so that each slot holds a 0 and a 1 in every address bit. Once the
  // credits return, memory must hold each line's written data.
  task automatic wbuf_every_slot(bit invert);
    line_t lines[64];
    logic [31:0] forwards_before;
    logic [31:0] value;
    int unanswered;

    $display("ordering: write buffer full of distinct lines read back while waiting (%s addresses)",
             invert ? "inverted" : "plain");
    for (int i = 0; i < 64; i++) begin
      lines[i] = make_line(int'(next_random() % (1 << 22)), i / 4, i % 4);
      if (invert) begin
        lines[i] = ~lines[i];
      end
      write_line(lines[i], ST_MISS);
    end
    drain("write buffer slot set-up", 5000);
    settle(100);
    reg_expect(REG_WBUF_WAITING, 32'h0);
    reg_read(REG_WBUF_FORWARDS, forwards_before);

    controller.hold_credits = 1'b1;
    while (controller.slice_credits > 0) begin
      int credits_before;
      credits_before = controller.slice_credits;
      read_line(make_line(22'h5800 + int'(controller.reads), 24 + int'(controller.reads % 6), 3), ST_MISS);
      for (int i = 0; i < 500 && controller.slice_credits >= credits_before; i++) begin
        @(posedge clk);
      end
    end
    drain("write buffer slot credits", 5000);
    for (int i = 0; i < 64; i++) begin
      link(LK_OP_FLUSH, lines[i], '0, ST_HIT, 2);
    end
    drain("write buffer slot flushes", 5000);
    reg_expect(REG_WBUF_WAITING, 32'(WBUF_LINES));

    for (int i = 0; i < 64; i++) begin
      model.read_latency.delete(lines[i]);
      read_line(lines[i], ST_MISS);
    end
    cycles(1500);
    unanswered = 0;
    for (int i = 0; i < 64; i++) begin
      if (!model.read_latency.exists(lines[i])) begin
        unanswered++;
        $display("  line %08h (flushed %0d of 64) not answered", lines[i], i + 1);
      end
    end
    if (unanswered > 0) begin
      bench_error($sformatf("write buffer slots %0d", invert),
                  $sformatf("%0d of 64 lines waiting in the write buffer were not read from it with credits held",
                            unanswered));
    end
    reg_read(REG_WBUF_FORWARDS, value);
    if (value - forwards_before != 32'd64) begin
      bench_error($sformatf("write buffer forwards %0d", invert),
                  $sformatf("WBUF_FORWARDS rose by %0d over 64 reads of waiting lines", value - forwards_before));
    end

    controller.hold_credits = 1'b0;
    drain("write buffer slot read-back", 5000);
    settle(200);
    reg_expect(REG_WBUF_WAITING, 32'h0);
    for (int i = 0; i < 64; i++) begin
      if (controller.peek(lines[i]) !== model.current(lines[i])) begin
        bench_error($sformatf("write buffer memory %0d", invert),
                    $sformatf("memory holds %s for line %08h after its writeback, expected %s",
                              short_data(controller.peek(lines[i])), lines[i], short_data(model.current(lines[i]))));
      end
    end

    // leave the sets empty for the victim cases
    for (int i = 0; i < 64; i++) begin
      flush_line(lines[i], ST_HIT);
    end
    drain("write buffer slot clean-up", 5000);
  endtask

  task automatic test_ordering();
    logic [31:0] value;
    logic [31:0] forwards_before;
    int stalled;
    longint last_accepted;

    reg_write(REG_CTRL, 32'h0);
    wbuf_every_slot(1'b0);
    wbuf_every_slot(1'b1);

    // victim choice in every bank, prefetcher off so that only the listed requests touch the sets
    $display("ordering: victim choice after known uses");
    reg_write(REG_CTRL, 32'h0);
    for (int bank = 0; bank < 4; bank++) begin
      victim_order(bank, 54, 0, '{0, 0, 0, 0}, 'h5200);
      victim_order(bank, 55, 1, '{0, 0, 0, 0}, 'h5200);
      victim_order(bank, 56, 2, '{1, 3, 0, 0}, 'h5200);
      victim_order(bank, 57, 4, '{2, 0, 3, 1}, 'h5200);
    end

    // Use the first line last in every set of bank 0. Sets 54 to 57 take other tags, because the controller
    // model has already counted writebacks of the lines used there above.
    $display("ordering: first line used last in every set of bank 0");
    for (int set = 0; set < 64; set++) begin
      victim_order(0, set, 1, '{0, 0, 0, 0}, (set >= 54 && set <= 57) ? 'h5600 : 'h5200);
    end
    prefetched_ways();
    reg_write(REG_CTRL, CTRL_RESET);

    // R3: demand reads landing on prefetch fills of a confirmed stream
    $display("ordering: late prefetch hits");
    controller.latency_min = 20;
    controller.latency_max = 20;
    for (int delay = 0; delay < 24; delay++) begin
      line_t base;
      base = make_dram_line(300 + delay, delay % 32, 0);
      for (int i = 0; i < 3; i++) begin
        read_line(base + line_t'(i), PIN_ANY);
      end
      link(LK_OP_READ, base + 3, '0, PIN_ANY, delay * 2);
      for (int i = 4; i < 10; i++) begin
        link(LK_OP_READ, base + line_t'(i), '0, PIN_ANY, int'(random_below(3)));
      end
      for (int i = 0; i < 12; i++) begin
        write_line(base + line_t'(i), PIN_ANY);
        read_line(base + line_t'(i), PIN_ANY);
      end
    end
    drain("ordering late prefetch", 20000);

    // R3: write then flush, and a write to a line just chosen as victim
    $display("ordering: write then flush, victim then write");
    controller.latency_min = 5;
    controller.latency_max = 50;
    for (int bank = 0; bank < 4; bank++) begin
      for (int gap = 0; gap < 4; gap++) begin
        line_t line;
        line = set_line(bank, 50 + gap, 0);
        write_line(line, PIN_ANY);
        write_line(line, PIN_ANY);
        link(LK_OP_FLUSH, line, '0, PIN_ANY, gap);
        read_line(line, PIN_ANY);
      end
      for (int gap = 0; gap < 4; gap++) begin
        for (int way = 0; way < 4; way++) begin
          write_line(set_line(bank, 40 + gap, way), PIN_ANY);
        end
        read_line(set_line(bank, 40 + gap, 4), PIN_ANY);
        for (int way = 0; way < 4; way++) begin
          link(LK_OP_WRITE, set_line(bank, 40 + gap, way), random_line(), PIN_ANY, way == 0 ? gap : 0);
        end
        for (int way = 0; way < 5; way++) begin
          read_line(set_line(bank, 40 + gap, way), PIN_ANY);
        end
      end
    end
    drain("ordering write-flush-victim", 20000);

    // R5: evict a dirty line and read it back at once
    $display("ordering: dirty victim read back at once");
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        write_line(set_line(bank, 30, way), PIN_ANY);
      end
      write_line(set_line(bank, 30, 4), PIN_ANY);
      for (int way = 0; way < 5; way++) begin
        read_line(set_line(bank, 30, way), PIN_ANY);
      end
    end
    drain("ordering read-back", 20000);

    // dirty lines for the write-buffer cases
    for (int i = 0; i < 96; i++) begin
      write_line(set_line(i % 4, i / 4, 6), PIN_ANY);
    end
    drain("ordering dirty lines", 20000);
    settle(100);

    // Withhold controller credits, so that a read of a waiting victim can only be served from the write buffer.
    $display("ordering: victims served from the write buffer");
    reg_read(REG_WBUF_FORWARDS, forwards_before);
    controller.hold_credits = 1'b1;
    for (int i = 0; i < 8; i++) begin
      flush_line(set_line(i % 4, i / 4, 6), PIN_ANY);
    end
    drain("ordering credit use", 5000);
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        write_line(set_line(bank, 31, way), PIN_ANY);
      end
    end
    drain("ordering set fill", 5000);
    for (int bank = 0; bank < 4; bank++) begin
      write_line(set_line(bank, 31, 4), PIN_ANY);
      for (int way = 0; way < 4; way++) begin
        read_line(set_line(bank, 31, way), PIN_ANY);
      end
    end
    drain("ordering forwarded reads", 10000);
    reg_read(REG_WBUF_FORWARDS, value);
    $display("ordering: WBUF_FORWARDS %0d -> %0d", forwards_before, value);
    if (value < forwards_before + 4) begin
      bench_fail($sformatf("WBUF_FORWARDS rose by %0d, expected at least 4", value - forwards_before));
    end

    // Read the flushed lines too. Those still waiting come from the write buffer, the others after the release.
    for (int i = 0; i < 8; i++) begin
      read_line(set_line(i % 4, i / 4, 6), PIN_ANY);
    end
    cycles(100);
    controller.hold_credits = 1'b0;
    drain("ordering release", 10000);
    settle(100);

    // R9: a burst of dirty evictions fills the write buffer while the controller holds its credits
    $display("ordering: burst of writebacks into a held controller");
    controller.hold_credits = 1'b1;
    for (int i = 8; i < 96; i++) begin
      flush_line(set_line(i % 4, i / 4, 6), PIN_ANY);
    end
    stalled = 0;
    last_accepted = driver.accepted;
    while (stalled < 400) begin
      @(posedge clk);
      if (driver.accepted == last_accepted) begin
        stalled++;
      end else begin
        stalled = 0;
        last_accepted = driver.accepted;
      end
    end
    reg_read(REG_WBUF_WAITING, value);
    $display("FIGURE wbuf_waiting_peak %0d", value);
    if (value != WBUF_LINES) begin
      bench_fail($sformatf("WBUF_WAITING reads %0d with the controller held, expected %0d", value, WBUF_LINES));
    end
    controller.hold_credits = 1'b0;
    drain("ordering write buffer", 20000);
    settle(100);
    reg_expect(REG_WBUF_WAITING, 32'h0);
    for (int i = 0; i < 96; i++) begin
      read_line(set_line(i % 4, i / 4, 6), PIN_ANY);
    end
    drain("ordering write-buffer read-back", 20000);

    // R13: writebacks arrived from every bank
    for (int bank = 0; bank < 4; bank++) begin
      if (!controller.write_banks[bank]) begin
        bench_fail($sformatf("no writeback from bank %0d reached the controller", bank));
      end
    end
  endtask

  // Open a row in DRAM banks 3 and 9, then, with the controller's credits held, queue a row miss in bank 3, a row
  // miss in bank 7 and a read of the row open in bank 9, in that order. The first released credit takes the held
  // selection (the bank 3 miss). The pick made at that issue sees both others waiting and must take the open row
  // in bank 9 ahead of the older row miss in bank 7.
  task automatic pick_order();
    line_t first_miss;
    line_t older_miss;
    line_t open_row;
    int count;
    int first;

    $display("starvation: open row picked ahead of an older row miss");
    reg_write(REG_CTRL, 32'h0);
    read_line(make_dram_line(400, 3, 0), ST_MISS);
    read_line(make_dram_line(410, 9, 0), ST_MISS);
    drain("pick order rows open", 2000);
    settle(50);
    controller.hold_credits = 1'b1;
    count = 0;
    while (controller.slice_credits > 0) begin
      int credits_before;
      if (count == 12) begin
        bench_fail($sformatf("pick order: the slice still holds %0d controller credits", controller.slice_credits));
      end
      credits_before = controller.slice_credits;
      read_line(make_dram_line(500 + count, 31, 0), ST_MISS);
      for (int i = 0; i < 500 && controller.slice_credits >= credits_before; i++) begin
        @(posedge clk);
      end
      count++;
    end
    first_miss = make_dram_line(401, 3, 1);
    older_miss = make_dram_line(402, 7, 2);
    open_row = make_dram_line(410, 9, 3);
    link(LK_OP_READ, first_miss, '0, ST_MISS, 0);
    link(LK_OP_READ, older_miss, '0, ST_MISS, 20);
    link(LK_OP_READ, open_row, '0, ST_MISS, 20);
    cycles(200);
    first = controller.issued.size();
    for (int k = 0; k < 2; k++) begin
      controller.release_credits = 1;
      for (int i = 0; i < 500 && controller.issued.size() == first + k; i++) begin
        @(posedge clk);
      end
      if (controller.issued.size() == first + k) begin
        bench_fail("pick order: no request sent on a released credit");
      end
    end
    $display("starvation: requests on the released credits: lines %08h, %08h", controller.issued[first],
             controller.issued[first + 1]);
    if (controller.issued[first + 1] != open_row) begin
      bench_error("pick order", $sformatf("pick order: line %08h sent second, expected the open-row read %08h",
                                          controller.issued[first + 1], open_row));
    end
    controller.hold_credits = 1'b0;
    controller.release_credits = 0;
    drain("pick order", 5000);
    reg_write(REG_CTRL, CTRL_RESET);
  endtask

  // reads that take the controller credits before a queue is built
  int deep_fillers = 0;

  function automatic string issued_lines(int first, int count);
    string text;
    text = "";
    for (int k = first; k < first + count && k < controller.issued.size(); k++) begin
      text = {text, $sformatf(" %08h", controller.issued[k])};
    end
    return text;
  endfunction

  // AGE_PROMOTIONS counts issues that promote, not promoted entries. Over a window it must rise by at least 1 if an
  // entry was promoted, by no more than the issues or the promoted entries, and by exactly the count that the
  // scenario fixes.
  task automatic age_promotions_check(string label, logic [31:0] start_value, int first_issue, int promoted,
                                      int expected);
    logic [31:0] value;
    int rise;
    int issues;

    reg_read(REG_AGE_PROMOTIONS, value);
    rise = int'(value - start_value);
    issues = controller.issued.size() - first_issue;
    $display("%s: AGE_PROMOTIONS rose by %0d, expected %0d (controller requests %0d, entries promoted %0d)", label,
             rise, expected, issues, promoted);
    if (promoted > 0 && rise < 1) begin
      bench_error({label, " promotions low"},
                  $sformatf("%s: AGE_PROMOTIONS rose by %0d although %0d entries reached the age limit", label, rise,
                            promoted));
    end
    if (rise > issues || rise > promoted) begin
      bench_error({label, " promotions high"},
                  $sformatf("%s: AGE_PROMOTIONS rose by %0d, more than the %0d issues or the %0d promoted entries",
                            label, rise, issues, promoted));
    end
    if (rise != expected) begin
      bench_error({label, " promotions"},
                  $sformatf("%s: AGE_PROMOTIONS rose by %0d, expected %0d", label, rise, expected));
    end
  endtask

  // take every controller credit from the slice with reads that leave at once
  task automatic hold_all_credits();
    controller.hold_credits = 1'b1;
    for (int count = 0; controller.slice_credits > 0; count++) begin
      int credits_before;
      if (count == 12) begin
        bench_fail($sformatf("queue set-up: the slice still holds %0d controller credits", controller.slice_credits));
      end
      credits_before = controller.slice_credits;
      read_line(make_dram_line(540 + deep_fillers, 31, deep_fillers % 32), ST_MISS);
      deep_fillers++;
      for (int i = 0; i < 500 && controller.slice_credits >= credits_before; i++) begin
        @(posedge clk);
      end
    end
  endtask

  // Behind held controller credits, queue row misses to DRAM bank 13 and then a tail of reads to other DRAM banks.
  // The first row miss is selected as it arrives and leaves on the first released credit. Its DRAM bank then waits
  // t_row_miss, while every tail read is eligible at once, so the tail must leave in pick order before the second
  // row miss, and the remaining row misses follow by age.
  task automatic deep_queue(int misses, int first_row, line_t tail[$], line_t expected[$]);
    line_t queued[$];
    line_t order[$];
    int first;
    int total;
    logic [31:0] sched;
    logic [31:0] promotions_before;
    int first_issue;
    int age_limit;
    int promoted;

    $display("starvation: %0d row misses to one DRAM bank ahead of %0d other reads", misses, tail.size());
    reg_read(REG_SCHED, sched);
    age_limit = sched[3:0] == 4'd0 ? 16 : int'(sched[3:0]);
    reg_read(REG_AGE_PROMOTIONS, promotions_before);
    first_issue = controller.issued.size();
    hold_all_credits();
    for (int j = 0; j < misses; j++) begin
      queued.push_back(make_dram_line(first_row + j, 13, j));
    end
    foreach (tail[k]) begin
      queued.push_back(tail[k]);
    end
    foreach (queued[k]) begin
      link(LK_OP_READ, queued[k], '0, ST_MISS, 6);
    end
    cycles(300);

    first = controller.issued.size();
    total = queued.size();
    controller.hold_credits = 1'b0;
    for (int i = 0; i < 3000 && controller.issued.size() < first + total; i++) begin
      @(posedge clk);
    end
    $display("starvation: requests 2 to %0d at the controller: %s", expected.size() + 2,
             issued_lines(first + 1, expected.size() + 1));
    order.push_back(queued[0]);
    foreach (expected[k]) begin
      order.push_back(expected[k]);
    end
    for (int j = 1; j < misses; j++) begin
      order.push_back(queued[j]);
    end
    for (int k = 0; k < total; k++) begin
      if (first + k >= controller.issued.size() || controller.issued[first + k] != order[k]) begin
        bench_error($sformatf("deep queue %0d", misses),
                    $sformatf("deep queue of %0d: controller request %0d is line %08h, expected %08h", misses, k + 1,
                              first + k < controller.issued.size() ? controller.issued[first + k] : '0, order[k]));
        break;
      end
    end
    drain("deep queue", 5000);
    settle(50);

    // Every tail read passes each later row miss once, so all of them reach the limit at one issue.
    promoted = tail.size() >= age_limit ? misses - 1 : 0;
    age_promotions_check($sformatf("deep queue of %0d, age limit %0d", misses, age_limit), promotions_before,
                         first_issue, promoted, promoted > 0 ? 1 : 0);
  endtask

  // Put the first tail read at queue positions 8, 13 and 14 in turn, in an open row at position 8.
  task automatic deep_queues();
    reg_write(REG_CTRL, 32'h0);
    read_line(make_dram_line(420, 22, 0), ST_MISS);
    drain("deep queue open row", 2000);
    settle(50);
    deep_queue(8, 600, '{make_dram_line(420, 22, 5), make_dram_line(430, 23, 1)},
               '{make_dram_line(420, 22, 5), make_dram_line(430, 23, 1)});

    // Lower the age limit to the length of the tail, so that the last tail read promotes 12 row misses at once.
    // The promotion comes only after the tail has left, so the expected order stays the same.
    reg_write(REG_SCHED, 32'h2);
    deep_queue(13, 620, '{make_dram_line(440, 24, 2), make_dram_line(450, 25, 3)},
               '{make_dram_line(440, 24, 2), make_dram_line(450, 25, 3)});
    reg_write(REG_SCHED, SCHED_RESET);

    deep_queue(14, 640, '{make_dram_line(460, 26, 2), make_dram_line(470, 27, 3)},
               '{make_dram_line(460, 26, 2), make_dram_line(470, 27, 3)});

    // The last read is in the row of the first row miss, so it becomes a row hit when that one leaves.
    deep_queue(14, 680, '{make_dram_line(480, 28, 2), make_dram_line(680, 13, 20)},
               '{make_dram_line(480, 28, 2), make_dram_line(680, 13, 20)});
  endtask

  task automatic test_starvation();
    line_t row_b;
    int row_a_key;
    longint writes_at_answer;
    int latency;
    logic [31:0] promotions_before;
    int first_issue;

    deep_queues();
    pick_order();

    // Row A writebacks keep DRAM bank 3 busy, and a read to row B of the same bank must still finish.
    controller.latency_min = 2;
    controller.latency_max = 4;
    row_b = make_dram_line(200, 3, 0);
    row_a_key = int'(make_dram_line(100, 3, 0) >> 5);
    $display("starvation: writebacks to one row with a read to another row of the same DRAM bank");
    for (int c = 0; c < 32; c++) begin
      write_line(make_dram_line(100, 3, c), PIN_ANY);
    end
    drain("starvation setup", 5000);
    reg_read(REG_AGE_PROMOTIONS, promotions_before);
    first_issue = controller.issued.size();
    for (int k = 0; k < 1600; k++) begin
      if (k == 100) begin
        read_line(row_b, ST_MISS);
      end
      write_line(make_dram_line(100, 3, k % 32), PIN_ANY);
      flush_line(make_dram_line(100, 3, k % 32), PIN_ANY);
    end
    while (!model.read_latency.exists(row_b)) begin
      @(posedge clk);
      if (driver.idle()) begin
        break;
      end
    end
    latency = model.read_latency.exists(row_b) ? model.read_latency[row_b] : -1;
    writes_at_answer = controller.writes_per_row.exists(row_a_key) ? controller.writes_per_row[row_a_key] : 0;
    drain("starvation stream", 60000);
    settle(50);
    $display("FIGURE starved_read_cycles %0d", latency);
    $display("starvation: row A writes %0d when the read finished, %0d at the end", writes_at_answer,
             controller.writes_per_row[row_a_key]);
    if (controller.writes_per_row[row_a_key] < writes_at_answer + 100) begin
      bench_fail("the row A stream ended before the row B read finished, so the case was not exercised");
    end
    if (latency < 0 || latency > 2000) begin
      bench_fail($sformatf("read to row B behind row A writebacks took %0d cycles, more than 2000", latency));
    end

    // Row A writebacks leave in age order, so only the row B read is passed over and one issue promotes it.
    age_promotions_check("starvation stream", promotions_before, first_issue, 1, 1);
  endtask

  // stream of writes and flushes to one DRAM row, with one read slipped in when asked
  bit    stream_stop;
  bit    stream_done;
  bit    stream_read_due;
  line_t stream_read_line;
  int    stream_row;
  int    stream_dram_bank;

  task automatic row_stream();
    int step;
    step = 0;
    stream_done = 1'b0;
    while (!stream_stop) begin
      while (driver.pending.size() < 2) begin
        if (stream_read_due) begin
          read_line(stream_read_line, ST_MISS);
          stream_read_due = 1'b0;
        end else if (step % 2 == 0) begin
          write_line(make_dram_line(stream_row, stream_dram_bank, (step / 2) % 32), PIN_ANY);
          step++;
        end else begin
          flush_line(make_dram_line(stream_row, stream_dram_bank, (step / 2) % 32), PIN_ANY);
          step++;
        end
      end
      @(posedge clk);
    end
    stream_done = 1'b1;
  endtask

  // With row A of DRAM bank d open, the link writes and flushes the columns of row A, one request per cycle, and
  // a read of another row B of the same DRAM bank joins the stream 100 to 700 cycles later. The read must be
  // answered within the issue bound of 2,000 cycles while the stream goes on. Each round draws d, A, B, the
  // column and the delay.
  task automatic test_read_behind_writebacks();
    int worst;
    int failures;

    // start from the reset values with 32 request credits and prefetching off
    drain("read_behind_writebacks setup", 20000);
    settle(50);
    controller.credits = 32;
    controller.latency_min = 5;
    controller.latency_max = 40;
    controller.return_percent = 100;
    controller.in_order = 1'b0;
    controller.hold_credits = 1'b0;
    core_reset(6, 0.3, 0.2);
    wait_core_ready(2000);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_SCHED, SCHED_RESET);
    reg_expect(REG_DRAM_TIMING, DRAM_TIMING_RESET);

    worst = 0;
    failures = 0;
    for (int round = 0; round < 8; round++) begin
      int dram_bank;
      int row_a;
      int row_b;
      int delay;
      int row_key;
      longint row_writes_start;
      longint row_writes_end;
      line_t line;
      bit accepted;
      int latency;

      dram_bank = int'(random_below(32));
      row_a = int'(random_below(20'h80000));
      row_b = 20'h80000 + 4096 * round + int'(random_below(4096));
      line = make_dram_line(row_b, dram_bank, int'(random_below(32)));
      delay = int'(random_range(100, 700));
      row_key = int'(make_dram_line(row_a, dram_bank, 0) >> 5);

      // open row A
      read_line(make_dram_line(row_a, dram_bank, int'(random_below(32))), PIN_ANY);
      drain("read_behind_writebacks row A read", 5000);
      row_writes_start = controller.writes_per_row.exists(row_key) ? controller.writes_per_row[row_key] : 0;

      // stream to row A, and the read of row B after the delay
      $display("[%0.3f ns] read_behind_writebacks: round %0d, DRAM bank %0d, row A %05h, read of line %08h (bank %0d, set %0d, row B %05h) after %0d cycles",
               $realtime, round, dram_bank, row_a, line, bank_of(line), set_of(line), row_b, delay);
      model.read_latency.delete(line);
      stream_stop = 1'b0;
      stream_read_due = 1'b0;
      stream_row = row_a;
      stream_dram_bank = dram_bank;
      fork
        row_stream();
      join_none
      cycles(delay);
      stream_read_line = line;
      stream_read_due = 1'b1;
      read_answer(line, 2000, accepted, latency);
      row_writes_end = controller.writes_per_row.exists(row_key) ? controller.writes_per_row[row_key] : 0;
      stream_stop = 1'b1;
      while (!stream_done) begin
        @(posedge clk);
      end

      if (!accepted) begin
        bench_fail($sformatf("read_behind_writebacks: read of line %08h not accepted within 2000 cycles", line));
      end
      if (latency < 0 || latency > 2000) begin
        failures++;
        bench_error($sformatf("held read %0d", round),
                    $sformatf("read_behind_writebacks: round %0d: read of line %08h not answered within 2000 cycles of its acceptance while %0d writes of row A reached the controller",
                              round, line, row_writes_end - row_writes_start));
      end else begin
        $display("read_behind_writebacks: round %0d: read answered %0d cycles after its acceptance, %0d writes of row A at the controller by then",
                 round, latency, row_writes_end - row_writes_start);
        if (latency > worst) begin
          worst = latency;
        end
        if (row_writes_end - row_writes_start < 16) begin
          bench_error($sformatf("held read %0d stream", round),
                      $sformatf("read_behind_writebacks: round %0d: only %0d writes of row A reached the controller, so the case was not exercised",
                                round, row_writes_end - row_writes_start));
        end
      end
      drain("read_behind_writebacks round", 40000);
      settle(50);
    end
    $display("read_behind_writebacks: %0d of 8 reads late, the longest answered in %0d cycles", failures, worst);
  endtask

  // Model cases

  // Sets are handed out once per run, so that every case starts from an empty set with a known history.
  bit set_taken[256];
  int next_set = 0;
  int next_case_tag = 'h6000;

  // ready levels of the controller port after the latest core reset
  longint ctrl_up_cycle = -1;
  longint slice_up_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_up_cycle = -1;
      slice_up_cycle = -1;
    end else begin
      if (mc_ctrl_ready && ctrl_up_cycle < 0) begin
        ctrl_up_cycle = cycle;
      end
      if (mc_slice_ready && slice_up_cycle < 0) begin
        slice_up_cycle = cycle;
      end
    end
  end

  function automatic int set_index(line_t line);
    return set_of(line) * 4 + bank_of(line);
  endfunction

  function automatic int fresh_set();
    while (next_set < 256 && set_taken[next_set]) begin
      next_set++;
    end
    if (next_set >= 256) begin
      bench_fail("model cases ran out of empty sets");
    end
    set_taken[next_set] = 1'b1;
    return next_set;
  endfunction

  // new line in a set given by its index, with a tag used nowhere else
  function automatic line_t case_line(int index);
    next_case_tag++;
    return make_line(next_case_tag, index / 4, index % 4);
  endfunction

  // first line of the prefetch stream of case d
  function automatic line_t stream_base(int trial);
    return make_dram_line(700 + trial, 8 + trial, 0);
  endfunction

  function automatic bit case_chosen(string list, string letter);
    for (int i = 0; i < list.len(); i++) begin
      if (list.substr(i, i) == letter) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Wait for the answer to a read of a line, without failing. Delete the line's entry before the read is queued.
  task automatic wait_read(line_t line, int limit, output bit answered);
    int count;
    count = 0;
    while (!model.read_latency.exists(line) && count < limit) begin
      @(posedge clk);
      count++;
    end
    answered = model.read_latency.exists(line);
  endtask

  // Take every controller credit away from the slice, so that no memory read can be issued.
  task automatic starve_controller(string label);
    int filler_set;
    int credits_before;
    int count;
    controller.hold_credits = 1'b1;
    filler_set = fresh_set();
    count = 0;
    while (controller.slice_credits > 0) begin
      if (count == 8) begin
        bench_fail($sformatf("%s: the slice still holds %0d controller credits after %0d reads", label,
                             controller.slice_credits, count));
      end
      credits_before = controller.slice_credits;
      read_line(case_line(filler_set), PIN_ANY);
      for (int i = 0; i < 500 && controller.slice_credits >= credits_before; i++) begin
        @(posedge clk);
      end
      count++;
    end
    $display("[%0.3f ns] %s: controller credits withheld, %0d filler reads", $realtime, label, count);
  endtask

  // a: a read of the line that a write has just evicted, in every cycle around its writeback, then a quiet link
  task automatic case_lost_wakeup();
    line_t lines[4];
    int index;
    int position;
    int count;
    int reached;

    // find which of four lines written in order into an empty set a fifth write evicts
    index = fresh_set();
    for (int k = 0; k < 4; k++) begin
      lines[k] = case_line(index);
      write_line(lines[k], ST_MISS);
    end
    drain("model case a calibration", 2000);
    write_line(case_line(index), ST_MISS);
    drain("model case a calibration", 2000);
    settle(30);
    position = 0;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (controller.writes_per_line.exists(lines[k])) begin
        position = k;
        count++;
      end
    end
    if (count != 1) begin
      bench_error("case a calibration", $sformatf("model case a: a write into a full set wrote back %0d lines, expected 1",
                                                  count));
      return;
    end
    $display("model case a: a write into a full set evicts the line written %0d of 4", position + 1);

    reached = 0;
    for (int gap = 0; gap < 16; gap++) begin
      line_t evicted;
      index = fresh_set();
      for (int k = 0; k < 4; k++) begin
        lines[k] = case_line(index);
        write_line(lines[k], ST_MISS);
      end
      drain("model case a set-up", 2000);
      evicted = lines[position];
      write_line(case_line(index), ST_MISS);
      link(LK_OP_READ, evicted, '0, ST_MISS, gap);
      drain($sformatf("model case a (lost wake-up), read of the evicted line %0d cycles after the write", gap), 3000);
      settle(20);
      if (controller.writes_per_line.exists(evicted)) begin
        reached++;
      end
    end
    $display("model case a: %0d of 16 reads followed a writeback of their line", reached);
    if (reached != 16) begin
      bench_error("case a reached", $sformatf("model case a: only %0d of 16 evicted lines were written back", reached));
    end
  endtask

  // b: write, flush and read of one line at once, with the controller running and then with its credits held
  task automatic case_fill_ahead();
    int read_gaps[3] = '{0, 1, 3};
    line_t held_lines[3];
    bit answered;

    for (int flush_gap = 0; flush_gap < 2; flush_gap++) begin
      for (int read_gap = 0; read_gap < 8; read_gap++) begin
        line_t line;
        line = case_line(fresh_set());
        write_line(line, ST_MISS);
        link(LK_OP_FLUSH, line, '0, ST_HIT, flush_gap);
        link(LK_OP_READ, line, '0, ST_MISS, read_gap);
        drain($sformatf("model case b (fill ahead of a writeback), flush gap %0d read gap %0d", flush_gap, read_gap),
              3000);
      end
    end

    // The flushed line can then only come from the write buffer.
    starve_controller("model case b");
    for (int t = 0; t < 3; t++) begin
      held_lines[t] = case_line(fresh_set());
      write_line(held_lines[t], ST_MISS);
      flush_line(held_lines[t], ST_HIT);
      model.read_latency.delete(held_lines[t]);
      link(LK_OP_READ, held_lines[t], '0, ST_MISS, read_gaps[t]);
    end
    for (int t = 0; t < 3; t++) begin
      wait_read(held_lines[t], 1000, answered);
      if (!answered) begin
        bench_error($sformatf("case b forward %0d", t),
                    $sformatf("model case b: flushed line %08h not read from the write buffer with credits held",
                              held_lines[t]));
      end
    end
    controller.hold_credits = 1'b0;
    drain("model case b with credits held", 5000);
    settle(20);
  endtask

  // c: two misses close together in one set, then every line of the set read back
  task automatic victim_trial(int present, int kind, int gap);
    line_t lines[4];
    line_t first;
    line_t second;
    int index;
    string label;

    label = $sformatf("model case c (reused victim way), %0d lines present, kind %0d, gap %0d", present, kind, gap);
    index = fresh_set();
    for (int k = 0; k < present; k++) begin
      lines[k] = case_line(index);
      write_line(lines[k], ST_MISS);
    end
    drain(label, 2000);

    // kind 0 read and read, 1 read and write, 2 write and read
    first = case_line(index);
    second = case_line(index);
    link(kind == 2 ? LK_OP_WRITE : LK_OP_READ, first, random_line(), ST_MISS, 0);
    link(kind == 1 ? LK_OP_WRITE : LK_OP_READ, second, random_line(), ST_MISS, gap);
    read_line(first, PIN_ANY);
    read_line(second, PIN_ANY);
    drain(label, 3000);
    for (int k = 0; k < present; k++) begin
      read_line(lines[k], PIN_ANY);
    end
    read_line(first, PIN_ANY);
    read_line(second, PIN_ANY);
    drain(label, 3000);
  endtask

  task automatic case_victim_reuse();
    int gaps[6] = '{0, 1, 2, 3, 6, 12};

    // Keep both fills outstanding while the second miss looks up.
    controller.latency_min = 80;
    controller.latency_max = 80;
    for (int kind = 0; kind < 3; kind++) begin
      for (int g = 0; g < 6; g++) begin
        victim_trial(4, kind, gaps[g]);
      end
    end
    for (int g = 0; g < 4; g++) begin
      victim_trial(3, 0, gaps[g]);
    end
    controller.latency_min = 20;
    controller.latency_max = 20;
    settle(20);
  endtask

  // d: two demand reads of a line whose prefetch is outstanding, one stream per bank
  task automatic case_double_merge();
    int gaps[4] = '{0, 1, 3, 2};
    int reached;

    reg_write(REG_CTRL, 32'h1);
    controller.latency_min = 300;
    controller.latency_max = 300;
    reached = 0;
    for (int trial = 0; trial < 4; trial++) begin
      line_t base;
      line_t target;
      bit found;
      base = stream_base(trial);

      // confirm a stream and wait for the prefetch of its line in bank trial at the controller
      read_line(base, ST_MISS);
      read_line(base + 1, ST_MISS);
      target = base + 2;
      while (bank_of(target) != trial) begin
        target++;
      end
      found = 1'b0;
      for (int i = 0; i < 300 && !found; i++) begin
        @(posedge clk);
        found = controller.last_read_cycle.exists(target);
      end
      if (!found) begin
        int later;
        drain("model case d stream", 3000);
        settle(20);
        later = 0;
        for (int k = 2; k < 10; k++) begin
          if (controller.last_read_cycle.exists(base + line_t'(k))) begin
            later++;
          end
        end
        bench_error($sformatf("case d prefetch %0d", trial),
                    $sformatf("model case d: line %08h not prefetched within 300 cycles of a stream at %08h (%0d of 8 read later)",
                              target, base, later));
        continue;
      end
      reached++;

      // the controller is slow, so the prefetch is still outstanding here
      read_line(target, ST_MISS);
      link(LK_OP_READ, target, '0, PIN_ANY, gaps[trial]);
      drain($sformatf("model case d (double merge), second read %0d cycles after the first", gaps[trial]), 3000);
      if (controller.reads_per_line[target] != 1) begin
        bench_error($sformatf("case d fetch %0d", trial),
                    $sformatf("model case d: line %08h read %0d times from memory, expected once",
                              target, controller.reads_per_line[target]));
      end

      // let the rest of the stream's prefetches finish before the next stream
      settle(20);
    end
    $display("model case d: %0d of 4 streams prefetched", reached);
    reg_write(REG_CTRL, 32'h0);
    controller.latency_min = 20;
    controller.latency_max = 20;
    settle(20);
  endtask

  // f: a read of a line whose writeback waits behind another writeback of its set
  task automatic case_two_writebacks();
    int gaps[2] = '{0, 2};
    int sets[2];
    line_t first[2];
    line_t second[2];
    logic [31:0] forwards_before;
    logic [31:0] forwards_after;
    bit answered;

    controller.latency_min = 600;
    controller.latency_max = 600;
    for (int t = 0; t < 2; t++) begin
      sets[t] = fresh_set();
      first[t] = case_line(sets[t]);
      write_line(first[t], ST_MISS);
    end
    drain("model case f set-up", 2000);
    reg_read(REG_WBUF_FORWARDS, forwards_before);

    // Hold the other three ways of each set with reads that stay outstanding, so that every miss below has one victim.
    controller.hold_credits = 1'b1;
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 3; k++) begin
        read_line(case_line(sets[t]), ST_MISS);
      end
    end
    cycles(60);
    starve_controller("model case f");

    for (int t = 0; t < 2; t++) begin
      second[t] = case_line(sets[t]);
      write_line(second[t], ST_MISS);
      model.read_latency.delete(first[t]);
      link(LK_OP_READ, first[t], '0, ST_MISS, gaps[t]);
    end
    for (int t = 0; t < 2; t++) begin
      wait_read(first[t], 400, answered);
      if (!answered) begin
        bench_error($sformatf("case f forward %0d", t),
                    $sformatf("model case f: line %08h not read from the write buffer with credits held", first[t]));
      end
    end
    reg_read(REG_WBUF_FORWARDS, forwards_after);
    $display("model case f: WBUF_FORWARDS %0d -> %0d", forwards_before, forwards_after);
    if (forwards_after < forwards_before + 2) begin
      bench_error("case f forwards", $sformatf("model case f: WBUF_FORWARDS rose by %0d, expected at least 2",
                                               forwards_after - forwards_before));
    end
    controller.hold_credits = 1'b0;
    controller.latency_min = 20;
    controller.latency_max = 20;
    drain("model case f release", 5000);
    for (int t = 0; t < 2; t++) begin
      read_line(first[t], PIN_ANY);
      read_line(second[t], PIN_ANY);
    end
    drain("model case f read-back", 3000);
    settle(20);
  endtask

  // e: the first read after a core reset, with the controller up before, with or after the slice and one credit
  task automatic case_controller_first();
    int earlier;
    int later;
    earlier = 0;
    later = 0;
    for (int delay = 0; delay < 10; delay++) begin
      line_t line;
      controller.credits = 1;
      controller.ready_delay = delay;
      core_reset(6, 0.3, 0.2);
      line = case_line(fresh_set());
      read_line(line, ST_MISS);
      drain($sformatf("model case e (controller up first), mc_ctrl_ready delay %0d", delay), 3000);
      $display("model case e: mc_ctrl_ready up at cycle %0d, mc_slice_ready at %0d", ctrl_up_cycle, slice_up_cycle);
      if (ctrl_up_cycle < slice_up_cycle) begin
        earlier++;
      end else begin
        later++;
      end
      if (!controller.reads_per_line.exists(line)) begin
        bench_error("case e issue", $sformatf("model case e: read of %08h answered without a memory read", line));
      end
    end
    $display("model case e: controller up first in %0d resets, with or after the slice in %0d", earlier, later);
    if (earlier == 0 || later == 0) begin
      bench_error("case e order", "model case e: mc_ctrl_ready did not rise both before and after mc_slice_ready");
    end
    controller.credits = 6;
    controller.ready_delay = 0;
  endtask

  // Send a write and then a read of a line behind its read miss, with the read landing at every point of the
  // write's wait and replay. The read must return the written data.
  task automatic case_line_order();
    line_t line;
    for (int gap = 0; gap < 40; gap++) begin
      line = make_line(22'h6100 + 22'(gap), 61, 3);
      read_line(line, PIN_ANY);
      link(LK_OP_WRITE, line, random_line(), PIN_ANY, 0);
      link(LK_OP_READ, line, '0, PIN_ANY, gap);
      drain("line order", 3000);
    end
    settle(50);
  endtask

  task automatic test_model_cases();
    string chosen;
    chosen = "abcdfge";
    void'($value$plusargs("cases=%s", chosen));
    max_cycles = 100000;

    // keep the stream sets of case d out of the other cases
    for (int trial = 0; trial < 4; trial++) begin
      for (int k = 0; k < 10; k++) begin
        set_taken[set_index(stream_base(trial) + line_t'(k))] = 1'b1;
      end
    end

    // quiet link, prefetcher off, fixed controller latency
    reg_write(REG_CTRL, 32'h0);
    controller.latency_min = 20;
    controller.latency_max = 20;
    settle(20);

    if (case_chosen(chosen, "a")) begin
      $display("model_cases: a, lost wake-up");
      case_lost_wakeup();
    end
    if (case_chosen(chosen, "b")) begin
      $display("model_cases: b, fill ahead of a writeback");
      case_fill_ahead();
    end
    if (case_chosen(chosen, "c")) begin
      $display("model_cases: c, reused victim way");
      case_victim_reuse();
    end
    if (case_chosen(chosen, "d")) begin
      $display("model_cases: d, double merge");
      case_double_merge();
    end
    if (case_chosen(chosen, "f")) begin
      $display("model_cases: f, two writebacks waiting");
      case_two_writebacks();
    end
    if (case_chosen(chosen, "g")) begin
      $display("model_cases: g, write and read behind a miss on one line");
      case_line_order();
    end
    if (case_chosen(chosen, "e")) begin
      $display("model_cases: e, controller out of reset first");
      case_controller_first();
    end
  endtask

  // Set controller credits before its first grant, per test.
  function automatic void configure_controller();
    controller.credits = 6;
    if (test_name == "credits") begin
      controller.credits = 1;
      controller.latency_min = 20;
      controller.latency_max = 80;
      controller.return_percent = 20;
    end
    if (test_name == "starvation") begin
      controller.credits = 8;
    end
  endfunction

  initial begin
    logic [31:0] ignored;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    configure_controller();
    $display("bench: test %s seed %0d", test_name, seed);

    // start both domains from reset
    repeat (10) @(posedge clk);
    model.armed = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (5) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    while (!lk_req_ready) begin
      @(posedge clk);
      if (cycle > 2000) begin
        bench_fail("lk_req_ready still low 2000 cycles after reset");
      end
    end
    $display("[%0.3f ns] bench: slice ready after %0d cycles", $realtime, cycle);

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "prefetch": test_prefetch();
      "backpressure": test_backpressure();
      "credits": begin
        test_credits();
        test_credit_count();
      end
      "credit_count": test_credit_count();
      "core_reset": test_core_reset();
      "fabric_reset": begin
        test_fabric_reset();
        test_fabric_reset_cut_read(1, 22'h3C00, "fabric_reset_handshake");
        test_fabric_reset_cut_read(2, 22'h3C20, "fabric_reset_raised");
      end
      "fabric_reset_handshake": test_fabric_reset_cut_read(1, 22'h3C00, "fabric_reset_handshake");
      "registers": test_registers();
      "ordering": test_ordering();
      "starvation": begin
        test_starvation();
        test_read_behind_writebacks();
      end
      "read_behind_writebacks": test_read_behind_writebacks();
      "model_cases": test_model_cases();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of test", 20000);
    if (model.live_count != 0) begin
      report_outstanding("end of test");
    end

    // Every controller request to the row that its DRAM bank last opened counts once in ROW_HITS.
    settle(50);
    reg_read(REG_ROW_HITS, ignored);
    $display("bench: ROW_HITS %0d, controller saw %0d requests to an open row", ignored,
             controller.row_hits_since_reset);
    if (longint'(ignored) != controller.row_hits_since_reset) begin
      bench_fail($sformatf("ROW_HITS reads %0d, but %0d controller requests went to an open row", ignored,
                           controller.row_hits_since_reset));
    end
    $display("bench: %0d requests, %0d hits, %0d misses, controller %0d reads %0d writes", model.answered, model.hits,
             model.misses, controller.reads, controller.writes);
    $display("FIGURE cycles %0d", cycle);
    if (failed) begin
      $display("BENCH FAIL %0d field checks failed, first listed above", reported.size());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
