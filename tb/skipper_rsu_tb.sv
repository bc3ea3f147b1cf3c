// ============================================================================
//  skipper_rsu_tb.sv     Self-checking top-level testbench of skipper_rsu
// ============================================================================

`timescale 1ns/1ps

module skipper_rsu_tb;

  // ==========================================================================
  //  Vector files
  // ==========================================================================

  localparam int MAX_REQUESTS  = 8192;
  localparam int MAX_DATA      = 8192;
  localparam int MAX_RESPONSES = 2048;
  localparam int MAX_EDGES     = 40000;
  localparam int STUCK_EDGES   = 1500;

  localparam logic [15:0] NO_DATA       = 16'hFFFF;
  localparam logic [11:0] GAP_RANDOM    = 12'hFFF;
  localparam int          LANE3_ANY     = 1;
  localparam int          LANE3_NONZERO = 2;
  localparam int          EITHER        = 4;
  localparam int          RECORD        = 8;
  localparam int          REPEAT        = 16;

  localparam int          PHASE_STREAM       = 1;
  localparam int          PHASE_FULL_RATE    = 5;
  localparam int          PHASE_ROW_STREAM_A = 6;
  localparam int          PHASE_ROW_STREAM_E = 10;
  localparam int          RESET_EDGES        = 3;

  logic [575:0]  request_vectors  [MAX_REQUESTS];
  logic [1023:0] data_vectors     [MAX_DATA];
  logic [1079:0] response_vectors [MAX_RESPONSES];

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [1023:0] req_data = '0;
  logic [415:0]  req_addr = '0;
  logic [31:0]   req_mask = '0;
  logic [14:0]   req_desc = '0;
  logic [7:0]    req_tag = '0;
  logic          rsp_valid;
  logic          rsp_ready = 1'b0;
  logic [1023:0] rsp_data;
  logic [31:0]   rsp_mask;
  logic [7:0]    rsp_tag;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  skipper_rsu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .req_addr  (req_addr),
    .req_mask  (req_mask),
    .req_desc  (req_desc),
    .req_tag   (req_tag),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .rsp_mask  (rsp_mask),
    .rsp_tag   (rsp_tag),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  //  Clock
  // ==========================================================================

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  //  Run state
  // ==========================================================================

  typedef struct packed {
    int edge_number;
    int passes;
    int responds;
    int response_index;
    int vector;
    int bound;
  } warp_t;

  warp_t inflight[$];

  string test_name = "workload";
  int    seed = 1;
  int    vector_count;
  int    repeat_count;
  int    iteration;

  int    edge_count = 0;
  bit    reset_seen = 1'b0;
  bit    edge_sampled_low = 1'b0;
  int    low_edges = 0;
  int    release_edge = -100;
  int    ready_hold_after = 0;
  bit    ready_hold_low = 1'b0;

  bit    request_accepted;
  int    offered_vector = -1;
  int    last_progress_edge = 0;
  int    accepted_total = 0;
  int    responses_total = 0;

  bit             response_shown = 1'b0;
  logic [1023:0]  shown_data;
  logic [31:0]    shown_mask;
  logic [7:0]     shown_tag;
  logic [1023:0]  recorded_data;
  bit             recorded_valid = 1'b0;

  int    previous_bound = -1000;
  int    multi_bound = -1000;
  bit    multi_unresolved = 1'b0;
  int    last_low_ready_edge = -1000;
  int    exact_checks = 0;
  int    exact_multi_checks = 0;

  int    response_mode = 1;
  int    stall_from = 0;
  int    stall_to = 0;
  int    random_low_left = 0;

  int    ready_high_since_store = 0;
  bit    young_marker = 1'b0;
  int    old_store_margin = 0;
  int    resets_done = 0;

  int    first_offer_edge = 0;
  int    low_ready_cycles = 0;
  logic [31:0] last_stall_count = '0;

  int    phase_now = 0;
  int    phase_first = 0;
  int    phase_last = 0;
  int    phase_accepted = 0;
  int    phase_cycles [16];
  int    phase_warps  [16];
  int    phase_waits  [16];
  bit    row_stream_shown [16];
  bit    full_rate_offer = 1'b0;
  int    full_rate_edges = 0;

  // ==========================================================================
  //  Failure
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL: test %s, edge %0d, vector %0d (iteration %0d): %s",
             test_name, edge_count, offered_vector, iteration, message);
    $finish;
    wait (1'b0);
  endtask

  // ==========================================================================
  //  Vector fields
  // ==========================================================================

  function automatic logic [11:0] field_gap(input logic [575:0] v);         return v[11:0];    endfunction
  function automatic bit          field_expect(input logic [575:0] v);      return v[12];      endfunction
  function automatic bit          field_reset(input logic [575:0] v);       return v[13];      endfunction
  function automatic bit          field_young(input logic [575:0] v);       return v[14];      endfunction
  function automatic bit          field_last(input logic [575:0] v);        return v[15];      endfunction
  function automatic int          field_phase(input logic [575:0] v);       return int'(v[19:16]); endfunction
  function automatic int          field_stall_delay(input logic [575:0] v); return int'(v[27:20]); endfunction
  function automatic int          field_stall_len(input logic [575:0] v);   return int'(v[43:28]); endfunction
  function automatic int          field_passes(input logic [575:0] v);      return int'(v[49:44]); endfunction
  function automatic int          field_rsp_index(input logic [575:0] v);   return int'(v[63:50]); endfunction
  function automatic int          field_rsp_mode(input logic [575:0] v);    return int'(v[65:64]); endfunction
  function automatic int          field_wait(input logic [575:0] v);        return int'(v[70:66]); endfunction
  function automatic bit          field_timed(input logic [575:0] v);       return v[71];      endfunction
  function automatic logic [14:0] field_desc(input logic [575:0] v);        return v[86:72];   endfunction
  function automatic logic [7:0]  field_tag(input logic [575:0] v);         return v[95:88];   endfunction
  function automatic logic [31:0] field_mask(input logic [575:0] v);        return v[127:96];  endfunction
  function automatic logic [415:0] field_addr(input logic [575:0] v);       return v[543:128]; endfunction
  function automatic logic [15:0] field_data_index(input logic [575:0] v);  return v[559:544]; endfunction
  function automatic int          field_reset_edges(input logic [575:0] v); return int'(v[563:560]); endfunction
  function automatic bit          field_dropped(input logic [575:0] v);     return v[564];     endfunction

  function automatic bit is_store(input logic [14:0] desc);
    return desc[14] == 1'b0 && desc[3:0] == 4'd1;
  endfunction

  function automatic bit is_config_read(input logic [14:0] desc);
    return desc[14] == 1'b1 && desc[3:0] == 4'd1;
  endfunction

  // ==========================================================================
  //  Response port policy
  // ==========================================================================

  function automatic bit ready_policy(input int next_edge);
    if (next_edge >= stall_from && next_edge < stall_to)
      return 1'b0;
    if (response_mode == 2) begin
      if (random_low_left > 0) begin
        random_low_left--;
        return 1'b0;
      end
      if ($urandom_range(99, 0) < 12) begin
        random_low_left = $urandom_range(5, 0);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  //  Reset of the bench's view of the pipeline
  // ==========================================================================

  task automatic flush_pipeline();
    inflight.delete();
    response_shown = 1'b0;
    previous_bound = -1000;
    multi_bound = -1000;
    multi_unresolved = 1'b0;
    stall_to = 0;
  endtask

  function automatic int outstanding_responses();
    int count;
    count = 0;
    foreach (inflight[i])
      if (inflight[i].responds != 0)
        count++;
    return count;
  endfunction

  // ==========================================================================
  //  Acceptance of the offered request
  // ==========================================================================

  task automatic accept(input int handshake_edge);
    logic [575:0] v;
    warp_t        warp;
    int           phase;
    v = request_vectors[offered_vector];

    // throughput phases
    phase = field_phase(v);
    if (phase != phase_now) begin
      if (phase_now != 0) begin
        phase_cycles[phase_now] += phase_last - phase_first + 1;
        phase_warps[phase_now]  += phase_accepted;
      end
      phase_now = phase;
      phase_first = handshake_edge;
      phase_accepted = 0;
    end
    phase_last = handshake_edge;
    phase_accepted++;

    // A short whole-row stream also moves the handshakes of the timed
    // streams behind it, so the whole-row streams are judged first.
    if (field_timed(v))
      row_streams_check();

    // handshake edge of a timed stream
    if (field_timed(v) && handshake_edge != first_offer_edge + field_wait(v))
      fail($sformatf("handshake %0d edges after the first offer, the room and replay rules give %0d",
                     handshake_edge - first_offer_edge, field_wait(v)));

    warp.edge_number    = handshake_edge;
    warp.passes         = field_passes(v);
    warp.responds       = int'(field_expect(v));
    warp.response_index = field_rsp_index(v);
    warp.vector         = offered_vector;
    warp.bound          = handshake_edge + 7 + warp.passes;
    if (previous_bound + warp.passes > warp.bound)
      warp.bound = previous_bound + warp.passes;
    previous_bound = warp.bound;
    inflight.push_back(warp);

    request_accepted = 1'b1;
    accepted_total++;
    last_progress_edge = handshake_edge;

    if (!field_reset(v) && field_stall_len(v) != 0) begin
      stall_from = handshake_edge + field_stall_delay(v);
      stall_to   = stall_from + field_stall_len(v);
    end
    if (field_rsp_mode(v) != 0)
      response_mode = field_rsp_mode(v);
    if (is_store(field_desc(v)))
      ready_high_since_store = 0;
  endtask

  // ==========================================================================
  //  Whole-row store streams
  // ==========================================================================

  function automatic bit row_stream(input int phase);
    return phase >= PHASE_ROW_STREAM_A && phase <= PHASE_ROW_STREAM_E;
  endfunction

  function automatic string row_stream_figure(input int phase);
    return $sformatf("whole-row store stream %c: %0d cycles for %0d stores (%0.1f bytes per cycle), req_ready low at %0d offers",
                     8'("A" + phase - PHASE_ROW_STREAM_A), phase_cycles[phase], phase_warps[phase],
                     128.0 * phase_warps[phase] / phase_cycles[phase], phase_waits[phase]);
  endfunction

  // every stream is shown before the first short one fails the run
  task automatic row_streams_check();
    for (int phase = PHASE_ROW_STREAM_A; phase <= PHASE_ROW_STREAM_E; phase++) begin
      if (phase_warps[phase] != 0 && !row_stream_shown[phase])
        $display("%s", row_stream_figure(phase));
      row_stream_shown[phase] = phase_warps[phase] != 0;
    end
    for (int phase = PHASE_ROW_STREAM_A; phase <= PHASE_ROW_STREAM_E; phase++)
      if (phase_cycles[phase] != phase_warps[phase] || phase_waits[phase] != 0)
        fail({row_stream_figure(phase), ", expected one store per cycle with req_ready high"});
  endtask

  // ==========================================================================
  //  One clock cycle
  // ==========================================================================

  // Inputs are driven at the falling edge and outputs are read a quarter
  // period later, so the transfers at the next rising edge are known before
  // it happens. The wait lets req_ready follow rst_n within the cycle.
  task automatic cycle();
    int next_edge;
    int phase;
    bit sampled_low;
    next_edge = edge_count + 1;

    // response ready
    if (ready_hold_low && release_edge >= 0 && next_edge > release_edge + ready_hold_after)
      ready_hold_low = 1'b0;
    rsp_ready = ready_hold_low ? 1'b0 : ready_policy(next_edge);
    if (!rsp_ready) begin
      last_low_ready_edge = next_edge;
    end else begin
      ready_high_since_store++;
      if (young_marker)
        old_store_margin++;
    end

    #(period_ns / 4.0);

    // A request of a full-rate stream must be taken at the first edge that
    // offers it, so req_ready is checked at every edge of the stream.
    if (full_rate_offer && req_valid && rst_n) begin
      if (req_ready !== 1'b1)
        fail($sformatf("req_ready low at edge %0d inside a stream that the write queue credits allow at full rate",
                       next_edge));
      full_rate_edges++;
    end

    // waits inside the whole-row store streams
    phase = (offered_vector >= 0) ? field_phase(request_vectors[offered_vector]) : 0;
    if (req_valid && rst_n && req_ready !== 1'b1 && row_stream(phase))
      phase_waits[phase]++;

    // transfers at the coming edge
    sampled_low = (rst_n == 1'b0);
    if (sampled_low) begin
      if (req_valid && req_ready === 1'b1)
        fail($sformatf("request transfers at edge %0d, low edge %0d of the reset", next_edge, low_edges + 1));
      if (req_ready !== 1'b0)
        fail($sformatf("req_ready %b in a cycle with rst_n low", req_ready));
      if (low_edges == 0) begin
        if (young_marker && old_store_margin <= 100)
          fail($sformatf("reset case too short: old stores only %0d unfrozen cycles before reset",
                         old_store_margin));
        young_marker = 1'b0;
        if (ready_hold_low && !response_shown)
          fail("reset case: no response was waiting when reset arrived");
        if (reset_seen)
          resets_done++;
        flush_pipeline();
        low_ready_cycles = 0;
        last_stall_count = '0;
      end
      low_edges++;
    end else begin
      if (low_edges != 0) begin
        release_edge = next_edge;
        low_edges = 0;
      end
      if (reset_seen) begin
        if (rsp_valid === 1'b1 && rsp_ready) begin
          if (!response_shown)
            fail("response taken that the bench had not seen");
          response_shown = 1'b0;
          responses_total++;
          last_progress_edge = next_edge;
        end
        if (req_valid && req_ready === 1'b1) begin
          if (next_edge <= release_edge + 1)
            fail("request accepted in the cycle after reset release");
          accept(next_edge);
        end
      end
    end

    @(negedge clk);
    edge_count = next_edge;
    edge_sampled_low = sampled_low;
    if (sampled_low)
      reset_seen = 1'b1;
    observe();

    // watchdog
    if (edge_count > MAX_EDGES)
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_EDGES));
    if ((req_valid || outstanding_responses() != 0 || response_shown)
        && edge_count - last_progress_edge > STUCK_EDGES)
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d requests outstanding, req_ready %b, rsp_valid %b)",
                     STUCK_EDGES, outstanding_responses(), req_ready, rsp_valid));
  endtask

  // ==========================================================================
  //  Output checks at every falling edge
  // ==========================================================================

  task automatic observe();
    if (!reset_seen)
      return;

    if (edge_sampled_low || edge_count == release_edge) begin
      if (req_ready !== 1'b0)
        fail("req_ready not low during reset or at the first edge after release");
      if (rsp_valid !== 1'b0)
        fail("rsp_valid not low during reset");
      return;
    end

    // The queues and the skid are empty after reset. Nothing but a late
    // ready term can hold req_ready low after the second high rst_n edge.
    if (edge_count == release_edge + 1 && req_ready !== 1'b1)
      fail($sformatf("req_ready %b after the second edge after release, expected high", req_ready));

    if (req_ready !== 1'b0 && req_ready !== 1'b1)
      fail("req_ready unknown");
    if (req_ready === 1'b0)
      low_ready_cycles++;
    if (response_shown) begin
      if (rsp_valid !== 1'b1)
        fail("rsp_valid fell before the response was taken");
      if (rsp_data !== shown_data || rsp_mask !== shown_mask || rsp_tag !== shown_tag)
        fail("response outputs changed while rsp_valid was high and rsp_ready low");
    end else if (rsp_valid === 1'b1) begin
      arrival();
    end else if (rsp_valid !== 1'b0) begin
      fail("rsp_valid unknown");
    end
  endtask

  // ==========================================================================
  //  Response arrival: data, mask, tag and latency
  // ==========================================================================

  task automatic arrival();
    warp_t          warp;
    logic [1079:0]  expected;
    logic [1079:0]  alternative;
    logic [1023:0]  expected_data;
    logic [1023:0]  alternative_data;
    int             flags;
    int             exact_edge;
    bit             exact;
    logic [31:0]    got;
    logic [31:0]    want;
    logic [31:0]    other;

    // stores and other silent requests ahead of the response
    while (inflight.size() != 0 && inflight[0].responds == 0) begin
      warp = inflight.pop_front();
      if (warp.passes > 1)
        multi_unresolved = 1'b1;
    end
    if (inflight.size() == 0)
      fail("response with no request outstanding");
    warp = inflight.pop_front();

    expected = response_vectors[warp.response_index];
    flags = int'(expected[15:0]);
    expected_data = expected[1079:56];
    alternative = response_vectors[warp.response_index + 1];
    alternative_data = alternative[1079:56];

    if (rsp_tag !== expected[23:16])
      fail($sformatf("vector %0d: rsp_tag %02h, expected %02h", warp.vector, rsp_tag, expected[23:16]));
    if (rsp_mask !== expected[55:24])
      fail($sformatf("vector %0d: rsp_mask %08h, expected %08h", warp.vector, rsp_mask, expected[55:24]));
    for (int lane = 0; lane < 32; lane++) begin
      got   = rsp_data[32*lane +: 32];
      want  = expected_data[32*lane +: 32];
      other = alternative_data[32*lane +: 32];
      if (lane == 3 && (flags & LANE3_ANY) != 0)
        continue;
      if (lane == 3 && (flags & LANE3_NONZERO) != 0) begin
        if (got == 32'd0)
          fail($sformatf("vector %0d: write queue stall counter is zero", warp.vector));
        continue;
      end
      if ((flags & EITHER) != 0) begin
        if (got !== want && got !== other)
          fail($sformatf("vector %0d lane %0d: %08h, expected %08h or %08h",
                         warp.vector, lane, got, want, other));
      end else if (got !== want) begin
        fail($sformatf("vector %0d lane %0d: %08h, expected %08h", warp.vector, lane, got, want));
      end
    end

    // The stall counter counts only cycles with req_ready low, so it cannot
    // exceed the bench's count of such cycles since the last reset.
    if (is_config_read(field_desc(request_vectors[warp.vector]))) begin
      got = rsp_data[32*3 +: 32];
      if (got > low_ready_cycles)
        fail($sformatf("vector %0d: write queue stall counter %0d, but req_ready was low in only %0d cycles since reset",
                       warp.vector, got, low_ready_cycles));
      if (got < last_stall_count)
        fail($sformatf("vector %0d: write queue stall counter fell from %0d to %0d without a reset",
                       warp.vector, last_stall_count, got));
      last_stall_count = got;
    end

    if ((flags & REPEAT) != 0) begin
      if (!recorded_valid)
        fail("repeat check without a recorded response");
      if (rsp_data !== recorded_data)
        fail($sformatf("vector %0d: data changed since the read right after reset (a lost store reappeared)",
                       warp.vector));
    end
    if ((flags & RECORD) != 0) begin
      recorded_data = rsp_data;
      recorded_valid = 1'b1;
    end

    // latency
    if (edge_count < warp.bound)
      fail($sformatf("vector %0d: response %0d edges after its handshake, the pass counts allow no fewer than %0d",
                     warp.vector, edge_count - warp.edge_number, warp.bound - warp.edge_number));
    exact = !multi_unresolved && multi_bound + 1 < warp.edge_number
            && last_low_ready_edge < warp.edge_number - 1;
    exact_edge = warp.edge_number + 7 + warp.passes;
    if (exact) begin
      exact_checks++;
      if (warp.passes > 1)
        exact_multi_checks++;
      if (edge_count != exact_edge)
        fail($sformatf("vector %0d (%0d passes): response %0d edges after its handshake, expected exactly %0d",
                       warp.vector, warp.passes, edge_count - warp.edge_number, 7 + warp.passes));
    end
    if (multi_unresolved) begin
      if (edge_count - 6 - warp.passes > multi_bound)
        multi_bound = edge_count - 6 - warp.passes;
      multi_unresolved = 1'b0;
    end
    if (warp.passes > 1 && edge_count - 6 > multi_bound)
      multi_bound = edge_count - 6;

    response_shown = 1'b1;
    shown_data = rsp_data;
    shown_mask = rsp_mask;
    shown_tag = rsp_tag;
  endtask

  // ==========================================================================
  //  Driver
  // ==========================================================================

  task automatic drive_idle();
    req_valid = 1'b0;
    for (int i = 0; i < 32; i++)
      req_data[32*i +: 32] = $urandom;
    for (int i = 0; i < 13; i++)
      req_addr[32*i +: 32] = $urandom;
    req_mask = $urandom;
    req_desc = 15'($urandom);
    req_tag = 8'($urandom);
  endtask

  task automatic drive_vector(input int index);
    logic [575:0] v;
    logic [15:0]  data_index;
    v = request_vectors[index];
    data_index = field_data_index(v);
    req_valid = 1'b1;
    req_desc = field_desc(v);
    req_tag = field_tag(v);
    req_mask = field_mask(v);
    req_addr = field_addr(v);
    req_data = (data_index == NO_DATA) ? '0 : data_vectors[data_index];
    offered_vector = index;
  endtask

  function automatic int random_gap();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 65) return 0;
    if (pick < 85) return $urandom_range(2, 1);
    if (pick < 95) return $urandom_range(6, 3);
    return $urandom_range(20, 7);
  endfunction

  task automatic send(input int index);
    logic [575:0] v;
    int           gap;
    v = request_vectors[index];
    gap = (field_gap(v) == GAP_RANDOM) ? random_gap() : int'(field_gap(v));

    drive_idle();
    repeat (gap)
      cycle();

    if (field_young(v)) begin
      young_marker = 1'b1;
      old_store_margin = ready_high_since_store;
    end

    drive_vector(index);
    first_offer_edge = edge_count + 1;
    full_rate_offer = field_gap(v) == 12'd0 && !field_reset(v)
                      && (field_phase(v) == PHASE_STREAM || field_phase(v) == PHASE_FULL_RATE);
    if (field_reset(v)) begin
      // A dropped request tests nothing unless req_ready was high when
      // rst_n fell on it.
      if (field_dropped(v) && req_ready !== 1'b1)
        fail("reset under a request: req_ready not high in the cycle before rst_n fell");

      // request held valid through reset, response port as the vector says
      ready_hold_low = (field_stall_len(v) != 0);
      ready_hold_after = field_stall_len(v);
      release_edge = -100;
      rst_n = 1'b0;
      repeat (field_reset_edges(v) != 0 ? field_reset_edges(v) : RESET_EDGES)
        cycle();
      rst_n = 1'b1;
    end

    // withdrawn in the release cycle
    if (field_dropped(v)) begin
      full_rate_offer = 1'b0;
      drive_idle();
      return;
    end

    request_accepted = 1'b0;
    while (!request_accepted)
      cycle();
    full_rate_offer = 1'b0;
    drive_idle();
  endtask

  // ==========================================================================
  //  Main
  // ==========================================================================

  initial begin
    string prefix;
    logic [575:0] last_vector;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    prefix = {"tests/cases/", test_name};
    for (int i = 0; i < MAX_REQUESTS; i++)
      request_vectors[i] = '0;
    $readmemh({prefix, ".req.hex"}, request_vectors);
    $readmemh({prefix, ".data.hex"}, data_vectors);
    $readmemh({prefix, ".rsp.hex"}, response_vectors);

    vector_count = -1;
    for (int i = 0; i < MAX_REQUESTS; i++)
      if (vector_count < 0 && field_last(request_vectors[i]))
        vector_count = i;
    if (vector_count <= 0)
      fail({"no vectors or no end record in ", prefix, ".req.hex"});
    last_vector = request_vectors[vector_count];
    if (field_rsp_index(last_vector) != vector_count)
      fail({"request count in the end record of ", prefix, ".req.hex does not match"});
    repeat_count = int'(field_gap(last_vector));
    if (repeat_count < 1)
      fail("repeat count below 1");
    $display("test %s: %0d requests, replayed %0d times, seed %0d, period %0.3f ns",
             test_name, vector_count, repeat_count, seed, period_ns);

    for (int i = 0; i < 16; i++) begin
      phase_cycles[i] = 0;
      phase_warps[i] = 0;
      phase_waits[i] = 0;
      row_stream_shown[i] = 1'b0;
    end

    // reset at the start of the run
    drive_idle();
    rst_n = 1'b0;
    rsp_ready = 1'b1;
    @(negedge clk);
    repeat (5)
      cycle();
    rst_n = 1'b1;
    repeat (4)
      cycle();
    last_progress_edge = edge_count;

    for (iteration = 0; iteration < repeat_count; iteration++)
      for (int index = 0; index < vector_count; index++)
        send(index);

    // drain, then a quiet period in which nothing may arrive
    while (outstanding_responses() != 0 || response_shown)
      cycle();
    stall_to = 0;
    response_mode = 1;
    repeat (64)
      cycle();
    if (outstanding_responses() != 0)
      fail("requests without their responses at the end of the run");

    if (phase_now != 0) begin
      phase_cycles[phase_now] += phase_last - phase_first + 1;
      phase_warps[phase_now]  += phase_accepted;
    end
    report();
    $display("BENCH PASS");
    $finish;
  end

  // ==========================================================================
  //  Figures
  // ==========================================================================

  task automatic report();
    real value;
    $display("test %s: %0d requests accepted, %0d responses, %0d latencies checked exactly (%0d of several passes), %0d resets in traffic",
             test_name, accepted_total, responses_total, exact_checks, exact_multi_checks, resets_done);
    $display("FIGURE cycles %0d", edge_count);
    if (full_rate_edges != 0)
      $display("req_ready high at all %0d edges of the full-rate streams", full_rate_edges);

    if (phase_warps[1] != 0) begin
      value = 128.0 * phase_warps[1] / phase_cycles[1];
      $display("FIGURE stream_bytes_per_cycle %0.3f", value);
      if (phase_cycles[1] != phase_warps[1])
        fail($sformatf("stream phase took %0d cycles for %0d warps", phase_cycles[1], phase_warps[1]));
    end
    if (phase_warps[2] != 0) begin
      value = 1.0 * phase_cycles[2] / phase_warps[2];
      $display("FIGURE scan_cycles_per_warp %0.3f", value);
      if (value > 2.0)
        fail($sformatf("scan phase: %0.3f cycles per warp", value));
    end
    if (phase_warps[3] != 0 && phase_warps[4] != 0) begin
      value = 1.0 * phase_cycles[4] / phase_warps[4];
      $display("partial store stream to one bank: %0.3f cycles per store (first half %0.3f)",
               value, 1.0 * phase_cycles[3] / phase_warps[3]);
      if (value > 2.0)
        fail($sformatf("partial store stream: %0.3f cycles per store", value));
    end

    row_streams_check();
  endtask

endmodule
