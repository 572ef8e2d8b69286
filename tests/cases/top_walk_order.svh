// Walk response just behind an invalidation

// A WALK_RESPONSE accepted by this edge after the port's previous one is written before an INVALIDATE that came
// one or two edges after that previous one.
localparam int ORDER_AFTER_RESPONSE = 9;

// Answer walk A, send a global INVALIDATE lead edges later and answer walk B spacing edges after that, then read
// back page B, which the invalidation clears only if B was written first.
// Each message is queued at a falling edge, so that the IOMMU agent sends it at the next rising edge and it is
// accepted one edge later.
task automatic order_trial(int p, key_t key, int lead, int spacing);
  logic [44:0] page_a;
  logic [44:0] page_b;
  inv_req_t    request;
  int          tag_b;
  int          flushes;
  int          walks_before;
  int          waited;
  longint      response_a;
  longint      response_b;
  longint      invalidated;
  bit          written_first;
  bit          cleared;
  bit          translation_first;
  string       name;
  name = $sformatf("walk order, port %0d lead %0d spacing %0d", p, lead, spacing);
  page_a = sweep_page(p, key);
  page_b = sweep_page(p, key);
  root_port[p].push_expected(key, page_a, EXPECT_MISS);
  root_port[p].push_expected(key, page_b, EXPECT_MISS);
  wait_walks(2, name);
  wait_cycles(24);
  tag_b = outstanding_tag(p, page_b);
  request = '0;
  request.scope = SCOPE_GLOBAL;
  flushes = root_port[p].flush_count;

  // Send A, the INVALIDATE and B
  @(negedge clk);
  void'(iommu.answer_walk(0));
  repeat (lead) @(negedge clk);
  iommu.push_invalidation(request);
  repeat (spacing) @(negedge clk);
  response_a = iommu.walk_response_cycle[p];
  void'(iommu.answer_walk(0));

  // Wait for B's TRANSLATION and the FLUSH marker
  waited = 0;
  while ((root_port[p].outstanding.exists(tag_b) || root_port[p].flush_count == flushes) && waited < 400) begin
    @(negedge clk);
    waited++;
  end
  if (root_port[p].outstanding.exists(tag_b) || root_port[p].flush_count == flushes) begin
    fail($sformatf("%s: TRANSLATION or FLUSH missing after %0d cycles", name, waited));
    return;
  end
  translation_first = root_port[p].last_translation_cycle < root_port[p].last_flush_cycle;
  response_b = iommu.walk_response_cycle[p];
  invalidated = iommu.invalidate_cycle;
  wait_invalidations(3000, name);
  wait_quiet(name);

  // Read page B again: a miss shows that the clear removed its line
  walks_before = iommu.walks.size();
  root_port[p].push_expected(key, page_b, EXPECT_ANY);
  wait_cycles(30);
  cleared = iommu.walks.size() > walks_before;
  if (cleared) begin
    void'(iommu.answer_walk(0));
  end
  wait_quiet(name);

  // Compare with the rule
  written_first = response_b <= response_a + ORDER_AFTER_RESPONSE;
  if (invalidated - response_a < 1 || invalidated - response_a > 2) begin
    fail($sformatf("%s: INVALIDATE accepted %0d edges after A, planned one or two", name, invalidated - response_a));
  end else if (translation_first != cleared) begin
    fail($sformatf("%s: TRANSLATION %s the FLUSH marker, but the line was %s", name,
                   pick(translation_first, "ahead of", "behind"), pick(cleared, "cleared", "kept")));
  end else if (translation_first != written_first) begin
    fail($sformatf("%s: WALK_RESPONSE B accepted %0d edges after the INVALIDATE and %0d after A, written %s the invalidation, expected %s",
                   name, response_b - invalidated, response_b - response_a, pick(translation_first, "before", "after"),
                   pick(written_first, "before", "after")));
  end
  note($sformatf("%s: B accepted %0d edges after the INVALIDATE and %0d after A, TRANSLATION %s the FLUSH marker, line %s",
                 name, response_b - invalidated, response_b - response_a,
                 pick(translation_first, "ahead of", "behind"), pick(cleared, "cleared", "kept")));
endtask

// Sweep B across the last edge of the rule, with the INVALIDATE one and two edges behind A
task automatic test_walk_order();
  int p;
  int errors_before;
  traffic_stop();
  iommu.credit_target = 0;
  iommu.hold_walks = 1;
  p = 7;
  errors_before = error_count;
  note($sformatf("walk order on port %0d: a WALK_RESPONSE swept across a global INVALIDATE", p));
  if (!contexts[p].entry[context_count - 2].enable) begin
    program_context(p, context_count - 2, latency_context(p));
  end
  for (int spacing = 6; spacing <= 10; spacing++) begin
    order_trial(p, make_key(latency_context(p).rid, 1'b0, 20'd0), 0, spacing);
  end
  for (int spacing = 5; spacing <= 9; spacing++) begin
    order_trial(p, make_key(latency_context(p).rid, 1'b0, 20'd0), 2, spacing);
  end
  iommu.hold_walks = 0;
  if (error_count == errors_before) begin
    passed($sformatf("walk order on port %0d: 10 WALK_RESPONSEs written on the side of the invalidation that the rule gives",
                     p));
  end
endtask
