// Walk requests held behind iommu_req_ready

// Missing TRANSLATEs sent by each port while iommu_req_ready is low, one for each walk tag of its partition
localparam int BACKLOG_MISSES = 8;

// Cycles for which iommu_req_ready is held low, long enough for every partition to issue all its walks into the
// pin stages and the arbiter behind it
localparam int BACKLOG_HOLD_CYCLES = 200;

// Edges between successive WALK_REQUESTs of one port that has several walks to issue, while no other port uses the
// channel and iommu_req_ready is high (Timmins-IOTLB interface, Walk latency)
localparam int BACKLOG_SPACING = 2;

// WALK_REQUESTs of one port that wait in stages behind a low iommu_req_ready: two in the partition's walk-request
// pin stage, one in the port's arbiter stage and two in the arbiter's output stage
localparam int BACKLOG_STAGED = 5;

// Hold iommu_req_ready low while every port sends eight TRANSLATEs that miss, then raise it: every walk request
// that waited in a partition's pin stage, the arbiter's stages or the miss queue must be sent once, and every
// TRANSLATE must complete.
task automatic test_walk_backlog();
  key_t   key [PORTS];
  int     requests_before;
  int     sent;
  int     waited;
  int     errors_before;
  traffic_stop();
  iommu.credit_target = 0;
  errors_before = error_count;
  note($sformatf("walk backlog: %0d missing TRANSLATEs on every port with iommu_req_ready low for %0d cycles",
                 BACKLOG_MISSES, BACKLOG_HOLD_CYCLES));
  for (int p = 0; p < PORTS; p++) begin
    if (!contexts[p].entry[context_count - 2].enable) begin
      program_context(p, context_count - 2, latency_context(p));
    end
    key[p] = make_key(latency_context(p).rid, 1'b0, 20'd0);
  end
  wait_quiet("walk backlog, before the hold");

  // Send the misses behind a held request channel
  iommu.hold_walks = 1;
  iommu.req_ready_pct = 0;
  @(negedge clk);
  requests_before = iommu.walk_requests;
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < BACKLOG_MISSES; i++) begin
      root_port[p].push_expected(key[p], sweep_page(p, key[p]), EXPECT_MISS);
    end
  end
  wait_cycles(BACKLOG_HOLD_CYCLES);
  if (iommu.walk_requests != requests_before) begin
    fail($sformatf("walk backlog: %0d WALK_REQUESTs taken while iommu_req_ready was low",
                   iommu.walk_requests - requests_before));
  end

  // Release the channel and count the WALK_REQUESTs
  iommu.req_ready_pct = 100;
  waited = 0;
  while (iommu.walk_requests - requests_before < PORTS * BACKLOG_MISSES && waited < 400) begin
    @(negedge clk);
    waited++;
  end
  wait_cycles(50);
  sent = iommu.walk_requests - requests_before;
  if (sent != PORTS * BACKLOG_MISSES) begin
    fail($sformatf("walk backlog: %0d WALK_REQUESTs sent after iommu_req_ready rose, expected %0d", sent,
                   PORTS * BACKLOG_MISSES));
  end

  // Answer them and let every TRANSLATE complete
  iommu.hold_walks = 0;
  wait_quiet("walk backlog");
  if (error_count == errors_before) begin
    passed($sformatf("walk backlog: %0d WALK_REQUESTs held behind iommu_req_ready sent within %0d cycles of its rise, every TRANSLATE completed",
                     sent, waited));
  end

  // One port at a time: its backlog leaves at the rate of its arbiter stage
  for (int p = 0; p < PORTS; p++) begin
    backlog_spacing_trial(p, key[p]);
  end
endtask

// Hold iommu_req_ready low while port p alone sends eight TRANSLATEs that miss, raise it, and time the port's
// WALK_REQUESTs. The first BACKLOG_STAGED leave one an edge from the stages that they wait in; every later one
// follows the one before by BACKLOG_SPACING edges.
task automatic backlog_spacing_trial(int p, key_t key);
  longint cycles [$];
  int     requests_before;
  int     counted;
  int     errors_before;
  string  name;
  string  seen;
  name = $sformatf("walk backlog, port %0d alone", p);
  errors_before = error_count;
  iommu.hold_walks = 1;
  iommu.req_ready_pct = 0;
  @(negedge clk);
  requests_before = iommu.walk_requests;
  for (int i = 0; i < BACKLOG_MISSES; i++) begin
    root_port[p].push_expected(key, sweep_page(p, key), EXPECT_MISS);
  end
  wait_cycles(BACKLOG_HOLD_CYCLES / 2);
  iommu.req_ready_pct = 100;
  counted = iommu.walk_requests;
  for (int waited = 0; waited < 200 && cycles.size() < BACKLOG_MISSES; waited++) begin
    @(negedge clk);
    if (iommu.walk_requests != counted) begin
      counted = iommu.walk_requests;
      cycles.push_back(iommu.walk_request_cycle[p]);
    end
  end
  seen = "";
  foreach (cycles[i]) begin
    seen = {seen, $sformatf(" %0d", i == 0 ? 0 : cycles[i] - cycles[i - 1])};
  end
  if (cycles.size() != BACKLOG_MISSES || iommu.walk_requests - requests_before != BACKLOG_MISSES) begin
    fail($sformatf("%s: %0d WALK_REQUESTs after iommu_req_ready rose, expected %0d", name,
                   iommu.walk_requests - requests_before, BACKLOG_MISSES));
  end else begin
    for (int i = BACKLOG_STAGED; i < BACKLOG_MISSES; i++) begin
      if (cycles[i] - cycles[i - 1] != BACKLOG_SPACING) begin
        fail($sformatf("%s: WALK_REQUEST %0d came %0d edges after the one before, expected %0d (gaps:%s)", name, i,
                       cycles[i] - cycles[i - 1], BACKLOG_SPACING, seen));
        break;
      end
    end
  end
  iommu.hold_walks = 0;
  wait_quiet(name);
  if (error_count == errors_before) begin
    passed($sformatf("%s: WALK_REQUEST gaps%s", name, seen));
  end
endtask
