// Timmins-IOTLB top testbench

`timescale 1ns/1ps

module timmins_iotlb_tb;

  import iotlb_pkg::*;
  import iotlb_ref_pkg::*;
  import top_bench_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  period_ns = 1.111;
  real  slow_period_ns = 0.0;
  real  pclk_phase_ns;

  // root ports
  logic         rp_req_valid  [PORTS];
  logic         rp_req_ready  [PORTS];
  logic [127:0] rp_req_header [PORTS];
  logic         rp_cpl_valid  [PORTS];
  logic         rp_cpl_ready  [PORTS];
  logic [127:0] rp_cpl_data   [PORTS];

  // IOMMU
  logic         iommu_req_valid;
  logic         iommu_req_ready = 1'b0;
  logic [127:0] iommu_req_data;
  logic         iommu_rsp_valid = 1'b0;
  logic         iommu_rsp_ready;
  logic [127:0] iommu_rsp_data = '0;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan held off
  logic        scan_en = 1'b0;
  logic [66:0] scan_in = '0;
  logic [66:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rp_req_valid[p] = 1'b0;
      rp_req_header[p] = '0;
      rp_cpl_ready[p] = 1'b0;
    end
  end

  timmins_iotlb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rp0_req_valid   (rp_req_valid[0]),
    .rp0_req_ready   (rp_req_ready[0]),
    .rp0_req_header  (rp_req_header[0]),
    .rp0_cpl_valid   (rp_cpl_valid[0]),
    .rp0_cpl_ready   (rp_cpl_ready[0]),
    .rp0_cpl_data    (rp_cpl_data[0]),
    .rp1_req_valid   (rp_req_valid[1]),
    .rp1_req_ready   (rp_req_ready[1]),
    .rp1_req_header  (rp_req_header[1]),
    .rp1_cpl_valid   (rp_cpl_valid[1]),
    .rp1_cpl_ready   (rp_cpl_ready[1]),
    .rp1_cpl_data    (rp_cpl_data[1]),
    .rp2_req_valid   (rp_req_valid[2]),
    .rp2_req_ready   (rp_req_ready[2]),
    .rp2_req_header  (rp_req_header[2]),
    .rp2_cpl_valid   (rp_cpl_valid[2]),
    .rp2_cpl_ready   (rp_cpl_ready[2]),
    .rp2_cpl_data    (rp_cpl_data[2]),
    .rp3_req_valid   (rp_req_valid[3]),
    .rp3_req_ready   (rp_req_ready[3]),
    .rp3_req_header  (rp_req_header[3]),
    .rp3_cpl_valid   (rp_cpl_valid[3]),
    .rp3_cpl_ready   (rp_cpl_ready[3]),
    .rp3_cpl_data    (rp_cpl_data[3]),
    .rp4_req_valid   (rp_req_valid[4]),
    .rp4_req_ready   (rp_req_ready[4]),
    .rp4_req_header  (rp_req_header[4]),
    .rp4_cpl_valid   (rp_cpl_valid[4]),
    .rp4_cpl_ready   (rp_cpl_ready[4]),
    .rp4_cpl_data    (rp_cpl_data[4]),
    .rp5_req_valid   (rp_req_valid[5]),
    .rp5_req_ready   (rp_req_ready[5]),
    .rp5_req_header  (rp_req_header[5]),
    .rp5_cpl_valid   (rp_cpl_valid[5]),
    .rp5_cpl_ready   (rp_cpl_ready[5]),
    .rp5_cpl_data    (rp_cpl_data[5]),
    .rp6_req_valid   (rp_req_valid[6]),
    .rp6_req_ready   (rp_req_ready[6]),
    .rp6_req_header  (rp_req_header[6]),
    .rp6_cpl_valid   (rp_cpl_valid[6]),
    .rp6_cpl_ready   (rp_cpl_ready[6]),
    .rp6_cpl_data    (rp_cpl_data[6]),
    .rp7_req_valid   (rp_req_valid[7]),
    .rp7_req_ready   (rp_req_ready[7]),
    .rp7_req_header  (rp_req_header[7]),
    .rp7_cpl_valid   (rp_cpl_valid[7]),
    .rp7_cpl_ready   (rp_cpl_ready[7]),
    .rp7_cpl_data    (rp_cpl_data[7]),
    .iommu_req_valid (iommu_req_valid),
    .iommu_req_ready (iommu_req_ready),
    .iommu_req_data  (iommu_req_data),
    .iommu_rsp_valid (iommu_rsp_valid),
    .iommu_rsp_ready (iommu_rsp_ready),
    .iommu_rsp_data  (iommu_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // models
  top_partition_judge judge [PORTS];
  top_contexts        contexts [PORTS];
  top_root_port       root_port [PORTS];
  top_iommu           iommu;
  int             seed = 1;
  int             context_count = 32;
  int             context_slot [3] = '{default: 0};
  string          test_name = "workload";

  // Build models before the first edge
  initial begin
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    iommu = new();
    for (int p = 0; p < PORTS; p++) begin
      judge[p] = new(p, context_count);
      contexts[p] = new();
      contexts[p].clear();
      root_port[p] = new(p, judge[p], contexts[p]);
      iommu.root_port[p] = root_port[p];
      iommu.judge[p] = judge[p];
      build_working_set(p);
    end
  end

  // main clock
  // A test may set slow_period_ns to run clk slower than pclk for a while, as a PLL bypass would.
  initial begin
    real now_ns;
    real half_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      now_ns = slow_period_ns > 0.0 ? slow_period_ns : period_ns;
      half_ns = $floor(now_ns * 500.0) / 1000.0;
      #(half_ns) clk = 1'b1;
      #(now_ns - half_ns) clk = 1'b0;
    end
  end

  // APB clock at a seed-dependent phase
  initial begin
    pclk_phase_ns = 0.001 * $urandom_range(9999);
    #(pclk_phase_ns);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // progress
  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // working set: 4 KB pages in spread sets, and groups inside large pages
  function automatic void build_working_set(int p);
    logic [44:0] vpn;
    root_port[p].working_set.delete();
    for (int i = 0; i < 40; i++) begin
      vpn = {$urandom, $urandom};
      vpn[35:34] = 2'b00;
      root_port[p].working_set.push_back(vpn);
    end
    for (int i = 0; i < 4; i++) begin
      vpn = {$urandom, $urandom};
      vpn[35:34] = 2'b10;
      for (int j = 0; j < 3; j++) begin
        vpn[8:0] = 9'($urandom);
        root_port[p].working_set.push_back(vpn);
      end
    end
    for (int i = 0; i < 2; i++) begin
      vpn = {$urandom, $urandom};
      vpn[35:34] = 2'b11;
      for (int j = 0; j < 3; j++) begin
        vpn[17:0] = 18'($urandom);
        root_port[p].working_set.push_back(vpn);
      end
    end
  endfunction

  // pin agents
  // The agents hand their next pin values back as output arguments, because Verilator may read a
  // class member before a method call that changes it.
  always @(posedge clk) begin
    logic         next_valid;
    logic [127:0] next_data;
    logic         next_ready;
    cycle <= cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      judge[p].model.set_cycle(longint'(cycle));
    end
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].clock(rst_n, rp_req_ready[p], rp_cpl_valid[p], rp_cpl_data[p], next_valid, next_data, next_ready);
      rp_req_valid[p] <= next_valid;
      rp_req_header[p] <= next_data;
      rp_cpl_ready[p] <= next_ready;
    end
    iommu.clock(rst_n, iommu_req_valid, iommu_req_data, iommu_rsp_ready, next_ready, next_valid, next_data);
    iommu_req_ready <= next_ready;
    iommu_rsp_valid <= next_valid;
    iommu_rsp_data <= next_data;
  end

  // Check ready low during clk reset
  // The reset reaches the port registers through the two synchronizer stages and the partition's
  // pin flop, so ready may stay high for the first few cycles of rst_n.
  localparam int RESET_REACH_CYCLES = 8;
  int     reset_low_cycles = 0;
  int     reset_ready_errors = 0;
  int     reset_reach = -1;
  bit     rst_n_seen = 0;
  longint clk_release_cycle = 0;
  always @(posedge clk) begin
    bit any_ready;
    any_ready = iommu_rsp_ready;
    for (int p = 0; p < PORTS; p++) begin
      any_ready |= rp_req_ready[p];
    end
    if (!rst_n) begin
      if (rst_n_seen) begin
        for (int p = 0; p < PORTS; p++) begin
          judge[p].model.reset();
          contexts[p].clear();
        end
        clk_resets++;
        reset_ready_errors = 0;
        reset_reach = -1;
      end
      rst_n_seen = 0;
      reset_low_cycles++;
      if (!any_ready && reset_reach < 0) begin
        reset_reach = reset_low_cycles;
      end
      if (reset_low_cycles > RESET_REACH_CYCLES && any_ready && reset_ready_errors < 4) begin
        for (int p = 0; p < PORTS; p++) begin
          if (rp_req_ready[p]) begin
            fail($sformatf("rp%0d_req_ready high %0d cycles into rst_n", p, reset_low_cycles));
          end
        end
        if (iommu_rsp_ready) begin
          fail($sformatf("iommu_rsp_ready high %0d cycles into rst_n", reset_low_cycles));
        end
        reset_ready_errors++;
      end
    end else begin
      if (!rst_n_seen && reset_low_cycles > RESET_REACH_CYCLES && reset_ready_errors == 0) begin
        passed($sformatf("rp*_req_ready and iommu_rsp_ready low from cycle %0d to cycle %0d of rst_n", reset_reach,
                         reset_low_cycles));
      end
      if (!rst_n_seen) begin
        clk_release_cycle = cycle;
      end
      rst_n_seen = 1;
      reset_low_cycles = 0;
    end
  end

  // resets
  task automatic clk_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (cycles) @(posedge pclk);
    presetn <= 1'b1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // APB master
  int apb_cycles = 0;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    int waited;
    int part;
    bit to_partition;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    part = address[15:12];
    to_partition = address[15] == 1'b0 && (!write || strobe == 4'hF);
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    if (to_partition) begin
      judge[part].cfg_issue(write, address[11:2], wdata, rst_n && cycle - clk_release_cycle > 60);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_pstrb <= strobe;
    apb_pprot <= 3'($urandom);
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("APB %s of %h got no PREADY in 100 pclk cycles", pick(write, "write", "read"), address));
        aborted = 1'b1;
        break;
      end
    end
    apb_cycles = waited + 2;
    if (to_partition && aborted) begin
      judge[part].cfg_abort();
    end else if (to_partition) begin
      judge[part].cfg_complete(rdata, error, !rst_n || cycle - clk_release_cycle < 60);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, 4'h0, rdata, error, aborted);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit          aborted;
    apb_transfer(1'b1, address, wdata, 4'hF, rdata, error, aborted);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] rdata;
    bit          error;
    apb_read(address, rdata, error);
    if (error) begin
      fail($sformatf("read of %s (%h) returned PSLVERR", name, address));
    end else if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %s (%h) returned %h, expected %h under mask %h", name, address, rdata, expected, mask));
    end else begin
      passed($sformatf("%s = %h", name, rdata & mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input string name);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(write, address, wdata, strobe, rdata, error, aborted);
    if (!error) begin
      fail($sformatf("%s (%h) completed without PSLVERR", name, address));
    end else if (!write && address[15] == 1'b0 && rst_n && cycle - clk_release_cycle > 60 && rdata !== '0) begin
      fail($sformatf("%s (%h) returned %h with PSLVERR, expected 0", name, address, rdata));
    end else begin
      passed($sformatf("%s returns PSLVERR", name));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] wdata, input string name);
    bit error;
    apb_write(address, wdata, error);
    if (error) begin
      fail($sformatf("write of %s (%h) returned PSLVERR", name, address));
    end
  endtask

  // Retry a read of a constant register until the clk domain answers.
  task automatic read_until_ready(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      apb_read(address, rdata, error);
      tries++;
      if (!error && rdata !== expected) begin
        fail($sformatf("%s read %h without PSLVERR, expected %h", name, rdata, expected));
      end
    end while (error && tries < 8);
    if (error) begin
      fail($sformatf("%s still returns PSLVERR after %0d reads", name, tries));
    end else begin
      passed($sformatf("%s = %h after %0d reads", name, rdata, tries));
    end
  endtask

  function automatic logic [15:0] partition_address(int p, int word);
    return {4'(p), 10'(word), 2'b00};
  endfunction

  function automatic logic [15:0] top_address(int word);
    return 16'h8000 + 16'(4 * word);
  endfunction

  function automatic logic [31:0] ctrl_word(context_t entry);
    return {12'd0, entry.prq_allowed, entry.exe_allowed, entry.priv_allowed, entry.enable, entry.rid};
  endfunction

  // context programming
  task automatic program_context(int p, int index, context_t entry);
    contexts[p].changing++;
    expect_write(partition_address(p, 'h101 + 2 * index), {11'd0, entry.pasid_valid, entry.pasid},
                 $sformatf("partition %0d CTX_PASID(%0d)", p, index));
    expect_write(partition_address(p, 'h100 + 2 * index), ctrl_word(entry),
                 $sformatf("partition %0d CTX_CTRL(%0d)", p, index));
    contexts[p].entry[index] = entry;
    contexts[p].changing--;
  endtask

  function automatic context_t standard_context(int p, int slot);
    context_t entry;
    entry = '0;
    entry.rid = 16'h1000 + 16'(p * 256 + slot);
    entry.enable = 1'b1;
    case (slot)
      0: begin
        entry.priv_allowed = 1'b1;
        entry.exe_allowed = 1'b1;
        entry.prq_allowed = 1'b1;
      end
      1: begin
        entry.pasid_valid = 1'b1;
        entry.pasid = 20'h5A000 + 20'(p);
        entry.exe_allowed = 1'b1;
      end
      default: begin
        entry.pasid_valid = 1'b1;
        entry.pasid = 20'hA5100 + 20'(p);
        entry.priv_allowed = 1'b1;
        entry.prq_allowed = 1'b1;
      end
    endcase
    return entry;
  endfunction

  task automatic program_standard(int slots, int first_port = 0, int last_port = PORTS - 1);
    context_t entry;
    note($sformatf("programming %0d contexts on partitions %0d to %0d", slots, first_port, last_port));
    context_slot[0] = 0;
    context_slot[1] = 1;
    context_slot[2] = context_count - 1;
    // Fill the unknown keys before the slow APB writes, so that traffic still running meanwhile has keys to draw.
    for (int p = first_port; p <= last_port; p++) begin
      root_port[p].keys.delete();
      root_port[p].unknown_keys.delete();
      root_port[p].unknown_keys.push_back(make_key(16'hBEE0 + 16'(p), 1'b0, 20'd0));
      root_port[p].unknown_keys.push_back(make_key(16'h1000 + 16'(p * 256), 1'b1, 20'h00005));
      root_port[p].unknown_keys.push_back(make_key(16'h1000 + 16'(p * 256 + 1), 1'b0, 20'd0));
    end
    for (int p = first_port; p <= last_port; p++) begin
      for (int s = 0; s < slots; s++) begin
        entry = standard_context(p, s);
        program_context(p, context_slot[s], entry);
        root_port[p].keys.push_back(make_key(entry.rid, entry.pasid_valid, entry.pasid));
      end
    end
  endtask

  // traffic profiles
  task automatic traffic_mixed();
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].pause = 0;
      root_port[p].translate_pct = 45;
      root_port[p].page_request_pct = 3;
      root_port[p].bad_opcode_pct = 1;
      root_port[p].cpl_ready_pct = 85;
      root_port[p].cpl_hold_low = 0;
      root_port[p].read_pct = 10;
      root_port[p].read_hold_min = 4;
      root_port[p].read_hold_max = 60;
      root_port[p].inject_pct = 1;
      root_port[p].fresh_pct = 8;
      root_port[p].random_reserved = 1;
    end
    iommu.req_ready_pct = 85;
    iommu.walk_latency_min = 2;
    iommu.walk_latency_max = 40;
    iommu.hold_walks = 0;
    iommu.credit_target = 6;
  endtask

  task automatic traffic_stop();
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].pause = 1;
      root_port[p].read_pct = 0;
      root_port[p].inject_pct = 0;
      root_port[p].stream = 0;
      root_port[p].cpl_hold_low = 0;
      root_port[p].cpl_ready_pct = 100;
    end
    iommu.hold_walks = 0;
    iommu.req_ready_pct = 100;
  endtask

  function automatic bit all_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (!root_port[p].idle()) begin
        return 0;
      end
    end
    return iommu.idle();
  endfunction

  // Drain every port, walk and invalidation, then resolve the page requests left in the buffers.
  task automatic quiesce(int limit = 6000);
    int waited;
    traffic_stop();
    iommu.credit_target = 70;
    waited = 0;
    while (!all_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_idle()) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!root_port[p].idle()) begin
          fail($sformatf("port %0d not idle after %0d cycles: %0d TRANSLATEs outstanding, %0d messages queued, %0d reads open",
                         p, limit, root_port[p].outstanding.size(), root_port[p].control.size(),
                         root_port[p].read_issued.size()));
        end
      end
      if (!iommu.idle()) begin
        fail($sformatf("IOMMU not idle after %0d cycles: %0d walks, %0d queued, %0d invalidations outstanding", limit,
                       iommu.walks.size(), iommu.queue.size(), iommu.outstanding.size()));
      end
    end
    wait_cycles(150);
    iommu.credit_target = 0;
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].settle_page_requests();
    end
    note($sformatf("quiet after %0d cycles", waited));
  endtask

  // Change a page and invalidate it
  function automatic void random_invalidation();
    inv_req_t    request;
    int          p;
    key_t        key;
    logic [44:0] vpn;
    int          draw;
    int          sizes [6] = '{0, 0, 1, 2, 4, 9};
    p = $urandom_range(PORTS - 1);
    if (root_port[p].keys.size() == 0) begin
      return;
    end
    key = root_port[p].keys[$urandom_range(root_port[p].keys.size() - 1)];
    vpn = root_port[p].working_set[$urandom_range(root_port[p].working_set.size() - 1)];
    request = '0;
    request.rid = key[36:21];
    request.pasid_valid = key[20];
    request.pasid = key[19:0];
    draw = $urandom_range(99);
    if (draw < 10) begin
      request.scope = SCOPE_GLOBAL;
      judge[p].update(key, vpn);
    end else if (draw < 30) begin
      request.scope = SCOPE_CONTEXT;
      judge[p].update(key, vpn);
      judge[p].update(key, root_port[p].working_set[$urandom_range(root_port[p].working_set.size() - 1)]);
    end else begin
      request.scope = SCOPE_RANGE;
      request.vpn = vpn;
      request.size_log2 = 6'(sizes[$urandom_range(5)]);
      judge[p].update(key, vpn);
    end
    iommu.push_invalidation(request);
  endfunction

  task automatic invalidation_traffic(int cycles, int gap_min, int gap_max);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      wait_cycles($urandom_range(gap_max, gap_min));
      if (iommu.can_invalidate()) begin
        random_invalidation();
      end
    end
  endtask

  task automatic wait_invalidations(int limit, string name);
    int waited;
    waited = 0;
    while (iommu.outstanding.size() + iommu.queued_invalidations > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (iommu.outstanding.size() + iommu.queued_invalidations > 0) begin
      fail($sformatf("%s: %0d invalidations still outstanding after %0d cycles", name,
                     iommu.outstanding.size() + iommu.queued_invalidations, limit));
    end
  endtask

  // Check registers after quiesce
  task automatic check_status(int p);
    int credit;
    credit = iommu.credit_granted[p] - iommu.forwarded[p];
    if (credit > 255) begin
      credit = 255;
    end
    expect_read(partition_address(p, 0), {5'd0, 1'b0, 1'b0, 7'd0, 8'(credit), 8'(root_port[p].flush_count), 1'b0,
                                          1'b0},
                32'h05FF_FFFD, $sformatf("partition %0d STATUS", p));
  endtask

  task automatic check_partition_registers(int p);
    check_status(p);
    expect_read(partition_address(p, 1), iommu.expected_drop_walk[p], 32'hFFFF,
                $sformatf("partition %0d DROP_WALK_RSP", p));
    expect_read(partition_address(p, 2), root_port[p].expected_drop_read, 32'hFFFF,
                $sformatf("partition %0d DROP_READ", p));
    expect_read(partition_address(p, 3), root_port[p].expected_drop_flush, 32'hFFFF,
                $sformatf("partition %0d DROP_FLUSH", p));
    expect_read(partition_address(p, 4), root_port[p].page_drops, 32'hFFFF,
                $sformatf("partition %0d DROP_PAGE_REQUEST", p));
    expect_read(partition_address(p, 5), root_port[p].expected_bad_opcode, 32'hFFFF,
                $sformatf("partition %0d BAD_OPCODE", p));
  endtask

  task automatic check_top_registers();
    expect_read(top_address(0), 32'h494F_544C, 32'hFFFF_FFFF, "TOP_ID");
    expect_read(top_address(1), 32'h0, 32'h0000_000F, "TOP_STATUS queue count and busy");
    expect_read(top_address(2), iommu.expected_top_drop, 32'hFFFF, "TOP_DROP_RSP");
  endtask

  // Inject walk responses with tags that no partition has outstanding, which needs idle ports.
  task automatic inject_unknown_walks(int count);
    for (int i = 0; i < count; i++) begin
      iommu.push_unknown_walk($urandom_range(PORTS - 1), $urandom_range(7));
    end
    iommu.push_reserved();
    wait_cycles(60);
  endtask

  task automatic print_traffic();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d requests, %0d translations (success %0d fault %0d unsupported %0d), %0d flush markers, %0d reads, %0d group failures",
                     p, root_port[p].accepted_requests, root_port[p].translations, root_port[p].status_count[0],
                     root_port[p].status_count[1], root_port[p].status_count[2], root_port[p].flushes,
                     root_port[p].reads_done, root_port[p].group_failures));
    end
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d reference model: %0d translations, %0d flushes, %0d group failures, %0d page requests, %0d configuration accesses checked",
                     p, judge[p].model.checked_translations, judge[p].model.checked_flushes,
                     judge[p].model.checked_group_failures, judge[p].model.checked_page_requests,
                     judge[p].model.checked_cfg));
    end
    note($sformatf("IOMMU: %0d walk requests, %0d invalidations completed", iommu.walk_requests, iommu.completed));
  endtask

  // Bring both domains out of reset and learn the table size
  task automatic start_up();
    logic [31:0] rdata;
    bit          error;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns));
    fork
      clk_reset(60);
      apb_reset(6);
    join
    wait_cycles(20);
    apb_read(partition_address(0, 6), rdata, error);
    if (error || rdata[6:0] < 16 || rdata[6:0] > 64) begin
      fail($sformatf("PARAMS of partition 0 reads %h (error %0d), expected CONTEXTS in 16 to 64", rdata, error));
    end else begin
      context_count = rdata[6:0];
      passed($sformatf("PARAMS CONTEXTS = %0d", context_count));
      for (int p = 0; p < PORTS; p++) begin
        judge[p].model = new(context_count);
      end
    end
  endtask

  // Check the gatherer with no invalidation since reset
  // No partition can have signalled inv_done yet, so the done mask reads 0 along with the queue count and busy.
  task automatic check_idle_top_status(string name);
    expect_read(top_address(1), 32'h0, 32'h000F_F00F, name);
  endtask

  // Measure a hit-only stream with rp*_cpl_ready held high
  task automatic measure_hit_stream(int cycles);
    logic [44:0] vpn;
    longint      latency;
    real         rate;
    real         lowest;
    quiesce();
    note("warming the stream pages");
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].stream_key = root_port[p].keys[0];
      root_port[p].stream_vpn.delete();
      for (int s = 0; s < 16; s++) begin
        do begin
          vpn = {$urandom, $urandom};
          vpn[35:34] = 2'b00;
          vpn[7:0] = 8'(s * 16 + 3);
          judge[p].ensure_mapped(root_port[p].stream_key, vpn);
        end while (judge[p].current(root_port[p].stream_key, vpn).fault);
        root_port[p].stream_vpn.push_back(vpn);
        root_port[p].push_directed(root_port[p].stream_key, vpn, 1'b1, 1'b0, 1'b0, 0);
      end
    end
    quiesce();
    note($sformatf("hit stream for %0d cycles on every port", cycles));
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].stream_next = 0;
      root_port[p].stream_valid_cycles = 0;
      root_port[p].stream_accepts = 0;
      root_port[p].stream_latency_max = 0;
      root_port[p].stream_completions = 0;
      root_port[p].cpl_ready_pct = 100;
      root_port[p].stream = 1;
    end
    wait_cycles(cycles);
    for (int p = 0; p < PORTS; p++) begin
      root_port[p].stream = 0;
    end
    quiesce();
    latency = 0;
    lowest = 2.0;
    for (int p = 0; p < PORTS; p++) begin
      rate = real'(root_port[p].stream_accepts) / real'(root_port[p].stream_valid_cycles);
      note($sformatf("port %0d: %0d of %0d cycles accepted, longest hit latency %0d", p,
                     root_port[p].stream_accepts, root_port[p].stream_valid_cycles,
                     root_port[p].stream_latency_max));
      if (rate < lowest) begin
        lowest = rate;
      end
      if (root_port[p].stream_latency_max > latency) begin
        latency = root_port[p].stream_latency_max;
      end
      if (root_port[p].stream_completions != root_port[p].stream_accepts) begin
        fail($sformatf("port %0d: %0d stream completions for %0d accepted", p, root_port[p].stream_completions,
                       root_port[p].stream_accepts));
      end
    end
    $display("FIGURE hit_latency_cycles %0d", latency);
    $display("FIGURE port_requests_per_cycle %0.4f", lowest);
    if (latency > 5) begin
      fail($sformatf("hit latency %0d cycles, above 5", latency));
    end else begin
      passed($sformatf("hit latency %0d cycles, at most 5", latency));
    end
    if (lowest < 1.0) begin
      fail($sformatf("hit-only stream accepted %0.4f requests per cycle on its slowest port, below 1.0", lowest));
    end else begin
      passed("hit-only stream accepted a request in every cycle on every port");
    end
  endtask

  // directed tests
  `include "top_workload.svh"
  `include "top_reset_clk.svh"
  `include "top_reset_apb.svh"
  `include "top_reset_both.svh"
  `include "top_reset_crossing.svh"
  `include "top_apb_reset_read.svh"
  `include "top_dr2.svh"
  `include "top_dr3.svh"
  `include "top_dr6.svh"
  `include "top_dr12.svh"
  `include "top_stress.svh"
  `include "top_partitions.svh"
  `include "top_contexts.svh"
  `include "top_walk_tags.svh"
  `include "top_walk_latency.svh"
  `include "top_inv_starvation.svh"
  `include "top_walk_order.svh"
  `include "top_walk_backlog.svh"
  `include "top_reset_ready.svh"

  // watchdog
  initial begin
    int limit_us;
    limit_us = 60;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      "apb_reset_read": test_apb_reset_read();
      "dr2": test_dr2();
      "dr3": test_dr3();
      "dr6": test_dr6();
      "dr12": test_dr12();
      "stress": test_stress();
      "partitions": test_partitions();
      "contexts": test_contexts();
      "walk_tags": test_walk_tags();
      "walk_latency": test_walk_latency();
      "walk_order": test_walk_order();
      "walk_backlog": test_walk_backlog();
      "inv_starvation": test_inv_starvation();
      "reset_ready": test_reset_ready();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // test selection
  // A run may chain tests as +test=a+b, which then run in order after one start-up.
  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    start_up();
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        note($sformatf("running test %s", test_name.substr(first, i - 1)));
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    note($sformatf("test %s finished, %0d errors", test_name, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
