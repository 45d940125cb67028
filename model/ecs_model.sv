// Scheduler reference model

module ecs_model #(
  parameter int LOOKUP_PORTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  ing_valid,
  input  logic [63:0]  ing_set,
  input  logic [383:0] ing_dest,
  input  logic         fb_valid,
  input  logic [5:0]   fb_port,
  input  logic [7:0]   fb_occupancy,
  input  logic         fb_mark,
  input  logic         mbist_mode,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [63:0]  ing_ready,
  output logic [63:0]  grant_valid,
  output logic [383:0] grant_ingress,
  output logic         apb_pready
);

  import ecs_macro_fault_pkg::*;

  localparam int PICK_PERIOD = 8 / LOOKUP_PORTS;
  localparam int MBIST_OPERATIONS = 2560;
  localparam logic [63:0] PATTERN_A = 64'h5555_5555_5555_5555;
  localparam logic [31:0] DESIGN_ID = 32'h0EC5_0110;
  localparam int WORD_ENABLE_LO = 12;
  localparam int WORD_ENABLE_HI = 13;

  typedef struct packed {
    logic        valid;
    logic [5:0]  dest;
    logic [6:0]  base;
    logic [7:0]  occupancy_factor;
    logic [7:0]  mark_factor;
    logic [14:0] first_product;
    logic [22:0] second_product;
    logic [6:0]  value;
  } lane_t;

  longint unsigned cycle = 0;

  // Reset chain
  logic reset_first = 1'b0;
  logic reset_second = 1'b0;
  logic reset_pipeline = 1'b0;
  logic partition_run = 1'b0;

  // Partition state, indexed by chip ingress where per ingress
  logic [7:0]  count;
  logic        swept;
  logic [63:0] ready;
  logic [63:0] update_valid;
  logic [63:0] update_set;
  logic [5:0]  update_dest [64];
  logic [63:0] backlog [64];
  logic [63:0] inflight [64];
  logic [63:0] eligible [64];
  logic [5:0]  pick_pointer [64];
  logic [63:0] pick_valid;
  logic [5:0]  pick_dest [64];
  logic [63:0] insert_valid;
  logic [5:0]  insert_dest [64];
  logic [6:0]  insert_interval [64];
  logic [63:0] wheel [64][128];
  logic        wheels_written = 1'b1;
  logic        read_pending;
  logic [6:0]  read_slot;
  logic [63:0] slot_data [64];
  logic [63:0] history [4][64];
  logic [63:0] offer_valid [8];
  logic [2:0]  offer_ingress [8][64];
  logic [2:0]  arbiter_pointer [8][64];
  logic [63:0] arbiter_hold [8];
  logic [63:0] win_input [8];
  logic [6:0]  interval_table [64];

  // Top state
  logic [7:0]  root_valid [64];
  logic [2:0]  root_ingress [64][8];
  logic [2:0]  root_order [64][8];
  logic [63:0] grant_register_valid;
  logic [5:0]  grant_register_ingress [64];
  logic [7:0]  win_register [64];

  // Rate unit and registers
  logic [6:0]  base [64];
  logic [7:0]  occupancy_factor [8];
  logic [7:0]  mark_factor;
  logic [2:0]  stored_index [64];
  logic [63:0] stored_mark;
  logic        capture_valid;
  logic [5:0]  capture_port;
  logic [2:0]  capture_index;
  logic        capture_mark;
  logic [5:0]  refresh_counter;
  lane_t       record_lane [1:6];
  lane_t       refresh_lane [1:6];
  logic [2:0]  mbist_select;

  // Register handshake, APB side
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_REQUEST,
    BRIDGE_RELEASE
  } bridge_state_t;

  logic          preset_first = 1'b0;
  logic          preset_second = 1'b0;
  bridge_state_t bridge_state = BRIDGE_IDLE;
  logic          bridge_request = 1'b0;
  logic [1:0]    acknowledge_seen = 2'b11;
  logic [1:0]    core_seen = 2'b00;
  logic          bridge_take;
  logic [9:0]    access_word;
  logic          access_write;
  logic [31:0]   access_data;

  // Register handshake, core side
  logic [1:0]    request_seen = 2'b00;
  logic          core_running = 1'b0;
  logic          acknowledge = 1'b0;
  logic          core_start;
  logic [63:0]   dest_enable = '0;
  longint        enable_written_at = -1;

  // MBIST engines, all eight run in step
  logic        mbist_started;
  longint unsigned mbist_start_cycle;
  int          mbist_fail_operation [8][8];
  logic [6:0]  mbist_fail_address [8][8];

  // Latency records
  longint      slot_read_at [64][64];
  longint      record_applied_at [64];

  // Keep the large loops rolled, because unrolled they make the C++ build take many minutes
  initial begin
    /*verilator unroll_disable*/
    for (int g = 0; g < 64; g++) begin
      for (int d = 0; d < 64; d++) slot_read_at[g][d] = -1;
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++) record_applied_at[d] = -1;
    ing_ready = '0;
    grant_valid = '0;
    grant_ingress = '0;
    apb_pready = 1'b0;
    top_reset();
    partition_reset();
  end

  // Synchronize the core reset: asserted and released on two clk edges
  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    reset_second <= reset_first;
  end

  // Synchronize the APB reset in the same way on pclk
  always_ff @(posedge pclk) begin
    preset_first <= presetn;
    preset_second <= preset_first;
  end

  // Run the APB side of the register handshake. Register writes are otherwise applied when the testbench
  // reports the access, but the enables must land at the exact core edge, so the handshake is kept here
  // cycle by cycle. Variables seen by the other clock are assigned only at the clock edge.
  assign bridge_take = bridge_state == BRIDGE_IDLE && apb_psel && apb_penable && !apb_pready && !acknowledge_seen[1];

  always_ff @(posedge pclk) begin
    if (bridge_take) begin
      access_word <= apb_paddr[11:2];
      access_write <= apb_pwrite;
      access_data <= apb_pwdata;
    end
  end

  // After an APB reset the acknowledge reads as still up until the core is seen to drop it
  always_ff @(posedge pclk) begin
    if (!preset_second) begin
      acknowledge_seen <= 2'b11;
      core_seen <= 2'b00;
      bridge_state <= BRIDGE_IDLE;
      bridge_request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      acknowledge_seen <= {acknowledge_seen[0], acknowledge};
      core_seen <= {core_seen[0], reset_second};
      apb_pready <= 1'b0;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (bridge_take && !core_seen[1]) begin
            apb_pready <= 1'b1;
          end else if (bridge_take) begin
            bridge_request <= 1'b1;
            bridge_state <= BRIDGE_REQUEST;
          end
        end
        BRIDGE_REQUEST: begin
          if (acknowledge_seen[1]) begin
            apb_pready <= 1'b1;
            bridge_request <= 1'b0;
            bridge_state <= BRIDGE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen[1]) bridge_state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Run the core side; a request already up in the first cycle out of reset is refused
  always_ff @(posedge clk) begin
    request_seen <= {request_seen[0], bridge_request};
  end

  assign core_start = request_seen[1] && !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_second) begin
      core_running <= 1'b0;
      acknowledge <= 1'b0;
      dest_enable <= '0;
    end else begin
      core_running <= 1'b1;
      if (core_start) acknowledge <= 1'b1;
      else if (!request_seen[1]) acknowledge <= 1'b0;
      if (core_start && core_running && access_write) begin
        if (access_word == 10'(WORD_ENABLE_LO)) begin
          dest_enable[31:0] <= access_data;
          enable_written_at <= longint'(cycle) + 1;
        end
        if (access_word == 10'(WORD_ENABLE_HI)) begin
          dest_enable[63:32] <= access_data;
          enable_written_at <= longint'(cycle) + 1;
        end
      end
    end
  end

  function automatic void partition_reset();
    count = '0;
    swept = 1'b0;
    ready = '0;
    update_valid = '0;
    update_set = '0;
    pick_valid = '0;
    insert_valid = '0;
    read_pending = 1'b0;
    read_slot = '0;
    /*verilator unroll_disable*/
    for (int g = 0; g < 64; g++) begin
      update_dest[g] = '0;
      backlog[g] = '0;
      inflight[g] = '0;
      eligible[g] = '0;
      pick_pointer[g] = '0;
      pick_dest[g] = '0;
      insert_dest[g] = '0;
      insert_interval[g] = '0;
      slot_data[g] = '0;
      for (int entry = 0; entry < 4; entry++) history[entry][g] = '0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      offer_valid[p] = '0;
      win_input[p] = '0;
      arbiter_hold[p] = '0;
      /*verilator unroll_disable*/
      for (int d = 0; d < 64; d++) begin
        offer_ingress[p][d] = '0;
        arbiter_pointer[p][d] = '0;
      end
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++) interval_table[d] = 7'd127;
    record_lane[6] = '0;
    refresh_lane[6] = '0;
    mbist_started = 1'b0;
    mbist_start_cycle = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      for (int m = 0; m < 8; m++) begin
        mbist_fail_operation[p][m] = -1;
        mbist_fail_address[p][m] = '0;
      end
    end

    // Clear the wheels only when something was written, to keep long resets cheap
    if (wheels_written !== 1'b0) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < 64; g++) begin
        for (int slot = 0; slot < 128; slot++) wheel[g][slot] = '0;
      end
      wheels_written = 1'b0;
    end
  endfunction

  function automatic void top_reset();
    grant_register_valid = '0;
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++) begin
      root_valid[d] = '0;
      win_register[d] = '0;
      grant_register_ingress[d] = '0;
      for (int p = 0; p < 8; p++) begin
        root_ingress[d][p] = '0;
        root_order[d][p] = 3'(p);
      end
      base[d] = 7'd127;
      stored_index[d] = '0;
    end
    for (int k = 0; k < 8; k++) occupancy_factor[k] = 8'd16;
    mark_factor = 8'd16;
    stored_mark = '0;
    capture_valid = 1'b0;
    capture_port = '0;
    capture_index = '0;
    capture_mark = 1'b0;
    refresh_counter = '0;
    for (int stage = 1; stage <= 5; stage++) begin
      record_lane[stage] = '0;
      refresh_lane[stage] = '0;
    end
    mbist_select = '0;
  endfunction

  // Load stage 1 of a rate lane
  function automatic lane_t lane_load(logic [5:0] dest, logic [2:0] index, logic mark);
    lane_t stage;
    stage = '0;
    stage.valid = 1'b1;
    stage.dest = dest;
    stage.base = base[dest];
    stage.occupancy_factor = occupancy_factor[index];
    stage.mark_factor = mark ? mark_factor : 8'd16;
    return stage;
  endfunction

  // Advance a rate lane into stage `target`
  function automatic lane_t lane_advance(lane_t previous, int target);
    lane_t stage;
    logic [14:0] shifted;
    stage = previous;
    if (target == 2) stage.first_product = 15'(previous.base) * 15'(previous.occupancy_factor);
    if (target == 3) stage.second_product = 23'(previous.first_product) * 23'(previous.mark_factor);
    if (target == 4) begin
      shifted = previous.second_product[22:8];
      if (shifted == 0) stage.value = 7'd1;
      else if (shifted > 127) stage.value = 7'd127;
      else stage.value = shifted[6:0];
    end
    return stage;
  endfunction

  always @(posedge clk) begin : edge_step
    longint unsigned now;
    logic [63:0] offer_valid_before [8];
    logic [2:0]  offer_ingress_before [8][64];
    logic [63:0] new_history [64];
    logic [63:0] on_offer;
    logic [63:0] drop;
    logic [63:0] win_clear;
    logic [63:0] read_mask;
    logic [63:0] pick_set;
    logic [63:0] candidates;
    logic [63:0] rotated;
    logic [63:0] lowest;
    logic [7:0]  request;
    logic [7:0]  requesting;
    logic [2:0]  oldest;
    logic        oldest_valid;
    logic [2:0]  head;
    logic        head_found;
    logic        head_won;
    logic        head_lost;
    logic        holding;
    logic [7:0]  request_rotated;
    logic [7:0]  request_lowest;
    logic [2:0]  chosen;
    logic [5:0]  dest;
    logic [6:0]  slot;
    logic [6:0]  address;
    logic        phase;
    logic        pick_cycle;
    logic [63:0] next_pick_valid;
    logic [63:0] next_ready;
    logic [63:0] next_grant_valid;
    logic [383:0] next_grant_ingress;
    int g;
    int position;
    int winner;

    now = cycle + 1;
    cycle <= now;

    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      offer_valid_before[p] = offer_valid[p];
      for (int d = 0; d < 64; d++) offer_ingress_before[p][d] = offer_ingress[p][d];
    end

    // Partitions
    if (!partition_run) begin
      partition_reset();
    end else begin
      phase = count[0];
      slot = count[7:1];

      // Pick offers in every destination arbiter
      /*verilator unroll_disable*/
      for (g = 0; g < 64; g++) new_history[g] = '0;
      /*verilator unroll_disable*/
      for (int p = 0; p < 8; p++) begin
        /*verilator unroll_disable*/
        for (int d = 0; d < 64; d++) begin
          // Request, the head (the ingress at the pointer while it requests) and the oldest offer's result
          oldest_valid = 1'b0;
          oldest = '0;
          for (int i = 0; i < 8; i++) begin
            g = p * 8 + i;
            on_offer = history[0][g] | history[1][g] | history[2][g] | history[3][g];
            requesting[i] = eligible[g][d] & backlog[g][d];
            request[i] = requesting[i] & ~on_offer[d];
            if (history[3][g][d]) begin
              oldest_valid = 1'b1;
              oldest = 3'(i);
            end
          end
          head = arbiter_pointer[p][d];
          head_found = requesting[head];
          head_won = head_found && oldest_valid && oldest == head && win_input[p][d];
          head_lost = head_found && oldest_valid && oldest == head && !win_input[p][d];
          holding = arbiter_hold[p][d] | head_lost;
          // While the head's offer has lost, only the head is offered, at each edge at which its loss acts
          if (holding) begin
            offer_valid[p][d] = head_lost;
            offer_ingress[p][d] = head_lost ? head : 3'd0;
            if (head_lost) new_history[p * 8 + int'(head)][d] = 1'b1;
          end else if (request == 0) begin
            offer_valid[p][d] = 1'b0;
            offer_ingress[p][d] = '0;
          end else begin
            request_rotated = (request >> arbiter_pointer[p][d]) | (request << (4'd8 - arbiter_pointer[p][d]));
            request_lowest = request_rotated & (~request_rotated + 8'd1);
            chosen = 3'(arbiter_pointer[p][d] + $countones(request_lowest - 8'd1));
            offer_valid[p][d] = 1'b1;
            offer_ingress[p][d] = chosen;
            new_history[p * 8 + int'(chosen)][d] = 1'b1;
          end
          // The pointer stays on a requesting head until its offer wins, else steps on
          if (head_won || !head_found) arbiter_pointer[p][d] = head + 3'd1;
          arbiter_hold[p][d] = holding & head_found & ~head_won;
        end
      end

      // Update each ingress
      next_pick_valid = '0;
      /*verilator unroll_disable*/
      for (g = 0; g < 64; g++) begin
        on_offer = history[0][g] | history[1][g] | history[2][g] | history[3][g];
        drop = eligible[g] & ~backlog[g] & ~on_offer;
        win_clear = win_input[g / 8] & history[3][g];
        read_mask = read_pending ? slot_data[g] : '0;

        // Pick the next destination
        pick_set = '0;
        pick_cycle = swept && (int'(count) % PICK_PERIOD == (g % 8) / LOOKUP_PORTS);
        candidates = backlog[g] & ~inflight[g];
        if (pick_cycle && candidates != 0) begin
          rotated = (candidates >> pick_pointer[g]) | (candidates << (7'd64 - pick_pointer[g]));
          lowest = rotated & (~rotated + 64'd1);
          dest = 6'(pick_pointer[g] + $countones(lowest - 64'd1));
          pick_set[dest] = 1'b1;
          pick_pointer[g] = dest + 6'd1;
          next_pick_valid[g] = 1'b1;
        end

        // Read the slot, then insert, in a phase-0 cycle
        if (swept && phase == 1'b0) begin
          slot_data[g] = wheel[g][slot];
          if (slot_data[g] != 0) begin
            /*verilator unroll_disable*/
            for (int d = 0; d < 64; d++) begin
              if (slot_data[g][d]) slot_read_at[g][d] = longint'(now);
            end
          end
          if (insert_valid[g]) begin
            address = slot + insert_interval[g];
            wheel[g][address][insert_dest[g]] = 1'b1;
            wheels_written = 1'b1;
            insert_valid[g] = 1'b0;
          end
        end

        // Clear the slot read in the phase-0 cycle before
        if (read_pending) wheel[g][read_slot] = '0;

        // Look up the interval of last cycle's pick
        if (pick_valid[g]) begin
          insert_valid[g] = 1'b1;
          insert_dest[g] = pick_dest[g];
          insert_interval[g] = interval_table[pick_dest[g]];
        end
        if (pick_set != 0) pick_dest[g] = dest;

        // Apply the credit rules
        eligible[g] = (eligible[g] | read_mask) & ~win_clear & ~drop;
        inflight[g] = (inflight[g] | pick_set) & ~win_clear & ~drop;

        // Apply the registered update, then accept a new one
        if (update_valid[g]) backlog[g][update_dest[g]] = update_set[g];
        update_valid[g] = ing_valid[g] & ready[g];
        update_set[g] = ing_set[g];
        update_dest[g] = ing_dest[6 * g +: 6];
      end
      pick_valid = next_pick_valid;

      // Shift the offer history
      /*verilator unroll_disable*/
      for (g = 0; g < 64; g++) begin
        history[3][g] = history[2][g];
        history[2][g] = history[1][g];
        history[1][g] = history[0][g];
        history[0][g] = new_history[g];
      end

      // Capture the wins
      /*verilator unroll_disable*/
      for (int p = 0; p < 8; p++) begin
        for (int d = 0; d < 64; d++) win_input[p][d] = win_register[d][p];
      end

      // Write the interval table, record lane last so that it wins
      if (refresh_lane[6].valid) interval_table[refresh_lane[6].dest] = refresh_lane[6].value;
      if (record_lane[6].valid) begin
        interval_table[record_lane[6].dest] = record_lane[6].value;
        record_applied_at[record_lane[6].dest] = longint'(now);
      end
      record_lane[6] = record_lane[5];
      refresh_lane[6] = refresh_lane[5];

      // Advance the read pipeline and the cycle counter
      read_pending = swept && phase == 1'b0;
      read_slot = slot;
      next_ready = '0;
      if (swept && !mbist_mode) next_ready = '1;
      ready = next_ready;
      if (count == 8'd127) swept = 1'b1;
      count = count + 8'd1;
    end

    // Top
    next_grant_valid = '0;
    next_grant_ingress = '0;
    if (!reset_second) begin
      top_reset();
    end else begin
      // Drive the grant output register
      /*verilator unroll_disable*/
      for (int d = 0; d < 64; d++) begin
        next_grant_valid[d] = grant_register_valid[d];
        next_grant_ingress[6 * d +: 6] = grant_register_ingress[d];
      end

      // Arbitrate among the offering partitions, least recently granted first
      /*verilator unroll_disable*/
      for (int d = 0; d < 64; d++) begin
        winner = -1;
        for (position = 0; position < 8; position++) begin
          if (root_valid[d][root_order[d][position]]) begin
            winner = int'(root_order[d][position]);
            break;
          end
        end
        win_register[d] = '0;
        if (winner < 0) begin
          grant_register_valid[d] = 1'b0;
          grant_register_ingress[d] = '0;
        end else begin
          grant_register_valid[d] = 1'b1;
          grant_register_ingress[d] = {3'(winner), root_ingress[d][winner]};
          win_register[d][winner] = 1'b1;
          for (int later = position; later < 7; later++) root_order[d][later] = root_order[d][later + 1];
          root_order[d][7] = 3'(winner);
        end
      end

      // Capture the candidates; a disabled destination captures none
      /*verilator unroll_disable*/
      for (int d = 0; d < 64; d++) begin
        for (int p = 0; p < 8; p++) begin
          root_valid[d][p] = offer_valid_before[p][d] & dest_enable[d];
          root_ingress[d][p] = offer_ingress_before[p][d];
        end
      end

      // Advance both rate lanes
      for (int stage = 5; stage >= 2; stage--) begin
        record_lane[stage] = lane_advance(record_lane[stage - 1], stage);
        refresh_lane[stage] = lane_advance(refresh_lane[stage - 1], stage);
      end

      // Load stage 1; the refresh lane reads the stored record before this edge's record updates it
      refresh_lane[1] = lane_load(refresh_counter, stored_index[refresh_counter], stored_mark[refresh_counter]);
      refresh_counter = refresh_counter + 6'd1;
      record_lane[1] = '0;
      if (capture_valid) begin
        record_lane[1] = lane_load(capture_port, capture_index, capture_mark);
        stored_index[capture_port] = capture_index;
        stored_mark[capture_port] = capture_mark;
      end

      // Capture the feedback record
      capture_valid = fb_valid;
      capture_port = fb_port;
      capture_index = fb_occupancy[7:5];
      capture_mark = fb_mark;
    end

    // Pipe the reset to the partitions
    partition_run = reset_pipeline;
    reset_pipeline = reset_second;

    // Ready is gated by the partition's registered reset, so no update is taken once it is in reset
    ing_ready <= ready & {64{partition_run}};
    grant_valid <= next_grant_valid;
    grant_ingress <= next_grant_ingress;
  end

  // March test on a behavioural copy of one macro
  logic [63:0] march_memory [128];
  logic        march_planted;
  int          march_operation;
  int          march_fail_operation;
  logic [6:0]  march_fail_address;

  function automatic logic [63:0] march_cell(int address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (march_planted && address == fault_address) begin
      if (fault_kind == FAULT_CELL_STUCK_0) result[fault_bit] = 1'b0;
      if (fault_kind == FAULT_CELL_STUCK_1) result[fault_bit] = 1'b1;
    end
    return result;
  endfunction

  function automatic void march_write(int address, logic [63:0] data, logic [63:0] mask);
    logic [63:0] enable;
    enable = mask;
    if (march_planted && fault_kind == FAULT_MASK_STUCK_ON) enable[fault_bit] = 1'b1;
    march_memory[address] = march_cell(address, (march_memory[address] & ~enable) | (data & enable));
    march_operation++;
  endfunction

  function automatic void march_read(int address, logic [63:0] expected);
    if (march_cell(address, march_memory[address]) != expected && march_fail_operation < 0) begin
      march_fail_operation = march_operation;
      march_fail_address = 7'(address);
    end
    march_operation++;
  endfunction

  function automatic void march_run(int partition, int macro);
    march_planted = fault_kind != FAULT_NONE && fault_partition == partition && fault_ingress == macro;
    march_operation = 0;
    march_fail_operation = -1;
    march_fail_address = '0;
    for (int a = 0; a < 128; a++) march_memory[a] = '0;

    // Run March C-
    for (int a = 0; a < 128; a++) march_write(a, '0, '1);
    for (int a = 0; a < 128; a++) begin
      march_read(a, '0);
      march_write(a, '1, '1);
    end
    for (int a = 0; a < 128; a++) begin
      march_read(a, '1);
      march_write(a, '0, '1);
    end
    for (int a = 127; a >= 0; a--) begin
      march_read(a, '0);
      march_write(a, '1, '1);
    end
    for (int a = 127; a >= 0; a--) begin
      march_read(a, '1);
      march_write(a, '0, '1);
    end
    for (int a = 0; a < 128; a++) march_read(a, '0);

    // Test the write mask
    for (int a = 0; a < 128; a++) begin
      march_write(a, '1, '0);
      march_read(a, '0);
    end
    for (int a = 0; a < 128; a++) begin
      march_write(a, '1, PATTERN_A);
      march_read(a, PATTERN_A);
    end
    for (int a = 0; a < 128; a++) begin
      march_write(a, ~PATTERN_A, ~PATTERN_A);
      march_read(a, '1);
    end
    for (int a = 0; a < 128; a++) begin
      march_write(a, '0, PATTERN_A);
      march_read(a, ~PATTERN_A);
    end
    for (int a = 0; a < 128; a++) begin
      march_write(a, PATTERN_A, ~PATTERN_A);
      march_read(a, '0);
    end
  endfunction

  function automatic logic [7:0] mbist_expected(input int partition, input int macro);
    march_run(partition, macro);
    if (march_fail_operation < 0) return 8'h00;
    return {1'b1, march_fail_address};
  endfunction

  // Start every engine
  function automatic void mbist_start();
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 8; m++) begin
        march_run(p, m);
        mbist_fail_operation[p][m] = march_fail_operation;
        mbist_fail_address[p][m] = march_fail_address;
      end
    end
    mbist_started = 1'b1;
    mbist_start_cycle = cycle;
  endfunction

  // A read is compared in the cycle after it, and its flag shows in the cycle after that.
  function automatic logic mbist_running();
    return mbist_started && cycle < mbist_start_cycle + longint'(MBIST_OPERATIONS) + 1;
  endfunction

  function automatic logic mbist_done();
    return mbist_started && !mbist_running();
  endfunction

  function automatic logic [7:0] mbist_result(int partition);
    int operation;
    operation = mbist_fail_operation[partition][mbist_select];
    if (!mbist_started || operation < 0 || cycle < mbist_start_cycle + longint'(operation) + 2) return 8'h00;
    return {1'b1, mbist_fail_address[partition][mbist_select]};
  endfunction

  // Perform a register write without the reset check. Enable writes were applied by the handshake.
  function automatic void apb_perform_write(input logic [11:0] address, input logic [31:0] write_data);
    int word;
    word = int'(address[11:2]);
    if (word == 1 && write_data[0] && mbist_mode && !mbist_running()) mbist_start();
    if (word == 3) mbist_select = write_data[2:0];
    if (word == 8) for (int k = 0; k < 4; k++) occupancy_factor[k] = write_data[8 * k +: 8];
    if (word == 9) for (int k = 0; k < 4; k++) occupancy_factor[k + 4] = write_data[8 * k +: 8];
    if (word == 10) mark_factor = write_data[7:0];
    if (word >= 64 && word < 80) begin
      for (int b = 0; b < 4; b++) base[4 * (word - 64) + b] = write_data[8 * b +: 7];
    end
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int word;
    word = int'(address[11:2]);
    read_data = '0;
    error = 1'b0;

    // Refuse every access while the core is in reset
    if (!reset_second) begin
      error = 1'b1;
      return;
    end

    case (word)
      0: read_data = DESIGN_ID;
      1, 3, 8, 9, 10: ;
      WORD_ENABLE_LO: read_data = dest_enable[31:0];
      WORD_ENABLE_HI: read_data = dest_enable[63:32];
      2: read_data = {30'd0, mbist_mode, mbist_done()};
      4: for (int p = 0; p < 4; p++) read_data[8 * p +: 8] = mbist_result(p);
      5: for (int p = 0; p < 4; p++) read_data[8 * p +: 8] = mbist_result(p + 4);
      default: begin
        if (word < 64 || word >= 80) begin
          error = 1'b1;
          return;
        end
      end
    endcase

    if (write) begin
      apb_perform_write(address, write_data);
      read_data = '0;
    end else begin
      if (word == 3) read_data = {29'd0, mbist_select};
      if (word == 8) for (int k = 0; k < 4; k++) read_data[8 * k +: 8] = occupancy_factor[k];
      if (word == 9) for (int k = 0; k < 4; k++) read_data[8 * k +: 8] = occupancy_factor[k + 4];
      if (word == 10) read_data = {24'd0, mark_factor};
      if (word >= 64 && word < 80) begin
        for (int b = 0; b < 4; b++) read_data[8 * b +: 8] = {1'b0, base[4 * (word - 64) + b]};
      end
    end
  endtask

  function automatic longint slot_read_cycle(input int g, input int d);
    return slot_read_at[g][d];
  endfunction

  function automatic longint record_applied_cycle(input int d);
    return record_applied_at[d];
  endfunction

  // Edge at which the last performed write of an enable register took effect
  function automatic longint enable_write_cycle();
    return enable_written_at;
  endfunction

endmodule
