// Destination arbiter

module ecs_dest_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       win,
  output logic       cand_valid,
  output logic [2:0] cand_ingress,
  output logic [7:0] on_offer,
  output logic [7:0] win_clear
);

  logic [2:0]      pointer;
  logic            hold;
  logic [3:1]      history_valid;
  logic [3:1][2:0] history_ingress;
  logic            win_q;
  logic            head_requests;
  logic            oldest_is_head;
  logic            head_won;
  logic            head_lost;
  logic            holding;
  logic [7:0]      open;
  logic [7:0]      open_upper;
  logic [7:0]      first_upper;
  logic [7:0]      first_any;
  logic [7:0]      pick_onehot;
  logic [2:0]      pick_index;
  logic            pick_found;

  // Every ingress that one of the last four offers names is on offer
  assign on_offer = ({8{cand_valid}} & (8'd1 << cand_ingress))
                  | ({8{history_valid[1]}} & (8'd1 << history_ingress[1]))
                  | ({8{history_valid[2]}} & (8'd1 << history_ingress[2]))
                  | ({8{history_valid[3]}} & (8'd1 << history_ingress[3]));

  // The head is the ingress at the pointer while it requests. The oldest offer's result
  // is the registered win.
  assign head_requests = |(request & (8'd1 << pointer));
  assign oldest_is_head = history_valid[3] & (history_ingress[3] == pointer);
  assign head_won = head_requests & oldest_is_head & win_q;
  assign head_lost = head_requests & oldest_is_head & ~win_q;

  // Pick round robin from the pointer. While the head's offer has lost, offer the head
  // alone, again at each edge at which its offer's loss acts.
  assign holding = hold | head_lost;
  assign open = request & ~on_offer;
  assign open_upper = open & (8'hFF << pointer);
  assign first_upper = open_upper & ~(open_upper << 1) & ~(open_upper << 2) & ~(open_upper << 3)
                     & ~(open_upper << 4) & ~(open_upper << 5) & ~(open_upper << 6) & ~(open_upper << 7);
  assign first_any = open & ~(open << 1) & ~(open << 2) & ~(open << 3)
                   & ~(open << 4) & ~(open << 5) & ~(open << 6) & ~(open << 7);
  assign pick_onehot = (|open_upper) ? first_upper : first_any;
  assign pick_found = |pick_onehot;

  assign pick_index[0] = |(pick_onehot & 8'hAA);
  assign pick_index[1] = |(pick_onehot & 8'hCC);
  assign pick_index[2] = |(pick_onehot & 8'hF0);

  // Load the candidate and shift the history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_ingress <= '0;
      history_valid <= '0;
    end else begin
      cand_valid <= holding ? head_lost : pick_found;
      cand_ingress <= holding ? (pointer & {3{head_lost}}) : pick_index;
      history_valid <= {history_valid[2:1], cand_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_ingress <= {history_ingress[2:1], cand_ingress};
  end

  // The pointer stays on a requesting head until its offer wins, and otherwise steps to
  // the next ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      hold <= 1'b0;
    end else begin
      if (head_won | ~head_requests) pointer <= pointer + 3'd1;
      hold <= holding & head_requests & ~head_won;
    end
  end

  // Register the win and apply it to the oldest offer
  always_ff @(posedge clk) begin
    win_q <= win;
  end

  assign win_clear = {8{win_q & history_valid[3]}} & (8'd1 << history_ingress[3]);

endmodule
