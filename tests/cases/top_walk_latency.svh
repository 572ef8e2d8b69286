// Walk latency through the miss queue's read port

// Edges from a missing TRANSLATE to its WALK_REQUEST, and from a WALK_RESPONSE to its TRANSLATION
localparam int WALK_REQUEST_CYCLES  = 10;
localparam int WALK_RESPONSE_CYCLES = 12;

// A WALK_RESPONSE accepted this many edges after the TRANSLATE meets its walk issue at the read port.
localparam int READ_PORT_OFFSET = 2;

function automatic context_t latency_context(int p);
  context_t entry;
  entry = '0;
  entry.rid = 16'hA100 + 16'(p);
  entry.enable = 1'b1;
  return entry;
endfunction

function automatic int outstanding_tag(int p, logic [44:0] vpn);
  foreach (root_port[p].outstanding[t]) begin
    if (root_port[p].outstanding[t].vpn == vpn) begin
      return t;
    end
  end
  return -1;
endfunction

// Send a TRANSLATE that misses and answer the held walk, so that the WALK_RESPONSE is accepted offset edges after
// the TRANSLATE.
// Both are started at a falling edge, because the agents then act on them at the next rising edge in a fixed order
// and each is accepted one edge later.
task automatic latency_trial(int p, key_t key, int offset, output int translation_cycles,
                             output int request_cycles);
  logic [44:0] vpn;
  int          held_request;
  int          tag;
  int          waited;
  longint      accepted_at;
  vpn = sweep_page(p, key);
  held_request = -1;
  void'(root_port[p].outstanding.first(held_request));
  for (int step = 0; step <= (offset < 0 ? -offset : offset); step++) begin
    @(negedge clk);
    if (step == (offset < 0 ? -offset : 0)) begin
      root_port[p].push_expected(key, vpn, EXPECT_MISS);
    end
    if (step == (offset < 0 ? 0 : offset)) begin
      void'(iommu.answer_walk(0));
    end
  end

  // Wait for the old TRANSLATION and the new WALK_REQUEST
  waited = 0;
  while ((root_port[p].outstanding.exists(held_request) || iommu.walks.size() == 0) && waited < 200) begin
    @(negedge clk);
    waited++;
  end
  tag = outstanding_tag(p, vpn);
  translation_cycles = -1;
  request_cycles = -1;
  if (tag < 0 || iommu.walks.size() != 1 || root_port[p].outstanding.exists(held_request)) begin
    fail($sformatf("walk latency, port %0d offset %0d: TRANSLATION or WALK_REQUEST missing after %0d cycles", p,
                   offset, waited));
    return;
  end
  accepted_at = root_port[p].outstanding[tag].accept_cycle;
  if (iommu.walk_response_cycle[p] - accepted_at != offset) begin
    fail($sformatf("walk latency, port %0d: WALK_RESPONSE accepted %0d edges after the TRANSLATE, planned %0d", p,
                   iommu.walk_response_cycle[p] - accepted_at, offset));
    return;
  end
  translation_cycles = int'(root_port[p].last_translation_cycle - iommu.walk_response_cycle[p]);
  request_cycles = int'(iommu.walk_request_cycle[p] - accepted_at);
  wait_cycles(24);
endtask

// Sweep the response around the walk issue, then meet it five more times
// Away from the meeting both latencies are fixed. At a meeting exactly one side waits a cycle, and the side that
// waits must change from one meeting to the next.
task automatic walk_latency_port(int p, key_t key);
  int    offsets [$];
  int    translation_cycles;
  int    request_cycles;
  int    meetings;
  int    errors_before;
  string waited_side;
  string last_side;
  string name;
  string seen;
  name = $sformatf("walk latency, port %0d", p);
  errors_before = error_count;
  note($sformatf("%s: one held walk, WALK_RESPONSE swept from %0d to %0d edges after a missing TRANSLATE", name,
                 READ_PORT_OFFSET - 6, READ_PORT_OFFSET + 6));
  for (int offset = READ_PORT_OFFSET - 6; offset <= READ_PORT_OFFSET + 6; offset++) begin
    offsets.push_back(offset);
  end
  repeat (5) offsets.push_back(READ_PORT_OFFSET);
  root_port[p].push_expected(key, sweep_page(p, key), EXPECT_MISS);
  wait_walks(1, name);
  wait_cycles(24);

  meetings = 0;
  last_side = "";
  seen = "";
  foreach (offsets[i]) begin
    latency_trial(p, key, offsets[i], translation_cycles, request_cycles);
    if (translation_cycles < 0) begin
      break;
    end
    seen = {seen, $sformatf(" %0d:%0d/%0d", offsets[i], translation_cycles, request_cycles)};
    if (offsets[i] != READ_PORT_OFFSET) begin
      if (translation_cycles != WALK_RESPONSE_CYCLES || request_cycles != WALK_REQUEST_CYCLES) begin
        fail($sformatf("%s, offset %0d: TRANSLATION %0d and WALK_REQUEST %0d edges late, expected %0d and %0d", name,
                       offsets[i], translation_cycles, request_cycles, WALK_RESPONSE_CYCLES, WALK_REQUEST_CYCLES));
      end
      continue;
    end
    meetings++;
    if (translation_cycles == WALK_RESPONSE_CYCLES + 1 && request_cycles == WALK_REQUEST_CYCLES) begin
      waited_side = "TRANSLATION";
    end else if (translation_cycles == WALK_RESPONSE_CYCLES && request_cycles == WALK_REQUEST_CYCLES + 1) begin
      waited_side = "WALK_REQUEST";
    end else begin
      fail($sformatf("%s, meeting %0d: TRANSLATION %0d and WALK_REQUEST %0d edges late, expected one a cycle late",
                     name, meetings, translation_cycles, request_cycles));
      waited_side = "";
    end
    if (waited_side != "" && waited_side == last_side) begin
      fail($sformatf("%s, meeting %0d: the %s waited at two meetings in a row (TRANSLATION %0d, WALK_REQUEST %0d edges)",
                     name, meetings, waited_side, translation_cycles, request_cycles));
    end
    last_side = waited_side;
  end
  note($sformatf("%s: offset:TRANSLATION/WALK_REQUEST%s", name, seen));
  if (meetings == 6 && error_count == errors_before) begin
    passed($sformatf("%s: %0d walk responses on time, and 6 meetings at the read port taken in turn", name,
                     offsets.size()));
  end

  // Release the last held walk
  void'(iommu.answer_walk(0));
  wait_quiet(name);
endtask

task automatic test_walk_latency();
  int index;
  traffic_stop();
  iommu.credit_target = 0;
  iommu.hold_walks = 1;
  index = context_count - 2;
  note($sformatf("programming context %0d without a PASID on every partition", index));
  for (int p = 0; p < PORTS; p++) begin
    program_context(p, index, latency_context(p));
  end
  for (int p = 0; p < PORTS; p++) begin
    walk_latency_port(p, make_key(latency_context(p).rid, 1'b0, 20'd0));
  end
  iommu.hold_walks = 0;
  print_traffic();
endtask
