// Scheduler top-level testbench

`timescale 1ns / 1ps

module ecs_tb;

  import ecs_macro_fault_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MBIST_SELECT = 12'h00C;
  localparam logic [11:0] ADDR_RESULT_LO = 12'h010;
  localparam logic [11:0] ADDR_RESULT_HI = 12'h014;
  localparam logic [11:0] ADDR_OCC_LO = 12'h020;
  localparam logic [11:0] ADDR_OCC_HI = 12'h024;
  localparam logic [11:0] ADDR_MARK = 12'h028;
  localparam logic [11:0] ADDR_ENABLE_LO = 12'h030;
  localparam logic [11:0] ADDR_ENABLE_HI = 12'h034;
  localparam logic [11:0] ADDR_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h0EC5_0110;

  // Bounds taken from the specification
  localparam longint CLEAR_WINDOW = 4;
  localparam longint LATENCY_BOUND = 8;
  localparam real CREDIT_LIMIT = 4.02;
  localparam int WINDOW_CYCLES = 4000;

  // A grant at edge G has its win act at G + 1, so the next credit for that ingress and destination is
  // picked at G + 2 at the earliest, inserted in a phase-0 cycle from G + 4 and read a slot later, and no
  // second grant comes before G + 11.
  localparam longint CREDIT_LOOP = 11;

  // Lone credit loop at two lookup ports. A credit read in phase-0 cycle r wins at edge r + 6, so its ingress
  // picks again in its first pick cycle (k mod 4 = i div 2) from r + 7, looks up in the next cycle and inserts
  // in the first phase-0 cycle after that, v slots ahead. For every i div 2 this puts the next read at
  // r + 2v + 12 for an even interval v and r + 2v + 10 for an odd one.
  localparam int PICK_PERIOD = 4;

  function automatic longint lone_credit_period(input int interval);
    return 2 * longint'(interval) + (interval % 2 == 0 ? 12 : 10);
  endfunction

  // A lone credit that wins its first offer is granted five edges after its slot read. A lone credit is its
  // arbiter's head, so a losing offer of it is offered again at the edge at which its loss acts, four edges
  // after it was loaded.
  localparam longint READ_TO_GRANT = 5;
  localparam longint OFFER_PERIOD = 4;
  localparam longint FAIRNESS_OFFERS = 8;

  // An ingress that stays backlogged to an enabled destination is granted within INGRESS_BOUND edges of its
  // credit's slot read (specification, Destination arbiter, the bound per ingress): at most seven other
  // heads before it, each left by the pointer within 37 edges of becoming head, then its own grant within 36.
  localparam longint INGRESS_BOUND = 296;

  // An enable write acts at core edge W. Its acknowledge crosses two pclk flops and the bridge's answer
  // register, so apb_pready rises 20 to 30 ns after W, and the first clk edge that sees it, P, lies 18 to 26
  // edges after W. An offer captured at W is granted at W + 2, so no grant follows P of a clearing write.
  // After a setting write, a partition that holds a credit loads an offer by W + 4 and then at least every
  // fifth edge (Interface, Enable timing), and wins within eight offers, so its grant leaves by W + 42, which
  // is P + 24 at the latest.
  localparam longint ANSWER_MIN = 18;
  localparam longint ANSWER_MAX = 26;
  localparam longint ENABLE_BOUND = 24;

  // A destination is held disabled this long before its held credits are counted on: a lap at interval 127
  // with the picker, lookup and insert in front of it.
  localparam int HOLD_CYCLES = 300;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] ing_valid = '0;
  logic [63:0] ing_set = '0;
  logic [383:0] ing_dest = '0;
  logic [63:0] ing_ready;
  logic fb_valid = 1'b0;
  logic [5:0] fb_port = '0;
  logic [7:0] fb_occupancy = '0;
  logic fb_mark = 1'b0;
  logic [63:0] grant_valid;
  logic [383:0] grant_ingress;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [85:0] scan_in = '0;
  logic [85:0] scan_out;

  // Outputs of the reference model
  logic [63:0] expected_ready;
  logic [63:0] expected_grant_valid;
  logic [383:0] expected_grant_ingress;
  logic expected_pready;

  ecs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_set       (ing_set),
    .ing_dest      (ing_dest),
    .ing_ready     (ing_ready),
    .fb_valid      (fb_valid),
    .fb_port       (fb_port),
    .fb_occupancy  (fb_occupancy),
    .fb_mark       (fb_mark),
    .grant_valid   (grant_valid),
    .grant_ingress (grant_ingress),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ecs_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_set       (ing_set),
    .ing_dest      (ing_dest),
    .fb_valid      (fb_valid),
    .fb_port       (fb_port),
    .fb_occupancy  (fb_occupancy),
    .fb_mark       (fb_mark),
    .mbist_mode    (mbist_mode),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .ing_ready     (expected_ready),
    .grant_valid   (expected_grant_valid),
    .grant_ingress (expected_grant_ingress),
    .apb_pready    (expected_pready)
  );

  // Loops over the 64 ingresses or destinations take this variable as their bound, which keeps Verilator from
  // unrolling them; unrolled, the C++ build takes many minutes.
  int ports = 64;

  // Run state
  string test_name = "";
  int unsigned seed = 0;
  int errors = 0;
  int checks = 0;
  real clk_period_ns = 1.176;
  longint cycle = 0;
  bit compare_on = 1'b0;
  int power_on_pclk_edges = 0;
  longint compared_cycles = 0;
  longint mismatch_cycles = 0;
  event sampled;

  // Report one check
  function automatic void check(input bit condition, input string what);
    checks++;
    if (condition) begin
      $display("[%0d] CHECK ok: %s", cycle, what);
    end else begin
      errors++;
      $display("[%0d] CHECK FAILED: %s", cycle, what);
    end
  endfunction

  // Report a failure found by a continuous check
  function automatic void failure(input string what);
    errors++;
    if (errors <= 40) $display("[%0d] FAILED: %s", cycle, what);
  endfunction

  function automatic void progress(input string what);
    $display("[%0d] %s: %s", cycle, test_name, what);
  endfunction

  // Generate the core clock at the period of the plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.176;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Generate pclk at 10 ns, offset so that its edges drift against clk
  initial begin
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // Stop a run that hangs
  initial begin
    #60000;
    $display("BENCH FAIL watchdog at %0t in test %s", $realtime, test_name);
    $finish;
  end

  // --------------------------------------------------------------------
  // Ingress update driver
  // --------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 256;

  // Entry: bit 7 probe (offered only while ing_ready is 0), bit 6 set, bits 5:0 destination
  logic [7:0] update_queue [64][QUEUE_DEPTH];
  int queue_head [64];
  int queue_tail [64];
  bit urgent_valid [64];
  logic [5:0] urgent_dest [64];
  bit presented_queue [64];
  bit presented_urgent [64];
  bit single_packet [64][64];

  initial begin
    for (int g = 0; g < ports; g++) begin
      queue_head[g] = 0;
      queue_tail[g] = 0;
      urgent_valid[g] = 1'b0;
      urgent_dest[g] = '0;
      presented_queue[g] = 1'b0;
      presented_urgent[g] = 1'b0;
      for (int d = 0; d < ports; d++) single_packet[g][d] = 1'b0;
    end
  end

  function automatic int queue_count(input int g);
    return queue_tail[g] - queue_head[g];
  endfunction

  function automatic void push_entry(input int g, input logic [7:0] entry);
    if (queue_count(g) >= QUEUE_DEPTH) begin
      failure($sformatf("update queue of ingress %0d overflowed", g));
      return;
    end
    update_queue[g][queue_tail[g] % QUEUE_DEPTH] = entry;
    queue_tail[g]++;
  endfunction

  function automatic void push_update(input int g, input int d, input bit set);
    push_entry(g, {1'b0, set, 6'(d)});
  endfunction

  function automatic void push_probe(input int g, input int d, input bit set);
    push_entry(g, {1'b1, set, 6'(d)});
  endfunction

  function automatic bit queues_empty();
    for (int g = 0; g < ports; g++) begin
      if (queue_count(g) != 0 || urgent_valid[g]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Present the next update of every ingress between rising edges
  always @(negedge clk) begin
    // arm the clear of a single-packet flow on its grant
    for (int d = 0; d < ports; d++) begin
      if (grant_valid[d] === 1'b1) begin
        int g;
        g = int'(grant_ingress[6*d +: 6]);
        if (single_packet[g][d]) begin
          urgent_valid[g] = 1'b1;
          urgent_dest[g] = 6'(d);
          single_packet[g][d] = 1'b0;
        end
      end
    end

    for (int g = 0; g < ports; g++) begin
      logic [7:0] entry;
      presented_queue[g] = 1'b0;
      presented_urgent[g] = 1'b0;

      // withdraw probes once the ingress is ready
      while (queue_count(g) > 0 && update_queue[g][queue_head[g] % QUEUE_DEPTH][7] && ing_ready[g] === 1'b1) begin
        queue_head[g]++;
      end

      if (urgent_valid[g]) begin
        ing_valid[g] = 1'b1;
        ing_set[g] = 1'b0;
        ing_dest[6*g +: 6] = urgent_dest[g];
        presented_urgent[g] = 1'b1;
      end else if (queue_count(g) > 0) begin
        entry = update_queue[g][queue_head[g] % QUEUE_DEPTH];
        ing_valid[g] = 1'b1;
        ing_set[g] = entry[6];
        ing_dest[6*g +: 6] = entry[5:0];
        presented_queue[g] = 1'b1;
      end else begin
        ing_valid[g] = 1'b0;
        ing_set[g] = 1'($urandom);
        ing_dest[6*g +: 6] = 6'($urandom);
      end
    end
  end

  // Drop every queued update, as the queue managers do at a core reset
  function automatic void flush_update_queues();
    for (int g = 0; g < ports; g++) begin
      queue_head[g] = queue_tail[g];
      urgent_valid[g] = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------
  // Feedback driver
  // --------------------------------------------------------------------

  logic [14:0] feedback_queue [1024];
  int feedback_head = 0;
  int feedback_tail = 0;
  bit feedback_sweep = 1'b0;
  int feedback_sweep_port = 0;
  int feedback_random_percent = 0;
  int feedback_records = 0;

  function automatic void push_record(input int port, input logic [7:0] occupancy, input bit mark);
    feedback_queue[feedback_tail % 1024] = {mark, occupancy, 6'(port)};
    feedback_tail++;
  endfunction

  always @(negedge clk) begin
    if (feedback_tail != feedback_head) begin
      {fb_mark, fb_occupancy, fb_port} = feedback_queue[feedback_head % 1024];
      fb_valid = 1'b1;
      feedback_head++;
    end else if (feedback_sweep) begin
      fb_valid = 1'b1;
      fb_port = 6'(feedback_sweep_port);
      fb_occupancy = 8'($urandom);
      fb_mark = 1'($urandom);
      feedback_sweep_port = (feedback_sweep_port + 1) % 32;
    end else if (feedback_random_percent > 0 && $urandom_range(99) < feedback_random_percent) begin
      fb_valid = 1'b1;
      fb_port = watch_on ? 6'(8 + $urandom_range(55)) : 6'($urandom);
      fb_occupancy = 8'($urandom);
      fb_mark = 1'($urandom);
    end else begin
      fb_valid = 1'b0;
      fb_port = 6'($urandom);
      fb_occupancy = 8'($urandom);
      fb_mark = 1'($urandom);
    end
    if (fb_valid) feedback_records++;
  end

  // --------------------------------------------------------------------
  // Monitor: model comparison and credit scoreboard
  // --------------------------------------------------------------------

  bit backlog_seen [64][64];
  bit set_seen [64][64];
  longint clear_edge [64][64];
  int grants_after_clear [64][64];
  longint last_grant [64][64];
  int grant_total [64][64];
  int ingress_grants [64];
  longint grants_checked = 0;
  longint updates_accepted = 0;
  bit reset_at_previous_edge = 1'b1;
  // A copy of the core reset synchronizer: rst_n is asserted and released through two clk flops
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  bit latency_check_on = 1'b0;
  bit ingress_bound_on = 1'b0;
  longint ingress_bound_checked = 0;
  longint ingress_bound_worst = 0;
  longint latency_checked = 0;
  longint latency_worst = 0;
  bit mbist_checks_on = 1'b0;
  longint mbist_cycles_checked = 0;
  longint mbist_cycles_failed = 0;
  int mismatch_prints = 0;

  initial begin
    for (int g = 0; g < ports; g++) begin
      ingress_grants[g] = 0;
      for (int d = 0; d < ports; d++) begin
        backlog_seen[g][d] = 1'b0;
        set_seen[g][d] = 1'b0;
        clear_edge[g][d] = -1;
        grants_after_clear[g][d] = 0;
        last_grant[g][d] = -1000;
        grant_total[g][d] = 0;
      end
    end
  end

  // Compare the outputs with the model's
  function automatic void compare_outputs();
    bit mismatch;
    mismatch = 1'b0;
    compared_cycles++;
    if (ing_ready !== expected_ready) begin
      mismatch = 1'b1;
      if (mismatch_prints < 20) begin
        $display("[%0d] MISMATCH ing_ready: expected %h seen %h", cycle - 1, expected_ready, ing_ready);
        mismatch_prints++;
      end
    end
    if (grant_valid !== expected_grant_valid || grant_ingress !== expected_grant_ingress) begin
      mismatch = 1'b1;
      for (int d = 0; d < ports; d++) begin
        if ((grant_valid[d] !== expected_grant_valid[d] || grant_ingress[6*d +: 6] !== expected_grant_ingress[6*d +: 6])
            && mismatch_prints < 20) begin
          $display("[%0d] MISMATCH grant of destination %0d: expected valid %b ingress %0d, seen valid %b ingress %0d",
                   cycle - 1, d, expected_grant_valid[d], expected_grant_ingress[6*d +: 6], grant_valid[d],
                   grant_ingress[6*d +: 6]);
          mismatch_prints++;
        end
      end
    end
    if (mismatch) begin
      mismatch_cycles++;
      errors++;
    end
  endfunction

  // Clear the scoreboard at a core reset
  function automatic void reset_scoreboard();
    bar_all_destinations();
    held_g.delete();
    held_d.delete();
    held_deadline.delete();
    held_total.delete();
    for (int g = 0; g < ports; g++) begin
      urgent_valid[g] = 1'b0;
      for (int d = 0; d < ports; d++) begin
        backlog_seen[g][d] = 1'b0;
        set_seen[g][d] = 1'b0;
        clear_edge[g][d] = -1;
        grants_after_clear[g][d] = 0;
        single_packet[g][d] = 1'b0;
      end
    end
  endfunction

  // Check every grant against the credits that can exist
  function automatic void observe_grants();
    longint grant_edge;
    grant_edge = cycle - 1;
    for (int d = 0; d < ports; d++) begin
      if (grant_valid[d] === 1'b1) begin
        int g;
        g = int'(grant_ingress[6*d +: 6]);
        grants_checked++;
        if (reset_at_previous_edge) begin
          failure($sformatf("grant for destination %0d to ingress %0d at edge %0d while the core reset was asserted", d, g,
                            grant_edge));
        end
        assert (!grant_barred[d] || grant_edge < barred_from[d])
          else failure($sformatf("grant for destination %0d to ingress %0d at edge %0d, with the destination disabled since edge %0d",
                                 d, g, grant_edge, barred_from[d]));
        if (!set_seen[g][d]) begin
          failure($sformatf("grant for destination %0d to ingress %0d at edge %0d with no set accepted since reset", d, g,
                            grant_edge));
        end else if (!backlog_seen[g][d]) begin
          if (grant_edge > clear_edge[g][d] + CLEAR_WINDOW) begin
            failure($sformatf("grant for destination %0d to ingress %0d at edge %0d, after the window of its clear at %0d",
                              d, g, grant_edge, clear_edge[g][d]));
          end
          if (grants_after_clear[g][d] != 0) begin
            failure($sformatf("second grant for destination %0d to ingress %0d after its clear at %0d", d, g,
                              clear_edge[g][d]));
          end
          grants_after_clear[g][d]++;
        end
        if (grant_edge - last_grant[g][d] < CREDIT_LOOP) begin
          failure($sformatf("grant for destination %0d to ingress %0d at edge %0d only %0d edges after its last (one credit granted twice)",
                            d, g, grant_edge, grant_edge - last_grant[g][d]));
        end
        if (ingress_bound_on) begin
          longint read_cycle;
          read_cycle = model.slot_read_cycle(g, d);
          ingress_bound_checked++;
          if (grant_edge - read_cycle > ingress_bound_worst) ingress_bound_worst = grant_edge - read_cycle;
          if (read_cycle < 0 || grant_edge - read_cycle > INGRESS_BOUND || grant_edge <= read_cycle) begin
            failure($sformatf("grant for destination %0d to ingress %0d at edge %0d, slot read at %0d, beyond the ingress bound of %0d",
                              d, g, grant_edge, read_cycle, INGRESS_BOUND));
          end
        end
        if (latency_check_on) begin
          longint read_cycle;
          read_cycle = model.slot_read_cycle(g, d);
          latency_checked++;
          if (grant_edge - read_cycle > latency_worst) latency_worst = grant_edge - read_cycle;
          if (read_cycle < 0 || grant_edge - read_cycle > LATENCY_BOUND || grant_edge <= read_cycle) begin
            failure($sformatf("grant for destination %0d to ingress %0d at edge %0d, slot read at %0d, beyond the bound of %0d",
                              d, g, grant_edge, read_cycle, LATENCY_BOUND));
          end
        end
        last_grant[g][d] = grant_edge;
        grant_total[g][d]++;
        ingress_grants[g]++;
      end else if (grant_ingress[6*d +: 6] !== 6'd0) begin
        failure($sformatf("grant_ingress of destination %0d is %0d while grant_valid is 0", d, grant_ingress[6*d +: 6]));
      end
    end
    if (mbist_checks_on) begin
      mbist_cycles_checked++;
      if (grant_valid !== '0 || ing_ready !== '0) begin
        mbist_cycles_failed++;
        failure($sformatf("MBIST mode: grant_valid %h ing_ready %h, both must be 0", grant_valid, ing_ready));
      end
    end
  endfunction

  // Record the updates accepted at this edge
  function automatic void observe_updates();
    for (int g = 0; g < ports; g++) begin
      if (ing_valid[g] === 1'b1 && ing_ready[g] === 1'b1) begin
        int d;
        d = int'(ing_dest[6*g +: 6]);
        if (presented_urgent[g]) begin
          urgent_valid[g] = 1'b0;
        end else if (presented_queue[g] && queue_count(g) > 0) begin
          if (update_queue[g][queue_head[g] % QUEUE_DEPTH][7]) begin
            failure($sformatf("probe update of ingress %0d accepted although it was offered with ing_ready 0", g));
          end
          queue_head[g]++;
        end
        if (rst_n === 1'b1) begin
          updates_accepted++;
          if (ing_set[g]) begin
            backlog_seen[g][d] = 1'b1;
            set_seen[g][d] = 1'b1;
          end else if (backlog_seen[g][d]) begin
            backlog_seen[g][d] = 1'b0;
            clear_edge[g][d] = cycle;
            grants_after_clear[g][d] = 0;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------
  // Destination enables: the bounds from apb_pready
  // --------------------------------------------------------------------

  // A barred destination may not be granted from its edge on. A core reset bars every destination, the P edge
  // of a clearing write bars its bits, and the start of a setting write lifts the bar.
  bit [63:0] grant_barred = '1;
  longint barred_from [64];
  bit enable_access_open = 1'b0;
  bit enable_access_answered = 1'b0;
  int enable_access_word = 0;
  logic [31:0] enable_access_data = '0;
  bit [31:0] barred_before = '0;
  longint barred_from_before [32];
  longint enable_answer_edge = -1;
  longint enable_answer_write = -1;
  bit enable_answer_error = 1'b0;
  int enable_answers = 0;
  int answer_offsets [ANSWER_MAX + 1];
  realtime pready_rise_time = 0.0;
  int pready_phases [4];

  // Pairs that hold a credit and must be granted by P + ENABLE_BOUND of the write that sets their bit. The
  // grant usually comes before P, which the bars allow only once the setting write is on the bus.
  int held_g [$];
  int held_d [$];
  longint held_deadline [$];
  int held_total [$];
  int held_met = 0;
  longint held_granted_at = -1;
  longint held_latest = -1000;
  longint held_early_latest = -1;

  initial begin
    for (int d = 0; d < ports; d++) barred_from[d] = 0;
    for (int k = 0; k <= ANSWER_MAX; k++) answer_offsets[k] = 0;
    for (int k = 0; k < 4; k++) pready_phases[k] = 0;
  end

  always @(posedge apb_pready) pready_rise_time = $realtime;

  function automatic void bar_all_destinations();
    for (int d = 0; d < ports; d++) begin
      // a write that is still open may yet set its bits
      if (enable_access_open && enable_access_word == d / 32 && enable_access_data[d % 32]) continue;
      if (!grant_barred[d]) begin
        grant_barred[d] = 1'b1;
        barred_from[d] = cycle;
      end
    end
  endfunction

  function automatic void expect_held_grant(input int g, input int d);
    held_g.push_back(g);
    held_d.push_back(d);
    held_deadline.push_back(-1);
    held_total.push_back(grant_total[g][d]);
  endfunction

  // Follow enable writes at the APB port, after the grants of this edge are checked
  function automatic void observe_enable_writes();
    bit enable_address;
    enable_address = apb_paddr == ADDR_ENABLE_LO || apb_paddr == ADDR_ENABLE_HI;

    // lift the bars of a setting write as soon as it is on the bus
    if (!enable_access_open && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && enable_address) begin
      enable_access_open = 1'b1;
      enable_access_answered = 1'b0;
      enable_access_word = apb_paddr == ADDR_ENABLE_HI ? 1 : 0;
      enable_access_data = apb_pwdata;
      for (int b = 0; b < 32; b++) begin
        barred_before[b] = grant_barred[32 * enable_access_word + b];
        barred_from_before[b] = barred_from[32 * enable_access_word + b];
        if (enable_access_data[b]) grant_barred[32 * enable_access_word + b] = 1'b0;
      end
    end

    if (enable_access_open && !enable_access_answered && apb_pready === 1'b1) begin
      enable_access_answered = 1'b1;
      enable_answer_edge = cycle;
      enable_answer_error = apb_pslverr === 1'b1;
      if (enable_answer_error) begin
        for (int b = 0; b < 32; b++) begin
          grant_barred[32 * enable_access_word + b] = barred_before[b];
          barred_from[32 * enable_access_word + b] = barred_from_before[b];
        end
      end else begin
        longint offset;
        enable_answer_write = model.enable_write_cycle();
        offset = cycle - enable_answer_write;
        enable_answers++;
        assert (offset >= ANSWER_MIN && offset <= ANSWER_MAX)
          else failure($sformatf("enable write acted at edge %0d and apb_pready was first seen at %0d, outside %0d to %0d edges",
                                 enable_answer_write, cycle, ANSWER_MIN, ANSWER_MAX));
        if (offset >= 0 && offset <= ANSWER_MAX) answer_offsets[offset]++;
        pready_phases[int'(4.0 * ($realtime - pready_rise_time) / clk_period_ns) % 4]++;
        for (int b = 0; b < 32; b++) begin
          int d;
          d = 32 * enable_access_word + b;
          if (!enable_access_data[b] && !grant_barred[d]) begin
            grant_barred[d] = 1'b1;
            barred_from[d] = cycle;
          end
        end
        for (int k = 0; k < held_g.size(); k++) begin
          if (held_deadline[k] < 0 && held_d[k] / 32 == enable_access_word && enable_access_data[held_d[k] % 32]) begin
            held_deadline[k] = cycle + ENABLE_BOUND;
          end
        end

        // held credits granted before this P count against it
        if (held_early_latest >= 0 && held_early_latest - cycle > held_latest) held_latest = held_early_latest - cycle;
        held_early_latest = -1;
      end
    end

    if (enable_access_open && apb_psel !== 1'b1) enable_access_open = 1'b0;
  endfunction

  // Every held pair is granted by its deadline
  function automatic void check_held_grants();
    for (int k = held_g.size() - 1; k >= 0; k--) begin
      int g;
      int d;
      bit done;
      g = held_g[k];
      d = held_d[k];
      done = 1'b0;
      if (grant_total[g][d] != held_total[k]) begin
        assert (held_deadline[k] < 0 || last_grant[g][d] <= held_deadline[k])
          else failure($sformatf("held credit of ingress %0d for destination %0d granted at %0d, deadline %0d", g, d,
                                 last_grant[g][d], held_deadline[k]));
        held_met++;
        held_granted_at = last_grant[g][d];
        if (held_deadline[k] < 0 && last_grant[g][d] > held_early_latest) held_early_latest = last_grant[g][d];
        if (held_deadline[k] >= 0 && last_grant[g][d] - (held_deadline[k] - ENABLE_BOUND) > held_latest) begin
          held_latest = last_grant[g][d] - (held_deadline[k] - ENABLE_BOUND);
        end
        done = 1'b1;
      end else if (held_deadline[k] >= 0 && cycle - 1 > held_deadline[k]) begin
        assert (1'b0) else failure($sformatf("held credit of ingress %0d for destination %0d not granted by edge %0d, %0d after apb_pready",
                                             g, d, held_deadline[k], ENABLE_BOUND));
        done = 1'b1;
      end
      if (done) begin
        held_g.delete(k);
        held_d.delete(k);
        held_deadline.delete(k);
        held_total.delete(k);
      end
    end
  endfunction

  // Slot reads of one pair, as the model records them
  int read_watch_g = -1;
  int read_watch_d = -1;
  longint read_watch_edges [$];

  function automatic void observe_slot_reads();
    longint read_edge;
    if (read_watch_g < 0) return;
    read_edge = model.slot_read_cycle(read_watch_g, read_watch_d);
    if (read_edge >= 0 && (read_watch_edges.size() == 0 || read_watch_edges[$] != read_edge)) begin
      read_watch_edges.push_back(read_edge);
    end
  endfunction

  // Watch pairs of the random run: local ingress 7 of partition p is backlogged to destinations p to p + 3
  // (mod 8) and to nothing else, and nothing else uses destinations 0 to 7. While a pair's destination is
  // enabled its grants must keep coming (no credit lost), and never closer than a lone credit's loop allows
  // (no credit doubled). A delayed grant moves the next pick by up to three edges against the pick rotation,
  // so the spacing may fall three edges short of the lone period.
  bit watch_on = 1'b0;
  int watch_interval = 1;
  longint watch_owed_from [8][8];
  longint watch_last [8][8];
  int watch_seen [8][8];
  int watch_lost = 0;
  int watch_doubled = 0;
  longint watch_grants = 0;

  function automatic void watch_start();
    for (int p = 0; p < 8; p++) begin
      for (int d = 0; d < 8; d++) begin
        watch_owed_from[p][d] = cycle;
        watch_last[p][d] = -1;
        watch_seen[p][d] = grant_total[8 * p + 7][d];
      end
    end
    watch_on = 1'b1;
  endfunction

  function automatic void observe_watch_pairs();
    longint limit;
    if (!watch_on) return;
    limit = lone_credit_period(watch_interval) + 60;
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 4; j++) begin
        int d;
        int g;
        d = (p + j) % 8;
        g = 8 * p + 7;
        if (grant_total[g][d] != watch_seen[p][d]) begin
          watch_seen[p][d] = grant_total[g][d];
          watch_grants++;
          if (watch_last[p][d] >= 0 && last_grant[g][d] - watch_last[p][d] < lone_credit_period(watch_interval) - 3) begin
            watch_doubled++;
            failure($sformatf("watch pair ingress %0d destination %0d granted at %0d, %0d edges after its last (interval %0d)",
                              g, d, last_grant[g][d], last_grant[g][d] - watch_last[p][d], watch_interval));
          end
          watch_last[p][d] = last_grant[g][d];
          watch_owed_from[p][d] = cycle;
        end
        if (grant_barred[d] || !backlog_seen[g][d]) watch_owed_from[p][d] = cycle;
        if (cycle - watch_owed_from[p][d] > limit) begin
          watch_lost++;
          failure($sformatf("watch pair ingress %0d destination %0d enabled and backlogged, no grant for %0d edges",
                            g, d, limit));
          watch_owed_from[p][d] = cycle;
        end
      end
    end
  endfunction

  // Count the pclk edges of the power-on APB reset. The bridge's outputs are unknown until its
  // synchronizer passes the reset on at the third edge, and the integration notes ask for four cycles.
  always @(posedge pclk) begin
    if (!presetn && power_on_pclk_edges < 4) power_on_pclk_edges++;
  end

  // Compare apb_pready with the model's handshake between pclk edges
  always @(negedge pclk) begin
    if (compare_on && power_on_pclk_edges >= 3 && test_mode === 1'b0) begin
      assert (apb_pready === expected_pready)
        else failure($sformatf("apb_pready %b, the model's handshake gives %b", apb_pready, expected_pready));
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (compare_on) begin
      compare_outputs();
      observe_grants();
      observe_updates();
      observe_enable_writes();
      check_held_grants();
      observe_slot_reads();
      observe_watch_pairs();
    end
    // The core's registers take the reset at an edge where its synchronizer's second flop is low
    if (core_sync2 !== 1'b1) reset_scoreboard();
    reset_at_previous_edge = (core_sync2 !== 1'b1);
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    ->sampled;
  end

  // --------------------------------------------------------------------
  // Clock-domain helpers
  // --------------------------------------------------------------------

  task automatic next_cycle();
    @(sampled);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_updates_done(input int timeout);
    int waited;
    waited = 0;
    while (!queues_empty() && waited < timeout) begin
      next_cycle();
      waited++;
    end
    if (!queues_empty()) failure($sformatf("updates still queued after %0d cycles", timeout));
  endtask

  task automatic wait_all_ready(input int timeout);
    int waited;
    waited = 0;
    while (ing_ready !== '1 && waited < timeout) begin
      next_cycle();
      waited++;
    end
    check(ing_ready === '1, $sformatf("ing_ready of all 64 ingresses is 1 within %0d cycles (seen %h)", timeout, ing_ready));
  endtask

  // Assert the core reset between edges, hold it and release it
  task automatic core_reset(input int hold_cycles);
    assert_core_reset();
    repeat (hold_cycles) @(negedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // Reset both domains at time 0 and wait for the sweep to end
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) next_cycle();
    compare_on = 1'b1;
    repeat (4) next_cycle();
    wait (power_on_pclk_edges >= 4);
    #3.7;
    presetn = 1'b1;
    @(negedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
    progress("resets released");
    enable_all_destinations();
    wait_all_ready(400);
  endtask

  // --------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------

  int apb_accesses = 0;
  int apb_rule_accesses = 0;
  bit apb_abandon_on_reset = 1'b0;

  // One APB transfer; completed is 0 when presetn abandoned it. With use_model set, the model is given the
  // access in the first clk cycle after the DUT ends it.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit use_model, output logic [31:0] read_data, output logic error,
                              output bit completed, output logic [31:0] expected_data, output logic expected_error);
    int waited;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    expected_data = '0;
    expected_error = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #1;
      if (apb_abandon_on_reset && presetn !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        failure($sformatf("APB %s of 0x%03h got no apb_pready in 400 pclk cycles", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
    end
    if (completed) begin
      @(posedge pclk);
      if (use_model) begin
        @(negedge clk);
        model.apb_access(write, address, write_data, expected_data, expected_error);
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // An access compared with the model
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    logic [31:0] expected_data;
    logic expected_error;
    bit completed;
    apb_transfer(write, address, write_data, 1'b1, read_data, error, completed, expected_data, expected_error);
    apb_accesses++;
    if (!completed) begin
      failure($sformatf("APB %s of 0x%03h did not complete", write ? "write" : "read", address));
    end else if (error !== expected_error || (!write && !error && read_data !== expected_data)) begin
      failure($sformatf("APB %s 0x%03h: expected error %b data %h, seen error %b data %h", write ? "write" : "read",
                        address, expected_error, expected_data, error, read_data));
    end else if (apb_accesses <= 400) begin
      $display("[%0d] CHECK ok: APB %s 0x%03h data %h error %b as the model", cycle, write ? "write" : "read", address,
               write ? write_data : read_data, error);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  function automatic int destination_grants(input int d);
    int total;
    total = 0;
    for (int g = 0; g < ports; g++) total += grant_total[g][d];
    return total;
  endfunction

  // Write both enable registers
  task automatic write_enables(input logic [63:0] value);
    apb_write(ADDR_ENABLE_LO, value[31:0]);
    apb_write(ADDR_ENABLE_HI, value[63:32]);
  endtask

  // Enable every destination, as software does after each core reset. The bridge sees the core out of reset
  // two pclk edges after the core, so wait three before the first access.
  task automatic enable_all_destinations();
    logic [31:0] data;
    repeat (3) @(posedge pclk);
    write_enables('1);
    apb_read(ADDR_ENABLE_HI, data);
    check(data == 32'hFFFF_FFFF, $sformatf("DEST_ENABLE_HI reads %h after enabling every destination", data));
  endtask

  // An access near a reset, checked against the rules and not given to the model
  task automatic apb_rule_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output logic error, output bit completed);
    logic [31:0] unused_data;
    logic unused_error;
    apb_transfer(write, address, write_data, 1'b0, read_data, error, completed, unused_data, unused_error);
    apb_rule_accesses++;
    $display("[%0d] APB %s 0x%03h near a reset: completed %b error %b data %h", cycle, write ? "write" : "read",
             address, completed, error, write ? write_data : read_data);
  endtask

  // --------------------------------------------------------------------
  // Rate settings kept by the bench
  // --------------------------------------------------------------------

  logic [6:0] base_setting [64];
  logic [7:0] occupancy_factor [8];
  logic [7:0] mark_factor = 8'd16;

  initial begin
    for (int d = 0; d < ports; d++) base_setting[d] = 7'd127;
    for (int k = 0; k < 8; k++) occupancy_factor[k] = 8'd16;
  end

  function automatic int spec_interval(input int base, input int occupancy, input int mark_value, input bit mark);
    longint product;
    product = longint'(base) * longint'(occupancy) * longint'(mark ? mark_value : 16);
    product = product >> 8;
    if (product < 1) product = 1;
    if (product > 127) product = 127;
    return int'(product);
  endfunction

  // Write a BASE register and keep its bytes
  task automatic write_base(input int j, input logic [31:0] data);
    apb_write(ADDR_BASE + 12'(4 * j), data);
    for (int b = 0; b < 4; b++) base_setting[4 * j + b] = data[8*b +: 7];
  endtask

  task automatic write_all_bases(input logic [6:0] value);
    for (int j = 0; j < 16; j++) write_base(j, {4{1'b0, value}});
  endtask

  // --------------------------------------------------------------------
  // Lone credit measurements
  // --------------------------------------------------------------------

  int pair_g [64];
  int pair_d [64];
  int pair_count = 0;
  longint pair_first [64];
  longint pair_gap [64];
  int pair_gap_failures [64];

  // Hold every listed pair backlogged until it has had count grants
  task automatic measure_spacing(input int count, input int expected_interval [64], input int timeout);
    int seen_total [64];
    int grants_seen [64];
    longint previous_edge [64];
    int waited;
    bit done;
    for (int k = 0; k < pair_count; k++) begin
      push_update(pair_g[k], pair_d[k], 1'b1);
      seen_total[k] = grant_total[pair_g[k]][pair_d[k]];
      grants_seen[k] = 0;
      previous_edge[k] = -1;
      pair_first[k] = -1;
      pair_gap[k] = -1;
      pair_gap_failures[k] = 0;
    end
    waited = 0;
    done = 1'b0;
    while (!done && waited < timeout) begin
      next_cycle();
      waited++;
      done = 1'b1;
      for (int k = 0; k < pair_count; k++) begin
        int g;
        int d;
        g = pair_g[k];
        d = pair_d[k];
        if (grant_total[g][d] != seen_total[k]) begin
          seen_total[k] = grant_total[g][d];
          grants_seen[k]++;
          if (grants_seen[k] == 1) begin
            pair_first[k] = last_grant[g][d];
          end else begin
            pair_gap[k] = last_grant[g][d] - previous_edge[k];
            if (pair_gap[k] != lone_credit_period(expected_interval[k])) pair_gap_failures[k]++;
          end
          previous_edge[k] = last_grant[g][d];
          if (grants_seen[k] == count) push_update(g, d, 1'b0);
        end
        if (grants_seen[k] < count) done = 1'b0;
      end
    end
    for (int k = 0; k < pair_count; k++) begin
      check(grants_seen[k] >= count && pair_gap_failures[k] == 0,
            $sformatf("ingress %0d destination %0d: %0d grants, spacing %0d cycles, expected %0d for interval %0d",
                      pair_g[k], pair_d[k], grants_seen[k], pair_gap[k], lone_credit_period(expected_interval[k]),
                      expected_interval[k]));
    end
    wait_updates_done(100);
  endtask

  // --------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------

  bit random_updates_on = 1'b0;
  int random_update_percent = 20;
  int random_set_percent = 60;
  int random_hot_destinations = 8;

  task automatic random_updates(input int cycles);
    repeat (cycles) begin
      next_cycle();
      for (int g = 0; g < ports; g++) begin
        if (watch_on && g % 8 == 7) continue;
        if (queue_count(g) == 0 && $urandom_range(99) < random_update_percent) begin
          int d;
          if ($urandom_range(3) != 0) d = 16 + int'($urandom_range(random_hot_destinations - 1));
          else d = int'($urandom_range(watch_on ? 55 : 63)) + (watch_on ? 8 : 0);
          push_update(g, d, $urandom_range(99) < random_set_percent);
        end
      end
    end
  endtask

  // Clear every backlog that the bench has set
  task automatic clear_all_backlogs();
    wait_updates_done(400);
    for (int g = 0; g < ports; g++) begin
      for (int d = 0; d < ports; d++) begin
        if (backlog_seen[g][d]) push_update(g, d, 1'b0);
      end
    end
    wait_updates_done(400);
    wait_cycles(4);
  endtask

  // Reads and harmless writes that do not change any interval
  task automatic random_apb(input int count);
    logic [31:0] data;
    logic error;
    repeat (count) begin
      case ($urandom_range(9))
        0: apb_read(ADDR_ID, data);
        1: apb_read(ADDR_STATUS, data);
        2: apb_write(ADDR_MBIST_SELECT, $urandom);
        3: apb_read(ADDR_MBIST_SELECT, data);
        4: apb_read(ADDR_BASE + 12'(4 * $urandom_range(15)), data);
        5: apb_read($urandom_range(1) ? ADDR_OCC_LO : ADDR_OCC_HI, data);
        6: apb_access(1'b0, 12'h030 + 12'(4 * $urandom_range(50)), $urandom, data, error);
        7: apb_access(1'b1, 12'h200 + 12'(4 * $urandom_range(100)), $urandom, data, error);
        8: apb_write($urandom_range(1) ? ADDR_ID : ADDR_STATUS, $urandom);
        default: apb_write(ADDR_CTRL, $urandom);
      endcase
    end
  endtask

  // --------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------

  // Saturation workload and the cycles per credit figure
  task automatic test_workload();
    logic [31:0] data;
    int window_grants [64];
    real sum;
    real figure;
    real worst;
    longint window_start;
    start_up();

    progress("programming every base interval to 1");
    write_all_bases(7'd1);
    wait_cycles(100);
    apb_read(ADDR_BASE, data);
    check(data == 32'h0101_0101, $sformatf("BASE_0 reads 0x01010101 (seen %h)", data));

    progress("backlogging all 64 ingresses to all 64 destinations");
    for (int n = 0; n < ports; n++) begin
      for (int g = 0; g < ports; g++) push_update(g, (g + n) % 64, 1'b1);
    end
    wait_updates_done(400);
    wait_cycles(400);

    progress($sformatf("steady-state window of %0d cycles", WINDOW_CYCLES));
    for (int g = 0; g < ports; g++) window_grants[g] = ingress_grants[g];
    window_start = cycle;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(WINDOW_CYCLES);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    sum = 0.0;
    worst = 0.0;
    for (int g = 0; g < ports; g++) begin
      real ratio;
      window_grants[g] = ingress_grants[g] - window_grants[g];
      if (window_grants[g] == 0) begin
        failure($sformatf("ingress %0d had no grant in the window", g));
        ratio = real'(WINDOW_CYCLES);
      end else begin
        ratio = real'(WINDOW_CYCLES) / real'(window_grants[g]);
      end
      sum += ratio;
      if (ratio > worst) worst = ratio;
    end
    figure = sum / 64.0;
    for (int p = 0; p < 8; p++) begin
      progress($sformatf("partition %0d grants in the window: %0d %0d %0d %0d %0d %0d %0d %0d", p, window_grants[8*p],
                         window_grants[8*p+1], window_grants[8*p+2], window_grants[8*p+3], window_grants[8*p+4],
                         window_grants[8*p+5], window_grants[8*p+6], window_grants[8*p+7]));
    end
    $display("FIGURE cycles_per_credit %0.4f", figure);
    check(figure <= CREDIT_LIMIT, $sformatf("cycles per credit %0.4f (worst ingress %0.4f) within %0.2f", figure, worst,
                                            CREDIT_LIMIT));
    clear_all_backlogs();
    wait_cycles(300);
  endtask

  // Slot read to grant, and feedback record to interval
  task automatic test_latency();
    int expected [64];
    logic [31:0] data;
    start_up();

    // bases: destination d below 16 at d + 1, 16 to 47 at 10
    progress("programming bases and factors");
    write_base(0, 32'h0403_0201);
    write_base(1, 32'h0807_0605);
    write_base(2, 32'h0C0B_0A09);
    write_base(3, 32'h100F_0E0D);
    for (int j = 4; j < 12; j++) write_base(j, 32'h0A0A_0A0A);
    apb_write(ADDR_OCC_HI, 32'h0810_1010);
    occupancy_factor[7] = 8'h08;
    apb_write(ADDR_MARK, 32'h0000_0020);
    mark_factor = 8'h20;
    wait_cycles(100);

    // lone credits from every partition and both pick phases
    progress("lone credits: slot read to grant within 8 cycles");
    latency_check_on = 1'b1;
    pair_count = 16;
    for (int k = 0; k < 16; k++) begin
      pair_g[k] = 8 * (k % 8) + (k < 8 ? (3 * k) % 8 : (3 * k + 4) % 8);
      pair_d[k] = k;
      expected[k] = k + 1;
    end
    measure_spacing(3, expected, 400);
    check(latency_checked > 0 && latency_worst <= LATENCY_BOUND,
          $sformatf("%0d grants checked, worst slot read to grant %0d cycles, bound %0d", latency_checked, latency_worst,
                    LATENCY_BOUND));
    latency_check_on = 1'b0;
    wait_cycles(40);

    // record against a lookup around the first cycle that must see it
    progress("feedback record to interval: lookups around edge 7 after the capture");
    for (int trial = 0; trial < 24; trial++) begin
      int g;
      int d;
      int offset;
      longint capture_edge;
      longint accept_edge;
      longint applied;
      longint first_grant;
      int first_total;
      int waited;
      d = 16 + trial;
      g = (trial % 2 == 0) ? 8 * ((trial / 2) % 8) + 1 : 8 * ((trial / 2) % 8) + 6;
      offset = trial / 2 - 2;
      first_total = grant_total[g][d];

      // align every trial to the same clk parity
      next_cycle();
      if (cycle % 2 != 0) next_cycle();
      if (offset < 0) begin
        push_update(g, d, 1'b1);
        accept_edge = cycle + 1;
        repeat (-offset) next_cycle();
        push_record(d, 8'hE0, 1'b0);
        capture_edge = cycle + 1;
      end else begin
        push_record(d, 8'hE0, 1'b0);
        capture_edge = cycle + 1;
        repeat (offset) next_cycle();
        push_update(g, d, 1'b1);
        accept_edge = cycle + 1;
      end

      waited = 0;
      while (grant_total[g][d] == first_total && waited < 400) begin
        next_cycle();
        waited++;
      end
      first_grant = last_grant[g][d];
      applied = model.record_applied_cycle(d);
      check(grant_total[g][d] != first_total && applied >= 0 && applied - capture_edge <= LATENCY_BOUND,
            $sformatf("record for %0d captured at %0d applied at %0d (%0d cycles, bound %0d); ingress %0d set at %0d, granted %0d later",
                      d, capture_edge, applied, applied - capture_edge, LATENCY_BOUND, g, accept_edge,
                      first_grant - accept_edge));

      // the next credit must use the new interval of 5
      pair_count = 1;
      pair_g[0] = g;
      pair_d[0] = d;
      expected[0] = 5;
      measure_spacing(2, expected, 200);
    end

    // two records for one port in consecutive cycles are applied in order
    progress("two records in consecutive cycles");
    next_cycle();
    push_record(50, 8'hE0, 1'b0);
    push_record(50, 8'h00, 1'b1);
    wait_cycles(20);
    pair_count = 1;
    pair_g[0] = 9;
    pair_d[0] = 50;
    expected[0] = spec_interval(127, 16, 32, 1'b1);
    measure_spacing(3, expected, 800);
    apb_read(ADDR_MARK, data);
    check(data == 32'h20, $sformatf("MARK_FACTOR reads 0x20 (seen %h)", data));
  endtask

  // Core reset in mid-traffic and mid-APB-traffic
  bit apb_traffic_on = 1'b0;
  bit apb_traffic_done = 1'b1;
  bit core_reset_zone = 1'b0;
  bit zone_started = 1'b0;
  int core_resets = 0;
  int zone_select = 0;

  // APB traffic; inside the reset zone every access is checked by rule
  task automatic zone_apb_traffic();
    logic [31:0] data;
    logic error;
    bit completed;
    int resets_before;
    int value;
    apb_traffic_done = 1'b0;
    while (apb_traffic_on) begin
      if (core_reset_zone) begin
        zone_started = 1'b1;
        resets_before = core_resets;
        value = 1 + int'($urandom_range(6));
        case ($urandom_range(2))
          0: begin
            apb_rule_access(1'b1, ADDR_MBIST_SELECT, 32'(value), data, error, completed);
            // an OKAY write that ends after the release was performed after the reset and keeps its effect
            if (completed && !error && rst_n === 1'b1 && core_resets != resets_before) zone_select = value;
          end
          1: begin
            apb_rule_access(1'b0, ADDR_ID, 32'h0, data, error, completed);
            if (completed && !error) check(data == ID_VALUE, $sformatf("OKAY read of ID near a core reset gives %h", data));
          end
          default: begin
            apb_rule_access(1'b0, ADDR_BASE + 12'h010, 32'h0, data, error, completed);
            if (completed && !error && core_resets != resets_before) begin
              check(data == 32'h7F7F_7F7F, $sformatf("OKAY read of BASE_4 that ends after a core reset gives %h, the reset value",
                                                     data));
            end else if (completed && !error) begin
              check(data == 32'h0302_0103 || data == 32'h7F7F_7F7F,
                    $sformatf("OKAY read of BASE_4 near a core reset gives %h, the programmed or the reset value", data));
            end
          end
        endcase
        check(completed, $sformatf("access near the core reset ends (error %b)", error));
      end else begin
        random_apb(1);
      end
    end
    apb_traffic_done = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    #(clk_period_ns * 0.15);
    rst_n = 1'b0;
    core_resets++;
    flush_update_queues();
  endtask

  task automatic core_reset_round(input int round);
    logic [31:0] data;
    logic error;
    bit completed;
    int select_value;
    longint release_edge;
    longint ready_edge;
    bit during_access;

    // even rounds hit an access in flight, odd ones leave the bus idle for an access right after the reset
    during_access = (round % 2) == 0;
    progress($sformatf("round %0d: traffic with feedback and APB accesses", round));
    feedback_random_percent = 30;
    apb_traffic_on = 1'b1;
    zone_started = 1'b0;
    zone_select = 0;
    select_value = 0;
    fork
      zone_apb_traffic();
      begin
        random_updates(300 + 137 * round);
        if (during_access) begin
          core_reset_zone = 1'b1;
          wait (zone_started);
          wait_cycles(4 + 9 * round);
          assert_core_reset();
          progress("core reset asserted in mid-traffic and mid-access");
          apb_traffic_on = 1'b0;
        end else begin
          apb_traffic_on = 1'b0;
          wait (apb_traffic_done);
          assert_core_reset();
          progress("core reset asserted in mid-traffic, APB idle");
        end
        wait_cycles(4);

        // offer updates through the reset and the sweep; none may be taken
        for (int g = 0; g < ports; g++) push_probe(g, 40 + (g % 8), 1'b1);
        wait_cycles(10 + 5 * round);

        // release, then an update in the first cycle after
        @(negedge clk);
        #(clk_period_ns * 0.2);
        rst_n = 1'b1;
        @(sampled);
        release_edge = cycle;
        check(ing_ready === '0, $sformatf("ing_ready is 0 in the first cycle after the core reset (seen %h)", ing_ready));
        while (ing_ready !== '1 && cycle - release_edge < 400) next_cycle();
        ready_edge = cycle - 1;
        check(ing_ready === '1, $sformatf("ing_ready back to all ones at edge %0d, %0d edges after the release",
                                          ready_edge, ready_edge - release_edge));
      end
      begin
        // an APB access in the first pclk cycle after the reset
        if (!during_access) begin
          @(posedge rst_n);
          apb_rule_access(1'b1, ADDR_MBIST_SELECT, 32'h5, data, error, completed);
          select_value = (completed && !error) ? 5 : 0;
          check(completed, $sformatf("APB write in the first pclk cycle after the core reset ends (error %b)", error));
        end
      end
    join
    core_reset_zone = 1'b0;
    if (during_access) select_value = zone_select;
    wait_updates_done(20);
    check(queues_empty(), "the 64 updates offered while ing_ready was 0 were withdrawn, not taken");

    // read back: an error has no effect, an OKAY write after the reset has its effect
    apb_rule_access(1'b0, ADDR_MBIST_SELECT, 32'h0, data, error, completed);
    check(completed && !error && data == 32'(select_value),
          $sformatf("MBIST_SELECT reads %0d after the reset, expected %0d from the outcomes", data, select_value));

    // resynchronize the model, enable every destination, then traffic again
    apb_write(ADDR_MBIST_SELECT, 32'h2);
    apb_read(ADDR_MBIST_SELECT, data);
    enable_all_destinations();
    feedback_random_percent = 0;
    progress("traffic after the reset");
    write_base(4, 32'h0302_0103);
    write_base(5, 32'h0504_0201);
    wait_cycles(100);
    random_updates(400);
    clear_all_backlogs();
    wait_cycles(100);
  endtask

  // Core reset alone with destinations disabled (design review, row E1). Ingress g is backlogged to
  // destinations g, g + 16, g + 32 and g + 48, so each destination has one ingress in each of four partitions.
  task automatic core_reset_disabled();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    bit completed;
    bit first_performed;
    int baseline [64];
    int wrong;
    int seen;

    progress("destinations 8 to 15 and 40 to 47 disabled, every other destination in traffic");
    write_enables(64'hFFFF_00FF_FFFF_00FF);
    for (int g = 0; g < ports; g++) begin
      for (int k = 0; k < 4; k++) push_update(g, (g + 16 * k) % 64, 1'b1);
    end
    wait_cycles(300);
    for (int d = 0; d < ports; d++) baseline[d] = destination_grants(d);

    progress("core reset alone in mid-traffic");
    assert_core_reset();
    wait_cycles(20);
    @(negedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;

    // write destination 0's bit in the first pclk cycle after the reset
    apb_rule_access(1'b1, ADDR_ENABLE_LO, 32'h1, data, error, completed);
    first_performed = completed && !error;
    check(completed, $sformatf("write of DEST_ENABLE_LO in the first pclk cycle after the core reset ends (error %b)", error));
    wait_all_ready(400);

    // backlog every pair again; a credit at interval 127 is eligible within a lap
    progress($sformatf("all pairs backlogged again, destination 0 %s", first_performed ? "enabled" : "still disabled"));
    for (int d = 0; d < ports; d++) baseline[d] = destination_grants(d);
    for (int g = 0; g < ports; g++) begin
      for (int k = 0; k < 4; k++) push_update(g, (g + 16 * k) % 64, 1'b1);
    end
    wait_cycles(HOLD_CYCLES + 100);
    wrong = 0;
    seen = 0;
    for (int d = 0; d < ports; d++) begin
      if (destination_grants(d) != baseline[d]) seen++;
      if ((destination_grants(d) != baseline[d]) != (d == 0 && first_performed)) wrong++;
    end
    check(wrong == 0, $sformatf("after the core reset %0d destinations granted, only destination 0 may be (%0d wrong)", seen, wrong));
    apb_read(ADDR_ENABLE_LO, low);
    apb_read(ADDR_ENABLE_HI, high);
    check(low == (first_performed ? 32'h1 : 32'h0) && high == 32'h0,
          $sformatf("DEST_ENABLE reads %h_%h after the core reset", high, low));

    // every held credit is granted within the bound of the write that enables it
    progress("enabling 32 to 63, then 0 to 31; every held credit granted by apb_pready + 24");
    for (int d = 32; d < ports; d++) begin
      for (int k = 0; k < 4; k++) expect_held_grant((d + 64 - 16 * k) % 64, d);
    end
    apb_write(ADDR_ENABLE_HI, 32'hFFFF_FFFF);
    wait_cycles(ENABLE_BOUND + 10);
    apb_read(ADDR_ENABLE_LO, low);
    apb_read(ADDR_ENABLE_HI, high);
    check(low == (first_performed ? 32'h1 : 32'h0) && high == 32'hFFFF_FFFF,
          $sformatf("DEST_ENABLE reads %h_%h with 32 to 63 enabled", high, low));
    for (int d = (first_performed ? 1 : 0); d < 32; d++) begin
      for (int k = 0; k < 4; k++) expect_held_grant((d + 64 - 16 * k) % 64, d);
    end
    apb_write(ADDR_ENABLE_LO, 32'hFFFF_FFFF);
    wait_cycles(ENABLE_BOUND + 10);
    check(held_g.size() == 0 && held_met >= 252, $sformatf("%0d held credits granted within the bound, %0d still waiting",
                                                           held_met, held_g.size()));
    clear_all_backlogs();
    wait_cycles(100);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    start_up();
    write_base(4, 32'h0302_0103);
    write_base(5, 32'h0504_0201);
    wait_cycles(100);
    for (int round = 0; round < 4; round++) core_reset_round(round);
    core_reset_disabled();
    apb_read(ADDR_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads %h", data));
  endtask

  // APB reset alone
  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    bit completed;
    longint grants_before;
    bit abandoned;
    logic [11:0] enable_address;
    logic [31:0] enable_value;
    start_up();
    write_base(4, 32'h0201_0302);
    write_base(5, 32'h0102_0304);
    wait_cycles(100);
    feedback_random_percent = 30;

    for (int round = 0; round < 4; round++) begin
      progress($sformatf("round %0d: presetn asserted during an access, traffic running", round));
      grants_before = grants_checked;
      fork
        random_updates(700);
        begin
          random_apb(3);
          apb_write(ADDR_MBIST_SELECT, 32'h2);

          // abandon a write at a different point of its handshake in every round
          apb_abandon_on_reset = 1'b1;
          fork
            apb_rule_access(1'b1, ADDR_MBIST_SELECT, 32'(round + 3), data, error, completed);
            begin
              @(posedge apb_psel);
              #(7.0 + 9.0 * round);
              presetn = 1'b0;
            end
          join
          check(!completed || !error, $sformatf("write under presetn: abandoned, or ended OKAY before it (completed %b error %b)",
                                                completed, error));
          abandoned = !completed;

          // hold the reset and watch the bridge outputs from the third pclk edge after presetn fell, where
          // its synchronizer has asserted the bridge's reset
          repeat (3) @(posedge pclk);
          repeat (3) begin
            @(negedge pclk);
            check(apb_pready === 1'b0 && apb_pslverr === 1'b0,
                  $sformatf("apb_pready %b and apb_pslverr %b are 0 during presetn", apb_pready, apb_pslverr));
          end
          #1.3;
          presetn = 1'b1;
          apb_abandon_on_reset = 1'b0;

          // access in the first pclk cycle after the reset ends
          apb_rule_access(1'b0, ADDR_MBIST_SELECT, 32'h0, data, error, completed);
          check(completed && !error && (data == 32'(round + 3) || (abandoned && data == 32'h2)),
                $sformatf("read in the first pclk cycle after presetn: OKAY, MBIST_SELECT %0d is %s%0d", data,
                          abandoned ? "the old 2 or the abandoned " : "the written ", round + 3));
          apb_write(ADDR_MBIST_SELECT, 32'h2);
          apb_read(ADDR_MBIST_SELECT, data);
          apb_read(ADDR_ID, data);

          // abandon a write that disables four destinations, at another point of its handshake
          enable_address = round % 2 == 0 ? ADDR_ENABLE_LO : ADDR_ENABLE_HI;
          enable_value = ~(32'hF << (8 * round));
          apb_abandon_on_reset = 1'b1;
          fork
            apb_rule_access(1'b1, enable_address, enable_value, data, error, completed);
            begin
              @(posedge apb_psel);
              #(4.0 + 10.0 * round);
              presetn = 1'b0;
            end
          join
          abandoned = !completed;
          check(!completed || !error, $sformatf("enable write under presetn: abandoned, or ended OKAY before it (completed %b error %b)",
                                                completed, error));
          repeat (3) @(negedge pclk);
          #1.3;
          presetn = 1'b1;
          apb_abandon_on_reset = 1'b0;
          apb_rule_access(1'b0, enable_address, 32'h0, data, error, completed);
          check(completed && !error && (data == enable_value || (abandoned && data == 32'hFFFF_FFFF)),
                $sformatf("DEST_ENABLE_%s reads %h after presetn, the written %h%s", round % 2 == 0 ? "LO" : "HI", data,
                          enable_value, abandoned ? " or the old FFFFFFFF" : ""));
          apb_read(enable_address, data);

          // presetn alone with no access in progress leaves the enables as written
          write_enables({32'hFFFF_FFFF, enable_value});
          #23.0;
          presetn = 1'b0;
          #(31.0 + 4.0 * round);
          presetn = 1'b1;
          apb_write(ADDR_MBIST_SELECT, 32'h2);
          apb_read(ADDR_ID, data);
          apb_read(ADDR_ENABLE_LO, data);
          check(data == enable_value, $sformatf("DEST_ENABLE_LO reads %h after presetn alone, written %h", data, enable_value));
          write_enables('1);
        end
      join
      check(grants_checked > grants_before,
            $sformatf("scheduling continued through presetn: %0d grants in the round", grants_checked - grants_before));
    end
    feedback_random_percent = 0;
    clear_all_backlogs();
    wait_cycles(100);

    // In scan capture the reset synchronizers pass their ports through, so presetn alone must reset and
    // release the bridge. The open clock gates scramble the core, so the model comparison stops here.
    progress("test_mode: presetn reaches the bridge directly");
    compare_on = 1'b0;
    test_mode = 1'b1;
    #23.0;
    presetn = 1'b0;
    @(negedge pclk);
    check(apb_pready === 1'b0 && apb_pslverr === 1'b0,
          $sformatf("test_mode: apb_pready %b and apb_pslverr %b are 0 during presetn", apb_pready, apb_pslverr));
    #17.0;
    presetn = 1'b1;
    apb_rule_access(1'b0, ADDR_ID, 32'h0, data, error, completed);
    check(completed && !error && data == ID_VALUE,
          $sformatf("test_mode: read of ID after presetn completed %b error %b data %h", completed, error, data));
    test_mode = 1'b0;
  endtask

  // Memory test over APB with planted faults
  task automatic run_mbist(input string label);
    logic [31:0] data;
    logic error;
    bit completed;
    int polls;
    apb_write(ADDR_CTRL, 32'h1);
    wait_cycles(300);
    apb_write(ADDR_CTRL, 32'h1);
    polls = 0;
    do begin
      wait_cycles(200);
      apb_rule_access(1'b0, ADDR_STATUS, 32'h0, data, error, completed);
      polls++;
    end while (!(completed && !error && data[0] == 1'b1) && polls < 40);
    check(data[1:0] == 2'b11, $sformatf("%s: STATUS shows MBIST_DONE and MBIST_MODE (%h) after %0d polls", label, data,
                                        polls));
  endtask

  task automatic read_mbist_results(input string label, input int fault_partition_index, input int fault_macro,
                                    input logic [7:0] own_expectation);
    logic [31:0] low;
    logic [31:0] high;
    int clean;
    int wrong;
    clean = 0;
    wrong = 0;
    for (int macro = 0; macro < 8; macro++) begin
      if (fault_macro >= 0 && macro != fault_macro && macro != (fault_macro + 3) % 8) continue;
      apb_write(ADDR_MBIST_SELECT, 32'(macro));
      apb_read(ADDR_RESULT_LO, low);
      apb_read(ADDR_RESULT_HI, high);
      for (int p = 0; p < 8; p++) begin
        logic [7:0] seen;
        logic [7:0] expected;
        seen = p < 4 ? low[8*p +: 8] : high[8*(p-4) +: 8];
        expected = model.mbist_expected(p, macro);
        if (p == fault_partition_index && macro == fault_macro) begin
          check(seen == expected && seen == own_expectation,
                $sformatf("%s: partition %0d macro %0d result %h, model %h, expected %h", label, p, macro, seen, expected,
                          own_expectation));
        end else if (seen != expected || seen != 8'h00) begin
          failure($sformatf("%s: partition %0d macro %0d result %h, model %h, expected 00", label, p, macro, seen,
                            expected));
          wrong++;
        end else begin
          clean++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d other results read as 00, %0d not", label, clean, wrong));
  endtask

  task automatic check_cell_fault(input int kind, input int partition, input int macro, input int address,
                                 input int bit_index);
    string label;
    label = $sformatf("cell stuck at %0d in partition %0d, macro %0d, address %0d, bit %0d",
                      kind == FAULT_CELL_STUCK_1 ? 1 : 0, partition, macro, address, bit_index);
    progress(label);
    fault_kind = kind;
    fault_partition = partition;
    fault_ingress = macro;
    fault_address = address;
    fault_bit = bit_index;
    run_mbist(label);
    read_mbist_results(label, partition, macro, {1'b1, 7'(address)});
  endtask

  task automatic test_mbist();
    logic [31:0] data;
    mbist_mode = 1'b1;
    start_up_mbist();

    apb_read(ADDR_STATUS, data);
    check(data[1] == 1'b1, $sformatf("STATUS shows MBIST_MODE (%h)", data));
    mbist_checks_on = 1'b1;

    progress("clean macros");
    run_mbist("clean");
    read_mbist_results("clean", -1, -1, 8'h00);

    // Plant one cell fault in every partition at a nonzero address, so that every engine is seen to load
    // its fail flag and first failing address, with all eight macro positions among them.
    check_cell_fault(FAULT_CELL_STUCK_0, 3, 5, 37, 12);
    check_cell_fault(FAULT_CELL_STUCK_1, 7, 0, 126, 63);
    check_cell_fault(FAULT_CELL_STUCK_1, 0, 3, 85, 7);
    check_cell_fault(FAULT_CELL_STUCK_0, 1, 6, 42, 33);
    check_cell_fault(FAULT_CELL_STUCK_1, 2, 1, 99, 50);
    check_cell_fault(FAULT_CELL_STUCK_0, 4, 7, 1, 0);
    check_cell_fault(FAULT_CELL_STUCK_1, 5, 4, 64, 21);
    check_cell_fault(FAULT_CELL_STUCK_0, 6, 0, 119, 62);

    progress("write-mask bit 5 stuck enabled in partition 6, macro 2");
    fault_kind = FAULT_MASK_STUCK_ON;
    fault_partition = 6;
    fault_ingress = 2;
    fault_address = 0;
    fault_bit = 5;
    run_mbist("mask stuck on");
    read_mbist_results("mask stuck on", 6, 2, {1'b1, 7'd0});

    fault_kind = FAULT_NONE;
    fault_partition = -1;
    fault_ingress = -1;
    mbist_checks_on = 1'b0;
    check(mbist_cycles_checked > 0 && mbist_cycles_failed == 0,
          $sformatf("MBIST mode: ing_ready 0 and no grant in %0d cycles with updates offered (%0d failed)",
                    mbist_cycles_checked, mbist_cycles_failed));
    flush_update_queues();

    // functional use after a core reset
    progress("leaving MBIST mode through a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    mbist_mode = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
    enable_all_destinations();
    wait_all_ready(400);
    apb_read(ADDR_STATUS, data);
    check(data[1:0] == 2'b00, $sformatf("STATUS after MBIST mode is left (%h)", data));
    write_all_bases(7'd2);
    wait_cycles(100);
    random_updates(300);
    clear_all_backlogs();
    wait_cycles(100);
  endtask

  task automatic start_up_mbist();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) next_cycle();
    compare_on = 1'b1;
    repeat (4) next_cycle();
    wait (power_on_pclk_edges >= 4);
    #3.7;
    presetn = 1'b1;
    @(negedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
    progress("resets released in MBIST mode");
    enable_all_destinations();
    for (int g = 0; g < ports; g++) push_probe(g, g, 1'b1);
    wait_cycles(300);
    check(ing_ready === '0, $sformatf("ing_ready stays 0 in MBIST mode 300 cycles after the reset (seen %h)", ing_ready));
  endtask

  // Ingresses 0 and 1 of a partition pick in the same cycle, so with equal updates their credits for a
  // destination become eligible at the same edge. Rotate the destinations by partition to keep the root
  // arbiters free, and the arbiter's reset pointer must then offer ingress 0 first, one edge ahead of 1.
  task automatic first_offers_after_reset();
    longint first_grant [16][64];
    int baseline [16][64];
    int wrong;
    int missing;
    progress("first offers after reset: ingresses 0 and 1 of every partition to every destination");
    for (int k = 0; k < 16; k++) begin
      for (int d = 0; d < ports; d++) begin
        first_grant[k][d] = -1;
        baseline[k][d] = grant_total[8 * (k / 2) + k % 2][d];
      end
    end
    for (int n = 0; n < ports; n++) begin
      for (int p = 0; p < 8; p++) begin
        push_update(8 * p, (8 * p + n) % 64, 1'b1);
        push_update(8 * p + 1, (8 * p + n) % 64, 1'b1);
      end
    end
    repeat (400) begin
      next_cycle();
      for (int k = 0; k < 16; k++) begin
        for (int d = 0; d < ports; d++) begin
          if (first_grant[k][d] < 0 && grant_total[8 * (k / 2) + k % 2][d] != baseline[k][d]) begin
            first_grant[k][d] = last_grant[8 * (k / 2) + k % 2][d];
          end
        end
      end
    end
    wrong = 0;
    missing = 0;
    for (int p = 0; p < 8; p++) begin
      for (int d = 0; d < ports; d++) begin
        if (first_grant[2 * p][d] < 0 || first_grant[2 * p + 1][d] < 0) begin
          missing++;
        end else if (first_grant[2 * p + 1][d] != first_grant[2 * p][d] + 1) begin
          if (wrong < 8) failure($sformatf("partition %0d destination %0d: first grants to ingress 0 at %0d and 1 at %0d",
                                           p, d, first_grant[2 * p][d], first_grant[2 * p + 1][d]));
          wrong++;
        end
      end
    end
    check(wrong == 0 && missing == 0,
          $sformatf("512 destination arbiters offered ingress 0 one edge ahead of ingress 1 (%0d not, %0d without grants)",
                    wrong, missing));
    clear_all_backlogs();
    wait_cycles(50);
  endtask

  // Exactly one grant per credit
  task automatic test_single_credit();
    int expected [64];
    int previous_grants [64];
    int waited;
    start_up();
    write_all_bases(7'd3);
    wait_cycles(100);
    first_offers_after_reset();

    // single-packet flows on every ingress at once
    progress("single-packet flows: set, grant, clear on the grant");
    for (int g = 0; g < ports; g++) begin
      int d;
      d = (5 * g + 3) % 64;
      previous_grants[g] = grant_total[g][d];
      single_packet[g][d] = 1'b1;
      push_update(g, d, 1'b1);
    end
    wait_cycles(400);
    for (int g = 0; g < ports; g++) begin
      int d;
      d = (5 * g + 3) % 64;
      check(grant_total[g][d] - previous_grants[g] == 1, $sformatf("ingress %0d destination %0d: %0d grant for one packet", g, d,
                                                         grant_total[g][d] - previous_grants[g]));
    end

    // one credit kept alive on a lone pair
    progress("lone credits held backlogged");
    pair_count = 8;
    for (int k = 0; k < 8; k++) begin
      pair_g[k] = 9 * k;
      pair_d[k] = 60 - k;
      expected[k] = 3;
    end
    measure_spacing(4, expected, 400);

    // contention in one destination arbiter and at the root
    progress("eight ingresses of partition 2 and ingress 3 of every partition to destination 7");
    for (int i = 0; i < 8; i++) push_update(16 + i, 7, 1'b1);
    for (int p = 0; p < 8; p++) if (p != 2) push_update(8 * p + 3, 7, 1'b1);
    wait_cycles(600);
    clear_all_backlogs();
    wait_cycles(50);

    // set and clear toggled back to back
    progress("set, clear and set back to back");
    for (int round = 0; round < 6; round++) begin
      for (int g = 0; g < ports; g += 3) begin
        int d;
        d = (g + 7 * round) % 64;
        push_update(g, d, 1'b1);
        push_update(g, d, 1'b0);
        push_update(g, d, 1'b1);
      end
      wait_cycles(20 + 5 * round);
      clear_all_backlogs();
    end
    wait_cycles(100);

    // one ingress to every destination
    progress("ingress 21 to every destination");
    for (int d = 0; d < ports; d++) push_update(21, d, 1'b1);
    wait_cycles(500);
    waited = 0;
    for (int d = 0; d < ports; d++) begin
      if (grant_total[21][d] == 0) waited++;
    end
    check(waited == 0, $sformatf("ingress 21 granted for every one of its 64 destinations (%0d never granted)", waited));
    clear_all_backlogs();
    wait_cycles(100);
  endtask

  // Continuous feedback with refresh of the other destinations
  task automatic test_feedback_refresh();
    int expected [64];
    logic [31:0] data;

    // feedback for ports 0 to 31 in every cycle from the first out of reset
    feedback_sweep = 1'b1;
    start_up();

    progress("after the reset: destinations 32 to 63 at the reset interval 127");
    pair_count = 32;
    for (int k = 0; k < 32; k++) begin
      pair_g[k] = k;
      pair_d[k] = 32 + k;
      expected[k] = 127;
    end
    measure_spacing(2, expected, 700);
    clear_all_backlogs();
    wait_cycles(20);

    progress("after APB writes: bases of 0 to 63 and the occupancy factors");
    for (int j = 0; j < 8; j++) write_base(j, 32'h0605_0406);
    apb_write(ADDR_OCC_HI, 32'h0818_2030);
    for (int j = 8; j < 16; j++) begin
      logic [31:0] value;
      for (int b = 0; b < 4; b++) value[8*b +: 8] = 8'(2 + ((4 * j + b) % 13));
      write_base(j, value);
    end
    apb_write(ADDR_OCC_LO, 32'h1010_1020);
    occupancy_factor[0] = 8'h20;
    apb_read(ADDR_OCC_LO, data);
    wait_cycles(80);
    for (int k = 0; k < 32; k++) expected[k] = spec_interval(base_setting[32 + k], 32, 16, 1'b0);

    // traffic to destinations 0 to 31 sees the records
    for (int g = 32; g < ports; g++) push_update(g, g - 32, 1'b1);
    measure_spacing(3, expected, 400);
    clear_all_backlogs();
    wait_cycles(20);

    progress("core reset with feedback running, then the intervals of 32 to 63 again");
    core_reset(10);
    enable_all_destinations();
    wait_all_ready(400);
    pair_count = 8;
    for (int k = 0; k < 8; k++) begin
      pair_g[k] = 40 + k;
      pair_d[k] = 32 + 4 * k;
      expected[k] = 127;
    end
    measure_spacing(2, expected, 700);
    clear_all_backlogs();
    feedback_sweep = 1'b0;
    wait_cycles(20);
  endtask

  // Clears against every stage of the credit pipeline
  task automatic test_late_clear();
    int previous_grants [64];
    int wrong;
    int latency_group [2];
    int interval;
    interval = 3;
    start_up();
    write_all_bases(7'(interval));
    wait_cycles(100);

    progress("single-packet flows with the clear accepted in the cycle after the grant");
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < ports; g++) begin
        int d;
        d = (11 * g + round) % 64;
        previous_grants[g] = grant_total[g][d];
        single_packet[g][d] = 1'b1;
        push_update(g, d, 1'b1);
      end
      wait_cycles(150);
      wrong = 0;
      for (int g = 0; g < ports; g++) begin
        int d;
        d = (11 * g + round) % 64;
        if (grant_total[g][d] - previous_grants[g] != 1) begin
          failure($sformatf("single packet of ingress %0d to %0d got %0d grants", g, d, grant_total[g][d] - previous_grants[g]));
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("round %0d: 64 single-packet flows, %0d without exactly one grant", round, wrong));
    end

    // lone credit set at u and cleared at u + delta, for every delta
    for (int group = 0; group < 2; group++) begin
      int g;
      g = group == 0 ? 10 : 13;
      progress($sformatf("ingress %0d: clear at every stage", g));

      // Align every set of the group to one residue of the pick period, because the set-to-grant offset
      // of a lone credit moves by up to three edges with the set's position in the pick rotation.
      next_cycle();
      while (cycle % PICK_PERIOD != 0) next_cycle();
      previous_grants[0] = grant_total[g][0];
      push_update(g, 0, 1'b1);
      begin
        longint accept_edge;
        int waited;
        accept_edge = cycle + 1;
        waited = 0;
        while (grant_total[g][0] == previous_grants[0] && waited < 100) begin
          next_cycle();
          waited++;
        end
        latency_group[group] = int'(last_grant[g][0] - accept_edge);
        push_update(g, 0, 1'b0);
        progress($sformatf("lone credit granted %0d edges after its set", latency_group[group]));
      end
      wait_cycles(40);

      for (int delta = 1; delta <= latency_group[group] + 2; delta++) begin
        int d;
        int got;
        bit expect_grant;
        d = 1 + delta;
        next_cycle();
        while (cycle % PICK_PERIOD != 0) next_cycle();
        previous_grants[1] = grant_total[g][d];
        push_update(g, d, 1'b1);
        repeat (delta) next_cycle();
        push_update(g, d, 1'b0);
        wait_cycles(latency_group[group] + 30);
        got = grant_total[g][d] - previous_grants[1];

        // the offer is loaded three edges before its grant; a clear acting there leaves it to its result
        expect_grant = delta >= latency_group[group] - 4;
        check(got == (expect_grant ? 1 : 0),
              $sformatf("ingress %0d destination %0d clear %0d edges after set (offer load at %0d): %0d grants, expected %0d",
                        g, d, delta, latency_group[group] - 3, got, expect_grant ? 1 : 0));
      end

      // A clear that acts at the loading edge leaves the credit on offer, so a set that follows before its
      // result starts the next credit only after the win, one lone credit period after the grant.
      for (int gap = 1; gap <= 4; gap++) begin
        int d;
        int grants_before;
        int waited;
        longint accept_edge;
        longint grant_edges [2];
        d = 40 + 4 * group + gap;
        next_cycle();
        while (cycle % PICK_PERIOD != 0) next_cycle();
        grants_before = grant_total[g][d];
        push_update(g, d, 1'b1);
        accept_edge = cycle + 1;
        repeat (latency_group[group] - 4) next_cycle();
        push_update(g, d, 1'b0);
        repeat (gap) next_cycle();
        push_update(g, d, 1'b1);
        grant_edges[0] = -1;
        grant_edges[1] = -1;
        waited = 0;
        while (grant_total[g][d] - grants_before < 2 && waited < 200) begin
          next_cycle();
          waited++;
          if (grant_total[g][d] - grants_before == 1 && grant_edges[0] < 0) grant_edges[0] = last_grant[g][d];
        end
        if (grant_total[g][d] - grants_before >= 2) grant_edges[1] = last_grant[g][d];
        push_update(g, d, 1'b0);
        check(grant_edges[0] == accept_edge + latency_group[group]
              && grant_edges[1] == grant_edges[0] + lone_credit_period(interval),
              $sformatf("ingress %0d destination %0d clear at the offer load, set %0d edges later: grants at %0d and %0d, expected %0d and %0d",
                        g, d, gap, grant_edges[0], grant_edges[1], accept_edge + latency_group[group],
                        accept_edge + latency_group[group] + lone_credit_period(interval)));
        wait_cycles(30);
      end
    end

    disable_at_every_edge(latency_group[0]);
    clear_while_disabled(latency_group[1]);

    // clears during contention
    progress("random clears under contention");
    random_hot_destinations = 4;
    random_set_percent = 50;
    random_update_percent = 40;
    random_updates(1500);
    clear_all_backlogs();
    wait_cycles(300);
  endtask

  // A disable that acts at every edge of a lone credit's pipeline, counted from its slot read. The offer
  // captured at edge 3 decides: a write that acts at edge 3 or later lets this credit through, and one that
  // acts at edge 2 or earlier holds it until the destination is enabled again. The write's edge moves with
  // the pclk phase, so trials go on until edges 2 to 6 have all been hit.
  task automatic disable_at_every_edge(input int set_to_grant);
    int g;
    int trial;
    bit landed [16];
    g = 10;
    for (int k = 0; k < 16; k++) landed[k] = 1'b0;
    trial = 0;
    while (!(landed[2] && landed[3] && landed[4] && landed[5] && landed[6]) && trial < 64) begin
      int d;
      int total;
      int waited;
      int position;
      longint write_edge;
      longint read_edge;
      longint expected_last;
      d = 56 + trial % 8;
      total = grant_total[g][d];
      read_watch_edges.delete();
      read_watch_g = g;
      read_watch_d = d;

      // Each trial starts a fixed time after the last access, and the write starts at the next pclk edge
      // after the credit's first grant. Shift the credit against pclk by one more edge in every trial, and
      // delay the write by 0, 4, 8 or 12 edges, to move the write over the whole lap.
      wait_cycles(trial % 9);
      push_update(g, d, 1'b1);
      waited = 0;
      while (grant_total[g][d] == total && waited < set_to_grant + 20) begin
        next_cycle();
        waited++;
      end
      wait_cycles(4 * ((trial / 9 + 2) % 4));

      apb_write(ADDR_ENABLE_HI, ~(32'd1 << (d - 32)));
      write_edge = enable_answer_write;
      position = -1;
      for (int k = 0; k < read_watch_edges.size(); k++) if (read_watch_edges[k] <= write_edge) position = k;
      if (position < 0 || (position < 1 && write_edge - read_watch_edges[position] < 3)) begin
        failure($sformatf("trial %0d: no slot read of ingress %0d destination %0d to judge the write at %0d by", trial, g,
                          d, write_edge));
        break;
      end
      read_edge = read_watch_edges[position];
      expected_last = write_edge - read_edge >= 3 ? read_edge + READ_TO_GRANT : read_watch_edges[position - 1] + READ_TO_GRANT;
      if (write_edge - read_edge < 16) landed[write_edge - read_edge] = 1'b1;
      wait_cycles(40);
      check(last_grant[g][d] == expected_last,
            $sformatf("disable at edge %0d of the credit read at %0d (write at %0d): last grant at %0d, expected %0d",
                      write_edge - read_edge, read_edge, write_edge, last_grant[g][d], expected_last));

      // the held credit is granted again by the bound
      expect_held_grant(g, d);
      apb_write(ADDR_ENABLE_HI, 32'hFFFF_FFFF);
      wait_cycles(ENABLE_BOUND + 5);
      check(held_g.size() == 0, $sformatf("held credit of ingress %0d destination %0d granted after the enable", g, d));
      read_watch_g = -1;
      push_update(g, d, 1'b0);
      wait_cycles(30);
      trial++;
    end
    check(landed[2] && landed[3] && landed[4] && landed[5] && landed[6],
          $sformatf("disables landed at edges 2 to 6 of an offer's pipeline in %0d trials (2:%b 3:%b 4:%b 5:%b 6:%b)", trial,
                    landed[2], landed[3], landed[4], landed[5], landed[6]));
  endtask

  // A backlog clear while the destination is disabled drops the held credit, also when the clear meets its
  // offer, whose result is a loss. The credit is offered every fourth edge from two edges after its slot read,
  // and the clear is accepted at each of the four positions against that rotation.
  task automatic clear_while_disabled(input int set_to_grant);
    int g;
    g = 13;
    for (int position = 0; position < OFFER_PERIOD; position++) begin
      int d;
      int total;
      int waited;
      longint read_edge;
      longint accept_edge;
      d = 49 + position;
      progress($sformatf("destination %0d disabled, ingress %0d's held credit cleared %0d edges into its offer period", d, g,
                         position));
      apb_write(ADDR_ENABLE_HI, ~(32'd1 << (d - 32)));
      total = grant_total[g][d];
      push_update(g, d, 1'b1);
      wait_cycles(60);
      read_edge = model.slot_read_cycle(g, d);
      while ((cycle + 1 - read_edge - 2) % OFFER_PERIOD != position) next_cycle();
      push_update(g, d, 1'b0);
      wait_cycles(20);
      apb_write(ADDR_ENABLE_HI, 32'hFFFF_FFFF);
      wait_cycles(40);
      check(grant_total[g][d] == total, $sformatf("no grant for the dropped credit of ingress %0d destination %0d (%0d)", g, d,
                                                  grant_total[g][d] - total));

      // the in-flight bit went with it, so a new set is granted as a fresh credit
      next_cycle();
      while (cycle % PICK_PERIOD != 0) next_cycle();
      push_update(g, d, 1'b1);
      accept_edge = cycle + 1;
      waited = 0;
      while (grant_total[g][d] == total && waited < 100) begin
        next_cycle();
        waited++;
      end
      check(grant_total[g][d] == total + 1 && last_grant[g][d] == accept_edge + set_to_grant,
            $sformatf("new credit of ingress %0d destination %0d granted at %0d, expected %0d", g, d, last_grant[g][d],
                      accept_edge + set_to_grant));
      push_update(g, d, 1'b0);
      wait_cycles(30);
    end
  endtask

  // Core reset during APB writes and reads
  task automatic test_apb_core_reset();
    logic [31:0] data;
    logic error;
    bit completed;
    start_up();
    write_base(4, 32'h0404_0404);
    write_base(5, 32'h0404_0404);
    wait_cycles(100);
    random_update_percent = 10;

    for (int position = 0; position < 8; position++) begin
      logic [11:0] address;
      logic [11:0] first_address;
      logic [31:0] value;
      bit write;
      int expected_select;
      logic [31:0] expected_base;
      realtime offset;
      int resets_before;
      bit after_release;
      write = (position % 2) == 0;
      address = position % 4 < 2 ? ADDR_MBIST_SELECT : ADDR_BASE + 12'h00C;
      value = address == ADDR_MBIST_SELECT ? 32'(1 + position % 7) : 32'h0102_0304;
      offset = 3.0 + 4.1 * position;
      random_updates(200);
      progress($sformatf("position %0d: core reset %0.1f ns into a %s of 0x%03h", position, offset,
                         write ? "write" : "read", address));

      // assert the core reset at a different point of the handshake in every round
      resets_before = core_resets;
      fork
        begin
          apb_rule_access(write, address, value, data, error, completed);
          after_release = core_resets != resets_before && rst_n === 1'b1;
        end
        begin
          @(posedge apb_psel);
          #(offset);
          assert_core_reset();
          wait_cycles(20 + 3 * position);
          @(negedge clk);
          #(clk_period_ns * 0.3);
          rst_n = 1'b1;
        end
      join
      check(completed, $sformatf("access across the core reset ends (error %b, after the release %b)", error,
                                 after_release));

      // The idle bridge starts the access before it can see the reset, so an access that is still open at
      // the release holds its request into the core's first cycle and must be refused.
      check(!after_release || error === 1'b1,
            $sformatf("access still open at the release ends with apb_pslverr (error %b)", error));
      if (!write && completed && !error && address != ADDR_MBIST_SELECT) begin
        check(data == 32'h7F7F_7F7F, $sformatf("OKAY read of BASE_3 across the core reset gives %h", data));
      end

      // the reset undoes a write performed before it, and a refused one has no effect
      expected_select = 0;
      expected_base = 32'h7F7F_7F7F;
      wait_all_ready(400);
      apb_rule_access(1'b0, ADDR_MBIST_SELECT, 32'h0, data, error, completed);
      check(completed && !error && data == 32'(expected_select),
            $sformatf("MBIST_SELECT reads %0d after the access across the reset, expected %0d", data, expected_select));
      apb_rule_access(1'b0, ADDR_BASE + 12'h00C, 32'h0, data, error, completed);
      check(completed && !error && data == expected_base,
            $sformatf("BASE_3 reads %h after the access across the reset, expected %h", data, expected_base));

      // an access started while the bridge sees the core in reset fails with no effect
      assert_core_reset();
      #40.0;
      apb_rule_access(1'b1, ADDR_MBIST_SELECT, 32'h6, data, error, completed);
      check(completed && error === 1'b1, $sformatf("write during the core reset ends with apb_pslverr (%b)", error));
      apb_rule_access(1'b0, ADDR_ID, 32'h0, data, error, completed);
      check(completed && error === 1'b1, $sformatf("read during the core reset ends with apb_pslverr (%b)", error));

      // release, then an access in the first pclk cycle after
      @(negedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1'b1;
      expected_select = 0;
      expected_base = 32'h7F7F_7F7F;
      first_address = position % 4 == 0 ? ADDR_MBIST_SELECT : ADDR_BASE + 12'h00C;
      if (position % 2 == 0) begin
        apb_rule_access(1'b1, first_address, 32'h0000_0003, data, error, completed);
        if (completed && !error) begin
          if (first_address == ADDR_MBIST_SELECT) expected_select = 3;
          else expected_base = 32'h0000_0003;
        end
      end else begin
        apb_rule_access(1'b0, ADDR_ID, 32'h0, data, error, completed);
        if (completed && !error) check(data == ID_VALUE, $sformatf("OKAY read of ID after the reset gives %h", data));
      end
      check(completed, $sformatf("access in the first pclk cycle after the core reset ends (error %b)", error));
      wait_all_ready(400);

      // read back: the reset undid every earlier write
      apb_rule_access(1'b0, ADDR_MBIST_SELECT, 32'h0, data, error, completed);
      check(completed && !error && data == 32'(expected_select),
            $sformatf("MBIST_SELECT reads %0d, expected %0d", data, expected_select));
      apb_rule_access(1'b0, ADDR_BASE + 12'h00C, 32'h0, data, error, completed);
      check(completed && !error && data == expected_base, $sformatf("BASE_3 reads %h, expected %h", data, expected_base));

      // resynchronize the model and enable every destination
      apb_write(ADDR_MBIST_SELECT, 32'h0);
      enable_all_destinations();
      write_base(3, 32'h7F7F_7F7F);
      write_base(4, 32'h0404_0404);
      write_base(5, 32'h0404_0404);
      wait_cycles(100);
    end
    random_updates(300);
    clear_all_backlogs();
    wait_cycles(100);
  endtask

  // Partition 0 against five saturating partitions, from the back of the root order
  // Nine ingresses of partitions 2 and 4 backlogged to one destination at interval 1, the updates
  // presented in one cycle, swept over four consecutive start cycles k mod 4 = 3, 0, 1, 2 after a core
  // reset and the boot sequence. Every grant must come within the ingress bound of its slot read, and at
  // the end no contender may hold a credit read longer ago than the bound.
  task automatic ingress_bound_sweep();
    int contenders [9] = '{17, 20, 23, 32, 34, 35, 36, 37, 38};
    int destination;
    destination = 62;
    for (int start = 0; start < 4; start++) begin
      int phase;
      int grants_before [9];
      int least;
      longint present_k;
      phase = (start + 3) % 4;
      assert_core_reset();
      wait_cycles(12);
      @(negedge clk);
      #(clk_period_ns * 0.2);
      rst_n = 1'b1;
      enable_all_destinations();
      write_all_bases(7'd1);
      wait_all_ready(400);
      wait_cycles(20);
      while (int'(model.count) % 4 != phase) next_cycle();
      present_k = longint'(model.count);
      for (int n = 0; n < 9; n++) begin
        grants_before[n] = grant_total[contenders[n]][destination];
        push_update(contenders[n], destination, 1'b1);
      end
      progress($sformatf("ingress bound: nine ingresses backlogged to destination %0d in a cycle with k mod 4 = %0d",
                         destination, int'(present_k % 4)));
      ingress_bound_on = 1'b1;
      next_cycle();
      check(queues_empty(), "the nine updates were accepted at the edge that ends their cycle");
      wait_cycles(4000);
      least = 1 << 30;
      for (int n = 0; n < 9; n++) begin
        int g;
        longint read_cycle;
        g = contenders[n];
        read_cycle = model.slot_read_cycle(g, destination);
        if (grant_total[g][destination] - grants_before[n] < least) least = grant_total[g][destination] - grants_before[n];
        check(read_cycle <= last_grant[g][destination] || cycle - read_cycle <= INGRESS_BOUND,
              $sformatf("ingress %0d: %0d grants, credit read at %0d waits at most %0d edges at edge %0d", g,
                        grant_total[g][destination] - grants_before[n], read_cycle, INGRESS_BOUND, cycle));
      end
      ingress_bound_on = 1'b0;
      progress($sformatf("k mod 4 = %0d: the fewest grants of a contender in 4,000 cycles is %0d", int'(present_k % 4), least));
      clear_all_backlogs();
      wait_cycles(300);
    end
    // Heavy contention on every destination: all 64 ingresses backlogged to the eight destinations
    // r, r + 8, ..., r + 56 at interval 1, two credits a cycle for each of them, so that every destination
    // arbiter of every partition holds on losing heads at every pointer position
    for (int r = 0; r < 8; r++) begin
      int grants_before;
      grants_before = grants_checked;
      for (int g = 0; g < ports; g++) begin
        for (int n = 0; n < 8; n++) push_update(g, r + 8 * ((g + n) % 8), 1'b1);
      end
      ingress_bound_on = 1'b1;
      wait_updates_done(400);
      wait_cycles(500);
      ingress_bound_on = 1'b0;
      progress($sformatf("destinations %0d, %0d, ..., %0d, each backlogged by all 64 ingresses: %0d grants", r, r + 8,
                         r + 56, grants_checked - grants_before));
      clear_all_backlogs();
      wait_cycles(300);
    end
    check(ingress_bound_checked > 0 && ingress_bound_worst <= INGRESS_BOUND,
          $sformatf("%0d grants within the ingress bound, the longest %0d edges from slot read (bound %0d)",
                    ingress_bound_checked, ingress_bound_worst, INGRESS_BOUND));
  endtask

  task automatic test_root_fairness();
    int destination;
    int held_back;
    destination = 9;
    start_up();
    write_base(2, 32'h7F7F_017F);
    wait_cycles(100);
    held_back = 0;

    for (int trial = 0; trial < 16; trial++) begin
      int g;
      int lead;
      int previous_grants;
      int lead_grants;
      int waited;
      longint read_cycle;
      longint grant_edge;
      longint wait_edges;
      longint offers;
      g = trial % 8;
      lead = (g + 4) % 8;
      progress($sformatf("trial %0d: partition 0 granted alone, then partitions 1 to 5 saturate destination %0d",
                         trial, destination));

      // grant partition 0 alone, so that it is the most recently granted partition
      lead_grants = grant_total[lead][destination];
      single_packet[lead][destination] = 1'b1;
      push_update(lead, destination, 1'b1);
      waited = 0;
      while (grant_total[lead][destination] == lead_grants && waited < 100) begin
        next_cycle();
        waited++;
      end
      check(grant_total[lead][destination] == lead_grants + 1,
            $sformatf("partition 0 ingress %0d granted alone at %0d", lead, last_grant[lead][destination]));

      // saturate at once and offer partition 0's next credit among them
      for (int p = 1; p <= 5; p++) begin
        for (int i = 0; i < 8; i++) push_update(8 * p + i, destination, 1'b1);
      end
      wait_cycles(int'($urandom_range(3)));
      previous_grants = grant_total[g][destination];
      single_packet[g][destination] = 1'b1;
      push_update(g, destination, 1'b1);
      waited = 0;
      while (grant_total[g][destination] == previous_grants && waited < 300) begin
        next_cycle();
        waited++;
      end

      // the grant must come by the eighth offer. Offers of one credit lie at least four edges apart, so the
      // count of offers that fit between the first, two edges after the slot read, and the one that won,
      // three edges before the grant, bounds the offers made
      grant_edge = last_grant[g][destination];
      read_cycle = model.slot_read_cycle(g, destination);
      wait_edges = grant_edge - read_cycle;
      offers = (wait_edges - READ_TO_GRANT) / OFFER_PERIOD + 1;
      if (offers > 1) held_back++;
      if (grant_total[g][destination] == previous_grants) begin
        check(1'b0, $sformatf("partition 0 ingress %0d: slot read at %0d, no grant in %0d cycles (bound the offer %0d)", g,
                              read_cycle, waited, FAIRNESS_OFFERS));
      end else begin
        check(grant_total[g][destination] == previous_grants + 1 && read_cycle >= 0 && wait_edges >= READ_TO_GRANT
              && offers <= FAIRNESS_OFFERS,
              $sformatf("partition 0 ingress %0d: slot read at %0d, granted at %0d, within offer %0d (bound %0d)", g,
                        read_cycle, grant_edge, offers, FAIRNESS_OFFERS));
      end

      // end the saturation and let its credits drain
      for (int p = 1; p <= 5; p++) begin
        for (int i = 0; i < 8; i++) push_update(8 * p + i, destination, 1'b0);
      end
      wait_cycles(40);
    end
    check(held_back > 0, $sformatf("partition 0 lost its first offer in %0d of 16 trials", held_back));
    clear_all_backlogs();
    wait_cycles(200);
    fairness_after_enable(destination);
    ingress_bound_sweep();
  endtask

  // The same order after the destination was disabled: partition 0 granted last, then partitions 1 to 7
  // and partition 0 hold credits while the destination is disabled. The age matrix holds, so all seven are
  // ahead of partition 0 when the enable rises, and partition 0 must be granted within eight offers counted
  // from its first offer loaded at or after the enable's edge.
  task automatic fairness_after_enable(input int destination);
    int worst;
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int g;
      int lead;
      int lead_grants;
      int waited;
      int total;
      longint write_edge;
      longint read_edge;
      longint first_offer;
      longint grant_edge;
      longint offers;
      g = trial;
      lead = (g + 4) % 8;
      progress($sformatf("trial %0d: destination %0d disabled under load from partitions 0 to 7, then enabled", trial,
                         destination));

      lead_grants = grant_total[lead][destination];
      single_packet[lead][destination] = 1'b1;
      push_update(lead, destination, 1'b1);
      waited = 0;
      while (grant_total[lead][destination] == lead_grants && waited < 100) begin
        next_cycle();
        waited++;
      end

      apb_write(ADDR_ENABLE_LO, ~(32'd1 << destination));
      for (int p = 1; p < 8; p++) begin
        for (int i = 0; i < 8; i++) push_update(8 * p + i, destination, 1'b1);
      end
      total = grant_total[g][destination];
      push_update(g, destination, 1'b1);
      wait_cycles(60 + trial);

      read_edge = model.slot_read_cycle(g, destination);
      expect_held_grant(g, destination);
      apb_write(ADDR_ENABLE_LO, 32'hFFFF_FFFF);
      write_edge = enable_answer_write;
      waited = 0;
      while (grant_total[g][destination] == total && waited < 200) begin
        next_cycle();
        waited++;
      end
      grant_edge = held_granted_at;
      // the offers loaded at or after the enable's edge lie at least four edges apart, the first at or
      // after it, so their count up to the winning one, three edges before the grant, is bounded so
      first_offer = write_edge;
      offers = (grant_edge - 3 - first_offer) / OFFER_PERIOD + 1;
      if (offers > worst) worst = int'(offers);
      check(grant_total[g][destination] > total && read_edge < write_edge && grant_edge - 3 >= first_offer
            && offers <= FAIRNESS_OFFERS,
            $sformatf("ingress %0d: slot read at %0d, enable at %0d, counting offers from %0d, granted at %0d, within offer %0d (bound %0d)",
                      g, read_edge, write_edge, first_offer, grant_edge, offers, FAIRNESS_OFFERS));

      push_update(g, destination, 1'b0);
      for (int p = 1; p < 8; p++) begin
        for (int i = 0; i < 8; i++) push_update(8 * p + i, destination, 1'b0);
      end
      wait_cycles(40);
    end
    progress($sformatf("after an enable partition 0 waited %0d offers at most", worst));
    clear_all_backlogs();
    wait_cycles(100);
  endtask

  // APB traffic of the random run. One group of 16 destinations (d mod 4 equal) at a time is disabled and,
  // after HOLD_CYCLES, enabled again, each write after a random wait so that it meets pclk at another phase.
  // The watch pairs of the group hold their credits by then and must be granted within the bound.
  int toggle_group = 0;
  bit [63:0] toggled = '0;

  task automatic toggle_apb_traffic();
    bit disabled;
    longint disabled_at;
    logic [63:0] group;
    apb_traffic_done = 1'b0;
    disabled = 1'b0;
    disabled_at = 0;
    group = '0;
    while (apb_traffic_on || disabled) begin
      random_apb(1);
      wait_cycles(int'($urandom_range(12)));
      if (!disabled && apb_traffic_on) begin
        group = 64'h1111_1111_1111_1111 << toggle_group;
        progress($sformatf("disabling destinations %0d, %0d, ... %0d", toggle_group, toggle_group + 4, toggle_group + 60));
        write_enables(~group);
        disabled = 1'b1;
        disabled_at = cycle;
      end else if (disabled && (cycle - disabled_at >= HOLD_CYCLES || !apb_traffic_on)) begin
        if (cycle - disabled_at >= HOLD_CYCLES) begin
          for (int p = 0; p < 8; p++) begin
            for (int j = 0; j < 4; j++) begin
              if (group[(p + j) % 8] && backlog_seen[8 * p + 7][(p + j) % 8]) expect_held_grant(8 * p + 7, (p + j) % 8);
            end
          end
        end
        progress($sformatf("enabling destinations %0d, %0d, ... %0d after %0d cycles", toggle_group, toggle_group + 4,
                           toggle_group + 60, cycle - disabled_at));
        write_enables('1);
        toggled |= group;
        disabled = 1'b0;
        toggle_group = (toggle_group + 1) % 4;
      end
    end
    apb_traffic_done = 1'b1;
  endtask

  // Random updates, feedback and APB traffic, with destinations disabled and enabled in mid-traffic
  task automatic test_random();
    int spread;
    start_up();
    watch_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] value;
      logic [6:0] watch_base;

      // change the rate settings only while no lookup can happen
      progress($sformatf("phase %0d: new rate settings", phase));
      for (int j = 0; j < 16; j++) begin
        if ($urandom_range(2) == 0) write_base(j, $urandom & 32'h0F0F_0F0F | 32'h0101_0101);
      end
      if ($urandom_range(1) == 0) begin
        value = $urandom;
        apb_write(ADDR_OCC_LO, value);
        occupancy_factor[0] = value[7:0];
      end
      if ($urandom_range(1) == 0) apb_write(ADDR_OCC_HI, $urandom & 32'h3F3F_3F3F);
      if ($urandom_range(1) == 0) apb_write(ADDR_MARK, 32'(8 + $urandom_range(40)));

      // every watch destination at one interval; no feedback reaches them, so their stored index stays 0
      watch_base = 7'(1 + $urandom_range(7));
      write_base(0, {4{1'b0, watch_base}});
      write_base(1, {4{1'b0, watch_base}});
      watch_interval = spec_interval(watch_base, occupancy_factor[0], 16, 1'b0);
      wait_cycles(80);

      progress($sformatf("phase %0d: random traffic, watch pairs at interval %0d", phase, watch_interval));
      for (int p = 0; p < 8; p++) begin
        for (int j = 0; j < 4; j++) push_update(8 * p + 7, (p + j) % 8, 1'b1);
      end
      watch_start();
      random_hot_destinations = 2 + int'($urandom_range(14));
      random_update_percent = 5 + int'($urandom_range(40));
      random_set_percent = 40 + int'($urandom_range(40));
      feedback_random_percent = int'($urandom_range(60));
      apb_traffic_on = 1'b1;
      fork
        toggle_apb_traffic();
        begin
          random_updates(900);
          apb_traffic_on = 1'b0;
        end
      join
      feedback_random_percent = 0;
      clear_all_backlogs();
      wait_cycles(20);
    end
    watch_on = 1'b0;
    wait_cycles(200);

    spread = 0;
    for (int k = 0; k <= ANSWER_MAX; k++) begin
      if (answer_offsets[k] != 0) progress($sformatf("%0d enable writes acted %0d edges before apb_pready", answer_offsets[k], k));
    end
    for (int k = 0; k < 4; k++) if (pready_phases[k] != 0) spread++;
    check(toggled == '1 && held_met > 0 && held_g.size() == 0,
          $sformatf("every destination disabled and enabled in mid-traffic (%h), %0d held credits granted within the bound",
                    toggled, held_met));
    check(spread == 4, $sformatf("%0d enable writes, apb_pready in each quarter of the clk cycle: %0d %0d %0d %0d",
                                 enable_answers, pready_phases[0], pready_phases[1], pready_phases[2], pready_phases[3]));
    check(watch_lost == 0 && watch_doubled == 0 && watch_grants > 0,
          $sformatf("watch pairs: %0d grants, %0d lost, %0d doubled", watch_grants, watch_lost, watch_doubled));
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int n = 0; n < test_name.len(); n++) seed = seed * 31 + int'(test_name[n]);
    void'($urandom(seed));
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "mbist": test_mbist();
      "single_credit": test_single_credit();
      "feedback_refresh": test_feedback_refresh();
      "late_clear": test_late_clear();
      "apb_core_reset": test_apb_core_reset();
      "root_fairness": test_root_fairness();
      "random": test_random();
      default: failure($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0d] %s: %0d cycles compared with the model, %0d with a mismatch", cycle, test_name, compared_cycles,
             mismatch_cycles);
    $display("[%0d] %s: %0d grants checked against the credit scoreboard, %0d updates accepted, %0d feedback records",
             cycle, test_name, grants_checked, updates_accepted, feedback_records);
    $display("[%0d] %s: %0d APB accesses compared with the model, %0d checked by rule, %0d checks, %0d errors", cycle,
             test_name, apb_accesses, apb_rule_accesses, checks, errors);
    if (held_met > 0 && held_latest < 0) begin
      $display("[%0d] %s: %0d held credits granted after an enable, the latest %0d edges before P, bound P + %0d", cycle,
               test_name, held_met, -held_latest, ENABLE_BOUND);
    end else if (held_met > 0) begin
      $display("[%0d] %s: %0d held credits granted after an enable, the latest at P + %0d, bound P + %0d", cycle, test_name,
               held_met, held_latest, ENABLE_BOUND);
    end
    if (compared_cycles == 0) begin
      errors++;
      $display("no cycle was compared with the model");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
