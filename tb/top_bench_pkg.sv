// Top testbench models

package top_bench_pkg;

  import iotlb_pkg::*;
  import iotlb_ref_pkg::*;

  typedef logic [36:0] key_t;

  // A hit is written at edge k+3 and leaves at k+4 with rp_cpl_ready high.
  localparam int HIT_LATENCY = 4;

  // Outcome a directed request must have
  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_HIT  = 1;
  localparam int EXPECT_MISS = 2;

  longint unsigned cycle = 0;
  int unsigned     error_count = 0;
  int              invalidations_sent = 0;
  int              clk_resets = 0;
  bit              trace = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 25) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void passed(string text);
    $display("check passed: %s", text);
  endfunction

  function automatic key_t make_key(logic [15:0] rid, logic pasid_valid, logic [19:0] pasid);
    return {rid, pasid_valid, pasid_valid ? pasid : 20'd0};
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("rid %h pasid %0d:%h", key[36:21], key[20], key[19:0]);
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Address bit 47 set marks a large page: bit 46 then selects 1 GB over 2 MB.
  function automatic logic [1:0] page_size_of(logic [44:0] vpn);
    if (vpn[35] && vpn[34]) begin
      return PAGE_1G;
    end
    if (vpn[35]) begin
      return PAGE_2M;
    end
    return PAGE_4K;
  endfunction

  function automatic int span_log2(logic [1:0] size);
    return (size == PAGE_1G) ? 18 : (size == PAGE_2M) ? 9 : 0;
  endfunction

  function automatic logic [44:0] page_base(logic [44:0] vpn);
    logic [44:0] mask;
    mask = ~((45'd1 << span_log2(page_size_of(vpn))) - 45'd1);
    return vpn & mask;
  endfunction

  // Context-table entry
  typedef struct packed {
    logic [15:0] rid;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic        enable;
    logic        priv_allowed;
    logic        exe_allowed;
    logic        prq_allowed;
  } context_t;

  // Translation request as accepted
  typedef struct {
    key_t         key;
    logic [44:0]  vpn;
    logic [6:0]   tag;
    logic         no_write;
    logic         privileged;
    logic         execute;
    logic         high_address;
    bit           context_ok;
    bit           ambiguous;
    bit           stream;
    longint       accept_cycle;
    int           outcome;
    int           outcome_status;
    bit           walked;
  } request_t;

  typedef struct {
    key_t        key;
    logic [44:0] vpn;
    logic [8:0]  prg;
    logic        last;
    logic        read;
    logic        write;
    bit          must_drop;
    bit          dropped;
    bit          forwarded;
    bit          failure_seen;
  } page_request_t;

  typedef struct {
    logic [2:0] opcode;
    logic [7:0] tag;
    bit         injected;
    int         flush_index;
  } control_t;

  typedef struct {
    longint     due;
    logic [7:0] marker;
    int         flush_index;
  } flush_due_t;

  typedef struct {
    int     flush_index;
    int     tag;
    longint serial;
  } open_read_t;

  // Context shadow of one partition
  class top_contexts;
    context_t entry [64];
    int       changing = 0;

    function void clear();
      foreach (entry[i]) begin
        entry[i] = '0;
      end
      changing = 0;
    endfunction

    function int lookup(key_t key);
      for (int i = 0; i < 64; i++) begin
        if (entry[i].enable && make_key(entry[i].rid, entry[i].pasid_valid, entry[i].pasid) == key) begin
          return i;
        end
      end
      return -1;
    endfunction
  endclass

  // Reference model of one partition, fed from the top pins
  class top_partition_judge;
    int             port = 0;
    iotlb_ref_model model;
    int             version [logic [81:0]];
    int             updates = 0;

    // configuration accesses seen at APB
    bit     cfg_open = 0;
    bit     cfg_tracked = 0;
    int     cfg_reset_count = 0;

    function new(int port, int contexts);
      this.port = port;
      model = new(contexts);
    endfunction

    function void check(string reason);
      if (reason != "") begin
        fail($sformatf("port %0d: %s", port, reason));
      end
    endfunction

    // Derive every mapping from a hash of key, page and version, so that no table needs storing.
    function void install(key_t key, logic [44:0] vpn, int ver);
      logic [63:0] hash;
      logic [1:0]  size;
      size = page_size_of(vpn);
      hash = mix(mix({27'd0, key}) ^ {19'd0, page_base(vpn)} ^ (64'(ver) * 64'h0000_1000_0000_0001));
      if (hash[7:0] % 8'd13 == 8'd0) begin
        model.map_fault(key, page_base(vpn), size);
      end else begin
        model.map_page(key, page_base(vpn), size, hash[63:24], 1'b1, hash[9:8] != 2'd0, hash[10], hash[12] | hash[13],
                       hash[11]);
      end
    endfunction

    function void ensure_mapped(key_t key, logic [44:0] vpn);
      logic [81:0] index;
      index = {key, page_base(vpn)};
      if (!version.exists(index)) begin
        version[index] = 0;
        install(key, vpn, 0);
      end
    endfunction

    // Redraw the mapping of a page that nothing has requested yet until it translates.
    function void make_present(key_t key, logic [44:0] vpn);
      logic [81:0] index;
      ensure_mapped(key, vpn);
      index = {key, page_base(vpn)};
      while (current(key, vpn).fault) begin
        version[index]++;
        install(key, vpn, version[index]);
      end
    endfunction

    function void update(key_t key, logic [44:0] vpn);
      logic [81:0] index;
      ensure_mapped(key, vpn);
      index = {key, page_base(vpn)};
      version[index]++;
      install(key, vpn, version[index]);
      updates++;
    endfunction

    function page_entry_t current(key_t key, logic [44:0] vpn);
      return model.lookup(key, vpn);
    endfunction

    function walk_rsp_t walk(walk_req_t request);
      return model.walk(request);
    endfunction

    // The partition's inv_done is not visible at the top, so the completion of the whole invalidation stands in.
    function void invalidation_complete();
      if (model.drain_pending_index >= model.flush_pending_index) begin
        fail($sformatf("port %0d: INVALIDATION_COMPLETE before the FLUSH marker of its invalidation", port));
      end else if (model.flush_awaited && model.drain_pending_index == model.flush_pending_index - 1) begin
        fail($sformatf("port %0d: INVALIDATION_COMPLETE before FLUSH_DONE was accepted", port));
      end else begin
        model.invalidations[model.drain_pending_index].done_cycle = model.cycle;
        model.drain_pending_index++;
        model.status_change_cycle[0] = model.cycle;
      end
    endfunction

    function void cfg_issue(bit write, logic [9:0] word, logic [31:0] wdata, bit certain);
      cfg_open = 1;
      cfg_tracked = certain;
      cfg_reset_count = clk_resets;
      if (certain) begin
        model.cfg_issue(write, word, wdata);
      end
    endfunction

    // An access cut by presetn may or may not have been carried out.
    function void cfg_abort();
      if (cfg_open && cfg_tracked && cfg_reset_count == clk_resets && model.cfg_queue.size() > 0) begin
        void'(model.cfg_queue.pop_front());
      end
      cfg_open = 0;
    endfunction

    // Accesses that a clk reset overlapped may or may not have reached the partition, so only their outcome is judged.
    function void cfg_complete(logic [31:0] rdata, logic error, bit near_reset);
      if (!cfg_open) begin
        return;
      end
      cfg_open = 0;
      if (!cfg_tracked || cfg_reset_count != clk_resets) begin
        return;
      end
      if (error && near_reset) begin
        void'(model.cfg_queue.pop_front());
        return;
      end
      check(model.cfg_complete(rdata, error));
    endfunction
  endclass

  // Root-port agent
  class top_root_port;
    int                 port = 0;
    top_partition_judge judge;
    top_contexts        contexts;

    // traffic knobs
    int  translate_pct = 0;
    int  page_request_pct = 0;
    int  bad_opcode_pct = 0;
    int  control_pct = 70;
    int  unknown_key_pct = 4;
    int  high_address_pct = 2;
    int  privileged_pct = 15;
    int  execute_pct = 15;
    int  write_pct = 30;
    int  cpl_ready_pct = 100;
    bit  cpl_hold_low = 0;
    int  read_pct = 0;
    int  read_hold_min = 4;
    int  read_hold_max = 40;
    int  flush_delay_max = 8;
    int  inject_pct = 0;
    int  fresh_pct = 0;
    bit  random_reserved = 0;
    bit  pause = 0;
    bit  first_cycle_request = 0;
    key_t        keys [$];
    key_t        unknown_keys [$];
    logic [44:0] working_set [$];

    // hit stream
    request_t      directed [$];
    page_request_t page_directed [$];
    logic [127:0]  raw [$];

    bit          stream = 0;
    key_t        stream_key = '0;
    logic [44:0] stream_vpn [$];
    int          stream_next = 0;
    longint      stream_valid_cycles = 0;
    longint      stream_accepts = 0;
    longint      stream_latency_max = 0;
    int          stream_completions = 0;

    // pins
    logic         req_valid = '0;
    logic [127:0] req_header = '0;
    logic         cpl_ready = '0;
    int           req_kind = 0;
    control_t     req_control;
    request_t     req_record;
    page_request_t req_page;

    // state
    request_t      outstanding [int];
    int            free_tags [$];
    control_t      control [$];
    int            read_state [256] = '{default: 0};
    longint        read_serial [256] = '{default: 0};
    longint        read_due [256] = '{default: 0};
    int            read_issued [$];
    longint        next_serial = 0;
    flush_due_t    flush_due [$];
    open_read_t    open_reads [$];
    bit            flush_done_seen [int];
    int            usable = 0;
    int            flush_count = 0;
    page_request_t page_requests [$];
    int            prg_serial = 0;
    logic [127:0]  last_translation = '0;
    logic [44:0]   last_vpn = '0;
    longint        last_translation_cycle = 0;
    longint        last_flush_cycle = 0;

    // expected counters
    int expected_bad_opcode = 0;
    int expected_drop_read = 0;
    int expected_drop_flush = 0;
    int page_drops = 0;

    // statistics
    int translations = 0;
    int status_count [4] = '{default: 0};
    int flushes = 0;
    int group_failures = 0;
    int reads_done = 0;
    int accepted_requests = 0;
    int hits_checked = 0;
    int misses_checked = 0;
    int status_checked = 0;

    function new(int port, top_partition_judge judge, top_contexts contexts);
      this.port = port;
      this.judge = judge;
      this.contexts = contexts;
      reset_state();
    endfunction

    function void reset_state();
      outstanding.delete();
      free_tags.delete();
      for (int t = 0; t < 128; t++) begin
        free_tags.push_back(t);
      end
      control.delete();
      directed.delete();
      page_directed.delete();
      raw.delete();
      foreach (read_state[t]) begin
        read_state[t] = 0;
      end
      read_issued.delete();
      flush_due.delete();
      open_reads.delete();
      flush_done_seen.delete();
      usable = 0;
      flush_count = 0;
      page_requests.delete();
      expected_drop_read = 0;
      expected_drop_flush = 0;
      expected_bad_opcode = 0;
      page_drops = 0;
      req_valid = 1'b0;
      req_header = '0;
      cpl_ready = 1'b0;
      stream = 1'b0;
      req_kind = 0;
      req_control = '{opcode: '0, tag: '0, injected: 0, flush_index: 0};
      req_record = '{key: '0, vpn: '0, tag: '0, no_write: 1'b0, privileged: 1'b0, execute: 1'b0, high_address: 1'b0,
                     context_ok: 0, ambiguous: 0, stream: 0, accept_cycle: 0, outcome: EXPECT_ANY, outcome_status: -1,
                     walked: 0};
      req_page = '{key: '0, vpn: '0, prg: '0, last: 1'b0, read: 1'b0, write: 1'b0, must_drop: 0, dropped: 0,
                   forwarded: 0, failure_seen: 0};
    endfunction

    function void push_directed(key_t key, logic [44:0] vpn, logic no_write, logic privileged, logic execute,
                                bit in_stream);
      request_t request;
      request = '{key: key, vpn: vpn, tag: 0, no_write: no_write, privileged: privileged,
                  execute: execute, high_address: 0, context_ok: 0, ambiguous: 0, stream: in_stream, accept_cycle: 0,
                  outcome: EXPECT_ANY, outcome_status: -1, walked: 0};
      directed.push_back(request);
    endfunction

    // Queue a read-only user request whose hit, miss or status is known in advance.
    function void push_expected(key_t key, logic [44:0] vpn, int outcome, int status = -1);
      push_directed(key, vpn, 1'b1, 1'b0, 1'b0, 0);
      directed[$].outcome = outcome;
      directed[$].outcome_status = status;
    endfunction

    function void push_page_request(key_t key, logic [44:0] vpn, logic last);
      page_request_t request;
      request = '{key: key, vpn: vpn, prg: 9'(prg_serial), last: last, read: 1'b1, write: 1'b0, must_drop: 0,
                  dropped: 0, forwarded: 0, failure_seen: 0};
      prg_serial++;
      page_directed.push_back(request);
    endfunction

    // Mark the request that a WALK_REQUEST serves, which a request that must hit never has.
    function void walk_seen(key_t key, logic [44:0] vpn, logic no_write, logic privileged, logic execute);
      foreach (outstanding[t]) begin
        if (outstanding[t].key == key && outstanding[t].vpn == vpn && outstanding[t].no_write == no_write
            && outstanding[t].privileged == privileged && outstanding[t].execute == execute
            && !outstanding[t].walked) begin
          outstanding[t].walked = 1;
          if (outstanding[t].outcome == EXPECT_HIT) begin
            fail($sformatf("port %0d: WALK_REQUEST for %s vpn %h, which must hit", port, key_text(key), vpn));
          end
          return;
        end
      end
    endfunction

    function bit idle();
      return outstanding.size() == 0 && control.size() == 0 && directed.size() == 0 && raw.size() == 0
             && page_directed.size() == 0
             && read_issued.size() == 0 && flush_due.size() == 0 && !req_valid;
    endfunction

    function bit has_miss(key_t key, logic [44:0] vpn, logic no_write, logic privileged, logic execute);
      foreach (outstanding[t]) begin
        if (outstanding[t].key == key && outstanding[t].vpn == vpn && outstanding[t].no_write == no_write
            && outstanding[t].privileged == privileged && outstanding[t].execute == execute
            && !outstanding[t].high_address && (outstanding[t].context_ok || outstanding[t].ambiguous)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function logic [127:0] reserved_bits(logic [127:0] keep_mask);
      logic [127:0] noise;
      noise = {$urandom, $urandom, $urandom, $urandom};
      return random_reserved ? (noise & ~keep_mask) : '0;
    endfunction

    function logic [127:0] translate_header(key_t key, logic [44:0] vpn, logic [6:0] tag, logic no_write,
                                            logic privileged, logic execute, logic [6:0] high_bits);
      logic [127:0] header;
      header = reserved_bits(128'h000F_FFFF_FFFF_FFFF_001F_FFFF_FFFF_1FFF);
      header[2:0] = RP_TRANSLATE;
      header[9:3] = tag;
      header[10] = no_write;
      header[11] = privileged;
      header[12] = execute;
      header[31:16] = key[36:21];
      header[32] = key[20];
      header[52:33] = key[20] ? key[19:0] : 20'($urandom);
      header[108:64] = vpn;
      header[115:109] = high_bits;
      return header;
    endfunction

    function void start_translate(key_t key, logic [44:0] vpn, logic no_write, logic privileged, logic execute,
                                  logic [6:0] high_bits, bit in_stream);
      int tag;
      judge.ensure_mapped(key, vpn);
      tag = free_tags.pop_front();
      req_header = translate_header(key, vpn, 7'(tag), no_write, privileged, execute, high_bits);
      req_record.key = key;
      req_record.vpn = vpn;
      req_record.tag = 7'(tag);
      req_record.no_write = no_write;
      req_record.privileged = privileged;
      req_record.execute = execute;
      req_record.high_address = high_bits != 7'd0;
      req_record.stream = in_stream;
      req_record.outcome = EXPECT_ANY;
      req_record.outcome_status = -1;
      req_record.walked = 0;
      req_kind = 0;
      req_valid = 1'b1;
    endfunction

    // Draw a key for random traffic
    // An empty queue reads as its default element, which is random from a random start, so a draw from an empty
    // list sends nothing.
    function bit draw_key(output key_t key);
      key = '0;
      if (unknown_keys.size() > 0 && (chance(unknown_key_pct) || keys.size() == 0)) begin
        key = unknown_keys[$urandom_range(unknown_keys.size() - 1)];
      end else if (keys.size() > 0) begin
        key = keys[$urandom_range(keys.size() - 1)];
      end else begin
        return 0;
      end
      return 1;
    endfunction

    function void random_translate();
      key_t        key;
      logic [44:0] vpn;
      logic [6:0]  high_bits;
      if (!draw_key(key)) begin
        return;
      end
      vpn = working_set[$urandom_range(working_set.size() - 1)];
      if (chance(fresh_pct)) begin
        vpn = {$urandom, $urandom};
        vpn[35] = 1'b0;
      end
      high_bits = chance(high_address_pct) ? 7'($urandom_range(127, 1)) : 7'd0;
      judge.ensure_mapped(key, vpn);
      start_translate(key, vpn, !chance(write_pct), chance(privileged_pct), chance(execute_pct), high_bits, 1'b0);
    endfunction

    function void random_page_request();
      key_t key;
      if (!draw_key(key)) begin
        return;
      end
      req_page = '{key: key, vpn: working_set[$urandom_range(working_set.size() - 1)], prg: 9'(prg_serial),
                   last: 1'($urandom), read: 1'($urandom), write: 1'($urandom), must_drop: 0, dropped: 0,
                   forwarded: 0, failure_seen: 0};
      prg_serial++;
      start_page_request();
    endfunction

    function void start_page_request();
      key_t key;
      key = req_page.key;
      req_header = reserved_bits(128'h000F_FFFF_FFFF_FFFF_001F_FFFF_FFFF_7FFF);
      req_header[2:0] = RP_PAGE_REQUEST;
      req_header[11:3] = req_page.prg;
      req_header[12] = req_page.last;
      req_header[13] = req_page.read;
      req_header[14] = req_page.write;
      req_header[31:16] = key[36:21];
      req_header[32] = key[20];
      req_header[52:33] = key[20] ? key[19:0] : 20'($urandom);
      req_header[108:64] = req_page.vpn;
      req_header[115:109] = '0;
      req_kind = 1;
      req_valid = 1'b1;
    endfunction

    function void start_control(control_t message);
      req_control = message;
      req_header = reserved_bits(128'h7FF);
      req_header[2:0] = message.opcode;
      req_header[10:3] = message.tag;
      req_kind = 2;
      req_valid = 1'b1;
    endfunction

    function void start_bad_opcode();
      req_header = {$urandom, $urandom, $urandom, $urandom};
      req_header[2:0] = 3'($urandom_range(7, 5));
      req_kind = 3;
      req_valid = 1'b1;
    endfunction

    // Queue messages that the partition must drop and count.
    function void inject_unknown_read_done();
      int tag;
      tag = $urandom_range(255);
      if (read_state[tag] == 0) begin
        control.push_back('{opcode: RP_READ_DONE, tag: 8'(tag), injected: 1, flush_index: 0});
        expected_drop_read++;
      end
    endfunction

    function void inject_duplicate_read_issued();
      foreach (read_issued[i]) begin
        if (read_state[read_issued[i]] == 2) begin
          control.push_back('{opcode: RP_READ_ISSUED, tag: 8'(read_issued[i]), injected: 1, flush_index: 0});
          expected_drop_read++;
          return;
        end
      end
    endfunction

    // The marker id is kept far from the next one, so that it can never be taken as real.
    function void inject_unknown_flush_done();
      control.push_back('{opcode: RP_FLUSH_DONE, tag: 8'(flush_count + 129), injected: 1, flush_index: 0});
      expected_drop_flush++;
    endfunction

    function void new_read();
      int tag;
      for (int attempt = 0; attempt < 4; attempt++) begin
        tag = $urandom_range(255);
        if (read_state[tag] == 0) begin
          read_state[tag] = 1;
          read_serial[tag] = next_serial++;
          control.push_back('{opcode: RP_READ_ISSUED, tag: 8'(tag), injected: 0, flush_index: 0});
          return;
        end
      end
    endfunction

    function void accepted();
      accepted_requests++;
      judge.check(judge.model.request_accepted(req_header));
      case (req_kind)
        0: begin
          int index;
          index = contexts.lookup(req_record.key);
          req_record.context_ok = index >= 0;
          if (index >= 0) begin
            if (req_record.privileged && !contexts.entry[index].priv_allowed) begin
              req_record.context_ok = 0;
            end
            if (req_record.execute && !contexts.entry[index].exe_allowed) begin
              req_record.context_ok = 0;
            end
          end
          req_record.ambiguous = contexts.changing > 0;
          req_record.accept_cycle = cycle;
          outstanding[req_record.tag] = req_record;
          if (req_record.stream) begin
            stream_accepts++;
          end
        end
        1: begin
          int index;
          index = contexts.lookup(req_page.key);
          req_page.must_drop = !(index >= 0 && contexts.entry[index].prq_allowed) && contexts.changing == 0;
          page_requests.push_back(req_page);
        end
        2: begin
          if (!req_control.injected) begin
            case (req_control.opcode)
              RP_READ_ISSUED: begin
                read_state[req_control.tag] = 2;
                read_due[req_control.tag] = cycle + $urandom_range(read_hold_max, read_hold_min);
                read_issued.push_back(req_control.tag);
              end
              RP_READ_DONE: begin
                read_state[req_control.tag] = 0;
                reads_done++;
              end
              RP_FLUSH_DONE: begin
                foreach (read_state[t]) begin
                  if (read_state[t] >= 2) begin
                    open_reads.push_back('{flush_index: req_control.flush_index, tag: t, serial: read_serial[t]});
                  end
                end
                flush_done_seen[req_control.flush_index] = 1;
              end
              default: begin
              end
            endcase
          end
        end
        3: begin
          expected_bad_opcode++;
        end
        default: begin
        end
      endcase
      req_valid = 1'b0;
    endfunction

    function void take_translation(logic [127:0] cpl);
      int       tag;
      request_t request;
      string    reason;
      tag = cpl[9:3];
      if (!outstanding.exists(tag)) begin
        fail($sformatf("port %0d: TRANSLATION for tag %0d, which is not outstanding (%h)", port, tag, cpl[63:0]));
        return;
      end
      request = outstanding[tag];
      outstanding.delete(tag);
      free_tags.push_back(tag);
      last_translation = cpl;
      last_translation_cycle = cycle;
      last_vpn = request.vpn;
      translations++;
      status_count[cpl[11:10]]++;
      if (cpl[11:10] == STATUS_SUCCESS) begin
        usable++;
      end
      if (request.outcome == EXPECT_HIT) begin
        hits_checked++;
        if (cycle - request.accept_cycle > HIT_LATENCY) begin
          fail($sformatf("port %0d: vpn %h must hit but completed %0d cycles after it was accepted, above %0d", port,
                         request.vpn, cycle - request.accept_cycle, HIT_LATENCY));
        end
      end
      if (request.outcome == EXPECT_MISS) begin
        misses_checked++;
        if (!request.walked) begin
          fail($sformatf("port %0d: vpn %h must miss but completed without a WALK_REQUEST", port, request.vpn));
        end
      end
      if (request.outcome_status >= 0) begin
        status_checked++;
        if (int'(cpl[11:10]) != request.outcome_status) begin
          fail($sformatf("port %0d: %s vpn %h completed with status %0d, expected %0d", port, key_text(request.key),
                         request.vpn, cpl[11:10], request.outcome_status));
        end
      end
      if (request.stream) begin
        stream_completions++;
        if (cycle - request.accept_cycle > stream_latency_max) begin
          stream_latency_max = cycle - request.accept_cycle;
        end
      end
    endfunction

    function void take_flush(logic [127:0] cpl);
      logic [7:0]   marker;
      logic [127:0] expected;
      marker = cpl[10:3];
      last_flush_cycle = cycle;
      expected = '0;
      expected[2:0] = CPL_FLUSH;
      expected[10:3] = 8'(flush_count + 1);
      if (cpl != expected) begin
        fail($sformatf("port %0d: FLUSH %h, expected marker %0d (%h)", port, cpl, 8'(flush_count + 1), expected));
      end
      if (invalidations_sent <= flush_count) begin
        fail($sformatf("port %0d: FLUSH marker %0d with only %0d invalidations sent", port, marker,
                       invalidations_sent));
      end
      flush_count++;
      flushes++;
      usable = 0;
      flush_due.push_back('{due: cycle + $urandom_range(flush_delay_max), marker: marker, flush_index: flush_count});
    endfunction

    function void take_group_failure(logic [127:0] cpl);
      logic [127:0] expected;
      key_t         key;
      foreach (page_requests[i]) begin
        // Match the key too, since two functions on one port can use the same PRG index. The PASID field is
        // zero without PASID valid, whatever the request carried there.
        key = make_key(page_requests[i].key[36:21], page_requests[i].key[20], page_requests[i].key[19:0]);
        if (!page_requests[i].dropped && !page_requests[i].forwarded && page_requests[i].last
            && page_requests[i].prg == cpl[11:3] && key == {cpl[31:16], cpl[32], cpl[52:33]}) begin
          expected = '0;
          expected[2:0] = CPL_PAGE_GROUP_FAILURE;
          expected[11:3] = page_requests[i].prg;
          expected[31:16] = key[36:21];
          expected[32] = key[20];
          expected[52:33] = key[19:0];
          if (cpl != expected) begin
            fail($sformatf("port %0d: PAGE_GROUP_FAILURE %h, expected %h", port, cpl, expected));
          end
          page_requests[i].dropped = 1;
          page_requests[i].failure_seen = 1;
          page_drops++;
          group_failures++;
          return;
        end
      end
      fail($sformatf("port %0d: PAGE_GROUP_FAILURE %h matches no dropped page request with last set", port, cpl));
    endfunction

    function void page_request_forwarded(prq_req_t forward);
      key_t key;
      key = make_key(forward.rid, forward.pasid_valid, forward.pasid);
      foreach (page_requests[i]) begin
        if (!page_requests[i].dropped && !page_requests[i].forwarded && page_requests[i].key == key
            && page_requests[i].vpn == forward.vpn && page_requests[i].prg == forward.prg_index
            && page_requests[i].last == forward.last && page_requests[i].read == forward.read
            && page_requests[i].write == forward.write) begin
          if (page_requests[i].must_drop) begin
            fail($sformatf("port %0d: page request prg %0d forwarded although its context refuses page requests",
                           port, forward.prg_index));
          end
          // Older entries still waiting were dropped, since the buffer is a FIFO.
          for (int j = 0; j < i; j++) begin
            if (!page_requests[j].dropped && !page_requests[j].forwarded) begin
              page_requests[j].dropped = 1;
              page_drops++;
            end
          end
          page_requests[i].forwarded = 1;
          while (page_requests.size() > 0 && (page_requests[0].forwarded
                 || (page_requests[0].dropped && (!page_requests[0].last || page_requests[0].failure_seen)))) begin
            void'(page_requests.pop_front());
          end
          return;
        end
      end
      fail($sformatf("port %0d: forwarded page request %s vpn %h prg %0d matches nothing sent", port, key_text(key),
                     forward.vpn, forward.prg_index));
    endfunction

    // Resolve every page request still held once the buffer has drained.
    function void settle_page_requests();
      foreach (page_requests[i]) begin
        if (!page_requests[i].dropped && !page_requests[i].forwarded) begin
          page_requests[i].dropped = 1;
          page_drops++;
        end
        if (page_requests[i].dropped && page_requests[i].last && !page_requests[i].failure_seen) begin
          fail($sformatf("port %0d: page request prg %0d with last set was dropped without PAGE_GROUP_FAILURE",
                         port, page_requests[i].prg));
        end
      end
      page_requests.delete();
    endfunction

    function void check_invalidation_complete(int inv_number);
      if (!flush_done_seen.exists(inv_number)) begin
        fail($sformatf("port %0d: INVALIDATION_COMPLETE %0d before FLUSH_DONE of its marker was accepted", port,
                       inv_number));
      end
      for (int i = open_reads.size() - 1; i >= 0; i--) begin
        if (open_reads[i].flush_index <= inv_number) begin
          if (read_state[open_reads[i].tag] >= 2 && read_serial[open_reads[i].tag] == open_reads[i].serial) begin
            fail($sformatf("port %0d: INVALIDATION_COMPLETE %0d while read tag %0d of the old epoch is open", port,
                           inv_number, open_reads[i].tag));
          end
          open_reads.delete(i);
        end
      end
    endfunction

    function void schedule();
      while (flush_due.size() > 0 && flush_due[0].due <= cycle) begin
        control.push_back('{opcode: RP_FLUSH_DONE, tag: flush_due[0].marker, injected: 0,
                            flush_index: flush_due[0].flush_index});
        void'(flush_due.pop_front());
      end
      for (int i = read_issued.size() - 1; i >= 0; i--) begin
        if (read_due[read_issued[i]] <= cycle) begin
          read_state[read_issued[i]] = 3;
          control.push_back('{opcode: RP_READ_DONE, tag: 8'(read_issued[i]), injected: 0, flush_index: 0});
          read_issued.delete(i);
        end
      end
      if (usable > 0 && read_pct > 0 && chance(read_pct)) begin
        new_read();
      end
      if (inject_pct > 0 && chance(inject_pct)) begin
        case ($urandom_range(2))
          0: inject_unknown_read_done();
          1: inject_duplicate_read_issued();
          default: inject_unknown_flush_done();
        endcase
      end
    endfunction

    function void choose_next();
      int draw;
      if (first_cycle_request && free_tags.size() > 0) begin
        first_cycle_request = 0;
        random_translate();
        return;
      end
      if (raw.size() > 0) begin
        req_header = raw.pop_front();
        req_kind = 4;
        req_valid = 1'b1;
        return;
      end
      if (directed.size() > 0 && free_tags.size() > 0) begin
        start_translate(directed[0].key, directed[0].vpn, directed[0].no_write, directed[0].privileged,
                        directed[0].execute, directed[0].high_address ? 7'd1 : 7'd0, directed[0].stream);
        req_record.outcome = directed[0].outcome;
        req_record.outcome_status = directed[0].outcome_status;
        void'(directed.pop_front());
        return;
      end
      if (page_directed.size() > 0) begin
        req_page = page_directed.pop_front();
        start_page_request();
        return;
      end
      if (control.size() > 0 && (pause || stream || chance(control_pct))) begin
        start_control(control.pop_front());
        return;
      end
      if (stream) begin
        if (free_tags.size() > 0) begin
          start_translate(stream_key, stream_vpn[stream_next], 1'b1, 1'b0, 1'b0, 7'd0, 1'b1);
          stream_next = (stream_next + 1) % stream_vpn.size();
        end
        return;
      end
      if (pause) begin
        return;
      end
      draw = $urandom_range(99);
      if (draw < translate_pct) begin
        if (free_tags.size() > 0) begin
          random_translate();
        end
      end else if (draw < translate_pct + page_request_pct) begin
        random_page_request();
      end else if (draw < translate_pct + page_request_pct + bad_opcode_pct) begin
        start_bad_opcode();
      end
    endfunction

    // Advance one clock edge with the values sampled at it.
    function void clock(logic reset_n, logic ready, logic cpl_valid, logic [127:0] cpl_data, output logic next_valid,
                        output logic [127:0] next_header, output logic next_cpl_ready);
      drive(reset_n, ready, cpl_valid, cpl_data);
      next_valid = req_valid;
      next_header = req_header;
      next_cpl_ready = cpl_ready;
    endfunction

    function void drive(logic reset_n, logic ready, logic cpl_valid, logic [127:0] cpl_data);
      if (!reset_n) begin
        reset_state();
        return;
      end
      if (req_valid && req_kind == 0 && req_record.stream) begin
        stream_valid_cycles++;
      end
      if (cpl_valid && cpl_ready) begin
        judge.check(judge.model.completion_received(cpl_data));
        case (cpl_data[2:0])
          CPL_TRANSLATION: take_translation(cpl_data);
          CPL_FLUSH: take_flush(cpl_data);
          CPL_PAGE_GROUP_FAILURE: take_group_failure(cpl_data);
          default: fail($sformatf("port %0d: completion with opcode %0d", port, cpl_data[2:0]));
        endcase
      end
      if (req_valid && ready) begin
        accepted();
      end
      schedule();
      if (!req_valid) begin
        choose_next();
      end
      cpl_ready = cpl_hold_low ? 1'b0 : chance(cpl_ready_pct);
    endfunction
  endclass

  typedef struct {
    int        port;
    walk_req_t request;
    longint    due;
  } walk_t;

  typedef struct {
    logic [127:0] data;
    int           kind;
    int           port;
    int           count;
    int           inv_number;
  } message_t;

  typedef struct {
    logic [7:0] id;
    int         inv_number;
    inv_req_t   request;
    longint     sent_cycle;
  } invalidation_t;

  // IOMMU model
  class top_iommu;
    top_root_port       root_port [PORTS];
    top_partition_judge judge [PORTS];

    // knobs
    int req_ready_pct = 90;
    int walk_latency_min = 2;
    int walk_latency_max = 40;
    bit hold_walks = 0;
    int credit_target = 0;
    bit first_cycle_messages = 0;
    bit in_reset = 0;

    // state
    walk_t         walks [$];
    bit            walk_busy [PORTS][8] = '{default: '{default: 0}};
    message_t      queue [$];
    invalidation_t outstanding [$];
    int            queued_invalidations = 0;
    int            inv_number = 0;
    logic [7:0]    next_id = 8'h40;
    int            credit_granted [PORTS] = '{default: 0};
    int            credit_queued [PORTS] = '{default: 0};
    int            forwarded [PORTS] = '{default: 0};
    int            expected_drop_walk [PORTS] = '{default: 0};
    int            expected_top_drop = 0;
    int            completed = 0;
    longint        last_complete_cycle = 0;
    int            walk_requests = 0;
    int            walk_responses [PORTS] = '{default: 0};
    longint        walk_request_cycle [PORTS] = '{default: 0};
    longint        walk_response_cycle [PORTS] = '{default: 0};
    longint        invalidate_cycle = 0;

    // pins
    logic         req_ready = '0;
    logic         rsp_valid = '0;
    logic [127:0] rsp_data = '0;
    message_t     rsp_message;

    function new();
      reset_state();
    endfunction

    function void reset_state();
      walks.delete();
      queue.delete();
      outstanding.delete();
      queued_invalidations = 0;
      inv_number = 0;
      invalidations_sent = 0;
      foreach (walk_busy[p, t]) begin
        walk_busy[p][t] = 0;
      end
      foreach (credit_granted[p]) begin
        credit_granted[p] = 0;
        credit_queued[p] = 0;
        forwarded[p] = 0;
        expected_drop_walk[p] = 0;
      end
      expected_top_drop = 0;
      req_ready = 1'b0;
      rsp_valid = 1'b0;
      rsp_data = '0;
      rsp_message = '{data: '0, kind: 0, port: 0, count: 0, inv_number: 0};
    endfunction

    function bit idle();
      return walks.size() == 0 && queue.size() == 0 && outstanding.size() == 0 && !rsp_valid;
    endfunction

    function bit can_invalidate();
      return outstanding.size() + queued_invalidations < 4;
    endfunction

    function void push(logic [127:0] data, int kind, int port, int count);
      queue.push_back('{data: data, kind: kind, port: port, count: count, inv_number: 0});
    endfunction

    // The caller updates the tables before this call, so that every answer queued later is new.
    function void push_invalidation(inv_req_t request);
      logic [127:0] data;
      inv_number++;
      data = '0;
      data[2:0] = IOMMU_INVALIDATE;
      data[13:6] = next_id;
      data[14 +: INV_REQ_W] = request;
      queue.push_back('{data: data, kind: 2, port: 0, count: 0, inv_number: inv_number});
      next_id++;
      queued_invalidations++;
    endfunction

    function void push_credit(int port, int count);
      logic [127:0] data;
      data = '0;
      data[2:0] = IOMMU_PAGE_REQUEST_CREDIT;
      data[5:3] = 3'(port);
      data[13:6] = 8'(count);
      push(data, 1, port, count);
      credit_queued[port] += count;
    endfunction

    function void push_unknown_walk(int port, int tag);
      logic [127:0] data;
      walk_rsp_t    response;
      response = {$urandom, $urandom};
      response.tag = 3'(tag);
      data = '0;
      data[2:0] = IOMMU_WALK_RESPONSE;
      data[5:3] = 3'(port);
      data[6 +: WALK_RSP_W] = response;
      push(data, 4, port, 0);
      expected_drop_walk[port]++;
    endfunction

    function void push_reserved();
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      data[2:0] = 3'($urandom_range(7, 3));
      push(data, 3, 0, 0);
      expected_top_drop++;
    endfunction

    function logic [127:0] walk_answer(walk_t walk);
      logic [127:0] data;
      walk_rsp_t    response;
      response = judge[walk.port].walk(walk.request);
      data = '0;
      data[2:0] = IOMMU_WALK_RESPONSE;
      data[5:3] = 3'(walk.port);
      data[6 +: WALK_RSP_W] = response;
      return data;
    endfunction

    // Answer one outstanding walk now, from the tables as they are.
    function bit answer_walk(int index);
      if (index >= walks.size()) begin
        return 0;
      end
      push(walk_answer(walks[index]), 0, walks[index].port, 0);
      walk_busy[walks[index].port][walks[index].request.tag] = 0;
      walks.delete(index);
      return 1;
    endfunction

    function void take_request(logic [127:0] data);
      int        port;
      walk_req_t walk;
      prq_req_t  page_request;
      key_t      key;
      port = data[5:3];
      if (trace) begin
        $display("trace cycle %0d iommu_req %h", cycle, data);
      end
      case (data[2:0])
        IOMMU_WALK_REQUEST: begin
          walk = data[6 +: WALK_REQ_W];
          key = make_key(walk.rid, walk.pasid_valid, walk.pasid);
          walk_requests++;
          walk_request_cycle[port] = cycle;
          if (data[127:6 + WALK_REQ_W] != '0) begin
            fail($sformatf("WALK_REQUEST from port %0d has reserved bits set: %h", port, data));
          end
          if (walk_busy[port][walk.tag]) begin
            fail($sformatf("WALK_REQUEST from port %0d reuses walk tag %0d that is outstanding", port, walk.tag));
          end
          if (!root_port[port].has_miss(key, walk.vpn, walk.no_write, walk.privileged, walk.execute)) begin
            fail($sformatf("WALK_REQUEST from port %0d for %s vpn %h nw %0d priv %0d exe %0d matches no outstanding TRANSLATE",
                           port, key_text(key), walk.vpn, walk.no_write, walk.privileged, walk.execute));
          end
          root_port[port].walk_seen(key, walk.vpn, walk.no_write, walk.privileged, walk.execute);
          walk_busy[port][walk.tag] = 1;
          walks.push_back('{port: port, request: walk, due: cycle + $urandom_range(walk_latency_max, walk_latency_min)});
        end
        IOMMU_PAGE_REQUEST: begin
          page_request = data[6 +: PRQ_REQ_W];
          forwarded[port]++;
          if (forwarded[port] > credit_granted[port]) begin
            fail($sformatf("port %0d forwarded page request %0d with only %0d credits granted", port,
                           forwarded[port], credit_granted[port]));
          end
          judge[port].check(judge[port].model.page_request_forwarded(page_request));
          root_port[port].page_request_forwarded(page_request);
        end
        IOMMU_INVALIDATION_COMPLETE: begin
          if (data[127:14] != '0 || port != 0) begin
            fail($sformatf("INVALIDATION_COMPLETE has nonzero reserved or port bits: %h", data));
          end
          if (outstanding.size() == 0) begin
            fail($sformatf("INVALIDATION_COMPLETE id %h with no invalidation outstanding", data[13:6]));
          end else begin
            if (data[13:6] != outstanding[0].id) begin
              fail($sformatf("INVALIDATION_COMPLETE id %h, expected %h (oldest outstanding)", data[13:6],
                             outstanding[0].id));
            end
            foreach (root_port[p]) begin
              root_port[p].check_invalidation_complete(outstanding[0].inv_number);
              judge[p].invalidation_complete();
            end
            void'(outstanding.pop_front());
            completed++;
            last_complete_cycle = cycle;
          end
        end
        default: fail($sformatf("iommu_req with opcode %0d: %h", data[2:0], data));
      endcase
    endfunction

    function void sent(message_t message);
      if (trace) begin
        $display("trace cycle %0d iommu_rsp %h", cycle, message.data);
      end
      case (message.kind)
        0: begin
          walk_responses[message.port]++;
          walk_response_cycle[message.port] = cycle;
        end
        4: judge[message.port].model.count_event(WORD_DROP_WALK_RSP, 1);
        1: begin
          judge[message.port].model.credit_granted(message.count);
          credit_granted[message.port] += message.count;
          credit_queued[message.port] -= message.count;
        end
        2: begin
          invalidation_t record;
          record.id = message.data[13:6];
          record.inv_number = message.inv_number;
          record.request = message.data[14 +: INV_REQ_W];
          record.sent_cycle = cycle;
          invalidate_cycle = cycle;
          outstanding.push_back(record);
          foreach (judge[p]) begin
            judge[p].model.invalidation_sent(record.request);
          end
          queued_invalidations--;
          invalidations_sent++;
          if (outstanding.size() > 4) begin
            fail("more than four invalidations outstanding");
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void clock(logic reset_n, logic req_valid, logic [127:0] req_data, logic rsp_ready,
                        output logic next_req_ready, output logic next_rsp_valid, output logic [127:0] next_rsp_data);
      drive(reset_n, req_valid, req_data, rsp_ready);
      next_req_ready = req_ready;
      next_rsp_valid = rsp_valid;
      next_rsp_data = rsp_data;
    endfunction

    function void drive(logic reset_n, logic req_valid, logic [127:0] req_data, logic rsp_ready);
      int due [$];
      if (!reset_n) begin
        reset_state();
        in_reset = 1;
        return;
      end
      if (in_reset && first_cycle_messages) begin
        first_cycle_messages = 0;
        for (int p = 0; p < PORTS; p++) begin
          push_credit(p, 2);
        end
        push_unknown_walk(0, 3);
        push_reserved();
      end
      in_reset = 0;
      if (req_valid && req_ready) begin
        take_request(req_data);
      end
      if (rsp_valid && rsp_ready) begin
        sent(rsp_message);
        rsp_valid = 1'b0;
      end

      // release one due walk, picked at random
      if (!hold_walks) begin
        foreach (walks[i]) begin
          if (walks[i].due <= cycle) begin
            due.push_back(i);
          end
        end
        if (due.size() > 0) begin
          void'(answer_walk(due[$urandom_range(due.size() - 1)]));
        end
      end

      // keep page-request credit ahead of the forwards
      for (int p = 0; p < PORTS; p++) begin
        if (credit_target > 0 && credit_queued[p] == 0
            && credit_granted[p] - forwarded[p] < credit_target && credit_granted[p] < 240) begin
          push_credit(p, $urandom_range(4, 1));
        end
      end

      if (!rsp_valid && queue.size() > 0) begin
        rsp_message = queue.pop_front();
        rsp_data = rsp_message.data;
        rsp_valid = 1'b1;
      end
      req_ready = chance(req_ready_pct);
    endfunction
  endclass

endpackage
